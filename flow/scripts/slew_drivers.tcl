# Repair round on the routed wires: flow/scripts/eco.tcl with the drivers of slew misses upsized.
#
# eco.tcl repairs slew with repair_design. On a routed database whose parasitics come from
# the SPEF, repair_design finds no estimated parasitics for the nets that it would change
# (EST-0027, wire load models) and judges them without their wire, so slew misses on long wires
# stay: on lane_route_17 the lane's output ports were left over the limit at SS after the hold
# round's reroute (cfg_rdata[1] at 195 ps against 160, driven by a BUFx3 through 42 ps of wire).
# This script wraps repair_design so that, after it, every pin whose slew is above
# (1 - ECO_SLEW_MARGIN %) of ECO_SLEW_LIMIT (ps) on the extracted wires gets a larger driver of
# the same family (buffer or inverter), one size at a time, until no pin is over or its driver
# has no larger size; a net driven by an input port gets a buffer at the port. A pin whose driver is no buffer or inverter, or is the largest, is listed
# and left; sign-off judges it. eco.tcl then places and reroutes the resized cells as it does
# its own changes.
#
# After that, each output port whose driving cell stands more than ECO_PORT_REACH um from the
# port gets a buffer at the port, whatever its slew: on lane_route_17 the drivers of the 16
# cfg_rdata ports stood 72 to 80 um from their ports, and each whole reroute from a fresh global
# route moved their slews by tens of ps with the wire (cfg_rdata[1] 195 ps after the hold round
# in shift, cfg_rdata[8] 164.8 ps against 160 after the final hold round, lane_signoff_17a and
# 17c), where every other output's driver stood within 24 um. With the buffer at the port the
# port's 10 fF load hangs on a short wire, and the long wire drives one buffer input.
#
# Environment: that of eco.tcl, and ECO_SLEW_LIMIT, ECO_SLEW_MARGIN, ECO_PORT_BUFFER (the cell put
# behind an input port whose own net is over), ECO_PORT_OUT_BUFFER (the cell put ahead of an
# output port whose driver is far) and ECO_PORT_REACH (um).

foreach variable {ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_PORT_BUFFER ECO_PORT_OUT_BUFFER ECO_PORT_REACH} {
  if {![info exists ::env($variable)]} {
    error "slew_drivers.tcl needs $variable"
  }
}

set ::slew_families {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The next larger size of a buffer or inverter master, with the same threshold-voltage suffix,
# or "" when there is none.
proc slew_next_size {master} {
  if {![regexp {^([A-Z]+x[0-9]+f?)(_.*)$} $master -> base suffix]} {
    return ""
  }
  foreach family $::slew_families {
    set index [lsearch -exact $family $base]
    if {$index < 0} {
      continue
    }
    foreach bigger [lrange $family [expr {$index + 1}] end] {
      if {[get_lib_cells -quiet */$bigger$suffix] ne ""} {
        return $bigger$suffix
      }
    }
    return ""
  }
  return ""
}

# Pins (and output ports) whose slew is over the threshold, as name and slew in ps.
proc slew_pins_over {threshold candidates} {
  set over {}
  foreach pin $candidates {
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

# A net driven by an input port (its driving cell is outside the block) gets a buffer at the
# port, which then drives the wire: on lane_route_17 the clk_tx port at the south edge reached
# the first cell of the clk_tx delay chain through 157 um of wire (170 ps at that cell's input).
proc port_buffer {net pin slew} {
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net eq "NULL"} {
    return 0
  }
  set bterms [$db_net getBTerms]
  if {[llength $bterms] != 1 || [[lindex $bterms 0] getIoType] ne "INPUT"} {
    return 0
  }
  set bterm [lindex $bterms 0]
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set name port_slew_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -net $net -load_pins $loads -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name $name \
    -net_name ${name}_net -location $location
  puts [format "ECO: %s at %.1f ps: port %s drives it; %s inserted at %s" [get_full_name $pin] $slew \
    [$bterm getName] $::env(ECO_PORT_BUFFER) $location]
  return 1
}

# Output ports whose driving cell stands more than ECO_PORT_REACH um (Manhattan, from the
# cell's origin to the port's centre) from the port, as a list of port name, net name, driver
# name, distance (um) and port location (um). A port driven by a port or by no single cell is
# listed in the log and left.
proc far_output_ports {} {
  set block [ord::get_db_block]
  set far {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
      puts "ECO: output port $name has no net, left"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 1} {
      puts "ECO: output port $name has [llength $drivers] driving cell pins and [llength [$net getBTerms]] ports on its net, left"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [[lindex $drivers 0] getInst]
    lassign [$driver getLocation] dx dy
    set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
    if {$distance > $::env(ECO_PORT_REACH)} {
      lappend far [list $name [$net getName] [$driver getName] $distance \
        [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    }
  }
  return $far
}

# Each far output port gets ECO_PORT_OUT_BUFFER at the port, between its driver and the port.
proc output_port_buffers {} {
  set inserted 0
  foreach item [far_output_ports] {
    lassign $item name net driver distance location
    set buffer_name port_out_buffer_[regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [get_nets $net] -buffer_cell $::env(ECO_PORT_OUT_BUFFER) \
      -buffer_name $buffer_name -net_name ${buffer_name}_net -location $location
    puts [format "ECO: output port %s driven by %s %.1f um away; %s inserted at %s" $name \
      $driver $distance $::env(ECO_PORT_OUT_BUFFER) $location]
    incr inserted
  }
  puts "ECO: $inserted output ports buffered"
  return $inserted
}

proc upsize_slew_drivers {} {
  set threshold [expr {$::env(ECO_SLEW_LIMIT) * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  # An output port is timed as the top instance's pin of that name.
  set candidates [get_pins -hierarchical *]
  foreach port [all_outputs] {
    lappend candidates [sta::find_pin [get_full_name $port]]
  }
  set over [slew_pins_over $threshold $candidates]
  puts [format "ECO: %d pins over %.1f ps after repair_design" [llength $over] $threshold]
  set pass 0
  set resized 0
  set inserted 0
  while {[llength $over] > 0 && $pass < 12} {
    incr pass
    set drivers [dict create]
    foreach item $over {
      lassign $item pin slew
      # A port's net is that of its term; a cell pin's, its own.
      if {[$pin instance] eq [sta::top_instance]} {
        set net [[$pin term] net]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      set driver ""
      if {$net ne "" && $net ne "NULL"} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      }
      if {[llength $driver] == 0 && $net ne "" && $net ne "NULL" && [port_buffer $net $pin $slew]} {
        incr inserted
        continue
      }
      if {[llength $driver] != 1} {
        puts [format "ECO: %s at %.1f ps has no single driving cell pin, left" [get_full_name $pin] $slew]
        continue
      }
      dict set drivers [get_full_name [$driver instance]] [list [$driver instance] [get_full_name $pin] $slew]
    }
    set changed $inserted
    set inserted 0
    dict for {name item} $drivers {
      lassign $item inst pin slew
      set master [get_property $inst ref_name]
      set bigger [slew_next_size $master]
      if {$bigger eq ""} {
        puts [format "ECO: %s at %.1f ps: driver %s (%s) has no larger size, left" $pin $slew $name $master]
        continue
      }
      puts [format "ECO: %s at %.1f ps: driver %s %s -> %s" $pin $slew $name $master $bigger]
      replace_cell $inst $bigger
      incr changed
      incr resized
    }
    if {$changed == 0} {
      break
    }
    set over [slew_pins_over $threshold [lmap item $over {lindex $item 0}]]
  }
  puts [format "ECO: %d drivers resized for slew, %d pins left over %.1f ps" $resized [llength $over] $threshold]
  # The port buffers come last: a far port's driver is first sized for the port's load on the
  # extracted wire, which then carries one buffer input instead. The new nets have no extracted
  # wire, so nothing after the insertion is judged here.
  output_port_buffers
}

if {![info exists ::slew_drivers_probe]} {
  # The check session counts a far output port as a slew miss, so that a database whose slews
  # all have room still gets its port buffers.
  rename sta::max_slew_check_slack_limit eco_max_slew_check_slack_limit
  proc sta::max_slew_check_slack_limit {} {
    set room [eco_max_slew_check_slack_limit]
    set far [far_output_ports]
    if {[llength $far] > 0} {
      puts "ECO: [llength $far] output ports have their driver over $::env(ECO_PORT_REACH) um away, counted as slew misses"
      return [expr {min($room, -1.0)}]
    }
    return $room
  }
  rename repair_design eco_repair_design
  proc repair_design {args} {
    eco_repair_design {*}$args
    upsize_slew_drivers
  }
  source [file join [file dirname [info script]] eco.tcl]
}
