# ============================================================================
# setup.tcl    Layout settings of the iag block by stage
# ============================================================================

# ============================================================================
# Every stage
# ============================================================================

set design_top      iag_top
set threads         [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The first flavour gives the flops and the clock buffers. SLVT stays out
# (at most a quarter of the cells may be SLVT) until a report asks for it.
set vt_flavours     [expr {[info exists ::env(VT_FLAVOURS)] ? $::env(VT_FLAVOURS) : {LVT RVT}}]
set macro_names     {fakeregfile_64x64 fakeram_256x64 fakeram7_256x32}

# Flops stay in the first flavour. SDF* and ICG* are placed only by scan
# insertion and the RTL.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DHL* DLL*}

set signal_layers   {M1 M7}
set clock_layers    {M4 M7}

# ============================================================================
# Floorplan
# ============================================================================

# Core width over height
set core_utilization 46
set core_aspect      1.2
set core_margin      2.0
set tap_distance     25
set tap_cell         TAPCELL_ASAP7_75t_L

# ============================================================================
# Placement
# ============================================================================

# Quick pass ahead of scan stitching, then the timing-driven pass
set quick_density    0.60
set quick_overflow   0.30
set place_density    0.60
set place_seed       1

# ============================================================================
# Repair
# ============================================================================

# Percent of the slew and capacitance limits kept in hand, and setup slack
# aimed at in ps. Hold is repaired after the clock tree.
set slew_margin      20
set cap_margin       20
set setup_margin     0
