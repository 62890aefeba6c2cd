# ==============================================================================
# func.sdc    Functional mode constraints of poteau_qkv
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

# The core clock's period is the input of each speed grade (709 ps for
# release 1.0, 666 ps for the 1.5 GHz grade). cfg_clk is divided by two
# outside from the source of clk, with rising edges aligned, so every path
# between the two clocks is timed as a synchronous path.
if {![info exists ::env(CLOCK_PERIOD)]} {
    error "func.sdc: CLOCK_PERIOD, the core clock's period in ps, is not set"
}
set core_period   $::env(CLOCK_PERIOD)
set config_period [expr {2 * $core_period}]

create_clock -name clk     -period $core_period   -waveform [list 0 [expr {$core_period / 2.0}]]   [get_ports clk]
create_clock -name cfg_clk -period $config_period -waveform [list 0 [expr {$config_period / 2.0}]] [get_ports cfg_clk]

set setup_uncertainty 21
set hold_uncertainty  8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# cfg_clk arrival window
# cfg_clk may reach its pin up to CFG_CLK_EARLY ps before and CFG_CLK_LATE ps
# after clk reaches its own (Integration Notes, section 3). The window widens
# the uncertainty of the paths between the two clocks only, in the direction
# that each check loses. A layout that sets neither is timed with the two
# edges aligned, as releases 1.0 to 1.5 were.
set window_names {CFG_CLK_EARLY CFG_CLK_LATE}
set window_given [llength [lmap name $window_names {expr {[info exists ::env($name)] ? 1 : [continue]}}]]
if {$window_given == 1} {
    error "func.sdc: set both CFG_CLK_EARLY and CFG_CLK_LATE, or neither"
}
if {$window_given == 2} {
    set config_early $::env(CFG_CLK_EARLY)
    set config_late  $::env(CFG_CLK_LATE)
    set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks cfg_clk] -setup [expr {$setup_uncertainty + $config_early}]
    set_clock_uncertainty -from [get_clocks clk]     -to [get_clocks cfg_clk] -hold  [expr {$hold_uncertainty + $config_late}]
    set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk]     -setup [expr {$setup_uncertainty + $config_late}]
    set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks clk]     -hold  [expr {$hold_uncertainty + $config_early}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift is off in this mode, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the registers. Before the clock
# tree is built this is the clock edge itself. The stream and AXI4 budgets
# are absolute times, the same in every grade, and the AXI4-Lite slave and
# the interrupt keep half of the cfg_clk period.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set slave_budget [expr {$config_period / 2.0}]

# Weight stream
set_input_delay  {*}$core -max 390 [get_ports {wgt_valid wgt_last wgt_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {wgt_valid wgt_last wgt_data[*]}]
set_output_delay {*}$core -max 390 [get_ports wgt_ready]
set_output_delay {*}$core -min 0   [get_ports wgt_ready]

# Activation stream
set_input_delay  {*}$core -max 320 [get_ports {act_valid act_last act_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {act_valid act_last act_data[*]}]
set_output_delay {*}$core -max 320 [get_ports act_ready]
set_output_delay {*}$core -min 0   [get_ports act_ready]

# Query stream
set_input_delay  {*}$core -max 285 [get_ports qry_ready]
set_input_delay  {*}$core -min 0   [get_ports qry_ready]
set_output_delay {*}$core -max 285 [get_ports {qry_valid qry_last qry_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {qry_valid qry_last qry_data[*]}]

# AXI4 write master
set_input_delay  {*}$core -max 355 [get_ports m_axi_* -filter {direction == input}]
set_input_delay  {*}$core -min 0   [get_ports m_axi_* -filter {direction == input}]
set_output_delay {*}$core -max 355 [get_ports m_axi_* -filter {direction == output}]
set_output_delay {*}$core -min 0   [get_ports m_axi_* -filter {direction == output}]

# AXI4-Lite slave and interrupt
set_input_delay  {*}$config -max $slave_budget [get_ports s_axil_* -filter {direction == input}]
set_input_delay  {*}$config -min 0             [get_ports s_axil_* -filter {direction == input}]
set_output_delay {*}$config -max $slave_budget [get_ports {irq s_axil_*} -filter {direction == output}]
set_output_delay {*}$config -min 0             [get_ports {irq s_axil_*} -filter {direction == output}]

# Resets
set_input_delay  {*}$core   -max 355 [get_ports rst_n]
set_input_delay  {*}$core   -min 0   [get_ports rst_n]
set_input_delay  {*}$config -max 355 [get_ports cfg_rst_n]
set_input_delay  {*}$config -min 0   [get_ports cfg_rst_n]

# Scan
set_input_delay  {*}$core -max 355 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
