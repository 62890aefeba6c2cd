#==============================================================================
# metal_eco.tcl    Metal-only change on spare cells
#==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set phase $::env(ECO_PHASE)
set start_time [clock seconds]
proc elapsed {step} {
    puts [format "metal_eco %s: %-28s %5d s" $::phase $step [expr {[clock seconds] - $::start_time}]]
}

proc read_net_list {path} {
    set names {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [string trim $line]
        }
    }
    close $handle
    return $names
}

#------------------------------------------------------------------------------
# Connection changes on the released database
#------------------------------------------------------------------------------

proc eco_new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}

proc eco_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: no pin $pin on $inst_name"
    }
    return $iterm
}

# Spare cells and their ties are held dont_touch, which also bars their
# connections. The hold is lifted for each change and set again after it.
proc eco_rewire {iterm net} {
    set inst [$iterm getInst]
    set touched {}
    foreach object [list $inst $net [$iterm getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend touched $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $touched {
        $object setDoNotTouch 1
    }
}

proc eco_move_pin {inst_name pin old_name new_name} {
    set block [ord::get_db_block]
    set iterm [eco_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "metal_eco: $inst_name/$pin is not on $old_name"
    }
    set new [$block findNet $new_name]
    if {$new eq "NULL"} {
        error "metal_eco: no net $new_name"
    }
    eco_rewire $iterm $new
}

proc eco_connect {inst_name pin net_name} {
    set iterm [eco_iterm $inst_name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "metal_eco: $inst_name/$pin is connected already"
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $net_name"
    }
    eco_rewire $iterm $net
}

if {$phase eq "patch"} {
    load_design 0
    set block [ord::get_db_block]
    source $::env(ECO_PATCH)
    elapsed "connections"

    # The changed nets lose their wiring, to be routed anew. A net left with
    # fewer than two pins is an error, since a spare input or a moved pin
    # would then float, except a tie whose last input was taken.
    set list_file [open [file join $stage_dir changed_nets.txt] w]
    foreach name $eco_changed_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_eco: changed net $name is missing"
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set lone_tie 0
        if {$pins == 1 && [llength [$net getITerms]] == 1} {
            set master [[[lindex [$net getITerms] 0] getInst] getMaster]
            set lone_tie [string match TIE* [$master getName]]
        }
        if {$pins < 2 && !$lone_tie} {
            error "metal_eco: changed net $name has $pins pins"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $list_file $name
    }
    close $list_file
    write_def [file join $stage_dir patched.def]
    elapsed "patched DEF"
}

#------------------------------------------------------------------------------
# Routing of the changed nets alone, in a scratch session
#------------------------------------------------------------------------------

# The router rips up and moves neighbouring nets, clock trunks included,
# whatever their wire type. Every other net is therefore made special, with
# its shapes as special wires, so that only the changed nets are routed.
if {$phase eq "route"} {
    set_thread_count $threads
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $::stage_input
    set block [ord::get_db_block]
    set changed [read_net_list [file join $stage_dir changed_nets.txt]]
    set changed_set [dict create]
    foreach name $changed {
        dict set changed_set $name 1
    }

    set held 0
    set held_shapes 0
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[dict exists $changed_set [$net getName]] || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                set box [$shape getBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
        incr held
    }
    puts "metal_eco route: $held nets held as special wiring, $held_shapes shapes"
    elapsed "held nets"

    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    global_route -congestion_report_file [file join $stage_dir congestion.rpt] -verbose
    elapsed "global route"
    detailed_route -output_drc [file join $stage_dir drc.rpt]
    elapsed "detailed route"
    write_def [file join $stage_dir routed.def]
}

#------------------------------------------------------------------------------
# Database of the spliced DEF
#------------------------------------------------------------------------------

if {$phase eq "database"} {
    file mkdir $stage_dir
    set_thread_count $threads
    read_libraries
    read_def $::stage_input
    write_db $::stage_output
    write_def [file rootname $::stage_output].def
    set physical_cells [list $tap_cell]
    foreach flavour {L SL} {
        lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_verilog -remove_cells $physical_cells [file rootname $::stage_output].v
    elapsed "database"
}

#------------------------------------------------------------------------------
# Whole-design timing of one mode, at the slow and fast corners
#------------------------------------------------------------------------------

# The parasitics come from extract_rcx.tcl. The changed paths are reported
# through each changed net. No later stage can add a buffer, so a negative
# slack stops the build here.
if {$phase eq "timing"} {
    set clock_tree_built 1
    load_design [expr {!$extract_before_sdc}]
    set mode $::env(ECO_MODE)
    read_spef $::env(ECO_SPEF)
    if {$extract_before_sdc} {
        set_timing_environment
    }
    elapsed "extraction"

    set report_file [file join $stage_dir timing.$mode.rpt]
    set report [open $report_file w]
    set figures [dict create \
        setup_slow [sta::worst_slack -max -corner slow] \
        hold_slow  [sta::worst_slack -min -corner slow] \
        hold_fast  [sta::worst_slack -min -corner fast]]
    dict for {name value} $figures {
        puts $report [format "%-10s %-10s %8.2f ps" $mode $name $value]
    }
    puts $report "changed nets: worst setup slack at slow, worst hold slack at fast, in ps"
    set block [ord::get_db_block]
    foreach name [read_net_list $::env(ECO_CHANGED)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "metal_eco: changed net $name is missing"
        }
        if {[llength [$net getITerms]] < 2} {
            puts $report [format "  %-28s %s" $name "no load"]
            continue
        }
        set row [format "  %-28s" $name]
        foreach {delay corner} {max slow min fast} {
            set ends [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner]
            if {[llength $ends] == 0} {
                append row [format " %10s" "untimed"]
            } else {
                append row [format " %10.2f" [sta::time_sta_ui [[lindex $ends 0] slack]]]
            }
        }
        puts $report $row
    }
    close $report
    report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
    report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
    foreach line [split [exec cat $report_file] "\n"] {
        puts "metal_eco timing: $line"
    }
    dict for {name value} $figures {
        if {$value < 0} {
            error "metal_eco: $mode $name slack [format %.2f $value] ps is negative"
        }
    }
    elapsed "timing"
}

#------------------------------------------------------------------------------
# Gate report of the stage
#------------------------------------------------------------------------------

# The worst slacks over both modes and corners come from the timing reports,
# the router's violations from the scratch session's last iteration.
if {$phase eq "gate"} {
    load_design 0
    set block [ord::get_db_block]
    set setup 1e9
    set hold 1e9
    foreach mode {func shift} {
        set handle [open [file join $stage_dir timing.$mode.rpt]]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\S+\s+setup_slow\s+(\S+) ps} $line -> value]} {
                set setup [expr {min($setup, $value)}]
            } elseif {[regexp {^\S+\s+hold_(slow|fast)\s+(\S+) ps} $line -> corner value]} {
                set hold [expr {min($hold, $value)}]
            }
        }
        close $handle
    }
    if {$setup == 1e9 || $hold == 1e9} {
        error "metal_eco: the timing reports hold no slack"
    }

    set violations 0
    set drc_report [open [file join $stage_dir drc.rpt]]
    foreach line [split [read $drc_report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $drc_report

    set unrouted 0
    foreach net [$block getNets] {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {[$net getSigType] eq "SIGNAL" && $pins > 1 && [$net getWire] eq "NULL" && ![$net isSpecial]} {
            incr unrouted
        }
    }
    set unplaced 0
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
    puts $gate "setup_wns_ps       [format %.1f $setup]"
    puts $gate "hold_wns_ps        [format %.1f $hold]"
    puts $gate "router_violations  $violations"
    puts $gate "unrouted_nets      $unrouted"
    puts $gate "unplaced_instances $unplaced"
    puts $gate "placement_errors   $placement_errors"
    puts $gate "floating_supply    $floating_supply"
    close $gate
    elapsed "gate"
}
