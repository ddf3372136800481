.. ---------------------------------------------------------------------------
.. top_signoff.rst  the top's first whole sign-off run
.. ---------------------------------------------------------------------------

==================
Top sign-off run 1
==================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's and the sign-off command's reports.

Every DRC result below comes from the command's sample of 297 of the top's
1,482 windows of 10 um (a fifth), as its ASAP7 method does for a large die.
The rest of the die was not checked by the deck.

tomur_tac sign-off run 1, layout run E of the upright banks, whole run (about 56 min, -j 8 beside a mutant run)
---------------------------------------------------------------------------------------------------------------

::


    PASS  lock, size, equiv, design, rtl, bench, coverage, placement, lvs, grid, drc, parasitics, electrical,
          corners, macros, constrained, exceptions, sdc, power, routing, goals
    FAIL  structure    4 of 6 items passed
            fail constant_output: apb_pready
            fail unread_input: 47 unread inputs: apb_pprot[0], apb_pprot[1], apb_pprot[2], apb_pstrb[1], apb_pstrb[2] and 42 more
    FAIL  gatesim      22 of 24 items passed (reset_min from seed3, the bench's same-step race, mended since)
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 2519 crossings with no [[crossing]] entry
            fail unlisted/tiles_off: 479 crossings with no [[crossing]] entry
    FAIL  mutants      1 of 2 items passed: 23 of 30 caught (at least 85 %)
    FAIL  slack        51 of 66 items passed
            fail output_setup/tiles_off/SS: -2.3177 ns, u_spine.g_tile[5].stream_q[19]$_DFF_P_/QN to scan_out[165]
            fail setup/shift/SS: -4.3427 ns, rst_n to u_apb.read_data_q[4]$_DFF_P_/D; 59 of 5808 endpoints miss
            fail output_setup/shift/SS: -5.834 ns, u_tap.u_tdo.g_clear.u_cell/QN to tdo
            fail recovery/shift/SS: -2.4221 ns, rst_n to u_clk_busy_sync.u_stage2.g_clear.u_cell/RESETN
            fail removal/shift/SS: -0.068527 ns, trst_n to u_tap.g_instruction[2].u_flop.g_clear.u_cell/RESETN
    FAIL  clocks       30 of 33 items passed
            fail slew/func/TT: 109.98 ps (at most 60), u_log.fetch_pointer[4]$_SDFF_PP0_/CLK; 29 of 1994 pins over
    FAIL  ir           1 of 3 items passed
            fail drop/VDD: 4.564 % (at most 1.9), 31.9 mV at input6346 (562.113, 127.71)
            fail drop/VSS: 3.5081 % (at most 1.9), 24.6 mV at input6338 (562.113, 127.44)
    OPEN  levels       tac_tile's own run says OPEN
    ERROR record       runs/signoff.csv has no row for tomur_tac
    figures: die_area_um2=1.4769e+05 core_area_um2=63930 cell_area_um2=2399.8 wire_length_um=6.5739e+05
             power_mw=113.55 setup_slack_ns=-5.834 hold_slack_ns=-0.068527 timed_endpoints=18940
    SIGNOFF FAIL tomur_tac (not signed off): 21 passed; failed: mutants, gatesim, structure, crossings, ir,
             slack, clocks, record; open: levels

    Functional timing meets in both functional modes: func setup +12.3 ps at SS,
    hold +17.3 ps at FF and +33.9 ps at SS; tiles_off setup +170.3 ps at SS
    apart from the scan outputs above. The drc check ran the deck on 297 of 1482
    windows and judged no marker outside the stock rules. The slack misses are
    all in the shift constraints and in the clk scan outputs of tiles_off.

    Own scripts on the final netlist:

    Script                     Result
    -------------------------  ----------------------------------------------------------
    clamp_count.py             unclamped_tile_outputs 0 (2016 output bits of 8 tiles)
    slvt_share.py              slvt_share_pct 11.41 (21239 cells: RVT 16900, LVT 1916, SLVT 2423)
    utilization.py             tile_utilization_pct 56.54, tile_channel_max_um 6.048
    scan_shift_sim.py          pass, 168 chains of 51 to 367 flops
    xprop_sim.py               FAIL: scan_out[160,163,164,165,166] unknown after reset
    flat_timing.tcl (func)     setup -64.8 ps at SS, +189.6 at FF; hold +34.9 at SS, +16.8 at FF

    xprop_sim: chains 160, 163, 164, 165 and 166 end on data registers without a
    reset (stream and record stages, the APB read data), whose value is unknown
    after reset and reaches scan_out directly. flat_timing: the 889 ps bound from
    u_tck_reset's second stage to u_tile0's segment reset synchronizer (929.5 ps
    through the trunk of seg_rst_n and the tile's input logic), and from the
    power-lost flop to u_tile0's reset register, which the top's timing does not
    see inside the tile.
