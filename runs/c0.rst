C0: flush and resolve as an ECO on B0
=====================================

C0 is B0's routed database with the flush-and-resolve patch, built by ``make
c0-eco`` from B0's release database (DEF 7537bfca) and C0's synthesized netlist
(RTL patch 96a821c1). The stage took 465 s from an empty C0 folder on 4 threads,
and two runs of it from the committed scripts gave the same DEF (ebf95b43). The
stage was brought up over about a dozen runs in a copy of the tree, not kept,
whose decisions are below.

Patch points and cones
----------------------

The equivalence check compared B0's routed netlist with C0's synthesized one,
registers paired by name, ``scan_en`` at 0 and the new registers cut into
inputs. One sweep decided every compare point and left none undecided:

.. list-table::
   :header-rows: 1

   * - Patch points
     - Count
   * - Register data inputs in the engine
     - 83
   * - Register data inputs in the intake (tile-end handshake)
     - 8
   * - Clock-gate enables (the two buffers' configuration gates)
     - 2
   * - New registers (``pending_resolve_addr``, two ``resolve_addr``)
     - 96
   * - Scan pins, bank inputs, output ports
     - 0

Each point's cone was copied from C0's netlist down to registers, ports and
banks. A net of B0 was reused where the solver proved it equal to the cone's net,
so the copy stops early on shared logic::

    c0-patch: 189 points, 96 new registers, 902 gates copied, 270 nets shared and
    58 shared through an inverter (408 solver checks, 80 refused), 0 tie cells

The patched netlist was proved equal to C0's synthesized netlist before
placement::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming
    inputs held at constants: scan_en=0; control_rule: off ...

A copy with one copied AND2 turned into an OR2 failed the same proof (exit 1).

Placement and repair
--------------------

The 1,076 patch cells (980 gates and 96 scan flops) were placed beside their
fan-in and fan-out with every start cell locked, the new flops on the gated
clocks of their neighbours and stitched into the nearest core-clock chains, and
the 391 cells of the old cones that no longer drove anything were swept. The
117 spare islands followed. Repair ran in both modes at both corners on B0's
extraction, with the patch's new nets estimated.

.. list-table:: Worst slack in ps, setup / hold, flow's extraction
   :header-rows: 1

   * - Database
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - B0, under C0's constraints
     - +13.2 / +11.1
     - +202.1 / +9.6
     - +4,555.9 / +11.1
     - +5,198.2 / +9.6
   * - Patch placed, before repair
     - -958.0 / +1.3
     - +12.9 / -24.1
     - +4,556.0 / +1.3
     - +5,200.7 / -24.1
   * - C0, routed
     - +5.1 / +11.0
     - +204.6 / +6.4
     - +4,554.2 / +11.0
     - +5,199.6 / +6.4

Before repair, TNS was -91.6 ns (setup) and -248.5 ps (hold) over all scenes,
with 1,593 pins over 100 ps of transition, most of them on the patch's long
unbuffered nets. Repair added 878 buffers (41 for hold) and resized 211 start
cells. Detailed routing ended with 0 markers after three rounds; incremental
global routing first reported 238 tracks over on the changed nets and cleared
them itself. After the second round 4 pins were over 100 ps by up to 1.1 ps, and
the third round cleared them.

What the trial runs decided:

- Setup repair on the whole routed database resized 1,000 to 4,000 start cells,
  past the 0.5% bound on moved start cells. The repair is held to the cones of
  the failing endpoints.
- The first sign-off trial could not read the netlist: each spare island's tie
  cell and tie net had the same name (``spare_000_tie``). The net is now
  ``spare_NNN_low``.
- Sign-off's frozen check then failed ``clock_tree`` on 213 added sinks: the 96
  new flops and the 117 spare flops, which count as sinks although their clock
  pins are tied low. The level's configuration allows exactly these, with its
  reason.

Disturbance
-----------

From the own disturbance check against B0's final DEF::

    eco-disturbance: 189 patch points, 96 of them new in C0; their fan-in cones in B0 hold 2178 cells
    eco-disturbance: 162 of 88342 start cells moved, 0.18% (limit 0.5%); 211 resized; 0 in place with another status
    eco-disturbance: 391 start cells removed, 391 of them in the patch cones
    eco-disturbance: 2888 clock nets of B0, 96 new register clock pins on them
    eco-disturbance: 1954 cells added, and 1404 spares in 117 islands apart
    eco-disturbance: PASS 0 faults

No register, clock gate, macro or clock-network cell of B0 moved, was resized or
was removed, and no port, pin or the outline changed. Counted as sign-off counts
them, 219 start cells moved (162, and 57 resized cells that shifted), 0.24% of
its 91,293 placed cells.

Spare cells
-----------

117 islands of 12 cells, 1,404 cells and 133.1 um2, 1.01% of the 13,191 um2 of
cells at the time they were placed. Every spare is within 3.7 um of its grid
point, and no standard cell is farther than 22.9 um from an island. The grid,
island ``9*row + column``:

- Columns at x = 11.2, 44.9, 73.1, 101.3, 129.5, 157.8, 186.0, 214.2 and
  247.9 um.
- Rows at y = 8.2, 20.4, 32.5, 44.6, 56.7, 68.9, 81.0, 93.1, 105.3, 117.4, 129.5,
  141.6 and 153.8 um.

``runs/layout_c0.png`` shows the routed layout without wires, with the spare
cells in yellow and the patch's gates in magenta. The patch sits in the north
band and the pin channels beside banks [0][2] and [0][3], where the engine is
placed, with a few cells in the lane band by the intake.

Sign-off
--------

The sign-off command's record run of the level on this database (``make
signoff-c0-full SIGNOFF_ARGS=--record``, 7 cores, 100 minutes) ended::

    SIGNOFF PASS junedar_zs_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=55374 ... power_mw=141.95 period_ns=0.952 setup_slack_ns=0.014725
             hold_slack_ns=0.005801 timed_endpoints=83184 ... quad_interval_ratio=1.0013 ... eco_moved_share=0.0023989

It wrote C0's 22 rows of ``runs/signoff.csv``. The bench of that run was C0's
bench patch before the prepare-first and L2-reset phases were added. The
extended patch passed the design, bench, coverage and mutant checks on its own
(12 runs in 14.1 s of simulation, 100% of lines and branches, mutants 29 of 30
and 20 of 20 in control logic), and CI runs it from now on.

.. list-table:: Sign-off's figures, C0 against B0 (release 1.1 run)
   :header-rows: 1

   * - Figure
     - B0
     - C0
   * - Setup WNS, func SS / TT / FF (ps)
     - +22.8 / +141.8 / +202.9
     - +14.7 / +142.1 / +202.9
   * - Setup WNS, shift SS / TT / FF (ns)
     - +4.569 / +4.978 / +5.205
     - +4.565 / +4.977 / +5.203
   * - Hold WNS, func and shift, SS / TT / FF (ps)
     - +15.3 / +12.3 / +8.8
     - +14.3 / +12.7 / +5.8
   * - TNS, every mode and corner
     - 0
     - 0
   * - DRC beyond a stock block's, stock markers
     - 0, 30,339
     - 0, 30,742
   * - Router markers
     - 0
     - 0
   * - Static IR drop, VDD
     - 1.77% (12.4 mV)
     - 1.77% (12.4 mV)
   * - Power at TT on the workload (mW): clock, registers, other cells, banks
     - 10.49, 9.52, 9.68, 112.22; 141.91 in all
     - 10.49, 9.52, 9.71, 112.22; 141.95 in all
   * - Power by kind (mW): internal, switching, leakage, bank power the limits add
     - 63.57, 12.20, 2.14, 64.00
     - 63.58, 12.22, 2.15, 64.00
   * - Cells added, removed, resized, moved
     - 133, 0, 56, 3
     - 3,358 (1,404 of them spares), 391, 211, 219
   * - Placed cells, cell area
     - 88,326, 13,093 um2
     - 91,293, 13,399 um2
   * - Register clock skew, latency at SS (ps)
     - 32.8, 398.1
     - 32.8, 398.3
   * - Synthesized cells, registers
     - 53,949, 15,517 (A0's netlist)
     - 55,374, 15,613

The banks' power is the typical-only SRAM view with 4 mW a bank added, so the
bank rows and the IR drop are estimates.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF in functional mode, from
sign-off's reports (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``)::

    C0 setup, SS
      +14.7  u_resolve_lo bit 12 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[25]
      +20.1  u_resolve_lo bit 12 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[29]
      +24.2  g_lane[2] incoming_depth[3]      -> g_lane[2] result_sample[25]
      +24.5  u_depth_lo bit 14 (ctrl_clk)     -> u_tile_engine.pending_load_addr[30]
      +29.4  u_depth_lo bit 14 (ctrl_clk)     -> u_tile_engine.pending_load_addr[27]
    B0 setup, SS
      +22.8  u_resolve_lo bit 12 (ctrl_clk)   -> u_tile_engine.pending_end_addr[26]
      +24.7  g_lane[2] incoming_depth[3]      -> g_lane[2] result_sample[25]
      +27.4  g_lane[2] incoming_depth[3]      -> g_lane[2] result_sample[27]
      +27.8  u_resolve_lo bit 12 (ctrl_clk)   -> u_tile_engine.pending_end_addr[28]
      +28.1  u_depth_lo bit 14 (ctrl_clk)     -> u_tile_engine.pending_load_addr[27]
    C0 hold, FF
      +5.8   u_resolve_lo bit 18 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[10]
      +8.0   u_resolve_lo bit 31 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[23]
      +8.1   u_resolve_lo bit 12 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[4]
      +8.8   u_resolve_lo bit 11 (ctrl_clk)   -> u_tile_engine.pending_resolve_addr[3]
      +8.8   u_resolve_lo bit 9 (ctrl_clk)    -> u_tile_engine.pending_resolve_addr[1]
    B0 hold, FF
      +8.8   u_quad_intake.shd_pass_tag[1]    -> u_quad_intake.late_slot[6].depth_q[337]
      +8.9   u_quad_intake.issue[309]         -> u_quad_intake.late_slot[6].depth_q[259]
      +9.4   g_lane[1] incoming_depth[3]      -> g_lane[0] incoming_depth[0]
      +10.0  depth summary entry_far[13]      -> depth summary entry_far[3]
      +10.2  u_tile_store.clear_flag[1874]    -> depth summary entry_near[9]

What limits them:

- The new ``pending_resolve_addr`` takes the resolve base plus the tile
  offset from ``ctrl_clk``, which is the logic of B0's worst path into
  ``pending_end_addr`` (review row C11). The patch reuses B0's adder, whose
  net the solver proved equal, and adds its own gates and a hold buffer of B0
  after it. The path crosses between the clocks, so it carries 55 ps of setup
  uncertainty, and its ripple of full adders sets the slack.
- ``pending_load_addr`` is the same adder on the depth base, and the lane's
  depth compare and stencil update are one cycle of 24-bit compare, as in B0.
- Hold at FF: the short bits of the same adder into ``pending_resolve_addr``,
  with 35 ps of hold uncertainty between the clocks. The ECO's hold repair
  aims at 0 ps plus margin on the flow's extraction, and sign-off reads them
  at +5.8 ps. B0's worst hold paths are inside one clock and keep their slack.

Own checks
----------

All on the routed database, with the make targets of ``mk/c0.mk``:

- Spare cells and disturbance (``make check-c0``): PASS, as above.
- Scan shift through the 16 chains as the ECO stitched them (``make
  check-c0-scan``): ``clk: 15 chains of 966 to 977 flops, spread 1.1%``,
  SCAN-SHIFT PASS.
- Clocks (``make check-c0-clocks``), banks left out of the skew. On the flow's
  extraction it passed at SS and FF: ``clk: 14589 registers, insertion 377.3 to
  409.7 ps, mean 395.8 ps, skew 32.4 ps`` at SS, bank lead 38.8 to 50.2 ps (SS)
  and 21.0 to 29.6 ps (FF). On sign-off's extraction, which ``make signoff``
  reads, it passed at TT and FF and failed at SS by under 0.1 ps::

      clk: 14589 registers, insertion 379.8 to 412.6 ps, mean 398.2 ps, skew 32.8 ps
      FAIL bank_spread        16 banks, lead 33.9 to 49.0 ps, spread 15.0 ps (limit 15 ps)
      PASS clock_transition   0 pins over 100 ps, worst 59.2 ps at clock_skew_1628765/Y

  B0 reads 34.1 to 48.9 ps there. Bank [0][2], beside which the patch is
  placed, lost 0.2 ps of lead and bank [1][4] gained 0.1 ps, with no clock cell
  changed, so the new wires beside the bank's clock path are the likely cause.
  This is not traced yet, and the miss stands in ``signoff/pending``.
- SLVT 3.7% (3,420 of 91,293 cells), hold buffers 4.8% of cell area (7,719
  buffers, 642.3 um2), and B0's margins with 0 touches: PASS.
- Four-state reset of C0's RTL and of its routed netlist, each reset alone:
  PASS, 0 failures.
- Failing cases (``make check-c0-cases``, ``make c0-bench-cases``): every
  spare and disturbance case failed for its reason, and C0's bench failed on
  the one-image design (``the load of tile 25 read L2 at 1d00064000 before the
  tile end and store that it must follow``) and on the end-first design (``0
  of 24 quads in buffer 0 passed while the store of buffer 1 waited for its
  first AW``).

Hand-off views
--------------

``make views-c0`` wrote and checked every view of the database in 726 s on 6
threads. The timing models equal the flat timing within 0.002 ps at every
corner::

    views-liberty: junedar_zs_SS.lib at SS, latest arrival of 990 outputs 0.000 to 0.002 ps later than the flat design (limit 20 ps), latest 750.7 ps
    views-liberty: junedar_zs_SS_early.lib at SS, earliest arrival of 990 outputs 0.000 to 0.002 ps earlier than the flat design (limit 20 ps)
    views-sdc: junedar_zs_func.sdc stands alone, worst setup 16.02 ps and hold 14.23 ps at SS as under the committed SDC, 3 untimed endpoints in both
    views-gds: junedar_zs.gds, top cell junedar_zs alone, 1169922 placements, 310 cells, spans 259.092 x 162.000 um over the die of 259.092 x 162.000 um

The views' failing cases (``make views-cases``) were not run on C0.

Not run: the floorplan check, which reads a placed DEF and has none for C0, and
a release run of the level.
