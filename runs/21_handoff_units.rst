Run 21: release 1.2.1, the hand-off package in the standard unit
================================================================

The package of release 1.2 (run 19) carried the slow and fast parasitics
as the typical extraction with the corner's scale in the ``*C_UNIT``
line, 1.12 and 0.88 pF. A reader that takes only the standard
multipliers of a unit refuses such a line or reads it as 1 pF, and the
integration guide could only ask for a reader that honours it. Commit
9f45bae builds the package's parasitics with ``scripts/spef_units.py``,
which folds the scale into every capacitance and writes ``*C_UNIT 1
PF``. ``make spef-units-fails`` saw it refuse a capacitance of
``1.2.3`` and a second unit line.

``make handoff THREADS=6`` ran in a fresh clone of commit 9f45bae with
an empty build folder, beside run 20. It rebuilt synthesis and the
layout, whose DEF came out identical to runs 17 and 18 (sha256
ca70b69e...), and built all 35 files, the three parasitics totals among
them:

::

  spef_units: build/flow/final_slow.spef: 51627 nets, 2583055 capacitances, scale 1.12 folded in, 885.2478 pF in all
  spef_units: build/flow/final.spef: 51627 nets, 2583055 capacitances, scale 1 folded in, 790.3999 pF in all
  spef_units: build/flow/final_fast.spef: 51627 nets, 2583055 capacitances, scale 0.88 folded in, 695.5519 pF in all

  largest difference 0.0060 ns over 6 views (at most 0.010)
  func_slow    pix_valid>     max      1.0607    1.0629  +0.0022

  idle           4.3%       15%  PASS
  window        29.4%       45%  PASS
  bist          67.4% of full-load total power, macros 58.9 times full load's
  handoff: 35 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The typical file is byte for byte the flow's. OpenSTA reads the same
wire capacitance on a sampled net from the flow's slow file with its
``*C_UNIT 1.12 PF`` and from the folded file (1.030 fF against 0.920 fF
typical). The model check's report, ``reports/views.txt``, is identical
to release 1.2's, line for line, so the six timing models agree with the
flat block as before; the Liberty files differ in a few rounded table
indices. The power, ratio and drop figures equal run 19's. The manifest
names 9f45bae for all 35 files.

``signoff run signoff/stowe_csc.toml --release`` then ran on the same
layout from the same clone, brought to commit d25e2a2, beside run 20.
The release bars allow nothing open, so it fails on the cleaned-latency
goal alone, as runs 11, 16 and 19 did; every other check passes, the
recorded figures included:

::

  PASS  drc          3 of 3 items passed, 1632 s
  PASS  mutants      2 of 2 items passed, 1898 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals

Release 1.2.1 is this package. Its layout, pins and timing are release
1.2's.
