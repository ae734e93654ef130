# Upwelling-SLIC 1.2 GHz speed grade timing constraints, in ps and fF
# The same constraints as the 1.0 GHz part, with clk at 833 ps in modes func and layout.

# Mode
# SLIC_MODE names the sign-off mode, func or shift. The layout flow leaves it unset and gets the
# functional clocks with scan_en free, so that the shift paths of the chains get hold repair too.
if {[info exists ::env(SLIC_MODE)]} {
    set slic_mode $::env(SLIC_MODE)
} else {
    set slic_mode layout
}
if {$slic_mode ni {func shift layout}} {
    error "SLIC_MODE must be func or shift, not $slic_mode"
}

# clk
if {$slic_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 833
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Scan enable
if {$slic_mode eq "func"} {
    # Functional mode holds scan_en low, so every scan flop takes its data input and every clock
    # gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
}
if {$slic_mode eq "shift"} {
    # Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate
    # stays open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have typical timing views only, so their own delays get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

if {$slic_mode eq "shift"} {
    set tone_in_budget 4000
    set chan_in_budget 4000
    set tone_out_budget 4000
} else {
    set tone_in_budget 450
    set chan_in_budget 500
    set tone_out_budget 400
}

# Tone input
set tone_in_inputs [get_ports -filter "direction == input" tone_in_*]
set_input_delay {*}$core_clock -max $tone_in_budget $tone_in_inputs
set_input_delay {*}$core_clock -min 0 $tone_in_inputs
set_output_delay {*}$core_clock -max $tone_in_budget [get_ports tone_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports tone_in_ready]

# Channel input
set chan_in_inputs [get_ports -filter "direction == input" chan_in_*]
set_input_delay {*}$core_clock -max $chan_in_budget $chan_in_inputs
set_input_delay {*}$core_clock -min 0 $chan_in_inputs
set_output_delay {*}$core_clock -max $chan_in_budget [get_ports chan_in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports chan_in_ready]

# Tone output
set tone_out_outputs [get_ports -filter "direction == output" tone_out_*]
set_output_delay {*}$core_clock -max $tone_out_budget $tone_out_outputs
set_output_delay {*}$core_clock -min 0 $tone_out_outputs
set_input_delay {*}$core_clock -max $tone_out_budget [get_ports tone_out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports tone_out_ready]

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan
# Scan ports get 40% of their chain's clock period in every mode, which is 4 ns at the 10 ns shift
# clock. The last flop of each chain drives its scan_out in functional mode too, so these outputs
# keep a budget that the 833 ps clock can meet. scan_en is timed against clk alone: a second delay on
# pclk would launch pclk paths into every clk flop, which the crossing bound below then holds to one clk period.
set core_scan_budget [expr {0.4 * $clk_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports scan_in[7]]
set_input_delay {*}$apb_clock -min 0 [get_ports scan_in[7]]
set_output_delay {*}$apb_clock -max 4000 [get_ports scan_out[7]]
set_output_delay {*}$apb_clock -min 0 [get_ports scan_out[7]]

# Reset pins
# rst_n and presetn are asynchronous at the pins and each enters a two-flop synchroniser, so they get
# a bound of one functional clk period (833 ps) in place of an input delay, and no hold check.
set reset_pins [get_ports {rst_n presetn}]
set_max_delay 833 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# clk and pclk crossings
# The two clocks are asynchronous. Every path between them ends in a synchroniser or in a register
# that loads only after a synchronised request, while its source is held, so each path is bounded to
# one functional clk period (833 ps) and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
