.. ---------------------------------------------------------------------------
.. design_review.rst  failing cases found against the plan
.. ---------------------------------------------------------------------------

=========================
Tomur-TAC design review
=========================

1. Findings
===========

The plan was read against ordinary operation, against limits, errors and mode
changes, and against its budgets. Each case below was worked through the plan
step by step. The table gives the failing case, its severity, the fix taken or
the reason for none, and the bench run (``+test=NAME``) or flow run that covers
it. Bench runs are those of the top-level testbench, which passed in the
tile's run S12 and the top's run TS4 of release 1.0 (run R1, commit e7beec9),
and the runs table gives their results.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - One core failing every cycle. If the drain can see only ``rec_valid``, it
       pops a tile again only after the head returns, so one tile drains at a
       third of the rate and the stream stalls at one fail a cycle.
     - high
     - Tiles report ``rec_added``. The drain keeps occupancy copies less its
       pops in flight, may pop one tile on consecutive cycles, and reserves a
       log entry for every pop in flight. Pops are answered at a fixed latency.
     - ``single_core``: 500 cycles, ``st_ready`` never low, every record logged
       once
   * - R2
     - Round trips of 10 and 12 cycles with balance counted in beats. One stream
       bubble pairs a response with the wrong beat's expected bits.
     - high
     - Balance delays count cycles on the response word, ahead of the queues,
       and only the queues and compare work in beats.
     - ``balance``: random gaps, a different round trip on every core, every
       setting 1 to 8
   * - R3
     - One stuck channel gives one fail a cycle, but APB4 at 250 MHz removes one
       record in 18 cycles, so the log fills in about 680 cycles and the stream
       stalls.
     - high
     - None within APB4 and 512 entries. The read buffer hides the SRAM and
       crossing latency, so a record takes two transfers with no wait state. A
       full log stalls the stream and loses nothing. Kept as an open conflict in
       the specification and the README.
     - ``log_full``: stall at 512, no record lost, readout rate printed
   * - R4
     - A tile reset drops ``st_room``, but the return stages keep ``st_ready``
       high for three more edges, and a synchronously reset ``st_ready`` still
       reads 1 at the first edge of ``rst_n``.
     - high
     - ``st_ready`` is forced low at once by the ``clk`` reset, the tile reset
       and POWER_LOST, and the controller holds it low while it empties the
       spine before any tile reset. An RTL assertion watches it.
     - ``resets``, ``reset_min``: each reset in mid-traffic and the first cycle
       after it
   * - R5
     - ``tst_pwr_good`` falls with VDD_TST, and a synchronized enable clamps 9 to
       14 cycles late, so unknown records can reach the log. A short low pulse
       is missed.
     - high
     - A raw low sets POWER_LOST without a clock, which clamps the tiles and
       holds them in reset until software restarts the sequence.
     - ``power``: drop in mid-traffic and as a short pulse, no unknown record
       read, STATUS shows the loss
   * - R6
     - ``presetn`` alone changes the clamps on a ``pclk`` edge while tiles still
       drive records, and at power-up ``st_room`` rises through a clamp on a
       ``pclk`` edge.
     - high
     - Clamp enable and tile reset are ``clk`` registers of the controller. The
       ``pclk`` side sends one synchronized request level. Clamps change only
       while the tile reset holds. ``presetn`` reloads POWER_CTRL.ON from the
       controller state. An RTL assertion checks that tile outputs are 0 when
       the clamp enable changes.
     - ``power``, ``resets``: ``presetn`` alone in mid-traffic
   * - R7
     - Tiles power up with ``tck`` stopped and a random update toggle, and the
       clk side loads random settings. An APB read whose ``clk`` side is reset
       alone returns stale data.
     - high
     - The clk side reloads its last-seen copy from the synchronized toggle
       while in reset and ignores the segment while ``seg_rst_n`` holds. Each
       side sees the other's reset as a synchronized level. The read buffer is
       emptied on the ``pclk`` side when ``rst_n`` is seen.
     - ``handshakes``: power-up with ``tck`` stopped, ``rst_n`` during a log
       read, ``trst_n`` after an odd number of updates
   * - R8
     - In shift mode a scanned clamp enable holds 1 on some cycles, so tile
       chains read 0 at the top's scan outputs.
     - high
     - ``test_mode`` opens every clamp and releases the tile reset. It is a
       case-analysis constant in shift mode and an inserted hold.
     - Scan shift simulation through every chain at the top, with the tile
       chains through the clamps (run R1 on layout E8: 168 chains pass)
   * - R9
     - With SIB 3 open and the TAP shifting, a clamp change moves ``seg_tdo``
       and the SIB on an edge unrelated to ``tck``.
     - medium
     - One tiles-usable bit reaches ``tck`` through a two-stage synchronizer,
       and the SIBs sample it only at Capture-DR and Update-DR.
     - ``tap``: tiles powered down with a SIB open, and with tiles off
   * - R10
     - With synchronous resets, a board that stops ``tck`` and pulses
       ``trst_n`` leaves the TAP in Shift-DR.
     - medium
     - TAP controller, instruction register, SELECT and SIB update bits are
       flops with an asynchronous reset behind a wrapper. They are not scanned,
       since the kit has no scan flop with an asynchronous reset, and are
       tested through the TAP.
     - ``tap``: ``trst_n`` pulsed with ``tck`` stopped, then IDCODE
   * - R11
     - A tile input buffer with a backlog after a stall delivers later beats
       past the 7-cycle bound.
     - medium
     - Back-pressure acts only at the stream port, and an accepted beat reaches
       every core after exactly five registers.
     - ``workload``, ``fails``: ``stream_latency_cycles`` over every beat
   * - R12
     - About 4,900 flops swapped to scan cells add 6.4 points to a core sized at
       56% from the first netlist.
     - high
     - 56% counts every standard cell of the final layout. The core is derived
       from the scan-swapped area and the growth of the first full pass.
     - Floorplan check in CI, and the utilization of the final tile (56.5%,
       run S12 and run R1)
   * - R13
     - The locked cell ceilings are twice the estimates, so a tile of up to
       78,000 cells passes the size check.
     - medium
     - None, the ceiling allows for synthesis settings. The planned size is
       held by the counts by unit against 26,000 and 13,500 at each synthesis.
     - Cell counts in the runs table
   * - R14
     - A 42 um SRAM with halos in a 44 um strip leaves no rows above about
       20 um of tiles 3 and 4, so about 140 bundle pins lose their clamp and
       port buffer.
     - medium
     - The plan turned the SRAMs with their long side along the strip. That
       left all 278 pins without router access, since they lie on M4 along
       the long edge under the macro's obstruction. The SRAMs now stand
       upright with their pins facing the ingress, and the strip is made
       taller so that rows remain between them and the tiles.
     - Floorplan check in CI (macro orientation, rows under every bundle),
       and the top's detailed route (layout E8, no marker; DRC on a sample
       of windows and LVS pass in top run TS4)
   * - R15
     - The top's 1.9% covers VDD as well, which may have 2.4%, so a VDD drop of
       2.2% meets the requirement but fails sign-off.
     - low
     - None, one limit covers every net of a level. A VDD figure between 1.9%
       and 2.4% would be listed as pending with this reason.
     - IR drop of every rail in the top's sign-off run (TS4: VDD 1.57%, VSS 1.18%, VDD_TST 0.94%)

2. Second review
================

A second reading of the plan gave the cases below. The table gives each one
with its status in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A planned power-down with a full log, records in a tile FIFO and beats in
       the queues resets the tiles once the spine is empty, and the records and
       uncompared beats are lost.
     - high
     - Tiles report ``rec_idle``. POWERING_DOWN waits for an empty spine, every
       tile idle, no record in the spine and no pop in flight, and so waits for
       software to read a full log.
     - ``power_log``
   * - S2
     - A release synchronizer on ``trst_n`` swallows the first two ``tck``
       edges, so TMS 0, 1, 0, 0 leaves the TAP in Run-Test/Idle while the
       board's other devices shift.
     - high
     - The TAP's asynchronous resets come straight from ``trst_n``, and ``tms``
       is specified at 1 around its rising edge.
     - ``tap``
   * - S3
     - A sequencer command pending during ``rst_n`` is lost, because the clk
       side reloads its last-seen toggle at release.
     - high
     - The power request is a level, not an event, so the controller follows it
       after any reset. A segment update pending during a tile reset is
       discarded together with the configuration, which returns to its
       defaults, as the interface document states, and the capture shows it.
     - ``handshakes``
   * - S4
     - The drain's occupancy copies survive a tile reset after a power loss, so
       the drain pops empty FIFOs and leaks log reservations.
     - high
     - While the tile reset holds, the copies, pops in flight and their
       reservations are cleared and returning records are discarded.
     - ``power``: repeated losses with records in the FIFOs
   * - S5
     - A FIFO depth chosen by cell count alone can fall to 8, and a tile whose
       eight cores fail together every 10 cycles then stalls the stream.
     - medium
     - The depth is at least eight plus the drain loop's latency, 16, and the
       cell count may only raise it.
     - ``fails``
   * - S6
     - An open SIB keeps an unpowered or deselected cluster's segment in the
       path, so the tester's scan is misaligned.
     - high
     - At Capture-DR each SIB samples selected and usable, and a segment that
       fails either is left out of that scan and closed at Update-DR.
     - ``tap``

3. Review of the hold recovery
==============================

The plan of release 1.1 to take out the hold buffers that no real hold risk
needs was read against the runs recorded before it. The cases below were
found, and ``runs/hold_recovery.rst`` gives the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - A hold margin taken from one layout's gap between the flow and
       sign-off. Tile layout 1 read +11.1 ps in the flow and +4.3 ps at
       sign-off, a gap that other layouts did not show, so a margin from any
       one of them can leave sign-off short.
     - high
     - The tile's margin covers the widest gap of its five recorded layouts
       (7.4 ps) and the 0.6 ps that flat timing loses, at 9 ps. The top's
       routed margin follows its three recorded layouts, where sign-off read
       hold above the flow. Both are measured again on the release layouts.
     - H0, H1, release runs R3 and R5
   * - H2
     - A top fix that balances the tile clock pins nearer the registers' mean,
       which run C of the top's layout had shown to raise the port classes'
       count from 3,948 to 5,320 by trading ``ch_so`` against ``ch_si`` and
       ``ch_wrp``.
     - medium
     - The pins keep their placement rule. The derates' share of each class
       was measured first, and no new trunk was built, as the count follows
       the repairs after setup repair and the routed margin.
     - H1, C2, C3, C4
   * - H3
     - A shrink of the top to the smaller tile, which would move the bump
       array, the clock trunk's taps and the grids, and so every sign-off
       feed point and tile pin position.
     - high
     - The top keeps its die, tile pitch and strip, and its channels take up
       the difference. With the release tile every stage came out
       byte-identical.
     - K1, C3
   * - H4
     - A tile shrink to bring utilization back to 56%, which could push the
       global route past what detailed routing fills, as the chains along the
       clock tree already add scan wiring.
     - high
     - A shrink is kept only if the global route is no worse than the
       release's (tightest area 97%, 2 tracks of overflow). Runs K1 to K3
       ended with 43, 45 and 21 tracks over, and the release outline itself
       with 13, so none was kept.
     - K1, K2, K3

4. Review of release 1.2's plan
===============================

The plan of release 1.2 (the scan order, the 56% tile outline, spare cells at
both levels and the V0 mend without coordinates) was read before any of it
was built. Five faults were found, and the plan's sections answer each. The
runs named in the last column are in ``runs/hold_recovery.rst``, section 6,
and ``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Chains sorted by clock arrival within windows of location, with the
       sort direction alternating, still join the last flop of one window
       to the first of the next, two flops whose arrivals the sort does not
       relate. Those links carry the worst skew of the order.
     - high
     - No window is sorted. Every link, the ones between stretches among
       them, is priced at its expected hold slack at FF and at SS from the
       built tree's arrivals and the common path's pessimism, and the order
       is kept only if ``make hold-causes`` shows no more links under 9 ps
       and 15 ps than release 1.1's order on the same layout.
     - H2, O1, O2
   * - P2
     - Spare flops left out of the chains. The floorplan check fails on a
       scan flop that no chain reaches, and an unclocked register fails the
       timing setup and the equivalence checks.
     - high
     - Each spare flop is a scan flop clocked from the nearest leaf of its
       clock and stitched into that clock's chains, both at placement and
       after the tree. The floorplan check and the scan shift checks count
       them.
     - R8 (scan shift checks, ``check-floorplan`` in ``make ci``), S20,
       TS11
   * - P3
     - Spare cells that alone could meet the utilization target, since they
       fill the core without adding logic.
     - medium
     - Utilization is counted without the spare cells, whose area is stated
       beside it (``utilization.py``), and their share is set by the plan
       (about 1% of each level's cells), never by the target.
     - R8 (``floorplan`` own check)
   * - P4
     - Targets that let release 1.1's gains go: a new base could meet its
       own aims with more hold buffers or more power than release 1.1.
     - high
     - The targets bound the hold buffers and the power by release 1.1's
       figures (power plus the spare cells' own), and every target that
       release 1.1 met is carried over.
     - R8 (``runs/release_1_2.rst``, section 4)
   * - P5
     - A mend step that moves vias off a buried V0 may find no legal spot on
       some pin, and a step that skips such a place leaves the marker in.
     - high
     - The router keeps vias into pins on M1, which stops the patch at its
       cause, and the mend step stays as a guard: it logs every place that
       it changes and stops the stage with the place named where no legal
       move exists. That stop was seen on a layout with a blocked track.
     - R8 (``v0_flush.py`` on both GDS files)

5. Review of revision 1's plan
==============================

The plan of revision 1 (a sticky LOG_FILLED bit, its clear, and the new ID
and IDCODE values, made in metal on release 1.2's spare cells) was read before
any of it was built. Five faults were found, and the plan answers each as the
table shows. Run R9 is the release run of release 1.3 (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - The four-state check's bench states release 1.2's ID and IDCODE, so it
       fails on revision 1, or passes only if it is left on the old values.
     - medium
     - Every file that states the revision's values is patched in the
       revision's copy (``eco/r1/checks.patch`` for the four-state bench), and
       revision 1's own checks run from that copy.
     - ``xprop_kit`` and ``xprop_write`` of ``make own-checks-r1`` (R9)
   * - V2
     - A sticky flop alone reads 0 in the first STATUS read that shows
       LOG_FULL, since read data is taken in the setup phase and the flop is
       set one edge later.
     - high
     - STATUS bit 2 is the sticky flop ORed with the synchronized full flag.
       The bench checks on every STATUS read that bit 2 is at least bit 1.
     - ``make r1-bench-breaks``: the copy without the flag term fails on
       that check
   * - V3
     - Bench cases that write POWER_CLEAR alone pass a clear that lacks its
       address term.
     - high
     - The bench writes ``apb_pwdata[1]`` = 1 to ID, STATUS, POWER_CTRL,
       LOG_LO and an unlisted address while LOG_FILLED is 1 and requires it
       to stay 1.
     - ``make r1-bench-breaks``: the copy without the address term fails on
       the write to ID
   * - V4
     - The flow's spare census and its keep on the spare cells stop any stage
       that uses a spare, so the change could not run without editing the
       frozen flow, which would change release 1.2's layout.
     - high
     - The change runs as a stage of its own (``flow/metal_eco.tcl``). It
       lifts the keep from the spares that it uses only, puts it back after
       the edit, and ends with its own census: the used spares as logged,
       every other spare as built, and every cell in its place. The frozen
       flow and its census are unchanged.
     - ``make eco``, and release 1.2's layouts rebuilt byte for byte (R9)
   * - V5
     - A CI that runs only release 1.2's configurations leaves the revision's
       lock, bench, coverage and mutants unchecked on every landing.
     - high
     - ``make ci`` runs the revision's configuration with
       ``--only lock,design,bench,coverage,mutants`` on the patched copy, and
       the bench on the wrong copies of the RTL patch.
     - ``make ci`` (R9 and the clean-clone CI run)
