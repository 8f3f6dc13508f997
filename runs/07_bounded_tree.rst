Run 07: a bounded clock tree breaks the routing of bank A
=========================================================

Run 06 left two small misses: two macro request registers of the north
bank arrive 0.62 ns after the mean of the port registers (0.5 ns
allowed), and one repair buffer drives 303 fF (300 allowed). The tree
builder had spread the register arrivals over 1.1 ns to help setup, and
the request registers of ``coef_a2`` sit at the far end of it.

This run bounded the tree's skew to 0.35 ns (with 0.15 ns of it for data
paths) through a hook of the tool layer, and raised the routed repair's
load margin from 20% to 30% (commit 8bd0187). The tree came out with
0.28 ns of skew, and setup still had 0.23 ns to spare at global route,
but the routed result was far worse:

::

  FAIL  electrical  capacitance/func/slow_1p08V_125C: 27 pins over; worst u_front.u_bank_a.u_sram_0.u_macro/A_DOUT[49] 316.9 fF (at most 64)
  FAIL  slack       setup/func/slow_1p08V_125C: -0.99024 ns, u_front.u_bank_a.u_sram_2.rdata_valid to u_front.u_prefetch.slot_word_0[114]; 123 of 16697 endpoints miss

Both changes were taken back (commit d3cd9c9). The misses sit in bank A's
read path, where the balanced tree put more clock buffers into the 40 um
rows of the channel, and the read bus then detoured; the congestion map
was not read before the run was dropped, so this cause is not confirmed.
The next attempt changes one thing at a time.

A second try raised only the load margin, to 25% (not committed). The
repair buffers it added were routed longer still, two of them then drove
360 fF and 338 fF, and 23 endpoints missed setup by up to 0.63 ns on the
read-ahead's input path. Load margins on global-route parasitics do not
control what extraction finds after the incremental route, so the
settings of run 06 stay, and its two misses are listed as open.
