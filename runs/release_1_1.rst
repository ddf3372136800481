.. ---------------------------------------------------------------------------
.. release_1_1.rst  release 1.1, the hold recovery, a clean run in a bare environment
.. ---------------------------------------------------------------------------

======================================
Release 1.1, runs R5, S16 and TS8
======================================

Release 1.1 is commit 670c463. It takes out the hold buffers that no real
hold risk needed, each class at its cause (``hold_recovery.rst``), and mends
the one DRC marker that stopped the first run of that work. The RTL, the
benches and both synthesized netlists are those of 1.0.

Since release 1.0.1:

- The scan chains are stitched again after the clock tree, in stretches of
  the tree's branch order, so that few links cross a branch. A stretch that
  holds no register to end on borrows one from its neighbour.
- The hold margins come from the recorded gaps between the flow and
  sign-off: the tile 9 ps at every stage, its clk ports 20 ps, the top's
  routed repair 5 ps.
- The tile's clock tree is built to a skew limit of 40 ps in place of 25 ps.
- The top's setup repair at global route sizes and swaps cells but adds no
  buffers.
- The top floorplan holds its die, tile pitch and strip fixed and derives the
  channels from the tile's width.
- Cells left without a load are removed (the synthesis buffers of the scan
  outputs, trunk leaf buffers that served no tile pin).
- The fill stage applies hand edits of single wires, each of which must find
  every element that it takes out. Three edits in the tile move pairs of V1s
  off the V0s that the router had buried in M1 (V0.M1.AUX.3).
- ``scripts/v0_flush.py`` checks every V0 of both GDS files, in the own
  checks, and ``make v0-flush-cases`` sees it fail on a bad layout in
  ``make ci``.

1. Environment
==============

A fresh clone of 670c463 in ``/work/release5``, with ``build`` linked to an
empty folder, ran each step in turn under

::

    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--record
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make handoff
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make ci

``PATH`` held the installed tools, and no other variable was set. ``make
signoff`` ran ``signoff run ... -j 8`` at both levels and then the own checks
(run R5). It took 86 minutes and exited 0, ``make handoff`` took 40 s and
exited 0, and ``make ci`` took 16 minutes and exited 0, with ``make
v0-flush-cases`` among its steps.

A first attempt of the same run (R5a) stopped when the disk filled up during
the top's sign-off: the DRC, mutant, power and IR checks ended in ERROR with
"No space left on device", and ``make handoff`` and ``make ci`` failed at
once. Earlier build folders were removed and R5 ran again from an empty build.

2. Verdicts and figures
=======================

=========  ======  ==============  ===========================================
Level      Run     Verdict         Checks
=========  ======  ==============  ===========================================
tac_tile   S16     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac  TS8     SIGNOFF OPEN    28 pass, mutants open (23 of 30, listed in
                                   ``signoff/pending``), 5 not applicable
=========  ======  ==============  ===========================================

Both layouts (tile T9, top E10) came out byte-identical to the candidate
build from which ``hold_recovery.rst``, section 5 took its counts. The main
figures are given in the next table, beside release 1.0.1 (runs S13 and TS5,
whose figures equal release 1.0's).

======================================  ==================  ==================
Figure                                  1.1 (S16, TS8)      1.0.1 (S13, TS5)
======================================  ==================  ==================
Tile setup, SS, func / shift            +123.5 / +341.5 ps  +93.0 / +336.4 ps
Tile hold, FF                           +11.1 ps            +17.6 ps
Tile power at the workload              11.479 mW           11.743 mW
Tile leakage / clock power              4.6 uW / 2.262 mW   \-
Tile placed cells, cell area            28,710, 4,744 um2   32,155, \-
Tile die area (goal 9,400 um2)          9,376 um2           9,376 um2
Tile utilization (utilization.py)       53.44%              56.54%
Tile clock latency, skew, pin slew      249 ps, 33.4 ps,    \-, \-, \-
                                        39.6 ps
Tile VDD_TST and VSS drop               0.215%, 0.184%      0.224%, 0.199%
Top setup, SS, func / tiles_off         +36.4 / +33.3 ps    +21.6 / +21.0 ps
Top setup, SS, shift                    +162.5 ps           +205.0 ps
Top hold, FF, func / tiles_off / shift  +9.4 / +10.7 /      +15.7 in each
                                        +9.4 ps
Hub power at the workload               120.11 mW           124.59 mW
Top placed cells, cell area             17,691, 2,028 um2   21,366, \-
Top die area (goal 147,700 um2)         147,694 um2         147,694 um2
Top clock latency, skew, pin slew (TT)  916 ps, 39.5 ps,    \-, \-, 34.5 ps
                                        41.6 ps
Top VDD, VDD_TST, VSS drop              1.70%, 0.91%,       1.57%, 0.94%,
                                        1.27%               1.18%
Top mutants, all and control            23 of 30, 19 of 20  23 of 30, 19 of 20
Top coverage, lines and branches        99.2%, 96.1%        99.2%, 96.1%
DRC windows, top and tile               297 of 1,482,       297 of 1,482,
                                        36 of 98            36 of 98
======================================  ==================  ==================

The own checks all passed (``own checks passed``): 0 of 2,016 tile outputs
unclamped, SLVT 5.36% top and 0.03% tile, tile utilization 53.44% with
channels of 6.048 um, IR of both levels VDD 1.70% at the workload, VDD_TST
1.13% and VSS 1.45% at 1.25 times the workload (limit 2.4% at the workload),
no V0 left inside M1 in either GDS (1,381,306 V0 shapes in the tile,
15,555,557 in the top), the four-state and reset-known runs with both SRAM
models, 20 tile chains of 285 to 367 flops and 168 hub chains of 51 to 367
flops shifted, and flat timing setup +50.5 ps (func, tiles_off) and +173.1 ps
(shift) at SS, hold +12.0 ps (func), +12.9 ps (tiles_off) and +15.7 ps
(shift) at FF. Flat timing found the same 9 drivers without parasitics as in
R3, the open carry outputs of synthesis.

3. Targets of the hold recovery
===============================

The targets that the plan set against release 1.0 are given in the next
table, with release 1.1's figure (counts from ``make cell-counts`` on R5's
layouts, ``cell_counts.rst``).

==========================================  ===========  ===========  ======
Target                                      1.0          1.1          Met
==========================================  ===========  ===========  ======
Tile hold buffers (at most 1,862)           3,725        475          yes
Top hold buffers outside the port classes   2,094        679          yes
(at most 1,047)
Top port classes (at most 4,129)            4,129        1,763        yes
Tile port, repair, clock tree buffers       462, 1,765,  462, 1,725,  yes
(each at most 1.0's)                        494          364
Top clock tree buffers (at most 1.0's)      493          489          yes
Top port buffers (at most 1.0's)            2,735        2,737        no
Top repair buffers (at most 1.0's)          5,124        5,268        no
Tile power at the workload                  11.743 mW    11.479 mW    yes
Hub power at the workload                   124.59 mW    120.11 mW    yes
Tile setup at SS, func (at least +10 ps)    +93.0 ps     +123.5 ps    yes
Top setup at SS, func / tiles_off           +21.6 /      +36.4 /      yes
(at least +10 ps)                           +21.0 ps     +33.3 ps
Hold at sign-off, every mode and corner     +17.6 tile,  +11.1 tile,  yes
                                            +15.7 top    +9.4 top
Tile sign-off                               PASS         PASS         yes
Top sign-off, open only on the mutants      OPEN         OPEN         yes
Every own check                             pass         pass         yes
Tile utilization (56%, within 0.5 points)   56.54%       53.44%       no
==========================================  ===========  ===========  ======

Three targets stay open (``hold_recovery.rst``, sections 4 and 5):

- Top port buffers, 2,737 against 2,735. The flow buffers every switching
  port once at placement (2,737 here, 2,744 in R3, 2,753 in 1.0); 1.0 ended
  lower only because its setup repair at global route removed 18 of them.
  No attempt aimed at this count; the layouts C3, B1 and B2 gave 2,744,
  2,737 and 2,737.
- Top repair buffers, 5,268 against 5,124. Most come from the electrical
  repair of the strip's long nets at placement (about 1,365 on 864 nets) and
  from setup repair at placement and after the tree. Three attempts aimed at
  it: sizing alone at global route (B2, 5,268, released), after the tree as
  well (B3, 5,117, which meets the count in the flow) and at placement as
  well (B4, 5,173). B3 and B4 were laid out during R5 and were not signed
  off, so B3 is not in this release.
- Tile utilization, 53.44% against 56%. Shrinks K1, K2 and K3 overflowed at
  global route by 43, 45 and 21 tracks, against release 1.0's 2, and the
  release outline itself now gives 13, from the longer scan wiring of the
  chains along the tree.

4. Hand-off views
=================

``make handoff`` wrote 23 files to ``build/handoff``. The checksums from
its ``MANIFEST.txt`` are given in the next table (first 16 hex digits of the
SHA-256).

=========================  ===========  ================
File                       Bytes        SHA-256
=========================  ===========  ================
tomur_tac.gds              228,296,590  da6d98014d6f62f9
tomur_tac.lef                  456,488  f82a0fbd7f702b00
tomur_tac.v                  1,869,421  010adff77b3305d7
tomur_tac.spef              26,315,447  fb632e11ad60e7b1
tomur_tac_ss.lib             9,120,043  ba2a9e6e7af58af5
tomur_tac_tt.lib             8,989,071  5d8bf08064a1e6df
tomur_tac_ff.lib             9,222,210  1502de610ee69079
tomur_tac.func.sdc           1,241,147  dcc7e381b8ac920e
tomur_tac.tiles_off.sdc      1,382,384  7e12d29a400ec90f
tomur_tac.shift.sdc          1,226,318  01efac04085526b6
tomur_tac.upf                    2,350  5b7aba87da5d1f6b
tac_tile.gds                47,892,366  f1fef7c658bb11cb
tac_tile.lef                    74,677  8ad5d6d078161883
tac_tile.v                   3,829,928  a6821a0dfe044148
tac_tile.spef               22,967,956  acab3e3b9c80dfd6
tac_tile_ss.lib              1,277,791  c1dde31bf5e1aa18
tac_tile_tt.lib              1,236,650  2d82f5dd10b7e2c1
tac_tile_ff.lib              1,267,731  e40ba3a002a826ae
tac_tile.func.sdc              220,514  30b969ae50239393
tac_tile.shift.sdc             220,554  2fba156a2e1754e7
ir_tomur_tac_VDD.png            29,562  92d8f5bdc9220e49
ir_hub_VDD_TST.png              32,873  ed8518113e4c1c65
ir_hub_VSS.png                  50,010  aeab90f95edba9e6
=========================  ===========  ================

Both abstracts are byte-identical to release 1.0's, so the macro's pins and
the tile's pins did not move. Each hand-off SDC holds the reference register
of every port budget with its arrival at SS, TT and FF, for example ``clk``
at ``u_spine.g_half[0].stream_q[5]``, 711.0, 521.7 and 412.2 ps
(``doc/integration.rst``, section 4.2), and the tile's at
``g_response[7].u_resp_queue.g_entry[4].word[12]``, 251.3, 175.1 and 132.5
ps.

5. Run R4
=========

Run R4 was a fresh clone of commit 0f025dc (R3's layouts with the wire edit
at ``_42174_`` and the V0 check) in the same bare environment. Its tile
layout T8 differs from T7 only in that wire, and its views were
byte-identical, so the top kept layout E9. The tile's sign-off S15 gave
SIGNOFF PASS, and the top's TS7 passed 28 checks, DRC among them on the same
297 windows, and ended SIGNOFF OPEN on the mutant check alone, 23 of 30. The
figures equal R3's: tile setup +126.5 ps and hold +13.8 ps, top setup +37.1
ps func and +39.0 ps tiles_off, hold +11.5 ps, hub power 122.97 mW. The own
checks passed, ``v0_flush.py`` with no V0 in either GDS. R4's ``make
handoff`` and ``make ci`` were not run, since release 1.1's own run
followed, and R4 is no release.

6. Failed or unchecked
======================

- The top's mutant check stays open at 23 of 30 (26 needed), so the top and
  the hub are not signed off (``top_mutants.rst``).
- DRC ran on the sampled windows only (36 of the tile's 98, 297 of the top's
  1,482). The own V0 check reads every V0, but no other rule is checked over
  the whole die.
- The wire edits are written for one routing each; any change upstream of
  the fill stage stops the stage until they are written again.
- The log banks are the kit's ``fakeram_256x64`` stand-ins, with an empty GDS
  cell and a typical timing view only.
- The own four-state and reset-known runs write no SRAM word, so neither SRAM
  model's write is exercised by them (the sign-off bench writes the log).
- The top's IR run holds each tile's supply as one node, and the VDD map has
  no points inside the SRAMs.
- The APB readout rate conflicts with the stall rule of the requirements (R3),
  as the README states.
