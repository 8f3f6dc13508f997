Run 12: classifier writes at one a cycle, withdrawn
===================================================

The cleaned latency of ``test=classifier`` was 165 cycles over three
line periods in run 10, against 64. Each code over 64 follows a run of
31 to 69 register beats placed between pixels ``(r+3, c)`` and
``(r+3, c+3)``, and every beat costs two cycles at the port, because
``pix_ready`` is a flip-flop set from a decision on the presented beat.
This run attacked that cost per beat, the part of the cause that the
block sets.

Commit c051713 opened the port for the next cycle whenever a write to
ND_TEST to OUTPUT_BIAS went on, without a decision on the next beat.
The beat taken then was held in the beat register and decided from
there, and a held classifier write that could go on at once kept the
port open, so a run of classifier writes was accepted at one a cycle.
Write tokens may then lead a pixel by one stage, which the landing
edges of the write line allow, since every register takes its write at
the first edge that reads it. The testbench allowed ``pix_ready`` in the
cycle after such a write and counted pixel waits from the edge at which
the previous beat went on.

All twelve runs passed in simulation, and the layout of that commit met
timing at sign-off (``signoff run --only timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (3db2183)
     - run 12 (c051713)
   * - cleaned latency over three lines, ``test=classifier``
     - 165
     - 99
   * - class latency, largest over all runs
     - 14
     - 15
   * - beats taken in the cycle after a classifier write, ``test=classifier``
     - 0
     - 2,514
   * - setup slack, slow
     - +0.439 ns
     - +0.423 ns
   * - hold slack, fast
     - +0.074 ns
     - +0.082 ns

The largest group in the run is two reads followed by 67 classifier
writes, so 99 is still over 64, as the specification's latency section
predicts for any block that takes one beat a cycle. Letting reads of
other registers skip the wait behind classifier writes was also tried
in simulation and left 165 unchanged, because no read in that group
follows a write.

A review of the changed documents against the requirements, working
concrete cases, found the blocking fault R1 (see the design review). A
beat that is taken before it has been seen cannot be refused, so a
pixel that has to wait (a strip start, a restarted line, the line after
a short one, a refetch, a full morphology queue) waits after its
acceptance, where the 16-cycle bound of the unfiltered code counts.
``test=strips`` now holds such cases. Run on commit c051713 with them,
it fails:

::

  FAIL ... unfiltered code of pixel 7800 left 233 cycles after its acceptance, limit 16

No change within the requirement removes this. The pixel would have to
go on within two edges of acceptance in every such case, which needs a
strip start, a line restart and the read-ahead that never wait. The
change was withdrawn (commit aeec384), and the cleaned latency stays at
165 in ``signoff/pending``.

The same lines of ``test=strips`` showed one fault of the released
design (R2). After a commit and a run of classifier writes, the second
pixel of the next line waited four edges beyond the interface's rule,
because the read-ahead held its queued reads back while any write was
on the configuration bus. Commit 02950b7 holds them back only for
writes that access a bank or invalidate the slots, and every run
passes.
