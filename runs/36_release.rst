Run 36: hand-off package of release 1.5.1
=========================================

``make handoff THREADS=8`` ran in a fresh clone of commit e8064b1 with an
empty build folder, beside run 35. It built release 1.5's layout, the
change in metal alone on it, and the package of the changed layout. The
changed layout is the one that run 35 signed off, byte for byte in its
DEF (sha256 6983983e...), and the manifest names it:

::

  # layout build/flow/final.def sha256 6983983eafe7c7c7bc4f5b86913d8993acb2ef24e301d3bdd051e0849edd10ff
  largest difference 0.0054 ns over 6 views (at most 0.010)
  handoff: 35 files in build/handoff, listed in build/handoff/MANIFEST.tsv
  handoff: release 1.5.1 in build/handoff

Every check of the package passes: the GDS holds every cell of the DEF
and 262 cells equal to the kit's, the abstract's 187 pins match the
netlist, the eight chains hold all 7,253 scan flip-flops with the 48
spare flip-flops left out, and the timing models agree with the flat
block within 5.4 ps (3.0 ps on the path from ``pix_data`` to
``pix_ready``). The power and drop reports:

::

  run        total mW  cells mW macros mW  clock mW
  workload     37.728    28.926     8.802     6.930
  idle          1.164     1.160     0.003     1.003
  window       10.714     8.440     2.274     2.543
  bist         43.461     7.695    35.766     3.174
  ir_map: VDD: worst 7.522 mV = 0.627 % of 1.2 V at FILLER_22_3744 (1799.0400, 86.9400)
  ir_map: VSS: worst 7.671 mV = 0.639 % of 1.2 V at FILLER_41_4356 (2091.3600, 158.7600)

The SPEF totals are 727.9 pF at the slow corner, 649.9 pF typical and
571.9 pF fast. The package holds no view of release 1.5 itself, which
``make package`` builds from ``build/flow`` if it is wanted. The release
sign-off (``signoff run ... --release``) was not run on either layout;
its bars fail on the open goal, as in run 32.
