#==============================================================================
# settings.tcl    Layout settings of poteau_qkv, by stage
#==============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

#------------------------------------------------------------------------------
# Files
#------------------------------------------------------------------------------

# make gives each stage its input, its output database and its folder.
set design       [setting_from_env DESIGN_TOP poteau_qkv]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set stage_input  [setting_from_env INPUT  $project_dir/build/synth/$design.v]
set stage_output [setting_from_env OUTPUT $project_dir/build/layout/$design.odb]
set stage_dir    [setting_from_env STAGE_DIR [file dirname $stage_output]]
set sdc_file     [setting_from_env SDC_FUNC $project_dir/constraints/func.sdc]
set threads      [setting_from_env THREADS 4]

#------------------------------------------------------------------------------
# Libraries, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners
#------------------------------------------------------------------------------

set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set macro_cells  {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_64x21 fakeram7_256x32}

set tech_lef     [setting_from_env TECH_LEF $lef_dir/asap7_tech_1x_201209.lef]
set cell_lefs    [setting_from_env CELL_LEFS [list $tech_lef \
                      $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs   [setting_from_env MACRO_LEFS [lmap macro $macro_cells {
                      string cat $lef_dir/$macro.lef}]]
set cell_libs    [setting_from_env CELL_LIBS [concat {*}[lmap vt {LVT SLVT} {list \
                      $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib}]]]
set fast_libs    [setting_from_env CELL_LIBS_FAST [concat {*}[lmap vt {LVT SLVT} {list \
                      $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
                      $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                      $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib}]]]
# The macros ship a typical view only, which the constraints derate.
set macro_libs   [setting_from_env MACRO_LIBS [lmap macro $macro_cells {
                      string cat $lib_dir/$macro.lib}]]

# Synthesis bars scan flops and clock gates, which layout adds and sizes.
set dont_use_cells [lsearch -all -inline -not -regexp \
    [setting_from_env DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}] {^(SDF|ICG)}]

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

set site_name          asap7sc7p5t
# Outline frozen at RTL freeze, box and notch at the northeast
set box_width          228.798
set box_height         143.100
set notch_width        91.530
set notch_height       64.530
# Die edge to core edge, four rows and twenty sites
set core_margin        1.08
set expected_macro_area 7365
# Netlist and macros over the L core, as the floorplan stage measures it
set start_utilization  0.63

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

set macro_halo         2.0
set pin_channel        12.0
# Units that share a macro type, told apart by their hierarchy
set activation_unit    {act}
set query_unit         {quer|qry}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

set west_pin_layers    {M4 M6}
set edge_pin_layers    {M5 M7}
set pin_step_tracks    2

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------

set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set grid_macro_halo    1.0
set rail_width         0.018
set m5_strap           {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set m6_strap           {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m8_strap           {width 1.6   spacing 1.6   pitch 10.8 offset 4.0}
set m9_strap           {width 1.6   spacing 1.6   pitch 10.8 offset 4.0}
# Over each macro its own M5 straps, one pair on every two of its M4 pin bars
set macro_m5_strap     {width 0.12  spacing 0.072 pitch 1.08 offset 0.300}
# Over each rotary table, M6 and M7 straps of its own down to its M5 straps
# and up to the core's M8. M7 widths come from the layer's width table, and
# the pair's step of 0.64 um keeps both straps on the M7 tracks.
set table_macro        fakeram7_64x21
set table_m6_strap     {width 0.288 spacing 0.096 pitch 2.7   offset 0.513}
set table_m7_strap     {width 0.544 spacing 0.096 pitch 2.688 offset 0.6}
# Cut pitches that keep V6, V7 and V8 arrays apart by the deck's spacing
set upper_cut_pitch    0.114
# The kit gives M8 and M9 no resistance, and IR analysis stops without one.
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

set scan_chains        8
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set lockup_cell        DLLx1_ASAP7_75t_L
set scan_out_buffer    BUFx2_ASAP7_75t_L
# None in releases 1.0 to 1.2, whose scan inputs meet a hold buffer instead
set scan_in_buffer     ""
# Strip height of the serpentine order in which chains are cut
set scan_strip_height  8.64

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.70
set max_fanout         32
set setup_margin       0
# Repairs may take out a port's buffer and join its logic to the port net
set keep_port_buffers  0

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# M5 carries clock wires at a third of the platform's estimate per micron.
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
set sram_clock_buffer  BUFx4f_ASAP7_75t_L
# Every SRAM input needs 50 ps of hold at every corner. Clocked two levels of
# the tree ahead of its registers, an SRAM needs about 3,000 fewer hold
# buffers on its inputs and gives its read data earlier.
set sram_clock_lead    2
set hold_margin        5
set port_hold_margin   10
set port_hold_buffer   BUFx2_ASAP7_75t_L
set port_hold_steps    3
# With 1 the ECO stage reads the constraints after its extraction, so that
# the port budgets' reference register is picked on the routed tree.
set extract_before_sdc 0

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Releases 1.0 to 1.2 carry no spare cells.
set spare_cells        0

#------------------------------------------------------------------------------
# Other layouts
#------------------------------------------------------------------------------

# The settings of another layout of the block, a speed grade or release 1.3,
# follow these and override them.
set layout_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$layout_settings ne ""} {
    source [file join $project_dir $layout_settings]
}

#------------------------------------------------------------------------------
# Shared steps
#------------------------------------------------------------------------------

# Setup is judged at the slow corner, and hold repaired at both.
proc read_libraries {} {
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat $::cell_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# The constraints carry the derates and the mode.
proc set_timing_environment {} {
    read_sdc $::sdc_file
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use_cells
    set_max_fanout $::max_fanout [current_design]
    if {$::keep_port_buffers} {
        set_opt_config -keep_port_buffers 1
    }
}

proc load_design {{constraints 1}} {
    file mkdir $::stage_dir
    set_thread_count $::threads
    read_libraries
    if {![file exists $::stage_input]} {
        error "missing $::stage_input"
    }
    read_db $::stage_input
    if {$constraints} {
        set_timing_environment
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_design {} {
    write_db $::stage_output
    write_def [file rootname $::stage_output].def
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Corners of the L: the box, the inner corner of the notch, and the core
# inset by the margin, all in microns
proc outline {} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend xs [microns $x]
        lappend ys [microns $y]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        error "outline: the die is not an L ($xs / $ys)"
    }
    set m $::core_margin
    lassign $xs die_x0 die_xn die_x1
    lassign $ys die_y0 die_yn die_y1
    return [dict create \
        die_x0 $die_x0 die_y0 $die_y0 die_x1 $die_x1 die_y1 $die_y1 \
        die_xn $die_xn die_yn $die_yn \
        x0 [expr {$die_x0 + $m}] y0 [expr {$die_y0 + $m}] \
        x1 [expr {$die_x1 - $m}] y1 [expr {$die_y1 - $m}] \
        xn [expr {$die_xn - $m}] yn [expr {$die_yn - $m}]]
}

# Clock port behind a clock net, through clock gates, buffers and inverters
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    if {$root eq ""} {
        error "clock net [$net getName] has no source"
    }
    set ::clock_roots($net) $root
    return $root
}

# Macros of one type, within a unit when its pattern is given
proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc macros_of {master_name {unit {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && ($unit eq {} || [regexp $unit [$inst getName]])} {
            lappend found $inst
        }
    }
    return [lsort -command by_name $found]
}

# Scan twin of a flip-flop master: DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
        return SDF${edge}${size}_$suffix
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDF[HL]x[0-9]+_} $master_name]
}

proc is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
}

# Nets up a buffer chain from a net: the net, the net on its driving
# buffer's input, and so on
proc buffer_ancestry {net} {
    set chain [list $net]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return $chain
        }
        set net [[$driver findITerm A] getNet]
        lappend chain $net
    }
}

# An SRAM's clock gate is enabled by the net on the SRAM's ce_in. A repair
# that buffers one of the two pins, for hold at the SRAM, splits that net;
# the other pin then joins the buffered net, further down the chain, so the
# gate and the SRAM see one enable again. A layout without SRAM clock gates
# is left as it is.
proc join_sram_gate_enables {} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set clock_net [[$inst findITerm clk] getNet]
        if {$clock_net eq "NULL"} {
            continue
        }
        set gate ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            continue
        }
        set ce_pin [$inst findITerm ce_in]
        set enable_pin [$gate findITerm ENA]
        set ce_net [$ce_pin getNet]
        set enable_net [$enable_pin getNet]
        if {$ce_net eq $enable_net} {
            continue
        }
        if {[lsearch -exact [buffer_ancestry $ce_net] $enable_net] >= 0} {
            $enable_pin disconnect
            $enable_pin connect $ce_net
        } elseif {[lsearch -exact [buffer_ancestry $enable_net] $ce_net] >= 0} {
            $ce_pin disconnect
            $ce_pin connect $enable_net
        } else {
            error "[$gate getName]: enable [$enable_net getName] and ce_in [$ce_net getName] of\
                   [$inst getName] share no buffer chain"
        }
        incr joined
    }
    puts "join_sram_gate_enables: $joined SRAM clock gates joined to their SRAM's ce_in net"
}
