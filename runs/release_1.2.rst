Release 1.2: all four levels from a clean checkout
==================================================

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of 8a543b5 into
an empty build folder, with an empty HOME, from 21:23 on 2026-12-25 to 00:14
UTC on 2026-12-26 (2 hours 50 minutes), on a new machine with 15 cores, 47 GB
of memory and 120 GB of free disk. Make reported no failed target and ended
with exit status 0 after its last one. It rebuilt A0 and the speed grade from
the RTL frozen at 28b1410 to GDS side by side (8 threads each; both final
stages had ended by 21:32), applied the B0 ECO to A0's routed database (21:33),
built C0 by ``make c0-eco`` on B0's database (21:37), and ran the sign-off
command with ``--release`` on each level at 5 cores, B0's an hour after its ECO
and C0's 90 minutes after its own. Each level's own checks and hand-off views
followed its sign-off run, with B0's equivalence proof against A0, and the
sums of releases 1.0 and 1.1 came last. The memory peaked at 31 GB (21:36,
with the A0 and speed-grade sign-off runs in their simulations); the disk kept
94 GB free.

The clone stood beside the locked limits, so the lock check ran on every level
and passed (0 of 12 locked files missing or changed).

Files
-----

Every released database is the same file as before (``sha256sum --check`` of
``runs/release_1.0.sha256`` and ``runs/release_1.1.sha256`` in the run, each
with its case, which failed as it must). C0's two files are summed in
``runs/release_1.2.sha256``, written with ``sha256sum`` from this run's build
folder:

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
   * - C0 synthesized netlist, ``build/junedar_zs_c0/synth/junedar_zs.v``
     - 0eb6a8b0a6949880
   * - C0 final DEF, ``build/junedar_zs_c0/final/6_final.def``
     - 07c319e2d74e924d

C0's DEF begins with the digits 07c319e2, as the DEF of its record run at
9d0c8a2 (``runs/c0_mends.rst``) did; that run's full sums were not kept. Built
again from a clean clone on another machine, ``make c0-eco`` gave the same
patch (928 points, 253 new registers, 2,961 gates copied), the same proof
(EQUIVALENT, exit 0), the same two routing rounds (round 2: 0 pins over
100 ps, worst setup 4.5 ps, worst hold 5.5 ps on the flow's extraction) and
this DEF. ``make check-release-1.2`` and its case (the DEF's sum changed, which
must fail) were run on this build folder after the run, with the make rules of
c9aae33: the check passed and the case failed as it must.

The sign-off command
--------------------

It printed::

    SIGNOFF PASS junedar_zs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs_1150: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS junedar_zs_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

All four reports mark the run as a release, with no check left unrun. The
record check compared the figures of each level with ``runs/signoff.csv``, which
holds the four levels' records, and passed every item (23 of A0 and of the
speed grade, 24 of B0 and of C0). The DRC deck ran on 89 of the die's 442
windows at every level, as the command draws them in a release run.

Excerpts of C0's check lines (from the run's log)::

    PASS  bench        16 of 16 items passed, 731 s
    PASS  coverage     3 of 3 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 2278 s
    PASS  gatesim      24 of 24 items passed, 1878 s
    PASS  equiv        6 of 6 items passed, 817 s
    PASS  frozen       6 of 6 items passed, 232 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 2201 s
            note: 31216 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 2983 s
    PASS  clocks       16 of 16 items passed, 2990 s
    PASS  sdc          23 of 23 items passed, 2992 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

C0's goals include the die (259.092 x 162.000 um) and the share of start cells
that the ECO moved (0.00051, goal at most 0.005). The timing audit set the
length of each run: 3,150 s on A0, 3,547 s on the speed grade, 2,956 s on B0
and 2,992 s on C0.

Timing by mode and corner (sign-off's figures, ps; TNS is 0 in every mode and
corner of every level):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - A0 setup, hold
     - B0 setup, hold
     - Speed grade setup, hold
     - C0 setup, hold
   * - func SS
     - +22.5, +19.4
     - +22.8, +15.3
     - +21.0, +28.0
     - +14.1, +16.2
   * - func TT
     - +142.6, +18.1
     - +141.8, +12.3
     - +128.0, +15.4
     - +141.6, +12.5
   * - func FF
     - +203.1, +13.8
     - +202.9, +8.8
     - +180.0, +9.8
     - +202.8, +4.3
   * - shift SS
     - +4,567.5, +19.4
     - +4,568.7, +15.3
     - +4,621.1, +23.7
     - +4,567.6, +16.2
   * - shift TT
     - +4,979.1, +18.1
     - +4,978.4, +12.3
     - +5,019.9, +15.4
     - +4,977.0, +12.5
   * - shift FF
     - +5,204.9, +13.8
     - +5,204.7, +8.8
     - +5,244.8, +9.8
     - +5,204.1, +4.3

A0, B0 and the speed grade gave release 1.1's figures (``runs/release_1.1.rst``),
and C0 those of its record run. Other figures of C0's report, beside B0's from
the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - C0
   * - Synthesized cells, registers
     - 53,949, 15,517
     - 56,349, 15,770
   * - Placed standard cells
     - 88,326
     - 91,764
   * - Cell area, utilization
     - 13,093.4 um2, 61.1%
     - 13,473.5 um2, 62.1%
   * - Cells added, resized, moved, removed (against B0 for C0)
     - 133, 56, 3, 0 (against A0)
     - 5,871, 184, 47, 2,433
   * - Static IR drop
     - 1.77% (12.4 mV)
     - 1.77% (12.4 mV)
   * - DRC beyond a stock block's, router violations
     - 0 (30,339 stock markers), 0
     - 0 (31,216 stock markers), 0
   * - Power at TT on the workload
     - 141.9 mW
     - 142.3 mW
   * - Of which banks (estimate), cell internal, switching, leakage, clock
     - 112.2, 63.6, 12.2, 2.14, 10.49 mW
     - 112.2, 63.8, 12.4, 2.14, 10.69 mW
   * - Mutants, control mutants
     - 96.7%, 100%
     - 100%, 100%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - Throughput, early pass and depth read latency
     - 3,004 quads in 6,016 cycles (ratio 1.001), 5 and 6 cycles
     - as B0

C0's bench is its own, with the flush-and-resolve phases and a phase for each
port fault. The power rows are sign-off's sums; the cell rows are not a split
of the total and do not add up to it.

Own checks in the same run
--------------------------

Every own check passed. Excerpts, C0's first::

    spare-cells: PASS  (117 islands, 1404 spares, 133.1 um2 = 1.00%; worst distance 22.85 um)
    eco-disturbance: 20 of 88342 start cells moved, 0.02% (limit 0.5%); 184 resized; 0 in place with another status
    eco-disturbance: 2433 start cells removed, 2433 of them in the patch cones
    eco-disturbance: PASS 0 faults
    scan-shift: clk: 15 chains of 966 to 988 flops, spread 2.2%                                  (C0)
    SCAN-SHIFT PASS                                                                             (routed netlists of every level)
    PASS bank_spread        16 banks, lead 34.2 to 49.0 ps, spread 14.8 ps (limit 15 ps)     (C0, SS)
    PASS bank_spread        16 banks, lead 17.1 to 28.8 ps, spread 11.6 ps (limit 15 ps)     (C0, FF)
    vt-share: PASS SLVT 3180 of 91764 standard cells, 3.5% (limit 25%)                          (C0)
    hold-buffers: PASS 7971 hold buffers, 663.0 of 13473.5 um2 of standard cells, 4.9% (limit 10%)   (C0)
    b0-margins: PASS 0 touches, 0.00% of instances (limit 2%)                                   (C0 against B0's limits)
    reset-x: scenario power_up, 34 outputs unknown at start, 237 edges checked, 0 failures     (RTL and netlists of every level)
    Floorplan check: all passed                                                                 (A0 and speed grade)
    vt-share: PASS SLVT 9564 of 100990 standard cells, 9.5% (limit 25%)                         (speed grade)
    eco-frozen: PASS 15790 flops, latches, clock gates and macros of A0, 0 changed              (B0)
    eco-touched: PASS 192 of 88209 instances without fill, decap and taps, 0.22% (limit 2%)     (B0)

B0's proof against A0's routed netlist, and C0's proof of its patched netlist
in ``make c0-eco``, each ended EQUIVALENT with exit status 0, strict and
register by register. C0's failing cases of the spare-cell and disturbance
checks each failed for their reason, as in the record run. The bank leads of A0, B0 and the speed
grade are release 1.1's, within 0.1 ps.

Hand-off views
--------------

``make views``, ``views-b0``, ``views-1150`` and ``views-c0`` wrote and checked
every view of each level in 500 to 532 s (C0's in 507 s). C0's are the first
views of the database with the port-fault mends; those of ``runs/c0.rst`` were
of the first C0 ECO. From C0's checks::

    views-gds: junedar_zs.gds, top cell junedar_zs alone, 1184492 placements, 301 cells, spans 259.092 x 162.000 um over the die of 259.092 x 162.000 um
    views-lef: junedar_zs.lef, 259.092 x 162.0 um as the die, 2590 signal pins as the netlist's ports, all on the edge
    views-spef: junedar_zs_SS.spef at SS, 0 unannotated drivers with loads (limit 0), 1398 without a load
    views-liberty: junedar_zs_SS.lib at SS, latest arrival of 990 outputs 0.000 to 0.002 ps later than the flat design (limit 20 ps), latest 751.8 ps
    views-liberty: junedar_zs_SS_early.lib at SS, earliest arrival of 990 outputs 0.000 to 0.002 ps earlier than the flat design (limit 20 ps)
    views-liberty: both models at SS, inputs given at the clock edge: 3154 setup checks 0.000 to 0.002 ps and 3148 hold checks 0.000 to 0.001 ps tighter than the flat design
    views-liberty: junedar_zs_FF.lib at FF, latest arrival of 990 outputs 0.001 to 0.001 ps later than the flat design (limit 20 ps), latest 406.8 ps
    views-liberty: corners in order, latest output SS 751.8 > TT 532.5 > FF 406.8 ps
    views-sdc: junedar_zs_func.sdc stands alone, worst setup 20.80 ps and hold 14.39 ps at SS as under the committed SDC, 3 untimed endpoints in both

Each timing model was written in a session with its one corner loaded.

C0's views' failing cases (``make views-cases`` with C0's folder, database and
SDCs, the rule that ``make views-c0-cases`` now names) ran on this build folder
after the run, in 68 s. Each check failed on its bad copy for the expected
reason::

    views-lef: FAIL pin_dropped.lef has 2589 signal pins for the netlist's 2590 ports: 1 missing (clk), 0 extra ()
    views-spef: FAIL nets_dropped.spef, 41 unannotated drivers with loads at SS (first output1732/Y ...), limit 0
    views-liberty: FAIL fast_from_slow.lib at FF differs from the flat design by 345.0 ps at rast_pass_mask[10], limit 20 ps
    views-liberty: FAIL early_from_late.lib at SS gives an earliest arrival later than the flat design's, by 41.625 ps at rast_pass_mask[11]
    views-liberty: FAIL model_SS.lib at SS gives a latest arrival earlier than the flat design's, by 2.320 ps at rast_zsum_near[6]
    views-liberty: FAIL the models at SS leave 24.999 ps more hold slack at tex_in_data[96] (fall) than the flat design
    views-sdc: FAIL port_renamed.sdc has 1 queries that match nothing, first: get_ports {ctl_araddr[0]_renamed}
    views-gds: FAIL build/views/junedar_zs_c0/cases/truncated.gds cannot be read: Unexpected end-of-file ...

``make c0-picture readme-picture-c0`` on this build folder drew a picture equal
to ``runs/layout_c0.png`` pixel for pixel (ImageMagick's ``compare -metric AE``
gave 0); only the PNG's date differed, so the committed file stands.

What this run does not cover
----------------------------

- Mutant 25 of the frozen RTL survives in A0, B0 and the speed grade, as in
  every run since it was drawn (``runs/closure.rst``, Bench and mutants).
- The SRAM banks have only a typical view; every corner times them on it with
  a 10% derate, and power and IR drop in the banks are estimates.
- ``make c0-bench-cases`` and the views' failing cases of A0, B0 and the speed
  grade are not part of ``make signoff`` and were not run in it.
- The floorplan check reads a placed DEF and has none for B0 or C0.
