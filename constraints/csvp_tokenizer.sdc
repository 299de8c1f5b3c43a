# Dungannon-CSVP tokenizer constraints, in ps and fF

# Mode
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "csvp_tokenizer.sdc: unknown mode '$mode'"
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

# Scan enable
# The flow leaves scan_en free, so that its repair also fixes hold on the shift paths.
if {$mode eq "func"} {
    # Function: scan_en is tied low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift: scan_en is held high by the tester
    set_case_analysis 1 [get_ports scan_en]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they get 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# A timing view is written with undriven clocks (CSVP_VIEW = 1), because
# write_timing_model would add the clock driver to every arc of the view.
if {![info exists ::env(CSVP_VIEW)] || $::env(CSVP_VIEW) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk in_clk}]
}
set_load 8 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set in_reference [at_mean_arrival in_clk]
set core_reference [at_mean_arrival core_clk]

# in_clk: input stream through the top's port stage
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$in_reference -max 550 $stream_inputs
set_input_delay {*}$in_reference -min 0 $stream_inputs
set_output_delay {*}$in_reference -max 550 [get_ports s_axis_tready]
set_output_delay {*}$in_reference -min 0 [get_ports s_axis_tready]

# in_clk: domain reset
set_input_delay {*}$in_reference -max 400 [get_ports in_reset]
set_input_delay {*}$in_reference -min 0 [get_ports in_reset]

# core_clk: reset, configuration and stall from the top's registers
set core_inputs [get_ports {core_reset cfg_* xbar_stall}]
set_input_delay {*}$core_reference -max 356 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# core_clk: beats to the crossbar
set_output_delay {*}$core_reference -max 533 [get_ports tok_*]
set_output_delay {*}$core_reference -min 0 [get_ports tok_*]

# Scan, chain 0 on in_clk and chains 1 to 3 on core_clk
# In function mode the scan ports carry nothing that is captured at speed,
# so they get a small budget that keeps them constrained without shaping the
# chains. Shift mode has the tester's budget.
set scan_budget 200
if {$mode eq "shift"} {
    set scan_budget 2250
}
set_input_delay {*}$in_reference -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$in_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$in_reference -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$in_reference -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
set_input_delay {*}$in_reference -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$in_reference -min 0 -add_delay [get_ports scan_en]

# Sign-off holds scan_en constant. The flow times each domain's half of it
# against that domain's clock, and the two pairings across clocks are cut.
if {$mode eq ""} {
    # scan_en launched by core_clk is not captured on in_clk
    set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks in_clk]
    # scan_en launched by in_clk is not captured on core_clk
    set_false_path -from [get_clocks in_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}

# Input-queue crossings
set write_pointer_sync [get_cells *u_write_pointer_sync*stage1*]
set read_pointer_sync [get_cells *u_read_pointer_sync*stage1*]
set sideband_words [get_cells *u_input_queue*g_sideband*entry_word*]

# The Gray write pointer into its core_clk synchronizer. One core_clk period
# keeps the bits' skew below one pointer step.
set_max_delay 889 -ignore_clock_latency -from [get_clocks in_clk] -to $write_pointer_sync
# Hold between unrelated clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks in_clk] -to $write_pointer_sync

# The Gray read pointer into its in_clk synchronizer, bounded like the write pointer
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
# Hold between unrelated clocks has no meaning at a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# A sideband word is sampled at least two core_clk periods after its pointer
# step reaches the synchronizer, so one period bounds it with margin.
set_max_delay 889 -ignore_clock_latency -from $sideband_words -to [get_clocks core_clk]
# A sideband word is stable when it is read, so it has no hold check
set_false_path -hold -from $sideband_words -to [get_clocks core_clk]

# Flow only: the scan controls are static in function and switch at the
# 10 ns shift period, so their setup is not timed at the function period.
# Their hold stays in, so that repair covers the shift paths.
if {$mode eq ""} {
    set_false_path -setup -from [get_ports scan_en]
}
