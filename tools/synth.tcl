# ==============================================================================
# synth.tcl    Synthesis of the block at the slow corner
# ==============================================================================

set top    $::env(DESIGN_TOP)
set out    $::env(SYNTH_DIR)
set sdc    $::env(SYNTH_SDC)

set_thread_count $::env(THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# Standard cells come first because the first library sets the units (ps, fF).
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE)

read_lef {*}$::env(CELL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ==============================================================================
# Design rules
# ==============================================================================

# Registers keep their names, clones and polarity, so that the netlist pairs
# with the RTL register by register and the broadcast clones survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# A grade may hold the registers of the broadcast, freeze and stall networks
# to a number of sinks, which the mapper then keeps where it can. No copy is
# made of a register without a reset under this policy.
if {$::env(SINK_LIMIT) ne ""} {
    set_register_copies -max_fanout $::env(SINK_LIMIT) $::env(SINK_REGISTERS)
}

# ==============================================================================
# Design
# ==============================================================================

set params {}
foreach assignment $::env(RTL_PARAMS) {
    lappend params -parameter $assignment
}
read_rtl -top $top {*}$params {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers, not
# from the clock port, so the estimate of the tree must not shorten them.
set_clock_latency 0 [all_clocks]

# SLVT cells are taken only where a path needs them, so their share stays
# under the specification's limit. Paths between registers are built with a
# margin beyond the derates, which layout spends on wires and repair.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE) derate $::env(SYNTH_MARGIN)]

# ==============================================================================
# Build
# ==============================================================================

file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v

# ==============================================================================
# Reports
# ==============================================================================

report_results                > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat       > $out/cells.txt
report_checks -path_count 10  > $out/paths.txt
report_check_types            > $out/electrical.txt
report_self_check             > $out/self_check.txt

# Cell classes and threshold flavours
set count(register) 0
set count(clock_gate) 0
set count(macro) 0
set count(logic) 0
set area(register) 0.0
set area(clock_gate) 0.0
set area(macro) 0.0
set area(logic) 0.0
foreach vt {L SL R} {
    set flavour($vt) 0
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set class macro
    } elseif {[string match ICG* $master]} {
        set class clock_gate
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        set class register
    } else {
        set class logic
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    if {$class ne "macro" && [regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        incr flavour($vt)
    }
}

set standard [expr {$count(register) + $count(clock_gate) + $count(logic)}]
set summary [open $out/area.txt w]
puts $summary [format "%-12s %8s %12s" class cells area_um2]
foreach class {logic register clock_gate macro} {
    puts $summary [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
}
puts $summary [format "%-12s %8d %12.1f" standard $standard \
    [expr {$area(logic) + $area(register) + $area(clock_gate)}]]
puts $summary ""
puts $summary [format "%-12s %8s %12s" flavour cells share_pct]
foreach {vt name} {L LVT SL SLVT R RVT} {
    puts $summary [format "%-12s %8d %12.1f" $name $flavour($vt) \
        [expr {100.0 * $flavour($vt) / max(1, $standard)}]]
}
puts $summary ""
puts $summary [format "%-12s %8.1f" worst_slack_ps [worst_slack -max]]
close $summary
