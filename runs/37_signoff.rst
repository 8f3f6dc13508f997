Run 37: make signoff of releases 1.5 and 1.5.1, with the change's mutant caught
================================================================================

Commit d0ef266 adds a test-mode reset with ``scan_clk`` stopped to the
change's bench (``eco/bench.patch`` and ``eco/model.patch``; see the
verification guide, Release 1.5.1) and removes the change's pending
mutant row. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran
in a fresh clone of d0ef266 with an empty build folder, in 102
minutes. It built release 1.5 (synthesis, layout, GDS), signed it off
and ran every own check on it, while beside it the change in metal alone
was made on the routed database in the patched copy, synthesized from
the changed RTL, signed off with ``signoff/stowe_csc_eco.toml`` and
given every own check on the changed layout. Both layouts are those of
runs 33 to 36, byte for byte in their DEFs (sha256 c06b0097... and
6983983e...).

::

  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  PASS  frozen       9 of 9 items passed, 540 s
  PASS  equiv        6 of 6 items passed, 428 s
  PASS  gatesim      24 of 24 items passed, 1193 s
  PASS  mutants      2 of 2 items passed, 1652 s
  PASS  drc          3 of 3 items passed, 2863 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
          note: nets_rerouted = 32, with no bound
  SIGNOFF OPEN stowe_csc_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The first verdict is release 1.5's, the second the change's; the lines
between are the change's. Both are open on the listed cleaned-latency
goal alone. The lock was judged at the root (``PASS lock``, 2 of 2 for
release 1.5, 1 of 1 for the change's configuration); in the copy it has
nothing to compare. The change's frozen check found no change of the
base layers, ports, pins, pin order, outline or TopMetal1 and above,
its goals hold the added, removed, moved and resized cells at 0, its
equivalence check proved the changed netlist equal to the changed RTL as
synthesized, and its gatesim passed ``test=bist`` and ``test=faults`` on
the changed final netlist. Both mutant draws score 26 of 30 (86.7%,
against 85%) and 18 of 20 in control (90%); the change's survivor 12 of
run 35 (``drop_disable`` never reset, left clocked) is caught by the
read-back after the stopped-clock test-mode reset, and the survivors
are release 1.5's: 4, 8, 16 and 23, and 101 and 108 in control.

Every own check ran in the same ``make signoff``, on each layout, and
the changed layout's checksum held after them
(``build/flow/final.def: OK`` in ``build/signoff-eco.log``):

::

  check              1.5 result  1.5.1 result  1.5 s  1.5.1 s
  power-runs         pass        pass           1607    1615
  macro-power        pass        pass             10       9
  macro-power-fails  pass        pass              4       3
  power-ratios       pass        pass              2       1
  check-gating       pass        pass              8       6
  check-floorplan    pass        pass              7      12
  check-tm2          pass        pass              5       5
  check-antenna      pass        pass           1321    1286
  ir-map             pass        pass             10      10
  scan-shift         pass        pass              7       8
  reset-x            pass        pass              2       2
  bist-kit           pass        pass             14      14
  report-clock       pass        pass             13      11
  gate-activity      pass        pass              3       3
  port-registers     pass        pass              7       6
  check-clock-entry  pass        pass              1       1

Each summary ends ``make signoff: FAIL, not signed off: signoff run``,
because an OPEN verdict is not signed off.

Figures
-------

Every recorded figure of both configurations equals run 35's
(``runs/signoff.csv`` unchanged by ``--record``), as the layouts are
the same:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.5.1
   * - cells after synthesis
     - 37,205
     - 37,162 (the changed RTL; the layout keeps 1.5's cells)
   * - placed cells, cell area (um2)
     - 48,786; 863,429
     - 48,786; 863,429
   * - setup slack, func slow (ns)
     - +0.152
     - +0.151
   * - hold slack, func fast and shift fast (ns)
     - +0.085, +0.099
     - +0.085, +0.099
   * - port skew, func (ns)
     - 0.208
     - 0.207
   * - full load, cells, clock network (mW)
     - 37.73, 28.92, 6.93
     - 37.73, 28.93, 6.93
   * - idle and window, cells (share of full load's)
     - 4.0%, 29.2%
     - 4.0%, 29.2%
   * - drop at full load (``ir_drop_pct``, worse rail)
     - 0.51%
     - 0.51%
   * - gated share
     - 99.59%
     - 99.59%
   * - port registers within 150 um of their edge
     - 214 of 214
     - 214 of 214
   * - mutants caught
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Not run: the release sign-off (``--release``) of either layout, whose
bars fail on the open goal. Run 38 built the package of release 1.5.1
at the same commit.
