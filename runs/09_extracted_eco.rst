Run 09: frozen outline, fixed clock entry, repair on extracted wires
====================================================================

Run 06 repaired the routed design on global-route estimates, which
took a tenth of the kit's cut resistance, another standard-cell
Liberty than sign-off and the constraints before the parasitics, so its
repairs fell short: one buffer drove 303.4 fF against 300 after
extraction. The tree builder had also cloned the clock mux into five
cells. Commit e9d6973 fixes the outline at its frozen figures, places
the mux and the root gates fixed beside the ``clk`` pin, holds port
registers in the strip of their pins during placement, starts and ends
every scan chain within 150 um of its pins, and rewrites the ECO: it
extracts at the slow and fast corners as sign-off does, repairs slew,
load, setup and hold on those parasitics, routes the changes and
extracts again, up to three rounds.

Partial sign-off (parasitics, slack, electrical, clocks) of each
layout:

.. list-table::
   :header-rows: 1

   * - layout
     - load
     - setup
     - hold
     - port-register skew
   * - run 06 (436bff5)
     - 303.4 fF, 1 pin over
     - +0.059 ns
     - +0.077 ns
     - 0.62 ns, 2 over
   * - frozen netlist, new ECO, before port anchoring
     - none over
     - +0.193 ns
     - +0.064 ns
     - 0.468 ns
   * - frozen netlist, new ECO and port anchoring
     - none over
     - +0.161 ns
     - +0.068 ns
     - 0.611 ns, 29 over
   * - netlist of 93dfdb2, e9d6973
     - none over
     - +0.439 ns
     - +0.074 ns
     - 0.205 ns

::

  eco: func before: 49 slew, 52 load and 1 fanout violations over all corners
  eco: func after round 1: 0 slew, 2 load and 0 fanout violations over all corners
  eco: func after round 2: 0 slew, 0 load and 0 fanout violations over all corners
  eco: func ends after 2 rounds with 0 misses on the extracted wires

On the frozen netlist, holding port registers at the west edge pulled
the banks' request flip-flops there too, and their skew came back; on
the netlist of the beat register only the port module is held, and the
skew falls to 0.205 ns. The tree builder balances the short branches
with delay buffers between the mux and their root gates, which run
while the branch is gated. Placement reaches 61.9% and global routing
has no overflow. DRC, LVS, power and drop were not part of these runs;
run 10 is the whole sign-off.
