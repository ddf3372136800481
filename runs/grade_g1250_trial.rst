.. ---------------------------------------------------------------------------
.. grade_g1250_trial.rst  speed grade G1250, tile routed and top trial
.. ---------------------------------------------------------------------------

=============================================
Speed grade G1250, trial of both levels
=============================================

Speed grade G1250 runs ``clk`` at 800 ps (1.25 GHz). Its tile
``tac_tile-g1250`` is release 1.2's tile RTL, and its top
``tomur_tac-g1250`` is revision 1's patched RTL, both laid out again on the
base's outlines, pins, bumps and grids (specification, section 8). This
record covers the first part of the grade: the bench at both grades' clocks,
the grade tile routed and signed off with its views, and the grade top on
those views through global routing. Nothing of the grade is signed off.

1. Runs
=======

The runs of this record are listed in the next table. GP runs are the grade
top's flow through global routing; each one starts from synthesis, and its
figures are those of its last stage. EX runs were made on a scratch copy of
the grade top's RTL, which no build reads.

=======  ==========================================================  ==================================
Run      What                                                        Result
=======  ==========================================================  ==================================
BC1      base tile, release 1.2's top and revision 1 rebuilt in an   DEF and GDS of the tile and the
         empty folder after the grade's first flow changes           top equal to release 1.3's
GB1      bench of the five configurations, ``--only                  every run passes at 0.889 and
         lock,design,bench``, with the bench at each grade           0.800 ns (section 2)
GT1      grade tile, synthesis to GDS and views                      routed, 0 router violations
GS0      ``signoff run signoff/tac_tile-g1250.toml`` on GT1 with     FAIL on bench, power, ir and
         the bench as it was                                         record alone (section 3)
GS1      the same with the bench at each grade, ``--record``         FAIL on gatesim alone (section 2)
GB2      GB1 again after the resets run's fix                        every run passes at both grades
GS2      GS1 again after the fix                                     see section 3
GP1      grade top on GT1's views with the base's flow settings      SS setup -62.7 ps (flow, two
                                                                     corners)
GP2      GP1 with the trunk on M6 and M7 from BUFx24, and hold       SS setup -51.3 ps, FF hold +6.3 ps
         repaired in a session of each corner (FF, then SS)
GP3      GP2 with the corner sessions swapped (SS, then FF) and      no change in the tree; FF hold
         the tree builder's useful skew (40 ps)                      met, SS setup worse
GP4      GP3 without useful skew, the tiles' clock pins off the      mean ``clk`` arrival at SS from
         local trees while they are built                            803 to 650 ps
GP5      GP4 with BUFx8 and BUFx12 in the local trees                SS setup -28.8 ps, FF hold -1.9 ps
GP6      GP5 with the base's side pins (GP1 to GP5 had the pin       SS setup -55.6 ps, hold buffers
         placer's)                                                   at the ``st_valid`` port
GP7      GP6 with port budgets referenced to each corner's mean in   FF hold of the input ports as a
         the two-corner repairs                                      single-corner session's
GP8      GP7 with the references picked on the estimated wires       func -43.5, tiles_off -44.2 ps,
                                                                     hold met at SS and FF
GP1r     GP1's settings again with the scripts of GP8                func -80.2 ps
RX1      GP8's settings on a scratch copy of the flow whose          routed: SS setup -52.4 ps, hold
         routing reads the hold stage, routed and repaired           +1.4 ps (flow, two corners)
EX1      GP8 with the ingress register loaded by an enable in        func -143.9 ps
         place of its clock gate
EX2      GP8 with the ingress clock gate enabled by ``st_valid``     func -45.7 ps
         alone
=======  ==========================================================  ==================================

The timing figures of sections 4 and 5 come from ``make stage-timing``,
which opens a stage in one mode and one corner a session, estimates the
wires, reads the constraints again on them, as sign-off picks the budgets'
reference register on extracted wires, and groups the worst paths by start
and end. Up to GP7 the script read the constraints before the wires, and
its figures for the port paths were up to 50 ps worse than those of the
final script, so only the flow's own figures of GP1 to GP7 are compared
below, beside GP8 and GP1r measured with the final script.

2. Bench at each grade
======================

The bench takes ``clk`` from ``+period_ns``, which the sign-off command adds
from the design file, and runs it there when the value lies within 1% of a
grade's period (0.889 or 0.800 ns). Any other value, or none, ends the run
with BENCH FAIL. At 0.800 ns ``pclk`` and ``tck`` run at 3.991 and 19.957 ns,
0.2% fast, so that their edges move 9 and 43 ps a period against ``clk`` and
meet every picosecond of its period; fast rather than slow, so that a 20 ns
reset still spans five ``pclk`` periods and one ``tck`` period. At 0.889 ns
they stay at 4 and 20 ns, where their edges already drift through the
``clk`` period. The four-state and reset-known benches run ``pclk`` and
``tck`` at 3.991 and 19.957 ns at both grades, since at 0.889 ns with exact
periods the reset-known run met ``pclk`` only between 0.145 and 0.666 ns.
The readout check follows the period (18 ``clk`` cycles a record at 0.889
ns, 20 at 0.800 ns), and so do the watchdog and the waits that the ``pclk``
side sets. The scan shift bench keeps the shift clock.

The runs of GB1 are given in the next table (``signoff run ... --only
lock,design,bench -j 4``). Revision 0 at 0.800 ns ran from a scratch copy of
the design file and configuration, which is not kept.

==========================  ==========  =======  ================================================
Configuration               ``clk``     Result   FIGURE lines
==========================  ==========  =======  ================================================
``tac_tile``                0.889 ns    pass     as in R9: 1,000 beats a kilocycle, latency 5,
                                                 workload 491 to 2,277 ns, readout 18
``tomur_tac``               0.889 ns    pass     as in R9
``tomur_tac-r1``            0.889 ns    pass     as in R9
``tac_tile-g1250``          0.800 ns    pass     1,000, latency 5, workload 477 to 2,084 ns,
                                                 readout 20
``tomur_tac-g1250``         0.800 ns    pass     as ``tac_tile-g1250``
revision 0                  0.800 ns    pass     as ``tac_tile-g1250``
==========================  ==========  =======  ================================================

At 0.889 ns the FIGURE, BENCH and summary lines of every run equal R9's,
since the phase sweep there changes no period. The phase ranges met, as the
handshake and reset runs print them (earliest and latest ``pclk`` or
``tck`` edge after a ``clk`` rise, and the widest step between the phases
met), are given in the next table.

===============================  ==============================  ==============================
Run                              0.889 ns                        0.800 ns
===============================  ==============================  ==============================
``pclk``, every run              0.000 to 0.888 ns, step 0.001   0.000 to 0.799 ns, step 0.001
``tck``, handshakes              0.002 to 0.886, step 0.062      0.002 to 0.791, step 0.012
``tck``, resets                  0.000 to 0.887, step 0.003      0.000 to 0.799, step 0.006
``tck``, reset_min               0.000 to 0.887, step 0.004      0.000 to 0.799, step 0.005
four-state, ``pclk``, ``tck``    0.000 to 0.888, 0.000 to 0.882  0.000 to 0.799, 0.005 to 0.798
reset-known, ``pclk``, ``tck``   0.014 to 0.888, 0.007 to 0.861  0.004 to 0.796, 0.005 to 0.779
===============================  ==============================  ==============================

The first whole sign-off of the grade tile with this bench (GS1) failed its
gate-level runs of ``test=resets`` with random starting states 2 and 3, on
both netlists: ``RECORD_READY after rst_n: read of 0x004 gave 00000231,
expected 00000000 under 00000001``. The RTL bench built the same way failed
in 5 of 30 starting states at 0.800 ns and in none at 0.889 ns, and with the
stream held off across the ``rst_n`` section in none at either. The cause
is the bench's: beats taken after ``rst_n``'s release go on making records,
and at 800 ps the first of them reached the read buffer before the STATUS
read that expects the log empty. The stream is now held off from the
release until the log has been read (commit 3859265), so the check sees
only what ``rst_n`` left; no beat is offered during ``rst_n`` either way.
At 0.889 ns the resets run's summary changes from 6,822 beats and 582
records (R9) to 6,695 beats and 591 records; no FIGURE line changes. The
five configurations' benches passed again at both grades after it (GB2),
and GS2 repeated the grade tile's sign-off.

The four-state and reset-known runs on the routed tops of release 1.2 and
revision 1, with both SRAM models, passed at both periods (16 runs). ``make
bench-period-break`` sees the bench fail at 0.850 ns and pass at 0.800 and
0.889 ns; with release 1.3's bench it exits 1, since that bench passes at
0.850 ns and states no period. ``make r1-bench-breaks`` still fails release
1.2's RTL and the six wrong patches with R9's lines and passes revision 1,
and ``make port-rules`` catches 9 of 9 and 2 of 2.

The changes are in ``tb/tomur_tac_tb.sv`` (+187, -45 lines),
``tests/xprop_tb.sv`` and ``tests/reset_known_tb.sv`` (+109, -3 each),
``scripts/simulation.py``, ``xprop_sim.py`` and ``reset_known_sim.py``
(``--period-ns``, which refuses any value but a grade's) and
``eco/r1/bench.patch``, regenerated for its moved context with the same
added and removed lines. ``eco/r1/checks.patch``, ``eco/r1/model.patch``
and ``model/`` are unchanged.

Weaknesses of the bench: the PHASE lines are printed, not checked, so a
later period change that stopped the sweep would pass; at 0.889 ns the
handshake run meets ``tck`` in steps of 62 ps; the grades' periods are
written in the three benches and in ``scripts/simulation.py``; the stall
window of 48 ``clk`` cycles is kept in cycles at both grades (the largest
stall measured was 19 cycles at 0.889 ns and 18 at 0.800 ns).

3. Grade tile
=============

The grade tile GT1 keeps release 1.2's core, 130.896 x 65.340 um, and its die,
rows and 481 pins are those of the base tile (``scripts/same_outline.py`` on
both placements, part of ``make check-floorplan``). The next table gives its
figures beside run S21, the base tile of release 1.3's run R9. Slacks are
those of sign-off; cells and kinds come from ``scripts/cell_counts.tcl`` on
each final layout.

===================================  =====================  =====================
Figure                               Base, S21 (889 ps)     GT1, GS2 (800 ps)
===================================  =====================  =====================
Setup at SS, func and shift          +83.8, +413.4 ps       +72.2, +291.3 ps
Hold at SS and FF (both modes)       +37.0, +12.5 ps        +37.2, +13.5 ps
Mean ``clk`` arrival at SS           244.1 ps               260.2 ps
Clock skew, pin slew                 31.8 ps, 37.2 ps       24.7 ps, 38.9 ps
Placed cells, cell area              29,012, 4,780.8 um2    29,116, 4,817.3 um2
Utilization                          56.27%                 56.70%
SLVT share                           0.02%                  0.27%
Repair, hold, clock buffers          1,683, 410, 439        1,923, 542, 379
Global-route overflow, last pass     7 tracks               4 tracks
Wire, vias                           156,251 um, 299,314    160,134 um, 301,616
Power at the workload (TT)           11.631 mW              12.977 mW
Static drop, VDD_TST                 0.319%                 0.347%
Mutants caught                       96.7%                  96.7%
===================================  =====================  =====================

The flow's own last slack at SS was +68.3 ps, 3.9 ps under sign-off's. Power
rose 11.6% with the clock (clock tree power 2.444 to 2.703 mW), and the drop
0.347% against the 0.35% that the specification scaled from release 1.2.

The grade tile is 0.70 points over its 56% target (0.43 over the base
tile). The core is fixed, and the routed cells grew by 36.5 um2: 240 more
repair buffers and 132 more hold buffers at 800 ps, less 60 clock buffers
and 139 logic cells. The target is listed open.

GS0, on GT1 with the bench as it was, failed on four checks, each from the
bench alone: the bench kept 0.889 ns (bench), so the workload's power and
drop could not be taken at 0.800 ns (power, ir), and ``runs/signoff.csv``
had no row for the level yet (record). GS1 failed its gate-level runs of
``test=resets`` (section 2). GS2, after the fix, gave SIGNOFF PASS with 27
checks passed, ``drc`` on 36 of the die's 98 windows, and recorded its
figures in ``runs/signoff.csv``. The grade tile is signed off in its trial;
its views below are those that the grade top read. The last lines of GS2:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 626 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 739 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tac_tile-g1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The grade top's flow read the views of GT1 written one corner a session:

=======================  ==================================================================
View                     SHA-256
=======================  ==================================================================
``tac_tile.lef``         ``5943a9b9432fc4b096f211e593491e6817052c5ee446c4c86c58217d2cd919b4``
``tac_tile_ss.lib``      ``b4c73a3ef7f30310f74a84766e03f6cba122c3771470f24a01d9c75a5c5ded4b``
``tac_tile_tt.lib``      ``465e7bccb894766e5b895561a0057796f01d9bb5b75a740d7912f342869b4e91``
``tac_tile_ff.lib``      ``9a3976f13855c35ad111db28cf9f471f00ba7f942fe7a69d94fe080e32199588``
``final.def``            ``c88910fb2bca8890df8106b8bbddc968ed00074c45a79e05be6c97b3aa974b96``
``final.gds``            ``18bdbb867dd57b170029fda9ec1ce180ba956ad8eb97ba39f16dc6c7303e0ec9``
=======================  ==================================================================

The same views are the ``tac_tile`` macro of ``signoff/tomur_tac-g1250.toml``,
and every own check of the grade top reads the grade tile's folder.

4. Grade top through global routing
===================================

4.1 Figures
-----------

The grade top GP8 is given in the next table beside release 1.2's top at
the same stage (its flow's ``7_groute``, rebuilt byte for byte in BC1) and
beside GP1r, the grade top with the base's settings. Setup is at SS and hold
at SS and FF, each in a session of its own, on the global routes' estimated
wires. The mean ``clk`` arrival is the mean over the top's registers, as
the port budgets count from it.

==============================  ================  ================  ================
Figure                          Base, 889 ps      GP1r, 800 ps      GP8, 800 ps
==============================  ================  ================  ================
Setup func, worst and TNS       -38.8, -1,377     -80.2, -4,170     -43.5, -458
Setup tiles_off                 +19.8, 0          -78.1, -3,660     -44.2, -490
Setup shift                     +43.3             +114.9            +72.0
Hold func SS, FF                +2.3, +2.5        +17.0, +5.4       +20.5, +6.0
Hold tiles_off SS, FF           -3.3, +1.9        +17.0, +5.4       +20.5, +6.4
Mean ``clk`` arrival SS, FF     783.2, 456.1      827.3, 479.7      671.1, 406.2
Mean ``tck`` arrival SS         982.5             1,152.5           988.7
Cells (fill, taps out)          16,046            17,315            15,999
SLVT share                      6.59%             13.01%            24.88%
Clock tree buffers              444               \-                470
Hold buffers                    605               \-                712
Repair buffers                  5,273             \-                5,202
Overflow after the last pass    1 track           \-                5 tracks
==============================  ================  ================  ================

Setup in shift mode and at FF in every mode is met with margin in all
three. The top's utilization is 53% of its rows in GP8, as in the base.

Flat timing of GP8 with the routed grade tile (``make grade-flat-timing``,
the top's global routes estimated, the tile extracted, both corners in one
session as in the own checks) reads setup +30.1 ps at SS in func and
tiles_off and +253.9 ps in shift, and hold +20.5 ps at SS and +1.5 ps at FF
in func and tiles_off, +12.0 ps at FF in shift. It counts the tile's
registers into the mean arrival that the port budgets count from, which the
sign-off of the top, reading the tile's timing view, does not.

4.2 Worst paths
---------------

The worst classes of GP8 at SS in func are given in the next table. Depth
counts the cells on the path, and the shares split its data delay between
cells and wires.

==============================  ===============================  =====  =====  =====  ======
Start                           End                              Paths  Worst  Depth  Cell
==============================  ===============================  =====  =====  =====  ======
port ``st_valid``               ``u_ingress.u_data_gate`` (ENA)  1      -43.5  2      99%
port ``st_data[*]``             ``u_ingress.data[*]``            45     -24.9  5      95%
port ``st_valid``               ``u_ingress.valid``              1      +0.5   9      99%
``u_clk_reset.u_stage2``        port ``st_ready``                1      +4.1   7      96%
``u_spine.clamp_off_local[*]``  ports ``ch_wrp``, ``ch_si``      2      +7.6   7      95%
``u_power_seq.u_lost``          ``u_spine.*_b``, ``g_tile``      47     +71.7  16-17  63-78%
==============================  ===============================  =====  =====  =====  ======

Every failing path starts or ends at a stream port, whose budget is 490 ps
of the 800 and counts from the mean arrival. The reference register's
clock path is derated late by 5% for setup and the capturing register's
early by 5%, which takes about 70 ps of the 310 that are left at SS, and
the same derates ask about 45 ps of hold at FF of the paths from
``st_data``, which the hold buffers give at about 2.4 times that delay at
SS. The ingress clock gate ``u_data_gate`` takes ``st_valid`` through one
AND5 to its enable, whose setup at SS is 72 ps, against a clock pin that
comes about 160 ps before the mean, since the gate sits above the
registers that it clocks. The logic is two cells deep, so no placement
cures it. The tile's and the top's ``u_power_seq.u_lost`` paths, 16 and 17
cells deep, keep 72 ps.

In the base at 889 ps, the same classes keep the 89 ps of the longer
period: the worst there are the clamp enables to the channel ports.

4.3 What was tried
------------------

The changes are given in the next table, with the flow's own figures: setup
from its last session at SS and hold from its last at FF (GP1 from its
two-corner stage), and the mean ``clk`` arrival at SS on the global routes.
In GP2 the SS session came after the FF one and its sizing took FF hold
below zero again, so GP3 swapped them.

=====  =============================================  ==========  ==========  ===========
Run    Change                                         SS setup    Hold        Mean arrival
=====  =============================================  ==========  ==========  ===========
GP1    base settings                                  -62.7       -13.2       829 (SS)
GP2    trunk on M6 and M7, BUFx24; corner sessions    -51.3       +6.3        803
GP3    sessions SS then FF; useful skew 40 ps         -51.8       +6.4        803
GP4    tiles' pins off the local trees                -48.7       +5.4        650
GP5    BUFx8 and BUFx12 in the local trees            -28.8       -1.9        \-
GP6    base side pins                                 -55.6       +5.9        668
GP7    corner references in the two-corner repairs    -42.0       +1.1        669
GP8    references picked on the estimated wires       -43.6       +6.1        671
=====  =============================================  ==========  ==========  ===========

- The trunk on M6 and M7 from BUFx24 took 20 ps off the trunk's 467 ps at
  SS: its stages are bound by the buffers' own delay, not the wires.
- The tree builder's useful skew found no round that it kept (GP3), and the
  setting was taken out.
- The local trees had grown as deep as a tile's insertion delay, since the
  tiles' clock pins hung on them as sinks. Built without them, with each pin
  joined afterwards to the net of its tap's tree that brings its registers
  nearest the top's mean (the tap itself for all eight, 36 to 47 ps late),
  the mean arrival fell by 153 ps at SS (GP4).
- In a hold session at FF alone, the repair saw no setup at SS, and it put
  two buffers on ``st_valid`` ahead of both the clock gate's enable and the
  valid flop (GP6; the enable's path read -147.3 ps in a session that
  picked the reference before the wires). GP7 repairs hold with both
  corners loaded and the early budgets counted from the register nearest
  the fast corner's mean, the late ones from the slow corner's, so that the
  repair prices hold buffers against setup at SS; the corner sessions then
  only mend what is left.
- The flow picked the budgets' reference registers before the wires were
  estimated, up to 50 ps from the mean on the wires; GP8 picks them again on
  the global routes.
- EX1 and EX2 changed the RTL of the ingress on a copy. A load enable in
  place of the clock gate (EX1) put the enable through a 64-way fan-out and
  lost 100 ps. The clock gate enabled by ``st_valid`` alone (EX2) took the
  enable path from -43.5 to -29.4 ps, but the stream data and ``st_ready``
  paths then read -45.7 ps.

4.4 Hold views
--------------

On GP8's ``7_groute`` stage, the flow's two-corner session with the split
references read FF hold +3.1 ps, and a single-corner FF session +3.9 ps in
func and +3.2 ps in tiles_off on the same input-port paths (``st_data`` to
the ingress): within 0.8 ps. On GP1r, without the split, the two readings
were +5.8 and +5.4 ps. The 23.6 ps of H3 were seen on routed views of
release 1.2; whether the split closes them there is left for the routed
grade top.

4.5 Clock latency
-----------------

The sign-off figure ``clock_latency_ns`` is the largest mean arrival over
the clocks, modes and corners. For release 1.2's top it is 866.6 ps, the
mean ``tck`` arrival at SS (run MS2), while ``clk`` arrives on average at
722.4 ps at SS and 530.4 ps at TT; earlier records named the 867 ps a TT
figure, which it is not. GP8's estimated mean arrivals at SS are 671 ps for
``clk`` (783 ps in the base at the same stage) and 989 ps for ``tck``
(983 ps).

``clk``'s arrival is bound by the trunk: six BUFx24 stages over the 560 um
from the port at the north edge's centre to the farthest tile's tap take
445 ps at SS, and the local trees take the rest. ``tck`` comes from the west
edge and reaches every tile's segment pins, over the full 1.14 mm. The
sign-off figure therefore stays near 1 ns at SS unless ``tck`` gets a trunk
of its own; ``tck`` runs at 20 ns, so its latency costs no path any slack.
The aim of 650 ps is not met by the figure as sign-off defines it.

4.6 Pictures
------------

``grade_g1250_top.png`` shows GP8's placement and ``grade_g1250_tile.png``
GT1's, both drawn from the placed DEF.

5. CI
=====

``make ci`` runs, beside the checks of release 1.3, the lock, design and
bench checks of both grade configurations, the bench at a period of no
grade, the early check of the grade tile's placement and of the grade top's
synthesized netlist and placement, and the grade's floorplan and outline
checks. The mutant checks of release 1.2's top and of revision 1, whose
RTL is frozen, moved to ``make signoff``, which runs them in its whole
sign-off runs; the tile's stays in CI. The grade tile's whole sign-off is
``make signoff-tac_tile-g1250``. Where each check runs is given in the next
table.

==========================================  ===================  ==================
Check                                       ``make ci``          ``make signoff``
==========================================  ===================  ==================
lock, design, bench, coverage of            yes                  yes
``tac_tile``, ``tomur_tac``,
``tomur_tac-r1``
mutants of ``tac_tile``                     yes                  yes
mutants of ``tomur_tac``,                   no                   yes
``tomur_tac-r1``
lock, design, bench of ``tac_tile-g1250``,  yes                  no
``tomur_tac-g1250``
early check, grade tile's placement         yes                  no
early check, grade top's netlist and        yes                  no
placement
floorplan and outline checks                yes                  no
==========================================  ===================  ==================

On the grade top's synthesized netlist the early check judges whether
``set_false_path -setup -to`` the ``clk`` chains' scan outputs in
``tiles_off`` matches a path, which it does not until the top's own chains
are stitched; the command's help says that this is not judged while chains
are unstitched. The item stands open in ``signoff/pending`` with a reason
that starts with ``tool:``, and the early check of the grade top's placement,
whose chains are stitched, stands in: it passes its five checks.

A clean clone of commit 9fb9019 ran ``.ci/run`` with an empty ``HOME``
and exited 0 in 1,019 s (17 minutes), against 1,599 s for release 1.3's
``make ci`` in R9: the two tops' mutant checks left it, and the grade's
checks, the grade tile's layout and the grade top's placement joined it.

6. Plan for closure
===================

- RX1 routed GP8's settings, on a scratch copy of the flow whose detailed
  routing reads the hold stage (the committed flow routes from the
  two-corner stage), and repaired on the extracted wires: its repeat of
  GP8 was identical, and routed it read -52.4 ps on the ingress clock
  gate's enable and -34.6 ps on ``st_data[17]`` to the ingress register,
  hold +1.4 ps, 0 antenna violations. Release 1.2's routed top read about
  100 ps better than at global routing, on the clamp enables to the
  channel ports; the stream ports of the grade gain nothing from routing.
  The grade's route stage is to read the hold stage, as in RX1.
- The stream ports are the binding class, and their logic is one to two
  cells deep, so the change they need is in the RTL, as a patch on a copy
  of revision 1's tree. The ingress can keep its clock gate but take
  ``st_valid`` alone as its enable (EX2, a one-line change in
  ``tac_ingress.sv``): the data register then also loads a beat that is
  offered and not taken, which ``valid`` never passes on, so latency and
  cycle behaviour at the ports are unchanged. The bench and the locked model
  passed it at 0.800 ns on a scratch copy (``--only design,bench``, 17 of 17
  items, the same FIGURE lines as GB1); equivalence and mutants were not
  run. It took the enable path from -43.5 to -29.4 ps, and the stream data
  and ``st_ready`` paths then read -45.7 ps, so on its own it does not
  close the class. A register stage at the stream ports would free these
  paths but add one cycle of stream latency (5 to 6, within the
  requirement's 7); the locked model fixes the latency at exactly 5 cycles
  (``STREAM_LATENCY``), so by its text the locked bench would fail it, which
  was not run.
- The routed repair's hold margin (14 ps at FF) adds hold buffers on the
  stream inputs at 2.4 times their delay at SS; the margin is to be set
  against the split references' agreement with sign-off on the routed views.
- ``tck`` gets a trunk of its own if the latency figure is to come near
  650 ps.

7. Failed, open or unchecked
============================

- The grade top at global routing misses its setup target by 3.5 ps in
  func (-43.5 ps) and 4.2 ps in tiles_off (-44.2 ps), all on the stream
  ports (section 4.2).
- The grade tile's utilization is 56.70%, 0.70 points over its 56% target
  (section 3).
- The clock latency figure, as sign-off defines it, is set by ``tck`` near
  1 ns at SS and does not meet the aim of 650 ps (section 4.5). Release
  1.2's figure was named a TT figure in earlier records; it is the mean
  ``tck`` arrival at SS.
- The grade top's power at the workload was not measured: sign-off
  measures it on a routed layout, and the trial stops at global routing.
  The specification expects about 11% over release 1.2's 120.1 mW.
- The grade top's SLVT share rose from 6.6% in the base to 24.9% at the
  same stage (limit 35%), from sizing at 800 ps, which adds leakage.
- Flat timing at global routing counts the tile's registers into the port
  budgets' mean arrival, unlike the top's sign-off; its figures are not the
  sign-off's measure.
- Whether the split port references close H3's 23.6 ps on routed views is
  not yet known; at global routing both sessions agree within 0.8 ps.
- The own checks of the grade top (``make own-checks-g1250``) were not run,
  since the grade top is not routed.
- The figures of GP1 to GP7 from ``make stage-timing`` were taken before the
  script read the constraints again on the wires; only their flow figures
  are compared.
- The bench's weaknesses listed in section 2.
