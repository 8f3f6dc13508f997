Run 26: make signoff of release 1.3
===================================

Commit dcdd3c2 anchors the port registers 10 um inside their reach
(run 25) and changes nothing else in the design or the flow. ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
dcdd3c2 with an empty build folder, beside the hand-off build of run 27
and a CI run. Both rebuilt the same layout, byte for byte in its DEF
(sha256 6c9a5ce3...). The whole sign-off ends SIGNOFF OPEN on the
cleaned-latency goal alone, and every own check passes:

::

  PASS  bench        16 of 16 items passed, 37 s
  PASS  mutants      2 of 2 items passed, 1529 s
  PASS  drc          3 of 3 items passed, 2811 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail bench_max_clean_latency_excess_cycles: 99 (at most 64) [open: ...]
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

  check              result    exit  seconds
  power-runs         pass         0     1144
  power-ratios       pass         0        1
  check-gating       pass         0        4
  check-floorplan    pass         0        6
  check-tm2          pass         0        4
  check-antenna      pass         0     1061
  ir-map             pass         0       10
  scan-shift         pass         0        7
  reset-x            pass         0        3
  bist-kit           pass         0        9
  report-clock       pass         0       13
  gate-activity      pass         0        4
  port-registers     pass         0        7
  check-clock-entry  pass         0        1

       starting utilization 55.6% (762529 um2 of cells with scan in 1371463 um2 free), requirement 56%
  ok   starting utilization 55.6% at most the 56% requirement, or listed as starting-utilization
  port_registers: 0 of 214 port registers stand more than 150.0 um from the edge of their ports

The whole run took 88 minutes. Mutants, coverage and their survivors
are those of run 23.

Before and after
----------------

The cell area by unit and by class, from synthesis' area reports of
release 1.2.1 (run 24) and of this run, written by
``scripts/area_table.py``:

::

  ======================= =========== ========= ========= =======
  unit                    1.2.1 flops 1.2.1 um2 1.3 flops 1.3 um2
  ======================= =========== ========= ========= =======
  (top)                             0       940         0   1,083
  u_back                            3     1,107         3   1,087
  u_back/u_class_out              418    31,725       418  31,923
  u_back/u_morph                  550    47,497       550  47,700
  u_back/u_tile_out               132    10,642       132  10,660
  u_back/u_tiles                 1207   115,738      1207 115,608
  u_bist                           40     4,210        40   4,265
  u_classifier                    110    12,789       110  12,987
  u_classifier/u_features         402    59,129       402  60,684
  u_classifier/u_line             316    20,421       316  20,421
  u_classifier/u_network          886   129,627       886 131,696
  u_classifier/u_tree            1000    86,068      1000  86,861
  u_clock                           5       593         5     593
  u_clock/u_clock_mux               0        20         0      20
  u_clock/u_reset_sync              4       294         4     294
  u_front                           0     5,646         0   5,252
  u_front/u_bank_a                656    46,359       407  31,112
  u_front/u_bank_b                656    46,115       407  31,068
  u_front/u_calibration           502    72,390       502  73,529
  u_front/u_ingress               413    48,169       413  48,519
  u_front/u_prefetch              451    45,949       451  46,971
  all                            7751   785,429      7253 762,336
  ======================= =========== ========= ========= =======
  
  ====================== ========= =======
  class                  1.2.1 um2 1.3 um2
  ====================== ========= =======
  flip-flops (scan size)   492,220 460,594
  clock gates                9,624   9,253
  buffers and inverters     27,452  34,240
  tie cells                     14      14
  other logic              256,119 258,234
  all                      785,429 762,336
  ====================== ========= =======

The two banks lost 30,294 um2. The other units, whose text did not
change, grew by 7,200 um2, mostly in buffers and inverters (the
network, features, calibration and read-ahead by 1,000 to 2,100 um2
each): synthesis draws its cells anew for any change of the text, and
the fan-out trees are now built of inverters. The same build without
the tree setting gave 767,320 um2, so the setting saved 4,984 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run 23)
     - release 1.3 (run 26)
   * - cells after synthesis, flip-flops
     - 37,805, 7,751
     - 39,060, 7,253
   * - cells at scan size (um2)
     - 785,626
     - 762,529
   * - starting, placed utilization
     - 57.3%, 61.1%
     - 55.6%, 59.0%
   * - placed cells, routed cell area (um2)
     - 50,971, 925,427
     - 50,094, 888,118
   * - setup slack, slow corner (ns)
     - +0.171
     - +0.389
   * - hold slack, fast corner (ns)
     - +0.1046
     - +0.0995
   * - port-register skew, func slow (ns)
     - 0.251
     - 0.068
   * - clock insertion at slow, skew (ns)
     - 2.587 to 3.643, 1.056
     - 2.439 to 2.954, 0.515
   * - full-load power, clock network (mW)
     - 33.01, 10.06
     - 33.19, 10.81
   * - idle power, share of full load
     - 1.411 mW, 4.3%
     - 1.666 mW, 5.0%
   * - window power, share of full load
     - 9.669 mW, 29.4%
     - 9.906 mW, 29.9%
   * - static drop VDD, VSS at full load
     - 0.52%, 0.58%
     - 0.63%, 0.63%
   * - static drop VDD, VSS at 1.25 times
     - 0.65%, 0.73%
     - 0.78%, 0.78%
   * - signal wire, vias
     - 4,819 mm, 417,585
     - 4,206 mm, 384,523
   * - wire capacitance at slow (pF)
     - 866.9
     - 746.2

Three margins shrink, and each stays well inside its limit:

* Hold slack falls by 5 ps. Both worst paths are scan links between
  neighbouring flip-flops (``Q`` to ``SCD``), now in a coefficient
  wrapper, and both stay at twice the flow's hold margin of 0.05 ns.
* Idle power rises from 4.3% to 5.0% of full load (limit 15%). In idle
  only the branch of the clock mux runs, and the tree builder now
  drives its 156 clock pins through 90 buffers instead of 74, for a
  tree whose skew is half of release 1.2.1's. These buffers take
  1.28 mW against 1.03 mW.
* The worst static drop rises from 0.73% to 0.78% at 1.25 times full
  load (limit 2%), with the same power spread over a different
  placement, its worst point now just east of the south-east SRAM.

Against 23,097 um2 of cells these are small. The signal wire is also
13% shorter, and setup slack more than doubles.
