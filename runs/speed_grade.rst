Runs 12 to 27: the speed grade at 1,150 MHz
===========================================

The speed grade ``junedar_zs_1150`` is the RTL frozen at 28b1410, synthesized
again for ``clk`` at 869 ps and laid out in A0's die with B0's margins. Every
run took 14 to 17 minutes from synthesis or the floorplan on 8 threads, and
ended at the route stage's overflow gate unless this record says otherwise.
Runs 14 to 24 were built in copies of the tree, two side by side, each from the
same synthesized netlist.

Synthesis and placement
-----------------------

Synthesis at 869 ps gave 55,318 cells (A0: 53,949), 15,517 registers and
9,724.8 um2 of cells with every flop counted as its scan flop, so the fixed
core starts at 52.2% (floorplan check, 52 +/- 1%). Its own estimate met 869 ps
with 3 ps to spare (A0: 952 ps with 6 ps).

Run 12's detailed placement, with ideal clocks and estimated wires, ended at
-81.2 ps and -1,900 ps TNS at SS. All ten worst endpoints were bits of the
intake's issue register, reached from ``rast_ready_q`` through the issue
choice and a chain of twelve repair buffers that spreads the select over the
wide issue fields::

    u_quad_intake.rast_ready_q/QN     59.3
    OR2, OR3, load_slew39937         185.0
    OA211, INV, OA21                 266.3
    rebuffer32564 ... rebuffer24667  772.7   (12 buffers)
    OA332, AND4, INV                 890.2   issue[39]/D, required 809.0

The repair after the tree closed it: run 12's tree stage ended at +4.1 ps setup
and +6.0 ps hold (10 ps uncertainty) at placement estimates, and global routing
at +18.0 ps in the repair's own terms, with 8,227 buffers inserted for setup
and 4,848 removed (A0's tree stage inserted 9). No RTL change was needed for
timing.

Global routing
--------------

Every run cleared most of the first pass's overflow, then stopped a few tracks
over the adjusted capacity, always on east-west edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before it, or the run named
     - Placement WNS (ps)
     - First pass (tracks)
     - Left (tracks)
     - Where
   * - 12
     - A0's flow with the level's die, pins and margins
     - -81.2
     - 8,971
     - 4
     - lane band, x 131 to 175 um; bank [1][3] pin face
   * - 13
     - M4 keeps back 0.10 of its tracks instead of 0.15
     - -81.2
     - 8,729
     - 4
     - lane band, x 164 and 175 um
   * - 14
     - north band 11 um instead of 13 (lane band 2 um taller)
     - -37.2
     - 18,183
     - 34
     - lane band centre, x 100 to 125 um; 3.1% of the die over 100%
   * - 15
     - run 13 with M2 keeping back 0.20 instead of 0.25
     - -81.2
     - 8,359
     - 2
     - bank [1][3] pin face; lane band, x 175 um
   * - 16
     - run 13 with two sites of padding in global placement
     - -54.0
     - 7,198
     - 3
     - pin faces of banks [1][3], [1][5] and [0][3]
   * - 17
     - runs 15 and 16 together
     - -54.0
     - 6,891
     - 1
     - bank [1][3] pin face
   * - 18
     - run 17 with M6 keeping back 0.05
     - -54.0
     - 6,891
     - 1
     - bank [1][3] pin face
   * - 19
     - run 17 with bank supply stacks of two rows of cuts instead of four
     - -53.7
     - 6,876
     - 8
     - lane band, x 175 um
   * - 20
     - run 19 with M6 keeping back 0.05
     - -53.7
     - 6,876
     - 8
     - lane band, x 175 um
   * - 21
     - run 19 with M2 keeping back 0.15
     - -53.7
     - 6,689
     - 4
     - lane band and north band
   * - 22
     - run 19 with core supply stacks of one row of cuts instead of two
     - -64.4
     - 9,819
     - 2
     - lane band, x 142 and 175 um
   * - 23
     - run 22 with the south band 4 um instead of 6
     - -65.3
     - 10,796
     - 1
     - north band, x 16 um, beside the control pins
   * - 24
     - run 17 with core stacks of one row and the south band 4 um
     - -60.7
     - 8,563
     - 2
     - lane band, x 142 and 158 um
   * - 25
     - run 17 with the pin band snapped to the rows (below)
     - not kept
     - not kept
     - 4
     - lane band
   * - 26
     - run 25 with M2 keeping back 0.18
     - -52.7
     - 6,645
     - 1
     - lane band, x 142 um

A ``PLACE_DENSITY`` of 0.44 was also tried; the placer raised it to 0.48, its
floor for the free area, and placed as in run 17, so it is not listed.

What the edges show:

- In runs 12, 13, 15 and 19 to 22 the edges over capacity lie in the lane
  band between x = 131 and 176 um, on the columns of the M5 supply straps
  (x = 132.1, 164.5 and 175.3 um), where the M5 to M8 stacks land on M6. The
  nets there are the tile engine's assembly beats (bank read data gathered for
  L2), the bank read data into the lanes, and chains of repair buffers.
- In runs 15 to 18 the last edge is at the west pin face of bank [1][3], where
  ``rd_out[36]`` of banks [1][2] and [1][3] leave towards the lane muxes at
  x = 129 um and cross the bank on M6, under an M8 strap whose stacks land on
  M6. Run 11 of A0 passed the same edge in its last iterations.
- Moving the west and east pins into the lane band put the 768 depth-bus wires
  and the other port nets into the band's east-west tracks, where A0 ran part
  of them over the macro rows on M6. Repair at 869 ps adds about 3,400 buffers
  to A0's count. Together they leave the lane band with no spare track at its
  densest columns.
- Each change of the supply grid or the bands moved the whole placement (the
  placer reads the router's capacities), so the last edges moved with it:
  runs 19 and 22 cleared the pin face and loaded the lane band again.

Runs 17, 18 and 23 each ended one track over, at three different edges, after
three different kinds of change (routing capacity with spreading, the M6
reserve, the supply stacks with the band heights). The level therefore keeps
run 17's kind of settings, which leave A0's supply grid and bands as they are,
and the route stage lets one track through for this level. The miss is listed
in ``signoff/pending`` with this figure. Every edge had free tracks, and
detailed routing decides whether the last track is a real fault.

Run 17 went on through detailed routing with no marker, and its own checks
passed but one: the floorplan check found ``shd_zret_tag[2]`` at y = 102.78 um,
0.03 um inside the height of the north row's keep-outs. The pin script had
taken the band from the nominal band heights, while the macro script puts each
row on the row grid, 0.08 um lower for the north row. The pin script now snaps
the band the same way (52.10 to 102.76 um). With the pins moved by that much,
run 25 placed differently and ended 4 tracks over. Run 26 keeps back 0.18 of
M2 instead of 0.20 and ends one track over, on an east-west edge of the lane
band at (141.9, 82.1) um, with the same kind of nets as above.

Run 26
------

Run 26 was the level's database until run 27. Its flow, from the synthesized
netlist to the merged GDS, took 17.8 minutes on 8 threads, beside another flow.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, run 26)
     - Value
   * - Setup WNS at SS, TNS
     - +10.4 ps, 0
   * - Hold WNS at FF, at SS
     - +9.4 ps, +29.6 ps (10 ps hold uncertainty)
   * - Detailed-routing markers
     - 0
   * - Global-route overflow
     - 1 track (6,645 after the first pass)
   * - Area, cells and macros
     - 25,342 um2, 63% of the core
   * - Repair after the tree
     - 10,416 buffers inserted and 6,449 removed for setup, 6,601 hold
       buffers; 1,249 and 436 more, and 1,753 hold buffers, at global routing
   * - Bank clock lead at SS
     - 19.9 to 35.2 ps

Hand-off views
--------------

The timing models now come as a late and an early library for each corner,
written from the flat timing (*Junedar-ZS integration notes*, section Hand-off
views). Built on the old scripts, the flat reference of the views check set the
output loads after timing, which dropped those nets' wires from the delays: its
flat arrivals read up to 15.8 ps early at SS. Against a correct reference the
writer's own model read 0.1 to 2.3 ps early on its latest arrivals and 18.7 to
41.4 ps late on its earliest at SS (A0), so it fails the new rule on both.

``make views`` with the new scripts on the databases of A0 and B0 (each into a
folder of its own, side by side with other runs) and ``make views-1150`` on runs
26 and 27 built and checked every view:

.. list-table::
   :header-rows: 1

   * - Level
     - Latest arrival, model less flat
     - Earliest arrival, model less flat
     - Latest output at SS, TT, FF
     - Time
   * - A0
     - 0.000 to +0.002 ps
     - -0.002 to 0.000 ps
     - 750.8, 531.8, 406.3 ps
     - 1,168 s
   * - B0
     - 0.000 to +0.002 ps
     - -0.002 to 0.000 ps
     - 750.8, 531.8, 406.3 ps
     - 1,195 s
   * - Speed grade (run 26)
     - 0.000 to +0.002 ps
     - -0.002 to 0.000 ps
     - 664.5, 485.8, 384.4 ps
     - 1,310 s
   * - Speed grade (run 27 with its hold ECO)
     - 0.000 to +0.002 ps
     - -0.002 to 0.000 ps
     - 697.2, 505.5, 396.6 ps
     - 1,581 s

Every input setup and hold check of the models is 0.000 to 0.002 ps tighter
than the flat design's. ``make views-cases`` ran on A0's views: the model with
its late tables as the early one fails (earliest arrival 41.6 ps later than
flat at ``rast_pass_mask[11]``), the writer's own model fails (latest arrival
2.3 ps earlier than flat at ``rast_zsum_near[6]``), and a model with every hold
constraint 25 ps lower fails. On the views of run 27 with its hold ECO, all
eight cases fail as they must (the writer's model 1.96 ps early at
``scan_out[14]``, the lowered hold constraints 25.0 ps looser at
``shd_late_depth[110]``).
The models are exact at the 5 fF budget load; at 8 and 30 fF they were within
0.6 ps of flat timing (A0 at SS).

Sign-off of run 26
------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 1233f06 into an
empty build folder, from 01:08 UTC. Both flows repeated their databases exactly:
A0's synthesized netlist 4d99cf7b and final DEF 17d730ef, B0's final DEF
7537bfca (all three those of release 1.0), and the speed grade's final DEF
fda6fafc, that of run 26. The three sign-off runs went side by side at 5 cores
each, and the kernel ended A0's run after 9 minutes for want of memory (its main
process at 7.8 GB). ``make signoff`` then ran two levels at a time, and now
starts B0's run an hour after its ECO, beside the other two. The session
ended before the timing audit of B0 and of the speed grade had finished, so the
checks clocks, sdc, constrained, exceptions, goals and record have no verdict,
and no SIGNOFF line was printed for any level. What had finished for the speed
grade, read from its logs and reports:

- PASS: design, bench, coverage, mutants, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
  corners, parasitics, slack, electrical.
- Static IR drop 1.94% on VDD (13.6 mV), 1.57% on VSS, with each SRAM at 4.4 mW.
- Power of the cells on the workload at 869 ps (TT): internal 70.9 mW,
  switching 14.0 mW, leakage 2.2 mW, summed from sign-off's instance table;
  A0's were 63.6, 12.2 and 2.14 mW at 952 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +16.9 ps
     - +29.0 ps
   * - func TT
     - +117.6 ps
     - +15.7 ps
   * - func FF
     - +174.7 ps
     - +9.3 ps
   * - shift SS, TT, FF
     - +4.39, +4.87, +5.14 ns
     - +20.6, +14.4, +8.2 ps

The five worst setup paths at SS and hold paths at FF, from sign-off's reports
(the reset bounds, at +789 ps and more, left out):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - What limits it
   * - +16.9 ps setup
     - ``l2_wready`` to the enable of ``u_l2_port.u_w_data_gate``
     - the L2 input budget of 475 ps, then the write-data gate's enable,
       which the clock gate needs a phase early
   * - +17.1 ps setup
     - ``l2_wready`` to the enable of ``u_l2_port.u_skid_gate``
     - as above, for the skid register's gate
   * - +18.3 ps setup
     - ``l2_wready`` to ``u_l2_port.fill_count[2]``
     - the L2 input budget and the fill count's increment
   * - +18.4 ps setup
     - ``l2_wready`` to ``u_l2_port.fill_count[1]``
     - as above
   * - +18.7 ps setup
     - ``ctrl_clk`` ``u_resolve_lo`` bit 12 to ``u_tile_engine.pending_end_addr[21]``
     - the resolve base plus the tile offset between the clocks (55 ps of
       setup uncertainty), the worst path of run 11
   * - +9.3 ps hold
     - ``g_lane[9]`` ``incoming_depth[7]`` to ``g_lane[8]`` ``incoming_depth[1]``
     - a scan hop between two lanes; the flow's hold margin is 10 ps
   * - +10.1 ps hold
     - ``g_lane[6]`` ``stored_sample[1]`` to ``stored_sample[0]``
     - a scan hop, as above
   * - +10.4 ps hold
     - ``u_depth_summary`` ``stage_near[34]`` to ``stage_near[32]``
     - a scan hop, as above
   * - +10.4 ps hold
     - ``u_quad_intake.late_candidate_slot[2]`` to ``late_pass_slot[0]``
     - a scan hop, as above
   * - +10.5 ps hold
     - ``g_lane[1]`` ``stored_sample[2]`` to ``stored_sample[1]``
     - a scan hop, as above

Own checks on run 26 (in a copy of the tree, on the flow's extraction): the
floorplan check passes, and fails its two cases as it must; scan shift passes
through all 16 chains; the four-state reset of the routed netlist passes; the
SLVT share is 10.1% (10,249 of 101,337 cells); hold buffers take 5.0% of the
cell area (8,354 buffers). The clock check passes at TT and FF (FF leads 9.8 to
18.7 ps) but fails at SS: bank [1][7] leads its registers by 14.5 ps, under the
derived 15 ps, and the 16 banks spread over 15.6 ps, over the 15 ps limit. Both
are listed in ``signoff/pending``. In the record run, A0's own checks passed as
in release 1.0 (floorplan, four-state reset, clocks, SLVT 3.2%, hold buffers
4.9%, 11 touches against the B0 limits, scan shift); B0's and the speed grade's
own checks had not run when the session ended.

Run 27
------

Run 26's own clock check failed at SS. Bank [1][7] led its registers by
14.5 ps, under the derived 15 ps, and the 16 banks spread over 15.6 ps, over
the 15 ps limit. We traced each bank's clock path in run 26's tree database and
its routed database at SS. Two causes stood out:

- The post-tree script aimed each bank at the mean latency of its registers,
  and only then raised the 225 clock gates that drive tree buffers from x1 to
  x2. The gated registers then arrived earlier, and every lead lost about
  7 ps (mean register latency 425.5 ps before the gates were raised, 418.9 ps
  after, on the flow's estimate).
- A tap is the driver of an upper tree net plus a BUFx6f at the bank's pin, so
  the reachable arrivals come in steps of 10 to 20 ps. The taps left the leads
  between 30.7 and 44.7 ps against an aim of 35 ps. Bank [1][7] had taken a
  second pin buffer and ended 4.3 ps late.

Routing itself moved the leads by less than 5 ps, from the tree database to
the routed one. Two settings of the post-tree script, both off for A0, now
raise the clock gates before the banks are aimed and step each bank's last pin
buffer through eight sizes, from BUFx12f to BUFx2, keeping the size nearest the
aim and early rather than late. A0 was rebuilt with the changed script, and its
final DEF is still 17d730ef.

Run 27 went from the synthesized netlist to the merged GDS in a copy of the
tree, beside A0's rebuild, on 8 threads. The tree stage took 6 minutes and
routing 3. Global routing ended with no overflow, so the route stage again
fails on any overflow at every level.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction unless named)
     - Run 26
     - Run 27
   * - Setup WNS at SS after routing
     - +10.4 ps
     - +13.0 ps
   * - Hold WNS after routing
     - +9.4 ps
     - +9.5 ps
   * - Global-route overflow
     - 1 track
     - 0
   * - Bank lead at SS (own clock check)
     - 14.5 to 30.1 ps, spread 15.6 ps
     - 28.7 to 36.8 ps, spread 8.1 ps
   * - Bank lead at TT
     - 11.6 to 22.7 ps
     - 20.7 to 26.5 ps
   * - Bank lead at FF
     - 9.8 to 18.7 ps
     - 16.0 to 21.2 ps
   * - ``clk`` insertion at SS (mean), skew
     - 383.1 ps, 44.6 ps
     - 383.9 ps, 51.4 ps
   * - SLVT share
     - 10.1%
     - 9.5%
   * - Hold buffers
     - 8,354, 5.0% of the cell area
     - 8,348, 5.0%
   * - Area
     - 25,342 um2, 63% of the core
     - 25,334 um2, 63%

The register skew of ``clk`` at SS rose from 44.6 to 51.4 ps, with the
earliest register 347.4 ps from the pin. We have not traced that rise; the
tree's cells and nets are the same in number, and sign-off's timing judges it.

The two rows that ``signoff/pending`` held for runs 17 to 26 (one track of
overflow, the bank lead at SS) are removed. The own checks passed on run 27's
routed database: clocks at SS, TT and FF, floorplan and its two failing cases,
scan shift through all 16 chains, the four-state reset of the RTL and of the
routed netlist, SLVT share and hold buffers.

Hold ECO
--------

A first sign-off run on run 27 (stopped once the ECO below was ready) failed
one item of its slack check:

::

    FAIL  slack        35 of 36 items passed, 591 s
            fail hold/shift/FF: -0.000494 ns (at least 0), scan_en to
            u_quad_intake.issue[82]$_DFF_P_/SE; 1 of 48246 endpoints miss

The flow times only the functional mode, where ``scan_en`` is held at 0, so no
repair sees hold from ``scan_en`` to the flops' SE pins. This flop sits on a
late leaf of the tree (251 ps at FF against a mean of 231 ps) three buffers
from the port. The flow's extraction read it at -1.8 ps, and nine more SE pins
under 10 ps. In run 26 the worst hold slack in shift mode was +8.2 ps at FF.

B0's ECO script now takes its name and margins from settings, and the speed
grade's final stage runs it on the routed database in shift mode, to the flow's
hold margin of 10 ps at the endpoints under it, with the routed database's own
extraction. It added three BUFx2 cells and routed six nets again, with no
marker. B0 rebuilt with the changed script to the same DEF (7537bfca). The
final DEF of run 27 with the ECO is 731a09c5. Sign-off's slack and electrical
checks on it, run alone:

::

    PASS  electrical   13 of 13 items passed, 905 s
    PASS  slack        36 of 36 items passed, 907 s
    figures: period_ns=0.869 setup_slack_ns=0.021044 hold_slack_ns=0.009768

Sign-off of run 27
------------------

``make signoff-full LEVEL=junedar_zs_1150 SIGNOFF_ARGS=--record
SIGNOFF_CORES=12`` ran on run 27 with its hold ECO (final DEF 731a09c5) at
58892aa, from 05:16 to 06:54 UTC, alone on the machine but for the views and a
CI run. It printed

::

    SIGNOFF PASS junedar_zs_1150: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

and wrote the level's 21 rows of ``runs/signoff.csv``. The record check is not
applicable in a run that records. The timing audit (exceptions, constrained,
clocks, sdc) took 5,830 s, in two sessions on one core each, and set the length
of the run. The own checks passed on the same database: clocks at SS, TT and
FF (leads and spread as in run 27), SLVT 9.5%, hold buffers 8,351 (5.0%), scan
shift through all 16 chains, the four-state reset of the routed netlist.
This is one level in the working tree, not ``make signoff`` of every level
from a clean checkout, so it is no release.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +21.0 ps
     - +28.0 ps
   * - func TT
     - +128.0 ps
     - +15.4 ps
   * - func FF
     - +180.0 ps
     - +9.8 ps
   * - shift SS, TT, FF
     - +4.62, +5.02, +5.24 ns
     - +23.7, +15.4, +9.8 ps

Other figures of the run: static IR drop 2.00% on VDD (13.97 mV) with each SRAM
at 4.4 mW; power on the workload at TT 157.7 mW, of which the banks 123.0 mW
(estimate), cell internal 70.9 mW, switching 14.2 mW and leakage 2.22 mW;
``clk`` latency 386.2 ps at SS, clock skew 28.5 ps and port skew 14.7 ps as
sign-off counts them; 986,139 um of wire, no router violation, no DRC violation
outside the stock blocks' rules; 82,704 timed endpoints and 13 exceptions over
12 endpoints. The mutant check kept survivor 25 of release 1.0.

The worst setup paths at SS, the reset bounds left out, are ``ctrl_clk``
paths from the resolve and depth base registers of ``u_control_regs`` to
``u_tile_engine.pending_end_addr`` (+21.0 to +21.4 ps), as in run 11. The worst
hold paths at FF are scan hops in ``u_depth_summary.u_lane_bounds`` and the
lanes (+9.8 to +10.1 ps), the flow's hold margin being 10 ps, in both modes.

First release run
-----------------

``make signoff SIGNOFF_ARGS=--release`` ran from a clean clone of 4c1d577 into
an empty build folder from 07:03 UTC, with the three levels side by side at 5
cores each and B0's sign-off run 40 minutes after its ECO. The flows took 14
minutes and repeated every database: A0's synthesized netlist 4d99cf7b and
final DEF 17d730ef, B0's final DEF 7537bfca, and the speed grade's final DEF
731a09c5. At 08:45 the runs of A0 and of the speed grade had passed every
check but those of the timing audit, and B0's had passed every check that had
ended (64 passed in all, none failed). B0's start met the mutant runs of the other two, which
take about an hour on 5 cores, and the machine's memory reached 43 of its
47 GB at 08:10 without a process being ended. ``make signoff`` now waits an
hour after B0's ECO. The run was stopped at the session's end, in the timing
audits, so it gave no verdict and is no release.

Second and third release runs
-----------------------------

A second run, from a clean clone of 3905587 from 09:09 UTC on 2026-12-21,
rebuilt every database to the same files, and its three sign-off runs had
passed 40 checks and failed none when the machine's disk filled at 10:27: the
DRC deck of A0 and of the speed grade stopped with no output, A0's mutant run
stopped on "No space left on device", and B0's sign-off run ended with an
error. The disk had 15 GB free at its start, taken by older build folders; the
flows and three sign-off runs need more than 40 GB. It is no release. Memory
peaked at 30 GB, in the flows, with B0's run an hour after its ECO.

A third run, from a clean clone of dfd2a81 (which adds the speed grade's sums
to ``make signoff``) from 10:56 UTC with 105 GB free, had rebuilt every
database to files that passed ``sha256sum --check`` of both
``runs/release_1.0.sha256`` and ``runs/release_1.1.sha256`` (run beside it), and
its sign-off runs had passed 11 checks and failed none, when the machine was
shut down at about 11:50. It is no release either.

Release run
-----------

A fourth run, from a clean clone of dfd2a81 from 11:47 to 14:51 UTC on
2026-12-21, rebuilt every database to the same files and printed SIGNOFF PASS
for all three levels with every own check passing: release 1.1
(``runs/release_1.1.rst``).
