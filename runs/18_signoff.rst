Run 18: make signoff with the port-register fix
===============================================

Run 17's ``make signoff`` failed on the project's own port-register
check, which could not read the rows that name the input ports of the
new pin-to-pin path (see run 17). ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran again in a fresh clone of commit 4f7711f,
which holds the fix, with an empty build folder, beside run 19's
release sign-off.

The layout came out identical to run 17's, byte for byte in its DEF
(sha256 ca70b69e...), and every figure that the sign-off records is the
same, so ``runs/signoff.csv`` did not change. The sign-off ends SIGNOFF
OPEN on the cleaned-latency goal alone, and every own check passes:

::

  PASS  drc          3 of 3 items passed, 3588 s
  OPEN  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals

::

  check              result    exit  seconds
  signoff run        open         0        -
  power-runs         pass         0     1499
  power-ratios       pass         0        1
  check-gating       pass         0        5
  check-floorplan    pass         0        6
  check-tm2          pass         0        5
  ir-map             pass         0       11
  scan-shift         pass         0        6
  reset-x            pass         0        1
  report-clock       pass         0       11
  gate-activity      pass         0        3
  port-registers     pass         0        6
  check-clock-entry  pass         0        0
  make signoff: FAIL, not signed off: signoff run

The port-register check now lists the fifteen input ports of the
pin-to-pin path (``pix_valid`` and ``pix_data`` bits 49:48 and 15:4)
and finds all 212 port registers, 203 flip-flops and 9 clock gates,
within 150 um of the edge of their ports. The bench took 44 s over its
twelve runs, beside the release sign-off, against the 40 s that
sign-off asks for; this slows gatesim and mutants and fails nothing.
The pictures ``doc/layout.png``, ``doc/placement.png`` and the drop
maps ``doc/ir_VDD.png`` and ``doc/ir_VSS.png`` were drawn from this
run's layout.

The README's figures come from this run.
