#==============================================================================
# pins.tcl    Signal pins by interface and edge
#==============================================================================

# Sourced by floorplan.tcl once the macros stand.
set block [ord::get_db_block]
set geometry [outline]
dict with geometry {}

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

# Ports matching glob patterns, each bus in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {^(.*?)(\[(\d+)\])?$} $name -> base - bit
                lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
            }
        }
        foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

# Spreads ports evenly over one stretch of an edge, dealing them to the
# layers in turn. place_pin snaps each onto the nearest free track.
set placed_pins {}
proc spread_pins {ports edge from to layers} {
    set tech  [[ord::get_db] getTech]
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set layer_count [llength $layers]
    set pitch 0.0
    foreach layer $layers {
        set pitch [expr {max($pitch, [microns [[$tech findLayer $layer] getPitch]])}]
    }
    set per_layer [expr {($count + $layer_count - 1) / $layer_count}]
    set step [expr {($to - $from) / $per_layer}]
    if {$step < $::pin_step_tracks * $pitch} {
        error "pins: $count ports do not fit on $edge from $from to $to"
    }
    set geometry [outline]
    set index 0
    foreach name $ports {
        set slot  [expr {$index / $layer_count}]
        set layer [lindex $layers [expr {$index % $layer_count}]]
        set along [expr {$from + ($slot + 0.5) * $step}]
        switch $edge {
            west  { set location [list [dict get $geometry die_x0] $along] }
            south { set location [list $along [dict get $geometry die_y0]] }
            north { set location [list $along [dict get $geometry die_y1]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend ::placed_pins $name
        incr index
    }
}

#------------------------------------------------------------------------------
# West edge: weight and activation streams
#------------------------------------------------------------------------------

# The weight pins sit in front of the skid FIFO column on M6, which runs over
# the macros; an M4 pin there would meet the macro's M4 obstruction at once.
lassign [macros_of fakeram7_64x256] fifo_south fifo_north
set fifo_y0 [microns [[$fifo_south getBBox] yMin]]
set fifo_y1 [microns [[$fifo_north getBBox] yMax]]

spread_pins [ports_of {wgt_valid wgt_ready wgt_last wgt_data*}] west \
    [expr {$fifo_y0 + 1.0}] [expr {$fifo_y1 - 1.0}] M6
spread_pins [ports_of {act_valid act_ready act_last act_data*}] west \
    [expr {$fifo_y1 + 1.0}] [expr {$die_y1 - 2.0}] $west_pin_layers

#------------------------------------------------------------------------------
# South edge: query stream and AXI4 master
#------------------------------------------------------------------------------

set query [macros_of fakeram_256x64 $query_unit]
set query_x0 [tcl::mathfunc::min {*}[lmap inst $query {microns [[$inst getBBox] xMin]}]]
set query_x1 [tcl::mathfunc::max {*}[lmap inst $query {microns [[$inst getBBox] xMax]}]]
set page_x0  [microns [[[lindex [macros_of fakeram7_256x32] 0] getBBox] xMin]]

spread_pins [ports_of {qry_valid qry_ready qry_last qry_data*}] south \
    $query_x0 $query_x1 $edge_pin_layers
spread_pins [ports_of {m_axi_aw* m_axi_w* m_axi_b*}] south \
    $page_x0 [expr {$die_x1 - 2.0}] $edge_pin_layers

#------------------------------------------------------------------------------
# North edge of the west leg: configuration, clocks, resets and scan
#------------------------------------------------------------------------------

set leg [expr {$die_xn - $die_x0}]
spread_pins [ports_of {scan_en scan_in* scan_out*}] north \
    [expr {$die_x0 + 2.0}] [expr {$die_x0 + 0.25 * $leg}] $edge_pin_layers
spread_pins [ports_of {rst_n clk cfg_clk cfg_rst_n}] north \
    [expr {$die_x0 + 0.45 * $leg}] [expr {$die_x0 + 0.55 * $leg}] $edge_pin_layers
spread_pins [ports_of {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* irq}] north \
    [expr {$die_x0 + 0.60 * $leg}] [expr {$die_xn - 2.0}] $edge_pin_layers

#------------------------------------------------------------------------------
# Every signal port placed once
#------------------------------------------------------------------------------

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set missing [lmap name $signal_ports {
    expr {$name in $placed_pins ? [continue] : $name}
}]
if {[llength $missing] > 0} {
    error "pins: [llength $missing] ports have no place, first [lindex $missing 0]"
}
if {[llength [lsort -unique $placed_pins]] != [llength $placed_pins]} {
    error "pins: a port is placed twice"
}

set report [open [file join $stage_dir pins.rpt] w]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $report [format "%-24s %-3s %9.3f %9.3f" [$bterm getName] \
                [[$box getTechLayer] getName] \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
}
close $report
puts "pins: [llength $placed_pins] ports placed"
