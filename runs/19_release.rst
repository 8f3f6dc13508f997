Run 19: release 1.2, its sign-off and hand-off
==============================================

``make handoff THREADS=8`` ran in a second fresh clone of commit
91a9a82, with an empty build folder. It rebuilt synthesis and the
layout, whose DEF came out identical to run 17's (sha256 ca70b69e...),
and stopped at the comparison of the timing models, which read the new
path from ``pix_valid`` and ``pix_data`` to ``pix_ready`` as a register
path (see run 17):

::

  compare_views: FAIL func_slow: pix_ready max differs by 2.9224 ns
  compare_views: FAIL func_slow: pix_valid max differs by -2.6483 ns

With commit 303701e the probe keeps that path on a line of its own, by
its delay between the two ports. The same clone, brought to 303701e,
built the views again and the rest of the package, 32 files in all.
The manifest names 303701e for the views and reports and 4d5b4af for
the 13 files taken from the layout; the layout's inputs did not change
between them.

::

  largest difference 0.0060 ns over 6 views (at most 0.010)
  func_slow    pix_valid>     max      1.0607    1.0629  +0.0022

  run         of full     limit  verdict
  idle           4.3%       15%  PASS
  window        29.4%       45%  PASS

  bist          67.4% of full-load total power, macros 58.9 times full load's
  ir_map: VDD: worst 7.796 mV = 0.650 % of 1.2 V at FILLER_136_4443 (2133.1200, 517.8600)
  ir_map: VSS: worst 8.707 mV = 0.726 % of 1.2 V at output10503 (2136.4450, 528.9870)
  handoff: 32 files in build/handoff, listed in build/handoff/MANIFEST.tsv

``signoff run signoff/stowe_csc.toml --release`` then ran on the same
layout from a checkout of commit 4f7711f, whose ``runs/signoff.csv``
holds run 17's figures. The release bars allow nothing open, so the run
fails on the cleaned-latency goal alone, as runs 11 and 16 did. Every
other check passes, the recorded figures included. The bench took 43 s
over its twelve runs, against the 40 s that sign-off asks for, because
run 18 shared the machine; alone it takes about 37 s.

::

  PASS  drc          3 of 3 items passed, 1774 s
  PASS  lvs          11 of 11 items passed, 1438 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals

Release 1.2 is this layout and package. Its pins stand elsewhere on the
west and east edges than release 1.1's, because the netlist changed,
so a chip floorplan made for release 1.1 must take the new pin table.
