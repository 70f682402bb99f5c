# Environment: LEVEL, INPUT_DB, SDC (func), SPEF (optional), OUT (the table); at dsm_top also LANE_LIB.
source [file join [file dirname [info script]] read_level.tcl]

# LIMITS
# Shares of the level's standard-cell area.
set total_limits {dsm_lane 0.08 dsm_top 0.10}
set scan_limit 0.02

set groups {crossing macro scan other}
set group_titles {
  crossing "clock crossings"
  macro "macro inputs"
  scan "scan inputs"
  other "other paths"
}

# HOLD CELLS
# Names that the hold steps of flow/scripts give the cells they insert: repair_timing -hold
# (hold<N>), and the top's tree stage, which delays each lane's clk_tx chain head
# (<lane>_tx_head_delay_<n>) and the top's own chain heads in shift mode
# (scan_in_<k>__shift_head_delay_<n>). Each name lies under the hierarchy of its net, and
# insert_buffer appends digits to it.
set hold_patterns {
  {(^|/)hold\d+$}
  {(^|/)u_lane\d+_tx_head_delay_\d+$}
  {(^|/)scan_in_\d+__shift_head_delay_\d+$}
}
# The tree stages' other delay cells balance clock arrivals, and count with the clock tree. A
# delay cell of any other step stops the table, so that no new hold step goes uncounted.
set clock_delay_patterns {
  {(^|/)(trunk_balance|tree_balance|clk_core_common|clk_cfg|scan_cfg)_delay_\d+$}
  {(^|/)(clk_tx|scan_tx)_delay_\d+$}
}

proc is_hold_cell {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set name [$inst getName]
  foreach pattern $::hold_patterns {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  if {[regexp {_delay_\d+$} $name]} {
    foreach pattern $::clock_delay_patterns {
      if {[regexp $pattern $name]} {
        return 0
      }
    }
    error "$name is a delay cell of no step that the table knows"
  }
  return 0
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::buffer_masters $master]} {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} {
      error "no Liberty cell for $master ([$inst getName])"
    }
    dict set ::buffer_masters $master [get_property [lindex $cells 0] is_buffer]
  }
  return [dict get $::buffer_masters $master]
}
set buffer_masters [dict create]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# The pins that a hold cell finally drives, through any buffers after it: the tree stage's
# chain-head delay can stand ahead of a scan port's repeaters.
proc chain_loads {inst} {
  set loads {}
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {![$master isBlock] && [is_buffer $load]} {
      lappend loads {*}[chain_loads $load]
    } else {
      lappend loads [list [$load getName] [[$iterm getMTerm] getName] [$master isBlock]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list [$bterm getName] port 0]
  }
  return $loads
}

# Every pin on the worst hold path to each endpoint that is launched and captured by two
# different clocks.
proc crossing_pins {} {
  set pins {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} {
        continue
      }
      foreach path [find_timing_paths -from $launch -to $capture -path_delay min \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          dict set pins [get_full_name [get_property $point pin]] 1
        }
      }
    }
  }
  return $pins
}

# A scan cell drives only SI pins and the lanes' scan_in pins, each of which feeds the first SI
# of a chain. Otherwise a cell that drives a macro pin is counted there, and one on a path
# between two clocks is a crossing.
proc buffer_group {inst crossings} {
  set loads [chain_loads $inst]
  if {[llength $loads] == 0} {
    error "[$inst getName] drives nothing"
  }
  set scan 1
  set macro 0
  foreach load $loads {
    lassign $load name pin is_block
    if {$is_block} {
      set macro 1
    }
    set scan_pin [expr {$is_block ? [regexp {^scan_in\[\d+\]$} $pin] : $pin eq "SI"}]
    if {!$scan_pin} {
      set scan 0
    }
  }
  if {$scan} {
    return scan
  }
  if {$macro} {
    return macro
  }
  # The database escapes brackets in names, and the timer does not.
  set output [string map [list "\\" ""] [$inst getName]]/[[[output_iterm $inst] getMTerm] getName]
  if {[dict exists $crossings $output]} {
    return crossing
  }
  return other
}

proc hold_table {} {
  required_env OUT
  lassign [read_level] level parasitics
  set block [ord::get_db_block]
  set db_name [file tail $::env(INPUT_DB)]

  # AREAS
  set crossings [crossing_pins]
  set cell_area 0.0
  set counts [dict create]
  set areas [dict create]
  foreach group $::groups {
    dict set counts $group 0
    dict set areas $group 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_cell $inst]} {
      set group [buffer_group $inst $crossings]
      dict incr counts $group
      dict set areas $group [expr {[dict get $areas $group] + $area}]
    }
  }
  if {$cell_area == 0.0} {
    error "no standard cell in $db_name"
  }

  # TABLE
  set total_limit [dict get $::total_limits $level]
  set total_count 0
  set total_area 0.0
  set rows {}
  foreach group $::groups {
    set area [dict get $areas $group]
    set share [expr {$area / $cell_area}]
    set limit ""
    if {$group eq "scan"} {
      set limit [format "under %.0f%%" [expr {100 * $::scan_limit}]]
      if {$share >= $::scan_limit} {
        set ::passed 0
      }
    }
    lappend rows [list [dict get $::group_titles $group] [dict get $counts $group] \
      [format "%.1f" $area] [format "%.2f%%" [expr {100 * $share}]] $limit]
    incr total_count [dict get $counts $group]
    set total_area [expr {$total_area + $area}]
  }
  set total_share [expr {$total_area / $cell_area}]
  if {$total_share >= $total_limit} {
    set ::passed 0
  }
  lappend rows [list total $total_count [format "%.1f" $total_area] \
    [format "%.2f%%" [expr {100 * $total_share}]] [format "under %.0f%%" [expr {100 * $total_limit}]]]

  lappend ::table ".. Generated by scripts/hold_table.tcl from $db_name, parasitics $parasitics."
  lappend ::table ""
  lappend ::table ".. list-table:: Hold buffers of $level, against [format %.1f $cell_area] um2 of standard cells"
  lappend ::table "   :header-rows: 1"
  lappend ::table ""
  foreach entry [concat [list {group buffers "area (um2)" "share of cell area" limit}] $rows] {
    set first 1
    foreach field $entry {
      set cell [expr {$field eq "" ? "-" : "- $field"}]
      lappend ::table [expr {$first ? "   * $cell" : "     $cell"}]
      set first 0
    }
  }
}

set table {}
set passed 1
if {[catch {hold_table} message]} {
  lappend table "error: $message"
  set passed 0
}
finish HOLD_BUFFERS $table $passed $table
