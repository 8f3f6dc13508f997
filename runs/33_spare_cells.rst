Run 33: spare cells and the metal revision
==========================================

Release 1.4 had no spare cell and no revision that metal alone could
change, so a late fix would have needed new base masks. Commits dfa44b3
and 75e5b4c add the metal revision (RTL, after freeze, for this reason)
and 48 spare groups placed by ``flow/spare_cells.tcl`` in the placement
stage (see the specification, sections Spare cells and Metal
revision). The trial layouts were built in the working checkout with
``make final THREADS=8``.

Placement and cost
------------------

The stage finds the free columns from the placement keep-outs and the
macros and places one group per 200 um of each, after the first global
placement:

::

  spare_cells: 48 groups, 864 cells, pitch 200.0 um
  spare_cells: 8 metal revision pairs placed side by side

Seven groups stand in the west strip, 14 in the east strip, eight in
each bank channel and 11 in the central band. The floorplan check
counts their area in the starting utilization:

::

       starting utilization 55.4% (759617 um2 of cells with scan and 9841 um2 of spare cells in 1371463 um2 free), requirement 56%
  ok   starting utilization 55.4% at most the 56% requirement, or listed as starting-utilization
       48 spare flip-flops out of the chains
  ok   chains balanced within one flip-flop (906 to 907)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 31)
     - release 1.5 (trial)
   * - cells after synthesis
     - 37,183
     - 37,215
   * - starting utilization
     - 54.7%
     - 55.4%
   * - placed utilization
     - 58.2%
     - 59.0%
   * - setup slack as routed, extracted (ns)
     - 0.129
     - 0.059
   * - hold slack (ns)
     - 0.088
     - 0.090
   * - gated share
     - 99.59%
     - 99.59%, 48 spare flip-flops left out

Failures on the way
-------------------

The first trial made the spare flip-flop an ``sdfrbp_1``, which the
floorplan check counts as a flip-flop without scan; the spares are now
``sdfrbpq_1``, the design's own scan flip-flop, and the check leaves
them out of the chains by name. The functional ECO then stopped in its
port-skew measurement (``no rising arrival of clk at spare_0_flop/CLK``),
because the flip-flops' clock pins are tied low; the list of flip-flop
clock pins now leaves out a pin driven by a tie cell. Placement also
refused to connect a ``dont_touch`` cell (ODB-0369), so the stage marks
the cells once they are tied.

The memory test's drop run of the second trial then failed:

::

  ERROR ir           0 of 1 items passed, 270 s
          error run: the current of spare_0_a21oi, spare_0_antennanp, spare_0_buf and 861 more cannot be counted, since their supply pins are on no supply net

Cells made by the stage script, unlike those that the repair commands
insert, get no supply connection. The stage now joins them to the
supplies and fails on a spare supply pin left open (commit 3a3f879).
The placement and every figure above are the same after the fix.
