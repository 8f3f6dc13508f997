Run 06: the whole sign-off on the final layout
==============================================

The layout of commit 436bff5 (floorplan with 4.8 um between the macros of
each row, unbounded clock tree, both ECO passes) went through the whole
sign-off in both modes at every corner, with ``--record``.

::

  PASS  slack        42 of 42 items passed
  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap17054/X 303.4 fF (at most 300)
  FAIL  clocks       9 of 10 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.62255 ns (at most 0.5), u_front.u_bank_a.u_sram_2.wen$_DFF_P_/CLK at 3.3, mean 2.678; 2 of 490 port registers over
  OPEN  mutants      1 of 2 items passed (24 of 30 caught)
  FAIL  goals        bench_max_clean_latency_excess_cycles: 303 (at most 64), from test=classifier
  PASS  gatesim      22 of 22 items passed
  PASS  lvs, ir, power, routing, antenna, equiv, rtl, crossings, coverage, grid, macros, placement

The power of the idle and window runs on the same netlist, from the
sign-off's power analysis of each run's steady traffic:

.. list-table::
   :header-rows: 1

   * - run
     - total (mW)
     - cells (mW)
     - of full load
   * - workload
     - 31.690
     - 31.483
     -
   * - idle
     - 1.430
     - 1.427
     - 4.5%
   * - window
     - 9.534
     - 9.504
     - 30.2%

Static drop at full load is 6.99 mV on VDD and 6.53 mV on VSS (0.58% and
0.54% of 1.2 V). Both misses are a fraction over their limits and sit
where the tree and the repair left them; run 07 tried to close them.
