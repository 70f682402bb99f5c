set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# SUPPLY PINS
# Cells added after the power grid (tree, repair and fill) get their supply pins tied here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 60 "$loose supply pins are on no net"
}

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
