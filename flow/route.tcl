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
join_sram_gate_enables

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

#------------------------------------------------------------------------------
# Gate figures
#------------------------------------------------------------------------------

# checks/flow_gate.py holds each figure to zero misses unless it is pending.
set violations 0
set drc_report [open [file join $stage_dir drc.rpt]]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc_report

set unrouted 0
set unplaced 0
set block [ord::get_db_block]
foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "SIGNAL" && $pins > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set placement_errors [catch {check_placement -verbose} placement_message]
set floating_supply 0
foreach supply {VDD VSS} {
    incr floating_supply [catch {check_power_grid -net $supply} grid_message]
}

set gate [open [file join $stage_dir gate.rpt] w]
puts $gate "setup_wns_ps       [format %.1f [sta::worst_slack -max]]"
puts $gate "setup_tns_ps       [format %.1f [sta::total_negative_slack -max]]"
puts $gate "hold_wns_ps        [format %.1f [sta::worst_slack -min]]"
puts $gate "hold_tns_ps        [format %.1f [sta::total_negative_slack -min]]"
puts $gate "router_violations  $violations"
puts $gate "unrouted_nets      $unrouted"
puts $gate "unplaced_instances $unplaced"
puts $gate "placement_errors   $placement_errors"
puts $gate "floating_supply    $floating_supply"
close $gate

save_design
elapsed "done"
