.. ---------------------------------------------------------------------------
.. top_closure.rst  top timing exceptions, strip grid and routed margin
.. ---------------------------------------------------------------------------

==========================
Top closure, E3 to E7, TS3
==========================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's, the flat timing script's and the sign-off
command's reports. Layouts are ``make tomur_tac-layout`` at 8 threads on the
tile views of run T6, whose stamps did not change.

Every DRC result below comes from the command's sample of 297 of the top's
1,482 windows of 10 um (a fifth), as its ASAP7 method does for a large die.
The rest of the die was not checked by the deck.

Partial sign-off on layout E3 (e3_irclk)
----------------------------------------

::

    signoff run signoff/tomur_tac.toml --only ir,clocks,slack -j 6 (commit e43653d, layout E3)

    FAIL  slack        63 of 64 items passed, 1249 s
            fail pending/output_setup/shift/*: nothing fails under the pending row ... remove the row
    FAIL  clocks       33 of 34 items passed, 2408 s
            fail pending/slew/*: nothing fails under the pending row ... remove the row
    FAIL  ir           2 of 4 items passed, 3042 s
            fail drop/VDD: 2.4541 % (at most 1.9), 17.2 mV at output7879 (562.113, 128.25)

    Figure                         E3
    -----------------------------  ---------------------------------------
    setup, func SS                 +15.0 ps
    hold, func FF                  +14.1 ps
    setup, shift SS                +58.5 ps (with the shift false path below)
    clock-pin slew, TT             32.8 ps on u_sib_network.sib_shift[4], 0 of 1994 pins over 60
    port skew, clk SS              17.2 ps (at most 44.5)
    IR VDD / VSS / VDD_TST         2.45 % / 1.67 % / 0.94 %

The banks' own clock buffers (E3) ended the clock-pin slew misses of top
run 1 (110 ps on 29 pins), and the gap straps brought VSS under its limit.

Reset crossings into the tiles (flat timing on E3)
--------------------------------------------------

Flat timing read -105.7 ps at SS in func. The paths run from the power-lost
flop to the registers behind each tile's ``rst_n``, and the worst took 949 ps
against the 889 ps pclk-to-clk data bound:

::

    ^ u_power_seq.u_lost.g_set.u_cell/QN (DFFASRHQNx1_ASAP7_75t_R)         91.5
    ^ g_control[0].u_tile_reset.u_join/Y (OR2x2_ASAP7_75t_L)              660.1
    ^ u_tile0/input2116/Y (BUFx4_ASAP7_75t_R)                              841.2
    ^ u_tile0/reset_n$_DFF_P_/D (SDFHx1_ASAP7_75t_R)                       949.2
      889.0 max_delay, -45.5 library setup time                  -105.7 (VIOLATED)

The top met the same bound at the tile pin, since the tile's Liberty view
credits its internal clock insertion, which ``-ignore_clock_latency`` leaves
out of the flat path. The flag only asserts the tile resets, and the
controller holds them asserted until it is cleared, so the path now has the
2 ns bound of the reset ports. The segment reset, which each tile passes
through a two-stage synchronizer of its own, has the tile's 5 ns tck input
budget. In shift mode the power-lost flop reaches a port only through the
ingress stall on ``st_ready``, which no one samples while shifting, and it now
has the same false path to the ports as in func (the row of -276 ps).

::

    FIGURE flat_setup_func_slow_ps 9.1        (E3, was -105.7)
    FIGURE flat_setup_tiles_off_slow_ps 44.2
    FIGURE flat_setup_shift_slow_ps 46.5
    FIGURE flat_hold_func_fast_ps 11.7

Strip grid (E4)
---------------

The VDD drop on E3 was highest in the 18 um gap between the banks, and the
whole area of the banks sat 9 to 11 mV down even at the bump row (maximum
drop in mV, 20 um by 6 um bins):

::

    y \ x   520   540   560   580   600
    126     7.4   7.1  17.2   9.4   9.1
    114     5.0   5.0  12.7   4.0   4.0
    102     4.5  13.4  12.1  11.8   3.1
     90     5.2   4.4  11.4   2.1   2.1

The branch currents of the same run show where the banks' supply comes
from. Across x = 545 um and x = 598 um, M8 carried 4.4 mA and 10.2 mA into
the banks' area, against 2.3 mA on M9 and 2.6 mA on M6. The strip had five
VDD straps on M8, 1.6 um wide, none above y = 113.8 um, and the nearest VDD
bumps stand 32 um either side of the gap. E4 puts the strip's M8 straps at
the layer's 2 um maximum width every 3 um (a pair every 6 um), nine of each
rail, with the last pair over the top rows.

::

    signoff run signoff/tomur_tac.toml --only ir -j 4 (layout E4)
    drop/VDD      pass 1.6881 % (at most 1.9), 11.8 mV at input6318 (562.113, 127.17)
    drop/VDD_TST  pass 0.93586 % (at most 1.9), 6.55 mV at u_tile7 (1065.74, 35.754)
    drop/VSS      pass 1.4339 % (at most 1.9), 10 mV at input6316 (562.113, 126.36)

Clamp enable into the SIB network (E4, E5)
------------------------------------------

Flat timing on E4 read -10.8 ps at SS, from a clamp enable through the clamp
of a tile's segment output into its SIB register, under the 889 ps
clk-to-tck bound. Seven hold buffers behind the clamp, put there for the
segment path from the tile, lie on it, and ten more on the enable's branch:

::

    ^ u_spine.clamp_off_local[4]$_SDFF_PP0_/QN                               94.2
    v g_clamp[4].u_clamp.g_bit[231].u_and/Y (AND2x4_ASAP7_75t_L)            423.4
    v hold13585/Y (BUFx2_ASAP7_75t_R)                                       707.8
    v u_sib_network.sib_shift[4]$_DFFE_PP_/D                                877.7
      889.0 max_delay, -22.1 library setup time                   -10.8 (VIOLATED)

A clamp moves only while the TAP inserts no segment, which is why its path to
the tck scan outputs already has a tck period. Its path into the SIBs now has
the same bound (E5).

Routed repair margin (E5, E6)
-----------------------------

E5 ended the routed repair with setup +9.7 ps on the repair's working
parasitics and -1.6 ps on the extraction after it, at ``ch_si[903]``. The
repair now keeps 15 ps of setup margin (E6):

::

    E5  [INFO RCX-0910] Routed: setup slack 9.705, total 0.000, hold slack 10.801
    E5  9_eco timing: WNS -1.6 ps, TNS -1.6 ps, hold 9.1 ps, 21052 cells, 78959 um2
    E6  [INFO RCX-0911] Round 1 kept: setup slack 15.851, total 0.000, hold slack 11.681, pins at or over limits 0.
    E6  9_eco timing: WNS 0.0 ps, TNS 0.0 ps, hold 10.0 ps, 22267 cells, 79052 um2

Top sign-off run 2 on E6
------------------------

::

    signoff run signoff/tomur_tac.toml -j 8 --out build/signoff/top_run2 (commit 83236c1, layout E6, about 60 min)

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement, power, lvs, grid,
          parasitics, electrical, slack, corners, ir, crossings, drc, clocks, constrained, sdc, macros, routing,
          levels, goals
    OPEN  mutants      1 of 2 items passed: 23 of 30 caught (at least 85 %)
    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 61 exceptions match no path in any mode: set_max_delay at
                 constraints/tomur_tac.func.sdc:181, set_max_delay at constraints/tomur_tac.tiles_off.sdc:184
    OPEN  record       runs/signoff.csv has no row for tomur_tac
    figures: setup_slack_ns=0.024552 hold_slack_ns=0.012457 power_mw=125.25 synth_cells=6793 die_area_um2=1.4769e+05

The two exceptions were the segment-reset bounds written from the ``tck``
clock through the tiles' ``seg_rst_n`` pins to ``clk``; the general
``tck``-to-``clk`` bound took those endpoints at the top. They now start at the
TAP reset synchronizer (E7).

Segment-reset bound and flat port paths (E7)
--------------------------------------------

E7 changes only the two bounds above, so every stage from synthesis on ran
again, with the tile's stamps and results unchanged. The early run on its
placement passed the exception check:

::

    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  sdc          31 of 31 items passed, 79 s
    E7  [INFO RCX-0911] Round 1 kept: setup slack 25.547, total 0.000, hold slack 12.514, pins at or over limits 0.
    E7  9_eco timing: WNS 0.0 ps, TNS 0.0 ps, hold 16.8 ps, 21376 cells, 78943 um2

Flat timing on E7 first read -14.6 ps at SS on an ``st_data`` input. Its
launch counted from the flat netlist's mean ``clk`` arrival, 811.7 ps, which
takes in the tiles' registers, while its capture register's clock came at
661.9 ps. The top's sign-off times its ports against the top's own mean, so
flat timing now leaves port paths out and judges the paths between
registers:

::

    FIGURE flat_setup_func_slow_ps 36.3
    FIGURE flat_hold_func_fast_ps 15.7
    FIGURE flat_setup_tiles_off_slow_ps 36.3
    FIGURE flat_hold_tiles_off_fast_ps 15.7

E7 was built twice at 8 threads, in a second build folder and then in the
main one. The two gave the same tile DEF, netlist, LEF and SS view, and the
same top DEF, netlist and SPEF, byte for byte.

Top sign-off run TS3 on E7
--------------------------

::

    signoff run signoff/tomur_tac.toml -j 8 --record (commit 97aad81, layout E7, about 69 min)

    PASS  lock, size, structure, equiv, design, rtl, bench, gatesim, coverage, lvs, placement, crossings,
          power, grid, drc, parasitics, slack, electrical, corners, macros, ir, clocks, constrained,
          exceptions, sdc, routing, levels, goals
    OPEN  mutants      1 of 2 items passed, 1219 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tomur_tac (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
          rebuilt, faults, record

    Figure                         TS3
    -----------------------------  ---------------------------------------------------------
    setup, SS                      +21.6 ps func, +21.0 ps tiles_off, +205.0 ps shift
    hold                           +15.7 ps FF, +39.0 ps SS (every mode)
    IR VDD / VSS / VDD_TST         1.5666 % / 1.1844 % / 0.93586 % (at most 1.9)
    clock-pin slew, TT             34.518 ps, 0 of 1994 pins over 60
    clock skew, port skew          49.6 ps, 28.4 ps
    power, TT, workload            124.6 mW (the eight tiles at 11.74 mW each from run S10)
    coverage                       98.928 % lines, 95.789 % branches
    control mutants                19 of 20

The project's own checks on E7 (``make own-checks``, with ``ir_total.py``
run again after TS3 had written its report):

::

    FIGURE unclamped_tile_outputs 0
    FIGURE slvt_share_pct 0.07          (tile: RVT 31994, LVT 139, SLVT 22 of 32155)
    FIGURE slvt_share_pct 9.43          (top: RVT 17418, LVT 1933, SLVT 2015 of 21366)
    FIGURE tile_utilization_pct 56.54
    FIGURE tile_channel_max_um 6.048
    xprop_sim: pass
    reset_known_sim: 2 of 2 runs passed
    scan_shift_sim: tomur_tac: 168 chains of 51 to 367 flops ... pass
    FIGURE flat_setup_func_slow_ps 36.3       FIGURE flat_hold_func_fast_ps 15.7
    FIGURE flat_setup_tiles_off_slow_ps 36.3  FIGURE flat_hold_tiles_off_fast_ps 15.7
    FIGURE flat_setup_shift_slow_ps 403.9     FIGURE flat_hold_shift_fast_ps 18.3
    ir_total: VDD_TST tile 0.2241% + top 0.9359% = 1.16% (1.45% at 1.25 times the power)
    ir_total: VSS tile 0.1986% + top 1.184% = 1.383% (1.729% at 1.25 times the power)
    ir_total: VDD top 1.567%
