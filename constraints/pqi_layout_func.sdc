# pqi, mission mode as the layout repairs it: hold with no driver on the data inputs
set ::ideal_hold_drivers 1
source [file join [file dirname [info script]] pqi_func.sdc]
