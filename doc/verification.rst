Stowe-CSC verification
======================

The design is verified by one self-checking testbench, ``tb/stowe_csc_tb.sv``,
against a bit-exact reference model, ``model/stowe_model.py``. Both are
written from the Stowe-CSC interface document. The model generates the
stimulus and the expected outputs of every testbench run into
``tests/cases/RUN/``. Run ``make cases`` to regenerate them and ``make
sim`` to run every testbench run in the simulator. ``make sim`` takes the
runs and their plusargs from the bench entry of ``design.json``, as the
sign-off does, and builds the testbench with the memory models of
``tb/sram_models.sv`` (see Memory faults).

Runs
----

Each run is selected with ``+test=RUN``. Every run checks every output
beat, has a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The
sign-off allows twelve runs, and all twelve are used.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``workload``
     - full load: one strip of 64 lines of 2,048 pixels back to back,
       one pixel every two cycles, a different coefficient word in every
       column; prints ``FIGURE cycles_per_kpixel``
   * - ``window``
     - 512-pixel window at the same line rate (4,096-cycle lines)
   * - ``idle``
     - configuration and a read, then, once the response has left, the
       clock runs with no beats
   * - ``slowline``
     - full-width lines every 5,000 cycles (the imager's 23 kHz)
   * - ``config``
     - every register, coefficient load and read-back, single and double
       errors by raw writes (one double error at column 2047), and the
       read-ahead cases: reload between strips, window change, a write
       to a column already read ahead, a commit and a window write in
       mid-line followed by a late pixel, a beat in the first cycle after
       reset, a start of line in mid-line
   * - ``bist``
     - memory test passing, refused in mid-strip, accepted at strip end,
       started straight after an end of strip, a read and a commit, or a
       CONTROL end of strip, pixels flagged until the coefficients are
       reloaded; pixels presented on every cycle around a start, the
       test and its end, starts straight behind classifier writes and
       behind a ``COEF_READ_ADDR`` write, and starts refused in mid-line
       and between lines, each with a pixel at once behind it
   * - ``reset``
     - resets in mid-traffic at the minimum length, an access in the
       first cycle after release, a reset in the cycle of a coefficient
       write followed by a read-back of other words, three resets of four
       cycles whose edge ``e3`` or ``e4`` meets a line-buffer read of the
       morphology, each followed by a strip checked in full, resets of
       eight and four cycles in write cycles 39 and 5 of two memory tests
       started one after the other, each followed by a ``BIST_STATUS``
       read, then a memory test, a coefficient reload and a strip checked
       in full, then a reset with a beat waiting through it, the same
       through the test-mode bypass (see Test mode), and traffic in
       functional mode again
   * - ``backpressure``
     - 512-pixel window and random ``cls_ready``, ``tile_ready`` low from
       line 60 until the morphology stalls on a pending tile in line 67 and
       then high in 1 % of cycles until line 69, a read at line 63, and a
       single check bit error in every word, which saturates
       ``ECC_CORRECTED``
   * - ``malformed``
     - lines too long and too short, missing sol, eol, sos and eos, a strip
       with no line
   * - ``strips``
     - several strips with setting changes between and inside them, the
       CONTROL end of strip, strips of one to three lines, and a strip
       start, a line start and a line behind a commit, each right behind
       classifier writes
   * - ``classifier``
     - unity coefficients with a single error at every bit of both banks,
       search trees that bin each tree feature into the 32 leaves at every
       node, pixels on the threshold of every ND test for every band pair
       and Booth digit, every network weight at every value, extreme gains
       and offsets, and 32,768 pixels with double errors, which saturate
       ``ECC_DOUBLE``
   * - ``faults``
     - three memory tests with faults injected into the memory models:
       one flipped bit in ``coef_a3``, then a stuck read bit in every
       macro, then none; each result is read from ``BIST_STATUS``, and a
       coefficient load and a strip follow (see Memory faults)

Every run whose output ready inputs stay high prints ``FIGURE
class_latency_cycles`` and ``FIGURE clean_latency_excess_cycles``. The
workload, window and idle runs also print ``FIGURE traffic_start_ns``
and ``FIGURE traffic_end_ns`` around their steady traffic, for the
power figures.

Latency figures
~~~~~~~~~~~~~~~

The class latency of a pixel is the number of ``clk`` edges from the
edge that accepted its beat to the edge that transferred the class beat
with its unfiltered code. The clean latency is counted the same way to
the beat with its cleaned code. Three line periods are the edges from
the acceptance of the pixel to the acceptance of the kept pixel three
rows below it in the same column. Where there is no such pixel (the
last three rows of a strip, or a padding pixel below), three times the
run's nominal line period from ``exp_meta.hex`` is used instead, and
where that is 0 the figure leaves the pixel out. The nominal period is
the spacing that the case gives its lines (4,096 cycles in ``workload``
and ``window``, 5,000 in ``slowline``), not an estimate of beat costs,
so classifier writes taken at one a cycle leave it unchanged. The
excess is the clean latency less three line periods.
``cycles_per_kpixel`` is 1000 times the edges from the first accepted
pixel to the last, plus two, divided by the number of pixels.

Handshake checks
----------------

The testbench drives every input at the falling edge of ``clk``. It
judges the outputs of the last rising edge and the class and tile
transfers of the next one at that time. ``pix_ready`` can follow
``pix_valid`` and ``pix_data`` through logic in the same cycle, and the
simulator evaluates that logic only after the testbench has driven
them, so the pixel transfer is judged 0.1 ns before the rising edge,
on settled values. A beat is taken when ``pix_ready`` is high there.

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - ``pix_ready``, ``cls_valid`` and ``tile_valid`` are known
     - every cycle
   * - ``pix_ready``, ``cls_valid`` and ``tile_valid`` are low
     - from two edges after ``rst_n`` is first seen low until two edges
       after it is first seen high
   * - a stalled class or tile beat stays valid and unchanged
     - every cycle
   * - ``pix_ready`` is low in the cycle after an accepted beat, unless
       that beat was a classifier write (0x0010 to 0x008F) and the beat
       presented now is also one
     - every cycle after a transfer, in functional and test mode
   * - a kept pixel that continues its line is taken within two edges
       of the pixel before it, or at the edge after it is presented
       if it comes later
     - both ready inputs high
   * - the first kept pixel after a COEF_COMMIT, WIN_START or WIN_WIDTH
       write, or after reset, is taken within eleven edges of that
       write or of the edge at which the block left reset
     - both ready inputs high, a start of line only after a ``DRAIN``

A classifier write taken in the window goes on one edge or more after
its acceptance, and the ports do not show which. The testbench
therefore checks no wait that counts from a classifier write, such as
the ten cycles before a read. Such a wait is seen only through the
data: a read accepted too early after a write to the register that it
reads returns the old value, which the response check finds. Pixels
and the writes in the table go on at the edge that accepts them, so
every wait above counts from an edge that the ports show exactly.

Every run reports ``checked the pix_ready wait of N pixels`` and ``took
N classifier writes in the window behind another`` at its end, and the
second line also appears in the report of a failing run. A take is a
classifier write accepted at the edge after another classifier write.
Every run that configures the classifier takes writes in the window
(84 from the default registers alone, 2,422 in ``classifier``), while
``idle`` takes none.

To see the window check fail, build the testbench on a copy of the RTL
whose window takes any beat:

.. code-block:: sh

   mkdir -p build/window-fails
   cp -r rtl build/window-fails/
   sed -i "/assign take_now/s/line_write/1'b1/" build/window-fails/rtl/beat_port.sv
   make BUILD=build/window-fails RTL_FILES="$(echo build/window-fails/rtl/*.sv)" sim-workload

The run must end with ``BENCH FAIL`` and this line::

   FAIL at cycle 102 (891.138 ns): pix_ready high in the cycle after an accepted beat (000100000000008b), with 0001000000080006 presented

The last classifier write of the default registers (OUTPUT_BIAS 3 at
0x008B) opens a window, and the damaged copy takes the CLOUD_CLASSES
write behind it.

The rule that a window finds the beat register free is an assertion in
``beat_port``. It fails on a copy whose ``grant`` also opens beside a
beat that enters the register (``line_going && !capture`` replaced by
``line_going``) in ``classifier``, with ``beat_port: window open while
the beat register is busy``, when the testbench is built with
assertions on.

These checks have known limits:

- No run requires a window to open. A block that never opened one
  passes every handshake check, and shows only in the take count and
  in the cleaned latency of ``classifier`` (165 instead of 99).
- The waits that count from a classifier write are not timed, as said
  above.
- The test-mode form of the window rule shares its rule with the
  functional check, which was seen to fail, and was not seen to fail on
  its own.
- The 0.1 ns before the edge is enough only in a simulation without
  cell delays, as every run here is (RTL, and netlists without their
  timing).

Assertions across a reset
-------------------------

The assertions that look back over clock edges (the morphology's
line-buffer schedule, the memory wrappers' access schedule and the
read-ahead's invalidation rule) read history flip-flops that the reset
clears, outside synthesis. The clock gates pass two edges before the
reset acts, so a history kept by ``$past`` would carry an access that
the reset cut short into the first check after it. Each was seen to fail
on a damaged copy:

.. list-table:: Assertions with a reset-cleared history
   :header-rows: 1

   * - assertion
     - seen failing on
   * - ``morphology: class word late``
     - ``rdata_valid`` of the 256x32 wrapper held low (``strips``)
   * - ``morphology: mask word late``
     - the mask buffer's ``rdata_valid`` tied low in the morphology
       (``strips``)
   * - ``morphology: class word used before its capture``
     - the class read moved from slot position 4 to 6 (``strips``)
   * - ``morphology: mask word used before its capture``
     - the mask read moved from slot position 5 to 7 (``strips``)
   * - ``sram_256x32: capture not two edges after its access``
     - the capture taken one edge after the access (``strips``)
   * - ``sram_512x64: capture not two edges after its access``
     - the capture taken one edge after the access (``workload``)
   * - ``sram_256x32: access within two cycles before a change of
       A_BIST_EN``
     - the memory test's drain and leave waits cut to one cycle, with
       the 512x64 checks of a change taken out (``bist``)
   * - ``sram_256x32: access within two cycles after a change of
       A_BIST_EN``
     - ``A_BIST_EN`` three edges late (``bist``)
   * - ``sram_512x64: access before a change of A_BIST_EN``
     - the memory test's drain and leave waits cut to one cycle
       (``bist``)
   * - ``coef_prefetch: pixel taken behind an invalidation or a
       read-back``
     - an invalidation in the cycle after every accepted pixel
       (``strips``)

Case files
----------

Each run has a folder ``tests/cases/RUN/`` with six text files, one
hexadecimal number per line, readable by ``$readmemh``. Every file ends
with an entry whose kind is ``FF``.

``stim.hex`` holds 128-bit commands, performed in order:

.. list-table::
   :header-rows: 1

   * - bits 127:120
     - command
     - bits 119:96 (``arg``)
     - bits 63:0
   * - 01
     - ``BEAT``: present the beat at least ``arg`` cycles after the
       previous beat was accepted (0: at once); bits 95:64 give the
       index of the kept pixel that it carries, or all ones
     - gap
     - beat
   * - 02
     - ``BEAT_AT``: present the beat no earlier than cycle ``arg`` of
       the run, counted from the end of the first reset; bits 95:64 as
       for ``BEAT``
     - cycle
     - beat
   * - 10
     - ``CLS_READY``: bits 71:64 give the percentage of cycles in which
       ``cls_ready`` is high, from a generator seeded by ``arg``; 100
       holds it high
     - seed
     - bits 71:64
   * - 11
     - ``TILE_READY``: the same for ``tile_ready``
     - seed
     - bits 71:64
   * - 20
     - ``RESET``: after the previous beat was accepted, wait ``arg``
       cycles, then hold ``rst_n`` low for bits 71:64 cycles; a beat
       being presented is withdrawn
     - wait
     - bits 71:64
   * - 21
     - ``TEST_RESET``: after the previous beat was accepted, wait ``arg``
       cycles, then reset in test mode for bits 71:64 cycles of
       ``scan_clk`` with the beat of bits 63:0 presented (see Test mode);
       the beat must not be a kept pixel
     - wait
     - beat
   * - 30
     - ``WAIT``: present nothing for ``arg`` cycles
     - cycles
     -
   * - 31
     - ``DRAIN``: wait until every output expected so far has arrived
     -
     -
   * - 32
     - ``MARK``: bits 71:64 = 1 marks the start of the steady traffic,
       2 its end (``traffic_start_ns``, ``traffic_end_ns``)
     -
     - bits 71:64
   * - FF
     - end: wait for every expected output, then finish
     -
     -

``exp_unf.hex`` holds 64-bit entries: bits 15:0 the expected low half
of ``cls_data``, bits 47:16 the index of the kept pixel that the code
belongs to, and bits 63:56 the kind. ``exp_clean.hex`` holds 128-bit
entries: bits 15:0 the expected high half of ``cls_data`` shifted down,
bits 47:16 the index of the kept pixel (all ones for a padding pixel),
bits 79:48 the index of the kept pixel three rows below in the same
column (all ones if there is none), and bits 127:120 the kind.
``exp_tile.hex`` and ``exp_resp.hex`` hold 72-bit entries: bits 63:0
the expected ``tile_data`` and bits 71:64 the kind. ``exp_meta.hex``
holds 32-bit entries: the nominal line period of the run in cycles (0
if it has none), then the numbers of entries of ``exp_unf``,
``exp_clean``, ``exp_tile`` and ``exp_resp``, ends of file left out.

.. list-table:: Entry kinds
   :header-rows: 1

   * - kind
     - meaning
   * - 00
     - an output that must arrive in this order
   * - 01
     - a reset: outputs before it must match the entries before it in
       order, but may stop short of them; comparison goes on after it
   * - FF
     - end of file

A pixel is kept when the interface document says so. Kept pixels are
numbered in the order of acceptance, restarting from 0 after each
reset. The model computes every expected entry from the stimulus
alone, except the fail flags of the ``faults`` run, which
``model/make_cases.py`` sets from the faults that it gives the memory
models.

Test mode
---------

The ``TEST_RESET`` command checks the reset bypass of the interface
document's Reset section. The testbench raises ``test_mode`` at a
falling edge of ``clk``, while ``scan_clk`` is low, so the clock mux
switches without a glitch. It then runs ``scan_clk`` at 50 ns with
``scan_en`` low and drives the block from the falling edges of
``scan_clk``:

#. The beat of the command is presented until ``pix_ready`` rises.
#. ``rst_n`` falls before the edge that would take the beat. One
   nanosecond later ``pix_ready``, ``cls_valid`` and ``tile_valid`` must
   all be low, before any ``scan_clk`` edge could have passed ``rst_n``
   through the synchronizer.
#. ``rst_n`` is held low for the command's number of cycles, with the
   handshake outputs low at every edge.
#. ``rst_n`` rises with the beat still presented. The beat must be taken
   exactly as many edges after the release as the first beat after the
   last functional reset was taken after the edge at which the block
   left reset. The two beats must be of the same kind, so the case puts
   a ``RESET`` and a beat of the same kind just before the
   ``TEST_RESET``. The bypass releases the block at once, so both waits
   start from the same state, and a lag in the bypass of
   ``rst_early_n`` shows as a different count.
#. The beat is withdrawn at the next falling edge of ``scan_clk``, and
   one nanosecond later ``pix_ready`` must be low, by the rule in
   Handshake checks.
#. Four more edges pass with the outputs low, so that the synchronizer
   sees ``rst_n`` high again, and ``test_mode`` falls at the next
   falling edge of ``clk``.

Traffic then goes on in functional mode and is checked against the
model. The normal checks judge no output while the section runs. Both
waits are two edges in this build.

Memory faults
-------------

The memories are simulated by own models in ``tb/sram_models.sv``, one
module for each macro, which the sign-off takes through the ``model``
key of each ``[[macro]]`` entry in ``signoff/stowe_csc.toml``. They are
written from the pin behaviour of the kit's models: the BIST port takes
over every pin while ``A_BIST_EN`` is high, a write with ``A_REN`` high
also reads the new word, the bit masks apply to writes, and ``A_DOUT``
holds the last word read. Without a fault they are meant to behave as
the kit's models.

The models also fail a run on a pin rule broken at a clock edge, from
the eighth cycle on, because gate-level runs start from random
flip-flops. The kit's operation table makes every state of the
unselected port a no-operation, so only that port's memory enable is
judged. Its read and write enables can hold a test request for one edge
after a reset in the memory test.

.. list-table:: Pin rules checked by the memory models
   :header-rows: 1

   * - rule
     - seen failing on
   * - ``A_REN`` and ``A_WEN`` never high together (the specification's
       rule; the kit itself reads the new word)
     - mutant 106, in ``test=config``
   * - ``A_MEN`` low while ``A_BIST_EN`` selects the test port
     - a copy with ``A_BIST_EN`` tied high
   * - ``A_BIST_MEN`` low while the function port is selected
     - a copy with ``A_BIST_EN`` tied low
   * - no access in the cycle before or after a change of ``A_BIST_EN``
       (the kit's rule)
     - two copies with the wrappers' select moved by one cycle

The bench follows the strip state from the accepted beats and fails a
run on a beat taken less than 10,240 cycles (ten accesses to each of
512 words, one every two cycles) after an accepted memory-test start.
It was seen failing on a copy whose ingress ignores the test's busy
flags, four edges after the start.

``make bist-kit`` checks the models against the kit's for the memory test: it
runs ``test=bist`` on the final netlist with the kit's behavioural
models in place of these, in the simulator, and ``make signoff`` runs
it beside the sign-off's netlist runs. ``make bist-kit-fails`` must see
the same run fail with bit 63 of one coefficient macro's test data tied
to 0. The other runs are simulated with the own models only.

A fault is given by a plusarg ``+sram_faultN=KIND,INSTANCE,...`` with N
from 0 to 7. It applies to every macro whose own instance path contains
INSTANCE, so ``u_bank`` names all eight coefficient macros. Each macro
prints the faults that it takes, and a fault that cannot be read stops
the run.

.. list-table:: Fault kinds
   :header-rows: 1

   * - kind
     - arguments
     - effect
   * - ``stuck``
     - bit, value, from and to in ns
     - every read between the two times returns the bit at the value
   * - ``flip``
     - address, bit, time in ns
     - the stored bit is inverted at the first clock edge of the macro
       at or after the time, before that edge's access

The ``faults`` run starts the memory test with ``BEAT_AT`` at fixed
cycles and gives each fault a window well inside one test. The flip
lands just after the second March element of the first test, about a
thousand cycles before the third element reads the word, so the run
keeps its margin when the start moves by a few hundred cycles. Every
element after the first reads a word before it writes it, so a flip
between the first write of a word and its last read is found, unless it
falls between the read and the write of that word in one element.

.. list-table:: Memory tests of the ``faults`` run
   :header-rows: 1

   * - start (cycle)
     - fault
     - ``BIST_STATUS``
   * - 200
     - bit 17 of word 300 of ``coef_a3`` flips
     - done, fail flag of ``coef_a3`` only
   * - 12,200
     - bit 5 of every coefficient macro reads 1, bit 9 of both line
       buffers reads 0
     - done, every fail flag
   * - 24,200
     - none
     - done, pass, no fail flag

The last test shows that a new start clears every flag. A coefficient
load and a strip of traffic then check that the memories work after the
faults. ``model/make_cases.py`` gives the plusargs of the run and
refuses to write the cases unless ``design.json`` lists them exactly,
so the two cannot drift apart.

Memory access power
-------------------

The sign-off's power analysis gives each SRAM only a small part of its
access energy, because it weighs the read and write energy of the clock
pin by the product of the enables' duties over the run. Each power run
therefore states its memories' access power in
``signoff/power/RUN.macros.toml`` (``macro_mw``, which the analysis adds
to every instance of a memory). ``make macro-power-settings`` writes
these files from a build's power runs with ``scripts/macro_power.py``.
It counts each memory's reads and writes per second from the run's
activity (the cycles on which its read or write enable is high) and
prices them with the Liberty's read and write energy at the typical
corner, less the analysis' own internal figure for the instance. It
refuses a run in which a memory's clock does not rise on every access
cycle, in which read and write enables overlap, or in which a memory
changes between its function and test ports.

``make macro-power`` runs inside ``make signoff`` on the power runs of
the workload, idle, window and memory test. It fails when a run's
activity gives a memory power more than 1% from what the run's setting
states, so a change of the testbench or of the access schedule cannot
leave a stale figure, and when a run's memory figure does not hold its
setting. ``make macro-power-fails`` must see it fail on a copy of the
workload run in which one coefficient memory reads a fifth more often.

Gate activity
-------------

Every clock gate is a ``sg13g2_slgcp_1``, and a gate that opens without
work costs power that no output shows. ``make gate-activity`` reads the
switching activity that the sign-off's power check records for the idle
and window runs (``activity/activity.tcl`` and ``report.json`` of each
``--out`` folder), finds every gate in the netlist that the run
simulated (``layout/final.v``), and counts the rising edges of its
``GCLK`` within the run's power window. It also reads the activity of
each gate's enable (``GATE``) and test enable (``SCE``): a pin counts as
high when it has transitions or a non-zero share of the window high. It
fails on the rules below.

.. list-table::
   :header-rows: 1

   * - run
     - rule
   * - ``idle``
     - no gate below the five root gates has an edge, and no gate's
       enable, the root gates' included, is ever high; the root gates
       are listed with their edges
   * - ``window``
     - no gate of the memory test (``gclk_bist``, the status bank, the
       wrappers' BIST request, mode and fail registers), of coefficient
       staging and read-back, of a configuration register bank, the
       configuration bus or the write line has an edge or an enable that
       is ever high, and both gates of the pixel port have edges
   * - both
     - no gate's test enable is ever high, since both runs are in
       functional mode

An enable held high below a closed root passes no edge in the idle run,
since its root is shut, but it opens the branch whenever the root opens
for other work; the enable rule sees it where edges alone could not. A
group with no matching gate, a missing report or activity line (edge or
enable pin), two runs with different gates, or a power check that ran
another workload fails as well. The folders are
``$(BUILD)/signoff-power-idle`` and ``-window``, which ``make
power-ratios`` also uses. Set ``ACTIVITY_IDLE`` and ``ACTIVITY_WINDOW``
to read others, and ``ACTIVITY_LAYOUT`` to the DEF the runs must have
been made on. ``make gate-activity-fails`` copies both runs, gives the
first calibration stage gate of the idle run and the low staging gate
and a write-line gate of the window run the activity of ``clk``, stops a
pixel-port gate, holds high the enable of the tile stream's control gate
in the idle run (its output left still), the raw-write register's enable
and the test enable of hidden unit 4's partial-sum gate in the window
run, and must see the script fail on each.

On the layout of release 1.2, read from the power runs of run 18, no
gate of 312 opens in the idle run's 20,000 cycles, the root gates
included, and no enable or test enable is ever high; in the window run
the 16 memory-test, 5 staging and 102 configuration gates stay shut over
95,234 cycles with their enables low, no test enable rises, and the
pixel-port gates open 12,288 and 24,576 times.

The strip-setting copies of ``CLOUD_CLASSES`` and ``DROP_THRESHOLD`` are
loaded when a strip starts, so they are not in the window run's closed
set. The rules judge the layout's netlist in the sign-off's power runs,
not the bench's mutants, which the sign-off simulates without power. A
mutant that only holds a gate open (see below) leaves every bench run
passing; the failing copy above holds high the same two pins that two of
those survivors hold high, and the rules report both.

Release 1.5.1
-------------

The change in metal alone has its bench as patches in ``eco/``
(``model.patch`` and ``bench.patch``), which ``make eco-tree`` applies
with the RTL patch to a copy of the checkout, where the cases are
written anew from the changed model. The twelve runs stay twelve:

.. list-table::
   :header-rows: 1

   * - run
     - added in release 1.5.1
   * - ``strips``
     - three strips of three lines at a threshold that drops any cloud:
       ``DROP_DISABLE`` set before the first and cleared in its middle
       (read back 0x000), set again with the threshold 0x10 in the
       middle of the second (read back 0x110), and the third's records
       kept with drop 0
   * - ``config``
     - the register sweep reads back bits 8:0 of ``DROP_THRESHOLD``
   * - ``reset``
     - ``DROP_DISABLE`` written in the last beat before the mid-line
       reset, and read back as 0 after it; after the test-mode reset,
       ``DROP_DISABLE`` written again, a second test-mode reset with
       ``scan_clk`` stopped, and ``DROP_THRESHOLD`` read back as 0x080
   * - ``idle``, ``config``, ``reset``
     - ID reads 0x5C5C0106, and the four-state reset check expects it

The two reset cases came from a mutant of the change's draw that never
resets ``drop_disable``. The first catches a register that holds its
value through the reset, as a copy of the RTL that keeps the bit in
reset showed. The sign-off's mutant drops the reset and leaves the
register clocked, and every reset with clock edges opens the clock
gates while it clears the write-data register, so such a register
loads 0 on an edge within the reset (edge ``e5`` of the shortest
reset, and the ``scan_clk`` edges of a ``TEST_RESET``). The change's
bench therefore adds a command:

.. list-table::
   :header-rows: 1

   * - code
     - command
     - arg
     - bits 71:64
   * - 22
     - ``TEST_RESET_STOPPED``: as ``TEST_RESET``, but ``scan_clk``
       stays low for bits 71:64 periods of 50 ns while ``rst_n`` is
       low, with the handshake outputs low at the end of each; a
       command of no period fails the run
     - wait
     - periods

In test mode the interface document has ``rst_n`` act directly, so the
reset alone must clear every register. A copy of the changed RTL whose
``drop_disable`` has no reset and is still clocked fails ``test=reset``
at the read-back (0x180 against 0x080), and a case of no period fails
the command's check. With it the change's sign-off catches its mutant
12 and scores 26 of 30 and 18 of 20, as release 1.5's does (runs 37
and 39).

``make eco-bench``, part of ``make ci``,
runs the sign-off's design and bench checks on the copy, and the
changed bench fails ``idle``, ``config``, ``reset`` (ID) and ``strips``
(tile record 41) on release 1.5's RTL.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control
logic. With the ``faults`` run and the test-mode section the bench
catches 26 of the 30 and 18 of the 20. Each survivor was taken to the
equivalence check with ``make mutant-proof MUTANT=N``: the RTL with the
mutant's patch from ``tests/cases/mutants/`` applied is synthesized and
proved against the RTL as it stands, with registers free to differ and
the memories compared at their pins. One survivor is proved equivalent.
Mutant 106 is now caught by the memory models' pin rules. The other
five are surviving mutants that the testbench misses: one changes what a
memory sees in a state that no input sequence reaches, and the
equivalence check found no proof for four, which change no port and
cost power only.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - equivalence check
     - status
   * - 16
     - bit 0 of a band-3 partial product inverted (``rtl/calibration.sv``)
     - equivalent
     - not a miss: the other partial products enter the sum shifted by
       at least four bits, so the bit changes only bit 0 of the
       product, which is dropped with bits 11:0
   * - 101
     - the read-ahead's hold ignores the memory test's busy flag
       (``rtl/coef_prefetch.sv``)
     - not equivalent: ``A_REN`` of ``u_front.u_bank_a.u_sram_0``
       differs
     - missed: it differs only in the first cycle of a memory test, and
       only with a read-ahead slot queued or a slot pair unassigned
       then. A start is decided only while the read-ahead is idle, and
       in the two edges before the write goes on nothing can queue a
       slot, since an invalidating write or a test end would stop the
       decision and a refetch needs a kept pixel in the beat register.
       The ``bist`` run presents pixels on every cycle around three
       accepted starts, and a probe over the twelve runs and three
       random runs (1,200 refused and 18 accepted starts) never saw the
       state. The argument is not a proof
   * - 106
     - the read enable of bank B's macro 2 raised on writes
       (``rtl/sram_512x64.sv``)
     - not equivalent: ``A_REN`` of ``u_front.u_bank_b.u_sram_2``
       differs
     - caught: the memory models fail a run on ``A_REN`` and ``A_WEN``
       high together (``test=config``, and also ``workload``,
       ``window``, ``slowline`` and ``strips``)
   * - 4
     - ``clear_q`` of the memory test set again whenever the sequencer
       is idle (``rtl/march_bist.sv``)
     - no answer
     - missed: the fail flags reach ``BIST_STATUS`` only when a test
       finishes, and every test clears them in its own first phase
       before any compare, so extra clears while idle come after the
       capture
   * - 8
     - test enable held high on the partial-product gate of hidden
       unit 4 (``rtl/clock_gate.sv``)
     - no answer
     - missed: the partial sum is loaded at edges 6 and 7 of a pixel and
       read only at edges 7 and 8 of the same pixel, and the pipeline
       never stalls, so a load at any other edge is never read
   * - 23
     - ``!rst_early_n`` inverted in the enable of the tile stream's
       control gate (``rtl/tile_out.sv``)
     - no answer
     - missed: with no response or record pending the control registers
       load the values that they hold, except ``beat_is_resp``, which is
       read only while ``tile_valid`` is high
   * - 108
     - the tracking gate of ``linebuf_mask`` held open
       (``rtl/sram_256x32.sv``)
     - no answer
     - missed: it holds the gate open (see below), and every bench run
       still passes

The arguments in the last column are not proofs. For 4, 8, 23 and 108
the check found no relation between the registers of the two designs,
from any start and again from reset with the registers that reset
leaves unset chosen freely. Each changes when a register loads or a
gate opens, which leaves the two designs' states apart between edges at
which no output depends on them. The sign-off's own proofs of all seven
ran out of time within their limits of 20 s and 17 s of CPU, which
``patience`` does not raise. The verdict lines of each proof are in
``tools/logs/mutant_proofs.txt``.

Four of the misses cost power only. The held test enable, the tile
stream's control enable and the tracking gate hold a gate open, and the
extra ``clear_q`` holds the wrappers' fail-flag gates open after a
memory test ends. The bench cannot see them. On a layout ``make
gate-activity`` would see the first three, since it fails on an enable
or test enable that is ever high in the idle run, and its failing copy
holds the first two of those pins high (see Gate activity); the fourth
shows only after a memory test, which neither power run holds.
