Release 1.1: all three levels from a clean checkout
===================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of dfd2a81 into
an empty build folder, with an empty HOME, from 11:47 to 14:51 UTC on
2026-12-21 (3 hours 4 minutes), on a new machine with 120 GB of free disk. Make
reported no failed target and ended after its last one. It rebuilt A0 and the
speed grade from the RTL frozen at 28b1410 to GDS side by side (8 threads each,
13 minutes), applied the B0 ECO to A0's routed database, and ran the sign-off
command with ``--release`` on each level at 5 cores, B0's an hour after its ECO,
then each level's own checks, B0's equivalence proof and the sums of both
releases. A release run compares every recorded figure with
``runs/signoff.csv``, which holds the three levels' records. The memory peaked
at 39 GB (13:17, with the three sign-off runs going); the disk kept 103 GB free.

Every database is the same file as before (``sha256sum --check`` of
``runs/release_1.0.sha256`` and ``runs/release_1.1.sha256`` in the run):

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - A0 synthesized netlist, ``build/junedar_zs/synth/junedar_zs.v``
     - 4d99cf7bacf72688
   * - A0 final DEF, ``build/junedar_zs/final/6_final.def``
     - 17d730ef693eae47
   * - B0 final DEF, ``build/junedar_zs_b0/final/6_final.def``
     - 7537bfca55990845
   * - Speed grade synthesized netlist, ``build/junedar_zs_1150/synth/junedar_zs.v``
     - 7e05d05464f91667
   * - Speed grade final DEF, ``build/junedar_zs_1150/final/6_final.def``
     - 731a09c5aa780d94

A0's and B0's are release 1.0's (run 11 and its ECO), and the speed grade's are
those of its record run at 58892aa (run 27 with its hold ECO,
``runs/speed_grade.rst``). Each sums check has a case that changes one sum, and
both failed on it, as they must.

The sign-off command
--------------------

It printed::

    SIGNOFF PASS junedar_zs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs_1150: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All three reports mark the run as a release, with no check left unrun. Lock is
not applicable in a clone without the locked limits beside it; in the working
checkout at dfd2a81, ``signoff run --only lock`` passed for each of the three
configurations (3 of 3 items each). The record check compared 23 figures of A0,
24 of B0 and 23 of the speed grade with ``runs/signoff.csv`` and passed.

Excerpts of the speed grade's check lines (from its ``report.json``)::

    PASS  slack        36 of 36 items passed, 1603 s
    PASS  electrical   13 of 13 items passed, 1597 s
    PASS  ir           2 of 2 items passed, 1953 s
    PASS  power        4 of 4 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 3277 s
            note: 34584 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3465 s
            note: survivor 25 (all): rtl/quad_intake.sv:649: 'stage_epoch[k] == end_epoch' stuck at 0 ...
    PASS  exceptions   3 of 3 items passed, 7358 s
    PASS  clocks       16 of 16 items passed, 7359 s
    PASS  constrained  19 of 19 items passed, 7360 s
    PASS  sdc          23 of 23 items passed, 7364 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

The goals of the speed grade include the die's width (259.092 um, goal 259.08
to 259.10) and height (162.000 um, goal 161.99 to 162.01). The timing audit set
the length of each run: 5,585 s on A0, 7,358 s on the speed grade and 5,909 s
on B0.

Timing by mode and corner (sign-off's figures, ps; TNS is 0 in every mode and
corner of every level):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A0 setup, hold
     - B0 setup, hold
     - Speed grade setup, hold
   * - func SS
     - +22.5, +19.4
     - +22.8, +15.3
     - +21.0, +28.0
   * - func TT
     - +142.6, +18.1
     - +141.8, +12.3
     - +128.0, +15.4
   * - func FF
     - +203.1, +13.8
     - +202.9, +8.8
     - +180.0, +9.8
   * - shift SS
     - +4,567.5, +19.4
     - +4,568.7, +15.3
     - +4,621.1, +23.7
   * - shift TT
     - +4,979.1, +18.1
     - +4,978.4, +12.3
     - +5,019.9, +15.4
   * - shift FF
     - +5,204.9, +13.8
     - +5,204.7, +8.8
     - +5,244.8, +9.8

A0 is timed at 952 ps with 5 ps of hold uncertainty, B0 at 952 ps with 10 ps,
and the speed grade at 869 ps (``ctrl_clk`` 1,738 ps) with 30 ps of setup and
10 ps of hold uncertainty.

Other figures of the three reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Speed grade
   * - Placed standard cells
     - 88,193
     - 88,326
     - 100,990
   * - Cell area, utilization
     - 13,083.8 um2, 61.1%
     - 13,093.4 um2, 61.1%
     - 13,868.0 um2, 63.1%
   * - Die
     - 259.092 x 162.000 um
     - 259.092 x 162.000 um
     - 259.092 x 162.000 um
   * - Static IR drop
     - 1.77% (12.4 mV)
     - 1.77% (12.4 mV)
     - 2.00% (14.0 mV)
   * - DRC beyond a stock block's, router violations
     - 0 (30,330 stock markers), 0
     - 0 (30,339 stock markers), 0
     - 0 (34,584 stock markers), 0
   * - Power at TT on the workload at the level's period
     - 141.9 mW
     - 141.9 mW
     - 157.7 mW
   * - Of which banks (estimate), cell internal, switching, leakage
     - 112.2, 63.6, 12.2, 2.14 mW
     - 112.2, 63.6, 12.2, 2.14 mW
     - 123.0, 70.9, 14.2, 2.22 mW
   * - ``eco_touched_share``
     - none
     - 0.0022 (goal at most 0.02)
     - none
   * - Mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
     - 96.7%, 100%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%

The power rows are sign-off's sums; the cell rows are not a split of the total
and do not add up to it.

Own checks in the same run
--------------------------

Every own check passed. Excerpts::

    Floorplan check: all passed                                                                 (A0 and speed grade)
    FAIL  routing_settings       signal layers M2 to M9                                         (speed grade's case, must fail)
    FAIL  pin_sides              rast_quad_valid at y 20.00 um, outside the lane band           (speed grade's case, must fail)
    reset-x: scenario power_up, 34 outputs unknown at start, 237 edges checked, 0 failures     (RTL and netlists of every level)
    SCAN-SHIFT PASS                                                                             (routed netlists of every level)
    scan-shift: clk: 15 chains of 966 to 967 flops, spread 0.1%
    scan-shift: ctrl_clk: 1 chains of 1024 to 1024 flops, spread 0.0%
    vt-share: PASS SLVT 2851 of 88193 standard cells, 3.2% (limit 25%)                          (A0; B0 2866 of 88326, 3.2%)
    vt-share: PASS SLVT 9564 of 100990 standard cells, 9.5% (limit 25%)                         (speed grade)
    hold-buffers: PASS 7678 hold buffers, 639.0 of 13083.8 um2 of standard cells, 4.9% (limit 10%)   (A0; B0 the same of 13093.4)
    hold-buffers: PASS 8351 hold buffers, 686.9 of 13868.0 um2 of standard cells, 5.0% (limit 10%)   (speed grade)
    b0-margins: PASS 11 touches, 0.01% of instances (limit 2%)                                  (A0 against B0's limits)
    eco-frozen: PASS 15790 flops, latches, clock gates and macros of A0, 0 changed
    eco-touched: PASS 192 of 88209 instances without fill, decap and taps, 0.22% (limit 2%)
    eqcheck verdict: EQUIVALENT (exit 0), strict, register by register, 16 banks compared at their pins   (B0 against A0)

The clock check read sign-off's extraction of each level. A0's and B0's figures
are release 1.0's (``runs/release_1.0.rst``); the speed grade's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank clock lead
     - Worst clock transition
     - ``ctrl_clk`` against ``clk``
     - ``clk`` insertion, mean
   * - SS
     - 27.1 to 35.4 ps (spread 8.4, bounds 15 to 115)
     - 64.3 ps
     - +0.7 ps
     - 349.9 to 400.0 ps, 386.1 ps
   * - TT
     - 18.8 to 25.9 ps (spread 7.1, bounds 0 to 115)
     - 59.1 ps
     - -3.0 ps
     - 261.5 to 297.5 ps, 288.0 ps
   * - FF
     - 14.4 to 21.2 ps (spread 6.7, bounds 8 to 40)
     - 56.8 ps
     - -5.7 ps
     - 210.9 to 242.7 ps, 232.8 ps

What the speed cost
-------------------

At 869 ps against A0's 952 ps, the speed grade takes 12,797 more placed cells
(100,990 against 88,193), 784 um2 more
cell area (+6.0%), SLVT 9.5% of cells against 3.2%, 673 more hold buffers
(8,351 against 7,678) and 2% more wire. Power on the workload at its own period
is 157.7 mW against 141.9 mW (+11%): cell internal +11.6%, switching +16.1%,
the banks' estimate +9.6% with the clock, and leakage 2.22 mW against 2.14 mW
(+3.9%). The static IR drop rises from 1.77% to 2.00% of the 3% limit with each
bank at 4.4 mW. Setup at SS keeps about the same margin (+21.0 against +22.5
ps); hold at FF has +9.8 ps against B0's +8.8 ps at the same 10 ps
uncertainty.

Earlier runs
------------

Three earlier runs of this command were not releases: the first stopped at the
session's end in the timing audits, the second when the disk filled, and the
third when its machine was shut down (``runs/speed_grade.rst``). None had failed
a check.

What this run does not cover
----------------------------

- Mutant 25 survives, as in every run since it was drawn
  (``runs/closure.rst``, Bench and mutants).
- The SRAM banks have only a typical view; every corner times them on it with
  a 10% derate, and power and IR drop in the banks are estimates.
- Hold across the block's edge at the chip is served by the early timing
  models, whose checks are under Hand-off views in ``runs/speed_grade.rst``;
  ``make views`` did not run in this release run.
