Stowe-CSC integration guide
===========================

Stowe-CSC is delivered as one hard block, ``stowe_csc``, for the payload
processor's die, which carries three of them. The block is flat, holds
ten SRAMs and 50,377 placed cells (fill, decap and tap cells aside), and
runs on one clock at 115 MHz. This guide gives what you need to place,
supply, clock, time and test it in the chip. The ports and the
behaviour behind them are described in the Stowe-CSC interface
document.

Every figure below comes from the layout of commit e2d59d0 (run 15 in
the layout runs, ``make signoff`` from a clean checkout), built with
``make final`` and measured on it by ``make handoff`` and by the
sign-off's checks, unless another source is named. The package was
built in a second clean checkout of the same commit, whose layout came
out identical, byte for byte in its DEF. This is release 1.1, and it
supersedes the package of release 1.0 (commit 3db2183). The manifest of
each package names the layout that it was built from.

The hand-off package
--------------------

Run ``make handoff`` to build the package from the final layout into
``build/handoff/``. It builds the layout first when the layout is out
of date, so it also works from a clean checkout. That takes about 45
minutes on eight cores, most of it in the four power runs of the
sign-off command. Set ``HANDOFF_FLOW`` to package a layout in another
folder. ``make views`` builds the views alone, in about two minutes
once the layout exists.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stowe_csc.gds``
     - layout, with the kit's cells and the SRAMs merged in
   * - ``stowe_csc.lef``
     - abstract with outline, pins, obstructions and supply taps
   * - ``stowe_csc_MODE_CORNER.lib``
     - timing model for the modes ``func`` and ``shift`` at the corners
       ``slow``, ``typ`` and ``fast`` (six files)
   * - ``stowe_csc.v``, ``stowe_csc_power.v``
     - final netlist with the scan chains stitched, and the same with
       supply pins
   * - ``stowe_csc_CORNER.spef``
     - parasitics at each corner
   * - ``stowe_csc_func.sdc``, ``stowe_csc_shift.sdc``
     - the block's constraints of each mode
   * - ``reports/``
     - checks of the views, pin table, clock table, power, drop maps
   * - ``MANIFEST.tsv``
     - every file with its size, checksum, and the command and commit
       that built it

The package is never committed. The manifest refuses a package whose
power and drop figures were measured on another layout than the one
whose views it holds.

Outline and orientation
-----------------------

The block is a rectangle of 2137.44 by 1425.06 um with its origin at
the lower left corner. The abstract declares no symmetry, and every
place in this guide is given in the orientation N, with the pixel
stream entering on the west edge and the output streams leaving on the
east edge. The SRAMs lie in two rows along the north edge and two
along the south edge, and the two line buffers in the central band.
The logic fills the band and the west and east strips.

.. image:: placement.png
   :width: 640

Some shapes of the block reach beyond its outline. The TopMetal1 straps
end 0.63 um beyond the north and south edges and the edge rows' Metal1
rails 0.22 um, and the N-well reaches 0.39 um beyond the north edge,
0.27 um beyond the west edge and 0.29 um beyond the east edge. The
abstract's obstructions reach 0.63 um beyond the outline for the same
reason. Keep your own shapes on those layers at least the rule's
spacing plus 0.63 um from the block's edges.

Pins
----

Every signal pin is a Metal3 rectangle of 0.72 by 0.20 um that touches
the west or east edge, with its centre 0.36 um inside the edge (x = 0.36
or 2137.08 um). No signal pin is on the north or south edge, because
SRAM rows lie under them. The pins lie between y = 525 and 902 um, in
the central band. ``reports/pins.txt`` lists every pin with its centre.
Most pins stand at other heights than in release 1.0, so a chip
floorplan made for that release must take the table below.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - y of the centre (um)
   * - ``pix_data[63:0]``
     - west
     - 525.84 to 901.32
   * - ``scan_in[7:3]``
     - west
     - 556.08 (bit 7) to 561.12 (bit 3)
   * - ``scan_en``
     - west
     - 654.36
   * - ``pix_valid``, ``pix_ready``
     - west
     - 655.62, 661.92
   * - ``rst_n``, ``test_mode``
     - west
     - 672.00, 678.30
   * - ``scan_clk``
     - west
     - 685.86
   * - ``clk``
     - west
     - 709.80
   * - ``scan_in[2:0]``
     - west
     - 848.40 (bit 2) to 854.70 (bit 0)
   * - ``cls_data[31:16]``
     - east
     - 525.84 to 544.74
   * - ``scan_out[7:0]``
     - east
     - 636.72 to 650.58
   * - ``tile_valid``, ``tile_ready``
     - east
     - 649.32, 651.84
   * - ``cls_valid``, ``cls_ready``
     - east
     - 653.10, 654.36
   * - ``tile_data[63:0]``
     - east
     - 740.04 to 882.42
   * - ``cls_data[0]``
     - east
     - 746.34
   * - ``cls_data[15:1]``
     - east
     - 883.68 to 901.32

The pins of one group are not always in bit order, and the groups
interleave where their ranges overlap. Take each pin's place from
``reports/pins.txt`` or the abstract.

What the chip may route over the block
--------------------------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, so the chip routes over the block on TopMetal2 alone. The
block draws nothing on TopMetal2, and your straps may cross it
anywhere, subject to the spacing rule at the taps below.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. Each rail
has six taps on TopMetal1, three on the south edge and three on the
north edge, each 20 um wide and 10 um deep. The VSS tap of each pair
lies 4 um west of its VDD tap. Drop your TopMetal2 onto every tap with
TopVia2. The block is fed at these twelve taps alone.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - x (um)
     - y (um)
   * - ``VSS``
     - south
     - 324.24 to 344.24, 1036.72 to 1056.72, 1749.20 to 1769.20
     - 0 to 10
   * - ``VDD``
     - south
     - 348.24 to 368.24, 1060.72 to 1080.72, 1773.20 to 1793.20
     - 0 to 10
   * - ``VSS``
     - north
     - 324.24 to 344.24, 1036.72 to 1056.72, 1749.20 to 1769.20
     - 1415.06 to 1425.06
   * - ``VDD``
     - north
     - 348.24 to 368.24, 1060.72 to 1080.72, 1773.20 to 1793.20
     - 1415.06 to 1425.06

The kit's recommended rule TM2.bR asks for 5 um between two TopMetal2
lines that run side by side for more than 50 um where either is wider
than 5 um. The taps of a pair are 4 um apart, so two full-width
TopMetal2 straps dropped straight onto a pair break the rule. Narrow
both straps to 5 um or less where they run side by side, or part them
by 5 um within 50 um of the taps.

The static drop at 1.25 times full-load power, with the block fed at
its taps from ideal supplies, is given below. The specification allows
2% per rail, and the drop of your own grid adds to it.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.2 V
     - where (um)
   * - ``VDD``
     - 9.19 mV
     - 0.77%
     - (1797.6, 366.7), east strip beside the south SRAMs
   * - ``VSS``
     - 8.95 mV
     - 0.75%
     - (2125.9, 332.6), east strip at the east edge

``reports/ir_VDD.png`` and ``reports/ir_VSS.png`` map the drop of each
rail at that power.

Clocks
------

``clk`` runs at 115 MHz (8.695 ns) and enters on the west edge at
y = 709.80 um. Inside the edge it reaches the clock mux and the five
root gates, which are placed fixed in a column beside the pin, and the
tree is built below them. ``scan_clk`` enters 24 um below ``clk``,
reaches the same mux and is used only with ``test_mode`` high, at up to
20 MHz (50 ns). Route both pins as clocks from your own tree.

The insertion delay from the clock pin to the registers is given below
for each corner, taken midway between the early and late arrival. The
reference is the mean arrival over all registers, from which the port
budgets count. The SRAMs' clock pins are reached earlier than the
registers.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - registers, min to max (ns)
     - spread (ns)
     - reference (ns)
     - SRAMs (ns)
   * - func (``clk``)
     - slow
     - 2.373 to 3.403
     - 1.031
     - 2.631
     - 1.580 to 2.026
   * - func (``clk``)
     - typ
     - 1.506 to 2.306
     - 0.800
     - 1.698
     - 1.014 to 1.401
   * - func (``clk``)
     - fast
     - 1.028 to 1.651
     - 0.623
     - 1.160
     - 0.686 to 1.007
   * - shift (``scan_clk``)
     - slow
     - 2.286 to 3.316
     - 1.031
     - 2.544
     - 1.493 to 1.939
   * - shift (``scan_clk``)
     - typ
     - 1.450 to 2.249
     - 0.799
     - 1.642
     - 0.957 to 1.344
   * - shift (``scan_clk``)
     - fast
     - 0.989 to 1.612
     - 0.623
     - 1.121
     - 0.647 to 0.968

These figures come from the view sessions, which leave the driver of
the clock pin to the chip. The sign-off times the block on its own
extraction and with the SDC's ``sg13g2_buf_4`` on every input, the
clock pins included, and finds mean arrivals of ``clk`` of 2.670,
1.724 and 1.175 ns at the three corners, 15 to 39 ps later. Its port
registers are clocked within 0.195 ns of that mean at the slow corner,
against 0.5 ns allowed.

Port budgets
------------

Every input is sampled by a register and every output is driven by a
register, except ``pix_ready``. In the one-cycle window behind a
classifier write it also follows ``pix_valid`` and bits 49:48 and 15:4
of ``pix_data`` through logic (see the interface document, Input
beats), so the timing model has arcs from those pins to ``pix_ready``.
That path uses the budgets of both ports, and the source must not form
``pix_valid`` or ``pix_data`` from ``pix_ready`` in the same cycle. The block's SDC
gives the time that the chip may use outside the block. Each budget is
counted from the clock edge at the block's reference register, which
is the edge at the clock pin delayed by the reference in the clock
table above.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - outside budget, max (ns)
     - min (ns)
   * - func
     - ``pix_valid``, ``pix_data``, ``pix_ready``
     - 3.5
     - 0.0
   * - func
     - ``cls_ready``, ``cls_valid``, ``cls_data``
     - 3.9
     - 0.0
   * - func
     - ``tile_ready``, ``tile_valid``, ``tile_data``
     - 4.3
     - 0.0
   * - func
     - ``scan_*``, ``test_mode``
     - 3.478 (40% of the period)
     - 0.0
   * - func
     - ``rst_n``
     - at most 8.695 to the first synchronizer stage, with no hold check
     -
   * - shift
     - every port
     - 20.0 (40% of 50 ns)
     - 0.0

Outputs are loaded with 20 fF, and inputs are driven by an
``sg13g2_buf_4`` in the block's own timing. The timing models leave the
input drivers out, because the chip supplies them.

The models refer every arc to the edge at the clock pin, with the
insertion delay inside. Time them with the same 5% early and late
derates as the block's SDC. Their output arcs are written without the
derate and their input checks already contain it, which is how they
matched the flat block. The SDCs source the sign-off command's
port-budget procedures (``sdc.tcl``), so read them where that file is
present, or take the reference of their budgets from the clock table.

Reset
-----

``rst_n`` is asynchronous to the block and is sampled by a chain of
four flip-flops on ``clk``, of which the first two are the
synchronizer. Hold it low for at least four cycles of ``clk``, because
a shorter pulse is not guaranteed to reset the block. The Stowe-CSC
interface document, section Reset, gives the edges at which the
outputs fall and rise. In scan shift the chain is bypassed and
``rst_n`` acts directly, so hold it high while shifting.

Scan
----

The block has eight scan chains, stitched by location in layout. Chain
``k`` runs from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on
the east edge, and no chain inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops each
   * - 0, 2, 3, 5, 7
     - 969
   * - 1, 4, 6
     - 968

To shift, hold ``test_mode`` and ``scan_en`` high and ``rst_n`` high,
and clock ``scan_clk`` at up to 20 MHz. ``test_mode`` steers the clock
mux to ``scan_clk``, and ``scan_en`` puts every scan flip-flop on its
scan input and opens every clock gate. The SRAMs see clock edges while
shifting but never an access. In functional operation ``test_mode``
and ``scan_en`` are static and must be low. ``make scan-shift``
flushes every chain on the final netlist.

Memory test
-----------

Write 1 to BIST_CTRL (address 0x0110) bit 0 to start the memory test.
The write waits until the pipeline, the morphology and the outputs are
idle, and is then accepted. If a strip is open the test is refused,
BIST_STATUS (0x0111) bits 1:0 read 3 and nothing else changes. End the
strip with eos or CONTROL bit 0 and write again.

Otherwise the test runs March C- on all ten SRAMs at once, with
``pix_ready`` low throughout. In the testbench's bist run it kept the
block busy for 10,256 cycles, 89.2 us at 115 MHz. A read of
BIST_STATUS sent after the start is accepted once the test has ended,
and bits 1:0 then read 2. Bit 2 is high when every SRAM passed, and
bits 12:3 hold the fail flags of ``coef_a0`` to ``coef_a3``,
``coef_b0`` to ``coef_b3``, ``linebuf_class`` and ``linebuf_mask``, in
that order. The test leaves every coefficient word at zero, so reload
the coefficients before imaging.

Every SRAM is accessed every other cycle during the test, which is the
heaviest macro load of the block. The test still draws less than full
load, because the pipeline stands still.

.. list-table::
   :header-rows: 1

   * - figure
     - memory test
     - full load
   * - total power (mW)
     - 22.43
     - 33.78
   * - SRAMs (mW)
     - 12.16
     - 0.21
   * - worst drop, ``VDD`` (mV)
     - 2.30, 0.31 of full load's
     - 7.36
   * - worst drop, ``VSS`` (mV)
     - 2.35, 0.33 of full load's
     - 7.16

The test's worst drop lies beside the clock entry on the west edge,
near y = 711 to 722 um and far from the taps. Its power comes from the
first March C- pass of the bist run (25,800 to 110,900 ns), at the
typical corner. The SRAMs then draw 59 times their full-load power, but
the cells draw about a third of theirs, so the test's total stays at
66% of full load.

Power modes
-----------

Power is measured by the sign-off's power analysis on the final
netlist with its extracted parasitics, at the typical corner, from the
activity of each testbench run's steady traffic.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - cells (mW)
     - SRAMs (mW)
     - clock network (mW)
     - cells against full load
   * - full load (``workload``)
     - 33.78
     - 33.58
     - 0.21
     - 10.43
     -
   * - idle
     - 1.53
     - 1.53
     - 0.003
     - 1.38
     - 4.5% (at most 15%)
   * - 512-pixel window
     - 9.96
     - 9.93
     - 0.03
     - 3.72
     - 29.6% (at most 45%)
   * - memory test
     - 22.43
     - 10.26
     - 12.16
     - 4.89
     -

In idle every root gate is closed, and the clock network up to them is
most of what remains. In the window run none of the 16 memory-test
gates, the 5 coefficient staging gates and the 102 configuration gates
opens (``make gate-activity``).

How the views are built and checked
-----------------------------------

.. list-table::
   :header-rows: 1

   * - view
     - built by
     - checked by
   * - layout
     - the GDS merge of the final layout with the kit's cell and SRAM
       layouts
     - every cell below the top has shapes (but 12 of the SRAMs'
       frame cells, which are empty in the kit too), 261 cells equal
       the kit's own shape for shape, ten SRAMs and every cell of the
       DEF placed, nothing on TopMetal2 (``make check-gds``)
   * - abstract
     - the router's abstract writer, with every used layer obstructed
     - pins equal the netlist's 187 ports, on Metal3 and on their
       edges, six taps per rail on TopMetal1, obstructions on Metal1
       to TopMetal1, nothing on TopMetal2 (``make check-lef``)
   * - timing models
     - one router session for each mode and corner, with the flow's
       libraries at that corner alone, from the mode's SDC without its
       driver lines, on that corner's parasitics from the package
     - setup and hold margins at 12 ports in func and 9 in shift,
       timed on the flat block and again on the model in a top that
       holds only the abstract and the model, with the same SDC and
       the same parasitics. They must agree within 10 ps, and agreed
       within 3.3 ps.
   * - netlist
     - the final layout
     - eight chains traced from ``scan_out`` back to ``scan_in``, all
       7,749 scan flip-flops on them
   * - parasitics
     - the flow's last extraction, with the platform's rules and the
       kit's cut resistances, as the sign-off extracts
     - the sign-off's parasitics check finds every one of the 51,023
       loaded nets annotated in its own extraction of the same layout
   * - constraints
     - the block's SDC of each mode, as the sign-off reads it
     - the sign-off's sdc, constrained and exceptions checks (run 15)

The three parasitics files hold one extraction. The slow and fast files
differ from the typical one only in the capacitance unit, 1.12 and
0.88 pF against 1 pF, so read them with a tool that honours the
``*C_UNIT`` line. Their wire capacitance at the slow corner is 895.0 pF,
2.1% more than the 876.3 pF of the sign-off's own extraction, which
uses another extraction engine.

Open points
-----------

The whole sign-off of this layout (run 15) passes every check, DRC and
LVS with the kit's decks included, with a setup slack of 0.112 ns in
func at the slow corner and a hold slack of 0.092 ns in shift at the
fast corner. Its one open item is the cleaned-latency goal of
``test=classifier`` (165 cycles against 64), which that run's register
beats between the pixels a code depends on cause (see the README). The
starting utilization of the frozen outline is 57.3% against the 56%
target.

Release 1.0 holds fault R2 of the design review, in which the second
pixel of a line that follows a COEF_COMMIT and classifier writes waits
four cycles longer than the interface document allows. Release 1.1 is
free of it, because commit 02950b7 fixes it.
