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
