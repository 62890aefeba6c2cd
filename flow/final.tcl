#==============================================================================
# final.tcl    Fill, final database, netlists and parasitics
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
load_design

set block [ord::get_db_block]

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "final: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

# Plain fillers only, since the decap cells carry M1 that can break spacing
# to wires that are already routed. Each gap takes the threshold flavour of
# its neighbours, so both flavours in use are offered.
set filler_cells {}
foreach flavour {L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_cells [concat $filler_cells $tap_cell]

filler_placement $filler_cells
global_connect
check_placement
elapsed "fill"

# Every site of every row must now hold a cell, and the taps must stand.
set site_count 0
foreach row [$block getRows] {
    incr site_count [$row getSiteCount]
}
set filled_sites 0
set taps 0
set fillers 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr filled_sites [expr {[$master getWidth] / $site_width}]
    if {[$master getName] eq $tap_cell} {
        incr taps
    } elseif {[$master getName] in $filler_cells} {
        incr fillers
    }
}
if {$filled_sites != $site_count} {
    error "final: cells cover $filled_sites of $site_count row sites"
}
if {$taps == 0} {
    error "final: no $tap_cell in the layout"
}

#------------------------------------------------------------------------------
# Database, DEF and netlists
#------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_design

set netlist_root [file rootname $stage_output]
write_verilog -remove_cells $physical_cells $netlist_root.v
write_verilog -include_pwr_gnd $netlist_root.physical.v
elapsed "write"

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# The kit's rules hold one model, so every corner gets the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $netlist_root.$corner.spef
}
read_spef $netlist_root.slow.spef
elapsed "extraction"

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

set report_file [file join $stage_dir final.rpt]
set report [open $report_file w]
puts $report [format "%-16s %d" row_sites $site_count]
puts $report [format "%-16s %d" fillers   $fillers]
puts $report [format "%-16s %d" taps      $taps]
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_design_area >> $report_file
elapsed "done"
