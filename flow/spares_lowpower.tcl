#==============================================================================
# spares_lowpower.tcl    Layout settings of release 1.5, clock gating
#==============================================================================

# Read by settings.tcl after the release's settings. Release 1.5 is laid out
# as release 1.3, with its outline, pins, macro placement and spare grid, so
# release 1.3's settings come first and these override them.
source [file join $flow_dir spares.tcl]

#------------------------------------------------------------------------------
# Clock trees
#------------------------------------------------------------------------------

# Each SRAM's clock gate takes the place of the SRAM's tap buffer, so it is
# sized to that buffer's delay and slew. Into the macro's clock pin the
# wrapper's ICGx1 gives 96 ps and 195 ps of slew at the typical corner,
# ICGx4 39 ps and 52 ps, against 37 ps and 52 ps of BUFx4f (specification,
# section on release 1.5).
set sram_clock_gate    ICGx4_ASAP7_75t_L
