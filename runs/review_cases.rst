Runs 8 and 9: the RTL after the second review
=============================================

The second review raised six cases (R15 to R20 in the review table). Each got a
directed bench part first, which was run on the RTL of 9ce9575 through a small
adapter that tied off the two new ports. Every case failed there as described:

.. list-table::
   :header-rows: 1

   * - Case
     - First failure on 9ce9575
   * - R15, load of the tile being flushed
     - "the load of tile 17 read L2 at 0e00044000 before the tile end and store
       that it must follow", then wrong pass masks in pass 2
   * - R16, summary with tests in flight
     - "summary lookup of region 0 at edge 175 gave near 4ccc far 4ccd, expected
       near 0000, far ffff", and a loading buffer gave its ended buffer's bounds
   * - R17, two reads of one tag
     - sample 2's data returned for sample 0, the second read never returned,
       and the run hung
   * - R18, core and control resets over open bursts
     - "new read burst offered while 8 bursts from before the core reset are
       open", and W beats of two bursts ran together
   * - R20, disjoint pixels on a cleared position
     - the second early test passed 4 edges after the first (2 expected), and an
       early test on pixel 1 waited for a reservation on pixel 0

R19 is a timing case: it is covered by the 25 ps of added uncertainty between
the two clocks, in both modes, in sign-off's own timing.

The new RTL (b679153, then 28b1410) passes all 12 bench runs in Verilator and
the four-state simulator. It synthesizes (28b1410) to 53,949 standard cells and 16 macros
(15,517 registers, 1,536 of them for the per-pixel flags), 8,514 um2 of
standard cells against 7,265 um2 at 9ce9575.

Run 8 (RTL b679153)
-------------------

The first placement missed by 84 ps on ``rast_quad_depth`` into its input
registers, which the placer had drawn up to 240 um east, towards the issue
logic; the 380 ps budget left no time for the wire::

  Startpoint: rast_quad_depth[107] (input port clocked by clk)
  Endpoint: u_quad_intake.rast_depth_q[107]$_DFF_P_
    380.00  380.00 ^ input external delay
     ... seven repeaters ...
   945.30 data arrival time,  -83.97 slack (VIOLATED)

The registers of both depth buses (768) now move beside their pins after global
placement, with their port buffers. Moving every rasterizer and shader register
instead left -131 ps, because their control inputs feed the one-cycle ordering
check from their registers, so only the depth buses move. Placement then ended
at -6.2 ps.

Run 8 routed with setup +37.4 ps and hold +6.8 ps (FF) in the router's
extraction, except for one path: ``l2_rst_n`` into its synchronizer missed its
one-period bound by 29.9 ps. After the tree, the L2 budget on that port counted
the clock's mean latency (about 400 ps) into the bound, so no placement could
meet it. Reset ports now take no budget, which the early sign-off run accepts,
and the first stage of each synchronizer moves to its pin.

Run 9 (RTL 28b1410)
-------------------

Run 9 carries those two fixes and keeps every port net to its buffer through
repair, for sign-off's port buffer check that ``tex_in_valid`` failed in run 7.
The RTL change of 28b1410 clears each fast-clear flag on its own: the previous
form read the flag word back through the write address, and the RTL as read for
sign-off's mutants then compiled to one C++ function that took 40 GB and more
than half an hour before it was stopped. With 28b1410 the mutant check passes
in 7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (9ce9575)
     - Run 8 (b679153)
     - Run 9 (28b1410)
   * - Placement WNS
     - +26.8 ps (run 2)
     - -6.2 ps
     - -35.1 ps
   * - Setup after routing (router's extraction)
     - +27.7 ps (sign-off)
     - +37.4 ps, l2_rst_n -29.9 ps
     - +14.4 ps
   * - Hold, FF
     - +11.4 ps (sign-off)
     - +6.8 ps
     - +12.0 ps
   * - Global-route overflow
     - 3 tracks
     - 4 tracks
     - 1 track
   * - Area, utilization
     - 23,464 um2, 62%
     - 24,728 um2, 62%
     - 24,936 um2, 62%
