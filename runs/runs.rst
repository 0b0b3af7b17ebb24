.. ===========================================================================
.. runs.rst    Table of the block's layout runs
.. ===========================================================================

####################
Voussoir-IAG runs
####################

Each row is one run of the flow on the full design. Slack is the worst
setup slack of clk_core at SS with 5% derates and the specification's
uncertainty, from ``3_place.timing.rpt`` (ideal clocks before the tree).
Hold is the worst hold slack at FF over all clocks of the func mode. Area
is the synthesized cell count and the die. A record of each run that
decided something is in the file named in the last column.

===  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================
Run  RTL                   Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area                                        Record
===  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================
r01  16 routers, 9a2e515^  synthesis  -196 [1]  -220,705   n/a        n/a       n/a    135,449 cells                               r01_first_synthesis.rst
r02  16 routers, 9a2e515^  placement  -98.4     -24,077.5  -8.7       n/a       n/a    die 265.9 x 222.2 um                        r02_first_placement.rst
r03  12 routers, [2]       placement  +24.2     0          -9.3       n/a       n/a    117,285 cells                               r02_first_placement.rst
r04  12 routers, cc2a7ab   placement  +20.0     0          -9.0       n/a       n/a    116,258 cells, die 251.8 x 210.3 um         r02_first_placement.rst
r05  12 routers, cc2a7ab   final      +9.2      0          +8.8       0         0 [3]  143,568 cells placed, utilization 55.0%     r05_first_route.rst
r06  12 routers, f7eb3d2   final      +25.5     0          +8.4       0         0 [3]  144,157 cells placed, die 260.3 x 217.4 um  r06_resized_route.rst
r07  12 routers, 36efda5   final      +31.2     0          +3.6       0         0      141,448 cells placed, die 260.3 x 217.4 um  r07_grid_clocks_eco.rst
r08  12 routers, 36efda5   final      +33.9     0          +9.1       0         0      140,915 cells placed, die 260.3 x 217.4 um  r08_port_buffers.rst
r09  12 routers, 36efda5   final      +31.9     0          +5.5       0         0      140,066 cells placed, die 260.3 x 217.4 um  r09_scan_enable_slew.rst
===  ====================  =========  ========  =========  =========  ========  =====  ==========================================  =======================

[1] Synthesis estimate with wires by fan-out, before any repair.

[2] A working tree between commits 9a2e515 and aa0d061, while the latency
changes were being made.

[3] The router's own markers. The sign-off's DRC deck found 4 markers of
one rule in r05 (record r05).

From r05 on, the slack is that of the routed layout with the flow's
parasitics and propagated clocks.
