#==============================================================================
# floorplan.tcl    L-shaped outline, rows and notch keep-out
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

file mkdir $stage_dir
set_thread_count $threads
read_libraries
read_verilog $stage_input
link_design $design
set_timing_environment

set db    [ord::get_db]
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Netlist area
#------------------------------------------------------------------------------

# Flip-flops are counted at the size of their scan twins, which take their
# place once the outline stands, so that the utilization holds scan.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "floorplan: no scan twin $twin for [$inst getName]"
        }
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

if {abs($macro_area - $expected_macro_area) > 1.0} {
    error [format "floorplan: macro area %.1f um2, expected %.0f" $macro_area $expected_macro_area]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The outline stays as frozen while the netlist changes, so its corners
# must still lie on the site and row grid.
proc on_grid {value step} {
    return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

set m $core_margin
set die_x1 $box_width
set die_y1 $box_height
set die_xn [expr {$box_width - $notch_width}]
set die_yn [expr {$box_height - $notch_height}]

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$die_x1 - $m}]
set core_y1 [expr {$die_y1 - $m}]
set core_xn [expr {$die_xn - $m}]
set core_yn [expr {$die_yn - $m}]
foreach {name value step} [list x1 $core_x1 $site_width y1 $core_y1 $row_height \
                               xn $core_xn $site_width yn $core_yn $row_height] {
    if {![on_grid [expr {$value - $m}] $step]} {
        error "floorplan: core corner $name at $value um is off the grid of $step um"
    }
}

set die_polygon  [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_yn \
                       $core_xn $core_yn $core_xn $core_y1 $core_x0 $core_y1]

initialize_floorplan -site $site_name -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

#------------------------------------------------------------------------------
# Notch keep-out
#------------------------------------------------------------------------------

set notch [list $die_xn $die_yn $die_x1 $die_y1]
lassign [lmap value $notch {dbu $value}] notch_x0 notch_y0 notch_x1 notch_y1

# Rows that reach into the notch or its margin are removed.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > [dbu $core_xn] && [$box yMax] > [dbu $core_yn]} {
        odb::dbRow_destroy $row
    }
}

create_blockage -region $notch

foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $notch_x1 $notch_y1
    }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
                     - ($core_x1 - $core_xn) * ($core_y1 - $core_yn)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

set report [open [file join $stage_dir floorplan.rpt] w]
puts $report [format "%-22s %.3f" cell_area_um2    $cell_area]
puts $report [format "%-22s %d"   scan_flops       $flop_count]
puts $report [format "%-22s %.3f" macro_area_um2   $macro_area]
puts $report [format "%-22s %.3f" box_width_um     $die_x1]
puts $report [format "%-22s %.3f" box_height_um    $die_y1]
puts $report [format "%-22s %.3f" notch_x_um       $die_xn]
puts $report [format "%-22s %.3f" notch_y_um       $die_yn]
puts $report [format "%-22s %.3f" die_area_um2     [expr {$die_x1 * $die_y1 - ($die_x1 - $die_xn) * ($die_y1 - $die_yn)}]]
puts $report [format "%-22s %.3f" core_area_um2    $core_area]
puts $report [format "%-22s %.4f" start_utilization $utilization]
close $report
puts [format "floorplan: W %.3f H %.3f um, L core %.1f um2, utilization %.4f" \
          $die_x1 $die_y1 $core_area $utilization]

#------------------------------------------------------------------------------
# Scan flops, macros, pins and grid
#------------------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]
source [file join $flow_dir pdn.tcl]

save_design
