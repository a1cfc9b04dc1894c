{
 "outline": "pqi",
 "scan": [{"inst": "u_csr.u_slave.pin_wdata[10]$_DFF_P_", "chain": 7}]
}
