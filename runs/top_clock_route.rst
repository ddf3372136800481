.. ---------------------------------------------------------------------------
.. top_clock_route.rst  top clock tree, global route, SRAM pin access
.. ---------------------------------------------------------------------------

===============================
Top clock tree and first routes
===============================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's and the sign-off command's reports.

tomur_tac clock tree and global route
-------------------------------------

::


    Stage and tree                            WNS ps    TNS ps     Hold ps     Cells
    ----------------------------------------  --------  ---------  ----------  -----
    tool's own tree, clock tree stage            -5.4       -5.4   +15.0       20017
      global route, before repair              -154.5   -27528.1   -125.2 FF   20017
      global route, after repair                -91.9   -37974.4     +8.5      38589
    trunk, tile pins on the taps, clock tree    -26.6     -313.6   -104.4      24233
      (gated trees built with the taps)
    trunk, gated trees first, tile pins moved     0.0        0.0   +15.0       n.r.
      clock tree (worst -9.2 to +4.3 over runs)
    same, hold margin 5 ps, clock tree           0.0        0.0    +8.6       23483
      (worst +3.0 ps)
      global route, before repair               -86.4    -4296.0     -4.9 FF   21838
      global route, after repair (shared       -347.9   -19432.8    +10.0      43223
        flow, hold margin 15 ps)
      global route, after repair, noise          -1.9       -9.0    +15.7      32315
        cures off, hold margin 5 ps (test)
    same on the tile views of 04:45 (die        0.0        0.0    +7.2       22135
      1139.6 x 117.2 um), clock tree
      (worst +0.2 ps)
      global route, before repair              -117.5    -4697.7    -47.7 FF   22135
      global route, after repair, noise          +2.3        0.0     +9.1      31919
        cures off, hold margin 5 ps (test)
    same on the tile views of 05:00, clock       0.0        0.0    +8.4       20809
      tree (worst +0.6 ps)
    same, SRAMs moved onto the tracks, clock     0.0        0.0    +8.4       22442
      tree (worst +1.2 ps, last build)

    n.r.: not recorded. Overflow after the first global route was 13 to 31
    tracks on as many gcell edges, with free tracks on all of them, for every
    tree. The last test ended with 7 tracks over on 7 edges, all with free
    tracks. The incremental routes after repair left 322 to 5227 tracks of
    overflow before their last reroutes, whose result the earlier runs did not
    read back.

    Tool's own tree. clk latency 388.9 to 738.5 ps, 185 buffers; by the timer
    the registers lie 156 ps apart. At global route the two ends of the strip
    were clocked 164 ps apart, and the tiles' clock pins 48 ps before the top's
    mean arrival at FF, while a tile asks for its inputs 115 ps after its pin:

        ch_so[347] -> u_tile2/ch_so[91]      -42.3 (VIOLATED, FF)

    Trunk. clk now runs from the centre as a balanced binary trunk of BUFx16f
    (centre, repeater, half row, tile pair, tap over each tile), every clk
    register and clock gate hangs on the tap of its tile column, and the tree
    builder grows only the local trees. Built together, the gated trees were
    not balanced against the taps (hold -104 ps); built first, they are, since
    the tap trees then see the time behind each gate. The tile clock pins hang
    on the net of their tap's tree that puts the tile's registers (pin plus the
    insertion delay of the tile's view) nearest the top's mean, at SS and FF:

        cts: u_tile0 clock pin on clknet_2_0_0_clk_trunk_west_west_west_out, at most 5.8 ps from its aims
        cts: u_tile2 clock pin on clknet_2_1_0_clk_trunk_west_east_west_out, at most 19.1 ps from its aims
        By the timer the registers of clk lie 136.0 ps apart (derates included)

    Before repair at global route the worst hold is now -4.9 to -47.7 ps,
    against -125.2 with the tool's own tree.

    Open. Two things still bloat the routed repair, neither in the tree:
    1. The router's repair cures nets over and into the hardened tiles
       (RSZ-9972: 8190 nets, 11,061 buffers), which no limit asks for, and the
       channel outputs then miss by up to 348 ps. With that cure turned off in
       a test session the repair inserted 14 buffers instead, and the route
       met within 2 ps.
    2. About 4,500 hold buffers remain even at a 5 ps margin, mostly on the
       tiles' ch_so inputs (275 of the first 400 ends under the margin). A
       tile asks for these inputs about 110 ps after its clock pin at FF, so
       their hold window at the top is narrow wherever the tiles' registers
       come later than the top's mean.
    Detailed routing, routed repair and fill were not run on the top.

tomur_tac detailed routing: the turned SRAMs' pins have no access
-----------------------------------------------------------------

::


    Stage     detailed route (test session on the global route of the tile views
              of 04:45, with the router's cure of nets over the tiles off)
    Result    stopped before routing: DRT-0073, 278 pins of the two banks have
              no access point

        [ERROR DRT-0073] No access point for u_log.u_ram.u_bank0/rd_out[0] (fakeram_256x64).
        278 pins have none (fakeram_256x64/addr_in[0] W: 2, ...)

    The banks are turned (R90) so that their long side lies along the strip.
    The kit's fakeram_256x64 has all its pins on one long edge, as 24 nm
    squares on M4, and its obstruction covers M1 to M4 over the whole macro,
    pins included. Upright, the pins leave on M4, which runs horizontally. Turned,
    the edge is horizontal too, so M4 cannot leave it, and a via from M5 needs
    M4 enclosure beyond the pin, inside the obstruction.

    pin_access on the power-grid stage, two abstracts of the same bank:

    Abstract                                        Pins without access
    ----------------------------------------------  -------------------
    kit's LEF, banks moved onto M4 and M5 tracks    278 of 278
    copy with the M3 and M4 obstruction kept 0.12   70 of 278
      um off the pin edge (test only)

    The 70 that remain are every fourth pin (rd_out[0], [4], [8], ...,
    wd_in[3], [7], ...), those in line with the bank's own M4 supply rails,
    which start 48 nm from the pin edge. The banks were moved onto the tracks
    in the floorplan (they were 24 nm off in x and 6 nm in y), which is needed
    but not enough.

    Open. Either the banks stand upright (42 um across the strip, more than
    the present 44.28 um strip holds with its halos) or the flow reads an
    abstract of the bank whose obstruction and rails leave the pin edge free. Both change the
    plan, and neither was done here. Detailed routing, routed repair and fill
    were not run on the top.
