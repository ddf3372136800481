.. ---------------------------------------------------------------------------
.. port_buffer.rst  the grade top's apb_pwrite port buffer, layout GA16
.. ---------------------------------------------------------------------------

===============================================================================
The grade top's ``apb_pwrite`` port buffer: layout GA16, runs GTS5 and R11
===============================================================================

The grade top's place stage puts a buffer on every switching port and then
repairs setup, and at 800 ps that repair takes ``apb_pwrite``'s buffer out:
the port meets its two gates (``_08445_``, an INVx1, and ``_10046_``, an
AND3x1) directly in the placed netlist and in every later stage. The routed
repair stage now puts it back (``flow/port_buffers.tcl``): the grade's
settings name the port and the cell of the other APB inputs' buffers,
BUFx2_ASAP7_75t_R, and for each named input whose net meets a cell other
than a buffer the stage inserts one that drives every load, legalizes it,
takes out the wires of the port's net and of any cell that moved to make
room, routes those nets again and keeps the buffer from the repair rounds
that follow. Layout GA16 is GA15 with this step. The other levels name no
port, so the step leaves them as they are.

1. Layout GA16
==============

All levels were built from synthesis in an empty build folder on this
machine (8 threads a run), and the step ran in the grade top's routed repair
stage. Its log gives the following.

- ``apb_pwrite``'s pin lies on the west edge at y = 90.06 um. The 60 um
  between that edge and x = 66.048 um are the west region, which holds the
  TAP, APB and ``pclk`` reset logic alone, so the buffer
  ``port_buffer_apb_pwrite14835`` stands at its east edge, at (66.096,
  89.910) um, as the other west-edge port buffers do (those of ``apb_psel``
  and ``apb_penable`` stand at x = 66.4 and 66.6 um). The legalizer gives
  its move from the pin as 60.2 um.
- Legalizing moved four port buffers of that row by four or five sites
  (0.216 to 0.270 um): those of ``scan_in[156]``, ``scan_in[9]``, ``scan_out[14]`` and
  ``scan_out[150]``. Ten nets lost their wires and were routed again, from
  10 violations in the first iteration to 0.
- The repair rounds then ran. The flow's final reading of the
  stage is setup 0 ps of WNS with the worst end at +30.5 ps, hold +14.0
  ps, 17,616 cells and 75,461 um2 (GA15: +30.4 ps, +14.1 ps, 17,614 cells,
  75,461 um2), and no antenna violation.

==========================  ===================  ===================
Layout                      DEF                  GDS
==========================  ===================  ===================
``tac_tile`` (T10)          ``626cef8c...``      ``0b303537...``
``tac_tile-g1250`` (GT1)    ``c88910fb...``      ``18bdbb86...``
``tomur_tac`` (E20)         ``e5e60e20...``      ``c6f623bb...``
``tomur_tac-r1`` (M6)       ``e1e33e4f...``      ``690535c3...``
``tomur_tac-g1250`` (GA16)  ``eb03c057...``      ``05e95b59...``
==========================  ===================  ===================

The tiles' hashes are those of T10 and GT1 in the earlier records. A run of
the electrical check alone on GA16 (``ga16.electrical``, ``signoff run
signoff/tomur_tac-g1250.toml --only electrical``) passed 19 of 19 items in
1,067 s, ``port_buffers`` among them.

2. Run R11
==========

Every level was built from synthesis in an empty build folder, and then
``make signoff SIGNOFF_FLAGS=--record`` ran at commit 72d5750, one sign-off
at a time with 8 jobs. Since the port buffer script had changed in a comment
after the build, the run ran each level's routed repair stage again; each
gave the same database, so no later stage ran again and the hashes above
stand. The run signed off each level as the next table gives (setup and
hold the worst of every mode and corner, ps; power at the workload, TT).

===================  ======  =====  ========================  ========  =======  =========  ========
Level                Layout  Run    Verdict                   Setup     Hold     Power mW   Time s
===================  ======  =====  ========================  ========  =======  =========  ========
``tac_tile``         T10     S25    PASS                      +83.8     +12.5    11.631     868
``tomur_tac``        E20     TS18   OPEN (mutants)            +31.4     +2.0     120.87     3,419
``tomur_tac-r1``     M6      MS8    OPEN (mutants)            +31.4     +2.0     120.87     3,634
``tac_tile-g1250``   GT1     GS5    PASS                      +72.2     +13.5    12.977     935
``tomur_tac-g1250``  GA16    GTS5   OPEN (mutants)            +26.3     +6.0     134.95     3,523
===================  ======  =====  ========================  ========  =======  =========  ========

The base levels and the grade tile gave the figures of S24, TS17, MS7 and
GS4, and ``--record`` left their rows of ``runs/signoff.csv`` as they were.
GTS5 changed five of the grade top's rows: cell area 2,035.94
um2 (2,035.78), wire 669,276 um (669,253), setup +26.3 ps (+26.4), hold +6.0
ps (+6.1). The last lines of its report follow.

::

    GTS5  PASS  electrical   19 of 19 items passed, 1786 s
                port_buffers: 0 ports meet logic with no buffer or pad between
          PASS  clocks       33 of 33 items passed, 2594 s
          PASS  ir           3 of 3 items passed, 3523 s
                drop/VDD 1.391 % (at most 1.9), drop/VDD_TST 1.0156 %, drop/VSS 1.2629 %
          OPEN  mutants      1 of 2 items passed, 1408 s
                all: 76.667 % (at least 85), 23 of 30 caught; control: 95 %, 19 of 20
          SIGNOFF OPEN tomur_tac-g1250 (not signed off): 28 passed; open: mutants;
          not applicable: frozen, antenna, rebuilt, faults, record

In ``clocks`` the ``clk`` port registers lie within 36.7 ps of the mean in
the functional modes (at most 40 ps; ``u_power_ctrl.tile_reset`` at SS in
``tiles_off``), and the clock pins see 36.4 ps of slew at most (at most 60).
The mutant check stays open as in GTS4, with revision 1's seven survivors
(``signoff/pending``).

3. Own checks and proofs
========================

The run then ran the own checks of the three tops, each passing every check
(``own checks of tomur_tac-g1250 passed``), and ``make equivalence-g1250``,
which had been run alone on GA16 shortly before and was up to date; it
proves GA16's routed netlist, with the split gate's copies folded,
EQUIVALENT to revision 1's RTL in the grade's copy, from the resets, with
scan and test mode held off. ``make signoff`` exited 0 after 16,948 s. GA16's
figures follow, with GA15's from the record before where it gave them.

======================================  ==========  ==========
Check                                   GA16        GA15
======================================  ==========  ==========
Unclamped tile outputs                  0 of 2,016  0 of 2,016
SLVT share of the top's cells           30.88%      30.85%
Tile utilization, spares left out       56.32%      56.32%
Channels between tiles                  8.640 um    8.640 um
VDD drop, top at the workload           1.391%      1.342%
VDD_TST, both levels at 1.25 times      1.703%      1.703%
VSS, both levels at 1.25 times          1.967%      1.968%
V0 not flush with M1, top GDS           0           0
Four-state and reset-known runs         pass        pass
Scan shift, every chain                 168 chains  168 chains
Flat setup at SS, func                  +67.0 ps    +66.8 ps
Flat hold at FF, func                   +11.2 ps    +11.2 ps
======================================  ==========  ==========

The VDD drop rose from 1.342% to 1.391% (limit 1.9%). Its worst point,
``output8069`` at (532.9, 128.3) um by the north edge, lies about 470 um
from the change, and the cause of the difference was not looked into. The
own checks of E20 and M6 gave the figures of the record before.

A clean clone of commit 2026a97, with an empty HOME and its own build
folder, ran ``.ci/run`` (``make ci``) to exit 0 in 1,341 s, beside the own
checks of R11.

4. Open
=======

- The buffer stands 66 um from its pin, at the west region's east edge, as
  the other west-edge port buffers do; the port's wire runs over the region.
- The place stage's setup repair still takes the buffer out, and the routed
  repair stage puts it back; a layout whose repair takes another port's
  buffer would fail ``port_buffers`` until the grade's settings name it.
- The mutant checks of the three tops stay open at 23 of 30
  (``signoff/pending``), and release 1.4 is not declared.
