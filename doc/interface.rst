======================
Junedar-ZS interface
======================

Every port belongs to ``clk`` unless the tables say otherwise, and is sampled at
the rising edge. A transfer on a valid/ready pair happens at an edge at which
both are high. The sender holds valid and payload stable until the transfer, as
AXI4 requires, and ready never depends on valid. Outputs that have no ready
(``rast_pass_*``, ``shd_pass_*``, ``shd_zret_*``, ``tex_out_*``) carry one result
per cycle in which their valid is high, and the receiver always takes it. Payload
outputs are undefined while their valid is low, except ``tex_out_data`` (see
Pass-through).

Edges are counted from the edge at which a transfer happens (edge 0). A result at
edge *N* is driven from the output register loaded at edge *N*, so the receiver
samples it at edge *N+1*.

Every port is registered at the boundary, with only buffers between pin and
flop, and there is no path from an input port to an output port. In C0 the
fields of a late reservation (``rast_quad_valid``, ``rast_quad_kind``,
``rast_quad_tag``, ``rast_quad_x``, ``rast_quad_y``, ``rast_quad_front`` and
``rast_quad_coverage``) pass a multiplexer that holds a waiting reservation, and
``rast_quad_valid`` and ``rast_quad_kind`` also reach the register of
``rast_quad_ready`` through a few gates (see Rasterizer transfers).

Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.952 ns
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 1.904 ns, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronized inside
   * - ``ctrl_rst_n``
     - in
     - 1
     - ``ctrl_clk``
     - Control reset, active low, synchronized inside
   * - ``l2_rst_n``
     - in
     - 1
     - ``clk``
     - L2's reset, active low, synchronized inside. Resets only the L2 port
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Rasterizer (west)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``rast_quad_valid``
     - in
     - 1
     - A transfer is offered
   * - ``rast_quad_ready``
     - out
     - 1
     - The unit accepts the transfer (registered)
   * - ``rast_quad_kind``
     - in
     - 2
     - 0 early test, 1 late reservation, 2 tile prepare, 3 tile end
   * - ``rast_quad_tag``
     - in
     - 3
     - Late reservation: its tag, counting modulo 8 from 0 after reset
   * - ``rast_quad_x``
     - in
     - 4
     - Quad column in the tile, 0 to 15
   * - ``rast_quad_y``
     - in
     - 4
     - Quad row in the tile, 0 to 15
   * - ``rast_quad_state``
     - in
     - 4
     - State table index
   * - ``rast_quad_front``
     - in
     - 1
     - 1 when the primitive is front-facing
   * - ``rast_quad_coverage``
     - in
     - 16
     - Bit ``l = 4*p + s`` covers pixel ``p``, sample ``s``
   * - ``rast_quad_depth``
     - in
     - 384
     - Early test: depth of sample ``l`` in bits ``24*l+23 : 24*l``
   * - ``rast_quad_tile``
     - in
     - 12
     - Tile prepare: tile index
   * - ``rast_quad_load``
     - in
     - 1
     - Tile prepare: 1 load depth from L2, 0 clear
   * - ``rast_pass_valid``
     - out
     - 1
     - An early-test pass mask
   * - ``rast_pass_mask``
     - out
     - 16
     - Bit ``l`` set when sample ``l`` was covered and passed
   * - ``rast_zsum_region``
     - in
     - 4
     - Summary lookup, region ``(py/8)*4 + px/8`` of pixel (px, py)
   * - ``rast_zsum_near``
     - out
     - 16
     - Near bound of the region, one edge after the region is sampled
   * - ``rast_zsum_far``
     - out
     - 16
     - Far bound of the region

Pixel ``p`` of a quad is 0 at (0,0), 1 at (1,0), 2 at (0,1) and 3 at (1,1) within
the quad, and quad (x, y) holds pixels (2x, 2y) to (2x+1, 2y+1).

Shader core (east)
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``shd_late_valid``
     - in
     - 1
     - A late test is offered
   * - ``shd_late_ready``
     - out
     - 1
     - Accepted (registered). Low only in a core or control reset
   * - ``shd_late_tag``
     - in
     - 3
     - Tag of the reservation that this test fills
   * - ``shd_late_coverage``
     - in
     - 16
     - Coverage after the shader, ANDed with the reservation's
   * - ``shd_late_depth``
     - in
     - 384
     - Depth of sample ``l`` in bits ``24*l+23 : 24*l``
   * - ``shd_pass_valid``
     - out
     - 1
     - A late-test pass mask
   * - ``shd_pass_tag``
     - out
     - 3
     - Its tag
   * - ``shd_pass_mask``
     - out
     - 16
     - Bit ``l`` set when sample ``l`` was covered and passed
   * - ``shd_zread_valid``
     - in
     - 1
     - A depth read is offered
   * - ``shd_zread_ready``
     - out
     - 1
     - Accepted (registered). Low only in a core reset
   * - ``shd_zread_tag``
     - in
     - 3
     - Tag of an open reservation
   * - ``shd_zread_sample``
     - in
     - 2
     - Sample slot to read
   * - ``shd_zret_valid``
     - out
     - 1
     - A depth read return
   * - ``shd_zret_tag``
     - out
     - 3
     - Its tag
   * - ``shd_zret_sample``
     - out
     - 2
     - Its sample slot
   * - ``shd_zret_data``
     - out
     - 128
     - Pixel ``p`` in bits ``32*p+31 : 32*p`` as ``{stencil[7:0], depth[23:0]}``

L2 (north)
----------

AXI4 master, 128-bit data, 40-bit address. Every burst is INCR, 16 beats of 16
bytes, 256-byte aligned, ID 0. The block has no ID, length, size, burst, lock,
cache, protection or QoS ports, and the fabric ties them (see the integration
notes).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``l2_awvalid``, ``l2_awready``
     - out, in
     - 1
     - Write address handshake
   * - ``l2_awaddr``
     - out
     - 40
     - Write burst address
   * - ``l2_wvalid``, ``l2_wready``
     - out, in
     - 1
     - Write data handshake
   * - ``l2_wdata``
     - out
     - 128
     - Write data
   * - ``l2_wstrb``
     - out
     - 16
     - Byte strobes: all ones, or all zeros in a drained burst
   * - ``l2_wlast``
     - out
     - 1
     - Last beat of a burst (beat 16)
   * - ``l2_bvalid``, ``l2_bready``
     - in, out
     - 1
     - Write response handshake
   * - ``l2_bresp``
     - in
     - 2
     - Write response
   * - ``l2_arvalid``, ``l2_arready``
     - out, in
     - 1
     - Read address handshake
   * - ``l2_araddr``
     - out
     - 40
     - Read burst address
   * - ``l2_rvalid``, ``l2_rready``
     - in, out
     - 1
     - Read data handshake
   * - ``l2_rdata``
     - in
     - 128
     - Read data
   * - ``l2_rresp``
     - in
     - 2
     - Read response
   * - ``l2_rlast``
     - in
     - 1
     - Last beat of a burst

Control (north, ``ctrl_clk``)
-----------------------------

AXI4-Lite slave, 32-bit data, 12-bit address. Every port here is on
``ctrl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ctl_awvalid``, ``ctl_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``ctl_awaddr``
     - in
     - 12
     - Write address
   * - ``ctl_wvalid``, ``ctl_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``ctl_wdata``
     - in
     - 32
     - Write data
   * - ``ctl_wstrb``
     - in
     - 4
     - Byte strobes
   * - ``ctl_bvalid``, ``ctl_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``ctl_bresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``ctl_arvalid``, ``ctl_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``ctl_araddr``
     - in
     - 12
     - Read address
   * - ``ctl_rvalid``, ``ctl_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``ctl_rdata``
     - out
     - 32
     - Read data
   * - ``ctl_rresp``
     - out
     - 2
     - OKAY or SLVERR

Pass-through (north in, south out)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``tex_in_valid``
     - in
     - 1
     - Texture return beat from the texture unit
   * - ``tex_in_data``
     - in
     - 512
     - Its data
   * - ``tex_out_valid``
     - out
     - 1
     - Sampled at edge *k+2*, the ``tex_in_valid`` sampled at edge *k*
   * - ``tex_out_data``
     - out
     - 512
     - Sampled at edge *k+2* with ``tex_out_valid`` high, the ``tex_in_data``
       sampled at edge *k*

Unlike the other payload outputs, ``tex_out_data`` is defined in every cycle.
The pass-through is reset by the core reset ``rst_n`` alone, synchronized on
``clk``, with edges *A* and *B* counted as in Resets.

- At every edge outside *A+4* to *B+3* of a core reset, ``tex_out_data``
  changes only if ``tex_out_valid`` is high, and then to that beat's data.
  While ``tex_out_valid`` is low it holds the data of the last beat that came
  out, or the value that the last core reset left if no beat has come out
  since.
- While the core logic is in reset (edges *A+3* to *B+2*), both register stages
  load at every edge whatever ``tex_in_valid``. From edge *A+5* to edge *B+3*
  ``tex_out_data`` is therefore the ``tex_in_data`` sampled two edges earlier,
  and the reset leaves the ``tex_in_data`` sampled at edge *B+1*.
- At edge *A+4* it is the last ``tex_in_data`` sampled up to edge *A+2* with
  ``tex_in_valid`` high or while the core logic was in reset.

The power-on reset behaves the same, so ``tex_out_data`` is known from edge
*A+5* of that reset on, provided ``tex_in_data`` is known at edges *A+3* to
*B+2* and with every beat. ``ctrl_rst_n`` and ``l2_rst_n`` do not act on the
pass-through.

Rasterizer transfers
====================

.. list-table::
   :header-rows: 1
   :widths: 8 20 32 40

   * - Kind
     - Transfer
     - Fields used
     - Result
   * - 0
     - Early test
     - x, y, state, front, coverage, depth
     - One ``rast_pass_*`` mask, in acceptance order
   * - 1
     - Late reservation
     - tag, x, y, state, front, coverage
     - Opens late slot ``tag``. No output of its own
   * - 2
     - Tile prepare
     - tile, load
     - The engine prepares the buffer that is not being rendered
   * - 3
     - Tile end
     - none
     - The render buffer swaps, and the ended buffer goes to the engine once
       drained

Fields not used by a kind are ignored. The state entry and the front face of an
early test or a reservation are copied at the edge that accepts it.

``rast_quad_ready`` is low in reset (see Resets) and while the intake has no room
for another transfer:

- the early queue is full, as when its head waits for its buffer to become
  ready or for an older test on its pixel,
- a reservation waits in the input register for its slot, which happens when
  it arrives while the slot of its tag is still open,
- a tile prepare waits for the engine to take it, because the engine holds an
  earlier prepare that has not started,
- three accepted tile ends have not yet been taken by the engine.

The ready is registered, so it also drops one edge early when the transfer that
it may still take would fill the early queue or the tile ends. The stream is in
order, so everything behind a waiting transfer waits too, and nothing else
holds the port. Open slots of other tags never do.

A tile prepare is accepted while the engine is busy. The rasterizer sends at
most one tile prepare between two tile ends. After reset the stream starts with a
prepare (into buffer 1) and an end, and that first end writes nothing because
buffer 0 holds no tile. A tile end with no prepare since the previous end is
allowed for the last tile of a pass. The new render buffer then holds no tile, no
test may be sent to it, and its own end writes nothing.

Shader core transfers
=====================

- A late test fills the open reservation with its tag. Its coverage is
  ``shd_late_coverage`` ANDed with the reservation's coverage, and it uses the
  reservation's position, buffer, state entry and front face. Its pass mask
  comes back on ``shd_pass_*`` with the tag, in write-back order.
- A depth read names an open reservation and a sample. It returns, on
  ``shd_zret_*`` with the tag and the sample, the four pixels of that quad at
  that sample as stored, whatever their coverage. A pixel whose clear flag is
  set returns the clear value.
- Up to four depth reads of one reservation may be pending at once, one for each
  sample. Reads of one reservation return in any order, and the shader core
  matches them by tag and sample. A read of a sample may be sent again once its
  previous return has come back. Every depth read of a reservation is accepted
  at an earlier edge than that reservation's late test.
- A reservation's depth reads and late test may be sent from the edge at which
  ``rast_quad_*`` accepts it, that edge included. A reservation accepted while
  the slot of its tag is still open gets them only from the edge after the one
  at which ``shd_pass_*`` gives the previous late test of that tag.

Depth and stencil test
======================

Each of the 16 lanes tests one sample. For sample ``l`` (pixel ``p = l/4``,
sample ``s = l%4``):

- ``count`` is the sample count of the buffer (1, 2 or 4), from the pass
  configuration copied at its prepare.
- ``covered = coverage[l] & (s < count)``.
- ``ref``, ``read_mask``, ``write_mask`` and the compare functions come from the
  copied state entry. The operations come from the front set when ``front`` is 1
  and from the back set otherwise.
- ``old_depth`` and ``old_stencil`` are the stored values, or the buffer's clear
  value when the clear flag of the sample's pixel is set.
- In D16, ``incoming`` is the sample's depth as ``{depth[23:8], 8'h00}``, the
  stencil test is taken as disabled, and the stencil never changes. In D24S8
  ``incoming`` is the depth as given.

.. code-block:: text

   stencil_pass = !stencil_test | CMP(stencil_func, ref & read_mask, old_stencil & read_mask)
   depth_pass   = !depth_test   | CMP(depth_func, incoming, old_depth)

   op = !stencil_pass ? fail_op : (!depth_pass ? depth_fail_op : pass_op)

   new_stencil = stencil_test ? (old_stencil & ~write_mask) | (OP(op, old_stencil, ref) & write_mask)
                              : old_stencil
   new_depth   = (depth_test & depth_write & stencil_pass & depth_pass) ? incoming : old_depth

   pass[l] = covered & stencil_pass & depth_pass

A sample that is not covered keeps its stored value. Depths compare as unsigned
24-bit numbers and stencil values as unsigned 8-bit numbers.

.. list-table:: Compare functions, ``CMP(f, a, b)``
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - a < b
   * - 2
     - EQUAL
     - a = b
   * - 3
     - LESS_EQUAL
     - a <= b
   * - 4
     - GREATER
     - a > b
   * - 5
     - NOT_EQUAL
     - a != b
   * - 6
     - GREATER_EQUAL
     - a >= b
   * - 7
     - ALWAYS
     - always

.. list-table:: Stencil operations, ``OP(op, old, ref)``
   :header-rows: 1
   :widths: 10 30 60

   * - Code
     - Name
     - Result (8 bits)
   * - 0
     - KEEP
     - old
   * - 1
     - ZERO
     - 0
   * - 2
     - REPLACE
     - ref
   * - 3
     - INCR_SAT
     - old + 1, or 255 when old is 255
   * - 4
     - DECR_SAT
     - old - 1, or 0 when old is 0
   * - 5
     - INVERT
     - ~old
   * - 6
     - INCR_WRAP
     - (old + 1) mod 256
   * - 7
     - DECR_WRAP
     - (old - 1) mod 256

A quad writes back both banks of every pixel it covers, and nothing else. The
slots of such a pixel that are not covered are written with the values read,
which are the clear value when the pixel's flag was set, and the write clears
that pixel's flag. The flags of pixels that the quad does not cover stay as
they are.

Ordering
========

Age is acceptance order at the rasterizer port. A late test and a depth read take
the age of their reservation. Two entries overlap when they have the same buffer
and position and share at least one pixel. A pixel belongs to an entry when any of
its samples is covered (``covered`` above, using the reservation's coverage for a
late slot). Clear flags play no part.

The stored result is always the result of applying the tests of each pixel in
age order. An entry never issues while an older overlapping entry has not
written back, and there is no bypass.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Early test and late reservation on one pixel
     - Age order. The younger waits until the older has written back, which for
       a reservation means until its late test has. An early test behind an open
       reservation on its pixel holds the early queue for the shader round trip
   * - Early tests on other pixels beside an open reservation
     - Not delayed. They issue at the full rate
   * - Two quads on one position with disjoint pixels
     - Order free. Both writes are kept, and each pass mask is as if the other
       were absent
   * - A freshly cleared position, first quad on pixel 0, second on pixel 1
     - Order free, as for any disjoint pixels, so neither waits. Each finds the
       clear value in its own pixel and writes that pixel's two banks and clears
       its flag. A third quad on pixel 2 still finds the clear value there
   * - Depth read and an older overlapping test
     - The read waits until that test has written back
   * - Depth read and a younger overlapping test
     - The younger test waits, because the read's reservation is older and open
   * - Depth read and its own reservation's late test
     - The read is served first. The late test waits until every read of its
       reservation has been served, and the read returns the values before the
       late test
   * - Depth reads of several samples of one reservation
     - Each is served once no older overlapping entry is open, in any order, and
       each returns with its sample. All return the values before the late
       test
   * - Depth read and a younger test on a pixel outside the reservation's
       pixels
     - Order free. The read returns that pixel as it stands before or after the
       younger test's write-back, and reads of different samples of one
       reservation may differ there
   * - Late reservation whose tag's slot is still open
     - The reservation is accepted and waits in the input register, with the
       state entry copied, for the slot's late test. ``rast_quad_ready`` is low
       from the edge after the acceptance, so every later transfer waits too,
       and rises at the edge before the one at which ``shd_pass_*`` gives the
       slot's pass mask. Open slots hold up no transfer that is not behind such
       a reservation
   * - Depth returns and late pass masks of different reservations
     - Order free. Each carries its tag
   * - Late test and early tests on other positions
     - Order free
   * - Tile prepare while the other buffer is still being flushed or resolved
     - The prepare is accepted at once and the current tile goes on. The engine
       finishes writing the old tile, with its last B response, then loads or
       clears. The old tile's data in L2 is complete and unaffected, and a load
       of the same image reads it
   * - Tile prepare with load whose depth image overlaps the image that the
       render buffer's end operation will write (the same tile loaded in the
       next pass, say)
     - The load waits until the render buffer has ended, drained and been
       stored with its last B response, and then reads the stored data. Tests
       of the render buffer are not delayed. A load that overlaps no such image
       starts as soon as its buffer is free
   * - Tile prepare with load whose depth image overlaps the depth image or
       the resolved image that the render buffer's flush and resolve end
       will write (C0)
     - The load waits until the render buffer has ended and both streams have
       had their last B responses, and then reads the stored data. A load that
       overlaps only one of the two images waits all the same
   * - Tile end with open late slots of the ended buffer
     - Quads after the end go to the other buffer. The open slots, their depth
       reads and late tests are served on the ended buffer, which goes to the
       engine only once all of them have written back
   * - Quads after a tile end whose buffer is still loading
     - They wait until the load is done. Quads before the end are not delayed
   * - State table write while quads are in flight
     - A quad uses the entry as it was at its acceptance edge. Quads accepted
       before the write's AW and W handshakes use the old value, quads accepted
       after ``ctl_bvalid`` rises use the new one, and between the two it is
       free. An entry is two registers, so software rewrites an entry only while
       no quad that uses it is sent
   * - Control reset while quads are in flight
     - Accepted quads and late slots keep their copied state and are finished.
       No rasterizer transfer or late test is accepted until the readies rise
       again, as given in Resets. Depth reads go on
   * - Register write to the pass configuration during a pass
     - In C0 a tile uses the registers as they stand after the edge at which
       ``rast_quad_*`` accepts its prepare. A write whose ``ctl_bvalid`` rises
       at or before that edge is in the tile's copy and a later one is not,
       whether the prepare waits in the intake, in the engine or behind a store.
       A0, B0 and the speed grade copy later (*Junedar-ZS integration notes*,
       section Faults of A0, B0 and the speed grade)

Tiles and the depth summary
===========================

After the engine finishes a prepare, the buffer is ready and quads for it issue.
The ended buffer is resolved, flushed or discarded as its copied end operation
says. ``STATUS`` shows the buffer states.

A summary lookup samples ``rast_zsum_region`` at edge 0 and drives near and far
from edge 1. It reads the render buffer as it stands after every tile end
accepted at or before edge 0. Quad ``(x, y)`` lies in region ``(y/4)*4 + x/4``.

- Take every depth held in a valid sample slot (below the sample count) of the
  region at any time since the buffer's prepare, the clear value or the loaded
  depths included. ``near`` is the minimum's bits 23:8. ``far`` is the
  maximum's bits 23:8, plus 1 when the maximum's bits 7:0 are not zero,
  saturating at 0xFFFF. Near is therefore never above, and far never below, any
  stored depth of the region, but the bounds do not shrink when a depth is
  overwritten.
- After a clear, near and far are the clear depth rounded down and up. A load
  starts from near 0xFFFF and far 0x0000 and widens them with each loaded
  quad.
- A write-back is included in every lookup that samples its region at least four
  edges after the write-back edge.
- An early test or late reservation accepted at or before edge 0, into the
  buffer that the lookup reads, is pending in its region until its write-back
  (for a reservation, that of its late test) is included as above. A pending
  test can lower a depth when its copied state entry has ``depth_test`` and
  ``depth_write`` set and its function is LESS, LESS_EQUAL, NOT_EQUAL or ALWAYS,
  and raise one when the function is GREATER, GREATER_EQUAL, NOT_EQUAL or
  ALWAYS. While a pending test of the region can lower, near is 0x0000, and
  while one can raise, far is 0xFFFF. Coverage and the test's depth are not
  looked at.
- While the render buffer holds no tile or its load or clear is not done, the
  lookup returns near 0x0000 and far 0xFFFF, which culls nothing.
- Transfers accepted after edge 0 are not covered. The rasterizer allows for
  the quads of its own pipeline between a lookup and their transfer.

L2
==

Layout
------

All addresses are modulo 2\ :sup:`40`. A quad's index is ``q = y*16 + x``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Image
     - Address
     - Contents
   * - Depth tile (load, flush)
     - ``DEPTH_BASE + tile*16384``
     - 1,024 beats, 64 bursts. Beat ``4*q + p`` holds pixel ``p`` of quad
       ``q``, with sample ``s`` in bits ``32*s+31 : 32*s`` as
       ``{stencil[7:0], depth[23:0]}``
   * - Resolved tile
     - ``RESOLVE_BASE + tile*4096``
     - 256 beats, 16 bursts. Beat ``q`` holds quad ``q``, with pixel ``p`` in
       bits ``32*p+31 : 32*p`` as ``{stencil[7:0], depth[23:0]}``

Beat ``k`` of an image is at byte offset ``16*k``, byte ``i`` of a beat is
``data[8*i+7 : 8*i]``, and burst ``j`` covers beats ``16*j`` to ``16*j+15``.
Every operation offers its bursts in burst order, from burst 0, each 256
bytes above the last modulo 2\ :sup:`40`. A store offers the AW of burst ``j``
only after the last W beat of burst ``j-4`` has been taken, so its addresses
run at most three bursts ahead of its W beats.

- Load and flush carry all four slots of every pixel whatever the sample count.
  Slots above the sample count keep what was loaded or cleared.
- Resolve takes the stencil of sample 0, and as depth either sample 0, or the
  minimum or maximum over samples below the sample count, as ``PASS_CONFIG``
  selects. In D16 these are the stored ``{depth[23:8], 8'h00}`` values.
- Discard and clear make no L2 access.

Flush and resolve (C0)
----------------------

In C0, end operation 3 writes both images of the ended buffer. The flush stream
(64 bursts to the depth image, as end operation 1) comes first, and the resolve
stream (16 bursts to the resolved image, as end operation 2, with the buffer's
resolve select) follows.

- The resolve stream's first ``l2_awvalid`` rises only after the flush
  stream's last B response has been accepted, or, in an L2 reset, after the
  port has closed the flush stream's open bursts. Every AW of the depth image
  therefore precedes every AW of the resolved image, and no W beat or open
  burst of one stream meets one of the other.
- Each stream offers its bursts and leads with its AWs as any store does
  (see Layout), with burst 0 at the start of its own image.
- ``STATUS[0]`` stays set from when the engine takes the tile end until the
  resolve stream's last B response, and the buffer is free for its next
  prepare only then.
- A non-OKAY B response of either stream sets ``ERROR[1]``, and both streams
  still run to their end.
- After a core reset in the middle of the operation, the port completes the
  open bursts of the stream that was running, as in Responses and stalls, and
  offers no burst of the other stream.

A load whose depth image overlaps either image of the render buffer's flush and
resolve end waits until that buffer has ended and both streams have had their
last B responses.

Responses and stalls
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``l2_rresp`` other than OKAY
     - The beat is used as received, ``ERROR[0]`` is set, and the load goes on.
       There is no retry
   * - ``l2_bresp`` other than OKAY
     - ``ERROR[1]`` is set, and there is no retry
   * - L2 holds back R beats or B responses while taking addresses
     - The port keeps at most 16 read bursts and 16 write bursts open on L2,
       and offers no further AR or AW until one of them closes
   * - L2 holds any ready low, or delays R beats or B responses, for any time
     - The engine waits and no beat is lost. The render buffer's tests are not
       delayed. Quads after a tile end wait if their buffer's load is not done,
       and a later tile end's buffer waits for its flush
   * - Core reset alone in mid-burst
     - An AW or AR offered at edge *A+3* (see Resets) stays valid until
       accepted. Write beats that the port took from the engine up to edge
       *A+2*, at most two, are sent with their data. The rest of every burst
       whose address was offered is sent with ``l2_wstrb`` 0 and the right
       ``l2_wlast``. Remaining R beats and B responses are accepted and
       dropped, and their responses still set ``ERROR``. No new AW or AR is
       offered until every burst is closed, which may be after the reset ends
   * - Core and control resets together, in any overlap
     - As for a core reset alone. The L2 port drains and keeps its counts
   * - ``l2_rst_n``
     - The L2 port resets with nothing open, as L2 itself does (see Resets)

Registers
=========

The registers are on ``ctrl_clk``. Addresses are byte addresses, bits 1:0 of the
address are ignored, and every access is 32 bits wide with writes honouring
``ctl_wstrb`` per byte. An unmapped address answers SLVERR and reads 0. A write to
a read-only register is ignored and answers OKAY. Reserved bits read 0 and ignore
writes. The slave takes AW and W in either order and answers after both. A read
and a write in the same cycle are independent, and a read of a register being
written returns the old or the new value.

.. list-table::
   :header-rows: 1
   :widths: 14 20 9 45 12

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - Block identity
     - 0x5A530100
   * - 0x004
     - ``STATUS``
     - RO
     - [0] engine busy, [1] buffer 0 ready, [2] buffer 1 ready, [3] render
       buffer, [4] intake idle
     - 0x00000010
   * - 0x008
     - ``ERROR``
     - W1C
     - [0] L2 read error, [1] L2 write error
     - 0
   * - 0x010
     - ``PASS_CONFIG``
     - RW
     - [1:0] samples, [4] format D16, [9:8] end operation, [13:12] resolve
       select
     - 0
   * - 0x014
     - ``CLEAR_VALUE``
     - RW
     - [23:0] clear depth, [31:24] clear stencil
     - 0
   * - 0x018
     - ``DEPTH_BASE_LO``
     - RW
     - [31:8] address bits 31:8, bits 7:0 read 0
     - 0
   * - 0x01C
     - ``DEPTH_BASE_HI``
     - RW
     - [7:0] address bits 39:32
     - 0
   * - 0x020
     - ``RESOLVE_BASE_LO``
     - RW
     - [31:8] address bits 31:8, bits 7:0 read 0
     - 0
   * - 0x024
     - ``RESOLVE_BASE_HI``
     - RW
     - [7:0] address bits 39:32
     - 0
   * - 0x100 + 8*i
     - ``STATE_i_A``, i = 0 to 15
     - RW
     - [0] depth test, [1] depth write, [4:2] depth function, [5] stencil
       test, [8:6] stencil function, [23:16] stencil reference, [31:24]
       stencil read mask
     - 0
   * - 0x104 + 8*i
     - ``STATE_i_B``, i = 0 to 15
     - RW
     - [7:0] stencil write mask, [10:8] front fail op, [13:11] front
       depth-fail op, [16:14] front pass op, [19:17] back fail op, [22:20]
       back depth-fail op, [25:23] back pass op
     - 0

.. list-table:: Status and error bits
   :header-rows: 1
   :widths: 30 70

   * - Bit
     - Set while
   * - ``STATUS[0]`` engine busy
     - A prepare or tile end that the engine has taken is waiting or running,
       or an L2 burst is open. A tile end reaches the engine only once its
       buffer has drained, so this bit can be clear while bit 4 is clear
   * - ``STATUS[1]``, ``[2]`` buffer ready
     - The buffer's load or clear is done, and the engine has not yet taken
       the buffer for its tile end
   * - ``STATUS[3]`` render buffer
     - The buffer that new quads go to
   * - ``STATUS[4]`` intake idle
     - No early test is queued, no late slot is open, no quad is in the
       pipeline, and the engine has taken every accepted tile prepare and
       tile end
   * - ``ERROR[0]``, ``[1]``
     - Set by a non-OKAY R beat or B response. An error response that the L2
       port takes (or completes) at ``clk`` edge *k* sets its bit at the first
       ``ctrl_clk`` edge at or after edge *k+2*. A write of 1 clears the bit at
       the ``ctrl_clk`` edge that raises ``ctl_bvalid``, and an error that sets
       it at that edge or later keeps it set

.. list-table:: Pass configuration codes
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Codes
   * - samples
     - 0 1x, 1 2x, 2 4x, 3 reserved
   * - format D16
     - 0 D24S8, 1 D16
   * - end operation
     - 0 discard, 1 flush, 2 resolve, 3 flush and resolve in C0 (reserved in
       A0, B0 and the speed grade)
   * - resolve select
     - 0 sample 0, 1 minimum, 2 maximum, 3 reserved

Reserved codes give undefined results. Each tile takes its own copy of the pass
configuration, clear value and bases at its prepare, at the edge that Ordering
gives. In D16 software
writes the clear depth with bits 7:0 at 0, and the unit uses ``CLEAR_VALUE`` as
written.

Resets
======

Each reset port feeds a two-flop synchronizer in its own domain, and the
synchronizer's output is registered once more to give the reset of the logic.
The port readies are held low from the synchronizer's output until the logic has
left reset. In this section every level is the level as sampled at a rising edge
of the domain's clock, edge *A* is the first edge that samples the reset port low,
and edge *B* is the first that samples it high again. For ``ctrl_rst_n`` the edges
are those of ``ctrl_clk``, each of which coincides with a ``clk`` edge. The logic
of a domain is in reset at edges *A+3* to *B+2*. A reset must last at least four
cycles of its clock.

Up to edge *A+2* the logic works as usual, so a transfer can still complete at
edges *A* to *A+2*. At edge *A+3* every transfer that the domain holds is dropped
with the rest of its state. Results sampled at edges *A* to *A+3* belong to
transfers accepted before the reset, and no other result of a transfer accepted
before *A+3* ever comes out. The rasterizer and the shader core share ``rst_n``,
so they ignore these results.

Core reset alone
----------------

Edges are ``clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Level
   * - ``rast_quad_ready``, ``shd_late_ready``, ``shd_zread_ready``
     - Low at edges *A+3* to *B+3*, and high at edge *B+4* unless a control
       reset holds them, so the first transfer after the reset can complete
       at *B+4*
   * - ``rast_pass_valid``, ``shd_pass_valid``, ``shd_zret_valid``
     - Low from edge *A+4* until results of transfers accepted after the reset
       come out
   * - ``tex_out_valid``, ``tex_out_data``
     - ``tex_out_valid`` is low at edges *A+4* to *B+4*. Beats sampled on
       ``tex_in_*`` up to edge *A+1* and from edge *B+3* on come out two edges
       later as usual, and beats sampled at edges *A+2* to *B+2* are dropped.
       ``tex_out_data`` follows ``tex_in_data`` through the reset as given in
       Pass-through
   * - ``rast_zsum_near``, ``rast_zsum_far``
     - 0x0000 and 0xFFFF from edge *A+4*, which culls nothing, until a buffer
       prepared after the reset becomes the render buffer
   * - ``l2_*``
     - The L2 port stays out of a core reset alone and drains as given in
       Responses and stalls
   * - ``ctl_*``
     - Not affected. The registers keep their values and accesses go on

After a core reset the late tag sequence restarts at 0, no buffer holds a tile,
and the render buffer is 0.

Control reset alone
-------------------

Edges are ``ctrl_clk`` edges unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Ports
     - Level
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``
     - Low at edges *A+3* to *B+3*, and high at edge *B+4*, so the first access
       after the reset can be taken at *B+4*
   * - ``ctl_bvalid``, ``ctl_rvalid``
     - Low from edge *A+4* until the response of an access accepted after the
       reset. An access whose response has not been taken by edge *A+3* gets
       none
   * - ``rast_quad_ready``, ``shd_late_ready`` (``clk``)
     - Low at every ``clk`` edge from the one at ``ctrl_clk`` edge *A+2* to the
       one before ``ctrl_clk`` edge *B+3*. ``shd_late_ready`` is high at the
       ``clk`` edge of ``ctrl_clk`` edge *B+3*, and so is ``rast_quad_ready``
       unless the intake cannot take the transfer
   * - Every other core port (``clk``)
     - Not affected. ``shd_zread_ready`` stays high, and pass masks, depth
       read returns, L2 traffic and the pass-through go on

Every register returns to its reset value at edge *A+3*, whatever was written
before. A quad or late reservation accepted before the reset has copied its state
entry and keeps it. In C0 a tile prepare accepted before the reset has copied
the pass configuration and keeps it, and A0, B0 and the speed grade copy later
(see Ordering).

Core and control resets together
--------------------------------

Each domain behaves as it does in its own reset, whatever the overlap of the two.
The L2 port stays out of both, drains as in a core reset alone, and keeps its
counts of open bursts.

L2 reset
--------

``l2_rst_n`` is L2's own reset, synchronized in the ``clk`` domain like
``rst_n``, with edges *A* and *B* counted the same way. The L2 port is in reset
at edges *A+3* to *B+2* and drops every open burst and count. ``l2_awvalid``,
``l2_wvalid``, ``l2_arvalid``, ``l2_rready`` and ``l2_bready`` are low at edges
*A+3* to *B+3*, driven from the synchronizer's output as the core readies are,
so the port takes no beat while its logic is in reset. L2 and the fabric drop
their side of every burst in the same reset, and ignore the port's valids up to
edge *A+2*.

An L2 reset may come alone, in mid-traffic. The port then completes towards the
tile engine every burst that the engine has open: each missing R beat is given
as zero data with the error of an RRESP other than OKAY, W beats are taken and
dropped, and each missing B response counts as an error. The engine therefore
finishes its operation with ``ERROR`` set, and the tile's data is undefined.
Beats and responses that the port took from L2 up to edge *A+2* still reach the
engine, and the completion inside the port starts at edge *A+3*. ``ERROR`` is set
only where a beat or response was missing, so an L2 reset with nothing open, or
one inside a core reset, sets nothing. Requests that the engine makes while the
port is in reset are completed the same way. After the reset, requests wait
until the engine's old bursts are complete, and the first new burst is offered
to L2 at edge *B+4* at the earliest. At power-on ``l2_rst_n`` is asserted with
``rst_n``.

Latency and throughput
======================

All figures are without contention, with no overlapping older entry, no other
candidate, and an L2 model that answers in one cycle and never stalls.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value at 16 lanes
     - Value at 8 lanes
   * - Early test to ``rast_pass_*`` (pass latency)
     - 5 or 6 edges, at most 8
     - 7 or 8 edges, at most 8
   * - Late test to ``shd_pass_*``
     - at most 8 edges
     - at most 8 edges
   * - Depth read to ``shd_zret_*`` (zread latency)
     - 5 or 6 edges, at most 7
     - at most 7 edges
   * - Summary lookup
     - 1 edge
     - 1 edge
   * - ``tex_in_*`` sampled at edge *k* to ``tex_out_*``
     - sampled at edge *k+2*
     - sampled at edge *k+2*
   * - Early tests with no same-pixel hazard
     - one per 2 cycles
     - one per 4 cycles
   * - The same beside one reservation held open on another pixel
     - one per 2 cycles
     - one per 4 cycles
   * - Late tests
     - at most 8 per shader round trip
     - at most 8 per shader round trip
   * - Cost of a depth read to the early stream
     - one issue slot for each sample read
     - one issue slot for each sample read
   * - Cost of a tile prepare or tile end whose next buffer is ready
     - at most one issue slot each
     - at most one issue slot each
   * - Load or flush
     - at least 0.8 beat per cycle over a tile
     - the same
   * - Resolve
     - one beat per two cycles over a tile, at most 530 cycles
     - the same
   * - Flush and resolve (C0)
     - at most 1,580 cycles for 1,280 beats
     - the same
   * - Clear, from the engine's start to buffer ready
     - at most 16 cycles
     - the same

The workload run counts ``quads``, the early tests accepted in its window, and
``quad_cycles``, the cycles from the edge that accepts the first of them to the
edge that accepts the last, plus 32/``LANES``. The goal is ``quad_cycles x LANES
/ (32 x quads)`` between 0.95 and 1.02. ``pass_latency_cycles`` and
``zread_latency_cycles`` are the largest latencies seen in the latency run.

Protocol errors
===============

The unit does not check these. The testbench's rasterizer and shader models never
produce them, and its assertions flag them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Error
     - Result
   * - Depth read of a slot that is not open
     - Undefined. The read may be dropped or answered with the data of a later
       reservation of that slot. It never changes stored depth or stencil
   * - Depth read of a reservation and sample whose previous read has not
       returned, or a read at or after the reservation's late test
     - Undefined for the returned data and for the order of that quad
   * - Late test of a slot that is not open, or a second late test of a slot
     - Undefined
   * - Depth read or late test of a reservation sent before the shader core has
       received the ``shd_pass_*`` of the previous reservation with that tag
     - Undefined. The block may serve it against the previous reservation
   * - Late reservation out of tag sequence
     - Undefined
   * - Second tile prepare before a tile end
     - Undefined contents and tile of the idle buffer
   * - Test sent to a render buffer that holds no tile
     - The test never issues, and the intake stops
   * - Reserved code in ``PASS_CONFIG``
     - Undefined
