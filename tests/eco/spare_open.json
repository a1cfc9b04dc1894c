{
 "outline": "pqi",
 "mode": "metal",
 "nets": ["u_csr.selftest_y"],
 "add": [
  {"name": "u_csr.selftest_nand", "master": "NAND2x1_ASAP7_75t_L",
   "pins": {"A": "pin:u_csr.u_slave.pin_wdata[10]$_DFF_P_/QN", "Y": "net:u_csr.selftest_y"}}
 ]
}
