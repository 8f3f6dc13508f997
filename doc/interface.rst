Stowe-CSC interface
===================

This document gives everything that can be seen at the ports and
registers of ``stowe_csc``. A testbench or a reference model can be
written from it alone. All transfers happen on a rising edge of ``clk``
where valid and ready are both high. Valid never waits for ready, and
data and valid hold while valid is high and ready is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low (see Reset)
   * - ``pix_valid``, ``pix_ready``, ``pix_data``
     - in, out, in
     - 1, 1, 64
     - west
     - pixel and configuration stream
   * - ``cls_valid``, ``cls_ready``, ``cls_data``
     - out, in, out
     - 1, 1, 32
     - east
     - class-code stream
   * - ``tile_valid``, ``tile_ready``, ``tile_data``
     - out, in, out
     - 1, 1, 64
     - east
     - tile records and configuration read responses
   * - ``scan_clk``
     - in
     - 1
     - west
     - test clock, 50 ns, used only when ``test_mode`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - west
     - both low in functional operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs (low in the RTL, which has no chains)

``test_mode`` and ``scan_en`` are static in functional operation and
must be low. Every input is sampled by a register and every output is
driven by a register, except ``pix_ready``. In the window of a
classifier write (see Input beats) it also follows ``pix_valid`` and
bits 49:48 and 15:4 of ``pix_data`` through logic, within the same
cycle. That is the only combinational path between two ports, and it
is timed against both port budgets (3.5 ns in and 3.5 ns out). The
source's ``pix_valid`` and ``pix_data`` must not depend on ``pix_ready``
in the same cycle.

Input beats
-----------

``pix_data[63:48]`` is the tag and ``pix_data[47:0]`` the payload.

.. list-table:: Tag
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 49:48
     - kind
     - 0 pixel, 1 configuration write, 2 configuration read, 3 ignored
   * - 50
     - sol
     - start of line (pixel beats only)
   * - 51
     - eol
     - end of line (pixel beats only)
   * - 52
     - sos
     - start of strip (pixel beats only)
   * - 53
     - eos
     - end of strip (pixel beats only)
   * - 63:54
     - reserved
     - ignored

A pixel beat carries band 0 in bits 11:0, band 1 in 23:12, band 2 in
35:24 and band 3 in 47:36, each a 12-bit unsigned number. A
configuration beat carries a 16-bit register address in bits 15:0 and
32 bits of write data in bits 47:16. A read ignores the data bits. A
beat of kind 3 is accepted and has no effect. Flags on a beat that is
not a pixel are ignored.

The block decides on a presented beat one cycle before it accepts it,
so it accepts at most one beat every two cycles and ``pix_ready`` is low
in the cycle after an accepted beat. Runs of classifier writes are the
exception. A write to an address from 0x0010 to 0x008F (ND_TEST to
OUTPUT_BIAS and the unlisted addresses among them, a classifier write)
can open a window of one cycle, right after it, in which the block
takes a presented classifier write at once. In that cycle ``pix_ready`` is high only if
the presented beat is itself a classifier write: it then depends on
``pix_valid``, bits 49:48 and bits 15:4 of ``pix_data`` in the same
cycle, through logic alone. The window follows a classifier write that
goes on with no other beat waiting behind it, and each classifier write
taken in a window that can go on at once opens the next one. A run of
classifier writes is so accepted at up to one a cycle. Any other beat
presented in a window waits for its own decision, as at any other time.
The block never takes a beat that it has not seen.
``pix_ready`` can be low for longer, as described below, and it may
depend on the beat that is presented. A beat is never dropped once it
has been presented: it waits until it is accepted.

A classifier write taken in a window goes on one cycle after its
acceptance, or later while the read-ahead issues a queued read of
coefficient words. Every rule below that counts from a write counts
from the cycle in which it goes on. Pixels and all other beats go on in
the cycle in which they are accepted.

Lines and strips
----------------

A strip is a run of lines that are processed together. A line holds the
pixels of the window, which is ``W`` columns wide from column ``S`` (see
the window registers). The first pixel of a line has column ``S`` and
each further pixel the next column.

The ingress keeps two states: whether a strip is open and whether a
line is open. A pixel beat is handled as follows, in this order.

#. A pixel with sos, or with sol while no strip is open, starts a
   strip. If a strip is open, it is first ended as if by an end-of-strip
   tag on the previous beat. The beat is accepted only once every
   earlier pixel has been through the morphology and every tile record
   of the ended strip has been queued for output, so that the window,
   cloud class and drop threshold registers can take effect for the
   new strip. The row number restarts at 0.
#. A pixel with sol starts a line. If a line is open it is first ended,
   as if the previous pixel had carried eol. The pixel gets column
   ``S``.
#. A pixel without sol while no line is open, or beyond the ``W``
   pixels of its line, is accepted and discarded. It is counted in
   ``FRAME_ERRORS`` and produces no output.
#. Any other pixel gets the column after the previous pixel.
#. eol on a kept pixel ends the line after it. eos on a kept pixel ends
   the line and then the strip.

A line that ends with fewer than ``W`` pixels is completed with padding
pixels, which have class 0 and produce no unfiltered output. The next
pixel then waits until the padding has been processed, so a short line
costs about ``W`` cycles of ``pix_ready`` low but adds nothing to the
latency of later pixels. Writing 1 to ``CONTROL`` bit 0 ends an open
line and an open strip, as an eol and eos would.

Processing
----------

The results below are exact. All arithmetic is on integers, ``>>`` is
an arithmetic shift right (floor division by a power of two) and
``clamp(x, lo, hi)`` limits ``x`` to the range.

Calibration
~~~~~~~~~~~

Each column ``c`` has a gain ``g`` (16-bit unsigned, 4096 means 1.0) and
an offset ``o`` (12-bit two's complement) for each band. Band 0 and 1
coefficients come from bank A, bands 2 and 3 from bank B, both at
column ``c``. The calibrated band is::

    cal = clamp(((x * g) >> 12) + o, 0, 4095)

Features
~~~~~~~~

The six differences are ``d01 = cal0 - cal1``, ``d02``, ``d03``,
``d12``, ``d13`` and ``d23``, each a signed 13-bit number.

Each normalized-difference test ``k`` (0 to 3) has a band ``a``, a band
``b`` and a threshold ``t`` (signed, -256 to 255, where 256 means 1.0).
Its result is 1 when ``(cal_a - cal_b) * 256 > t * (cal_a + cal_b)``
and 0 otherwise.

The tree compares 16 features, each a signed number.

.. list-table:: Tree features
   :header-rows: 1

   * - select
     - feature
   * - 0 to 3
     - cal0 to cal3
   * - 4 to 9
     - d01, d02, d03, d12, d13, d23
   * - 10 to 13
     - normalized-difference tests 0 to 3 (0 or 1)
   * - 14, 15
     - 0

The network takes eight 8-bit unsigned features: ``f0`` to ``f3`` are
``cal0 >> 4`` to ``cal3 >> 4``, and ``f4`` to ``f7`` are
``clamp((d >> 4) + 128, 0, 255)`` for ``d`` = d01, d12, d23 and d03.

Decision tree
~~~~~~~~~~~~~

The tree has 31 nodes in heap order (node 0 is the root, node ``n`` has
children ``2n+1`` and ``2n+2``) and 32 leaves. Each node has a feature
select and a 13-bit signed threshold. Starting at node 0, five times::

    n = 2n + 2 if feature[select(n)] > threshold(n) else 2n + 1

The leaf is ``n - 31``. Each leaf has a 2-bit class and an ambiguous
bit.

Network
~~~~~~~

``H`` is the number of hidden units (``HIDDEN_UNITS``, 6 in this build).
Hidden unit ``j`` has eight 4-bit signed weights ``w[j][i]`` and a
16-bit signed bias ``b[j]``. Output ``k`` (0 to 3) has ``H`` 4-bit
signed weights ``v[k][j]`` and a 16-bit signed bias ``e[k]``::

    h[j] = clamp((b[j] + sum_i w[j][i] * f[i]) >> 4, 0, 255)
    o[k] = e[k] + sum_j v[k][j] * h[j]

The network's class is the ``k`` with the largest ``o[k]``; on a tie
the lowest ``k`` wins. The pixel's class is the leaf's class, or the
network's class when the leaf is ambiguous.

Morphology
~~~~~~~~~~

Let ``r`` be the row in the strip (0 for its first line) and ``L`` the
number of lines. The cloud mask is ``M[r][c] = CLOUD_CLASSES[class]``
inside the strip and the window, where class 0 is never cloud, and 0
outside them. Padding pixels have class 0. Then::

    E[r][c] = AND of M[r+i][c+j] for i, j in -1..1      (erosion)
    D[r][c] = OR  of E[r+i][c+j] for i, j in -2..2      (dilation)

The cleaned code is ``2*E[r][c] + D[r][c]``: 0 clear, 1 cloud margin,
3 cloud core. Every pixel of the strip and window gets exactly one
cleaned code, padding pixels included, in row-major order.

Tile statistics
~~~~~~~~~~~~~~~

Tiles are 64 columns by 64 rows: tile column ``c >> 6`` (absolute
column) and tile row ``r >> 6``. For each tile the block counts the
cleaned pixels (``count``) and those with ``D = 1`` (``cloud``). A tile
is complete at its last cleaned pixel in the window, on row
``64 * (r >> 6) + 63`` or on the last row of the strip. Its record then
has::

    drop = cloud * 256 > DROP_THRESHOLD[7:0] * count and not DROP_DISABLE

With ``DROP_DISABLE`` set, every record of the strip leaves with drop 0,
for calibration and test frames, since no threshold can keep a tile
whose every pixel is cloud.

Output beats
------------

``cls_data`` carries two independent ordered sequences: the low half
holds unfiltered codes, one for every kept pixel in the order of
acceptance, and the high half holds cleaned codes, one for every pixel
of every strip (padding included) in row-major order. A beat may carry
either half or both, and there is no fixed relation between the two
halves of one beat.

.. list-table:: Class-code beat
   :header-rows: 1

   * - bits
     - field
   * - 0
     - unfiltered valid
   * - 2:1
     - unfiltered class
   * - 3
     - eol tag of the pixel's beat
   * - 4
     - ECC error: a double error in the bank A or bank B word of the
       column
   * - 15:5
     - column
   * - 16
     - cleaned valid
   * - 18:17
     - cleaned code
   * - 19
     - last column of the window (end of line)
   * - 20
     - last pixel of the strip
   * - 31:21
     - column

A half whose valid bit is 0 is all zeros. ``tile_data`` carries tile
records and read responses, told apart by bits 1:0.

.. list-table:: Tile record (bits 1:0 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 2
     - drop
   * - 3
     - strip end: the tile's last row is the last row of the strip
   * - 15:8
     - tile row in the strip, modulo 256
   * - 20:16
     - tile column
   * - 33:21
     - cloud
   * - 46:34
     - count
   * - 63:47, 7:4
     - 0

.. list-table:: Read response (bits 1:0 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 3:2
     - status: 0 done, 1 no register at this address
   * - 31:16
     - address
   * - 63:32
     - data (0 when status is 1)
   * - 15:4
     - 0

Tile records leave in order of tile row and then tile column. A read
response carries the register value at the moment its read was
accepted, after every earlier write and every earlier pixel. It never
overtakes a tile record whose tile's last cleaned code left the block
before the read was accepted. Otherwise its order against tile records
is free. One read is outstanding at a time: a read beat waits while the
previous response has not left.

Registers
---------

Addresses are word addresses. Unlisted addresses answer reads with
status 1, and writes to them or to read-only registers are ignored.
Write-only registers read as 0 with status 0, and so do unused bits of
every register. All registers take their reset value on every reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - R
     - 0x5C5C0000 + 256 * M + H
     - bits 31:16: 0x5C5C; bits 15:8: metal revision ``M`` (0 in
       release 1.5, 1 in release 1.5.1); bits 7:0: ``HIDDEN_UNITS``
   * - 0x0001
     - CONTROL
     - W
     - 0
     - bit 0: end the open line and strip; bit 1: clear the ECC and frame
       error counters. Reads as 0.
   * - 0x0002
     - STATUS
     - R
     - 0
     - bit 0 strip open, bit 1 line open (a line without eol stays open
       after its ``W``-th pixel until the next sol, strip start or
       CONTROL bit 0)
   * - 0x0004
     - WIN_START
     - RW
     - 0
     - bits 10:3: ``S / 8``; bits 2:0 read as 0
   * - 0x0005
     - WIN_WIDTH
     - RW
     - 0x800
     - bits 11:3: ``W / 8``; bits 2:0 read as 0
   * - 0x0006
     - CLOUD_CLASSES
     - RW
     - 0x8
     - bits 3:1: classes 1 to 3 count as cloud; bit 0 reads as 0
   * - 0x0007
     - DROP_THRESHOLD
     - RW
     - 0x80
     - bits 7:0: threshold; bit 8: ``DROP_DISABLE`` (release 1.5.1;
       in release 1.5 it reads as 0 and is ignored)
   * - 0x0008
     - ECC_CORRECTED
     - R
     - 0
     - single errors corrected in words used by pixels, saturating at
       0xFFFF
   * - 0x0009
     - ECC_DOUBLE
     - R
     - 0
     - double errors in words used by pixels, saturating at 0xFFFF
   * - 0x000A
     - FRAME_ERRORS
     - R
     - 0
     - discarded pixel beats, saturating at 0xFFFF
   * - 0x0010 + k
     - ND_TEST k
     - RW
     - 0
     - bits 1:0 band a, 3:2 band b, 24:16 threshold t (signed)
   * - 0x0020 + n
     - TREE_NODE n (0 to 30)
     - RW
     - 0
     - bits 3:0 select, 16:4 threshold (signed)
   * - 0x0040 + m
     - TREE_LEAF m (0 to 31)
     - RW
     - 0
     - bits 1:0 class, bit 2 ambiguous
   * - 0x0060 + j
     - HIDDEN_WEIGHT j (0 to H-1)
     - RW
     - 0
     - bits 4i+3:4i: ``w[j][i]``
   * - 0x0070 + j
     - HIDDEN_BIAS j
     - RW
     - 0
     - bits 15:0: ``b[j]``
   * - 0x0080 + k
     - OUTPUT_WEIGHT k (0 to 3)
     - RW
     - 0
     - bits 4j+3:4j: ``v[k][j]`` for j below 8
   * - 0x0084 + k
     - OUTPUT_WEIGHT_HIGH k
     - RW
     - 0
     - bits 4(j-8)+3:4(j-8): ``v[k][j]`` for j from 8 (present when
       H is over 8)
   * - 0x0088 + k
     - OUTPUT_BIAS k
     - RW
     - 0
     - bits 15:0: ``e[k]``
   * - 0x0100
     - COEF_STAGE_LOW
     - RW
     - 0
     - bits 31:0 of the staged 56-bit word
   * - 0x0101
     - COEF_STAGE_HIGH
     - RW
     - 0
     - bits 23:0: bits 55:32 of the staged word
   * - 0x0102
     - COEF_RAW
     - RW
     - 0
     - bits 7:0 check bits, bit 8 enable: the next commit stores these
       check bits as they are; bit 8 then clears
   * - 0x0103
     - COEF_COMMIT
     - W
     -
     - bits 10:0 column, bit 12 bank (0 A, 1 B): writes the staged word
   * - 0x0104
     - COEF_READ_ADDR
     - RW
     - 0
     - bits 10:0 column, bit 12 bank: a write reads that stored word
   * - 0x0105
     - COEF_READ_LOW
     - R
     - 0
     - bits 31:0 of the word read, as stored, without correction
   * - 0x0106
     - COEF_READ_HIGH
     - R
     - 0
     - bits 63:32 of the word read, check bits as stored
   * - 0x0110
     - BIST_CTRL
     - W
     -
     - bit 0: start the memory test
   * - 0x0111
     - BIST_STATUS
     - R
     - 0
     - bits 1:0 state (0 never run, 2 done, 3 refused), bit 2 pass,
       bits 12:3 fail flags of coef_a0 to coef_a3, coef_b0 to coef_b3,
       linebuf_class, linebuf_mask. A refused start changes only bits
       1:0.

``S`` and ``W`` are taken as ``S = 8 * WIN_START[10:3]`` and
``W = min(max(8 * WIN_WIDTH[11:3], 8), 2048 - S)``.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Every register write is applied in stream order: every pixel accepted
before a write uses the old values and every pixel after it the new
ones. No write waits for earlier pixels to finish, except a memory-test
start with no strip open (see Memory test). A write to ND_TEST,
TREE_NODE, TREE_LEAF, HIDDEN_WEIGHT, HIDDEN_BIAS, OUTPUT_WEIGHT,
OUTPUT_WEIGHT_HIGH, OUTPUT_BIAS, COEF_STAGE_LOW, COEF_STAGE_HIGH,
COEF_RAW, CLOUD_CLASSES or DROP_THRESHOLD, or to a read-only or
unlisted address, takes two cycles of the stream like a pixel, except
that a classifier write taken in the window behind another classifier
write takes one (see Input beats).

A write to CONTROL, WIN_START, WIN_WIDTH, COEF_COMMIT, COEF_READ_ADDR or
BIST_CTRL acts on the coefficient read-ahead or the line state, and
waits for it. It is accepted once the words of the pixel before it have
been read ahead, six cycles after that pixel, and the next beat waits
at least four cycles after it. After COEF_COMMIT, WIN_START and
WIN_WIDTH the next pixel waits while its words are fetched again (see
Coefficient words), and after COEF_READ_ADDR the next beat waits until
COEF_READ_LOW and COEF_READ_HIGH hold the word.

A read returns the registers as they are after every earlier beat has
taken effect. It is accepted no earlier than ten cycles after a write
to an address from 0x0010 to 0x008F (ND_TEST to OUTPUT_BIAS and the
unlisted addresses among them) goes on, and only once the response of
the previous read has left. A read of ECC_CORRECTED, ECC_DOUBLE or FRAME_ERRORS
counts every pixel accepted before it.

WIN_START, WIN_WIDTH, CLOUD_CLASSES and DROP_THRESHOLD read back at
once, but the block uses the values that they hold when a strip
starts, for the whole strip. A change during a strip applies from the
next strip.

Coefficient words
-----------------

A stored word has the 56 data bits in bits 55:0 and eight check bits in
bits 63:56. Bank A's word for column ``c`` holds band 0 (gain bits
15:0, offset 27:16) and band 1 (gain 43:28, offset 55:44). Bank B holds
bands 2 and 3 the same way.

The code is a (64,56) Hsiao code. Data bit ``i`` has the ``i``-th
8-bit number with exactly three ones, in increasing order (0x07, 0x0B,
0x0D, 0x0E, 0x13, ...). Check bit ``j`` is the XOR of the data bits
whose number has bit ``j`` set. Bits 1:0 of the check byte are stored
inverted, so a word of all zeros is a double error.

A read computes the syndrome ``s``, the XOR of the check bits of the
stored data with the stored check byte and 0x03. If ``s`` is 0 the word
is good. If ``s`` has one bit set a check bit was wrong, and if ``s``
equals a data bit's number that bit is flipped back: both count as
single errors. Any other ``s`` is a double error, and the stored data
bits are used as they are. Errors are counted once for each bank word
that a kept pixel uses.

To load a word, write COEF_STAGE_LOW and COEF_STAGE_HIGH and then
COEF_COMMIT. The staged word stays, so several columns can take the
same word. A commit made with COEF_RAW bit 8 set stores the given check
bits unchanged, which injects errors.

Every pixel accepted after a commit uses the new word, including pixels
of the next two columns whose words had already been read ahead. The
block refetches such words before it accepts the next pixel, so
``pix_ready`` can stay low for up to ten cycles after a commit, a window
write, a memory test or the edge at which the block leaves reset. The
read ahead wraps from the last column of the window to column ``S``, so
full lines cost no cycles whether they carry eol or not. A line
restarted in the middle costs the same wait on its next sol. Such waits
come before acceptance and never add to latency.

Memory test
-----------

With no strip open, a write of 1 to BIST_CTRL bit 0 waits until every
earlier pixel and padding pixel has left the morphology, every tile
record has been queued, every read response has left and no coefficient
access is under way. It is then accepted and the test starts. A start
written inside an open strip is accepted as a write to CONTROL,
WIN_START, WIN_WIDTH, COEF_COMMIT or COEF_READ_ADDR is (see When
settings take effect), also while a read response is held by
``tile_ready``, and is refused. BIST_STATUS bits 1:0 then become 3
(refused) and nothing else changes. End the strip with eos or CONTROL
bit 0 and write again.

While the test runs, ``pix_ready`` stays low. The next beat is accepted
10,260 cycles after the start at the earliest, and a pixel can then wait
for its words (see Coefficient words). The test runs March C- on all ten
memories at once, at most one access to a memory every two cycles, and
then sets BIST_STATUS to 2 with bit 2 high if no fail flag is set. Every
memory is accessed every other cycle, which is the heaviest memory load
of the block. The memories draw 35.8 mW in the test, about four times
their 8.8 mW at full load and 82% of the block's 43.5 mW, so the test is
meant for power-up, not during imaging. The test leaves every
coefficient word at zero, which decodes as a double error, so every
pixel gets the ECC error flag until its words are loaded again. The
line buffers need no reload.

Reset
-----

``rst_n`` is sampled by a synchronizer on every rising edge of ``clk``.
Call ``e1`` the first edge at which it is seen low. From the edge
``e3`` two edges later, ``pix_ready``, ``cls_valid`` and ``tile_valid``
are low, and the block enters reset on the edge after that, ``e4``. No
transfer happens at ``e4`` or while the block is in reset. Transfers up
to ``e3`` complete normally. A classifier write taken in a window at
``e3`` never goes on, which cannot be seen, because every register that
it could write is cleared at ``e4``. The block leaves reset on the fourth edge
at which ``rst_n`` is seen high, and the handshake outputs may rise
from the edge after that. Hold ``rst_n`` low for at least four cycles
of ``clk``. A shorter pulse is not guaranteed to reset the block.
``clk`` must run while ``rst_n`` is low. From power-up until ``e3`` of
the first reset the handshake outputs are undefined, so the neighbours
must not transfer before then.

A reset clears every register, every beat in flight and every queued
output, and returns every register in the map to its reset value. The
memories keep their contents, except that a COEF_COMMIT accepted within
eight cycles before ``e4`` may leave its word undefined, and a reset
during a memory test leaves every memory undefined. After reset the
first pixel waits until the coefficients of column ``S`` have been
read.

In scan shift (``test_mode`` high) the synchronizer is bypassed and
``rst_n`` acts directly. Hold it high while shifting.

Latency and throughput
----------------------

Pixels of in-order lines back to back are accepted at one every two
cycles with no gap at line ends. The unfiltered code of a pixel leaves
at most 16 cycles after the edge that accepted the pixel when
``cls_ready`` is high from 40 cycles before that edge until the code
leaves.

The cleaned code of pixel ``(r, c)`` depends on the pixels up to
``(r+3, c+3)``. In a strip of ``L`` lines of ``W`` pixels, with lines
closed by eol, the strip closed by eos and both ready inputs high from
64 cycles before the strip's first pixel until the code leaves, it
leaves within these bounds:

.. list-table::
   :header-rows: 1

   * - pixel
     - leaves at most this many cycles
     - after the acceptance of
   * - ``c <= W-4``, ``r <= L-4``
     - 17
     - ``(r+3, c+3)``
   * - ``c >= W-3``, ``r <= L-4``
     - ``c + 21 - W`` (18 to 20)
     - ``(r+3, W-1)``
   * - ``r >= L-3``
     - ``24 + (r+3-L) (W+3) + c``
     - the last pixel of the strip

Take the line period as the time between the acceptance of a pixel and
of the pixel one row below it. When no other beat falls among the three
pixels that follow ``(r+3, c)``, ``(r+3, c+3)`` is accepted six cycles
after ``(r+3, c)``, and the cleaned code leaves within three line
periods plus 23 cycles of the acceptance of ``(r, c)``. A beat among
those pixels delays the next one by its own cost:

.. list-table::
   :header-rows: 1

   * - beat between two pixels of a line
     - cycles it adds
   * - write that takes two cycles (see When settings take effect)
     - 2
   * - beat of kind 3
     - 2
   * - run of ``n`` classifier writes (0x0010 to 0x008F)
     - ``n + 1`` (2 for one), and one more for each coefficient read
       that the read-ahead issues during the run (at most two)
   * - read
     - 2, or 6 right behind another read, or 10 right behind a write to
       ND_TEST to OUTPUT_BIAS (11 if that write was taken in a window)
   * - CONTROL
     - 8
   * - COEF_READ_ADDR
     - 11
   * - COEF_COMMIT, WIN_START, WIN_WIDTH
     - 12

The cleaned code therefore leaves within three line periods plus 64
cycles while the beats among those pixels add at most 41 cycles, for
example a run of 40 classifier writes. Beats between lines add
nothing. Records and responses are held back only by ``tile_ready``
and ``cls_ready``.
