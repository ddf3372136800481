.. ---------------------------------------------------------------------------
.. integration.rst  notes for chip integration of Tomur-TAC
.. ---------------------------------------------------------------------------

==============================
Tomur-TAC integration notes
==============================

1. Placement in the chip
========================

Tomur-TAC is delivered as one hard macro ``tomur_tac`` with the eight tiles
already placed inside it. Its north edge faces the cluster channel field, and
its channel pins follow the order of the interface document, so each core's
bundle of 36 pins crosses to the field in a straight line on M5. The stream
ports and ``clk`` lie at the centre of the north edge on M7. APB, TAP, resets,
``tst_pwr_good``, ``test_mode``, ``scan_en`` and the scan ports lie on the west
edge. The macro routes signals up to M7 and uses M8 and M9 for power only.

2. Supplies
===========

The macro has two supplies and one ground, which are listed below.

========  =========================================  ================================
Net       Feeds                                      Bumps
========  =========================================  ================================
VDD       the spine strip and both SRAMs, always on  sites over the strip and SRAMs
VDD_TST   the eight tiles, switched by the board     sites over the tile row
VSS       both, joined in the macro                  half of all sites
========  =========================================  ================================

The bumps lie on a 40 um array, and the macro's M9 straps are placed under
them. The IR-drop figures of the hand-off rest on that bump plan, so a change of
the array needs a new analysis.

3. Power sequence
=================

VDD_TST may be switched only while the tiles are in the OFF state. Software
powers the tiles up and down as follows.

1. Power up: the board turns VDD_TST on. Software waits for STATUS.POWER_GOOD,
   writes 1 to POWER_CLEAR, writes 1 to POWER_CTRL.ON and waits for
   STATUS.POWER_STATE to read ON.
2. Power down: software writes 0 to POWER_CTRL.ON and waits for
   STATUS.POWER_STATE to read OFF, reading the log meanwhile if it is full.
   The board may then turn VDD_TST off.

The board regulator drives ``tst_pwr_good`` low whenever VDD_TST is out of
range. A loss without warning clamps the tiles at once, and the records still
in the tiles are lost with them. STATUS.POWER_LOST then tells software.

4. Timing
=========

The clocks ``clk``, ``pclk`` and ``tck`` are asynchronous to each other, and
every crossing is inside the macro. The port budgets (stream 490 ps, channels
320 ps, APB 1.6 ns, TAP 8 ns, scan 2 ns at 5 ns in shift mode) count from the
mean clock arrival at the macro's port registers, so the chip's clock tree
should deliver ``clk`` to the macro's pin with the latency of the neighbouring
cluster channel registers. The ``tdo`` output changes on the falling edge of
``tck``. ``test_mode`` is static and is held at 1 for the whole of a scan test.

5. Resets
=========

Each reset must be held low for at least 20 ns. ``trst_n`` resets the TAP
without ``tck``, and ``tms`` must be 1 around its rising edge. The effect of
each reset alone is given in the interface document.

6. Open items
=============

A sustained fail rate above one record in 18 ``clk`` cycles fills the log, and
the stream then stalls, because APB4 at 250 MHz cannot read faster. The
IDCODE manufacturer field is 0 and must be set at chip integration.
