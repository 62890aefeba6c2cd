#==============================================================================
# hold_buffers.tcl    Hold buffers of a layout by path class
#==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $stage_input
set block [ord::get_db_block]

# Workload power of each instance, from a table of instance, cell and watts
set power_file [setting_from_env POWER_TABLE ""]
set watts [dict create]
if {$power_file ne ""} {
    set input [open $power_file]
    gets $input header
    if {[lindex [split $header \t] end] ne "total_w"} {
        error "hold_buffers: $power_file has no total_w column"
    }
    while {[gets $input line] >= 0} {
        set fields [split $line \t]
        dict set watts [lindex $fields 0] [lindex $fields end]
    }
    close $input
}

#------------------------------------------------------------------------------
# Chains of hold buffers
#------------------------------------------------------------------------------

# Hold repair names its buffers hold*, and the ECO stage its port delay
# buffers port_hold*.
proc is_hold_buffer {inst} {
    return [regexp {^(port_)?hold} [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Driver of a chain: the first pin behind the hold buffers, as port or pin
proc chain_source {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_hold_buffer $driver]} {
            return cell
        }
        set net [input_net $driver]
    }
    return cell
}

# Load pins at the end of a chain, through further hold buffers
proc chain_loads {inst} {
    set loads {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend loads {*}[chain_loads $load]
        } else {
            lappend loads [[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads port
    }
    return $loads
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

# A buffer on a path from an input port is a port buffer. Otherwise it serves
# the scan shift when every load behind it is a scan input, and a functional
# path when any is not.
set classes {port scan functional}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set power($class) 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set loads [lsort -unique [chain_loads $inst]]
    if {[chain_source $inst] eq "port"} {
        set class port
    } elseif {$loads eq {SI}} {
        set class scan
    } else {
        set class functional
    }
    set master [$inst getMaster]
    incr count($class)
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power($class) [expr {$power($class) + [dict get $watts $name]}]
    }
}

set report_file [setting_from_env REPORT [file join $stage_dir hold_buffers.rpt]]
set report [open $report_file w]
puts $report [format "%-12s %8s %10s %10s" class buffers area_um2 power_uw]
set total_count 0
set total_area 0.0
set total_power 0.0
foreach class $classes {
    puts $report [format "%-12s %8d %10.1f %10.1f" $class $count($class) $area($class) [expr {$power($class) * 1e6}]]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    set total_power [expr {$total_power + $power($class)}]
}
puts $report [format "%-12s %8d %10.1f %10.1f" total $total_count $total_area [expr {$total_power * 1e6}]]
if {$power_file eq ""} {
    puts $report "power: no workload power table was given"
}
close $report
puts [exec cat $report_file]
