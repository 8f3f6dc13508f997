Stowe-CSC specification
=======================

Stowe-CSC screens one 2,048-pixel detector module of a pushbroom
imager for cloud. Every pixel is calibrated, classified by a decision
tree and a small network, cleaned by a 3x3 erosion and a 5x5 dilation,
and counted into 64x64 tiles whose records tell the compressor which
tiles to drop. The block runs on one clock, ``clk``, at 115 MHz
(8.695 ns) on IHP SG13G2 and is laid out flat as one level,
``stowe_csc``. What is seen at its ports and registers is specified in
the Stowe-CSC interface document; this document gives the design
behind it, its floorplan and its clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``ingress``, ``beat_port``
     - port registers, beat decoder, column, line and strip state,
       window, credit, configuration bus, read responses
   * - coefficient banks A, B
     - ``coef_bank``, ``coef_prefetch``, ``secded_encode``,
       ``secded_decode``, ``sram_512x64``
     - four 512x64 macros each, two-column read-ahead, SEC-DED, staging
       and read-back registers
   * - calibration
     - ``calibration``
     - gain and offset for four bands, clamp
   * - feature unit
     - ``features``
     - differences, normalized-difference tests, network features,
       test registers
   * - decision tree
     - ``decision_tree``
     - five levels, node and leaf registers
   * - network
     - ``network``
     - ``HIDDEN_UNITS`` hidden units, four outputs, argmax, weight
       registers
   * - classifier
     - ``classifier``, ``write_line``
     - tree and network side by side, final class, write line
   * - morphology
     - ``morphology``, ``sram_256x32``
     - input queue, line and strip slots, erosion, dilation, two line
       buffers
   * - tile statistics
     - ``tile_stats``
     - 32 tile counters, completion, record queue, read-response order
   * - output streams
     - ``class_out``, ``tile_out``
     - unfiltered and cleaned queues, beat assembly, tile stream
   * - memory test
     - ``march_bist``
     - March C- over all ten macros through their BIST ports
   * - clock control
     - ``clock_ctrl``, ``clock_mux``, ``clock_gate``, ``reset_sync``
     - clock mux, root gates, reset synchronizer

``stowe_csc`` joins them. The SRAMs, clock gates, the clock mux and the
reset synchronizer are reached only through their wrappers.

Pipeline
--------

The pixel port ends at the west edge, in ``beat_port``. The ingress
decides in the cycle before acceptance whether it can take the
presented beat, and the flip-flop ``ready_q`` carries that decision to
``pix_ready``. A beat register takes bits 53:0 of a beat in the cycle in
which it is first presented, a valid bit follows it until it goes on,
and the decision flags (kept, discarded, strip start, write, read) are
registered with the decision. A copy of the decision, ``beat_ready``,
lets the beat in the register go on. Because a presented beat must hold
while ``pix_ready`` is low, and ``ready_q`` rises only from a decision
on the presented beat, the beat register holds the accepted beat in
every cycle in which a decided beat is accepted. Every update when a
beat goes on (line and strip state, ``s0``, the configuration bus, the
read-ahead, the frame error counter) therefore takes the beat from the
beat register and the strobe from ``beat_ready``, both flip-flops at the
west edge. ``ready_q`` drives only the gate in front of the pin, and no
path from a port reaches a register outside the west strip. Logic that
acts on a waiting beat before its acceptance (refetch requests, the
markers ahead of a strip start or a restarted line) also reads the beat
register, one cycle after the beat is first presented.

Classifier writes run at up to one a cycle. A third flip-flop beside
``pix_ready``, ``grant``, opens a window of one cycle in which a
presented write to 0x0010 to 0x008F (a classifier write) is taken at
once. The pin ``pix_ready`` is the OR of ``ready_q`` and ``take_now``,
which is ``grant`` and ``pix_valid`` and a decode of bits 49:48 and 15:4
of ``pix_data``. So the block never takes a beat that it has not seen,
and any other beat presented in the window waits for its own decision.
``grant`` is set when a classifier write goes on and no new beat enters
the beat register beside it, or when the classifier write taken or held
in this cycle is decided to go on at the next edge. The beat register
is then empty at the window's edge, or its held write goes on at that
edge, and ``ready_q`` is low, which simulation asserts. A beat taken
in the window enters the beat register as a held beat (flag ``held``),
and the ingress decides on it in the same cycle from the pins. If the
decision is yes, it goes on at the next edge, one edge after its
acceptance, and the next window opens. If no (the read-ahead issues a
queued coefficient read in that cycle), it stays held, ``pix_ready``
stays low, and the ingress decides again in each cycle from the beat
register. Only a held beat is ever decided from
the beat register, and a held beat is always a classifier write.

While a held write goes on, the new beat at the pins is decided in the
same cycle. A classifier write changes nothing that a decision reads
except the wait of reads, so a read presented then is decided in the
next cycle and every other beat at once. A pixel so decided goes on one
edge behind the write. The write line allows that, since every tap
lands its write at the first edge that reads its register, so a pixel
in the stage right behind a token already sees the new value. A write
still follows a pixel by two edges at least, since no window opens
behind a pixel. Pixels are never held, so every pixel goes on at the
edge that accepts it and its latency is unchanged. The read-ahead
issues a queued coefficient read only in a cycle in which no beat goes
on or only a classifier write, which reaches no bank, and no decision
is yes in that cycle, so a run of classifier writes yields one cycle to
each queued read. ``held`` keeps the ingress busy, so the calibration
branch stays awake for a held beat. A window lasts one cycle and always
follows a cycle in which the ingress was busy, so it never keeps the
branch awake by itself.

The path from the pixel port through ``take_now`` to ``pix_ready`` is
timed against both port budgets. Of the 8.695 ns period, 3.5 ns go to
the source, 3.5 ns to the receiver of ``pix_ready`` and 0.26 ns to clock
uncertainty, which leaves 1.435 ns inside the block at the slow corner,
less the 5% derate. The decode is an input buffer, a few gates and the
output buffer, placed between the pins. ``ready_q`` and ``grant``, the
flip-flops that also feed ``pix_ready``, sit with the other port
registers at the west edge.

The decode logic in front of the port registers spans the strip, so a
weak gate can end up driving a long wire. The placement puts a buffer
beside every driver in the input ports' logic whose net switches slower
than 0.3 ns at the slow corner. Such a net is timed with a shielded
load, which the block's timing model does not reproduce. One of them, a
three-input NAND driving 280 um of wire in the pixel decode, left the
model of the slow corner 11 ps pessimistic against the flat block.

One more register sees ``pix_valid``: the root enable of the
calibration branch, beside the clock entry at the west edge. A beat
presented to an idle block can be accepted two edges later, and its
read-ahead request is taken by the bank wrappers at that edge, so the
branch must wake from the port itself. Taking the wake from the beat
register instead would hold every such beat one cycle longer.

Stages are counted in clock edges from the edge ``0`` at which a beat
is accepted. Every stage register is named ``sN_...`` after its edge. The pipeline from the ingress to the classifier never stalls.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - -1
     - beat register and decision flags, ``pix_ready`` high
     - ingress, at the west edge
   * - 0
     - ``s0``: beat, column and flags
     - ingress
   * - 1 to 3
     - ``s1`` to ``s3``: two multiply stages, offset and clamp
     - calibration
   * - 4, 5
     - ``s4``, ``s5``: differences and products, comparisons and
       features
     - feature unit
   * - 6 to 10
     - ``s6`` to ``s10``: tree levels 1 to 5; network products, sums,
       activation, output layer, argmax
     - classifier
   * - 11
     - ``s11``: final class
     - classifier
   * - 12
     - unfiltered queue and morphology input queue
     - output streams, morphology
   * - 13
     - ``cls_data`` register, ``cls_valid`` high
     - output streams

The class beat is transferred at edge 14 when ``cls_ready`` is high,
which gives an unfiltered latency of 14 cycles against the limit of 16.
The output registers ``cls_data``, ``cls_valid``, ``tile_data`` and
``tile_valid`` drive the east pins directly. ``cls_ready`` reaches only
the read pointers and fill state of the two queues in ``class_out`` and
the gates of its output registers. ``tile_ready`` reaches the
registers of ``tile_out`` and the read pointer, fill state and
records-ahead counter of the record queue in the tile statistics. All
of them lie in the east strip.

Each stage carries a 17-bit sideband with the token beside its data:

.. list-table:: Sideband ``sb``
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - column
   * - 11
     - sol
   * - 12
     - eol
   * - 13
     - sos
   * - 14
     - eos
   * - 15
     - marker: no pixel; ends the open line, and with eos set the open
       strip too
   * - 16
     - ECC double error of the column's words (set by calibration)

A token is either a kept pixel or a marker. The ingress issues a marker
for CONTROL bit 0, for a strip start while a strip is open, and for a
sol while a line with fewer than ``W`` pixels is open. Markers pass through the pipeline untouched
and go only to the morphology.

Flow control
~~~~~~~~~~~~

Both queues at edge 12 hold 16 entries. The ingress counts the tokens
in stages ``s0`` to ``s11`` and for one cycle after they leave
``s11``, and accepts a pixel only if the unfiltered queue has room for
every pixel so counted plus this one, and the morphology input queue
for every token so counted plus this one. The output units report their
free entries (``unf_space``, ``morph_space``) from registers, one cycle
late, and the extra cycle of counting covers that lag. A marker takes
credit like a pixel: the beat that causes it waits for room.

After a line that ends short, the ingress holds the next pixel until
the morphology is idle, so the padding slots never pile up behind later
pixels and the cleaned latency of those pixels stays bounded. A sol
that arrives while a line with fewer than ``W`` pixels is open is held
the same way, behind a marker that ends the open line. A line of ``W``
pixels is complete without its eol, and the morphology ends it by
count.

The morphology is decoupled from the pixel pipeline by its input
queue. It runs one slot a cycle at most: a slot is a pixel, a padding
pixel, one of the three end-of-line slots after every line, or a slot
of the three zero lines after every strip. It stops while the cleaned
queue is full or while the tile counter that its next cleaned pixel
reaches still holds a record that has not been queued. Its input queue
then fills and the ingress stops accepting pixels. Nothing in front of
the morphology waits for a line that has not arrived, so the flow
cannot deadlock.

Configuration bus
~~~~~~~~~~~~~~~~~

Every unit keeps its own registers and decodes its own addresses. The
ingress issues an accepted write in the following cycle, from edge 0 to
edge 1, as ``cfg_we``, ``cfg_addr[15:0]`` and ``cfg_wdata[31:0]``, and
every unit outside the classifier takes it from there at edge 1. A
write to a classifier register (ND_TEST to OUTPUT_BIAS) is flagged with
``cfg_line`` as well and enters the write line, ``write_line``, a delay
line of its own beside the stage registers. The line moves the flag,
the low byte of the address and the data one stage an edge, so a write
token keeps the slot of its beat: at least two stages behind the pixel
ahead of it, and at least one stage ahead of the pixel behind it. No
write waits for earlier pixels to leave the pipeline.

A write lands at edge ``e`` when the register holds the new value from
edge ``e`` on. Such a register takes the write from stage ``e - 1`` of
the line, where the ``cfg_we`` cycle counts as stage 0. Let ``U`` be the
edges, counted from a pixel's acceptance, at which stage registers load
through logic that reads the register. A write goes on at least two
edges after the pixel ahead of it and at least one edge before the
pixel behind it, so a write that lands at ``e`` leaves the old value to
every edge of the pixels ahead and the new value to every edge of the
pixels behind exactly when ``max(U) - 2 <= e <= min(U)``. Each register
takes its write at the first edge that reads it:

.. list-table::
   :header-rows: 1

   * - registers
     - read at edges ``U``
     - lands at edge
     - line stage
   * - ND_TEST
     - 4 (bands), 5 (threshold)
     - 4
     - 3
   * - TREE_NODE 0 to 2
     - 6
     - 6
     - 5
   * - TREE_NODE 3 to 6
     - 7
     - 7
     - 6
   * - TREE_NODE 7 to 14
     - 8
     - 8
     - 7
   * - TREE_NODE 15 to 30
     - 9
     - 9
     - 8
   * - TREE_LEAF
     - 10
     - 10
     - 9
   * - HIDDEN_WEIGHT
     - 6 (low half, row count), 7 (high half)
     - 6
     - 5
   * - HIDDEN_BIAS
     - 6
     - 6
     - 5
   * - OUTPUT_WEIGHT, OUTPUT_WEIGHT_HIGH
     - 9 (low slots, row counts), 10 (high slots)
     - 9
     - 8
   * - OUTPUT_BIAS
     - 9
     - 9
     - 8

A tree level looks up both children of its node one edge before it
compares them, which is why nodes 1 and 2 are read with node 0 at edge
6 and the last level's nodes at edge 9. Simulation asserts the rule for
every group: no pixel is in ``s3`` when an ND_TEST write lands, in
``s5`` when a HIDDEN_WEIGHT write lands or in ``s8`` when an
OUTPUT_WEIGHT write lands, no pixel is in the stage of a write token,
and no pixel is one stage ahead of one.

The line ends at stage 9 and keeps only the data bits that a later
stage reads: 32 up to stage 5, 24 from stage 6 to 8 at six hidden units
(the output weights) and 3 at stage 9 (a leaf). It runs on
``clk_core``, and each stage has its own gate that opens only for a
token, so a write moves on while the classifier branch is stopped.

The other registers are read when the ingress and the read-ahead decide
on the next beat, at its edge -1, and at its acceptance, edge 0. A write
that lands at edge 1 is therefore one edge late for the beat right
behind it if the ingress or the read-ahead acts on it. CONTROL,
WIN_START, WIN_WIDTH, COEF_COMMIT, COEF_READ_ADDR and BIST_CTRL keep
the interlock that every write used to have: such a write is accepted
only while the read-ahead is idle (``config_busy`` low), ``pix_ready``
stays low for the next three cycles, and after that the read-ahead's
busy state holds pixels until its refetch or read-back is done. The
read-ahead's queued reads go out in cycles in which no beat can go on
and no bank was accessed in the cycle before. Of the writes on the
configuration bus, only COEF_COMMIT, COEF_READ_ADDR, WIN_START and
WIN_WIDTH hold them back, because they access a bank or invalidate the
slots, so a refetch goes on under a run of other writes and the pixels
behind the run find their words read. The
staging registers COEF_STAGE_LOW, COEF_STAGE_HIGH and COEF_RAW are read
only by a later commit, and CLOUD_CLASSES and DROP_THRESHOLD only at a
strip start, both at least two edges after the write lands, so these
take two cycles like a classifier register. The error counters count a
pixel's words at edge 1 and FRAME_ERRORS counts a discarded pixel at its
acceptance, edge 0, so a CONTROL write that clears them at edge 1 falls
after every earlier pixel and before every later one.

For a read the ingress holds ``cfg_addr`` and pulses ``cfg_re`` from
edge 0 to edge 1. Every unit drives ``*_rdata[31:0]`` and ``*_rhit`` for
that address from its registers, and the ingress captures their OR at
edge 1, which is the state after edge 0. A read is accepted only once
the previous response has left and at least ten edges after the last
write to a classifier register, when that write has landed. Units that
hold strip settings copy them on ``strip_start``, a pulse from the
ingress when a strip starts and everything behind it is idle.

Memories
--------

Every SRAM sits in a wrapper (``sram_512x64``, ``sram_256x32``) that
holds the macro's enable flip-flops, its clock gate and the register
that captures its read data. The line-buffer wrappers also hold the
address and data flip-flops in front of their macro. A coefficient
bank holds one set of address, write data, test address and background
flip-flops for its four macros, for 498 fewer flip-flops. The address
loads on every functional request, the write data only on a write, and
the test address and background on every test request, each under a
clock gate of its own. Only the macro whose enable flip-flop is set
samples them, so the four macros see what their own registers would
hold. A read leaves the write data as it was, which the macro ignores
with its write enable low, so the 128 data flip-flops of the two banks
are not clocked while coefficients are only read.

.. list-table:: Wrapper timing
   :header-rows: 1

   * - edge
     - event
   * - t
     - the unit presents ``req``, ``we``, ``addr`` and ``wdata`` during
       the cycle before
   * - t
     - the input flip-flops (the bank's, for a coefficient macro) and
       the wrapper's enable flip-flops take them; the macro's clock gate
       opens
   * - t+1
     - the macro reads or writes
   * - t+3
     - ``rdata`` is captured, and ``rdata_valid`` is high in the
       following cycle

The path from the macro's clock to the capture register is a two-cycle
path. It holds because the wrapper never accesses its macro on two
consecutive cycles and the capture register loads only two edges after
the access. The wrapper asserts both in simulation. Clock to
``A_DOUT`` is 6.42 ns on the 512x64 macro and 5.13 ns on the 256x32 at
the slow corner, against 8.695 ns less 0.26 ns of uncertainty and the
5% derate, which leaves no room for a single-cycle read through the
bank's multiplexer.

The input flip-flops have no reset, so a reset cannot change the
address or data in the macro's setup and hold window. ``A_MEN`` is
high only on cycles that read or write, and the macro's clock gate
opens on the same condition. ``A_DLY`` is tied high and both bit masks
are all ones. ``A_BIST_EN`` changes only with two free cycles on either
side. The input flip-flops are scan cells and shift random bits, so
while the gates' test enable is high (scan shift, and reset) the
wrapper forces ``A_MEN`` and ``A_BIST_MEN`` low. The macro may then see
clock edges but never an access, so scan shift never reaches a memory
and a reset never starts one.

The wrapper also compares read data in BIST mode: the expected value is
one background bit repeated over the word, and a mismatch sets a sticky
fail flag that ``bist_clear`` resets.

Clocks, gating and reset
------------------------

``clock_ctrl`` selects ``scan_clk`` with ``test_mode`` in a
``clock_mux`` and drives the always-on branch ``clk_core``. Five root
gates hang from it, beside the clock entry:

.. list-table::
   :header-rows: 1

   * - root gate
     - branch
   * - ``gclk_cal``
     - coefficient banks, calibration
   * - ``gclk_cls``
     - feature unit, classifier
   * - ``gclk_morph``
     - morphology
   * - ``gclk_out``
     - tile statistics, output streams
   * - ``gclk_bist``
     - memory test

The ingress, the configuration registers of every unit and the clock
control stay on ``clk_core``. Every configuration register bank,
every pipeline stage, every stage of the write line, every tile
counter, every macro clock, the ingress capture register and the beat
register has its own gate below that. All gates are
``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en`` on the test
enable.

The clock mux and the five root gates are placed fixed beside the
``clk`` pin, within 30 um of it, and neither the tree builder nor any
repair may change them. The tree is built below them. To balance the
branches, the tree builder hangs the root gates of the shorter branches
deeper in the tree of ``clk_core``, whose buffers run in every cycle
anyway for the ingress and the configuration gates.

The registers behind one gate stand far apart, because each unit's
stages follow its data across the die, so the tree's leaf clusters
hold up to eight registers of one gate (the Liberty's fanout limit)
within 300 um, and its leaves aim at a slew of 160 ps at the slow
corner. Clusters of 60 um held three registers a leaf on average and
needed twice the buffers (runs 28 and 29). A cluster can hold registers
on both sides of a macro row, whose routed leaf then runs round the row,
so the functional ECO bounds every register's clock-pin slew at 0.19 ns
at the slow corner, about 135 ps at the typical one against the
sign-off's 150 ps, and buffers the registers of a leaf that misses by
far (run 30). On the layout of release 1.4 (run 31, ``make
report-clock``) the mux drives 156 clock pins, the five root gates
among them, through 57 buffers, none of which serves a root gate
alone.

Each root enable is one flip-flop on ``clk_core`` whose output goes
straight to its gate. It is set from registered state, one cycle
ahead: the unit's own busy state, and the work that the unit in front
of it will hand over within the next two edges. The ingress knows all
pipeline work in advance from its token count. The east units register
their busy state where they are, so that it has a full cycle to cross
to the gates at the west end.

``reset_sync`` samples ``rst_n`` in a chain of four flip-flops. The
first two are the synchronizer. The second drives ``rst_early_n``, and
the fourth drives the internal reset for assertion and release alike,
so a reset never starts in the middle of a cycle. While ``rst_early_n``
is low the handshake outputs are held low and every clock gate is open
(its test enable is ``scan_en`` or ``rst_early_n`` low), so that gated
registers see clock edges while the reset acts and no transfer meets
the reset two edges later. ``test_mode`` bypasses the chain.

Sizes and margins
-----------------

Cell budget
~~~~~~~~~~~

``HIDDEN_UNITS`` is set from the first synthesis of the full design at
the slow corner. Each hidden unit costs about 1,400 cells, more than the
plan's 1,000, because every unit keeps its eight 4-bit weights, its
bias and two cycles of products in flip-flops.

.. list-table::
   :header-rows: 1

   * - ``HIDDEN_UNITS``
     - cells
     - flip-flops
     - area without macros (um2)
   * - 6
     - 37,175
     - 7,372
     - 652,227
   * - 8
     - 39,905
     - 7,594
     - 687,032
   * - 12
     - 45,765
     - 8,062
     - 763,784

Six hidden units come nearest the planned 33,000 cells, and no value
from 6 to 12 reaches it: the other units alone take 29,000 cells. The
build uses six. The largest units at six hidden units are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - network
     - 8,263
     - 886
     - 116,415
   * - tile statistics
     - 5,409
     - 1,207
     - 98,130
   * - calibration
     - 4,745
     - 502
     - 65,129
   * - feature unit
     - 3,881
     - 402
     - 53,163
   * - decision tree
     - 3,184
     - 1,000
     - 71,473
   * - ingress and read-ahead
     - 4,491
     - 801
     - 76,380
   * - coefficient banks (logic of both)
     - 2,243
     - 1,312
     - 73,495
   * - morphology
     - 1,833
     - 550
     - 39,592
   * - output streams
     - 1,281
     - 550
     - 34,565

Flip-flops are 20% of the cells but 55% of the logic area, because the
kit has only resettable flip-flops of 49 um2 (64 um2 as scan cells).

The beat register and the write line came after the first synthesis.
Synthesis of the current RTL at six hidden units gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - area without macros (um2)
     - gated flip-flops
   * - first synthesis
     - 37,175
     - 7,372
     - 652,227
     - 99.66%
   * - with beat register and write line
     - 39,564
     - 7,749
     - 685,153
     - 99.64%
   * - with refetches under writes
     - 37,905
     - 7,749
     - 672,897
     - 99.64%
   * - with shared bank registers
     - 39,070
     - 7,253
     - 657,057
     - 99.59%
   * - with the banks' write-data gate (current)
     - 37,183
     - 7,253
     - 644,283
     - 99.59%

Of the 377 new flip-flops, 316 are the write line (five stages of 41
bits, three of 33 and one of 12) and 61 are in the ingress: the beat
register and its valid bit, the copy of ``pix_ready``, the four-bit
wait of reads behind classifier writes and ``cfg_line``. The line takes
331 cells and 15,834 um2, and the ingress grows by 377 cells and
5,605 um2. The other 1,681 cells and 11,487 um2 come from other units
that synthesis sizes differently for the changed paths. The change to
the read-ahead's arbitration that followed (refetches go on under writes
that leave the banks alone) gave most of them back: synthesis found
more time on the read-ahead's paths and sized them down.

The current RTL registers each coefficient bank's address, write data,
test address and background once for its four macros (see Memories),
which takes out 498 flip-flops and 12 clock gates. Synthesis now also
builds fan-out trees as timing needs them, because layout keeps the
netlist's buffers. The netlist then has more cells but less area: the
trees are built of small inverters in place of buffers. Run 24 in
``runs/`` breaks the area down by unit and by class, and run 26 gives
the result. The write-data gate of each bank (release 1.4) adds two
clock gates and changes no flip-flop, but synthesis drew the netlist
anew and came out 1,887 cells and 12,774 um2 smaller, mostly in
buffers and inverters; it is slower after the clock tree, where the
flow resizes about 3,200 cells to hold setup (run 29).

Outline
~~~~~~~

The outline was derived once, at RTL freeze, from the netlist of that
time. With every flip-flop at its scan size, the six-unit netlist had
759,432 um2 of cells, which at 56% needs 1,356,128 um2 of free area.
The macros (1,299,800 um2) and their keep-outs (20 um on faces that
meet logic, 40 um across a bank channel) cover 1,674,161 um2, so a
rectangle of 1.5:1 with that free area is 2137.44 by 1425.06 um once
rows and sites are snapped (3,045,980 um2). The bank rows are 1,569 um
long, which leaves a west strip of 203 um and an east strip of 361 um,
and the central band is 417 um high between the inner rows.

The floorplan now takes this outline as fixed figures and reports the
utilization that results. The beat register, the write line and
synthesis of the changed units took the netlist of release 1.2.1 to
785,626 um2 of cells at scan size, a starting utilization of 57.3%
(see finding W6 of the design review). The shared bank registers and
the fan-out trees of release 1.3 brought the netlist back to 762,529
um2 in the 1,371,463 um2 of free area (55.6%, run 26). The netlist of
release 1.4 holds 749,755 um2, a starting utilization of 54.7% against
the 56% of the rule (run 31). Release 1.5 adds the metal revision and
48 spare groups (see Spare cells), whose area counts in the starting
utilization: 759,617 um2, or 55.4%. It places at 59.0% and routes with
no overflow. ``make check-floorplan`` fails on a starting
utilization over 56% unless the pending file lists it.

The placement of the release layout is shown below, each cell coloured
by its unit, with the macros and their keep-outs. The pixel stream
enters at the west edge, runs through calibration, features, the tree
and the network in the central band, and reaches the morphology, tile
statistics and output queues in the east strip. The bank logic and the
read-ahead fill the channels between each bank's two macro rows. The
picture is drawn by ``make placement-picture``.

.. image:: placement.png
   :width: 640

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a late change of the logic can
be made in the metal layers alone, with the base layers unchanged. One
group holds the cells that small fixes most often need:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - two ``nand2_1``, two ``nor2_1``, two ``inv_1``
     - any two-level function of a few inputs
   * - ``a21oi_1``, ``o21ai_1``
     - an AND or OR into an existing term
   * - ``mux2_1``, ``xor2_1``
     - a selection or a comparison
   * - ``buf_2``
     - a long new net
   * - ``sdfrbpq_1``
     - a new register bit with reset and scan input
   * - ``tiehi``
     - a constant 1
   * - ``antennanp``
     - a diode for a net whose antenna ratio a change breaks

Every input of a group is tied low, eight inputs to a ``tielo`` cell
(the Liberty's fanout limit), so each group also has four ``tielo``
cells, whose spare loads give a constant 0. A group holds 18 cells and
205 um2. Outputs are left open. The gates and ties are marked
``dont_touch``, so that repair neither resizes nor removes them. The
flip-flop is not marked, because a ``dont_touch`` flip-flop stops the
clock tree builder. Its clock, reset, data and scan pins are tied low,
so it is held in reset with no clock. It is therefore no sink of the
tree, starts and ends no timed path, has no clock domain and no
asynchronous input, and holds a known value in four-state simulation.
Spare flip-flops stay out of the scan chains, which keep eight chains
of 906 and 907 flip-flops. A flip-flop that a change takes into use is
connected to the clock, reset and data nets of its new function and is
not scanned (release 1.5.1 uses two, see Changes in metal alone).

A group stands at each 200 um pitch of every column of free rows and
in each channel between the macro rows, 48 groups in all: 7 in the west
strip, 14 in the east strip, 8 in each of the two bank channels and 11
in the central band. The stage script finds these regions from the
placement keep-outs and the macros of the floorplan, so no group sits
over a macro or its keep-out, and places the groups after the first
global placement, before legalization. A logic cell is then at most
about 100 um from a group in each direction.

The pitch is the smallest that keeps the starting utilization under
the 56% rule: the 9,841 um2 of the 48 groups raise it from 54.7% to
55.4%, and a 150 um pitch would need twice as many groups and exceed
56%. At that pitch an ECO net runs about 200 um from its source to a
spare and as far again to its loads. With 0.173 fF/um of wire, a net of
400 um driven by an ``inv_1`` at the slow corner costs 0.45 ns and
rises in 0.48 ns, against the 8.695 ns period and the Liberty's 2.5 ns
limit. A net across the die (1,600 um) costs 1.35 ns on an ``inv_1``
and 0.79 ns on the ``buf_2``, whose slew then stays under 0.9 ns.

The spare cells are named ``spare_G_ROLE`` (for example
``spare_12_nand2_0`` or ``spare_12_flop``), and their ties
``spare_G_tie_K`` on nets ``spare_G_low_K``. Their leakage is part of
every power figure. Spare flip-flops are left out of the gated share,
with their count printed, because they have no clock.

Metal revision
~~~~~~~~~~~~~~

Bits 15:8 of ``ID`` read an 8-bit metal revision, 0 in release 1.5.
Each bit comes from one cell of a pair in the ``metal_revision``
wrapper: a ``tielo`` and a ``tiehi`` placed side by side, both kept
through synthesis and marked ``dont_touch`` in layout, with the bit's
net on the cell of its value. A change of Metal1 to Metal5 alone moves
the net to the other cell and so sets the bit either way. A change in
metal alone raises the revision by one.

Changes in metal alone
~~~~~~~~~~~~~~~~~~~~~~

A change asked for after the base layers are committed is made on the
routed database of the release, whose RTL, scripts, bench and sign-off
configuration stay as they are, so that ``make`` rebuilds that
database. The change itself lives in ``eco/``: patches of the RTL, the
reference model and the bench, which ``make eco-tree`` applies to a
copy of the checkout in ``build/eco/tree``, where the cases are
written anew from the changed model. The changed RTL is synthesized in
the copy, and the equivalence check proves the changed layout equal to
that netlist.

No tool computes the patch. ``eco/eco_plan.py`` finds the nets that the
new logic reads on the release's routed netlist: the named registers'
pins, and a net that equals a given function of the configuration
address, found by evaluating every net whose cone holds only the
address registers over all 65,536 addresses. The stage script
``flow/eco_metal.tcl`` then takes the spares nearest the logic they
join, moves pins from net to net, removes the wiring of every net whose
pins changed, and routes those nets again from an incremental global
route. It adds, removes, moves and resizes no cell, and it fails if the
cell count changes. The changed layout has its own sign-off
configuration, ``signoff/stowe_csc_eco.toml``, which includes the
release's and adds a ``[frozen]`` table against the release's routed
DEF (base layers, ports, pins, pin order, outline, and TopMetal1 and
above unchanged) and goals that hold the added, removed, moved and
resized cells at zero.

Release 1.5.1 is the first such change. It adds ``DROP_DISABLE``, bit 8
of ``DROP_THRESHOLD``, and sets the metal revision to 1:

.. list-table::
   :header-rows: 1

   * - function
     - cells used
     - connections
   * - ``drop_disable``, written with the threshold
     - a spare flip-flop
     - data from write-data bit 8, clock and reset of
       ``drop_threshold[0]``
   * - ``disable_active``, the strip's copy
     - a spare flip-flop
     - data from ``drop_disable``, clock and reset of
       ``threshold_active[0]``
   * - the record's drop bit cleared while the copy is set
     - a spare ``mux2_1``
     - the comparison on ``A0``, its tied-low input on ``A1``,
       ``disable_active`` on ``S``, output to the four queue entries'
       drop bits
   * - read-back in bit 8 of the response
     - a spare ``a21oi_1`` and ``inv_1``
     - the address hit of ``DROP_THRESHOLD`` and ``drop_disable`` ORed
       into the data input of the response register's bit 40
   * - metal revision 1
     - the pair of bit 0
     - the bit's one load moved from the ``tielo`` to the ``tiehi``

The two flip-flops are not in the scan chains. They are clocked during
shift, since their gates open with the test enable, so after a load
they hold values from one and two shifts back, and five scanned
flip-flops (the response bit and the four drop bits) capture from them.
A test program must model them or mask those five captures.

Memory read timing
~~~~~~~~~~~~~~~~~~

At the slow corner the 512x64 macro's clock to ``A_DOUT`` is 6.42 ns,
6.74 ns with the 5% derate, against 8.435 ns of period less
uncertainty. The 1.7 ns left must hold the output wire, the bank's 4:1
selection and the capture flip-flop's setup, which does not fit, so the
capture register takes the word two cycles after the read edge. The
read for column ``k+2`` is requested in the cycle that accepts pixel
``k``, reaches the macro one edge later and is captured two edges after
that, so the corrected word is in the queue four edges after the
acceptance, when pixel ``k+2`` can first arrive.

Latency
~~~~~~~

The pipeline table gives an unfiltered latency of 14 cycles against
16, which leaves two cycles of margin.

A pixel's slot fires in the morphology twelve edges after the pixel is
accepted, and the cleaned codes that the slot completes are transferred
five edges later through the morphology and the output register. The
code of pixel ``(r, c)`` is completed by the slot of ``(r+3, c+3)``, so
in a strip of lines of ``W`` pixels it leaves 17 cycles after the
acceptance of ``(r+3, c+3)``. For the last three columns the three
end-of-line slots after the line's last pixel complete it, at one slot
a cycle, so the code leaves ``c + 21 - W`` cycles (18 to 20) after the
acceptance of ``(r+3, W-1)``. For the last three rows of a strip of
``L`` lines the three zero lines after its last pixel complete it, and
the code of ``(L-3+k, c)`` leaves ``24 + k (W+3) + c`` cycles after the
acceptance of the strip's last pixel. The testbench runs measure
exactly these figures. They hold for lines closed by eol, strips closed
by eos and both ready inputs high from 64 cycles before the strip's
first pixel until the code leaves.

Pixels of one line are accepted two cycles apart, so with no other beat
among them ``(r+3, c+3)`` is accepted 6 cycles after ``(r+3, c)``, and
the code leaves 23 cycles after ``(r+3, c)``, which is three line
periods plus 23 cycles from the acceptance of ``(r, c)``. A beat that
the source places among the three pixels after ``(r+3, c)`` delays
``(r+3, c+3)`` by its own cost, which the interface document lists
under Latency and throughput: two cycles for a write that takes two
cycles, ``n + 1`` for a run of ``n`` classifier writes (the first
decided at the port, each further one taken in the window behind the
one before), more for a read or a write with an interlock. The cleaned
latency stays within three line periods plus 64 cycles while those
beats cost at most 41 cycles together, for example a run of 40
classifier writes. Beats between lines add nothing, because the
codes of the row above that wait for a line start wait only for pixels
of that line. A longer run of beats inside a line is bound by the
input, not by the block: the code still leaves 17 cycles after the
last pixel it depends on.

Power grid
~~~~~~~~~~

Each rail is fed only at its six TopMetal1 taps, three on the north edge
and three on the south edge at W/6, W/2 and 5W/6. A TopMetal1 spine of
2 x 20 um runs from each north tap to the south tap below it, and
narrower straps (2 x 6 um) lie at W/18 between them, one in each strip.
The Metal1 rails join every TopMetal1 strap they cross through a via
stack. Metal5 straps lie only over the macros, at a 25 um pitch, where
they cross the macros' Metal4 supply bars and tie the TopMetal1 straps
together. Between the macros Metal5 stays free for signals. The line
buffers are not rotated, so their supply bars run upright like those
of the coefficient macros and the same straps reach them.

The specification allows 2% per rail at 1.25 times full-load power,
which the sign-off holds as 1.6% at full load. Full load includes the
SRAMs' access energy (see Power modes). The layout of release 1.4
(run 31) drops 6.0 mV on VDD and 6.4 mV on VSS at 38.3 mW, 0.50% and
0.53% of 1.2 V, or 0.62% and 0.67% at 1.25 times full load, so the grid
leaves a wide margin and the Metal5 straps over the macros need not be
denser. The memory test draws 43.4 mW, mostly in the SRAMs, whose
supply bars the Metal5 straps join to the TopMetal1 straps close by,
and drops 2.4 mV, 0.20% of 1.2 V.

Power modes
~~~~~~~~~~~

In idle the root gates are closed, so only the clock up to them, the
ingress, the ungated flags and leakage remain. In the 512-pixel window
the pipeline works a quarter of the time and its gates close between
pixels. Both are measured against full load from the activity of their
testbench runs on the final netlist, with the sign-off's power analysis
and ``make power-ratios``. The limits of 15% and 45% apply to cell
power, with the SRAMs left out.

The power analysis weighs an SRAM's read and write energy by the
product of its enables' duties over a run, which gives a coefficient
SRAM read on one cycle in eight about an eighth of its access power.
Each power run therefore adds the access energy of the reads and writes
in its activity, priced with the Liberty's energies at the typical
corner (``make macro-power``). At full load the eight coefficient SRAMs
are each read 14.4 million times a second (0.99 mW each) and the two
line buffers read and written 7.2 million times each (0.43 mW each),
8.80 mW in all beside 29.47 mW of cells (release 1.4, run 31). The
memory test accesses every SRAM on every other cycle and draws 35.8 mW
in the SRAMs, so it is the block's heaviest load.

RTL freeze
----------

The RTL is frozen at commit fe2c6b3. The outline that the 56% rule gives
from the frozen synthesis is 2137.44 by 1425.06 um, a die area of
3,045,980 um2. Any later change of the RTL needs a reason from a report,
a review or a failing test.
