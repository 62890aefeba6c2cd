# ==============================================================================
# shift.sdc    Scan shift mode constraints of poteau_qkv
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

# The tester drives both clock ports at 100 MHz with aligned rising edges, so
# every path between the two clocks is timed as a synchronous path.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift holds every clock gate open and every flip-flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Port environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they get twice the margin.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_64x21 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ==============================================================================
# Port budgets
# ==============================================================================

# Every port has half the tester period, counted from the mean clock arrival
# at the registers.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Ports on clk
set core_inputs  [get_ports * -filter {direction == input}]
set core_inputs  [delete_from_list $core_inputs [get_ports {clk cfg_clk cfg_rst_n s_axil_*}]]
set core_outputs [get_ports * -filter {direction == output}]
set core_outputs [delete_from_list $core_outputs [get_ports {irq s_axil_*}]]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Ports on cfg_clk
set_input_delay  {*}$config -max 5000 [get_ports {cfg_rst_n s_axil_*} -filter {direction == input}]
set_input_delay  {*}$config -min 0    [get_ports {cfg_rst_n s_axil_*} -filter {direction == input}]
set_output_delay {*}$config -max 5000 [get_ports {irq s_axil_*} -filter {direction == output}]
set_output_delay {*}$config -min 0    [get_ports {irq s_axil_*} -filter {direction == output}]
