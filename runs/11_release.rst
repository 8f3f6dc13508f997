Run 11: release 1.0
===================

``signoff run signoff/stowe_csc.toml --release`` ran on the layout of
run 10 in the same clean clone of commit 3db2183, with the locked limits
in reach so that the lock check compares them, and with the figures of
run 10 in ``runs/signoff.csv``. The release bars leave nothing open, so
the listed goal fails instead of standing open:

::

  PASS  lock         2 of 2 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  lvs          11 of 11 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  goals        3 of 4 items passed
        fail bench_max_clean_latency_excess_cycles: 165 (at most 64)
  PASS  record       21 of 21 items passed
  SIGNOFF FAIL stowe_csc (not signed off): 29 passed; failed: goals

Every other check passed, and the record check found all 21 main
figures within 2% of run 10. Run 10's DRC included the kit's extra
rules and was clean. Release 1.0 is therefore made from this routed
layout without sign-off, with the one goal listed in the README and
``signoff/pending``.

``make handoff`` in the same clone built the 32 files of the package in
under 8 minutes, the power runs of run 10 being reused; its manifest
names commit 3db2183 with changes, which are the regenerated
``runs/signoff.csv`` and drop pictures of run 10.
