Run 03: clock tree and a failed global route
============================================

The first clock tree and routing run (flow of commit 7971db3) placed the
two line buffers on the inner south row at the east end, with the mask
buffer touching the east edge of the core.

::

  [INFO CTS-0901]  Latency 1465.0 - 2677.2 ps, skew 1212.2 ps, largest slew at a register 103.3 ps
  [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 274% near (1785.6, 518.4) um.
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion sat at the lower edge of the mask line buffer. That buffer
spanned the east strip from the band to the east edge, so it cut the
strip in two: the tile statistics and output logic placed south of it
could reach the central band only over the buffer on Metal5, between the
grid's straps. The fix keeps both line buffers within the length of the
bank rows, over the back of ``coef_b1``, so that the east strip runs
unbroken from north to south (run 04). The east pins then take the whole
band again.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ns)
     - after the tree (ns)
     - hold (ns)
     - global route
   * - 03
     - 0.510
     - 0.138
     - 0.051
     - 274% at the mask buffer, stopped
   * - 04
     - 0.808
     - 0.254
     - 0.050
     - no overflow
