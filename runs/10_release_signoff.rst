Run 10: make signoff from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 3db2183 with an empty build folder. It synthesized the RTL,
built the layout to GDS with both ECO passes, ran the whole sign-off in
both modes at every corner, made the four power runs again, and then
ran every check of the project's own on that layout. It took 85
minutes on eight threads. The sign-off's figures were recorded in
``runs/signoff.csv``.

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  goals        3 of 4 items passed
        fail bench_max_clean_latency_excess_cycles: 165 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 27 passed; open: goals

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1305
  power-ratios       pass         0        2
  check-gating       pass         0        5
  check-floorplan    pass         0        6
  check-tm2          pass         0        4
  ir-map             pass         0       10
  scan-shift         pass         0        7
  reset-x            pass         0        2
  report-clock       pass         0       10
  gate-activity      pass         0        3
  port-registers     pass         0        7
  check-clock-entry  pass         0        1
  make signoff: FAIL, not signed off: signoff run

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (436bff5)
     - run 10 (3db2183)
   * - setup slack, slow
     - +0.059 ns
     - +0.439 ns
   * - hold slack, fast
     - +0.077 ns
     - +0.074 ns (shift), +0.107 ns (func)
   * - port-register skew, func, slow
     - 0.62 ns
     - 0.205 ns
   * - pins over their load limit
     - 1 (303.4 fF)
     - 0
   * - mutants, all and control
     - 24 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - cleaned excess, largest
     - 303
     - 165
   * - full-load power
     - 31.7 mW
     - 33.2 mW
   * - idle and window against full load
     - 4.5%, 30.2%
     - 4.9%, 29.7%
   * - static drop, VDD and VSS
     - 0.58%, 0.54%
     - 0.58%, 0.59%
   * - cells placed, wire length
     - 
     - 50,819, 4.70 m

The lock check was not applicable in the clone, which has no copy of
the limits it compares against; it passes in the project's own
checkout. The verdict is OPEN, not PASS, on the one goal that the
pending list names, so ``make signoff`` ends in failure, as it must.
Full-load power rose by 1.5 mW with the beat register, the write line
and the hold buffers of the new ECO.
