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

Whole sign-off of run 9
-----------------------

``signoff run signoff/junedar_zs.toml -j 8 --record`` ran on run 9 for 92
minutes. Every check passed or had nothing to judge, and the timing audit
finished for the first time (about 1.2 s a port in func, 0.9 s in shift). The
verdict still read SIGNOFF FAIL, because six rows of ``signoff/pending`` named
misses that run 9 no longer had::

  FAIL  electrical   13 of 14 items passed
          fail pending/*: nothing fails under the pending row junedar_zs:electrical: remove the row
  FAIL  clocks       16 of 17 items passed
  FAIL  sdc          23 of 24 items passed
  FAIL  constrained  19 of 20 items passed
  FAIL  exceptions   3 of 4 items passed
  FAIL  record       0 of 1 items passed
          note: 20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL junedar_zs (not signed off): 23 passed; failed: clocks, electrical, sdc, constrained, exceptions, record

The rows are removed, and ``runs/signoff.csv`` holds the figures that this run
recorded. Its main figures: setup +14.7 ps (func, SS), hold +11.5 ps (FF), port
skew 12.3 ps at SS against 47.6 ps, IR drop 1.46%, no DRC marker beyond a stock
block's, power 141.8 mW at TT, mutants 28 of 30 and 20 of 20, coverage 100%.
Two mutants survived. The first drops the reset term of the second
pass-through stage's clock-gate enable. That stage holds data only, which is
undefined at the ports while its valid is low, so no port can show it. The
second drops the epoch term of ``stage_of_ended``, so a tile end can go to the
engine before the tile's last issued quad has written back. A flush cannot show
that at 16 lanes, since the engine's first read comes an edge after the last
write-back. A new part of the tiles run (a discard followed by a held clear of
the same buffer) fails, through the summary check, when the term is dropped for
every intake stage. Sign-off's mutant drops it for the last stage only, and a
later sign-off run showed that this part does not catch it (see the closure
record).

Run 10 (flow b3e2a99): room for the B0 hold buffers
---------------------------------------------------

Run 9 left hold buffers at 9.0% of cell area against the 10% that the B0 ECO
must keep. On run 7's tree, scan hops between two clock leaves had a median FF
hold slack of 8.8 ps and hops inside one leaf 28.6 ps, because a hop between
leaves pays the derate on both branches below the point where they split. The
chains, stitched by location before the tree existed, changed leaf at 11,583 of
their hops. After the tree each chain now visits the flops of one leaf in a row,
keeping its flops, length and last flop: 2,324 leaf changes remain. The core's
M5-M8 via stacks land on two rows of cuts instead of four, which frees M6
tracks in the lane band where every overflowing edge sat.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Setup, func SS (sign-off)
     - +14.7 ps
     - +24.1 ps
   * - Hold, FF (sign-off)
     - +11.5 ps
     - +12.4 ps
   * - Hold buffers (own check)
     - 9.0% (14,995)
     - 5.0% (7,906)
   * - Global-route overflow
     - 1 track
     - 1 track
   * - Bank clock lead at SS (own check)
     - 18.0 to 44.3 ps
     - 19.7 to 46.7 ps
   * - ctrl_clk insertion against clk, SS (own check)
     - -18.4 ps
     - -4.1 ps
   * - SLVT share
     - 3.9%
     - 4.6%
   * - IR drop, VDD (sign-off)
     - 1.46%
     - 1.83%
   * - Touches against the B0 limits (own check)
     - 4 of 1,934
     - 2 of 1,766
   * - Area, utilization
     - 24,936 um2, 62%
     - 24,273 um2, 60%

Run 10 was checked by sign-off on slack, electrical, routing, DRC, IR, grid and
power, and passed all seven: IR drop 1.83% (VDD, 12.8 mV; 1.46% in run 9, since
the thinner stacks feed the lane band less well), no DRC marker beyond a stock
block's, power 142.0 mW at TT. The scan shift check passes on its netlist after the
reorder (16 chains, 966 to 1,024 flops). No whole sign-off run has been made on
run 10.
