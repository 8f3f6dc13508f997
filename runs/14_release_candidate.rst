Run 14: release sign-off and hand-off of the run 13 layout
==========================================================

``signoff run signoff/stowe_csc.toml --release`` ran on the layout of
run 13 from a checkout of commit f22c7a7, whose ``runs/signoff.csv``
holds run 13's figures. The release bars allow nothing open, so the
run fails on the cleaned-latency goal alone, as run 11 did on release
1.0. Every other check passes, the recorded figures included. As in
run 11, the sign-off leaves the kit's extra DRC rules out in release
mode for a block of over 10,000 cells; run 13 ran them and found no
marker.

::

  PASS  drc          3 of 3 items passed, 1011 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 165 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals

``make handoff`` then ran in the clone of run 13 and stopped at the
comparison of the timing models with the flat block:

::

  func_slow    pix_data[0]    max      7.7132    7.7020  -0.0112
  largest difference 0.0112 ns over 6 views (at most 0.010)
  compare_views: FAIL func_slow: pix_data[0] max differs by -0.0112 ns

The model is pessimistic by 11.2 ps on that one margin, and the other
125 margins agree within 9.7 ps (3.4 ps on release 1.0). The flat
block's worst setup path from ``pix_data[0]`` runs through the pixel
port's decision logic, where one ``sg13g2_nand3_1`` drives 64 fF with a
0.89 ns slew at the slow corner. That path has 1.56 ns of slack, so no
repair touched it, and the model's tables are least exact on such an
edge. The bound was left at 10 ps, and the package of this layout was
not delivered.

Two layouts with a transition limit on every net of the functional
constraints, so that repair would size that gate, were tried and
dropped (not committed). At 0.5 ns the routed ECO stopped when it took
an SRAM output over the limit for an input to be buffered. At 0.75 ns
the flow finished, but its repairs left an SRAM data output driving
313 fF against 64 and the setup slack at -30.7 ns. A limit that only
the pixel port's logic sees is the next step, with a new run of the
whole sign-off; the miss stands in ``signoff/pending``.
