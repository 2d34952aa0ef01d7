# ------------------------------------------------------------------
# drogue_rdoq.sdc : clock, interface and exception constraints
# ------------------------------------------------------------------

# Sourced by the mode files, which set these first:
#   period_ps, west_ps, east_ps, north_ps, scan_ps, scan_en_value,
#   test_mode_value, reset_is_async

# ------------------------------------------------------------------
# clock clk
# ------------------------------------------------------------------

create_clock -name clk -period $period_ps [get_ports clk]
set_clock_uncertainty -setup 31 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
# of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------
# mode pins
# ------------------------------------------------------------------

# scan_en and test_mode are static in each mode: 0 in func, 1 in shift.
set_case_analysis $scan_en_value   [get_ports scan_en]
set_case_analysis $test_mode_value [get_ports test_mode]

# ------------------------------------------------------------------
# electrical environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# 32 sinks load a net with about 30 fF, at which an x2 driver switches in
# about 180 ps at SS, half of the library's 320 ps limit.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------
# west interface: coefficient input
# ------------------------------------------------------------------

set west_inputs [get_ports {in_valid in_data[*] in_last}]
set_input_delay  {*}$outside -max $west_ps $west_inputs
set_input_delay  {*}$outside -min 0        $west_inputs
set_output_delay {*}$outside -max $west_ps [get_ports in_ready]
set_output_delay {*}$outside -min 0        [get_ports in_ready]

# ------------------------------------------------------------------
# east interface: level output
# ------------------------------------------------------------------

set east_outputs [get_ports {out_valid out_data[*] out_last out_region_x[*] out_region_y[*]}]
set_output_delay {*}$outside -max $east_ps $east_outputs
set_output_delay {*}$outside -min 0        $east_outputs
set_input_delay  {*}$outside -max $east_ps [get_ports out_ready]
set_input_delay  {*}$outside -min 0        [get_ports out_ready]

# ------------------------------------------------------------------
# north interface: status and test
# ------------------------------------------------------------------

set north_inputs [get_ports {rst_n scan_en test_mode}]
set_input_delay  {*}$outside -max $north_ps $north_inputs
set_input_delay  {*}$outside -min 0         $north_inputs
set_output_delay {*}$outside -max $north_ps [get_ports status_error]
set_output_delay {*}$outside -min 0         [get_ports status_error]

# ------------------------------------------------------------------
# scan chains
# ------------------------------------------------------------------

set_input_delay  {*}$outside -max $scan_ps [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0        [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_ps [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0        [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# reset
# ------------------------------------------------------------------

# In shift mode test_mode bypasses the synchroniser and rst_n is timed
# as an ordinary input.
if {$reset_is_async} {
    # rst_n is asynchronous to clk and enters only the two-flop reset
    # synchroniser, so its path is bounded to 1 ns and its hold check dropped.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
