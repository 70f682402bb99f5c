# CLOCK SKEW ROUND
# Sourced by flow/scripts/eco.tcl for ECO_REPAIR=clock_skew, on the routed top with its
# extracted parasitics at the slow corner, right after the ECO and before the clock-pin slew
# round, the repair round on the routed wires and the hold rounds.
#
# The requirements hold clk_core skew over the top's registers and the lanes' flops to 100 ps
# (Skew). scripts/check_targets.tcl judges it on the final top; no stage before this one sees
# the routed trunk. top_route_14 read 118 ps there, for three reasons found on its routed
# database (runs/top_route_14.rst):
# - The tree stage balances the mean arrival of the top's registers against the lanes' on
#   estimated wires, and the routed trunk to the lane pins came out slower than its estimate
#   (lane pins 349 to 378 ps; the west half of the trunk took up to 71 um of M2), so the top's
#   registers sat 39 ps earlier than the lanes' flops on the mean.
# - A register that the tree builder hung on a far leaf got a buffer beside it from the tree
#   stage's far-sink split, and came out last (u_sample_buffer0/ram_write at 643 ps).
# - The clock gate of u_sample_buffer3's response registers (ICGx1) and the far-sink buffer
#   before it (BUFx4) drove long wires, and its 64 registers landed at 650 to 657 ps.
# The round measures as scripts/check_targets.tcl does (nominal, midway between the early
# and the late search, lane flops at the lane pin plus the lane's own part), and repairs in
# that order: far registers to the nearest leaf, gated groups sized, then delay before the
# top's register tree while the skew falls.

source [file join [file dirname [info script]] .. .. scripts clock_arrival.tcl]

if {![info exists ::env(ECO_FANOUT_LIMIT)]} {
  utl::error FLW 85 "the clock_skew round needs ECO_FANOUT_LIMIT"
}

set skew_icg_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set skew_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set skew_delay_cell BUFx4_ASAP7_75t_L
# Nets whose sinks change without a changed cell on them; eco.tcl reroutes them with the
# changed cells' nets.
set ::eco_extra_nets {}

proc skew_refresh {} {
  # The arrival search does not see a replaced cell until timing is updated.
  find_timing_paths -path_delay min
}

proc skew_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The top's clk_core registers: no macro pin, no register on the divider's early tap.
proc skew_top_registers {} {
  set out {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set driver [skew_driver $net]
    if {$driver ne "" && [string match divider_tap_* [[$driver getInst] getName]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      utl::error FLW 80 "no clock arrival at [get_full_name $pin]"
    }
    if {[lindex $arrival 0] eq "clk_core"} {
      lappend out [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lindex $arrival 1]]
    }
  }
  return $out
}

# Skew as scripts/check_targets.tcl reads it. ECO_LANE_CLOCK_PART gives the lane's own clk_core
# part over its flops, earliest and latest.
proc skew_measure {} {
  skew_refresh
  lassign $::env(ECO_LANE_CLOCK_PART) lane_low lane_high
  set top [lmap item [skew_top_registers] {lindex $item 1}]
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dsm_lane"} {
      set arrival [clock_arrival [get_pins [$inst getName]/clk_core]]
      if {[lindex $arrival 0] ne "clk_core"} {
        utl::error FLW 81 "[$inst getName]/clk_core carries [lindex $arrival 0], not clk_core"
      }
      lappend pins [lindex $arrival 1]
    }
  }
  if {[llength $top] == 0 || [llength $pins] == 0} {
    utl::error FLW 82 "no top register or no lane pin on clk_core"
  }
  set top_low [tcl::mathfunc::min {*}$top]
  set top_high [tcl::mathfunc::max {*}$top]
  set lane_first [expr {[tcl::mathfunc::min {*}$pins] + $lane_low}]
  set lane_last [expr {[tcl::mathfunc::max {*}$pins] + $lane_high}]
  set skew [expr {max($top_high, $lane_last) - min($top_low, $lane_first)}]
  return [dict create skew $skew top_low $top_low top_high $top_high \
    lane_first $lane_first lane_last $lane_last]
}

proc skew_report {label state} {
  puts [format "ECO: clk_core skew %s: %.1f ps (top registers %.1f to %.1f, lane flops %.1f to %.1f)" \
    $label [dict get $state skew] [dict get $state top_low] [dict get $state top_high] \
    [dict get $state lane_first] [dict get $state lane_last]]
}

# The clock sinks below an output pin, through buffers.
proc skew_sinks_below {iterm} {
  set sinks {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend sinks {*}[skew_sinks_below [[$load getInst] findITerm Y]]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc skew_next_size {sizes master} {
  set index [lsearch -exact $sizes $master]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# FAR REGISTERS
# A register alone behind a far-sink buffer (clock_split_*) moves to the nearest leaf buffer
# of the same tree within 80 um that drives fewer than ECO_FANOUT_LIMIT pins (the SDC's
# set_max_fanout), and the far-sink buffer goes; with no such leaf it stays where it is.
# The first full run with the round took the nearest leaf whatever its load, and four leaves
# ended with 21 pins, which sign-off's electrical check failed (top_signoff_15).
proc skew_reattach_far_registers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clock_split_* [$inst getName]] && ![string match */clock_split_* [$inst getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set in_net [[$inst findITerm A] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    set driver [skew_driver $in_net]
    if {$driver eq "" || ![regexp {^clkbuf_leaf_\d+(_.*)$} [[$driver getInst] getName] -> suffix]} {
      continue
    }
    lassign [skew_pin_centre $load] x y
    # No farther than the tree stage's far-sink reach.
    set reach [ord::microns_to_dbu 80.0]
    set best ""
    set best_distance 0
    foreach leaf [$block getInsts] {
      if {![regexp "^clkbuf_leaf_\\d+[string map {. \\.} $suffix]\$" [$leaf getName]]} {
        continue
      }
      set pins 0
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr pins
        }
      }
      if {$pins >= $::env(ECO_FANOUT_LIMIT)} {
        continue
      }
      lassign [skew_pin_centre [$leaf findITerm Y]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set leaf_net [[$best findITerm Y] getNet]
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    $load disconnect
    $load connect $leaf_net
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend ::eco_extra_nets [$in_net getName] [$leaf_net getName]
    puts [format "ECO: %s from far-sink buffer on %s to leaf %s, %.1f um away" $name \
      [$in_net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr moved
  }
  return $moved
}

# GATED GROUPS
# A clock gate whose registers land after the latest register outside every gate takes the
# next larger gate, and the far-sink buffer before it the next larger buffer, until its
# registers are no later, no larger cell is left, or a step makes them later (then undone: on
# top_route_14, ICGx4 with BUFx16f left u_sample_buffer3's registers at 617.1 ps, ICGx3 with
# BUFx12f at 613.0 ps).
proc skew_size_gated_groups {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  skew_refresh
  set gated [dict create]
  foreach gate $gates {
    foreach sink [skew_sinks_below [$gate findITerm GCLK]] {
      dict set gated "[[$sink getInst] getName]/[[$sink getMTerm] getName]" [$gate getName]
    }
  }
  set free_high ""
  foreach item [skew_top_registers] {
    lassign $item name time
    if {![dict exists $gated $name] && ($free_high eq "" || $time > $free_high)} {
      set free_high $time
    }
  }
  puts [format "ECO: latest register outside the clock gates %.1f ps" $free_high]
  set arrivals [dict create {*}[concat {*}[skew_top_registers]]]
  set resized [dict create]
  foreach gate $gates {
    if {[lindex [clock_arrival [get_pins [$gate getName]/CLK]] 0] ne "clk_core"} {
      continue
    }
    set sinks [lmap sink [skew_sinks_below [$gate findITerm GCLK]] {
      string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]}]
    if {[llength $sinks] == 0} {
      continue
    }
    set best ""
    while 1 {
      set high ""
      foreach name $sinks {
        if {[dict exists $arrivals $name] && ($high eq "" || [dict get $arrivals $name] > $high)} {
          set high [dict get $arrivals $name]
        }
      }
      if {$high eq ""} {
        break
      }
      # A step that made the registers later is undone, and the gate keeps the sizes before it.
      if {$best ne "" && $high >= [lindex $best 0]} {
        lassign $best best_high sizes
        puts [format "ECO: clock gate %s registers at %.1f ps, later than %.1f ps: sizes set back" \
          [$gate getName] $high $best_high]
        foreach {name master} $sizes {
          replace_cell [get_cells $name] $master
        }
        skew_refresh
        set arrivals [dict create {*}[concat {*}[skew_top_registers]]]
        break
      }
      set driver [skew_driver [[$gate findITerm CLK] getNet]]
      set sizes [list [$gate getName] [[$gate getMaster] getName]]
      if {$driver ne "" && [string match *clock_split_* [[$driver getInst] getName]]} {
        lappend sizes [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
      }
      set best [list $high $sizes]
      if {$high <= $free_high} {
        break
      }
      set bigger [skew_next_size $::skew_icg_sizes [[$gate getMaster] getName]]
      if {$bigger eq ""} {
        puts [format "ECO: clock gate %s registers at %.1f ps with the largest gate" [$gate getName] $high]
        break
      }
      puts [format "ECO: clock gate %s registers at %.1f ps: %s -> %s" [$gate getName] $high \
        [[$gate getMaster] getName] $bigger]
      replace_cell [get_cells [$gate getName]] $bigger
      dict set resized [$gate getName] 1
      if {$driver ne "" && [string match *clock_split_* [[$driver getInst] getName]]} {
        set buffer [skew_next_size $::skew_buffer_sizes [[[$driver getInst] getMaster] getName]]
        if {$buffer ne ""} {
          puts "ECO: far-sink buffer [[$driver getInst] getName] -> $buffer"
          replace_cell [get_cells [[$driver getInst] getName]] $buffer
          dict set resized [[$driver getInst] getName] 1
        }
      }
      skew_refresh
      set arrivals [dict create {*}[concat {*}[skew_top_registers]]]
    }
  }
  return [dict size $resized]
}

# BALANCE
# Delay before the top's register tree (clk_core_tree, from the tree stage) moves every top
# register together. One buffer at a time goes in while the skew falls by 1 ps or more; the
# last buffer comes out again if it did not.
proc skew_balance {} {
  set block [ord::get_db_block]
  set trees {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_tree* [$inst getName]]} {
      lappend trees $inst
    }
  }
  if {[llength $trees] != 1} {
    utl::error FLW 83 "expected one clk_core_tree buffer, found [llength $trees]"
  }
  set tree [lindex $trees 0]
  lassign [$tree getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set skew [dict get [skew_measure] skew]
  set added 0
  while {$added < 8} {
    set input [$tree findITerm A]
    set net [$input getNet]
    set name clk_core_skew_balance_$added
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$tree getName]/A] \
      -buffer_cell $::skew_delay_cell -buffer_name $name -net_name ${name}_out -location $location
    # insert_buffer may add a number to the name, so the buffer is found as the tree's driver.
    set buffer [[skew_driver [$input getNet]] getInst]
    set state [skew_measure]
    skew_report "with [$buffer getName]" $state
    if {[dict get $state skew] <= $skew - 1.0} {
      set skew [dict get $state skew]
      incr added
      continue
    }
    # Take the last buffer out again.
    set buffer_name [$buffer getName]
    set out_net [$input getNet]
    $input disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    $input connect $net
    puts "ECO: $buffer_name taken out again"
    break
  }
  return $added
}

# Nets that drive more pins than ECO_FANOUT_LIMIT, counted on the database
# (sta::max_fanout_violation_count stopped openroad on a segmentation fault when called here).
proc skew_fanout_misses {} {
  set misses 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $::env(ECO_FANOUT_LIMIT)} {
      incr misses
    }
  }
  return $misses
}

proc clock_skew_repair {} {
  set fanout_before [skew_fanout_misses]
  set state [skew_measure]
  skew_report "before" $state
  set moved [skew_reattach_far_registers]
  skew_report "after $moved far registers moved" [skew_measure]
  set resized [skew_size_gated_groups]
  skew_report "after $resized gates and buffers sized" [skew_measure]
  set added [skew_balance]
  set state [skew_measure]
  skew_report "after $added balance buffers" $state
  # The round must leave no pin over its fanout limit that was not over it before.
  set fanout_after [skew_fanout_misses]
  if {$fanout_after > $fanout_before} {
    utl::error FLW 84 "the clock skew round left $fanout_after pins over their fanout limit, against $fanout_before before"
  }
  return $state
}
