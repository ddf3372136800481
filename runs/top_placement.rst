.. ---------------------------------------------------------------------------
.. top_placement.rst  top placement, regions, scan ports, early sign-off
.. ---------------------------------------------------------------------------

==================
Top placement runs
==================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's and the sign-off command's reports.

tomur_tac placement: west-edge logic, centre logic and asynchronous bounds
--------------------------------------------------------------------------

::


    All runs: placement stage, estimated wires, SS, ideal clocks, func mode.

    Run                                         WNS ps   TNS ps    Hold ps  Cells
    ------------------------------------------  -------  --------  -------  -----
    start, 889 ps bounds, no regions              0.0       0.0     -6.7   25398
    pclk, tck, reset and power-good logic in    -416.7  -42469.2     +9.1   22018
      a 60 um west region (see note)
    TAP, APB, pclk reset west; 889 ps bounds    -11.5     -19.7    +10.5   21692
    same, rst_n and tst_pwr_good bound 2 ns     -32.4     -40.3     +9.9   21902
    same, rows kept above the SRAMs             -48.3     -52.9     +9.3   21904
    clk and tck reset, power-lost flop held     -61.1    -242.9     n.r.    n.r.
      to the centre
    same, setup repair after placement            0.0       0.0    +20.9   20613
      (worst +36.0 ps)
    same, regions held again after the scan      0.0       0.0    +20.3   20198
      swap (worst +76.1 ps)
    same on the tile views of 04:45, hold         0.0       0.0    +21.0   21663
      margin 5 ps (worst +56.9 ps)
    same on the tile views of 05:00 (worst        0.0       0.0    +20.5   19924
      +61.2 ps)
    same, SRAMs moved onto the tracks (worst      0.0       0.0    +20.3   21689
      +52.8 ps, last build)

    n.r.: not recorded. Overflow is not measured at placement. Density 0.50 and
    0.70 gave -170.7 and -204.7 ps on the same floorplan, so single placements
    moved by about 200 ps before the setup repair.

    Note. The scan swap makes every DFFHQN anew, and the new flops had left
    their regions, so until the last run only the cells that are not swapped
    were held: the asynchronous flops (reset synchronizers, power-lost flop, TAP
    state), the kept select and clamp cells. The swap stage of the top now puts
    the flops back. The west-region run still shows what matters, because the
    cells that it moved are exactly those that reach every tile:

        u_tile7/seg_rst_n (tac_tile)          832.2 1248.9 -416.7 (VIOLATED)
        u_spine.g_tile[6].record_q[32]/D      848.3 1116.3 -268.0 (VIOLATED)

    The tck reset synchronizer feeds seg_rst_n of all eight tiles, the power-lost
    flop feeds the clamps of all eight, and the clk reset synchronizer the whole
    strip. These are now held to a 12 um region at the centre. The TAP, the APB
    slave and the pclk reset synchronizer, which talk to the west ports and cross
    to clk only through held data, sit in the west region (x about 63 um), and
    each tile's clamp enable and reset registers in the rows above it.

    The start's slow paths were the asynchronous inputs (tst_pwr_good to the
    POWER_LOST set at 879 ps of 889). With the 2 ns bounds and the centre region:

        u_power_seq.u_lost.g_set.u_cell/SETN  2003.3  890.3 1113.0 (MET)
        u_clk_reset.u_stage2.g_clear.u_cell/RESETN 2020.6 873.8 1146.8 (MET)

    What remained were long runs that slew repair had filled with chains of
    BUFx2 (about 150 ps per 100 um). A setup repair after placement replaced
    5,263 of those buffers with 3,636 larger ones and met the period.

    Spine stage B. Left free, the stage B registers of the end tiles drift
    toward the centre (tile 0's at x 202 to 330 um, over tiles 1 and 2, tile
    7's over tile 6). Held to the rows over their own tile, placement met
    (worst +59.6 ps) but with 1,400 more cells, and 2,300 more after the clock
    tree (25,765 against 23,483), so they stay free for now.

tomur_tac placement: scan ports timed against clk in func mode
--------------------------------------------------------------

::


    Stage     placement (estimated wires, SS, ideal clocks)
    WNS       -551.1 ps        TNS  -52127.4 ps
    Hold      +9.1 ps          Overflow  n/a at placement
    Cells     25679

    The func and tiles_off constraints gave the clk scan chains six clk periods
    by multicycle. To replace that, the clk scan ports were timed against clk in
    one period with no input or output budget at all. The ends of the far tiles'
    chains still missed by 550 ps: a run from the west edge to tile 7 and back
    takes more than the period before any budget is spent.

        Endpoint: scan_out[152] (output port clocked by clk)
          189.3 v u_tile7/scan_out[12] (tac_tile)
          489.2 v g_clamp[7].u_clamp.g_bit[244].u_and/Y (AND2x4_ASAP7_75t_SL)
         1415.1 v scan_out[152] (out)
          864.0   data required time
         -551.1   slack (VIOLATED)

    So no budget meets these paths, and the ports cannot move off the west edge.
    The setup checks of the clk scan ports are now false in func and tiles_off,
    with the proof written above the exception (scan_en is 0, so no chain's first
    flop takes SI, and the tester reads scan_out only while shifting). Hold
    checks stay. The pclk and tck chains keep their 2 ns budgets and meet.

tomur_tac early sign-off on the placed layout
---------------------------------------------

::


    Command: signoff run signoff/tomur_tac.toml --early <placed DEF> -j 8
             --out build/signoff/early_top

    Run                                   lock  placement  constrained  exceptions  sdc
    ------------------------------------  ----  ---------  -----------  ----------  ----
    start (multicycles, no port entries)  pass  pass       pass         pass        FAIL
    new port entries, false setup paths   pass  pass       pass         pass        pass
      on the clk scan ports, 2 ns bounds
    regions held after the swap           pass  pass       pass         FAIL        pass
    tiles_off output exception dropped,   pass  pass       FAIL         pass        pass
      tile views of 04:45
    same on the tile views of 05:00       pass  pass       pass         pass        pass

    The start failed sdc on every scan port, clock and reset, which had no
    [[timing.port]] entry, and on every port in shift mode:

        fail input_delay/func: scan_in[0], scan_in[100], ... no [[timing.port]] gives input_ns
        fail driver/func: clk, pclk, presetn and 172 more: ... no [[timing.port]] gives its driver

    The exceptions failure came when the scan outputs of the top's own chains
    were gated by scan_en: in tiles_off no clk scan output has a path left, so
    the false path to them matched nothing.

        fail paths: 1 of 56 exceptions match no path in any mode: set_false_path at constraints/tomur_tac.tiles_off.sdc:115

    On the tile's views of 04:45 constrained failed in shift mode alone. Those
    views gave the tile's scan outputs no arcs (same_signal "0"), so the top
    saw the tile chains' outputs as untimed:

        fail endpoints/shift: 152 endpoints are unconstrained: scan_out[0], scan_out[100], ... and 147 more

    The views of 05:00 have the arcs again, and the last run passes every item
    that an early run judges (SIGNOFF PARTIAL, its best verdict):

        PASS  constrained  26 of 26 items passed, 59 s
                note: timed by set_max_delay alone, with no port budget: tst_pwr_good
        PASS  exceptions   3 of 3 items passed, 60 s
        PASS  sdc          31 of 31 items passed, 62 s
        figures: timed_endpoints=18961 exceptions=55 excepted_endpoints=6543 max_delays_ns=26.889

    The placed layout of that run: WNS 0.0 ps (worst +61.2), TNS 0.0, hold
    +20.5 ps, 19,924 cells, at SS with estimated wires.
