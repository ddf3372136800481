.. ---------------------------------------------------------------------------
.. hold_recovery.rst  causes and cures of the hold buffers
.. ---------------------------------------------------------------------------

=============
Hold recovery
=============

Release 1.0 placed 36,023 hold buffers in the hub: 3,725 in each tile and
6,223 in the top (``cell_counts.rst``). This record gives what makes each
class of them fail hold at FF before any repair, the fixes taken for each
class, and the runs that judged them.

1. Causes
=========

1.1 Scan links
--------------

Runs H0 and H1 timed every scan link, a hold check at a scan input whose
path starts at a flop's output, in shift mode at FF, with
``scripts/hold_causes.tcl``. H0 read the release layouts' tree stage on the
database written before its hold repair (``make hold-causes``), on placement
parasitics. H1 ran the tree stage of both levels with its hold repair taken
out, in a scratch copy of the flow, and timed the links again at global
route, before that stage's repair. Each link is classed by the nets on the
two flops' clock pins: the same leaf net, two leaves of one parent net, or
apart. Skew is the capture clock's arrival less the launch clock's, after the
pessimism of their common path is credited, so it includes the derates on
the rest.

The tile's 7,237 links in H0 are given in the next table. The figures of H1
differ by at most 0.4 ps in the means, and the count under 15 ps grows from
1,916 to 1,920.

=========  ======  ===========  ==========  =========  ==============  =============
Class      Links   Worst slack  Mean skew   Most skew  Under 9 ps      Under 15 ps
=========  ======  ===========  ==========  =========  ==============  =============
Same leaf  3,084   +20.7 ps     0.3 ps      2.1 ps     0               0
Siblings   620     +15.4 ps     4.9 ps      11.5 ps    0               0
Apart      3,533   -1.9 ps      13.8 ps     29.2 ps    688             1,916
=========  ======  ===========  ==========  =========  ==============  =============

Every link that needs repair at the flow's margins crosses a branch. Without
skew the least slack of any link is +19.6 ps: a flop's clock-to-output and
its wire (42.7 ps on average, early-derated) less its scan-input hold (6.0
ps) and the 8 ps uncertainty. The flop's own hold is therefore never the
cause below a 19 ps margin. Placement stitches the chains by location before
the tree exists, so more than half of the links (4,153) join flops that the
tree then put on different leaves, under different clock gates or leaf
buffers, with 13.8 ps of skew on average and up to 29 ps.

The top's 1,948 links show the same: 1,116 on one leaf and 265 on siblings
have no link under 15 ps, and the 567 that lie apart hold all of the 162 under
5 ps and the 80 that miss outright (H0), with up to 63 ps of skew at the
tree and 89 ps at global route (H1), where the trunk's taps differ.

1.2 Margins
-----------

The flow repaired hold to margins beyond the constraints' own 8 ps of
uncertainty and 5% derates: the tile to 15 ps after the tree and at global
route and 20 ps on routed wires, the top to 5 ps and 10 ps. Two gaps decide
what they must cover.

- The flow's routed hold against sign-off's. On the five tile layouts of
  ``tile_flow.rst`` and ``tile_signoff.rst`` sign-off read hold 1.1 to 7.4 ps
  below the flow (layout 1: flow +11.1 ps, sign-off +4.3 ps). On the top's
  layouts E6 to E8 sign-off read it 2.5 to 3.2 ps above the flow (E6: +10.0
  and +12.5 ps, E7: +12.5 and +15.7 ps). Flat timing of the release hub (run
  R1, func at FF) puts the tile's worst register +17.0 ps against +17.6 ps in
  the tile's own sign-off, 0.6 ps lower.
- The drift from the tree to routing. At the tile it was 4.2 ps to global
  route and 2.8 ps more to routed wires in the release layout. The top moved
  from +8.6 to -4.9 ps and, on older tile views, from +7.2 to -47.7 ps
  (``top_clock_route.rst``), and the release layout from +8.4 to -21.6 ps.
  Each routed stage repairs again at its own margin, so the drift decides
  where buffers go, not how much hold is left at sign-off.

The tile's margin is therefore the widest routed gap, 7.4 ps, with the flat
loss of 0.6 ps, taken up to 9 ps at every stage. The top's routed margin can
fall to 5 ps, as sign-off has read its hold above the flow's on every layout
recorded.

1.3 Port classes of the top
---------------------------

The top's 4,129 hold buffers on its ports in release 1.0 sit on three
classes. Run H1 timed them at FF in func mode at global route before repair,
with the constraints' derates and then without them.

============================  ======  ===========  ==========  ===========  =================
Class                         Checks  Worst slack  Under 5 ps  Under 10 ps  Worst, no derates
============================  ======  ===========  ==========  ===========  =================
Tile ``ch_so`` pins           1,024   +0.1 ps      12          53           +42.2 ps
``ch_si``, ``ch_wrp`` ports   1,280   +22.1 ps     0           0            +63.9 ps
``st_data`` to the ingress    54      -43.2 ps     54          54           +4.4 ps
============================  ======  ===========  ==========  ===========  =================

A tile asks for ``ch_so`` 80 to 97 ps after its clock pin at FF, from its
own tree to the channel registers. The top's budget counts from the early
arrival of its reference register (414.2 ps at FF) and the check takes the
late arrival at the tile pin, with no common path credited between a port's
budget and a pin, so the 5% derates fall on both whole insertion delays: about
42 ps on the worst pin. A shorter uncommon path gives back about a tenth of
the insertion delay that it removes, that is 10 ps for every 100 ps at FF.
That would clear most of the 53 pins under 10 ps, but these are few at
global route: the release layout's 2,114 ``ch_so`` buffers came after setup
repair at global route sped up the port buffers, and from the routed
repair's 10 ps margin. The channel outputs keep 22 ps before any repair, and
their 1,601 buffers came the same way. ``st_data`` misses by 43 ps with the
derates and passes without, so its class needs buffers whatever the tree.

2. Fixes
========

2.1 Chains on the clock tree
----------------------------

The tree stage of each level now stitches the chains again once the tree is
built and before any repair (``scan_restitch`` in ``flow/scan.tcl``). Flops
are grouped by the net on their clock pins and the groups are walked down the
tree, nearest first, so that sibling leaves follow each other, with each leaf
in a snake of eight-row bands. Every chain keeps its ports, clock, length and
end rule, the port buffers stay, and repeaters left on the old links without a
load are removed. The order is written to ``scan_chains_cts.txt``, which the
scan shift checks read.

At the tile, links across a branch fell from 4,158 to 423 of 7,237, and the
scan wiring grew from 12,633 to 21,716 um, because a leaf's 16 flops (median)
spread over about 16 um and interleave with other leaves. Same-leaf links
average 2.6 um, against 1.7 um for the location order. At the top, links
across a branch fell from 830 to 209 of 1,948 and the wiring from 9,592 to
7,417 um. ``make hold-causes`` on the new tree stage (run C3) gives the next
figures.

=====  ======  ==============  ==============  ==============
Level  Class   Links           Under 9 ps      Under 15 ps
=====  ======  ==============  ==============  ==============
Tile   all     7,237           0 (was 688)     10 (was 1,916)
Top    all     1,948           9 (was 246)     14 (was 352)
=====  ======  ==============  ==============  ==============

2.2 Margins
-----------

The tile repairs hold to 9 ps at the tree, at global route and on routed
wires (from 15, 15 and 20 ps), and the top's routed repair to 5 ps (from
10), as section 1.2 derives. The reasons stand beside each value in the
setup files.

Lowering the tile's margin on every path moved hold from the tile to the top
(run C1). The tile's pins then asked for ``ch_so`` up to 10 ps later (the
view's hold at ``ch_so[0]`` rose from 80 to 89 ps at the smallest slews), and
its ``ch_si`` outputs came sooner, so the top's port classes rose from 4,129
to 4,833 buffers. The tile's clk data ports therefore keep the release's
20 ps: during each hold repair their minimum delay moves by the difference
(``boundary_hold`` in ``flow/lib.tcl``), and the constraints are read again
afterwards (run C2).

2.3 Top clock path
------------------

No new trunk was built. Section 1.3 bounds what a shorter uncommon path
gives at about 10 ps for each 100 ps of insertion delay taken off, while the
port classes' count comes mostly from the repairs after setup repair and from
the routed margin, which section 2.2 lowers. Run C of ``top_layout.rst`` had
already found that balancing the tile pins nearer the mean raised the count,
since it trades ``ch_so`` against ``ch_si`` and ``ch_wrp``. The port classes
stay as at 1.0 in their construction.

Holding off the top's hold repair at the tree (run C4), since its hold
drifts 13 to 55 ps before routes exist, was tried and not kept: the channel
outputs took 3,059 buffers against 2,327 in run C3.

2.4 Cells without a load
------------------------

Synthesis drove each scan output from a tie cell through a buffer, which the
stitch left without an output net (20 in a tile, 8 in the top), and moving
the tile pins at the top left eight leaf buffers of the trunk without a sink.
Flat timing listed all of them among its 185 drivers without parasitics.
Both kinds are now removed.

3. Tile outline
===============

Run K1 shrank the tile to a core of 130.464 x 65.880 um (die 132.624 x
68.040 um, channels 9.072 um) on run C3, from the same flow with the growth
allowance lowered from 0.12 to 0.075, which brings the final cells to about
56%. Its global route ended with 43 tracks of overflow on 42 edges, against
the release's 2, though its tightest area read 95%. The re-stitched chains
alone already raised the tile's overflow at the release outline to 16 tracks
and its tightest area to 100% (run C3, where detailed routing still ended with
no marker). The shrink was not kept, so the tile keeps its outline of 135.648
x 69.120 um and its utilization falls below the specification's 56%.

The top's floorplan now holds its die (1,139.616 um wide), the tile pitch
(141.696 um) and the strip (from 71.82 um) fixed, and derives the channels
from the tile's width, held to 6.048 to 10 um. With the release tile every
stage's DEF and the GDS came out byte-identical, so a smaller tile would move
no bump, grid or clock tap.

4. Run R3 and the targets
=========================

A fresh clone of commit 6b1f31f, in an environment that set only ``PATH``,
an empty ``HOME`` and ``FLOW_HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``,
``make handoff`` and ``make ci`` (run R3). Both layouts came out
byte-identical to run C3 (tile layout T7, top layout E9). The tile's sign-off
S14 gave SIGNOFF PASS. The top's sign-off TS6 passed 27 checks and gave
SIGNOFF FAIL on DRC, with the mutant check open as before:

::

    FAIL  drc          3 of 4 items passed, 1619 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (693.26, 49.01) in tomur_tac;
            stock blocks have none
            note: the deck ran on 297 of the die's 1482 windows; --seed draws others

The marker lies in tile 4, on the OR2x2 cell ``_42174_`` at 120.37, 47.79 um
of the tile. The router reached its B pin (net ``_06641_``) through two stacked
V1 vias on neighbouring M2 tracks, and the M1 patch between them widens the
M1 around the cell's own V0. The router's check passes it. The tile's own
sign-off sampled 36 of its 98 windows and did not cover the spot. The kit's
deck, run on an 8 um clip of the tile's GDS around the cell, shows the same
marker. Routing the cell's three nets again on the routed database, with the
cell in place or moved by one site, left two opens at 120.12, 46.83 to 47.37
um ("more nets than tracks"), so that ECO was not kept, and R3's layouts stand.
Since ``make signoff`` stops at the first failing level, the own checks were
run after it on the same build, in the same environment.

The targets of the hold recovery against release 1.0.1 are given in the next
table (R3 for 1.1, cell counts from ``make cell-counts``).

==========================================  ===========  ===========  ======
Target                                      1.0.1        R3           Met
==========================================  ===========  ===========  ======
Tile hold buffers (at most 1,862)           3,725        528          yes
Top hold buffers outside the port classes   2,094        843          yes
(at most 1,047)
Top port classes (at most 4,129)            4,129        2,665        yes
Tile port, repair, clock tree buffers       462, 1,765,  462, 1,734,  no
                                            494          520
Top port, repair, clock tree buffers        2,735,       2,744,       no
                                            5,124, 493   5,526, 466
Tile power at the workload                  11.743 mW    11.736 mW    yes
Hub power at the workload                   124.59 mW    122.97 mW    yes
Tile setup at SS, func (at least +10 ps)    +93.0 ps     +126.5 ps    yes
Top setup at SS, func / tiles_off           +21.6 /      +37.1 /      yes
                                            +21.0 ps     +39.0 ps
Hold at sign-off, every mode and corner     +17.6 tile,  +13.8 tile,  yes
                                            +15.7 top    +11.5 top
Tile sign-off                               PASS         PASS         yes
Top sign-off, open only on the mutants      OPEN         FAIL (DRC)   no
Tile utilization (56%, within 0.5 points)   56.54%       53.82%       no
==========================================  ===========  ===========  ======

The three buffer counts that miss do so by small amounts in each of runs C1
to C4, and move with changes that do not aim at them: the tile's clock tree
held 494 buffers on release 1.0's placement (C1, C2) and 520 once removing
the unloaded buffers moved the placement (C3), and the top's tree took 491,
538 and 466 in C1 to C3. The top's port buffers are one for each switching
port, 2,744 at placement against 1.0's 2,753, and 1.0 ended lower only because
its setup repair at global route removed 18 of them. The top's repair buffers
come from setup repair on the strip's long runs: at global route release 1.0
closed 161 ps by sizing alone, while C3 sized to -34 ps and then inserted 535
buffers (and removed 177). The tile's utilization misses because the shrink
that would restore it overflowed (section 3).

Other figures of R3 against 1.0.1: the top's VDD drop rose from 1.57% to
1.81% (limit 1.9%), worst at the port buffer ``input6557`` by the north edge,
and its clock-pin slew from 34.5 to 43.8 ps (limit 60). Tile VDD_TST drop
0.217%, clock-pin slew 37.4 ps. Top coverage 99.2% lines, 96.1% branches;
mutants 23 of 30 and 19 of 20 at the top, 29 of 30 and 19 of 20 at the tile.
``make handoff`` (39 s) and ``make ci`` (16 minutes) exited 0.

The own checks on R3 all passed (``own checks passed``): 0 of 2,016 tile
outputs unclamped, SLVT 8.33% top and 0.05% tile, tile utilization 53.82%
with channels of 6.048 um, IR of both levels at the workload VDD 1.81%,
VDD_TST 1.15%, VSS 1.59% (limit 2.4%), the four-state and reset-known runs
with both SRAM models, 20 tile chains and 168 hub chains shifted, and flat
timing setup +46.9 ps (func, tiles_off) and +412.9 ps (shift) at SS, hold
+8.6 ps and +18.4 ps at FF. Flat timing now finds 9 drivers without
parasitics, the open carry outputs alone, against 185 before. Its hold of
+8.6 ps at FF lies 3 to 5 ps under each level's own sign-off (+13.8 ps tile,
+11.5 ps top), within the 9 ps margin that the tile now keeps.

5. The DRC marker and the targets that missed
=============================================

5.1 The marker
--------------

The router met the B pin of ``_42174_`` from two M2 tracks, at y = 47.907 and
47.943 um, with a V1 on each, and joined them by an M1 patch straight across
the pin's 18 nm stub, over the stub's own V0. That V0 then lies inside M1 on
every side. ``scripts/v0_flush.py`` reads every V0 of a GDS and fails on any
none of whose edges lies on an M1 edge. On the layouts of R3 it found this V0
alone in the whole tile (1,386,678 V0 shapes) and its eight copies alone in
the top (15,612,368), so the marker is the only one of its kind, though the
sign-off's sample of windows could have missed others. ``make
v0-flush-cases`` sees the check pass a small good layout and fail the same
layout with such a patch; ``own-checks`` runs it on both GDS files.

The fill stage now applies hand edits of single wires from
``flow/LEVEL/wire_edits.tcl``. Each edit lists the elements of one net's wire
that go and those that come, and the stage stops if an element to be taken
out is not there, so an edit cannot outlive the routing that it was written
for (a later layout, A1 below, stopped on it as it must). The edit moves both
V1s 36 nm onto the pin's upright bar, which is 18 nm wide like the via, and
ends the two M2 segments there; the bar joins them as the patch did, and no
M1 is drawn beyond the pin. On a copy of T7 with the edit, the kit's deck on
an 8 um clip around the cell showed the marker gone and no new one, and
``v0_flush.py`` found no V0 in the tile. The tile's views stayed
byte-identical, so the top's layout did not change. Run R4
(``release_1_1.rst``, section 5) signed this layout off at both levels, the
top OPEN on the mutants alone.

5.2 Attempts at the tile's clock tree
-------------------------------------

At a skew limit of 25 ps the tile's tree builder reported that it reserves
about 54 ps of skew for legalizing and routing, more than the limit holds,
and it built 422 leaf buffers under 6,972 sinks and 69 more above them on
balance, against a slew at the registers of 59.6 ps (aim 60 ps). Three
attempts aimed at the count, each a whole tile layout on the present flow
(``clock_tree`` and ``hold`` from ``make cell-counts``; overflow in tracks at
global route, at the release outline):

=====  ===================================  ======  =====  ======  ========  ========  ==========
Run    Change                               Clock   Hold   Repair  Skew ps   Overflow  Hold ps
                                            tree                                       (flow)
=====  ===================================  ======  =====  ======  ========  ========  ==========
T7     as released (limit 25 ps)            520     528    1,734   24.6      16        +14.1
A1     leaf buffers BUFx12 only             532     620    1,728   12.4      36        +14.0
A2     sink clusters at most 40 um across   441     561    1,779   15.8      21        +13.3
A3     skew limit 40 ps                     364     475    1,725   34.6      13        +13.1
=====  ===================================  ======  =====  ======  ========  ========  ==========

Stronger leaves (A1) made the tree later by 55 ps and larger. Wider clusters
(A2) met the clock count but raised the repair buffers over 1.0's 1,765. The
wider skew limit (A3) met every count of the tile, since the chains now follow
the tree and a neighbour's skew no longer sets the scan links' hold; its
latency fell from 301-325 ps to 259-294 ps. A3 is kept. Its layout holds three
V0s of the same kind as the marker (``v0_flush.py``), at ``_42174_`` again
and at pin A2 of two OAI21x1 cells, ``_29078_`` and ``_39857_``. Three wire
edits move each pair of V1s onto a wider part of the same pin, and the kit's
deck on an 8 um clip around each showed the marker gone and nothing new.

5.3 The top with the new tile
-----------------------------

With A3's tile the top's tree changed, and one stretch of its clk order held
no register that resets, so the stitch stopped (run B1, first try). A chain
that can't end now takes the nearest such register from a neighbouring chain
and gives it its own last member, so that lengths stay equal; in B1 chain 2
took ``u_ingress.ready_q`` from chain 3, and links across branches fell from
885 to 211 of 1,948.

The top's repair buffers come from the placement stage's electrical repair
of the strip's long nets (about 1,365 buffers on 864 nets in B2) and from
setup repair. Release 1.0 closed 161 ps at global route by sizing alone,
while C3 inserted 540 buffers there and removed 177. Run B2 lets the setup
repair at global route size and swap but not buffer:

=====  ==================================  ======  =====  ======  =====  ========  =========
Run    Change                              Clock   Hold   Repair  Port   Placed    Groute
                                           tree                                    WNS ps
=====  ==================================  ======  =====  ======  =====  ========  =========
E9     as released                         466     3,508  5,526   2,744  19,005    -34
B1     A3's tile, top as released          489     2,778  5,375   2,737  18,136    -19.4
B2     B1, global-route setup by sizing    489     2,442  5,268   2,737  17,691    -15.7
B3     B2, tree-stage setup by sizing too  489     2,246  5,117   2,737  17,361    -35.9
B4     B2, placement setup by sizing too   459     4,249  5,173   2,737  19,392    -14.1
=====  ==================================  ======  =====  ======  =====  ========  =========

The routed repair closed each to 0 on its own margins. B3 and B4 were laid
out while release 1.1's run R5 was under way, on its commit with one line of
the top's tree or placement stage changed, and were not signed off. B3 met
the repair count in the flow (5,117 against 1.0's 5,124) with 196 fewer hold
buffers than B2; B4 left the slew chains of placement in place and needed
1,807 more hold buffers. On B2's layouts the
sign-off's slack, electrical and corner checks passed at both levels
(``--only`` runs, each in a folder of its own): tile setup +123.5 ps func at
SS and hold +11.1 ps at FF, top setup +36.4 ps func and +33.3 ps tiles_off at
SS and hold +9.4 ps at FF. B2's
settings with the three wire edits are the layouts T9 and E10 of release
1.1. There the top's port buffers (2,737 against 1.0's 2,735) and repair
buffers (5,268 against 5,124) miss: the ports are buffered one each at
placement, and the strip's long nets take their electrical repair before any
timing repair runs. No attempt aimed at the port buffers. B3's setting is the
next candidate for the repair count; it needs a whole sign-off. The top's
clock tree buffers (489) stay within 1.0's 493. On E10 the sign-off read the
top's hold 2.5 ps below the flow's final figure (+9.4 against +11.9 ps),
where E6 to E8 had read it 2.5 to 3.2 ps above; the routed margin of 5 ps
covers that gap.

5.4 The tile outline again
--------------------------

Two more shrinks were judged at global route on A3's settings:

=====  ================  ====================  ===========  ========  =============
Run    Growth allowance  Core um               Utilization  Overflow  Tightest area
=====  ================  ====================  ===========  ========  =============
A3     0.12 (released)   133.488 x 66.960      53.4%        13        100%
K1     0.075 (on C3)     130.464 x 65.880      \-           43        95%
K2     0.075             130.464 x 65.880      55.5%        45        95%
K3     0.095             131.760 x 66.420      54.6%        21        90%
=====  ================  ====================  ===========  ========  =============

No outline gets back to release 1.0's global route (2 tracks of overflow):
the re-stitched chains' wiring already gives 13 at the release outline, and
each shrink adds more. The tile keeps its outline, and its utilization stays
below the specification's 56%.

6. Release 1.2: chain order, outline and the top's hold
=======================================================

6.1 Two orders on one layout
----------------------------

Run H2 timed the scan links of release 1.1's tile (layout T9, run R5) with
``scripts/hold_causes.tcl`` on the tree stage's database before hold repair,
once with the chains as placement stitched them by location (release 1.0's
order, the re-stitch left out in a scratch copy of the flow) and once with
release 1.1's order along the tree. The script now also lists each link's
length, the clock arrivals at its two flops and their names.

=========================  ==========  ==========  ===========  ===========  ============
Order (run H2)             Wiring      Links       Under 9 ps   Under 15 ps  Hold buffers
                                       apart                                 at the tree
=========================  ==========  ==========  ===========  ===========  ============
1.0, by location           12,630 um   3,488       1,013        1,892        1,373
1.1, along the tree        22,079 um   93          4            16           245
=========================  ==========  ==========  ===========  ===========  ============

The location order costs hold because a link's skew is the capture clock's
late arrival less the launch clock's early arrival, less only the
pessimism of their common path. Two neighbours on leaves whose common net
is the root carry the 5% derates of nearly the whole latency on each side,
about 15 ps at FF, on top of any difference of their arrivals. The tree
order keeps almost every link on one leaf, where that credit returns all
but a few tenths of a picosecond, and pays for it in wire, since a leaf's
flops spread over about 16 um and interleave with other leaves.

6.2 Order by wire and expected hold slack
-----------------------------------------

The tree stage now reads the built tree before it stitches again: the
early and late clock arrival at every flop and at the driver of every tree
net, at FF and at SS, and each flop's earliest output arrival.
``scripts/scan_order.py`` prices each link at its length plus a charge for
its expected hold slack in shift mode, which is the launch flop's earliest
output arrival less the capture flop's late clock arrival, plus the common
path's pessimism (the late less the early arrival at the driver of the
lowest common net), less the scan input's hold and the 8 ps uncertainty,
at whichever corner gives less. Below 19 ps each picosecond costs 2 um and
below 11 ps 30 um more, above the 15 ps and 9 ps that judge an order, since
the estimate leaves out the link's wire (the prices were first 17 ps and
1 um, see below). Two starts are improved, one in tree
order and one by location, by reversing stretches of up to 100 positions,
moving runs of one to three flops within 30 and moving a leaf's run within
100, and the cheaper result is kept. Each chain keeps its ports, its clock
and its length, so lengths stay balanced and no chain crosses a domain.
Window-by-window sorts, as first planned, were not built: a link between
two windows joins flops whose arrivals the sort does not relate, so every
link is priced instead, the boundaries among them.

On T9's placement the estimate read 2.8 ps below the timer's slack on
average (standard deviation 2.8 ps, 6,953 links). The arrivals must be
read after the constraints are read again with the tree built; a first
version (run O1) read them before, without the clock wires, and priced
skew alone.

=====  ==============================  ==========  ===========  ===========  ============
Run    Order                           Wiring      Under 9 ps   Under 15 ps  Hold buffers
                                                                             at the tree
=====  ==============================  ==========  ===========  ===========  ============
O1     skew priced, no clock wires     15,948 um   4            19           246
O2     slack priced, tree start kept   15,076 um   0            16           247
O2     location start, improved        15,477 um   \-           \-           \-
=====  ==============================  ==========  ===========  ===========  ============

O2 met the plan's test on T9: no link under 9 ps (release 1.1's order had
4 on the same layout) and 16 under 15 ps (16), with 32% less wiring than
1.1's order. On the release outline with the spare cells the same prices
gave 24 links under 15 ps, where 1.1's order gave 18 on that layout (run
O4), so the charge between the floor and the aim was raised:

=====  ==============================  ==========  ===========  ===========  ============
Run    Order (56% tile with spares)    Wiring      Under 9 ps   Under 15 ps  Hold buffers
                                                                             at the tree
=====  ==============================  ==========  ===========  ===========  ============
O4     release 1.1's, along the tree   22,576 um   2            18           232
O2     aim 17 ps, 1 um a ps            15,349 um   0            24           239
O5     aim 17 ps, 2 um a ps            15,719 um   0            12           240
O6     aim 19 ps, 1 um a ps            15,718 um   0            11           240
O7     aim 19 ps, 2 um a ps (kept)     16,009 um   0            6            239
O8     aim 21 ps, 1 um a ps            15,954 um   0            12           240
=====  ==============================  ==========  ===========  ===========  ============

O7 is kept: no link under 9 ps and 6 under 15 ps, fewer than release 1.1's
order on the same layout (2 and 18) and than the 0 and 10 that it gave on
its own layout, with 29% less wiring.
From the location start the improvement could not undo the interleaved
leaves: its result was longer and still expected 20 links under 9 ps. The
plan's bound on wiring, 10% above 1.0's 12,633 um (13,896 um), is missed.
Three orders aimed at it: the location start improved under the same
prices (above, 15,477 um, with links still expected under 9 ps), the
skew-priced order O1 (15,948 um), and the aim and floor lowered to 15 and
9 ps, so that the charge starts just at the figures that judge an order,
which gave 13,594 um on the clk chains alone in a run of the script on the
56% tile's data (run O3), still above the bound with the tck chain's
780 um, and would admit links that the estimate's spread puts under 9 ps.
Only a tree whose leaves do not interleave would give both short wiring
and few links across a leaf.

6.3 The tile at 56%
-------------------

The growth allowance now is the 6.9% that T9 showed from the scan netlist to
the routed cells. At that outline (core 130.896 x 65.340 um) the global route
overflowed by 27 tracks (run K4), all horizontal on M2 and M4 under the pin
gap's east half, while M2 was a third full over the tile. The placer's
routability mode changed nothing (K5, the same 27), since the placer already
makes room for wires without it, and a placement blockage of 45% density
under the gap (K6) stopped at the tree stage, whose placement check found
taps under it. A global-route reserve of 35% on M2 in place of 45% (K7) gave
3 tracks of overflow, and detailed routing ended with no marker. The chain
order has little to do with the overflow: at the release outline the new
order gave 14 tracks against 13.

=====  ===========================  ========  =============  ===========
Run    Change (56% outline)         Overflow  Tightest area  Route
=====  ===========================  ========  =============  ===========
K4     growth 0.069                 27        92%            \-
K5     K4, routability mode         27        92%            \-
K6     K4, blockage under the gap   \-        \-             stopped
K7     K4, M2 reserve 35%           3         94%            no marker
=====  ===========================  ========  =============  ===========

6.4 The top's hold with the new tile, order and spares
------------------------------------------------------

With the new tile, chain order and spare cells the top took 5,302 hold
buffers at the tree stage, global route and routed repair, against release
1.1's 2,442. Runs P0 to P11 repeated the top alone, to the end of global
route, from the same synthesis and the tile views named, each with one
change, and counted the hold buffers of the tree stage and global route
(the routed repair added a few hundred more in the full layouts).

=====  =======================================================  ==============  =========
Run    Top flow                                                 Tile views      Hold
=====  =======================================================  ==============  =========
P0     release 1.1                                              1.1 (T9)        2,442
P1     release 1.1                                              56%             2,723
P2     new (priced order, spares, sizing-only after the tree)   1.1             4,394
P3     P2 with the top's chains in tree order                   1.1             4,481
P4     P2 with buffering in the setup repair after the tree     1.1             5,319
P5     P2 stitched before the tile clock pins                   1.1             4,194
P6     P3 without spare cells                                   1.1             2,246
P7     P3 with spare groups without their flops                 1.1             4,135
P8     P3 with one grid group and the three named groups        1.1             3,739
P9     P3 with one grid group                                   1.1             4,833
P10    P3 with the grid groups alone                            1.1             3,052
P11    P2, curing only ends that miss the margin                1.1             902
=====  =======================================================  ==============  =========

No single change explains the spread. Adding one group of eleven fixed cells
(P9) moved the count by as much as the full plan did, and P6 to P10 differ
by 2,600 buffers with no order among them. What moves is the global route's
hold repair, which took 1,600 to 4,500 buffers for 7 to 128 ends that missed
the 5 ps margin: the router pads every end that meets hold narrowly, against
coupling and variation, and the top's port classes put about 2,300 ends
within a few picoseconds of it. Which of them fall inside depends on the
tile clock pins' taps and on the setup repair at global route, both of
which follow placement closely. The sign-off times hold with its derates
and the 8 ps uncertainty, which the margin already covers (section 2.2), so
the top's hold repair now cures only the ends that miss the margin
(``-hold_missed_only`` in ``hold_repair_options``), at the tree, at global
route and in the routed repair (P11). The tile keeps the padding, since its
count stays within release 1.1's with it.

On the first full layout with that setting the top took 1,687 hold buffers,
ended the flow at +5.6 ps of hold, and sign-off's timing read +1.8 ps at FF,
3.8 ps below the flow, where layouts E6 to E8 had read 2.5 to 3.2 ps above
it. Flat timing of the hub read the same +1.8 ps. The routed repair of the
top now aims at 8 ps in place of 5 ps. The release layout E12 ends the flow
at +8.5 ps with 753 hold buffers.

Reading the constraints before the tile clock pins are chosen moved those
pins (P5 and the first layout of this release), so the top's chains are now
stitched after the pins, on the constraints read for the port budgets.

The top's clock tree grew with the new tile and the spare flops: 521 to 529
buffers created by the tree builder, against 464 to 474 in P0, P1 and P6.
The tap trees took most of it. Grid flops moved to tck by their nearest
registers had stretched tck's tree from 44 to 81 buffers, so the top's grid
flops stay on clk (run P12, tck 46). Three attempts aimed at the count:

=====  ====================================================  =======  ======================
Run    Change                                                Created  Result
=====  ====================================================  =======  ======================
P13    skew limit 40 ps in place of 30 ps                    436      setup -12.5 ps after
                                                                      the routed repair
P14    spare flops kept out of the tree and hung on the      479      flops hung up to
       leaf of their nearest ungated register                         120 um from the leaf
P15    as P14, on the nearest register's leaf, gated or not  479      global route hold
                                                                      -7.3, setup -12.7 ps
P16    as P15 for flops within 20 um of a register, the      503      flow setup +10.7 ps,
       others stay sinks (whole layout)                               repair 5,339
=====  ====================================================  =======  ======================

None was kept: each either missed setup or left too little of it, or hung a
flop on a long clock wire, and P16 still missed the count. The spare flops
stay sinks of the tree, and the count stays open.
