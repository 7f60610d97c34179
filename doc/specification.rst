==========================
Junedar-ZS specification
==========================

Junedar-ZS is the depth/stencil and resolve unit of one shader core in a
tile-based mobile GPU. The GPU carries twelve of them. It takes early tests from
the rasterizer and late tests from the shader core, runs them in 16 test lanes
against a 32x32-pixel tile held on chip, and returns a pass mask for each quad.
At tile end it resolves, flushes or discards the tile to L2 over AXI4. It keeps a
16-bit near/far depth summary for each 8x8-pixel region, which the rasterizer
looks up. A 512-bit texture return bus passes through the block with two register
stages.

Tile-based rendering with an on-chip depth buffer, and the split into early and
late depth tests, follow *GPU Rendering Architecture: Past Present Future*,
sections 1.2 and 2.1.3. The 16-bit summary per 8x8-pixel region follows section
2.4.1 of the same document. Unlike that summary, ours keeps both the near and the
far bound, so it stays valid whichever compare direction a draw uses.

The block is implemented flat, as one level, in ASAP7 at 1.05 GHz, and again at
1,150 MHz as a speed grade (section Speed grade junedar_zs_1150). Port names,
codes and register fields are given in *Junedar-ZS interface*, which is the
reference for verification.

Function
========

- A tile is 32x32 pixels at 1x, 2x or 4x multisampling, in D24S8 or D16. Every
  pixel has four 32-bit sample slots, so 128 bits per pixel whatever the sample
  count.
- Quads arrive from the rasterizer as early tests, late reservations, tile
  prepares and tile ends, in API order. Late tests arrive from the shader core,
  and each one fills a reservation made earlier by the rasterizer.
- We keep API order per pixel. A test never reads a pixel that an older test has
  not yet written back.
- The shader core can read a quad's depth and stencil at one sample (128 bits)
  before it sends that quad's late test.
- At tile end the engine resolves (sample 0, minimum or maximum depth, stencil
  from sample 0), flushes all samples, or discards the tile. The next tile is
  loaded from L2 or cleared while the current one renders.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 47 20 15

   * - Unit (module)
     - Function
     - Region
     - Cells (estimate)
   * - ``quad_intake``
     - Input registers for both quad sources, two-deep early queue, 8 late
       slots, age matrix, one-cycle ordering check, issue, tile sequencing
     - Lane band, early side west, late slots east, check in the centre
     - 9k
   * - ``test_lane`` x16
     - Per-sample depth compare and stencil test and update
     - Lane band, lanes 2b and 2b+1 under bank b
     - 1k each
   * - ``tile_store``
     - 16 ``tile_ram``, bank crossbar, even/odd phase, fast-clear flags, the
       per-quad pipeline control
     - Macro rows and their pin channels
     - 5k
   * - ``depth_read``
     - Shader depth read at one sample, 128-bit return
     - Lane band, east
     - 1k
   * - ``tile_engine``
     - Load, clear, resolve, flush and discard
     - North band
     - 5k
   * - ``l2_port``
     - AXI4 burst bookkeeping, drain after a core reset alone
     - North band
     - 0.5k
   * - ``depth_summary``
     - Near/far per 8x8 region for both buffers, lookup port
     - Lane band, west
     - 3k
   * - ``control_regs``
     - AXI4-Lite slave, state table, pass configuration, status, on ``ctrl_clk``
     - North band
     - 4k
   * - ``texture_passthrough``
     - 512-bit bus, two register stages gated by valid
     - Stage 1 north band, stage 2 south band
     - 2k

With clock tree and repair buffers we expect about 50,000 cells with scan, of
which about 16,000 are flip-flops (1,536 of them for the per-pixel clear
flags). Three wrappers hold every kit cell that the RTL
names: ``tile_ram`` (the SRAM macro), ``clock_gate`` (ICG cell) and ``sync_cell``
(reset synchronizer).

The number of test lanes is the package parameter ``LANES``. We build 16. Eight
is accepted, and a quad then takes 32/``LANES`` = 4 cycles. ``LATE_SLOTS`` is 8.

Tile store
==========

One buffer holds 1,024 pixels x 128 bits = 131,072 bits = 2,048 words of 64
bits. At 256 words per macro that is exactly eight ``fakeram_256x64`` macros, and
the two ping-pong buffers take 16.

A sample slot holds ``{stencil[7:0], depth[23:0]}``. In D16 the depth is kept as
``{depth[23:8], 8'h00}`` in the same slot, and stencil is unused.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Mapping
   * - Word address in a bank
     - Quad index in the tile, ``y*16 + x`` (16 x 16 quads)
   * - Bank ``b``
     - Pixel ``b/2`` of the quad, sample pair ``b%2``, that is samples
       ``2*(b%2)`` (bits 31:0) and ``2*(b%2)+1`` (bits 63:32)
   * - Lane ``l``
     - Pixel ``l/4``, sample ``l%4``. Lanes ``2b`` and ``2b+1`` own bank ``b``
       of both buffers
   * - Pixel ``p`` of a quad
     - 0 at (0,0), 1 at (1,0), 2 at (0,1), 3 at (1,1)

A 4x quad therefore touches every bank of its buffer once, at one address.

- Every bank reads on even cycles and writes on odd cycles. A phase register,
  reset with the core domain, gives the parity.
- A quad is read at an even edge and written back three edges later, at an odd
  edge. The next quad reads at the following even edge, so read and write slots
  never collide on a bank.
- Write enables are per bank, from the pixel mask. A quad writes only the words
  of the pixels it covers, so two quads on one position with disjoint pixels can
  overlap in the pipeline without losing either write.
- With ``LANES = 8`` a quad takes two read slots, with samples 0 and 1 of every
  pixel (even banks) first and samples 2 and 3 (odd banks) second. Lane pair ``j`` serves
  banks ``2j`` and ``2j+1``, which share a pin channel. A depth read still needs
  one slot. An entry then counts as written back, and a pixel's flag clears,
  only at its second write.

Clear is fast. Each buffer has one flag per pixel (2 x 1,024 flops, four per
quad position). A read of a flagged pixel, by the lanes, a depth read or the
engine, returns the buffer's clear value in its four slots in place of the array
words. A quad writes both banks of every pixel that it covers, so the write-back
of a flagged pixel rewrites its whole word pair, with the clear value in the
slots that were not covered, and clears that pixel's flag. Pixels that the quad
does not cover keep their flags. Two quads on one position with disjoint pixels
therefore neither wait for each other nor expose words of the previous tile.

The crossbar is distributed. Each bank has a source mux (lanes or engine) on its
address, data and enables, and each lane pair has an A/B mux on the read data.
The engine only ever works on the buffer that the lanes are not using, so the two
never meet on a bank.

Ordering
========

Per-pixel order matters because a depth or stencil test is a read-modify-write of
the stored sample (*GPU Rendering Architecture: Past Present Future*, section
2.8.3, on ordering and read-modify-write barriers). Every rasterizer transfer is
an early test, a late reservation, a tile prepare or a tile end, in API order.

- Early tests enter a two-deep queue and issue in order. Their pass masks come
  back on ``rast_pass_*`` in acceptance order and carry no tag.
- A late reservation takes late slot ``rast_quad_tag``. The rasterizer numbers
  reservations modulo 8 from 0 after reset and sends the tag with the quad to
  the shader core. A reservation that arrives while its slot is still open waits
  in the intake's input register with its copied state entry, and everything
  behind it waits too. Open slots hold up no other transfer.
- A slot holds the reservation (buffer, position, coverage, front face, a copy
  of its state entry) and, when it arrives, the late test. Every late test
  therefore finds room, and ``shd_late_ready`` never waits on the ordering
  check. A slot stays open until its late test has written back.
- A depth read names an open slot and a sample. Each slot has one pending flag
  per sample, so up to four reads of one reservation can wait at once and
  ``shd_zread_ready`` never drops outside reset. Each read is served on its own
  once every older overlapping entry has written back, returns its sample
  number with the data, and sees the stored values before that slot's own late
  test, which waits until no read of its slot is pending.
- The state entry and the front face are copied when a quad is accepted. A later
  table write or a control reset never changes an accepted quad.
- In-flight entries are the queued early tests, the open late slots and the
  issued quads (at most three at 16 lanes). An age matrix orders them.
- One candidate is checked each cycle. Even check cycles belong to the early
  head, odd ones to the late slots and pending reads in round-robin order. The
  candidate's buffer, position and pixel mask are compared with every older
  entry that has not written back, the matches are OR-reduced, and the result
  gates issue. The candidate and the entry table are registered, and the check
  drives only valid bits, so it fits in one cycle.
- Two entries overlap when they share buffer, position and at least one pixel.
  A pixel counts when any of its samples is covered. Clear flags are kept per
  pixel, so they play no part in the check.
- The oldest entry that has not written back is never blocked, so some candidate
  always makes progress. There is no bypass. A quad that overlaps an older open
  entry waits until that entry has written back.
- An entry issued in cycle *n* writes back at edge *n+4*, and counts as written
  back for any candidate whose read edge is later.

Early tests do not depend on shader latency at all. Late-tested quads are limited
to eight per shader round trip, which we accept because the rasterizer sends only
quads that need a late test (shader depth write, discard, or a depth read) that
way.

Pipeline
========

Edges are counted from the edge that captures a transfer into the input register
(edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage at 16 lanes
   * - 0
     - Quad in the input register
   * - 1
     - Ordering check done, issue register loaded (one more edge when the next
       edge is a write edge)
   * - 2
     - Address at every bank of the buffer, SRAM read (even edge)
   * - 3
     - Read data (about 240 ps after the edge, derated) through the A/B and
       clear muxes into the lane register
   * - 4
     - Depth compare and stencil test done, result register
   * - 5
     - Write-back at the banks (odd edge), entry written back, pass mask in the
       ``rast_pass_*`` or ``shd_pass_*`` output register

The early pass mask is at the port at edge 5 or 6, against a limit of 8. With
``LANES = 8`` the second slot adds two edges (7 or 8). A depth read follows the
same path to edge 4 and is at ``shd_zret_*`` at edge 5 or 6, against a limit of 7.
A depth read uses the read slot of four banks, so the quad issue skips that slot.

Throughput is one 4x quad every two cycles (32/``LANES`` cycles) with no
same-pixel hazard. At 1.05 GHz that is 16 samples per 1.904 ns, or 8.4 Gsamples/s,
the core's fill-rate target. The interface specification gives the figures that
the testbench checks, and how the workload run measures them.

Tile operations
===============

A tile prepare names the next tile, whether its depth is loaded from L2 or
cleared, and targets the buffer that is not being rendered. In C0 the intake
copies the pass configuration (sample count, format, end operation, resolve
select, clear value and base addresses) when it takes the prepare from its
input register, and the tile uses that copy for its whole life, including its
tile end. A0, B0 and the speed grade copy it when the engine takes the prepare
(*Junedar-ZS integration notes*, section Faults of A0, B0 and the speed grade).
The engine starts on the prepare as soon as that buffer's previous tile has
been resolved, flushed or discarded, while the current tile renders. A buffer
whose previous epoch held no tile is free at once: the end of that epoch changes
nothing in the engine, so the prepare does not wait for it. The engine holds one
prepare that has not started, and a later prepare waits in the intake until
that one starts.

- Load sets the flags of the buffer clear, reads 64 bursts of 16 beats and writes
  one quad (four beats, 512 bits) into all eight banks at a time, in the write
  slots of the idle buffer. The summary of the buffer starts empty and takes
  every loaded quad.
- Clear sets all 1,024 flags of the buffer and sets the summary to the clear depth.
  It takes a few cycles and no L2 traffic.

A tile end swaps the render buffer. Quads after it go to the other buffer and
issue once its load or clear is done. The ended buffer goes to the engine once
every entry of it has written back, late slots included, and once its own load
or clear is done. The engine starts prepares in the order it took them.

A load must see every store that comes before it in API order. The render
buffer's own tile is stored only after its end, so a load whose 16 KiB image
overlaps the image that the render buffer's end operation will write (the depth
image for a flush, the resolved image for a resolve) waits until that buffer has
ended and its store has had its last B response. The engine takes the ended
buffer first, then the load. An ended buffer's store always completes, B
responses included, before the engine starts its next operation, so earlier
stores are ordered as well. Overlap is decided on the byte ranges modulo
2\ :sup:`40`, and a load that overlaps nothing runs ahead as before.

- Resolve writes one beat per quad, with the depth of sample 0, or the minimum
  or maximum over the buffer's valid samples, and the stencil of sample 0.
- Flush writes all four slots of every pixel (1,024 beats).
- Discard writes nothing, and the buffer is free at once.

After reset no buffer holds a tile and the render buffer is 0. The stream
therefore starts with a prepare (tile 0, into buffer 1) and an end (swap to
buffer 1), and the end of buffer 0 writes nothing. There is at most one prepare
per tile end.

The L2 side is bound by one beat per cycle on each AXI4 channel. Load and flush
move all four slots whatever the sample count, so a tile whose depth is both
flushed and loaded moves 2,048 beats through its buffer, at least 2,048 cycles,
against 512 cycles to render 256 quads. Such passes run at the L2
rate, and the prepare lets us hide the load behind rendering rather than add it
after the tile end.

The layout of tiles in L2 is given in the interface specification, section L2.
A depth tile takes 16 KiB (256 quads of 64 bytes, 64 bursts) and a resolved tile
4 KiB (256 beats, 16 bursts), each at its base plus the tile index times its size.

Depth summary
=============

The summary holds near and far per 8x8-pixel region (16 regions per tile) for
both buffers, at 16 bits. Near is the depth's bits 23:8 rounded down and far is
rounded up, saturating at 0xFFFF. Every write-back and every loaded quad can only
lower near or raise far, so near is never above, and far never below, any stored
depth of its region. Like any coarse summary it is conservative but not tight
(*GPU Rendering Architecture: Past Present Future*, section 2.2.4).

The rasterizer culls against the summary, so a lookup must also allow for every
test that was accepted up to its own edge and has not reached the summary yet. Such a test
is pending in its region from its acceptance until its write-back is included.
A pending test whose state entry enables depth test and depth write can lower a
depth when its function is LESS, LESS_EQUAL, NOT_EQUAL or ALWAYS, and raise one
when it is GREATER, GREATER_EQUAL, NOT_EQUAL or ALWAYS. The lookup returns near
0x0000 while a pending test of its region can lower, and far 0xFFFF while one can
raise. With the usual LESS function, far therefore stays exact and culling goes
on while quads are in flight. A lookup reads the render buffer as of every tile
end accepted up to its own edge, and returns 0x0000 and 0xFFFF while that buffer holds no
tile or its load or clear is not done. The lookup is registered.

Clocks and resets
=================

``clk`` runs at 1.05 GHz (0.952 ns). ``ctrl_clk`` runs at 525 MHz, divided by two
from the core clock outside the block, with its rising edges aligned to ``clk``.
The two are synchronous with a fixed phase, so paths between them are timed as
ordinary paths and there is no synchronizer between them. The chip may deliver
the two rising edges up to 25 ps apart at the block's pins, either way, so every
path between the clocks carries 25 ps more setup and hold uncertainty than the
specification's margins, in both modes. The control domain
holds the AXI4-Lite slave and the registers. The core domain copies a state
entry when it accepts a quad and the pass configuration when the intake takes a
tile prepare. Status flags into the control domain are held for at least two core
cycles, so every ``ctrl_clk`` edge sees them.

Three reset ports come in. ``rst_n`` resets the core, ``ctrl_rst_n`` the
control registers, and ``l2_rst_n``, which is L2's own reset, resets only the L2
port. The L2 port keeps the counts of bursts that L2 has open, so nothing but
L2's reset may clear them. Each reset port feeds a two-flop synchronizer in its
own domain (``l2_rst_n`` in the core domain). Every flop
resets synchronously, because the ASAP7 scan flops have no asynchronous reset.
The synchronized reset is ORed into every clock-gate enable, and valid bits and
state machines that drive control outputs are on ungated clocks, so every flop
takes its reset value.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Reset
     - What it does
     - What it keeps
   * - Core alone (``rst_n``)
     - Clears the early queue, late slots, lanes, tile engine, summary, phase,
       pass-through stages and buffer states (no buffer holds a tile, render
       buffer 0). ``l2_port`` stays out of it and drains. It finishes an open
       write burst with WSTRB 0, takes and drops the remaining R beats and B
       responses, and holds new AR and AW until its counts are zero.
     - Every register, and the SRAM contents (which no longer belong to a tile)
   * - Control alone (``ctrl_rst_n``)
     - Returns every register to its reset value. The core holds
       ``rast_quad_ready`` and ``shd_late_ready`` low until it ends.
     - Accepted quads (their copied state), every accepted tile prepare with
       its copied pass configuration (C0, see Tile operations), and all tile
       engine work
   * - Core and control together, in any overlap
     - Each does what it does alone. ``l2_port`` drains as in a core reset
       alone
     - As for each alone
   * - L2 (``l2_rst_n``)
     - Returns ``l2_port`` to idle with nothing open towards L2. Bursts that the
       engine has open are completed inside the port with errors, so the engine
       never waits on L2's dropped traffic
     - Everything outside ``l2_port``

While a domain is in reset no port of that domain accepts a transfer. The exact
ready and valid behaviour around each reset is in the interface specification.
``rst_n`` is also the reset of the rasterizer and of the shader core side of the
ports, so late tags and open slots never go out of step with them.

Scan and clock gating
=====================

Every flop becomes an ``SDFH*`` scan flop, in 16 chains. Each chain is clocked by
one clock, so no lockup latch is needed, and chain lengths within a domain differ
by at most 10%. At about 16,000 flops a chain holds about 1,000, so one load at the
100 MHz shift clock takes about 9 us.

``scan_en`` drives the test enable of every clock gate and forces every
``tile_ram`` chip enable off, so shifting never disturbs the arrays. In ``func``
it is held at 0 by case analysis. In ``shift`` both clock ports carry 100 MHz and
``scan_en`` is a timed input.

Clock gates sit on the pass-through data stages (by valid), the lane data
pipelines (by slot valid), the bank registers, the tile engine data path, the
summary and the late slot data.

Model checking
==============

The ordering protocol is the block's main hazard, so it is model-checked in
Murphi at the smallest size at which requests collide. ``make model`` runs both
models outside CI.

- ``model/ordering_messages.m`` models the messages between rasterizer, shader
  core and unit (reservation, late test, depth read of a sample, pass mask,
  depth return, tile prepare with load or clear, tile end, and the store with
  its last B response). A message that a state does not expect is an error. It
  checks order per pixel, the data each depth read returns, that no pixel shows
  a word of the previous tile, that a load sees every earlier store, and
  deadlock.
- ``model/intake_pipeline.m`` models the intake cycle by cycle: early queue,
  late slots, age matrix, the one-cycle check with its even/odd candidate rule,
  issue and the write-back four edges later, with only the stalls of this
  specification and no bypass. It checks that the oldest entry progresses and
  that no candidate issues over an older open overlapping entry.

Both carry depth and stencil only as far as order needs, and the pipeline model
leaves out the L2 side. What each leaves out, their results, and the
counterexamples of their deliberately broken variants are in
``doc/ordering_models.rst``.

C0 changes two rules of the protocol, the end of an epoch with no prepare and a
reservation that waits for its slot in the input register. ``make c0-model``
checks both models with these rules, as patched copies, and section C0 models of
``doc/ordering_models.rst`` gives what they add and leave out and their results.

Floorplan
=========

Area
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - One macro, 16.72 x 42.0 um
     - 702 um2
   * - 16 macros
     - 11,236 um2
   * - Standard cells with scan, 50,000 at about 0.16 um2 (estimate)
     - 8,000 um2
   * - Sum
     - 19,236 um2
   * - Core at 52% starting utilization
     - 36,990 um2
   * - At 1.6:1, 243 x 152 um
     - 36,936 um2 (52.1%)

The table above was the plan's estimate. At RTL freeze (28b1410) synthesis gave
53,949 standard cells, 9,645.3 um2 with every flop counted as its scan flop, so
the core at 52% starting utilization is (9,645.3 + 11,235.8) / 0.52 = 40,155.8
um2.

The die is the outline that chip integration receives, so the die, not the core,
is 1.6:1 with the long sides north and south. The core is the die less a margin
of 2.16 um (eight rows) on every side, so the die height *h* solves
(1.6 *h* - 4.32)(*h* - 4.32) = 40,155.8, which gives *h* = 161.93 um. The core is
then snapped to the 0.27 um row and the 0.054 um site, and the floorplan script
computes the same from the synthesized netlist at every run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width x height
     - Area
   * - Core
     - 254.772 x 157.68 um
     - 40,172.4 um2 (52.0%)
   * - Die
     - 259.092 x 162.00 um (1.599:1)
     - 41,972.9 um2

::

               north: clk, ctrl_clk, resets, l2_*, ctl_*, tex_in_*
     +------------------------------------------------------------+
     | north band: tile_engine, l2_port, control_regs, stage 1    |  13 um
     |   [A0][ch][A1]  [A2][ch][A3]  [A4][ch][A5]  [A6][ch][A7]   |  42 um  buffer 0
   W | summary    intake: early | check | late slots   depth read | E 44 um
     |   lanes 2b, 2b+1 under bank b                              |
     |   [B0][ch][B1]  [B2][ch][B3]  [B4][ch][B5]  [B6][ch][B7]   |  42 um  buffer 1
     | south band: pass-through stage 2                           |   6 um
     +------------------------------------------------------------+
               south: tex_out_*, scan_*

Bands
-----

The plan's bands were north 16 um, macro row 42 um, lane band 44 um, macro row
42 um and south 8 um, which adds up to the 152 um height. The first routed runs
left global-route overflow in the lane band, so we cut the north band to 13 um
and the south band to 6 um, which gives the lane band 5 um more (run 5 in the
run records). Across, the west and east columns are 20 um each and each macro
pair takes 16.72 + 12 + 16.72 = 45.44 um. In the frozen outline (core 254.8 x
157.7 um) the lane band is 157.7 - 13 - 6 - 2 x 42 = 54.7 um high, and the four
pairs leave (254.8 - 40 - 181.8) / 3 = 11.0 um between neighbours.

The lane band carries most of the logic, about 29k cells or 4,640 um2 (intake
9k, lanes 16k, summary 3k and depth read 1k). Our first plan gave it 30 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane band
     - 30 um (first plan)
     - 44 um
   * - Area (243 um wide)
     - 7,290 um2
     - 10,692 um2
   * - Average density of 4,640 um2
     - 64%
     - 43%
   * - Centre 72 um (intake plus four lanes)
     - about 97%
     - about 45%, with the early queue west and the late slots east
   * - M4 tracks (48 nm) plus M6 tracks (64 nm)
     - 625 + 469 = 1,094
     - 917 + 688 = 1,605
   * - Usable at about 75%
     - 820
     - 1,200
   * - East-west wires across a cut east of the intake
     - 770 (94%)
     - 770 (64%)

The widest east-west buses also use M6 over the macro rows, where M4 is blocked
by the macros but M6 is free (656 tracks per 42 um row). The other bands stay
light: the north band holds about 10.5k cells in 3,888 um2 (43%), and the south
band the 513 flops of stage 2 in 1,944 um2. These densities are estimates until
the first placed run.

Macro columns
-------------

Bank ``b`` of both buffers sits in column ``b``, above and below its lane pair.
``fakeram_256x64`` has every signal pin on one long edge, on M4, so the macros of a
pair face each other across a shared pin channel of 12 um, one of them mirrored.
The channel holds the pair's bank registers. The macros obstruct M1 to M4, so
channel rows are short and the stock tap step leaves them without taps. The
floorplan script places a tap in every channel row, and ``signoff run --early``
checks the 30 um tap rule.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 15 25

   * - Side
     - Ports
     - Pins (run 11)
     - Layer
   * - West
     - ``rast_*``
     - 486
     - M4
   * - East
     - ``shd_*``
     - 566
     - M4
   * - North
     - ``clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``l2_*`` (with
       ``l2_rst_n``), ``ctl_*``, ``tex_in_*``
     - 992
     - M5
   * - South
     - ``tex_out_*``, ``scan_*``
     - 546
     - M5

The plan packed the west and east pins at two-track pitch into the middle of the
lane band (10.4 pins per um on M4). The pin script instead spreads each edge's
pins evenly over the whole core edge, 5 to 7 tracks apart, which leaves the
router room between pins. The clocks and the core and control resets stand at the north centre, and
``l2_rst_n`` among the ``l2_*`` pins.

The pass-through pins stand at the same x north and south. The 513 wires run
straight over the macro columns on M5 and M7, which the macros leave free. Stage
1 is placed in the north band and stage 2 in the south band, so the bus crosses
the block as one register-to-register path of about 140 um. The 816 state table
wires from the control registers to the intake cross the buffer 0 row the same
way.

Power grid
----------

- M1 and M2 rails along the rows.
- Sparse M5 and M6 straps. The M5 straps also cross the macros' M4 supply pins.
- A mesh on M8 and M9 that carries only power. The block's supply pins are the
  M8 and M9 straps.
- No straps on M7, which is left to the pass-through and the state table wires.
- Signals route on M2 to M7.

The static IR drop limit is 3% per rail, with each SRAM counted at 4 mW. At the
typical 0.7 V that is 21 mV. The 16 macros alone draw 64 mW, about 91 mA, in the
two macro rows, which is why the M5 straps land on the macro supply pins. The
logic's share comes from the workload run's activity.

Clocking
--------

``clk`` enters at the north centre and is built as one tree. The 16 SRAM clock
pins are tapped ahead of the bank registers that drive them, so the macros' 50
ps hold is met by skew rather than by delay cells. ``ctrl_clk`` is a small tree
in the north band, balanced to ``clk`` within 20 ps. Port registers are kept
within 30 ps of the mean insertion delay.

SRAM clock lead
---------------

The lead of a bank is the mean clock arrival at the registers that drive its
address and data less the arrival at its clock pin. The plan took 50 ps. The
routed run 11 gives the range that the bank paths need. Each figure below is the
worst of the 16 banks, with parasitics extracted by the flow.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Path
     - Worst slack
     - Bound on the lead
   * - Bank output to register, setup at SS
     - +491.6 ps at a lead of 44.1 ps
     - none: the read path needs no lead
   * - Register to bank input, setup at SS
     - +75.8 ps at a lead of 44.4 ps
     - at most 120 ps at SS
   * - Bank output to register, hold at FF
     - +154.4 ps at a lead of 26.6 ps
     - at most 180 ps at FF
   * - Register to bank input, hold at FF
     - +25.4 ps at a lead of 24.0 ps
     - at least 8 ps at FF, derived below

The hold path with the least slack at FF runs from a tile engine register on a
gated branch, clocked 17.0 ps before the mean of the bank's registers, through
its clock-to-output (38.3 ps) and two gates (23.7 ps) to a data pin. Without the
delay cell that repair put on it, the path takes 62.0 ps and needs 50 ps of hold
plus 10 ps of B0 uncertainty less 7.1 ps of common clock path, 52.9 ps. It
therefore passes without a delay cell while its register is at most 9.1 ps after
the bank's clock, that is with a lead of at least 17.0 - 9.1 = 7.9 ps at FF. The
leads at SS are about 1.7 times those at FF in run 11 (mean 43.4 against 25.3
ps), so this is about 14 ps at SS.

We keep the plan's aim of 50 ps in the clock script, which estimates arrivals
with placement parasitics at SS; routing and repair then take 5 to 12 ps off it.
The own clock check holds every bank to 15 to 70 ps at FF, about 7 ps above the
derived minimum, and to 25 to 120 ps at SS, the FF bound scaled by the same 1.7,
and the spread between the 16 banks to 15 ps at each corner. With sign-off's
extraction, run 11 has 34.0 to 48.9 ps at SS (spread 14.9 ps) and 17.1 to 28.7
ps at FF (11.6 ps); the flow's own extraction reads 4 ps more lead.

Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C. Sign-off applies 5% OCV, early and late,
to cells and nets, and 10% to the SRAMs, which have a typical view only. Every
SRAM figure below is therefore an estimate. We take 40 ps for the setup of a scan
flop and 80 ps for its clock-to-output at SS.

Register to register on ``clk`` leaves 952 - 30 (uncertainty) - 40 (setup) =
882 ps at the late derate, 840 ps at nominal delay, of which the launching flop
takes about 80 ps. That leaves about 760 ps of logic and wire. A path between
``ctrl_clk`` and ``clk`` has one ``clk`` period (a ``ctrl_clk`` launch is captured
at the next ``clk`` edge, and the reverse), less the 25 ps pin offset and up to
20 ps of tree balance, so 952 - 30 - 25 - 40 - 20 = 837 ps. Its hold carries
5 + 25 = 30 ps of uncertainty in A0 and 35 ps in B0.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Interface
     - Clock
     - Port delay
     - Input to first register
     - Last register to output
   * - Rasterizer
     - ``clk``
     - 380 ps
     - 952 - 380 - 30 - 40 = 502 ps
     - 952 - 380 - 30 - 80 = 462 ps
   * - Shader core
     - ``clk``
     - 430 ps
     - 452 ps
     - 412 ps
   * - L2
     - ``clk``
     - 520 ps
     - 362 ps
     - 322 ps
   * - Pass-through
     - ``clk``
     - 475 ps
     - 407 ps
     - 367 ps
   * - Control
     - ``ctrl_clk``
     - 950 ps
     - 1,904 - 950 - 30 - 40 = 884 ps
     - 844 ps
   * - Scan
     - shift
     - 40% of 10 ns
     - about 5.9 ns
     - about 5.9 ns

These budgets count from the mean clock arrival. A port register up to 30 ps from
the mean spends up to 30 ps of them, so the tightest case, an L2 output, has
about 290 ps for its buffer and at most 30 um of wire to a north pin. Minimum port
delays are 0, so input hold is met by the pin buffer and wire.

SRAM read path
--------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 952
   * - SRAM clock pin ahead of the lane register
     - +50
   * - Clock-to-output, 218 typical plus 10% derate
     - -240
   * - Setup uncertainty
     - -30
   * - Lane register setup
     - -40
   * - Late derate on the unshared clock paths (5% of about 150 ps each side)
     - -15
   * - Left for the A/B mux, the clear mux and wire, at the late derate
     - 677
   * - At nominal delay
     - 645

We plan for 560 ps of two muxes and up to 60 um of wire (the macro height plus the
way into the lane band), which keeps about 85 ps against the typical-only model.
The write side has ample room, since a bank register in the channel has 952 - 50 (early
SRAM clock) - 50 (SRAM setup) - 30 = 822 ps. SRAM hold needs only
``50 + 5 - 50 = 5`` ps of clock-to-output and wire, 10 ps at the B0 hold
uncertainty. All of these are estimates.

B0 ECO
======

After A0 is signed off, a timing ECO script on the routed A0 database meets a
hold uncertainty of 10 ps and a 100 ps data transition, with the clock tree,
macro placement and logic frozen, at most 2% of instances touched and no flop
moved. Setup at SS must still hold, the result is proved equivalent to the base
netlist, and it is signed off as ``junedar_zs_b0``. Hold buffers may take at most
10% of cell area after the ECO.

The 2% is about 1,040 instances of about 52,000 (cells, taps and macros). At SS
an x1 driver reaches 100 ps at about 6 fF of load and 140 ps at about 9 fF. A0
repaired only to its own 140 ps limit would keep every such net between 6 and 9
fF, and each of them fails in B0. If one flop in fourteen drives such a net, that
is 14,500 / 14 = 1,036 resizes, the whole budget before a single hold fix.
Therefore:

- A0's repair targets about 100 ps on data nets, while A0 is still signed off
  at 140 ps.
- A0's hold repair carries a margin up to the B0 hold uncertainty, and the
  floorplan leaves room in the rows for B0's hold buffers.
- Before A0 is closed, its database is timed against the B0 limits and the
  touches the ECO would need are counted and recorded in ``runs/``.

Speed grade junedar_zs_1150
===========================

The GPU's second bin runs the shader core at 1,150 MHz. For it we implement the
block again from the RTL frozen at 28b1410, as a new level ``junedar_zs_1150``
that drops into A0's slot. It has the same die of 259.092 x 162.000 um, the same
pin sides and the same function. Release 1.0 (A0 at 1.05 GHz and its B0 margin
ECO) stays as it is, and its two levels must rebuild to the same databases. The
port delays scale with the period, because the neighbours run on the same faster
clocks, and every other target is that of release 1.0 or tighter. The level has its own limits, constraints, flow settings and
sign-off configuration, and runs the same scripts and own checks as A0. Only the
count of A0 against the B0 limits is left out, because the level has those
limits from its start.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - Speed grade
   * - ``clk``
     - 0.952 ns (1,050 MHz)
     - 0.869 ns (1,150.7 MHz)
   * - ``ctrl_clk``
     - 1.904 ns
     - 1.738 ns
   * - Setup uncertainty, within a clock and between the clocks
     - 30 ps and 55 ps
     - 30 ps and 55 ps
   * - Hold uncertainty, within a clock and between the clocks
     - 5 ps and 30 ps
     - 10 ps and 35 ps
   * - Max transition on data nets
     - 140 ps
     - 100 ps

The period is rounded to the safe side, because 0.870 ns would be 1,149.4 MHz.
``ctrl_clk`` stays at half the core clock, and scan shift at 10 ns. The speed
grade is a new tapeout after A0's silicon correlation, so it takes B0's hold
uncertainty and transition limit from its start. The 25 ps pin offset between
the clocks (section Clocks and resets) adds to both margins.

Throughput and latency goals are those of release 1.0, counted in cycles. One 4x
quad every two cycles gives 9.2 Gsamples/s at 1,150 MHz.

The static IR drop stays at most 3% per rail, 21 mV at 0.7 V. Each SRAM counts
as 4 mW at 1,050 MHz scaled by the frequency, 4.38 mW, rounded up to 4.4 mW. The
16 banks then draw 70.4 mW, about 101 mA. Run 11 had 12.4 mV at 4 mW per bank,
and scaled by the frequency that is about 13.6 mV (1.9%). This is an estimate
until the level's run record gives the figure.

Timing budgets at 869 ps
------------------------

Sign-off's 5% derates also act on the clock tree as built, which the budget for
A0 above left out. With that cost counted (section Clock tree derate below),
register to register on ``clk`` leaves 869 - 30 (uncertainty) - 40 (setup) - 40
(tree derate) = 759 ps at the late derate and 723 ps at nominal delay. After the
launching flop's 80 ps that is about 643 ps of logic and wire, against 722 ps in
A0 counted the same way. A path between ``ctrl_clk`` and ``clk`` has 869 - 55 -
40 - 20 (tree balance) = 754 ps before the tree derate, 83 ps less than in A0.

The neighbours run on the same faster clocks, so each port budget keeps its share
of the period, rounded up. A neighbour at 1,150 MHz must meet these scaled
delays, not the 1.05 GHz ones, and the integration notes list them. Input to
first register is the period less the port delay, 30 ps of uncertainty, 40 ps of
setup and 20 ps of tree derate. Last register to output is the period less the
port delay, 30 ps, 80 ps of clock to output and the same 20 ps. The budget counts
from one mean clock arrival, so the 5% derate on the register's own clock path,
0.05 x 398 = 20 ps at SS, falls on the path inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 21 21

   * - Interface
     - Clock
     - Port delay
     - Input to first register
     - Last register to output
   * - Rasterizer
     - ``clk``
     - 380 x 869 / 952 = 346.9, so 347 ps
     - 869 - 347 - 30 - 40 - 20 = 432 ps
     - 869 - 347 - 30 - 80 - 20 = 392 ps
   * - Shader core
     - ``clk``
     - 430 x 869 / 952 = 392.5, so 393 ps
     - 386 ps
     - 346 ps
   * - L2
     - ``clk``
     - 520 x 869 / 952 = 474.7, so 475 ps
     - 304 ps
     - 264 ps
   * - Pass-through
     - ``clk``
     - 475 x 869 / 952 = 433.6, so 434 ps
     - 345 ps
     - 305 ps
   * - Control
     - ``ctrl_clk``
     - 950 x 1,738 / 1,904 = 867.2, so 868 ps
     - 1,738 - 868 - 30 - 40 - 20 = 780 ps
     - 740 ps

Scan keeps 40% of the 10 ns shift period, about 5.9 ns each way. The tightest
case is again an L2 output. With its port register 30 ps from the mean it has
about 234 ps for its buffer and wire to a north pin, against about 290 ps in A0
counted without the tree derate.

Floorplan
---------

The die is fixed, so for this level the floorplan script takes A0's die instead
of sizing one from the netlist (``FLOORPLAN_DIE`` in the level's flow settings).
The core is the die less the 2.16 um margins, 254.772 x 157.68 um = 40,172 um2,
of which the banks take 11,236 um2. Bands, macro columns and the power grid are
those of A0.

The 52% starting utilization still holds in that core, and the floorplan check
allows 52 +/- 1%. The synthesized netlist, with every flop counted as its scan
flop, may therefore have at most 0.53 x 40,172 - 11,236 = 10,055 um2 of cells,
and at least 0.51 x 40,172 - 11,236 = 9,252 um2. The freeze had 9,645 um2 at
1.05 GHz, so synthesis at 869 ps may add about 4% before the check fails. A
larger netlist is listed in ``signoff/pending`` with its figure and cause. It is
not hidden by a larger die, which would leave the slot.

The west and east pins are held within the height of the lane band, between the
keep-outs of the two macro rows, as our first plan had them. In run 11 the last
global-routing edges to clear lay at bank pin faces and carried nets of west pins
that stand level with the macro rows (*Run 11: closure at the 1.6:1 outline*,
section Global routing). With every side pin in the band, no port net has to
cross a macro row. The pins of each edge take M4 and M6 in turn, in port order,
so each layer carries half of them.

- Lower edge: 2.16 (margin) + 5.94 (the 6 um south band on the 0.27 um row
  grid, as the macro script places the row) + 42 (macro) + 2 (keep-out) =
  52.10 um.
- Upper edge: 2.16 + 102.60 (the north row's bottom on the row grid, 13 um
  under the core top) - 2 = 102.76 um.
- Height: 50.66 um, which holds 1,055 M4 tracks (48 nm) and 791 M6 tracks
  (64 nm).
- West: 486 pins, 243 a layer, one per 4.3 M4 tracks and one per 3.3 M6 tracks,
  a pitch of 209 nm (4.8 pins per um).
- East: 566 pins, 283 a layer, one per 3.7 M4 tracks and one per 2.8 M6 tracks,
  a pitch of 179 nm (5.6 pins per um).

Each layer thus has about half the pin density of our first plan, which put 10.4
pins per um on M4 alone. The floorplan check fails a west or east pin outside
the band or on a layer other than M4 and M6.

With the side pins in the band, the 768 depth-bus wires and the other port nets
run east-west in the band, where A0 ran part of them over the macro rows on M6,
and repair at 869 ps adds about 3,400 buffers to A0's count. Global routing then
ran out of east-west tracks in the band, on the columns where the M5 to M8 supply
stacks land on M6. The level keeps back 0.18 of the M2 tracks (A0: 0.25) and
0.10 of M4 (A0: 0.15) from global routing, and global placement pads each cell
by two sites on each side (A0: one). Runs 17 to 26 still ended global routing
one track over the adjusted capacity, on one edge with free tracks. Run 27,
whose banks are aimed as in the section SRAM clock lead at 869 ps, ends with no
overflow (*Runs 12 to 27: the speed grade at 1,150 MHz*).

Clock tree derate
-----------------

Sign-off applies 5% early and late derates to cells and nets. A setup check
loses 5% of the launch clock path below the point where launch and capture part,
and 5% of the capture path below that point. A hold check loses the same. In run
11 the mean clock insertion is 398 ps at SS and 236 ps at FF, and the common path
of most register pairs ends high in the tree, so nearly all of the insertion is
unshared.

- Setup at SS: 2 x 0.05 x 398 = 39.8 ps, about 40 ps, which is 4.6% of 869 ps
  (4.2% of 952 ps). Hold at SS loses the same.
- Hold at FF: 2 x 0.05 x 236 = 23.6 ps.

The cost follows the insertion delay and not the period, so the same tree takes a
larger share of 869 ps. A pair whose common path runs deeper pays less. The hold
path into a bank under SRAM clock lead has 7.1 ps of common path credit at FF,
about 71 ps of shared tree, which leaves 2 x 0.05 x (236 - 71) = 16.5 ps. These
are run 11's figures. The speed grade's insertion and credit come from its run
record.

SRAM clock lead at 869 ps
-------------------------

A first derivation scaled run 11's worst bank path to 869 ps and gave a window of
14 to 37 ps at SS. The review showed that it took the bound from one bank and
the FF bounds from a ratio of SS figures (*Design review*, S5 and S6). We
therefore derive the range again for each bank from the level's own routed run,
run 17, with the flow's extraction, in one OpenROAD session for each corner. A
bank's lead is the mean clock arrival at the registers that drive its address
and data, less the arrival at its clock pin.

- Setup into a bank at SS falls by as much as the lead grows, so each bank
  bounds the lead by its lead plus its worst input setup slack. The least of
  the 16 sums is 115.9 ps (bank [0][6], +90.9 ps at a lead of 25.0 ps). At 869
  ps the bank inputs have more slack than in run 11 (+75.8 ps at 952 ps),
  because synthesis and repair at the shorter period built faster address and
  data paths.
- Hold of the read path at FF falls as the lead grows, since the bank launches
  earlier. The least sum of lead and read-path hold slack is 40.9 ps (bank
  [0][5], +29.4 ps at a lead of 11.5 ps).
- Hold into the banks sets the least lead. The path is the one of run 11's
  derivation, a tile engine register on a gated branch to a bank data pin,
  which already counted 10 ps of hold uncertainty, so the minimum stays 7.9 ps
  at FF. In run 17 the FF leads follow the SS leads as FF = 0.66 SS - 1.8 ps
  over the 16 banks, so 7.9 ps at FF is 14.7 ps at SS.
- Setup of the read path needs no lead: its worst slack is +108.6 ps at SS.

The own clock check holds every bank to 15 to 115 ps at SS and 8 to 40 ps at FF,
and the spread between the 16 banks to 15 ps at each corner. The flow aims at 35
ps (``BANK_CLOCK_LEAD`` in the level's flow settings), 15 ps under A0's aim, so
that a bank cannot land over the window of the first derivation either. Run 17
has 20.2 to 33.3 ps at SS (spread 13.1 ps) and 11.5 to 20.2 ps at FF (8.7 ps) on
the flow's extraction. Sign-off's extraction read about 4 ps less lead in run
11, which leaves the earliest bank about 1 ps over the minimum at both corners.

Run 26 missed the window at SS (14.5 ps, spread 15.6 ps), because the flow
raised the clock gates after it had aimed the banks, and because a tap reaches
the aim only in steps of 10 to 20 ps. For this level the flow raises the gates
first and then sizes each bank's last pin buffer to its aim
(``GATE_DRIVE_BEFORE_BANKS`` and ``BANK_PIN_TRIM``). Run 27 has 28.7 to 36.8 ps
at SS (spread 8.1 ps) and 16.0 to 21.2 ps at FF (5.2 ps).

Threshold voltages
------------------

Synthesis reads the LVT, RVT and SLVT libraries at SS, with LVT first, so flops
and clock buffers are LVT. Repair then swaps thresholds by slack. A0 used 3.2%
SLVT (2,851 of 88,193 cells, release run). At 869 ps we use SLVT only where a
path needs it, and the own SLVT check holds it to 25% of cells. The cost is
leakage, which is largest at SS (100 C). The flow's final report on run 11's
database gives 0.50 mW of standard-cell leakage at SS beside 2.06 mW in the
banks. Sign-off reports power at TT on the workload, where run 11's 141.9 mW
held 2.1 mW of leakage, so SLVT cells weigh less there than at SS. The level's
share and leakage come from its run record.

RTL
---

The level is built from the frozen RTL, and ``rtl/`` stays byte for byte as at
28b1410. An RTL change for the speed grade needs a path report as its reason. It
is a patch that make applies to a copy of ``rtl/`` for this level alone, listed
by the level's design file (``designs/junedar_zs_1150.json``). A0 and B0 are
shown unchanged by the sha256 of the synthesized netlist and of the final DEFs,
against release 1.0 (A0 DEF 17d730ef693eae47..., B0 DEF 7537bfca55990845...,
*Release 1.0: both levels from a clean checkout*). No RTL change is planned. The
run records will say whether one was needed.

Expected worst paths
--------------------

Run 11's worst setup paths at SS fall in two groups. The tile engine's base plus
the tile offset is a ripple of eight full adders and a compare, on a path from
``ctrl_clk`` to ``clk`` with 55 ps of setup uncertainty and two or three hold
buffers of about 35 ps each. Each lane's 24-bit depth compare has the result
select behind it in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Path in run 11
     - Slack at 952 ps
     - Same logic at 869 ps
   * - ``u_resolve_lo`` bit 12 to ``u_tile_engine.pending_end_addr[26]``
     - +22.5 ps
     - -60.5 ps
   * - ``g_lane[2]`` ``incoming_depth[3]`` to ``result_sample[25]``
     - +24.7 ps
     - -58.3 ps
   * - ``u_resolve_lo`` bit 12 to ``pending_end_addr[28]``
     - +27.5 ps
     - -55.5 ps
   * - ``u_depth_lo`` bit 14 to ``u_tile_engine.pending_load_addr[27]``
     - +28.1 ps
     - -54.9 ps

The period is not derated, so every path loses exactly 83 ps, and each path of
run 11 with less than 83 ps of setup slack fails with the same logic. The hold
buffers on the adder paths stay, because the hold uncertainty between the clocks
rises from 30 to 35 ps. Up to 61 ps must therefore come from the logic, through
the faster adder and compare structures and the SLVT cells that synthesis and
repair choose at 869 ps. The compare sits in all 16 lanes, so whatever it needs
is paid 16 times in area and leakage. The number of such paths and the level's
worst paths come from its run record.

C0 stepping junedar_zs_c0
==========================

The C0 stepping of the 1,050 MHz part adds one end operation. Code 3 of the end
operation, reserved until now, becomes flush and resolve: at the tile end the
engine stores every sample slot of the ended buffer to the depth image, as a
flush does, and the resolved tile to the resolved image, as a resolve does, from
the one ended buffer. A multisampled depth attachment can then be kept for a
later pass and resolved for post-processing from one tile end. C0 also mends
four faults that A0, B0 and the speed grade show at their ports (*Junedar-ZS
integration notes*, section Faults of A0, B0 and the speed grade), so that it
behaves as this specification and the interface say. Every other function,
port, register and figure is that of A0 and B0.

C0 is built as a late change is built. Its RTL is the RTL frozen at 28b1410 with
a patch (``eco/c0_rtl.patch``), and its layout is an all-layer ECO on B0's
routed database, so that B0's placement, clock tree and closure carry over with
B0's margins and in B0's slot. Spare cells are added for metal-only fixes of
later steppings. A0, B0 and the speed grade keep their RTL, bench and databases.

Flush and resolve
-----------------

The engine takes the ended buffer as for the other end operations, once every
entry of it has written back and its own load or clear is done. It then runs two
streams, one after the other:

1. The flush stream. 64 bursts of 16 beats to ``DEPTH_BASE + tile*16384``, with
   all four slots of every pixel (1,024 beats), exactly as end operation 1.
2. The resolve stream. 16 bursts of 16 beats to ``RESOLVE_BASE + tile*4096``,
   one beat per quad, with the pass's resolve select, exactly as end operation 2.

The resolve stream's first write address is offered only after the flush
stream's last write response has reached the engine, so the bursts of the two
streams never interleave on AW, on W or in the open bursts. That response comes
from L2, or from the L2 port itself when an L2 reset closes the open bursts. Within each stream, the order of
the bursts and the lead of the AWs over the W beats are as for the other operations
(*Junedar-ZS interface*, section L2). The buffer
is released to its next prepare after the resolve stream's last B response, so
the store of an ended buffer is complete, with both streams' last B responses,
before the engine starts its next operation. When the two images of one tile
end overlap, the overlapping bytes hold the resolved image, whose bursts are
written after every flush burst has had its response.

Each quad is read from the banks twice, once for its four flush beats and once
for its resolve beat. A single read for both streams would have to hold up to 15
resolve beats (1,920 bits) until the resolve burst that takes them may start,
since 16-beat write bursts never interleave. The banks of the ended buffer have
no other user, so the second read delays nothing else, but the resolve stream is
bound by the bank reads at one quad every second cycle.

With an L2 that answers in one cycle and never stalls, a flush takes at most
1,040 cycles from the engine's start to the release of the buffer (1,024 beats,
one W beat a cycle), and a resolve at most 530 (256 beats, one quad read in every
read slot). Flush and resolve takes at most 1,580 cycles for its 1,280 beats.
At the ports these bounds run from the store's first AW to its last B
response.
Rendering of the other buffer is not delayed.

A tile rendered behind the tile end stalls only when the engine still holds the
buffer that its prepare needs. When the engine is free and both a prepare that
can start (its buffer empty, and no store that its load must wait for) and a
tile end of the other buffer are waiting, C0 starts the prepare first. The
render buffer then becomes ready after the prepare alone, and the ended buffer's
store follows. A0 and B0 take the tile end first, which with flush and resolve
would hold the render buffer for a second 1,580-cycle store.

Sample counts and formats behave as each stream alone:

- The flush stream carries all four slots whatever the sample count, with
  slots above the count as loaded or cleared.
- The resolve stream takes the stencil of sample 0, and as depth sample 0, or
  the minimum or maximum over the samples below the count. In D16 these are the
  stored ``{depth[23:8], 8'h00}`` values.
- Resolve select 3 stays reserved.

Load ordering with two images
-----------------------------

A load must see every store that comes before it in API order. When the render
buffer's end operation is flush and resolve, its end writes two images. A load
waits while its 16 KiB image overlaps either the depth image or the resolved
image that the render buffer's end will write, and starts once that buffer has
ended and both streams have had their last B responses. A load that overlaps
neither image runs ahead. Overlap is decided on byte ranges modulo 2\ :sup:`40`,
as before.

The engine decides the overlap when it takes the prepare. Each buffer keeps the
address of its resolved image beside the address of its first store image, so
the check compares the load image with two images of the other buffer. The
resolved image is 16 bursts long, so it reaches into the load's 16 KiB block from
the block below only when it starts within the last 15 bursts of that block.

Errors and resets
-----------------

- A non-OKAY B response on either stream sets ``ERROR[1]``. There is no retry,
  and both streams run to their end.
- An L2 reset in the middle of the operation closes the open bursts in the L2
  port, which completes their missing responses to the engine, as for any
  store. The engine goes on with the next stream, so a resolve stream can
  follow a flush stream whose last responses were completed by the port.
  Both images are then undefined in L2.
- A core reset alone in the middle of the operation drops the engine's state
  and both buffers, as for a flush. The L2 port completes every burst whose
  address was offered, with empty strobes for beats that the engine had not
  given it, and accepts the remaining B responses. Since the resolve stream
  starts only after the flush stream's last B response, the open bursts at a
  reset all belong to one stream. No burst of the other stream is offered
  after the reset.
- A core reset between the flush stream's last response and the resolve
  stream's first AW leaves no burst open. No burst of the resolve stream is
  offered after it, but for an AW offered at edge *A+3*, which stays valid until
  accepted, as for any store.
- A control reset alone does not disturb the operation, because the engine
  keeps its own copy of the pass configuration, both bases included, for each
  buffer.
- Core and control resets together behave as a core reset alone.

ECO plan
--------

The patch changes ``tile_engine`` and ``quad_intake`` and adds a flag to
``l2_port``, the code of the new operation to the package, and two gates at the
top level. It does the following:

- A second image address. ``pending_resolve_addr`` (32 flops), taken with the
  prepare, and ``resolve_addr`` in each buffer's configuration (2 x 32 flops),
  clocked by the gated clocks of their neighbours (``u_pending_gate`` and
  ``u_config_gate``).
- The operation sequence. A flush whose buffer's end operation is 3 goes on to
  a resolve of the same buffer from the resolve address, in place of releasing
  the buffer. The request and beat counters restart for the second stream.
- The overlap check. A second compare per buffer, on the resolved image, is
  ORed with the first.
- The order of work. A prepare that can start holds off a tile end of the
  other buffer for the cycle in which it starts (``prep_first``), and the
  intake sees the end taken only when it is.
- Ends of empty buffers. The intake marks the end of an epoch with no prepare
  (``end_empty``), and the engine leaves the buffer's state, ready and store
  alone for it. The intake's epoch ready and the summary lookup's ready read
  only epochs that hold a tile.
- The configuration copy. ``prep_config`` in the intake (103 flops with an
  enable) is loaded when the intake takes a prepare, and the engine's pending
  registers copy from it in place of the control registers.
- The waiting reservation. The intake's reservation fields and ``rast_valid_q``
  (31 input registers) hold while ``late_wait`` is set, the delayed ready
  drops, and ``late_state_held`` (51 flops) keeps the state entry. The ready
  register reads the pins' valid and kind.
- ``STATUS[0]``. ``traffic_busy`` in ``l2_port`` is set while any burst is
  open, and is ORed with the engine's busy bit.

The new registers have enables in place of clock gates, so the patch adds no
clock gate, and they join the ungated tree of ``clk``.

The patch, as make applies it to the copy of the frozen RTL:

.. include:: ../eco/c0_rtl.patch
   :literal:

Patch points are found at every endpoint, not only at register data inputs,
because a new operation code can change a gate's enable while the gated
register's data cone stays the same. The endpoint comparison of B0's netlist
with C0's synthesized netlist found 675 endpoints that differ, besides the 253
new registers (*C0 with the port-fault mends*):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
   * - ``slot_state`` of the eight late slots, which now load the kept state
       entry of a reservation that waited
     - 408
   * - The engine: pending registers fed from the copy, operation, counters,
       addresses, buffer states and ready, and the configuration gates'
       enables
     - 188
   * - The summary lookup's output registers
     - 32
   * - The intake's input registers and ready
     - 33
   * - The intake's epoch registers, tile-end handshake and issue readies
     - 13
   * - ``ctl_rdata[0]``
     - 1
   * - New registers: ``prep_config`` 103, ``late_state_held`` 51,
       ``late_wait``, ``late_held``, ``traffic_busy``, and the 96 of flush and
       resolve
     - 253

No scan pin, bank input or output port differs. The cones lie in the north
band, where the engine and the pass-configuration registers stand, and in the
lane band around the late slots and the input registers. Copied from C0's
netlist, with B0's nets shared where a solver proves them equal, they come to
about 3,000 gates, three times the first patch of flush and resolve alone, so
the placer spreads them around the locked start cells before they are made
legal. The engine's base-plus-offset adders now start at ``prep_config`` on
``clk`` rather than at the control registers on ``ctrl_clk``, which removes the
55 ps of setup uncertainty between the clocks from B0's worst paths and moves
it onto the 103 paths from the control registers into ``prep_config``, which
have no logic and take hold buffers for the 35 ps of hold uncertainty.

Spare cells
-----------

Spare cells let a later stepping change logic in the metal layers alone. A fix
of a few gates needs inverters and buffers (polarity and drive), NAND2 and NOR2
(any function), AOI22 and OAI22 (a two-input mux or a gated term in one cell),
XOR2 (a compare bit or a polarity change), a scan flop (a state bit, which joins
a chain when it is used), and tie cells to hold unused inputs. One island holds:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - drive, delay
   * - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - logic
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - logic
   * - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - mux, gated term
   * - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - mux, gated term
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - compare, polarity
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - state bit
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds the island's inputs low

Every input of a spare cell is tied low by its island's tie cell, outputs are
left open, and spare flops are kept off the clock until a fix connects them.
Spares are marked do-not-touch in the ECO so that repair never uses or sizes
them. The DEF does not carry that mark, so the spare-cell check holds their
masters and ties instead. Spare flops sit off every scan chain, with their scan
enable tied low, so the scan rules and the scan shift apply to every flop but the
spares, which carry the prefix ``spare_``.

The grid follows the floorplan. The 16 bank keep-outs (each bank with its 2 um
halo) leave nine strips that run the full core height: the west and east
columns, the four pin channels (8.0 um wide) and the three gaps between pairs
(7.0 um). A column of islands stands in the middle of each strip, at x = 11.2,
44.9, 73.1, 101.3, 129.5, 157.8, 186.0, 214.2 and 247.9 um, 28.2 um apart and
33.7 um at the two edges, so no island sits inside a macro row. One island is 78
sites, 1.137 um2. B0 has 13,093 um2 of standard cells, so 1% is 131 um2, or 115
islands. Over nine columns that gives 13 rows, 12.13 um apart over the 157.68 um
core height: 117 islands, 1,404 cells and 133.1 um2 (1.02%). A cell is then at
most half the widest column spacing plus half the row pitch from an island,
16.9 + 6.1 = 23.0 um (Manhattan). The 30 um limit alone would allow rows 26 um
apart, six rows and 0.47% of the area, so the area sets the count and not the
distance. We keep one mix and add rows rather than doubling the mix, which
shortens the wires of a later fix. The spare-cell check counts the islands and
their mix, the area, the grid, the distance of every cell to an island, the ties
and the open outputs, and the run record maps them.

ECO bounds
----------

- No port, pin, macro or outline changes, and the clock tree changes only to
  feed the new flops.
- No start flop, macro or clock-network cell is moved, resized or removed.
- At most 0.5% of the start cells are moved, and start cells are removed only
  in the fan-in cones of the patch points, which the ECO lists.
- The patched netlist is proved equal to C0's synthesized netlist before
  placement, and the routed netlist again by sign-off.
- The new flops are scan flops in the existing chains, and the chains stay
  within 10% of each other in length.

The own disturbance check holds the routed C0 database to these bounds against
B0's, and sign-off's frozen check holds the ports, pins, pin order, outline and
clock tree.

Constraints and margins
-----------------------

C0 keeps B0's constraints and limits: ``clk`` 0.952 ns, ``ctrl_clk`` 1.904 ns,
scan shift 10 ns, 10 ps of hold uncertainty (35 ps between the clocks), 30 ps of
setup uncertainty, 100 ps of transition on data nets and the port budgets of
release 1.0. The ECO repairs setup, hold and transition in both modes, ``func``
and ``shift``, on the routed database's extraction, where the flow repaired hold
in functional mode only.

In a new implementation, shift paths would be repaired in the flow itself. The
post-tree repair would time the shift SDC as a second mode beside the
functional one, so that hold from ``scan_en`` to the SE pins and along the
chains is fixed with the rest, and the tree step's repair and the route stage's
hold check would read both. The released levels stay as built, since the
speed grade's final-stage ECO already closes its shift hold.

Verification and sign-off
=========================

- This specification, the reference model and the testbench come before the RTL.
  The testbench is self-checking against the model and is written from the
  interface specification by an engineer other than the RTL's author.
- Its workload run sustains quads with no same-pixel hazard, prints ``FIGURE
  quads``, ``FIGURE quad_cycles`` and ``FIGURE lanes``, and gives the activity
  for power. The latency run prints ``FIGURE pass_latency_cycles`` and ``FIGURE
  zread_latency_cycles``.
- Sign-off is ``signoff run signoff/junedar_zs.toml``. Our own scripts check
  utilization, skew and insertion delay, the SLVT share (at most 25% of cells),
  hold-buffer area, clock-net transition (100 ps at every corner), scan shift
  through every chain, the four-state reset simulation and the floorplan rules.
