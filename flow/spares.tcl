#==============================================================================
# spares.tcl    Layout settings of release 1.3, with spare cells
#==============================================================================

# Read by settings.tcl after the release's settings, which these override.
# The outline, pins and macro placement stay those of release 1.0.

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# The netlist of release 1.1's sources at 709 ps and the spare cells over
# the frozen outline, as the floorplan check measures them (run 32), not a
# target
set start_utilization  0.6362

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# Hold repair need not buffer a scan input, so each chain gets its own.
set scan_in_buffer     BUFx2_ASAP7_75t_L

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# Every port keeps its own buffer, as in the 1.5 GHz grade.
set keep_port_buffers  1

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# The tree builder balances a tree only to this limit. At 30 ps the small
# cfg_clk tree came out 5.9 ps wide before routing, with its port-side leaf
# early and its gated branch late (run 30), against 1.7 ps in release 1.0.
# At 10 ps the tree stage gives 4.3 ps on clk and 3.6 ps on cfg_clk (run 31).
set clock_max_skew     10

#------------------------------------------------------------------------------
# ECO stage
#------------------------------------------------------------------------------

# The port budgets count from a register that the constraints pick at the
# mean clock arrival. Read after the extraction, they pick it on the routed
# tree, as sign-off does, and not on a tree without wires.
set extract_before_sdc 1

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

set spare_cells        1
# Each group can make either fix of the specification, section 17
set spare_clk_group    {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                        INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
                        NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                        AO21x1_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L AO22x1_ASAP7_75t_L
                        BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set spare_slave_group  {SDFHx1_ASAP7_75t_L}
set spare_tie_cell     TIELOx1_ASAP7_75t_L
set slave_unit         u_config
# Share of the slave's registers, along each axis, that its region holds
set slave_region_share 0.90
# Reach of the specification, and the stage's aim short of it
set spare_reach        20.0
set spare_reach_aim    18.0
set spare_grid_pitch   25.2
set spare_channel_step 20.0
