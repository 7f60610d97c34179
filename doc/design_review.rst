===================
Design review
===================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the specification
carries its fix. A later change to the architecture is reviewed the same way and
added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A depth read quotes the tag of an early test that has already retired.
       At one quad per two cycles a 64-entry tag wraps in 128 cycles, so the
       read finds another quad, or a buffer that is being flushed.
     - high
     - A depth read quotes a late tag only. The rasterizer sends every quad
       whose shader reads depth as a late reservation, and the slot stays open
       until its late test.
     - test=ordering (reads across a tile end), bench assertion that every read
       names an open slot, model/ordering_messages.m
   * - R2
     - One late reservation stays open for a 300-cycle shader round trip.
       Early tests on other pixels fill the in-order table behind it, and the
       rate falls to one quad per 4.7 cycles with no same-pixel hazard.
     - high
     - Early tests hold no table entries. Late reservations live in 8 slots
       ordered by an age matrix. Late-tested quads run at up to 8 per round
       trip, which the specification states.
     - test=workload (one long-open reservation on another pixel, one quad per
       two cycles held)
   * - R3
     - Reads for late quads 11 and 12 fill both read parking slots and wait on
       quad 10. The read of quad 10 is refused, so its late test never comes.
     - high
     - A pending flag and sample in each late slot. ``shd_zread_ready`` never
       drops outside reset. One flag per sample since R17.
     - model/ordering_messages.m, model/intake_pipeline.m, test=ordering
       (reads in reverse order)
   * - R4
     - Two parked late tests blocked by one open reservation take the check
       in turn every cycle, and the hazard-free early head is not checked for
       a whole round trip.
     - medium
     - Even check cycles belong to the early head, odd ones to the late slots
       and reads in round-robin order.
     - model/intake_pipeline.m (liveness), test=ordering (blocked late tests
       beside a hazard-free early stream)
   * - R5
     - With preserved depth at 4x, the 1,024-beat load starts only when the
       next tile's first quad reaches the head, so a 256-quad tile takes at
       least 1,536 cycles.
     - medium
     - A tile prepare lets the engine fill the idle buffer while the current
       tile renders, and a tile end swaps buffers.
     - test=tiles (gap at each tile end over loaded tiles)
   * - R6
     - On a cleared quad, T1 covers pixel 0 and T2 pixel 1, so T2 reads before
       T1 writes. Writing all banks loses T1's depth. Writing only covered
       banks clears the flag and uncovers the previous tile's words in banks 2
       to 7.
     - high
     - Per-bank write enables from the pixel mask. The first write to a flagged
       quad writes all banks (clear value where not covered), and the check
       treats a flagged position as covering all four pixels. Replaced by
       per-pixel flags in R20.
     - test=ordering (two disjoint-pixel quads on a fresh clear, then a third
       on an untouched pixel)
   * - R7
     - Six W beats of a 16-beat flush have gone when ``rst_n`` falls. After the
       reset the next flush's first ten beats complete the old burst at the
       old address, and leftover R beats of an old load fill a new tile.
     - high
     - ``l2_port`` stays out of a core reset alone. It completes the open write
       burst with WSTRB 0, drops remaining R beats and B responses, holds new
       AR and AW until drained, and resets only when both resets are asserted.
       Since R18 it resets only with L2's own reset.
     - test=resets (core reset in mid-burst against an L2 model that checks
       burst framing)
   * - R8
     - The tile engine's clock-gate enable is unknown at power-up, so its flops
       never take their reset values and ``l2_awvalid`` stays unknown.
     - high
     - The synchronized reset is ORed into every clock-gate enable, and control
       state is on ungated clocks.
     - Four-state reset simulation (no control output unknown after reset)
   * - R9
     - A quad accepted just before a control reset takes effect issues with
       reset-value state. Parked late tests use a rewritten entry. The late
       test carried no state index or face.
     - medium
     - The state entry and face are copied at acceptance, into the early queue
       or the late slot.
     - test=resets (state rewrite and control reset with quads and late tests
       in flight)
   * - R10
     - At ``LANES = 8`` the second slot reads at edge 4 or 5 and the mask reaches
       the port at edge 9. The throughput goal was worded for 16 lanes.
     - medium
     - Slots split by sample pair (even banks, then odd banks), no separate
       pass-mask register. The goal is ``quad_cycles = quads x 32 / LANES``.
     - test=latency at the ``LANES`` built, and the goal in sign-off
   * - R11
     - 29k cells in a 243 x 30 um lane band is 64% on average and about 97% in
       the centre. About 770 wires cross a cut east of the intake against about
       820 usable M4 and M6 tracks.
     - high
     - Bands of 16, 42, 44, 42 and 8 um, the widest buses on M6 over the macro
       rows, the early queue west and the late slots east.
     - First placed run, runs/ (density map and global-route overflow)
   * - R12
     - At SS an x1 driver reaches 100 ps at about 6 fF and 140 ps at about 9 fF.
       Repaired only to 140 ps, one flop in fourteen with such a net uses the
       whole 2% (about 1,040 touches) before any hold fix at 10 ps.
     - high
     - A0's repair targets about 100 ps on data nets with a hold margin, and A0
       is timed against the B0 limits before it is closed, counting the
       touches.
     - B0-limits timing of run 11's routed A0 database and the B0 ECO on it
       (the closure record in runs/): no hold miss, 19 transition misses, 192
       touches (0.22%)
   * - R13
     - A 10 um macro pin channel less the row halos leaves 6 um rows, which the
       stock tap step skips, so bank registers there lie over 30 um from a tap.
     - medium
     - The floorplan script places a tap in every channel row.
     - ``signoff run --early`` in CI, first placed run, runs/
   * - R14
     - A core reset alone restarts the expected late tag at 0 while the
       rasterizer carries on at 5, and clears the open-slot count while the
       shader core still holds 8 late quads.
     - medium
     - ``rst_n`` is also the reset of the shader core and the rasterizer, as
       the integration notes state.
     - test=resets (mid-traffic core reset with the rasterizer and shader
       models reset with it)
   * - Not taken
     - Proposed fix for R3: reserve a late slot for the oldest open
       reservation.
     - none
     - Not taken. The late port cannot reorder, so that reservation's test can
       sit behind another in the shader core's queue, and the reserved slot
       would not prevent the deadlock. Every reservation has its own slot
       instead.
     - model/ordering_messages.m

Second review
=============

A second review of the plan, by reading only, raised the cases below. Each was
given a directed test or timing check, run on the RTL frozen at 9ce9575, and
fixed at its cause. The changed rules were then reviewed once more, and the
points it raised are settled in the specification (R21 to R24).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - Pass 1 renders tile 5 in buffer A and flushes it at its end. Pass 2's
       prepare loads tile 5 into the idle buffer B at once, so it reads L2
       before pass 1's depth is written, and pass 2 tests against stale depth.
     - high
     - A load whose image overlaps the image that the render buffer's end
       operation will write waits until that buffer has ended and its store
       has had its last B response. Other loads start as before.
     - test=l2 (ordered loads)
   * - R16
     - A late reservation (ALWAYS, depth write) is accepted over stored depth
       0.3. The rasterizer reads far = 0.3 for the region and culls a LESS quad
       at 0.5 that passes against the reservation's 0.9. A lookup during a load
       read a partly loaded tile.
     - high
     - While a test accepted up to the lookup's edge has not reached the
       summary, the lookup returns near 0x0000 if the test can lower a depth and
       far 0xFFFF if it can raise one, judged from its compare function. The
       lookup follows every accepted tile end, and returns 0x0000 and 0xFFFF
       while the buffer is not ready.
     - test=inflight (summary bounds)
   * - R17
     - The shader core reads samples 0 and 2 of tag 3 in consecutive cycles.
       The slot's single pending flag keeps only the second, one return comes
       without a sample number, and the shader waits for ever.
     - high
     - One pending flag per sample in each slot, and ``shd_zret_sample`` on
       every return. A repeated read of an unanswered tag and sample is a
       protocol error.
     - test=inflight (reads of several samples)
   * - R18
     - A core reset with 10 R beats and a half-sent write burst open, then a
       control reset before the drain ends. Both resets cleared ``l2_port``,
       so L2 completed the old burst with the next burst's data and the old R
       beats filled the next load.
     - high
     - ``l2_port`` resets only with the new port ``l2_rst_n``, L2's own reset.
       Core and control resets in any overlap leave it draining.
     - test=l2 (core, control and L2 resets in every overlap)
   * - R19
     - ``ctrl_clk`` reaches its pin 40 ps after ``clk``. A status path from
       ``clk`` into ``ctrl_clk`` with 5 ps of hold slack fails by 30 ps, while
       block sign-off sees ideal, aligned ports.
     - high
     - The pins may differ by up to 25 ps either way, which the integration
       notes require of the chip. Every path between the two clocks carries
       25 ps more setup and hold uncertainty, in both modes.
     - sign-off timing in both modes
   * - R20
     - On a fresh clear a late reservation covers pixel 0 and a younger early
       test pixel 1. The per-quad flag made the early test wait for the whole
       shader round trip, and two early tests on disjoint pixels ran 6 cycles
       apart instead of 2.
     - medium
     - One clear flag per pixel (2 x 1,024). A write-back writes both banks
       of each covered pixel and clears only their flags, so the flags leave
       the ordering check.
     - test=inflight (disjoint quads on cleared pixels),
       model/intake_pipeline.m
   * - R21
     - A load held behind a store is followed by a control reset. Had the
       engine copied the pass configuration when the load started, it would
       have read reset values and loaded from address 0.
     - medium
     - None needed in the RTL: the engine copies the configuration when it
       takes the prepare, and the specification now says so.
     - test=l2 (a control reset on a load held behind its store, before the
       tile end and with the store half written)
   * - R22
     - An L2 reset alone during a load after 300 of 1,024 R beats. The port
       dropped its counts and the engine waited for ever for the other beats.
     - medium
     - The port completes every burst that the engine has open, with zero data
       and error responses, so the operation ends with ``ERROR`` set.
     - test=l2 (L2 reset alone in a load and in a flush)
   * - R23
     - The L2 port's valids and readies stayed live for the first three edges
       of an L2 reset, so a beat could be taken with the port's logic in reset.
     - medium
     - The five valid and ready outputs fall from the synchronizer's output,
       like the core readies, and the integration notes give the three edges.
     - test=l2 (the port is checked quiet from edge A+3)
   * - R24
     - A depth read for a new reservation of tag 3, sent while the previous
       tag-3 slot is still open, is served against the previous quad.
     - low
     - The shader core sends nothing for a reservation before it has received
       the previous ``shd_pass_*`` of that tag, as the integration notes and the
       protocol errors state.
     - The bench's shader model keeps the rule; its assertion flags a read of
       a slot that is not open

Speed grade review
==================

The plan of the 1,150 MHz speed grade (specification, section Speed grade
junedar_zs_1150) was reviewed in the same way, and the rows below come from that
review. The specification, the level's limits and its flow settings carry the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A netlist 2% larger sized its own die, 260.28 x 162.54 um (42,306 um2,
       1.601:1). It passed both the die-area and the aspect-ratio goal, yet no
       longer fits A0's slot of 259.092 x 162.000 um.
     - high
     - Width and height goals in the level's limits (``die_width_um`` 259.08
       to 259.10, ``die_height_um`` 161.99 to 162.01), and the floorplan
       script takes A0's die for this level instead of sizing one.
     - sign-off's goals check, and the floorplan check's die rule
   * - S2
     - With the die fixed, 52% starting utilization holds only while the
       netlist grows by less than about 4%. A netlist of more than about
       10,055 um2 of cells (flops as scan flops), against the freeze's
       9,645 um2, starts above 53%.
     - medium
     - The floorplan check holds 52 +/- 1%. A miss is listed in
       ``signoff/pending`` with its figure and cause, and the die stays.
     - the floorplan check (utilization rule)
   * - S3
     - An RTL edit in ``rtl/`` for a speed path is read by A0's synthesis
       too. A0 is synthesized again and its database moves, even when the new
       netlist is equivalent, so release 1.0 no longer rebuilds to its files.
     - high
     - The speed grade's RTL changes are patches that make applies to a copy
       of ``rtl/`` for this level alone. ``rtl/`` stays as at 28b1410, and
       release 1.0 is shown unchanged by sha256.
     - the release run's sha256 comparison of A0's synthesized netlist and of
       the A0 and B0 final DEFs
   * - S4
     - A period of 0.870 ns is 1,149.4 MHz, below the 1,150 MHz bin.
     - medium
     - ``clk`` is 0.869 ns (1,150.7 MHz) and ``ctrl_clk`` 1.738 ns.
     - the level's limits and constraints (sign-off's sdc check against the
       limits' periods)
   * - S5
     - The plan's upper bound on the bank clock lead came from the bank with
       the worst setup slack, 44.4 + 75.8 = 120 ps in run 11. The bound is the
       least slack plus lead over all 16 banks. Run 11 only shows each bank at
       75.8 ps or more with a lead of 38.0 ps or more on the flow's
       extraction, so at 869 ps the data guarantee 75.8 + 38.0 - 83 = 31 ps,
       not 37 ps. The plan also mixed the flow's extraction with sign-off's.
     - high
     - The range is derived again for each bank from the level's own routed
       run, on sign-off's extraction: the least setup slack plus lead at SS
       and the least lead less hold slack at FF.
     - the own clock check at SS and FF, with the range of the specification,
       section SRAM clock lead at 869 ps
   * - S6
     - The FF window of 8 to 21 ps was 13 ps wide for a spread of up to 15 ps,
       and the leads do not scale by one ratio between corners (run 11: 1.99
       at the low end, 1.70 at the high end). A bank at 19 ps at SS would read
       about 5 ps at FF and fail the derived hold minimum.
     - high
     - As S5: the FF bounds come from FF paths of each bank, not from a ratio
       of SS figures, and the flow's aim is set inside the derived window.
     - the own clock check at FF
   * - S7
     - The port budgets at 869 ps left out the clock-tree derate that the
       register-to-register budget counts. Each port path pays 5% of its
       register's clock path, 0.05 x 398 = 20 ps at SS, so an L2 output has
       about 234 ps for its buffer and wire, not 254.
     - medium
     - 20 ps is taken off every row of the port budget table.
     - sign-off's slack check, which times every port path with the derates
   * - S8
     - The plan said that no target is relaxed, yet the level signs off the
       ports at 347, 393, 475, 434 and 868 ps instead of the 380, 430, 520, 475
       and 950 ps of release 1.0. A rasterizer that meets 380 ps at 1,150 MHz
       leaves the block 33 ps less than it was closed to.
     - medium
     - The specification states the scaled port delays as the speed grade's
       own, and the integration notes list them as what the neighbours must
       meet at 1,150 MHz. The level's limits hold them.
     - the integration notes, section on the speed grade
   * - C1
     - The C0 bench grows the locked bench in place with the new phases. The
       lock check compares ``tb/`` and ``model/`` with the locked files, so it
       fails at every level, and A0, B0 and the speed grade no longer run the
       bench that they were signed off with.
     - high
     - C0's bench and model are the locked files with a patch of additions
       only (``eco/c0_bench.patch``), which make applies with C0's RTL patch
       to copies named by C0's design file. ``tb/`` and ``model/`` stay as
       locked.
     - sign-off's lock check at every level, and C0's bench runs on the
       patched copies
   * - C2
     - A new bench run for each new case takes the bench past twelve runs,
       which sign-off refuses, since the bench already has twelve.
     - high
     - The cases are new phases of existing runs in C0's copy: tiles,
       ordering, axi and resets.
     - sign-off's design and bench checks on C0
   * - C3
     - Reading each quad once for both streams gives its resolve beat before
       the resolve burst that takes it may start, because 16-beat write bursts
       never interleave. Up to 15 resolve beats (1,920 bits of new flops) would
       wait around the engine.
     - high
     - Each quad is read twice, once for its four flush beats and once for its
       resolve beat. The banks of the ended buffer have no other user, so the
       second read costs no cycles.
     - C0's tiles run (both images of each sample count and format)
   * - C4
     - An ECO that copies only the changed registers' data cones misses a
       changed clock-gate enable. The engine's ``quad`` and
       ``write_beat_data`` registers are captured through gates whose enables
       follow the operation, so their data cones stay the same while their
       capture changes.
     - high
     - Patch points come from an endpoint comparison of B0's netlist with C0's
       synthesized netlist at register data inputs, clock-gate enables, scan
       pins, macro inputs and output ports, and the patched netlist is proved
       equal to C0's synthesized netlist before placement.
     - the ECO stage's proof, and sign-off's equiv and rtl checks on C0
   * - C5
     - CI ran only A0's function checks, so C0's changed RTL and bench would
       land untested.
     - medium
     - CI runs C0's lock, design, bench, coverage and mutant checks and its
       early sign-off side by side with A0's.
     - CI (``make ci``)
   * - C6
     - Buffer A ends with flush and resolve, and the prepare of the next tile
       into A waits. Tile N+1 renders in B in 512 cycles and ends. When A's
       store ends, both B's end and A's prepare wait, and the engine takes the
       end first, so A is ready only after B's whole 1,550-cycle store. A clear
       pass then runs at about 1,850 cycles a tile where the engine needs
       1,560.
     - high
     - C0 starts a prepare that can start (its buffer empty, no store ahead of
       its load) before a waiting tile end of the other buffer. A load that
       must wait for that store still lets the end go first.
     - C0's tiles run (back-to-back flush-and-resolve tiles, ready edge of the
       prepared buffer)
   * - C7
     - The plan gave the length of the tile end as about 1,550 cycles, which
       no test can hold, and the interface claimed 0.8 beat per cycle for a
       resolve, which reads one quad every second cycle (B0 measures 256 beats
       in 520 cycles).
     - medium
     - Bounds from the engine's start with a one-cycle L2: flush at most 1,040
       cycles, resolve at most 530, flush and resolve at most 1,580. The
       interface row for a resolve is corrected to one beat per two cycles.
     - C0's tiles run
   * - C8
     - An L2 reset during the flush stream closes its bursts in the port,
       which completes their responses to the engine. The resolve stream then
       starts although L2 never returned the flush stream's last B response,
       against the rule as first written.
     - medium
     - The rule reads "after the flush stream's last response reaches the
       engine", from L2 or from the port in an L2 reset, and both images are
       undefined after an L2 reset.
     - C0's resets run
   * - C9
     - The plan named no ECO bounds (ports, pins, start cells moved, removed
       cells), and the level's limits have no frozen table, so an ECO that
       moved 5% of the cells would pass.
     - high
     - The specification lists the bounds (section ECO bounds). The level's
       configuration keeps ports, pins, pin order, outline and clock tree
       frozen against B0, and the own disturbance check holds the rest.
     - sign-off's frozen check, the own disturbance check and its failing
       cases
   * - C10
     - Spare scan flops with their scan enable tied low and off the chains
       break the floorplan check's scan rules (every SDFH on ``scan_en`` and on
       a chain).
     - medium
     - Spares carry the prefix ``spare_`` and stay off the chains with their
       scan enable tied low. The scan shift runs the chains that the ECO
       stitched, and the spare-cell check holds the spares' ties. The
       floorplan check, which reads a placed DEF, does not run on C0.
     - the scan shift and the spare-cell check on C0
   * - C11
     - The new ``pending_resolve_addr`` is the resolve base plus the tile
       offset, taken from ``ctrl_clk``, which is the logic of B0's worst setup
       path (+22.8 ps). Copied as a cone, C0's own adder adds load to the same
       start points and needs hold buffers for the 35 ps between the clocks.
     - medium
     - Settled in the RTL change and the ECO's repair, with the figures in the
       run record.
     - sign-off's slack check on C0
   * - C12
     - Software cannot tell C0 from B0: ``ID`` stays 0x5A530100, and on B0
       code 3 silently discards the tile.
     - low
     - No change. The block's ``ID`` is held by the locked reference model,
       which C0's bench may only add to, and the chip's own identity
       registers name the stepping. The integration notes say that code 3 is
       reserved before C0.
     - the integration notes, section C0
   * - C13
     - The end of a render buffer that holds no tile, sent while the previous
       tile still drains, reaches the engine after the prepare into that
       buffer has started, and empties the new tile or stores it before its
       own end (*Junedar-ZS integration notes*, Faults of A0, B0 and the speed
       grade).
     - high
     - The intake marks the end of an epoch with no prepare, and the engine
       changes nothing for it. An epoch with no prepare is never ready, the
       tile after it does not wait for its end, and a lookup reads only an
       epoch that holds a tile.
     - test=tiles (empty end behind a draining tile, three parts), failing
       design ``c0_empty_end_takes_buffer``
   * - C14
     - A prepare that waits in the intake for the engine is copied after a
       control reset has cleared the pass configuration.
     - high
     - The intake copies the pass configuration when it takes the prepare.
     - test=resets (prepare held across a control reset), failing design
       ``c0_config_copied_by_engine``
   * - C15
     - With the slot of the next tag open, the rasterizer port takes nothing,
       early tests on other pixels included.
     - medium
     - A reservation that finds its slot open waits in the input register,
       and the ready depends on the kind at the pins.
     - test=ordering (every slot open, three parts), failing design
       ``c0_open_slot_stops_port``
   * - C16
     - ``STATUS[0]`` reads 0 while bursts that a core reset left open drain.
     - low
     - ``STATUS[0]`` also reads the L2 port's flag of open bursts.
     - test=resets (busy while bursts drain), failing design
       ``c0_status_without_drain``
   * - C17
     - With C15's mend, a reservation that reuses tag 0 while tag 0's late test
       is held waits in the input register. A shader core that queues the new
       quad's late test ahead of the old one's in order never sends the old
       one, and the port stops for good.
     - medium
     - The integration notes require the shader core to hold a reused tag's
       reads and late test outside its in-order queue until the previous pass
       mask. The bench's shader model does so.
     - the integration notes, section on the shader core's rules
   * - C18
     - The Murphi models keep A0's rules: no reservation waits in the input
       register, and no tile end of an epoch with no prepare.
     - medium
     - C0's models add both, each with a broken variant that restores A0's
       rule (``doc/ordering_models.rst``).
     - ``make c0-model``
   * - C19
     - The C0 section's ECO plan counts 93 endpoints and 96 new flops in the
       north band, where the mended patch adds 157 more flops (103 of them
       copies of ``ctrl_clk`` registers on ``clk``, which need hold buffers
       for the 35 ps between the clocks) and some 600 endpoints in the lane
       band.
     - medium
     - The ECO plan gives the mended patch's measured points, and the run
       record gives its placement and repair.
     - ``runs/c0.rst``, sign-off's slack check on C0
   * - C20
     - ``rast_quad_valid`` and ``rast_quad_kind`` reach the ready register
       through gates, and the reservation fields pass a multiplexer, against
       the rule of only buffers between pin and register.
     - low
     - The interface and the integration notes name the exception, and
       sign-off times the paths within the 380 ps budget.
     - sign-off's slack check on C0
   * - C21
     - The specification's Clocks and resets section said the pass
       configuration is copied when the engine starts a prepare.
     - low
     - It now says when the intake takes the prepare.
     - the specification
