.. ---------------------------------------------------------------------------
.. release_1_2.rst  release 1.2, a new base with spare cells, a clean run
.. ---------------------------------------------------------------------------

=====================================
Release 1.2, runs R8, S20 and TS11
=====================================

Release 1.2 is commit 5b56250. It is a new base for later changes: the tile
fills 56% of a smaller core, the scan chains are ordered by wire and by the
hold that the clock tree leaves them, both levels carry spare cells for
changes in metal alone, and no file names a coordinate of the routing. The
RTL, the benches and both synthesized netlists are those of release 1.1.

Since release 1.1:

- The tree stage stitches the chains again on the built tree's arrivals,
  early and late at FF and SS. ``scripts/scan_order.py`` prices each link at
  its length and at its expected hold slack in shift mode, and improves a
  tree-ordered and a location-ordered start (``hold_recovery.rst``,
  section 6.2).
- The tile's core is sized for 56% from the 6.9% growth that release 1.1's
  tile showed (core 130.896 x 65.340 um, die 133.056 x 67.500 um), and its
  global route keeps 35% of M2 in reserve in place of 45%. The top keeps its
  die, tile pitch, strip, bump array and clock trunk; the channels widen
  from 6.048 to 8.640 um.
- Both levels carry groups of eleven spare cells (specification, section
  7.1): 28 groups in the tile, 19 in the top. The spare flops are on the
  chains of their clock.
- Detailed routing keeps vias into pins on M1, and the fill stage's V0 mend
  (``flow/v0_mend.tcl``) searches every layout for a V0 under routed M1 and
  moves the vias, or stops with the place named. The hand wire edits are
  gone.
- The top's hold repair cures the ends that miss its margin and pads none
  that meet it narrowly (``hold_recovery.rst``, section 6.4), and its routed
  repair keeps 14 ps in place of 5 ps (section 2 below).
- The top's setup repair after the tree sizes and swaps without buffering,
  as at global route (run B3 of release 1.1's attempts).
- The repairs keep the nets that ``test_mode`` holds within their slew
  limits, as those of ``scan_en``, and the top's placement stage ends on
  legal places.
- The top's grid takes M5 pairs every 2.7 um in the rows between the log
  banks, in place of every 5.4 um (section 2 below). The rest of both grids
  is release 1.1's.

1. Environment
==============

A fresh clone of 5b56250 in ``/work/release8``, with ``build`` linked to an
empty folder, ran each step in turn under

::

    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--record
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make handoff
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make ci

``PATH`` held the installed tools, and no other variable was set. ``make
signoff`` ran ``signoff run ... -j 8`` at both levels and then the own checks
(run R8). It took 97 minutes and exited 0. ``make handoff`` took
40 s and exited 0. ``make ci`` took 16 minutes and exited 0.

The release layouts, tile T10 and top E15, are byte-identical (``final.def``)
to those of the working build from which the counts below were taken, and
T10 to the tile of runs R6 and R7.

2. From the candidate to the release
====================================

The candidate, commit 251338e, ran as R7 (and R6 before it): the tile
signed off (S18), and the top failed on the static IR drop of VDD, 1.948% at
the workload against 1.9% (TS10). ``make ci`` failed on the floorplan check,
which the top's legal placement end mended. The runs that followed are in
the runs table (``README.rst``), each with its figures.

**VDD drop.** The drop peaked at the stream port buffers and the bank clock
buffer (BUFx8, 18 uW) at the west edge of the rows between the log banks.
Those rows are fed along 18 nm rails from M5 straps; the core M5 pitch and
one pair halfway left the west edge 3.1 um from a strap, and a cell's drop
grows with the square of that distance. Release 1.1's layout, on the same
grid and with a little more cell power in a 20 x 30 um window there (0.80
against 0.74 mW), read 1.70%: the peak follows which cells of the edge
share a rail, and R7 put the bank clock buffer among 16 port buffers within
1.5 um of the edge, in six rows. Layout E13 puts M5 pairs every 2.7 um over those rows (five
pairs beside the core one), so that every row there is within 1.8 um of a
strap. Run Q1 (``signoff run --only ir`` on E13) read VDD 1.29% and VSS
1.06%, and the pending row went.

**Top hold.** Run Q2 (``--only slack,electrical`` on E13) read hold -0.1 ps
at FF, ``u_spine.g_half[1].record_q[8]`` to ``u_log.write_data[8]``, where
the routed repair's own figure was +8.9 ps. With only missed ends cured,
thousands of ends sit just above the repair's margin, and the worst of the
differences between the layout tool's timing and the sign-off's decides.
The routed repair now keeps 14 ps (E15): 649 hold buffers against 607, and
run Q5 read hold +3.2 ps and setup +60.0 ps. A probe on E16 (H3) found one
cause of the difference: with SS and FF loaded in one session, as in the
flow's repair, the port budget's reference register (``at_mean_arrival``)
is chosen over both corners, and at FF its clock arrives 23.6 ps later than
the one chosen with FF alone (403.6 against 380.0 ps), so input-port paths
read that much better hold in the flow. The sign-off times one corner at a
time. The flow still repairs in the two-corner session (section 6).

**Tile power, fourth attempt.** The tree builder's own leaves drove 18 to
27 registers on the 56% tile (374 leaves, LPN-0154 naming the 60 ps slew),
against about 25 on release 1.1's. Layout T11 bound the leaves at 40
registers (``set_cts_config -sink_clustering_size 40``): 345 clock buffers
against 439, 454 hold buffers against 410, and its sign-off S19 (run
outside the repository's folder, so the lock was not compared) passed every
check but the record (setup +128.7 ps against the recorded +83.8), at
11.518 mW against the bound of 11.512. The top on it (E14) read hub power
119.63 mW (Q4) but failed hold at FF on ``st_data`` to the ingress flops,
-2.8 ps (Q3), and again with 14 ps kept (E16, Q6, -2.8 ps), the class that
H3 shows is read too well in the two-corner session. T11 was not taken.

3. Verdicts and figures
=======================

=========  ======  ==============  ===========================================
Level      Run     Verdict         Checks
=========  ======  ==============  ===========================================
tac_tile   S20     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac  TS11    SIGNOFF OPEN    28 pass, mutants open (23 of 30, listed in
                                   ``signoff/pending``), 5 not applicable
=========  ======  ==============  ===========================================

The main figures are given in the next table, beside the candidate (S18,
TS10) and release 1.1 (S16, TS8).

======================================  ==================  ==================  ==================
Figure                                  1.2 (S20, TS11)     Candidate (S18,     1.1 (S16, TS8)
                                                            TS10)
======================================  ==================  ==================  ==================
Tile setup, SS, func / shift            +83.8 / +413.4 ps   +83.8 / +413.4 ps   +123.5 / +341.5 ps
Tile hold, FF                           +12.5 ps            +12.5 ps            +11.1 ps
Tile power at the workload              11.631 mW           11.631 mW           11.479 mW
Tile leakage / clock power              4.6 uW / 2.444 mW   4.6 uW / 2.444 mW   4.6 uW / 2.262 mW
Tile placed cells, cell area            29,012, 4,781 um2   29,012, 4,781 um2   28,710, 4,744 um2
Tile spare cells, their power           308, 0.033 mW       308, 0.033 mW       \-
Tile die area                           8,981 um2           8,981 um2           9,376 um2
Tile core                               130.896 x 65.340    as 1.2              133.488 x 66.960
                                        um                                      um
Tile utilization (utilization.py)       55.89%              55.89%              53.44%
Tile scan wiring (flop to flop)         16,009 um           16,009 um           22,079 um
Tile global route overflow              7 tracks            7 tracks            13 tracks
Tile clock latency, skew, pin slew      244 ps, 31.8 ps,    as 1.2              249 ps, 33.4 ps,
                                        37.2 ps                                 39.6 ps
Tile VDD_TST and VSS drop               0.316%, 0.319%      0.316%, 0.319%      0.215%, 0.184%
Top setup, SS, func / tiles_off         +60.0 / +60.0 ps    +10.3 / +16.2 ps    +36.4 / +33.3 ps
Top setup, SS, shift                    +146.4 ps           +166.1 ps           +162.5 ps
Top hold, func / tiles_off / shift      +3.2 / +5.3 /       +3.6 ps in each     +9.4 / +10.7 /
                                        +3.2 ps                                 +9.4 ps
Hub power at the workload               120.09 mW           120.39 mW           120.11 mW
Top placed cells, cell area             16,090, 1,896 um2   16,319, 1,927 um2   17,691, 2,028 um2
Top spare cells, their power            209, 0.021 mW       209, 0.021 mW       \-
Top die area                            147,694 um2         147,694 um2         147,694 um2
Top clock latency, skew, pin slew (TT)  867 ps, 80.9 ps,    1,059 ps, 94.7 ps,  916 ps, 39.5 ps,
                                        34.6 ps             33.4 ps             41.6 ps
Top VDD, VDD_TST, VSS drop              1.295%, 0.910%,     1.948%, 0.910%,     1.70%, 0.91%,
                                        1.097%              1.356%              1.27%
Top SLVT share                          6.57%               9.88%               \-
Top mutants, all and control            23 of 30, 19 of 20  23 of 30, 19 of 20  23 of 30, 19 of 20
Top coverage, lines and branches        99.2%, 96.1%        99.2%, 96.1%        99.2%, 96.1%
DRC windows, top and tile               297 of 1,482,       as 1.2              as 1.2
                                        36 of 98
======================================  ==================  ==================  ==================

The top's hold figures are the worst of each mode over SS, TT and FF (the
worst, +3.2 ps, is at SS; FF reads +4.1 ps). The spare cells' power is that
of ``make spare-power`` on the candidate's layouts, whose spare cells and
their nets are those of the release: the timer prices them at TT with every
clock at its period and their inputs tied, so it is the leakage of the 308
and 209 cells and the clock pins of the 28 and 19 spare flops. The hub's
spare cells draw 0.288 mW.

The own checks gave the next results (``make signoff``, R8): 0 of 2,016
tile outputs unclamped; SLVT 6.57% top and 0.02% tile; tile utilization
55.89% with channels of 8.640 um; ``ir_total`` VDD 1.295% at the workload
(the top's own), VDD_TST 1.53% and VSS 1.77% at 1.25 times the workload
(limit 3%); no V0 left inside M1 in either GDS (1,360,241 V0 shapes in the
tile, 15,409,397 in the top); the four-state and reset-known runs passed
with both SRAM models; 20 tile chains of 286 to 369 flops and 168 hub
chains of 52 to 369 flops shifted, the spare flops among them; flat timing
setup +49.8 ps at SS and hold +9.7 ps at FF in func and tiles_off, and
+412.0 ps and +12.8 ps in shift. Flat timing lists 1,953 drivers without
parasitics: the 9 open carry outputs of synthesis, and 1,944 outputs of
spare cells, which join no net.

The tile's scan links, timed before hold repair on the release layout
(``make hold-causes``, R7's tile, which T10 is), have none under 9 ps and 6
under 15 ps, against 2 and 18 for release 1.1's order on the same layout.

4. Targets of release 1.2
=========================

The targets that the plan set are given in the next table, with the
release's figure. The counts come from ``make cell-counts`` on the release
layouts (``cell_counts.rst``); the power bounds add the spare cells' own.

==============================================  ===============  ==============  ======
Target                                          Bound            1.2             Met
==============================================  ===============  ==============  ======
Tile utilization without the spare cells        56% +- 0.5       55.89%          yes
Channels, top die, bumps                        10 um, as 1.1    8.640 um, as    yes
                                                                 1.1
Top grid                                        as 1.1           M5 pairs every  no
                                                                 2.7 um between
                                                                 the banks
Detailed routing with no marker, both levels    0                0               yes
Tile scan wiring                                13,896 um        16,009 um       no
Tile global route overflow                      13 (aim 2)       7               yes
Tile hold buffers                               475              410             yes
Top hold buffers                                2,442            649             yes
Tile power at the workload                      11.512 mW        11.631 mW       no
Hub power at the workload                       120.398 mW       120.088 mW      yes
Spare cells at both levels as planned           plan             308 and 209     yes
No wire edit by coordinate, V0 check            none, pass       none, pass      yes
Tile sign-off                                   PASS             PASS            yes
Top sign-off open only on the mutants           OPEN             OPEN            yes
Every own check                                 pass             pass            yes
Setup at SS, func (tile, top) and tiles_off     +10 ps           +83.8, +60.0,   yes
                                                                 +60.0 ps
Hold at sign-off, every mode and corner         0                +12.5, +3.2 ps  yes
Tile port, repair, clock tree buffers (1.0's)   462, 1,765, 494  459, 1,683,     yes
                                                                 439
Top clock tree buffers (1.0's)                  493              444             yes
Top port buffers (1.0's)                        2,735            2,719           yes
Top repair buffers (1.0's)                      5,124            5,273           no
==============================================  ===============  ==============  ======

The targets that stay open, with their causes:

- The top's grid, which the plan kept as release 1.1's. On the candidate's
  layout the top failed its sign-off on the VDD drop (1.948% against 1.9%,
  TS10) at the west edge of the rows between the banks, and the one change,
  M5 pairs every 2.7 um over those rows in place of every 5.4 um, cures it
  at its cause (1.295%, TS11); the top's die, bumps, strip and trunk stay as
  they were. Keeping the grid would need the cells kept back from that
  edge, a placement change that no run has tried.

- The tile's scan wiring, 16,009 um against 13,896. Three orders aimed at
  it (``hold_recovery.rst``, section 6.2): the location start improved under
  the same prices (expected links under 9 ps left), the skew-priced order O1
  (15,948 um) and prices lowered to the judging figures (O3, 13,594 um on
  the clk chains alone plus 780 on tck, with links under 9 ps admitted). The
  tree's leaves interleave, so short wiring and few links across a leaf
  cannot both be had.
- The tile's power, 11.631 mW against 11.479 plus 0.033 for the spares. The
  tile's clock power rose from 2.262 to 2.444 mW because the tree at the
  56% outline has 439 buffers against 364 (374 leaves against 305). Skew
  limits of 50 and 60 ps left it at 439; placement densities of 0.58 and
  0.66 gave 379 and 362 but more hold buffers (530) or more port buffers
  (465 against 462); hanging the spare flops on leaves after the tree gave
  450; leaves of up to 40 registers (T11) gave 345 and 11.518 mW, still
  0.006 mW over, and the top on that tile failed hold on ``st_data``
  (section 2).
- The top's repair buffers, 5,273 against 5,124. Sizing alone in the setup
  repair after the tree (B3) is in; on the new tile the count rose from
  release 1.1's 5,268, and B3's 5,117 was reached on release 1.1's tile.

5. Hand-off views
=================

``make handoff`` wrote 23 files to ``build/handoff``. The checksums from
its ``MANIFEST.txt`` are given in the next table (first 16 hex digits of the
SHA-256).

=========================  ===========  ================
File                       Bytes        SHA-256
=========================  ===========  ================
tomur_tac.gds              227,632,754  7b45cbebc08c2783
tomur_tac.lef                  456,488  09d1909803e18ea4
tomur_tac.v                  1,742,864  f08fa0893b7dd84b
tomur_tac.spef              26,100,224  a0d267b553e9ee46
tomur_tac_ss.lib             8,775,059  b639b74e25717a1e
tomur_tac_tt.lib             8,918,069  56eaacd133df1047
tomur_tac_ff.lib             8,997,566  94ff44a1205098da
tomur_tac.func.sdc           1,246,129  96c03a6b5f21c3a1
tomur_tac.tiles_off.sdc      1,381,994  3e4b887be2234ab1
tomur_tac.shift.sdc          1,231,300  2c006bb09a048890
tomur_tac.upf                    2,350  5b7aba87da5d1f6b
tac_tile.gds                46,255,924  0b303537025bc878
tac_tile.lef                    74,088  5943a9b9432fc4b0
tac_tile.v                   3,865,911  02cd8a039f211d63
tac_tile.spef               22,809,908  804f9f07ed871618
tac_tile_ss.lib              1,269,538  191b38f65d1a71de
tac_tile_tt.lib              1,217,117  0faaef16dd0659b0
tac_tile_ff.lib              1,252,654  98b7a969c2d621a5
tac_tile.func.sdc              219,598  6724a169f55488ef
tac_tile.shift.sdc             219,638  41f339db62d3d76a
ir_tomur_tac_VDD.png            29,679  670392530b881bd3
ir_hub_VDD_TST.png              32,558  31f8732c1175f9f1
ir_hub_VSS.png                  49,893  b52acfe78b0274b2
=========================  ===========  ================

The tile's views are byte-identical to the candidate's (R7), since T10 is
its tile. The macro's abstract keeps its size and pins (``doc/integration.rst``,
section 3). The IR maps name runs TS11 and S20 in their titles. Each
hand-off SDC holds the reference register of every port budget with its
arrival at SS, TT and FF, for example ``clk`` at
``u_spine.g_tile[0].stream_q[30]``, 705.1, 515.3 and 406.7 ps, and the
tile's at ``g_response[2].u_resp_queue.g_entry[1].word[3]``, 246.8, 172.5
and 130.6 ps.

6. Failed or unchecked
======================

- The top's mutant check stays open at 23 of 30 (26 needed), with the same
  seven survivors as release 1.1 (``top_mutants.rst``), so the top and the
  hub are not signed off.
- The flow repairs hold with SS and FF loaded in one session, where the
  port budget's reference register is chosen over both corners and reads
  input-port paths up to 23.6 ps too well at FF (H3). The routed repair's
  14 ps hold margin covers the release layout (+3.2 ps at sign-off), not
  E16 (-2.8 ps); a repair of hold in a session of FF alone is the next
  step, and the tile with bounded leaves (T11) waits for it.
- DRC ran on the sampled windows only (36 of the tile's 98, 297 of the top's
  1,482). The own V0 check reads every V0, but no other rule is checked over
  the whole die.
- The V0 mend found nothing to mend on the release layouts, since the
  router keeps vias into pins on M1; its moves were shown on release 1.1's
  routed tile, and its stop on a layout with a blocked track.
- The spare cells' power is the timer's estimate at TT with tied inputs,
  not a figure of the sign-off's power run, which counts them within the
  levels' totals.
- The top's hold at sign-off is +3.2 ps at SS, within the 14 ps that the
  routed repair keeps by the flow's reading.
- The log banks are the kit's ``fakeram_256x64`` stand-ins, with an empty GDS
  cell and a typical timing view only.
- The own four-state and reset-known runs write no SRAM word, so neither SRAM
  model's write is exercised by them (the sign-off bench writes the log).
- The top's IR run holds each tile's supply as one node, and the VDD map has
  no points inside the SRAMs.
- The APB readout rate conflicts with the stall rule of the requirements (R3),
  as the README states.
