# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 takes the 5.4 um pitch of M5 and M6. At 10.8 um the south band, which
# lies up to 40 um below the chip's nearest M8 VSS strap, dropped VSS by
# 3.2% (run 005).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via array puts V6 cuts closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros join the M5 straps that cross their M4 supply pins. Every macro
# stands upright, so one grid serves all of them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180}
add_pdn_connect -grid macros -layers {M4 M5}
