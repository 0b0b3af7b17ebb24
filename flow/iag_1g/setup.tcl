# ============================================================================
# setup.tcl    Layout settings of the 1 GHz grade by stage
# ============================================================================

# Release 1.1's settings, then what the grade changes
source [file join [file dirname [file normalize [info script]]] .. iag setup.tcl]

# Routing layers as released, restated for the own floorplan check, which
# reads them from this file
set signal_layers    {M1 M7}
set clock_layers     {M4 M7}

# ============================================================================
# Floorplan
# ============================================================================

# The grade keeps release 1.1's outline, so its die and core are given,
# not sized from the cells (floorplan.tcl)
set die_size         {260.280 217.350}
set core_box         {1.998 1.890 258.282 215.460}

# Utilization that the own cell-share check holds the floorplan to, within
# a point: the releases' 46%, which release 1.1's outline gives the grade's
# cells too
set core_utilization 46
