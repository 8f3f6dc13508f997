Run 24: where the cell area went
================================

The frozen outline has 1,371,463 um2 of free area, and the specification
allows 56% of it, 768,000 um2, for the netlist's cells with every
flip-flop at its scan size. Release 1.2.1 (commit 8d3dff3) starts at
785,626 um2 (57.3%), and the RTL-freeze netlist (commit fe2c6b3) at
759,432 um2. This run breaks both down before any change, and lists the
candidates for recovering the difference.

Both netlists were synthesized again with the synthesis script of
release 1.2.1 and the area report by class that it now writes (kit cell
Liberty, every register kept). Each comes out within 200 um2 of the
floorplan's figure, which also counts the cells that the floorplan adds
(785,429 against 785,626, and 759,237 against 759,432). The tables are
written by ``scripts/area_table.py`` from the two reports.

::

  ======================= ============ ========== =========== =========
  unit                    freeze flops freeze um2 1.2.1 flops 1.2.1 um2
  ======================= ============ ========== =========== =========
  (top)                              0      2,239           0       940
  u_back                             3      1,031           3     1,107
  u_back/u_class_out               418     31,807         418    31,725
  u_back/u_morph                   550     47,576         550    47,497
  u_back/u_tile_out                132     10,742         132    10,642
  u_back/u_tiles                  1207    115,650        1207   115,738
  u_bist                            40      4,232          40     4,210
  u_classifier                     110     12,396         110    12,789
  u_classifier/u_features          402     58,998         402    59,129
  u_classifier/u_line                -          -         316    20,421
  u_classifier/u_network           886    129,275         886   129,627
  u_classifier/u_tree             1000     85,988        1000    86,068
  u_clock                            5        582           5       593
  u_clock/u_clock_mux                0         20           0        20
  u_clock/u_reset_sync               4        294           4       294
  u_front                            0      5,446           0     5,646
  u_front/u_bank_a                 656     46,294         656    46,359
  u_front/u_bank_b                 656     46,245         656    46,115
  u_front/u_calibration            502     72,416         502    72,390
  u_front/u_ingress                350     42,305         413    48,169
  u_front/u_prefetch               451     45,701         451    45,949
  all                             7372    759,237        7751   785,429
  ======================= ============ ========== =========== =========
  
  ====================== ========== =========
  class                  freeze um2 1.2.1 um2
  ====================== ========== =========
  flip-flops (scan size)    468,152   492,220
  clock gates                 9,253     9,624
  buffers and inverters      27,501    27,452
  tie cells                      14        14
  other logic               254,316   256,119
  all                       759,237   785,429
  ====================== ========== =========

Flip-flops are 63% of the cell area, at 63.5 um2 each. Of the 26,192 um2
that release 1.2.1 added to the freeze netlist, 24,068 um2 are
379 flip-flops: 316 in the write line and 63 in the west beat register
and the registered decision of the ingress. Buffers, inverters and clock
gates are within 400 um2 of the freeze netlist, and other logic grew by
1,800 um2 (0.7%), spread over the changed units.

Candidates
----------

The synthesis reports were read for registers that hold a value twice,
hold a constant or hold bits past their last use, and for cells that
synthesis adds beyond the logic.

.. list-table::
   :header-rows: 1

   * - candidate
     - found in
     - expected saving (um2)
   * - Each of the eight coefficient wrappers registers the same column
       address and write data (73 bits) and the same test address and
       background (10 bits) in front of its macro. One set of registers
       for each bank, under one clock gate, serves its four macros,
       because only the macro whose enable flop is set samples them.
     - ``area_by_unit.txt`` (656 flip-flops in each bank), the RTL
     - 498 flip-flops and 12 clock gates, about 32,000
   * - Synthesis builds every fan-out tree of a design of this size
       from plain buffers, expecting the flow to remove them before
       placement. The flow keeps them: the placement log counts 1,617
       buffers chosen before the cells had places (1,625 buffers,
       13,432 um2, in the netlist).
     - placement log (GPL-9001), the synthesis settings
     - about 5,000, by a synthesis of the changed text with the trees
       built as timing needs them
   * - Constant registers that the register policy keeps: 65 bits in
       the network's output counters, the morphology's held words, the
       tile records and the ingress window registers.
     - a synthesis with registers free to go (``removed.txt``)
     - about 4,100 plus their logic
   * - Registers equal to another: 49 test-control bits in the
       coefficient wrappers, 8 in the features' sign bits and 1 in the
       read-ahead.
     - the same synthesis
     - about 3,700
   * - Bits unread today: 25 (tile products, calibration parts, one
       ingress bit).
     - ``removed.txt``
     - none, synthesis already drops them

The first two candidates alone bring the cells under 768,000 um2 with a
margin, so they are taken (run 25). The constant and equal registers
stay: removing them changes several units for a saving that the target
does not need, and each would have to be proved equal. The decision
tree's pipeline registers were read too: it already carries only 130 of
its 208 feature bits. The widths of the tile counters, the network's
sums and the calibration's products were not examined in this run, and
stay candidates for a later release.
