set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# DATABASE AND LAYOUT
write_db $::env(OUTPUT_DB)
write_def $::env(DEF)

# NETLIST
# Fill and tap cells carry no logic and stay out of the hand-off netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
