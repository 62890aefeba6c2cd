#==============================================================================
# clock_tree.tcl    Insertion delay and skew of each clock tree
#==============================================================================

# Run by the router on the final database with its slow SPEF. The table
# counts every register and SRAM clock pin of a clock, gated branches
# included; the latency report after it names the extreme pins.
source [file join [file dirname [info script]] .. flow settings.tcl]
set clock_tree_built 1
load_design
read_spef -corner slow [file rootname $stage_input].slow.spef

set report [open [file join $stage_dir clock_tree.rpt] w]
puts $report [format "%-8s %6s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
set failures 0
foreach clock_name {clk cfg_clk} {
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin is_clock] ne "1" && ![string match */CLK [get_full_name $pin]]
            && ![string match */clk [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend latencies $arrival
        }
    }
    if {[llength $latencies] == 0} {
        puts $report "$clock_name: no clock pin found"
        incr failures
        continue
    }
    set sorted [lsort -real $latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name [llength $latencies] \
        $low $mean $high [expr {$high - $low}]]
}
close $report
report_clock_latency -digits 1 >> [file join $stage_dir clock_tree.rpt]
if {$failures > 0} {
    error "clock_tree: $failures clocks without sinks"
}
