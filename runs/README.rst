Runs
====

One row for each layout or synthesis run that decided something. Slacks are at SS with the
derates, in ps. Overflow is global-route edges over capacity. Area includes the 6,320 um2 of macros, after synthesis or placement.
Runs marked scratch were made outside the committed tree, on the RTL of the time.
``signoff.csv`` holds the figures of the last whole run made with ``--record`` (r22 on 51c9f97), and is
written by the sign-off command, not by hand. Its rows of ``busselton_vbs_eco1`` are those of run e1.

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
     - record
   * - s01
     - scratch
     - synthesis
     - -156 (estimate)
     -
     -
     -
     -
     - 17,333
     - :doc:`s01_first_synthesis`
   * - s02
     - 716d001
     - synthesis
     - -83 (estimate)
     -
     -
     -
     -
     - 17,916
     - :doc:`s01_first_synthesis`
   * - p01
     - scratch
     - placement
     - -141
     -
     - not read
     -
     -
     -
     - :doc:`p01_placement`
   * - p02
     - 3d63642
     - placement
     - -35.7
     - -84
     - not read
     - 94 edges, 95 tracks (estimate)
     -
     - 22,970
     - :doc:`p01_placement`
   * - c01
     - scratch (p02's RTL)
     - clock tree
     - +16.9
     - 0
     - not read
     -
     -
     -
     - :doc:`c01_clock_tree`
   * - c02
     - d450d3b
     - clock tree
     - +16.9
     - 0
     - not read
     -
     -
     -
     - :doc:`c02_clock_leaf`
   * - c03
     - ee64514
     - clock tree
     - +15.3
     - 0
     - not read
     -
     -
     -
     - :doc:`c03_clock_slew_ir`
   * - r01
     - ee64514
     - detailed route, whole sign-off
     - +30.9 (sign-off), -1.0 (flow)
     - 0
     - +5.9 at FF (sign-off)
     - none (658 edges over the adjusted capacity, all with free tracks)
     - 0
     - 76.1% utilization
     - :doc:`r01_first_route`, :doc:`r01_signoff`
   * - r02
     - db8c972
     - detailed route
     - +11.9 (flow)
     - 0
     - +6.3 at FF (flow)
     - none
     - 0
     -
     - :doc:`r01_signoff`
   * - r03
     - b7f546b
     - detailed route, sign-off stopped after 23 checks
     - +10.1 (flow)
     - 0
     - +6.5 at FF (flow); -106 in shift at SS (sign-off)
     - none (910 edges over the adjusted capacity, all with free tracks)
     - 0
     - 126,906 logic cells
     - :doc:`r03_frozen_signoff`
   * - c04
     - scratch (cc0bb1a's flow files)
     - detailed route
     - +12.7 (flow)
     - 0
     - +5.3 at FF (flow)
     - none
     - 0
     -
     - :doc:`c04_clock_insertion`
   * - r04
     - 468f089
     - detailed route, whole sign-off
     - +24.5 (flow)
     - 0
     - +4.1 at FF (flow)
     - none (454 edges over the adjusted capacity, all with free tracks)
     - 0
     - 119,440 logic cells, 75.8% utilization
     - :doc:`r04_signoff`
   * - r05
     - 9482532
     - detailed route, partial sign-off
     - +9.1 (flow)
     - 0
     - +6.1 at FF (flow)
     - none (288 edges over the adjusted capacity, all with free tracks)
     - 0
     - 120,913 logic cells
     - :doc:`r04_signoff`
   * - r06
     - 781057c
     - detailed route, partial sign-off
     - +9.7 (flow)
     - 0
     - +6.4 at FF (flow)
     - none (240 edges over the adjusted capacity, all with free tracks)
     - 0
     - 119,829 logic cells, 75.6% utilization
     - :doc:`r04_signoff`
   * - r07
     - a0f97e5
     - detailed route, partial sign-off
     - +13.2 (flow), +20.6 (sign-off)
     - 0
     - +6.6 at FF (flow and sign-off)
     - none (236 edges over the adjusted capacity, all with free tracks)
     - 0
     - 119,835 logic cells, 75.6% utilization
     - :doc:`r04_signoff`
   * - r08
     - 7a4d377
     - make signoff from a clean checkout, whole sign-off
     - +13.2 (flow), +20.6 (sign-off)
     - 0
     - +6.6 at FF (flow and sign-off)
     - none
     - 0
     - 119,810 placed cells, 75.6% utilization
     - :doc:`r08_signoff`
   * - p03
     - scratch (7a4d377's flow with a second placement repair)
     - detailed route
     - +13.0 after placement, +9.7 (flow)
     - 0
     - +6.4 at FF (flow)
     - none
     - 0
     - clock-pin slew 47.8 ps, not taken
     - :doc:`r08_signoff`

   * - r09
     - 487d3b5 (r08's layout)
     - whole sign-off, repeated with the recorded figures
     - +20.6 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - constraint audit timed out at 60 min (sdc, exceptions, constrained, clocks, record)
     - :doc:`r08_signoff`
   * - f01
     - a7ce0a0
     - detailed route
     - +13.0 after placement, +15.8 (flow)
     - 0
     - +5.3 at FF (flow)
     - none
     - 0
     - clock tree 375.2, 51.4, 41.3, 41.0 ps
     - :doc:`r10_closure`
   * - c05
     - scratch (a7ce0a0 with clock sizing toward 30% of the sinks)
     - detailed route
     - +13.0 after placement
     - 0
     -
     - none
     - 0
     - clock tree 375.6 ps insertion, not taken
     - :doc:`r10_closure`
   * - f02
     - 5f7bff6
     - detailed route
     - +13.0 after placement, +11.3 (flow)
     - 0
     - +6.3 at FF (flow)
     - none
     - 0
     - clock tree 355.4, 50.5, 40.1, 41.0 ps; 119,777 cells
     - :doc:`r10_closure`
   * - e01
     - scratch (a7ce0a0, ECO margins 25 and 8 ps)
     - ECO on f01's routed block
     - +15.9 (flow)
     - 0
     - +8.5 at FF (flow)
     - none
     - 0
     - 1,670 hold buffers, 3,617 nets routed again
     - :doc:`r10_closure`
   * - a01
     - scratch (r08's layout)
     - timing session only
     -
     -
     -
     -
     -
     - about 1.5 s a search from an input bit
     - :doc:`r10_closure`
   * - r10
     - 0c1aced
     - whole sign-off from a clean checkout, with ``--record``
     - +22.6 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - none
     - 0
     - electrical failed on four scan-enable pins at 84.6 ps; 27 checks and every own check passed
     - :doc:`r10_closure`
   * - r11
     - a04f990
     - whole sign-off from a clean checkout, with ``--release``
     - +22.6 (sign-off)
     - 0
     - +6.2 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 29 checks, every own check passed; 119,759 placed cells
     - :doc:`r10_closure`
   * - g02
     - scratch (f220581, placer seeds 1 to 3)
     - ECO
     - +11.3, +9.7, +15.5 (flow)
     - 0
     - +6.3, +6.4, +7.1 at FF (flow)
     -
     - 0
     - 119,759, 119,677 and 119,244 placed cells
     - :doc:`g02_area_recovery`
   * - g03
     - scratch (f220581 and one change)
     - clock tree
     - +0.9
     - 0
     - not read
     -
     -
     - 115,758 cells, 17,499 um2
     - :doc:`g02_area_recovery`
   * - g04
     - scratch (f220581 and one change, three variants)
     - clock tree
     - +9.6 to +10.7
     - 0
     - not read
     -
     -
     - 112,126 to 112,874 cells
     - :doc:`g02_area_recovery`
   * - g05
     - scratch (f220581 and one change)
     - clock tree
     - -189.1
     - -23,508
     - not read
     -
     -
     - 106,184 cells
     - :doc:`g02_area_recovery`
   * - g06
     - scratch (f220581 and one change)
     - clock tree
     - +18.0
     - 0
     - not read
     -
     -
     - 112,734 cells
     - :doc:`g02_area_recovery`
   * - g07
     - scratch (f220581 and one change)
     - clock tree
     - +14.5
     - 0
     - not read
     -
     -
     - 115,779 cells
     - :doc:`g02_area_recovery`
   * - g08
     - scratch (f220581 and one change)
     - clock tree
     - +15.8
     - 0
     - not read
     -
     -
     - 110,613 cells
     - :doc:`g02_area_recovery`
   * - g09
     - scratch (f220581 and one change)
     - clock tree
     - -49.8
     - -4,028
     - not read
     -
     -
     - 108,431 cells
     - :doc:`g02_area_recovery`
   * - g10
     - scratch (f220581 and one change)
     - clock tree
     - +14.2
     - 0
     - not read
     -
     -
     - 113,371 cells
     - :doc:`g02_area_recovery`
   * - g11
     - 6755e7f (seed 1), scratch (seeds 2, 3)
     - ECO
     - +15.4, +9.5, +8.8 (flow)
     - 0
     - +6.9, +7.3, +7.1 at FF (flow)
     - none
     - 0
     - 116,593, 115,490 and 115,162 placed cells
     - :doc:`g02_area_recovery`
   * - e02
     - scratch (f7e9a61, ECO setup margin 300 ps)
     - ECO, failed as it must
     -
     -
     -
     -
     -
     - misses left after 2 rounds: setup 1
     - :doc:`g02_area_recovery`
   * - v02
     - scratch (hand-off of the 1.0 flow)
     - hand-off views
     -
     -
     -
     -
     -
     - every model row within 2 ps at two points
     - :doc:`v02_model_points`
   * - g12a
     - scratch (07179c1, synthesis at high effort)
     - clock tree
     - +15.9
     - 0
     - not read
     -
     -
     - 108,315 cells, 16,676.7 um2
     - :doc:`g12_xp_cells`
   * - g12b
     - scratch (07179c1, xp cells free in synthesis only)
     - clock tree
     - +19.9
     - 0
     - not read
     -
     -
     - 127,638 cells, 17,541.9 um2
     - :doc:`g12_xp_cells`
   * - g12c
     - scratch (07179c1, xp cells free in synthesis and layout)
     - ECO, failed on a clock slew miss (C8)
     - +11.2 (route)
     - 0
     - +5.9 at FF (route)
     - none
     - 0
     - 130,912 cells, 16,861.7 um2 after routing
     - :doc:`g12_xp_cells`
   * - g12d
     - scratch (g12c, synthesis for area)
     - synthesis
     -
     -
     -
     -
     -
     - the netlist of g12c
     - :doc:`g12_xp_cells`
   * - g12e
     - scratch (g12c, registers free, high effort)
     - ECO
     - +13.0 (flow)
     - 0
     - +6.6 at FF (flow)
     - none
     - 0
     - 124,498 cells, 16,441.0 um2
     - :doc:`g12_xp_cells`
   * - g12f
     - scratch (g12c, constant and equal registers go, high effort)
     - ECO, failed on ten slew misses (C9, C10)
     - +2.9 (route)
     - 0
     - +6.7 at FF (route)
     - none
     - 0
     - 118,915 cells, 16,072.5 um2 after routing
     - :doc:`g12_xp_cells`
   * - g12
     - fffe569 and 2df6c20 (scratch clone of the same content)
     - ECO and final
     - +12.7 (flow)
     - 0
     - +7.1 at FF (flow)
     - none
     - 0
     - 119,649 placed cells, 16,152.0 um2
     - :doc:`g12_xp_cells`
   * - r12
     - edac170
     - whole sign-off from a clean checkout, with ``--record``
     - +22.1 (sign-off)
     - 0
     - +6.3 at FF (sign-off)
     - none
     - 0
     - SIGNOFF OPEN on the listed area goal, 27 checks passed; 116,593 placed cells, 17,315.5 um2
     - :doc:`r12_signoff`
   * - r13
     - 210057f
     - whole sign-off from a clean checkout, with ``--record``
     - +22.1 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 28 checks passed; 119,649 placed cells, 16,152.0 um2, 256.9 mW
     - :doc:`r13_signoff`
   * - r14
     - 210057f (the build of r13)
     - release run with ``--release``
     - +22.1 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 29 checks passed, nothing open; record within 2% of ``signoff.csv``
     - :doc:`r13_signoff`
   * - e1
     - the commit of its record
     - mixed-quad ECO on the routed 1.1 block, through routing and repair; partial sign-off
     - +15.6 (ECO stage's extraction)
     - 0
     - +7.0 at FF (ECO stage's extraction)
     - none
     - 0
     - slack, electrical, structure and equiv passed; frozen placement fails (1,677 start cells moved), listed; 2,504 cells added
     - :doc:`e1_mixed_quads`
   * - e2
     - 28c0f90
     - both configurations with ``--release`` from a clean checkout, own checks of both layouts
     - +24.9 (ECO sign-off)
     - 0
     - +6.5 at FF (ECO sign-off)
     - none
     - 0
     - ``busselton_vbs`` SIGNOFF PASS, 29 checks; ``busselton_vbs_eco1`` SIGNOFF FAIL, 28 passed, frozen placement and goals (listed items)
     - :doc:`e2_release_runs`
   * - b01
     - f220581 and 5f3d7bc
     - rebuilds of releases 1.0 and 1.1; SLVT share, and power on the workload of 1.2
     -
     -
     -
     -
     -
     - SLVT 12.12% and 12.23%; 261.16 and 259.03 mW on the new workload
     - :doc:`b01_slvt_and_power`
   * - b02
     - cd8822b
     - RTL in the simulator at four, six and eight lanes, 1 to 32 draws a tile
     -
     -
     -
     -
     -
     - tile rate 91, 108 to 123 and 141 cycles; first warp 112 to 115, 156 to 175 and 241 to 247
     - :doc:`b02_lanes`
   * - b03
     - f50eebe and d0d0097
     - RTL in the simulator at four to eight lanes, before and after every pair goes in one cycle
     -
     -
     -
     -
     -
     - 32 coarse draws a tile: 146.0, 122.7 and 113.3 cycles at five, six and seven lanes before, 122.2, 108.2 and 98.9 after, as for one draw
     - :doc:`b03_lanes`
   * - b04
     - ee55cb8
     - RTL in the simulator at four to eight lanes, 30 tiles a case, tile rate over whole alternations
     -
     -
     -
     -
     -
     - tile rate 93, 100.5, 109.5, 123 and 141 cycles at eight to four lanes; first warp as in b03
     - :doc:`b04_tile_rates`
   * - b05
     - ee55cb8 and scratch trials
     - RTL in the simulator at eight lanes: tiles whose sorted groups start two new draws, and trials of the gather and compactor
     -
     -
     -
     -
     -
     - 118 and 128 cycles a tile, first warp 155; the goals come within reach only with table reads that never wait and four more groups of records (104.4 and 127)
     - :doc:`b05_draw_groups`
   * - b06
     - 178bd89 to 9d9966b and scratch trials
     - RTL in the simulator: the cycles around groups of two and three draws taken away step by step, tile rates at four to eight lanes, and partial sign-offs of power
     -
     -
     -
     -
     -
     - workload 100 cycles a tile and 124 to the first warp (from 116 and 157); two draws a group 91 and 124; power 256.67 mW, cell area 15,530 um2
     - :doc:`b06_draw_groups_mended`
   * - b07
     - 633125f and scratch trials
     - RTL in the simulator: groups that start three to eight new draws, a sweep of tiles up to 63 warps, tile rates at four to eight lanes and the Sizing table
     -
     -
     -
     -
     -
     - eight new draws in every eighth group 89.9 cycles a tile and 109 to the first warp (from 115.0 and 154); workload 98 and 110 (from 103 and 154); sweep at most 97.0 and 124
     - :doc:`b07_draw_starts`
   * - n01
     - b54757e
     - release 1.1 RTL with the mixed flag, flow through the ECO stage; failed there
     - +19.5 (routed); -785.4 after the ECO stage's second round
     -
     - +6.1 at FF (routed)
     -
     - 0
     - ECO stage stopped: 110 electrical misses, H-tree end copies at up to 64 ps of clock slew
     - :doc:`r15_release_1_2`
   * - n02
     - 7af40ff
     - and the read-ahead; flow to the GDS, then a whole sign-off stopped before its end
     - +28.2 (routed)
     - 0
     - +6.9 at FF (routed)
     -
     - 0
     - 16,695 um2, 260.43 mW; structure and rtl failed, mended by two configuration entries
     - :doc:`r15_release_1_2`
   * - n03
     - cd8822b
     - and the pairing of segments; flow to the GDS, views and their checks
     - +21.8 (routed)
     - 0
     - +7.2 at FF (routed)
     -
     - 0
     - 16,682 um2, 260.54 mW; final DEF 8f8edbda, as in r15
     - :doc:`r15_release_1_2`
   * - n04
     - scratch (n02's routed block)
     - seven trials of a recovery of area and power at the start of the ECO stage
     - +28.2 kept
     -
     -
     -
     -
     - each recovery saved about 1% and was taken back by the router
     - :doc:`r15_release_1_2`
   * - r15
     - 25127d1
     - release 1.2 laid out from its RTL; whole sign-off from a clean checkout, with ``--record``
     - +29.3 (sign-off)
     - 0
     - +6.9 at FF (sign-off)
     - none
     - 0
     - SIGNOFF OPEN, 27 checks passed, goals cell_area_um2 (16,682 um2) and power_mw (260.54 mW) listed; 125,748 placed cells
     - :doc:`r15_release_1_2`
   * - n05
     - d0d0097
     - release 1.2 RTL with every pair in one cycle, flow of r15, to the GDS; placement and power checks
     - +22.3 (routed and ECO)
     - 0
     - +7.6 at FF (ECO)
     -
     - 0
     - 16,741 um2, 259.34 mW
     - :doc:`r16_release_1_2`
   * - n06
     - 6c38ee9
     - and the ECO stage's leakage recovery, rounds down to 45 ps of slack
     - +19.8 (after the recovery)
     - 0
     - +7.3 at FF
     -
     - 0
     - 16,741 um2, 258.71 mW; 19,242 cells one or two flavours slower
     - :doc:`r16_release_1_2`
   * - n07
     - scratch (6c38ee9 with more rounds)
     - the recovery down to 27 ps of slack, and a run with a 30 ps margin that must fail
     - +15.1
     - 0
     - +7.3 at FF
     -
     - 0
     - 258.63 mW, not kept; the 30 ps run took 222 steps back and failed the stage
     - :doc:`r16_release_1_2`
   * - n08
     - 0f2103d (taken back in 4469258)
     - the second segment's trailing rank and coarse count from a chain of their own
     - +13.7 placed, +16.4 clock tree, +19.2 routed
     - 0
     - +6.7 at FF
     -
     - 0
     - 16,734 um2, 260.28 mW with 2,384 clock gates; taken back
     - :doc:`r16_release_1_2`
   * - r16
     - ee55cb8
     - release 1.2 with the pairing and the recovery; whole sign-off from a clean checkout, with ``--record``
     - +27.0 (sign-off)
     - 0
     - +7.2 at FF (sign-off)
     - none
     - 0
     - SIGNOFF OPEN, 27 checks passed, goal cell_area_um2 (16,741 um2) listed; power 258.71 mW met; 126,555 placed cells
     - :doc:`r16_release_1_2`
   * - r17
     - 5e490b0
     - r16's layout on the workload with two- and three-draw groups; whole sign-off from a clean checkout, with ``--record``
     - +27.0 (sign-off)
     - 0
     - +7.2 at FF (sign-off)
     - none
     - 0
     - SIGNOFF OPEN, 27 checks passed, goals bench_tile_cycles (116), bench_first_warp_cycles (157), cell_area_um2 (16,741 um2) and power_mw (260.70 mW) listed
     - :doc:`r17_workload`
   * - r18
     - d66a716
     - RTL of 9d9966b (run b06), flow of release 1.2; whole sign-off from a clean checkout, with ``--record``
     - -39.0 placed, -4.1 clock tree, +24.2 routed; +26.5 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 28 checks passed; tile rate 100, first warp 124, cell area 15,530 um2, power 256.67 mW; 116,829 placed cells (listed)
     - :doc:`r18_draw_groups`
   * - r19
     - cc40845
     - r18's layout, rebuilt by CI; ``signoff run --release`` on that build
     - +26.5 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 29 checks passed, nothing open; record 18 of 18
     - :doc:`r18_draw_groups`
   * - r20
     - 94bf24c
     - the fence's skid update written with ``have_warp``; same synthesized netlist, so r18's layout unchanged; ``make signoff``
     - +26.5 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 29 checks passed; record 18 of 18; mutants 90.0% / 75.0%, the same eight survivors
     - :doc:`r18_draw_groups`
   * - r21
     - 3c879ee
     - RTL of 633125f (run b07), flow of release 1.2; ``make signoff SIGNOFF_ARGS=--record``
     - +5.3 placed, +9.4 clock tree, +19.0 routed; +24.9 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - none
     - 0
     - SIGNOFF FAIL on electrical alone: ``out_ready`` with no port buffer, one data pin at 80.5 ps
     - :doc:`r21_draw_starts`
   * - r22
     - 51c9f97
     - r21's layout through routing, with the ECO stage's port buffers and slew margin; ``make signoff SIGNOFF_ARGS=--record``
     - +16.6 after the ECO stage; +21.4 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 28 checks passed; tile rate 98, first warp 110, cell area 15,903 um2, power 257.39 mW; mutants 90.0% / 75.0%; 119,830 placed cells (listed)
     - :doc:`r21_draw_starts`
   * - r23
     - 66b1ddd
     - r22's layout, rebuilt by CI; ``signoff run --release`` on that build
     - +21.4 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - none
     - 0
     - SIGNOFF PASS, 29 checks passed, nothing open; record 18 of 18
     - :doc:`r21_draw_starts`
