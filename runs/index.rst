Runs
====

Every run of the flow that decided something, at the slow corner (SS, 0.63 V,
100 C) unless the row says otherwise. WNS and TNS are setup figures in ps; the
placement figures use estimated parasitics and ideal clocks, the routed ones the
router's extraction. Overflow is the global router's count of tracks over the
adjusted capacity. Area is the placed cell area with the
16 macros (11,236 um2).

``runs/signoff.csv`` is written by the sign-off command's ``--record`` option,
by the whole run on run 11 for A0 and B0, by the record run on run 27 with
its hold ECO for the speed grade and by the record run of C0 on its ECO of B0,
and is not edited by hand.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - bc4d94d
     - detailed placement
     - -71.9
     - -2,457
     - not run
     - 0 (139 edges over the adjusted capacity, all with free tracks)
     - not run
     - 21,326 (56.2%)
     - first_placement.rst
   * - 2
     - 9ce9575
     - detailed placement
     - +26.8
     - 0
     - not run
     - 0 (128 edges over the adjusted capacity, all with free tracks)
     - not run
     - 21,288 (56.0%)
     - issue_payload.rst
   * - 3
     - 9ce9575
     - GDS
     - +11.7
     - 0
     - +9.4 (FF)
     - 293 tracks
     - 0
     - 22,589 (59%)
     - first_route.rst
   * - 4
     - 9ce9575
     - GDS
     - +16.4
     - 0
     - +8.5 (FF)
     - 14 tracks
     - 0
     - 22,728 (60%)
     - first_route.rst
   * - 5
     - 9ce9575
     - GDS
     - +18.0
     - 0
     - +11.9 (FF)
     - 2 tracks
     - 0
     - 22,758 (60%)
     - first_route.rst
   * - 6
     - 9ce9575
     - GDS, whole sign-off run
     - +23.8 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 1 track
     - 0 (router); 67 (sign-off deck)
     - 22,785 (60%)
     - first_route.rst, first_signoff.rst
   * - 7
     - 9ce9575
     - GDS, sign-off of timing, electrical, power, IR, DRC, routing, grid
     - +27.7 (sign-off)
     - 0
     - +11.4 (FF, sign-off)
     - 3 tracks
     - 0 (router and sign-off deck)
     - 23,464 (62%)
     - grid_and_scan_enable.rst
   * - 8
     - b679153
     - GDS
     - +37.4 (l2_rst_n bound -29.9)
     - -29.9
     - +6.8 (FF)
     - 4 tracks
     - 0 (router)
     - 24,728 (62%)
     - review_cases.rst
   * - 9
     - 28b1410
     - GDS, whole sign-off run
     - +14.7 (sign-off)
     - 0
     - +11.5 (FF, sign-off)
     - 1 track
     - 0 (router and sign-off deck)
     - 24,936 (62%)
     - review_cases.rst
   * - 10
     - 28b1410
     - GDS, sign-off of timing, electrical, routing, DRC, IR, grid, power
     - +24.1 (sign-off)
     - 0
     - +12.4 (FF, sign-off)
     - 1 track
     - 0 (router and sign-off deck)
     - 24,273 (60%)
     - review_cases.rst
   * - 11
     - 28b1410
     - GDS at the 1.6:1 die, whole sign-off run
     - +22.5 (sign-off)
     - 0
     - +13.8 (FF, sign-off)
     - 0
     - 0 (router and sign-off deck)
     - 24,550 (61%)
     - closure.rst
   * - 11, B0
     - 28b1410
     - ECO on run 11, sign-off of frozen, electrical and slack
     - +22.8 (sign-off)
     - 0
     - +8.8 (FF, sign-off, 10 ps uncertainty)
     - 0 (incremental)
     - 0 (router)
     - 192 instances touched (0.22%)
     - closure.rst
   * - 11, release
     - 28b1410
     - run 11 and its ECO rebuilt from a clean clone of 0c26b2a, sign-off's
       release runs of A0 and B0 and every own check
     - +22.5 (A0), +22.8 (B0), sign-off
     - 0
     - +13.8 (A0), +8.8 (B0), FF, sign-off
     - 0
     - 0 (sign-off deck)
     - as run 11 (same DEF files)
     - release_1.0.rst
   * - 12 to 25, 1150
     - 28b1410
     - routed or global route, speed grade at 869 ps
     - -81.2 to -37.2 (placement, ideal clocks)
     - not timed
     - not timed
     - 1 to 34 tracks
     - 0 (router, run 17)
     - 23,500 to 23,504 (58%, placement)
     - speed_grade.rst
   * - 26, 1150
     - 28b1410
     - GDS, speed grade at 869 ps
     - +10.4 (flow's extraction)
     - 0
     - +9.4 (FF, flow's extraction, 10 ps uncertainty)
     - 1 track
     - 0 (router)
     - 25,342 (63%)
     - speed_grade.rst
   * - 27, 1150
     - 28b1410
     - GDS, speed grade at 869 ps, banks aimed after the clock gates
     - +13.0 (flow's extraction)
     - 0
     - +9.5 (FF, flow's extraction, 10 ps uncertainty)
     - 0
     - 0 (router)
     - 25,334 (63%)
     - speed_grade.rst
   * - 27 with hold ECO, 1150
     - 28b1410
     - shift-mode hold ECO in the final stage, sign-off record run (SIGNOFF PASS)
     - +21.0 (sign-off)
     - 0
     - +9.8 (FF, sign-off, 10 ps uncertainty)
     - 0
     - 0 (router), 0 (sign-off deck)
     - 25,334 (63%), three BUFx2 added
     - speed_grade.rst
   * - 27, release
     - 28b1410
     - all three levels rebuilt from a clean clone of dfd2a81, sign-off's
       release runs of A0, B0 and the speed grade and every own check
     - +22.5 (A0), +22.8 (B0), +21.0 (1150), sign-off
     - 0
     - +13.8 (A0), +8.8 (B0), +9.8 (1150), FF, sign-off
     - 0
     - 0 (sign-off deck)
     - as run 11 and run 27 with hold ECO (same DEF files)
     - release_1.1.rst
   * - C0
     - 28b1410 with the C0 patch (96a821c1)
     - all-layer ECO on B0's release database, sign-off record run (SIGNOFF PASS)
     - +14.7 (sign-off)
     - 0
     - +5.8 (FF, sign-off, 10 ps uncertainty)
     - 0 (incremental)
     - 0 (router), 0 (sign-off deck)
     - 24,635 (61.9%), 1,076 patch cells and 1,404 spares added
     - c0.rst
   * - C0, mends
     - 28b1410 with the C0 patch and the port-fault mends
     - all-layer ECO on B0's release database, 928 patch points, sign-off
       record run at 9d0c8a2 (SIGNOFF PASS)
     - +14.1 (sign-off)
     - 0
     - +4.3 (FF, sign-off, 10 ps uncertainty)
     - 0 (incremental)
     - 0 (router), 0 (sign-off deck)
     - 24,709 (62.1%), 3,513 patch cells and 1,404 spares added
     - c0_mends.rst
   * - 27 and C0, release
     - 28b1410, and C0's patches
     - all four levels rebuilt from a clean clone of 8a543b5, sign-off's
       release runs, every own check and the hand-off views
     - +22.5 (A0), +22.8 (B0), +21.0 (1150), +14.1 (C0), sign-off
     - 0
     - +13.8 (A0), +8.8 (B0), +9.8 (1150), +4.3 (C0), FF, sign-off
     - 0
     - 0 (sign-off deck)
     - as run 11, run 27 with hold ECO and C0 with the mends (same DEF files)
     - release_1.2.rst
   * - CI
     - bb2ad61
     - ``bash .ci/run`` on a clean clone with an empty HOME, beside C0's sign-off
       run: signoff-ci-levels 429 s, place 800 s, equivalence 23 s,
       signoff-early-levels 551 s, floorplan check 22 s and its cases 28 s,
       reset 1 s, scan 3 s, check cases 5 s; 9 passed, 0 failed, 31 minutes
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - this table
