.. ===========================================================================
.. r10_rule_markers.rst    OpenROAD's rule-check markers on r10 by class
.. ===========================================================================

#################################################
r10 OpenROAD's rule-check markers, class by class
#################################################

Layout r10 (release 1.0) is read clean by the router's check and by the
sign-off's routing and DRC checks. OpenROAD's rule check, run as a probe
over the whole die, reads 1,519 markers on its final DEF (closing record of
r10, section OpenROAD's rule check). This record follows the markers through
the layout stages and explains each class. Every marker lies between shapes
that the same layout draws as one piece of metal, or between two nets that
run side by side at exactly the layer's minimum spacing. The check takes a
net's via landing pads and patches one by one, where the drawn metal and
the sign-off's deck merge them. None is a violation of the technology LEF's
rules on the drawn metal at the 1 nm database grid.

1 How the figures were made
===========================

- The probe, ``scripts/drc_probe.tcl``, reads the platform's LEF files and a
  DEF into OpenROAD 26Q2 and runs ``drt::check_drc`` over the die. It was
  run one DEF at a time at four threads::

    DRC_PROBE_DEF=build/flow/5_route.def DRC_PROBE_OUT=build/drc_stage/route \
      openroad -exit -no_splash -threads 4 scripts/drc_probe.tcl

  and the same on ``build/flow/6_final.def`` into ``build/drc_stage/final``.
  Each run took 3 min 20 s to 3 min 36 s and peaked at 21.5 GB and 22.5 GB.
- For the class analysis, the 859 nets that the markers name were cut out of
  ``5_route.def`` with the 9,035 cells on them into a DEF of their own
  (``build/drc_stage/nets_own.def``), which the probe read as well.
- Each marker was then read against the metal of its sources as the DEF
  draws it: wires with their half-width extensions, via landing pads from
  the technology LEF's vias, patches, and the cells' pin and obstruction
  rectangles from their LEF. The rectangles of each net were merged per layer
  with KLayout and checked at the marker against the LEF rule of its class,
  once on the merged metal and once shape by shape as a control. The scratch
  scripts (``build/drc_stage/analyse.py``, ``corner.py``, ``keepout.py``,
  ``same_net.py``, ``gds_check.py``) are kept with their outputs and are not
  part of the repository.
- Small DEFs of one or two nets (``build/drc_stage/syn_*``, ``s_*``, ``w_*``)
  tested what the check reads on a known shape.
- The sign-off's own view came from the whole sign-off run on r10
  (``build/signoff_whole``, which read the same ``6_final.def``): its DRC
  window list, its window GDS files and its ``violations.txt``. The deck was
  not run again.

2 Markers by stage
==================

The probe read the same 1,519 markers on the routed and on the final DEF.
``5_eco.def`` is byte for byte the routed DEF (``cmp``), since the hold ECO
inserted no buffer, so it was not probed again.

===========================================  ===========  =========  ===========
Rule (probe's name)                          5_route.def  5_eco.def  6_final.def
===========================================  ===========  =========  ===========
End-of-line keep-out (Lef58EolKeepOut)       854          same file  854
Corner spacing (Corner Spacing)              264          same file  264
Metal spacing (Metal Spacing)                221          same file  221
End-of-line spacing (Lef58SpacingEndOfLine)  140          same file  140
Minimum width (Min Width)                    40           same file  40
Total                                        1,519        same file  1,519
===========================================  ===========  =========  ===========

The two lists agree marker for marker in rule, layer, box and sources. The
markers therefore come with the detailed route. Moving the memories onto
the track grid happens before it and is not involved: no marker names a
memory, and the 6 markers within 2 um of one lie between signal shapes. The
final stage's fill cells and supply shapes, and the DEF written and read
back between the stages, add or remove none. The routed DEF holds no fill,
so no final DEF with fill removed was made. No marker names a supply net.

The 1,519 markers lie at 643 places (23 on M1, 239 on M2, 201 on M3, 71 on
M4, 86 on M5, 23 on M6), on 859 nets. With only those nets and their cells
in the DEF, the probe read 1,485 of them again at the same boxes. The other
34 are end-of-line spacing markers whose rule needs a neighbour's parallel
edge. They still lie inside their own net's metal (section 4.3).

3 What the check reads
======================

OpenROAD's check takes each via landing pad, and each patch, as a shape of
its own, even where a wire or patch of the same net covers the space between
them. The small DEFs below show it. Each holds one net on M4 or M5.

===============================================================  ====================================
Shape                                                            Markers of OpenROAD's check
===============================================================  ====================================
VIA34 and VIA45 pads 8 nm apart, M4 wire across both             metal spacing, EOL spacing, 3 keep-out
The same with a 300 nm wire across                               the same 5
The same with one patch covering both pads                       the same 5
Three patches: two 8 nm apart, one across                        none
VIA34 pad and a patch 8 nm apart, wire across                    none
The pads 17 or 23 nm apart                                       the same 5
The pads 24, 27 or 37 nm apart                                   EOL spacing, 3 keep-out
The pads 57 nm apart                                             none
VIA56 pad with a 24 x 13 nm patch overlapping it by 12 nm        minimum width
The same with a 24 x 25 nm patch                                 none
===============================================================  ====================================

The router's check, run on the DEFs of the first and the ninth row and on
net14180 cut out alone, reads none of these markers, only the minimum area
of the cut-off wire ends. The sign-off's deck reads the merged metal
(section 6), on which the pads of the first row form one 94 x 24 nm
rectangle.

The same metal was also given to OpenROAD's check itself. The 859 nets were
written again from ``6_final.def`` with the metal of every via as a plain
patch (cuts left out, whole die with all cells and supplies) and, in a
second DEF, with the merged metal of each marker's sources (and the pins and
obstructions that they touch) in 1 um windows written as plain wires, with
patches only where a merged piece is not a wire's rectangle. The markers
found at the 1,519 places:

==============================================  =======  =============
DEF checked                                     Markers  At the places
==============================================  =======  =============
``6_final.def`` as written                      1,519    1,519
859 nets, via metal as patches, whole die       123      123
Merged metal as plain wires, 523 windows        39       0
==============================================  =======  =============

The 123 are the 40 minimum-width markers and 83 keep-out markers, each at a
patch that the router put at a wire end. The 39 in the windows (minimum
area, shorts and slivers) lie where a window cuts a wire or an obstruction.
On plain wires the check still reads what the rules forbid: two M2 line
ends on neighbouring tracks, 18 nm apart, give corner spacing when they
stand 0 to 10 nm apart along the track and nothing when they overlap by
1 nm or more. On M6, 32 nm apart, the same holds from 0 to 30 nm and from
1 nm of overlap. The scratch DEFs and scripts of these tests are in
``build/drc_stage/s2/``.

4 Classes
=========

In the tables below a place is the marker's box in um, and the shapes are
the two that the check compared, with their rectangles in um. All examples
are from ``5_route.def`` and recur unchanged in ``6_final.def``.

4.1 Metal spacing, 221 markers
------------------------------

The technology LEF gives ``SPACING 0.018 ;`` on M1 to M3, ``SPACING 0.024
;`` on M4 and M5 and ``SPACING 0.032 ;`` on M6. Every marker names one net.
In the 176 on M2 to M6 the space lies between two shapes of that net, in
most cases two landing pads, and the net's own metal fills it. In the 45 on
M1 a VIA12 pad lies on the clock pin of a flop on the same net, and the
check measures from the pad to another rectangle of the same pin.

===================================  =====  ======================  ====================================================
Place (um)                           Layer  Sources                 Shapes compared
===================================  =====  ======================  ====================================================
(2.621, 41.904)-(2.629, 41.928)      M4     net14180                VIA34 pad (2.581, 41.904)-(2.621, 41.928) and VIA45
                                                                    pad (2.629, 41.904)-(2.675, 41.928), joined by the
                                                                    wire (2.589, 41.904)-(2.664, 41.928)
(17.964, 1.949)-(17.982, 1.957)      M3     irq_line[813]           VIA34 pad (17.964, 1.915)-(17.982, 1.949) and VIA23
                                                                    pad (17.964, 1.957)-(17.982, 1.985), joined by the
                                                                    wire (17.964, 1.923)-(17.982, 1.980)
(31.787, 113.728)-(31.813, 113.760)  M6     net12001                VIA67 pad (31.733, 113.728)-(31.787, 113.760) and
                                                                    VIA56 pad (31.813, 113.728)-(31.859, 113.760),
                                                                    joined by the wire (31.744, 113.728)-(31.852,
                                                                    113.760)
(9.972, 153.293)-(9.981, 153.304)    M1     clknet_leaf_3__023127_  VIA12 pad (9.981, 153.304)-(9.999, 153.326) and the
                                                                    CLK pin of flop stage1_q[237] (9.954,
                                                                    153.275)-(9.999, 153.293); the pad lies inside the
                                                                    pin's other rectangle (9.981, 153.275)-(9.999,
                                                                    153.326)
===================================  =====  ======================  ====================================================

Verdict: not a violation. On the merged metal of each net there is no space
or notch under the LEF spacing at any of the 221 places (KLayout space and
notch checks). The M1 places lie in the inner corner of the pin's own L
shape.

4.2 Minimum width, 40 markers
-----------------------------

The technology LEF gives ``WIDTH 0.024 ;`` on M4 and M5 and ``WIDTH 0.032
;`` on M6. Each marker is a patch that is narrower than the minimum on its
own and lies on a landing pad or wire end of its net.

===================================  =====  ========  ====================================================
Place (um)                           Layer  Sources   Shapes compared
===================================  =====  ========  ====================================================
(22.176, 101.727)-(22.200, 101.740)  M5     _053531_  patch of 24 x 13 nm on VIA56 pad (22.176,
                                                      101.685)-(22.200, 101.739); merged, a 24 x 87 nm
                                                      rectangle
(62.784, 89.780)-(62.808, 89.793)    M5     net11957  patch of 24 x 13 nm on VIA56 pad (62.784,
                                                      89.781)-(62.808, 89.835); merged, the end of a 24 nm
                                                      wide wire 5.56 um long
(33.893, 118.080)-(33.913, 118.104)  M4     net12405  patch of 20 x 24 nm on VIA34 pad (33.865,
                                                      118.080)-(33.905, 118.104) and a wire from 33.840;
                                                      merged, an 84 x 24 nm rectangle
(45.859, 74.880)-(45.882, 74.912)    M6     net12437  patch of 23 x 32 nm on VIA67 pad (45.813,
                                                      74.880)-(45.867, 74.912) and a VIA56 pad; merged, a
                                                      69 x 32 nm rectangle
===================================  =====  ========  ====================================================

Verdict: not a violation. KLayout's width check on the merged metal finds
nothing under the LEF width at any of the 40 places.

4.3 End-of-line spacing, 140 markers
------------------------------------

The technology LEF gives, on M3, ``SPACING 0.018 ENDOFLINE 0.025 WITHIN
0.0125 ENDTOEND 0.031 PARALLELEDGE 0.025 WITHIN 0.02 ;`` (M2 the same with
``WITHIN 0.02``, M4 and M5 ``SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04
ENDTOEND 0.04``). Every marker names one net and lies between two of its
shapes, in most cases landing pads, which the check reads as two line ends
facing each other.

===================================  =====  ======================  ====================================================
Place (um)                           Layer  Sources                 Shapes compared
===================================  =====  ======================  ====================================================
(17.964, 181.841)-(17.982, 181.867)  M3     _059296_                VIA23 pad (17.964, 181.813)-(17.982, 181.841) and
                                                                    VIA34 pad (17.964, 181.867)-(17.982, 181.901),
                                                                    joined by the wire (17.964, 181.818)-(17.982,
                                                                    181.893)
(11.903, 161.604)-(11.911, 161.622)  M2     _016272_                VIA23 pads (11.875, 161.604)-(11.903, 161.622) and
                                                                    (11.911, 161.604)-(11.939, 161.622), joined by the
                                                                    wire (11.880, 161.604)-(11.934, 161.622)
(41.904, 32.675)-(41.928, 32.693)    M5     net15432                VIA45 pad (41.904, 32.629)-(41.928, 32.675) and
                                                                    VIA56 pad (41.904, 32.693)-(41.928, 32.747), joined
                                                                    by the wire (41.904, 32.640)-(41.928, 32.732)
(25.043, 101.760)-(25.077, 101.792)  M6     clknet_6_9__f__023110_  VIA56 pad (24.997, 101.760)-(25.043, 101.792) and
                                                                    VIA67 pad (25.077, 101.760)-(25.131, 101.792),
                                                                    joined by the wire (25.004, 101.760)-(25.120,
                                                                    101.792)
===================================  =====  ======================  ====================================================

Verdict: not a violation. All 140 boxes lie inside the merged metal of their
net, so the two line ends do not exist in the drawn layout.

4.4 End-of-line keep-out, 854 markers
-------------------------------------

The technology LEF gives ``EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031
CORNERONLY ;`` on M2 and M3, ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425
0.048 CORNERONLY ;`` on M4 and M5 and ``EOLKEEPOUT 0.05 EXTENSION 0.048
0.03225 0.048 CORNERONLY ;`` on M6. Of the 854 markers, 765 name one net and
lie between two of its shapes, like those of sections 4.1 and 4.3 (net14180
carries 3 at the M4 place of section 4.1 and 3 on M6 beside it). The other
89 name two sources, 84 of them two nets and 5 a net and the M2 obstruction
of a flop.

===================================  =====  ======================  ====================================================
Place (um)                           Layer  Sources                 Shapes compared
===================================  =====  ======================  ====================================================
(37.920, 73.643)-(37.920, 73.669)    M5     _051041_                VIA56 pad (37.920, 73.589)-(37.944, 73.643) and
                                                                    VIA45 pad (37.920, 73.669)-(37.944, 73.715), joined
                                                                    by the wire (37.920, 73.604)-(37.944, 73.704)
(37.903, 20.718)-(37.903, 20.736)    M2     _008658_, net1095       patch (37.886, 20.700)-(37.904, 20.718) and the SE
                                                                    pin of flop acc_q[1790] (37.903, 20.736)-(38.921,
                                                                    20.754)
(45.887, 159.462)-(45.887, 159.480)  M2     net4, flop acc_q[3329]  patch (45.886, 159.444)-(45.904, 159.462) and the
                                                                    flop's M2 obstruction (45.049, 159.480)-(45.887,
                                                                    159.498)
(157.429, 89.760)-(157.429, 89.792)  M6     _030826_, _057613_      VIA56 pad (157.429, 89.728)-(157.475, 89.760) at the
                                                                    end of a wire from 156.764, and VIA67 pad (157.429,
                                                                    89.792)-(157.483, 89.824)
===================================  =====  ======================  ====================================================

On the merged metal the two-source pairs run side by side on adjacent
tracks at exactly the minimum spacing (18 nm on M2 and M3, 24 nm on M5, 32
nm on M6), with a line end of one beside the other. At 80 of the 89
places the two overlap along the track by exactly 1 nm, through a patch
that the router put at one line end (the second example). The keep-out,
read on the merged metal with the side extensions that the database holds
(13, 24 and 32 nm), holds no shape of the other source at any of the 89
places. Read shape by shape, the same code finds all 89.

Verdict: not a violation at the database grid. The 765 one-net markers lie
inside their net's metal. The side extensions of M4 to M6 are given to a
quarter nm, below the 1 nm grid on which the router and this check store
them. Read at 24.25 and 32.25 nm, the 13 two-net places on M5 and M6 have
the neighbour 0.25 nm inside the keep-out corner (section 8).

4.5 Corner spacing, 264 markers
-------------------------------

The technology LEF gives ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING
0.02 ;`` on M2 and M3 and ``CORNERSPACING CONVEXCORNER CORNERONLY 0.048
WIDTH 0.0 SPACING 0.04 ;`` on M4 to M6. Of the 264 markers, 254 name two
nets, 7 a net and a flop's M2 obstruction, and 3 a single net. The check
measures the corner as a square, not as a Euclidean distance: 15 of the M4
boxes are 32 x 24 nm, which is 40 nm diagonally.

===================================  =====  ==========================  ====================================================
Place (um)                           Layer  Sources                     Shapes compared
===================================  =====  ==========================  ====================================================
(13.883, 161.586)-(13.891, 161.604)  M2     _016393_, net16820          VIA23 pad (13.855, 161.604)-(13.883, 161.622) and
                                                                        VIA23 pad (13.891, 161.568)-(13.919, 161.586) at the
                                                                        end of a wire from 13.572
(17.946, 138.605)-(17.964, 138.613)  M3     _080933_, net12416          VIA23 pad (17.928, 138.577)-(17.946, 138.605) and
                                                                        VIA23 pad (17.964, 138.613)-(17.982, 138.641) on a
                                                                        wire from 138.456
(50.963, 89.766)-(50.971, 89.784)    M2     _012344_, flop acc_q[2757]  VIA23 pad (50.971, 89.784)-(50.999, 89.802) at the
                                                                        end of a wire from 50.220, and the flop's M2
                                                                        obstruction (50.616, 89.748)-(50.963, 89.766)
(45.101, 137.640)-(45.109, 137.664)  M4     _028269_, _107492_          VIA45 pad (45.109, 137.616)-(45.155, 137.640) and
                                                                        VIA34 pad (45.061, 137.664)-(45.101, 137.688) on a
                                                                        wire to 45.237
===================================  =====  ==========================  ====================================================

At each of the 261 two-source places, one of the two corners belongs to a
single pad only: the same source's wire or patch continues past it, so on
the merged metal that source has a straight edge there, and the two run
side by side at the minimum spacing. A corner check that skips pairs with a
parallel run finds none of the 264 on the merged metal and all 264 shape by
shape, with the square measure. At 135 of the places the two overlap along
the track by exactly 1 nm, again through an end patch: on M2 at (17.843,
161.586) the patch (17.842, 161.604)-(17.860, 161.622) carries _043030_
1 nm past the end of net8323 at 17.843. Without the patch the two ends
would stand 8 nm apart along the track and 18 nm across, under the 20 nm
rule. On plain wires OpenROAD's check passes the 1 nm overlap and reads
corner spacing where the two ends only meet (section 3). The three one-net
markers lie between two pieces of one net that run side by side at 18 nm.

Verdict: not a violation.

5 Verdicts
==========

The verdicts of section 4 are summed up below, with the counts that carry
them.

=====================  =======  ==============================================================  ===========
Class                  Markers  Evidence                                                        Verdict
=====================  =======  ==============================================================  ===========
Metal spacing          221      one net each, no space or notch on merged metal                 not a fault
Minimum width          40       patch on its own pad, merged width at or over the minimum       not a fault
End-of-line spacing    140      one net each, box inside the net's merged metal                 not a fault
End-of-line keep-out   854      765 inside own metal, 89 with no intrusion on merged metal      not a fault
Corner spacing         264      no convex-corner pair on merged metal, all 264 shape by shape   not a fault
=====================  =======  ==============================================================  ===========

The class that looks closest to real, corner spacing between two nets (127
boxes of 8 x 18 nm on M2 give 19.7 nm even as a Euclidean distance), has the
same cause: at each of them the other net's wire runs on past the pad whose
corner the check took. No fix to the flow is proposed. A count of the
probe's markers cannot serve as a check of this layout.

6 The sign-off's deck at the same places
========================================

The whole sign-off run on r10 ran the flow's KLayout deck on 119 of the
die's 594 windows of about 10 um. Of the 1,519 markers, 538 lie in those
windows, at places where the deck's judged rules found nothing. In the
window GDS files, which hold the metal as streamed for the sign-off, the
metal reads as follows.

====================================  =======  ==============================================
Markers in the checked windows        Count    Metal in the sign-off's window GDS
====================================  =======  ==============================================
One source, box filled with metal     406      no gap where the check saw one
One source, box open                  7        5 inner pin corners on M1, 2 pairs of one net
Two sources                           125      no corner-to-corner pair within the rule
Total                                 538
====================================  =======  ==============================================

The deck's stock markers, which the sign-off lists but does not judge, lie
within 0.1 um of 21 of the 538 (M4.S.5 and M5.S.5, parallel run under 44
nm on adjacent tracks). The other 981 markers lie in windows that neither
whole sign-off run on r10 read.

7 Figures
=========

Both pictures were drawn by KLayout from a cut of about 2 x 2 um of layout
r10's ``build/flow/6_final.def`` (``build/drc_stage/crop_def.py --window``),
with the markers of the probe's run on the same DEF
(``build/drc_stage/final/markers.rpt``), by ``build/drc_stage/render.py``.

.. figure:: ../doc/images/r10_rule_markers_pads.png
   :width: 600

   Layout r10, 6_final.def, M4 of net14180 at (2.62, 41.90) um: the five
   markers between the VIA34 and VIA45 pads lie on the net's own wire.

.. figure:: ../doc/images/r10_rule_markers_corner.png
   :width: 600

   Layout r10, 6_final.def, M2 at (13.88, 161.59) um: the corner marker
   between two VIA23 pads, where net16820's wire runs on under the end of
   _016393_.

8 Not checked
=============

- The deck was not run on the 981 marker places outside the 119 windows.
- The merged reading of the keep-out and corner rules is this record's own
  code, written from the LEF text. It was checked by finding all 89
  keep-out and all 264 corner markers when it reads shape by shape, and
  OpenROAD's check reads none of the 1,519 on the same merged metal
  written as plain wires (section 3). That test held only the markers'
  own sources, so the merged metal was not checked against other nets.
- 215 places (135 corner, 80 keep-out) pass through a 1 nm overlap that
  the router's end patches make. A reading of the two rules that asks for
  more than 1 nm of run would count them. The router's own stricter
  reading was not counted on r10.
- End-of-line spacing between different nets was not read on the merged
  metal. OpenROAD's check reported none between different nets.
- The keep-out side extensions of M4 to M7 (24.25 and 32.25 nm) fall below
  the 1 nm database grid. At those values a wire on the adjacent track
  enters the keep-out corner of a line end by 0.25 nm, as at the 13 two-net
  places of section 4.4. Neither checker reads it, and the deck's rules for
  line ends on adjacent tracks of M4 to M7 (S.3 to S.5) are stock markers,
  not judged. How often r10 has that configuration away from the markers
  was not counted.
- Cells were read from their LEF pins and obstructions, not their GDS. Twelve
  markers name a flop's M2 obstruction.

