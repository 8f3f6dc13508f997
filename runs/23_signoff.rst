Run 23: make signoff at the closing commit of the closure work
==============================================================

Commit 173826d changes no design, constraint or layout script after run
22: its commits add a comment to the antenna check's rules, the record
of run 22 and documents. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran in a fresh clone of 173826d with an empty build folder, alone on the
machine, so that the whole sign-off and every own check stand at the
commit that closes the work.

The layout came out identical to runs 17, 18, 20 and 22, byte for byte
in its DEF (sha256 ca70b69e...), and the sign-off recorded the same
figures, so ``runs/signoff.csv`` did not change. It ends SIGNOFF OPEN on
the cleaned-latency goal alone, and every own check passes:

::

  PASS  bench        16 of 16 items passed, 38 s
  PASS  mutants      2 of 2 items passed, 1529 s
  PASS  drc          3 of 3 items passed, 2880 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1302
  power-ratios       pass         0        2
  check-gating       pass         0        5
  check-floorplan    pass         0        6
  check-tm2          pass         0        6
  check-antenna      pass         0     1291
  ir-map             pass         0       10
  scan-shift         pass         0        8
  reset-x            pass         0        2
  report-clock       pass         0       13
  gate-activity      pass         0        4
  port-registers     pass         0        5
  check-clock-entry  pass         0        1
  make signoff: FAIL, not signed off: signoff run

Setup +0.171 ns, hold +0.105 ns, power 33.01 mW (idle 1.411 mW, 4.3%;
window 9.669 mW, 29.4%), 26 of 30 mutants and 17 of 20 in control
caught, with the same survivors as runs 20 and 22. The strict antenna
check found no marker. The twelve bench runs took 38 s together, within
the 40 s that sign-off asks for; in run 22, beside another job, they took
45 s. The whole run took 100 minutes. The README's figures come from
this run.
