{
 "outline": "pqi",
 "mode": "metal",
 "remove": ["u_csr.u_slave.pin_wdata[10]$_DFF_P_"]
}
