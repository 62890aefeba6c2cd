#==============================================================================
# handoff_place.tcl    Block and DMA stand-in placed as a parent would
#==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir   [setting_from_env VIEWS_DIR $project_dir/build/views]
set case_dir    $project_dir/tests/cases/handoff
set standin_lef [setting_from_env STANDIN_LEF $case_dir/dma_standin.lef]
set parent_v    $case_dir/parent.v
set die_margin  5.0

foreach file [concat $cell_lefs $views_dir/$design.lef $views_dir/$design.slow.lib $standin_lef $parent_v] {
    if {![file exists $file]} {
        error "handoff_place: missing $file"
    }
}

#------------------------------------------------------------------------------
# Libraries and parent netlist
#------------------------------------------------------------------------------

# The kit's technology LEF has its OVERLAP layer commented out, and without
# the layer the reader drops the block's L. A parent on this kit must define
# it before it reads the abstract.
read_lef $tech_lef
set tech [[ord::get_db] getTech]
if {[$tech findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create $tech OVERLAP OVERLAP
}
foreach lef [lsearch -all -inline -not -exact $cell_lefs $tech_lef] {
    read_lef $lef
}
read_lef $views_dir/$design.lef
read_lef $standin_lef
read_liberty $views_dir/$design.slow.lib

read_verilog $parent_v
link_design handoff_parent

#------------------------------------------------------------------------------
# Notch of the block, from its OVERLAP geometry
#------------------------------------------------------------------------------

proc overlap_boxes {master} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getType] eq "OVERLAP"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

set block_master   [[ord::get_db] findMaster $design]
set standin_master [[ord::get_db] findMaster dma_standin]
set width  [$block_master getWidth]
set height [$block_master getHeight]
set l_boxes [overlap_boxes $block_master]
if {[llength $l_boxes] == 0} {
    error "handoff_place: $design has no OVERLAP geometry"
}

set notch_x 0
set notch_y 0
foreach box $l_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 == $height} {
        set notch_x [expr {max($notch_x, $x1)}]
    }
    if {$x1 == $width} {
        set notch_y [expr {max($notch_y, $y1)}]
    }
}
if {$notch_x >= $width || $notch_y >= $height} {
    error "handoff_place: the OVERLAP geometry of $design leaves no notch"
}
puts [format "handoff_place: notch %.3f x %.3f um at (%.3f, %.3f)" [microns [expr {$width - $notch_x}]] \
          [microns [expr {$height - $notch_y}]] [microns $notch_x] [microns $notch_y]]

#------------------------------------------------------------------------------
# Die and placement
#------------------------------------------------------------------------------

set die_x [expr {[microns $width] + $die_margin}]
set die_y [expr {[microns $height] + $die_margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site $site_name

# The stand-in takes the notch's northeast corner, so its margin to the L
# is whatever the notch leaves over its size.
set block_inst   [[ord::get_db_block] findInst u_block]
set standin_inst [[ord::get_db_block] findInst u_dma]
$block_inst setOrient R0
$block_inst setLocation 0 0
$block_inst setPlacementStatus FIRM
$standin_inst setOrient R0
$standin_inst setLocation [expr {$width - [$standin_master getWidth]}] [expr {$height - [$standin_master getHeight]}]
$standin_inst setPlacementStatus FIRM

#------------------------------------------------------------------------------
# Legality
#------------------------------------------------------------------------------

check_placement -verbose

# check_placement passes blocks that overlap each other, so the OVERLAP
# geometry of every pair is compared here. A block without OVERLAP geometry
# takes its whole box.
set die [[ord::get_db_block] getDieArea]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "handoff_place: [$inst getName] is not placed R0"
    }
    lassign [$inst getLocation] x y
    set boxes [overlap_boxes $master]
    if {[llength $boxes] == 0} {
        set boxes [list [list 0 0 [$master getWidth] [$master getHeight]]]
    }
    set shifted {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend shifted [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
    }
    set bbox [$inst getBBox]
    if {[$bbox xMin] < [$die xMin] || [$bbox yMin] < [$die yMin]
        || [$bbox xMax] > [$die xMax] || [$bbox yMax] > [$die yMax]} {
        error "handoff_place: [$inst getName] lies outside the die"
    }
    lappend placed [list [$inst getName] $shifted]
    puts [format "handoff_place: %-8s %-12s at (%.3f, %.3f)" [$inst getName] [$master getName] [microns $x] [microns $y]]
}

set overlaps 0
foreach first $placed {
    foreach second [lrange $placed [expr {[lsearch -exact $placed $first] + 1}] end] {
        foreach a [lindex $first 1] {
            foreach b [lindex $second 1] {
                lassign $a ax0 ay0 ax1 ay1
                lassign $b bx0 by0 bx1 by1
                if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
                    puts [format "handoff_place: %s overlaps %s in (%.3f %.3f %.3f %.3f)" \
                              [lindex $first 0] [lindex $second 0] \
                              [microns [expr {max($ax0, $bx0)}]] [microns [expr {max($ay0, $by0)}]] \
                              [microns [expr {min($ax1, $bx1)}]] [microns [expr {min($ay1, $by1)}]]]
                    incr overlaps
                }
            }
        }
    }
}
if {[llength $placed] != 2} {
    error "handoff_place: expected 2 placed blocks, found [llength $placed]"
}
if {$overlaps > 0} {
    error "handoff_place: FAIL $overlaps overlaps of the blocks' OVERLAP geometry"
}
puts "handoff_place: PASS the stand-in is legal in the notch"
