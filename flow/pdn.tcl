#==============================================================================
# pdn.tcl    Tap cells and power grid
#==============================================================================

# Sourced by floorplan.tcl once the macros stand.
set block [ord::get_db_block]
set geometry [outline]
dict with geometry {}

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

# The halo also cuts the rows around the macros.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

#------------------------------------------------------------------------------
# Core grid
#------------------------------------------------------------------------------

proc strap {layer values} {
    dict with values {}
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap M5 $m5_strap
strap M6 $m6_strap
strap M8 $m8_strap
strap M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's wide power via bars stand 34 nm apart in V6, under the 45 nm rule,
# and leave M7 pads wider than M7 allows, so the stack uses plain cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $upper_cut_pitch \
    -dont_use_vias {.*widePWR.*} -max_columns 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

#------------------------------------------------------------------------------
# Rotary table grid
#------------------------------------------------------------------------------

# The six rotary tables draw as much as an SRAM of four times their area, and
# the sign-off run of the first closure saw 21 mV of drop at them, most of it
# on the M6 straps to the nearest M9 crossing. Their own M6 and M7 straps take
# the current straight up to the M8 straps that cross every table.
define_pdn_grid -name tables -macro -cells $table_macro -voltage_domains Core \
    -halo [lrepeat 4 $grid_macro_halo]
dict with macro_m5_strap {
    add_pdn_stripe -grid tables -layer M5 -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
dict with table_m6_strap {
    add_pdn_stripe -grid tables -layer M6 -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
dict with table_m7_strap {
    add_pdn_stripe -grid tables -layer M7 -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -snap_to_grid
}
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $upper_cut_pitch \
    -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid tables -layers {M7 M8} -cut_pitch $upper_cut_pitch \
    -dont_use_vias {.*widePWR.*}

#------------------------------------------------------------------------------
# Macro grid
#------------------------------------------------------------------------------

# Fakeram supply pins are M4 bars. One core M5 strap crosses a small macro,
# which left 30 mV of drop at the rotary tables, so each macro gets M5 straps
# of its own, tied to its bars and to the core's M6.
# The grid halo is half the row halo, so the core straps reach past the first
# rail outside it. With equal halos the straps stopped 9 nm short of that
# rail, which lost its vias and dropped 80 mV under the port buffers above the
# skid FIFO.
define_pdn_grid -name macros -macro -default -voltage_domains Core \
    -halo [list $grid_macro_halo $grid_macro_halo $grid_macro_halo $grid_macro_halo]
dict with macro_m5_strap {
    add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# Rows in the halo lie under the macro grid's straps, not the core's, and
# must reach them.
add_pdn_connect -grid macros -layers {M2 M5}

pdngen

#------------------------------------------------------------------------------
# Notch stays free of the grid
#------------------------------------------------------------------------------

set notch_box [list [dbu $die_xn] [dbu $die_yn] [dbu $die_x1] [dbu $die_y1]]
set in_notch 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMax] > [lindex $notch_box 0] && [$box yMax] > [lindex $notch_box 1]
                && [$box xMin] < [lindex $notch_box 2] && [$box yMin] < [lindex $notch_box 3]} {
                incr in_notch
            }
        }
    }
}
if {$in_notch > 0} {
    error "pdn: $in_notch grid shapes lie in the notch"
}
