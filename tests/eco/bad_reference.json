{
 "outline": "pqi",
 "nets": ["u_csr.selftest_d"],
 "add": [
  {"name": "u_csr.selftest_inv", "master": "INVx1_ASAP7_75t_L",
   "pins": {"A": "u_csr.u_slave.pin_wdata[10]$_DFF_P_/QN", "Y": "net:u_csr.selftest_d"}}
 ]
}
