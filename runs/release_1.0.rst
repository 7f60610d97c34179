Release 1.0: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of 0c26b2a into
an empty build folder, from 16:51 to 19:01 UTC on 2026-12-20 (2 hours 10
minutes, exit status 0). It rebuilt A0 from the RTL frozen at 28b1410 to GDS at
8 threads, applied the B0 ECO at 4 threads, and ran the sign-off command with
``--release`` on each level (8 cores each, side by side), then the own checks
and the equivalence proof. A release run compares every recorded figure with
``runs/signoff.csv``, which holds both levels' records (written by the
``--record`` run on a clean clone of bd503b8).

Both databases are the same files as run 11 and its ECO (``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - DEF sha256 (first 16 digits)
   * - A0, ``build/junedar_zs/final/6_final.def``
     - 17d730ef693eae47
   * - B0, ``build/junedar_zs_b0/final/6_final.def``
     - 7537bfca55990845

The sign-off command
--------------------

It printed::

    SIGNOFF PASS junedar_zs_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both reports mark the run as a release, with no check left unrun. Lock is not
applicable in a clone without the locked limits beside it; in the working
checkout at 0c26b2a, ``signoff run --only lock`` passed for both configurations
(2 of 2 items each). The record check compared 23 figures of A0 and 24 of B0
with ``runs/signoff.csv`` and passed.

Excerpts of the check lines (A0; B0's are alike, and add ``frozen``)::

    PASS  slack        36 of 36 items passed, 935 s
    PASS  electrical   13 of 13 items passed, 923 s
    PASS  drc          3 of 3 items passed, 2794 s
            note: 30330 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2890 s
            note: survivor 25 (all): rtl/quad_intake.sv:649: 'stage_epoch[k] == end_epoch' stuck at 0 ...
    PASS  exceptions   3 of 3 items passed, 5614 s
    PASS  clocks       16 of 16 items passed, 5615 s
    PASS  constrained  19 of 19 items passed, 5615 s
    PASS  sdc          23 of 23 items passed, 5619 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s

The timing audit (exceptions, clocks, constrained, sdc) took 5,619 s on A0 and
5,768 s on B0 and set the length of the run.

Timing by mode and corner (sign-off's figures, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - A0 setup
     - A0 hold
     - B0 setup
     - B0 hold
   * - func
     - SS
     - +22.5
     - +19.4
     - +22.8
     - +15.3
   * - func
     - TT
     - +142.6
     - +18.1
     - +141.8
     - +12.3
   * - func
     - FF
     - +203.1
     - +13.8
     - +202.9
     - +8.8
   * - shift
     - SS
     - +4,567.5
     - +19.4
     - +4,568.7
     - +15.3
   * - shift
     - TT
     - +4,979.1
     - +18.1
     - +4,978.4
     - +12.3
   * - shift
     - FF
     - +5,204.9
     - +13.8
     - +5,204.7
     - +8.8

TNS is 0 in every mode and corner of both levels. A0 is timed with 5 ps of
hold uncertainty (30 ps between the clocks), B0 with 10 ps (35 ps).

Other figures of the two reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Placed standard cells
     - 88,193
     - 88,326
   * - Cell area, utilization
     - 13,083.8 um2, 61.1%
     - 13,093.4 um2, 61.1%
   * - Static IR drop
     - 1.77%
     - 1.77%
   * - DRC beyond a stock block's
     - 0 (30,330 stock markers)
     - 0 (30,339 stock markers)
   * - Power at TT
     - 141.9 mW
     - 141.9 mW
   * - ``eco_touched_share``
     - none
     - 0.0022 (goal at most 0.02)
   * - Mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 100%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%

Own checks in the same run
--------------------------

Every own check passed. Excerpts::

    Floorplan check: all passed
    reset-x: scenario power_up, 34 outputs unknown at start, 237 edges checked, 0 failures     (RTL, A0 and B0 netlists)
    SCAN-SHIFT PASS                                                                             (A0 and B0 routed netlists)
    scan-shift: clk: 15 chains of 966 to 967 flops, spread 0.1%
    scan-shift: ctrl_clk: 1 chains of 1024 to 1024 flops, spread 0.0%
    vt-share: PASS SLVT 2851 of 88193 standard cells, 3.2% (limit 25%)                          (A0; B0 2866 of 88326, 3.2%)
    hold-buffers: PASS 7678 hold buffers, 639.0 of 13083.8 um2 of standard cells, 4.9% (limit 10%)
    b0-margins: PASS 11 touches, 0.01% of instances (limit 2%)                                  (A0 against B0's limits)
    eco-frozen: PASS 15790 flops, latches, clock gates and macros of A0, 0 changed
    eco-touched: PASS 192 of 88209 instances without fill, decap and taps, 0.22% (limit 2%)

The clock check read sign-off's extraction of each level:

.. list-table::
   :header-rows: 1

   * - Corner
     - Bank clock lead, A0
     - Bank clock lead, B0
     - Worst clock transition
     - ``ctrl_clk`` against ``clk``
   * - SS
     - 34.0 to 48.9 ps (spread 14.9)
     - 34.1 to 48.9 ps (spread 14.8)
     - 59.2 ps
     - 0.0 ps
   * - TT
     - 22.8 to 35.6 ps (spread 12.8)
     - 22.8 to 35.6 ps (spread 12.8)
     - 50.3 ps
     - -2.6 ps
   * - FF
     - 17.1 to 28.7 ps (spread 11.6)
     - 17.1 to 28.7 ps (spread 11.6)
     - 48.2 ps
     - -4.3 ps

The bounds are 25 to 120 ps at SS, 15 to 70 ps at FF and 0 to 120 ps at TT, a
spread of at most 15 ps, 100 ps of clock transition and 20 ps between the
clocks' mean insertions. The equivalence check proved B0's netlist equal to
A0's routed netlist (EQUIVALENT, strict, register by register, with the 16
banks compared at their pins).

This is the first whole ``make signoff`` with the clock check's derived SS
bound (7c10215); the record run of bd503b8 had failed that one item under the
earlier 35 ps bound.

Hand-off views
--------------

``make views`` and ``make views-b0`` then ran in the same clone on these two
databases; their outcome is under Hand-off views in ``runs/closure.rst``.

What this run does not cover
----------------------------

- Mutant 25 survives, as in every run since it was drawn
  (``runs/closure.rst``, Bench and mutants).
- The SRAM banks have only a typical view; every corner times them on it with
  a 10% derate, and power and IR drop in the banks are estimates.
- Hold across the block's edge through the Liberty models is optimistic and
  has not been timed flat (integration notes).
