.. ---------------------------------------------------------------------------
.. release_1_0.rst  release 1.0, one clean run of both levels
.. ---------------------------------------------------------------------------

=====================================
Release 1.0, runs R1, S12 and TS4
=====================================

Release 1.0 is commit e7beec9. A fresh clone of that commit, with ``build``
linked to an empty folder, ran ``make -k signoff SIGNOFF_FLAGS=--record``
(run R1, 8 threads and 8 sign-off jobs), then ``make handoff`` and
``make ci``, each to its end with exit 0. R1 rebuilt both levels from
synthesis to GDS, ran the sign-off command at the tile (run S12) and at the
top (run TS4), then the project's own checks. R1 took 84 minutes, 14 of them
for S12 and 52 for TS4.

1. Layouts
==========

The tile's layout came out byte-identical to layout T6 (same synthesized
netlist, placed DEF, final DEF and final netlist). The top's layout E8 differs
from E7 only in the pins section of its DEF. The power stage now gives every
trimmed M9 strap of VDD and VDD_TST a pin of its own (134 on each net, against
one before), and every signal wire, cell and the final netlist are the same as
in E7. The RTL's new port-rule assertions leave both synthesized netlists
byte-identical to those of the frozen RTL.

2. Verdicts
===========

The verdicts of the two sign-off runs are given in the next table.

=========  ======  ==============  ===========================================
Level      Run     Verdict         Checks
=========  ======  ==============  ===========================================
tac_tile   S12     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac  TS4     SIGNOFF OPEN    28 pass, mutants open (listed in
                                   ``signoff/pending``), 5 not applicable
=========  ======  ==============  ===========================================

::

    SIGNOFF PASS tac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1288 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1811 s
            note: the deck ran on 297 of the die's 1482 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN tomur_tac (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their 18 figures with ``--record``. They equal those already
in ``runs/signoff.csv`` from runs S10 and TS3, so the file did not change.

3. Figures
==========

The main figures of R1 are given in the next table, beside those of the
earlier runs of the same layouts.

======================================  ==================  ==================
Figure                                  R1 (S12, TS4)       Before (S11, TS3)
======================================  ==================  ==================
Tile setup, SS, func                    +93.0 ps            +93.0 ps
Tile hold, FF                           +17.6 ps            +17.6 ps
Tile IR drop, VDD_TST and VSS           0.224%, 0.199%      0.224%, 0.199%
Tile die area (goal 9,400 um2)          9,376 um2           9,376 um2
Tile mutants, all and control           29 of 30, 19 of 20  27 of 30, 18 of 20
Tile lines and branches                 100%, 100%          99.4%, 99.1%
Top setup, SS, func / tiles_off         +21.6 / +21.0 ps    +21.6 / +21.0 ps
Top setup, SS, shift, to ports          +205.0 ps           +205.0 ps
Top hold, FF, every mode                +15.7 ps            +15.7 ps
Top IR drop, VDD / VSS / VDD_TST        1.57% / 1.18% /     1.57% / 1.18% /
                                        0.94%               0.94%
Top clock-pin slew, TT                  34.5 ps             34.5 ps
Top die area (goal 147,700 um2)         147,694 um2         147,694 um2
Top mutants, all and control            23 of 30, 19 of 20  23 of 30, 19 of 20
Top lines and branches                  99.2%, 96.1%        98.9%, 95.8%
======================================  ==================  ==================

Every timing figure of TS4 equals that of TS3, as the wires are the same.
In shift mode the worst setup is the ``tdo`` output path, and register paths
have +333.5 ps. The tile's mutant and coverage figures rose with the bench
tests added after S11.

The project's own checks on R1 all passed (``own checks passed``), with the
figures in the next table.

======================================  ==========================================
Check                                   R1
======================================  ==========================================
Unclamped tile outputs                  0 of 2,016
SLVT share                              top 9.43%, tile 0.07%
Tile utilization, channel width         56.54%, 6.048 um
IR, both levels, 1.25 times the power   VDD_TST 1.45%, VSS 1.73%; VDD 1.57% at
                                        the workload (1.96% at 1.25 times)
Four-state run, reset-known run         pass, 2 of 2 runs pass
Scan shift                              tile 20 chains, top 168 chains pass
Flat timing, func / tiles_off / shift   setup +36.3 / +36.3 / +403.9 ps SS,
                                        hold +15.7 / +15.7 / +18.3 ps FF
======================================  ==========================================

4. Hand-off views
=================

``make handoff`` wrote 23 files, 372,184,168 bytes, to ``build/handoff``. The
checksums from its ``MANIFEST.txt`` are given in the next table (first 16
hex digits of the SHA-256).

=========================  ===========  ================
File                       Bytes        SHA-256
=========================  ===========  ================
tomur_tac.gds              229,590,632  967f3bc94c9b779c
tomur_tac.lef                  456,488  f82a0fbd7f702b00
tomur_tac.v                  2,158,607  8c438e1e47eadc97
tomur_tac.spef              27,620,834  f2468501b1cc4c93
tomur_tac_ss.lib             9,249,276  f9a2dbe116b7284f
tomur_tac_tt.lib             9,155,721  3ce41e5fa6562255
tomur_tac_ff.lib             9,349,580  b78c4452a0b06b3f
tomur_tac.func.sdc           1,262,605  9459810baa604552
tomur_tac.tiles_off.sdc      1,403,842  584711ba37a7e2ca
tomur_tac.shift.sdc          1,247,776  63676e829b5e4246
tomur_tac.upf                    2,350  5b7aba87da5d1f6b
tac_tile.gds                48,692,220  b0de43aa461f6b5e
tac_tile.lef                    74,677  8ad5d6d078161883
tac_tile.v                   4,096,121  f41ca04cdf2bd51e
tac_tile.spef               23,471,267  783a74a7bd62423e
tac_tile_ss.lib              1,269,459  c484fa0bc3fe799c
tac_tile_tt.lib              1,272,951  fc3e8b0d23b91f58
tac_tile_ff.lib              1,255,369  a03f6f8c194b923a
tac_tile.func.sdc              220,514  137aebb2124175d6
tac_tile.shift.sdc             220,554  bebbed3750c9a9bf
ir_tomur_tac_VDD.png            29,824  b8878b84c8e668f8
ir_hub_VDD_TST.png              33,222  86a162d9c5830f27
ir_hub_VSS.png                  50,279  19b8f6d410ac07ac
=========================  ===========  ================

Each hand-off SDC holds the reference register of every port budget with its
arrival at SS, TT and FF, for example ``clk`` at
``u_read_buffer.g_slot[3].slot_q[1]``, 728.5, 528.5 and 414.2 ps.

5. Failed or unchecked
======================

- The top's mutant check is open at 23 of 30 (26 needed), so the top, and the
  hub with it, is not signed off. The causes are in ``top_mutants.rst``. No
  ``signoff run --release`` was made, since an item is open.
- DRC ran on a sample of 10 um windows at both levels: 297 of the top's 1,482
  (a fifth) and 36 of the tile's 98. The rest of the die was not checked by
  the deck.
- The log banks are the kit's ``fakeram_256x64``, with an empty cell in the
  GDS and a typical timing view only. DRC took them as their LEF pins.
- The top's IR run holds each tile's supply as one node, so the drop across
  a tile's 21 pin shapes is not resolved in the hub's maps. It lists no node
  inside the SRAMs either, so the VDD map shows their outlines empty and the
  drop of the straps around them.
- Flat timing read 185 drivers without parasitics, within the script's
  bound of one in 200 cells, which it allows for tie cells and open outputs.
  The 185 were not listed one by one.
- The four-state and reset-known runs take the kit's memory model as it is,
  which ORs each written word into the old one. Both passed with it, and
  neither was repeated with a model that writes plainly, as the sign-off
  bench and ``make port-rules`` use.

6. Faults found after the release
=================================

Two faults of release 1.0 were found after R1 and are corrected in release
1.0.1 (``release_1_0_1.rst``).

- The command line of R1 fails in a bare environment. In the Makefile of
  e7beec9, ``SIGNOFF_CORES`` is set below the ``$(call)`` that writes each
  level's sign-off recipe, so ``signoff run`` gets ``-j`` with no number and
  stops (``argument -j: expected one argument``) unless the shell sets the
  variable. R1 ran in a shell that set it to 8.
- The sums of the two GDS files in section 4 cannot be repeated. The merge
  wrote the time of writing into each library header, so a rebuild from the
  same commit gives the same sizes and other sums. The other 21 views repeat.
