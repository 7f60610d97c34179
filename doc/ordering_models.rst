Ordering protocol models
========================

We check the ordering protocol of the quad intake in Murphi with two small models, run by ``make model``
(rule in ``mk/model.mk``). The rule translates each model with rumur, compiles the C output with
``gcc -O2 -mcx16``, runs it on four threads, and fails on any error, deadlock or missing verdict. It runs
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

It holds at most two early tests in flight. Its tile end still waits at the port, which the RTL no longer
does (see the decisions below). It leaves out tile prepare and load (the next tile is always cleared), resolve
and discard, more than one depth read per reservation, and reset.

Pipeline model
--------------

``model/intake_pipeline.m`` follows ``quad_intake`` at 16 lanes cycle by cycle, one rule per clock edge
with the pin transfers of that cycle. A transfer reaches its input register at the edge and counts in the
next cycle. The model holds these registers of the RTL:

- the rasterizer ready register, with the RTL's early-room and tag rules, and the take counter of late tags
- the early queue (a ring of two), with the head registered a cycle ahead
- the late slots (open, test arrived, test issued, read pending) with their reservation pixels
- the age matrix, whose bits of free entries stay as they are, as in the RTL
- the late candidate, chosen a cycle ahead together with its age row, and the round-robin pointer, which only a
  choice for a late check cycle moves (a depth read that has just arrived is chosen first)
- the late pass register, the payload source registers, ``late_pick``, ``queued_ready``, ``input_ready`` and
  ``early_known``
- the issue register, the lane stages and the write-back register
- the flag copy of every early entry and late slot, and the clear flag and words of the tile store

The check and issue follow the RTL's rules.

- Release: the issue register and the stage after it are in the check table, so an early test blocks the
  checks of cycles n and n+1 and not from cycle n+2. A late test also blocks through its open slot, which
  closes at edge n+3, so it blocks the check of cycle n+2 too.
- Arbitration: the payload is chosen from registers a cycle ahead. A waiting late result issues if it is older
  than the early head, or if the head has not passed its last check (``early_known`` clear). Otherwise the
  head issues. With no late result waiting, a late candidate checked in the same cycle issues only when there
  is no early candidate.
- Clear flag: each entry takes its copy at acceptance (cleared if a write-back to the quad falls on that edge)
  and loses it at the edge where any test to that quad writes back. A candidate in the input register counts
  as flagged. The data path uses the tile store's own flag at the read edge.

The run starts either from a cleared quad (flag set, stale words undefined) or from a loaded one (flag clear).
Without the loaded start every same-position entry would block on the flag until the first write-back, and a
younger late result would never meet the early head in an issue slot. Two checks of its own cover liveness.

- An early head that has passed its check loses at most one issue slot to a younger late result, and at most
  three slots in all. The others go to older late results.
- While the rasterizer and shader core send nothing and the shader core has nothing to send, every table must
  empty within 48 cycles.

Each run has at most three rasterizer transfers, so the pipeline model does not see two early tests and two
late reservations in one run (the messages model does). It leaves out tile prepare and tile end, with the
epochs, the buffer ready and the hand-over to the tile engine (so the flag copy taken as set for a buffer that
is not ready is never exercised), more than one quad position, LANES = 8, reset, and a late test or depth
read that arrives in the same cycle as one for another tag. A late test or depth read may arrive in the cycle
in which its reservation is taken.

Results
-------

Both models pass. Run times are on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - transfers per run
     - states
     - run time
     - result
   * - ordering_messages
     - 4
     - 3,305,064
     - 25 s
     - no error
   * - intake_pipeline
     - 3
     - 5,157,861
     - 92 s
     - no error

Each new rule of the pipeline model was broken once to see its check fail.

.. list-table::
   :header-rows: 1

   * - change
     - first failure
     - states, run time
   * - release from the check in cycle n+1 (``CHECK_STAGES`` = 1)
     - data: test reads a value that differs from the reference
     - 688,184, 7 s
   * - flag copies cleared at the read edge (``FLAG_CLEAR_AT_READ``)
     - data: test reads a value that differs from the reference
     - 2,449,258, 34 s
   * - payload taken from the next candidate while a late result waits (``PAYLOAD_FROM_NEXT``)
     - deadlock: entries stay in flight
     - 1,440,037, 17 s
   * - no slot may go to a younger late result (``YOUNGER_LOSSES`` = 0)
     - deadlock: early head loses a slot to a younger late result
     - 4,293,964, 73 s

The last row checks the check itself. The RTL does lose one slot there, as its arbitration rule allows. A
late result that always takes the slot did not make the head lose a second slot within three transfers, nor
within four with the depth reads left out, so that bound is only shown by the last row.

Decisions
---------

The models needed these rules, which the specification must state.

- A waiting late result and the early head share one issue slot. The older of the two issues, except that a
  younger late result issues over a head that has not passed its last check. The payload is chosen from
  registers, so the head cannot take the slot in the cycle of its first passing check.
- A depth read is ordered at the age of its slot, against the slot's reservation pixel mask. The read issues
  through the same issue slot. The slot's late test is not a candidate until the read has issued.
- A slot's overlap mask is the reservation's pixel mask for the whole life of the slot. It is not narrowed by
  the late-test coverage.
- A late test whose coverage is empty still issues and writes nothing, and its slot closes at write-back.
- An early test stops blocking from the check of cycle n+2, because the first read after that check falls at
  edge n+5, after the write at edge n+4. A late test blocks one check longer, until its slot closes.
- Each entry keeps its own copy of the clear flag. The copy is cleared only at the write-back edge, never at
  the read edge of the older test.
- The shader core sends at most one depth read per reservation, before that tag's late test. The late test may
  follow before the read returns.
- Depth-read data is ordered only for the pixels of the reservation. Other pixels of the return are unordered.
- In the messages model a tile end waits at the port until the render buffer is ready and the other buffer has
  drained. The RTL no longer holds the port: every entry carries a 2-bit tile count instead, the ended buffer
  goes to the engine once its tile has written back, and a quad issues only once the previous tile in its
  buffer has been handed over. Neither model checks that rule yet.

Counterexamples
---------------

Each counterexample is a bench test. Positions are quad (0,0) of the render buffer, pixel 1 is (1,0), and
every quad covers sample 0 of the named pixel only. A late test that "comes at once" is sent by the shader
core in the cycle in which its reservation is sent.

**Empty tile ended during its clear.** Early test on pixel 0, tile end, tile end, tile end, with no quad on the
middle tile. The third tile end ended a buffer whose clear was still running, and the flush read stale words.
This was found in the messages model with the port-hold rule. The RTL now hands a prepared tile to the engine
only once its buffer is ready. Bench: after reset send prepare (clear) and tile end, one early test, then three
prepare and tile-end pairs back to back while the L2 model holds ``l2_awready`` low. Check that no tile end
reaches the engine before the clear of its buffer is done, and that every flushed tile in L2 holds the clear
value except the one early-tested sample.

**Shared depth-read parking (R3).** Late reservation tag 0 on pixel 1, two early tests on pixel 1, late
reservation tag 1 on pixel 1. The shader core sends the depth read of tag 1, then the late test of tag 1, then
the depth read of tag 0. With one shared parking place, the read of tag 0 is refused, so its late test never
comes. Fix: a pending flag per slot, and ``shd_zread_ready`` never drops. Bench: this stimulus, checking that
``shd_zread_ready`` stays high, the read of tag 0 returns first with the clear value, and the read of tag 1
returns after tag 0's late test and both early tests have written back, with the value that they leave.

**Late-first candidate rule (R4).** Early test on pixel 0, then a late reservation on pixel 0 whose late test
comes at once. If a waiting late requester is checked in every cycle, the late test, which is blocked by the
early test, is checked again and again, and the early test is never checked. This is a livelock and not only
a delay. Fix: even check cycles belong to the early head, which the RTL builds in. Bench: replay this
stimulus and check that both quads complete. Then send a late reservation (tag 0, pixel 0) whose late test is
held back, a late reservation (tag 1, pixel 0) whose late test comes at once, and a hazard-free early stream
on pixel 1. The early pass masks must keep one quad every two cycles while tag 0 is open.

**Release one cycle early.** On a cleared quad, early tests on both pixels, on pixel 0 (writing a new depth)
and on pixel 0 again, back to back. If an issued test stops blocking from the check in cycle n+1, the third
test reads at edge n+3, before the second writes at edge n+4, and sees the old depth. Bench: this stimulus
with depth test LESS and depth write on, and decreasing depths. Check the third pass mask and the final depth
of pixel 0.

**Flag copy cleared at the read.** On a cleared quad, an early test on pixel 0 with a new depth, then a late
reservation on pixel 1 whose late test (covering pixel 1) comes at once, then an early test on pixel 0. If
the copies are cleared when the first test is read, the late test no longer blocks on the flag, issues before
the first test writes back, still reads the flag as set, and writes the clear value over pixel 0 after the
first test. The third test then reads the clear value. Bench: this stimulus, checking the third pass mask and
that pixel 0 keeps the first test's depth at flush.

**Late payload not held.** Early test on pixel 0, late reservation tag 0 on pixel 0 (no coverage written),
then an early test on pixel 0 while the late test of tag 0 comes. If the payload source follows the next
candidate while a late result waits, the passed late test is never issued and the slot stays open. Bench:
this stimulus, checking that the late pass mask of tag 0 returns and ``intake_idle`` is set afterwards.

**One slot lost to a younger late result.** On a loaded quad, a late reservation tag 0 on pixel 0 whose late
test comes at once, an early test on pixel 0, and a late reservation tag 1 on pixel 1 whose late test comes at
once. The early test waits for tag 0, and in its first passing check cycle the younger late test of tag 1,
which passed a cycle before, takes the slot. The early test issues at the next slot. Bench: this stimulus,
checking that the early pass mask follows the tag 1 pass mask by two cycles at most.

``SHARED_PARKING`` in the messages model and ``CHECK_STAGES``, ``FLAG_CLEAR_AT_READ`` and
``PAYLOAD_FROM_NEXT`` in the pipeline model keep the faulty variants. Setting any of them to its faulty value
makes ``make model`` fail. The first counterexample was found with the messages model as written, and its fix
is in the tile-end rule.
