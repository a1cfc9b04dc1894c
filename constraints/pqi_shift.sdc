# pqi, scan shift: both clock pins at 100 MHz
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks_shift.sdc]
source [file join $sdc_dir derates.sdc]
source [file join $sdc_dir io_shift.sdc]
