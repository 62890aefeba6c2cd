#==============================================================================
# eco.tcl    Timing and limit repair on the routed database
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
load_design [expr {!$extract_before_sdc}]

set block [ord::get_db_block]

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "eco: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

#------------------------------------------------------------------------------
# Shared steps
#------------------------------------------------------------------------------

# Extracted parasitics reach the timer through a SPEF file.
proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef [file join $::stage_dir $name.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Setup is judged at the slow corner, hold at both.
proc figures {} {
    return [dict create \
        setup_wns_slow_ps [sta::worst_slack -max -corner slow] \
        setup_tns_slow_ps [sta::total_negative_slack -max -corner slow] \
        hold_wns_slow_ps  [sta::worst_slack -min -corner slow] \
        hold_tns_slow_ps  [sta::total_negative_slack -min -corner slow] \
        hold_wns_fast_ps  [sta::worst_slack -min -corner fast] \
        hold_tns_fast_ps  [sta::total_negative_slack -min -corner fast] \
        max_slew          [sta::max_slew_violation_count] \
        max_capacitance   [sta::max_capacitance_violation_count] \
        max_fanout        [sta::max_fanout_violation_count]]
}

proc print_figures {label values} {
    dict for {name value} $values {
        puts [format "eco: %-6s %-18s %10s" $label $name [format %.1f $value]]
    }
}

# Master and origin of every instance, by name
proc instances {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Pins of every net, by name
proc connections {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Input port paths get a hold margin of their own. Their reference is the
# registers' mean clock arrival, and a port register clocked after that mean
# kept 5 ps in the flow but 1.7 ps in the first closure's sign-off. A port path
# has setup to spare, so delay buffers before the port register cost nothing.
# The ends are found by timing, so that a register behind an enable mux
# counts too. The scan enable is held constant in both modes.
proc port_inputs {} {
    set ports {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne $::scan_enable_port} {
            lappend ports $port
        }
    }
    return $ports
}

# Register pins whose worst hold path from an input port is under the margin
proc port_hold_ends {{to {}}} {
    set options [list -from [port_inputs] -path_delay min -slack_max $::port_hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1]
    if {$to ne ""} {
        lappend options -to $to
    }
    set ends {}
    foreach path [find_timing_paths {*}$options] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set ends [get_full_name $pin] [get_property $path slack]
    }
    return $ends
}

#------------------------------------------------------------------------------
# Figures before repair
#------------------------------------------------------------------------------

extract_for_timing before
if {$extract_before_sdc} {
    set_timing_environment
}
set before [figures]
print_figures before $before
elapsed "extraction"

set cells_before [instances]
set nets_before  [connections]

set port_ends [port_hold_ends]
set port_misses [dict size $port_ends]
puts "eco: $port_misses register pins under $port_hold_margin ps of hold from an input port"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Each repair runs only when its figures miss, because hold repair also
# pads ends that already meet the margin.
set limit_misses [expr {[dict get $before max_slew] + [dict get $before max_capacitance]
                        + [dict get $before max_fanout]}]
set setup_miss [expr {[dict get $before setup_wns_slow_ps] < $setup_margin}]
set hold_miss  [expr {min([dict get $before hold_wns_slow_ps],
                          [dict get $before hold_wns_fast_ps]) < $hold_margin}]

# The session records every edit, so that only the changed nets are routed
# again at its end.
if {$limit_misses > 0 || $setup_miss || $hold_miss || $port_misses > 0} {
    global_route -start_incremental
}

if {$limit_misses > 0} {
    repair_design
    elapsed "repair_design"
}

# Sizing first, and buffers only for what sizing leaves
if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
    repair_timing -setup -setup_margin $setup_margin
    elapsed "repair_timing -setup"
}

# Port paths first, with delay buffers at the register pins alone, because
# hold repair pads every end under its margin along the way.
set port_buffers 0
foreach name [dict keys $port_ends] {
    for {set step 0} {$step < $port_hold_steps} {incr step} {
        if {[dict size [port_hold_ends [get_pins $name]]] == 0} {
            break
        }
        insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $name] \
            -buffer_name port_hold -net_name port_hold
        incr port_buffers
    }
}
if {$port_buffers > 0} {
    elapsed "port hold buffers"
}

set hold_left [expr {min([sta::worst_slack -min -corner slow],
                         [sta::worst_slack -min -corner fast]) < $hold_margin}]
if {$hold_left} {
    repair_timing -hold -hold_margin $hold_margin
    elapsed "repair_timing -hold"
}
join_sram_gate_enables

#------------------------------------------------------------------------------
# Change list
#------------------------------------------------------------------------------

set cells_after [instances]
set inserted {}
set resized  {}
set removed  {}
set moved    {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend inserted $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $cell} {
        lappend moved $name
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}

set rewired 0
dict for {name pins} [connections] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        incr rewired
    }
}
set changed [expr {[llength $inserted] + [llength $resized] + [llength $removed]
                   + [llength $moved] + $rewired > 0}]

set change_list [open [file join $stage_dir eco_changes.rpt] w]
puts $change_list [format "%-9s %-64s %-28s %s" change instance "old master" "new master"]
foreach name [lsort $inserted] {
    puts $change_list [format "%-9s %-64s %-28s %s" inserted $name - \
        [lindex [dict get $cells_after $name] 0]]
}
foreach name [lsort $removed] {
    puts $change_list [format "%-9s %-64s %-28s %s" removed $name \
        [lindex [dict get $cells_before $name] 0] -]
}
foreach name [lsort $resized] {
    puts $change_list [format "%-9s %-64s %-28s %s" resized $name \
        [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]]
}
close $change_list

#------------------------------------------------------------------------------
# Incremental placement and routing
#------------------------------------------------------------------------------

set rerouted 0
set drc_file [file join $stage_dir drc.rpt]
if {$changed} {
    # Unchanged cells are locked, so that only new, resized and moved cells
    # are legalized.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    elapsed "detailed placement"

    # Every net on a cell that changed or moved, and every net whose pins
    # changed, loses its wires.
    set touched {}
    dict for {name cell} [instances] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} [connections] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set rerouted [dict size $touched]

    global_route -end_incremental
    elapsed "global route"

    detailed_route -output_drc $drc_file
    elapsed "detailed route"

    save_design
    extract_for_timing after
    set after [figures]
    elapsed "extraction"
} else {
    # Nothing to repair: the routed database and its DEF go on as they are.
    file copy -force $stage_input $stage_output
    file copy -force [file rootname $stage_input].def [file rootname $stage_output].def
    drt::check_drc -output_file $drc_file
    set after $before
}
print_figures after $after

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report_file [file join $stage_dir eco.rpt]
set report [open $report_file w]
if {$changed} {
    puts $report "Repair changed the routed database, and the changed nets were routed again."
} else {
    puts $report "Nothing needed repair, and the routed database was kept unchanged."
}
puts $report ""
puts $report [format "%-22s %10s %10s" figure before after]
dict for {name value} $before {
    set style [expr {[string match *_ps $name] ? "%10.1f" : "%10.0f"}]
    puts $report [format "%-22s $style $style" $name $value [dict get $after $name]]
}
puts $report ""
puts $report [format "%-22s %10d" inserted [llength $inserted]]
puts $report [format "%-22s %10d" removed  [llength $removed]]
puts $report [format "%-22s %10d" resized  [llength $resized]]
puts $report [format "%-22s %10d" moved    [llength $moved]]
puts $report [format "%-22s %10d" rerouted_nets $rerouted]
puts $report [format "%-22s %10d" port_hold_buffers $port_buffers]
puts $report [format "%-22s %10d" port_hold_misses_after [dict size [port_hold_ends]]]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_design_area >> $report_file

#------------------------------------------------------------------------------
# Gate figures
#------------------------------------------------------------------------------

# checks/flow_gate.py reads these as it reads the route stage's.
set violations 0
set drc_report [open $drc_file]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc_report

set unrouted 0
set unplaced 0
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
elapsed "done"
