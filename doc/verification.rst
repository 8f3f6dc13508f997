Stowe-CSC verification
======================

The design is verified by one self-checking testbench, ``tb/stowe_csc_tb.sv``,
against a bit-exact reference model, ``model/stowe_model.py``. Both are
written from the Stowe-CSC interface document. The model generates the
stimulus and the expected outputs of every testbench run into
``tests/cases/RUN/``. Run ``make cases`` to regenerate them and ``make
sim`` to run every testbench run in the simulator.

Runs
----

Each run is selected with ``+test=RUN``. Every run checks every output
beat, has a watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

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
     - configuration, then the clock runs with no beats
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
       reloaded
   * - ``reset``
     - resets in mid-traffic at the minimum length, an access in the
       first cycle after release, a reset in the cycle of a coefficient
       write followed by a read-back of other words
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
       CONTROL end of strip, strips of one to three lines
   * - ``classifier``
     - unity coefficients with a single error at every bit of both banks,
       search trees that bin each tree feature into the 32 leaves at every
       node, pixels on the threshold of every ND test for every band pair
       and Booth digit, every network weight at every value, extreme gains
       and offsets, and 32,768 pixels with double errors, which saturate
       ``ECC_DOUBLE``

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
where that is 0 the figure leaves the pixel out. The excess is the clean
latency less three line periods. ``cycles_per_kpixel`` is 1000 times the
edges from the first accepted pixel to the last, plus two, divided by
the number of pixels.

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
alone.
