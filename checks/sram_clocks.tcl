#==============================================================================
# sram_clocks.tcl    Clock arrival and slew at each SRAM's clock pin
#==============================================================================

# Run in OpenROAD, one corner a session, on a final DEF with its SPEF:
#   CHECK_DEF=build/lowpower/final/poteau_qkv.def CHECK_SPEF=....slow.spef
#   CHECK_CORNER=SS CHECK_REPORT=file openroad -exit checks/sram_clocks.tcl
# The corner's Liberty comes from the kit (SS, TT or FF) in the flavours of
# the layout, with the SRAMs' typical-only views. The report lists, for every
# SRAM, the rising clock arrival and slew at its clock pin in the functional
# mode, and the cell that drives the pin.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {CHECK_DEF CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        error "sram_clocks: set $name"
    }
}
set corner $::env(CHECK_CORNER)
set lib_dir [file join $platform_dir lib NLDM]
set libs {}
foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]]
        if {[llength $found] == 0} {
            error "sram_clocks: no $family $flavour library at $corner"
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
read_sdc $sdc_file
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]
# The timing graph is built and timed before pins are read.
report_worst_slack -max -digits 1 > /dev/null

# Times in picoseconds, whatever unit the first library sets
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-48s %-22s %10s %8s" sram driver arrival_ps slew_ps]
set count 0
foreach inst [lsort -command by_name [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins -of_objects [get_cells $name] -filter "name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$arrival eq "" || $slew eq ""} {
        error "sram_clocks: no clock arrival at $name/clk"
    }
    set driver ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        }
    }
    puts $report [format "%-48s %-22s %10.1f %8.1f" [string map {\\ {}} $name] \
        [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} $driver] \
        [expr {$arrival * $to_ps}] [expr {$slew * $to_ps}]]
    incr count
}
close $report
if {$count != 15} {
    error "sram_clocks: $count SRAMs, expected 15"
}
puts "sram_clocks: $count SRAMs at $corner, written to $::env(CHECK_REPORT)"
