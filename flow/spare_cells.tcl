#==============================================================================
# spare_cells.tcl    Spare cell groups for metal-only changes
#==============================================================================

# Sourced by place.tcl after the first global placement, ahead of scan
# stitching, so that the spare registers join the chains.
set block [ord::get_db_block]
set db    [ord::get_db]
set geometry [outline]
dict with geometry {}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

#------------------------------------------------------------------------------
# Group contents
#------------------------------------------------------------------------------

proc group_masters {names} {
    set masters {}
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "spare_cells: no master $name"
        }
        lappend masters $master
    }
    return $masters
}

proc group_width {masters} {
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    return $width
}

set clk_masters   [group_masters [concat $spare_clk_group $spare_tie_cell]]
set slave_masters [group_masters [concat $spare_slave_group $spare_tie_cell]]
set clk_width     [group_width $clk_masters]
set slave_width   [group_width $slave_masters]

#------------------------------------------------------------------------------
# Rows and fixed cells
#------------------------------------------------------------------------------

# Row segments by their lower edge, with the fixed cells (taps) in each
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

#------------------------------------------------------------------------------
# Pin channels
#------------------------------------------------------------------------------

# Each macro's pin edge is the one nearest the centre of its signal pins,
# and the channel is the strip of pin_channel in front of it, as long as
# the macro. Strips of facing or stacked macros on one centre line are one
# channel.
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
    }
    set pin_x [expr {$sum_x / $pins}]
    set pin_y [expr {$sum_y / $pins}]
    set edges [list \
        west  [expr {$pin_x - [$box xMin]}] east  [expr {[$box xMax] - $pin_x}] \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set depth [dbu $pin_channel]
    switch $edge {
        west  {set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax] vertical]}
        east  {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax] vertical]}
        south {set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin] horizontal]}
        north {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}] horizontal]}
    }
    lappend strips $strip
}

proc centre_line {strip} {
    lassign $strip x0 y0 x1 y1 direction
    return [expr {$direction eq "vertical" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
}

set channels {}
set gap [dbu [expr {2 * $macro_halo + 1.0}]]
foreach strip [lsort -real -index 1 [lsort -real -index 0 $strips]] {
    lassign $strip px0 py0 px1 py1 direction
    set merged 0
    set index 0
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1 cdirection line
        if {$cdirection eq $direction && abs([centre_line $strip] - $line) < [dbu 1.0]} {
            if {$direction eq "vertical"} {
                set near [expr {$py0 <= $cy1 + $gap && $py1 >= $cy0 - $gap}]
            } else {
                set near [expr {$px0 <= $cx1 + $gap && $px1 >= $cx0 - $gap}]
            }
            if {$near} {
                set line [expr {($line + [centre_line $strip]) / 2.0}]
                lset channels $index [list [expr {min($px0, $cx0)}] [expr {min($py0, $cy0)}] \
                    [expr {max($px1, $cx1)}] [expr {max($py1, $cy1)}] $direction $line]
                set merged 1
                break
            }
        }
        incr index
    }
    if {!$merged} {
        lappend channels [list $px0 $py0 $px1 $py1 $direction [centre_line $strip]]
    }
}

#------------------------------------------------------------------------------
# Legal spots
#------------------------------------------------------------------------------

proc overlaps {a0 a1 b0 b1} {
    return [expr {$a0 < $b1 && $b0 < $a1}]
}

proc in_channel {x0 y0 x1 y1} {
    foreach channel $::channels {
        lassign $channel cx0 cy0 cx1 cy1
        if {[overlaps $x0 $x1 $cx0 $cx1] && [overlaps $y0 $y1 $cy0 $cy1]} {
            return 1
        }
    }
    return 0
}

proc spot_free {y x0 x1 outside_channels} {
    set orient ""
    foreach segment [dict get $::segments $y] {
        lassign $segment sx0 sx1 row_orient
        if {$x0 >= $sx0 && $x1 <= $sx1} {
            set orient $row_orient
        }
    }
    if {$orient eq ""} {
        return ""
    }
    if {[dict exists $::occupied $y]} {
        foreach span [dict get $::occupied $y] {
            if {[overlaps $x0 $x1 {*}$span]} {
                return ""
            }
        }
    }
    if {$outside_channels && [in_channel $x0 $y $x1 [expr {$y + $::row_height}]]} {
        return ""
    }
    return $orient
}

# Nearest spot for a group of the given width centred on (x, y), within
# radius, on one row and the site grid
proc find_spot {x y width radius outside_channels} {
    set best ""
    set best_distance [expr {double($radius)}]
    set step [expr {$::site_width * 5}]
    foreach row_y $::row_ys {
        set dy [expr {$row_y + $::row_height / 2.0 - $y}]
        if {abs($dy) > $radius} {
            continue
        }
        for {set dx 0} {$dx <= $radius} {incr dx $step} {
            foreach sign {1 -1} {
                set centre [expr {$x + $sign * $dx}]
                set x0 [expr {round(($centre - $width / 2.0 - $::x0_dbu) / $::site_width) \
                              * $::site_width + $::x0_dbu}]
                set distance [expr {hypot($x0 + $width / 2.0 - $x, $dy)}]
                if {$distance >= $best_distance} {
                    continue
                }
                set orient [spot_free $row_y $x0 [expr {$x0 + $width}] $outside_channels]
                if {$orient ne ""} {
                    set best [list $x0 $row_y $orient]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

set x0_dbu [dbu $x0]

#------------------------------------------------------------------------------
# Reach
#------------------------------------------------------------------------------

# Row sites sampled along each row segment, with their distance to the
# nearest group
proc row_samples {box} {
    lassign $box bx0 by0 bx1 by1
    set samples {}
    set step [dbu 1.0]
    foreach y $::row_ys {
        set sy [expr {$y + $::row_height / 2.0}]
        if {$sy < $by0 || $sy > $by1} {
            continue
        }
        foreach segment [dict get $::segments $y] {
            lassign $segment sx0 sx1
            set sx0 [expr {max($sx0, $bx0)}]
            set sx1 [expr {min($sx1, $bx1)}]
            if {$sx1 <= $sx0} {
                continue
            }
            for {set x [expr {$sx0 + $::site_width / 2}]} {$x < $sx1} {incr x $step} {
                lappend samples $x $sy
            }
            lappend samples [expr {$sx1 - $::site_width / 2}] $sy
        }
    }
    return $samples
}

proc nearest {samples centres} {
    set distances {}
    foreach {x y} $samples {
        set best 1e12
        foreach {cx cy} $centres {
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    return $distances
}

# Groups go where the reach is worst until every sample is within the aim.
proc fill_gaps {samples centres_name width outside_channels kind} {
    upvar $centres_name centres
    set aim [dbu $::spare_reach_aim]
    set distances [nearest $samples $centres]
    set added {}
    for {set round 0} {$round < 200} {incr round} {
        set worst 0
        set worst_index 0
        set index 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $aim} {
            return $added
        }
        set x [lindex $samples [expr {2 * $worst_index}]]
        set y [lindex $samples [expr {2 * $worst_index + 1}]]
        set spot [find_spot $x $y $width [dbu 4.0] $outside_channels]
        if {$spot eq ""} {
            error [format "spare_cells: no spot for a %s group near (%.2f, %.2f)" $kind [microns $x] [microns $y]]
        }
        lassign $spot sx sy
        set cx [expr {$sx + $width / 2.0}]
        set cy [expr {$sy + $::row_height / 2.0}]
        lappend centres $cx $cy
        lappend added $spot
        reserve $spot $width
        set index 0
        foreach {px py} $samples {
            set distance [expr {hypot($px - $cx, $py - $cy)}]
            if {$distance < [lindex $distances $index]} {
                lset distances $index $distance
            }
            incr index
        }
    }
    error "spare_cells: the $kind groups do not reach every row site"
}

proc reserve {spot width} {
    lassign $spot x y
    dict lappend ::occupied $y [list $x [expr {$x + $width}]]
}

#------------------------------------------------------------------------------
# Core clock groups
#------------------------------------------------------------------------------

# A grid over both legs, each point moved to the nearest free spot outside
# the pin channels
set clk_spots {}
set pitch [dbu $spare_grid_pitch]
set grid_count 0
for {set gx [expr {[dbu $x0] + $pitch / 2}]} {$gx < [dbu $x1]} {incr gx $pitch} {
    for {set gy [expr {[dbu $y0] + $pitch / 2}]} {$gy < [dbu $y1]} {incr gy $pitch} {
        if {$gx > [dbu $xn] && $gy > [dbu $yn]} {
            continue
        }
        set spot [find_spot $gx $gy $clk_width [expr {$pitch / 3}] 1]
        if {$spot ne ""} {
            lappend clk_spots [list $spot grid]
            reserve $spot $clk_width
            incr grid_count
        }
    }
}

# Channels deeper than the reach take groups on their centre line.
set channel_count 0
set step [dbu $spare_channel_step]
foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1 direction line
    set depth [expr {$direction eq "vertical" ? $cy1 - $cy0 : $cx1 - $cx0}]
    if {$depth <= $step} {
        continue
    }
    set count [expr {int(ceil(double($depth) / $step))}]
    for {set k 0} {$k < $count} {incr k} {
        set along [expr {($k + 0.5) * $depth / $count}]
        if {$direction eq "vertical"} {
            set spot [find_spot $line [expr {$cy0 + $along}] $clk_width [dbu 3.0] 0]
        } else {
            set spot [find_spot [expr {$cx0 + $along}] $line $clk_width [dbu 3.0] 0]
        }
        if {$spot eq ""} {
            error "spare_cells: no spot on the centre line of the channel at [microns $line] um"
        }
        lappend clk_spots [list $spot channel]
        reserve $spot $clk_width
        incr channel_count
    }
}

set centres {}
foreach entry $clk_spots {
    lassign [lindex $entry 0] sx sy
    lappend centres [expr {$sx + $clk_width / 2.0}] [expr {$sy + $row_height / 2.0}]
}
set core_box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
set added [fill_gaps [row_samples $core_box] centres $clk_width 0 clk]
foreach spot $added {
    lappend clk_spots [list $spot gap]
}

#------------------------------------------------------------------------------
# Configuration clock spares
#------------------------------------------------------------------------------

# The slave's region is the box that holds the central share of its
# registers along each axis, so that the few registers drawn out to the
# AXI4-Lite pins do not spread the spares, and with them the cfg_clk tree,
# over the empty part of its bounding box.
set slave_xs {}
set slave_ys {}
foreach inst [$block getInsts] {
    if {[string match "${slave_unit}.*" [$inst getName]] && [is_flop [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend slave_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend slave_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $slave_xs] == 0} {
    error "spare_cells: no register of $slave_unit"
}

proc share_span {values share} {
    set sorted [lsort -integer $values]
    set count [llength $sorted]
    set cut [expr {int(floor($count * (1.0 - $share) / 2.0))}]
    return [list [lindex $sorted $cut] [lindex $sorted end-$cut]]
}

lassign [share_span $slave_xs $slave_region_share] slave_x0 slave_x1
lassign [share_span $slave_ys $slave_region_share] slave_y0 slave_y1
set slave_box [list $slave_x0 $slave_y0 $slave_x1 $slave_y1]

lassign $slave_box bx0 by0 bx1 by1
set columns [expr {max(1, int(ceil(double($bx1 - $bx0) / $pitch)))}]
set lines   [expr {max(1, int(ceil(double($by1 - $by0) / $pitch)))}]
set slave_spots {}
set slave_centres {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set gx [expr {$bx0 + ($i + 0.5) * ($bx1 - $bx0) / $columns}]
        set gy [expr {$by0 + ($j + 0.5) * ($by1 - $by0) / $lines}]
        set spot [find_spot $gx $gy $slave_width [expr {$pitch / 3}] 1]
        if {$spot eq ""} {
            continue
        }
        lappend slave_spots [list $spot grid]
        reserve $spot $slave_width
        lassign $spot sx sy
        lappend slave_centres [expr {$sx + $slave_width / 2.0}] [expr {$sy + $row_height / 2.0}]
    }
}
set added [fill_gaps [row_samples $slave_box] slave_centres $slave_width 0 cfg_clk]
foreach spot $added {
    lappend slave_spots [list $spot gap]
}

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spare_cells: no net on port $name"
    }
    return [$bterm getNet]
}

# The spare registers take the scan enable net of the other scan flops.
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        set scan_enable_net [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
    error "spare_cells: no scan flop with a scan enable"
}

# Every input is tied low through the group's own tie cell, but for a
# register's clock and scan pins. Outputs stay open, and scan stitching
# takes each register's QN.
proc build_group {name masters spot clock_net kind} {
    set block [ord::get_db_block]
    lassign $spot x y orient
    set tie_master [lindex $masters end]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $low
        }
    }
    set insts {}
    set index 0
    foreach master [lrange $masters 0 end-1] {
        set inst [odb::dbInst_create $block $master ${name}_cell$index]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[is_scan_flop [$master getName]] && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[is_scan_flop [$master getName]] && $pin eq "SE"} {
                $iterm connect $::scan_enable_net
            } elseif {[is_scan_flop [$master getName]] && $pin eq "SI"} {
                continue
            } else {
                $iterm connect $low
            }
        }
        if {![is_scan_flop [$master getName]]} {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
        incr index
    }
    lappend insts $tie
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    return $insts
}

set report [open [file join $stage_dir spare_cells.rpt] w]
puts $report [format "%-18s %-8s %-8s %9s %9s %5s" group domain kind x_um y_um cells]

proc report_group {name domain kind spot width insts} {
    lassign $spot x y
    puts $::report [format "%-18s %-8s %-8s %9.3f %9.3f %5d" $name $domain $kind \
        [microns [expr {$x + $width / 2.0}]] [microns [expr {$y + $::row_height / 2.0}]] [llength $insts]]
}

set clk_net [port_net clk]
set number 0
foreach entry $clk_spots {
    lassign $entry spot kind
    set name [format "spare_clk_%02d" $number]
    report_group $name clk $kind $spot $clk_width [build_group $name $clk_masters $spot $clk_net $kind]
    incr number
}

set cfg_net [port_net cfg_clk]
set number 0
foreach entry $slave_spots {
    lassign $entry spot kind
    set name [format "spare_cfg_%02d" $number]
    report_group $name cfg_clk $kind $spot $slave_width [build_group $name $slave_masters $spot $cfg_net $kind]
    incr number
}

global_connect

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr spare_count
    }
}
puts $report [format "slave region %.3f %.3f %.3f %.3f um" \
    [microns $bx0] [microns $by0] [microns $bx1] [microns $by1]]
puts $report [format "channels %d, deep channels take groups on their centre line" [llength $channels]]
puts $report [format "clk groups %d (grid %d, channel %d, gap %d), cfg_clk groups %d" \
    [llength $clk_spots] $grid_count $channel_count [expr {[llength $clk_spots] - $grid_count - $channel_count}] \
    [llength $slave_spots]]
puts $report [format "spare cells %d, area %.3f um2" $spare_count $spare_area]
close $report
puts [format "spare_cells: %d clk groups, %d cfg_clk groups, %d cells, %.1f um2" \
    [llength $clk_spots] [llength $slave_spots] $spare_count $spare_area]
