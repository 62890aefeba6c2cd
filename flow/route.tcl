#==============================================================================
# route.tcl    Global and detailed routing with timing repair
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The constraints propagate the clocks once the tree stands.
set clock_tree_built 1
load_design

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "route: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------

global_route -congestion_report_file [file join $stage_dir congestion.rpt] -allow_congestion -verbose
elapsed "global route"

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental
elapsed "repair"

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------

detailed_route -output_drc [file join $stage_dir drc.rpt]
elapsed "detailed route"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report_file [file join $stage_dir route.rpt]
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_design_area >> $report_file

save_design
elapsed "done"
