Run 01: first synthesis and the number of hidden units
======================================================

The full RTL was synthesized at the slow corner with six, eight and
twelve hidden units (commit 3884442, synthesis script of the tool
layer, two threads each). The count includes every register, because
synthesis keeps them all for the register-by-register checks.

.. list-table::
   :header-rows: 1

   * - ``HIDDEN_UNITS``
     - cells
     - registers
     - area with macros (um2)
     - worst slack before layout (ns)
   * - 6
     - 37,175
     - 7,372
     - 1,952,027
     - -1.30
   * - 8
     - 39,905
     - 7,594
     - 1,986,832
     - -1.53
   * - 12
     - 45,765
     - 8,062
     - 2,063,584
     - -1.92

A hidden unit costs about 1,400 cells. The rest of the design takes about
29,000, so no value in the accepted range reaches the planned 33,000.
Six hidden units come nearest and are used from this run on. The slack
is the synthesis estimate with ideal clocks and fanout-based wires,
before any buffering; the worst paths run from ``pix_data`` into the
read-ahead compare and into the reset fan-out, and placement repairs
both (run 02).
