#==============================================================================
# functional_eco.tcl    Patched register cones on the released layout
#==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set clock_tree_built 1
load_design

set block [ord::get_db_block]
set db    [ord::get_db]

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "functional_eco: %-26s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

source $::env(ECO_PATCH)

#------------------------------------------------------------------------------
# Shared steps
#------------------------------------------------------------------------------

proc extract_for_timing {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set spef [file join $::stage_dir $name.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}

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
        puts [format "functional_eco: %-6s %-18s %10s" $label $name [format %.1f $value]]
    }
}

proc instances {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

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

# Locks the cells of the release around a legalization, so that only new
# cells move.
proc legalize_new_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::cells_release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed, and nets on new cells, lose their wires.
proc clear_changed_wires {nets_before} {
    set touched {}
    dict for {name pins} [connections] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $::cells_release [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict keys $touched]
}

#------------------------------------------------------------------------------
# Release figures
#------------------------------------------------------------------------------

extract_for_timing release
set release_figures [figures]
print_figures release $release_figures
set cells_release [instances]
set nets_release  [connections]

# Setup slack of every release pin that a new cone reads, before any edit
set release_slack {}
foreach row [concat $eco_cells $eco_registers] {
    foreach pin [lindex $row 2] {
        if {[lindex $pin 1] eq "pin"} {
            set name "[lindex $pin 2]/[lindex $pin 3]"
            dict set release_slack $name [get_property [get_pins $name] slack_max]
        }
    }
}
foreach row $eco_rewired {
    if {[lindex $row 2] eq "pin"} {
        set name "[lindex $row 3]/[lindex $row 4]"
        dict set release_slack $name [get_property [get_pins $name] slack_max]
    }
}
elapsed "release timing"

#------------------------------------------------------------------------------
# Fill out
#------------------------------------------------------------------------------

# The fill of the release gives way to the new cells and is placed again.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "functional_eco: $fill_removed fill cells removed"

global_route -start_incremental

#------------------------------------------------------------------------------
# Patch
#------------------------------------------------------------------------------

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# An input port is read behind its port buffer, as the release reads it.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "functional_eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# A new load on a release net with little setup slack hangs behind a tap
# buffer beside the net's driver, so that the release path sees one small
# pin and no new wire.
set tap_slack  50
set tap_buffer BUFx2_ASAP7_75t_L
set tap_nets   {}
set tap_cells  {}

proc tap_net {inst pin_name net} {
    if {[dict exists $::tap_nets [$net getName]]} {
        return [dict get $::tap_nets [$net getName]]
    }
    set slack [dict get $::release_slack "[$inst getName]/$pin_name"]
    if {$slack >= $::tap_slack} {
        return $net
    }
    set index [dict size $::tap_nets]
    set buffer [create_cell ${::eco_prefix}_tap$index $::tap_buffer]
    set output [patch_net ${::eco_prefix}_tap_net$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::tap_nets [$net getName] $output
    lappend ::tap_cells [$buffer getName]
    puts [format "functional_eco: tap on %s/%s, slack %.1f ps" [$inst getName] $pin_name $slack]
    return $output
}

proc reference_net {reference} {
    set block [ord::get_db_block]
    switch -- [lindex $reference 0] {
        net {
            return [patch_net [lindex $reference 1]]
        }
        pin {
            lassign $reference - inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                error "functional_eco: no instance $inst_name in the release"
            }
            set net [[$inst findITerm $pin_name] getNet]
            if {$net eq "NULL"} {
                error "functional_eco: $inst_name/$pin_name has no net"
            }
            return [tap_net $inst $pin_name $net]
        }
        port {
            return [port_net [lindex $reference 1]]
        }
    }
    error "functional_eco: unknown reference $reference"
}

proc create_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional_eco: no master $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "functional_eco: $name is in the release already"
    }
    return [odb::dbInst_create [ord::get_db_block] $master $name]
}

# New registers are placed as their scan twins and join the chains below.
set clock_pins {}
set new_registers {}
foreach row $eco_registers {
    lappend new_registers [lindex $row 0]
}
foreach row [concat $eco_cells $eco_registers] {
    lassign $row name master_name pins
    if {$name in $new_registers} {
        set master_name [scan_twin $master_name]
        if {$master_name eq ""} {
            error "functional_eco: register $name has no scan twin"
        }
    }
    set inst [create_cell $name $master_name]
    foreach pin $pins {
        set pin_name [lindex $pin 0]
        set reference [lrange $pin 1 end]
        if {[lindex $reference 0] eq "clock"} {
            lappend clock_pins [list $inst $pin_name [lindex $reference 1]]
            continue
        }
        [$inst findITerm $pin_name] connect [reference_net $reference]
    }
}
puts "functional_eco: [llength $eco_cells] logic cells and [llength $eco_registers] registers created"

# Registers of the release take their new cones, and what fed only their
# old ones is removed.
set orphans {}
foreach row $eco_rewired {
    lassign $row inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [lrange $row 2 end]]
    lappend orphans $old_net
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set cells_removed {}
while {[llength $orphans] > 0} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[net_loads $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]
            || [regexp {^(DFF|SDF|ICG|DLL)} $master_name]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend orphans [$input getNet]
            }
        }
        lappend cells_removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "functional_eco: [llength $cells_removed] cells of the old cones removed"
elapsed "patch"

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Each new cell starts at the mean of its neighbours: the drivers of the
# release nets it reads, and every cell on its new nets. That puts a cone
# between the registers it joins.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_release [$inst getName]] && [$inst getName] ni $tap_cells} {
        lappend new_insts $inst
    }
}

proc pin_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set position {}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set released [dict exists $nets_release [$net getName]]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ($released && ![$other isOutputSignal])} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[info exists position($other_name)]} {
                    lassign $position($other_name) x y
                } elseif {[dict exists $cells_release $other_name]} {
                    lassign [pin_point $other_inst] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set position([$inst getName]) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $new_insts {
    set name [$inst getName]
    if {![info exists position($name)]} {
        error "functional_eco: $name connects to nothing placed"
    }
    lassign $position($name) x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Each new register joins the nearest clock leaf of a release register on
# its clock that still has room under the fanout limit.
foreach clock_pin $clock_pins {
    lassign $clock_pin inst pin_name group
    lassign [pin_point $inst] x y
    set best ""
    set best_distance 0
    foreach member [dict get $eco_clock_groups $group] {
        set member_inst [$block findInst $member]
        if {$member_inst eq "NULL"} {
            error "functional_eco: no register $member in the release"
        }
        set leaf [[$member_inst findITerm CLK] getNet]
        if {[llength [$leaf getITerms]] > $max_fanout} {
            continue
        }
        lassign [pin_point $member_inst] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "functional_eco: no clock leaf of $group has room for [$inst getName]"
    }
    [$inst findITerm $pin_name] connect [[$best findITerm CLK] getNet]
    puts "functional_eco: [$inst getName] clocked beside [$best getName]"
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# The chains are traced back from each scan output, through buffers, to the
# scan input. A new register goes into the shortest chain that has a part on
# its clock, just before the nearest flop of its clock that follows another
# flop of that clock. Only chain 0 has a cfg_clk part, so the registers of
# that clock go there first, and chain 0 then hands its last flops to the
# ends of the shortest chains. The chains stay within one flop of each other
# and need no new lockup latch.
proc shift_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "functional_eco: shift net [$net getName] has no driver"
        }
        if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return [list inst $driver]
    }
}

proc chain_members {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "${::scan_out_port}\[$chain\]"] getNet]
    set members {}
    while {1} {
        set source [shift_source $net]
        if {[lindex $source 0] eq "port"} {
            if {[lindex $source 1] ne "${::scan_in_port}\[$chain\]"} {
                error "functional_eco: chain $chain starts at [lindex $source 1]"
            }
            return [lreverse $members]
        }
        set inst [lindex $source 1]
        lappend members $inst
        set master_name [[$inst getMaster] getName]
        if {[is_scan_flop $master_name]} {
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master_name]} {
            set net [[$inst findITerm D] getNet]
        } else {
            error "functional_eco: chain $chain passes [$inst getName] ($master_name)"
        }
        if {[llength $members] > 100000} {
            error "functional_eco: chain $chain loops"
        }
    }
}

proc inst_clock {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

proc flop_count {members} {
    set count 0
    foreach inst $members {
        if {[is_scan_flop [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chains $chain [chain_members $chain]
}

# Scan enable from the nearest release flop whose enable net has room
proc nearest_enable {inst} {
    lassign [pin_point $inst] x y
    set best ""
    set best_distance 0
    foreach flop $::release_scan_flops {
        set net [[$flop findITerm SE] getNet]
        if {[llength [$net getITerms]] >= $::max_fanout} {
            continue
        }
        lassign [pin_point $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "functional_eco: no scan enable net has room for [$inst getName]"
    }
    return $best
}

set release_scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_release [$inst getName]] && [is_scan_flop [[$inst getMaster] getName]]} {
        lappend release_scan_flops $inst
    }
}

# The input pin that takes a flop's shift output onward: the next flop's
# SI, a lockup latch's D, or the scan output's buffer, through any buffers
proc shift_reader {chain index} {
    set block [ord::get_db_block]
    set members [dict get $::chains $chain]
    set inst [lindex $members $index]
    set net [[$inst findITerm QN] getNet]
    if {$index + 1 < [llength $members]} {
        set next [lindex $members [expr {$index + 1}]]
        set pin [expr {[is_scan_flop [[$next getMaster] getName]] ? "SI" : "D"}]
        set target [$next findITerm $pin]
    } else {
        set target ""
        set out_net [[$block findBTerm "${::scan_out_port}\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set target [[$iterm getInst] findITerm A]
            }
        }
    }
    # Walk back from the target through buffers to the flop's output net.
    while {$target ne "" && [$target getNet] ne $net} {
        set driver ""
        foreach iterm [[$target getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            set target ""
            break
        }
        set target [$driver findITerm A]
    }
    if {$target eq ""} {
        error "functional_eco: no shift path after [$inst getName] in chain $chain"
    }
    return $target
}

proc insert_before {chain next inst} {
    set next_si [$next findITerm SI]
    set net [$next_si getNet]
    $next_si disconnect
    [$inst findITerm SI] connect $net
    $next_si connect [[$inst findITerm QN] getNet]
    set members [dict get $::chains $chain]
    dict set ::chains $chain [linsert $members [lsearch -exact $members $next] $inst]
    puts "functional_eco: [$inst getName] joins chain $chain before [$next getName]"
}

# Nearest flop of the clock, in the chain, that follows a flop of the clock
proc insertion_point {chain inst} {
    set clock [inst_clock $inst]
    lassign [pin_point $inst] x y
    set best ""
    set previous ""
    foreach member [dict get $::chains $chain] {
        if {$previous ne "" && [is_scan_flop [[$member getMaster] getName]]
            && [is_scan_flop [[$previous getMaster] getName]]
            && [inst_clock $member] eq $clock && [inst_clock $previous] eq $clock} {
            lassign [pin_point $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $member $distance]
            }
        }
        set previous $member
    }
    return $best
}

proc shortest_chains {} {
    set shortest {}
    set least 0
    dict for {chain members} $::chains {
        set count [flop_count $members]
        if {$shortest eq {} || $count < $least} {
            set shortest [list $chain]
            set least $count
        } elseif {$count == $least} {
            lappend shortest $chain
        }
    }
    return $shortest
}

set moved_flops {}
set cfg_registers {}
set clk_registers {}
foreach name [lsort $new_registers] {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect [nearest_enable $inst]
    if {[inst_clock $inst] eq "cfg_clk"} {
        lappend cfg_registers $inst
    } else {
        lappend clk_registers $inst
    }
}

# cfg_clk registers into chain 0
foreach inst $cfg_registers {
    set point [insertion_point 0 $inst]
    if {$point eq ""} {
        error "functional_eco: chain 0 has no cfg_clk part for [$inst getName]"
    }
    insert_before 0 [lindex $point 0] $inst
}

# Chain 0 hands its last flops to the shortest chains.
set total 0
dict for {chain members} $chains {
    incr total [flop_count $members]
}
incr total [llength $clk_registers]
set most [expr {($total + $scan_chains - 1) / $scan_chains}]
while {[flop_count [dict get $chains 0]] > $most} {
    set members [dict get $chains 0]
    set last [lindex $members end]
    if {![is_scan_flop [[$last getMaster] getName]] || [inst_clock $last] ne "clk"} {
        error "functional_eco: chain 0 ends on [$last getName]"
    }
    set to [lindex [lsearch -all -inline -not [shortest_chains] 0] 0]

    # Chain 0 ends on the flop before, and the moved flop follows chain to's end.
    set last_reader [shift_reader 0 [expr {[llength $members] - 1}]]
    set before_net [[$last findITerm SI] getNet]
    $last_reader disconnect
    $last_reader connect $before_net
    set to_members [dict get $chains $to]
    set to_reader [shift_reader $to [expr {[llength $to_members] - 1}]]
    set to_net [$to_reader getNet]
    [$last findITerm SI] disconnect
    [$last findITerm SI] connect $to_net
    $to_reader disconnect
    $to_reader connect [[$last findITerm QN] getNet]
    dict set chains 0 [lrange $members 0 end-1]
    dict set chains $to [concat $to_members [list $last]]
    lappend moved_flops [$last getName]
    puts "functional_eco: [$last getName] moves from the end of chain 0 to the end of chain $to"
}

# clk registers into the shortest chains
foreach inst $clk_registers {
    set best ""
    foreach chain [shortest_chains] {
        set point [insertion_point $chain $inst]
        if {$point ne "" && ($best eq "" || [lindex $point 1] < [lindex $best 2])} {
            set best [list $chain {*}$point]
        }
    }
    if {$best eq ""} {
        error "functional_eco: no chain has room for [$inst getName]"
    }
    insert_before [lindex $best 0] [lindex $best 1] $inst
}

# The chain report of the ECO's layout, traced again
set report [open [file join $stage_dir scan_chains.rpt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [chain_members $chain]
    if {$members ne [dict get $chains $chain]} {
        error "functional_eco: chain $chain traces otherwise than it was stitched"
    }
    set lockups [expr {[llength $members] - [flop_count $members]}]
    puts $report [format "chain %d length %d lockups %d first %s last %s" $chain [flop_count $members] \
        $lockups [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
elapsed "scan"

legalize_new_cells
elapsed "placement"

set touched [clear_changed_wires $nets_release]
global_route -end_incremental
elapsed "global route"

detailed_route -output_drc [file join $stage_dir drc_patch.rpt]
elapsed "detailed route"

extract_for_timing patch
set patch_figures [figures]
print_figures patch $patch_figures

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Repair adds cells only, because every cell of the release is untouchable
# until the database is saved.
proc hold_release_cells {flag} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::cells_release [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
}
hold_release_cells 1
set nets_patch [connections]
set cells_patch [instances]
set limit_misses [expr {[dict get $patch_figures max_slew] + [dict get $patch_figures max_capacitance]
                        + [dict get $patch_figures max_fanout]}]
set setup_miss [expr {[dict get $patch_figures setup_wns_slow_ps] < $setup_margin}]
set hold_miss  [expr {min([dict get $patch_figures hold_wns_slow_ps],
                          [dict get $patch_figures hold_wns_fast_ps]) < $hold_margin}]
set repaired [expr {$limit_misses > 0 || $setup_miss || $hold_miss}]

if {$repaired} {
    global_route -start_incremental
    if {$limit_misses > 0} {
        repair_design
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Hold is mended at each end under the margin by delay buffers at the
    # register pin alone, as the release's ECO stage mends its port paths.
    # General hold repair, which may not touch the release's cells, strung
    # hundreds of buffers for two ends a few picoseconds short.
    set hold_ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                          -group_path_count 1000 -endpoint_path_count 1] {
            dict set hold_ends [get_full_name [get_property $path endpoint]] 1
        }
    }
    set hold_buffers 0
    foreach name [dict keys $hold_ends] {
        for {set step 0} {$step < $port_hold_steps} {incr step} {
            set fast_paths [find_timing_paths -path_delay min -corner fast -to [get_pins $name] -slack_max $hold_margin]
            set slow_paths [find_timing_paths -path_delay min -corner slow -to [get_pins $name] -slack_max $hold_margin]
            if {[llength $fast_paths] == 0 && [llength $slow_paths] == 0} {
                break
            }
            insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $name] \
                -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold
            incr hold_buffers
        }
    }
    puts "functional_eco: [dict size $hold_ends] hold ends under $hold_margin ps, $hold_buffers delay buffers"
    legalize_new_cells
    clear_changed_wires $nets_patch
    global_route -end_incremental
    detailed_route -output_drc [file join $stage_dir drc.rpt]
    elapsed "repair"
    extract_for_timing repaired
} else {
    file copy -force [file join $stage_dir drc_patch.rpt] [file join $stage_dir drc.rpt]
}
set after [figures]
print_figures after $after
hold_release_cells 0

save_design
write_verilog -remove_cells [list $tap_cell] [file rootname $stage_output].v
elapsed "saved"

#------------------------------------------------------------------------------
# Change list and report
#------------------------------------------------------------------------------

set cells_after [instances]
set inserted {}
set removed  {}
set resized  {}
set moved    {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_release $name]} {
        lappend inserted $name
    } elseif {[lindex [dict get $cells_release $name] 0] ne [lindex $cell 0]} {
        lappend resized $name
    } elseif {[dict get $cells_release $name] ne $cell} {
        lappend moved $name
    }
}
set fill_gone 0
dict for {name cell} $cells_release {
    if {![dict exists $cells_after $name]} {
        if {[string match FILLER* [lindex $cell 0]]} {
            incr fill_gone
        } else {
            lappend removed $name
        }
    }
}
set rerouted 0
dict for {name pins} [connections] {
    if {![dict exists $nets_release $name] || [dict get $nets_release $name] ne $pins} {
        incr rerouted
    }
}

set change_list [open [file join $stage_dir eco_changes.rpt] w]
puts $change_list [format "%-9s %-64s %-28s %s" change instance "old master" "new master"]
foreach name [lsort $inserted] {
    puts $change_list [format "%-9s %-64s %-28s %s" inserted $name - [lindex [dict get $cells_after $name] 0]]
}
foreach name [lsort [concat $removed]] {
    puts $change_list [format "%-9s %-64s %-28s %s" removed $name [lindex [dict get $cells_release $name] 0] -]
}
foreach name [lsort $resized] {
    puts $change_list [format "%-9s %-64s %-28s %s" resized $name \
        [lindex [dict get $cells_release $name] 0] [lindex [dict get $cells_after $name] 0]]
}
foreach name [lsort $moved] {
    puts $change_list [format "%-9s %-64s %-28s %s" moved $name [lindex [dict get $cells_release $name] 0] -]
}
close $change_list

set violations 0
set drc_report [open [file join $stage_dir drc.rpt]]
foreach line [split [read $drc_report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $drc_report

set report_file [file join $stage_dir functional_eco.rpt]
set report [open $report_file w]
puts $report [format "%-24s %10s %10s %10s" figure release patch after]
dict for {name value} $release_figures {
    set style [expr {[string match *_ps $name] ? "%10.1f" : "%10.0f"}]
    puts $report [format "%-24s $style $style $style" $name $value \
        [dict get $patch_figures $name] [dict get $after $name]]
}
puts $report ""
puts $report [format "%-24s %10d" cells_added [llength $inserted]]
puts $report [format "%-24s %10d" cells_removed [llength $removed]]
puts $report [format "%-24s %10d" cells_resized [llength $resized]]
puts $report [format "%-24s %10d" cells_moved [llength $moved]]
puts $report [format "%-24s %10d" fill_removed $fill_gone]
puts $report [format "%-24s %10d" nets_rerouted $rerouted]
puts $report [format "%-24s %10d" router_violations $violations]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${eco_prefix}_*]] -format full_clock_expanded >> $report_file
report_design_area >> $report_file
puts [exec cat $report_file | head -20]

#------------------------------------------------------------------------------
# Gate figures
#------------------------------------------------------------------------------

# checks/flow_gate.py reads these as it reads the release's routing stages.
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

if {[llength $moved] > 0 || [llength $resized] > 0} {
    error "functional_eco: [llength $moved] cells of the release moved and [llength $resized] resized"
}
if {$violations > 0} {
    error "functional_eco: $violations router violations"
}
elapsed "done"
