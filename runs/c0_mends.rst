C0 with the port-fault mends
============================

Four faults were shown at the ports of the frozen RTL with legal streams
(*Junedar-ZS integration notes*, section Faults of A0, B0 and the speed grade).
A0, B0 and the speed grade keep them. C0's RTL patch mends them, and C0 was
built again as an ECO on B0's release database (DEF 7537bfca) by ``make
c0-eco``, which replaces the first C0 ECO of ``runs/c0.rst`` (DEF ebf95b43, at
commit 28436a1).

Bench phases
------------

One phase per fault was added to C0's bench patch, each in an existing run.
On C0's RTL before the mends each failed with its own message::

    tiles    BENCH FAIL 98040000: STATUS 00000010 with tile 98 prepared into render buffer 0, expected that buffer rendered and ready
    tiles    BENCH FAIL 98722000: AW at 2600188000 of the store of tile 98 offered before the tile end of tile 98          (+part=2)
    tiles    BENCH FAIL 97739000: summary lookup of region 9 at edge 102666 gave near f1fb far f1fc, expected 0000 ffff (no tile)   (+part=3)
    resets   BENCH FAIL 49935000: depth read of slot 6 sample 0 pixel 0: 00000000, expected 11100033
    ordering BENCH FAIL 59895000: an early test on another pixel beside eight open reservations was not taken within 40 cycles, while their late tests were held
    resets   BENCH FAIL 47925000: STATUS 00000010 after a core reset with 4 write bursts open on L2, expected 00000011 until their last B response   (+part=2)

A failure stops a Verilator run, so the later parts were each seen with their
``+part`` argument. On the mended RTL all twelve runs and every part pass in
Verilator and in the four-state simulator. ``make c0-bench-cases`` puts each
fault back into a copy of C0's RTL from ``tests/cases`` and expects its phase
to fail; all six cases failed for their reason at this commit.

The locked reference model refused a late test or depth read of a tag while a
second reservation of that tag waited in the input register, which the mended
RTL allows and the interface requires. The bench patch counts the late tests
taken per tag instead, so the slot belongs to the oldest open reservation.

Mends
-----

- Fault 2 (control reset): the intake copies the pass configuration when it
  takes a prepare. Fault 4 (``STATUS[0]``): the L2 port's flag of open bursts is
  ORed in. Both passed at once.
- Fault 3 (open slot): a first form muxed the slots' reservation enables on a
  new flag and changed 1,054 endpoints. The second holds ``rast_ready_q`` low
  while a reservation waits, so the slots take it through B0's own enables,
  and 669 endpoints differ.
- Fault 1 (empty end): a first form held a prepare until every earlier tile end
  had reached the engine. It passed the locked bench, but the new phase with
  end operation 1 failed, tile 1's first test passing 1,030 edges after it was
  taken, behind tile 0's whole flush. The end of an empty buffer now changes
  nothing in the engine, and the prepare does not wait for it. That left one
  stale lookup (``summary lookup of region 11 at edge 105230 gave near f1fb far
  f1fc, expected 0000 ffff``) when a new epoch took the index of one handed over
  two edges before, which the lookup's ready now masks with the current prepare
  bit.
- The four-state simulator read ``epoch_prepared[2'(e + 2)]`` in the unrolled
  loop as unknown, and the bench's lookups went unknown in its ordering and
  tiles runs, while Verilator passed. ``e ^ 2`` names the same epoch.

ECO runs
--------

.. list-table:: ``make c0-eco`` from B0's release database, 4 threads
   :header-rows: 1

   * - Patch
     - Points, new registers, gates copied
     - Cells added
     - Routing
     - Worst setup / hold, flow's extraction (ps)
   * - First forms of the mends
     - 1,054, 257, 3,578
     - 4,161
     - overflow 950 after the first incremental route
     - -894.4 / +5.6
   * - Second form of fault 3, patch spread
     - 669, 257, 3,013
     - 3,579
     - overflow 60
     - -1.5 / +5.6 (sign-off's slack check: +8.9 / +4.4)
   * - Final patch
     - 675, 253, 2,961
     - 3,513 and 1,404 spares
     - overflow 58
     - +4.5 / +5.6

The first form's patch went wrong twice before placement. The router refused to
disconnect a port buffer's input (``ODB-0372 ... dont_touch net
rast_quad_coverage[0]``), because the new input registers' heads were the port
buffers, and the proof failed on 24 bits of the pass-configuration copy
(``NOT-EQUIVALENT ... u_quad_intake.prep_clear_depth[10] ... suspect cell
_080413_``), because a cone shared the net of an inverter between a point and
its head, which takes the point's new function. The patch script now leaves a
port's buffer on the port and keeps cones off those nets, and the proof then
passed.

Placed on its neighbours' places, the first patch put 1,015 cells in one 20 um
square of the north band, where the engine and the pass configuration stand.
Routing detoured around it, repair hung chains of up to 25 slew buffers on the
detours, and the worst path, ``prep_depth_base[9]`` through the tile adder into
``pending_overlap``, ended at -894.4 ps. The placer now spreads the patch to a
density of 0.75 around the locked start cells, and the overflow fell to 60.

The final patch, proved equal to C0's synthesized netlist before placement::

    c0-patch: 928 points, 253 new registers, 2961 gates copied, 720 nets shared and 214 shared through an inverter (1094 solver checks, 160 refused), 0 tie cells
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0; control_rule: off ...

Its last rounds::

    C0 ECO: routed, 12 pins over 100 ps, worst setup -7.9 ps, worst hold 3.9 ps
    C0 ECO: routed, round 2, 0 pins over 100 ps, worst setup 4.5 ps, worst hold 5.5 ps

A make dependency was also wrong: the patch stage hashed only the list of points,
so the netlist of the ``e ^ 2`` change, with the same points, kept the old patch
until each stage hashed every input it reads.

Disturbance
-----------

From the own disturbance check against B0's final DEF::

    eco-disturbance: 928 patch points, 253 of them new in C0; their fan-in cones in B0 hold 6644 cells
    eco-disturbance: 20 of 88342 start cells moved, 0.02% (limit 0.5%); 184 resized; 0 in place with another status
    eco-disturbance: 2433 start cells removed, 2433 of them in the patch cones
    eco-disturbance: 2888 clock nets of B0, 253 new register clock pins on them
    eco-disturbance: 4467 cells added, and 1404 spares in 117 islands apart
    eco-disturbance: PASS 0 faults

Of the added cells, 3,260 are the patch's gates, 253 its flops, 315 hold
buffers and 639 slew and load buffers. The spare-cell check passed as before:
117 islands, 133.1 um2 (1.00%), worst distance 22.85 um.

Sign-off
--------

The sign-off command's record run of the level on this database (``make
signoff-c0-full SIGNOFF_ARGS=--record``, 7 cores, about 135 minutes beside
other work) ended::

    SIGNOFF PASS junedar_zs_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=56349 ... power_mw=142.34 period_ns=0.952 setup_slack_ns=0.014137
             hold_slack_ns=0.004349 timed_endpoints=83969 ... eco_moved_share=0.00051218

Its bench, coverage (100% of lines and branches) and mutants (100%) checks ran
the bench with the four new phases. It wrote C0's rows of ``runs/signoff.csv``.
Hold is +16.2, +12.5 and +4.3 ps at SS, TT and FF in both modes; power at TT
142.34 mW (clock 10.69 mW), an estimate for the banks as before.

Own checks
----------

``make check-c0-all`` on this database passed: spares and disturbance as
above, the scan shift through the 16 chains, SLVT 3.5% (3,180 of 91,764
cells), hold buffers 4.9% of cell area, B0's margins with 0 touches, the
four-state reset of C0's RTL and routed netlist, and every failing case. The
clock check on sign-off's extraction passed at every corner, the bank spread
with it, which the first C0 ECO missed by under 0.1 ps::

    PASS bank_spread        16 banks, lead 34.2 to 49.0 ps, spread 14.8 ps (limit 15 ps)     (SS)
    PASS bank_spread        16 banks, lead 22.8 to 35.7 ps, spread 12.8 ps (limit 15 ps)     (TT)
    PASS bank_spread        16 banks, lead 17.1 to 28.8 ps, spread 11.6 ps (limit 15 ps)     (FF)

``make c0-model`` passed (*Ordering models*, C0 models).

Not run at this commit: C0's hand-off views (``make views-c0``), a clean-clone
CI run, a second ``make c0-eco`` to show that the stage repeats, and a release
run.
