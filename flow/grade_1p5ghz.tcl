#==============================================================================
# grade_1p5ghz.tcl    Layout settings of the 1.5 GHz speed grade
#==============================================================================

# Read by settings.tcl after the release's settings, which these override.
# The outline, pins and macro placement stay those of release 1.0.

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# The netlist synthesized at 666 ps is larger than the release's, and the
# outline is frozen, so this is the figure that the floorplan stage measured
# for it (grade run 2), not a target.
set start_utilization  0.6440

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# At 666 ps setup repair joined logic straight to the rst_n and
# s_axil_wdata[6] port nets (grade run 1), leaving those ports without the
# buffer that sign-off asks for, so every port buffer stays.
set keep_port_buffers  1
