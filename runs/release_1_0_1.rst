.. ---------------------------------------------------------------------------
.. release_1_0_1.rst  release 1.0.1, a clean run in a bare environment
.. ---------------------------------------------------------------------------

====================================
Release 1.0.1, runs R2, S13 and TS5
====================================

Release 1.0.1 is commit ccd5f96. It corrects two faults of release 1.0
(``release_1_0.rst``, section 6) and closes two of its listed weaknesses.
The RTL, benches, constraints, flow settings and layouts are those of 1.0.

- Every target takes the sign-off job count and the thread count however they
  are set. Both default to 8, and the recipes read them when they run.
- Both GDS files are written with zero library time stamps, so a rebuild
  from the same commit repeats their bytes.
- The four-state and reset-known checks run with the kit's SRAM model, which
  ORs each write into the old word, and again with a model that writes
  plainly, as the sign-off bench's does.
- Flat timing lists its drivers without parasitics by kind, and fails on any
  driver with a load and no parasitics.

1. Environment
==============

A fresh clone of ccd5f96 in ``/work/release2``, with ``build`` linked to an
empty folder, ran each step in turn under

::

    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff SIGNOFF_FLAGS=--record
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make handoff
    env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make ci

``PATH`` held the installed tools, and no other variable was set. ``make
signoff`` ran ``signoff run ... -j 8`` at both levels with nothing set for it
(run R2). It took 78 minutes and exited 0, ``make handoff`` took 38 s and
exited 0, and ``make ci`` took 16 minutes and exited 0.

2. Verdicts and figures
=======================

The verdicts of the two sign-off runs are given in the next table.

=========  ======  ==============  ===========================================
Level      Run     Verdict         Checks
=========  ======  ==============  ===========================================
tac_tile   S13     SIGNOFF PASS    27 pass, 7 not applicable
tomur_tac  TS5     SIGNOFF OPEN    28 pass, mutants open (23 of 30, listed in
                                   ``signoff/pending``), 5 not applicable
=========  ======  ==============  ===========================================

Both layouts rebuilt byte-identical to release 1.0's (final DEF and netlists
of both levels), and every figure that S13 and TS5 recorded equals R1's, so
``runs/signoff.csv`` did not change. The main ones are given in the next
table.

======================================  ==================  ==================
Figure                                  R2 (S13, TS5)       R1 (S12, TS4)
======================================  ==================  ==================
Tile setup, SS, func                    +93.0 ps            +93.0 ps
Tile hold, FF                           +17.6 ps            +17.6 ps
Tile power at the workload              11.743 mW           11.743 mW
Tile die area (goal 9,400 um2)          9,376 um2           9,376 um2
Top setup, SS, worst mode               +21.0 ps            +21.0 ps
Top hold, FF, every mode                +15.7 ps            +15.7 ps
Hub power at the workload               124.59 mW           124.59 mW
Top die area (goal 147,700 um2)         147,694 um2         147,694 um2
Top mutants, all and control            23 of 30, 19 of 20  23 of 30, 19 of 20
DRC windows, top and tile               297 of 1,482,       297 of 1,482,
                                        36 of 98            36 of 98
======================================  ==================  ==================

The own checks all passed (``own checks passed``), with R1's figures: 0 of
2,016 tile outputs unclamped, SLVT 9.43% top and 0.07% tile, tile utilization
56.54% with channels of 6.048 um, IR of both levels VDD 1.57%, VDD_TST 1.16%,
VSS 1.38% at the workload, 20 tile chains and 168 hub chains shifted, and flat
timing setup +36.3 ps (func, tiles_off) and +403.9 ps (shift) at SS, hold
+15.7 ps and +18.3 ps at FF.

The four-state run and the reset-known run (RTL and netlist) passed with both
SRAM models. A probe run with a copy of the plainly writing model that printed
each write (not kept) found that none of the three runs writes either SRAM:
the four-state run keeps the tiles unknown behind closed clamps, and the
reset-known run ends after reset. Their results therefore do not depend on the
write rule of the model.

Flat timing found the same 185 drivers without parasitics in each mode, all of
a listed kind.

=======================  ==============================  =====  ==================================
Kind                     Cell and pin                    Count  Cause
=======================  ==============================  =====  ==================================
No net                   ``BUFx2_ASAP7_75t_L/Y``         168    synthesis buffer of a scan output,
                                                                left without its net by stitching
No load                  ``FAx1_ASAP7_75t_R/CON``        9      carry output that synthesis left
                                                                open, one in each level's netlist
No load                  ``BUFx12_ASAP7_75t_R/Y``,       8      leaf buffer of the ``clk`` trunk
                         ``BUFx8_ASAP7_75t_R/Y``                whose tile pin moved to another net
=======================  ==============================  =====  ==================================

``make flat-bare-break`` left one loaded net out of the top's parasitics and
the check failed on its driver, ``u_apb.read_data_q[0]$_DFF_P_/QN``.

3. Hand-off views
=================

``make handoff`` wrote the same 23 files as R1. Their SHA-256 equal those of
``release_1_0.rst``, section 4, except the two GDS files, which kept their
sizes and now carry zero time stamps:

=================  ===========  ================  ================
File               Bytes        SHA-256, R2       SHA-256, R1
=================  ===========  ================  ================
tomur_tac.gds      229,590,632  5781f52f3699efdb  967f3bc94c9b779c
tac_tile.gds       48,692,220   1a9e989021b759ae  b0de43aa461f6b5e
=================  ===========  ================  ================

Two earlier builds of the same layouts in the working tree gave the same two
sums, so three builds agree.

4. Failed or unchecked
======================

- The top's mutant check stays open at 23 of 30 (26 needed), so the top and
  the hub are not signed off (``top_mutants.rst``).
- DRC ran on the sampled windows only, as stated above.
- The log banks are the kit's ``fakeram_256x64`` stand-ins, with an empty GDS
  cell and a typical timing view only.
- The own four-state and reset-known runs write no SRAM word, so neither SRAM
  model's write is exercised by them (the sign-off bench writes the log).
- The top's IR run holds each tile's supply as one node, and the VDD map has
  no points inside the SRAMs.
