.. ---------------------------------------------------------------------------
.. top_mutants.rst  the top's surviving mutants and the tests aimed at them
.. ---------------------------------------------------------------------------

====================
Top mutant survivors
====================

Sign-off draws 30 mutants of the top (one set aside by rule and redrawn) and
20 of a control set. Runs mut_top2 and mut_top3 caught 23 of 30 (at least 26
needed) and 19 of 20. Each survivor below got a test that drives the design
into the state where the change acts, counted by a monitor in a copy of the
bench. For each survivor, the sign-off's own mutated netlist was then run
through all twelve bench runs, and a hash of every output (channels,
``st_ready``, APB read data and ``pslverr``, ``tdo``) matched the unmutated
design in every run. Two mutants that are caught changed the hashes, so the
comparison does see a difference where there is one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Mutant
     - Change
     - Test and times reached
     - What hides it at the ports
   * - 2
     - tile 1 ``rec_valid`` not cleared by its reset
     - ``power_log``: loss with pops in flight to tile 1 (2);
       ``resets``: ``rst_n`` while tile 1 drains (0)
     - The change lasts one cycle, at the second edge of the tile reset with a
       pop requested and the FIFO not empty. A planned power-down resets only
       idle tiles, ``rst_n`` clears the pop a cycle before the tile's reset
       register falls, and after a power loss the clamps are already shut.
       Nothing is stored.
   * - 3
     - tile 7 segment chain not cleared by the segment reset
     - ``tap``: ``trst_n`` with ones shifted into tile 7's segment (2)
     - The chain is read only after a Capture-DR, which loads all 245 bits,
       and ``trst_n`` closes the SIBs and clears the instruction, so no shift
       or update can come first.
   * - 7
     - the ``tck`` reset bypass term held
     - every run
     - In test mode the output is ``trst_n`` or the second stage, which
       ``trst_n`` clears without a clock, so it still equals ``trst_n``. The
       change is logically equivalent. The prover cuts the asynchronous flop
       cells and does not decide it.
   * - 8
     - the drain ignores tile 7's occupancy count
     - ``power_log``: full-log power-down with records waiting in tile 7
       (4,172)
     - Tile 7's count is non-zero only while its FIFO holds records, from at
       least 3 cycles after the write to 4 cycles before the FIFO empties, and
       throughout that time the tile's idle flag is 0, which holds the
       power-down on its own.
   * - 15
     - tile 6 expect-queue entry 16 not cleared by reset
     - ``resets``: ``rst_n`` with every lane carrying a beat (reached)
     - Both pointers restart at slot 0 after every reset, and a slot is read
       only after it has been allocated and written.
   * - 18
     - tile 0 ``lane_valid`` not cleared by reset
     - ``resets``: ``rst_n`` while tile 1 drains (reached)
     - The lane empties within 9 cycles of the reset's second cycle, and every
       tile reset lasts longer (``rst_n`` 22 cycles, a power cycle 16 steps).
   * - 20
     - tile 2 ``rec_idle`` reads 1 in reset
     - ``power``: two power-downs with a failing beat inside tile 2 (107)
     - All tiles share one reset timing, and tile 2's flag reaches the
       controller only ANDed with tiles 0, 1 and 3, which read 0 in every
       reset cycle.
   * - 103 (control)
     - the spine's discard term held
     - every run
     - Caught in no run; the control set still passes at 19 of 20.

The power-down test aimed at mutant 20 also catches a design that powers down
without waiting for idle tiles, which the bench had passed before it. The
drain's occupancy check duplicates the idle flags, which is why mutant 8 has
no effect. The RTL is frozen and keeps it.

Port rules at the tile boundary (run mut_top_rules)
===================================================

Several of the arguments above rest on the tile's own ports, which no bench of
either level sees. The interface now gives every tile port's value in reset
and its handshake rules (Tomur-TAC interface, section 2.4), and nine
assertions at the end of ``tac_tile`` check them in every bench run of both
levels. Synthesis leaves them out, and both synthesized netlists are
byte-identical to those of the frozen RTL. ``make port-rules`` breaks each
rule once in a copy of the RTL and sees exactly that assertion fail first.

The mutant check of both levels was then run again with the seed unchanged
(runs mut_tile_rules and mut_top_rules, commit 099e74b). The counts did not
move, as the next table shows.

=========  ==================  ==================
Level      All                 Control
=========  ==================  ==================
tac_tile   29 of 30 (26 need)  19 of 20 (14 need)
tomur_tac  23 of 30 (26 need)  19 of 20 (14 need)
=========  ==================  ==================

The check simulates each mutant on Yosys's rewrite of the RTL
(``mutants/mutated.v`` of the run), which holds no assertion, so the port
rules take no part in its count. Written as RTL changes to one tile
(``tests/cases/top_survivors``, using the tie-off of ``tile_id``), mutant 2
fails ``a_outputs_quiet_in_reset`` of ``u_tile1`` in the bench run
``power_log``, and mutant 20 fails that of ``u_tile2`` in ``power``. Both
checks run in ``make port-rules``. The outcome of each survivor of the top is
given in the next table.

=======  ====================================================================
Mutant   Outcome after the port rules
=======  ====================================================================
2        caught by ``a_outputs_quiet_in_reset`` when the assertions are
         simulated; survives the check, which leaves them out
3        survives. The segment is never selected during its reset, so
         ``seg_tdo`` stays 0 and the first use of the chain is a capture
7        survives the check; proved equal to the design (below)
8        survives; the drain's copy duplicates the idle flags, no port rule
         reaches it
15       survives; an expect-queue entry is internal to the tile
18       survives; the lane is internal, and empties before any reset ends
20       caught by ``a_outputs_quiet_in_reset`` when the assertions are
         simulated; survives the check, which leaves them out
103      control set; survives, and the control set passes at 19 of 20
=======  ====================================================================

Mutant 7 by equivalence
=======================

``make bypass-proof`` compares ``tac_reset_sync``, written as a netlist of its
kit cells with the test-mode input of ``u_bypass.u_func`` held at 1
(``tests/cases/bypass_proof/held_open.v``), with the reference that synthesis
writes from the RTL. The equivalence checker proves them equal in every run
that begins with two ``clk`` ticks of ``rst_n_in`` at 0, with free registers,
and its certificate was accepted. A control netlist with the test AND held
open instead (``control.v``) is found different, so the check can fail.
Compared from an arbitrary first state, without the reset, the checker
reports a difference in the first frame with ``rst_n_in`` at 0 and
``test_mode`` at 1, so the proof holds for runs that begin with a reset,
as every run of the design does. The check's own prover starts from zeros with the flop cells cut out, and
does not decide the mutant. The checker's verdict lines stand in
``tools/README.rst``.

With the assertions taken into account and mutant 7 proved, 25 of the 29
mutants that can change an output are caught. The check's own count stays 23
of 30, so the row stays in ``signoff/pending`` and the top is not signed off.

