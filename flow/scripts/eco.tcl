set_thread_count $::env(THREADS)
suppress_message STA 1212
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports
# A round is named by its stage (8_eco, the main round, by default), and can load one corner
# and repair hold alone. The main round loads both corners and repairs slew, capacitance,
# setup and hold. The hold rounds after it load the fast corner alone, one mode a session,
# as sign-off does: with both corners loaded, a divided clock takes the slow corner's latency
# up to its divider at the fast one too, and the check misses hold that sign-off sees.
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "8_eco"}]
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast"}]
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
if {$repair ni {all hold clock_slew clock_skew}} {
  utl::error FLW 71 "ECO_REPAIR is all, hold, clock_slew or clock_skew, not $repair"
}
set padding [expr {[info exists ::env(ECO_PADDING)] ? $::env(ECO_PADDING) : 1}]
set radii [expr {[info exists ::env(ECO_RADII)] ? $::env(ECO_RADII) : {3 6}}]

# LIBRARIES
define_corners {*}$corners
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set lane_views [dict create slow dsm_lane_ss.lib typical dsm_lane_tt.lib fast dsm_lane_ff.lib]
foreach corner $corners {
  foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  if {$design eq "dsm_top"} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/[dict get $lane_views $corner]
  }
}
read_db $::env(INPUT_DB)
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
set spef [file join $reports $eco_stage.before.spef]
if {$::env(ECO_PHASE) eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, so that its port budgets count
# from the register that sign-off chooses as the one nearest the clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# MARGINS
# The top keeps a setup margin against flat timing, which read the register bus into lane 7
# 35.6 ps worse than the lanes' views (top_signoff_05 with lane_signoff_07: -7.2 ps flat
# against +28.4 ps), and a hold margin of 8 ps, since flat timing read a lane's output into
# the top 2.9 ps worse than the view (+1.3 against -1.6 ps at FF). A hold round names its own
# margin (ECO_HOLD_MARGIN).
if {$design eq "dsm_top"} {
  set setup_margin 45
  set hold_margin 8
} else {
  set setup_margin 2
  set hold_margin 3
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# CLOCK-PIN SLEW
# Sign-off judges the slew at every register and SRAM clock pin at the typical corner against
# 60 ps for this kit; the clock tree stage sizes its buffers at the slow corner with estimated
# wires, and the top's first full pass left one far sink 7 fs over (top_signoff_08). The
# clock_slew round loads the typical corner and counts the clock pins within ECO_CLOCK_SLEW_MARGIN
# percent of ECO_CLOCK_SLEW_LIMIT (ps). A partition's clock pin is left out: its slew is an input
# of the partition's own timing view, and sign-off does not judge it as a clock pin.
proc clock_sinks_over {threshold} {
  set over {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}
# The same round splits a clock net whose load is within the margin of the SDC's capacitance
# limit (ECO_CLOCK_CAP_LIMIT, fF): on the 62% lane's top, the ECO's reroute from a fresh global
# route left clknet_leaf_3_core_clock, a leaf 240 um wide over four clock gates, at 62.8 fF
# (typical) and 63.3 fF (fast) against 60, where the route stage had left it at the limit.
proc clock_nets_over {threshold} {
  set scene [sta::cmd_scene]
  set over {}
  # find_all_clk_nets gives the database's nets; the load is read from the timer's.
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 75 "the timer has no net [$db_net getName]"
    }
    set load [expr {[$net capacitance $scene max] * 1e15}]
    if {$load > $threshold} {
      lappend over [list $net $load]
    }
  }
  return $over
}
if {$repair eq "clock_slew"} {
  foreach variable {ECO_CLOCK_SLEW_LIMIT ECO_CLOCK_SLEW_MARGIN} {
    if {![info exists ::env($variable)]} {
      utl::error FLW 72 "the clock_slew round needs $variable"
    }
  }
  set slew_threshold [expr {$::env(ECO_CLOCK_SLEW_LIMIT) * (1 - $::env(ECO_CLOCK_SLEW_MARGIN) / 100.0)}]
  set slew_over [clock_sinks_over $slew_threshold]
  foreach item $slew_over {
    lassign $item pin slew
    puts [format "ECO: clock pin %s slew %.3f ps (threshold %.1f ps)" [get_full_name $pin] $slew $slew_threshold]
  }
  set cap_over {}
  if {[info exists ::env(ECO_CLOCK_CAP_LIMIT)]} {
    set cap_threshold [expr {$::env(ECO_CLOCK_CAP_LIMIT) * (1 - $::env(ECO_CLOCK_SLEW_MARGIN) / 100.0)}]
    set cap_over [clock_nets_over $cap_threshold]
    foreach item $cap_over {
      lassign $item net load
      puts [format "ECO: clock net %s load %.2f fF (threshold %.1f fF)" [get_full_name $net] $load $cap_threshold]
    }
  }
}

# CLOCK SKEW
# The clock_skew round (flow/scripts/clock_skew.tcl) loads the slow corner and repairs when
# the skew exceeds ECO_SKEW_LIMIT less ECO_SKEW_MARGIN (ps).
if {$repair eq "clock_skew"} {
  foreach variable {ECO_SKEW_LIMIT ECO_SKEW_MARGIN ECO_LANE_CLOCK_PART} {
    if {![info exists ::env($variable)]} {
      utl::error FLW 76 "the clock_skew round needs $variable"
    }
  }
  if {$corners ne "slow"} {
    utl::error FLW 77 "the clock_skew round measures at the slow corner alone, not $corners"
  }
  source [file join [file dirname [info script]] clock_skew.tcl]
  set skew_goal [expr {$::env(ECO_SKEW_LIMIT) - $::env(ECO_SKEW_MARGIN)}]
}

# NOTHING TO REPAIR
# This stage reads the SDC as sign-off does, with scan_en held, so the flow-only paths from
# scan_en do not count. A database with no setup, hold, slew or capacitance miss passes
# unchanged.
if {$::env(ECO_PHASE) eq "check"} {
  set stage $eco_stage.before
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
  if {$repair eq "clock_skew"} {
    set skew_state [skew_measure]
    skew_report "as routed" $skew_state
  }
  if {$repair eq "clock_slew" && [llength $slew_over] == 0 && [llength $cap_over] == 0} {
    puts "ECO: nothing to repair (clock-pin slew and clock-net load)"
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  } elseif {$repair eq "clock_skew" && [dict get $skew_state skew] <= $skew_goal} {
    puts [format "ECO: nothing to repair (clk_core skew within %.1f ps)" $skew_goal]
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  } elseif {$repair eq "hold" && $hold_slack >= $hold_margin} {
    puts "ECO: nothing to repair (hold only)"
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  } elseif {$repair eq "all" && $setup_slack >= $setup_margin && $hold_slack >= $hold_margin
            && $slew_room >= 0.1 && $load_room >= 0.1} {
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
if {$repair eq "all"} {
  # Sign-off's extraction reads slews up to 6% above this stage's (cfg_rdata[14] of the lane,
  # 160.2 against 151 ps), so slew and capacitance are repaired with a 10% margin.
  repair_design -slew_margin 10 -cap_margin 10
  set setup_options {}
  if {$design eq "dsm_top"} {
    lappend setup_options -skip_buffer_removal
  }
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin {*}$setup_options
}
if {$repair eq "clock_slew"} {
  # The driver of each clock net with a pin over the threshold takes the next larger clock
  # buffer. A driver that is not a buffer, or already the largest, stops the round.
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set drivers [dict create]
  foreach item $slew_over {
    set net [get_nets -of_objects [lindex $item 0]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [$driver instance]] [$driver instance]
    }
  }
  dict for {name sta_inst} $drivers {
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      utl::error FLW 73 "clock driver $name ($master) has no larger buffer in the list"
    }
    set bigger [lindex $sizes [expr {$index + 1}]]
    puts "ECO: clock driver $name $master -> $bigger"
    replace_cell $sta_inst $bigger
  }
  # A clock net over the load threshold is split: its sinks, sorted by x, fall into two halves,
  # and each half gets a buffer of its own at the middle of its pins, so that every sink takes
  # the same one extra stage. A net with a single sink stops the round.
  set split 0
  foreach item $cap_over {
    set net [lindex $item 0]
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend sinks [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $sinks] < 2} {
      utl::error FLW 74 "clock net [get_full_name $net] has [llength $sinks] sink, which no split relieves"
    }
    set sinks [lsort -integer -index 1 $sinks]
    set half [expr {[llength $sinks] / 2}]
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set x 0.0
      set y 0.0
      set pins {}
      foreach sink $group {
        lappend pins [lindex $sink 0]
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set location [list [ord::dbu_to_microns [expr {round($x / [llength $group])}]] \
        [ord::dbu_to_microns [expr {round($y / [llength $group])}]]]
      insert_buffer -net $net -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clock_load_split_$split -net_name clock_load_split_$split -location $location
      puts "ECO: clock net [get_full_name $net]: [llength $group] sinks behind clock_load_split_$split at $location"
      incr split
    }
  }
} elseif {$repair eq "clock_skew"} {
  set skew_state [clock_skew_repair]
  # The round goes on with a skew over the limit, which scripts/check_targets.tcl then fails
  # on the final top.
  if {[dict get $skew_state skew] > $::env(ECO_SKEW_LIMIT)} {
    utl::warn FLW 78 [format "clk_core skew stays at %.1f ps, over %s ps" [dict get $skew_state skew] \
      $::env(ECO_SKEW_LIMIT)]
  }
} else {
  repair_timing -hold -hold_margin $hold_margin
}
# Only cells that were merely PLACED are locked and set back, so that the fixed macros keep
# their status.
# New and resized cells keep sites clear on each side (ECO_PADDING, one by default), because a
# new cell that abuts an untouched one can take the last access point of its pin (DRT-1231 in
# top_route_02's ECO).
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
  set_placement_padding -instances [get_cells $placed] -left $padding -right $padding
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

# A clock net is rerouted only where a changed cell is on it: the 62% lane trial's ECO
# (lane_route_06) rerouted the clock nets of the changed cells' neighbours too, and the router
# left spacing markers between the gated clock nets and the rails that it did not clear, and
# then stopped on DRT-1231 in its repair passes. With a radius of 0, only the changed cells'
# own nets are rerouted.
# Nets whose sinks changed without a changed cell on them (the clock skew round's moved
# registers) are rerouted too.
proc add_extra_nets {touched} {
  if {[info exists ::eco_extra_nets]} {
    foreach name $::eco_extra_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 79 "net $name to reroute is not in the block"
      }
      dict set touched $name $net
    }
  }
  return $touched
}

proc reroute_around {changed radius} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {$radius == 0} {
    set touched [add_extra_nets $touched]
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    return [dict size $touched]
  }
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
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set touched [add_extra_nets $touched]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# The router can stop on a pin without access points (DRT-1231), or end with markers, so the
# second attempt reroutes a wider circle (ECO_RADII, 3 and 6 um by default). An attempt that
# leaves a marker is a failure. A second attempt in the same session after DRT-1231 started
# from over 10,000 markers and ended with over 100 against the rails (the first try of the
# hold rounds after top_route_06's ECO, and the ECO of the 62% lane trial), so the hold rounds,
# which add a few cells, keep two sites clear and reroute only the nets of the changed cells,
# in one attempt.
# A radius of "all" routes the whole block again from a fresh global route, as the route
# stage does: the 62% lane's ECO stopped on DRT-1231 at u_submod[2]/g_entry[1].held[47] D in
# the router's third pass with 205 and with 37 nets rerouted (lane_route_06 and its rerun), a
# pin that the route stage had reached from the same placement with no wires around it.
set attempt 0
foreach radius $radii {
  incr attempt
  if {$radius eq "all"} {
    global_route -end_incremental
    set count 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    puts "ECO: attempt $attempt, all $count routed nets rerouted from a fresh global route ([llength $changed] changed cells)"
    # The route stage's layer adjustments.
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-$top_layer 0.15
    global_route -congestion_iterations 50 -congestion_report_file $reports/${eco_stage}_congestion.rpt -verbose
  } else {
    puts "ECO: attempt $attempt, [reroute_around $changed $radius] nets rerouted within $radius um of [llength $changed] changed cells"
    global_route -end_incremental
  }
  if {[catch {detailed_route -output_drc $reports/${eco_stage}_drc.rpt -droute_end_iter 64 -verbose 1} error]} {
    puts "ECO: detailed routing stopped ($error)"
  } else {
    set markers [detailed_route_num_drvs]
    if {$markers == 0} {
      break
    }
    puts "ECO: detailed routing left $markers violations"
  }
  if {$attempt == [llength $radii]} {
    write_db [file join $reports $eco_stage.markers.odb]
    utl::error FLW 70 "ECO routing failed in every attempt"
  }
  global_route -start_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUTPUT_DB)
