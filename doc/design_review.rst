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
       while the tile reset holds. ``presetn`` reloads POWER_CTRL.ON from
       the synchronized POWER_STATE (Tomur-TAC interface, section 11). An RTL
       assertion checks that tile outputs are 0 when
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
       and the SIBs sample it only at Capture-DR and Update-DR. This covers
       scans that begin after a power-down. A power-down, a power loss or
       ``rst_n`` during a scan through an inserted segment still closes the
       clamp under ``seg_tdo``. The segment's bits then read 0 at ``tdo``,
       the SIB closes at Update-DR if the tiles are not usable then, and the
       tester repeats the scan once POWER_STATE reads ON (Tomur-TAC
       interface, section 12).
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

6. Review of speed grade G1250's plan
=====================================

The plan of speed grade G1250 (the tile and revision 1 of the top again with
``clk`` at 800 ps, on the base's outlines, pins, bumps and grids) was read
against the bench's clocks, the flow's tile views, the tile's floorplan, the
lock and CI. Five faults were found, and the plan answers each as the table
shows. The figures named in the last column are those of the trial record of
grade G1250.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - At 800 ps the bench meets every crossing at one phase. ``pclk``
       (4 ns) is exactly 5 ``clk`` periods and ``tck`` (20 ns) exactly 25,
       and the bench's clock stops are whole multiples of 0.8 ns, so every
       ``pclk`` edge lands on a ``clk`` edge and every ``tck`` edge 0.2 or
       0.6 ns after one for the whole run. The read buffer pointers, the
       power request, the controller state, the log-full flag and the
       tiles-usable bit are then tested at one phase only. At 0.889 ns the
       phase sweeps the period every 3.5 us.
     - high
     - At each grade the ``pclk`` and ``tck`` periods are slightly longer
       than 4 and 20 ns (within 1%), so that their edges sweep the ``clk``
       period, in the main bench and in the four-state and reset-known
       benches. The handshake and reset runs print the range of phases
       met. The bench takes the ``clk`` period from ``+period_ns`` for each
       grade listed (0.889 and 0.800 ns, within 1%) and fails on any other.
     - The phase ranges met at both grades (trial record, section 2)
   * - G2
     - The grade top had no grade tile views. The top's floorplan, trunk and
       repair read the tile's LEF and Liberty views, which the build writes
       from a routed tile, and the flow, the own checks, ``ir_total``'s tile
       report and the sign-off command's macro figures all defaulted to the
       base tile. A grade top would be balanced to the base tile's insertion
       delay of about 245 ps and repaired against views closed at 889 ps,
       and its IR figure would add the base tile's drop at the power of
       1.125 GHz.
     - high
     - The grade tile is routed and signed off and its views are written
       before the top's trial. The grade top's flow, its own checks and its
       ``tac_tile`` macro read the grade tile's files and report.
     - The hashes of the views read (trial record, section 3), and the
       grade top's sign-off, which comes with the grade's closure
   * - G3
     - The tile's floorplan formula would move its outline and pins. The
       core is sized from the scan netlist's area at 56% and snapped to rows
       and sites, so a tile synthesized at 800 ps takes a new outline and
       new pin places from an area change of about 0.3%, while the top
       keeps its tile pitch and the locked die goal is 9,400 um2.
     - medium
     - The grade sets the core at release 1.2's 130.896 by 65.340 um, and
       the base keeps the formula. 56% stays the target, and a grade tile
       more than half a point off it is listed with its figure and cause.
     - The grade tile's utilization, outline and pin places beside the
       base's (trial record, section 3)
   * - G4
     - The lock cannot hold patched copies at the root's paths. The root's
       ``tb/`` and ``model/`` judge the tile and release 1.2's top, which run
       revision 0's RTL. Patched copies locked there make those benches fail
       on the ID read, and revision 1's patch then no longer applies.
       Locking the root files alone leaves revision 1's bench and model
       patches free to change.
     - high
     - The lock holds ``tb/*.sv`` and the model as they stand at the root,
       with the bench, model and check patches of ``eco/r1``. The model
       patch is locked now, and the rest when the bench is locked again for
       the grade's closure. The trial record lists every change to ``tb/``,
       ``tests/`` and ``eco/r1``.
     - The lock check in CI (``make ci``, ``signoff lock``)
   * - G5
     - CI grew with no budget and left out the grade's early checks.
       ``make ci`` took 1,599 s in run R9 of release 1.3, the top's mutant
       check takes about 11 minutes a configuration, and each of the two new
       configurations adds a whole-hub bench build and twelve runs. The
       early check and the floorplan check would not see the grade's levels.
     - medium
     - CI stays within 45 minutes. It runs the lock, design and bench checks
       on both grade configurations, the early check (``--early``) on the
       grade tile's placement and the grade top's synthesized netlist, and
       the grade tile's floorplan check. The mutant checks of the revisions
       whose RTL is frozen run in ``make signoff`` instead, as the README
       lists.
     - CI's time (trial record, section 5)

The plan also took in lesser points. The constraints derived from the period
are named (Tomur-TAC specification, section 8.2). The scan shift run stays at
the shift clock, and flat timing joins the trial. The top's clock latency is
named by its measure and corner, 867 ps as the sign-off figure at TT (run
TS11) and 705.1 ps as the mean arrival at the reference register at SS
(run R8). Flow changes are switched on by grade, and the DEF and GDS hashes of
the released layouts were taken before any of them. An RTL change for the
grade would be a patch on a copy, and a regenerated patch of revision 1 keeps
its changed lines. The grade keeps revision 1's ID and IDCODE, and the IR
margins scaled to the faster clock are stated (Tomur-TAC specification,
section 8.5). The grade top inherits revision 1's mutant survivors, so its
sign-off can at best be open on them.

7. Review of release 1.4's plan
===============================

The plan of release 1.4 (the grade top closed at 800 ps, both grade levels
signed off and handed off) was read against the tile's room loop, the hold
repair's margins, the time of five sign-offs and the locked checks. Four
faults were found, and the plan answers each as the table shows. The figures
named in the last column are those of the record of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 35 20

   * - Ref
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - A register stage at the stream ports puts a ninth beat in flight in
       the tile's room loop, whose ROOM_MARGIN of 8 and QUEUE_DEPTH of 18
       are sized exactly: in a long stall from fails a tile then takes a
       beat with its queue full, and raising the margin alone stalls the
       stream at full rate.
     - high
     - No register stage in this release. The stream ports are closed by
       the layout: the ingress clock gate split by its registers, the
       ingress between the banks under the ports, SLVT cells on the ports'
       paths, and hold cells chosen by what they cost at SS. Had the ports
       stayed open, the record would write the register stage up with its
       cost in both levels.
     - The stream ports' attempts with their paths (release 1.4 record,
       section 3), and the grade's bench and gate-level runs with revision
       1's latency
   * - C2
     - The routed repair's hold margin on the stream inputs covers the gap
       between the repair and sign-off (11.3 ps on release 1.2's layout
       E14), not the gap between two-corner and one-corner sessions (0.8 ps
       in GP8); cut to a few ps, FF hold fails at sign-off.
     - high
     - The routed repair keeps its 14 ps of hold margin. The saving comes
       from the hold need itself: the ingress registers beside their ports
       and hold cells chosen by their SS cost.
     - Each routed grade layout's repair-to-sign-off gap on the input
       ports (release 1.4 record)
   * - C3
     - Five sign-offs in a row take about four and a half hours, and with
       the tile's recovery and three routed attempts the closure and the
       release do not fit one session.
     - medium
     - The attempts are judged at global routing and on the routed
       database with the flow's own readings, so that only the chosen
       layout is signed off. ``make signoff`` names its five levels as one
       target, so that ``make -j2 signoff`` builds the grade's layouts
       while the base's levels sign off and runs two sign-offs side by
       side. The grade tile lies within half a point of its target with
       the spares left out, so it takes no area recovery.
     - The release run's time and peak memory (release 1.4 record)
   * - C4
     - The bench reads ID and IDCODE from the model, and the four-state
       check from revision 1's locked check patch, so a grade with IDs of
       its own would fail every ID read unless its patches were written and
       locked first.
     - medium
     - The grade keeps revision 1's logic and IDs. Its netlist changes
       (the split gate, the cells' threshold flavours) are proved against
       revision 1's RTL by the project's equivalence check.
     - The lock check in CI, and ``make equivalence-g1250``

The plan also took in lesser points. The window that sign-off allows
registers on port paths around the mean is exactly 40 ps at 800 ps, so the
split gates' registers are held within 30 ps of it at SS and FF. The trunk
has little left to give: its stages are bound by the buffers' own delay,
and its wires bind none (release 1.4 record). Hold delay that an enable
needs goes on its gate's own branch, never on ``st_valid`` ahead of the
gates and the ``valid`` register.
