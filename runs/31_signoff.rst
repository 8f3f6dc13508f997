Run 31: make signoff of release 1.4
===================================

Commit 2b4c74d holds the memories' access power in every power run
(run 28), the clock tree's new settings and the banks' write-data gate
(run 29) and the ECO's clock-slew repair (run 30). ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of 2b4c74d with
an empty build folder, beside the hand-off build of run 32. Both
rebuilt the same layout, byte for byte in its DEF (sha256
edb22506...), the layout whose timing run 30 checked. The whole
sign-off ends SIGNOFF OPEN on the cleaned-latency goal alone, and every
own check passes:

::

  PASS  bench        16 of 16 items passed, 96 s
          note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
  PASS  clocks       10 of 10 items passed, 672 s
  PASS  mutants      2 of 2 items passed, 1634 s
  PASS  drc          3 of 3 items passed, 2906 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

  check              result    exit  seconds
  power-runs         pass         0     1615
  macro-power        pass         0        6
  macro-power-fails  pass         0        3
  power-ratios       pass         0        2
  check-gating       pass         0        4
  check-floorplan    pass         0        4
  check-tm2          pass         0        4
  check-antenna      pass         0     1101
  ir-map             pass         0       12
  scan-shift         pass         0        7
  reset-x            pass         0        2
  bist-kit           pass         0        9
  report-clock       pass         0       13
  gate-activity      pass         0        3
  port-registers     pass         0        5
  check-clock-entry  pass         0        1

Before and after
----------------

Release 1.3 is run 26's layout, its power runs taken again with the
memories' access power (run 28). Power is at the typical corner on
``test=workload`` unless the row names another run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - cells at full load (mW)
     - 32.98
     - 29.47
   * - flip-flops (mW)
     - 13.25
     - 12.82
   * - clock tree buffers (mW)
     - 9.87
     - 6.01
   * - clock gates (mW)
     - 0.94
     - 0.93
   * - other logic (mW)
     - 8.93
     - 9.71
   * - clock network, as the analysis counts it (mW)
     - 10.81
     - 6.95
   * - SRAM access at full load (mW)
     - 8.80 (0.21 counted)
     - 8.80
   * - full load in all (mW)
     - 41.79 (33.19 counted)
     - 38.27
   * - idle, cells (mW, share of full load's cells)
     - 1.663 (5.0%)
     - 1.242 (4.2%)
   * - 512-pixel window, cells (mW, share)
     - 9.878 (29.9%)
     - 8.650 (29.4%)
   * - 512-pixel window in all (mW)
     - 12.15 (9.91 counted)
     - 10.92
   * - memory test in all (mW), SRAMs
     - 44.98 (21.37 counted), 35.77
     - 43.44, 35.77
   * - tree buffers, leaf buffers
     - 2,967, 2,333
     - 1,532 and 2 of the ECO, 1,256
   * - tree latency at the slow corner as built (ns)
     - 1.49 to 2.49
     - 1.38 to 2.17
   * - insertion at the registers, slow corner (ns)
     - 2.439 to 2.954
     - 1.938 to 2.522
   * - drop at full load, VDD and VSS
     - 0.63%, 0.63% (33.19 mW)
     - 0.50%, 0.53% (38.27 mW)
   * - drop at 1.25 times full load
     - 0.78%, 0.78%
     - 0.62%, 0.67%
   * - drop in the memory test
     - 0.21% (21.37 mW)
     - 0.20%, 0.19% (43.44 mW)
   * - setup slack (ns)
     - +0.389
     - +0.129
   * - hold slack (ns)
     - +0.0995
     - +0.088
   * - port-register skew, func slow (ns)
     - 0.068
     - 0.160
   * - clock-pin slew, typical (ps)
     - 77.2
     - 107.8
   * - cells after synthesis, flip-flops, clock gates
     - 39,060, 7,253, 300
     - 37,183, 7,253, 302
   * - placed cells (fill, decap and tap aside)
     - 50,094
     - 47,827
   * - placed area with the macros (um2)
     - 2,187,914
     - 2,150,730
   * - signal wire (mm)
     - 4,206
     - 4,180
   * - starting and placed utilization
     - 55.6%, 59.0%
     - 54.7%, 58.2%

By unit at full load, in mW of cells (a unit's tree buffers are those
below its gates; the repair buffers and the buffers above every gate
stand apart):

::

  ======================= ======= =======
  unit                    1.3 mW  1.4 mW
  ======================= ======= =======
  u_classifier.u_network    6.707   6.001
  u_front.u_calibration     3.378   3.004
  u_clock                   3.244   2.153
  (repair buffers)          2.630   3.402
  u_front.u_prefetch        2.615   2.831
  u_classifier.u_features   2.270   2.047
  u_classifier.u_tree       2.062   1.914
  u_back.u_morph            1.951   1.562
  u_front.u_ingress         1.755   1.629
  u_back.u_class_out        1.284   1.196
  (above the gates)         1.280   0.862
  u_front.u_bank_a          1.254   0.817
  u_front.u_bank_b          1.223   0.831
  u_classifier              0.884   0.815
  u_back.u_tiles            0.259   0.239
  u_front                   0.085   0.071
  u_back                    0.049   0.038
  u_classifier.u_line       0.021   0.021
  u_clock.u_reset_sync      0.020   0.020
  u_back.u_tile_out         0.005   0.011
  u_clock.u_clock_mux       0.005   0.006
  ======================= ======= =======

The cell power fell by 3.51 mW, 10.7%, against the 10% asked for. The
tree gave 3.86 mW and the flip-flops 0.43 mW, of which the write-data
gate gave 0.31 mW. Other logic rose by 0.78 mW. The RTL change gave
synthesis a new netlist, 1,877 cells smaller, that needs more repair
after the tree: the repair buffers draw 0.77 mW more and the read-ahead
0.22 mW more, which no setting of the tree changes.

Margins that shrank:

- Setup slack fell from +0.389 to +0.129 ns. Every trial of the new
  tree ended with less setup slack than release 1.3 (+0.183 ns on
  release 1.3's netlist with ``buf_2``, run 29), and the new netlist
  needed 3,221 resizings after the tree to hold setup. Setup is still
  met at every corner in both modes, and the 3.5 mW are worth the
  margin.
- Hold slack fell from +0.0995 to +0.088 ns at the fast corner.
- Port-register skew rose from 0.068 to 0.160 ns against 0.5 ns,
  within the ECO's trim margin of 0.03 ns below the limit.
- The clock-pin slew at the typical corner rose to 107.8 ps against the
  150 ps limit, as the leaves' 160 ps aim at the slow corner intends.
