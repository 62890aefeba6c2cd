#==============================================================================
# views.tcl    Abstract, timing views and constraints for integration
#==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# make runs one session for the abstract, one for the constraints of each
# mode and one for the timing view of each corner. Modes loaded side by side
# lose their case analysis and derates when written back, and corners loaded
# side by side give every view the slow clock-to-output.
set view       [setting_from_env VIEW abstract]
set final_root [file rootname $stage_input]
set view_root  [file join $stage_dir $design]
set mode_sdc   [dict create func $sdc_file \
                    shift [setting_from_env SDC_SHIFT $project_dir/constraints/shift.sdc]]

file mkdir $stage_dir
set_thread_count $threads

#------------------------------------------------------------------------------
# Layout and the libraries of the session's corner
#------------------------------------------------------------------------------

switch -- $view {
    abstract -
    func     -
    shift    -
    slow     { set corner_libs $cell_libs }
    typical  { set corner_libs [lmap lib $cell_libs {string map {_SS_ _TT_} $lib}] }
    fast     { set corner_libs $fast_libs }
    default  { error "views: unknown view $view" }
}
set spef_file $final_root.[expr {$view in {typical fast} ? $view : "slow"}].spef

foreach file [concat $corner_libs $macro_libs $stage_input $spef_file] {
    if {![file exists $file]} {
        error "views: missing $file"
    }
}
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_db $stage_input

set clock_tree_built 1
source $platform_dir/setRC.tcl

#------------------------------------------------------------------------------
# Constraints of each mode
#------------------------------------------------------------------------------

# The mode files measure the clock tree with a helper of the sign-off
# command. Written back from the layout, they need nothing but the netlist.
if {$view in {func shift}} {
    read_spef $spef_file
    read_sdc [dict get $mode_sdc $view]
    write_sdc -digits 3 $view_root.$view.sdc

    # write_sdc gives times and loads in the session's units without naming
    # them.
    set input [open $view_root.$view.sdc]
    set constraints [read $input]
    close $input
    if {![regsub -line {^current_design .*$} $constraints "&\nset_units -time ps -capacitance fF" constraints]} {
        error "views: no current_design in $view_root.$view.sdc"
    }
    set output [open $view_root.$view.sdc w]
    puts -nonewline $output $constraints
    close $output
    puts "views: $view_root.$view.sdc"
}

#------------------------------------------------------------------------------
# Timing view of the corner
#------------------------------------------------------------------------------

# The model is written from constraints without set_driving_cell, which
# would add the driver's delay into every arc.
if {$view in {slow typical fast}} {
    set model_sdc [file join $stage_dir func.$view.sdc]
    set input [open [dict get $mode_sdc func]]
    set output [open $model_sdc w]
    foreach line [split [read $input] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            puts $output $line
        }
    }
    close $input
    close $output

    read_spef $spef_file
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$view [file join $stage_dir $view.written.lib]

    # The model writer leaves the derates out of the clock-to-output arcs,
    # though it keeps them in the input checks and clock tree arcs. Each
    # output's arrival is taken with and without them, and make scales those
    # arcs by the ratio.
    set ports [get_ports -quiet * -filter "direction == output"]
    set arrivals {}
    foreach derated {1 0} {
        if {!$derated} {
            unset_timing_derate
        }
        foreach port $ports {
            with_output_to_variable text {report_arrival -digits 3 $port}
            foreach {match clock edge rise_early rise_late fall_early fall_late} \
                    [regexp -all -inline {\((\S+) (\^|v)\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text] {
                lappend arrivals [format "%-24s %-8s %s %-8s %9s %9s %9s %9s" [get_full_name $port] $clock \
                                      [expr {$edge eq "^" ? "rise" : "fall"}] [expr {$derated ? "derated" : "plain"}] \
                                      $rise_early $rise_late $fall_early $fall_late]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "views: no arrival at any output"
    }
    set output [open [file join $stage_dir $view.arrivals] w]
    puts $output "# port                   clock    edge timing   rise_early rise_late fall_early fall_late"
    puts $output [join $arrivals \n]
    close $output
    puts "views: [file join $stage_dir $view.written.lib] [file join $stage_dir $view.arrivals]"
}

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------

if {$view eq "abstract"} {
    set geometry [outline]
    dict with geometry {}

    write_abstract_lef -bloat_occupied_layers $view_root.occupied.lef
    set input [open $view_root.occupied.lef]
    set abstract [read $input]
    close $input
    file delete $view_root.occupied.lef

    # Layers that the block occupies, from the tool's obstructions
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $abstract obstructions body]} {
        error "views: the abstract has no obstructions"
    }
    set occupied [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $body] {set layer}]

    # The tool blocks the whole box. The L is given as OVERLAP geometry,
    # and every layer that the block uses is blocked over the two legs only,
    # so the notch stays free for the parent.
    set west_leg  [list $die_x0 $die_y0 $die_xn $die_y1]
    set south_leg [list $die_xn $die_y0 $die_x1 $die_yn]
    set corners   [list $die_x0 $die_y0  $die_x1 $die_y0  $die_x1 $die_yn \
                        $die_xn $die_yn  $die_xn $die_y1  $die_x0 $die_y1]

    set lines [list "  OBS" "    LAYER OVERLAP ;" \
                   [format "      POLYGON  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f  %.3f %.3f ;" {*}$corners]]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getName] in $occupied} {
            lappend lines "    LAYER [$layer getName] ;"
            foreach box [list $west_leg $south_leg] {
                lappend lines [format "      RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
            }
        }
    }
    lappend lines "  END"

    set output [open $view_root.lef w]
    puts -nonewline $output [string map [list $obstructions "\n[join $lines \n]\n"] $abstract]
    close $output
    puts "views: $view_root.lef"
}
