# Environment: LEVEL, INPUT_DB, SDC, SPEF (optional), OUT; at dsm_top also LANE_LIB and LANE_REPORT (OUT of the lane's run).
source [file join [file dirname [info script]] read_level.tcl]

# TARGETS
# Insertion delays are judged on the mean arrival, within 5% of the target.
set insertion_targets {clk_tx 350 clk_cfg 420 clk_core 595}
set insertion_tolerance 0.05
set clk_cfg_out_window {580 680}
set lane_skew_limit 80
set core_skew_limit 100
set utilization_limit 0.63
set channel_limit 10.0
set slvt_limit 0.32

# CLOCK ARRIVAL
# active_edge and clock_arrival, shared with the flow's clock skew round.
source [file join [file dirname [info script]] clock_arrival.tcl]

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc format_spread {values} {
  return [format "%.0f / %.0f / %.0f" {*}$values]
}

# One row of the report, judged or not.
proc row {figure measured target verdict} {
  lappend ::rows [list $figure $measured $target $verdict]
  if {$verdict eq "FAIL"} {
    set ::passed 0
  }
}

proc judge {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc insertion_row {figure clock mean values} {
  set target [dict get $::insertion_targets $clock]
  set margin [expr {$target * $::insertion_tolerance}]
  row $figure [format_spread $values] [format "mean %d +- %.0f" $target $margin] \
    [judge [expr {abs($mean - $target) <= $margin}]]
}

# The lane's own clk_core and clk_tx parts, from the table that the lane run wrote.
proc lane_parts {report} {
  set file [open [required_file $report]]
  set text [read $file]
  close $file
  if {![regexp -line {^dsm_lane targets} $text]} {
    error "$report is not a report of the lane"
  }
  set parts {}
  foreach clock {clk_core clk_tx} {
    if {![regexp -line "^$clock insertion \\(ps\\)\\s+(\\S+) / (\\S+) / (\\S+)\\s" $text -> low mean high]} {
      error "$report has no $clock insertion row"
    }
    dict set parts $clock [list $low $mean $high]
  }
  return $parts
}

proc check_targets {} {
  if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "dsm_top"} {
    required_file [required_env LANE_REPORT]
  }
  lassign [read_level] level parasitics
  set block [ord::get_db_block]
  lappend ::lines "$level targets at SS, parasitics $parasitics, [file tail $::env(INPUT_DB)]"

  # MACROS AND DIVIDERS
  # Macro clock pins are no sinks of the register tree (the SRAMs are tapped early on
  # purpose), and a register that divides a clock is clocked from an early tap, together
  # with the registers on its clock net.
  set macro_masters {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
      lappend macros $inst
    }
  }
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        continue
      }
      foreach cell [get_fanin -to $source -startpoints_only -only_cells -flat] {
        dict set dividers [get_full_name $cell] 1
      }
    }
  }
  # Registers on the divider's own clock net share its early tap (its stop flop).
  foreach name [dict keys $dividers] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set dividers [[$iterm getInst] getName] 1
      }
    }
  }

  # REGISTER ARRIVALS
  set arrivals {}
  set macro_arrivals {}
  set divider_arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lassign $arrival clock time
    if {[dict exists $macro_masters [get_property $cell ref_name]]} {
      dict lappend macro_arrivals [get_full_name $pin] $clock $time
    } elseif {[dict exists $dividers [get_full_name $cell]]} {
      dict lappend divider_arrivals $clock $time
    } else {
      dict lappend arrivals $clock $time
    }
  }

  # INSERTION AND SKEW
  if {$level eq "dsm_lane"} {
    foreach clock {clk_core clk_tx} {
      if {![dict exists $arrivals $clock]} {
        error "no register on $clock"
      }
      # Insertion counts from the top's port, so the lane reports its part and the top judges.
      set values [spread [dict get $arrivals $clock]]
      row "$clock insertion (ps)" [format_spread $values] "lane part of [dict get $::insertion_targets $clock]" reported
      set skew [expr {[lindex $values 2] - [lindex $values 0]}]
      row "$clock skew (ps)" [format "%.0f" $skew] "<= $::lane_skew_limit" \
        [judge [expr {$skew <= $::lane_skew_limit}]]
    }
  } else {
    set parts [lane_parts [required_env LANE_REPORT]]
    lappend ::lines "lane parts from $::env(LANE_REPORT)"
    set lanes {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "dsm_lane"} {
        lappend lanes [$inst getName]
      }
    }
    if {[llength $lanes] == 0} {
      error "no dsm_lane instance in the top"
    }

    # clk_core at the lane flops is the lane pin's arrival plus the lane's own part.
    foreach clock {clk_core clk_cfg} {
      if {![dict exists $arrivals $clock]} {
        error "no register on $clock"
      }
    }
    set top_core [spread [dict get $arrivals clk_core]]
    row "clk_core insertion, top registers (ps)" [format_spread $top_core] "" reported
    lassign [dict get $parts clk_core] lane_low lane_mean lane_high
    set lane_pins {}
    set group [dict get $arrivals clk_core]
    foreach lane [lsort -dictionary $lanes] {
      lassign [clock_arrival [get_pins $lane/clk_core]] clock pin_time
      if {$clock ne "clk_core"} {
        error "$lane/clk_core carries $clock, not clk_core"
      }
      lappend lane_pins $pin_time
      lappend group [expr {$pin_time + $lane_low}] [expr {$pin_time + $lane_high}]
    }
    set lane_pins [spread $lane_pins]
    row "clk_core at the lane pins (ps)" [format_spread $lane_pins] "" reported
    set flops [list [expr {[lindex $lane_pins 0] + $lane_low}] [expr {[lindex $lane_pins 1] + $lane_mean}] \
      [expr {[lindex $lane_pins 2] + $lane_high}]]
    insertion_row "clk_core insertion, lane flops (ps)" clk_core [lindex $flops 1] $flops
    set group [spread $group]
    set skew [expr {[lindex $group 2] - [lindex $group 0]}]
    row "clk_core skew, top and lanes (ps)" [format "%.0f" $skew] "<= $::core_skew_limit" \
      [judge [expr {$skew <= $::core_skew_limit}]]

    set cfg [spread [dict get $arrivals clk_cfg]]
    insertion_row "clk_cfg insertion (ps)" clk_cfg [lindex $cfg 1] $cfg
    row "clk_cfg skew (ps)" [format "%.0f" [expr {[lindex $cfg 2] - [lindex $cfg 0]}]] "" reported

    # The AXI4-Lite master clocks its flops from clk_cfg_out, so the pin's arrival after our
    # clk_core pin is held to the window that its own insertion is sized for.
    lassign [clock_arrival [sta::get_port_pin [get_ports clk_cfg_out]]] clock cfg_out
    if {$clock ne "clk_cfg_out"} {
      error "clk_cfg_out carries $clock"
    }
    lassign $::clk_cfg_out_window earliest latest
    row "clk_cfg_out at its pin (ps)" [format "%.0f" $cfg_out] "$earliest to $latest" \
      [judge [expr {$cfg_out >= $earliest && $cfg_out <= $latest}]]

    # clk_tx reaches the lane pin through the abutted pins only.
    lassign [dict get $parts clk_tx] tx_low tx_mean tx_high
    set tx_pins {}
    foreach lane $lanes {
      regexp {(\d+)$} $lane -> index
      lassign [clock_arrival [get_pins $lane/clk_tx]] clock pin_time
      if {$clock ne "clk_tx$index"} {
        error "$lane/clk_tx carries $clock, not clk_tx$index"
      }
      lappend tx_pins $pin_time
    }
    set tx_pins [spread $tx_pins]
    set tx_flops [list [expr {[lindex $tx_pins 0] + $tx_low}] [expr {[lindex $tx_pins 1] + $tx_mean}] \
      [expr {[lindex $tx_pins 2] + $tx_high}]]
    insertion_row "clk_txK insertion, lane flops (ps)" clk_tx [lindex $tx_flops 1] $tx_flops

    set sram_times {}
    dict for {name arrival} $macro_arrivals {
      if {![string match u_lane* $name]} {
        lappend sram_times [lindex $arrival 1]
      }
    }
    if {[llength $sram_times] > 0} {
      row "SRAM clock pins (ps)" [format_spread [spread $sram_times]] "" reported
    }
  }
  dict for {clock times} $divider_arrivals {
    row "$clock at the divider (ps)" [format_spread [spread $times]] "" reported
  }

  # AREA
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt_cells 0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {$cells == 0} {
    error "no standard cell in [file tail $::env(INPUT_DB)]"
  }
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  if {$level eq "dsm_lane"} {
    row "utilization" [format "%.1f%%" [expr {100 * $utilization}]] \
      [format "<= %.0f%%" [expr {100 * $::utilization_limit}]] \
      [judge [expr {$utilization <= $::utilization_limit}]]
  }
  set share [expr {double($slvt_cells) / $cells}]
  set area_share [expr {$slvt_area / $cell_area}]
  set limit [format "<= %.0f%%" [expr {100 * $::slvt_limit}]]
  row "SLVT cells" [format "%d of %d, %.1f%%" $slvt_cells $cells [expr {100 * $share}]] $limit \
    [judge [expr {$share <= $::slvt_limit}]]
  row "SLVT area" [format "%.1f of %.1f um2, %.1f%%" $slvt_area $cell_area [expr {100 * $area_share}]] \
    $limit [judge [expr {$area_share <= $::slvt_limit}]]

  # CHANNELS
  if {$level eq "dsm_top"} {
    set boxes {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "dsm_lane"} {
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
    set boxes [lsort -real -index 0 $boxes]
    set gaps {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend gaps [expr {[lindex $boxes $index 0] - [lindex $boxes $index-1 1]}]
    }
    if {[llength $gaps] == 0} {
      error "fewer than two lanes, so no channel to measure"
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    row "channels between lanes (um)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$gaps] $widest] \
      "<= $::channel_limit" [judge [expr {$widest <= $::channel_limit}]]
  }
}

set lines {}
set rows {}
set passed 1
set failure [catch {check_targets} message]

# TABLE
# Rows measured before an error are still printed.
lappend lines [format "%-40s %-30s %-18s %s" figure measured target verdict]
foreach entry $rows {
  lappend lines [format "%-40s %-30s %-18s %s" {*}$entry]
}
lappend lines "Insertion is min / mean / max in ps over the registers of each clock, with the divider and"
lappend lines "the macro clock pins set apart. Arrivals are nominal, midway between the early and the late"
lappend lines "search, so the skew leaves OCV out."
if {$failure} {
  lappend lines "error: $message"
  set passed 0
}
finish TARGETS $lines $passed
