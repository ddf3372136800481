.. ---------------------------------------------------------------------------
.. tile_signoff_pass.rst  the tile's signed-off run
.. ---------------------------------------------------------------------------

=========================
Tile sign-off, run S10
=========================

The whole run of signoff run signoff/tac_tile.toml at commit ad0462d, on
layout run T6, gave SIGNOFF PASS. Run S9 before it had failed only the record
check, because the windowed workload moved the power from 10.748 to
11.743 mW and added two figures. Those checks were recorded again with
``--record`` and the whole run repeated.

The DRC result below comes from the command's sample of 36 of the tile's 98
windows of 10 um, as its ASAP7 method does for a large die. The rest of the
tile was not checked by the deck.

::

    fail power_mw: 11.743, recorded as 10.748 (within 0.215)             (S9)
    fail listed: 2 figures are not in runs/signoff.csv                    (S9)

The lines of S10 follow, shortened.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  lvs          7 of 7 items passed, 91 s
    PASS  equiv        5 of 5 items passed, 164 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  crossings    6 of 6 items passed, 232 s
    PASS  rtl          5 of 5 items passed, 249 s
    PASS  routing      5 of 5 items passed, 334 s
    PASS  electrical   13 of 13 items passed, 336 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  slack        30 of 30 items passed, 337 s
    PASS  corners      11 of 11 items passed, 337 s
    PASS  bench        16 of 16 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 580 s
    PASS  exceptions   3 of 3 items passed, 580 s
    PASS  constrained  19 of 19 items passed, 580 s
    PASS  sdc          21 of 21 items passed, 581 s
    PASS  power        4 of 4 items passed, 590 s
    PASS  coverage     3 of 3 items passed, 622 s
    PASS  drc          3 of 3 items passed, 652 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  gatesim      24 of 24 items passed, 805 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  record       20 of 20 items passed, 0 s
    ir drop/VDD_TST 0.22414 % (at most 0.5), 1.57 mV at _25516_ (129.627, 67.77)
    ir drop/VSS 0.19857 % (at most 0.5), 1.39 mV at rebuffer2598 (87.372, 67.5)
    mutants all 90 % (at least 85), 27 of 30 caught
    mutants control 90 % (at least 70), 18 of 20 caught
    coverage lines 99.383 %, branches 99.091 %
    SIGNOFF PASS tac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Figures: setup +93.0 ps (func, SS), hold +17.6 ps (FF), shift setup +336 ps,
clock skew 29 ps, clock-pin slew 38.1 ps at TT, utilization 56.5% of a
133.5 by 67.0 um core, 32,155 placed cells, 25,732 synthesized, power
11.743 mW on the windowed workload, no router or DRC marker beyond the stock
rules. Not checked by this run: flat timing across the hierarchy, which the
project's own script does at the top.

tac_tile sign-off run S11, repeated at commit bb3e354
-----------------------------------------------------

::

    signoff run signoff/tac_tile.toml -j 8 --out build/signoff/tile_head (commit bb3e354, layout T6, about 16 min)

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tac_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

    The bench now holds the sequences aimed at the top's survivors. The tile's
    figures equal those of S10: setup +93.0 ps, hold +17.6 ps, IR VDD_TST
    0.224 %, coverage 99.383 % lines and 99.091 % branches, mutants 27 of 30
    and 18 of 20. Its survivors are 8, 15 and 25, and 98 and 109 of the
    control set, all in tile 0's segment and record stage.

Tile mutant survivors of S11 (mut_tile_new)
-------------------------------------------

::

    signoff run signoff/tac_tile.toml --only bench,coverage,mutants -j 4 --out build/signoff/mut_tile_new

    PASS  bench        16 of 16 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 113 s        (100 % lines, 100 % branches)
    PASS  mutants      2 of 2 items passed, 326 s
      all:     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

    New sequences in the tap run update tile 0's segment while clk is stopped:
    an update that meets a pending one (catches 109), an update whose
    acknowledge reaches tck between the last shift and Update-DR (catches 8),
    and trst_n with an update pending (catches 25). The fails run drives tile
    0's pattern count past 2^11, and the resets run configures tile 0 through
    the TAP before rst_n. Bench time rose 5.7 %.

    Survivor 15 leaves bit 11 out of the carry into pattern bit 15 only, so the
    count first goes wrong at pattern 30,720. A run that reaches it would add
    about 6.5 s (28 %) to the bench, and none was added. Survivor 98 removes
    the reset of a one-cycle clear pulse whose only load is already wiped
    while the reset holds, and the start that raises it is held low then, so
    no port can show it.
