Ordering protocol models
========================

We check the ordering protocol of the quad intake in Murphi with two small models, run by ``make model``
(rule in ``mk/model.mk``). The rule translates each model with rumur, compiles the C output with
``gcc -O2 -mcx16``, runs it on four threads, and fails on any error, deadlock or missing verdict. The
verifiers keep their states unpacked and start with a 1 GiB state set, which takes about 30% off the run
time at about 1.5 GB of memory. The rule runs outside CI.

Both models use the smallest size at which requests collide. There is one quad position with two pixels, so
masks can be equal, overlapping or disjoint, and two samples per pixel, so that two reads of one reservation
can be pending at once and a covered pixel can have a sample that is not covered. There are two late slots
(tag modulo 2), an early queue of two, and data values of one bit with the clear value 0. The unit never
branches on data, so a misordered pair of writers shows as soon as exactly one of them writes 1, and a run
therefore sends at most one quad that writes 1. Each run is bounded to a number of rasterizer transfers, and
a late reservation chooses, as it is accepted, the coverage and depth that the shader core will later return
and the samples that it will read. This keeps the sequential reference in API order. Idle entries are
undefined.

A cleared pixel's words are undefined in both models, as the words of the previous tile are in the tile
store. A read that misses a set clear flag, or a pixel whose flag was cleared without both of its banks being
written, therefore reads an undefined value, and the models stop with an error. This is how they check that a
pixel never shows a word of the previous tile.

Properties
----------

Both models check the same four properties.

- Ownership: a reservation is accepted only into a free slot. A late test names an open slot that has no
  test yet, and a depth read names an open slot and a sample that has no read pending. Every pending read is
  one that the shader core waits for. Every message that a receiver does not expect in its state is an
  error.
- Data: every value read by an early test, a late test or a depth read equals the value of the API-order
  sequential reference for the same pixel. A depth read returns, for its own sample, the values before its
  reservation's late test. Depth reads are checked on the pixels of the reservation only, and the other
  pixels of a return must not show a word of the previous tile. In the messages model every stored tile
  equals the reference, and every load equals the image stored before it in API order.
- Order: early pass masks return in acceptance order. A late pass mask comes only for a tested slot and only
  after every depth read of its reservation has returned. Every read returns exactly once, because a return
  that the shader core does not wait for is an error, and a read that never returns keeps its late test from
  issuing, which the deadlock check finds.
- Deadlock: every late reservation is tested and closed, every depth read is served, and the early stream
  drains. In the messages model every ended tile is stored, and every load runs once its store has ended.

Messages model
--------------

``model/ordering_messages.m`` has the transfers between rasterizer, shader core, unit, tile engine and L2:
early test, late reservation, late test, depth read by sample, tile prepare with load or clear, tile end, the
pass-mask and depth-read returns, and the engine's store, its last B response and its load. The unit may issue
any eligible candidate at any time, so every candidate rule that respects the ordering check is covered. Tests
write back in issue order through a lane pipeline of two. A write-back writes both banks of every pixel that
it covers, with the value read at issue in the samples that it does not cover, and clears the flags of those
pixels.

An early test covers sample 0 of each of its pixels. A reservation covers both samples of its pixels, and its
late test covers both samples of some of them. The shader core reads no sample, sample 1, or both, one read at
a time in either order, and sends its late test after its reads, before or after they return.

The engine works on one operation at a time. It stores an ended buffer once every entry of it has written back,
and the store ends with its last B response. Until then a read of the image may find old or new words, so the
image is undefined meanwhile. Prepares start in acceptance order, after any drained ended buffer. A load waits
until the other buffer is empty, that is stored with its last B response or holding no tile. A tile that ends
before its own load or clear has run is filled first and stored after. L2 holds one image, so every load
overlaps the store of the tile that was rendered when its prepare was accepted, and must see that store and
every store before it. The model checks each load against the API-order image and asserts that it never starts
before that store has ended.

Each run starts with buffer 0 rendering a cleared tile and buffer 1 holding no tile, and has at most four
transfers. A loaded tile is reached through a prepare with load. The model is acyclic apart from its idle
state, so a deadlock is a state with no enabled rule (rumur's stuck check).

It leaves out these cases:

- a tile end while the other buffer's previous tile has not been stored (the rasterizer waits to send it, so
  each buffer holds the entries of one tile)
- a load that overlaps no store, because there is one image
- resolve and discard, which write like a flush or not at all
- a pixel covered at sample 1 alone, more than two samples, and a read of a sample sent again after its return
- more than two early tests in flight, and reset

Pipeline model
--------------

``model/intake_pipeline.m`` follows ``quad_intake`` of b679153, at 16 lanes, cycle by
cycle, one rule per clock edge with the pin transfers of that cycle. A transfer reaches its input register at
the edge and counts in the next cycle. The model holds these registers of the RTL:

- the rasterizer ready register, with the RTL's early-room and tag rules, and the take counter of late tags
- the early queue (a ring of two), with the head registered a cycle ahead
- the late slots (open, test arrived, test issued, one pending read flag per sample) with their reservation
  pixels
- the age matrix, whose bits of free entries stay as they are, as in the RTL
- the late candidate with its sample, chosen a cycle ahead together with its age row, and the round-robin
  pointer, which only a choice for a late check cycle moves
- the late pass register, the payload source registers, ``late_pick``, ``queued_ready``, ``input_ready`` and
  ``early_known``
- the issue register, the lane stages and the write-back register
- the clear flag of each pixel and the words of the tile store

The check and issue follow the RTL's rules.

- Release: the issue register and the stage after it are in the check table, so an early test blocks the
  checks of cycles n and n+1 and not from cycle n+2. A late test also blocks through its open slot, which
  closes at edge n+3, so it blocks the check of cycle n+2 too.
- Overlap: a candidate is blocked by an older entry that shares a pixel. Clear flags play no part.
- Arbitration: the payload is chosen from registers a cycle ahead. A waiting late result issues if it is older
  than the early head, or if the head has not passed its last check (``early_known`` clear). Otherwise the
  head issues. With no late result waiting, a late candidate checked in the same cycle issues only when there
  is no early candidate.
- Depth reads: a read that has just arrived is chosen first, with its sample. Otherwise a slot offers its
  pending reads, lowest sample first, before its late test. Each read takes an issue slot of its own and
  clears its pending flag as it issues. A late test is not live, and a waiting late result is squashed, while
  a read of its slot is pending or arrives.
- Clear flags: the data path reads the flags at the read edge. A write-back clears the flags of the pixels
  that it covers at the write edge.

Data is one value per pixel. The sample of a read is checked by matching the returns by tag and sample, and
its value by sample in the messages model. Two checks of its own cover liveness.

- An early head with no older entry on its pixels loses at most one issue slot to a younger late result, and
  at most three slots in all, counted in its check cycles. This also states that quads with disjoint pixels
  on a cleared position never wait for each other.
- While the rasterizer and shader core send nothing and the shader core has nothing to send, every table must
  empty within 48 cycles.

The run starts from a cleared position and has at most three rasterizer transfers. The shader core reads no
sample or both, one at a time in either order. The two pixels are alike, so the first transfer of a run never
covers or writes pixel 1 without pixel 0, which takes a third off the states. The model does not see two early
tests and two late reservations in one run (the messages model does). It leaves out tile prepare and tile end,
with the epochs, the buffer ready and the hand-over to the engine, more than one quad position, LANES = 8,
reset, one read alone, and a late test or depth read that arrives in the same cycle as one for another tag. A
late test or depth read may arrive in the cycle in which its reservation is taken.

Results
-------

Both models pass. The figures come from a run of these models, which follow the RTL of b679153, on four threads of a shared machine.

.. list-table::
   :header-rows: 1

   * - model
     - transfers per run
     - states
     - rules fired
     - run time
     - result
   * - ordering_messages
     - 4
     - 11,420,413
     - 37,402,302
     - 105 s
     - no error
   * - intake_pipeline
     - 3
     - 10,741,071
     - 28,338,793
     - 183 s
     - no error

Each rule was broken once, by a constant at the top of its model, to see a check fail. Setting any of these
constants to its faulty value makes ``make model`` fail.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - first failure
     - states, run time
   * - ordering_messages
     - one parking place for all depth reads (``SHARED_PARKING``)
     - deadlock
     - 167,255, 1 s
   * - ordering_messages
     - one pending flag and sample per slot (``ONE_READ_FIELD``)
     - order: late pass mask before every depth read of its reservation returned
     - 1,497,834, 7 s
   * - ordering_messages
     - write-back of the covered samples only (``COVERED_SAMPLES_ONLY``)
     - data: a word of the previous tile is visible
     - 54,715, 1 s
   * - ordering_messages
     - load as soon as its buffer is free (``LOAD_AHEAD``)
     - order: load starts before the store of the tile rendered at its prepare
     - 2,951, 1 s
   * - ordering_messages
     - waiting prepares started in either order (``PREPARES_ANY_ORDER``)
     - order: load starts before the store of the tile rendered at its prepare
     - 2,137,757, 11 s
   * - ordering_messages
     - a tile that ends before its fill is stored at once (``STORE_UNFILLED``)
     - data: tile differs from the API-order reference
     - 2,174,586, 13 s
   * - intake_pipeline
     - release from the check in cycle n+1 (``CHECK_STAGES`` = 1)
     - data: test reads a value that differs from the reference
     - 382,033, 2 s
   * - intake_pipeline
     - payload taken from the next candidate while a late result waits (``PAYLOAD_FROM_NEXT``)
     - deadlock: entries stay in flight
     - 2,863,238, 40 s
   * - intake_pipeline
     - no slot may go to a younger late result (``YOUNGER_LOSSES`` = 0)
     - deadlock: early head loses a slot to a younger late result
     - 4,303,771, 57 s
   * - intake_pipeline
     - a position that no test has written counts as all four pixels (``QUAD_CLEAR_FLAG``)
     - deadlock: early head without an older entry on its pixels loses too many slots
     - 3,390,439, 46 s
   * - intake_pipeline
     - one pending flag and sample per slot (``ONE_READ_FIELD``)
     - ownership: depth read issued for a sample that is not pending
     - 731,789, 5 s

With the order assertion taken out, ``LOAD_AHEAD`` fails the data check of the load, and ``PREPARES_ANY_ORDER``
deadlocks (below). The ``YOUNGER_LOSSES`` row checks the check itself, since the RTL does lose one slot there,
as its arbitration rule allows. The ``QUAD_CLEAR_FLAG`` row is the rule of one clear flag per quad, and the
bound that it breaks holds by construction in a check that compares pixels only.

Decisions
---------

The models needed these rules, which the specification must state.

- A waiting late result and the early head share one issue slot. The older of the two issues, except that a
  younger late result issues over a head that has not passed its last check. The payload is chosen from
  registers, so the head cannot take the slot in the cycle of its first passing check.
- A depth read is ordered at the age of its slot, against the slot's reservation pixel mask, and takes the
  issue slot like a test. Each pending sample is a read of its own. A slot's late test is not a candidate
  while any read of the slot is pending, and a read's pending flag clears when it issues. The late test can
  therefore issue before the last return leaves the port, but the read takes its data at an earlier edge.
- A slot's overlap mask is the reservation's pixel mask for the whole life of the slot. It is not narrowed by
  the late-test coverage.
- A late test whose coverage is empty still issues and writes nothing, and its slot closes at write-back.
- An early test stops blocking from the check of cycle n+2, because the first read after that check falls at
  edge n+5, after the write at edge n+4. A late test blocks one check longer, until its slot closes.
- A write-back writes both banks of every pixel that it covers and clears the flags of those pixels only. The
  samples that it does not cover get the value that the lanes read, which is the clear value where the flag
  was set.
- Depth-read data is ordered only for the pixels of the reservation. The other pixels of a return are
  unordered, but never show a word of the previous tile.
- Prepares start in acceptance order. The RTL holds a load until the other buffer is empty, which is the rule
  of the specification (the store of the tile rendered when the prepare was accepted has had its last B
  response) only in that order.
- A tile that ends before its own load or clear has run is filled first, and its end operation runs after.

Counterexamples
---------------

Each counterexample is a bench test. Positions are quad (0,0) of the render buffer and pixel 1 is (1,0). A
quad covers the samples named, and sample 0 otherwise. The messages model has two samples per pixel, which
stand for samples 0 and 2 of a 4x quad in the bench, since these lie in different banks.

**Two reads of one reservation (case 3).** Early test on pixel 1, then a late reservation (tag 0) on pixel 0
that writes nothing. The shader core sends the depth reads of samples 0 and 1, then the late test. With one
pending flag and sample per slot, the second read replaces the first, one return comes with sample 1, and the
late pass mask comes while the read of sample 0 is unanswered. In the pipeline model, with an early test on
both pixels first and the reads on consecutive cycles, the read of sample 0 has been chosen when the second
read arrives, and it issues for a sample that is no longer pending. Fix: one pending flag per sample and the
sample number with the return. Bench: a 4x late reservation whose reads of samples 0 and 2 arrive on
consecutive cycles while an older early test on its pixel is still open. Check two returns with their sample
numbers and the values before the late test, and the late pass mask after both.

**Disjoint pixels on a cleared position (case 6).** On a cleared position, an early test on pixel 0, a late
reservation (tag 0) on pixel 0 with reads, and an early test on pixel 1. With the rule of one flag per quad,
the early test on pixel 1 waits for the first early test to write back and then loses slots to the reads,
although no older entry covers pixel 1. Fix: one clear flag per pixel, and clear flags play no part in the
check. Bench: on a freshly cleared tile, a late reservation on pixel 0 whose late test is held back, then
early tests on pixels 1 and 2 of the same position. Their pass masks must come at edge 5 or 6 and two cycles
apart, with the clear value tested in each pixel.

**Covered samples written alone.** Two early tests on sample 0 of pixel 1, the first writing a new depth. If a
write-back writes only the covered samples of a flagged pixel and clears its flag, the second test reads
sample 1 from the previous tile. Bench: render a tile that leaves nonzero depth in every sample, then clear
the next tile in the same buffer, send an early test on sample 0 of pixel 1 and then one on all samples of
pixel 1 with depth test EQUAL against the clear value. Every sample must pass, and the flushed pixel must hold
the clear value in samples 1 to 3.

**Load ahead of the store (case 1).** Early test on pixel 1 that writes a new depth, then a prepare with load
of the same image, then a tile end. If the load starts as soon as its buffer is free, it reads the image
before the rendered tile has been stored. Fix: the load waits until the other buffer has been stored with its
last B response. Bench: a one-tile depth image cleared and flushed by pass 1 and loaded by pass 2, with the
prepare of pass 2 sent while pass 1 renders and the L2 model delaying B responses. Pass 2 must test against
pass 1's depth.

**Prepares out of order.** Early test on pixel 1 that writes a new depth, a prepare with clear, a tile end,
and a prepare with load. When buffer 0 has been stored, the load into it starts ahead of the clear of buffer
1, whose tile is being rendered. Buffer 1 is still empty, so the load does not wait, and it reads the image
before the tile of buffer 1 has been stored. With the prepares in the other order (load, tile end, clear) the
clear of buffer 0 runs first, and the load into buffer 1 waits for buffer 0 to become empty, which it never
does. Fix: prepares start in acceptance order. Bench: a prepare with clear, a tile end, and a prepare with
load of the same image while the store of the ended tile is held by ``l2_awready`` low. The load must read
the image that the second tile stores.

**Empty tile ended before its load.** Early test on pixel 1 that writes a new depth, a prepare with load, a
tile end, and a second tile end once buffer 0 has been stored. The loaded tile gets no quad and ends while its
load still waits, which the load rule makes more likely than before. If the engine takes the ended tile at
once, it stores a buffer that was never loaded. Fix: a tile that ends before its load or clear has run is
filled first, as the RTL does by handing a prepared tile to the engine only once its buffer is ready. The
same fault was found earlier with three tile ends and a clear. Bench: a one-tile image, an early test, a
prepare with load of the image, and two tile ends back to back while the L2 model delays the B responses of
the first store. The image in L2 must end with the early-tested depth.

**Shared depth-read parking (R3).** Two early tests on pixel 1, a late reservation (tag 0) on pixel 1 that
reads sample 1, and a late reservation (tag 1) on pixel 1 that reads both samples. The shader core sends the
read of tag 1 first. With one shared parking place, the read of tag 0 is refused, so its late test never
comes. Fix: pending flags in each slot, and ``shd_zread_ready`` never drops. Bench: this stimulus, checking
that ``shd_zread_ready`` stays high, the read of tag 0 returns first with the values after both early tests,
and the reads of tag 1 return after tag 0's late test has written back.

**Late-first candidate rule (R4).** Early test on pixel 0, then a late reservation on pixel 0 whose late test
comes at once. If a waiting late requester is checked in every cycle, the late test, which is blocked by the
early test, is checked again and again, and the early test is never checked. This is a livelock and not only
a delay. Fix: even check cycles belong to the early head, which the RTL builds in. Bench: replay this
stimulus and check that both quads complete. Then send a late reservation (tag 0, pixel 0) whose late test is
held back, a late reservation (tag 1, pixel 0) whose late test comes at once, and a hazard-free early stream
on pixel 1. The early pass masks must keep one quad every two cycles while tag 0 is open.

**Release one cycle early.** An early test on pixel 0 that writes a new depth, and another early test on pixel
0 two cycles later. If an issued test stops blocking from the check in cycle n+1, the second test reads at
edge n+3, before the first writes at edge n+4, and sees the old depth. Bench: this stimulus with depth test
LESS and depth write on, and decreasing depths. Check the second pass mask and the final depth of pixel 0.

**Late payload not held.** Early test on pixel 0, late reservation tag 0 on pixel 0 (no coverage written),
then an early test on pixel 0 while the late test of tag 0 comes. If the payload source follows the next
candidate while a late result waits, the passed late test is never issued and the slot stays open. Bench:
this stimulus, checking that the late pass mask of tag 0 returns and ``intake_idle`` is set afterwards.

**One slot lost to a younger late result.** A late reservation (tag 0) on pixel 0, an early test on pixel 0,
and a late reservation (tag 1) on pixel 1, both reservations with reads of both samples. The early test waits
for tag 0, and in its first passing check cycle a read of the younger tag 1, which passed a cycle before,
takes the slot. The early test issues at the next slot. Bench: this stimulus, checking that the early pass
mask follows the last depth return of tag 1 by two cycles at most.

C0 models
---------

C0 changes two rules of the protocol. The end of an epoch with no prepare reaches the engine marked empty and
changes nothing there, so a prepare into that buffer may start first and the next tile of that buffer does not
wait for that end. A reservation whose slot is still open is accepted and waits in the input register until the
slot closes, so only the transfers behind it wait. ``make c0-model`` (rule in ``mk/c0_model.mk``) applies
``eco/c0_model.patch`` to copies of both models in ``build/junedar_zs_c0/model``, and translates, compiles, runs
and judges them as ``make model`` does. The models in ``model/`` stay as they are, because A0, B0 and the speed
grade keep the protocol above.

In the C0 messages model the intake counts tile ends modulo 4, with a prepare bit per epoch, and every entry
keeps its epoch. The rasterizer may send a tile end at any time, up to three ends that the engine has not taken,
so a tile can end while the other buffer's previous tile still drains or is being stored, and an epoch can hold
no tile. A prepare goes to the engine as it is accepted, and the port takes nothing while a second prepare waits
in the intake. The intake offers the ends in order, each once its epoch has drained and, for an epoch with a
prepare, once its buffer is ready. The engine takes an offered end and a prepare that can start in either order,
because the edge at which an end is offered is free, and this covers C0's rule of starting such a prepare
first. The quads of an epoch issue when its buffer is ready, the epoch had a prepare, and the end of the previous
epoch of that buffer has reached the engine or that epoch held no tile. The reference is kept per epoch. Besides
the checks above, the model asserts that a store is started only by its own tile's end, that a load starts only
after every tile before it in API order has been stored with its last B response, and that a prepare never sets
the bit of an epoch whose end the engine has not taken. It keeps four transfers per run. It leaves out the
summary lookup and its ready, and otherwise what the A0 messages model leaves out, but for the tile end while
the other buffer's previous tile has not been stored, which it now covers.

The C0 pipeline model follows ``quad_intake`` as C0's RTL patch leaves it. A reservation whose slot will be open
in the next cycle sets the wait register, keeps the input register, and holds the ready register low from the
edge after its acceptance. The ready register's next value therefore depends on the kind at the pins. The
shader core uses a reservation sent while it still holds that tag only after the late pass mask of the tag, as
the interface requires. Two checks are added. The port may refuse for at most two cycles in a row unless a
reservation waits for its slot or a queued early test waits on an older entry of its pixels (``PORT_BOUND``), so
open slots of other tags do not stop early tests on other pixels. A late test or depth read must name a slot that
is open or opens at that edge. The drain bound and the head bound of the A0 model still hold, so the oldest
entry progresses and the waiting reservation is taken once its slot closes. To stay under five minutes the run
keeps three transfers, a reservation sent while the shader core still holds its tag covers both pixels and reads
nothing, and the shader core reads sample 0 before sample 1. The read rules are those of A0, and ``make model``
checks them with reads in either order. The model leaves out the state entry that the waiting reservation keeps,
its entry in the summary's pending tests, and a transfer behind a waiting reservation, which needs a fourth
transfer.

Both C0 models pass, on four threads of a shared machine:

.. list-table::
   :header-rows: 1

   * - model
     - transfers per run
     - states
     - rules fired
     - run time
     - result
   * - ordering_messages (C0)
     - 4
     - 11,449,879
     - 37,516,201
     - 90 s
     - no error
   * - intake_pipeline (C0)
     - 3
     - 10,013,226
     - 26,426,847
     - 174 s
     - no error

Each mend has a constant in the C0 copy that restores A0's rule. The C0 copies keep the constants of the
broken variants above, which were not run again on them.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - first failure
     - states, run time
   * - ordering_messages (C0)
     - the end of an epoch with no prepare takes its buffer, and the next tile of that buffer waits for that end
       (``EMPTY_END_TAKES_BUFFER``)
     - order: store of a tile before its own end
     - 2,733,803, 12 s
   * - intake_pipeline (C0)
     - the ready waits for the slot of the next tag, and while high for the slot after it
       (``OPEN_SLOT_STOPS_PORT``)
     - deadlock: rasterizer port refuses with nothing ahead of it on a hazard
     - 365,319, 2 s

**Empty end behind a draining tile.** An early test on pixel 1 of tile 0, a tile end, a tile end (epoch 1, in
buffer 1, held no tile) and a prepare with clear into buffer 1. Tile 0 drains and is stored, the clear of
buffer 1 starts, and then the end of epoch 1 reaches the engine. With A0's rule it takes buffer 1 and starts a
store of the new tile before that tile has ended. The model has flush only, so it does not show the discard
form, in which that end empties the buffer and the tile's quads never issue. Found by ``make c0-model`` with
``EMPTY_END_TAKES_BUFFER`` set.

**Two open slots stop the port.** Two reservations on pixel 0 in consecutive cycles (tags 0 and 1), whose late
tests the shader core holds back. With A0's ready rule the slot of the next tag is open, so the port refuses
every transfer until a late test writes back, although nothing ahead waits on a hazard. Found by
``make c0-model`` with ``OPEN_SLOT_STOPS_PORT`` set.
