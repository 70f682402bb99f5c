set prefix [file join $reports $stage]

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.drv.rpt

# SUMMARY
# Slack per clock is taken from the path groups, which OpenSTA names after the capturing
# clock. Times are in the Liberty unit (ps).
set summary [open $prefix.summary w]
puts $summary "design $design"
puts $summary "stage $stage"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    puts $summary [format "%s_wns %s %.1f" $name $clock [get_property [lindex $worst 0] slack]]
    puts $summary [format "%s_tns %s %.1f" $name $clock $total]
    puts $summary [format "%s_violations %s %d" $name $clock [llength $paths]]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
puts $summary [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization %.4f" [expr {$cell_area / ($core_area - $macro_area)}]]
puts $summary [format "slew_violations %d" [sta::max_slew_violation_count]]
puts $summary [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
puts $summary [format "fanout_violations %d" [sta::max_fanout_violation_count]]
close $summary

report_design_area
puts [exec cat $prefix.summary]
