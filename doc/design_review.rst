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
       drops outside reset.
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
       treats a flagged position as covering all four pixels.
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
     - B0-limits timing run on the routed A0 database, runs/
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
