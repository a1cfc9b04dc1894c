# The final layout with its cells and macros at VIEWS_CORNER

set_thread_count $::env(VIEWS_THREADS)
source [file dirname [info script]]/libraries.tcl
read_def $::env(VIEWS_DEF)
