set project_root [file dirname [file dirname [file normalize [info script]]]]

proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

# The level's ORFS configuration gives the library lists, as it does for the flow stages.
proc platform_settings {level names} {
  set config [required_file [file join $::project_root flow $level config.mk]]
  set command [list make -s --no-print-directory -f [required_env FLOW_HOME]/Makefile \
    DESIGN_CONFIG=$config]
  foreach name $names {
    lappend command print-$name
  }
  set text [exec -ignorestderr {*}$command]
  set settings {}
  foreach name $names {
    if {![regexp -line "^$name: (.*)\$" $text -> value]} {
      error "make print-$name gave no value for $level"
    }
    dict set settings $name [string trim $value]
  }
  return $settings
}

proc read_level {} {
  set level [required_env LEVEL]
  if {$level ni {dsm_lane dsm_top}} {
    error "LEVEL is $level, not dsm_lane or dsm_top"
  }

  # LIBRARIES
  # The lane's own views in the configuration are skipped, so that LANE_LIB alone stands for
  # the lane.
  set settings [platform_settings $level {WC_NLDM_LIB_FILES ADDITIONAL_LIBS SET_RC_TCL}]
  set libraries [dict get $settings WC_NLDM_LIB_FILES]
  if {[llength $libraries] == 0} {
    error "no slow-corner libraries for $level"
  }
  foreach lib [dict get $settings ADDITIONAL_LIBS] {
    if {![string match dsm_lane* [file tail $lib]]} {
      lappend libraries $lib
    }
  }
  if {$level eq "dsm_top"} {
    lappend libraries [required_env LANE_LIB]
  }
  suppress_message STA 1212
  foreach lib $libraries {
    read_liberty [required_file $lib]
  }

  # DESIGN
  read_db [required_file [required_env INPUT_DB]]

  # CONSTRAINTS
  # The SDC is read as after clock tree synthesis, so every clock is propagated and port
  # budgets count from the mean register arrival.
  set ::clock_tree_built 1
  read_sdc [required_file [required_env SDC]]
  set_propagated_clock [all_clocks]

  # PARASITICS
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [required_file $::env(SPEF)]
    set parasitics "from [file tail $::env(SPEF)]"
  } else {
    source [required_file [dict get $settings SET_RC_TCL]]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # The arrivals are searched now, since the checks read them pin by pin.
  worst_slack -max
  return [list $level $parasitics]
}

# The report goes to stdout and to OUT, or only file_lines to OUT when they are given. A
# script that stops on an error still ends with its FAIL line, and exits with 1.
proc finish {name lines passed {file_lines ""}} {
  lappend lines [expr {$passed ? "$name PASS" : "$name FAIL"}]
  puts [join $lines \n]
  if {$file_lines eq ""} {
    set file_lines $lines
  }
  if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    file mkdir [file dirname $::env(OUT)]
    set file [open $::env(OUT) w]
    puts $file [join $file_lines \n]
    close $file
  }
  if {!$passed} {
    exit 1
  }
}
