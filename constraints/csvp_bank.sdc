# Dungannon-CSVP column bank constraints, in ps and fF

# Mode
set mode ""
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {"" func shift}} {
    error "csvp_bank.sdc: unknown mode '$mode'"
}

# Clock
if {$mode ne "shift"} {
    create_clock -name core_clk -period 889 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# A timing view is written with an undriven clock (CSVP_VIEW = 1), because
# write_timing_model would add the clock driver to every arc of the view.
if {![info exists ::env(CSVP_VIEW)] || $::env(CSVP_VIEW) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 8 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Passes, configuration and reset from the top's registers
set top_inputs [get_ports {core_reset bank_in_* cfg_columns*}]
set_input_delay {*}$core_reference -max 356 $top_inputs
set_input_delay {*}$core_reference -min 0 $top_inputs

# Stall and idle to the top. The top combines the four banks' stalls into
# the enable of the crossbar's clock gates, which stand well ahead of their
# registers: with the banks clocked at the top's register mean that path
# missed by 113.6 ps after the top's tree while the bank met 533 ps here
# with 56 ps to spare (run record "Fifth back-end round"), so the bank
# keeps the top 680 ps.
set top_outputs [get_ports {bank_stall bank_idle}]
set_output_delay {*}$core_reference -max 680 $top_outputs
set_output_delay {*}$core_reference -min 0 $top_outputs

# Column stream through the top's port stage
set stream_outputs [get_ports {m_axis_col_tdata* m_axis_col_tdest* m_axis_col_tkeep* m_axis_col_tlast m_axis_col_tuser m_axis_col_tvalid}]
set_output_delay {*}$core_reference -max 550 $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs
set_input_delay {*}$core_reference -max 550 [get_ports m_axis_col_tready]
set_input_delay {*}$core_reference -min 0 [get_ports m_axis_col_tready]

# Scan
# In function mode the scan ports carry nothing that is captured at speed,
# so they get a small budget that keeps them constrained without shaping the
# chains. Shift mode has the tester's budget.
set scan_budget 200
if {$mode eq "shift"} {
    set scan_budget 2250
}
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Flow only: the scan controls are static in function and switch at the
# 10 ns shift period, so their setup is not timed at the function period.
# Their hold stays in, so that repair covers the shift paths.
if {$mode eq ""} {
    set_false_path -setup -from [get_ports scan_en]
}
