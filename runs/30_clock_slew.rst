Run 30: a leaf round a macro row, and a setting of zero
=======================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` started from a clean
clone of commit b877a77, with ``make handoff`` beside it in another
clone. Both rebuilt the layout of run 29's last trial (DEF sha256
a6814f04...). Two faults stopped them, and both runs were ended early.

The sign-off's clocks check failed at the typical corner in both modes::

  FAIL  clocks       8 of 10 items passed, 344 s
          fail slew/func/typ_1p20V_25C: 339.04 ps (at most 150), u_front.u_bank_a.din_q[17]$_DFF_P_/CLK; 4 of 7253 pins over

The leaf ``clkbuf_leaf_2_u_front_u_bank_a__003_`` (``buf_4``) stands in
the channel above bank A's lower macro row at y = 1,157 um and clocks four
write-data registers. Three sit beside it, and one (``din_q[17]``) at
y = 892 um, below the row. The 300 um cluster took them together, and
the routed wire runs round the macro row, far longer than the tree
builder's estimate (its largest register slew was 158 ps at the slow
corner). Every other register pin stayed under 150 ps. Up to that point
the sign-off had passed 24 checks, LVS, routing, power, drop and the
netlist simulations among them; its DRC was stopped.

The functional ECO now measures every register's clock-pin slew at the
slow corner against 0.19 ns, about 135 ps at the typical corner. A leaf
that misses by less than half as much again takes the next size; one
that misses by more gets a ``buf_8`` beside the worst register and
those that miss within 80 um of it, since there the wire, not the
drive, sets the slew. Each miss counts as a reason for another round.
On this layout the first round buffered ``din_q[17]`` and the second
the other three, which the long wire still loaded::

  eco: func before: 4 register clock pins over 0.190 ns of slew at slow
  eco: clock slew 0.508 ns at u_front.u_bank_a.din_q[17]$_DFF_P_/CLK at slow, 1 register(s) of leaf clkbuf_leaf_2_u_front_u_bank_a__003_ (sg13g2_buf_4) get a buffer at (1015.2, 893.7)
  eco: func after round 1: 3 register clock pins over 0.190 ns of slew at slow
  eco: clock slew 0.438 ns at u_front.u_bank_a.din_q[32]$_DFF_P_/CLK at slow, 3 register(s) of leaf clkbuf_leaf_2_u_front_u_bank_a__003_ (sg13g2_buf_4) get a buffer at (1009.7, 1163.7)
  eco: func after round 2: 0 register clock pins over 0.190 ns of slew at slow

The sign-off's timing checks on that layout (commit 7cce39f, DEF sha256
edb22506...) then passed, with a clock-pin slew of 107.8 ps::

  PASS  electrical   19 of 19 items passed, 140 s
  PASS  slack        42 of 42 items passed, 141 s
  PASS  clocks       10 of 10 items passed, 270 s
  figures: period_ns=8.695 setup_slack_ns=0.12919 hold_slack_ns=0.087931

The hand-off's idle power run stopped on the memories' setting::

  ERROR power        0 of 1 items passed, 293 s
          error run: power.macro_mw: RM_IHPSG13_1P_256x32_c2_bm_bist must be a macro of the layout, with a power above zero

The idle run has no memory access, and its generated setting was 0. The
generator now leaves such a memory without a setting, so that the
analysis' own figure stands, and ``make macro-power`` takes a memory
that its file counts but gives no setting as 0 (commit 2b4c74d).

The leaf that crossed the row is a weakness of the large clusters: the
tree builder groups registers by distance, not by the route between
them. The ECO mends what the extraction shows, but a cluster that
crosses a row less badly only costs delay.
