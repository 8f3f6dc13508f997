Layout runs
===========

Each row is a run that decided something. WNS, TNS and hold are in ns at
the slow corner for setup and the fast corner for hold, from the stage
named; overflow is the global router's; DRC counts the router's markers
and, once there is a GDS, the sign-off deck's. Area is the placed cell
area with macros as the layout reports it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01 <01_sizing>`
     - 3884442
     - synthesis
     - -1.30 (estimate)
     -
     -
     -
     -
     - 1,952,027
   * - :doc:`02 <02_first_placement>`
     - 3884442
     - placement
     - 0.564
     - 0
     -
     -
     -
     - 2,114,950
   * - :doc:`03 <03_route_congestion>`
     - 7971db3
     - global route, stopped
     - 0.138 (tree)
     - 0
     - 0.051
     - 274% at the mask buffer
     -
     - 2,168,785
   * - :doc:`04 <04_first_signoff>`
     - 44af867
     - GDS, sign-off
     - -0.068
     - -0.119
     - -0.010 (shift)
     - none
     - 0, 0
     - 2,168,647
   * - :doc:`05 <05_eco>`
     - 87bf087
     - ECO, partial sign-off
     - met
     - 0
     - met
     - none
     - 0
     -
   * - :doc:`06 <06_final_signoff>`
     - 436bff5
     - GDS, whole sign-off
     - met
     - 0
     - met
     - none
     - 0, 0
     -
   * - :doc:`07 <07_bounded_tree>`
     - 8bd0187
     - ECO, partial sign-off
     - -0.990
     - -38.87
     -
     - none
     - 0
     -
   * - :doc:`08 <08_port_register>`
     - 93dfdb2
     - synthesis, testbench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`09 <09_extracted_eco>`
     - e9d6973
     - ECO, partial sign-off
     - 0.439
     - 0
     - 0.074
     - none
     - 0
     - 
   * - :doc:`10 <10_release_signoff>`
     - 3db2183
     - GDS, whole sign-off and own checks
     - 0.439
     - 0
     - 0.074
     - none
     - 0, 0
     - 2,221,878
   * - :doc:`11 <11_release>`
     - 3db2183
     - release sign-off
     - 0.439
     - 0
     - 0.074
     - none
     - 0, 0
     - 2,221,878
   * - :doc:`12 <12_write_runs>`
     - c051713
     - GDS, sign-off timing
     - 0.423
     - 0
     - 0.082
     - none
     - 0
     -
   * - :doc:`13 <13_signoff>`
     - 02950b7
     - GDS, whole sign-off and own checks
     - 0.514
     - 0
     - 0.054
     - none
     - 0, 0
     - 2,220,027
   * - :doc:`14 <14_release_candidate>`
     - f22c7a7
     - release sign-off, hand-off stopped at the models
     - 0.514
     - 0
     - 0.054
     - none
     - 0, 0
     - 2,220,027
   * - :doc:`15 <15_port_nets>`
     - e2d59d0
     - GDS, whole sign-off and own checks
     - 0.112
     - 0
     - 0.092
     - none
     - 0, 0
     - 2,229,413
   * - :doc:`16 <16_release>`
     - 3b5fde0
     - release sign-off and hand-off
     - 0.112
     - 0
     - 0.092
     - none
     - 0, 0
     - 2,229,413
   * - :doc:`17 <17_write_window>`
     - 91a9a82
     - GDS, whole sign-off and own checks (one failed)
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`18 <18_signoff>`
     - 4f7711f
     - GDS, whole sign-off and own checks
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`19 <19_release>`
     - 4f7711f
     - release sign-off and hand-off
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`20 <20_signoff>`
     - a839046
     - GDS, whole sign-off and own checks
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`21 <21_handoff_units>`
     - 9f45bae
     - hand-off and release sign-off of release 1.2.1
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`22 <22_signoff>`
     - 5da6bb8
     - GDS, whole sign-off and own checks with the strict antenna check
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`23 <23_signoff>`
     - 173826d
     - GDS, whole sign-off and own checks at the closing commit
     - 0.171
     - 0
     - 0.105
     - none
     - 0, 0
     - 2,225,223
   * - :doc:`24 <24_area_breakdown>`
     - 8d3dff3, fe2c6b3
     - synthesis, area by unit and class
     -
     -
     -
     -
     -
     - 785,429 and 759,237 of cells at scan size
   * - :doc:`25 <25_signoff>`
     - e83a3e6
     - GDS, whole sign-off and own checks; hand-off beside it
     - 0.180
     - 0
     - 0.099
     - none
     - 0, 0
     - 2,181,959
   * - :doc:`26 <26_signoff>`
     - dcdd3c2
     - GDS, whole sign-off and own checks of release 1.3
     - 0.389
     - 0
     - 0.0995
     - none
     - 0, 0
     - 2,187,914
   * - :doc:`27 <27_release>`
     - dcdd3c2, 2f10037
     - hand-off and release sign-off of release 1.3
     - 0.389
     - 0
     - 0.0995
     - none
     - 0, 0
     - 2,187,914
   * - :doc:`28 <28_power_breakdown>`
     - dcdd3c2
     - power runs, memory access and cell power by class and unit
     -
     -
     -
     -
     -
     -
   * - :doc:`29 <29_clock_tree_power>`
     - b877a77 and trials
     - GDS and the power check of each trial
     - 0.071 (flow)
     - 0
     - 0.095 (flow)
     - none
     - 0
     -
   * - :doc:`30 <30_clock_slew>`
     - b877a77, 7cce39f
     - sign-off to LVS; timing of the mended ECO
     - 0.129
     - 0
     - 0.088
     - none
     - 0
     -
   * - :doc:`31 <31_signoff>`
     - 2b4c74d
     - GDS, whole sign-off and own checks of release 1.4
     - 0.129
     - 0
     - 0.088
     - none
     - 0, 0
     - 2,150,730
   * - :doc:`32 <32_release>`
     - 2b4c74d, 4f84857
     - hand-off and release sign-off of release 1.4
     - 0.129
     - 0
     - 0.088
     - none
     - 0, 0
     - 2,150,730
   * - :doc:`33 <33_spare_cells>`
     - 75e5b4c, 3a3f879
     - GDS of release 1.5 with the spare cells; power runs
     - 0.059 (as routed)
     - 0
     - 0.090
     - none
     - 0
     - 2,163,225
   * - :doc:`34 <34_metal_eco>`
     - 3189ec8, 49b11b9, a2161fd
     - the change in metal alone, partial and whole sign-off
     - 0.057 (as routed)
     - 0
     - 0.090
     - none
     - 0
     - 2,163,225
   * - :doc:`35 <35_signoff>`
     - cc8c58e
     - GDS, whole sign-off and own checks of releases 1.5 and 1.5.1
     - 0.151
     - 0
     - 0.085
     - none
     - 0, 0
     - 2,163,225
   * - :doc:`36 <36_release>`
     - e8064b1
     - hand-off of release 1.5.1
     - 0.151
     - 0
     - 0.085
     - none
     - 0, 0
     - 2,163,225
   * - :doc:`37 <37_signoff>`
     - d0ef266
     - GDS, whole sign-off and own checks of releases 1.5 and 1.5.1
     - 0.151
     - 0
     - 0.085
     - none
     - 0, 0
     - 2,163,225
   * - :doc:`38 <38_release>`
     - d0ef266
     - hand-off of release 1.5.1 at the signed-off commit
     - 0.151
     - 0
     - 0.085
     - none
     - 0, 0
     - 2,163,225
   * - :doc:`39 <39_signoff>`
     - 0769c6e
     - GDS, whole sign-off and own checks of releases 1.5 and 1.5.1 with the added reset cases
     - 0.151
     - 0
     - 0.085
     - none
     - 0, 0
     - 2,163,225
