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
cell that fits no rule is listed and fails the count. Spare cells and their
tie cells, named with the prefix ``spare_``, are a kind of their own. The
next table gives release 1.2 (tile layout T10, top layout E15, run R8)
beside release 1.1 (T9, E10, run R5, commit 670c463) and release 1.0 (T6
and E7, whose cells E8 and the 1.0.1 rebuild repeat). The counts of the
first layouts of the hold recovery (T7 and E9, run R3) are in
``hold_recovery.rst``. The hub columns are eight tiles and the top.

=========================================  =======  =======  =======  =======  =======  =======  ========  ========
Kind                                       Tile     Tile     Tile     Top      Top      Top      Hub       Hub
                                           1.0      1.1      1.2      1.0      1.1      1.2      1.1       1.2
=========================================  =======  =======  =======  =======  =======  =======  ========  ========
Logic from synthesis                       18,341   18,317   17,960   4,599    4,547    4,565    151,083   148,245
Logic remapped by setup repair             0        0        386      54       71       94       71        3,182
Tie cells                                  29       28       28       118      117      117      341       341
Scan flops                                 7,257    7,257    7,257    1,956    1,956    1,956    60,012    60,012
Flops with asynchronous set and reset      0        0        0        38       38       38       38        38
Clock gates                                82       82       82       26       26       26       682       682
Clock tree buffers                         494      364      439      493      489      444      3,401     3,956
Hold buffers                               3,725    475      410      6,223    2,442    649      6,242     3,929
Port buffers                               462      462      459      2,735    2,737    2,719    6,433     6,391
Repair buffers                             1,765    1,725    1,683    5,124    5,268    5,273    19,068    18,737
Spare cells                                0        0        308      0        0        209      0         2,673
Placed cells                               32,155   28,710   29,012   21,366   17,691   16,090   247,371   248,186
Taps and end caps                          1,121    1,121    1,094    5,828    5,828    5,851    14,796    14,603
=========================================  =======  =======  =======  =======  =======  =======  ========  ========

The placed totals equal ``placed_cells`` of the sign-off runs. The top also
holds the eight tiles and the two SRAMs, which the table leaves out. The
clock tree of the top counts the 21 buffers of the ``clk`` trunk and the two
SRAM clock buffers. Since R3 the flow removes the 20 buffers that synthesis
put on each level's scan outputs and that stitching left without a load (8 in
the top), and eight leaf buffers of the top's trunk that served only a tile
pin. Release 1.1's tile tree is built to a skew limit of 40 ps, and the top's
setup repair at global route sizes without buffering (``hold_recovery.rst``,
section 5).

Where the hold buffers sit is given in the next table. Their ends were traced
through the flow's buffers.

=====================================================  ======  ======  ======  ======  ======  ======
Hold buffers between                                   Tile    Tile    Tile    Top     Top     Top
                                                       1.0     1.1     1.2     1.0     1.1     1.2
=====================================================  ======  ======  ======  ======  ======  ======
Registers and the scan inputs of registers             3,420   20      11      1,108   18      6
``ch_so`` ports and the tiles' ``ch_so`` pins                                  2,114   429     10
Clamps and the ``ch_si`` and ``ch_wrp`` ports                                  1,601   1,100   0
``st_data`` ports and the ingress register                                     414     234     290
Logic and the SRAM inputs                                                      118     102     25
Registers, ports and logic otherwise                   305     455     399     868     559     318
Total                                                  3,725   475     410     6,223   2,442   649
=====================================================  ======  ======  ======  ======  ======  ======

The scan links lost nearly all of theirs once the chains follow the clock
tree's branches (``hold_recovery.rst``). In the tile the rest sit on paths
into the response and stream input registers and on the clk ports, which
keep the 20 ps of hold that 1.0 gave them. The top's port classes hold 1,763
in release 1.1 against 4,129 in 1.0, and the buffers outside them 679 against
2,094. Their split moved again: 429 of them now sit on ``ch_so``. In
release 1.2 the top's hold repair cures only the ends that miss its margin
and pads none that meet it narrowly (``hold_recovery.rst``, section 6.4),
and the port classes fall to 300 and the rest to 349 (release 1.2's
layout E15, whose routed repair keeps 14 ps of hold).

3. Hub against the estimate
===========================

The hub places 248,186 cells in run R8 (release 1.2), 2,673 of them spare
cells, so 245,513 without them, 24,013 (10.8%) above the estimate of 221,500,
which is eight tiles of 26,000 and a top of 13,500. Release 1.1 placed
247,371 and release 1.0 278,606. The comparison is given in the next table,
without the spare cells.

======  ===========  ==========  =========  ==========  ==========
Level   Estimate     Flat        Placed     Added in    Above the
                     synthesis              layout      estimate
======  ===========  ==========  =========  ==========  ==========
Tile    26,000       25,732      28,704     2,972       2,704
Top     13,500       6,793       15,881     9,088       2,381
Hub     221,500      212,649     245,513    32,864      24,013
======  ===========  ==========  =========  ==========  ==========

Both levels came under their estimate at synthesis, the top by half, because
its estimate held about 4,800 cells of port buffers and clock tree, which only
layout adds, and about 1,500 more cells of control than synthesis gives
(specification, section 2.2). The whole difference lies in the cells that
layout adds: in the tile the clock tree (439), repair (1,683), port (459) and
hold buffers (410), and in the top mostly repair (5,273) and the port
buffers of its 2,719 switching ports, with 649 hold buffers. The top's repair
buffers come from the electrical repair of the long runs along the strip at
placement and from setup repair at placement and after the tree.
