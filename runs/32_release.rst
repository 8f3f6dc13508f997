Run 32: release 1.4, its hand-off and release sign-off
======================================================

``make handoff THREADS=8`` ran in a fresh clone of commit 2b4c74d with
an empty build folder, beside run 31. It rebuilt synthesis and the
layout, whose DEF came out identical to run 31's (sha256 edb22506...),
and built all 35 files in 36 minutes. The manifest names 2b4c74d for
every file.

::

  spef_units: build/flow/final_slow.spef: 48483 nets, 2243858 capacitances, scale 1.12 folded in, 757.5167 pF in all
  spef_units: build/flow/final.spef: 48483 nets, 2243858 capacitances, scale 1 folded in, 676.3542 pF in all
  spef_units: build/flow/final_fast.spef: 48483 nets, 2243858 capacitances, scale 0.88 folded in, 595.1917 pF in all

  largest difference 0.0067 ns over 6 views (at most 0.010)

  run        total mW  cells mW macros mW  clock mW
  workload     38.274    29.471     8.803     6.949
  idle          1.245     1.242     0.003     1.085
  window       10.924     8.650     2.274     2.609
  bist         43.436     7.669    35.766     3.087

  idle           4.2%       15%  PASS
  window        29.4%       45%  PASS
  bist         113.5% of full-load total power, macros 4.1 times full load's

  ir_map: VDD: at 1.25 times the power 0.623 % (at most 2 %) PASS
  ir_map: VSS: at 1.25 times the power 0.665 % (at most 2 %) PASS
  ir_map: VDD: worst 2.355 mV = 0.196 % of 1.2 V at FILLER_188_0 (0.4800, 714.4200)
  ir_map: VDD: at 1.25 times the power 0.245 % (at most 2 %) PASS
  ir_map: VSS: worst 2.300 mV = 0.192 % of 1.2 V at FILLER_187_0 (1.9200, 710.6400)
  ir_map: VSS: at 1.25 times the power 0.240 % (at most 2 %) PASS
  handoff: 35 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The timing models agree with the flat block within 6.7 ps, and within
3.4 ps on the path from ``pix_valid`` and ``pix_data`` to
``pix_ready``. The power reports now hold the memories' access energy,
and the memory test draws more than full load. Its drop at its own
power, 0.20% and 0.19%, is 0.39 and 0.36 of full load's, because the
SRAMs draw their current at supply bars that the Metal5 straps join to
the TopMetal1 straps close by.

``signoff run signoff/stowe_csc.toml --release`` then ran on the same
layout from the same clone, brought to commit 4f84857, which adds run
31's recorded figures. The release bars allow nothing open, so it fails
on the cleaned-latency goal alone, as every release since 1.0 has:

::

  PASS  bench        16 of 16 items passed, 114 s
  PASS  drc          3 of 3 items passed, 1224 s
  PASS  mutants      2 of 2 items passed, 1328 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every other check passes, the recorded figures included. The bench item
took 114 s here, with run 31's own checks on the machine beside it,
against 96 s in run 31, whose runs took 40 s in all. Release 1.4 is
this package.
