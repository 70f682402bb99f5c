set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source [file join [file dirname [info script]] scan_swap.tcl]
write_db $::env(OUTPUT_DB)
