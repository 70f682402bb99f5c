set_thread_count $::env(THREADS)
suppress_message STA 1212
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

# LIBRARIES
# Setup is repaired at the slow corner and hold at both. The SRAMs have only a typical view,
# which stands in at both corners.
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
read_sdc $::env(SDC)

# PARASITICS
# Clock nets are estimated on M5, whose resistance is a third of the platform's default.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
if {$design eq "dsm_lane"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM clock pins leave the tree builder's sinks, which would put them on a macro tree of
# their own, and join the register tree afterwards.
set sram_clocks {}
set sram_peers [dict create]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set peers {}
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend peers [$iterm getInst]
      }
    }
    dict set sram_peers [$inst getName] $peers
    lappend sram_clocks $inst $net
    $pin disconnect
  }
}

# DIVIDER TAP
# The clk_cfg divider leaves the tree builder's sinks too. It is clocked straight from the
# clk_core mux output, ahead of the whole clk_core tree, so that clk_cfg reaches its registers
# near 420 ps and not after the clk_core insertion.
set early_taps {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset/divider*" [$inst getName]]} {
    set pin [$inst findITerm CLK]
    lappend early_taps $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREE
set buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Each SRAM clock pin is tapped at the input of the leaf buffer that clocks the nearest
# register of its own controller, about one buffer stage ahead of that register, because the
# typical-only view asks 50 ps of hold at every corner. The register must have shared the
# SRAM's clock net before the tree, never a gated branch of it.
foreach {inst net} $sram_clocks {
  set controller [file dirname [file dirname [$inst getName]]]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  set best_distance 1e12
  foreach candidate [dict get $sram_peers [$inst getName]] {
    if {![string match "$controller/*" [$candidate getName]]} {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 50 "no register of $controller found for [$inst getName]"
  }
  set leaf [[$best findITerm CLK] getNet]
  set tap $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tap [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$inst findITerm clk] connect $tap
  puts "[$inst getName] clock tapped on [$tap getName], ahead of [$best getName]"
}

foreach {inst net} $early_taps {
  [$inst findITerm CLK] connect $net
  puts "[$inst getName] clocked from [$net getName], the root of the tree"
}

# CONSTRAINTS AGAIN
# With the tree built, the SDC is read again so that the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# scan_mode is held by case analysis in both modes, so repair would leave its net unbuffered,
# and at the top it runs across the whole die. It is freed here as a static input, so that
# this stage's repair buffers it.
if {$design eq "dsm_top"} {
  unset_case_analysis [get_ports scan_mode]
  set_input_delay 0 -clock clk_core [get_ports scan_mode]
}

# PLACEMENT OF THE TREE
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -setup_margin 5
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set stage 6_cts
source [file join [file dirname [info script]] report.tcl]
report_clock_skew
report_clock_latency

write_db $::env(OUTPUT_DB)
