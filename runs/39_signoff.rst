Run 39: make signoff of releases 1.5 and 1.5.1 with resets checked mid-traffic and in the memory test
=====================================================================================================

Commit 112882f gives the assertions that look back over clock edges a
history that the reset clears, and has the memory models judge only the
memory enable of the unselected port, as the kit's operation table
allows. Commit 0769c6e adds to ``test=reset`` three four-cycle resets
whose edge ``e3`` or ``e4`` meets a line-buffer read of the morphology,
and two resets in write cycles of the memory test, each followed by a
strip checked in full (see the verification guide, Assertions across a
reset). Before 112882f the run stops at ``morphology: class word late``
and, with the assertions mended alone, at the memory models' ``test
enable with the function port selected``.

The new histories are outside synthesis, so the netlist is byte for
byte the one before. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran in a fresh clone of 0769c6e with an empty build folder, in 71
minutes. Both layouts are those of runs 33 to 38, byte for byte in
their DEFs (sha256 c06b0097... for release 1.5 and 6983983e... for
release 1.5.1).

::

  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  PASS  bench        16 of 16 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 187 s
  PASS  frozen       9 of 9 items passed, 321 s
  PASS  gatesim      24 of 24 items passed, 1121 s
  PASS  mutants      2 of 2 items passed, 1373 s
  PASS  drc          3 of 3 items passed, 1706 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The first verdict is release 1.5's, the second the change's; the lines
between are the change's. Both are open on the listed cleaned-latency
goal alone. The bench, the gate-level runs on the synthesized and final
netlists (from three random starts and from all ones) and the mutant
runs all take the longer ``test=reset``. The mutant draws and their
survivors are those of run 37 (4, 8, 16 and 23, and 101 and 108 in
control), 26 of 30 and 18 of 20 on both.

Every own check ran in the same ``make signoff`` on each layout, and
the changed layout's checksum held after them
(``build/flow/final.def: OK``):

::

  check              1.5 result  1.5.1 result  1.5 s  1.5.1 s
  power-runs         pass        pass           1415    1435
  macro-power        pass        pass              4       5
  macro-power-fails  pass        pass              2       2
  power-ratios       pass        pass              2       1
  check-gating       pass        pass              3       2
  check-floorplan    pass        pass              4       7
  check-tm2          pass        pass              2       2
  check-antenna      pass        pass            823     845
  ir-map             pass        pass              6       6
  scan-shift         pass        pass              5       3
  reset-x            pass        pass              2       2
  bist-kit           pass        pass             10       6
  report-clock       pass        pass              6       5
  gate-activity      pass        pass              2       2
  port-registers     pass        pass              3       4
  check-clock-entry  pass        pass              1       1

Each summary ends ``make signoff: FAIL, not signed off: signoff run``,
because an OPEN verdict is not signed off.

Every recorded figure of both configurations equals run 37's
(``runs/signoff.csv`` unchanged by ``--record``): setup slack +0.152
and +0.151 ns, hold slack +0.085 ns (+0.099 ns in shift), port skew
0.208 and 0.207 ns, 37.73 mW at full load with 8.80 mW of memory
access, and a drop of 0.51% on the worse rail.

Not run: the release sign-off (``--release``) of either layout, whose
bars fail on the open goal, and ``make handoff``. The package of run 38
(commit d0ef266) was built from the same netlist and layouts.
