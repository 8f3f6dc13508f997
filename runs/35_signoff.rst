Run 35: make signoff of releases 1.5 and 1.5.1
==============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit cc8c58e with an empty build folder. It built release 1.5
(synthesis, layout, GDS), then signed it off and ran every own check on
it, while beside it the change in metal alone was made on the routed
database in a patched copy (``build/eco/tree``), synthesized from the
changed RTL, signed off with ``signoff/stowe_csc_eco.toml`` and given
every own check. Both layouts are the ones of runs 33 and 34, byte for
byte in their DEFs (sha256 c06b0097... and 6983983e...), and run 36
built the package from the same changed layout.

::

  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  PASS  frozen       9 of 9 items passed, 833 s
  PASS  equiv        6 of 6 items passed, 830 s
  OPEN  mutants      1 of 2 items passed, 2294 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivor 12 (all): rtl/tile_stats.sv:92: u_back.u_tiles.drop_disable is never reset
  OPEN  goals        7 of 8 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
          note: nets_rerouted = 32, with no bound
  SIGNOFF OPEN stowe_csc_eco (not signed off): 27 passed; open: mutants, goals; not applicable: lock, rebuilt, levels, faults, record

The first verdict is release 1.5's, the second the change's. The lock
is judged by the root run and by ``make eco-bench``, which run where the
locked limits are found; in the copy it has nothing to compare. The
change's frozen check found no change of the base layers, ports, pins,
pin order, outline or TopMetal1 and above, its goals hold the added,
removed, moved and resized cells at 0, and its equivalence check proved
the changed netlist equal to the changed RTL as synthesized.

The own checks of release 1.5 ran in the same ``make signoff``. Those
of the changed layout did not run on it there: ``make`` passes no
``-o`` to a sub-make, so the copy's power runs, which its own make
started, found the layout's stages missing and built a layout of their
own from the changed RTL (all stages from 10:31 on, after the change's
sign-off command had written its report at 10:31:03, so the verdict
above is the changed layout's). Commit 4cc8858 passes the changed
layout's files as built to every make below the change's sign-off and
checks the layout's checksum after it. In the same clone, pulled to
4cc8858, the copy's flow folder was removed, ``make eco-scripts`` made
the change again (DEF sha256 6983983e..., the same) and ran every own
check on it:

::

  check              1.5 result  1.5.1 result  1.5 s  1.5.1 s
  power-runs         pass        pass           1713    1731
  macro-power        pass        pass              9       8
  macro-power-fails  pass        pass              4       4
  power-ratios       pass        pass              2       1
  check-gating       pass        pass              5       5
  check-floorplan    pass        pass              5      12
  check-tm2          pass        pass              5       6
  check-antenna      pass        pass           1196    1232
  ir-map             pass        pass              9       8
  scan-shift         pass        pass              6       5
  reset-x            pass        pass              2       2
  bist-kit           pass        pass             12       9
  report-clock       pass        pass             10      11
  gate-activity      pass        pass              4       2
  port-registers     pass        pass              5       4
  check-clock-entry  pass        pass              0       1

  build/flow/final.def: OK

The strict antenna check found no marker in either GDS, 214 port
registers stand within 150 um of their edge, and the gated share is
99.59% on both layouts (7,225 of 7,255 on the changed one, whose two new
flip-flops are gated). Each summary ends ``make signoff: FAIL, not
signed off: signoff run``, because an OPEN verdict is not signed off.

Before and after
----------------

Release 1.4 is run 31. Power is at the typical corner on
``test=workload`` unless the row names another run; the drop is at
full load.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - release 1.5.1
   * - cells after synthesis
     - 37,183
     - 37,205
     - 37,162 (the changed RTL; the layout keeps 1.5's cells)
   * - placed cells, sign-off
     - 47,827
     - 48,786
     - 48,786
   * - cell area, sign-off (um2)
     - 850,934
     - 863,429
     - 863,429
   * - starting utilization
     - 54.7%
     - 55.4% (9,841 um2 of spares)
     - 55.4%
   * - placed utilization
     - 58.2%
     - 59.0%
     - 59.0%
   * - setup slack, func slow (ns)
     - +0.129
     - +0.152
     - +0.151
   * - hold slack, func fast (ns)
     - +0.088
     - +0.085
     - +0.085
   * - hold slack, shift fast (ns)
     - +0.100
     - +0.099
     - +0.099
   * - port skew, func (ns)
     - 0.160
     - 0.208
     - 0.207
   * - clock-pin slew (ps)
     - 107.8
     - 105.9
     - 105.9
   * - full load (mW)
     - 38.27
     - 37.73
     - 37.73
   * - cells at full load (mW)
     - 29.47
     - 28.92
     - 28.93
   * - idle, cells (mW, share of full load's)
     - 1.242 (4.2%)
     - 1.160 (4.0%)
     - 1.160 (4.0%)
   * - window, cells (mW, share)
     - 8.650 (29.4%)
     - 8.440 (29.2%)
     - 8.440 (29.2%)
   * - memory test (mW)
     - 43.44
     - 43.46
     - 43.46
   * - drop at full load, VDD and VSS
     - 0.50%, 0.53%
     - 0.50%, 0.51%
     - 0.50%, 0.51%
   * - mutants caught
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
     - 25 of 30, 18 of 20

Release 1.5's layout is new, so its figures move by synthesis and
placement as much as by the spares: setup improved by 23 ps and the cell
power fell by 0.55 mW, while port skew rose by 48 ps, all within their
limits. The change in metal alone moved setup by 2 ps, left hold within
0.01 ps and added 0.003 mW at full load, the power of two flip-flops, a
mux, an AND-OR gate and an inverter that load only on threshold writes,
strip starts and records. Release 1.4's mutants were scored with its own
bench (17 of 20 in control); mutant 106 is caught since release 1.5.

Not run: the release sign-off (``--release``) of either layout, and a
gate-level simulation of the changed netlist with the kit's cell models
other than the sign-off's gatesim and ``make bist-kit``.
