# pqi, mission mode: clk at 1.08 GHz and axil_clk at half of it
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks_func.sdc]
source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir io_func.sdc]
