# CLOCKS
create_clock -name scan_clk -period 4000 [get_ports scan_clk]

# clk_cfg_out forwards scan_clk through the clk_cfg mux in this mode.
create_generated_clock -name clk_cfg_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_cfg_out]

# The lanes' views time their clk_tx chain, SerDes data and clk_tx reset against the clk_tx
# pin, so each clk_txK port keeps a clock in this mode too. Inside a lane, scan_clk reaches
# those registers from the lane's clk_core pin through the lane's mux, which flat timing
# follows, so the clock at the port stands for scan_clk and has its period.
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name clk_tx$lane -period 4000 [get_ports clk_tx$lane]
}

set_clock_uncertainty -setup 56 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: every mux selects scan_clk and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

set scan_clk_heads [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[6] scan_in[8]
    scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
set scan_clk_tails [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[6] scan_out[8]
    scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set_input_delay {*}$scan_arrival -max 1000 $scan_clk_heads
set_input_delay {*}$scan_arrival -min 0 $scan_clk_heads
set_output_delay {*}$scan_arrival -max 1000 $scan_clk_tails
set_output_delay {*}$scan_arrival -min 0 $scan_clk_tails

# The odd lane chains are the lanes' clk_tx chains, timed on their lane's clock, which is how
# the lanes' views relate them.
for {set lane 0} {$lane < 8} {incr lane} {
    set chain [expr {3 + 2 * $lane}]
    set tx_arrival [at_mean_arrival clk_tx$lane]
    set_input_delay {*}$tx_arrival -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tx_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$tx_arrival -max 1000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tx_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS
# The tester holds the functional inputs during shift and changes them no earlier than 500 ps
# after scan_clk, while every register captures its scan input. They keep the scan ports'
# 1000 ps maximum, so that every port stays timed.
set functional_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
    s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set functional_outputs [get_ports {s_axis_tready s_axil_awready s_axil_wready s_axil_bresp*
    s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_input_delay {*}$scan_arrival -max 1000 $functional_inputs
set_input_delay {*}$scan_arrival -min 500 $functional_inputs
set_output_delay {*}$scan_arrival -max 1000 $functional_outputs
set_output_delay {*}$scan_arrival -min 0 $functional_outputs

# SerDes data has the shift budget on its lane's clock.
for {set lane 0} {$lane < 8} {incr lane} {
    set tx_arrival [at_mean_arrival clk_tx$lane]
    set_output_delay {*}$tx_arrival -max 1000 [get_ports tx${lane}_data*]
    set_output_delay {*}$tx_arrival -min 0 [get_ports tx${lane}_data*]
}

# RESETS
# The reset ports stay asynchronous in this mode and go only to their synchronizers. The
# tester changes them against the scan_clk edge at its port, as it does the SerDes resets, so
# their input delay has no reference register: counted from the register nearest the mean
# arrival, the 941 ps budget below, which ignores clock latency, lost that register's 770 ps
# of tree (-11.7 ps at SS in top_signoff_05).
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n cfg_rst_n}]
for {set lane 0} {$lane < 8} {incr lane} {
    set_input_delay -clock clk_tx$lane 0 [get_ports tx${lane}_rst_n]
}
set_max_delay -ignore_clock_latency 941 -from [get_ports {core_rst_n cfg_rst_n tx*_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n tx*_rst_n}]
