{
 "outline": "pqi",
 "mode": "metal",
 "nets": ["u_csr.selftest_y"],
 "add": [
  {"name": "u_csr.selftest_and3", "master": "AND3x1_ASAP7_75t_L",
   "pins": {"A": "pin:u_csr.u_slave.pin_wdata[10]$_DFF_P_/QN", "B": "pin:u_csr.u_slave.pin_wdata[11]$_DFF_P_/QN",
            "C": "pin:u_csr.u_slave.pin_wdata[12]$_DFF_P_/QN", "Y": "net:u_csr.selftest_y"}}
 ]
}
