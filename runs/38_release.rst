Run 38: hand-off package of release 1.5.1 at the signed-off commit
=================================================================

``make handoff THREADS=8`` ran in a fresh clone of commit d0ef266, the
commit of run 37, with an empty build folder. It built release 1.5's
layout, the change in metal alone on it, and the package of the changed
layout, which is the one that runs 35 to 37 signed off, byte for byte in
its DEF:

::

  # layout build/flow/final.def sha256 6983983eafe7c7c7bc4f5b86913d8993acb2ef24e301d3bdd051e0849edd10ff
  largest difference 0.0054 ns over 6 views (at most 0.010)
  handoff: 35 files in build/handoff, listed in build/handoff/MANIFEST.tsv
  handoff: release 1.5.1 in build/handoff

Every check of the package passes, and the package equals run 36's
(commit e8064b1) but for the commit that the manifest names: 30 of its
35 files are byte for byte the same; the four power reports differ only
in the power run's time and in the checksum of the bench file that they
list (the bench of d0ef266 holds the stopped-clock test-mode reset); and
the GDS differs only in its date records (the library's and the 357
structures' headers). The power table is run 36's:

::

  run        total mW  cells mW macros mW  clock mW
  workload     37.728    28.926     8.802     6.930
  idle          1.164     1.160     0.003     1.003
  window       10.714     8.440     2.274     2.543
  bist         43.461     7.695    35.766     3.174

The release sign-off (``--release``) was not run: its bars fail on the
open cleaned-latency goal.
