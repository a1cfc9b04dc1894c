# DEF of a start database that has none beside it

read_db $::env(ECO_START)
write_def $::env(ECO_START_DEF_OUT)
