.. ---------------------------------------------------------------------------
.. top_layout.rst  top layout with upright SRAMs to GDS, and its fixes
.. ---------------------------------------------------------------------------

=================
Top layout to GDS
=================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's and the sign-off command's reports.

tomur_tac layout to GDS with upright SRAMs
------------------------------------------

::


    All runs: make tomur_tac-layout, 8 threads, on the tile views of 05:14
    (unchanged by the rebuild of the tile, whose DEF, GDS, views and chains
    kept the same checksums). Figures are the layout tool's: WNS and TNS setup
    at SS, hold the worst of SS and FF, cells without fill and taps. Routed
    stages are on extracted wires.

    Floorplan. The banks stand upright at the strip's north edge, the west one
    mirrored (MY), the east one R0, so that both pin edges face the ingress,
    20 um apart. The strip is 56.70 um tall (die 1139.616 x 129.600 um): the
    banks with their 2 um halos take 46 um, and 10.7 um (39 rows) stay below
    them for the clamps and port buffers of the bundles that cross over. The
    third bump row (y 95.1 um) lies over the strip. M5 straps at 5.4 um cross
    the banks' M4 rails.

    Run  change                                 stage      WNS ps   TNS ps   hold ps  cells  notes
    ---  -------------------------------------  ---------  -------  -------  -------  -----  ---------------------------
    A    upright banks, regions kept by the     clock tree   -3.7     -5.0    +8.2   15714  1319 hold buffers
         swap, chain ends cleared, noise cures  gl. route     0.0      0.0    +5.7   18402  301 slew faults on tile outputs
         off, tile output nets kept from repair
    B    clamps held over their tile            clock tree    0.0      0.0    +5.3   16492
                                                gl. route    -5.4    -64.3    -1.4   19075  overflow 2 tracks, 2 edges
    C    tile clock pins hung on global routes  clock tree    0.0      0.0    +8.7   17065  taken back: 5320 hold
         (test)                                 gl. route    -0.4     -0.4    +7.3   20457  buffers against 3948 in B
    D    B to GDS                               det. route                                   67 markers (M7 widths)
                                                routed        0.0      0.0   +16.7   21024
    E    stream pins 32 nm wide on M7           det. route                                   0 markers, 0 antennas
                                                routed        0.0      0.0   +17.4   21249  worst +9.2 ps
                                                final         0.0      0.0   +17.4   21249  2569 um2 of cells

    Run A. With the nets from the tile outputs to their clamps held from repair,
    the clamps of the scan outputs and records drifted toward the west-edge scan
    ports and the spine, and left the tiles' output drivers long wires:

        g_clamp[7].u_clamp.g_bit[251].u_and/A  320.00 1948.51 -1628.51 (VIOLATED)
        u_tile7/scan_out[19]                   320.00 1069.34  -749.34 (VIOLATED)

    In run B every clamp of a tile is held to the band of rows above it, and
    the global route ends with no slew or capacitance fault.

    Hold buffers. Before repair at global route only 34 of the 1024 tile ch_so
    pins were under the 5 ps margin, and the worst ch_si output held +8.7 ps.
    The checks are thin by construction, not by a fault of the views: at FF the
    tile's view asks for ch_so 86.8 ps after its clock pin, 49 ps before its
    registers' mean, and the 5% derates on the top's tree, from the early
    arrival of the port's reference register to the late arrival at the tile
    pin with no common path credited, take about 66 ps of that:

        457.0 ^ u_spine.g_tile[1].stream_q[24]$_DFF_P_/CLK   (reference, early)
        482.4 v u_tile3/ch_so[53]                            data arrival
        387.4 ^ u_tile3/clk                                  (late)
         86.8   library hold time
          0.2   slack (MET)

    Setup repair at global route then sped up the ch_so port buffers, and hold
    repair at a 5 ps margin put 2 to 4 buffers on 395 ch_so pins (1,133 buffers),
    and 826 on the ch_si and ch_wrp outputs. The routed repair, at its 10 ps
    margin, added 2,174 more. Balancing the tile clock pins on global routes
    (run C) brought the tiles within 3 ps of the mean but raised the count.

    Run D. The stream pins were 64 nm wide on M7, whose width table allows
    32, 160, 288, 416 and 544 nm, so detailed routing ended on them:

        violation type: Width Table  srcs: net:clk
        bbox = (561.2000, 129.4080) - (561.2640, 129.6000) on Layer M7
        [WARNING DRT-9910] 67 violations are left after 14 rounds; this layout does not close.

    Run E. Detailed routing ends with no marker and no antenna fault. The
    routed repair kept its first round (setup +9.2 ps, hold +17.4 ps, no pin
    at or over its limit).

        [INFO RCX-0911] Round 1 kept: setup slack 9.182, total 0.000, hold slack 17.402, pins at or over limits 0.
        [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
        merge_gds: build/flow/tomur_tac/final.gds with 947 cells, top tomur_tac

tomur_tac layout run F: bank clock buffers, ingress gap grid, chain ends
------------------------------------------------------------------------

::


    Run F rebuilds the top from the stages that its three changes touch, with
    make tomur_tac-layout at 8 threads, on the tile views of 05:14 (the tile's
    stamps all matched, so no tile stage ran). Figures are the layout tool's:
    WNS and TNS setup at SS, hold the worst of SS and FF, cells without fill
    and taps. Routed stages are on extracted wires.

    Changes

    Item          Before (run E, sign-off run 1)                     Run F
    ------------  -------------------------------------------------  --------------------------------------------------
    bank clocks   both banks on the leaf of the nearest register,    each bank on a buffer of its own beside its pin,
                  bank 1 15.6 um from it, 110 ps slew on 29 pins     fed from the net above that leaf (BUFx12, as the
                                                                     leaf's own driver)
    ingress gap   one M5 pair (570.3 um) across the 16 um of rows    two more M5 pairs at 564.9 and 575.7 um, halfway
                  between the banks, no M6 above 124.6 um           between the core straps, and an M6 pair at 127.6 um
                                                                     over the top rows, which the M7 straps now reach
    chain ends    chains 160, 163, 164, 165 and 166 ended on data    each top chain ends on its nearest member that
                  registers without a reset                         resets: a tile clamp enable, the APB decode flag,
                                                                     a synchronizer's second stage, else a register
                                                                     with a synchronous reset

    The band count of the grid now takes every pair that fits, which gives the
    strip its top M6 pair and the tile row a seventh M8 pair (VDD_TST at 63.1 um,
    VSS at 68.1 um). Setup repair at placement may no longer use CKINVDC cells:
    it had put a CKINVDCx20 on the scan input of chain 164, and the floorplan
    check's chain walk follows only INV and BUF cells.

    Stages

    Stage            WNS ps   TNS ps   hold ps   cells  notes
    ---------------  -------  -------  --------  -----  -------------------------------------
    placement           0.0      0.0     +20.3   14683  worst +87.0 ps
    clock tree          0.0      0.0      +8.4   16463
    gl. route before -218.7 -15620.7      -6.1   16463  before repair on routes
    gl. route           0.0      0.0      +8.7   18725  overflow 1 track on 1 gcell edge
    det. route                                          0 markers, 0 antennas
    routed              0.0      0.0     +15.1   21188  round 1 kept, worst +14.2 ps
    final               0.0      0.0     +15.1   21188  design area 78888 um2, 55 %

        [INFO RCX-0911] Round 1 kept: setup slack 14.184, total 0.000, hold slack 15.128, pins at or over limits 0.
        [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
        [INFO DRT-0199]   Number of violations = 0.
        cts: u_log.u_ram.u_bank0 on sram_clock_buffer_1 (BUFx12_ASAP7_75t_R) from clknet_7_5__f_clk_trunk_west_east_east_out, beside the register 2.5 um away
        cts: u_log.u_ram.u_bank1 on sram_clock_buffer_2 (BUFx12_ASAP7_75t_R) from clknet_7_5__f_clk_trunk_west_east_east_out, beside the register 16.2 um away
        merge_gds: build/flow/tomur_tac/final.gds with 939 cells, top tomur_tac

    Chain ends

    Chain  Clock  Flops  Last register
    -----  -----  -----  ---------------------------------------
    160    clk      307  u_spine.clamp_off_local[0]
    161    clk      307  u_spine.clamp_off_local[2]
    162    clk      308  u_spine.clamp_off_local[3]
    163    clk      307  u_spine.added_half[27] (synchronous reset)
    164    clk      307  u_spine.clamp_off_local[5]
    165    clk      308  u_spine.clamp_off_local[6]
    166    pclk      61  u_apb.decoded_q
    167    tck       51  u_sib_network.u_usable_sync.stage2

    Sign-off

    The run of placement, routing, clocks, electrical, power, ir and slack on
    run F (-j 4, beside the tile's whole run) had reported these items when
    this note was written. Routing, clocks and ir were still running.

        PASS  placement    4 of 4 items passed
        PASS  power        5 of 5 items passed
        PASS  electrical   19 of 19 items passed
        FAIL  slack        61 of 63 items passed
                fail output_setup/shift/SS: -0.27633 ns, u_power_seq.u_lost.g_set.u_cell/QN to st_ready
                fail output_setup/shift/TT: -0.061428 ns, same path

    An IR estimate of the first rebuild, with the two gap M5 pairs but without
    the top M6 pair, read VDD 2.97 % (20.8 mV at 562.1, 127.2 um) and VSS
    1.97 % (13.8 mV at 562.1, 126.4 um), against 4.56 % and 3.51 % before. The
    gap's rails were then flat to 0.5 mV, and the rest lay in the top 4 um of
    rows, fed from M6 at 124.3 um through M5 alone, which the top M6 pair now
    serves.

    Own scripts on the final netlist

    Script                  Result
    ----------------------  -----------------------------------------------
    clamp_count.py          unclamped_tile_outputs 0 (2016 bits of 8 tiles)
    xprop_sim.py            pass
    scan_shift_sim.py       pass, 168 chains of 51 to 367 flops
    check_floorplan.tcl     tomur_tac passes (1956 of 1956 scan flops in 8 chains), tac_tile passes
