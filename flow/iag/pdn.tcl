# ============================================================================
# pdn.tcl    Rails, straps, macro grid and M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Sized for 3 % static drop with the macros at 1.4 mW (256x64), 0.9 mW
# (64x64) and 0.8 mW (256x32). The block is fed only over its M9 pins.
# At a 21.6 um pitch above M6, a memory's current ran up to 10 um along M6
# to the nearest M7 strap (run r05, 3.7 % at the FIFO memory), so M7 to M9
# repeat every 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The memories' supply pins run across them on M4, so the M5 straps above
# each macro drop onto them. The pins are thin (0.096 um), and at a 5.4 um
# pitch a memory's current ran up to 6 um along them to its one strap, which
# left 10 to 15 mV of drop inside the memory (run r05). Straps every
# 1.08 um bring every point of a pin within half a micron of a via.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# ============================================================================
# Resistance above M7
# ============================================================================

# The kit gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.0
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.0
