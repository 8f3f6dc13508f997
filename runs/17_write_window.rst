Run 17: the classifier-write window and make signoff
=====================================================

The cleaned latency of ``test=classifier`` was 165 cycles over three
line periods in run 15, against 64. Each code over 64 follows a run of
31 to 69 register beats that the run places between pixels ``(r+3, c)``
and ``(r+3, c+3)``, and every beat cost two cycles at the port, because
``pix_ready`` comes from a flip-flop set from a decision on the
presented beat. Run 12 took runs of classifier writes at one a cycle by
opening the port before the next beat was seen, and was withdrawn
because a pixel taken that way had to wait after its acceptance
(finding R1 of the design review). This run attacked the same cost
without taking any beat unseen.

Commit f91ead0 adds a one-cycle window behind each classifier write. In
it ``pix_ready`` is also high, through logic, for a presented beat that
decodes as a classifier write (kind 1, address 0x0010 to 0x008F), and
for no other beat. The taken write is held in the beat register and
goes on at the next edge, and each such write that can go on opens the
next window. Pixels still wait for a decision made a cycle ahead, so a
pixel goes on at the edge that accepts it and its class latency is
unchanged. The read-ahead may now issue queued reads while only a
classifier write goes on, since such a write reaches no bank, so a run
of writes yields one cycle to each queued read instead of starving it.

The review of the change (R4 to R8) asked for the timing of the new
path from ``pix_data`` and ``pix_valid`` to ``pix_ready``, which has
1.435 ns inside the block at the slow corner, and found an always-true
term on that path, which commit 772d36e replaced by an assertion. A
trial layout of f91ead0 timed the path at 1.06 ns through an input
buffer, four gates and the output buffer, 0.37 ns inside its budget.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in a fresh
clone of commit 91a9a82 with an empty build folder, in about 90 minutes. The
sign-off ends SIGNOFF OPEN on the cleaned-latency goal alone, now at
99. Of the project's own checks, ``port-registers`` failed:

::

  PASS  slack        42 of 42 items passed, 233 s
  PASS  clocks       10 of 10 items passed, 476 s
  PASS  drc          3 of 3 items passed, 3307 s
  OPEN  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

  port-registers     fail         2        1  port_registers: FAIL: unreadable row
                                              'port_register\tpix_data[10]' in build/signoff/timing

Sign-off lists the startpoints of every port path among the port
registers, and the new path starts at fifteen input ports, which the
script read as malformed register rows. The check is right to stop on
a row that it cannot read. Commit 5489c58 lets such a row name an
input port of the layout, lists it and places no register for it; any
other row without a pin still fails. Run on this run's layout, the check
then passes: 212 port registers (203 flip-flops and 9 clock gates),
none more than 150 um from the edge of its ports. Run 18 repeats the
whole ``make signoff`` with the fix.

The hand-off of the same layout first stopped at the comparison of the
timing models. Its probe referred every port path to a register's
clock, so the pin-to-pin path seemed off by the clock latency (2.9 ns at
the slow corner). Commit 303701e keeps such a path on a line of its own,
by its delay between the two ports. Its slack would not serve either,
because the flat block derates the reference register's latency early
on one side and late on the other (0.276 ns at the slow corner), which
the model, timed from the clock pin, does not have. The delays then
agree within 2.2 ps (run 19).

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (e2d59d0)
     - run 17 (91a9a82)
   * - cleaned latency over three lines, ``test=classifier``
     - 165
     - 99
   * - class latency, largest over all runs
     - 14
     - 14
   * - classifier writes taken in the window, ``test=classifier``
     - 0
     - 2,422
   * - setup slack, func slow
     - +0.112 ns
     - +0.171 ns
   * - hold slack, fast
     - +0.092 ns (shift)
     - +0.105 ns (func and shift)
   * - pin-to-pin path ``pix_valid`` to ``pix_ready``, func slow
     - none
     - +0.367 ns setup, +0.604 ns hold
   * - port-register skew, func slow
     - 0.195 ns, 202 registers
     - 0.251 ns, 203 registers
   * - cells after synthesis
     - 37,895
     - 37,805
   * - placed cells
     - 50,377
     - 50,971
   * - full-load power
     - 33.78 mW
     - 33.01 mW
   * - idle, window
     - 4.5%, 29.6%
     - 4.3%, 29.4%
   * - IR drop, VDD and VSS
     - 0.61%, 0.60%
     - 0.52%, 0.58%
   * - mutants caught
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

The worst setup path is now the register read-back (``cfg_addr[1]`` to
``resp_data[36]``), and the worst hold path the write line
(``g_stage[3]`` to ``g_stage[1]`` through a scan input). The mutant
draw moved with the changed RTL. The new survivor, ``!rst_early_n``
inverted in the enable of the tile stream's control gate, changes no
output. The testbench cannot see a clock gate that is held open, and
the sign-off's proof of it ran out of its 20 s of CPU (the same at a
``patience`` of 12).

The goal stays open. Its largest group, two reads and 67 writes between
two pixels of one line, still needs 2 + 6 + 68 cycles at one beat a
cycle, so no block meets 64 for this stimulus. This was the third
attempt at the cost of those beats, after the write line (run 08) and
run 12.
