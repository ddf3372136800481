.. ---------------------------------------------------------------------------
.. specification.rst  plan of Tomur-TAC: structure, floorplan, clocks, power
.. ---------------------------------------------------------------------------

==========================
Tomur-TAC specification
==========================

1. Design
=========

Tomur-TAC is the scan test access hub of a 64-core server processor, built in
ASAP7 in two speed grades, G1125 with ``clk`` at 1.125 GHz and G1250 at
1.25 GHz (section 8). It accepts one 64-bit test beat a cycle, drives the
compressed scan-in channels of all 64 cores with its stimulus, and compares the
scan-out channels of every core with the expected and mask bits of the same
beat. What is seen at the ports and registers is given in the interface
document. This document gives the structure, the floorplan, the clocks, the
power plan and the budgets behind them.

The hub has two levels. Eight copies of the hardened tile ``tac_tile`` sit in a
row on the switchable rail VDD_TST, one for each cluster of eight cores. The top
``tomur_tac`` is the spine strip above them on VDD.

2. Structure
============

2.1 Tile
--------

The tile's units and their planned sizes are given in the next table. The
sizes are the estimates from which the floorplan was first drawn. Measured
counts are kept in the runs table.

===========================================================  ===========
Unit                                                         Cells
===========================================================  ===========
Stream input register, stimulus fan-out, channel registers,    3,300
wrapper-instruction pipelines
Response input registers, balance delays, response queues      5,500
Masked compare, sticky bits, counters                          6,500
Record stage and fail FIFO (16 records)                        8,000
1687 segment, crossings, clock gates, buffers                  2,700
===========================================================  ===========

The flat synthesis gives 25,732 cells against the planned 26,000. Layout adds
about 3,000 more, within the 6.9% growth allowance of the floorplan (section
4.1): a clock tree of about 440 buffers, 459 port buffers, one on each
switching pin, about 1,670 repair buffers for slew and setup, and about 420
hold buffers, which sit on paths into the response and stream input registers
and on the clk ports. Hold on the scan links is met by the order in which the
chains are stitched after the clock tree (section 7). With the 308 spare
cells (section 7.1) the tile then places 29,012 cells (Cell counts,
section 2).

The stimulus side has no back-pressure. A beat passes the tile input register
and the channel output registers and reaches every enabled core. When a shift
beat enters the channel output registers it is given a queue slot, and its
expected, mask and control bits are written into the tile's queue at that slot.
The slot number then travels down a delayed copy of the shift lane, one stage a
cycle. The response side samples ``ch_so`` every cycle, and the balance setting
of each core picks the stage of the lane whose slot receives the word just
sampled. A word is therefore filed with the beat whose shift came 9 - *B*
cycles before it was sampled, exactly as a delay of *B* cycles in front of the
queue would file it, but without a delay line of 1,024 flops that would toggle
every cycle. The balance counts cycles, not beats, so stream gaps do not move
it. Every slot is complete a fixed, tile-wide number of cycles after its shift.
The compare pops a beat when the record stage can take it, and the record stage
writes all of that beat's records into the fail FIFO in one cycle.

The response queues are 18 slots deep. A beat accepted at edge *X* was allowed
by the ``st_room`` flag loaded at *X* - 4, which counted the slots given out up
to *X* - 4, that is to beats accepted up to *X* - 8. Eight beats can therefore
still arrive once the flag falls, and it falls when fewer than eight slots
would be free. With no fails a slot is held from its shift to its compare, ten
cycles, so ten slots are in use at full rate and the stream never stalls.

2.2 Top
-------

The top's units and their sizes are given in the next table, without the
tiles and the two SRAMs. The sizes are those of the synthesis by unit of
``make cell-counts`` on the RTL frozen at 61c0f35, which keeps every module.
The first estimate, from which the floorplan was drawn, is given beside them.

=============================================================  ========  ========
Unit                                                           Cells     Estimate
=============================================================  ========  ========
TAP, 1687 network, APB slave, sequencer, power controller         732     2,200
Ingress, spine, drain with occupancy copies, log, read buffer   4,289     4,500
Isolation clamps                                                2,032     4,200
Reset synchronizers, tile reset selects, top level                102
Clock tree and buffers                                              0     2,600
Total                                                           7,155    13,500
=============================================================  ========  ========

The flat synthesis of the flow gives 6,793 cells (run TS3), 5% fewer. The
estimate differed from synthesis in two places. It held the channel port
buffers with the clamps and gave 2,600 cells to the clock tree and buffers,
about 4,800 cells in all that only layout adds. It also put the control units
at three times their size, since the TAP, the 1687 network, the APB slave, the
power sequencer and the power controller synthesize to 732 cells against
2,200. The data path came within 5% of its estimate. Layout adds the clock
tree (444 buffers with the trunk), a port buffer on each of 2,719 switching
ports, about 5,300 repair buffers on the long runs along the strip, and 649
hold buffers, 300 of them on the channel ports and on ``st_data``, which
with the 209 spare cells (section 7.1) bring the top to 16,090 placed cells
in run R8 (Cell counts, section 2).

The ingress register sits at the centre of the strip's north edge. Spine stage
A, one for each half, lies a quarter of the die's width from the centre, and
spine stage B, one for each tile, lies above the tile's pin gap. The returns
(``st_room``, ``rec_added``, ``rec_idle`` and the records) come back through two
stages of their own, and the pops go out through two.

2.3 Sizing parameter
--------------------

``FAIL_FIFO_DEPTH`` moves the tile's size most, and may be set from 8 to 24.
It must be at least eight plus the drain loop's latency, so that a burst of
eight records can be written while the previous eight are being drained. The
loop from a FIFO write to the first pop that reaches the tile takes six cycles,
so the depth is 16 at least, and the cell count may only raise it.

3. Clocks and resets
====================

The three clocks are mutually asynchronous and are listed in the next table.
The two periods of ``clk`` are those of grades G1125 and G1250 (section 8),
and the other two clocks are the same in both grades.

======  ==============  =========  ===========================================
Clock   Period          Source     Reaches
======  ==============  =========  ===========================================
clk     889 or 800 ps   north      spine, drain, log, SRAMs, controller, tiles
pclk    4 ns            west       APB slave, sequencer, read buffer read side
tck     20 ns           west       TAP, SIBs, tile segments
======  ==============  =========  ===========================================

``clk`` enters at the centre of the north edge. The top builds a trunk along
the strip with one tap for each tile's ``clk`` pin and its spine registers, and
the trunk allows for the tile's own insertion delay, which is read from the
timing view of the tile of the same grade. The SRAM clock pins hang on the
register tree, not on a macro tree. ``tck`` and ``pclk`` enter on the west edge
with small trees.

Every flop resets synchronously, because the kit's scan flops have no
asynchronous reset. The exceptions are the reset synchronizers, the TAP
controller, instruction register, SELECT register, SIB update bits and the
POWER_LOST flop. Each reset port is asserted asynchronously and released through
a two-stage reset synchronizer behind a wrapper, except ``trst_n``, which
resets the TAP directly so that the TAP stays in step with the tester.

The crossings are listed in the next table.

==============================================  ==================================================
Crossing                                        Scheme
==============================================  ==================================================
Log read buffer, clk to pclk                    four-record dual-clock FIFO with Gray pointers
Power request, pclk to clk                      one level through a two-stage synchronizer
Controller state, clk to pclk                   two-bit Gray code through two-stage synchronizers
Tiles usable, clk to tck                        two-stage synchronizer, sampled at Capture-DR and
                                                Update-DR
Segment update, tck to clk                      toggle through a synchronizer, data held
Segment snapshot, clk to tck                    acknowledge toggle through a synchronizer, data held
Segment reset, tck to clk                       two-stage synchronizer, holds the clk side busy
Log full, clk to pclk                           two-stage synchronizer
``tst_pwr_good``                                two-stage synchronizer on pclk, and the
                                                asynchronous POWER_LOST flop
==============================================  ==================================================

4. Floorplan
============

4.1 Tile
--------

The tile's core is sized from the area of its scan-swapped netlist and the
growth measured on the first full pass, so that every standard cell of the
final layout (scan flops, clock tree, repair buffers and taps) fills 56% of
the core. At the estimate this gives a core of about 117 by 59 um, with its
long edge north. All ports lie on the north edge in the order of the interface
document, on M5, with the pin gap at the centre. The balance delays, queues and
the FIFO are kept away from the edge by region, so that the fan-out and the
channel registers have the rows behind the pins. The tile routes on M1 to M5.

Layout adds 6.9% to the scan netlist's area, the growth that release 1.1's
routed tile showed, which gives a core of 130.896 by 65.340 um (die 133.056
by 67.500 um) in which the placed cells fill 55.9%, spare cells left out.
At that outline the global route needs 65% of M2's tracks for wires, where
the release 1.1 outline kept 55%, because the horizontal layers under the
east half of the pin gap are the tile's densest place. The tile of grade
G1250 takes this core as it stands and is not sized again (section 8.3).

4.2 Top
-------

The tiles sit in a row along the south edge, with channels of 8.64 um between
them that hold no rows, so that the VDD_TST rails never meet the top's VDD rows.
The die (1,139.616 by 129.600 um), the tile pitch of 141.696 um and the strip
are fixed, and the channels are the pitch less the tile's width, 6.048 to
10 um (8.640 um with the tile of release 1.2), so that a change of the
tile's outline moves no bump, grid or clock tap. The two SRAMs sit either
side of the ingress at the centre of the strip, upright,
with their pin edge facing the ingress. The kit's ``fakeram_256x64`` has all its
pins on M4 along one long edge, under an obstruction of M1 to M4. Turned with
that edge along the strip, none of its 278 pins could be reached, because M4
runs horizontally. The strip is therefore made tall enough to hold an upright
bank of 42 um with its halos and still leave rows between the banks and the
tiles for the clamps and port buffers of the bundles that cross there. It also
holds at least one bump row. The bundles cross over the SRAMs on M5, since the
SRAMs block only M1 to M4. The clamps and channel port buffers of
each bundle are placed in the strip rows directly above its tile's pins. The
stream ports and ``clk`` sit at the centre of the north edge, and APB, TAP,
resets, power-good and scan ports on the west edge. The top routes on M1 to
M7, and M8 and M9 carry power.

5. Power
========

The UPF has two domains. PD_TOP is on VDD and always on. PD_TILE holds the
eight tiles on VDD_TST, which the board switches. The kit has no power switch
cell. Every tile output passes one clamp in the top, an AND gate behind the
wrapper ``tac_iso_clamp``.

Bump sites lie on a 40 um array. Sites with an even index sum are VSS. The
others are VDD_TST over the tile row and VDD over the strip and the SRAMs. Each
site is a 16 um pad on M9, and its sources are points on the M9 straps under
it. The tile's grid has M1 and M2 followpins and straps on M5 and M6, and its M6
straps are its supply pins. The top has followpins in the strip rows, straps on
M5 to M7, and M8 and M9 meshes with separate VDD and VDD_TST straps and one
joined VSS. In the rows between the banks, where the stream port buffers and
the banks' clock buffers crowd, the M5 pairs stand every 2.7 um, a quarter of
the core pitch, so that no cell there is more than 1.8 um of 18 nm rail from
a strap.

The static drop must stay within 3% at 1.25 times the workload's power, so
within 2.4% at the workload's power. The drops of the two levels add on VDD_TST,
so the tile is held to 0.5% and the top to 1.9%. One limit covers every net of
a level, so VDD is held to 1.9% as well. Each SRAM counts 3 mW. The same
limits hold in grade G1250, whose expected drops are given in section 8.5.

6. Timing
=========

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, 10% on the SRAMs, whose view is typical only, and
uncertainty of 25 ps for setup and 8 ps for hold. Port budgets count from the
mean clock arrival at the registers, with a BUFx4_ASAP7_75t_R driver and 4 fF
loads. RVT gives flops and clock buffers, and LVT and SLVT serve repair, with
SLVT held to 35% of cells at most.

The top's budgets are fixed by the chip: 490 ps on the stream, 320 ps on the
channels, 1.6 ns on APB and 8 ns on the TAP. The tile's budgets are derived from
them. A channel pin of the tile reaches its top port through one clamp, one
port buffer and about 50 um of M5, about 80 ps at SS, so the tile is given
400 ps outside. The stream, record and control pins, and the scan ports of the
``clk`` chains outside shift mode, face spine stage B, which is placed above
the tile's pin gap. The ``clk`` period is split evenly between the spine's side
of those paths and the tile's, rounded up to 50 ps, which gives 450 ps outside
at the 889 ps of grade G1125. The segment runs at 20 ns and is given 5 ns
either way. The budgets of grade G1125 are given in the next table, and those
of grade G1250 in section 8.1.

===================================================  ===========  ============
Tile ports                                           Input        Output
===================================================  ===========  ============
ch_so, ch_si, ch_wrp                                 400 ps       400 ps
st_valid, st_data, rec_pop, rst_n, tile_id           450 ps
st_room, rec_added, rec_valid, rec_data, rec_idle                 450 ps
scan ports of chains 0 to 18, outside shift mode     450 ps       450 ps
seg_*, seg_rst_n                                     5 ns         5 ns
scan ports, shift mode                               2.5 ns       2.5 ns
===================================================  ===========  ============

Chain 19 shifts on ``tck``, and outside shift mode its scan ports have the
segment's 5 ns. In shift mode every clock runs at 5 ns, and the top's scan
ports and the tile's segment ports have 2 ns budgets.

7. Test structures
==================

Scan is full. Flops are swapped to SDFH cells after the floorplan and stitched
by location after the first global placement. Once the clock tree is built,
the chains are stitched again, each link priced at its length and at the
hold slack that the tree's arrivals give it, so that consecutive flops
share a leaf net wherever a shorter link would cost hold. Each chain holds flops of one clock and one
level only, at most 500 of them, and no chain ends on the first stage of a
synchronizer. The tile has 20 chains and the top 8. Clock gates are
ICG cells behind the wrapper ``tac_clock_gate``, with ``scan_en`` on their test
enable. The scan ports stand in the RTL with their outputs tied low. The TAP's
asynchronously reset flops have no scan twin in the kit and are tested through
the TAP.

7.1 Spare cells
---------------

Both levels carry groups of spare cells, so that a logic change after the
base layers are frozen can be made in metal alone. Each group holds the
cells below, in one row, all RVT like nearly all of the logic around them
(28,653 of 28,710 tile cells and 14,924 of 17,691 top cells in release
1.1). The kit has no mux, so an AO22 with a spare inverter on its select
serves as one. Each group has its own tie cells, every data input is tied
and every output but the flop's is left open.

==========================  =====  ===================================
Cell                        Count  Use
==========================  =====  ===================================
INVx1                       2      inversion, mux select
NAND2x1, NOR2x1             1, 1   gating, small decodes
AOI21x1, OAI21x1            1, 1   enables and clears in one cell
AO22x1                      1      two-input mux with an inverter
BUFx2                       1      repeating, delay
SDFHx1                      1      a register, on a scan chain
TIELOx1, TIEHIx1            1, 1   the group's tied inputs
==========================  =====  ===================================

The groups stand on a grid over each level's rows, so that no register is
farther from a group than half the pitch in each direction: 28 groups on a
7 by 4 grid of about 19 by 16.7 um in the tile (308 cells, 1.1% of the
tile's cells and 0.4% of its core), and 16 groups in one row along the
middle of the strip at about 70.5 um in the top, two to each tile column,
with three more beside the APB slave, the TAP and the drain (209 cells,
1.1% of the top's cells). The farthest register lies 17.4 um from a group in
the tile and 63 um in the top, whose rows lie only in the strip. The share
is about 1% of each level's cells, set by this plan alone. The flow places
the groups before the logic, fixes them and keeps them out of repair. Each
spare flop is clocked from the nearest leaf of its clock (clk, and in the
top pclk beside the APB slave and tck beside the TAP) and is stitched into
that clock's chains, so that the scan shift checks reach it. Utilization is
counted without the spare cells.

7.2 Revision 1
--------------

Revision 1 adds LOG_FILLED to STATUS, its clear to POWER_CLEAR and the new ID
and IDCODE values (interface, sections 8.5 and 9.1) in metal and vias alone, on
the routed top of revision 0. The tile does not change. The revision's patches
in ``eco/r1`` apply to a copy of the design, so that revision 0 is built from
the RTL as it stands.

The change is mapped by hand onto the spare kinds in ``eco/r1/plan.json``.
Its stage reads that plan, finds the registers whose next state differs
between revision 0's routed netlist and the synthesized revision, and stops
unless they are the five that the plan changes: the new LOG_FILLED flop,
``u_apb.read_data_q[0]`` to ``[2]`` and ``u_tap.idcode_shift[28]``. Each net to
tap is found by its function on random patterns, with the APB inputs biased
toward transfers, and the nearest equal net to the group that uses it is
taken. The gates are given in the next table, where ``f`` is the LOG_FILLED
flop and D\ :sub:`n` the old next state of ``read_data_q[n]``.

=====================  ==========  =======  ============================================
Gate                   Cell        Group    Function
=====================  ==========  =======  ============================================
``bit1_buffer``        BUFx2       apb      port buffer of ``apb_pwdata[1]``
``strobe_access``      NAND2x1     apb      not (access and ``apb_pstrb[0]``)
``clear_select``       NOR2x1      apb      access, ``apb_pstrb[0]`` and POWER_CLEAR
``filled_kept``        AOI21x1     apb      ``f`` and not the clear
``filled_kept_n``      INVx1       apb      its complement
``full_repeat1`` to 4  BUFx2       c7r0 to  the synchronized full flag (inverted), from
                                   c1r0     beside its synchronizer to c0r0, in every
                                            second group
``filled_next``        AOI21x1     c0r0     (full or kept) and not in reset
``filled``             SDFHx1      apb      the LOG_FILLED flop, on the pclk chain
``filled_q``           INVx1       apb      ``f`` from the flop's QN
``status_flag_n``      AOI21x1     tap      not (D\ :sub:`1` or STATUS read and ``f``)
``status_flag``        INVx1       tap      its complement
``data2_next``         AO22x1      apb      D\ :sub:`2` or STATUS decode and the flag
``data0_n``            INVx1       tap      not D\ :sub:`0`
``data0_next``         NOR2x1      tap      D\ :sub:`0` without the ID term
``data1_next``         AO22x1      c0r0     D\ :sub:`1` with the ID term
``idcode28_next``      AO22x1      tap      bit 28 or capture with IDCODE
=====================  ==========  =======  ============================================

STATUS bit 2 reuses bit 1's term: the STATUS decode ANDed with D\ :sub:`1`
is the STATUS read with LOG_FULL, so only the read with ``f`` is new. The ID
term of bits 0 and 1 is D\ :sub:`0` ANDed with a net of the ID decode. The
register data nets are driven about 110 to 140 um east of their flops, where
the read buffer lies, and the gates sit at the flops' end.

The stage lifts the keep from the used spares alone, reconnects their pins
and the four data pins, and routes the touched nets again with the router's
incremental global and detailed routing. The router also patches and moves
wires outside the change. Those are written back as revision 0 had them,
except where the old wire would then break a rule against the change's,
and the router's own check has to find no violation. The stage then mends
V0s, as the fill stage does, and ends with a census: every cell in its place
and of its master, the used spares as logged, every other spare as built.

8. Speed grades
===============

The hub is built in two speed grades, which differ only in the period of
``clk``. Grade G1125 is the base, with ``clk`` at 889 ps (1.125 GHz). It
holds the tile and both revisions of the top.
Grade G1250 runs ``clk`` at 800 ps (1.25 GHz). It implements the tile and
revision 1 of the top again at that period, on the base's outlines, pins,
bumps and grids. The two grades are compared in the next table.

==========================  ==============================  ==============================
Item                        G1125                           G1250
==========================  ==============================  ==============================
Levels                      ``tac_tile``, ``tomur_tac``,    ``tac_tile-g1250``,
                            ``tomur_tac-r1``                ``tomur_tac-g1250``
Top logic                   revision 0 or 1                 revision 1
``clk`` period              889 ps                          800 ps
Stream rate                 one beat a cycle                one beat a cycle
Stream latency              at most 7 cycles                at most 7 cycles
Tile core                   sized at 56% (section 4.1)      fixed (section 8.3)
Status                      released in 1.2 and 1.3         tile signed off, top not yet
==========================  ==============================  ==============================

Everything else is common to both grades: ``tck``, ``pclk`` and the shift
clock, the corners, on-chip variation and uncertainty of section 6, the top's
port budgets, which are set by distances outside the hub, and the top's die,
tile pitch, channels, pin order, bump plan, grids, strip and spare groups.
Each level of grade G1250 has its own sign-off settings, whose locked limits
are those of its base level with ``clk`` at 0.800 ns.

Grade G1250 is in progress. Its tile is signed off and its top is not yet.
The grade is delivered with release 1.4, once its top is signed off.

8.1 Tile port budgets
---------------------

The tile's budgets are derived at 800 ps as section 6 derives them at 889 ps.
The channels keep 400 ps outside, because the path inside the top from a
channel pin to its top port (one clamp, one port buffer and about 50 um of
M5) does not depend on the period. The stream, record and control pins and
the scan ports of the ``clk`` chains outside shift mode face spine stage B.
Half the period, rounded up to 50 ps, gives them 450 ps outside at 889 ps and
400 ps at 800 ps. The segment ports and the scan ports in shift mode run on
``tck`` and the shift clock, which do not change. The budgets of both grades
are given in the next table, each for inputs and outputs alike.

===================================================  ===========  ===========
Tile ports                                           G1125        G1250
===================================================  ===========  ===========
ch_so, ch_si, ch_wrp                                 400 ps       400 ps
st_valid, st_data, rec_pop, rst_n, tile_id           450 ps       400 ps
st_room, rec_added, rec_valid, rec_data, rec_idle    450 ps       400 ps
scan ports of chains 0 to 18, outside shift mode     450 ps       400 ps
seg_*, seg_rst_n                                     5 ns         5 ns
scan ports, shift mode                               2.5 ns       2.5 ns
===================================================  ===========  ===========

8.2 Bounds that follow the period
---------------------------------

The paths of the crossings of section 3 are bounded by one ``clk`` period
rather than timed against the other clock, so their bounds follow the grade.
They are given in the next table. Shift mode keeps the functional period,
although ``clk`` shifts at 5 ns.

=====================================  ======================  ==========  ==========
Bound                                  Modes                   G1125       G1250
=====================================  ======================  ==========  ==========
``clk`` to ``pclk``, ``pclk`` to       func, tiles_off, shift  889 ps      800 ps
``clk`` (top)
``clk`` to ``tck`` (top)               func, tiles_off, shift  889 ps      800 ps
``tck`` to ``clk`` (top)               func, tiles_off         889 ps      800 ps
``clk`` to ``tck``, ``tck`` to         func, shift             889 ps      800 ps
``clk`` (tile)
``seg_rst_n`` into ``clk`` (tile)      func                    5,889 ps    5,800 ps
``seg_rst_n`` into ``clk`` (tile)      shift                   2,889 ps    2,800 ps
=====================================  ======================  ==========  ==========

The bound on ``seg_rst_n`` is the port's ``tck`` budget (5 ns in functional
mode and 2 ns in shift mode) plus one ``clk`` period, since the reset enters
the ``clk`` domain through the tile's own synchronizer.

8.3 Tile outline
----------------

The tile of grade G1250 is not sized from its scan netlist. It takes the
base's core of 130.896 by 65.340 um (die 133.056 by 67.500 um), so that its
outline and pin places are those that the top's tile pitch and channels
expect. The base grade keeps the sizing of section 4.1. The target of 56%
utilization holds in both grades, and a G1250 tile that misses it by more
than half a point is listed with its figure and its cause.

8.4 Readout and identification
------------------------------

Software removes one record every four ``pclk`` cycles (16 ns) in both
grades, which is 18 ``clk`` cycles in G1125 and 20 in G1250. The conflict of
section 9 therefore stays open in both grades.

The grades have the same logic, so ID and IDCODE do not tell them apart. The
G1250 top reads revision 1's values (interface, sections 8.5 and 9.1). The
product records each part's grade (its bin) outside the hub.

8.5 Power
---------

Power rises about 11% with the clock. The static drops of release 1.2 (run
R8), scaled by that factor, give the expected drops of grade G1250 in the
next table. They are estimates until the grade's sign-off measures them.

=================================  ======  ===============  ===============
Rail and load                      Limit   G1125 (R8)       G1250, scaled
=================================  ======  ===============  ===============
Tile VDD_TST, workload             0.5%    0.316%           0.35%
Top VDD, workload                  1.9%    1.295%           1.44%
Hub VDD_TST, 1.25 x workload       3%      1.53%            1.70%
Hub VSS, 1.25 x workload           3%      1.77%            1.97%
=================================  ======  ===============  ===============

9. Open conflict
================

APB4 at 250 MHz removes at most one 64-bit record every four ``pclk`` cycles
(section 8.4). A sustained fail rate above that, but below one a cycle, fills
the 512-entry log, and the stream then stalls although the requirements allow
no stall there. No fix is possible within APB4 and 512 entries without losing
records, so the stall stands and no record is lost.
