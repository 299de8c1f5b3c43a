# Dungannon-CSVP top-level constraints, in ps and fF

# Mode
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "csvp.sdc: unknown mode '$mode'"
}

# Clocks
if {$mode ne "shift"} {
    create_clock -name core_clk -period 889 [get_ports core_clk]
    create_clock -name in_clk -period 1000 [get_ports in_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name in_clk -period 10000 [get_ports in_clk]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks in_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk in_clk}]

# Scan controls
# The flow leaves both free, so that its repair also fixes hold on the shift paths.
set scan_controls [get_ports {scan_en scan_mode}]
if {$mode eq "func"} {
    # Function: scan_en and scan_mode are tied low
    set_case_analysis 0 $scan_controls
} elseif {$mode eq "shift"} {
    # Shift: the tester holds scan_en and scan_mode high
    set_case_analysis 1 $scan_controls
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# A timing view is written with undriven clocks (CSVP_VIEW = 1), because
# write_timing_model would add the clock driver to every arc of the view.
if {![info exists ::env(CSVP_VIEW)] || $::env(CSVP_VIEW) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk in_clk}]
}
set_load 8 [all_outputs]
set_load 16 [get_ports {m_axis_status_tdata* m_axis_status_tvalid}]

# Port budgets
source /opt/signoff/sdc.tcl
set in_reference [at_mean_arrival in_clk]
set core_reference [at_mean_arrival core_clk]

# in_clk: input stream from the decompressor
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$in_reference -max 400 $stream_inputs
set_input_delay {*}$in_reference -min 0 $stream_inputs
set_output_delay {*}$in_reference -max 400 [get_ports s_axis_tready]
set_output_delay {*}$in_reference -min 0 [get_ports s_axis_tready]

# core_clk: column streams to the column encoder
set column_outputs [get_ports {m_axis_col*_tdata* m_axis_col*_tdest* m_axis_col*_tkeep* m_axis_col*_tlast m_axis_col*_tuser m_axis_col*_tvalid}]
set_output_delay {*}$core_reference -max 400 $column_outputs
set_output_delay {*}$core_reference -min 0 $column_outputs
set_input_delay {*}$core_reference -max 400 [get_ports m_axis_col*_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_col*_tready]

# core_clk: record status to the engine controller
set status_outputs [get_ports {m_axis_status_tdata* m_axis_status_tvalid}]
set_output_delay {*}$core_reference -max 445 $status_outputs
set_output_delay {*}$core_reference -min 0 $status_outputs
set_input_delay {*}$core_reference -max 445 [get_ports m_axis_status_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_status_tready]

# Scan, chains 1 and 2 on in_clk and the other twelve on core_clk
# In function mode the scan ports carry nothing that is captured at speed,
# so they get a small budget that keeps them constrained without shaping the
# chains. Shift mode has the tester's budget.
set scan_budget 200
if {$mode eq "shift"} {
    set scan_budget 2000
}
set in_scan_inputs [get_ports {scan_in[1] scan_in[2]}]
set in_scan_outputs [get_ports {scan_out[1] scan_out[2]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$in_reference -max $scan_budget $in_scan_inputs
set_input_delay {*}$in_reference -min 0 $in_scan_inputs
set_output_delay {*}$in_reference -max $scan_budget $in_scan_outputs
set_output_delay {*}$in_reference -min 0 $in_scan_outputs
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$core_reference -max $scan_budget $scan_controls
set_input_delay {*}$core_reference -min 0 $scan_controls
set_input_delay {*}$in_reference -max $scan_budget -add_delay $scan_controls
set_input_delay {*}$in_reference -min 0 -add_delay $scan_controls

# Sign-off holds the scan controls constant. The flow times each domain's
# half of them against that domain's clock, and the two pairings across
# clocks are cut.
if {$mode eq ""} {
    # A scan control launched by core_clk is not captured on in_clk
    set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks in_clk]
    # A scan control launched by in_clk is not captured on core_clk
    set_false_path -from [get_clocks in_clk] -through $scan_controls -to [get_clocks core_clk]
}

# Reset ports
set reset_ports [get_ports {core_rst_n in_rst_n}]

# The raw resets are asynchronous and go straight into two-flop
# synchronizers on both clocks. One core_clk period bounds the route from
# each pin to its two synchronizers.
set_max_delay 889 -ignore_clock_latency -from $reset_ports
# Hold has no meaning for an asynchronous input at a synchronizer
set_false_path -hold -from $reset_ports

# Domain resets seen from the other clock
set core_reset_sync [get_cells *u_core_reset_sync*stage1*]
set in_reset_sync [get_cells *u_in_reset_sync*stage1*]

# core_reset crosses into in_clk through a two-flop synchronizer for the
# input port gate, bounded like every other crossing
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_sync
# Hold between unrelated clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_sync

# in_reset crosses into core_clk through a two-flop synchronizer for the
# output port gates, bounded like every other crossing
set_max_delay 889 -ignore_clock_latency -from [get_clocks in_clk] -to $in_reset_sync
# Hold between unrelated clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks in_clk] -to $in_reset_sync

# Flow only: the scan controls are static in function and switch at the
# 10 ns shift period, so their setup is not timed at the function period.
# Their hold stays in, so that repair covers the shift paths.
if {$mode eq ""} {
    set_false_path -setup -from $scan_controls
}
