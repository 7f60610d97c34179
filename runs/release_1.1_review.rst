Review of release 1.1: the power split and the speed grade's clock skew
=======================================================================

The review of release 1.1 left two findings. The power rows of the README and
of the release records do not add up to the total, and the speed grade's
register clock skew at SS rose from 44.6 ps (run 26) to 51.4 ps (run 27)
without a trace (``runs/speed_grade.rst``). This record answers both. Nothing in the flow or the databases was changed, and sign-off was not run
again. The clock check now leaves the banks out of its register skew, as it
meant to.

What we read and ran:

- Power: sign-off's own files of the release 1.1 run (a clean clone of
  dfd2a81): ``build/signoff/<level>/report.json``, and in ``build/signoff/<level>/power/``
  the instance table ``instances.tsv``, the ``GROUP`` lines of ``clocks.log`` and
  ``power.tcl``, with ``power.macro_mw`` from ``signoff/<level>.limits.toml``. A
  script of ours sums them the way sign-off's power check does.
- Skew: a trace script of ours (laypnr, 4 threads) on run 27's tree database
  (``build/junedar_zs_1150/cts/4_cts.odb``, placement estimate) and on its final
  database with the flow's extraction (``final/6_final.odb`` and
  ``6_final.spef``), each also with the bank taps cut from the register tree; the
  project's clock check ``checks/clocks.tcl``, unchanged, on the same final DEF
  and on both tree DEFs; and one rebuild of the speed grade up to the tree, from
  ``git archive 7faa4b7`` (the commit before 05e85b1), with ``make cts
  LEVEL=junedar_zs_1150 THREADS=4`` in a copy outside the repository (17
  minutes), whose tree database took the same trace. Run 26's routed database
  is not kept and was not rebuilt.

The trace scripts and their outputs were kept outside the repository.

Power split
-----------

Sign-off measures power on the workload bench at TT in functional mode
(``test=workload``), one row per instance in ``power/instances.tsv``, and then
adds ``power.macro_mw`` (4.0 mW in A0 and B0, 4.4 mW in the speed grade) to each
of the 16 banks. Its figures come from that table in two ways:

- ``internal_power_mw``, ``switching_power_mw`` and ``leakage_power_mw`` are the
  sums of the table's three columns over every instance, the banks' Liberty
  power included, and without the added bank power.
- ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw`` and
  ``macro_power_mw`` are the instance totals by group, with the added bank power
  in ``macro``, and they sum to ``power_mw``.

The groups are sign-off's: clock is every instance whose output carries a clock
(tree buffers, clock gates, the bank taps and root delays), sequential the
15,517 registers, macro the 16 banks, and combinational the rest (fill, decap
and tap cells count 0). The pad group is 0 in every level and is left out. The
kinds add up to the total only with a fifth column, the bank power that the
limits add and that has no kind.

The tables split each level by group and kind, in mW. Each figure is rounded to
the microwatt, up or down so that every row and column adds up to sign-off's
total; no printed figure is more than 0.8 uW from the unrounded sum of the
instance table. The unrounded sums equal the figures of ``report.json`` to
1 nW.

A0 (``junedar_zs``, run 11, 952 ps), sign-off's total 141.900605 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Added bank power
     - Total
   * - Clock
     - 5.814
     - 4.656
     - 0.016
     - 0
     - 10.486
   * - Sequential
     - 9.032
     - 0.490
     - 0.009
     - 0
     - 9.531
   * - Combinational
     - 3.261
     - 6.353
     - 0.051
     - 0
     - 9.665
   * - Macro (16 banks)
     - 45.459
     - 0.697
     - 2.063
     - 64.000
     - 112.219
   * - Total
     - 63.566
     - 12.196
     - 2.139
     - 64.000
     - 141.901

B0 (``junedar_zs_b0``, the ECO on run 11, 952 ps), sign-off's total 141.907702 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Added bank power
     - Total
   * - Clock
     - 5.814
     - 4.656
     - 0.016
     - 0
     - 10.486
   * - Sequential
     - 9.032
     - 0.483
     - 0.009
     - 0
     - 9.524
   * - Combinational
     - 3.265
     - 6.363
     - 0.051
     - 0
     - 9.679
   * - Macro (16 banks)
     - 45.459
     - 0.697
     - 2.063
     - 64.000
     - 112.219
   * - Total
     - 63.570
     - 12.199
     - 2.139
     - 64.000
     - 141.908

Speed grade (``junedar_zs_1150``, run 27 with its hold ECO, 869 ps), sign-off's
total 157.720768 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Added bank power
     - Total
   * - Clock
     - 7.197
     - 5.318
     - 0.016
     - 0
     - 12.531
   * - Sequential
     - 9.888
     - 0.393
     - 0.009
     - 0
     - 10.290
   * - Combinational
     - 4.115
     - 7.649
     - 0.134
     - 0
     - 11.898
   * - Macro (16 banks)
     - 49.743
     - 0.796
     - 2.063
     - 70.400
     - 123.002
   * - Total
     - 70.943
     - 14.156
     - 2.222
     - 70.400
     - 157.721

Sign-off's lines for the speed grade, and one bank's row of its table (watts)::

    pass total 157.7 mW on the run test=workload, mode func, corner TT
    u_tile_store.g_buffer[0].g_bank[0].u_ram.u_ram  fakeram_256x64  0.0031089538  8.008e-05  0.000128899  0.0033179345

Where the earlier figures came from. Every power figure of the README and of
``runs/release_1.1.rst`` is one of sign-off's ``report.json`` figures: 141.9 mW
is ``power_mw``, the banks' 112.2 and 123.0 mW are ``macro_power_mw``, and the
"cell internal, switching, leakage" of 63.6, 12.2 and 2.14 mW (A0) and 70.9,
14.2 and 2.22 mW (speed grade) are ``internal_power_mw``,
``switching_power_mw`` and ``leakage_power_mw``. Run 26's 70.9, 14.0 and
2.2 mW (``runs/speed_grade.rst``) were summed from the same columns of that
run's instance table. None of them comes from the flow's own ``report_power``
in ``6_finish.rpt``, which times the slow and fast corners with the tool's
default activity and no added bank power (A0 140 mW, speed grade 168 mW at the
slow corner, another window), and none comes from another workload.

Why they did not add up. The three kind figures are not cell power: they hold
the banks' own Liberty power (48.2 mW in A0, 52.6 mW in the speed grade), and
they leave out the bank power that the limits add (64.0 and 70.4 mW). So the
kinds sum to 77.9 mW against 141.9 mW in A0, and the banks plus the kinds come
to 190.1 mW (210.3 mW in the speed grade), which counts the banks' Liberty power
twice. The cells alone (clock, sequential and combinational) draw:

.. list-table::
   :header-rows: 1

   * - Cells only, mW
     - A0
     - B0
     - Speed grade
     - Speed grade against A0
   * - Internal
     - 18.107
     - 18.112
     - 21.200
     - +17.1%
   * - Switching
     - 11.499
     - 11.501
     - 13.360
     - +16.2%
   * - Leakage
     - 0.076
     - 0.076
     - 0.159
     - +110%
   * - Total
     - 29.682
     - 29.689
     - 34.719
     - +17.0%

So the speed cost in cell power is +17%, not the +11.6% and +16.1% of
``runs/release_1.1.rst``, and cell leakage doubles with the SLVT share (9.5%
against 3.2%); the +3.9% of leakage was almost all the banks' 2.06 mW, the
same in both levels. The banks' +9.6% is 6.4 mW of added power (4.0 to 4.4 mW
each) and 4.4 mW of Liberty power, whose internal part scales with the clock
(x1.094 against 952/869 = 1.096).

Sign-off adds ``power.macro_mw`` to each bank's Liberty power rather than
putting it in its place ("added to each instance of this macro", sign-off's
documentation), so each bank counts at 7.01 mW in A0 and B0 and 7.69 mW in the
speed grade, in the total and in the static IR drop. The README's "banks
123.0 mW at 4.4 mW each" and the specification's 4 and 4.4 mW per SRAM name only
the added part. This is on the safe side of the IR limit; we have changed
nothing.

The speed grade's clock skew
----------------------------

The figure is the project's clock check (``checks/clocks.tcl``), on run 27's
routed database with the flow's extraction. Run again on the release run's
``final/6_final.def`` and ``6_final.spef`` at SS it printed the figures of
``runs/speed_grade.rst``::

    clk: 14509 registers, insertion 347.4 to 398.8 ps, mean 383.9 ps, skew 51.4 ps
    PASS bank_spread        16 banks, lead 28.7 to 36.8 ps, spread 8.1 ps (limit 15 ps)

The 14,509 pins are the 14,493 flops of ``clk`` and the 16 banks. The check
means to leave the banks out ("Registers only: SRAMs are hung on the tree ahead
of their registers"), but it drops cells whose ``is_macro`` property is true,
and the timer sets that only from Liberty's ``is_macro_cell``, which
``fakeram_256x64.lib`` does not have. So the earliest "register" is a bank,
clocked 28.7 to 36.8 ps ahead of its registers on purpose, and the skew is the
latest flop against the earliest bank. Sign-off's own ``clock_skew_ns``, which
leaves out every block master and takes the largest spread over its modes and
corners, is 28.5 ps (release 1.1 run, its extraction); our trace of the
flops alone on the flow's extraction gives 28.7 ps at SS.

Run 27's routed database at SS (trace on ``6_final.odb`` with ``6_final.spef``;
it matches the check to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Pins
     - Earliest
     - Latest
     - Spread
   * - All 14,509, as the check counts them
     - 347.3 ps, bank [0][6]
     - 398.8 ps, ``u_depth_summary.g_buffer[1].g_region[4].entry_far[13]``
     - 51.5 ps
   * - 16 banks
     - 347.3 ps
     - 352.6 ps
     - 5.3 ps
   * - 14,493 flops
     - 370.1 ps, ``u_quad_intake.early_entry[0].coverage_q[2]``
     - 398.8 ps, as above
     - 28.7 ps
   * - Flops, bank taps cut from the tree
     - 370.1 ps
     - 395.0 ps, ``u_depth_summary.u_load_bounds.stage_near[13]``
     - 24.9 ps

The earliest pin, bank [0][6], is fed through the tree to
``clkbuf_leaf_17_clk`` (294.9 ps), then its tap ``clock_skew_2440810``
(BUFx12f beside that buffer, 316.1 ps) and its pin buffer
``clock_skew_2540811`` (BUFx8, 82 um away at the bank's pin, 369.7 ps at its
output). The latest flops are the 32 entry registers of
``u_depth_summary.g_buffer[1].g_region[4]``, on the branch
``clkbuf_12_10_0_clk`` (292.9 ps), ``clkbuf_13_4__f_clk``,
``clkbuf_leaf_57_clk``, the clock gate ``u_entry_gate.u_icg`` (ICGx2,
356.8 ps) and three buffers below it. The net ``clknet_12_10_0_clk`` carries the
taps of four banks, [0][0], [0][1], [1][0] and [1][1], beside its one tree
buffer. Four BUFx12f inputs (2.26 fF each at SS) on a net that had one load
take the edge at its driver from 8.9 to 18.4 ps, and the 32 flops under it
arrive up to 7.0 ps later than with the taps cut (1,837 flops move at all).
Cutting the taps removes only their pins here, since the extraction keeps the
wire, so 7.0 ps is a floor.

What changed between runs 26 and 27. Commit 05e85b1 set two settings of the
post-tree script for the speed grade and nothing else: the clock gates are
raised to x2 before the banks are aimed (``GATE_DRIVE_BEFORE_BANKS``), and each
bank's pin buffer is stepped through eight sizes (``BANK_PIN_TRIM``). The
rebuild of the commit before it repeated run 26 up to the tree: the synthesized
netlist has run 27's sum (7e05d054), the placed DEF is the release run's byte
for byte, the tree builder made the same 2,499 buffers ("Latency 393.8 -
418.8 ps, skew 25.0 ps" in both logs), and the post-tree script printed run 26's
record: mean register latency 425.5 ps when the banks were aimed, bank [1][7]
4.3 ps late with a second pin buffer, the same 225 gates raised. Its clock
check on the tree fails the bank spread at SS (15.8 ps), as run 26 did after
routing.

Both trees at SS, with the flow's placement estimate (trace on the two
``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (rebuilt)
     - Run 27
   * - All pins, as the check counts them
     - 356.4 to 402.4 ps, 46.0 ps
     - 353.3 to 404.1 ps, 50.8 ps
   * - Earliest pin
     - bank [0][5]
     - bank [1][2]
   * - 16 banks
     - 356.4 to 372.6 ps
     - 353.3 to 361.1 ps
   * - Flops
     - 377.7 to 402.4 ps, 24.7 ps
     - 378.6 to 404.1 ps, 25.5 ps
   * - Latest flop
     - ``g_lane[5].u_lane.incoming_depth[2]``
     - ``g_lane[5].u_lane.incoming_depth[10]``
   * - Flops, bank taps cut
     - 377.7 to 401.6 ps, 23.9 ps
     - 378.6 to 401.6 ps, 23.1 ps
   * - ``g_region[4]`` entry registers, latest
     - 395.3 ps (393.4 cut)
     - 401.3 ps (393.8 cut)

With the taps cut the two register trees are the same: 14,111 of the 14,493
flops within 1 ps of each other, none more than 2.3 ps, mean +0.1 ps. Every
difference between the runs' skew comes from the banks and their taps, at both
ends:

- The earliest end. The banks are aimed at the mean latency of their registers
  less 35 ps. In run 27 that mean is taken after the gates are raised, 6.6 ps
  earlier (418.9 against 425.5 ps on the flow's estimate), and the pin buffer is
  then sized towards the aim, early rather than late: seven banks took a BUFx8
  instead of the BUFx6f, and bank [1][7] lost its second buffer. Fifteen of the
  16 banks came 3.9 to 14.5 ps earlier on the tree, and the earliest bank
  3.1 ps earlier.
  That is the fix of 05e85b1 itself: the leads at SS rose from 14.5 to 30.1 ps
  to 28.7 to 36.8 ps after routing.
- The latest end. A tap hangs on the tree net whose expected arrival lands
  nearest the aim, and the earlier aims picked other nets: in run 27 four
  banks share ``clknet_12_10_0_clk``, two ``clknet_12_5__f_clk`` (one in run
  26), two ``clknet_leaf_20_clk``. The tap search weighs arrival and distance
  only, not the registers under the net or the taps already on it. On the tree
  this made the ``g_lane[5]`` flops under ``clknet_12_5__f_clk`` 1.7 ps later
  and the ``g_region[4]`` flops 6.0 ps later; after routing the latter are the
  latest of all.

The banks' taps by run (tree net that drives the tap):

.. list-table::
   :header-rows: 1

   * - Banks
     - Run 26
     - Run 27
   * - [0][0], [0][1]
     - ``clknet_13_9__f_clk``
     - ``clknet_12_10_0_clk``
   * - [1][0], [1][1]
     - ``clknet_leaf_43_clk``, ``clknet_13_5__f_clk``
     - ``clknet_12_10_0_clk``
   * - [0][2], [0][3], [0][4], [0][5]
     - ``clknet_13_4__f_clk``, ``clknet_leaf_30_clk`` (two), ``clknet_leaf_29_clk``
     - ``clknet_13_2__f_clk``, ``clknet_13_10__f_clk``, ``clknet_leaf_29_clk``,
       ``clknet_13_3__f_clk``
   * - [0][6], [0][7]
     - ``clknet_12_5__f_clk``, ``clknet_12_4__f_clk``
     - ``clknet_leaf_17_clk``, ``clknet_leaf_20_clk``
   * - [1][2], [1][3], [1][4]
     - ``clknet_leaf_24_clk``, ``clknet_leaf_41_clk``, ``clknet_leaf_17_clk``
     - ``clknet_leaf_26_clk``, ``clknet_leaf_19_clk``, ``clknet_leaf_20_clk``
   * - [1][5], [1][6], [1][7]
     - ``clknet_leaf_17_clk``, ``clknet_12_1__f_clk``, ``clknet_12_4__f_clk``
     - ``clknet_12_5__f_clk``, ``clknet_12_4__f_clk``, ``clknet_12_5__f_clk``

From run 27's post-tree log::

    Clock tree: 225 clock gates raised to x2, mean register latency clk 418.9 ps, ctrl_clk 248.3 ps
    Clock tree: u_tile_store.g_buffer\[0\].g_bank\[0\].u_ram.u_ram tapped from clknet_12_10_0_clk, 167 registers at 419.2 ps, bank at 380.7 ps

How much of the routed rise of 6.8 ps falls at each end we cannot measure
without run 26's routed database. On the tree it is 3.1 ps at the earliest end
and 1.7 ps at the latest (4.8 ps in all) with the flow's estimate. The clock
check's own estimate, which prices clock wires as M5, reads the two trees at
50.6 and 52.3 ps, all of it at the earliest end, so the split on the tree
depends on the estimate. Reasoning from run 27's routed figures: with the taps
cut the two trees agree, and run 26 had no tap on ``clknet_12_10_0_clk``, so its
latest flop after routing lay near 395 to 396 ps, and its earliest bank near
351 ps for the recorded 44.6 ps. That puts about 3 ps of the rise at the latest
end and about 4 ps at the earliest. This is an inference, not a measurement.

What the rise means. The flops' own skew hardly moved (24.7 and 25.5 ps on the
tree; 28.7 ps routed in run 27, 24.9 ps of it without the taps). The banks'
lead is judged by its own rows and passed. The figure of 51.4 ps is judged by
nothing (the check prints it), and sign-off's timing, which met setup and hold
in every mode and corner, includes the 7 ps that the taps add to the
``g_region[4]`` registers. Two things follow:

- The clock check's skew and insertion figures counted the banks. It now
  leaves them out by master (``ref_name == fakeram_256x64``), which reads run
  27 at 370.1 to 398.8 ps, 28.7 ps at SS. The mean moves by less than 0.1 ps,
  so the balance of the two clocks is not affected. A0's and B0's recorded
  figures counted their banks the same way. The check prints skew without a
  limit, so no verdict of a release changes.
- The tap search can stack taps on one net above a gated branch. Weighing the
  registers under a net, or allowing one tap a net, would keep the 7 ps off the
  ``g_region[4]`` registers; it would move the leads and needs a run of its own.

What this review does not cover
-------------------------------

- Run 26's routed database was not rebuilt, so its routed split of the skew is
  inferred, as above.
- The trace ran at SS only; the check's TT and FF figures count the banks in
  the same way.
- Sign-off was not run again; every power figure is read from the release 1.1
  run's files.
- ``runs/index.rst`` and the README are not changed by this record.
