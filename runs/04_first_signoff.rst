Run 04: first GDS and the first whole sign-off
==============================================

With the line buffers inside the bank rows' length (flow of commit
44af867), global routing found no overflow, detailed routing ended with
no violation, and antenna repair left none. The first whole sign-off run
on the merged GDS stopped at once: every layout check failed to read the
DEF.

::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The router names the via rules that it generates for the power grid, and
the kit's technology LEF has no rule of that name. Every saved stage now
also writes a DEF whose thirteen generated vias are plain rectangles
(``flow/expand_vias.py``), which any reader accepts. With that DEF the
second run passed 25 checks and failed these:

::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.068079 ns, u_front.u_bank_b.u_sram_0.rdata_valid to u_front.u_prefetch.slot_word_0[115]; 2 of 16697 endpoints miss
  FAIL  slack  hold/shift/fast_1p32V_m40C: -0.009888 ns, rst_n to u_clock.u_reset_sync.sync_q[0]/D
  FAIL  electrical  slew/func/slow_1p08V_125C: 22 pins over; worst rebuffer8518/A 2.931 ns (at most 2.507)
  FAIL  structure  unread_input: pix_data[54] ... pix_data[63]
  PASS  drc  3 of 3 items passed, 2913 s
  PASS  lvs, ir, power, gatesim, equiv, rtl, crossings, clocks, routing, antenna

The slew misses sit on the reset fan-out to the bank capture registers,
whose extracted wires are longer than placement estimated. The hold miss
is a shift-mode path that the functional constraints false-path, so
layout never repaired it. The unread inputs are the reserved tag bits,
which the interface ignores; they are listed with that reason. The fix is
the ECO stage of run 05. The deck's markers of Metal1 and N-well spacing
where two macros abut lie inside the black boxes and are not counted,
but the rows now keep 4.8 um between their macros.
