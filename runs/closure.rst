Run 11: closure at the 1.6:1 outline
====================================

Run 11 is the first run at the outline that chip integration receives: the die,
not the core, is 1.6:1. The RTL is the freeze of 28b1410, and the flow is that of
run 10 with the new outline (302928e). It was built once at 8 threads, then again
from a clean clone of 21fd6df into an empty build folder for the whole sign-off
run, and both builds wrote the same final DEF (sha256 17d730ef...).

The outline
-----------

Run 10's core was 1.6:1 and its die, with the 2.16 um margins, 1.58:1. The
floorplan script now solves for a 1.6:1 die whose core holds the cells (flops
counted as their scan flops) and the banks at 52%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Die
     - 257.80 x 162.81 um, 1.583:1
     - 259.09 x 162.00 um, 1.599:1
   * - Die area
     - 41,971.8 um2
     - 41,972.9 um2
   * - Core
     - 253.48 x 158.49 um
     - 254.77 x 157.68 um
   * - Lane band height
     - 55.5 um
     - 54.7 um

Global routing
--------------

Runs 7 to 10 ended global routing 1 to 3 tracks over the adjusted capacity, and
the route stage ran with ``ROUTE_OVERFLOW_LIMIT=20``. Run 11 ends it with none,
and the stage now fails on any overflow. The router's congestion reports of run
11 show which edges cleared last::

    iteration 5:  8 edges, horizontal, capacity 1 or 2, usage one over
                  (107.7, 39.3) (110.6, 39.3)   bank [1][3], pin face
                  (51.3, 111.7) (51.3, 115.1)   bank [0][1], pin face
                  (164.2, 111.7) (167.0, 111.7) (107.7, 115.1) (110.6, 115.1)
    iteration 10: 1 edge, (51.3, 115.1) to (51.9, 115.7), capacity 1, usage 2
    final:        0 tracks; tightest area (107.2, 42.2) (109.4, 44.5) um,
                  120% of what detailed routing can fill, 0.4% of the die
                  over 100%

Every one of these edges lies in a macro row, at or beside the pin face of a
bank, where the bank obstructs M1 to M4 and only M6 carries horizontal wires.
The last edge carried the net of ``rd_out[36]`` of bank [0][1] into its reader,
and a net of ``rast_quad_depth[316]``. That port's pin, and so its input
register, stand at y = 115.6 um on the west edge, level with the north macro
row, because the pin script spreads each edge's pins over the whole core edge.
The register feeds logic at the east end of the lane band (239.3, 105.5), so its
net crosses the whole macro row on M6 through a chain of slew buffers placed in
the channels and gaps between the banks (``load_slew26811`` to ``26813``), and
over their pin faces. The cause is therefore the west and east pins at the
height of the macro rows, whose nets run east-west through the rows.

We did not change that in run 11. The outline change moved the bank columns by
up to 1.3 um and the rows by 0.4 um, and global routing then cleared these edges
in its extra iterations. Run 10's overflowing edge was not read again, since its
database was not kept. Keeping the west and east pins within the height of the
lane band, as the specification's plan had them, removes such nets from the
macro rows, and is the first change to try if an edge overflows again.

SRAM clock lead
---------------

The plan aimed at 50 ps of lead at each bank, and run 10 had 19.7 to 46.7 ps at
SS. The specification now derives the range from run 11's bank paths (section
SRAM clock lead): at least 8 ps at FF for the worst hold path into a bank with
the B0 uncertainty and no delay cell, and at most 120 ps at SS for setup into
the banks. The read path needs none. The own clock check holds 25 to 120 ps at
SS and 15 to 70 ps at FF, with at most 15 ps between banks. The check first held
35 ps at SS, a figure taken from the flow's extraction rather than derived; on
sign-off's extraction bank [0][2] had 34.0 ps, and ``make signoff`` failed that
one item (see below). The SS bound is now the FF bound scaled by the SS/FF ratio
of the leads, as the specification derives it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lead, flow's extraction
     - Lead, sign-off's extraction
   * - SS
     - 38.6 to 50.1 ps (spread 11.4 ps)
     - 34.0 to 48.9 ps (spread 14.9 ps)
   * - TT
     - 26.9 to 36.6 ps (9.7 ps)
     - 22.8 to 35.6 ps (12.8 ps)
   * - FF
     - 20.9 to 29.5 ps (8.6 ps)
     - 17.1 to 28.7 ps (11.6 ps)

A case that puts a delay cell at each bank's clock pin fails the check
(-172 to -190 ps of lead).

Bench and mutants
-----------------

- R21: a part of the l2 run puts an 8-cycle control reset on a load held behind
  a flush, before the tile end and with the store half written. It passes. On a
  copy of the engine that takes the configuration when the load starts, it
  fails ("L2 read burst at 0000044000 that no tile load asked for").
- Survivor 15: the interface now defines ``tex_out_data`` in every cycle,
  through a core reset too, and the scoreboard compares it at every edge. The
  mutant fails at edge 6 of the latency run, and sign-off's mutant check
  catches it.
- Survivor 25 drops the epoch term of ``stage_of_ended`` for the intake's last
  stage only. The engine then takes an ended buffer one edge early, while the
  tile's last quad writes back. A new part of the tiles run ends a tile 0 to 4
  cycles behind its last quad, for a flush, a resolve and a discard each
  followed by a held clear and a discard followed by a held load, and reads the
  pixel back. It fails when the term is dropped for every stage, but not on the
  mutant: the engine's first read still comes after the write-back, and a clear
  or load restarts the summary at the edge of the last quad's update, which
  gives the same result. Port traces of the RTL and of the mutant over the
  whole tiles run carry the same values, some AW transfers an edge earlier. The
  interface fixes no cycle for this hand-over, so no port can show it, and it
  stays listed as a known survivor.

The scan chains
---------------

The chains are reordered by clock leaf after the tree, so ``make signoff`` now
flushes all 16 chains through the routed netlist. On run 11: 15 chains of 966 or
967 flops on ``clk`` (three inverting) and one of 1,024 on ``ctrl_clk``, all
shifted through.

Whole sign-off run on run 11
----------------------------

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of 21fd6df into
an empty build folder (flow 17 minutes, sign-off 87 minutes at 8 cores). The
sign-off command passed 27 checks and failed one::

    FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row junedar_zs:record: remove the row
          note: 21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL junedar_zs (not signed off): 27 passed; failed: record;
                 not applicable: lock, frozen, antenna, rebuilt, levels, faults

The pending row was left from run 10, and run 11's figures renewed the record,
so nothing failed under it. The row is removed and ``runs/signoff.csv`` holds
the figures that this run wrote. Every own check passed on the same database:
floorplan, four-state reset of the RTL and of the routed netlist, scan shift
through the routed netlist, clocks at SS, TT and FF, SLVT share, hold-buffer area
and the B0-limits count.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - TNS
   * - func SS
     - +22.5 ps
     - +19.4 ps
     - 0
   * - func TT
     - +142.6 ps
     - +18.1 ps
     - 0
   * - func FF
     - +203.1 ps
     - +13.8 ps
     - 0
   * - shift SS, TT, FF
     - +4.57, +4.98, +5.20 ns
     - as func
     - 0

Other figures: global-route overflow 0; router violations 0; DRC 0 beyond a stock
block's (30,330 markers in 11 rules that stock blocks break too, on 89 of the
die's 442 windows); static IR drop 1.77% (VDD, 12.4 mV); power 141.9 mW at TT on
the workload, 112.2 mW of it in the banks; port skew 18.3 ps; clock latency 398
ps at SS; mutants 29 of 30 and 20 of 20 in control logic; coverage 100% of lines
and branches; utilization 61.1%; wire 965 mm on M2 to M7.

The five worst setup paths at SS and the five worst hold paths at FF, from
sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - What limits it
   * - +22.5 ps setup
     - ``ctrl_clk`` ``u_resolve_lo`` bit 12 to ``u_tile_engine.pending_end_addr[26]``
     - the resolve base plus the tile offset, a ripple of eight full adders
       and a compare, on a path between the clocks (55 ps of setup
       uncertainty), carrying two hold buffers (70 ps) for its 30 ps of hold
       uncertainty
   * - +24.7 ps setup
     - ``g_lane[2]`` ``incoming_depth[3]`` to ``result_sample[25]``
     - the lane's 24-bit depth compare and the result select behind it, in one
       cycle
   * - +27.5 ps setup
     - ``g_lane[2]`` ``incoming_depth[3]`` to ``result_sample[27]``
     - as above
   * - +27.5 ps setup
     - ``u_resolve_lo`` bit 12 to ``pending_end_addr[28]``
     - as the first
   * - +28.1 ps setup
     - ``u_depth_lo`` bit 14 to ``u_tile_engine.pending_load_addr[27]``
     - the depth base plus the tile offset between the clocks, with three hold
       buffers
   * - +13.8 ps hold
     - ``u_quad_intake.shd_pass_tag[1]`` to ``late_slot[6].depth_q[337]``
     - a scan hop (QN straight into SI) between two clock leaves; the flow's
       hold margin is 15 ps
   * - +13.9 ps hold
     - ``u_quad_intake.issue[309]`` to ``late_slot[6].depth_q[259]``
     - a scan hop, as above
   * - +14.4 ps hold
     - ``g_lane[1]`` ``incoming_depth[3]`` to ``g_lane[0]`` ``incoming_depth[0]``
     - a scan hop, as above
   * - +15.0 ps hold
     - ``u_depth_summary`` region 3 ``entry_far[13]`` to region 1 ``entry_far[3]``
     - a scan hop, as above
   * - +15.2 ps hold
     - ``u_tile_store.clear_flag[1874]`` to ``u_depth_summary`` region 2
       ``entry_near[9]``
     - a scan hop, as above

Global routing of the same run: 0 tracks over the adjusted capacity after 11
extra iterations (529 tracks on 494 edges after the first pass), 1,139 mm of
global wire, tightest area 120% of what detailed routing can fill on 0.4% of
the die.

B0 margin ECO on run 11
-----------------------

B0 raises hold uncertainty to 10 ps (35 ps between the clocks) and lowers the
transition limit on data nets from 140 to 100 ps, with the clock tree, macros,
flops and logic frozen. Timed against these limits (``make b0-timing-before``,
the flow's extraction; sign-off's frozen, electrical and slack checks on the
same database with the B0 configuration), A0 has no hold miss and only
transition misses, all on cell-driven data nets at SS:

.. list-table::
   :header-rows: 1

   * - Figure under the B0 limits
     - A0 (run 11)
     - B0
   * - Setup at SS, flow / sign-off
     - +12.7 / +22.5 ps
     - +13.2 / +22.8 ps
   * - Hold at SS, flow / sign-off
     - +11.1 / +14.4 ps, no miss
     - +11.1 / +15.3 ps, no miss
   * - Hold at FF, flow / sign-off
     - +9.6 / +8.8 ps, no miss
     - +9.6 / +8.8 ps, no miss
   * - Data nets over 100 ps at SS, flow
     - 11 nets, worst 132.3 ps
     - none
   * - Data pins over 100 ps at SS, sign-off
     - 19 pins, worst 129.7 ps
     - none, worst 96.9 ps
   * - Over 100 ps at FF
     - none
     - none

Shift mode gives the same hold and transition figures. The first ECO repaired
data nets to 95 ps on sign-off's extraction (34 touches, worst 97.6 ps by
sign-off). To let the ECO run beside A0's sign-off, it now reads the flow's
extraction, which reads some long nets up to 9 ps faster than sign-off's, and
repairs to 90 ps. On that first try the resizer shifted a flop by one site to
make room for a larger neighbour, so flops, clock cells and banks are now
locked through the repair. The ECO (8845c44, 4 threads, under 2 minutes) then
changed:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
   * - Added
     - 133
     - 129 BUFx2, 4 BUFx3 (slew buffers)
   * - Resized
     - 56
     - 30 BUFx2 to LVT, the rest AO, OA, OAI, NOR and inverters, mostly to a
       faster threshold on the same footprint
   * - Moved
     - 3
     - three inverters beside resized cells
   * - Removed
     - 0
     -

That is 192 of 88,209 instances without fill, decap and taps (0.22% against
2%), with no flop, clock gate or macro changed (own check) and 406 nets routed
again with no detailed-routing marker. One input port (``tex_in_data[215]``)
stays over 90 ps behind its assumed BUFx2 driver but under 100 ps.

Both levels from a clean checkout
---------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran from a clean clone of
bd503b8 into an empty build folder: the flow to GDS (16 minutes), then A0's
sign-off and own checks beside the B0 ECO with B0's sign-off, own checks and
proof, each sign-off at 8 cores (95 minutes side by side). Both databases equal
those of run 11 and of its ECO (same DEF sha256), so the figures above stand.
The sign-off command printed::

    SIGNOFF PASS junedar_zs: 27 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, faults, record
    SIGNOFF PASS junedar_zs_b0: 28 passed; not applicable: lock, antenna,
                 rebuilt, levels, faults, record

The record is not applicable in a run that writes it, and lock is not
applicable in a clone without the locked limits beside it. B0's sign-off counted
133 cells added, 56 resized and 3 moved (``eco_touched_share`` 0.0022 against
0.02), IR drop 1.77%, power 141.9 mW, DRC 0 beyond a stock block's. The
equivalence check proved B0's netlist equal to A0's (EQUIVALENT, strict,
register by register).

Every own check passed on both databases but one item. A0's clock check, which
reads sign-off's extraction once the sign-off run has written it, failed at SS::

    FAIL bank_lead    u_tile_store.g_buffer[0].g_bank[2].u_ram.u_ram: 34.0 ps ahead of its 157 registers (35 to 120 ps)
    PASS bank_spread  16 banks, lead 34.0 to 48.9 ps, spread 14.9 ps (limit 15 ps)
    clocks: FAIL at SS, 1 failed

so ``make signoff`` ended with an error. B0's clock check had read the flow's
extraction (38.8 to 50.1 ps at SS) and passed. The 35 ps bound was not derived:
it came from run 11's leads on the flow's extraction, which reads about 4 ps
more lead than sign-off's. The derived need is 8 ps at FF (section SRAM clock
lead above), so the SS bound is now the 15 ps FF bound scaled by the 1.7 ratio
of SS to FF leads, 25 ps, and B0's clock check now reads sign-off's extraction
as A0's does. Both clock checks, run again with these changes on the same
databases and sign-off's extraction, pass: A0 34.0 to 48.9 ps at SS and 17.1 to
28.7 ps at FF, B0 34.1 to 48.9 ps and 17.1 to 28.7 ps. The other own checks
passed in the run itself: SLVT share, hold-buffer area, the B0-limits count on
A0 (11 touches), frozen cells and touched share on B0, scan shift through both
routed netlists, floorplan, and the four-state reset of the RTL and of both
netlists. A whole ``make signoff`` has not been repeated with the corrected
check.

Release runs
------------

``signoff run --release`` was first started on the databases of that ``make
signoff`` at 3 cores each; the session's stop ended both runs before their
timing audits did. ``make signoff SIGNOFF_ARGS=--release`` then ran from a clean
clone of 0c26b2a (16:51 to 19:01 UTC on 2026-12-20) and printed SIGNOFF PASS
for ``junedar_zs`` (28 passed) and ``junedar_zs_b0`` (29 passed), with every own
check passing, the clock check with its derived SS bound included. Its
databases are the same files as above. The record of that run, release 1.0, is
``runs/release_1.0.rst``.

Hand-off views
--------------

``make views`` and ``make views-b0`` built and checked every view of run 11's
A0 database and of its B0 ECO (589 s and 557 s, one OpenROAD or OpenSTA session
a thread, four side by side). For A0 at SS, the timing model's latest output
arrivals lie within 15.2 ps of the flat design's, and its earliest ones up to
45.6 ps later (``tex_out_data[225]``), since the model keeps one clock-to-output
table an arc; hold across the block's edge has to be timed flat. Each SPEF
annotates every driver that has a load, and each LEF closes M1 to M7.

In the clean clone of the release run (0c26b2a), ``make views`` and ``make
views-b0`` ran again on the same databases, side by side, and built and checked
every view with the same figures (431 s and 429 s).

Correction, found later: the flat reference of these figures set the output
loads after timing, and OpenSTA then dropped those nets' wires from the delays,
so the flat arrivals read up to 15.8 ps early at SS. Against a correct flat
reference the writer's late model reads 0.1 to 2.3 ps early at SS and its single
table reads the earliest arrivals 18.7 to 41.4 ps late. The views scripts now
write early and late models from the flat timing (*Runs 12 to 27: the speed
grade at 1,150 MHz*, section Hand-off views).
