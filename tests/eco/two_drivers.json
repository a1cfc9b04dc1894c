{
 "outline": "pqi",
 "add": [
  {"name": "u_csr.selftest_inv", "master": "INVx1_ASAP7_75t_L",
   "pins": {"A": "pin:u_csr.u_slave.pin_wdata[10]$_DFF_P_/QN", "Y": "pin:u_csr.u_slave.pin_wdata[11]$_DFF_P_/D"}}
 ]
}
