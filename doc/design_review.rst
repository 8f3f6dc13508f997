Stowe-CSC design review
=======================

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show.
A second set of cases came from another reading of the plan, and the
plan as changed by both was reviewed once more in the same way. Every
finding below is fixed in the specification and the interface
document. Testbench runs are named ``test=RUN`` and layout runs are
recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Units of 22,300 cells were given a 211 um east region (0.16 mm2
       after the line buffers), and the classifier could not cross the
       middle macro row.
     - serious
     - Each bank sits in two facing rows at its own edge and the
       pipeline runs west to east in one central band, with strips at
       both ends. Regions are sized from the first synthesis.
     - region fill report of every placement run; floorplan check in CI
   * - R2
     - The cleaned codes of a line's last columns waited for the next
       line: about 3,090 cycles of excess in a 512-pixel window.
     - serious
     - The morphology runs three zero-padded slots after every line.
     - ``test=window``, ``test=slowline`` (clean excess figure)
   * - R3
     - Reading one column ahead gave 4,000 cycles per 1,000 pixels.
     - serious
     - Read two columns ahead into a two-entry queue.
     - ``test=workload`` (a different word in every column)
   * - R4
     - Words read ahead could be stale after a reload, a window change,
       a commit to a queued column, a reset or a restarted line.
     - serious
     - Queue entries are cleared by those events, and the beat waits
       before acceptance while they are fetched again.
     - ``test=config``, ``test=reset``
   * - R5
     - A tile record could be lost or merged when ``tile_ready`` was low
       for a line, and a read response could wait forever behind it.
     - serious
     - Tile counters hold a pending record and the morphology stops at a
       pending counter. A response waits only for records already
       complete.
     - ``test=backpressure``
   * - R6
     - A memory test started in mid-strip broke the macros' rules and
       left all-zero words that decode as valid.
     - serious
     - The test waits for idle and is refused in an open strip. Two
       check bits are stored inverted.
     - ``test=bist``
   * - R7
     - One flag bit meant both end of strip and ECC error.
     - serious
     - The unfiltered half carries the ECC error and the cleaned half
       the end of strip.
     - ``test=config`` (double error at column 2047)
   * - R8
     - A line buffer turned R90 has its supply bars parallel to Metal5.
     - serious
     - The line buffers are not rotated (orientation FS), so Metal5
       straps cross their bars as on the coefficient macros.
     - grid check of the layout flow; sign-off's macros check
   * - R9
     - March C- read a macro on consecutive cycles.
     - minor
     - The memory test accesses a macro every other cycle at most.
     - ``test=bist`` with the wrapper assertions
   * - R10
     - A reset during a coefficient write could change the address in
       the macro's hold window.
     - minor
     - The flip-flops in front of each macro have no reset.
     - ``test=reset``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The end-of-strip slots had no flow control, so cleaned codes and
       tile counts could be lost under back-pressure, and an early next
       strip could overwrite the line buffers.
     - serious
     - The morphology is decoupled by its input queue and stops while
       its output queue is full or a counter is pending. A strip starts
       only when the morphology is idle.
     - ``test=backpressure``, ``test=strips``
   * - C2
     - A register write took effect on pixels accepted before it, and a
       window change at a strip's end cut the previous strip's flush.
     - serious
     - A write is accepted only with no pixel in the pipeline. Window,
       cloud classes and drop threshold are taken at strip start.
     - ``test=malformed``, ``test=strips``
   * - C3
     - An asynchronous reset assertion could write a coefficient to the
       wrong address and clip a gated macro clock.
     - serious
     - Reset is asserted and released through a synchronizer, so it
       acts on a clock edge and is timed like data.
     - ``test=reset``; recovery and removal in timing sign-off
   * - C4
     - A memory-test start sent during an unfinished strip hung the pixel
       stream.
     - serious
     - The start waits for idle, is always consumed, and is refused in
       an open strip. CONTROL bit 0 ends a strip.
     - ``test=bist``
   * - C5
     - A refetch after acceptance gave 17 cycles of class latency.
     - serious
     - A beat is accepted only once its coefficients are ready, so the
       wait comes before acceptance.
     - ``test=config`` (class latency figure)
   * - C6
     - The class beat paired a code of edge 12 with a cleaned code that
       did not exist yet.
     - serious
     - The two halves are independent ordered sequences.
     - every run compares the two halves separately

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Queue space reported one cycle late let one pixel too many in.
     - serious
     - A token stays counted for one cycle after it leaves the
       pipeline.
     - ``test=backpressure``
   * - D2
     - A marker took no credit and could be lost at a full queue.
     - serious
     - Markers take credit like pixels.
     - ``test=backpressure``, ``test=malformed``
   * - D3
     - One-pixel lines of a 2,048-pixel window piled up 2,051 slots each
       behind later pixels: about 30,000 cycles of cleaned latency.
     - serious
     - After a short line the next pixel waits for the padding.
     - ``test=malformed``
   * - D4
     - Scan shift clocked the macros with random enables.
     - serious
     - The wrappers force the macro enables low and keep the macro
       clock closed while ``test_mode`` is high.
     - scan shift simulation of the final netlist
   * - D5
     - A read of the read-back registers right after COEF_READ_ADDR
       returned the old word.
     - serious
     - The next beat waits for the read-back.
     - ``test=config``
   * - D6
     - A memory-test start raced with a response or the strip flush and
       was refused with no way to tell when to retry.
     - serious
     - The start waits for idle and is refused only in an open strip.
     - ``test=bist``
   * - D7
     - Words read ahead before a memory test were used after it.
     - serious
     - The queue is cleared at the end of a test.
     - ``test=bist`` (pixels flagged before the reload)
   * - D8
     - Root enables were one edge late for work handed over two units
       away, and the memory test had no clock.
     - serious
     - Wake signals cover two edges ahead and the memory test wakes the
       branches of the macros it drives.
     - every run (a missed edge loses data)
   * - D9
     - Lines marked only by sol refetched at every line start.
     - minor
     - The read-ahead wraps to the window start by count.
     - ``test=malformed``
   * - D10
     - The memory test accesses ten macros every other cycle, about four
       times the macro activity of full load.
     - minor
     - None. The test runs at power-up, not while imaging, and the
       interface document says so. Its static drop is about a quarter
       of full load's.
     - drop analysis of ``test=bist`` in the hand-off package
   * - D11
     - The specification gave no floorplan figures.
     - minor
     - The specification derives the outline and regions from the
       synthesis.
     - floorplan check in CI

Review of the beat register and the write line
----------------------------------------------

The change that adds a beat register at the west edge and carries
register writes down the pipeline was reviewed in the same way before
its RTL was written. Every finding below is fixed in the specification,
the interface document and the RTL. W6 leaves one decision open: the
starting utilization of the frozen outline is now above 56%.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - With ``pix_ready`` set from an empty beat register, a beat was
       accepted and then waited for the read-ahead after reset, a
       refetch, a strip drain or a short line's padding. A pixel with
       sos right after eos left about 6,100 cycles after acceptance,
       against 16.
     - serious
     - ``pix_ready`` stays a decision on the presented beat, one cycle
       ahead, and the beat register only copies the presented beat, so
       every wait still comes before acceptance. Only the port
       registers and the calibration root enable see the pixel port.
     - class latency figure of every run (14); port fan-out of the
       synthesized netlist
   * - W2
     - Writes that land at edge 1 are one edge late for the beat right
       behind them when the ingress or the read-ahead acts on them: a
       pixel behind COEF_COMMIT took the old word, and one behind
       COEF_READ_ADDR spoilt the read-back word.
     - serious
     - CONTROL, WIN_START, WIN_WIDTH, COEF_COMMIT, COEF_READ_ADDR and
       BIST_CTRL keep the interlock of the read-ahead and hold the next
       beat for three cycles. Only the other writes take two cycles.
     - ``test=config``, ``test=bist``; assertion that no pixel is taken
       behind an invalidation or during a read-back
   * - W3
     - The cleaned-latency derivation counted two cycles a write and
       fourteen a read, neither of which holds, and a burst of more
       than 20 writes inside a line breaks three line periods plus 64
       cycles whatever the block does.
     - serious
     - The interface states the cleaned bounds from the acceptance of
       the last pixel that a code depends on, and derives the line
       period form from them with the cost of each kind of beat.
     - cleaned latency figure of every run; ``test=classifier`` (99,
       from bursts of up to 67 writes inside lines, 165 before the
       write window of run 17)
   * - W4
     - The write table did not match the RTL: a tree level looks up its
       node's children an edge early, and the hidden weights are read
       at edges 6 and 7 only. "Applied at edge" had two readings, and
       under one of them tree levels 2 to 5 took the write an edge
       late.
     - serious
     - A write lands at edge ``e`` when the register holds it from
       ``e`` on, taken from line stage ``e - 1``. The table gives the
       read edges of the RTL and the rule
       ``max(U) - 2 <= e <= min(U) + 1``.
     - ``test=classifier``; one assertion for each group, and one for
       the spacing of pixels and write tokens
   * - W5
     - A ``pix_ready`` high in idle kept the calibration branch awake,
       and a write token on the stopped classifier clock could wait
       for ever, with a read behind it.
     - serious
     - ``pix_ready`` is low in idle as before. The write line runs on
       ``clk_core`` with a gate for each stage.
     - ``test=idle``; the idle power ratio is not measured again until
       a new layout exists
   * - W6
     - Nine stages of 49 bits and the beat register add about 500
       flip-flops, which the frozen outline did not plan for.
     - serious
     - The line carries a flag, the address's low byte and only the
       data bits that a later stage reads, and ends at stage 9: 316
       flip-flops. The cell budget gives 39,564 cells and 7,749
       flip-flops, a starting utilization of 58.1% in the frozen
       outline.
     - synthesis report; placement of the current netlist still to run
   * - W7
     - Beats held in the beat register across a reset or a long wait
       were dropped or applied after the reset window, and a read held
       behind a memory test returned a later state.
     - serious
     - None needed once acceptance is unchanged: a beat is accepted
       only when it is taken at once.
     - ``test=reset``, ``test=bist``
   * - W8
     - ``tile_ready`` reaches the record queue and the records-ahead
       counter of the tile statistics, which the specification did not
       list among the east registers.
     - minor
     - The specification lists every register that ``cls_ready`` and
       ``tile_ready`` reach. All lie within 150 um of the east edge,
       so no record head is added to ``tile_out``.
     - port fan-out of the synthesized netlist; sign-off port skew
   * - W9
     - The counting edge of FRAME_ERRORS, the capture edge of a read
       and the cleaned bound of the last rows and columns were not
       stated.
     - minor
     - The specification gives them: FRAME_ERRORS counts at
       acceptance, a read captures the state after edge 0 at edge 1,
       and the interface bounds every cleaned code.
     - cleaned latency figure of every run

Findings of the first whole sign-off
------------------------------------

The whole sign-off of run 06 and a reading of what it left gave the
findings below. Each was fixed at its cause, and the runs in ``runs/``
from run 08 on record the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Port-register skew was 0.62 ns against 0.5: the pixel port
       reached the ingress state, the read-ahead and the bank request
       flip-flops 1.5 to 2 mm from the west pins, 575 port registers in
       all, and the tree clocked the far ones late.
     - serious
     - The beat register and the registered decision end every port
       path at the west edge (W1). Port registers are held in the strip
       of their pins during placement, and scan chains start and end
       within 150 um of their pins.
     - sign-off clocks; ``make port-registers`` (209 registers, none
       farther than 150 um from its edge); run 08
   * - S2
     - The tree builder cloned the clock mux into five cells and
       placed the root gates where it liked.
     - serious
     - The mux and the root gates are placed fixed beside the ``clk``
       pin and kept from every tree and repair step; each stage checks
       the clock entry.
     - ``make report-clock``; ``make clock-entry-fails``; run 09
   * - S3
     - One repair buffer drove 303.4 fF against 300 after extraction:
       the ECO repaired on global-route estimates, with a tenth of the
       kit's cut resistance, another Liberty and the constraints read
       before the parasitics.
     - serious
     - The ECO extracts the routed design at the slow and fast corners
       as sign-off does, repairs on those parasitics, routes the
       changes and extracts again.
     - sign-off electrical and slack; run 09
   * - S4
     - A register write inside a line waited for the pipeline to
       drain, so the cleaned codes of ``test=classifier`` left 303
       cycles after three line periods, against 64.
     - serious
     - Writes travel in order down the write line (W2 to W4). What is
       left is the input time of the run's own register beats between
       the pixels a code depends on.
     - ``test=classifier`` (165 in run 08, 99 since run 17)
   * - S5
     - No run injected a memory fault or used test mode, so the memory
       test's fail and clear paths and the early-reset bypass could
       change without any run failing.
     - serious
     - Own memory models inject faults by plusargs; ``test=faults``
       checks the fail flags of exactly the faulty macros, their clear
       and a clean test after; ``test=reset`` ends with a test-mode
       reset through the bypass.
     - sign-off mutants (27 of 30, 17 of 20 in control)
   * - S6
     - A clock gate held open costs power with no output changed, and
       no check saw it.
     - minor
     - ``make gate-activity`` counts clock edges on every gated branch
       in the idle and window power runs and fails on a gate that opens
       without work for its unit; it also fails on a gate enable that is
       high in the idle run, where a closed root hides its edges, and on
       a test enable that rises in functional mode.
     - ``make gate-activity``, ``make gate-activity-fails``

Findings after release 1.0
--------------------------

A second attempt at the cost of the register beats in the cleaned
latency of ``test=classifier`` let runs of classifier writes be accepted
at one a cycle. It was reviewed against the requirements, with concrete
cases, while its RTL was written, and was withdrawn on the first finding
below. The cases that the review proposed found the second. The third
came from the hand-off's comparison of the timing models with the flat
block.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``pix_ready`` raised behind a classifier write before the
       next beat is seen, a pixel that has to wait (a strip start, a
       restarted line, a line after a short one, a refetch, a full
       morphology queue) waits after its acceptance. A strip start
       behind two classifier writes left its unfiltered code 235 cycles
       after acceptance, against 16.
     - blocking
     - The change is withdrawn, so every beat is still decided at the
       port before it is accepted. The cleaned latency of
       ``test=classifier`` stays open (see ``signoff/pending``).
     - ``test=strips`` (strip start, line start and refetched line,
       each right behind classifier writes); run 12
   * - R2
     - A commit followed by classifier writes and a line: no refetch
       went out while a write was on the configuration bus, so the
       second pixel of the line waited four edges beyond the
       interface's rule.
     - minor
     - Only writes that access a bank or invalidate the slots hold the
       read-ahead's queued reads back.
     - ``test=strips``; runs 12 and 13
   * - R3
     - The timing model of func at the slow corner was 11.2 ps
       pessimistic against the flat block on the setup margin of
       ``pix_data[0]``, over the 10 ps allowed. A three-input NAND in
       the pixel decode drove 280 um of wire with a 0.89 ns slew, and
       the model does not reproduce such a shielded load.
     - minor
     - Placement buffers every net of the input ports' logic that is
       slower than 0.3 ns at the slow corner.
     - ``make handoff`` (model comparison, 3.3 ps); runs 15 and 16

Review of the classifier-write window
-------------------------------------

The third attempt at the cost of the register beats takes a presented
classifier write in a one-cycle window behind another, decoded at the
pins, so that no beat is taken unseen. The changed documents and RTL
were reviewed against the requirements with concrete cases worked cycle
by cycle: runs of writes inside lines followed by a continuing pixel, a
line start, a strip start, a restarted line and a short line end;
runs ending with a read, a locked write and an end of strip; queued
coefficient reads under a run; reset and the memory test around a held
write; the calibration branch's clock gate; the write line's order. It
found no fault in the window's logic and the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4
     - The new path from ``pix_data`` to ``pix_ready`` has 1.435 ns
       inside the block at the slow corner, and the address pins that
       the window decodes lie about 200 um from ``pix_ready``. Nothing
       showed that it closes.
     - serious
     - The decode reads only ``grant``, ``pix_valid`` and the pins, so
       it is placed between them (see R6). The routed layout is timed
       on that path.
     - sign-off timing of run 17
   * - R5
     - The interface and integration documents still said that every
       output is driven by a register and that no combinational path
       joins two ports.
     - serious
     - Both name the path, its budgets and the rule that the source
       must not form ``pix_valid`` or ``pix_data`` from ``pix_ready`` in
       the same cycle. The timing model carries the arcs.
     - ``make handoff`` (model comparison); run 18
   * - R6
     - ``take_now`` also required the beat register to be free, which
       always holds while ``grant`` is set. The term put the most
       loaded port flip-flops on the pin path and left an equivalent
       mutant.
     - minor
     - The term is removed and asserted instead.
     - assertion in ``beat_port``, seen to fail on a copy whose
       ``grant`` ignores a captured beat (all twelve runs)
   * - R7
     - The specification still gave the write line's order as two
       stages from the pixels on either side, with
       ``max(U) - 2 <= e <= min(U) + 1``. With a pixel one edge behind
       a token it is ``max(U) - 2 <= e <= min(U)``, which every tap
       meets, since each lands at ``min(U)``.
     - document
     - Corrected, with the simulation rule that no pixel is in the stage
       of a token or one stage ahead of it.
     - ``test=classifier`` (the classifier's assertions)
   * - R8
     - The documents said that a memory test can hold a taken write,
       which cannot happen, and did not say that a write taken in a
       window at ``e3`` of a reset never goes on.
     - document
     - Only a queued coefficient read holds a taken write. The lost
       write is stated. It cannot be seen, because every register that
       it could write is cleared at ``e4``.
     - ``test=reset``

Findings after release 1.2.1
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Sign-off judges antennas on the routed database with the
       router's checker, and no check read the GDS for them. The kit's
       antenna deck, which reads the GDS, takes a net's protection from
       any diffusion on the net, even one that only a higher metal
       joins. While the lower metals are etched that diffusion is not
       yet connected, so an antenna on them would pass the deck.
     - minor
     - ``make check-antenna`` runs the kit's deck with each layer's
       ratio taken as zero only where a diffusion is already joined at
       or below that layer, and every gate judged by the limits
       without a diode, on the block's GDS. It finds no marker there,
       so the layout is unchanged.
     - ``make check-antenna``, ``make check-antenna-fails`` (a gate
       whose only diffusion Metal2 joins: flagged by the check, passed
       by the kit's deck); run 22

Review of the shared bank registers
-----------------------------------

The change that registers each coefficient bank's address, write data,
test address and background once for its four macros was reviewed
before it was laid out, by working request sequences through the RTL
edge by edge. A simulation that kept the old wrapper registers as
shadows and compared them with the shared ones at every enabled macro
edge found no difference over about 330,000 macro accesses in the
twelve runs; that probe is not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - B1
     - A write to one macro of a bank, then a read of another. A macro
       whose enable flop is set at edge k+1 was requested before edge
       k, and the bank loaded that column and data at k, so the macro
       samples what its own register held before. Requests to one bank
       on consecutive cycles are not reached.
     - none
     - No fault.
     - the wrappers' ``access |=> !access`` assertion; the data checks
       of ``test=workload``, ``test=config``, ``test=strips`` and
       ``test=classifier``
   * - B2
     - Functional and test requests around a change of ``A_BIST_EN``.
       The two register sets stay apart and the macro chooses between
       them, as before.
     - none
     - No fault.
     - ``test=bist``, ``test=faults`` and the wrappers' assertions on
       ``A_BIST_EN``
   * - B3
     - Scan shift puts random values on the address and data pins of
       four macros at once. ``scan_en`` still holds every macro enable
       low.
     - none
     - No fault.
     - ``make scan-shift``
   * - B4
     - Reset and power-up. The bank registers have no reset, as the
       wrapper registers had none, and load known values while the
       reset holds the gates open. Before that an unknown value reaches
       only pins that the macro ignores while ``A_MEN`` is low.
     - none
     - No fault.
     - ``test=reset``, ``make reset-x``
   * - B5
     - The memory test compares each macro with the background that
       its bank registered. The four wrapper registers were equal
       before, so sharing them merges equal registers.
     - none
     - No fault.
     - ``test=bist``, ``test=faults`` (fail flags of the injected
       faults), ``make bist-kit``
   * - B6
     - The constraints name no wrapper register, and the two-cycle
       read path starts at the macros as before.
     - none
     - No fault.
     - sign-off exceptions and slack, run 26
   * - B7
     - Each shared register drives four macros across two rows, so its
       wire is longer. Before repair, placement showed a hold miss of
       0.597 ns and a slew of 0.707 ns against 0.595 ns at ``A_DIN``.
     - risk
     - Repair and the ECO close both: no slew, load or fanout miss,
       and sign-off hold slack +0.0995 ns against +0.105 ns in run 23.
     - sign-off slack and electrical, run 26
   * - B8
     - Ports, latency and throughput. Request, macro and capture edges
       are unchanged.
     - none
     - No fault.
     - all twelve runs
   * - B9
     - The specification still gave the address and data flip-flops to
       each wrapper, and its cell budget the old flip-flop counts.
     - document
     - Corrected in the sections on memories and the cell budget.
     - this review

Review of the banks' write-data gate
------------------------------------

Each bank's write-data register loads only for a coefficient write,
under a clock gate of its own, where it used to load on every request.
The change was reviewed before layout by working request sequences
through the RTL edge by edge, against both memory models, which use
``A_DIN`` only with the memory and write enables high. A simulation
that kept the old register as a shadow and compared it with the new one
at every macro access found no difference at any of the 16,248 macro
writes of the twelve runs, and about 551,000 reads saw other data on
``A_DIN``, always with ``A_WEN`` low; that probe is not part of the
testbench. Three deliberate faults were run against the bench: the
write qualifier inverted and the data loaded one edge late each fail 11
of the 12 runs, and the data loaded only for the first macro of a bank
fails six.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - D1
     - A coefficient write. The bank's request, write enable and write
       data are valid for one cycle; at its end the bank loads address
       and data and the addressed wrapper its enables, all on the bank's
       clock, and the macro samples them at the next edge.
     - none
     - No fault.
     - every run that checks data; the late-load fault fails 11 of 12
   * - D2
     - A read after a write, and a write after a read. A write enable
       after an edge implies request and write at that edge, where the
       data loads, so the macro never samples stale data with its write
       enable high.
     - none
     - No fault.
     - the inverted-qualifier fault fails 11 of 12; hold at the macro
       pins by sign-off slack
   * - D3
     - A write to one macro, then reads of the other macros of the bank.
     - none
     - No fault.
     - the wrappers' ``access |=> !access`` assertion; the first-macro
       fault fails ``test=workload``, ``window``, ``slowline``,
       ``config``, ``malformed`` and ``strips``
   * - D4
     - Reset and scan. The bank's test enable is high during reset, so
       the new gate passes the clock and the data loads known values
       while the memory enable is held low, as before. In shift the data
       flip-flops are part of the chains.
     - none
     - No fault. Finding B4 still holds.
     - ``test=reset``; ``make scan-shift`` on the layout. No check
       follows the data register in four states.
   * - D5
     - The memory test. With ``A_BIST_EN`` high the macro takes the test
       background, so the write data plays no part.
     - none
     - No fault.
     - ``test=bist``, ``test=faults``, ``make bist-kit``
   * - D6
     - Whether the write enable is known whenever a request is. It comes
       from reset flip-flops, and a request selects exactly one macro,
       so the gate opens exactly when one wrapper sets its write enable.
     - none
     - No fault. The gate's enable path is timed with the request gate's.
     - the read-ahead's one-request-a-cycle assertion; sign-off slack
   * - D7
     - Other readers of the write data. Only the four ``A_DIN``
       connections read it.
     - none
     - No fault.
     - none needed
   * - D8
     - The gate-activity rules now require the new gates to stay shut in
       the window run. That run writes 512 coefficients a bank during its
       setup, which ends at 107,883 ns, before the power window starts
       at 121,800 ns.
     - none
     - The rule holds, and fails if the data register goes back to every
       request (each bank reads 14,342 times in the window).
     - ``make gate-activity`` on the layout
   * - D9
     - The wrapper's comments and the specification's section on
       memories still said that the data loads on every request.
     - document
     - Corrected.
     - this review

Review of the change in metal alone
-----------------------------------

``DROP_DISABLE`` and metal revision 1 (release 1.5.1) were made on the
routed database of release 1.5 by reconnecting five spares and the
revision pair. The change was reviewed before sign-off against the RTL
patch in ``eco/``, the nets that ``eco/eco_plan.py`` found and every
reconnection of the stage's log. The two netlists differ in exactly the
23 pins that the log lists, and no cell was added, removed, moved,
resized or given another master. A test of the patched ``tile_stats``
alone, kept outside the repository, wrote the register in mid-strip
and checked each record, and its copy that used the register in place
of the strip's copy failed four records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - id
     - case
     - severity
     - outcome
     - covered by
   * - E1
     - The change had no test: the first copy held only the RTL patch,
       and the unchanged bench on the changed RTL failed ``idle``,
       ``config`` and ``reset`` on the ID read.
     - high
     - Fixed before sign-off: ``eco/model.patch`` and
       ``eco/bench.patch`` add the model's ID, the 9-bit read-back and
       the strip's copy, a section of ``test=strips`` that sets and
       clears the bit in mid-strip with tiles that would drop, and the
       read-back in ``test=config``.
     - ``make eco-bench`` (in CI); the changed bench fails ``strips``
       at tile record 41 on release 1.5
   * - E2
     - The documents still gave ``DROP_THRESHOLD`` as bits 7:0, the
       revision as 0, and the spare flip-flops as unclocked.
     - medium
     - Fixed: the interface document, and the specification's spare
       cells and changes in metal alone.
     - reading
   * - E3
     - Scan. The two new flip-flops are not in the chains and clock on
       every shift edge, so five scanned flip-flops (response bit 40 and
       the four queued drop bits) capture from cells that a scan
       pattern does not set.
     - low
     - Not fixed: the project has no pattern generation. The
       specification tells a test program to model the two flip-flops
       or mask those five captures.
     - none
   * - E4
     - A write of ``DROP_DISABLE`` in mid-strip, and records queued
       across a strip start. The bit is copied on the same edge as the
       threshold, and the copy is used one stage later, at the queue
       push, which never matters because a strip starts only once the
       back end is idle.
     - none
     - No fault.
     - ``test=strips`` of the changed bench, RTL and final netlist
   * - E5
     - Read-back. The net that the plan found equals ``cfg_addr ==
       0x0007`` over all 65,536 addresses; the response register loads
       only on a taken read, and a hit on 0x0007 rules out its other
       branch. With random state at every address, bit 40 differs from
       release 1.5 only at 0x0000 (the revision) and 0x0007.
     - none
     - No fault.
     - ``test=config``; sign-off equiv against the changed RTL
   * - E6
     - Reset, scan mode and the test mode. Both flip-flops take the
       threshold's reset from the synchronizer's bypass mux, reset to 0,
       and have their scan enable and input tied low.
     - none
     - No fault.
     - ``test=reset`` (the bit written before a functional reset, and
       before a test-mode reset with ``scan_clk`` stopped); ``make
       reset-x`` on the changed layout
   * - E7
     - Revision bit 0: the tie-low net had one load, now on the
       tie-high's net, which had none.
     - none
     - No fault.
     - the ID read of ``idle``, ``config`` and ``reset``
   * - E8
     - The record's drop bit: the old comparison net fed only the four
       entries and now feeds only the mux.
     - none
     - No fault.
     - ``test=strips``; sign-off equiv
   * - E9
     - Timing of the new nets on the extracted layout of the first
       trial. Setup slack 0.567
       ns into the response bit, 5.76 to 6.94 ns elsewhere; hold 0.303 to
       0.546 ns; no slew or load violation. The reviewer did not
       check fanout: two reset nets then drove nine loads, which the
       sign-off found (run 34).
     - none
     - No fault in timing; the fanout was mended before release.
     - sign-off slack and electrical on the changed layout (run 35)
