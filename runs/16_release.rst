Run 16: release 1.1, its sign-off and hand-off
==============================================

``make handoff THREADS=8`` ran in a second fresh clone of commit
e2d59d0, with an empty build folder, in 44 minutes. It rebuilt
synthesis and the layout, whose DEF came out identical to run 15's
(sha256 8dec1ba8...), and built and checked all 32 files of the
package. The manifest names e2d59d0 for every file.

::

  largest difference 0.0033 ns over 6 views (at most 0.010)

  run         of full     limit  verdict
  idle           4.5%       15%  PASS
  window        29.6%       45%  PASS

  bist          66.4% of full-load total power, macros 58.6 times full load's
  ir_map: VDD: worst 9.194 mV = 0.766 % of 1.2 V at FILLER_96_3744 (1797.6000, 366.6600)
  ir_map: VSS: worst 8.945 mV = 0.745 % of 1.2 V at FILLER_87_4425 (2125.9200, 332.6400)
  handoff: 32 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The setup margin of ``pix_data[0]`` in func at the slow corner is now
8.124 ns on the flat block and 8.123 ns on the model, against 7.713 and
7.702 ns in run 14. The buffer took 0.41 ns off that path.

``signoff run signoff/stowe_csc.toml --release`` then ran on the same
layout from a checkout of commit 3b5fde0, whose ``runs/signoff.csv``
holds run 15's figures. The release bars allow nothing open, so the
run fails on the cleaned-latency goal alone, as runs 11 and 14 did.
Every other check passes, the recorded figures included. In release
mode the sign-off leaves the kit's extra DRC rules out for a block of
over 10,000 cells; run 15 ran them and found no marker.

::

  PASS  drc          3 of 3 items passed, 1534 s
  PASS  lvs          11 of 11 items passed, 1876 s
  FAIL  goals        3 of 4 items passed, 0 s
        fail bench_max_clean_latency_excess_cycles: 165 (at most 64) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals

Release 1.1 is this layout and package. Its pins stand elsewhere on
the west and east edges than release 1.0's. The floorplan places the
pins within their edge bands from the netlist's connections, and the
read-ahead change of commit 02950b7 moved them (run 13 has the same
pins as this run). A chip floorplan made for release 1.0 must take the
new pin table.
