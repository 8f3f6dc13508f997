Run 28: memory access power and where release 1.3's cell power goes
===================================================================

Release 1.3 (layout of commit dcdd3c2, DEF sha256 6c9a5ce3...) gives
33.19 mW at full load, of which the ten SRAMs take 0.21 mW. This run
measures, before any change, how far the memories' figure falls short
and where the 32.98 mW of the cells go. Every table comes from the
power runs of run 27's hand-off build of that layout (``signoff run
signoff/stowe_csc.toml -D power_run=RUN --only power``, the same
figures as run 26), read by ``scripts/macro_power.py table`` and
``scripts/power_breakdown.py`` (``make macro-power`` and ``make
power-breakdown`` on a build).

Memory access energy
--------------------

The power analysis prices the clock pin of each memory with the
Liberty's state-dependent energy (68.90 pJ for a read and 80.02 pJ for
a write of the 512x64 macro, 26.01 and 33.45 pJ of the 256x32), but
weighs it by the product of the enables' duties over the whole run, not
by the state at each edge. A coefficient macro read on one cycle in
eight gets 0.125 times 0.125 of its read energy per edge, about an
eighth of its power. The counts below take the cycles on which each
read or write enable is high (duty times the clock's rate; the enables
are registered, every such cycle ends in a clock edge and read and
write never overlap, which the script checks) and price each with its
energy. ``analysis mW`` is the instance's whole figure in the run.

::

  Run workload

  ============================== ==== ========= ========= ======= ======== ========= ===========
  instance                       port reads/s   writes/s  read pJ write pJ access mW analysis mW
  ============================== ==== ========= ========= ======= ======== ========= ===========
  u_back.u_morph.u_linebuf_class    A 7.187e+06 7.187e+06   26.01    33.45     0.427      0.0133
  u_back.u_morph.u_linebuf_mask     A 7.187e+06 7.187e+06   26.01    33.45     0.427      0.0138
  u_front.u_bank_a.u_sram_0         A 1.438e+07         0   68.90    80.02     0.990      0.0230
  u_front.u_bank_a.u_sram_1         A 1.438e+07         0   68.90    80.02     0.990      0.0226
  u_front.u_bank_a.u_sram_2         A 1.438e+07         0   68.90    80.02     0.990      0.0222
  u_front.u_bank_a.u_sram_3         A 1.438e+07         0   68.90    80.02     0.990      0.0225
  u_front.u_bank_b.u_sram_0         A 1.438e+07         0   68.90    80.02     0.990      0.0225
  u_front.u_bank_b.u_sram_1         A 1.438e+07         0   68.90    80.02     0.990      0.0222
  u_front.u_bank_b.u_sram_2         A 1.438e+07         0   68.90    80.02     0.990      0.0221
  u_front.u_bank_b.u_sram_3         A 1.438e+07     438.7   68.90    80.02     0.990      0.0220
  ============================== ==== ========= ========= ======= ======== ========= ===========

  Run idle

  ============================== ==== ======= ======== ======= ======== ========= ===========
  instance                       port reads/s writes/s read pJ write pJ access mW analysis mW
  ============================== ==== ======= ======== ======= ======== ========= ===========
  u_back.u_morph.u_linebuf_class    A       0        0   26.01    33.45     0.000      0.0001
  u_back.u_morph.u_linebuf_mask     A       0        0   26.01    33.45     0.000      0.0001
  u_front.u_bank_a.u_sram_0         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_a.u_sram_1         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_a.u_sram_2         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_a.u_sram_3         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_b.u_sram_0         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_b.u_sram_1         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_b.u_sram_2         A       0        0   68.90    80.02     0.000      0.0004
  u_front.u_bank_b.u_sram_3         A       0        0   68.90    80.02     0.000      0.0004
  ============================== ==== ======= ======== ======= ======== ========= ===========

  Run window

  ============================== ==== ========= ========= ======= ======== ========= ===========
  instance                       port reads/s   writes/s  read pJ write pJ access mW analysis mW
  ============================== ==== ========= ========= ======= ======== ========= ===========
  u_back.u_morph.u_linebuf_class    A 1.854e+06 1.853e+06   26.01    33.45     0.110      0.0018
  u_back.u_morph.u_linebuf_mask     A 1.854e+06 1.853e+06   26.01    33.45     0.110      0.0017
  u_front.u_bank_a.u_sram_0         A         0         0   68.90    80.02     0.000      0.0006
  u_front.u_bank_a.u_sram_1         A 7.419e+06         0   68.90    80.02     0.511      0.0056
  u_front.u_bank_a.u_sram_2         A  7.42e+06         0   68.90    80.02     0.511      0.0055
  u_front.u_bank_a.u_sram_3         A         0         0   68.90    80.02     0.000      0.0006
  u_front.u_bank_b.u_sram_0         A         0         0   68.90    80.02     0.000      0.0006
  u_front.u_bank_b.u_sram_1         A 7.419e+06         0   68.90    80.02     0.511      0.0055
  u_front.u_bank_b.u_sram_2         A  7.42e+06         0   68.90    80.02     0.511      0.0055
  u_front.u_bank_b.u_sram_3         A         0         0   68.90    80.02     0.000      0.0006
  ============================== ==== ========= ========= ======= ======== ========= ===========

  Run bist

  ============================== ====== ========= ========= ======= ======== ========= ===========
  instance                       port   reads/s   writes/s  read pJ write pJ access mW analysis mW
  ============================== ====== ========= ========= ======= ======== ========= ===========
  u_back.u_morph.u_linebuf_class A_BIST 1.484e+07 1.258e+07   26.01    33.45     0.807      0.1130
  u_back.u_morph.u_linebuf_mask  A_BIST 1.484e+07 1.258e+07   26.01    33.45     0.807      0.1130
  u_front.u_bank_a.u_sram_0      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_a.u_sram_1      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_a.u_sram_2      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_a.u_sram_3      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_b.u_sram_0      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_b.u_sram_1      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_b.u_sram_2      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  u_front.u_bank_b.u_sram_3      A_BIST 2.988e+07 2.762e+07   68.90    80.02     4.269      1.4909
  ============================== ====== ========= ========= ======= ======== ========= ===========

The access energy adds 8.60 mW at full load (8.78 mW against 0.18 mW of
the analysis' own internal figure), so full load is 41.79 mW, not
33.19. The memory test accesses each macro on every other cycle and
draws 35.77 mW in its memories and 44.98 mW in all, above full load,
against the 21.37 mW that release 1.3's package states. Idle has no
memory access. The 512-pixel window reads four of the eight coefficient
macros at half of full load's rate and both line buffers at a quarter,
2.26 mW.

Each power run now reads ``signoff/power/RUN.macros.toml``, written by
``make macro-power-settings`` from these counts. Its ``macro_mw``
setting is added by the analysis to each instance of a memory, so it is
the mean over the instances of the access power less the analysis' own
internal figure, which is taken off, not counted twice. At full load
the instances are equal. In the window run four of the eight
coefficient macros are read and the mean carries their total. The
memory's own switching and leakage stay. A run without accesses gets 0
and keeps the analysis' figure (idle: 3 uW in all).

Cell power at full load
-----------------------

::

  Cell power by class (memories as the analysis gives them, outside the cell total)

  =================== ===== ====== =====
  class               cells mW     share
  =================== ===== ====== =====
  flip-flops           7253 13.251 40.2%
  clock tree buffers   2967  9.866 29.9%
  other logic         39573  8.928 27.1%
  clock gates           300  0.935  2.8%
  memories (analysis)    10  0.206     -
  clock mux               1  0.005  0.0%
  cells in all        50094 32.984  100%
  =================== ===== ====== =====

  Cell power by unit in mW (tree buffers under the unit of the gate above them)

  ======================= ========== =========== ================== =========== =====
  unit                    flip-flops clock gates clock tree buffers other logic all  
  ======================= ========== =========== ================== =========== =====
  u_classifier.u_network       2.607       0.150              1.137       2.813 6.707
  u_front.u_calibration        1.734       0.025              0.949       0.670 3.378
  u_clock                      0.025       0.029              3.190       0.000 3.244
  (repair buffers)             0.000       0.000              0.000       2.630 2.630
  u_front.u_prefetch           1.162       0.021              0.163       1.270 2.615
  u_classifier.u_features      1.279       0.041              0.447       0.503 2.270
  u_classifier.u_tree          1.314       0.150              0.517       0.081 2.062
  u_back.u_morph               1.027       0.143              0.650       0.131 1.951
  u_front.u_ingress            1.104       0.063              0.426       0.162 1.755
  u_back.u_class_out           0.761       0.078              0.246       0.200 1.284
  (above the gates)            0.000       0.000              1.280       0.000 1.280
  u_front.u_bank_a             0.885       0.036              0.309       0.023 1.254
  u_front.u_bank_b             0.847       0.036              0.310       0.031 1.223
  u_classifier                 0.351       0.050              0.206       0.277 0.884
  u_back.u_tiles               0.113       0.089              0.035       0.022 0.259
  u_front                      0.000       0.000              0.000       0.085 0.085
  u_back                       0.016       0.000              0.000       0.032 0.049
  u_classifier.u_line          0.003       0.017              0.000       0.000 0.021
  u_clock.u_reset_sync         0.020       0.000              0.000       0.000 0.020
  u_back.u_tile_out            0.000       0.005              0.000       0.000 0.005
  u_bist                       0.002       0.002              0.000       0.000 0.003
  ======================= ========== =========== ================== =========== =====

Flip-flops take 40% and the clock tree's 2,967 buffers 30%. The tree
is most of the clock network's 10.8 mW.

The clock tree
--------------

``level`` counts buffers from the gate above (a root gate, a unit gate)
or from the clock port. ``rate`` is the buffers' output edges against
the clock's. Buffers above every gate and below a root gate run at
0.8 to 1.0 of the clock, those below a unit gate at the share of
cycles on which it opens.

::

  Clock tree buffers by the gate above them and by level below it (rate: output edges per second against the clock's 230 million)

  ================= ===== ======= ============================= ===== =====
  branch            level buffers sizes                         mW    rate 
  ================= ===== ======= ============================= ===== =====
  above the gates       1       1                      buf_16:1 0.017 1.000
  above the gates       2       1                       buf_4:1 0.008 1.000
  above the gates       3       2              buf_16:1 buf_4:1 0.026 1.000
  above the gates       4       2              buf_16:1 buf_4:1 0.024 1.000
  above the gates       5       1                       buf_4:1 0.016 1.000
  above the gates       6       1                      buf_16:1 0.042 1.000
  above the gates       7       2              buf_16:1 buf_8:1 0.091 1.000
  above the gates       8       6      buf_16:2 buf_4:1 buf_8:3 0.097 1.000
  above the gates       9       8                       buf_8:8 0.121 1.000
  above the gates      10       8              buf_16:7 buf_8:1 0.275 1.000
  above the gates      11      19              buf_4:9 buf_8:10 0.232 1.000
  above the gates      12      16              buf_4:12 buf_8:4 0.140 1.000
  above the gates      13       7               buf_4:5 buf_8:2 0.096 1.000
  above the gates      14      17                      buf_4:17 0.095 1.000
  below a root gate     1       5                      buf_16:5 0.158 0.800
  below a root gate     2       5              buf_16:4 buf_8:1 0.175 0.800
  below a root gate     3       8              buf_16:7 buf_8:1 0.296 0.875
  below a root gate     4      20     buf_16:10 buf_4:6 buf_8:4 0.536 0.850
  below a root gate     5      40    buf_16:3 buf_4:20 buf_8:17 0.477 0.775
  below a root gate     6      20             buf_4:10 buf_8:10 0.216 1.000
  below a root gate     7      32     buf_16:1 buf_4:25 buf_8:6 0.275 1.000
  below a root gate     8      23              buf_4:17 buf_8:6 0.205 1.000
  below a root gate     9      12      buf_16:1 buf_4:8 buf_8:3 0.227 1.000
  below a root gate    10      39     buf_16:1 buf_4:37 buf_8:1 0.352 1.000
  below a root gate    11      45                      buf_4:45 0.274 1.000
  below a unit gate     1     333          buf_16:221 buf_4:112 1.154 0.141
  below a unit gate     2     902  buf_16:3 buf_4:579 buf_8:320 1.535 0.159
  below a unit gate     3    1143 buf_16:2 buf_4:1033 buf_8:108 1.774 0.197
  below a unit gate     4      72    buf_16:3 buf_4:54 buf_8:15 0.281 0.333
  below a unit gate     5     100             buf_4:85 buf_8:15 0.385 0.500
  below a unit gate     6      77                      buf_4:77 0.267 0.500
  ================= ===== ======= ============================= ===== =====

The tree builder's report on this layout reads::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers
  [INFO CTS-0016]     Fanout distribution for the current clock = 1:285, 2:463, 3:564, 4:470, 5:265, 6:124, 7:35, 8:22..
  [INFO CTS-0100]  Leaf buffers 2333
  [INFO CTS-0102]  Path depth 8 - 15
  [INFO CTS-0901]  Latency 1485.1 - 2494.3 ps, skew 1009.2 ps, largest slew at a register 103.8 ps, wire 301123 um

Leaves drive 3.1 sinks on average where eight are allowed. The
registers behind one gate stand far apart: of the 299 gates, the median
spans 83 by 102 um, and the largest (``u_front.u_calibration.u_gate_s1``,
305 registers in the west strip) spans 1,888 by 1,421 um. With leaf
clusters of 60 um across, most clusters find two to four registers of
their gate, and every gate's branch is a tree of its own across the
area that its registers cover. Below each unit gate a ``buf_16`` or
``buf_4`` drives that tree, and its two further levels hold 2,045 of
the buffers. The registers clocked directly by a root gate or by the
clock (249) are balanced against the deepest gated branch, so the
branches above them carry delay at the full rate: 91 buffers above
every gate, 14 levels at the deepest, and 249 below the root gates,
4.47 mW together.

Gates, their registers and how often they open
----------------------------------------------

::

  Clock gates with their share of clock edges passed, the buffers below them and their sinks

  ======================= ===== ===== ========== ============= ========== ======== ========
  unit                    gates sinks open share buffers below buffers mW sinks mW gates mW
  ======================= ===== ===== ========== ============= ========== ======== ========
  u_clock                     5   219      0.881           249      3.190    1.210    0.029
  u_classifier.u_network     36   886      0.400           337      1.137    2.607    0.150
  u_front.u_calibration       3   499      0.500           189      0.949    1.664    0.025
  u_classifier.u_tree        68  1000      0.188           372      0.517    1.314    0.150
  u_back.u_morph             43   552      0.316           199      0.650    1.054    0.143
  u_classifier.u_features     8   400      0.435           117      0.447    1.232    0.041
  (ungated)                   1    30      1.000            91      1.280    0.186    0.000
  u_front.u_ingress          13   395      0.278           157      0.426    0.980    0.063
  u_front.u_prefetch          8   405      0.143           130      0.163    0.899    0.021
  u_back.u_class_out         28   418      0.171           207      0.246    0.761    0.078
  u_front.u_bank_a           10   343      0.201           137      0.309    0.594    0.036
  u_front.u_bank_b           10   343      0.201           126      0.310    0.560    0.036
  u_classifier                6   104      0.500            43      0.206    0.279    0.050
  u_back.u_tiles             48  1207      0.010           394      0.035    0.113    0.089
  u_classifier.u_line        10   316      0.000           173      0.000    0.003    0.017
  u_bist                      1    14      0.000            11      0.000    0.000    0.002
  u_back.u_tile_out           3   132      0.000            35      0.000    0.000    0.005
  ======================= ===== ===== ========== ============= ========== ======== ========

``open share`` is the share of clock edges that a unit's gates pass,
weighted by their sinks. ``(ungated)`` is the clock port's own branch,
with the 30 registers that no gate holds.

::

  Registers by the power of edges on which they keep their value (at most)

  ================================================= ===== ================ ===== ==================== =================================================
  registers                                         flops changes per edge mW    at most unchanged mW gate                                             
  ================================================= ===== ================ ===== ==================== =================================================
  u_front.u_calibration.s1_part[]                     240            0.281 0.805                0.579                   u_front.u_calibration.u_gate_s1
  u_classifier.u_network.g_hidden[].partial_carry[]    96            0.284 0.691                0.495 u_classifier.u_network.g_hidden[0].u_gate_partial
  u_classifier.u_network.g_hidden[].partial_sum[]     102            0.382 0.769                0.475 u_classifier.u_network.g_hidden[0].u_gate_partial
  u_classifier.u_network.g_output[].partial_carry[]    64            0.289 0.452                0.321 u_classifier.u_network.g_output[2].u_gate_partial
  u_classifier.u_tree.s6_riding[]                     130            0.341 0.484                0.319                     u_classifier.u_tree.u_gate_s6
  u_classifier.u_network.g_output[].partial_sum[]      68            0.395 0.527                0.319 u_classifier.u_network.g_output[2].u_gate_partial
  u_classifier.u_tree.s8_riding[]                     130            0.341 0.458                0.302                     u_classifier.u_tree.u_gate_s8
  u_front.u_prefetch.slot_word_1[]                    116            0.243 0.384                0.290                  u_front.u_prefetch.u_gate_slot_1
  u_front.u_prefetch.slot_word_0[]                    116            0.238 0.377                0.287                  u_front.u_prefetch.u_gate_slot_0
  u_classifier.g_stage[].sb[]                          85            0.118 0.227                0.200                u_classifier.g_stage[10].u_gate_sb
  u_classifier.u_features.s5_difference[][]            78            0.344 0.273                0.179                 u_classifier.u_features.u_gate_s5
  u_front.u_bank_a.din_q[]                             64            0.000 0.169                0.169                   u_front.u_bank_a.u_gate_request
  u_front.u_bank_b.din_q[]                             64            0.000 0.163                0.163                   u_front.u_bank_b.u_gate_request
  u_front.u_ingress.u_port.beat_data[]                 54            0.312 0.227                0.156              u_front.u_ingress.u_port.u_gate_beat
  u_front.u_calibration.s2_scaled[]                    64            0.275 0.215                0.156                   u_front.u_calibration.u_gate_s2
  ================================================= ===== ================ ===== ==================== =================================================

  In all 9.082 mW of 13.251 mW of flip-flop power falls on edges without a change, at most

Most of these registers change on a quarter to a third of their edges
because the pixel data does, and a gate cannot tell such an edge
beforehand. The two banks' write-data registers are the exception: the
workload writes no coefficient, yet their gate opens on every request,
half of all edges.

Idle
----

::

  Cell power by class (memories as the analysis gives them, outside the cell total)

  =================== ===== ===== =====
  class               cells mW    share
  =================== ===== ===== =====
  clock tree buffers   2967 1.282 77.1%
  clock gates           300 0.217 13.0%
  flip-flops           7253 0.154  9.3%
  clock mux               1 0.005  0.3%
  other logic         39573 0.005  0.3%
  memories (analysis)    10 0.003     -
  cells in all        50094 1.663  100%
  =================== ===== ===== =====

In idle every gate is shut. 1.28 of the 1.66 mW is in the 91 buffers
above the gates, which the port's own registers need and the balancing
deepens; the gates' clock pins take 0.22 mW.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - expected saving at full load
     - taken
   * - leaf clusters up to 300 um across, so that a leaf gathers eight
       registers of its gate, with the leaves aimed at a 160 ps slew
       (the sign-off's limit is 150 ps at typical, which the slow
       corner's 160 ps meets with room)
     - 2 to 3 mW of tree buffers: about 1,300 leaves in place of 2,333,
       and shallower gated branches, so less delay above them
     - yes (run 29)
   * - the write-data register of each bank on a gate of its own that
       opens only for coefficient writes
     - 0.33 mW of flip-flops and most of the 0.62 mW of the two request
       gates' buffers
     - yes (run 29)
   * - no ``buf_16`` in the tree below the root, or ``buf_2`` among the
       leaves
     - the 221 ``buf_16`` below unit gates take about 0.8 mW
     - ``buf_2`` taken, ``buf_16`` kept (run 29)
   * - non-default rules on every level but the leaves
     - less coupling on the trunks
     - tried, no gain (run 29)
   * - the prefetch's 22 slot tags, clocked on every edge by a root
       gate and changing on 4.5% of them
     - 0.09 mW
     - no
   * - operand isolation of the network's and calibration's multipliers
     - not estimated: the activity of their inputs on unused cycles was
       not examined
     - no
   * - the 6,279 timing-repair buffers (2.6 mW of data switching)
     - not estimated
     - no
