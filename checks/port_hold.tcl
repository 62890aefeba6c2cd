#==============================================================================
# port_hold.tcl    Worst FF hold of each input port group, ECO view
#==============================================================================

# Times a finished database as the ECO stage does, with the constraints
# read before or after the extraction (EXTRACT_BEFORE_SDC), and writes the
# worst hold at the fast corner of each group of input ports.
source [file join [file dirname [info script]] .. flow settings.tcl]
set extract_before_sdc [setting_from_env EXTRACT_BEFORE_SDC $extract_before_sdc]
set label [setting_from_env PORT_HOLD_LABEL view]

set clock_tree_built 1
load_design [expr {!$extract_before_sdc}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join $stage_dir port_hold.$label.spef]
write_spef $spef
read_spef $spef
file delete $spef
if {$extract_before_sdc} {
    set_timing_environment
}

#------------------------------------------------------------------------------
# Port groups
#------------------------------------------------------------------------------

set groups {wgt_ act_ qry_ m_axi_ s_axil_ others}
set ports [dict create]
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name eq $scan_enable_port} {
        continue
    }
    set group others
    foreach prefix [lrange $groups 0 end-1] {
        if {[string match ${prefix}* $name]} {
            set group $prefix
        }
    }
    dict lappend ports $group $port
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report [open [file join $stage_dir port_hold.$label.rpt] w]
puts $report [format "%-8s %-8s %9s  %-24s %s" view group hold_ps startpoint endpoint]
foreach group $groups {
    if {![dict exists $ports $group]} {
        error "port_hold: no input port in group $group"
    }
    set path [lindex [find_timing_paths -from [dict get $ports $group] -path_delay min -corner fast \
                          -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "port_hold: no hold path from group $group"
    }
    puts $report [format "%-8s %-8s %9.2f  %-24s %s" $label $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -from [get_ports m_axi_bvalid] -path_delay min -corner fast -format full_clock_expanded \
    -digits 2 > [file join $stage_dir port_hold.$label.m_axi_bvalid.rpt]
