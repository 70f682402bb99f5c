set_thread_count $::env(THREADS)
suppress_message STA 1212
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

# LIBRARIES
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
if {$design eq "dsm_top"} {
  read_liberty -corner slow $::env(LANE_VIEWS)/dsm_lane_ss.lib
  read_liberty -corner fast $::env(LANE_VIEWS)/dsm_lane_ff.lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# LAYERS
source $::env(SET_RC_TCL)
if {$design eq "dsm_lane"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set top_layer M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set top_layer M7
}
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# M2 and M3 carry the cell pins and the dense local wiring of the adders, so they keep more
# of their tracks in reserve for the detailed router than the layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR AT GLOBAL ROUTE
# At the top, setup repair keeps every buffer, and keeps the 40 ps margin, as at the clock tree
# stage.
set setup_options {}
set setup_margin 3
if {$design eq "dsm_top"} {
  lappend setup_options -skip_buffer_removal
  set setup_margin 40
}
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin 5
detailed_placement

# The incremental route writes its congestion report to the file of the first route, which
# is empty here, since the first route stops on any congestion.
set congestion_report $reports/7_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -allow_congestion

# The incremental route keeps the routes of untouched nets, so cells that the repair adds in
# a dense spot can leave a few gcells over capacity. The whole route is then run again from
# the repaired placement, with the rip-up iterations that the first one had, and fails as
# the first one does if congestion remains.
set congested 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set congested [regexp {violation type} [read $report]]
  close $report
}
if {$congested} {
  puts "incremental global route after repair left congestion, routing again from scratch"
  file rename -force $congestion_report $reports/7_congestion_incremental.rpt
  global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion_repair.rpt -verbose
}
estimate_parasitics -global_routing

set stage 7_groute
source [file join [file dirname [info script]] report.tcl]

# DETAILED ROUTE
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db [file join $reports 7_route.markers.odb]
  utl::error FLW 71 "detailed routing left $markers violations, listed in $reports/7_route_drc.rpt"
}

# ANTENNAS
# The kit has no antenna diode cell, so violations are only reported here.
check_antennas -report_file $reports/7_antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

write_db $::env(OUTPUT_DB)
