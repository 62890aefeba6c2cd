#==============================================================================
# scan_order.tcl    Scan chains ordered by clock leaf
#==============================================================================

# Sourced by cts.tcl once the trees stand. A shift hop between two leaves of
# the tree carries their skew and needed a hold buffer in about one hop of
# three, where a hop within a leaf never did. Each chain keeps its flops, its
# lockup latches and the first and last flop of every clock domain, and the
# flops between are taken leaf by leaf.
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Chains as stitched
#------------------------------------------------------------------------------

# Flop or scan-in port that starts the shift net into a pin, through the
# buffers and inverter pairs of placement repair
proc shift_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]
            && ![string match scan_out_buffer* [$driver getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return $driver
    }
    return ""
}

# Each scan flop and latch, under the element that shifts into it
set next_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
        set pin SI
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        set pin D
    } else {
        continue
    }
    set source [shift_source [$inst findITerm $pin]]
    if {[string match $scan_in_port* $source]} {
        dict set next_of $source $inst
    } elseif {$source ne ""} {
        dict set next_of [$source getName] $inst
    }
}

proc chain_elements {chain} {
    set port "$::scan_in_port\[$chain\]"
    if {![dict exists $::next_of $port]} {
        error "scan_order: nothing shifts from $port"
    }
    set elements {}
    set inst [dict get $::next_of $port]
    while {$inst ne ""} {
        lappend elements $inst
        set name [$inst getName]
        set inst [expr {[dict exists $::next_of $name] ? [dict get $::next_of $name] : ""}]
        if {[llength $elements] > 100000} {
            error "scan_order: chain $chain does not end"
        }
    }
    return $elements
}

#------------------------------------------------------------------------------
# Order within a domain run
#------------------------------------------------------------------------------

proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaves are visited nearest first from the run's first flop, and the flops
# of a leaf nearest first as well.
proc leaf_order {first middle} {
    set leaves [dict create]
    foreach flop $middle {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    set here [$first getLocation]
    while {[dict size $leaves] > 0} {
        set best ""
        set best_distance inf
        dict for {leaf flops} $leaves {
            set leaf_distance [distance $here [centre $flops]]
            if {$leaf_distance < $best_distance} {
                set best $leaf
                set best_distance $leaf_distance
            }
        }
        set flops [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $flops] > 0} {
            set nearest 0
            set nearest_distance inf
            set index 0
            foreach flop $flops {
                set flop_distance [distance $here [$flop getLocation]]
                if {$flop_distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $flop_distance
                }
                incr index
            }
            set flop [lindex $flops $nearest]
            set flops [lreplace $flops $nearest $nearest]
            lappend order $flop
            set here [$flop getLocation]
        }
    }
    return $order
}

#------------------------------------------------------------------------------
# Stitching again
#------------------------------------------------------------------------------

set hops_before 0
set hops_after 0
set moved 0
proc leaf_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc count_leaf_changes {flops} {
    set changes 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[leaf_of $a] ne [leaf_of $b]} {
            incr changes
        }
    }
    return $changes
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements [chain_elements $chain]
    set runs {}
    set run {}
    foreach inst $elements {
        if {[string match scan_lockup_* [$inst getName]]} {
            lappend runs $run
            set run {}
        } else {
            lappend run $inst
        }
    }
    lappend runs $run

    foreach run $runs {
        if {[llength $run] < 4} {
            continue
        }
        set first [lindex $run 0]
        set last  [lindex $run end]
        set order [concat [list $first] [leaf_order $first [lrange $run 1 end-1]] [list $last]]
        incr hops_before [count_leaf_changes $run]
        incr hops_after  [count_leaf_changes $order]
        foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
            set shift_in [$flop findITerm SI]
            set net [[$previous findITerm QN] getNet]
            if {[$shift_in getNet] ne $net} {
                $shift_in disconnect
                $shift_in connect $net
                incr moved
            }
        }
    }
}

# Buffers and inverters left with nothing to drive go, with their nets.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set again 1
    }
}

puts "scan_order: $moved scan inputs moved, leaf changes along the chains $hops_before before and $hops_after after, $removed idle buffers removed"
