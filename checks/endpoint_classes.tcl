#==============================================================================
# endpoint_classes.tcl    Setup slack and SLVT share by endpoint class
#==============================================================================

# Run by the router on a final database with its SPEF, at the period that
# CLOCK_PERIOD gives to the functional constraints. Each register endpoint
# of the core clock falls into the first class whose pattern its name
# matches, and the logic cone behind its D pin is counted by flavour.
source [file join [file dirname [info script]] .. flow settings.tcl]
set clock_tree_built 1
load_design
read_spef -corner slow [file rootname $stage_input].slow.spef
read_spef -corner fast [file rootname $stage_input].fast.spef

set report_file [file join $stage_dir endpoint_classes.rpt]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

set classes {
    product      {u_lane\.product\[}
    accumulator  {u_lane\.accumulator\[}
    rotate_low   {u_drain\.rotate_low_}
    rotate_high  {u_drain\.rotate_high_}
    requant      {u_drain\.requant_(low|high)\[}
    drain_other  {^u_drain\.}
    lanes_other  {u_lane_group\.}
    other        {.}
}

proc class_of {name} {
    set name [string map {\\ ""} $name]
    foreach {class pattern} $::classes {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
}

#------------------------------------------------------------------------------
# Failing endpoints
#------------------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -corner slow -slack_max 0 \
               -group_path_count 100000 -endpoint_path_count 1]
foreach {class pattern} $classes {
    set count($class) 0
    set worst($class) 0.0
    set total($class) 0.0
}
foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $pin]
    set class [class_of [regsub {/[^/]+$} $name ""]]
    incr count($class)
    if {$class eq "other"} {
        puts "endpoint_classes: $name [format %.1f $slack]"
    }
    set total($class) [expr {$total($class) + $slack}]
    set worst($class) [expr {min($worst($class), $slack)}]
}

#------------------------------------------------------------------------------
# Cones by flavour
#------------------------------------------------------------------------------

# The cone of an endpoint class: every standard cell that reaches one of its
# D pins through logic alone, up to registers, macros and ports.
proc cone_cells {class} {
    set seen [dict create]
    set nets {}
    foreach inst [$::block getInsts] {
        if {[is_flop [[$inst getMaster] getName]] && [class_of [$inst getName]] eq $class} {
            set d [$inst findITerm D]
            if {$d ne "NULL" && [$d getNet] ne "NULL"} {
                lappend nets [$d getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $seen [$inst getName]] || [$master isBlock] || [is_flop [$master getName]]
                || [string match DLL* [$master getName]]} {
                continue
            }
            dict set seen [$inst getName] [$master getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

proc slvt_share {masters} {
    set slvt 0
    foreach master $masters {
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    return [list [llength $masters] $slvt]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report [open $report_file w]
puts $report [format "period_ps %s" $::env(CLOCK_PERIOD)]
puts $report [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $report [format "failing_endpoints %d" [llength $paths]]
puts $report ""
puts $report [format "%-12s %9s %9s %10s %11s %11s %7s" class failing worst_ps tns_ps cone_cells cone_slvt slvt_pct]
foreach {class pattern} $classes {
    if {$class in {other}} {
        lassign {0 0} cells slvt
    } else {
        lassign [slvt_share [cone_cells $class]] cells slvt
    }
    puts $report [format "%-12s %9d %9.1f %10.1f %11d %11d %7.1f" $class $count($class) $worst($class) \
                      $total($class) $cells $slvt [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]]
}
puts $report ""

# Share of every standard cell by kind, fill and taps aside
set kinds {register clock_tree hold_buffer logic}
foreach kind $kinds {
    set kind_cells($kind) {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {[is_flop $master] || [string match DLL* $master]} {
        set kind register
    } elseif {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        set kind clock_tree
    } elseif {[regexp {^(port_)?hold} [$inst getName]]} {
        set kind hold_buffer
    } else {
        set kind logic
    }
    lappend kind_cells($kind) $master
}
puts $report [format "%-12s %11s %11s %7s" kind cells slvt slvt_pct]
set all_cells 0
set all_slvt 0
foreach kind $kinds {
    lassign [slvt_share $kind_cells($kind)] cells slvt
    incr all_cells $cells
    incr all_slvt $slvt
    puts $report [format "%-12s %11d %11d %7.1f" $kind $cells $slvt [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]]
}
puts $report [format "%-12s %11d %11d %7.1f" all $all_cells $all_slvt [expr {100.0 * $all_slvt / max(1, $all_cells)}]]
puts $report ""
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1 >> $report_file
puts "endpoint_classes: $report_file"
