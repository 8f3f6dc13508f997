Run 25: make signoff with the shared bank registers
===================================================

Commit e83a3e6 registers each coefficient bank's address, write data,
test address and background once for its four macros, and synthesis
builds fan-out trees as timing needs them (run 24 gives the reasons).
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone
of e83a3e6 with an empty build folder, and ``make handoff THREADS=8``
ran beside it in a second fresh clone. Both rebuilt the same layout, byte
for byte in its DEF (sha256 b76f831d...).

The netlist starts at 55.6% of the frozen outline's free area, and the
whole sign-off ends SIGNOFF OPEN on the cleaned-latency goal alone, as
in run 23. One own check failed:

::

  PASS  bench        16 of 16 items passed, 40 s
  PASS  mutants      2 of 2 items passed, 1510 s
  PASS  drc          3 of 3 items passed, 2735 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN stowe_csc (not signed off): 28 passed; open: goals; ...

  starting utilization 55.6% (762529 um2 of cells with scan in 1371463 um2 free), requirement 56%

  port-registers     fail         2        6  FAIL u_back.u_tiles.u_records.read_ptr[1]$_DFF_PN0_ ...
  FAIL u_back.u_tile_out.tile_data[26]$_DFF_P_ (u_back.u_tile_out) 153.1 um from the east edge, ports tile_data[26], tile_ready
  FAIL u_back.u_tile_out.tile_data[2]$_DFF_P_ (u_back.u_tile_out) 152.2 um from the east edge, ports tile_data[2], tile_ready
  FAIL u_back.u_tiles.u_records.read_ptr[1]$_DFF_PN0_ (u_back.u_tiles) 151.7 um from the east edge, ports tile_ready

Three of the 214 port registers stood up to 3.1 um beyond the 150 um
port reach. Placement anchors each port register in a slot whose far
side lies within the reach, and frees it after the second global
placement. ``tile_data[26]`` was anchored 150.0 um from the east edge,
stood at 150.2 um after legalization and at 153.1 um after the clock
tree's detailed placement. Run 23 had no register that close to the
bound. The fix (run 26) anchors the registers 10 um inside the reach,
so that these later moves of a few sites keep them within it.

Every other own check passed, among them ``make bist-kit``, the memory
test on the final netlist with the kit's memory models (15 s), and the
floorplan check with its new rule. The hand-off package was built in
full (35 files), and its timing models agreed with the flat block
within 8.1 ps. The release sign-off of this layout was started and then
stopped, because the layout does not stand.
