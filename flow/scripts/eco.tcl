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
source $::env(SET_RC_TCL)
if {$design eq "dsm_lane"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set top_layer M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set top_layer M7
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The stage runs in two sessions, because extract_parasitics drops the router's patches from
# the database it runs on. The check session extracts and judges, and the repair session,
# only where one is needed, reads the database afresh with that SPEF. The kit has one set of
# extraction rules, which serves both corners.
set spef [file join $reports 8_eco.before.spef]
if {$::env(ECO_PHASE) eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# MARGINS
# The top keeps a setup margin against flat timing, which read the register bus into lane 7
# 35 ps worse than the lanes' views (top_signoff_04), and a hold margin of 8 ps, since flat
# timing read a lane's output into the top 2.9 ps worse than the view (+1.3 against -1.6 ps
# at FF).
if {$design eq "dsm_top"} {
  set setup_margin 30
  set hold_margin 8
} else {
  set setup_margin 2
  set hold_margin 3
}

# NOTHING TO REPAIR
# This stage reads the SDC as sign-off does, with scan_en held, so the flow-only paths from
# scan_en do not count. A database with no setup, hold, slew or capacitance miss passes
# unchanged.
if {$::env(ECO_PHASE) eq "check"} {
  set stage 8_eco.before
  source [file join [file dirname [info script]] report.tcl]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  # Slew and load count as misses within the repair's 10% margin too.
  set slew_room [sta::max_slew_check_slack_limit]
  set load_room [sta::max_capacitance_check_slack_limit]
  puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance misses" \
    $setup_slack $hold_slack $slews $loads]
  puts [format "ECO: least slew room %.1f%%, least capacitance room %.1f%% of the limit" \
    [expr {100 * $slew_room}] [expr {100 * $load_room}]]
  if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $slew_room >= 0.1 && $load_room >= 0.1} {
    puts "ECO: nothing to repair"
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  }
  exit
}

# REPAIR
# Existing cells are locked, so that only new and resized cells move. Nets that touch a new,
# resized or moved cell, and of the cells around it, lose their wires and are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# Sign-off's extraction reads slews up to 6% above this stage's (cfg_rdata[14] of the lane,
# 160.2 against 151 ps), so slew and capacitance are repaired with a 10% margin.
repair_design -slew_margin 10 -cap_margin 10
set setup_options {}
if {$design eq "dsm_top"} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin {*}$setup_options
repair_timing -hold -hold_margin $hold_margin
# Only cells that were merely PLACED are locked and set back, so that the fixed macros keep
# their status.
# New and resized cells keep one site clear on each side, because a new cell that abuts an
# untouched one can take the last access point of its pin (DRT-1231 in top_route_02's ECO).
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $name
  }
}
if {[llength $placed] > 0} {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Nets of new, resized or moved cells are routed again, and with them every net of the cells
# within a few microns. The router otherwise meets untouched neighbours' pins in its repair
# passes without access points (DRT-1231), so each failed attempt widens the circle.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}

proc reroute_around {changed radius} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $radius]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# The router can stop on a pin without access points (DRT-1231), or end with markers, so the
# second attempt reroutes a wider circle. An attempt that leaves a marker is a failure.
set attempt 0
foreach radius {3 6} {
  incr attempt
  puts "ECO: attempt $attempt, [reroute_around $changed $radius] nets rerouted within $radius um of [llength $changed] changed cells"
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1} error]} {
    puts "ECO: detailed routing stopped ($error)"
  } else {
    set markers [detailed_route_num_drvs]
    if {$markers == 0} {
      break
    }
    puts "ECO: detailed routing left $markers violations"
  }
  if {$radius == 6} {
    write_db [file join $reports 8_eco.markers.odb]
    utl::error FLW 70 "ECO routing failed in every attempt"
  }
  global_route -start_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
