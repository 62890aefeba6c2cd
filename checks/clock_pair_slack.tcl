#==============================================================================
# clock_pair_slack.tcl    Slack of the paths between clk and cfg_clk
#==============================================================================

# Run in OpenROAD, one corner a session, on a final DEF with its SPEF:
#   CHECK_DEF=... CHECK_SPEF=... CHECK_CORNER=SS CHECK_REPORT=file
#   [CHECK_SDC="constraints/func.sdc ..."] openroad -exit checks/clock_pair_slack.tcl
# A report for the run records. It errors where a direction has no path.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        error "clock_pair_slack: set $name"
    }
}
set corner $::env(CHECK_CORNER)
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $sdc_file}]

# Liberty of the corner
set lib_dir [file join $platform_dir lib NLDM]
set libs {}
foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]]
        if {[llength $found] == 0} {
            error "clock_pair_slack: no $family $flavour library at $corner"
        }
        lappend libs [lindex $found 0]
    }
}
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
foreach file $sdc_files {
    read_sdc $file
}
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Worst path of each direction and check
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-8s %-8s %-8s %-6s %10s  %s" corner from to check slack_ps endpoint]
foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach check {max min} {
        # Scan inputs carry no function with scan_en low.
        set path ""
        foreach candidate [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
                               -group_path_count 1000 -endpoint_path_count 1] {
            if {[get_property [get_property $candidate endpoint] lib_pin_name] ne "SI"} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            error "clock_pair_slack: no $check path from $from to $to"
        }
        set slack [expr {[get_property $path slack] * $to_ps}]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report [format "%-8s %-8s %-8s %-6s %10.1f  %s" $corner $from $to \
                          [expr {$check eq "max" ? "setup" : "hold"}] $slack $endpoint]
    }
}
close $report
if {[info exists ::env(CHECK_PATHS)]} {
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max -format full_clock_expanded -digits 1
    }
}
puts "clock_pair_slack: $::env(CHECK_REPORT)"
