# Sourced by cts.tcl at dsm_top. The procedures build the clk_core trunk to the lanes, the
# divider tap and the delays that balance both modes, around the stock tree of the top's own
# registers.

set trunk_cell BUFx12f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
# The plan's insertion targets are nominal, as scripts/check_targets.tcl measures them. The
# stage's arrivals are late ones, with the SDC's 5% late derate, so the targets are raised by it.
set late_derate 1.05
set core_target [expr {595.0 * $late_derate}]
set cfg_target [expr {420.0 * $late_derate}]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer at a location in dbu, driving a new net, with its input left open.
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  utl::error FLW 64 "[[$iterm getNet] getName] has no driver"
}

# A buffered wire from a net to one point: buffers at most 50 um apart, the last one at the
# point. Returns the last buffer.
proc repeater_chain {name from_net from_xy to_xy} {
  lassign $from_xy x0 y0
  lassign $to_xy x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil([microns $length] / 50.0)))}]
  set net $from_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * $index / double($count))}]
    set y [expr {round($y0 + ($y1 - $y0) * $index / double($count))}]
    set inst [clock_buffer ${name}_$index $::trunk_cell $x $y]
    [$inst findITerm A] connect $net
    set net [buffer_output $inst]
  }
  return $inst
}

# Clock pins of the top's own flip-flops on one clock, without macros and clock gates.
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Delay buffers ahead of one input pin until the measure, a script evaluated after each
# round, reaches the goal. After the first buffer the rounds add as many as the last gain
# per buffer suggests. Returns the number added.
proc delay_until {label iterm goal measure {location {}} {cell {}}} {
  set inst [$iterm getInst]
  if {$location eq ""} {
    lassign [$inst getLocation] x y
    set location [list [microns $x] [microns $y]]
  }
  if {$cell eq ""} {
    set cell $::delay_cell
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set stages 0
  set step 1
  set value [uplevel #0 $measure]
  while {$value < $goal} {
    if {$stages >= 40} {
      utl::error FLW 61 "$label reaches only [format %.0f $value] ps of [format %.0f $goal] after $stages buffers"
    }
    for {set index 0} {$index < $step} {incr index} {
      insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin_name] \
        -buffer_cell $cell -buffer_name ${label}_delay_$stages -net_name ${label}_delayed_$stages \
        -location $location
      incr stages
    }
    estimate_parasitics -placement
    set previous $value
    set value [uplevel #0 $measure]
    set gain [expr {max(1.0, ($value - $previous) / $step)}]
    set step [expr {min(40 - $stages, max(1, int(($goal - $value) / $gain)))}]
  }
  puts [format "%s: %.0f ps after %d delay buffers" $label $value $stages]
  return $stages
}

# The lane view gives the clk_core latency inside the lane as its max_clock_tree_path, which
# lies within a few ps of the lane registers' mean.
# The search walks forward from the pin's group by index: a Tcl expression whose first
# quantifier is greedy makes the later non-greedy ones greedy too, which once read clk_tx's
# 294 ps for clk_core's 242 ps. The view's figure is nominal, and the stage's arrivals are
# late ones, so it is returned with the SDC's 5% late derate.
proc lane_clock_latency {} {
  set source [open $::env(LANE_VIEWS)/dsm_lane_ss.lib]
  set text [read $source]
  close $source
  set start [string first {pin("clk_core")} $text]
  set kind [expr {$start < 0 ? -1 : [string first {max_clock_tree_path;} $text $start]}]
  set next_pin [expr {$start < 0 ? -1 : [string first {pin(} $text [expr {$start + 1}]]}]
  if {$kind < 0 || ($next_pin >= 0 && $kind > $next_pin)
      || ![regexp -start $kind {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    utl::error FLW 62 "the lane view gives no max_clock_tree_path for clk_core"
  }
  return [expr {$latency * $::late_derate}]
}

# BEFORE THE TREE
# The lanes' clock pins leave the tree builder's sinks. clk_core reaches them by a trunk of
# placed buffers. In shift mode it carries scan_clk to them as well.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dsm_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $lanes]
set core_mux [$block findInst u_clock_reset/u_core_mux/u_select]
set cfg_mux [$block findInst u_clock_reset/u_cfg_mux/u_select]
set core_root [[$core_mux findITerm Y] getNet]
foreach inst $lanes {
  [$inst findITerm clk_core] disconnect
}

# Buffers left without a load once a pin came off their net.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
}
remove_unloaded_buffers

# TRUNKS
# An H-tree over the eight lane pins: the root above the middle of the row, a repeater halfway
# to each half, a node above each group of four, and a leaf above each pair. Every lane pin is
# the same distance from the root. The buffers stand in the first rows of the band.
proc build_trunk {name pin_name} {
  set block [ord::get_db_block]
  set xs {}
  foreach inst $::lanes {
    lassign [pin_centre [$inst findITerm $pin_name]] x y
    lappend xs $x
  }
  set row_y [expr {$y + [ord::microns_to_dbu 1.5]}]
  set leaves {}
  foreach pair {0 1 2 3} {
    set x [expr {([lindex $xs [expr {2 * $pair}]] + [lindex $xs [expr {2 * $pair + 1}]]) / 2}]
    set leaf [clock_buffer ${name}_leaf$pair $::trunk_cell $x $row_y]
    foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      [[lindex $::lanes $lane] findITerm $pin_name] connect [buffer_output $leaf]
    }
    lappend leaves $leaf $x
  }
  set root_x [expr {([lindex $xs 0] + [lindex $xs 7]) / 2}]
  set root [clock_buffer ${name}_root $::trunk_cell $root_x $row_y]
  foreach half {0 1} {
    lassign [lrange $leaves [expr {4 * $half}] [expr {4 * $half + 3}]] first first_x second second_x
    set node_x [expr {($first_x + $second_x) / 2}]
    set repeater [clock_buffer ${name}_repeater$half $::trunk_cell [expr {($root_x + $node_x) / 2}] $row_y]
    [$repeater findITerm A] connect [buffer_output $root]
    set node [clock_buffer ${name}_node$half $::trunk_cell $node_x $row_y]
    [$node findITerm A] connect [buffer_output $repeater]
    [$first findITerm A] connect [buffer_output $node]
    [$second findITerm A] connect [buffer_output $node]
  }
  return $root
}

proc build_top_clocks {} {
  global block core_mux cfg_mux core_root lanes core_target cfg_target early_taps
  set_propagated_clock [all_clocks]

  # The divider's clock comes from the mux output by its own repeaters, ahead of the clk_core
  # tree, so that clk_cfg can reach its registers near 420 ps.
  set divider [lindex $early_taps 0]
  set last [repeater_chain divider_tap $core_root [pin_centre [$core_mux findITerm Y]] \
    [pin_centre [$divider findITerm CLK]]]
  foreach {inst net} $early_taps {
    [$inst findITerm CLK] connect [buffer_output $last]
    puts "[$inst getName] clocked from the divider tap"
  }

  # The stock tree hangs on the mux output. A common buffer takes it over, and a branch buffer
  # after it, so that the trunk can join between them and each part can get its own delay.
  set tree_loads {}
  foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && ![string match divider_tap_* [[$iterm getInst] getName]]} {
      lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set reference $iterm
    }
  }
  lassign [$core_mux getLocation] mux_x mux_y
  set location [list [microns $mux_x] [microns $mux_y]]
  insert_buffer -net [get_nets [$core_root getName]] -load_pins [get_pins $tree_loads] \
    -buffer_cell $::trunk_cell -buffer_name clk_core_common -net_name clk_core_common \
    -location $location
  set common [driver_of $reference]
  insert_buffer -net [get_nets [[$reference getNet] getName]] -load_pins [get_pins $tree_loads] \
    -buffer_cell $::trunk_cell -buffer_name clk_core_tree -net_name clk_core_tree \
    -location $location
  set tree [driver_of $reference]
  set trunk [build_trunk clk_core_trunk clk_core]
  [$trunk findITerm A] connect [[$tree findITerm A] getNet]
  estimate_parasitics -placement

  # BALANCE
  # Lane registers sit at the lane pin plus the lane's own latency. The earlier of the two
  # branches gets delay of its own, then the common delay brings both to 595 ps.
  set lane_latency [lane_clock_latency]
  set flop_pins [flop_clock_pins clk_core]
  set lane_pins [lmap inst $lanes {get_pins [$inst getName]/clk_core}]
  set ::measure_top [list mean_arrival $flop_pins]
  set ::measure_lanes "expr {\[mean_arrival [list $lane_pins]\] + $lane_latency}"
  set top_arrival [uplevel #0 $::measure_top]
  set lane_arrival [uplevel #0 $::measure_lanes]
  puts [format "clk_core before balance: top registers %.0f ps, lane registers %.0f ps" $top_arrival $lane_arrival]
  if {$lane_arrival < $top_arrival} {
    delay_until trunk_balance [$trunk findITerm A] [expr {$top_arrival - 5}] $::measure_lanes
  } else {
    delay_until tree_balance [$tree findITerm A] [expr {$lane_arrival - 5}] \
      $::measure_top
  }
  set ::measure_both "expr {min(\[$::measure_top\], \[$::measure_lanes\])}"
  delay_until clk_core_common [$common findITerm A] [expr {$core_target - 10}] \
    $::measure_both
  puts [format "clk_core: top registers %.0f ps, lane registers %.0f ps" \
    [uplevel #0 $::measure_top] [uplevel #0 $::measure_lanes]]

  # CLK_CFG
  # Delay between the clk_cfg mux and its tree brings the clk_cfg registers to 420 ps. It
  # stands after the mux output, where clk_cfg_out is taken, so that the forwarded clock leaves
  # no later than the divider allows. Several tree loads on the mux output share a buffer first.
  set cfg_flops [flop_clock_pins clk_cfg]
  set cfg_measure [list mean_arrival $cfg_flops]
  set cfg_root [[$cfg_mux findITerm Y] getNet]
  set tree_loads {}
  foreach iterm [$cfg_root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_clock_reset/u_output_buffer/u_cell"} {
      lappend tree_loads $iterm
    }
  }
  if {[llength $tree_loads] == 0} {
    utl::error FLW 66 "the clk_cfg mux output [$cfg_root getName] drives no tree"
  }
  set tree_input [lindex $tree_loads 0]
  if {[llength $tree_loads] > 1 && [uplevel #0 $cfg_measure] < $cfg_target + 48} {
    set names [lmap iterm $tree_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lassign [$cfg_mux getLocation] cfg_x cfg_y
    insert_buffer -net [get_nets [$cfg_root getName]] -load_pins [get_pins $names] \
      -buffer_cell $::trunk_cell -buffer_name clk_cfg_tree -net_name clk_cfg_tree \
      -location [list [microns $cfg_x] [microns $cfg_y]]
    set tree_input [[driver_of [lindex $tree_loads 0]] findITerm A]
  }
  # The balance aims 48 ps above the target, since later steps take that off the clk_cfg
  # registers. The stage's repair took 24 ps in top_cts_05 and top_route_12 (466 to 442 ps
  # late), and the routed wires another 24 ps in top_route_12 (398 ps nominal, 418 late, from
  # scripts/check_targets.tcl on the extracted top, against 399 to 441).
  delay_until clk_cfg $tree_input [expr {$cfg_target + 48}] $cfg_measure

  # CLK_CFG_OUT
  # The forwarded clock crosses the die from beside the clk_cfg mux to its west pin, and the tree
  # builder skips its net, which has no sinks: unbuffered it reached the pin at 595 ps nominal
  # with 264 ps of slew in top_cts_05. Its driver now feeds repeaters to 2 um inside the pin.
  set out_port [$block findBTerm clk_cfg_out]
  set out_net [$out_port getNet]
  set out_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_driver $iterm
    }
  }
  if {$out_driver eq ""} {
    utl::error FLW 67 "clk_cfg_out has no driver"
  }
  set port_box [[lindex [$out_port getBPins] 0] getBBox]
  set port_xy [list [expr {[$port_box xMax] + [ord::microns_to_dbu 2.0]}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  $out_driver disconnect
  set out_source [odb::dbNet_create $block clk_cfg_out_source]
  $out_source setSigType CLOCK
  $out_driver connect $out_source
  set last [repeater_chain clk_cfg_out_repeater $out_source [pin_centre $out_driver] $port_xy]
  set last_net [buffer_output $last]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $last_net
  [$last findITerm Y] connect $out_net
  estimate_parasitics -placement

  # SHIFT MODE
  # scan_clk enters both muxes at once, and the clk_core trunk carries it to the lanes, which
  # take their clk_tx registers' shift clock from their clk_core pin. The clk_cfg mux's scan
  # input is delayed to the clk_core registers' mean, measured with the muxes held in shift
  # mode by a probe clock on scan_clk, which is removed afterwards.
  # scan_clk enters at the west edge and reaches the clk_cfg mux by placement's repair buffers,
  # and the clk_core mux from there by repeaters of its own.
  set scan_net [[$cfg_mux findITerm B1] getNet]
  set core_scan [$core_mux findITerm B1]
  $core_scan disconnect
  remove_unloaded_buffers
  set last [repeater_chain scan_clk_core $scan_net [pin_centre [$cfg_mux findITerm B1]] [pin_centre $core_scan]]
  $core_scan connect [buffer_output $last]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_probe -period 4000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement
  set core_shift [mean_arrival $flop_pins]
  delay_until scan_cfg [$cfg_mux findITerm B1] [expr {$core_shift - 10}] [list mean_arrival $cfg_flops]
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_mode]
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin was tapped on a level of the register tree whose net spans several
# hundred microns, which left a slow edge at the pin and the net over its load limit. A buffer
# of its own beside the pin now drives it, fed from the net one level above the tap, so that
# the SRAM stays about one buffer stage ahead of its controller's registers.
proc buffer_sram_clocks {} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    set tap [$pin getNet]
    set source $tap
    set driver [driver_of $pin]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set source [[$driver findITerm A] getNet]
    }
    lassign [pin_centre $pin] x y
    set box [$inst getBBox]
    set clearance [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 1.0}]]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $clearance}]
    } else {
      set x [expr {[$box xMax] + $clearance}]
    }
    set buffer [clock_buffer sram_clock_buffer_$index BUFx4_ASAP7_75t_L $x $y]
    [$buffer findITerm A] connect $source
    $pin disconnect
    $pin connect [buffer_output $buffer]
    incr index
  }
  estimate_parasitics -placement
  set flops [flop_clock_pins clk_core]
  set names [lmap pin $flops {get_full_name $pin}]
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set controller [file dirname [file dirname [$inst getName]]]
    set registers {}
    foreach pin $flops name $names {
      if {[string match $controller/* $name]} {
        lappend registers $pin
      }
    }
    set sram [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts [format "%s: clock at %.0f ps, its controller's registers at %.0f ps" \
      [$inst getName] $sram [mean_arrival $registers]]
  }
}

# SCAN PORT WIRES
# A chain end in a far lane lies up to 500 um from its west pin, and repair does not buffer
# those wires under their short functional budget. Each scan port wire longer than 100 um
# gets repeaters about 80 um apart, first up or down to the row above the lanes' pins and
# then along it, away from the SRAMs. Placement's buffers on the wire are taken out first,
# because six of them in series took 450 ps to lane 7's clk_tx chain tail.
proc buffer_scan_ports {} {
  set block [ord::get_db_block]
  set spacing [ord::microns_to_dbu 80.0]
  set lane_pin [[lindex $::lanes 0] findITerm clk_core]
  set row_y [expr {[lindex [pin_centre $lane_pin] 1] + [ord::microns_to_dbu 3.0]}]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set net [$bterm getNet]
    strip_port_buffers $net [string match scan_in* $name]
    set iterms [$net getITerms]
    if {[string match scan_in* $name]} {
      set far [lindex $iterms 0]
    } else {
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set far $iterm
        }
      }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_xy [pin_centre $far]
    # The path runs from the driving end to the far end along the row above the lanes.
    if {[string match scan_in* $name]} {
      set path [list $port_xy [list [lindex $port_xy 0] $row_y] [list [lindex $pin_xy 0] $row_y] $pin_xy]
    } else {
      set path [list $pin_xy [list [lindex $pin_xy 0] $row_y] [list [lindex $port_xy 0] $row_y] $port_xy]
    }
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    if {$length < [ord::microns_to_dbu 100.0]} {
      continue
    }
    set stages [expr {int(ceil(double($length) / $spacing))}]
    regsub -all {[^A-Za-z0-9]} $name _ base
    # The port's net keeps the port's name, which the netlist gives the port itself, so it
    # stays on the port. An input's loads move to the end of the chain, whose first stage
    # stands at the port. An output's driver and other loads move to the start of the chain,
    # whose last stage stands at the port and drives the port's net.
    set moved $iterms
    foreach iterm $moved {
      $iterm disconnect
    }
    if {[string match scan_in* $name]} {
      set driven $net
      set first 0
    } else {
      set driven [odb::dbNet_create $block ${base}_source]
      foreach iterm $moved {
        $iterm connect $driven
      }
      set first 1
    }
    for {set stage $first} {$stage < $stages + $first} {incr stage} {
      lassign [point_along $path [expr {$length * $stage / $stages}]] x y
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${base}_repeater_$stage]
      set core [$block getCoreArea]
      set x [expr {min(max($x - [[$buffer getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $driven
      if {[string match scan_out* $name] && $stage == $stages} {
        set driven $net
      } else {
        set driven [odb::dbNet_create $block ${base}_stage_$stage]
      }
      [$buffer findITerm Y] connect $driven
      incr count
    }
    if {[string match scan_in* $name]} {
      foreach iterm $moved {
        $iterm connect $driven
      }
    }
    puts [format "%s: %d repeaters over %.0f um" $name $stages [ord::dbu_to_microns $length]]
  }
  puts "scan ports: $count repeaters"
}

# Buffers in series on a port's wire, which placement's repair leaves there, are taken out,
# so that the repeaters cover the whole wire. A buffer that shares its net with any other
# load ends the walk.
proc strip_port_buffers {net input} {
  while 1 {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return
    }
    set other [[$buffer findITerm [expr {$input ? "Y" : "A"}]] getNet]
    set moved {}
    foreach iterm [$other getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend moved $iterm
      }
    }
    if {[llength [$other getBTerms]] > 0} {
      return
    }
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $other
  }
}

# The point at a distance along a path of corner points, in dbu.
proc point_along {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg && $leg > 0} {
      set share [expr {double($distance) / $leg}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $path end]
}

# CLK_TX CHAIN HEADS
# A lane clocks its clk_tx chain about 340 ps behind its clk_tx pin, and the top has no clk_tx
# register to count the scan port's budget from, so each odd chain head needs hold delay
# between its port and the lane. Delay buffers beside the lane pin bring its hold slack to
# 20 ps. Repair alone stopped at -182 ps on lane 0's head.
proc delay_tx_chain_heads {} {
  foreach lane $::lanes {
    set iterm [$lane findITerm "scan_in\[1\]"]
    set pin [get_pins "[$lane getName]/scan_in\[1\]"]
    lassign [pin_centre $iterm] x y
    set location [list [microns $x] [expr {[microns $y] + 2.0}]]
    estimate_parasitics -placement
    delay_until [$lane getName]_tx_head $iterm 20.0 [list get_property $pin slack_min] \
      $location BUFx2_ASAP7_75t_R
  }
}

# CLOCK ARRIVALS
# The tree's figures in both modes, printed at each step of the stage, so that the log shows
# where the estimate moves. Arrivals are late ones at the slow corner, with the SDC's 5% derate.
proc report_top_clocks {label} {
  # scan_mode is held at 0 for the functional figures: once the stage frees it for repair,
  # its data path through the clock muxes counts among the arrivals.
  set_case_analysis 0 [get_ports scan_mode]
  estimate_parasitics -placement
  set top [mean_arrival [flop_clock_pins clk_core]]
  set pins [mean_arrival [lmap inst $::lanes {get_pins [$inst getName]/clk_core}]]
  set cfg [mean_arrival [flop_clock_pins clk_cfg]]
  puts [format "%s: func: clk_core top registers %.0f ps, lane clk_core pins %.0f ps (lane registers %.0f ps with the view's %.0f ps), clk_cfg registers %.0f ps (late)" \
    $label $top $pins [expr {$pins + [lane_clock_latency]}] [lane_clock_latency] $cfg]
  set core_pins [flop_clock_pins clk_core]
  set cfg_pins [flop_clock_pins clk_cfg]
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_probe -period 4000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  puts [format "%s: shift: clk_core registers %.0f ps, clk_cfg registers %.0f ps, lane clk_core pins %.0f ps" \
    $label [mean_arrival $core_pins] [mean_arrival $cfg_pins] \
    [mean_arrival [lmap inst $::lanes {get_pins [$inst getName]/clk_core}]]]
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_mode]
}

# FAR CLOCK SINKS
# The tree builder hung the sixteen clock gates of the sample buffers, spread over the whole
# row, on four leaf nets, one of which ran 117 um to a gate's clock pin (192 ps of slew there
# at sign-off, top_signoff_04). A sink over 80 um from its leaf buffer gets a buffer of its
# own beside it.
proc split_far_clock_sinks {} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 80.0]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [pin_centre $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [pin_centre $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= $reach} {
        continue
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pin] \
        -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_split_$count -net_name clock_split_$count \
        -location [list [microns $x] [microns $y]]
      puts [format "%s: %.0f um from %s, buffered beside it" $pin \
        [microns [expr {abs($x - $dx) + abs($y - $dy)}]] [[$driver getInst] getName]]
      incr count
    }
  }
  puts "far clock sinks: $count buffers"
}

# TOP CHAIN HEADS IN SHIFT MODE
# The shift SDC counts scan_in[0] and scan_in[1] from the scan_clk register nearest the mean
# arrival, while their first registers sit on the clk_core and clk_cfg trees. The functional
# SDC times those ports on their own clocks, so nothing in the flow saw a shift hold miss there
# (-78.8 ps at the clk_cfg head in top_signoff_04). Each head is measured here with the muxes
# held in shift mode and the port counted from the scan_clk register nearest the mean, and gets
# delay beside its register up to 30 ps of hold slack.
proc delay_top_chain_heads {} {
  set flops [concat [flop_clock_pins clk_core] [flop_clock_pins clk_cfg]]
  set heads {}
  foreach port {scan_in[0] scan_in[1]} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend heads $port $iterm
      }
    }
  }
  set_case_analysis 1 [get_ports scan_mode]
  create_clock -name scan_probe -period 4000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  estimate_parasitics -placement
  set mean [mean_arrival $flops]
  set reference ""
  set best 1e9
  foreach pin $flops {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival - $mean) < $best} {
      set best [expr {abs($arrival - $mean)}]
      set reference $pin
    }
  }
  # The port delay is the reference register's arrival as a number: deleting a probe clock
  # that a -reference_pin delay names stopped the stage (ORD-2018).
  set reference_arrival [get_property $reference arrival_max_rise]
  foreach {port iterm} $heads {
    # Only the port's first load, whatever it is, counts: the head register sits behind it.
    set_input_delay -clock scan_probe -min $reference_arrival [get_ports $port]
    set_input_delay -clock scan_probe -max [expr {$reference_arrival + 1000}] [get_ports $port]
    set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set measure [list get_property [get_pins $load] slack_min]
    regsub -all {[^A-Za-z0-9]} $port _ base
    delay_until ${base}_shift_head $iterm 30.0 $measure
    # The port goes back on a functional clock until the SDC is read again after the tree.
    set_input_delay -clock clk_core 0 [get_ports $port]
  }
  delete_clock [get_clocks scan_probe]
  set_case_analysis 0 [get_ports scan_mode]
}

# PORTS TO LANE PINS
# Every port that switches meets a buffer at the top. The west scan ports of lane 0's chains
# run straight to its pins and get one at the port. The SerDes data and reset ports have had
# theirs since the floorplan, in the strip under the lanes, and the clk_txK ports on the south
# edge stay straight.
proc buffer_lane_ports {} {
  set block [ord::get_db_block]
  set lane_bottom [[[lindex $::lanes 0] getBBox] yMin]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] <= $lane_bottom} {
      continue
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    regsub -all {[^A-Za-z0-9]} [$bterm getName] _ base
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name ${base}_port_buffer -net_name ${base}_lane -location [list $x $y]
    puts "[$bterm getName] buffered at its port"
    incr count
  }
  puts "ports to lane pins: $count buffers"
}
