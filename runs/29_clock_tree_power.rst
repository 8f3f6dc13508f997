Run 29: cell power recovered in the clock tree and the banks' write data
========================================================================

Run 28 found release 1.3's clock tree driving 3.1 registers a leaf and
running 4.5 mW at the full clock rate. This run tried the tree's
settings one at a time at the clock-tree stage, each routed through both
ECO passes and judged by the sign-off's power check on ``test=workload``
(``signoff run signoff/stowe_csc.toml -D power_run=workload --only
power``), and then the write-data gate of the banks. Cell power is the
run's total less its memories. Every trial started from release 1.3's
placement (commit dcdd3c2's netlist), apart from the last three, which
use the netlist of the new RTL, and ran the flow on four threads.

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers
     - tree latency at slow (ns)
     - cells (mW)
     - clock network (mW)
   * - release 1.3: clusters 60 um, leaves aimed at the libraries' 83.6 ps
     - 2,967
     - 1.49 to 2.49
     - 32.98
     - 10.81
   * - leaves at 160 ps, clusters 60 um (tree stage only)
     - 2,724
     - 1.40 to 2.26
     - not routed
     -
   * - 160 ps, clusters 120 um
     - 1,827
     - 1.48 to 2.19
     - 30.34
     -
   * - 160 ps, clusters 200 um
     - 1,743
     - 1.42 to 2.11
     - 30.40
     -
   * - 160 ps, clusters 300 um
     - 1,593
     - 1.35 to 2.15
     - 30.01
     - 8.00
   * - 160 ps, clusters 500 um
     - 1,638
     - 1.49 to 2.23
     - 30.46
     -
   * - 300 um, no ``buf_16`` below the root
     - 1,652
     - 1.35 to 2.39
     - 30.09
     -
   * - 300 um, non-default rules on every level but the leaves
     - 1,593
     - 1.35 to 2.15
     - 30.04
     - 7.91
   * - 300 um, leaves at 180 ps
     - 1,579
     - 1.44 to 2.20
     - 30.00
     - 7.99
   * - 300 um, ``buf_2`` among the tree's cells
     - 1,584
     - 1.56 to 2.17
     - 29.43
     - 7.48
   * - 300 um, placement that prices power (registers lined up by clock)
     - 1,564
     - 1.53 to 2.15
     - 29.86
     - 7.82
   * - write-data gate, 300 um
     - 1,493
     - 1.44 to 2.17
     - 29.89
     - 7.54
   * - write-data gate, 300 um, ``buf_2`` (commit b877a77)
     - 1,532
     - 1.38 to 2.17
     - 29.47
     - 6.95
   * - the same with placement that prices power
     - 1,518
     - 1.35 to 2.41
     - 29.58
     - 7.03

Two more settings were tried at the tree stage alone. Ignoring the
gates' own delay in balancing (``-no_insertion_delay``) lengthened the
tree to 4.0 ns of latency and 2.6 ns of skew, with more buffers, and a
skew bound of 0.3 ns added 135 buffers at 60 um. Neither was routed.

The cluster size is the cause that the trials confirm. At 300 um a leaf
gathers eight registers of its gate, the leaves fall from 2,333 to
about 1,270, and the gated branches lose a level, so less delay is
needed above them. Beyond 300 um the leaves' wires grow faster than the
buffers fall. A slew aim of 160 ps lets a leaf drive those longer wires;
the sign-off reads 104 ps at the registers at the typical corner against
its 150 ps limit. ``buf_2`` takes the leaves that drive few registers,
at half the internal energy of ``buf_4``.

The write-data gate saves 0.31 mW of flip-flop power and the request
gates' branches, as run 28 foresaw, but each change of the RTL's text
gives synthesis another netlist, and the new one came out 1,900 cells
smaller and slower after the tree: the clock-tree stage resized 3,221
cells (1,844 up) to hold setup, where release 1.3's netlist needed
almost none. Its other logic and repair buffers draw 0.6 to 0.9 mW more,
which takes back most of the gate's saving. The placement that prices
power lined registers up by clock, with 4% less tree wire, but its
repairs gave that back.

The settings of commit b877a77 are kept: clusters of up to 300 um, a
160 ps aim and ``buf_2`` among the tree's cells. Run 30 is the sign-off
of that commit.

Not examined: operand isolation of the multipliers and comparators, and
the 6,000 repair buffers that timing repair strings on data paths.
