.. ---------------------------------------------------------------------------
.. tile_flow.rst  tile layout runs from placement to GDS and views
.. ---------------------------------------------------------------------------

================
Tile layout runs
================

The sections below hold the notes written at each run, with the lines that
they quote from the layout tool's and the sign-off command's reports.

tac_tile layout runs (make layout-tile, 8 threads, placement to GDS and views)
------------------------------------------------------------------------------

::


    Figures are the layout tool's at the final stage, on extracted wires, with SS
    and FF loaded together. WNS and TNS are setup at SS, hold the worst of SS and
    FF. Overflow is the global route's after its extra iterations. DRC counts the
    router's markers. Cells leave out fill and taps.

    run  change                                reached   WNS ps  TNS ps  worst ps  hold ps  overflow  DRC  area um2  cells  time
    1    first pass of the new stages          views     0       0       +126.5    +11.1    0         0    4759      28285  71 s
    2    routed hold margin 20 ps              views     0       0       +126.3    +20.1    0         0    4897      29077  100 s
    3    scan enable tree repaired unheld      views     0       0       +137.0    +20.0    0         0    4898      29136  108 s
    4    M5 straps every 3.24 um               views     0       0       +118.5    +20.0    0         0    4838      28411  106 s
    5    chain ends gated (later taken out)    views     0       0       +128.4    +20.0    0         0    4843      28497  99 s
    6    new RTL (coarser clock gates)         views     0       0       +86.6     +20.1    0         0    5054      32155  82 s

    Run 6, global route before repair:
    [INFO GRT-9038] Overflow of the first routes: 3726 tracks on 1728 gcell edges, 249 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    M2  29.72%   M3  30.23%   M4  41.47%   M5  15.03%   (usage)
    [INFO GRT-9011] Tightest area (80.9, 43.3) (83.2, 45.6) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

    The pin edge is not the tightest place: the worst gcells lie in the middle of
    the core, and the congestion report holds one edge one track over, with free
    tracks beside it. Detailed routing ended with no marker in every run.

    Run 6, clock tree at SS:
    [INFO CTS-0901]  Latency 292.0 - 314.3 ps, skew 22.3 ps, largest slew at a register 60.1 ps, wire 15606 um
    [INFO CTS-0901]  Latency 240.8 - 244.0 ps, skew 3.2 ps, largest slew at a register 42.8 ps, wire 971 um

    Run 6, routed repair: round 1 kept (setup +86.6 ps, hold +19.7 ps); in round 2
    the router left 5144 markers, so the round was put back and the layout stayed
    as round 1 left it.

    Run 6 was repeated with the layout tool's own commands moved behind hook procs;
    every stage gave the same figures.
