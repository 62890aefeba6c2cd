#==============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
#==============================================================================

# Sourced by place.tcl after the first global placement.
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock domains
#------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: only $flop_count scan flops"
}

set domains {}
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$flop getName] has no clock"
    }
    dict lappend domains [clock_root $clock_net] $flop
}

#------------------------------------------------------------------------------
# Order
#------------------------------------------------------------------------------

# Domains go smallest first, each in a serpentine over horizontal strips
# from the north edge, so the configuration flops open chain 0 beside their
# pins and a chain changes clock only where one domain's flops run out.
proc serpentine {insts} {
    set strip [dbu $::scan_strip_height]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $strip)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $entry 2
    }]
}

set domain_names [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]

set order {}
foreach domain $domain_names {
    lappend order {*}[serpentine [dict get $domains $domain]]
}

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------

set net_count 0
proc new_net {stem} {
    set name ${stem}_$::net_count
    incr ::net_count
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_shift]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master_name name location} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

set lockup_count 0
set base  [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set start 0
set report [open [file join $stage_dir scan_chains.rpt] w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set scan_in_term [$block findBTerm "${scan_in_port}\[$chain\]"]
    set shift_net [$scan_in_term getNet]
    if {$shift_net eq "NULL"} {
        set shift_net [new_net scan_in]
        $scan_in_term connect $shift_net
    }
    # Own input buffer of the chain
    if {$scan_in_buffer ne ""} {
        set buffer [add_cell $scan_in_buffer scan_in_buffer_$chain [[lindex $members 0] getLocation]]
        [$buffer findITerm A] connect $shift_net
        set shift_net [new_net scan_in]
        [$buffer findITerm Y] connect $shift_net
    }

    set previous ""
    set lockups 0
    foreach flop $members {
        set clock_net [[$flop findITerm CLK] getNet]
        # The lockup latch holds the last bit of one domain for half a
        # cycle, so the next domain's later edge cannot shift through it.
        if {$previous ne "" && [clock_root $clock_net] ne [clock_root [[$previous findITerm CLK] getNet]]} {
            set latch [add_cell $lockup_cell scan_lockup_$lockup_count [$previous getLocation]]
            [$latch findITerm D]   connect $shift_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set shift_net [output_net $latch Q]
            incr lockup_count
            incr lockups
        }
        [$flop findITerm SI] connect $shift_net
        set shift_net [output_net $flop QN]
        set previous $flop
    }

    # The port takes the chain through a buffer of its own, and the tie
    # that held it low goes.
    set scan_out_term [$block findBTerm "${scan_out_port}\[$chain\]"]
    set old_net [$scan_out_term getNet]
    if {$old_net ne "NULL"} {
        $scan_out_term disconnect
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]
                && [llength [$old_net getITerms]] == 1
                && [llength [$old_net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [new_net scan_out]
    $scan_out_term connect $out_net
    set buffer [add_cell $scan_out_buffer scan_out_buffer_$chain [$previous getLocation]]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $out_net

    puts $report [format "chain %d length %d lockups %d first %s last %s" \
        $chain $length $lockups [[lindex $members 0] getName] [$previous getName]]
}
close $report

puts "scan_stitch: $flop_count flops on $scan_chains chains, $lockup_count lockup latches"
