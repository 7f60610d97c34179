Loads at the edges of the resolved image's reach
================================================

A prepared load waits while its 16 KiB image overlaps the image that the render
buffer's tile end will store (*Junedar-ZS specification*, section Tile
operations, and for C0 section Load ordering with two images). A resolved image
is 16 bursts long, so it reaches into the load's block from the block below only
when it starts in one of that block's last 15 bursts: burst offsets 49 to 63
from the depth base. The engine decides this in ``tile_engine`` with
``reaches_image = store_offset >= 6'd49`` for a resolve, and C0 with the same
compare on the resolved image of a flush and resolve
(``resolved_reaches_image``).

What the frozen bench left out
------------------------------

The frozen bench's l2 run places a resolved image inside the load's image, 8
bursts into its block from below, and ending where the block begins. No run
starts a resolved image in burst 49, the first from which it reaches the
block, so a compare of ``> 6'd49`` holds the same loads in every run.

- The RTL with that compare (``tests/cases/resolve_reach_short.patch`` on
  ``rtl/``) passed all 12 runs of the frozen bench in Verilator, through
  ``make sim-verilator`` on the patched copy.
- C0's RTL with the same change to ``resolved_reaches_image``
  (``tests/cases/c0_resolved_reach_short.patch``) passed all 12 runs of C0's
  bench with the two new loads of the l2 run below, which sit beside resolves,
  not beside a flush and resolve.

The test
--------

``tests/bench_image_edges.patch`` adds two loads to the image-edge part of a
copy of the bench's l2 run: one whose block a resolved image reaches by one
burst (the image starts 15 bursts below the block), and one that it reaches by
15 bursts (the image starts one burst below). Each load must wait for the
store. The scoreboard's model checks every L2 read against the loads that it
holds, so a load that runs ahead fails at its first AR on ``l2_araddr``. C0's
ordering run has the same two loads beside a flush and resolve, from each
buffer, in ``eco/c0_bench.patch``, and C0's bench carries the patch of the
l2 run as well.

``make bench-edges`` writes the copy of the bench into
``build/bench_edges/``. The sign-off configurations of A0, B0 and the speed
grade name it as an extra bench with the l2 run. Sign-off runs an extra bench
in its coverage and mutant checks, and not in its bench check, and a release
judges the frozen bench alone, so ``make bench``, ``make check-cases`` and A0's
part of ``make signoff`` run it as well.

Runs
----

All at a05036a with the changes of this record, in Verilator at 0.952 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - The extra bench's l2 run (``make bench-edges-l2``)
     - BENCH PASS, 99,157 cycles, 1.2 s
   * - The same binary with ``+period_ns=0.869``, the speed grade's period
     - BENCH PASS, 99,157 cycles
   * - The same on RTL with ``resolve_reach_short.patch`` (``make
       bench-edges-case``)
     - fails, as the case needs: "the load of tile 31 read L2 at 0e2007c000
       before the tile end and store that it must follow"; 0e2007c000 is the
       load that the resolved image reaches by one burst
   * - C0's bench, all 12 runs, with both patches
     - BENCH PASS in every run
   * - C0's bench on C0's RTL with ``resolve_reach_short.patch`` (l2 run)
     - fails at the same load, with the same message
   * - C0's bench on C0's RTL with ``c0_resolved_reach_short.patch`` (ordering
       run)
     - fails: "the load of tile 35 read L2 at 1d0008c000 before the tile end
       and store that it must follow", the load beside a flush and resolve
       whose resolved image reaches it by one burst
   * - Sign-off, ``make signoff-ci`` (lock, design, bench, coverage,
       mutants), A0
     - SIGNOFF PARTIAL with all five passed: bench 16 of 16 items, lines 1,113
       of 1,113, branches 381 of 381, mutants 29 of 30 and 20 of 20 (survivor
       25 as before)
   * - Sign-off, ``make signoff-ci-c0``, C0
     - SIGNOFF PARTIAL with all five passed: bench 16 of 16 items, lines 1,149
       of 1,149, branches 394 of 394, mutants 30 of 30 and 20 of 20
   * - Sign-off, ``make signoff-ci`` with B0's configuration, and with the
       speed grade's (``LEVEL=junedar_zs_1150``, runs at 0.87 ns)
     - SIGNOFF PARTIAL with all five passed on each: bench 16 of 16 items,
       lines 1,113 of 1,113, branches 381 of 381, mutants 29 of 30 and 20 of 20
   * - ``bash .ci/run`` on a clean clone of bc93fae, with an empty HOME
     - 9 passed, 0 failed, 13 minutes; ``check-cases`` failed the extra bench
       on its case at 0e2007c000, as it must

``make c0-bench-cases`` ran all eight of C0's bench cases, and each failed for
its reason.

Not run: the four-state simulator on the extra bench, the gate-level
simulations, and a release run of any level. The RTL, the layouts and the
released files are unchanged.
