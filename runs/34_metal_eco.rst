Run 34: DROP_DISABLE in metal alone
====================================

Release 1.5.1 adds ``DROP_DISABLE`` (bit 8 of ``DROP_THRESHOLD``) and
sets the metal revision to 1 on release 1.5's routed database, by
reconnection alone (see the specification, section Changes in metal
alone). The RTL, model and bench changes are patches in ``eco/``; the
stage is ``flow/eco_metal.tcl``, planned by ``eco/eco_plan.py``. The
trials ran in the working checkout on the release 1.5 layout of run 33,
the final one in run 35.

Plan and cell list
------------------

The plan found the registers by name and the address hit of
``DROP_THRESHOLD`` by function:

::

  eco_plan: 509 nets are functions of the address alone
  eco_plan: net net3904 is the address hit (3 loads)
  eco_plan: net net3903 is the address hit (4 loads)
  eco_plan: net _1539_ is the address hit, inverted (5 loads)

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - pins reconnected
   * - ``spare_16_flop``
     - ``drop_disable``
     - D to write-data bit 8 (``_0135_``), CLK to the threshold's leaf
       clock, RESET_B to a branch of the reset tree with room, Q to
       ``eco_drop_disable``
   * - ``spare_23_flop``
     - ``disable_active``
     - D from ``eco_drop_disable``, CLK to the threshold copy's leaf
       clock, RESET_B to a branch with room, Q to
       ``eco_disable_active``
   * - ``spare_44_mux2``
     - drop cleared while the copy is set
     - A0 from the comparison (``u_records._046_``), S from
       ``eco_disable_active``, X to the four entries' drop bits
   * - ``spare_32_a21oi``, ``spare_32_inv_0``
     - read-back
     - address hit, ``eco_drop_disable`` and the old data of response
       bit 40 into the AND-OR, inverted into the register's D
   * - ``u_revision.g_bit[0]``
     - revision 1
     - the one load of the tie-low moved to the tie-high

The stage moved 23 pins and routed 21 nets again (the sign-off counts
30 rerouted nets on this trial and 32 on the final layout of run 35,
whose resets come from other branches), with no routing violation and
no antenna violation:

::

  eco: 5 spares used, 21 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  eco: 107074 cells, none added or removed

Failures on the way
-------------------

The first sign-off configuration named Metal1 to Metal5 in the frozen
table's ``layers``, which is the list of layers that must stay, and
failed on every new wire. It now names TopVia1, TopMetal1 and the
layers above, and the frozen check passes with the base layers, pins,
pin order and outline unchanged (9 of 9 items).

A first ``make signoff`` from a clean checkout of commit b1eaf14 passed
every check of release 1.5 that it reached, but its changed layout
failed two:

::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer6311/X 9 (at most 8), rebuffer6448/X 9 (at most 8)
  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  note: survivor 12 (all): rtl/tile_stats.sv:92: u_back.u_tiles.drop_disable is never reset

The new flip-flops had taken their reset from the nets of the threshold
registers, which already drove eight loads. The stage now takes a
flip-flop's reset from the nearest branch of the same buffer tree with
room, and fails on any changed net over eight loads. For the mutant,
``test=reset`` of the changed bench now writes the bit in the last beat
before a reset, which catches a register that holds its value through
the reset. The sign-off's mutant is another one: it drops the reset and
leaves the register clocked, and every reset that the bench drives
opens the clock gates while it clears the write data, so it loads 0
within the reset and still survives in run 35 (listed as open). The
changed copy's four-state reset check also expected the old ID, and
expects revision 1 now.

Timing of the change
--------------------

On the extracted layout of the trial, the worst setup path through a
new net runs from the address registers into response bit 40 with
0.564 ns of slack, and the worst hold path through one has 0.347 ns.
The block's worst slack is 0.057 ns for setup and 0.090 ns for hold, as
before the change (0.059 and 0.090). Run 35 gives the sign-off's
figures of both layouts.
