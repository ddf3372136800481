.. ---------------------------------------------------------------------------
.. interface.rst  ports, registers and protocols of Tomur-TAC
.. ---------------------------------------------------------------------------

=========================
Tomur-TAC interface
=========================

1. Design
=========

Tomur-TAC takes one 64-bit test beat a cycle on ``clk`` (1.125 GHz or 1.25 GHz,
by speed grade), broadcasts its stimulus to the 16 compressed scan-in channels
of each of 64 cores, and compares the 16 scan-out channels of every core
against the expected and mask bits of the same beat. Failing channels set
sticky bits and count in 12-bit saturating counters, and every failing
core-beat becomes a 64-bit fail record. Records are drained into a 512-entry
log that software reads over APB4 on ``pclk``. An IEEE 1149.1 TAP on ``tck``
selects a cluster and reaches its tile's IEEE 1687 segment, which holds the
configuration and the status of the cores.

The hub has two levels. Eight copies of ``tac_tile`` (``u_tile0`` to
``u_tile7``) each serve one cluster of eight cores on the switchable rail
VDD_TST. The top ``tomur_tac`` is on VDD and holds the stream ingress, the
spine, the record drain and log, the APB slave, the power sequencer, the
isolation clamps and the TAP with its 1687 network.

The hub exists in two revisions. Revision 1 changes the layout of revision 0
in metal and vias alone: it adds the sticky LOG_FILLED bit to STATUS and its
clear to POWER_CLEAR (section 8.5), and its ID and IDCODE values tell the two
apart (sections 8.5 and 9.1). Everything else is the same in both, and where
the text gives no revision it holds for both. Parts
built from the layouts of releases 1.2 and 1.3 end an APB access phase that
``presetn`` cuts without ``apb_pslverr`` and with its effect (section 11), and
their ID and IDCODE values are those of the same revisions.

The hub is defined in two speed grades, which differ only in the period of
``clk`` (specification, section 8). Grade G1125 holds both revisions, and
grade G1250 holds revision 1 alone. The grades have the same logic, so their
ID and IDCODE values do not tell them apart, and the product records each
part's grade (its bin) outside the hub.

This document gives everything that can be seen at the ports and registers.
Times are given in ``clk`` edges unless stated, and are the same in both
grades. Edge *n* is the rising edge at which a value is sampled. A value "after
edge *n*" is driven from a register loaded at edge *n*.

2. Ports
========

2.1 Top ports
-------------

The top's ports are listed below. Inputs are sampled on the rising edge of the
named clock, and outputs change after it.

=====================  =====  ======  ==================================================
Port                   Dir    Clock   Function
=====================  =====  ======  ==================================================
clk                    in             stream, spine, tiles and log clock, 889 ps
                                      (G1125) or 800 ps (G1250)
rst_n                  in     async   reset of the ``clk`` domain, active low
tck                    in             TAP clock, 20 ns
trst_n                 in     async   TAP reset, active low
pclk                   in             APB clock, 4 ns
presetn                in     async   reset of the ``pclk`` domain, active low
st_valid               in     clk     a beat is offered
st_data[63:0]          in     clk     beat (section 3)
st_ready               out    clk     the beat offered is accepted at this edge
ch_si[1023:0]          out    clk     stimulus channels, 16 per core
ch_wrp[255:0]          out    clk     wrapper lanes, 4 per core (section 4.2)
ch_so[1023:0]          in     clk     response channels, 16 per core
apb_psel               in     pclk    APB4 select
apb_penable            in     pclk    APB4 enable
apb_pwrite             in     pclk    APB4 write
apb_paddr[11:0]        in     pclk    byte address
apb_pwdata[31:0]       in     pclk    write data
apb_pstrb[3:0]         in     pclk    byte strobes
apb_pprot[2:0]         in     pclk    protection, ignored
apb_prdata[31:0]       out    pclk    read data
apb_pready             out    pclk    always 1
apb_pslverr            out    pclk    error response (section 8.3)
tms                    in     tck     TAP mode select
tdi                    in     tck     TAP data in
tdo                    out    tck     TAP data out, changes on the falling edge
tst_pwr_good           in     async   VDD_TST is good, from the board regulator
scan_en                in     shift   scan shift enable, 0 in functional modes
test_mode              in     static  1 through scan test, 0 otherwise
scan_in[167:0]         in     shift   scan chain inputs
scan_out[167:0]        out    shift   scan chain outputs
=====================  =====  ======  ==================================================

Core *n* (0 to 63) owns ``ch_si[16n+15:16n]``, ``ch_so[16n+15:16n]`` and
``ch_wrp[4n+3:4n]``. Tile *t* serves cores 8\ *t* to 8\ *t*\ +7. Scan chain bits
20\ *t*\ +\ *k* (*k* = 0 to 19) are the chains of tile *t*, and bits 160 to 167
are the top's own chains.

2.2 Tile ports
--------------

The tile's ports are listed below. All of them lie on its north edge. Local
core *c* (0 to 7) owns ``ch_si[16c+15:16c]``, ``ch_so[16c+15:16c]`` and
``ch_wrp[4c+3:4c]``.

=====================  =====  ======  ==================================================
Port                   Dir    Clock   Function
=====================  =====  ======  ==================================================
clk                    in             as at the top
rst_n                  in     clk     synchronous tile reset, from the top's controller
tck                    in             as at the top
seg_rst_n              in     tck     synchronous segment reset, from the top
tile_id[2:0]           in     static  cluster number, tied at the top
ch_si[127:0]           out    clk     stimulus channels
ch_wrp[31:0]           out    clk     wrapper lanes
ch_so[127:0]           in     clk     response channels
st_valid               in     clk     beat from the spine
st_data[63:0]          in     clk     beat from the spine
st_room                out    clk     the tile can take every beat still to come
rec_added[3:0]         out    clk     records written into the FIFO at the last edge
rec_pop                in     clk     pop the head record
rec_valid              out    clk     answer to a pop
rec_data[63:0]         out    clk     record of the answer
rec_idle               out    clk     no beat, response or record is held
seg_select             in     tck     the segment is inserted in the TAP path
seg_capture            in     tck     Capture-DR
seg_shift              in     tck     Shift-DR
seg_update             in     tck     Update-DR
seg_tdi                in     tck     segment data in
seg_tdo                out    tck     segment data out
scan_en                in     shift   scan shift enable
scan_in[19:0]          in     shift   scan chain inputs
scan_out[19:0]         out    shift   scan chain outputs
=====================  =====  ======  ==================================================

2.3 Channel pin order
---------------------

The cluster channel field beyond the hub's north edge follows the order below,
and so do the tile's and the top's north-edge pins. From west to east a tile
carries the bundles of cores 0 to 3, a centre gap with all other tile pins, and
the bundles of cores 4 to 7. Inside the bundle of core *c*, for *k* = 0 to 15,
come ``ch_si[16c+k]`` and then ``ch_so[16c+k]``, and after *k* = 3, 7, 11 and
15 the wrapper lane ``ch_wrp[4c+k/4]``. A bundle has 36 pins. The top's pins for
core 8\ *t*\ +\ *c* lie directly above the tile pins of core *c* of tile *t*.

2.4 Tile port rules
-------------------

The tile retimes ``rst_n`` once before its units use it, so it enters and
leaves reset one ``clk`` edge after the port. Its outputs are at their reset
values after edge *n*\ +1 whenever ``rst_n`` is 0 at edge *n*. The segment
resets on ``tck`` at the first edge that samples ``seg_rst_n`` at 0. The
value of each tile port in reset and the rules of its handshakes are given
in the next table.

=====================  ==============================  ====================================================
Port                   In reset                        Rule
=====================  ==============================  ====================================================
rst_n                  0                               held at 0 for two ``clk`` edges at least (the top
                                                       holds it for 8 cycles or more)
seg_rst_n              0                               held at 0 for one ``tck`` edge at least
tile_id                tied                            constant
ch_si, ch_wrp          0                               a stimulus word and its lanes follow a beat, for
                                                       enabled cores only
ch_so                  not read                        section 4
st_valid, st_data      a beat that arrives is dropped  a beat arrives at edge *n* only if ``st_room`` was 1
                                                       at edge *n*\ -6 (the ``st_ready`` register, the
                                                       ingress and two spine stages). Only a power loss
                                                       sends a beat into a tile in reset
st_room                0                               section 5
rec_added              0                               0 to 8
rec_pop                a pop that arrives is dropped   a pop at edge *n* is answered only if ``rst_n`` is 1
                                                       at edges *n*\ -1 and *n*, and the FIFO holds a record
rec_valid              0                               1 at edge *n*\ +2 only for a pop at edge *n*
rec_data               0                               read only with ``rec_valid``, holds otherwise
rec_idle               0                               while 1, ``rec_valid`` and ``rec_added`` are 0. A beat
                                                       at edge *n* makes it 0 at edge *n*\ +1
seg_select             any                             the segment shifts, captures and updates only while
                                                       it is 1
seg_capture,           any                             at most one is 1 at a ``tck`` edge, as the TAP is in
seg_shift, seg_update                                  one state
seg_tdi                any                             read only while ``seg_select`` and ``seg_shift``
seg_tdo                0 from the second ``tck`` edge  0 while ``seg_select`` is 0
scan_en, scan_in       0 in functional modes           section 13
scan_out               free                            the last flop of each chain, read only in shift
=====================  ==============================  ====================================================

Assertions at the tile boundary check the reset values of the ``clk``-domain
outputs and of ``seg_tdo``, the room rule of ``st_valid``, the answer rule of
``rec_valid``, the range of ``rec_added``, the rules of ``rec_idle``,
``seg_tdo`` while the segment is not selected, and one TAP state at a time.
Every bench run of both levels evaluates them, from the third ``clk`` or
``tck`` edge of the run on, so that the random state of a simulation start is
never judged. The other rules of the table are not checked at the tile
boundary.

3. Stream beat
==============

A beat is accepted at a ``clk`` edge at which ``st_valid`` and ``st_ready`` are
both 1. A beat that has not been accepted may be changed or withdrawn. The
fields of ``st_data`` are given in the next table.

==========  =====================================================================
Bits        Field
==========  =====================================================================
15:0        stimulus, one bit per scan-in channel, the same for every core
31:16       expected response, one bit per scan-out channel
47:32       mask, 1 excludes the channel from the compare
49:48       wrapper code (section 4.2)
50          SelectWIR lane value
51          WSI lane value
52          compare, 1 compares the responses to this beat
53          pattern start, this beat is the first shift of a new pattern
63:54       reserved, ignored
==========  =====================================================================

A beat whose wrapper code is shift (01) is a shift beat. Only shift beats
produce response words, and only shift beats with the compare bit set are
compared. The compare and pattern-start bits of other beats are ignored.

4. Core-side channels
=====================

4.1 Stimulus and latency
------------------------

A beat accepted at edge *n* drives the channel and wrapper pins of every
enabled core after edge *n*\ +4. The stream latency is therefore 5 cycles for
every accepted beat, whatever the load, because the stimulus side never holds.
A beat passes exactly five registers: the ingress, spine stage A, spine stage
B, the tile input register and the channel output registers.

After a valid beat, ``ch_si`` of each enabled core carries the stimulus field.
In a cycle with no beat, ``ch_si`` and lanes 0 and 1 of ``ch_wrp`` hold their
values and the wrapper code is idle (00). A disabled core (section 9) sees 0 on
all its ``ch_si`` and ``ch_wrp`` pins. A core that becomes enabled shows 0 on
these pins until the next beat.

4.2 Wrapper lanes
-----------------

Each core has four wrapper lanes, which carry the IEEE 1500 wrapper serial
input, SelectWIR and a two-bit control code, as given in the table below.

===================  ======================================================
Lane                 Meaning
===================  ======================================================
ch_wrp[4n+0]         WSI, from beat bit 51
ch_wrp[4n+1]         SelectWIR, from beat bit 50
ch_wrp[4n+3:4n+2]    code: 00 idle, 01 shift, 10 capture, 11 update
===================  ======================================================

The shift code shifts the wrapper register selected by SelectWIR and advances
the core's compressed scan logic and channel pipeline by one cycle. A core
therefore shifts exactly on the cycles on which the hub drives code 01, and it
returns one response word for each of them.

4.3 Response timing and balance
-------------------------------

The round trip *L* of core *c* is the number of ``clk`` edges from the edge
after which the tile drives the shift code to the edge at which the tile
samples the core's response word on ``ch_so``. *L* may be 1 to 8 and may differ
between cores. The balance setting *B* of the core (1 to 8 cycles, section 9)
must be set to *B* = 9 - *L*. The tile then holds every core's response words
for a fixed, tile-wide number of cycles after their shift, and a delayed copy
of its own shift lane marks which words are fresh. Any other setting compares
the wrong words. The balance delays count cycles, not beats, so gaps in the
stream do not disturb the alignment.

5. Flow control
===============

``st_ready`` is the registered AND of the eight tiles' ``st_room`` flags,
returned through two spine stages. It is also forced to 0, without waiting for
a clock edge, while the ``clk`` reset is asserted or the tiles are held in reset,
and the power sequencer holds it at 0 while it empties the hub (section 10).

A tile's stimulus side never holds. Its response side is a valid/ready
pipeline: response words enter per-core queues, and the compare pops all eight
queues together with the tile's queue of expected, mask and control bits.
A compare whose records do not all fit into the fail FIFO holds, and the queues
fill. ``st_room`` falls when the queues lack room for every beat that can still
be accepted or is already in flight. Hence no beat is ever dropped, no record is
ever lost, and with no fails the stream never stalls.

The stream stalls only while failing core-beats arrive faster than the drain
removes them (one record a cycle) for longer than the queues and FIFOs absorb,
or while the log is full (section 8.4).

6. Compare, status and records
==============================

6.1 Compare
-----------

For each compared beat and each enabled core, the mismatch vector is
``(response XOR expected) AND NOT mask``. A bit set in it is a failing
channel. Each failing channel sets its sticky bit and increments its 12-bit
counter, which saturates at 4095. Sticky bits and counters are cleared by a tile
reset and by the clear bit of the segment (section 9).

6.2 Pattern and cycle
---------------------

Each tile keeps a 20-bit pattern count and a 22-bit cycle count in beat order.
At a tile reset the pattern count is 0 and the cycle count is all ones. On every
shift beat, compared or not, a pattern-start beat adds one to the pattern count
and sets the cycle count to 0, and any other shift beat adds one to the cycle
count. Both wrap. A record carries the counts of its beat.

6.3 Record format
-----------------

Every enabled core whose mismatch vector is not zero produces one record, whose
fields are given in the next table.

==========  ==============================================================
Bits        Field
==========  ==============================================================
63:58       core number, 8 x tile_id + local core
57:38       pattern count
37:16       cycle count
15:0        mismatch vector
==========  ==============================================================

The records of one beat are written into the tile's fail FIFO in one cycle, in
ascending core order, and only when the FIFO has room for all of them. The FIFO
holds ``FAIL_FIFO_DEPTH`` records (16; 8 to 24 accepted, 16 at least for the
record rate of section 8.2).

7. Tile record interface
========================

``rec_added`` after edge *n* gives the number of records (0 to 8) written into
the FIFO at edge *n*. If ``rec_pop`` is 1 at edge *n*, the tile presents the
head record on ``rec_data`` with ``rec_valid`` = 1 after edge *n*\ +1 for one
cycle, and removes it. A pop of an empty FIFO is never issued by the top and
gives ``rec_valid`` = 0. ``rec_idle`` is 1 when the tile holds no beat in flight,
no queued response, no record in its record stage and an empty FIFO, and is 0
while the tile is in reset. All four outputs are registered.

8. Drain and log
================

8.1 Drain
---------

The drain keeps a copy of each FIFO's occupancy, built from ``rec_added``
(through two spine stages) less its own pops. It issues at most one pop a
cycle. The tiles are served round-robin: the search starts after the last
tile popped, and the same tile is popped on consecutive cycles when it is the
only one with records. A pop reaches its tile through two spine stages, and the
answer returns through two more. Every pop in flight holds a reserved log entry,
so the drain pops only while the log count plus the pops in flight is below 512.

8.2 Record rate
---------------

From a write into a tile's FIFO to the first pop that can free it takes six
cycles. A FIFO of 16 therefore absorbs a burst of eight records while the
previous eight are still being popped, and one record a cycle is drained
without holding the compare.

8.3 Log and readout
-------------------

The log is a circular buffer of 512 records in two ``fakeram_256x64`` banks,
even entries in one and odd in the other. The drain writes the records in the
order in which they return. The records of one tile therefore keep their FIFO
order, and the tiles interleave as they were popped.

A read buffer of four records, written on ``clk`` and read on ``pclk``, holds
the oldest records. A record leaves the log only when software removes it from
the read buffer, so the log holds exactly 512 records, those in the read buffer
included. The ``clk`` side refills the buffer from the log bank that is not
being written. When both a write and a refill want one bank, the write goes
first and the refill waits one cycle.

Software reads the oldest record with two transfers: ``LOG_LO`` returns bits
31:0, and ``LOG_HI`` returns bits 63:32 and removes the record. Neither has wait
states. With the log holding records, back-to-back transfers remove one record
every four ``pclk`` cycles (16 ns), which is 18 ``clk`` cycles in grade G1125
and 20 in grade G1250.

8.4 Full log
------------

When the log holds 512 records the drain stops. The FIFOs and queues then fill
and the stream stalls, and no record is lost. APB4 at 250 MHz removes at most
one record every four ``pclk`` cycles (section 8.3), so a sustained fail rate
above that fills the log and stalls the stream although fails stay below one a
cycle, in both grades. This is an open conflict with the stall rule of the
requirements, kept because widening the read port or the log is outside the
plan.

8.5 APB registers
-----------------

The APB4 registers are listed below. Addresses are byte addresses, and every
register is 32 bits wide. ``apb_pready`` is always 1. A read or write of an
address not listed, a write to a read-only register and a log read with no
record ready end with ``apb_pslverr`` = 1, read data 0 and no effect. Writes
use ``apb_pstrb``, and only byte 0 holds writable bits.

=======  ==============  ====  =============================================================
Offset   Name            Type  Contents
=======  ==============  ====  =============================================================
0x000    ID              RO    0x5441_4301 in revision 0, 0x5441_4302 in revision 1
0x004    STATUS          RO    bit 0 RECORD_READY, bit 1 LOG_FULL, bit 2 LOG_FILLED
                               (revision 1; 0 in revision 0), bits 5:4 POWER_STATE,
                               bit 8 POWER_LOST, bit 9 POWER_GOOD
0x008    POWER_CTRL      RW    bit 0 ON, reset 0
0x00C    POWER_CLEAR     WO    writing 1 to bit 0 clears POWER_LOST while POWER_GOOD is 1
                               and POWER_STATE is OFF; in revision 1, writing 1 to bit 1
                               clears LOG_FILLED. Reads return 0
0x010    LOG_LO          RO    bits 31:0 of the oldest record
0x014    LOG_HI          RO    bits 63:32 of the oldest record, and the read removes it
=======  ==============  ====  =============================================================

RECORD_READY is 1 when the read buffer holds a record. LOG_FULL is the
synchronized full flag of the log. POWER_STATE is 0 OFF, 1 POWERING_UP, 3 ON and
2 POWERING_DOWN, in Gray code. POWER_GOOD is ``tst_pwr_good`` through a
two-stage synchronizer. POWER_LOST reaches STATUS through a two-stage ``pclk``
synchronizer. The STATUS bit is 1 from the second ``pclk`` edge after the flag
is set, and 0 as soon as the flag clears.

LOG_FULL falls as soon as one record is removed, so a reader that polls now and
then can miss a full log. Revision 1 adds LOG_FILLED (STATUS bit 2), which
records that the log filled:

- LOG_FILLED reads 1 in every STATUS read in which LOG_FULL reads 1, and from
  then on until software clears it. Read data is taken in the setup phase, so
  the bit is the sticky flag ORed with the synchronized full flag, and the
  first read that shows LOG_FULL shows LOG_FILLED too.
- The sticky flag is set at every ``pclk`` edge at which the synchronized full
  flag is 1. A full spell shorter than one ``pclk`` cycle may leave it at 0.
- A write to POWER_CLEAR with ``apb_pstrb[0]`` = 1 and ``apb_pwdata[1]`` = 1
  clears it at the end of the access phase, in any power state and whatever
  bit 0 holds. A clear in a cycle in which the synchronized full flag is 1
  leaves it at 1.
- Bit 0 of POWER_CLEAR keeps its meaning and its conditions, and a write with
  both bits set does both. A write with ``apb_pstrb[0]`` = 0 does neither.
  Writes to every other address, listed or not, end as in revision 0 and never
  change LOG_FILLED.
- ``presetn`` clears it. ``rst_n`` alone does not, so software still learns that
  the log filled before a ``clk`` reset emptied it.

In revision 0, STATUS bit 2 reads 0 and POWER_CLEAR bit 1 has no effect.

9. Test access
==============

9.1 TAP instructions
--------------------

The TAP controller follows IEEE 1149.1. Its instruction register is four bits
long and captures 0101. The instructions are given in the next table. Every
other code selects the bypass register. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR.

========  ========  ==========  ======================================================
Code      Name      DR length   Data register
========  ========  ==========  ======================================================
0001      IDCODE    32          0x0A7C_0001 in revision 0, 0x1A7C_0001 in revision 1
                                (version field, bits 31:28, 1); the default after reset
0010      SELECT    4           bits 2:0 cluster ID, bit 3 deselect-all (reset 1),
                                captures its current value
0011      NETWORK   8 + S       the SIB chain, S = segment bits inserted
1111      BYPASS    1           captures 0
========  ========  ==========  ======================================================

The manufacturer field of IDCODE is left at 0, to be set at chip integration.
``trst_n`` resets the controller to Test-Logic-Reset at once, without ``tck``.
Test-Logic-Reset, whether reached through ``trst_n`` or ``tms``, resets the
instruction register to IDCODE, SELECT to deselect-all and every SIB to closed,
at once with ``trst_n`` and at the first ``tck`` edge in that state through
``tms``. ``tms`` must be 1 around the rising edge of ``trst_n``, as IEEE 1149.1
requires.

9.2 Select then bypass
----------------------

Access follows the select-then-bypass scheme of IEEE 1149.7 test generation
(section 2.2 of that reference). SELECT names one cluster. The NETWORK register
is a chain from ``tdi`` to ``tdo`` of eight segment-insertion bits (SIBs), SIB
0 nearest ``tdi``. Each SIB is preceded by its tile's segment when that segment
is inserted. A closed, deselected or unpowered cluster adds exactly one bit.

At Update-DR a SIB opens only if the bit shifted into it is 1, its cluster is
the selected one and the tiles are usable (the sequencer is ON, through a
two-stage ``tck`` synchronizer). At Capture-DR each SIB samples whether it is
open, its cluster is still selected and the tiles are still usable. If not,
its segment is left out of the path for that whole scan, receives no capture,
shift or update, and the SIB closes at Update-DR. A SIB captures 1 when its
segment joins the path for that scan, and 0 otherwise. So the path length is
always 8 plus the length of the one segment that was inserted at Capture-DR.

9.3 Tile segment
----------------

The segment is a 245-bit register. Bit 0 is nearest ``seg_tdo`` and is shifted
out first. Its fields are given in the next table. RW fields capture the
configuration in force in the ``clk`` domain. RO fields capture a snapshot.

=========  ===============  ====  ====================================================
Bits       Field            Type  Meaning
=========  ===============  ====  ====================================================
2:0        CORE_SELECT      RW    core whose status the snapshot holds, reset 0
10:3       CORE_ENABLE      RW    one bit per core, reset 0xFF
34:11      BALANCE          RW    3 bits per core at 11+3c, B = value + 1, reset 0
35         CLEAR            WO    1 clears all sticky bits and counters, captures 0
36         SNAPSHOT_VALID   RO    the snapshot answers the last accepted update
52:37      STICKY           RO    sticky bits of the selected core
244:53     COUNTERS         RO    counter of channel k at 53+12k
=========  ===============  ====  ====================================================

The segment hands its RW bits and CLEAR to the ``clk`` domain through a
synchronized toggle at the rising ``tck`` edge that leaves Update-DR. The
``clk`` side applies them, clears the status if asked, takes a snapshot of the
selected core's sticky bits and counters, and acknowledges within seven ``clk``
cycles of that edge. The acknowledge passes a two-stage ``tck`` synchronizer,
so the TAP must pass through at least three states between Update-DR and the
next Capture-DR (for example Run-Test/Idle twice and Select-DR-Scan) for the
capture to hold the new snapshot with SNAPSHOT_VALID = 1. SNAPSHOT_VALID is 0 until the first
accepted update after ``rst_n`` or a tile reset, and ``trst_n`` alone keeps it
and the snapshot. An Update-DR that arrives while the previous update is still
unacknowledged is ignored. A new snapshot without a change is taken by updating
the same configuration again.

A ``trst_n`` that falls after the falling ``tck`` edge in Update-DR and before
the rising edge that leaves it, or before the first ``clk`` edge after that
rising edge, discards the update, because the segment reset reaches the ``clk``
side through two stages and the request through three. The configuration then
stays as it was. A ``trst_n`` that falls after the third ``clk`` edge keeps the
new configuration. Between the first and the third edge either can happen, and
the configuration is never a mix of the two.

Configuration should be changed while the tile is idle. Beats in flight when
the core enables or balance settings change are compared with the new
settings.

10. Power and isolation
=======================

10.1 Sequencer
--------------

The ``pclk`` sequencer asks for the tiles to be on while POWER_CTRL.ON is 1,
POWER_LOST is 0 and POWER_GOOD is 1. This request is one level, synchronized into
``clk``, where a controller runs the steps in the next table and reports its
state back through two-stage synchronizers.

=================  ================================================================
State              Action
=================  ================================================================
OFF (0)            clamps on, tile reset asserted, ``st_ready`` 0
POWERING_UP (1)    clamps off while the tile reset holds, for 8 cycles, then release
ON (3)             tiles running
POWERING_DOWN (2)  ``st_ready`` 0, wait until the spine is empty, every tile is idle
                   and no record is in the spine or in any FIFO, then assert the tile
                   reset for 8 cycles, then clamps on
=================  ================================================================

A request that falls during POWERING_UP goes straight to OFF, since the tile
reset still holds. A request that rises during POWERING_DOWN before the tile
reset is asserted returns to ON. POWERING_DOWN waits while records that have no
room in the log remain in the tiles, so software must read a full log for a
planned power-down to finish, and no record is lost. With exactly 512 records
in the log and every FIFO empty, the controller goes on to OFF, and the log
keeps its records.

10.2 Clamps
-----------

Every tile output, scan outputs included, passes one clamp in the top, an AND
gate that forces it to 0. A tile that is clamped shows no room, no record, no
idle, no shift and a ``seg_tdo`` of 0. The clamps are on in OFF and while
POWER_LOST is 1, and ``test_mode`` = 1 opens every clamp and releases the tile
reset.

10.3 Power loss
---------------

``tst_pwr_good`` at 0 sets POWER_LOST at once, without a clock. POWER_LOST
forces the clamps on and the tiles into reset at once, and holds until software
clears it. POWER_CTRL.ON is cleared at the first ``pclk`` edge at which the
STATUS bit of POWER_LOST is 1 and held at 0 until the flag clears, and a write
to ON in that time has no effect. Clearing POWER_LOST leaves ON at 0. After a
loss the controller goes to OFF and clears the drain's occupancy copies, pops in
flight and their reserved log entries, and records that return after the loss
are discarded. The records still in the tile FIFOs, and the beats in flight in
the tiles, are lost with the tile. To restart, software waits for POWER_GOOD and
for POWER_STATE to read OFF, clears POWER_LOST and sets POWER_CTRL.ON.
POWER_LOST survives ``rst_n`` or ``presetn`` alone, and is cleared when both are
asserted together while ``tst_pwr_good`` is 1.

11. Resets
==========

Each reset port is asserted asynchronously and released through a two-stage
reset synchronizer, except ``trst_n``, which resets the TAP directly. Each must
be held low for at least 20 ns, which covers two edges of every clock that its
handshakes must see (five ``pclk`` periods, one ``tck`` period). The effect of
each reset asserted alone is given in the table below.

==========  =====================================================================
Reset       Effect when asserted alone
==========  =====================================================================
rst_n       The ``clk`` domain of the top and the tiles returns to reset: beats in
            flight, queues, FIFOs, status, counts, configuration and the log are
            cleared, and records in them are lost. The controller goes to OFF and
            then follows the sequencer's request again. ``st_ready`` is 0 from the
            assertion on. The read buffer is emptied on the ``pclk`` side, and
            RECORD_READY is 0. In revision 1, LOG_FILLED is kept.
presetn     The APB registers and the ``pclk`` side of the read buffer are reset.
            Neither read-buffer pointer moves, so records in the read buffer
            stay in the log and are read again. POWER_CTRL.ON reloads from bit
            0 of the synchronized POWER_STATE, which is 1 in POWERING_UP and ON
            and 0 in OFF and POWERING_DOWN. That bit shows a write to ON from
            the third ``pclk`` edge after the write's access phase ends. The
            request is registered at the first edge and moves the controller
            within four ``clk`` cycles (3.6 ns in grade G1125), before the
            second edge, and the two-stage state synchronizer passes the new
            state at the second and third edges. A write of 1 that meets
            POWERING_DOWN after the tile reset is asserted shows from the
            fifth edge at the latest: the controller first completes its eight
            steps to OFF, so the request moves it within eleven ``clk`` cycles
            of the first edge (9.8 ns in grade G1125), before the fourth. A
            write of 1 in the transfer right after a write of 0, with the hub
            drained, shows from the fourth edge. A ``presetn`` asserted before
            the edge from which the bit shows, that is within 3 ``pclk`` cycles
            (12 ns) after a write to ON, or within 5 (20 ns) when the write
            meets the tile reset, can therefore undo it, and software writes ON
            again after ``presetn``. POWER_LOST is kept. In revision 1,
            LOG_FILLED is cleared, and a log that is still full sets it again.
trst_n      The TAP, SELECT and the SIBs reset as in section 9.1, and the tile
            segments reset their shift registers. The tile configuration, which
            lives in the ``clk`` domain, is kept.
tile reset  The sequencer's reset of the tiles clears what ``rst_n`` clears in the
            tiles, and the drain's copies of them. An update from the segment
            that is pending during a tile reset is discarded, and the
            configuration returns to its defaults, which the next capture shows.
==========  =====================================================================

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset ends may come in the first cycle after the release. A
beat is accepted when ``st_ready`` is 1. The ``pclk`` domain leaves reset at the
second ``pclk`` edge after ``presetn`` rises, and an APB transfer whose setup
phase begins from that edge on is served. A transfer that begins earlier, or
whose access phase is sampled while the ``pclk`` domain is in reset (``presetn``
asserted between its setup and access edges), ends with ``apb_pslverr`` 1 and
has no effect. Such a LOG_HI read keeps its record at the head of the log, and
such a POWER_CLEAR write leaves POWER_LOST as it was. A TAP operation may start
on the first ``tck`` edge with ``trst_n`` high.

12. Requests that meet
======================

The outcome wherever two requests can meet on one address or resource is given
in the table below.

=========================================================  =====================================================
Case                                                       Outcome
=========================================================  =====================================================
Drain write and refill read on one bank                    the write goes first, the refill waits one cycle
Pop against a full log                                     no pop is issued, records wait in the FIFOs
Stall against a record in flight                           a popped record always lands in its reserved entry
Stall against a beat in flight                             an accepted beat always reaches its cores
Records of one beat against a FIFO short of room           the compare holds, nothing is written in part
Two tiles with records                                     round-robin from the tile after the last popped
LOG_HI read and a record arriving                          independent, the read buffer is a dual-clock FIFO
Update-DR while an update is pending                       ignored, SNAPSHOT_VALID is 0 at the next capture
POWER_CTRL.ON changed during a step                        section 10.1
POWER_CLEAR while ``tst_pwr_good`` is 0                    no effect
Power-down, power loss or ``rst_n`` during a NETWORK scan  a segment inserted at Capture-DR stays in the path
                                                           until Update-DR, and its bits read 0 at ``tdo`` while
                                                           its clamp is on. The clamps close 15 ``clk`` cycles
                                                           after the controller enters POWERING_DOWN with the
                                                           hub drained (about one ``tck`` cycle after ON is
                                                           written 0), at once on a power loss, and at the
                                                           first ``clk`` edge after ``rst_n`` falls, in any
                                                           state. The SIB closes at Update-DR if the tiles are
                                                           not usable then, and the tester repeats the scan
                                                           once POWER_STATE reads ON
Reset against a transfer                                   section 11
=========================================================  =====================================================

13. Scan
========

Scan is full in every domain except the TAP controller, instruction register,
SIBs and ``tdo`` flop, which have an asynchronous reset and have no scan twin
in the kit. They are tested through the TAP itself. Each chain holds flops of one
clock and one level, at most 500 of them. With ``test_mode`` = 1 the reset
synchronizers pass their reset ports straight through, the clamps are open, the
tile reset follows ``rst_n``, and the clock gates are enabled by ``scan_en``.
