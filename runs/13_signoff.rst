Run 13: make signoff after the read-ahead fix
=============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 02950b7 with an empty build folder. The RTL differs from release
1.0 (run 10) only in the read-ahead's arbitration, whose queued reads
now go out under writes that leave the banks alone (finding R2 of the
design review), and ``test=strips`` holds the new lines behind
classifier writes. Synthesis sized the read path differently and came
out 1,659 cells smaller. The run took 68 minutes on eight threads, 42
of them in the sign-off's DRC deck, and recorded its figures in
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
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1065
  power-ratios       pass         0        1
  check-gating       pass         0        3
  check-floorplan    pass         0        5
  check-tm2          pass         0        4
  ir-map             pass         0        7
  scan-shift         pass         0        4
  reset-x            pass         0        2
  report-clock       pass         0        9
  gate-activity      pass         0        3
  port-registers     pass         0        4
  check-clock-entry  pass         0        0
  make signoff: FAIL, not signed off: signoff run

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (3db2183)
     - run 13 (02950b7)
   * - cells after synthesis (sign-off count)
     - 39,554
     - 37,895
   * - starting and placed utilization
     - 58.2%, 61.9%
     - 57.3%, 60.8%
   * - setup slack, slow
     - +0.439 ns
     - +0.514 ns
   * - hold slack, fast
     - +0.074 ns (shift), +0.107 ns (func)
     - +0.054 ns (shift), +0.070 ns (func)
   * - port-register skew, func, slow
     - 0.205 ns
     - 0.206 ns
   * - static drop, VDD and VSS
     - 0.58%, 0.59%
     - 0.58%, 0.61%
   * - full-load power (clock network)
     - 33.23 mW (10.56)
     - 33.34 mW (10.24)
   * - idle and window power, of full load
     - 4.9%, 29.7%
     - 4.9%, 29.9%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - cleaned latency over three lines, ``test=classifier``
     - 165
     - 165

The one open item is still the cleaned-latency goal of
``test=classifier`` (run 12 and ``signoff/pending``). The worst hold
slack, in shift mode at the fast corner, is now on the path from
``rst_n`` into the reset synchronizer, 20 ps less than in run 10. Nothing failed or went unchecked
beyond what the sign-off notes list: density is not checked by the
deck, the macros are black boxes to DRC, and 23 of 25,938 compare points
of the RTL equivalence rest on random simulation.
