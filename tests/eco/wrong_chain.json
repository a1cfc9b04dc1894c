{
 "outline": "pqi",
 "nets": ["u_csr.selftest_d", "u_csr.selftest_qn"],
 "add": [
  {"name": "u_csr.selftest_inv", "master": "INVx1_ASAP7_75t_L",
   "pins": {"A": "pin:u_csr.u_slave.pin_wdata[10]$_DFF_P_/QN", "Y": "net:u_csr.selftest_d"}},
  {"name": "u_csr.selftest_reg$_DFF_P_", "master": "SDFHx1_ASAP7_75t_L",
   "pins": {"D": "net:u_csr.selftest_d", "QN": "net:u_csr.selftest_qn"}}
 ],
 "clock": [{"inst": "u_csr.selftest_reg$_DFF_P_", "pin": "CLK", "source": {"port": "axil_clk"}}],
 "scan": [{"inst": "u_csr.selftest_reg$_DFF_P_", "chain": 0}]
}
