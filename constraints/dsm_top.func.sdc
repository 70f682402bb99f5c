# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]

# clk_cfg is defined on the buffer after the divide-by-2 flop, because the tree builder
# stops on a generated clock that sits on a register output.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_clock_reset/u_divider_buffer/u_cell/Y]

# Forwarded clk_cfg for the AXI4-Lite master, tapped at the root of the clk_cfg tree.
create_generated_clock -name clk_cfg_out -source [get_pins u_clock_reset/u_divider_buffer/u_cell/Y] \
    -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_tx$lane -period 1882 [get_ports clk_tx$lane]
}

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 56 [get_clocks {clk_cfg clk_cfg_out clk_tx*}]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: every mux passes its functional clock and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
# The flow leaves scan_en free (FLOW_SCAN_EN_FREE), so that its net is buffered and the
# shift paths into SI pins get hold repair on the functional clock trees.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ELECTRICAL
set_max_transition 160 [current_design]
set_max_capacitance 60 [current_design]
set_max_fanout 20 [current_design]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the margin at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Each lane's view has one clock-to-output arc per output and edge, written from the lane's
# late search without derates, which the early search uses too. Derated early by 0.95 it
# stays above the lane's own early arrival, which takes the shorter clock and data paths:
# the smallest ratio of early (derated) to late (nominal) arrival over the lane's outputs is
# 0.892 at SS, 0.899 at TT and 0.903 at FF on lane_route_17, whose views are committed
# (scan_out[0]; scripts/lane_early_derate.tcl, make lane-early-derate, which fails when this
# figure is above the ratio of the lane in the build). So the lane instances' early cell
# delays are derated to 0.87. Flat timing, which reads this file on the hierarchical netlists, is not changed by it.
set_timing_derate -early -cell_delay 0.87 [get_cells u_lane*]

# AXI4-STREAM
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set_input_delay {*}$core_arrival -max 420 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$core_arrival -min 60 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$core_arrival -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# AXI4-LITE AND INTERRUPT
set cfg_arrival [at_mean_arrival clk_cfg]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready
    s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

set_input_delay {*}$cfg_arrival -max 850 $axil_inputs
set_input_delay {*}$cfg_arrival -min 0 $axil_inputs
set_output_delay {*}$cfg_arrival -max 850 $axil_outputs
set_output_delay {*}$cfg_arrival -min 0 $axil_outputs

# SERDES
# Each lane's data is timed against its clk_tx pin, as the SerDes samples it.
for {set lane 0} {$lane < 8} {incr lane} {
    set_output_delay -clock clk_tx$lane -max 660 [get_ports tx${lane}_data*]
    set_output_delay -clock clk_tx$lane -min -40 [get_ports tx${lane}_data*]
}

# RESETS
# Every reset port is asynchronous and goes only to its synchronizer, so it is bounded to one
# clk_core period and has no hold check.
set_input_delay {*}$core_arrival 0 [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay -clock clk_tx$lane 0 [get_ports tx${lane}_rst_n]
}
# The clk_tx reset synchronizers are inside the lanes.
set_max_delay -ignore_clock_latency 941 -from [get_ports tx*_rst_n]
set_false_path -hold -from [get_ports tx*_rst_n]

# SCAN PORTS
# In this mode the chains carry nothing and the tester holds scan_in static, so the scan ports
# keep budgets of 100 ps on the clock of their chain: chain 0 and the even lane chains on
# clk_core, chain 1 on clk_cfg, the odd lane chains on their lane's clk_tx. The far lanes'
# chain ports lie over 500 um from the west edge, which a 450 ps budget would not reach in one
# clk_core cycle.
set core_heads [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10]
    scan_in[12] scan_in[14] scan_in[16]}]
set core_tails [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10]
    scan_out[12] scan_out[14] scan_out[16]}]
set_input_delay {*}$core_arrival -max 100 $core_heads
set_input_delay {*}$core_arrival -min 0 $core_heads
set_output_delay {*}$core_arrival -max 100 $core_tails
set_output_delay {*}$core_arrival -min 0 $core_tails

set_input_delay {*}$cfg_arrival -max 100 [get_ports {scan_in[1]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$cfg_arrival -max 100 [get_ports {scan_out[1]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[1]}]

# The clk_tx registers are inside the lanes, where at_mean_arrival does not look, so these
# budgets count from the clk_txK edge at the port. The lane's view asks the data at its
# scan_in[1] to be held until 145 ps (FF) to 211 ps (SS) after its clk_tx pin, mostly the
# lane's own clk_tx tree, and the clock tree stage puts delay before that pin. The hold check
# is kept, because sign-off keeps one on every clocked port and the shift SDC asks the same of
# these ports.
for {set lane 0} {$lane < 8} {incr lane} {
    set chain [expr {3 + 2 * $lane}]
    set tx_arrival [at_mean_arrival clk_tx$lane]
    set_input_delay {*}$tx_arrival -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tx_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$tx_arrival -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tx_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# In the flow scan_en is free, and it arrives with the clock edge. It changes only between
# shift and capture, so the full period is its own budget, and the shift SDC times it at
# scan_clk.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_arrival -max 0 [get_ports scan_en]
    set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
    # scan_en is static within each mode, so the flow pads no hold on its paths.
    set_false_path -hold -from [get_ports scan_en]
}
