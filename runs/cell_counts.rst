.. ---------------------------------------------------------------------------
.. cell_counts.rst  tile cell counts by unit at synthesis
.. ---------------------------------------------------------------------------

=======================
Tile cells by unit
=======================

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

The top synthesizes to about 7,000 cells without the tiles, of which 2,040
are the clamps. After placement, port buffers, repair, taps and the clock
tree bring it to about 22,000 cells, against the plan's 13,500 and the locked
ceiling of 27,000 on the synthesized netlist.
