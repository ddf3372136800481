.. ---------------------------------------------------------------------------
.. apb_reset.rst  APB access phases in the pclk reset, layouts and sign-off
.. ---------------------------------------------------------------------------

===============================================================================
APB access phases in the pclk reset: layouts E17 to E20, M4 to M6, GA10 to GA15
===============================================================================

An APB transfer whose access phase was sampled with the ``pclk`` domain in
reset still took effect. The access-phase effects (the log take, the
POWER_CTRL write and the POWER_CLEAR clear) and ``apb_pslverr`` were formed
from flops loaded at the setup edge, while the ``pclk`` reset asserts at once
with ``presetn``. The read pointer and POWER_LOST, which they reach, do not
reset with ``presetn``, so a LOG_HI read cut by ``presetn`` removed its record
unseen and a cut POWER_CLEAR cleared POWER_LOST. Both revisions had the fault,
and grade G1250 runs revision 1's logic. The mend is in the RTL of revision 0,
which revision 1's patch and the grade take, so the three tops were laid out
again: revision 0 (layout E20), revision 1 as its metal change on E20
(layout M6) and the grade top (layout GA15). The tiles are unchanged.

1. The mend and its test
========================

The APB slave's access term now carries the ``pclk`` reset, and
``apb_pslverr`` is 1 for an access phase that ends in reset. Revision 1's
LOG_FILLED clear takes the same term. The log take now meets the asynchronous
assertion of that reset at a ``pclk`` edge, so the read buffer keeps its
``pclk`` pointer in Gray code alone: a take that the edge cuts changes one
flop or none, where a binary pointer beside its Gray copy could have stepped
in part. The gate-level hazard that a mapped enable could still put on the
bits that do not toggle is not analysed.

The bench's ``resets`` run now ends with the cut cases (``+test=presetn_cut``
runs them alone). ``presetn`` falls 0.2, 1.5 and 2.8 ns after the edge that
samples the setup phase, and the master holds the transfer through it:

- LOG_HI reads with the tiles on must end with ``apb_pslverr`` 1, and LOG_LO
  and LOG_HI read after the reset must give the head record whole, which the
  model takes in order.
- STATUS reads and POWER_CTRL writes of 0 must end with ``apb_pslverr`` 1, and
  POWER_CTRL.ON and POWER_STATE must stay ON.
- POWER_CLEAR writes of bit 0, with POWER_LOST set, POWER_GOOD back and the
  controller in OFF, must leave POWER_LOST at 1; a whole write then clears it.

The results are given in the next table.

==========================================  ===========================  ===========
Run                                         RTL                          Result
==========================================  ===========================  ===========
``resets``, the top's bench, simulator      before the mend              BENCH FAIL
``resets``, the top's bench, simulator      after the mend               BENCH PASS
``presetn_cut``, revision 1's bench         before the mend              BENCH FAIL
``presetn_cut``, revision 1's bench         after the mend               BENCH PASS
sign-off ``bench``, the top                 after the mend               17 of 17
==========================================  ===========================  ===========

Each failing run stops at the first cut with ``LOG_HI read cut by presetn
0.2 ns after its setup edge: ended without pslverr``. With the error limit
raised, every cut of the old RTL failed, each log cut read the next record
and each POWER_CLEAR cut left STATUS at ``0x0000_0200`` (POWER_LOST cleared).
The simulator exits 0 on a bench failure, since the bench reports with
``$display``, so these runs were judged by their printed lines. The bench
stays at the twelve runs that sign-off allows, so the cuts joined ``resets``.

2. Layouts
==========

Each layout is given in the next table with the flow's figures (setup at SS,
ps) and the reason that it was kept or passed by.

======  ================================================  ==========  ======================================
Layout  Change                                            Flow WNS    Outcome
======  ================================================  ==========  ======================================
E17     revision 0, access term with the reset            -71.4       ES1: setup -68.5 at ``st_data``
E18     E17 and the Gray read pointer                     0 (+23.4)   TS14: hold -8.3 (``tdi``) and -2.9
E19     E18, one reference per corner for port budgets,   0 (+20.0)   TS15: failed ``clocks`` and
        POWER_LOST's edge into ``tck`` not timed                      ``constrained``
E20     E19 with that crossing's setup timed again and    0 (+39.1)   signed off as TS17
        the clamp enables' clocks placed
M4      revision 1's metal change on E19                  0           MS4 stopped with E19
M5      revision 1's metal change on E20                  0           MS5: failed ``electrical``
M6      M5 with the full flag repeated to group c0r0      0           signed off as MS7
GA10    grade, clock slew bound on port registers         0 (+16.1)   clamp enables up to 62.8 ps early
GA11    GA10 and own buffers for far port registers       -12.6       clamp enables within 6.4 ps
GA12    GA11 with E18's RTL and pins                      0 (+13.1)   GTS3, stopped after ``sdc``
GA13    GA12 on E19's pins                                -15.9       ``st_ready`` -9.6 ps in one corner
GA14    GA13, ``st_ready``'s registers 10 ps early        0 (+16.6)   passed by with E19
GA15    GA14 on E20's pins, which are E18's               0 (+30.4)   signed off as GTS4
======  ================================================  ==========  ======================================

E17 missed setup by 67.7 ps at SS in sign-off's reading (a run of the
``slack`` check alone, ES1), from ``st_data[52]`` to the ingress register. The
flow read -71.4 ps on the same path: the ingress registers' clock came 100 ps
before the input budget's reference at SS (666.6 against 767.1 ps), and the
FF hold repair had put ten hold buffers (290 ps at SS) on the input. The base
flow does not place the clocks of the port registers, as the grade's does, so
its stream ports follow where the tree puts the ingress gate. E18's netlist,
with the Gray pointer, met +23.4 ps in the flow.

TS14, the whole sign-off of E18, failed hold in two places, and was stopped
after its timing checks:

- ``tdi`` into the instruction register missed by 8.3 ps at FF (6 ends,
  27.2 ps in all). The flow's final report, which read both corners
  against one reference register, gave no end under 14.1 ps of hold. The
  base now takes the grade's setting, with the late budgets counting from
  the slow corner's mean and the early ones from the fast corner's, as
  sign-off does.
- POWER_LOST's flop into ``u_sib_network.sib_shift[1]`` missed by 1.3 ps at
  SS and 2.9 ps at TT, a ``pclk`` to ``tck`` path through tile 1's clamp on
  its segment output, over a ``tck`` tree of 984 ps. The flow read +58.8 ps
  on the same wires. The flop's clocked edge clears it only with the
  controller in OFF, whose own clamp enables hold the clamps on, so no
  ``tck`` register sees that edge as data.

E19 made that crossing a false path. TS15, its whole sign-off, passed slack
(63 of 63 items) and failed two checks:

- ``constrained``: the false path left the ``pclk`` to ``tck`` crossing with
  no bound. Only its hold requirement goes now, with the same reason, and
  its setup is timed as before.
- ``clocks``: tile 5's clamp enable, a register on the channel outputs'
  paths, came 62.0 ps after the mean at SS against the 44.45 ps window. The
  base flow now places its clamp enables' clocks as the grade's does.

The false path had changed the synthesized netlist, and with it the base's
side pins, which the grade takes (GA13). There the FF hold session on the
global routes read ``st_ready`` at +3.4 ps and gave it four hold buffers,
and the routed output missed setup by 9.6 ps at SS in ``tiles_off``, read
one corner at a time. Its launching registers, which aimed 20 ps before the
mean, now aim 10 ps before it (GA14). The hold-only exception of E20 leaves
the netlist and the pins as they were at E18, and GA15 was laid out on
them. On GA15 every stream class passes one corner at a time on the routed
wires, as the next table gives (``make stream-paths TIMING_STAGE=final``
with the layout's SPEF, ps).

===========================================  =========  =========  =========  =========
Class                                        func SS    func FF    off SS     off FF
===========================================  =========  =========  =========  =========
``st_valid`` to the clock gates' enables     +31.8      +17.2      +26.7      +20.6
``st_valid`` to the valid register           +31.9      +15.4      +26.8      +18.9
``st_data`` to the data register             +32.7      +12.6      +27.6      +16.0
to ``st_ready``                              +25.4      +18.9      +30.5      +14.7
===========================================  =========  =========  =========  =========

In the flow's estimate, E20's clamp enables lie within 15.6 ps of the mean
at SS and FF, each on a net of the tree. GA15's lie within 15.9 ps: tiles 0
and 7 take three BUFx4 of their own, tiles 1 and 6 one, the others a net of
the tree. GA10, with the slew bound alone, had left tile 7's enable 62.8 ps
and tile 1's 42.2 ps before the mean at SS, outside the 40 ps window.

3. Sign-off
===========

Each level was signed off as given in the next table, with ``signoff run
... --record`` on the layouts of commit 5fcf233's flow. The tiles were
rebuilt byte for byte (tile DEF ``626cef8c``, GDS ``0b303537``; grade tile
DEF ``c88910fb``, GDS ``18bdbb86``).

===================  ======  =====  ========================  ========  =======  =========
Level                Layout  Run    Verdict                   Setup     Hold     Power mW
===================  ======  =====  ========================  ========  =======  =========
``tac_tile``         T10     S24    PASS                      +83.8     +12.5    11.631
``tomur_tac``        E20     TS17   OPEN (mutants)            +31.4     +2.0     120.87
``tomur_tac-r1``     M6      MS7    OPEN (mutants)            +31.4     +2.0     120.87
``tac_tile-g1250``   GT1     GS4    PASS                      +72.2     +13.5    12.977
``tomur_tac-g1250``  GA15    GTS4   FAIL (electrical)         +26.4     +6.1     134.95
===================  ======  =====  ========================  ========  =======  =========

Setup and hold are the worst of every mode and corner, in ps. The last lines
of each top's report follow.

::

    TS17  SIGNOFF OPEN tomur_tac (not signed off): 28 passed; open: mutants;
          not applicable: frozen, antenna, rebuilt, faults, record
    GTS4  FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwrite
          SIGNOFF FAIL tomur_tac-g1250 (not signed off): 27 passed; failed: electrical;
          open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    MS7   SIGNOFF OPEN tomur_tac-r1 (not signed off): 29 passed; open: mutants;
          not applicable: antenna, rebuilt, faults, record

TS17 gives a static drop of 1.261% on VDD at the workload, a clock-pin slew
of 34.1 ps at TT and ``clock_latency_ns`` 0.941 (``tck``'s mean arrival).
GTS4 passes ``clocks`` (33 of 33 items): the port skew that failed in GTS1
and the clock slew that failed in GTS2 are closed on GA15. Its one failure
is a port without a buffer: ``apb_pwrite`` meets its two gates directly in
the placed netlist and in every later stage. The place stage inserts the
port buffers and then repairs setup, which removed 1,633 buffers there. No
layout of this record mends it; layout GA16, with the buffer put back in the
routed repair stage, does (``port_buffer.rst``).

Earlier runs of this record did not judge the final layouts: TS16 (E20)
failed only ``levels``, because the tile's run S24 emptied its report folder
while TS16 ran, and it counted the tiles' power as 0; MS6 (M6) ended when
the machine ran out of memory with three sign-offs side by side. TS17 and
MS7 are their whole runs again.

4. Own checks and proofs
========================

The project's own checks ran on the final netlists and views of each top
(``make own-checks``, ``make own-checks-r1``, ``make own-checks-g1250``). Their
figures are given in the next table; every check passed on every top (``ir_total`` of revision 1, which needs its sign-off report, ran again alone with
MS7's report, and passed).

======================================  ==========  ==========  ==========
Check                                   E20         M6          GA15
======================================  ==========  ==========  ==========
Unclamped tile outputs                  0 of 2,016  0 of 2,016  0 of 2,016
SLVT share of the top's cells           10.63%      10.63%      30.85%
Tile utilization, spares left out       55.89%      55.89%      56.32%
Channels between tiles                  8.640 um    8.640 um    8.640 um
VDD drop, top at the workload           1.261%      1.261%      1.342%
VDD_TST, both levels at 1.25 times      1.532%      1.532%      1.703%
VSS, both levels at 1.25 times          1.592%      1.592%      1.968%
V0 not flush with M1, top GDS           0           0           0
Four-state and reset-known runs         pass        pass        pass
Scan shift, every chain                 168 chains  168 chains  168 chains
Flat setup at SS, func                  +59.5 ps    +59.5 ps    +66.8 ps
Flat hold at FF, func                   +10.6 ps    +10.6 ps    +11.2 ps
======================================  ==========  ==========  ==========

``make equivalence-r1`` proves M6's routed netlist EQUIVALENT to revision 1's
RTL, and ``make equivalence-g1250`` proves GA15's, with the split gate's
five copies folded into the original, EQUIVALENT to it.

Clean clones of commits 35e1717 and dfcc1a9, each with an empty HOME and
the build folder linked to an empty one, ran ``.ci/run`` (``make ci``) to
exit 0 in 923 s and 902 s.

5. Open and unchecked
=====================

- The mutant checks of the three tops stay open at 23 of 30 with release
  1.2's seven survivors (``signoff/pending``); none lies in the lines that
  this change touches.
- A LOG_HI read that ``presetn`` cuts returns the record's upper half on
  ``apb_prdata`` beside ``apb_pslverr`` 1. The interface gives read data 0
  only for decode errors, and the bench does not check the data of a cut
  read.
- ``apb_pslverr`` now has a combinational path from the ``pclk`` reset
  synchronizer's output to the port, timed within the APB budget.
- The gate-level hazard that a mapped enable could put on the Gray bits
  that do not toggle, when the reset's assertion meets a take at an edge,
  is not analysed.
- Parts built from the layouts of releases 1.2 and 1.3 keep the fault and
  read the same ID and IDCODE as the mended revisions. New IDs would need
  the locked model, bench and four-state check to be changed first.
- The pin placer sets the base top's west-edge pins from the netlist, and
  the grade takes them, so a change of the synthesized netlist moves both
  (GA13). The base's stream ports also follow where the tree puts the
  ingress gate (E17).
- The grade's constraints do not carry the hold exception of POWER_LOST
  into ``tck``, which its sign-off did not need.
- The bench runs take over 40 s in all with the cuts, which sign-off notes
  as slowing its gate-level and mutant runs.
