#==============================================================================
# handoff_timing.tcl    Port-group slacks, flat or on the timing model
#==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set view        [setting_from_env HANDOFF_VIEW flat]
set corner      [setting_from_env HANDOFF_CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
set final_root  [setting_from_env FINAL_DIR $project_dir/build/final]/$design
set views_root  [setting_from_env VIEWS_DIR $project_dir/build/views]/$design
set report      $handoff_dir/$view.$corner.rpt
set groups      {wgt_ act_ qry_ m_axi_ s_axil_}

switch -- $corner {
    slow    { set corner_libs $cell_libs }
    fast    { set corner_libs $fast_libs }
    default { error "handoff_timing: unknown corner $corner" }
}
if {$view ni {flat model}} {
    error "handoff_timing: unknown view $view"
}

proc require {file} {
    if {![file exists $file]} {
        error "handoff_timing: missing $file"
    }
    return $file
}

file mkdir $handoff_dir
file delete $report
set_thread_count $threads

foreach lib [concat $corner_libs $macro_libs] {
    read_liberty [require $lib]
}

# Port budgets of the written-back constraints, which count every budget
# from a register inside the block. The other lines go to SDC_FILE.
proc read_budgets {sdc_file} {
    set sdc_in [open [require $::views_root.func.sdc]]
    set sdc_out [open $sdc_file w]
    set budgets {}
    foreach line [split [read $sdc_in] \n] {
        if {[regexp {^current_design\s} $line]} {
            continue
        }
        if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
                 $line -> kind delay clock side options ports]} {
            lappend budgets [list $kind $delay $clock $side $options $ports]
            continue
        } elseif {[string match *reference_pin* $line]} {
            error "handoff_timing: unparsed constraint: $line"
        }
        puts $sdc_out $line
    }
    close $sdc_in
    close $sdc_out
    if {[llength $budgets] == 0} {
        error "handoff_timing: no port budget in $::views_root.func.sdc"
    }
    return $budgets
}

# Both sessions refer the budgets to the pin where a parent's clock enters
# the block, moved by the budgets' register's arrival less that pin's. The
# clock path up to the pin is then common to launch and capture, and no part
# of the block's own tree is, since a parent's registers share none of it.
# The late arrival applies to input setup and output hold, and the early one
# to input hold and output setup. The timer credits the common path up to the
# pin for input budgets. For output budgets the flat session times the
# capture at the pin's early arrival without that credit, so with CREDIT its
# output budgets take the pin's early-to-late spread themselves. The model
# session gives launch and capture one arrival at the block's pin and needs
# none. Pin
# arrivals are read only after a timing update, since reading them from a
# graph not yet built crashes the session.
proc refer_budgets {budgets references pins credit sdc_file} {
    report_worst_slack -max
    set shift {}
    foreach reference $references {
        lassign $reference clock early late
        set pin [get_pins [dict get $pins $clock]]
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $pin_early] || ![string is double -strict $pin_late]} {
            error "handoff_timing: no arrival of $clock at [get_full_name $pin]"
        }
        dict set shift $clock,early [expr {$early - $pin_early}]
        dict set shift $clock,late  [expr {$late - $pin_late}]
        dict set spread $clock [expr {$credit ? $pin_late - $pin_early : 0.0}]
    }
    set sdc_out [open $sdc_file w]
    foreach budget $budgets {
        lassign $budget kind delay clock side options ports
        set edge [expr {($kind eq "input") == ($side eq "max") ? "late" : "early"}]
        set moved [dict get $shift $clock,$edge]
        set delay [expr {$kind eq "input" ? $delay + $moved : $delay - $moved}]
        if {$kind eq "output"} {
            set credit [dict get $spread $clock]
            set delay [expr {$side eq "max" ? $delay - $credit : $delay + $credit}]
        }
        puts $sdc_out [format "set_%s_delay %.3f -clock \[get_clocks {%s}\] -%s %s-reference_pin \[%s {%s}\] %s" \
                           $kind $delay $clock $side $options get_pins [dict get $pins $clock] $ports]
    }
    close $sdc_out
    read_sdc $sdc_file
}

#------------------------------------------------------------------------------
# Flat: routed block, extracted parasitics, mode constraints
#------------------------------------------------------------------------------

if {$view eq "flat"} {
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef [require $lef]
    }
    read_db [require $final_root.odb]
    set clock_tree_built 1

    # The parasitics go in first, because the constraints choose the
    # register that the budgets count from on the timed clock tree.
    read_spef [require $final_root.$corner.spef]
    read_sdc $sdc_file

    # Clock arrival at that register, early and late
    set references {}
    foreach clock {clk cfg_clk} {
        set pin [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "handoff_timing: no arrival of $clock at [get_full_name $pin]"
        }
        lappend references [list $clock $early $late [get_full_name $pin]]
    }

    # The block's clock pin is the input of each tree's root buffer, the one
    # pin that the clock port drives.
    set pins {}
    foreach clock {clk cfg_clk} {
        set loads [[[ord::get_db_block] findBTerm $clock] getNet]
        set loads [$loads getITerms]
        if {[llength $loads] != 1} {
            error "handoff_timing: the $clock port drives [llength $loads] pins, not one tree root"
        }
        set root [lindex $loads 0]
        dict set pins $clock [[$root getInst] getName]/[[$root getMTerm] getName]
    }
    set budgets [read_budgets $handoff_dir/flat.$corner.sdc]
    refer_budgets $budgets $references $pins 1 $handoff_dir/flat.$corner.budgets.sdc
}

#------------------------------------------------------------------------------
# Model: the block's Liberty in a parent of its own
#------------------------------------------------------------------------------

# The parent's ports take the block's pin names, buses included.
proc write_parent {master file} {
    set scalars {}
    set buses {}
    set bits {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} [$mterm getName] -> name bit]} {
            dict set buses $name $direction
            dict lappend bits $name $bit
        } else {
            dict set scalars [$mterm getName] $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $scalars {
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    dict for {name direction} $buses {
        set range [lsort -integer [dict get $bits $name]]
        lappend declarations "  $direction \[[lindex $range end]:[lindex $range 0]\] $name;"
        lappend connections ".$name\($name\)"
    }
    set names [concat [dict keys $scalars] [dict keys $buses]]
    set output [open $file w]
    puts $output "module handoff_timing_parent ([join $names {, }]);"
    puts $output [join $declarations \n]
    puts $output "  [$master getName] u_block ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
}

if {$view eq "model"} {
    read_lef [require $tech_lef]
    read_lef [require $views_root.lef]
    read_liberty [require $views_root.$corner.lib]
    write_parent [[ord::get_db] findMaster $design] $handoff_dir/parent.$corner.v
    read_verilog $handoff_dir/parent.$corner.v
    link_design handoff_timing_parent

    # Clock arrival at the budgets' register, from the flat session
    set flat_report [require $handoff_dir/flat.$corner.rpt]
    set input [open $flat_report]
    set references {}
    foreach line [split [read $input] \n] {
        if {[regexp {^reference\s+(\S+)\s+(\S+)\s+(\S+)} $line -> clock early late]} {
            lappend references [list $clock $early $late]
        }
    }
    close $input
    if {[llength $references] != 2} {
        error "handoff_timing: $flat_report gives no clock arrival"
    }

    # Clocks, environment and derates first. The port budgets go in once the
    # clock arrival at the block's pin is known.
    set budgets [read_budgets $handoff_dir/model.$corner.sdc]
    read_sdc $handoff_dir/model.$corner.sdc

    # The parent derates its own cells, here the driving cells, but not the
    # block, whose arcs already hold its derates.
    set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
    set_timing_derate -late  -cell_delay 1.0 [get_cells u_block]

    # The clocks stay propagated, so the model's clock tree arcs give the
    # latency at its clock pins.
    refer_budgets $budgets $references {clk u_block/clk cfg_clk u_block/cfg_clk} 0 \
        $handoff_dir/model.$corner.budgets.sdc
}

#------------------------------------------------------------------------------
# Worst slack of each port group
#------------------------------------------------------------------------------

proc worst_slack {ports direction delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    return [format %.2f $worst]
}

# The worst paths go beside the report, to compare the two sessions by hand.
set paths $handoff_dir/$view.$corner.paths
file delete $paths

set output [open $report w]
puts $output "# $view $corner"
foreach reference $references {
    puts $output [format "reference %-8s %8.2f %8.2f" {*}[lrange $reference 0 2]]
}
foreach prefix $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet ${prefix}* -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            error "handoff_timing: no $direction ports ${prefix}*"
        }
        puts $output [format "group %-8s %-6s %5d setup %8s hold %8s" $prefix $direction [llength $ports] \
                          [worst_slack $ports $direction max] [worst_slack $ports $direction min]]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            report_checks $option $ports -path_delay $delay -format full_clock_expanded \
                -fields {slew cap} -digits 3 >> $paths
        }
    }
}
close $output
puts "handoff_timing: $report $paths"
