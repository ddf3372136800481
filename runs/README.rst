.. ---------------------------------------------------------------------------
.. README.rst  runs of the Tomur-TAC flow and sign-off
.. ---------------------------------------------------------------------------

==========
Runs
==========

1. Runs table
=============

Every layout run that decided something is listed below, with the stage it
reached. WNS and TNS are setup at SS, hold is the worst of SS and FF, all in
ps, from the layout tool at that stage (routed stages on extracted wires,
sign-off rows from the sign-off command). Overflow counts global-route tracks
over capacity after its last iteration, DRC the router's markers (sign-off
rows: markers beyond those of a stock block). Area is the standard-cell area
without fill, and cells leave out fill and taps. A dash marks a figure that
the run did not give.

.. list-table::
   :header-rows: 1
   :widths: 9 20 12 7 8 7 8 6 8 7 8

   * - Run
     - Change
     - Reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
     - Record
   * - T1
     - tile, first placement on the derived core
     - placement
     - 0
     - 0
     - -9.2
     - \-
     - \-
     - 4,229
     - 23,109
     - ``tile_flow.rst``
   * - T2
     - tile, first pass to GDS
     - GDS, views
     - 0
     - 0
     - +11.1
     - 0
     - 0
     - 4,759
     - 28,285
     - ``tile_flow.rst``
   * - S1
     - tile sign-off on T2
     - sign-off
     - -5,193
     - \-
     - +4.3
     - \-
     - 0
     - 4,728
     - \-
     - ``tile_signoff.rst``
   * - T4
     - tile, M5 straps every 3.24 um
     - GDS, views
     - 0
     - 0
     - +20.0
     - 0
     - 0
     - 4,838
     - 28,411
     - ``tile_flow.rst``
   * - T6
     - tile, coarser clock gates in the RTL
     - GDS, views
     - 0
     - 0
     - +20.1
     - 0
     - 0
     - 5,054
     - 32,155
     - ``tile_flow.rst``
   * - S8
     - tile sign-off on T6, OPEN
     - sign-off
     - +93.0
     - 0
     - +17.6
     - \-
     - 0
     - 5,021
     - 32,155
     - ``tile_signoff.rst``
   * - S10
     - tile sign-off on T6 with the windowed power, PASS (commit ad0462d)
     - sign-off
     - +93.0
     - 0
     - +17.6
     - \-
     - 0
     - 5,021
     - 32,155
     - ``tile_signoff_pass.rst``
   * - P1
     - top, first placement
     - placement
     - -220.8
     - -1,961.5
     - -6.6
     - \-
     - \-
     - \-
     - 25,176
     - ``top_placement.rst``
   * - P2
     - top, pclk, tck and reset logic in a west region
     - placement
     - -416.7
     - -42,469
     - +9.1
     - \-
     - \-
     - \-
     - 22,018
     - ``top_placement.rst``
   * - P3
     - top, centre and west regions, 2 ns asynchronous bounds, setup repair
     - placement
     - 0
     - 0
     - +20.3
     - \-
     - \-
     - \-
     - 21,689
     - ``top_placement.rst``
   * - G1
     - top, stock tree, shared global route
     - global route
     - -91.9
     - -37,974
     - +8.5
     - 2,899
     - \-
     - \-
     - 38,589
     - ``top_clock_route.rst``
   * - R1
     - top, turned SRAMs
     - detailed route
     - \-
     - \-
     - \-
     - \-
     - stopped
     - \-
     - \-
     - ``top_clock_route.rst``
   * - E
     - top, upright SRAMs, trunk, clamps over their tile
     - GDS, views
     - 0
     - 0
     - +17.4
     - 2
     - 0
     - 2,569
     - 21,249
     - ``top_layout.rst``
   * - TS1
     - top sign-off on E (commit 37c1f69), FAIL
     - sign-off
     - -5,834
     - \-
     - -68.5
     - \-
     - 0
     - 2,400
     - \-
     - ``top_signoff.rst``
   * - E3
     - top, SRAM clock buffers, gap straps, chains ending on reset flops
       (commit 41f3d79)
     - GDS, views
     - 0
     - 0
     - +15.1
     - 1
     - 0
     - \-
     - 21,188
     - ``top_layout.rst``
   * - E3P
     - top partial sign-off on E3 (slack, clocks, IR), OPEN
     - sign-off
     - +15.0
     - \-
     - +14.1
     - \-
     - \-
     - \-
     - \-
     - ``top_closure.rst``
   * - E4
     - top, reset crossings bounded as levels, M8 straps over the strip at
       2 um every 3 um (IR VDD 1.69%)
     - GDS, views
     - 0
     - 0
     - +13.3
     - 1
     - 0
     - \-
     - 20,898
     - ``top_closure.rst``
   * - E5
     - top, clamp enable into the SIBs bounded by ``tck``
     - GDS, views
     - -1.6
     - -1.6
     - +9.1
     - 1
     - 0
     - \-
     - 21,052
     - ``top_closure.rst``
   * - E6
     - top, routed repair at 15 ps setup margin (commit 83236c1)
     - GDS, views
     - 0
     - 0
     - +10.0
     - 1
     - 0
     - \-
     - 22,267
     - ``top_closure.rst``
   * - TS2
     - top sign-off on E6 (commit 83236c1), FAIL on two exceptions
     - sign-off
     - +24.6
     - \-
     - +12.5
     - \-
     - 0
     - 2,470
     - \-
     - ``top_closure.rst``
   * - E7
     - top, segment-reset bound from its synchronizer (commit 97aad81)
     - GDS, views
     - 0
     - 0
     - +16.8
     - 1
     - 0
     - \-
     - 21,376
     - ``top_closure.rst``
   * - TS3
     - top sign-off on E7 (commit 97aad81), OPEN on mutants only, recorded
     - sign-off
     - +21.0
     - \-
     - +15.7
     - \-
     - 0
     - 2,360
     - \-
     - ``top_closure.rst``
   * - S11
     - tile sign-off repeated on T6 at commit bb3e354, PASS, record within 2%
     - sign-off
     - +93.0
     - 0
     - +17.6
     - \-
     - 0
     - 5,021
     - 32,155
     - ``tile_signoff_pass.rst``

   * - E8
     - top, a pin on every trimmed M9 strap of VDD and VDD_TST; wires as E7
       (commit e7beec9, run R1)
     - GDS, views
     - 0
     - 0
     - +16.8
     - 1
     - 0
     - \-
     - 21,376
     - ``release_1_0.rst``
   * - S12
     - tile sign-off on T6, rebuilt byte-identical from a fresh clone (commit
       e7beec9, run R1), PASS, recorded
     - sign-off
     - +93.0
     - 0
     - +17.6
     - \-
     - 0
     - 5,021
     - 32,155
     - ``release_1_0.rst``
   * - TS4
     - top sign-off on E8 (commit e7beec9, run R1), OPEN on mutants only,
       recorded
     - sign-off
     - +21.0
     - \-
     - +15.7
     - \-
     - 0
     - 2,360
     - \-
     - ``release_1_0.rst``
   * - S13
     - tile sign-off on T6, rebuilt byte-identical in a bare environment
       (commit ccd5f96, run R2), PASS, recorded
     - sign-off
     - +93.0
     - 0
     - +17.6
     - \-
     - 0
     - 5,021
     - 32,155
     - ``release_1_0_1.rst``
   * - TS5
     - top sign-off on E8, rebuilt byte-identical in a bare environment
       (commit ccd5f96, run R2), OPEN on mutants only, recorded
     - sign-off
     - +21.0
     - \-
     - +15.7
     - \-
     - 0
     - 2,360
     - \-
     - ``release_1_0_1.rst``
   * - H0
     - tile and top tree stages of release 1.0, scan links and port
       classes timed before hold repair (``make hold-causes``)
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst``
   * - H1
     - H0 with the tree stages' hold repair taken out (scratch copy),
       timed again at global route before repair
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst``
   * - C1
     - tile: chains stitched again on the tree, hold margins 9 ps;
       top: same stitch, routed hold margin 5 ps
     - final
     - 0
     - 0
     - +14.4 tile,
       +15.1 top
     - 11 tile
     - \-
     - 4,801 tile
     - 28,771 tile,
       21,427 top
     - ``hold_recovery.rst``
   * - C2
     - C1, tile clk ports kept at 20 ps of hold
     - final
     - 0
     - 0
     - +13.0 tile,
       +14.1 top
     - 4 tile
     - \-
     - 4,817 tile
     - 28,962 tile,
       18,895 top
     - ``hold_recovery.rst``
   * - C3
     - C2, cells without a load removed, eight-row bands in each branch
     - final
     - 0
     - 0
     - +14.1 tile,
       +13.0 top
     - 16 tile,
       1 top
     - 0
     - 4,811 tile
     - 28,926 tile,
       19,015 top
     - ``hold_recovery.rst``
   * - C4
     - C3, top hold repaired only from global route on (not kept)
     - final
     - 0
     - 0
     - +17.3 top
     - \-
     - \-
     - \-
     - 19,847 top
     - ``hold_recovery.rst``
   * - K1
     - C3, tile core 130.464 x 65.880 um for 56% (not kept)
     - global route
     - 0
     - 0
     - +12.1
     - 43
     - \-
     - 4,795
     - 28,746
     - ``hold_recovery.rst``
   * - T7
     - tile, C3 rebuilt byte-identical from a fresh clone (commit 6b1f31f,
       run R3)
     - GDS, views
     - 0
     - 0
     - +14.1
     - 16
     - 0
     - 4,778
     - 28,926
     - ``hold_recovery.rst``
   * - E9
     - top, C3 rebuilt byte-identical from a fresh clone (commit 6b1f31f,
       run R3)
     - GDS, views
     - 0
     - 0
     - +13.0
     - 1
     - 0
     - \-
     - 19,005
     - ``hold_recovery.rst``
   * - S14
     - tile sign-off on T7 (run R3), PASS, recorded
     - sign-off
     - +126.5
     - 0
     - +13.8
     - \-
     - 0
     - 4,778
     - 28,926
     - ``hold_recovery.rst``
   * - TS6
     - top sign-off on E9 (run R3), FAIL on one DRC marker
       (V0.M1.AUX.3 in tile 4), mutants open, recorded
     - sign-off
     - +37.1
     - \-
     - +11.5
     - \-
     - 1
     - 2,125
     - \-
     - ``hold_recovery.rst``
   * - T8
     - tile, T7 with the wire edit at ``_42174_`` (commit 0f025dc,
       run R4)
     - GDS, views
     - 0
     - 0
     - +14.1
     - 16
     - 0
     - 4,778
     - 28,926
     - ``hold_recovery.rst``
   * - S15
     - tile sign-off on T8 (run R4), PASS
     - sign-off
     - +126.5
     - 0
     - +13.8
     - \-
     - 0
     - 4,778
     - 28,926
     - ``release_1_1.rst``
   * - TS7
     - top sign-off on E9 with T8 (run R4), OPEN on the mutants
       alone
     - sign-off
     - +37.1
     - \-
     - +11.5
     - \-
     - 0
     - 2,125
     - \-
     - ``release_1_1.rst``
   * - A1
     - tile, T7's flow with BUFx12 leaf buffers only
     - GDS, views
     - 0
     - 0
     - +14.0
     - 36
     - \-
     - 4,845
     - 29,015
     - ``hold_recovery.rst``
   * - A2
     - tile, T7's flow with sink clusters at most 40 um across
     - GDS, views
     - 0
     - 0
     - +13.3
     - 21
     - \-
     - 4,809
     - 28,936
     - ``hold_recovery.rst``
   * - A3
     - tile, T7's flow with a clock skew limit of 40 ps
     - GDS, views
     - 0
     - 0
     - +13.1
     - 13
     - \-
     - 4,777
     - 28,710
     - ``hold_recovery.rst``
   * - B1
     - top on A3, chains lend a register to end on (first
       try stopped at the stitch)
     - GDS, views
     - 0
     - 0
     - +11.7
     - 0
     - \-
     - \-
     - 18,136
     - ``hold_recovery.rst``
   * - B2
     - top, B1 with setup repair by sizing at global route
     - GDS, views
     - 0
     - 0
     - +11.9
     - 0
     - \-
     - \-
     - 17,691
     - ``hold_recovery.rst``
   * - K2
     - tile, A3 shrunk (growth 0.075)
     - global route
     - \-
     - \-
     - \-
     - 45
     - \-
     - \-
     - \-
     - ``hold_recovery.rst``
   * - K3
     - tile, A3 shrunk (growth 0.095)
     - global route
     - \-
     - \-
     - \-
     - 21
     - \-
     - \-
     - \-
     - ``hold_recovery.rst``
   * - B3
     - top, B2 with setup repair by sizing after the tree too
       (commit 670c463 changed, not signed off)
     - GDS, views
     - 0
     - 0
     - +11.1
     - 0
     - \-
     - \-
     - 17,361
     - ``hold_recovery.rst``
   * - B4
     - top, B2 with setup repair by sizing at placement too
       (commit 670c463 changed, not signed off)
     - GDS, views
     - 0
     - 0
     - +14.9
     - 0
     - \-
     - \-
     - 19,392
     - ``hold_recovery.rst``
   * - T9
     - tile, A3 with three wire edits (commit 670c463, run R5,
       release 1.1)
     - GDS, views
     - 0
     - 0
     - +13.1
     - 13
     - 0
     - 4,744
     - 28,710
     - ``release_1_1.rst``
   * - E10
     - top, B2 on T9 (commit 670c463, run R5, release 1.1)
     - GDS, views
     - 0
     - 0
     - +11.9
     - 0
     - 0
     - \-
     - 17,691
     - ``release_1_1.rst``
   * - S16
     - tile sign-off on T9 (run R5), PASS, recorded
     - sign-off
     - +123.5
     - 0
     - +11.1
     - \-
     - 0
     - 4,744
     - 28,710
     - ``release_1_1.rst``
   * - TS8
     - top sign-off on E10 (run R5), OPEN on the mutants alone,
       recorded
     - sign-off
     - +33.3
     - \-
     - +9.4
     - \-
     - 0
     - 2,028
     - \-
     - ``release_1_1.rst``
   * - H2
     - tile tree stage of T9, release 1.0's location order and 1.1's tree order timed before hold repair
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.1
   * - O1
     - tile, chains priced by skew on arrivals read without clock wires (on T9's placement)
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.2
   * - O2
     - tile, chains priced by expected hold slack, aim 17 ps (on T9's placement)
     - global route
     - 0
     - 0
     - +13.7
     - 14
     - \-
     - 4,776
     - 28,701
     - ``hold_recovery.rst`` 6.2
   * - K4
     - tile core for 56% (growth 0.069), O2's order
     - global route
     - 0
     - 0
     - +13.0
     - 27
     - \-
     - 4,771
     - 28,655
     - ``hold_recovery.rst`` 6.3
   * - K5
     - K4 with the placer's routability mode
     - global route
     - 0
     - 0
     - +13.0
     - 27
     - \-
     - 4,771
     - 28,655
     - ``hold_recovery.rst`` 6.3
   * - K6
     - K4 with a 45% placement blockage under the pin gap
     - tree (stopped, taps under the blockage)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.3
   * - K7
     - K4 with 35% of M2 in reserve at global route
     - detailed route
     - 0
     - 0
     - +12.3
     - 3
     - 0
     - 4,771
     - 28,649
     - ``hold_recovery.rst`` 6.3
   * - P0 to P11
     - top alone to global route, one change each (1.1 flow and tile, spare groups, chain order, hold padding)
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.4
   * - P12 to P16
     - top clock tree: grid spare flops on clk, skew limit 40 ps, spare flops hung on leaves
     - global route, P13 and P16 routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.4
   * - O4 to O8
     - tile chain prices on the 56% tile with spares, against 1.1's order (O4)
     - tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``hold_recovery.rst`` 6.2
   * - T10
     - tile, 56% core, spares, order O7, vias into pins on M1 (commits a63bbea and 251338e)
     - GDS, views
     - 0
     - 0
     - +13.0
     - 7
     - 0
     - 4,813
     - 29,012
     - ``release_1_2.rst``
   * - E11
     - top on T10 (commit a63bbea, run R6)
     - GDS, views
     - 0
     - 0
     - +8.0
     - \-
     - 0
     - \-
     - 16,322
     - ``release_1_2.rst``
   * - S17
     - tile sign-off on T10 (run R6), PASS
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - 4,781
     - 29,012
     - ``release_1_2.rst``
   * - TS9
     - top sign-off on E11 (run R6), stopped after its electrical check failed on four pins' slew
     - sign-off (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - E12
     - top on T10, held nets of test_mode repaired (commit 251338e, run R7, release 1.2)
     - GDS, views
     - 0
     - 0
     - +8.5
     - \-
     - 0
     - \-
     - 16,319
     - ``release_1_2.rst``
   * - S18
     - tile sign-off on T10 (run R7), PASS, recorded
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - 4,781
     - 29,012
     - ``release_1_2.rst``
   * - TS10
     - top sign-off on E12 (run R7), FAIL on the VDD drop (1.948%),
       mutants open, recorded
     - sign-off
     - +10.3
     - \-
     - +3.6
     - \-
     - 0
     - 1,927
     - \-
     - ``release_1_2.rst``
   * - E13
     - top with M5 pairs at a quarter pitch between the banks, placement ending legalized (commit 2532759)
     - GDS, views
     - 0
     - 0
     - +8.1
     - \-
     - 0
     - \-
     - 16,058
     - ``release_1_2.rst``
   * - Q1
     - ``signoff run --only ir`` on E13: VDD 1.29%, VSS 1.06%, both under 1.9%
     - sign-off (ir)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - Q2
     - ``--only slack,electrical`` on E13: hold -0.1 ps at FF (record_q[8] to write_data[8])
     - sign-off (slack)
     - +60.4
     - \-
     - -0.1
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - T11
     - tile with leaves of up to 40 registers (set_cts_config -sink_clustering_size 40), 345 clock buffers against 439; not taken
     - GDS, views
     - 0
     - 0
     - +11.0
     - 11
     - 0
     - 4,804
     - 28,955
     - ``release_1_2.rst``
   * - S19
     - tile sign-off on T11, outside the repository's folder (no lock compared): every check passes but record (setup moved); power 11.518 mW
     - sign-off
     - +128.7
     - 0
     - +12.0
     - \-
     - 0
     - \-
     - \-
     - ``release_1_2.rst``
   * - E14
     - top on T11, 1,197 hold buffers against 607
     - GDS, views
     - 0
     - 0
     - +8.5
     - \-
     - 0
     - \-
     - 16,828
     - ``release_1_2.rst``
   * - Q3
     - ``--only slack,electrical`` on E14: hold -2.8 ps at FF on st_data[29] to the ingress flop
     - sign-off (slack)
     - +48.2
     - \-
     - -2.8
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - Q4
     - ``--only power`` on E14: hub 119.63 mW
     - sign-off (power)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - E15
     - E13 with 14 ps of hold in the routed repair (commit 5b56250), 649 hold buffers
     - GDS, views
     - 0
     - 0
     - +14.0
     - \-
     - 0
     - \-
     - 16,100
     - ``release_1_2.rst``
   * - Q5
     - ``--only slack,electrical`` on E15: both pass
     - sign-off (slack)
     - +60.0
     - \-
     - +3.2
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - E16
     - E14 with 14 ps of hold in the routed repair
     - GDS, views
     - 0
     - 0
     - +15.1
     - \-
     - 0
     - \-
     - 16,855
     - ``release_1_2.rst``
   * - Q6
     - ``--only slack,electrical`` on E16: hold -2.8 ps at FF on st_data[30]
     - sign-off (slack)
     - \-
     - \-
     - -2.8
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - H3
     - st_data[30] hold at FF on E16 in the layout tool: +15.2 ps with SS and FF loaded, -8.5 ps with FF alone (reference register 403.6 against 380.0 ps)
     - timing probe
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_2.rst``
   * - S20
     - tile sign-off on T10 (run R8, release 1.2), PASS, recorded
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - 4,781
     - 29,012
     - ``release_1_2.rst``
   * - TS11
     - top sign-off on E15 (run R8, release 1.2), OPEN on the mutants alone, recorded
     - sign-off
     - +60.0
     - \-
     - +3.2
     - \-
     - 0
     - 1,896
     - \-
     - ``release_1_2.rst``
   * - M1
     - revision 1 of the top on E15, first plan: read terms tapped 400 um east; the router patched or moved 2,081 nets; not taken
     - metal change
     - 0
     - 0
     - +14.0
     - \-
     - 0
     - 1,896
     - 16,100
     - ``release_1_3.rst``
   * - MS1a
     - revision 1 sign-off on M1, stopped after lvs, crossings and placement passed, once M1 was replaced
     - sign-off (part)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_3.rst``
   * - M2
     - revision 1 with local taps and the router's stray edits written back: 40 nets rerouted, 15 spares used
     - metal change
     - 0
     - 0
     - +14.0
     - \-
     - 0
     - 1,896
     - 16,100
     - ``release_1_3.rst``
   * - MS1
     - revision 1 sign-off on M2 in the working build: every check passed but levels (no tile run in that build) and record (no row yet), mutants open
     - sign-off
     - +60.0
     - \-
     - +3.2
     - \-
     - 0
     - 1,896
     - \-
     - ``release_1_3.rst``
   * - S21
     - tile sign-off on T10 (run R9, release 1.3), PASS, recorded
     - sign-off
     - +83.8
     - \-
     - +12.5
     - \-
     - 0
     - 4,781
     - \-
     - ``release_1_3.rst``
   * - TS12
     - release 1.2's top on E15 (run R9), OPEN on the mutants alone, recorded
     - sign-off
     - +60.0
     - \-
     - +3.2
     - \-
     - 0
     - 1,896
     - \-
     - ``release_1_3.rst``
   * - MS2
     - revision 1 on M2 (run R9, release 1.3), OPEN on the mutants alone, frozen passed, recorded
     - sign-off
     - +60.0
     - \-
     - +3.2
     - \-
     - 0
     - 1,896
     - \-
     - ``release_1_3.rst``
   * - GT1
     - grade G1250 tile, 800 ps, release 1.2's core and pins
     - final
     - +68.3
     - 0
     - +14.3
     - 4
     - 0
     - 4,849
     - 29,116
     - ``grade_g1250_trial.rst``
   * - GS0
     - sign-off of GT1 with the bench as it was: FAIL on bench, power, ir and record alone
     - sign-off
     - +72.2
     - \-
     - +13.5
     - \-
     - 0
     - 4,817
     - 29,116
     - ``grade_g1250_trial.rst``
   * - GS1
     - sign-off of GT1 with the bench at each grade, recorded: FAIL on gatesim alone (test=resets, a bench race at 800 ps)
     - sign-off
     - +72.2
     - \-
     - +13.5
     - \-
     - 0
     - 4,817
     - 29,116
     - ``grade_g1250_trial.rst``
   * - GS2
     - sign-off of GT1 after the resets run's fix, SIGNOFF PASS, recorded
     - sign-off
     - +72.2
     - \-
     - +13.5
     - \-
     - 0
     - 4,817
     - 29,116
     - ``grade_g1250_trial.rst``
   * - GP1
     - grade G1250 top on GT1's views, base settings
     - global route
     - -62.7
     - -8,952
     - -13.2
     - 1
     - \-
     - 75,496
     - 17,385
     - ``grade_g1250_trial.rst``
   * - GP2
     - GP1, trunk on M6 and M7 from BUFx24, hold in a session of each corner (FF, SS)
     - global route
     - -51.3
     - -175
     - +6.3
     - 2
     - \-
     - 75,460
     - 17,647
     - ``grade_g1250_trial.rst``
   * - GP3
     - GP2, corner sessions SS then FF, useful skew 40 ps (no effect, taken out)
     - global route
     - -51.8
     - -155
     - +6.4
     - 2
     - \-
     - 75,475
     - 17,738
     - ``grade_g1250_trial.rst``
   * - GP4
     - GP3 without useful skew, tiles' clock pins off the local trees while built
     - global route
     - -48.7
     - -60
     - +5.4
     - 1
     - \-
     - 75,414
     - 16,196
     - ``grade_g1250_trial.rst``
   * - GP5
     - GP4, BUFx8 and BUFx12 in the local trees
     - global route
     - -28.8
     - -50
     - -1.9
     - 1
     - \-
     - 75,426
     - 16,156
     - ``grade_g1250_trial.rst``
   * - GP6
     - GP5 with the base's side pins
     - global route
     - -55.6
     - -159
     - +5.9
     - 1
     - \-
     - 75,487
     - 16,589
     - ``grade_g1250_trial.rst``
   * - GP7
     - GP6, port budgets referenced to each corner's mean in the two-corner repairs
     - global route
     - -42.0
     - -42
     - +1.1
     - 1
     - \-
     - 75,387
     - 16,256
     - ``grade_g1250_trial.rst``
   * - GP8
     - GP7, references picked again on the estimated wires; the trial's top (single-corner sessions: -43.5 func, -44.2 tiles_off, hold +6.0 FF)
     - global route
     - -43.6
     - -44
     - +6.1
     - 1
     - \-
     - 75,401
     - 16,009
     - ``grade_g1250_trial.rst``
   * - GP1r
     - GP1's settings with GP8's scripts (single-corner: -80.2 func)
     - global route
     - -81.4
     - -3,862
     - +5.8
     - 1
     - \-
     - 75,468
     - 17,325
     - ``grade_g1250_trial.rst``
   * - RX1
     - GP8's settings on a scratch copy of the flow routing from the hold stage, routed and repaired; the stream ports gain nothing from routing
     - routed repair
     - -52.4
     - -1,079
     - +1.4
     - \-
     - \-
     - 75,413
     - 16,164
     - ``grade_g1250_trial.rst``
   * - EX1
     - GP8 on a scratch RTL copy, ingress loaded by an enable in place of its clock gate (single-corner: -143.9 func)
     - global route
     - -28.7
     - -710
     - +5.6
     - 5
     - \-
     - 75,400
     - 16,020
     - ``grade_g1250_trial.rst``
   * - EX2
     - GP8 on a scratch RTL copy, ingress clock gate enabled by st_valid alone (single-corner: -45.7 func)
     - global route
     - -45.7
     - -1,573
     - +5.1
     - 3
     - \-
     - 75,375
     - 16,169
     - ``grade_g1250_trial.rst``
   * - GA1
     - GP8, ingress clock gate split in six copies by place, each clocked from the tree net that prices its registers best; SLVT BUFx2/x3/x4f as hold cells; routing from the hold stage (single-corner: -28.4 func, -30.4 tiles_off)
     - global route
     - -27.5
     - -115
     - +5.7
     - 0
     - \-
     - 75,387
     - 16,035
     - ``release_1_4.rst``
   * - GA2
     - GA1, ingress held between the banks under its ports, the copies SLVT ICGx2 without trees (single-corner: -34.9 func on st_ready, +15.3 tiles_off)
     - global route
     - +14.6
     - 0
     - +5.5
     - 0
     - \-
     - 75,412
     - 16,974
     - ``release_1_4.rst``
   * - GA3
     - GA2, the centre's synchronizers right below the ingress (single-corner: +0.4 func, -0.1 tiles_off)
     - global route
     - +0.4
     - 0
     - +5.4
     - 0
     - \-
     - 75,361
     - 16,199
     - ``release_1_4.rst``
   * - GA4
     - GA3, the ports' registers and buffers and the clk reset's second stage in SLVT (single-corner: +5.5 func and tiles_off)
     - global route
     - +12.1
     - 0
     - +6.0
     - 0
     - \-
     - 75,423
     - 16,842
     - ``release_1_4.rst``
   * - GA4r
     - GA4 routed from its hold stage, repaired on extracted wires and filled (stream classes +21.4 to +29.8 on the flow's parasitics)
     - routed repair
     - +8.3
     - 0
     - +14.0
     - \-
     - 0
     - 75,424
     - 16,854
     - ``release_1_4.rst``
   * - GAS1
     - partial sign-off of GA4 (slack, electrical): both pass
     - sign-off
     - +21.8
     - 0
     - +0.9
     - \-
     - \-
     - \-
     - \-
     - ``release_1_4.rst``
   * - S22
     - release run R10: the tile rebuilt byte for byte, SIGNOFF PASS (27 passed)
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - 4,781
     - \-
     - ``release_1_4.rst``
   * - GS3
     - release run R10: the grade tile rebuilt as GT1, SIGNOFF PASS (27 passed)
     - sign-off
     - +72.2
     - 0
     - +13.5
     - \-
     - 0
     - 4,817
     - \-
     - ``release_1_4.rst``
   * - TS13
     - release run R10: release 1.2's top rebuilt byte for byte, SIGNOFF OPEN on the mutants
     - sign-off
     - +60.0
     - 0
     - +3.2
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - MS3
     - release run R10: revision 1 rebuilt byte for byte, SIGNOFF OPEN on the mutants
     - sign-off
     - +60.0
     - 0
     - +3.2
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GTS1
     - release run R10: the grade top (layout GA4), SIGNOFF FAIL on clocks (port skew of the clamp enables, 118.2 ps at SS against 40), mutants open
     - sign-off
     - +21.8
     - 0
     - +0.9
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GA5
     - GA4, each clamp enable on the tree net nearest the mean within 120 um (one corner: st_ready -25.7 func)
     - routed repair
     - -9.3
     - -11
     - +3.6
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GA6
     - GA5, the controller's tile reset and stream-on registers in the centre region and SLVT
     - routed repair
     - -22.2
     - -22
     - +4.8
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GA7
     - GA6, st_ready's launching registers aim 20 ps before the mean (one corner: st_data -24.8)
     - routed repair
     - 0.0
     - 0
     - +5.4
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GA8
     - GA7, the routed repair held to the SLVT hold cells (one corner: st_data -24.7)
     - routed repair
     - +3.2
     - 0
     - +6.9
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GA9
     - GA8 without the controller's registers in the centre region (one corner: every stream class passes, st_data +7.5)
     - routed repair
     - +5.0
     - 0
     - +13.3
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - GTS2
     - whole sign-off of GA9 outside a release run: port skew passes; FAIL on clocks (one clock pin's slew at TT, 60.7 ps against 60) and record (no row), mutants open
     - sign-off
     - +6.6
     - 0
     - +8.2
     - \-
     - 0
     - \-
     - \-
     - ``release_1_4.rst``
   * - BC3
     - the base's three levels rebuilt in an empty folder at commit fbdfbbf's flow: every DEF and GDS hash equal
     - GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_1_4.rst``
   * - E17
     - revision 0 with the APB access term in reset (flow WNS on st_data[52])
     - GDS
     - -71.4
     - -3,519.1
     - +14.5
     - \-
     - \-
     - 75,398
     - 16,285
     - ``apb_reset.rst``
   * - ES1
     - slack check alone on E17: setup -68.5 ps at st_data[52] (tiles_off SS), -67.7 func
     - sign-off
     - -68.5
     - \-
     - +12.3
     - \-
     - \-
     - \-
     - \-
     - ``apb_reset.rst``
   * - E18
     - E17 and the Gray read pointer
     - GDS
     - +23.4
     - 0
     - +14.1
     - \-
     - \-
     - 75,395
     - 16,345
     - ``apb_reset.rst``
   * - TS14
     - whole sign-off of E18, stopped after its timing checks: hold -8.3 ps at FF (tdi) and -2.9 ps at TT (POWER_LOST into tck)
     - sign-off
     - \-
     - \-
     - -8.3
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - E19
     - E18, port budgets per corner, POWER_LOST into tck a false path
     - GDS
     - +20.0
     - 0
     - +14.2
     - \-
     - \-
     - 75,445
     - 16,966
     - ``apb_reset.rst``
   * - TS15
     - whole sign-off of E19: FAIL clocks (clamp enable 62.0 ps from the mean) and constrained (pclk to tck unbounded), slack passes
     - sign-off
     - +23.3
     - 0
     - +1.9
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - E20
     - E19 with only the crossing's hold untimed, clamp enables' clocks placed
     - GDS
     - +39.1
     - 0
     - +13.9
     - \-
     - \-
     - 75,380
     - 16,346
     - ``apb_reset.rst``
   * - M4
     - revision 1's metal change on E19
     - GDS
     - 0
     - 0
     - +14.2
     - \-
     - 0
     - 75,445
     - 16,966
     - ``apb_reset.rst``
   * - M5
     - revision 1's metal change on E20
     - GDS
     - 0
     - 0
     - +13.9
     - \-
     - 0
     - 75,380
     - 16,346
     - ``apb_reset.rst``
   * - GA10
     - grade top: clock slew bound on port registers (first RTL mend)
     - GDS
     - +16.1
     - 0
     - +10.9
     - \-
     - \-
     - 75,473
     - 17,709
     - ``apb_reset.rst``
   * - GA11
     - GA10 and buffers of their own for the far clamp enables
     - GDS
     - -12.6
     - -46.9
     - +13.3
     - \-
     - \-
     - 75,494
     - 17,581
     - ``apb_reset.rst``
   * - GA12
     - GA11 with E18's RTL and pins
     - GDS
     - +13.1
     - 0
     - +11.4
     - \-
     - \-
     - 75,510
     - 17,817
     - ``apb_reset.rst``
   * - GTS3
     - whole sign-off of GA12, stopped after sdc: slack, drc, lvs, power, crossings pass
     - sign-off
     - +7.8
     - 0
     - +10.1
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - GA13
     - GA12 on E19's pins (st_ready -9.6 ps in one corner)
     - GDS
     - -15.9
     - -15.9
     - +14.0
     - \-
     - \-
     - 75,455
     - 17,252
     - ``apb_reset.rst``
   * - GA14
     - GA13 with st_ready's registers 10 ps before the mean
     - GDS
     - +16.6
     - 0
     - +14.0
     - \-
     - \-
     - 75,402
     - 16,562
     - ``apb_reset.rst``
   * - GA15
     - GA14 on E20's pins
     - GDS
     - +30.4
     - 0
     - +14.1
     - \-
     - \-
     - 75,461
     - 17,614
     - ``apb_reset.rst``
   * - S23
     - tile sign-off, tile rebuilt byte for byte
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - GS4
     - grade tile sign-off, rebuilt byte for byte as GT1
     - sign-off
     - +72.2
     - 0
     - +13.5
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - S24
     - tile sign-off with the bench as committed
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - TS16
     - whole sign-off of E20: FAIL levels alone, since S24 emptied the tile's report folder while it ran
     - sign-off
     - +31.4
     - 0
     - +2.0
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - TS17
     - whole sign-off of E20 again: SIGNOFF OPEN on the mutants alone (23 of 30)
     - sign-off
     - +31.4
     - 0
     - +2.0
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - MS5
     - whole sign-off of M5, stopped after grid: FAIL electrical (the full flag's 498.7 um wire from its synchronizer's QN, slew 1.012 ns)
     - sign-off
     - \-
     - 0
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - M6
     - M5 with the full flag repeated by four spare BUFx2 to group c0r0
     - GDS
     - 0
     - 0
     - +13.9
     - \-
     - 0
     - 75,380
     - 16,346
     - ``apb_reset.rst``
   * - MS6
     - whole sign-off of M6, ended after gatesim when the machine ran out of memory with three sign-offs side by side
     - sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``apb_reset.rst``
   * - MS7
     - whole sign-off of M6 again
     - sign-off
     - +31.4
     - 0
     - +2.0
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - GTS4
     - whole sign-off of GA15: FAIL electrical alone (apb_pwrite meets logic with no port buffer), clocks, slack, ir and power pass, mutants open
     - sign-off
     - +26.4
     - 0
     - +6.1
     - \-
     - 0
     - \-
     - \-
     - ``apb_reset.rst``
   * - GA16
     - GA15 with apb_pwrite's port buffer put back in the routed repair stage
     - GDS
     - +30.5
     - 0
     - +14.0
     - \-
     - 0
     - 75,461
     - 17,616
     - ``port_buffer.rst``
   * - ga16.electrical
     - electrical check alone on GA16: PASS, 19 of 19 items
     - sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``port_buffer.rst``
   * - S25
     - tile sign-off in run R11 (every level from synthesis in an empty build folder)
     - sign-off
     - +83.8
     - 0
     - +12.5
     - \-
     - 0
     - \-
     - \-
     - ``port_buffer.rst``
   * - TS18
     - whole sign-off of E20 in R11: SIGNOFF OPEN on the mutants alone
     - sign-off
     - +31.4
     - 0
     - +2.0
     - \-
     - 0
     - \-
     - \-
     - ``port_buffer.rst``
   * - MS8
     - whole sign-off of M6 in R11: SIGNOFF OPEN on the mutants alone
     - sign-off
     - +31.4
     - 0
     - +2.0
     - \-
     - 0
     - \-
     - \-
     - ``port_buffer.rst``
   * - GS5
     - grade tile sign-off in R11
     - sign-off
     - +72.2
     - 0
     - +13.5
     - \-
     - 0
     - \-
     - \-
     - ``port_buffer.rst``
   * - GTS5
     - whole sign-off of GA16 in R11: SIGNOFF OPEN on the mutants alone, electrical and clocks pass
     - sign-off
     - +26.3
     - 0
     - +6.0
     - \-
     - 0
     - \-
     - \-
     - ``port_buffer.rst``

2. Records
==========

Each record gives the failing paths or report lines, the cause, the fix that
followed and the figures before and after. ``cell_counts.rst`` gives the cells
of both levels by unit and the placed cells by kind. ``release_1_0.rst``
records run R1, the clean run of release 1.0, ``release_1_0_1.rst`` run R2,
the clean run of release 1.0.1 in a bare environment, ``hold_recovery.rst``
the causes and fixes of the hold buffers with run R3 of the resulting layouts
and the attempts that followed, ``release_1_1.rst`` runs R4 and R5, the
latter the clean run of release 1.1, ``release_1_2.rst`` runs R6 and R7 of
the release 1.2 candidate, the runs that followed it and R8, the clean run of
release 1.2, ``release_1_3.rst`` the layouts M1 and M2 of the top's revision
1 and R9, the clean run of release 1.3, ``release_1_4.rst`` the grade top's
attempts GA1 to GA9 at the stream ports and the port registers and run R10,
the release run of 1.4 that the grade top failed, ``apb_reset.rst`` the
mend of APB access phases in the ``pclk`` reset with the layouts E17 to E20,
M4 to M6 and GA10 to GA15 and their sign-offs, ``port_buffer.rst`` the grade
top's ``apb_pwrite`` port buffer with layout GA16 and run R11, which signed
off every level again, ``grade_g1250_trial.rst`` the bench at both
speed grades, the grade tile GT1 with its sign-off and the grade top's trial
through global routing (GP1 to GP8), and
``top_mutants.rst`` the top's surviving mutants with the partial runs mut_top_rules and mut_tile_rules
(commit 099e74b), which ran the mutant check of both levels again after the
tile's port rules were added. The pictures are the routed top of layout E20
(``tomur_tac.png``), the region of revision 1's change on layout M2
(``eco_region.png``), the IR drop map of the tile's VDD_TST from run S22 at
the workload, and the maps of VDD, VDD_TST and VSS over the whole hub at
1.25 times the workload from runs S22 and MS3 (``make ir-maps``, run R10),
the same maps of grade G1250 from runs GS3 and GTS1 (``*_g1250.png``, ``make
grade-ir-maps``, run R10), and the grade's placed tile and top, routed tile
and routed strip around the ingress (``grade_g1250_*.png``). Release
1.0.1's layouts are those of E8 and T6. ``signoff.csv`` holds the figures that
runs S24, TS17, MS6 and GS4 recorded, which S25, TS18, MS8 and GS5 gave again, and those of GTS5; those of releases 1.2 and 1.3 (runs S20, TS11, S21, TS12 and MS2) are in their records, and those of releases 1.0, 1.0.1 and 1.1 (runs S10,
TS3, S12, TS4, S13, TS5, S16 and TS8), of R3 (S14, TS6) and of the release
1.2 candidate (S18, TS10) are in their records. DRC figures of every run come from the
command's sample of 10 um windows (36 of the tile's 98, 297 of the top's
1,482). TS1 failed only in shift mode for setup and hold; func setup was
+12.3 ps and hold +17.3 ps.
