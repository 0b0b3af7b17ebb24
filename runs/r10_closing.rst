.. ===========================================================================
.. r10_closing.rst    The closing sign-off runs on layout r10
.. ===========================================================================

##########################################
r10 Closing sign-off: SIGNOFF PASS
##########################################

Layout r10 (built from commit 266a6cb, RTL frozen at 36efda5, run record
``r10_hold_classes.rst``) had one whole sign-off run, which judged every
check and passed each check's own items, but ended in SIGNOFF FAIL on four
stale rows of the pending list. The rows were removed (``signoff/pending``
is empty) and the layout left as it was. This record holds the two runs
that close it: a whole run on the working build, and a release run from a
fresh clone with an empty build folder, which rebuilds the layout from the
committed files first.

The whole run
=============

``make signoff`` (``signoff run signoff/iag.toml --out build/signoff_whole
-j 10 --record``, sign-off command 1.6d) ran from 12:36 to 15:41 on
2026-12-26 on the build of commit 266a6cb's layout, with the checkout at
commit 5336ea8 (documents and records only since the layout; ``make final``
was a no-op beforehand). The release run below shared the machine for all
of it. Its summary, the notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        17 of 17 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 493 s
    PASS  rtl          6 of 6 items passed, 964 s
    PASS  grid         7 of 7 items passed, 967 s
    PASS  lvs          7 of 7 items passed, 1106 s
    PASS  gatesim      24 of 24 items passed, 1271 s
    PASS  crossings    9 of 9 items passed, 1277 s
    PASS  placement    4 of 4 items passed, 1292 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  macros       15 of 15 items passed, 3523 s
    PASS  power        4 of 4 items passed, 3524 s
    PASS  ir           2 of 2 items passed, 3856 s
    PASS  parasitics   3 of 3 items passed, 3895 s
    PASS  electrical   13 of 13 items passed, 3895 s
    PASS  slack        48 of 48 items passed, 3902 s
    PASS  corners      11 of 11 items passed, 3902 s
    PASS  exceptions   3 of 3 items passed, 10649 s
    PASS  clocks       19 of 19 items passed, 10649 s
    PASS  constrained  19 of 19 items passed, 10649 s
    PASS  sdc          22 of 22 items passed, 10649 s
    PASS  routing      5 of 5 items passed, 11095 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.044249 hold_slack_ns=0.010623 ... power_mw=97.221
    SIGNOFF PASS iag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable, as the command gives them: frozen (the configuration
freezes nothing), antenna (the kit has no antenna rules), rebuilt (no view
is listed), levels (no macro is a hardened block), faults (none listed),
record (the run writes the record and compares nothing).

The run rewrote ``runs/signoff.csv`` with the same 18 figures as the
earlier whole run on r10, byte for byte, so the committed file is both
runs' record. Every figure of the earlier run's table in
``r10_hold_classes.rst`` is unchanged: setup +44.2 ps (func, SS), hold
+10.6 ps (shift, FF, aon_tgt_off[5]), power 97.2 mW, IR drop 0.85% and
0.89%, coverage 99.5% and 97.2%, mutants 86.7% and 90%. The same six
mutants survive (survivors 4, 9, 10 and 28 of the main draw and 99 and 109
of the control draw); the specification's section on verification gives
why none of them breaks a rule that it states.

The port audits of the two modes started at about 3,900 s and ended at
10,649 s: 112 minutes, with the release run's audits beside them, against
124 minutes for the func audit alone in the earlier run.

The release run from a fresh clone
==================================

A clone of commit e58c37e beside the working checkout (so that the lock
check finds the locked limits), with ``build/`` a link to an empty folder,
ran ``make release THREADS=8 WHOLE_JOBS=5`` from 12:36 to 15:48 on
2026-12-26: synthesis, floorplan, placement, clock trees, routing, hold
ECO, final stage and GDS merge until 12:45, then ``signoff run
signoff/iag.toml --out build/signoff_release -j 5 --release``, which
applies the release bars (nothing may be open) and compares the run's
main figures with ``runs/signoff.csv``. Its summary, the notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    ...   (the same checks and item counts as the whole run)
    PASS  slack        48 of 48 items passed, 3922 s
    PASS  corners      11 of 11 items passed, 3922 s
    PASS  constrained  19 of 19 items passed, 10551 s
    PASS  clocks       19 of 19 items passed, 10551 s
    PASS  exceptions   3 of 3 items passed, 10551 s
    PASS  sdc          22 of 22 items passed, 10552 s
    PASS  routing      5 of 5 items passed, 10993 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... setup_slack_ns=0.044249 hold_slack_ns=0.010623 ... power_mw=97.221
    SIGNOFF PASS iag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It printed the same 18 figures as the whole run, and its record check
found all 20 of its items within 2% of the committed record. This run is
both the release sign-off of release 1.0 and the whole sign-off from a clean
checkout: ``make release`` runs every check that ``make signoff`` runs,
with the release bars on top.

The layout rebuilt from the clone
---------------------------------

The clone's build against the working build of r10 (SHA-256, first 16
digits):

======================  ================  ================  =====================
File                    Working build     Fresh clone       Result
======================  ================  ================  =====================
1_synth.v               68e6bf26cf31659a  68e6bf26cf31659a  identical
3_place.def             bb9ecca4a3ae1544  bb9ecca4a3ae1544  identical
4_cts.scan_chains.txt   040de8b996152dd0  040de8b996152dd0  identical
5_route.def             34c1816c5c06f299  34c1816c5c06f299  identical
6_final.def             a3971224455003bb  a3971224455003bb  identical
6_final.v               4292e46fe56ce006  4292e46fe56ce006  identical
6_final.gds             95b11b1e552df82b  428d0cba2de71a3f  equal but for dates
======================  ================  ================  =====================

The two GDS files have the same size and the same 27,862,360 records;
they differ only in the dates that the library and structure headers carry
(compared record by record with those dates masked).

Views check with the inputs
===========================

``make check-views`` now also sets the AXI and link inputs' setup and hold
arcs of the timing models beside the block's own figures, against the
capturing clk_core edge; ``runs/r10_views_check.txt`` is its excerpt on
the views of r10. The models are 12.6 to 53.0 ps pessimistic on those
inputs at SS and FF and never optimistic, and the check fails on a model
whose hold arcs are lowered by 50 ps. Read with an ideal clock, the models
give every input's hold 399.0 ps (SS) and 252.2 ps (FF) less, the tree's
latest insertion; the integration notes say to time them with a propagated
clock.

OpenROAD's rule check
=====================

``scripts/drc_probe.tcl`` reads the final DEF into OpenROAD and counts the
markers of its detailed router's rule check over the whole die by rule. It
is a probe beside the router's own check and the sign-off's routing and DRC
checks, which pass; it fails only when it cannot run (seen on a missing
DEF). A first try beside the two sign-off runs was stopped by the kernel at
14.6 GB for want of memory; run alone after them at eight threads, it read
on r10's final DEF:

=========================  =======  =====================================
Rule                       r10      r09 (record r09)
=========================  =======  =====================================
End-of-line keep-out       854      1,532 in all, mostly end-of-line
Corner spacing             264      keep-out, corner spacing and notches
Metal spacing              221
End-of-line spacing        140
Minimum width              40
Total                      1,519    1,532
=========================  =======  =====================================

The router's note on a stricter reading of the same rules is in
``tools/README.rst``; the difference stays listed as a weakness in the
README.

Not checked here
================

- The two sign-off runs together held up to about 43 GB of the machine's
  47 GB; nothing else that needed memory ran beside them.
- The markers were not split by net this time (record r09 found 1,176 of
  its 1,532 between shapes of one net).
