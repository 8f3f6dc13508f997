Run 05: timing repair on the routed database
============================================

Two scripted ECO passes run on the routed database (``flow/eco.tcl``,
commit 87bf087). The functional pass repairs slew and capacitance, then
setup, then hold, on global-route parasitics, and routes the changed
nets again. The shift pass reads the shift-mode constraints and repairs
hold alone. Both end with a clean detailed route.

.. list-table::
   :header-rows: 1

   * - check
     - before (run 04)
     - after
   * - setup, func, slow
     - -0.068 ns, 2 endpoints
     - met
   * - hold, shift, fast
     - -0.010 ns, 1 endpoint
     - met
   * - slew, slow
     - 22 pins over
     - none
   * - structure
     - 10 unread inputs
     - listed, met

::

  PASS  structure    7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       10 of 10 items passed

This was a partial sign-off run (parasitics, slack, electrical, clocks,
structure) on the repaired layout; the whole run is run 06.
