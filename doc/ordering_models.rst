Ordering protocol models
========================

We check the ordering protocol of the quad intake in Murphi with two small models, run by ``make model``
(rule in ``mk/model.mk``). The rule translates each model with rumur, compiles the C output with
``gcc -O2 -mcx16``, runs it on two threads, and fails on any error, deadlock or missing verdict. It runs
outside CI.

Both models use the smallest size at which requests collide. There is one quad position with two pixels, so
masks can be equal, overlapping or disjoint. There are two late slots (tag modulo 2), an early queue of two,
one sample, and data values of one bit with the clear value 0. Because the unit never branches on data, a
misordered pair of writers shows as soon as exactly one of them writes 1. The models therefore allow at most
one quad in flight that writes 1. Each run is bounded to a number of rasterizer transfers, and a late
reservation chooses, as it is accepted, the coverage and depth that the shader core will later return. This
keeps the sequential reference in API order. Idle entries are undefined.

Properties
----------

Both models check the same four properties.

- Ownership: a reservation is accepted only into a free slot. A depth read or late test names an open slot in
  the expected state. Every message that a receiver does not expect in its state is an error (a pass mask or
  depth-read return that the shader core is not waiting for, a read of a closed slot).
- Data: every value read by an early test, a late test or a depth read equals the value of the API-order
  sequential reference for the same pixel. Every flushed value equals the reference at tile end.
  Depth reads are checked on the pixels of the reservation only.
- Order: late results reach the shader core only for a tested slot, and early pass masks return in acceptance
  order (no older early test is still in flight at a write-back).
- Deadlock: every late reservation is tested and closed, every depth read is served, and the early stream
  drains.

Messages model
--------------

``model/ordering_messages.m`` has the transfers between rasterizer, shader core and the unit: early test,
late reservation, late test, depth read, tile end, and the pass-mask and depth-read returns. The unit may issue
any eligible candidate at any time, so every candidate rule that respects the ordering check is covered. Tests
write back in issue order through a lane pipeline of two. Tile end swaps between two buffers, and the tile
engine flushes the ended buffer once it has drained and then clears it. Stale words are undefined after a
clear, so a read that misses the clear flag is an error. Each run has at most four transfers, and the model is
acyclic apart from its idle state. A deadlock is therefore a state with no enabled rule (rumur's stuck check).

It holds at most two early tests in flight. It leaves out tile prepare and load (the next tile is always
cleared), resolve and discard, more than one depth read per reservation, and reset.

Pipeline model
--------------

``model/intake_pipeline.m`` is the intake at 16 lanes, one rule per clock edge with the transfers of that
cycle. It holds the early queue, an early pool of four (two queued, two in the lanes), the late slots with
their pending reads, the age matrix, the check result registers, the three lane stages up to write-back, and
the clear flag. The check uses the candidate rule and timing of the plan. Even cycles check the early head,
and odd cycles check one late requester round-robin. A candidate is compared with every older entry that has
not written back. There is no bypass, and write-back is four edges after issue. A flagged quad counts as all
pixels. Two checks of its own cover liveness.

- A hazard-free early head must issue within four cycles (R4).
- Once the rasterizer and shader core have nothing left to send, every table must empty within 48 cycles.

Each run has at most three transfers, so the pipeline model does not see two early tests and two late
reservations in one run (the messages model does). It also leaves out tile end, LANES = 8, a depth read and a
late test in the same cycle, and reset.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - transfers per run
     - states
     - run time (2 threads)
     - result
   * - ordering_messages
     - 4
     - 3,305,064
     - 45 s
     - no error
   * - intake_pipeline
     - 3
     - 1,217,951
     - 41 s
     - no error

Decisions
---------

The models needed these rules, which the specification must state.

- When the early result and a late result meet in one issue slot, the older entry issues and the other is
  checked again. A late result waits one cycle for the slot and meets the next early result there, so the plan's
  even and odd check cycles do not settle the issue order alone.
- A depth read is ordered at the age of its slot, against the slot's reservation pixel mask. The read issues
  through the same issue slot. The slot's late test is not a candidate until the read has issued.
- A slot's overlap mask is the reservation's pixel mask for the whole life of the slot. It is not narrowed by
  the late-test coverage.
- A late test whose coverage is empty still issues and writes nothing, and its slot closes at write-back.
- An entry leaves the table at its write-back edge. The check does not count it as written back earlier.
- The shader core sends at most one depth read per reservation, before that tag's late test. The late test may
  follow before the read returns.
- Depth-read data is ordered only for the pixels of the reservation. Other pixels of the return are unordered.
- A tile end waits at the port until the render buffer is ready and the other buffer has drained, so every
  entry on a draining buffer belongs to the ended tile.

Counterexamples
---------------

Each counterexample is a bench test. Positions are quad (0,0) of the render buffer, pixel 1 is (1,0), and
every quad covers sample 0 of the named pixel only.

**Empty tile ended during its clear.** Early test on pixel 0, tile end, tile end, tile end, with no quad on the
middle tile. The third tile end ended a buffer whose clear was still running, and the flush read stale words.
Fix: the tile end waits for the render buffer to be ready. Bench: after reset send prepare (clear) and tile end,
one early test, then three prepare and tile-end pairs back to back while the L2 model holds ``l2_awready``
low. Check that ``rast_quad_ready`` is low on each tile end until the clear of the render buffer is done, and
that every flushed tile in L2 holds the clear value except the one early-tested sample.

**Shared depth-read parking (R3).** Late reservation tag 0 on pixel 1, two early tests on pixel 1, late
reservation tag 1 on pixel 1. The shader core sends the depth read of tag 1, then the late test of tag 1, then
the depth read of tag 0. With one shared parking place, the read of tag 0 is refused, so its late test never
comes. Fix: a pending flag per slot, and ``shd_zread_ready`` never drops. Bench: this stimulus, checking that
``shd_zread_ready`` stays high, the read of tag 0 returns first with the clear value, and the read of tag 1
returns after tag 0's late test and both early tests have written back, with the value that they leave.

**Late-first candidate rule (R4).** Early test on pixel 0, then a late reservation on pixel 0 whose late test
arrives at once. If a waiting late requester is checked in every cycle, the late test, which is blocked by the
early test, is checked again and again, and the early test is never checked. This is a livelock and not only
a delay. Fix: even check cycles belong to the early head. Bench: replay this stimulus and check that both
quads complete. Then send a late reservation (tag 0, pixel 0) whose late test is held back, a late
reservation (tag 1, pixel 0) whose late test arrives at once, and a hazard-free early stream on pixel 1. The
early pass masks must keep one quad every two cycles while tag 0 is open. The model bounds the wait of a
hazard-free early head at four cycles.

The last two counterexamples are kept in the models as constants (``SHARED_PARKING``, ``ALTERNATE_CHECK``).
Setting either one to its faulty value makes ``make model`` fail. The first was found with the model as
written, and its fix is now in the tile-end rule.
