.. ===========================================================================
.. r01_first_synthesis.rst    First full-size synthesis and the router count
.. ===========================================================================

#####################################
r01 First synthesis, router count set
#####################################

The first synthesis of the whole RTL at 16 routers (commit 9a2e515's
parent tree, ``make synth``) came out more than twice the planned size.
The counts below were read from ``build/flow/1_synth.counts`` and
``1_synth.results.rpt``.

==========================  ===========  ===========
Figure                      Plan         Synthesis
==========================  ===========  ===========
Cells                       50,000       135,449
Flip-flops                  18,300       24,680
Standard-cell area (um2)    9,800        18,417
Worst slack, estimate (ps)               -196
==========================  ===========  ===========

Unit trials (one unit synthesized alone for area, LVT and RVT at SS) show
where the cells go.

=================  ========  =======  ===========
Unit               Cells     Count    Total
=================  ========  =======  ===========
iag_router         4,169     16       66,704
iag_dispatch       3,732     8        29,856
iag_scanner        23,696    1        23,696
iag_sampler        2,055     8        16,440
iag_status_bank    1,428     4        5,712
=================  ========  =======  ===========

About 21,000 of the cells are inverters on flip-flop outputs, because the
kit's scan flops and their functional twins (DFFHQN, SDFH) have only an
inverted output and the registers keep the polarity of the RTL. The
scanner's 2,048 two-bit change counts and the routers' event_id entries
are the other large items.

Every permitted router count gives more than 50,000 cells, so the count
nearest the plan is the lowest one. N_TARGET was set to 12 (iag_pkg
``TARGETS``). The second synthesis at 12 routers gave 117,285 cells and
21,764 flip-flops. The router was then trimmed from 4,324 to 3,620 cells in
its unit trial (one event_id source per stage, fewer sweep states).

Open: the block remains about 2.3 times the planned cell count. The
specification's size bar (150,000 synthesized cells, 1.5 times the
100,000 ceiling) is met.
