Run 20: make signoff with the enable rules and the clock-entry count
====================================================================

Commit d8b5565 lets ``make gate-activity`` judge each clock gate's
enable and test enable as well as its output edges, so that an enable
held high below a closed root, which passes no edge in the idle run,
fails it. Commit a839046 makes ``make report-clock`` count the buffers
between the clock mux and the root gates. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` then ran in a fresh clone of a839046 with an
empty build folder, beside run 21.

The layout came out identical to runs 17 and 18, byte for byte in its
DEF (sha256 ca70b69e...), and the sign-off recorded the same figures, so
``runs/signoff.csv`` did not change. It ends SIGNOFF OPEN on the
cleaned-latency goal alone, and every own check passes:

::

  PASS  drc          3 of 3 items passed, 3113 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1334
  power-ratios       pass         0        2
  check-gating       pass         0        5
  check-floorplan    pass         0        6
  check-tm2          pass         0        5
  ir-map             pass         0        9
  scan-shift         pass         0        9
  reset-x            pass         0        2
  report-clock       pass         0       13
  gate-activity      pass         0        4
  port-registers     pass         0        6
  check-clock-entry  pass         0        0
  make signoff: FAIL, not signed off: signoff run

The new rules find nothing on this layout:

::

  gate_activity: idle: 0 of 312 gates toggled
    idle enables of 312 gates, 0 ever high
    idle test enables of 312 gates, 0 ever high
    window test enables of 312 gates, 0 ever high
  gate_activity: 0 failed
  report_clock: the mux drives 156 clock pins, 5 root gates among them, through 74 buffers; 1 of the buffers serve root gates alone
    clkbuf_leaf_0__1456_ (sg13g2_buf_8, u_clock.u_root_out.u_cell)

``make gate-activity-fails``, on run 18's power runs, saw the script
fail on each damage of its failing copy, the three new ones included
(the tile stream's control enable held high in the idle run, the
raw-write enable and hidden unit 4's partial-sum test enable held high
in the window run). The 74 buffers are the tree of ``clk_core``, which
runs in every cycle for the ingress and the configuration gates; only
the one listed runs for a root gate alone. The specification said
before that the balancing buffers ran while their branches were gated.

The bench took 41 s over its twelve runs beside run 21, against the
40 s that sign-off asks for; the note fails nothing. The README's
figures come from this run.
