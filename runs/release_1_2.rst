.. ---------------------------------------------------------------------------
.. release_1_2.rst  release 1.2, a new base with spare cells, a clean run
.. ---------------------------------------------------------------------------

================================================
Release 1.2 candidate, runs R7, S18 and TS10
================================================

The candidate for release 1.2 is commit 251338e. It is a new base for later
changes: the tile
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
  die, tile pitch, strip, bump array, grids and clock trunk; the channels
  widen from 6.048 to 8.640 um.
- Both levels carry groups of eleven spare cells (specification, section
  7.1): 28 groups in the tile, 19 in the top. The spare flops are on the
  chains of their clock.
- Detailed routing keeps vias into pins on M1, and the fill stage's V0 mend
  (``flow/v0_mend.tcl``) searches every layout for a V0 under routed M1 and
  moves the vias, or stops with the place named. The hand wire edits are
  gone.
- The top's hold repair cures the ends that miss its margin and pads none
  that meet it narrowly, and its routed repair keeps 8 ps in place of 5 ps
  (``hold_recovery.rst``, section 6.4).
- The top's setup repair after the tree sizes and swaps without buffering,
  as at global route (run B3 of release 1.1's attempts).
- The repairs keep the nets that ``test_mode`` holds within their slew
  limits, as those of ``scan_en``.

1. Environment
==============

A fresh clone of 251338e in ``/work/release7``, with ``build`` linked to an
empty folder, ran each step in turn under

::

    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--record
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make handoff
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make ci

``PATH`` held the installed tools, and no other variable was set. ``make
signoff`` ran ``signoff run ... -j 8`` at both levels and then the own checks
(run R7). It took 69 minutes and exited 2, because the top's sign-off
ended SIGNOFF FAIL and make stopped before the own checks. ``make own-checks``
then ran in the same clone and environment. ``make handoff`` took 42 s and
exited 0. ``make ci`` ran for 16 minutes and exited 2 on its floorplan
check: the top's placement held 253 cells in the SRAM halos before
legalization, over the check's 1%. They were 66 setup repair buffers, 126
port buffers of the bundles that cross the banks and 61 other cells, which
legalizing moves out. The top's placement stage now ends on legal places
(commit after the candidate), which gives 0 there; that flow has not been
through a sign-off run.

A first run of the same kind (R6, commit a63bbea) gave the tile SIGNOFF PASS
(run S17) and was stopped during the top's sign-off (TS9), whose electrical
check had failed: one INVx1 of the tiles' reset gates, under ``test_mode``'s
case analysis in the flow, drove 84 um of wire to three tiles' gates at
350 ps of slew at SS, over the 320 ps limit (four pins over). The repairs
now lift ``test_mode``'s case analysis as they lift ``scan_en``'s, and R7
followed. R6's tile layout equals R7's, byte for byte.

2. Verdicts and figures
=======================

=========  ======  ==============  ===========================================
Level      Run     Verdict         Checks
=========  ======  ==============  ===========================================
tac_tile   S18     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac  TS10    SIGNOFF FAIL    27 pass, ir failed (VDD 1.948% against
                                   1.9%), mutants open (23 of 30, listed in
                                   ``signoff/pending``), 5 not applicable
=========  ======  ==============  ===========================================

Both layouts (tile T10, top E12) are byte-identical to the candidate build
from which the counts below were taken, and T10 to R6's tile. The main
figures are given in the next table, beside release 1.1 (runs S16 and TS8).

======================================  ==================  ==================
Figure                                  1.2 (S18, TS10)     1.1 (S16, TS8)
======================================  ==================  ==================
Tile setup, SS, func / shift            +83.8 / +413.4 ps   +123.5 / +341.5 ps
Tile hold, FF                           +12.5 ps            +11.1 ps
Tile power at the workload              11.631 mW           11.479 mW
Tile leakage / clock power              4.6 uW / 2.444 mW   4.6 uW / 2.262 mW
Tile placed cells, cell area            29,012, 4,781 um2   28,710, 4,744 um2
Tile spare cells, their power           308, 0.033 mW       \-
Tile die area                           8,981 um2           9,376 um2
Tile core                               130.896 x 65.340    133.488 x 66.960
                                        um                  um
Tile utilization (utilization.py)       55.89%              53.44%
Tile scan wiring (flop to flop)         16,009 um           22,079 um
Tile global route overflow              7 tracks            13 tracks
Tile clock latency, skew, pin slew      244 ps, 31.8 ps,    249 ps, 33.4 ps,
                                        37.2 ps             39.6 ps
Tile VDD_TST and VSS drop               0.316%, 0.319%      0.215%, 0.184%
Top setup, SS, func / tiles_off         +10.3 / +16.2 ps    +36.4 / +33.3 ps
Top setup, SS, shift                    +166.1 ps           +162.5 ps
Top hold, FF, func / tiles_off / shift  +3.6 ps in each     +9.4 / +10.7 /
                                                            +9.4 ps
Hub power at the workload               120.39 mW           120.11 mW
Top placed cells, cell area             16,319, 1,927 um2   17,691, 2,028 um2
Top spare cells, their power            209, 0.021 mW       \-
Top die area                            147,694 um2         147,694 um2
Top clock latency, skew, pin slew (TT)  1,059 ps, 94.7 ps,  916 ps, 39.5 ps,
                                        33.4 ps             41.6 ps
Top VDD, VDD_TST, VSS drop              1.948%, 0.910%,     1.70%, 0.91%,
                                        1.356%              1.27%
Top mutants, all and control            23 of 30, 19 of 20  23 of 30, 19 of 20
Top coverage, lines and branches        99.2%, 96.1%        99.2%, 96.1%
DRC windows, top and tile               297 of 1,482,       297 of 1,482,
                                        36 of 98            36 of 98
======================================  ==================  ==================

The spare cells' power is that of ``make spare-power`` on the same layouts:
the timer prices them at TT with every clock at its period and their inputs
tied, so it is the leakage of the 308 and 209 cells and the clock pins of
the 28 and 19 spare flops. The hub's spare cells draw 0.288 mW.

The own checks gave the next results (``make own-checks``, R7): 0 of 2,016
tile outputs unclamped; SLVT 9.88% top and 0.02% tile; tile utilization
55.89% with channels of 8.640 um; ``ir_total`` failed on the top's VDD drop
(1.948% against 1.9%), with VDD_TST 1.53% and VSS 2.09% at 1.25 times the
workload (limit 3%); no V0 left inside M1 in either GDS (1,360,241 V0
shapes in the tile, 15,414,436 in the top); the four-state and reset-known
runs passed with both SRAM models; 20 tile chains of 286 to 369 flops and
168 hub chains of 52 to 369 flops shifted, the spare flops among them; flat
timing setup +41.0 ps at SS and hold +7.8 ps at FF in func and
tiles_off, and +313.8 ps and +9.1 ps in shift. Flat timing lists 1,953 drivers without parasitics: the 9
open carry outputs of synthesis, and 1,944 outputs of spare cells, which
join no net.

The tile's scan links, timed before hold repair on the release layout
(``make hold-causes``), have none under 9 ps and 6 under 15 ps, against 2
and 18 for release 1.1's order on the same layout; the top's have 2 and 4.
The top's port classes have no end under 5 ps at FF but ``st_data`` (54
ends, all under 5 ps before repair, as in release 1.1).

3. Targets of release 1.2
=========================

The targets that the plan set are given in the next table, with the
candidate's figure. The counts come from ``make cell-counts`` on R7's
layouts (``cell_counts.rst``); the power bounds add the spare cells' own.

==============================================  ===============  ==============  ======
Target                                          Bound            1.2             Met
==============================================  ===============  ==============  ======
Tile utilization without the spare cells        56% +- 0.5       55.89%          yes
Channels, top die, grids and bumps              10 um, as 1.1    8.640 um, as    yes
                                                                 1.1
Detailed routing with no marker, both levels    0                0               yes
Tile scan wiring                                13,896 um        16,009 um       no
Tile global route overflow                      13 (aim 2)       7               yes
Tile hold buffers                               475              410             yes
Top hold buffers                                2,442            753             yes
Tile power at the workload                      11.512 mW        11.631 mW       no
Hub power at the workload                       120.395 mW       120.394 mW      yes
Spare cells at both levels as planned           plan             308 and 209     yes
No wire edit by coordinate, V0 check            none, pass       none, pass      yes
Tile sign-off                                   PASS             PASS            yes
Top sign-off open only on the mutants           OPEN             FAIL (IR)       no
Every own check                                 pass             ir_total fails  no
Setup at SS, func (tile, top) and tiles_off     +10 ps           +83.8, +10.3,   yes
                                                                 +16.2 ps
Hold at sign-off, every mode and corner         0                +12.5, +3.6 ps  yes
Tile port, repair, clock tree buffers (1.0's)   462, 1,765, 494  459, 1,683,     yes
                                                                 439
Top clock tree buffers (1.0's)                  493              556             no
Top port buffers (1.0's)                        2,735            2,682           yes
Top repair buffers (1.0's)                      5,124            5,337           no
Top hold outside the port classes, classes      1,047, 4,129     319, 434        yes
==============================================  ===============  ==============  ======

The targets that stay open, with their causes:

- The top's VDD drop, 1.948% against 1.9%, worst at the stream input
  buffer ``input6474`` at (562.1, 126.1) um by the north edge between the
  log banks. The ``st_data`` port and hold buffers gather there (288 hold
  buffers on ``st_data`` against 234 in release 1.1, whose layout read
  1.70%; run R3 read 1.81% at the same place). No attempt has aimed at it
  yet, and the row stands in ``signoff/pending``. The top's sign-off is
  therefore FAIL, not OPEN, and ``ir_total`` fails with it.
- The tile's scan wiring, 16,009 um against 13,896. Three orders aimed at
  it (``hold_recovery.rst``, section 6.2): the location start improved under
  the same prices (expected links under 9 ps left), the skew-priced order O1
  (15,948 um) and prices lowered to the judging figures (O3, 13,594 um on
  the clk chains alone plus 780 on tck, with links under 9 ps admitted). The
  tree's leaves interleave, so short wiring and few links across a leaf
  cannot both be had.
- The tile's power, 11.631 mW against 11.479 plus 0.033 for the spares. The
  tile's clock power rose from 2.262 to 2.444 mW because the tree at the
  56% outline has 439 buffers against 364 (374 leaves against 305; the
  builder reports leaves bound by slew and by room in the rows). Skew limits
  of 50 and 60 ps left it at 439, placement densities of 0.58 and 0.66 gave
  379 and 362 but more hold buffers (530) or more port buffers (465 against
  462), and hanging the spare flops on leaves after the tree gave 450. None
  was taken into the candidate.
- The top's clock tree, 556 buffers against 493, after the spare flops and
  the new tile (``hold_recovery.rst``, section 6.4, runs P13 to P16).
- The top's repair buffers, 5,337 against 5,124. Sizing alone in the setup
  repair after the tree (B3) is in, but on the new tile the count rose from
  release 1.1's 5,268.

4. Hand-off views
=================

``make handoff`` wrote 23 files to ``build/handoff``. The checksums from
its ``MANIFEST.txt`` are given in the next table (first 16 hex digits of the
SHA-256).

=========================  ===========  ================
File                       Bytes        SHA-256
=========================  ===========  ================
tomur_tac.gds              227,494,992  6850135383278f47
tomur_tac.lef                  456,488  09d1909803e18ea4
tomur_tac.v                  1,774,436  eaecababb103deab
tomur_tac.spef              26,065,633  aae444adfa0b6745
tomur_tac_ss.lib             8,870,463  82e833495ad5e6f3
tomur_tac_tt.lib             8,810,726  d36610ce3c95f8ce
tomur_tac_ff.lib             9,076,924  694407789feee461
tomur_tac.func.sdc           1,246,351  efb6111b10ac17b5
tomur_tac.tiles_off.sdc      1,387,588  11aa7849f87d8095
tomur_tac.shift.sdc          1,231,522  46f6b175e85d4b7a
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
ir_tomur_tac_VDD.png            29,646  78dc3608d9691ff5
ir_hub_VDD_TST.png              32,537  3c7571cfa86a2930
ir_hub_VSS.png                  48,780  9ced2aaac3f93505
=========================  ===========  ================

The tile's abstract is new: 133.056 by 67.500 um, with its pins in the same
order along the north edge. The macro's abstract keeps its size and its
west-edge and stream pins' rule, and its channel pins moved with the tile's
(``doc/integration.rst``, section 3). The IR maps of the hand-off folder name
runs TS6 and S14 in their titles, the Makefile's default labels at this
commit; their data are those of TS10 and S18, and the maps in ``runs/`` were
drawn again with the right labels. Each hand-off SDC holds the reference
register of every port budget with its arrival at SS, TT and FF, for example
``clk`` at ``u_spine.g_half[1].stream_q[26]``, 707.0, 515.4 and 405.3 ps,
and the tile's at ``g_response[2].u_resp_queue.g_entry[1].word[3]``, 246.8,
172.5 and 130.6 ps.

5. Failed or unchecked
======================

- The top's sign-off failed on the VDD drop, and its mutant check stays
  open at 23 of 30 (26 needed), so the top and the hub are not signed off
  and release 1.1 stays the last release.
- ``make signoff`` stopped after the top's sign-off, so its own checks ran
  as ``make own-checks`` afterwards, in the same clone and environment.
- DRC ran on the sampled windows only (36 of the tile's 98, 297 of the top's
  1,482). The own V0 check reads every V0, but no other rule is checked over
  the whole die.
- The V0 mend found nothing to mend on R7's layouts, since the router now
  keeps vias into pins on M1; its moves were shown on release 1.1's routed
  tile, and its stop on a layout with a blocked track.
- The spare cells' power is the timer's estimate at TT with tied inputs,
  not a figure of the sign-off's power run, which counts them within the
  levels' totals.
- The top's setup in func at SS is +10.3 ps, within 0.3 ps of the plan's
  bound, and its hold at FF +3.6 ps.
- The log banks are the kit's ``fakeram_256x64`` stand-ins, with an empty GDS
  cell and a typical timing view only.
- The own four-state and reset-known runs write no SRAM word, so neither SRAM
  model's write is exercised by them (the sign-off bench writes the log).
- The top's IR run holds each tile's supply as one node, and the VDD map has
  no points inside the SRAMs.
- The APB readout rate conflicts with the stall rule of the requirements (R3),
  as the README states.
