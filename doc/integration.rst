Stowe-CSC integration notes
===========================

Stowe-CSC is delivered as one hard block, ``stowe_csc``, for the payload
processor's die, which carries three of them. This note gives what you
need to place, supply, clock and time the block at the chip level. The
ports and the behaviour behind them are in the Stowe-CSC interface
document.

Views
-----

``make final`` builds every view from the repository into
``build/flow/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``final.gds`` (kit cells and SRAMs merged)
   * - abstract
     - ``stowe_csc.lef``
   * - netlist
     - ``final.v``, and ``final_power.v`` with supply pins
   * - parasitics
     - ``final.spef``
   * - placed and routed database
     - ``final.def``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

Outline and pins
----------------

The block is a rectangle of 1.5:1 whose size follows the netlist, 2132.16
by 1421.28 um for the current build. Signal pins are on Metal3 (west and
east edges) inside the span of the central band, between the two inner
SRAM rows. The pixel stream, the clock, the reset and the scan inputs
enter on the west edge, with ``clk`` at mid-height. Both output
streams, their ready inputs and the scan outputs are on the east edge.
No signal pin is on the north or south edge, because SRAM rows lie under
them.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Each has six
TopMetal1 pins, the taps, three on the north edge and three on the south
edge at W/6, W/2 and 5W/6, VDD and VSS side by side, 20 um wide and 10 um
deep. Drop your TopMetal2 onto every tap. The block uses TopMetal1 and
Metal5 for its grid and leaves TopMetal2 to you: nothing of the block is
on TopMetal2, so your straps may cross it anywhere. The static drop is
signed off against 1.6% of the supply at full-load power with the
current fed at the twelve taps alone, which is the specification's 2% at
1.25 times full load. Your own grid's drop adds to it.

Clocks and reset
----------------

``clk`` runs at 115 MHz (8.695 ns). ``scan_clk`` is used only with
``test_mode`` high. Insertion delay from ``clk`` to the registers is
about 1.7 to 2.7 ns at the slow corner, and the port budgets count from
the mean arrival, so the block's timing model already contains it.
``rst_n`` is asynchronous to the block and is synchronized inside. Hold
it low for at least four cycles of ``clk``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block (ns)
   * - ``pix_*``
     - 3.5 in and out
   * - ``cls_*``
     - 3.9 in and out
   * - ``tile_*``
     - 4.3 in and out
   * - ``scan_*``, ``test_mode``
     - 40% of the period of the active clock

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional operation. In scan
shift, ``test_mode`` and ``scan_en`` are high, ``scan_clk`` runs at up to
20 MHz and ``rst_n`` must stay high. The eight chains are balanced within
one flip-flop. The memory test is started by a configuration write and
is meant for power-up, because it accesses all ten SRAMs every other
cycle.
