Run 27: release 1.3, its hand-off and release sign-off
======================================================

``make handoff THREADS=8`` ran in a fresh clone of commit dcdd3c2 with
an empty build folder, beside run 26. It rebuilt synthesis and the
layout, whose DEF came out identical to run 26's (sha256 6c9a5ce3...),
and built all 35 files in 31 minutes. The manifest names dcdd3c2 for
every file.

::

  spef_units: build/flow/final_slow.spef: 50750 nets, 2251733 capacitances, scale 1.12 folded in, 763.2851 pF in all
  spef_units: build/flow/final.spef: 50750 nets, 2251733 capacitances, scale 1 folded in, 681.5045 pF in all
  spef_units: build/flow/final_fast.spef: 50750 nets, 2251733 capacitances, scale 0.88 folded in, 599.7240 pF in all

  largest difference 0.0063 ns over 6 views (at most 0.010)

  idle           5.0%       15%  PASS
  window        29.9%       45%  PASS
  bist          64.4% of full-load total power, macros 58.9 times full load's
  handoff: 35 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The timing models agree with the flat block within 6.3 ps, and within
2.7 ps on the path from ``pix_valid`` and ``pix_data`` to
``pix_ready``. The power and ratio figures equal run 26's.

``signoff run signoff/stowe_csc.toml --release`` then ran on the same
layout from the same clone, brought to commit 2f10037, which adds run
26's recorded figures. The release bars allow nothing open, so it fails
on the cleaned-latency goal alone, as every release since 1.0 has; every
other check passes, the recorded figures included:

::

  PASS  bench        16 of 16 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 593 s
  PASS  drc          3 of 3 items passed, 1114 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The bench took 53 s here, with the own checks of run 26 on the machine
beside it, against 37 s in run 26. Release 1.3 is this package.
