#------------------------------------------------------------------------------
# func_1200.sdc
# Functional mode constraints of the 1,200 MHz grade, times in ps
#------------------------------------------------------------------------------

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name clk_core -period 833  [get_ports clk_core]
create_clock -name clk_tx   -period 1000 [get_ports clk_tx]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clocks come from unrelated sources. No functional signal crosses
# between them, so the groups keep the paths that do (the scan chains, below)
# for their bound.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk_core] -group [get_clocks clk_tx]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

#------------------------------------------------------------------------------
# Port groups
#------------------------------------------------------------------------------

set tx_inputs    [get_ports {txp_in_data[*] txp_in_ctrl[*]}]
set tx_outputs   [get_ports {txp_out_data[*] txp_out_ctrl[*]}]
set reset_inputs [get_ports {rst_core_n rst_tx_n}]
set core_inputs  [all_inputs -no_clocks]
set core_inputs  [delete_from_list $core_inputs $tx_inputs]
set core_inputs  [delete_from_list $core_inputs $reset_inputs]
set core_outputs [delete_from_list [all_outputs] $tx_outputs]

#------------------------------------------------------------------------------
# clk_core interfaces
#------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set_input_delay  {*}$core_outside -max 330 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 412.5 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

#------------------------------------------------------------------------------
# clk_tx pass-through
#------------------------------------------------------------------------------

set tx_outside [at_mean_arrival clk_tx]
set_input_delay  {*}$tx_outside -max 450 $tx_inputs
set_input_delay  {*}$tx_outside -min 0   $tx_inputs
set_output_delay {*}$tx_outside -max 450 $tx_outputs
set_output_delay {*}$tx_outside -min 0   $tx_outputs

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# The resets are asynchronous, so their arrival counts from the pin and the
# bound below limits everything behind it.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_tx   0 [get_ports rst_tx_n]

# Both resets enter two-stage synchronizers, whose first stage may go
# metastable. The bound keeps the assertion edge, which also drops the ready
# and valid outputs, within one core cycle.
set_max_delay 833 -ignore_clock_latency -from $reset_inputs

# No hold relation exists between an asynchronous pin and either clock.
set_false_path -hold -from $reset_inputs

#------------------------------------------------------------------------------
# Scan chains across the clocks
#------------------------------------------------------------------------------

# The scan chains carry no data in functional mode, yet their SI pins stay
# timed. Where a chain head on a clk_core pin enters the pass-through flops,
# the path is bounded to one core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]

# The same bound holds at the lockup latch where a chain leaves the
# pass-through flops for clk_core flops.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]

# No hold relation exists from clk_core to the unrelated clk_tx.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# Nor from clk_tx to clk_core.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they take a 10% derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
