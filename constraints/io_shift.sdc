# Ports in scan shift (ps)

# A BUFx2 drives every input, the clocks included, and every other pin
# carries 5 fF. The session that writes the timing models sets
# ideal_port_drivers to 1 and gets no driver, because the model would count
# the clock port's driver into every arc.
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [delete_from_list [all_inputs] [get_ports {clk axil_clk}]]
set_load 5 [all_outputs]

# Test pins

# The tester holds test_mode high for the whole scan session. That bypasses
# the reset synchronizers, so the reset pins drive the domains directly, and
# opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that this mode times the shift (scan inputs) and
# the capture (functional inputs) at the scan clock together. Capture
# differs from mission mode in the reset bypass, the open clock gates and the
# undivided axil_clk, and nowhere else is it timed.

# Budgets from the mean clock arrival, as in mission mode
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival axil_clk]

# Every port but the AXI4-Lite group is timed against clk. The reset pins are
# plain inputs here because test_mode routes them around the synchronizers.
set core_inputs [get_ports {rst_n scan_en scan_in* cam_* ref_valid ref_sof ref_sol ref_data* rec_tready}]
set core_outputs [get_ports {scan_out* ref_ready rec_tvalid rec_tdata* rec_tlast}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite
set bus_inputs [get_ports {axil_rst_n axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set bus_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$bus -max 3000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 3000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs
