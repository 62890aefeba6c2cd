#==============================================================================
# cts.tcl    Clock trees, SRAM clocks and timing repair
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]
load_design

set block [ord::get_db_block]

set start_time [clock seconds]
proc elapsed {step} {
    puts [format "cts: %-24s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

#------------------------------------------------------------------------------
# SRAM clock pins off the tree
#------------------------------------------------------------------------------

# Source of a clock net through buffers and inverters alone: the clock
# port, or the clock gate or other cell that drives the branch
proc branch_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                return [branch_source [[$inst findITerm A] getNet]]
            }
            return [$inst getName]
        }
    }
    error "cts: clock net [$net getName] has no source"
}

# Left on, the tree builder gives the SRAMs a tree of their own that runs
# ahead of the registers'. They rejoin the register tree once it stands,
# on a leaf of the same branch, so that a free clock stays free.
#
# An SRAM whose clock pin a clock gate drives alone keeps that gate: the
# gate's clock input comes off the tree instead, and the gate later takes
# the place of the SRAM's tap buffer.
proc sram_clock_gate_of {pin} {
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        set gate [sram_clock_gate_of $pin]
        if {$gate eq ""} {
            lappend sram_clocks $pin [branch_source [$pin getNet]] ""
            $pin disconnect
        } else {
            set gate_clock [$gate findITerm CLK]
            lappend sram_clocks $pin [branch_source [$gate_clock getNet]] $gate
            $gate_clock disconnect
        }
    }
}

#------------------------------------------------------------------------------
# Trees
#------------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew
elapsed "clock trees"

#------------------------------------------------------------------------------
# SRAM clock pins on the register tree
#------------------------------------------------------------------------------

# Leaf nets of the tree: driven by a buffer, reaching flip-flop clock pins
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[is_flop [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        }
    }
    if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend leaves $net $driver
    }
}

# Each SRAM gets a leaf buffer of its own beside the nearest leaf buffer of its
# branch, fed from that buffer's input or from a net further up the branch. On the leaf net itself the macro's clock pin
# slowed the edge past 100 ps at the typical corner and made the leaf's port
# registers late.
set db [ord::get_db]
set sram_index 0
set gated_taps {}
foreach {pin root gate} $sram_clocks {
    lassign [[$pin getInst] getLocation] macro_x macro_y
    if {$gate ne ""} {
        # A gated SRAM's leaf is the one nearest to its clock pin.
        set pin_box [$pin getBBox]
        set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set best ""
    set best_distance inf
    foreach {net driver} $leaves {
        if {[branch_source $net] ne $root} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $root for [[$pin getInst] getName]"
    }

    # The tap moves up the branch by the lead, one buffer a level.
    set tap [[$best findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set parent ""
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        set tap [[$parent findITerm A] getNet]
    }

    if {$gate ne ""} {
        # The SRAM's clock gate takes the buffer's place on the tap, in the
        # buffer's drive strength and at its spot, beside the leaf nearest
        # to the SRAM's clock pin, and drives the wire to the pin. The tap is
        # a trunk of the tree: placed at the pin instead, the gates hung up
        # to 124 um of wire on their taps, and 815 registers below one tap
        # came 40 ps late (run 39).
        if {![info exists sram_clock_gate]} {
            error "cts: [$gate getName] gates an SRAM clock, and the settings name no gate cell"
        }
        $gate swapMaster [$db findMaster $sram_clock_gate]
        [$gate findITerm CLK] connect $tap
        [$pin getNet] setSigType CLOCK
        $gate setLocation {*}[$best getLocation]
        $gate setPlacementStatus PLACED
        lappend gated_taps $tap
        incr sram_index
        continue
    }

    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
    set leaf [odb::dbNet_create $block sram_clock_$sram_index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    incr sram_index
}
# A tap that takes SRAM gates carries their clock pins and wires on a trunk
# of the tree, which the tree builder did not see: with six gates on one
# BUFx6f tap, the 815 registers below it came 25 ps late (run 40). Its
# driver is sized one step up the tree's buffer list, once for each tap.
foreach tap [lsort -unique $gated_taps] {
    foreach iterm [$tap getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set step [lsearch -exact $clock_buffers [[$driver getMaster] getName]]
        if {$step >= 0 && $step + 1 < [llength $clock_buffers]} {
            $driver swapMaster [$db findMaster [lindex $clock_buffers [expr {$step + 1}]]]
            puts "cts: [$driver getName] sized up to [lindex $clock_buffers [expr {$step + 1}]] for its SRAM gates"
        }
    }
}
global_connect
elapsed "SRAM clocks"

source [file join $flow_dir scan_order.tcl]
elapsed "scan order"

#------------------------------------------------------------------------------
# Repair
#------------------------------------------------------------------------------

# Read again behind the tree, the constraints propagate the clocks and count
# the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_sram_gate_enables
detailed_placement
check_placement
elapsed "repair"

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
set report_file [file join $stage_dir cts.rpt]
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_clock_skew -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_design_area >> $report_file

save_design
elapsed "done"
