# Ports in mission mode (ps)

# A BUFx2 drives every input, the clocks included, and every other pin
# carries 5 fF. The session that writes the timing models sets
# ideal_port_drivers to 1 and gets no driver, because the model would count
# the clock port's driver into every arc.
# The layout sets ideal_hold_drivers to 1, so that the data inputs keep the
# BUFx2 for setup but have no driver for hold: hold is then repaired for a
# chip that drives a pin straight from its register.
set clock_ports [get_ports {clk axil_clk}]
set data_inputs [delete_from_list [all_inputs] $clock_ports]
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
  if {[info exists ::ideal_hold_drivers] && $::ideal_hold_drivers} {
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  } else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  }
}
set_load 5 $data_inputs
set_load 5 [all_outputs]

# Test pins

# test_mode is tied low in mission mode. Holding it at 0 keeps the reset
# bypass and the clock-gate test enables out of every functional path.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low outside scan shift, so the chains' scan inputs are not
# functional paths.
set_case_analysis 0 [get_ports scan_en]

# Budgets count from the mean clock arrival at the registers (the reference
# pin is added once the tree is built)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axil_clk]

# Camera stream
set camera [get_ports {cam_valid cam_sof cam_sol cam_data*}]
set_input_delay {*}$core -max 330 $camera
set_input_delay {*}$core -min 0 $camera

# Reference stream
set reference [get_ports {ref_valid ref_sof ref_sol ref_data*}]
set_input_delay {*}$core -max 330 $reference
set_input_delay {*}$core -min 0 $reference
set_output_delay {*}$core -max 330 [get_ports ref_ready]
set_output_delay {*}$core -min 0 [get_ports ref_ready]

# Record stream
set_input_delay {*}$core -max 460 [get_ports rec_tready]
set_input_delay {*}$core -min 0 [get_ports rec_tready]
set records [get_ports {rec_tvalid rec_tdata* rec_tlast}]
set_output_delay {*}$core -max 460 $records
set_output_delay {*}$core -min 0 $records

# AXI4-Lite
set bus_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set bus_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$bus -max 1020 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1020 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Scan
set_input_delay {*}$core -max 330 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 330 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Resets

# rst_n and axil_rst_n are asynchronous at the pins and, with test_mode low,
# reach only the first flop of their two-flop synchronizers. One clk period
# bounds the wire from the pin, whatever the clock tree adds.
set_max_delay 926 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]

# A pin without a clock has no hold relation to its synchronizer
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
