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
# place once the outline stands, so that the outline holds the scan netlist.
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

# Core area of the L with box width W, box height W/r, margin m and a notch
# of a*W by b*H:  (1 - a*b)/r * W^2 - 2*m*(1 + 1/r) * W + 4*m^2
set target_core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set m  $core_margin
set r  $aspect_ratio
set k2 [expr {(1.0 - $notch_width_share * $notch_height_share) / $r}]
set k1 [expr {2.0 * $m * (1.0 + 1.0 / $r)}]
set k0 [expr {4.0 * $m * $m - $target_core_area}]
set box_width  [expr {($k1 + sqrt($k1 * $k1 - 4.0 * $k2 * $k0)) / (2.0 * $k2)}]
set box_height [expr {$box_width / $r}]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Core corners, snapped to sites and rows
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + [snap [expr {$box_width - 2 * $m}] $site_width]}]
set core_y1 [expr {$m + [snap [expr {$box_height - 2 * $m}] $row_height]}]
set core_xn [expr {$m + [snap [expr {(1.0 - $notch_width_share) * $box_width - 2 * $m}] $site_width]}]
set core_yn [expr {$m + [snap [expr {(1.0 - $notch_height_share) * $box_height - 2 * $m}] $row_height]}]

set die_x1 [expr {$core_x1 + $m}]
set die_y1 [expr {$core_y1 + $m}]
set die_xn [expr {$core_xn + $m}]
set die_yn [expr {$core_yn + $m}]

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
