#==============================================================================
# fanout_check.tcl    Sink limit of the broadcast, freeze and stall registers
#==============================================================================

# Run in OpenROAD on a placed or routed DEF:
#   CHECK_DEF=build/place/poteau_qkv.def openroad -exit checks/fanout_check.tcl
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set sink_limit 48

# Registers of each network, by the name of the RTL register
set networks {
    broadcast {root_act act_byte_group act_byte_lane}
    freeze    {root_first root_last first_group last_group first_lane first_product
               last_lane_stage last_product_stage}
    stall     {root_valid valid_group valid_lane valid_product}
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    error "fanout_check: set CHECK_DEF to an existing DEF"
}
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "fanout_check: no design in $::env(CHECK_DEF)"
}

#------------------------------------------------------------------------------
# Sinks
#------------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]]
}

# Input pins of cells that are not buffers or inverters, reached through
# buffers and inverters, and output ports. A clock gate's enable counts once
# like any other pin, and what the gated clock reaches does not count.
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [sinks [$output getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}

# A name matches the RTL register and its copies, which the lanes keep as
# name_low and name_high (one for each half of the accumulator).
proc register_pattern {names} {
    return [format {(^|[./])(%s)(_low|_high)?(\[[0-9]+\])?(\$|_reg|$)} [join $names |]]
}

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------

set failures 0
foreach {network names} $networks {
    set pattern [register_pattern $names]
    set registers 0
    set worst 0
    set worst_name ""
    set found [dict create]
    set most [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || ![regexp $pattern $name match lead base]} {
            continue
        }
        incr registers
        dict incr found $base
        if {![dict exists $most $base]} {
            dict set most $base 0
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set count [sinks [$iterm getNet]]
                if {$count > [dict get $most $base]} {
                    dict set most $base $count
                }
                if {$count > $worst} {
                    set worst $count
                    set worst_name $name
                }
                if {$count > $sink_limit} {
                    puts "FAIL $network: $name drives $count sinks"
                    incr failures
                }
            }
        }
    }
    foreach base $names {
        if {![dict exists $found $base]} {
            puts "FAIL $network: no register matches $base"
            incr failures
        } else {
            puts [format "fanout: %-10s %-20s %5d registers, most sinks %3d" $network $base \
                      [dict get $found $base] [dict get $most $base]]
        }
    }
    puts [format "fanout: %-10s %5d registers, most sinks %3d (%s)" $network $registers $worst $worst_name]
}

if {$failures > 0} {
    error "fanout_check FAIL: $failures registers over $sink_limit sinks or names without a register"
}
puts "fanout_check PASS: no register over $sink_limit sinks"
