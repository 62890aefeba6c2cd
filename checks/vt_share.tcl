#==============================================================================
# vt_share.tcl    SLVT share of the standard cells
#==============================================================================

# Run in OpenROAD on a placed or routed DEF:
#   CHECK_DEF=build/place/poteau_qkv.def openroad -exit checks/vt_share.tcl
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set slvt_limit 0.32

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    error "vt_share: set CHECK_DEF to an existing DEF"
}
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Taps, fillers and decaps carry no logic and are left out of the count.
set counts [dict create LVT 0 RVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        error "vt_share: no threshold flavour in $master"
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    error "vt_share: no standard cells in $::env(CHECK_DEF)"
}
set share [expr {double([dict get $counts SLVT]) / $total}]
dict for {flavour count} $counts {
    puts [format "vt_share: %-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {$share > $slvt_limit} {
    error [format "vt_share FAIL: SLVT %.1f%% of %d cells, limit %.0f%%" \
               [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
}
puts [format "vt_share PASS: SLVT %.1f%% of %d cells, limit %.0f%%" \
          [expr {100 * $share}] $total [expr {100 * $slvt_limit}]]
