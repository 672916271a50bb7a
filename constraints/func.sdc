# CLOCKS

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macro has only a typical view, so its own delay gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports dsp_*]

# CORE PORTS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" iss_*]
set_input_delay {*}$core -max 400 [get_ports -filter "direction == input" iss_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" iss_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" iss_*]

set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" lr_*]
set_input_delay {*}$core -max 350 [get_ports -filter "direction == input" lr_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" lr_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" lr_*]

set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" wb_*]
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" wb_*]

set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" dsp_*]
set_output_delay {*}$core -max 450 [get_ports -filter "direction == output" dsp_*]

# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set pclk_scan_in [get_ports {scan_in[16]}]
set pclk_scan_out [get_ports {scan_out[16]}]

set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -max 500 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max 500 $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max 500 $core_scan_out

# APB PORTS

set apb [at_mean_arrival pclk]

set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -max 4500 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -max 4500 [get_ports -filter "direction == output" apb_*]

set_input_delay {*}$apb -min 0 $pclk_scan_in
set_input_delay {*}$apb -max 5000 $pclk_scan_in
set_output_delay {*}$apb -min 0 $pclk_scan_out
set_output_delay {*}$apb -max 5000 $pclk_scan_out

# presetn is timed against clk like rst_n, because both are asynchronous
# and the bound below counts their input delay.
set_input_delay {*}$core -min 0 [get_ports presetn]
set_input_delay {*}$core -max 500 [get_ports presetn]

# TEST ENABLE

# scan_en is held low in functional operation, so the scan inputs of the
# flops and the test pins of the clock gates carry no functional path. The
# shift mode times them with scan_en held high. The layout flow leaves it
# free instead, so that one set of passes repairs hold on the shift paths too.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en settles for many cycles around a shift, so the layout flow
    # does not size its tree for one core period.
    set_false_path -setup -from [get_ports scan_en]
}

# CROSSINGS

# clk and pclk are asynchronous. Every path between them ends in the
# rf_cdc handshake or a synchronizer, so each is bounded to one core
# period, and its hold check is dropped because the two edges never align.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets assert asynchronously at the rf_reset_sync flops, so their
# paths are bounded like a crossing and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
