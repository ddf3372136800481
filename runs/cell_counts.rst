.. ---------------------------------------------------------------------------
.. cell_counts.rst  cells by unit at synthesis and by kind in layout
.. ---------------------------------------------------------------------------

===========
Cell counts
===========

1. Tile cells by unit
=====================

The counts below come from ``make cell-counts``, a synthesis of the tile that
keeps every module so that cells can be counted by instance. The flat
synthesis used by the flow gives 2 to 10% fewer cells. The first column is the
first synthesis, the second the synthesis after the response queues and
counters moved to one clock gate per core, both at ``FAIL_FIFO_DEPTH`` = 16.

====================================  ========  ========  ========
Unit                                  First     Now       Plan
====================================  ========  ========  ========
Stream input, channel registers       697       697       3,300
Response queues and queue control     6,240     8,716     5,500
Compare, sticky bits, counters        8,709     8,683     6,500
Record stage and fail FIFO            4,571     4,579     8,000
Segment and its crossings             2,326     2,324     2,700
Tile level                            33        35
Total                                 22,576    25,034    26,000
====================================  ========  ========  ========

The flat synthesis that sign-off counts gives 20,329 cells first and 25,732
now (``synth_cells``, tile sign-off run 8), within 1% of the planned 26,000.
Each FIFO entry costs about 200 cells, so one more entry would bring the count
to about 25,930. The depth stays at 16, which is the least that the record rate
needs (eight records while the previous eight are drained over the six-cycle
loop), because one entry moves the count by less than a change of synthesis
settings does.

The top synthesizes to 6,793 cells without the tiles and SRAMs
(``synth_cells``, run TS3), against the locked ceiling of 27,000. Its units are
set against their first estimate in the specification, section 2.2. The run by
unit of ``make cell-counts`` on the RTL frozen at 61c0f35 gives 25,034 for the
tile, as in the second column, and 7,155 for the top, of which 2,032 are the
clamps.

2. Placed cells by kind
=======================

``make cell-counts`` also counts every instance of the two final databases by
kind, with ``scripts/cell_counts.tcl``. The flow names each cell that it adds
after the prefix of its step, and the script takes the kind from that prefix,
checks it against the master, and sorts the cells of synthesis by master. A
cell that fits no rule is listed and fails the count. The databases are those
of the tile's run S11 (commit bb3e354) and of the top's layout E7 (commit
97aad81), the files that sign-off read in runs S11 and TS3. The release
layouts of run R1 hold the same cells: the tile's is byte-identical, and the
top's layout E8 differs from E7 only in its supply pins (``placed_cells`` of
runs S12 and TS4 read 32,155 and 21,366 again). The hub column is eight tiles
and the top.

=========================================  ==========  ==========  ==========
Kind                                       Tile S11    Top E7      Hub
=========================================  ==========  ==========  ==========
Logic from synthesis                       18,341      4,599       151,327
Logic remapped by setup repair             0           54          54
Tie cells                                  29          118         350
Scan flops                                 7,257       1,956       60,012
Flops with asynchronous set and reset      0           38          38
Clock gates                                82          26          682
Clock tree buffers                         494         493         4,445
Hold buffers                               3,725       6,223       36,023
Port buffers                               462         2,735       6,431
Repair buffers                             1,765       5,124       19,244
Placed cells                               32,155      21,366      278,606
Taps and end caps                          1,121       5,828       14,796
Fill                                       138,228     2,022,479   3,128,303
=========================================  ==========  ==========  ==========

The placed totals equal ``placed_cells`` of runs S11 and TS3. The top also
holds the eight tiles and the two SRAMs, which the table leaves out, so the
flow's own report of E7 gives 21,376 cells. The clock tree of the top counts
the 21 buffers of the ``clk`` trunk and the two SRAM clock buffers. Synthesis
gives the top two tie cells, which the tie repair at placement copies to 118.

3. Hub against the estimate
===========================

The hub places 278,606 cells, 57,106 (26%) above the estimate of 221,500, which
is eight tiles of 26,000 and a top of 13,500. The comparison is given in the
next table.

======  ===========  ==========  =========  ==========  ==========
Level   Estimate     Flat         Placed    Added in    Above the
                     synthesis              layout      estimate
======  ===========  ==========  =========  ==========  ==========
Tile    26,000       25,732      32,155     6,423       6,155
Top     13,500       6,793       21,366     14,573      7,866
Hub     221,500      212,649     278,606    65,957      57,106
======  ===========  ==========  =========  ==========  ==========

Both levels came under their estimate at synthesis, the top by half, because
its estimate held about 4,800 cells of port buffers and clock tree, which only
layout adds, and about 1,500 more cells of control than synthesis gives
(specification, section 2.2). The whole difference lies in the cells that
layout adds. The cells of synthesis keep their number within 0.1% in layout
(25,709 against 25,732 in the tile, and 6,791 against 6,793 in the top, where
repair took out 118 logic cells and the tie repair added 116). Eight tiles add
49,240 cells over their estimate and the top 7,866.

Hold buffers are the largest part, 36,023 of the hub's 65,957 added cells.
Their ends were traced through the flow's buffers, and where they sit is given
in the next table.

=====================================================  ========  ========
Hold buffers between                                   Tile      Top
=====================================================  ========  ========
Registers and the scan inputs of registers             3,420     1,108
``ch_so`` ports and the tiles' ``ch_so`` pins                    2,114
Clamps and the ``ch_si`` and ``ch_wrp`` ports                    1,601
``st_data`` ports and the ingress register                       414
Logic and the SRAM inputs                                        118
Registers, ports and logic otherwise                   305       868
Total                                                  3,725     6,223
=====================================================  ========  ========

In the tile, 92% of the hold buffers sit on scan links, where the next flop's
scan input follows its neighbour's output directly. In the top, 3,715 sit on
the channel ports, 2,114 of them on the channel inputs. A tile samples
``ch_so`` about 110 ps after its clock pin at FF, so the path from the port
through the strip must be slowed to meet the tile's hold, as the record of run
G1 (``top_clock_route.rst``) found at global route. The channel outputs have
a minimum output delay of 0 ps in the top's constraints, and their 1,601 hold
buffers lie between the clamps and those ports. Of the top's 1,108 hold
buffers on scan links, 61 also drive data inputs or logic on the same net.

The other large part is repair. The top's 5,124 repair buffers are 4,605 from
rebuffering and 519 from slew repair. The ``5_place`` database of E7 already
holds 4,633 and 522 of them, so nearly all come from the setup and slew repair
of the placement stage, on the long runs along the strip. Port buffers add
2,735 cells at the top, one for each switching port.
