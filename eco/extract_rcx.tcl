#==============================================================================
# extract_rcx.tcl    Parasitics of a DEF for the ECO's timing view
#==============================================================================

# The router's own extraction gives signal nets about a fifth more
# capacitance than sign-off's, which reads setup 6.7 ps pessimistic on
# release 1.3. This session extracts the DEF as sign-off does: the
# platform's via resistances on the cut layers, the rules' one model.
set platform_dir $::env(PLATFORM_DIR)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
