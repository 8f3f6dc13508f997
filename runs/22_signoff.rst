Run 22: make signoff with the strict antenna check
==================================================

Commit 5da6bb8 adds ``make check-antenna`` to the own checks of ``make
signoff``. Sign-off judges antennas on the routed database with the
router's checker; the kit's antenna deck, which reads the GDS, takes a
net's protection from any diffusion on the net, even one that only a
higher metal joins. The check runs that deck with each layer's ratio
taken as zero only where a diffusion is already joined at or below the
layer, and every gate judged by the limits without a diode. ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
5da6bb8 with an empty build folder, partly beside a run of ``.ci/run``.

The layout came out identical to runs 17, 18 and 20, byte for byte in
its DEF (sha256 ca70b69e...), and the sign-off recorded the same
figures, so ``runs/signoff.csv`` did not change. It ends SIGNOFF OPEN on
the cleaned-latency goal alone, and every own check passes, the new one
included:

::

  PASS  drc          3 of 3 items passed, 3325 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1132
  power-ratios       pass         0        2
  check-gating       pass         0        4
  check-floorplan    pass         0        7
  check-tm2          pass         0        6
  check-antenna      pass         0     1118
  ir-map             pass         0        8
  scan-shift         pass         0        9
  reset-x            pass         0        1
  report-clock       pass         0       11
  gate-activity      pass         0        4
  port-registers     pass         0        6
  check-clock-entry  pass         0        0
  make signoff: FAIL, not signed off: signoff run

  antenna_strict: strict deck on build/flow/final.gds, top stowe_csc: 0 markers

The same check on run 20's GDS, ahead of this run, also found no
marker. ``make check-antenna-fails``, in ``make ci``, draws a gate of
0.13 um2 under a Metal1 plate of 100 um2 whose only diffusion Metal2
joins: the check flags ``Ant.b_Metal1`` on it (and the cumulative rules
above), the kit's deck unchanged passes it, and the check passes once a
diffusion joins the plate on Metal1.

Setup +0.171 ns, hold +0.105 ns, power 33.01 mW (idle 1.411 mW, window
9.669 mW), mutants and coverage as in run 20. The bench took 45 s over
its twelve runs, against the 40 s that sign-off asks for; the note fails
nothing. The README's figures come from this run.
