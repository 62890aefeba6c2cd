#==============================================================================
# place.tcl    Scan stitching, timing-driven placement and repair
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_design

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "place: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

#------------------------------------------------------------------------------
# Placement and scan chains
#------------------------------------------------------------------------------

# Every switching port gets its own buffer, so the port's load and slew do
# not depend on the logic behind it. The buffers go in ahead of the first
# placement, which then spreads them; placed at the pins, the west pins' buffers
# all landed in the one row above the skid FIFO macros.
buffer_ports -inputs -outputs

global_placement -density $place_density
elapsed "first placement"

# Spare groups go in once timing-driven placement has settled the slave's
# registers, whose region they must reach, and scan stitching follows them.
if {$spare_cells} {
    global_placement -timing_driven -skip_initial_place -density $place_density
    elapsed "timing-driven placement"
    source [file join $flow_dir spare_cells.tcl]
    elapsed "spare cells"
    source [file join $flow_dir scan_stitch.tcl]
    elapsed "scan stitching"
} else {
    source [file join $flow_dir scan_stitch.tcl]
    elapsed "scan stitching"
    global_placement -timing_driven -skip_initial_place -density $place_density
    elapsed "timing-driven placement"
}

# The fanout bound also splits the scan enable into a tree, which the mode's
# case analysis would otherwise leave whole.
estimate_parasitics -placement
repair_design -case_ports
elapsed "repair_design"

# Later repairs see a constant on the scan enable and would take the tree's
# buffers out again, so the tree is held as built.
proc hold_tree {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    hold_tree [$output getNet]
                }
            }
        }
    }
}
hold_tree [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]

repair_timing -setup -setup_margin $setup_margin
elapsed "repair_timing"

detailed_placement
check_placement
elapsed "detailed placement"

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
set report_file [file join $stage_dir place.rpt]
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -digits 1 >> $report_file
report_design_area >> $report_file

# Ten worst setup paths of each clock
set report [open $report_file a]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
    puts $report [format "path %-72s %-72s %7.1f" \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $report

save_design
elapsed "done"
