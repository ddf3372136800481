.. ---------------------------------------------------------------------------
.. integration.rst  notes for chip integration of Tomur-TAC
.. ---------------------------------------------------------------------------

==============================
Tomur-TAC integration notes
==============================

1. Design
=========

Tomur-TAC is delivered as one hard macro ``tomur_tac`` of 1,139.616 by
129.600 um. The eight tiles ``u_tile0`` to ``u_tile7`` sit in a row along its
south edge on the switchable rail VDD_TST. The spine strip above them is on
VDD and holds the stream ingress, the record drain, the log with its two SRAM
banks, the APB slave, the power sequencer, the isolation clamps and the TAP.
The macro's north edge faces the cluster channel field. Signals are routed on
M1 to M7, and M8 and M9 carry power only.

This is release 1.3 (run R9). The tile is release 1.2's (layout T10), signed
off in run S21. The delivered top is revision 1 (layout M2), a change of
release 1.2's routed top (layout E15, revision 0) in metal and vias alone. The
views below are revision 1's with tile layout T10, and revision 0's can still
be made (section 2). The tile's outline is 133.056 by 67.500 um (core 130.896
by 65.340 um). The macro keeps its die, tile pitch, strip, bump array, grids
and clock trunk, with channels of 8.640 um between the tiles. Each cluster
channel pin lies directly above its tile pin, since the tile's pins keep
their order and spacing rule along its north edge and the macro's pins follow
them.

The views that ``make handoff`` writes hold revision 1 as layout M6, a
change in metal of revision 0's layout E20, and both revisions carry the APB
slave's reset mend (interface, section 11). E20 keeps release 1.3's die,
tile, tile pitch, strip, bump array, grids, clock trunk and channel pins.
Parts built from release 1.3's views do not have the mend, and read the same
ID and IDCODE. The pin placer sets the pins along the macro's west edge from
the netlist, so they may lie elsewhere on E20 and M6 than on E15 and M2, and
their positions are taken from the hand-off LEF. The figures of sections 4.2
and 8 are release 1.3's.

Both levels carry groups of spare cells for changes in metal alone
(section 5.3).

1.1 Revisions
-------------

Revision 1 adds the sticky LOG_FILLED bit to STATUS and its clear to
POWER_CLEAR (interface, section 8.5). Software and the tester tell the
revisions apart by the values in the next table.

==========  ======  ===============  ===============  ==========================
Revision    Layout  ID               IDCODE           STATUS bit 2
==========  ======  ===============  ===============  ==========================
0 (1.2)     E15     ``0x5441_4301``  ``0x0A7C_0001``  0
1 (1.3)     M2      ``0x5441_4302``  ``0x1A7C_0001``  LOG_FILLED
==========  ======  ===============  ===============  ==========================

Both revisions have the same cells, fill and taps in the same places, the
same pins, outline, supply wiring and clock tree. Revision 1 differs from
revision 0 in the wiring of 42 nets, 14 of them new, on the signal layers M1
to M7 and the cuts V1 to V6. A metal respin from revision 0 to revision 1
needs those 13 masks, and the base layers, M8, M9, V7 and V8 stay.

2. Hand-off views
=================

``make handoff`` writes the views of both levels, the top at revision 1,
into ``build/handoff`` together with ``MANIFEST.txt``, and ``make handoff
REVISION=r0`` writes them with revision 0's top (layout E20). ``MANIFEST.txt`` gives the
size in bytes and the SHA-256 of every file. The rule fails if any view is missing or empty, if an IR map is
missing, or if a hand-off SDC still sources a file or calls the sign-off
helper. The files are listed in the next table.

=======================================  ==================================================
File                                     Contents
=======================================  ==================================================
``tomur_tac.gds``, ``tac_tile.gds``      layout, the top's with the tile's merged in
``tomur_tac.lef``, ``tac_tile.lef``      abstracts
``<level>_ss.lib``, ``_tt``, ``_ff``     timing views at SS, TT and FF
``tomur_tac.v``, ``tac_tile.v``          final netlists, without fill and tap cells
``tomur_tac.spef``, ``tac_tile.spef``    parasitics of the final layouts
``tomur_tac.func.sdc``, ``.tiles_off``,  constraints by mode, written by the timer
``.shift``, ``tac_tile.func.sdc``,       (section 4.4)
``.shift``
``tomur_tac.upf``                        power intent of both domains
``ir_tomur_tac_VDD.png``,                IR drop maps (section 7.4)
``ir_hub_VDD_TST.png``,
``ir_hub_VSS.png``
=======================================  ==================================================

The chip needs the top's views. The tile's views serve timing across the
hierarchy, since the top's netlist instantiates ``tac_tile`` eight times.

3. Pins
=======

3.1 Signal pins
---------------

The pins are grouped by interface in the next table. Positions are pin
centres from the macro's lower left corner, as the abstract of layout E15
gives them. The channel pins are 0.024 by 0.192 um,
and the stream pins 0.032 by 0.192 um, the least width of M7.

==============  ============================================  =====  ======  ===============================
Interface       Ports                                         Edge   Layer   Position (um)
==============  ============================================  =====  ======  ===============================
Channels        ``ch_si[1023:0]``, ``ch_so[1023:0]``,         north  M5      x 10.140 to 1,129.740
                ``ch_wrp[255:0]``
Stream, clock   ``clk``, ``st_valid``, ``st_ready``,          north  M7      x 561.232 to 578.128, in this
                ``st_data[0]`` to ``st_data[63]``                            order at a 0.256 um pitch
APB             ``pclk``, ``presetn``, ``apb_*``              west   M4, M6  y 87.7 to 127.5
TAP             ``tck``, ``trst_n``, ``tms``, ``tdi``,        west   M4, M6  y 90.7 to 91.3
                ``tdo``
Control         ``rst_n``, ``tst_pwr_good``, ``test_mode``,   west   M4, M6  y 89.0 to 93.0
                ``scan_en``
Scan            ``scan_in[167:0]``, ``scan_out[167:0]``       west   M4, M6  y 72.8 to 123.9
==============  ============================================  =====  ======  ===============================

The pin placer set the order of the west-edge pins, so the abstract is the
reference for each of them.

3.2 Channel pin order
---------------------

The channel pins follow the order of the interface document (section 2.3).
Each pin of core 8\ *t*\ +\ *c* lies directly above the matching pin of core
*c* on tile *t*, whose origin is at x = 7.344 + 141.696\ *t* um, so every
bundle crosses the strip in a straight line on M5. Within a bundle of 36 pins
the pitch is 0.288 um, and a bundle spans about 10.4 um. Bundles stand about
2.4 um apart, and the 30.6 um at the centre of each tile carries no macro pin,
since the tile's other pins there end inside the macro.

3.3 Supply pins
---------------

VDD, VDD_TST and VSS are M9 straps 1.6 um wide, one of each net in every
8.4 um, 134 straps of each in layout E15, each strap a pin shape. VDD straps run over the strip (y 71.0 to
128.5 um), VDD_TST straps over the tile row (y 1.1 to 71.0 um), and VSS straps
run the full height.

4. Clocks and port budgets
==========================

4.1 Clocks
----------

The clocks are given in the next table. They are asynchronous to each other,
and every crossing lies inside the macro. In shift mode all three run at
5 ns. Speed grade G1250, which runs ``clk`` at 800 ps, is in progress and
not delivered; its views and arrivals will come with its release.

======  ==========  ===============================================
Clock   Period      Reaches
======  ==========  ===============================================
clk     889 ps      spine, drain, log, SRAMs, controller, tiles
        (800 ps)    (speed grade G1250, in progress)
pclk    4 ns        APB slave, sequencer, read side of the log
tck     20 ns       TAP, SIBs, tile segments
======  ==========  ===============================================

4.2 Clock arrival
-----------------

Each port budget counts from the clock edge at one reference register of its
clock, the register whose arrival lies nearest the mean of all the level's
registers at SS, TT and FF together. The arrival of the rising edge at that
register after the edge at the macro's pin, midway between early and late,
is given in the next table (``make handoff`` on layout E15, run R8).

======  ==========================================  ========  ========  ========
Clock   Reference register                          SS (ps)   TT (ps)   FF (ps)
======  ==========================================  ========  ========  ========
clk     ``u_spine.g_tile[0].stream_q[30]``          705.1     515.3     406.7
pclk    ``u_power_seq.request``                     416.2     302.3     235.8
tck     ``u_tap.idcode_shift[2]``                   819.3     599.7     471.7
======  ==========================================  ========  ========  ========

The budgets hold as stated when the chip's tree delivers ``clk`` to the
macro's pin earlier than to the neighbouring cluster channel registers by the
arrival in the table, 705.1 ps at SS, which is 0.79 of the 889 ps period. A pin that
sees the same latency as those registers leaves the channel and stream paths
short by that amount. The same holds for ``pclk`` at the APB master and for
``tck`` at the tester. The timing views carry the insertion delay of the
``clk`` pin as its clock tree paths, 624 to 749 ps at SS for a rising edge at
the least input slew (E15).

4.3 Port budgets
----------------

Each budget in the next table is the share of the period left to the logic
outside the macro. Every minimum delay is 0, each input is driven by a
BUFx4_ASAP7_75t_R, and each output drives 4 fF.

=========================================  ==========================  ========  ========  ==========
Ports                                      Clock                       Input     Output    Shift mode
=========================================  ==========================  ========  ========  ==========
``st_valid``, ``st_data``, ``st_ready``    clk                         490 ps    490 ps    490 ps
``ch_so``, ``ch_si``, ``ch_wrp``           clk                         320 ps    320 ps    320 ps
``apb_*``                                  pclk                        1.6 ns    1.6 ns    2 ns
``tms``, ``tdi``, ``tdo``                  tck                         8 ns      8 ns      2 ns
``scan_in``, ``scan_out``                  clk, pclk (bit 166), tck    2 ns      2 ns      2 ns
                                           (bits 20\ *t*\ +19, 167)
=========================================  ==========================  ========  ========  ==========

Outside shift mode ``scan_en`` is 0, so no register captures a scan port on
``clk``, and the setup checks of those ports are false paths. ``tdo`` changes
on the falling edge of ``tck``.

The reset and power-good inputs have a zero input delay on the clock that
samples them and a maximum delay, with clock latency ignored, in place of
that timing. None has a hold check. The bounds are given in the next table.
In shift mode the resets are held at 1.

================  ======  ==========
Input             Clock   Bound
================  ======  ==========
``rst_n``         clk     2 ns
``presetn``       pclk    4 ns
``trst_n``        tck     20 ns
``tst_pwr_good``  pclk    2 ns
================  ======  ==========

4.4 Hand-off constraints
------------------------

The project's constraints take the reference registers from the sign-off
command's helper, which the chip does not have. ``make handoff`` therefore
loads each routed level with its parasitics and its SS, TT and FF views, reads
the constraints of each mode and writes them out again with the timer. The
hand-off SDC names the reference register of each budget with
``-reference_pin``, which keeps the budget exact at every corner, and its
header gives the arrivals of section 4.2. It sources no file. The driver's
library is left out of ``set_driving_cell``, so the file reads at any corner.
Read in place of the project's constraints with the same netlist, parasitics
and corners, each of the five files gave the same worst setup and hold slack
at every corner and the same worst endpoints.

The modes are ``func``, ``tiles_off`` (tiles unpowered, every clamp held on)
and ``shift``. The tile has ``func`` and ``shift``.

5. Scan
=======

5.1 Chains
----------

The macro has 168 chains with 60,255 flops, 243 of them spare flops
(section 5.3), listed in the next table (layouts E15 and T10). Scan bit
20\ *t*\ +\ *k* is chain *k* of tile *t*, and bits 160 to 167 are the top's
own chains.

==================================  ======  ================================
Scan bits                           Clock   Flops per chain
==================================  ======  ================================
20\ *t* to 20\ *t*\ +18             clk     368 or 369 (2, 5, 8, 10, 13,
                                            16 and 18 hold 369)
20\ *t*\ +19                        tck     286
160 to 165                          clk     310, 310, 310, 310, 310, 311
166                                 pclk    62
167                                 tck     52
==================================  ======  ================================

Each chain holds flops of one clock and one level. The flow stitches them by
location after the first global placement and again once the tree is built,
each link priced at its length and at the hold slack that the tree's
arrivals give it. Each chain keeps its ports, clock and length in the
second stitch, and a chain that would hold no register to end on
swaps its last flop for the nearest such flop of its neighbour. The final order is listed from ``scan_in`` to
``scan_out`` in ``scan_chains_cts.txt`` beside each layout. Each
flop feeds the next one's scan input from its inverted output, so the chain's
polarity follows from the netlist. A tile chain reaches ``scan_out`` through
its tile's clamp. The TAP controller, instruction register, SIBs, ``tdo``
flop and POWER_LOST flop have an asynchronous reset and no scan twin in the
kit, so they are not on a chain and are tested through the TAP. Every chain
was shifted through the final netlists of E15 (run R8), the tile chains through the
clamps (``scan_shift_sim.py``).

5.2 Settings
------------

The settings of the test inputs are given in the next table. ``test_mode``
is static and is held at 1 for the whole of a scan test. It opens every
clamp, passes the reset ports straight to the flops and releases the tile
reset to ``rst_n``. VDD_TST must be on, with ``tst_pwr_good`` at 1, and the
tester holds ``rst_n``, ``presetn`` and ``trst_n`` at 1 while it shifts.

=============  =====  =======  ==========
Input          Shift  Capture  Functional
=============  =====  =======  ==========
``scan_en``    1      0        0
``test_mode``  1      1        0
=============  =====  =======  ==========

5.3 Spare cells
---------------

Both levels carry groups of eleven spare cells in one row each: two INVx1,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1 (a mux with one of the inverters on
its select), BUFx2, one SDFHx1 and a TIELOx1 and TIEHIx1 that tie the
group's inputs, all RVT. The NAND2 and the A2 pins of the AOI21 and OAI21 are
tied high and every other data input low. Every output but the flop's is
open. Instances are named ``spare_<group>_<cell>``, as in
``spare_c3r1_nand2``, and are fixed and kept out of every repair. Each spare
flop is on a scan chain of its clock, with ``scan_en`` on its SE pin and its
D pin tied low. The groups lie as the next table gives.

=========  ======  ===============================================  =======
Level      Groups  Where                                            Flops
=========  ======  ===============================================  =======
Tile       28      grid of 7 columns by 4 rows over the core, at    27 clk,
                   about 18.7 by 16.3 um (groups ``c0r0`` to        1 tck
                   ``c6r3``)
Top        16      one row along the middle of the strip, two to    16 clk
                   each tile column (``c0r0`` to ``c15r0``)
Top        3       ``apb`` beside the APB slave, ``tap`` beside     1 pclk,
                   the TAP, both in the west region, and ``drain``  1 tck,
                   west of the log banks                            1 clk
=========  ======  ===============================================  =======

The hub holds 2,673 spare cells. No register of a tile is farther than
17.4 um from a group, and none of the top farther than 63 um.

Revision 1 uses 15 of the top's spares, in three groups, as the next table
gives. The used cells keep their keep from repair and their places, and the
used flop keeps its clock leaf and its place on the pclk chain.

=========  ===================================================  ===========
Group      Used                                                 Left free
=========  ===================================================  ===========
``apb``    BUFx2, NAND2x1, NOR2x1, AOI21x1, AO22x1, both        OAI21x1
           INVx1, SDFHx1 (the LOG_FILLED flop)
``tap``    AOI21x1, AO22x1, NOR2x1, both INVx1                  NAND2x1,
                                                                OAI21x1,
                                                                BUFx2,
                                                                SDFHx1
``c0r0``   AOI21x1, AO22x1                                      the other 7
others     none                                                 all 9 of each
                                                                of 16 groups
=========  ===================================================  ===========

The top keeps 156 of its 171 spare logic cells and flops free (ties aside),
and every tile keeps all of its own.

6. Resets
=========

Each reset port must be held low for at least 20 ns, which covers two edges
of every clock whose handshakes must see it (five ``pclk`` periods, one
``tck`` period). ``rst_n`` and ``presetn`` are released through two-stage
synchronizers. The ``pclk`` domain leaves reset at the second ``pclk`` edge
after ``presetn`` rises. ``trst_n`` resets the TAP without ``tck``, and
``tms`` must be 1 around its rising edge. POWER_LOST is cleared only when
``rst_n`` and ``presetn`` are asserted together while ``tst_pwr_good`` is 1.
The effect of each reset alone is given in the interface document
(section 11).

7. Power
========

7.1 Supplies
------------

The macro has two supplies and one ground, at 0.7 V, which are listed in the
next table. The UPF puts the tiles in PD_TILE on VDD_TST and the rest in
PD_TOP on VDD. Every tile output passes one clamp in PD_TOP, an AND gate that
holds it at 0, and the UPF names these clamps, so no tool should insert
another. The kit has no power switch cell, so the board switches VDD_TST and
reports it on ``tst_pwr_good``.

========  =========================================  =====
Net       Feeds                                      Bumps
========  =========================================  =====
VDD       the spine strip and both SRAMs, always on  14
VDD_TST   the eight tiles, switched by the board     29
VSS       both domains, joined in the macro          44
========  =========================================  =====

7.2 Power sequence
------------------

VDD_TST may be switched only while the tiles are in the OFF state. Software
powers the tiles up and down as follows.

1. Power up. The board turns VDD_TST on. Software waits for
   STATUS.POWER_GOOD, writes 1 to POWER_CLEAR, writes 1 to POWER_CTRL.ON and
   waits for STATUS.POWER_STATE to read ON.
2. Power down. Software writes 0 to POWER_CTRL.ON and waits for
   STATUS.POWER_STATE to read OFF, reading the log meanwhile if it is full.
   The board may then turn VDD_TST off.

The board regulator drives ``tst_pwr_good`` low whenever VDD_TST is out of
range. A loss without warning clamps the tiles at once, and the records still
in the tiles are lost with them. STATUS.POWER_LOST then tells software.

7.3 Bump plan
-------------

The bumps lie on a 40 um array of 29 columns at x = 9.808 + 40\ *i* um and
three rows at y = 15.1, 55.1 and 95.1 um, with 16 um pads on M9. A site whose
index sum *i* + *j* is even is VSS. The others are VDD_TST in the two rows over
the tile row and VDD in the row over the strip. Each pad covers at least one
M9 strap of its own net, and sign-off feeds the straps under each pad at
three points. The IR figures rest on this plan, so a change of the array
needs a new analysis.

7.4 IR drop
-----------

The static drop must stay within 3% of 0.7 V at 1.25 times the workload's
power, which is 2.4% at the workload. The tile is held to 0.5% and the top to
1.9% at the workload. The measured drops are given in the next table.

========  ===============  ===============  =======================================
Net       Top, MS2         Tile, S21        Both levels, ``ir_total.py``, R9
========  ===============  ===============  =======================================
VDD       1.295%                            1.295% at the workload
VDD_TST   0.910%           0.316%           1.53% at 1.25 times the workload
VSS       1.097%           0.319%           1.77% at 1.25 times the workload
========  ===============  ===============  =======================================

``ir_total.py`` adds the worst drops of the two levels wherever they lie. The
top's worst VDD point lies at the stream input buffers by the north edge
between the log banks, whose rows take M5 pairs every 2.7 um (release 1.2's
candidate read 1.948% there with pairs every 5.4 um, run TS10). The maps in
``runs/`` and in the hand-off folder are drawn by ``make ir-maps`` from runs
TS11 and S20 at 1.25 times the workload, and each names its runs and its
worst point in its title.

8. Sign-off figures
===================

The figures of the last whole runs of release 1.3 (run R9) and the project's
own checks are given in the next table, for revision 1 of the top (MS2) and
the tile (S21). Release 1.2's top gave the same figures in TS12.

=========================  =====================================================  ======================
Check                      Result                                                 Run
=========================  =====================================================  ======================
Top setup, SS              +60.0 ps func, +60.0 ps tiles_off, +146.3 ps shift     MS2
Top hold                   +3.2 ps func and shift, +5.3 ps tiles_off              MS2
Tile setup, SS             +83.8 ps func, +413.4 ps shift                         S21
Tile hold                  +12.5 ps                                               S21
Flat timing, func          setup +49.8 ps at SS, hold +9.7 ps at FF               ``flat_timing.tcl``, R9
Flat timing, shift         setup +412.0 ps, hold +12.8 ps                         ``flat_timing.tcl``, R9
Clock-pin slew, TT         34.6 ps at the top, 37.2 ps in the tile (60 ps)        MS2, S21
Top DRC                    no marker beyond a stock block's, on 297 of the        MS2
                           1,482 windows of 10 um (a fifth)
Tile DRC                   no marker beyond a stock block's, on 36 of the 98      S21
                           windows of 10 um
V0 under M1                every V0 of both GDS files meets an M1 edge            ``v0_flush.py``, R9
LVS, routing               pass at both levels                                    MS2, S21
Unclamped tile outputs     0 of 2,016                                             ``clamp_count.py``, R9
SLVT share of cells        top 6.57%, tile 0.02% (at most 35%)                    ``slvt_share.py``, R9
Top static IR, VDD         1.295% (at most 1.9%)                                  MS2
Top mutants                23 of 30 (open), control 19 of 20                      MS2
=========================  =====================================================  ======================

The sign-off command checks DRC on a sample of 10 um windows, as its ASAP7
method does for a large die. At the top the sample is a fifth of the
windows, and the others are unchecked.

9. Open items and known limits
==============================

The items below stay open at hand-off.

1. The top is not signed off. Its sign-off MS2 (revision 1) is OPEN on the
   mutant check alone, as is TS12 (revision 0), which caught 23 of 30 drawn mutants against 26 needed.
   Each of the seven survivors has a
   bench test that reaches its state, and no port output differs from the
   unmutated design in any bench run. The tile's port rules catch survivors
   2 and 20 when the assertions are simulated, which the check does not do,
   and survivor 7 is proved equal to the design after a reset
   (``runs/top_mutants.rst``).
2. The APB readout conflicts with the stall rule of the requirements (R3).
   APB4 at 250 MHz removes at most one record every four ``pclk`` cycles
   (16 ns, 18 ``clk`` cycles, 20 in grade G1250), so a
   sustained fail rate above that, though below one a cycle, fills the
   512-entry log and stalls the stream. No record is lost.
3. DRC ran on a sample of windows only. Run MS2 checked 297 of the top's
   1,482 windows of 10 um (a fifth), and run S21 checked 36 of the
   tile's 98. The sample holds revision 1's spares beside the APB slave and
   the TAP, but not the two in group ``c0r0`` nor the change's long
   branches, which only the router's own check covered. The own V0 check reads every V0 of both GDS files, and no
   other rule is checked over the whole macro. The chip's own DRC should
   cover the whole macro.
4. The log banks are the kit's ``fakeram_256x64``. Their cells in the GDS are
   empty, the DRC of run MS2 took them as their LEF pins, and their timing
   view is typical only, which the constraints derate by 10%. The chip must
   supply a real memory with the same pins and timing.
5. The manufacturer field of the IDCODE is 0 and must be set at chip
   integration.
