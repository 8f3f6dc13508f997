Run 15: buffered port nets and make signoff
============================================

Run 14 stopped the hand-off at the comparison of the timing models with
the flat block. The slow func model was 11.2 ps pessimistic on the setup
margin of ``pix_data[0]``. That path runs through a ``sg13g2_nand3_1``
in the pixel decode whose single load sits 280 um away, so the gate
drove 61 fF of wire with a 0.89 ns slew.

Timing the same layout with placement estimates in place of the
extracted wires, the model and the flat block agreed within 1 ps on
that port, and again after a buffer was put beside the gate. The error
therefore came from the shielded load of the long resistive wire behind
a weak driver, which the flat block is timed with and the model does
not reproduce. A transition limit on every net (run 14) was the wrong
tool, because it also reached the SRAM outputs.

Commit e2d59d0 makes placement buffer every net of the input ports'
logic that is slower than 0.3 ns at the slow corner as placed, with a
``sg13g2_buf_4`` beside its driver. The step found 21 such nets. On the
routed layout the func models then agreed within 3.3 ps at every corner.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in a fresh
clone of commit e2d59d0 with an empty build folder, in 88 minutes. A
second fresh clone built ``make handoff``, whose layout came out
identical to this run's, byte for byte in its DEF (run 16).

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        3 of 4 items passed
        fail bench_max_clean_latency_excess_cycles: 165 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1606
  power-ratios       pass         0        2
  check-gating       pass         0        6
  check-floorplan    pass         0        9
  check-tm2          pass         0        8
  ir-map             pass         0       12
  scan-shift         pass         0       10
  reset-x            pass         0        3
  report-clock       pass         0       24
  gate-activity      pass         0        4
  port-registers     pass         0        7
  check-clock-entry  pass         0        1
  make signoff: FAIL, not signed off: signoff run

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (02950b7)
     - run 15 (e2d59d0)
   * - largest model difference over six views
     - 11.2 ps (func, slow, ``pix_data[0]``)
     - 3.3 ps
   * - cells after synthesis (sign-off count)
     - 37,895
     - 37,895
   * - starting and placed utilization
     - 57.3%, 60.8%
     - 57.3%, 60.8%
   * - setup slack, slow
     - +0.514 ns
     - +0.112 ns
   * - hold slack, fast
     - +0.054 ns (shift), +0.070 ns (func)
     - +0.092 ns (shift), +0.102 ns (func)
   * - port-register skew, func, slow
     - 0.206 ns
     - 0.195 ns
   * - clock insertion at the slow corner
     - 2.371 to 3.283 ns
     - 2.427 to 3.458 ns
   * - static drop, VDD and VSS
     - 0.58%, 0.61%
     - 0.61%, 0.60%
   * - full-load power (clock network)
     - 33.34 mW (10.24)
     - 33.78 mW (10.43)
   * - idle and window power, of full load
     - 4.9%, 29.9%
     - 4.5%, 29.6%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cleaned latency over three lines, ``test=classifier``
     - 165
     - 165

The 21 buffers changed the placement enough that the clock tree and
every later repair came out differently. The tree's insertion spread
at the slow corner grew from 0.91 to 1.03 ns, and hold repair put in
1,772 delay cells against 1,279. The worst setup path now runs from the
read-ahead's ``stage_low[23]`` into the write data register of
``coef_b3``, and eight of the cells on it were put in by hold repair.
It still meets with 0.112 ns. No setting was changed to win the
margin back.

The one open item is still the cleaned-latency goal of
``test=classifier``. Nothing failed or went unchecked beyond what the
sign-off notes list: density is not checked by the deck, the macros are
black boxes to DRC and LVS, and 25 of 25,938 compare points of the RTL
equivalence rest on random simulation. The worst slew at the slow
corner is 2.3 ns at ``rebuffer2117/A``, within the library's 2.507 ns.
