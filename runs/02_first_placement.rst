Run 02: first placement on the designed floorplan
=================================================

The six-unit netlist was taken through floorplan, scan insertion, power
grid and placement (flow of commit 97bc5c2, RTL of commit 3884442, six
threads). The floorplan script sized the outline from the netlist: 759,432
um2 of cells with scan, 2132.16 by 1421.28 um, 56.0% of the free area.

::

  floorplan: core 2132.16 x 1421.28 um (3.030 mm2), 1674161 um2 under macros and keep-outs, 1356235 um2 free, utilization 56.0%
  scan_stitch: 7372 flip-flops in 8 chains of 921, 922, 921, 922, 921, 922, 921, 922
  worst slack max 0.564

.. list-table:: Region fill after placement
   :header-rows: 1

   * - region
     - cells (um2)
     - free (um2)
     - fill
   * - west strip
     - 158,052
     - 269,910
     - 58.6%
   * - bank B channel
     - 42,842
     - 124,544
     - 34.4%
   * - central band
     - 303,740
     - 512,751
     - 59.2%
   * - bank A channel
     - 40,167
     - 124,544
     - 32.3%
   * - east strip
     - 270,353
     - 436,516
     - 61.9%

The placed design meets the clock at the slow corner with 0.56 ns to
spare, with scan flip-flops, clock gates, OCV and uncertainty in, well
inside the bar of -0.43 ns. The worst path is the recovery check from
the reset synchronizer into the class output queue, which the reset
buffer tree sets. The bank channels are a third full, so their 40 um of
rows leave room for the repair of the read buses. The equivalence check
proved the placed netlist equal to the RTL with scan held off.
