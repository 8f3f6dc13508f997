Run 08: beat register and write line
====================================

Two misses of run 06 came from the RTL. The pixel port reached the
ingress state, the read-ahead and the banks' request flip-flops, so 575
registers counted as port registers and sat up to 2 mm from the west
pins, where the tree clocked some of them 0.62 ns after the mean. And a
register write waited for the pipeline to drain, so the cleaned codes
of ``test=classifier`` left 303 cycles after three line periods.

Commit 93dfdb2 ends the port in ``beat_port`` (``pix_ready``, its
internal copy, the beat register and the decision flags) and carries
feature, tree and network writes down ``write_line``, each register
taking its write at the first edge that reads it. The change was
reviewed before its RTL (design review, W1 to W9). The figures below
are from synthesis, the testbench runs as sign-off judges them, and the
port-register report of the layout of run 09.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (436bff5)
     - after (93dfdb2)
   * - port registers, functional mode
     - 575, 317 of the 508 placed ones over 150 um from their edge
     - 209, none over 150 um (worst 104.6 um)
   * - class latency, largest over all runs
     - 14
     - 14
   * - throughput, ``test=workload``
     - 2,000 cycles per 1,000 pixels
     - 2,000
   * - cleaned excess, ``test=classifier``
     - 303
     - 165
   * - cleaned excess, every other run
     - 23 to 29
     - 23 to 25
   * - cells, flip-flops after synthesis
     - 37,175, 7,372
     - 39,564, 7,749
   * - gated flip-flops
     - 99.66%
     - 99.64%
   * - starting utilization of the frozen outline
     - 55.4%
     - 58.2%

::

  port_registers: 209 port registers of the functional mode at the slow corner (200 flip-flops, 9 clock gates)
  u_front.u_ingress     64 west    16.8 to   68.6 um from the west edge
  u_back.u_tile_out     69 east    16.8 to  104.6 um from the east edge
  u_back.u_class_out    56 east    21.6 to  102.7 um from the east edge
  u_back.u_tiles        14 east    23.0 to   98.4 um from the east edge
  port_registers: 0 of 209 port registers stand more than 150.0 um from the edge of their ports

The 148 cleaned codes of ``test=classifier`` still over 64 all follow
31 to 69 register beats that the run places between pixel ``(r+3, c)``
and ``(r+3, c+3)``; each left 17 cycles after the last pixel it depends
on. At one beat every two cycles those beats alone take 62 to 138
cycles of input, so the miss is the input's and stays listed. The
utilization rises 2.8 points over the 56% of the requirement, which is
listed as a deviation; the layout of run 09 places and routes it.
