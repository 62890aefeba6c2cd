#==============================================================================
# macros.tcl    Macro placement from the data flow
#==============================================================================

# Sourced by floorplan.tcl.
set block [ord::get_db_block]
set geometry [outline]
dict with geometry {}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

#------------------------------------------------------------------------------
# Macros by type and unit
#------------------------------------------------------------------------------

proc expect_count {role insts count} {
    if {[llength $insts] != $count} {
        error "macros: [llength $insts] macros for $role, expected $count"
    }
}

set skid_fifo   [macros_of fakeram7_64x256]
set activation  [macros_of fakeram_256x64 $activation_unit]
set query       [macros_of fakeram_256x64 $query_unit]
set kv_staging  [macros_of fakeram7_128x64]
set page_table  [macros_of fakeram7_256x32]
set rope_tables [macros_of fakeram7_64x21]

expect_count "the skid FIFO"          $skid_fifo   2
expect_count "the activation buffer"  $activation  2
expect_count "the query buffer"       $query       2
expect_count "KV staging"             $kv_staging  2
expect_count "the page table"         $page_table  1
expect_count "the rotary tables"      $rope_tables 6

#------------------------------------------------------------------------------
# Placing
#------------------------------------------------------------------------------

# Fakeram pins lie on the left edge: R0 faces them west, MY east.
proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# Positions move onto the site grid away from the macro they are measured from.
proc up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Fakeram pins meet the M4 tracks only when the macro's origin lies on the
# track grid, so origins go on multiples of both the row height and the M4
# pitch (2.16 um) from the die's origin.
set m4_pitch [microns [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set y_step $row_height
while {abs($y_step / $m4_pitch - round($y_step / $m4_pitch)) > 1e-6} {
    set y_step [expr {$y_step + $row_height}]
}

set south_y [up $y0 $y_step]

# Stacked macros stand a halo apart, or the pins at one's edge meet the
# obstruction of the next.
set halo    $macro_halo
set channel $pin_channel
set sw      $site_width

# Skid FIFO stacked in the southwest corner, pins east to the intake
lassign $skid_fifo fifo_south fifo_north
place $fifo_south $x0 $south_y MY
place $fifo_north $x0 [up [expr {$south_y + [height_of $fifo_south] + $halo}] $y_step] MY
set intake_x [up [expr {$x0 + [width_of $fifo_south] + $channel}] $sw]

# Activation halves on the north edge beyond the intake channel, facing
# each other across the loader and the broadcast root
lassign $activation act_west act_east
set act_y [down [expr {$y1 - [height_of $act_west]}] $y_step]
place $act_west $intake_x $act_y MY
place $act_east [up [expr {$intake_x + [width_of $act_west] + $channel}] $sw] $act_y R0

# Rotary tables in two stacks of three on the south edge, either side of
# the drain at the bend of the L
set table_width [width_of [lindex $rope_tables 0]]
set west_table_x [down [expr {$xn - $channel - $table_width}] $sw]
set east_table_x [up [expr {$xn + $channel}] $sw]
set table_y $south_y
foreach west_table [lrange $rope_tables 0 2] east_table [lrange $rope_tables 3 5] {
    place $west_table $west_table_x $table_y MY
    place $east_table $east_table_x $table_y R0
    set table_y [up [expr {$table_y + [height_of $west_table] + $halo}] $y_step]
}

# Query halves west of the drain, facing each other over the stream reader
lassign $query query_west query_east
set query_east_x [down [expr {$west_table_x - 2 * $halo - [width_of $query_east]}] $sw]
set query_west_x [down [expr {$query_east_x - $channel - [width_of $query_west]}] $sw]
place $query_west $query_west_x $south_y MY
place $query_east $query_east_x $south_y R0

# Page table east of the drain, facing the KV staging stack across the
# write-back logic
set page_x [up [expr {$east_table_x + $table_width + 2 * $halo}] $sw]
place $page_table $page_x $south_y MY
lassign $kv_staging kv_south kv_north
set kv_x [up [expr {$page_x + [width_of $page_table] + $channel}] $sw]
place $kv_south $kv_x $south_y R0
place $kv_north $kv_x [up [expr {$south_y + [height_of $kv_south] + $halo}] $y_step] R0

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set report [open [file join $stage_dir macros.rpt] w]
set macros [concat $skid_fifo $activation $query $kv_staging $page_table $rope_tables]
foreach inst $macros {
    set box [$inst getBBox]
    set line [format "%-40s %-16s %8.3f %8.3f %8.3f %8.3f %s" [$inst getName] \
        [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
    puts $report $line
    puts "macros: $line"
}
close $report
