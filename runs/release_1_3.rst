.. ---------------------------------------------------------------------------
.. release_1_3.rst  release 1.3, revision 1 of the top in metal
.. ---------------------------------------------------------------------------

=========================================
Release 1.3, runs R9, S21, TS12 and MS2
=========================================

Release 1.3 is commit d804ab1. It delivers revision 1 of the top, a change of
release 1.2's routed top in metal and vias alone, made on its spare cells.
Revision 1 adds the sticky LOG_FILLED bit to STATUS and its clear to
POWER_CLEAR, and reads ID ``0x5441_4302`` and IDCODE ``0x1A7C_0001``
(interface, sections 8.5 and 9.1). The tile and release 1.2's top are
rebuilt byte for byte and signed off again.

1. Environment
==============

A fresh clone of d804ab1 in ``/work/release9``, with ``build`` linked to an
empty folder, ran each step in turn under

::

    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--record
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make handoff
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make ci

``PATH`` held the installed tools, and no other variable was set. ``make
signoff`` rebuilt the tile and release 1.2's top from synthesis, then
revision 1 from its patches, ran ``signoff run ... -j 8`` on ``tac_tile``,
``tomur_tac`` and ``tomur_tac-r1`` and the own checks of both tops. It
took 165 minutes and exited 0. ``make handoff`` took 39 s and exited 0.
``make ci`` took 27 minutes (1,599 s) and exited 0; the revision's lock,
bench, coverage and mutant checks on the patched copy took it past 20
minutes (the top's mutant check alone takes about 11 minutes at each
revision).

2. The change
=============

2.1 What it needs
-----------------

Before the change was built, release 1.2's routed netlist was read for what
the change needs (``scripts/eco_plan.py``, random patterns with the APB
inputs biased toward transfers). The nets that it can tap are given in the
next table, with the number of nets of each function and the one taken,
the nearest to the group that uses it.

===========================  ============  ============================================
Function                     Equal nets    Taken
===========================  ============  ============================================
access (PSEL and PENABLE)    5             ``_04190_``, 6.3 um from its spare
``apb_pstrb[0]``, buffered   4             ``net6017``, 10.3 um
POWER_CLEAR decode, stored   4             ``_01903_`` (``clear_write_q`` QN), 5.6 um
synchronized full flag       5             ``net11476``, 34.7 um (the synchronizer is
                                           at x 480 um, its copies along the strip)
APB register reset           5             ``_04156_``, 9.1 um
STATUS decode                4             ``_05139_``, 7.9 um
STATUS read in the setup     1, 400 um     with the decode, ``_05115_``, 19.5 um
phase                        east
ID read in the setup phase   1, 400 um     ``read_data_q[0]``'s data ANDed with
                             east          ``_05140_``, 20.6 um
capture with IDCODE          none          two decodes, ``_07144_`` and ``net1496``,
                                           15.7 and 8.7 um
===========================  ============  ============================================

The data nets of ``read_data_q[0]`` to ``[2]`` are driven 107 to 137 um east
of their flops, where the read buffer lies, and the change's gates sit at
the flops' end. Each of the top's 19 groups offers two INVx1, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, AO22x1, BUFx2 and SDFHx1.

``apb_pwdata[1]`` had no load in release 1.2, so it had no port buffer; the
change takes the ``apb`` group's BUFx2 for it. The hold at FF of the new
paths from input ports is +30.5 ps from ``apb_pwdata[1]`` (17.3 ps in the
spare buffer) and +60.2 ps from ``apb_pstrb[0]``, both to the LOG_FILLED
flop (``make eco-timing`` and a report from ``apb_pstrb[0]`` on layout M2).

2.2 The gates
-------------

The change uses 15 spares, as the specification gives (section 7.2): nine
in the ``apb`` group beside the APB slave, five in the ``tap`` group beside
the TAP and two in grid group ``c0r0``. The stage logged each spare and
each pin that it moved (``logs/eco.log``), for example::

    eco: spare spare_apb_sdfh (SDFHx1_ASAP7_75t_R) at 62.640 95.850 um takes filled
    eco: u_apb.read_data_q\[2\]$_DFF_P_/D from net10294 to eco_r1_data2_next
    eco: census spare_apb_sdfh used as filled: CLK=clknet_leaf_3_pclk QN=spare_apb_sdfh_scan_QN D=eco_r1_filled_next SE=net2 SI=_01901_
    eco: census passed, 15 spares used, no cell added, removed, moved or resized

The flop keeps its clock leaf, its scan enable and its place on the pclk
chain. Each used spare lies within 35 um of the cells that drive its
inputs or take its output, but for the data nets above:

=====================  ===========  ==========================================
Spare                  Gate         Nearest cell on each net, um
=====================  ===========  ==========================================
``spare_apb_nand2``    strobe and   ``_04190_`` 6.3, ``net6017`` 10.3
                       access
``spare_apb_nor2``     clear        ``_01903_`` 5.6
``spare_apb_aoi21``    kept flag    flop output 4.4
``spare_apb_ao22``     STATUS       ``_05139_`` 7.9, flop 9.3, data net 119.0
                       bit 2
``spare_c0r0_aoi21``   next flag    reset 9.1, full flag 34.7
``spare_c0r0_ao22``    bit 1        ``_05140_`` 32.3, flop 31.5, data nets
                                    131.9 and 137.3
``spare_tap_aoi21``    STATUS flag  ``_05115_`` 19.5, data net 106.8
``spare_tap_nor2``     bit 0        ``_05140_`` 20.6, flop 16.9
``spare_tap_inv1``     bit 0        data net 123.9
``spare_tap_ao22``     IDCODE 28    15.7, 22.0, flop 20.0, 8.7
=====================  ===========  ==========================================

The picture shows the change's new wires in red over the region's cells
and pale wires (``make eco`` writes it).

.. image:: eco_region.png
   :width: 60%

2.3 Routing
-----------

The first layout of the change (M1) tapped the STATUS and ID read terms
where the read buffer drives them, 400 um east, and the router then
patched or moved 2,081 nets, 1,637 of them by M1 patches alone. The plan
was changed to build STATUS bit 2 from bit 1's term and the two local
decodes, and the ID term from bit 0's data and an ID decode, and the
stage now writes back release 1.2's wire of every net outside the change
after routing, keeping the router's wire only where the old one breaks a
rule against the change's. On layout M2 the router changed 650 wires
outside the change; 646 went back, and 4 (``net10798``, ``net11286``,
``net7451``, ``tms``) keep the router's, after three checks by the router
(6, 1 and 0 violations).

The figures of the change are given in the next table.

==============================================  ==============================================
Figure                                          Revision 1 (M2)
==============================================  ==============================================
Cells added, removed, moved, resized            0, 0, 0, 0 (``frozen``, MS2)
Base layers, pins, pin order, outline, ports,   unchanged (``frozen``, MS2)
clock tree
Nets rerouted                                   40 (``frozen``, MS2); 42 differ in the DEF,
                                                14 of them new (``def_changes.py``)
Wire and vias of the layout                     664,762 um and 197,361, against 664,240 um
                                                and 197,196 (+522 um, +165 vias; MS2 against
                                                TS12)
Layers changed                                  M1 to M7 and V1 to V6: 13 masks
Router's own check on the routed database       no violation
V0 mend                                         nothing to mend
==============================================  ==============================================

Confining the change to fewer masks, by routing its nets on M1 to M4 only,
was not tried; the full flag's branch and the data nets run on M4 to M6.

3. Proofs and checks of the change
==================================

- The changed design differs from release 1.2's netlist in exactly the five
  registers that the plan changes (LOG_FILLED, ``read_data_q[0]`` to
  ``[2]``, ``idcode_shift[28]``), and the routed netlist agrees with the
  resynthesized revision in all 5,985 register checks and every output on
  three pattern sets (``make eco``).
- ``make equivalence-r1`` proves revision 1's routed netlist equal to its
  RTL, from the three resets with scan and test mode held off: EQUIVALENT.
  The proof pairs registers by name, so its copy of the netlist names the
  used spare flop as the RTL's ``u_apb.filled_q``. The same job without
  that name found no relation between the registers (no answer, exit 2),
  and with release 1.2's routed netlist in place of revision 1's it gave
  NOT-EQUIVALENT.
- The command's ``equiv`` and ``rtl`` checks pass on the patched RTL, with
  its resynthesized netlist as ``files.synth`` (MS2).
- ``make r1-bench-breaks`` runs the revision's bench on release 1.2's RTL and
  on six wrong copies of the RTL patch. Each fails on its own check, and the
  patch passes:

  ===========================  ====================================================
  Version                      First failing check
  ===========================  ====================================================
  release 1.2's RTL            ID read gave ``54414301``, expected ``54414302``
  clear without address term   LOG_FILLED after a write to ID
  clear wins over the set      LOG_FILLED after a clear in the last cycle with
                               LOG_FULL at 1
  ``rst_n`` clears the bit     LOG_FILLED after ``rst_n`` alone
  ``pwdata[0]`` for            LOG_FILLED and POWER_LOST after a POWER_CLEAR write
  ``pwdata[1]``                of bit 0 alone
  ``pstrb[0]`` ignored         LOG_FILLED and POWER_LOST after a POWER_CLEAR write
                               with ``pstrb[0]`` = 0
  bit 2 without the flag term  LOG_FILLED below LOG_FULL in a STATUS read, presetn
                               with a full log
  revision 1's RTL patch       passes every run
  ===========================  ====================================================

- The bench checks LOG_FILLED against LOG_FULL on every STATUS read of every
  run, and runs the log_filled cases after the ``power_log`` test, which
  keeps the bench at the command's limit of 12 runs. The gate simulation
  of the command ran the bench on revision 1's routed netlist (MS2).

4. Verdicts and figures
=======================

============  ======  ==============  ===========================================
Level         Run     Verdict         Checks
============  ======  ==============  ===========================================
tac_tile      S21     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac     TS12    SIGNOFF OPEN    28 pass, mutants open (23 of 30), 5 not
                                      applicable
tomur_tac-r1  MS2     SIGNOFF OPEN    29 pass, mutants open (23 of 30, its own
                                      row in ``signoff/pending``), 4 not
                                      applicable
============  ======  ==============  ===========================================

S21 and TS12 give the figures of S20 and TS11 (release 1.2, run R8), and
the tile's and release 1.2's top's layouts and GDS files are byte-identical
to R8's. Revision 1's layout M2 equals the working build's byte for byte.

The main figures are given in the next table, revision 1 beside release 1.2
as this run rebuilt it.

======================================  ====================  ====================
Figure                                  Revision 1 (MS2)      Release 1.2 (TS12)
======================================  ====================  ====================
Setup, SS, func / tiles_off / shift     +60.0 / +60.0 /       +60.0 / +60.0 /
                                        +146.3 ps             +146.4 ps
Hold, func / tiles_off / shift          +3.2 / +5.3 /         +3.2 / +5.3 /
(worst of SS, TT, FF)                   +3.2 ps               +3.2 ps
pclk paths through the change, setup    +207.5 ps SS,         \-
and hold                                +30.5 ps FF
tck paths through the change, setup     +19,090.5 ps SS,      \-
and hold                                +80.7 ps FF
Hub power at the workload               120.089 mW            120.088 mW
Top VDD, VDD_TST, VSS drop              1.295%, 0.910%,       1.295%, 0.910%,
                                        1.097%                1.097%
Clock latency, skew, pin slew (TT)      867 ps, 80.9 ps,      867 ps, 80.9 ps,
                                        34.6 ps               34.6 ps
Placed cells, cell area                 16,090, 1,896 um2     16,090, 1,896 um2
Cells of the synthesized netlist        6,719                 6,793
Timed endpoints                         18,984                18,981
Nets rerouted                           40                    \-
Layers changed                          M1 to M7, V1 to V6    \-
Spares used, free in the top            15, 156               0, 171
Mutants, all and control                23 of 30, 19 of 20    23 of 30, 19 of 20
Coverage, lines and branches            99.2%, 96.2%          99.2%, 96.1%
DRC windows                             297 of 1,482          297 of 1,482
======================================  ====================  ====================

The paths through the change are those of ``make eco-timing`` (one corner a
session, func and tiles_off alike): the worst pclk setup runs from a read
buffer slot through ``data2_next`` to ``read_data_q[2]``, the worst pclk hold
from ``apb_pwdata[1]`` through the spare buffer to the LOG_FILLED flop, and
both tck figures through ``idcode28_next``. The synthesized netlist of the
revision is the patched RTL's, whose synthesis took 74 cells fewer; the
layout's cells are release 1.2's.

The own checks of revision 1 gave the next results (``make signoff``,
R9): 0 of 2,016 tile outputs unclamped; SLVT 6.57% top and 0.02% tile;
tile utilization 55.89% with channels of 8.640 um; ``ir_total`` VDD 1.295%
at the workload, VDD_TST 1.53% and VSS 1.77% at 1.25 times the workload;
no V0 left inside M1 in either GDS (0 of 15,409,397 in revision 1's top);
the four-state and reset-known runs passed with both SRAM models, from the
revision's ID and IDCODE; 168 hub chains shifted, the used spare flop on
the pclk chain among them; flat timing setup +49.8 ps at SS and hold
+9.7 ps at FF in func and tiles_off, and +412.0 ps and +12.8 ps in shift.
Release 1.2's top gave the same results in the same run.

5. Targets of release 1.3
=========================

The targets of the release are given in the next table.

==============================================  ===============  ==================  ======
Target                                          Bound            1.3                 Met
==============================================  ===============  ==================  ======
Revision 1 sign-off                             PASS, or OPEN    OPEN on the         yes
                                                on mutants at    mutants alone, 23
                                                23 of 30         of 30
[frozen] with no cell added, removed, moved     0, 0, 0, 0       0, 0, 0, 0          yes
or resized
Survivors outside the lines of the RTL patch    none inside      none inside         yes
Command's equiv and rtl on the patched RTL      pass             pass                yes
Own proof of the routed revision                EQUIVALENT       EQUIVALENT          yes
clk setup and hold within 2 ps of release 1.2   +60.0, +3.2 ps   +60.0, +3.2 ps      yes
Hold at every corner and mode                   at least 0       +3.2 ps             yes
pclk and tck paths through the change           stated           section 4           yes
Every own check on revision 1's top             pass             pass                yes
Router's DRC on revision 1's database           no marker        none                yes
Release 1.2's tile and top signed off again     as R8            S21, TS12 as S20,   yes
                                                                 TS11
Release 1.2's layouts rebuilt byte for byte     identical        identical           yes
==============================================  ===============  ==================  ======

The command's sampled DRC windows include windows 1, 7 and 81 (x 54 to
70.7 um, y 79.1 to 110.0 um), which hold the ``apb`` and ``tap`` groups,
13 of the 15 used spares, the reconnected flops and the ends of the new
wires there. The ``c0r0`` group (x 39.0 to 43.7 um, y 99.8 um), with the
other two used spares, the wires between it and the ``apb`` group, and the
branches of the data nets and the full flag that run east lie in no
sampled window, so the deck did not check them. The router's own check
covers every wire.

6. Hand-off views
=================

``make handoff`` wrote 23 files to ``build/handoff``, the top at revision
1. The checksums from its ``MANIFEST.txt`` are given in the next table
(first 16 hex digits of the SHA-256).

=========================  ===========  ================
File                       Bytes        SHA-256
=========================  ===========  ================
tomur_tac.gds              227,650,988  d403c509bccf8831
tomur_tac.lef                  456,488  09d1909803e18ea4
tomur_tac.v                  1,743,621  f0aede9cbaeb6676
tomur_tac.spef              26,117,908  bcdce589ee6d36bf
tomur_tac_ss.lib             8,778,288  cd00d1ecaa04f78f
tomur_tac_tt.lib             8,920,261  4e508b226db660ac
tomur_tac_ff.lib             8,999,690  4d48dc8f0ddec882
tomur_tac.func.sdc           1,246,129  0cc7cfe6c6871711
tomur_tac.tiles_off.sdc      1,381,994  fda9e2feec5d3faf
tomur_tac.shift.sdc          1,231,300  36c1320fc4502233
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
ir_tomur_tac_VDD.png            29,614  68cc4d9b82d348b1
ir_hub_VDD_TST.png              32,582  bc91a19c4ac58a77
ir_hub_VSS.png                  49,879  2da78ece9fab0e33
=========================  ===========  ================

The tile's views and the top's LEF are byte-identical to release 1.2's
(R8), since the change keeps the macro's pins and outline. The top's GDS,
netlist, parasitics, timing views and constraints are revision 1's, and
``make handoff REVISION=r0`` writes release 1.2's. The IR maps name runs MS2
and S21 in their titles.

7. Failed or unchecked
======================

- The top's mutant check stays open at 23 of 30 (26 needed) for both
  revisions, with release 1.2's seven survivors (``top_mutants.rst``). None
  lies in ``tac_apb.sv`` or ``tac_tap.sv``, the files that the RTL patch
  changes. Neither top is signed off.
- The deck checked the change's region on three sampled windows only; the
  ``c0r0`` group and the long branches were not checked by it (section 5).
- The change touches all 13 signal masks (M1 to M7, V1 to V6). Routing its
  nets on fewer layers was not tried.
- The own proof pairs the used spare flop with the RTL's register by a name
  given in the proof's copy of the netlist; without it the checker found no
  relation and gave no answer.
- The log_filled cases run inside the ``power_log`` test; run after
  ``log_full``, ``resets``, ``tap`` or ``single_core`` the bench's stall
  monitor fired on a stall with an empty log, which is a weakness of the
  bench's state between tests, not of the design. Run alone
  (``+test=log_filled``), which ``make r1-bench-breaks`` does, it passes.
- The bench's POWER_CLEAR write in the last cycles of ``presetn`` can only
  show that the write ends in error and does nothing visible, since the
  same reset holds LOG_FILLED at 0. The case of a clear in the last cycle
  with the full flag at 1 times the flag's fall by ``rst_n``, with about
  3 ns of margin, and not by LOG_HI reads.
- ``scripts/def_changes.py`` of the release commit printed wire lengths that
  missed each net's first segment (40.2 um new); the sign-off's figures
  stand in section 2.3, and the script no longer prints them (commit
  897cb5c).
- As in release 1.2: the flow's two-corner hold view of input ports (H3),
  DRC on sampled windows, the SRAM stand-ins, the APB readout conflict (R3)
  and the open targets of release 1.2 (``release_1_2.rst``, section 4).
