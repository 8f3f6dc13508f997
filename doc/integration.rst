Stowe-CSC integration guide
===========================

Stowe-CSC is delivered as one hard block, ``stowe_csc``, for the payload
processor's die, which carries three of them. The block is flat, holds
ten SRAMs and 48,786 placed cells (fill, decap and tap cells aside), and
runs on one clock at 115 MHz. This guide gives what you need to place,
supply, clock, time and test it in the chip. The ports and the
behaviour behind them are described in the Stowe-CSC interface
document.

This is release 1.5.1: the layout of release 1.5 with one change made in
the metal layers alone. Every figure below comes from the changed layout
(DEF sha256 6983983e...), built by ``make signoff`` from a clean
checkout of commit cc8c58e (run 35 in the layout runs) and again from
ones of commits d0ef266 and 0769c6e (runs 37 and 39, the same layout
and figures), and measured on it by the sign-off's checks and by
``make handoff``, which built the package from a clean checkout of
commit d0ef266 with the same layout, byte for byte in its DEF (run 38,
whose files equal those of run 36 at commit e8064b1 but for the commit
named, the power runs' times and bench checksum, and the GDS date
records). The manifest names the layout and the commit of every file.

Release 1.5 carries 48 groups of spare cells and an 8-bit metal
revision, so that a later fix can be made without new base masks (the
Stowe-CSC specification, sections Spare cells and Metal revision). Its
layout was built anew, so every pin, clock figure, power figure, drop,
scan chain and parasitic differs from release 1.4's. Release 1.5.1 then
adds, by reconnecting five spares, one register bit that the
compressor asked for, and sets the revision to 1. Release 1.5.1
supersedes release 1.5 (layout of commit cc8c58e), release 1.4
(layout and package of commit 2b4c74d) and every earlier release.

Changes in release 1.5.1
------------------------

.. list-table::
   :header-rows: 1

   * - where
     - release 1.5
     - release 1.5.1
   * - ``ID`` (0x0000)
     - 0x5C5C0006, bits 15:8 read the metal revision 0
     - 0x5C5C0106, revision 1
   * - ``DROP_THRESHOLD`` (0x0007)
     - bits 7:0
     - bit 8 is ``DROP_DISABLE`` (RW, reset 0): while the strip's copy
       is set, every tile record of the strip leaves with drop 0. It
       reads back at once and takes effect at the next strip start,
       as the threshold does
   * - pins, outline, abstract
     - the release 1.5 layout
     - unchanged: no pin moved, and the base layers, the grid and
       TopMetal1 are those of release 1.5 (the sign-off's frozen check)
   * - netlist
     - 864 spare cells, inputs tied low
     - two spare flip-flops, a ``mux2``, an ``a21oi`` and an ``inv``
       in use, and 23 pins reconnected
   * - timing models, parasitics, power
     - of release 1.5
     - written again from the changed layout; the figures below are
       release 1.5.1's

The two flip-flops that the change takes into use are not in the scan
chains, and they are clocked while shifting. A test program must model
them, or mask the five scanned flip-flops that capture from them (see
Scan).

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
     - checks of the views, pin table, clock table, parasitics totals,
       power, drop maps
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
0.27 um beyond the west edge and 0.30 um beyond the east edge. The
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
Most signal pins stand at another height than in release 1.4, so a chip
floorplan made for release 1.4 or an earlier release must take the
table below. Release 1.5.1 keeps the pins of release 1.5.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - y of the centre (um)
   * - ``pix_data[63:0]``
     - west
     - 525.84 to 901.32
   * - ``scan_in[7:0]``
     - west
     - 551.04 (bit 7) to 882.42 (bit 0)
   * - ``pix_valid``, ``pix_ready``
     - west
     - 627.90, 655.62
   * - ``scan_en``
     - west
     - 637.98
   * - ``rst_n``, ``test_mode``
     - west
     - 639.24, 646.80
   * - ``scan_clk``
     - west
     - 660.66
   * - ``clk``
     - west
     - 709.80
   * - ``cls_data[31:0]``
     - east
     - 525.84 to 564.90
   * - ``cls_ready``, ``cls_valid``
     - east
     - 566.16, 567.42
   * - ``scan_out[7:0]``
     - east
     - 568.68 (bit 0) to 577.50 (bit 7)
   * - ``tile_data[63:0]``
     - east
     - 578.76 to 804.30
   * - ``tile_valid``, ``tile_ready``
     - east
     - 631.68, 632.94

The pins of one group are not always in bit order, and the groups
interleave where their ranges overlap. Take each pin's place from
``reports/pins.txt`` or the abstract.

What the chip may route over the block
--------------------------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
outline, so the chip routes over the block on TopMetal2 alone. The
block draws nothing on TopMetal2, and your straps may cross it
anywhere, subject to the spacing rule at the taps below.

Antennas
--------

The abstract gives each input pin the gate area behind it
(``ANTENNAGATEAREA``, 0.11 to 1.45 um2, the largest on ``clk``) and
each output pin the diffusion of its driver (``ANTENNADIFFAREA``, about
0.71 um2), with the block's own metal up to the pin, so that your router
can judge and repair the antenna ratio of each net that it draws to a
pin. ``pix_data[63:54]`` are reserved and join nothing inside, so their
pins carry no gate area. Inside the block, the routed database passes
the router's antenna check (sign-off), and the GDS passes ``make
check-antenna``, which runs the kit's antenna deck with each diffusion
counted only from the layer that joins it (run 35).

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

The static drop at 1.25 times full-load power, the SRAMs' access energy
included, with the block fed at its taps from ideal supplies, is given
below. The specification allows 2% per rail, and the drop of your own
grid adds to it.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 1.2 V
     - where (um)
   * - ``VDD``
     - 7.52 mV
     - 0.63%
     - (1799.0, 86.9), east strip, beside the south-east SRAM
   * - ``VSS``
     - 7.67 mV
     - 0.64%
     - (2091.4, 158.8), east strip, 46 um inside the east edge

``reports/ir_VDD.png`` and ``reports/ir_VSS.png`` map the drop of each
rail at that power.

Clocks
------

``clk`` runs at 115 MHz (8.695 ns) and enters on the west edge at
y = 709.80 um. Inside the edge it reaches the clock mux and the five
root gates, which are placed fixed in a column beside the pin, and the
tree is built below them. ``scan_clk`` enters 49.14 um below ``clk``,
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
     - 1.898 to 2.577
     - 0.679
     - 2.123
     - 1.302 to 1.610
   * - func (``clk``)
     - typ
     - 1.230 to 1.699
     - 0.468
     - 1.369
     - 0.842 to 1.083
   * - func (``clk``)
     - fast
     - 0.828 to 1.205
     - 0.378
     - 0.927
     - 0.570 to 0.769
   * - shift (``scan_clk``)
     - slow
     - 1.810 to 2.489
     - 0.679
     - 2.035
     - 1.214 to 1.522
   * - shift (``scan_clk``)
     - typ
     - 1.172 to 1.641
     - 0.468
     - 1.311
     - 0.784 to 1.025
   * - shift (``scan_clk``)
     - fast
     - 0.788 to 1.165
     - 0.378
     - 0.887
     - 0.530 to 0.729

Port budgets
------------

Every input is sampled by a register and every output is driven by a
register, except ``pix_ready``. In the one-cycle window behind a
classifier write it also follows ``pix_valid`` and bits 49:48 and 15:4
of ``pix_data`` through logic (see the interface document, Input
beats), so the timing models carry arcs from those pins to
``pix_ready``. That path uses the budgets of both ports, and the source
must not form ``pix_valid`` or ``pix_data`` from ``pix_ready`` in the
same cycle. The block's SDC gives the time that the chip may use
outside the block. Each budget is counted from the clock edge at the
block's reference register, which is the edge at the clock pin delayed
by the reference in the clock table above.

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

The delay from ``pix_valid`` and ``pix_data`` to ``pix_ready`` is
given below for func, on the flat block and on the model
(``reports/views.txt``). The longest path starts at ``pix_data`` and
the shortest at ``pix_valid``. The shift views give the same path
within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - corner
     - longest, block (ns)
     - longest, model (ns)
     - shortest, block (ns)
     - shortest, model (ns)
   * - slow
     - 1.087
     - 1.090
     - 0.578
     - 0.578
   * - typ
     - 0.674
     - 0.676
     - 0.360
     - 0.361
   * - fast
     - 0.439
     - 0.441
     - 0.244
     - 0.244

Your source of ``pix_valid`` and ``pix_data`` and your receiver of
``pix_ready`` therefore share one cycle with this path. Keep each side
within its budget of 3.5 ns. Your source must drive its pins within
3.5 ns of the reference edge, and your receiver may take at most 3.5 ns
from ``pix_ready`` to its register, setup included. With both budgets
used in full, the sign-off meets the path, and no path of the block
has less than 0.151 ns to spare in func at the slow corner.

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

``rst_n`` is asynchronous to the block and is sampled by a chain of four
flip-flops on ``clk``, of which the first two are the synchronizer. Hold
it low for at least four cycles of ``clk``, because a shorter pulse is
not guaranteed to reset the block. The Stowe-CSC interface document,
section Reset, gives the edges at which the outputs fall and rise.
``clk`` must run while ``rst_n`` is low. From power-up until ``e3`` of
the first reset the handshake outputs are undefined, so the neighbours
must not transfer before then. In scan shift the chain is bypassed and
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
   * - 0, 2, 3, 5 and 6
     - 907
   * - 1, 4 and 7
     - 906

To shift, hold ``test_mode`` and ``scan_en`` high and ``rst_n`` high,
and clock ``scan_clk`` at up to 20 MHz. ``test_mode`` steers the clock
mux to ``scan_clk``, and ``scan_en`` puts every scan flip-flop on its
scan input and opens every clock gate. The SRAMs see clock edges while
shifting but never an access. In functional operation ``test_mode``
and ``scan_en`` are static and must be low. ``make scan-shift``
flushes every chain on the final netlist.

The 48 spare flip-flops are not in the chains. Their clock, reset and
data pins are tied low, except those of the two that release 1.5.1
uses (``spare_16_flop`` holds ``DROP_DISABLE`` and ``spare_23_flop``
its strip copy). These two are clocked while shifting, since their
clock gates open with ``scan_en``, so after a load they hold values from
one and two shifts back. Response bit 40 (``u_front.u_ingress.resp_data[40]``)
and the four queued drop bits (``u_back.u_tiles.u_records.g_entry[0..3].data[0]``)
capture from them: model the two flip-flops in your patterns or mask
those five captures.

Memory test
-----------

Write 1 to BIST_CTRL (address 0x0110) bit 0 to start the memory test.
With no strip open, the write waits until the pipeline, the morphology
and the outputs are idle, and is then accepted. A start written inside
an open strip is accepted as a write to CONTROL, WIN_START, WIN_WIDTH,
COEF_COMMIT or COEF_READ_ADDR is (see the interface document, When
settings take effect), and is refused. BIST_STATUS (0x0111) bits 1:0
then read 3 and nothing else changes. End the strip with eos or CONTROL
bit 0 and write again.

The test runs March C- on all ten SRAMs at once, with
``pix_ready`` low throughout. A read of BIST_STATUS sent after the start
is accepted once the test has ended, and bits 1:0 then read 2. Bit 2 is
high when every SRAM passed, and bits 12:3 hold the fail flags of
``coef_a0`` to ``coef_a3``, ``coef_b0`` to ``coef_b3``,
``linebuf_class`` and ``linebuf_mask``, in that order. The test leaves
every coefficient word at zero, so reload the coefficients before
imaging.

Every SRAM is accessed every other cycle during the test, which is the
heaviest load of the block. The test draws more than full load: its
memories take four times their full-load power, while the cells, with
the pipeline standing still, take a quarter of theirs. Budget the
chip's supply for 43.5 mW while the test runs, and for 37.7 mW at
full load.

.. list-table::
   :header-rows: 1

   * - figure
     - memory test
     - full load
   * - total power (mW)
     - 43.46
     - 37.73
   * - SRAMs (mW)
     - 35.77
     - 8.80
   * - cells (mW)
     - 7.70
     - 28.93
   * - worst drop, ``VDD`` (mV)
     - 3.37, 0.56 of full load's
     - 6.02
   * - worst drop, ``VSS`` (mV)
     - 2.17, 0.35 of full load's
     - 6.14

The test's worst drop lies beside the clock entry on the west edge,
near y = 707 um, and full load's in the east strip near the south-east
SRAM. The
SRAMs draw their current at their supply bars, which the Metal5 straps
over them join to the TopMetal1 straps close by, so the test drops far
less than full load although it draws more. Its power comes from the
first March C- pass of the bist run (25,800 to 110,900 ns), at the
typical corner.

Power modes
-----------

Power is measured by the sign-off's power analysis on the final
netlist with its extracted parasitics, at the typical corner, from the
activity of each testbench run's steady traffic. The analysis weighs
each SRAM's read and write energy by the product of its enables' duties,
which gives an SRAM read on one cycle in eight about an eighth of its
power, so each run adds the access energy of the reads and writes that
its activity holds, priced with the Liberty's energies (68.9 pJ a read
and 80.0 pJ a write of a coefficient SRAM, 26.0 and 33.4 pJ of a line
buffer). The SRAMs' column holds it. The idle and window limits apply
to cell power, with the SRAMs left out.

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - cells (mW)
     - SRAMs (mW)
     - clock network (mW)
     - cells against full load
   * - full load (``workload``)
     - 37.73
     - 28.93
     - 8.80
     - 6.93
     -
   * - idle
     - 1.164
     - 1.160
     - 0.003
     - 1.003
     - 4.0% (at most 15%)
   * - 512-pixel window
     - 10.71
     - 8.44
     - 2.27
     - 2.54
     - 29.2% (at most 45%)
   * - memory test
     - 43.46
     - 7.70
     - 35.77
     - 3.17
     -

In idle every root gate is closed, and the clock network up to them is
most of what remains. In the window run none of the 10 memory-test
gates, the 7 coefficient staging and write-data gates and the 102
configuration gates opens (``make gate-activity``).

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
       frame cells, which are empty in the kit too), 262 cells equal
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
       and the delay of the path from ``pix_valid`` and ``pix_data``
       to ``pix_ready`` on a line of its own, timed on the flat block
       and again on the model in a top that holds only the abstract and
       the model, with the same SDC and the same parasitics. They must
       agree within 10 ps, and agreed within 5.4 ps (the path within
       3.0 ps).
   * - netlist
     - the final layout
     - eight chains traced from ``scan_out`` back to ``scan_in``, all
       7,253 scan flip-flops on them, the 48 spare flip-flops left out
   * - parasitics
     - the flow's last extraction, with the platform's rules and the
       kit's cut resistances, as the sign-off extracts, with each
       corner's scale folded into the values
     - the sign-off's parasitics check finds every one of the 48,757
       loaded nets annotated in its own extraction of the same layout
   * - constraints
     - the block's SDC of each mode, as the sign-off reads it
     - the sign-off's sdc, constrained and exceptions checks (run 35)

The three parasitics files hold one extraction. The flow writes the
slow and fast corners as the typical extraction with the corner's scale
in the ``*C_UNIT`` line (1.12 and 0.88 pF), as the sign-off's own
extraction does. ``scripts/spef_units.py`` folds that scale into every
capacitance and writes ``*C_UNIT 1 PF``, so any reader takes the files
as they are. It checks that the total it writes is the scale times what
it read, and reports the totals in ``reports/spef_CORNER.txt``. They are
727.9 pF at the slow corner, 649.9 pF typical and 571.9 pF fast. The
slow total is 2.3% more than the 711.2 pF of the sign-off's own
extraction, which uses another extraction engine.

Open points
-----------

The whole sign-off of this layout (run 39) passes every check but one
goal, DRC and LVS with the kit's decks, the frozen check of the change
and a mutant score of 26 of 30 included, and every own check of the
project, with a setup slack of 0.151 ns in func at the slow corner and a
hold slack of 0.085 ns in func (0.099 ns in shift) at the fast corner.
One item is open: the cleaned-latency goal of ``test=classifier`` (99
cycles against 64), caused by that run's register beats between the
pixels a code depends on (see the project's open items). The starting
utilization of the frozen outline is 55.4% with the spare cells, which
meets the 56% target.

Release 1.0 holds fault R2 of the design review, in which the second
pixel of a line that follows a COEF_COMMIT and classifier writes waits
four cycles longer than the interface document allows. Releases 1.1,
1.2, 1.2.1, 1.3, 1.4, 1.5 and 1.5.1 are free of it, because commit
02950b7 fixes it.
