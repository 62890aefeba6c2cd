#==============================================================================
# scan_swap.tcl    Flip-flops replaced by their scan twins
#==============================================================================

# Sourced by floorplan.tcl once the outline stands.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
    error "scan_swap: no net on port $scan_enable_port"
}
set scan_enable [$scan_enable_term getNet]

# Net that a net is buffered from
proc unbuffered {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [unbuffered [[$inst findITerm A] getNet]]
        }
    }
    return $net
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# A scan flop has extra pins, so each flop is rebuilt under its own name
# rather than given a new master in place. The shift path stays open until
# the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set twin_master [$db findMaster $twin]
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

#------------------------------------------------------------------------------
# Leftovers
#------------------------------------------------------------------------------

set leftover {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name] && ![is_scan_flop $master_name]} {
        lappend leftover "[$inst getName] ($master_name)"
    }
}
if {[llength $leftover] > 0} {
    error "scan_swap: [llength $leftover] flip-flops without a scan twin, first [lindex $leftover 0]"
}

# Clock gates take their test enable from the scan enable port.
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [[$inst findITerm SE] getNet]
        if {$test_enable eq "NULL" || [unbuffered $test_enable] ne $scan_enable} {
            error "scan_swap: clock gate [$inst getName] has its test enable off $scan_enable_port"
        }
        incr gates
    }
}

puts "scan_swap: $swapped flip-flops swapped, $gates clock gates on $scan_enable_port"
