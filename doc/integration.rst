============================
Junedar-ZS integration notes
============================

Junedar-ZS is delivered as a hardened block, one per shader core. The rasterizer
ports are on the west edge, the shader core's on the east, and L2, control,
clocks and resets on the north. The texture return bus enters north and leaves
south, where the scan ports are too. Every port and its behaviour is given in
*Junedar-ZS interface*, and the floorplan and clocking are derived in
*Junedar-ZS specification*. Figures named "run 11" were read from run 11's routed
database by our own checks and by OpenROAD queries on its DEF.

Outline and pins
================

The die is 259.092 x 162.000 um (1.599:1), with its long sides north and south
and its origin at the lower left corner. The core is 254.772 x 157.68 um, 2.16 um
(eight 0.27 um rows) inside the die on every side, as *Junedar-ZS
specification*, section Floorplan, derives it.

=====  ================================================================  ====  =====  ====================
Side   Ports                                                             Pins  Layer  Pin spacing (run 11)
=====  ================================================================  ====  =====  ====================
North  ``clk``, ``ctrl_clk``, resets, ``l2_*``, ``ctl_*``, ``tex_in_*``  992   M5     0.240 or 0.288 um
South  ``tex_out_*``, ``scan_en``, ``scan_in``, ``scan_out``             546   M5     0.240 to 0.528 um
West   ``rast_*``                                                        486   M4     0.288 or 0.336 um
East   ``shd_*``                                                         566   M4     0.240 or 0.288 um
=====  ================================================================  ====  =====  ====================

Every pin is a 0.024 x 0.400 um rectangle on a track at the die edge, 5 to 7
tracks from the next on the north, west and east. The pins of an edge are spread evenly over the core's
length of it, each bus in bit order from the west or south end. The 513
pass-through pins take about every second slot of the north edge, and ``ctl_*``
(x = 2.8 to 58.5 um) and ``l2_*`` (59.1 to 256.8 um) fill the slots between,
with ``clk``, ``ctrl_clk``, ``rst_n`` and ``ctrl_rst_n`` at the centre (128.65 to
130.43 um) and ``l2_rst_n`` among the L2 read pins (178.19 um). On the south
edge ``scan_en`` is at 129.95 um, and the 16 pairs of ``scan_in`` and
``scan_out`` stand side by side from 10.24 to 250.14 um.

Clocks
======

``clk`` is the shader core clock, 952 ps. ``ctrl_clk`` is ``clk`` divided by two
(1,904 ps) in the chip's clock divider, with its rising edges aligned to ``clk``.
The block times every path between the two domains as an ordinary synchronous
path and has no synchronizer between them. The rising edge of ``ctrl_clk`` must
therefore reach its pin within 25 ps of the coinciding ``clk`` edge at its pin,
early or late, at every corner and in both modes. The block's constraints add
25 ps of uncertainty for that offset to every path between the clocks, which
gives 55 ps for setup and 30 ps for hold (35 ps in B0). Inside the block the two
trees are balanced within 20 ps, which our own clock check holds. The AXI4-Lite
master runs on ``ctrl_clk``, or on a clock in phase with it at the block's pins.
In scan shift both clock pins carry the 100 MHz shift clock.

Run 11's insertion delays below are the mean over the register clock pins
(14,493 on ``clk``, 1,024 on ``ctrl_clk``), and the skew is the spread from the
earliest to the latest, from our own clock check on sign-off's extraction in the
release 1.1 run. The bank clock pins are left out, since each bank is clocked
34 to 49 ps (SS) ahead of its registers by design. The figures first given here
counted the banks as registers and read the skew 31 ps high at SS
(*Review of release 1.1*, section The speed grade's clock skew). B0 has the
same figures within 0.1 ps.

======  =================  ============  ======================  =================  =========================
Corner  ``clk`` insertion  ``clk`` skew  ``ctrl_clk`` insertion  ``ctrl_clk`` skew  ``ctrl_clk`` less ``clk``
======  =================  ============  ======================  =================  =========================
SS      398.1 ps           32.8 ps       398.1 ps                11.6 ps            0.0 ps
TT      294.4 ps           25.5 ps       291.8 ps                9.3 ps             -2.6 ps
FF      235.7 ps           21.6 ps       231.4 ps                8.5 ps             -4.3 ps
======  =================  ============  ======================  =================  =========================

The port budgets count from the mean clock arrival at the block's registers, and
the port registers are kept within 30 ps of that mean. The chip's clock tree must
therefore treat the ``clk`` pin as a sink with the insertion delay above at each
corner, and balance it against the neighbours' registers at the block's ports.
``ctrl_clk`` is balanced the same way against the AXI4-Lite master. The skew lies
inside the block and is in its own timing, so only the mean matters to the chip.

Resets
======

Each reset is asynchronous at its pin and feeds a two-flop synchronizer in its
own domain, whose output is registered once more to reset the logic. The chip may
assert and release each reset at any time, alone or in any overlap with the
others, and must hold it low for at least four cycles of its clock. The
constraints bound each reset pin's path to its synchronizer to one period of its
clock (952, 1,904 and 952 ps, and 10 ns in shift) and take no port budget.
Below, edge *A* is the first edge of the domain's clock that samples the reset
low, and edge *B* the first that samples it high again. *Junedar-ZS interface*,
section Resets, gives every port's level around each reset.

=============================  ===============================================================
Reset (domain)                 Alone, it
=============================  ===============================================================
``rst_n`` (``clk``)            clears the intake, lanes, tile engine, summary,
                               pass-through stages and buffer states, and restarts the late
                               tags at 0. The registers keep their values, and the L2 port
                               drains its open bursts. The rasterizer and shader core readies
                               are low at *A+3* to *B+3*, and the result valids from *A+4*.
``ctrl_rst_n`` (``ctrl_clk``)  returns every register to its reset value, while accepted
                               quads and the tile engine go on. The ``ctl_*`` readies are low
                               at *A+3* to *B+3*, an access not answered by *A+3* gets no
                               response, and ``rast_quad_ready`` and ``shd_late_ready`` are
                               held low meanwhile.
``l2_rst_n`` (``clk``)         returns the L2 port to idle and drops every open burst and
                               count. The engine's open bursts complete inside the block, with
                               ``ERROR`` set only where a beat or response was missing. The
                               port's valids and readies are low at *A+3* to *B+3*, and a new
                               burst starts at *B+4* at the earliest.
=============================  ===============================================================

``rst_n`` must also reset the rasterizer and the shader core side of their
ports, and ``ctrl_rst_n`` the AXI4-Lite master, because late tags, open slots and
an access in progress restart with the block's. ``l2_rst_n`` is L2's reset,
asserted at power-on with ``rst_n``, and L2 and the fabric drop their side of
every burst in it. L2 does not reset with the other two, and after a core reset
the block completes or drains every open burst by itself.

Port budgets
============

The block assumes these maximum delays outside it, for inputs and outputs
alike, counted from the mean clock arrival at its registers. Every input is
assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to see 5 fF, in
both modes. The minimum delay is 0 for every budgeted port, so input hold is met
inside the block. *Junedar-ZS specification*, section Timing budgets, derives
the figures.

=======================================  ============  ============  ==============  ==============
Ports                                    Side          Clock         Functional      Shift
=======================================  ============  ============  ==============  ==============
``rast_*``                               West          ``clk``       380 ps          4,000 ps
``shd_*``                                East          ``clk``       430 ps          4,000 ps
``l2_*`` but ``l2_rst_n``                North         ``clk``       520 ps          4,000 ps
``tex_in_*``, ``tex_out_*``              North, south  ``clk``       475 ps          4,000 ps
``ctl_*``                                North         ``ctrl_clk``  950 ps          4,000 ps
``scan_*``                               South         ``clk``       380.8 ps (40%)  4,000 ps (40%)
``rst_n``, ``ctrl_rst_n``, ``l2_rst_n``  North         none          see Resets      see Resets
=======================================  ============  ============  ==============  ==============

Every functional port has only buffers between its pin and its register, but
for C0's rasterizer inputs that *Junedar-ZS interface* names at the head of its
Ports section, whose few gates sign-off times within the 380 ps budget. The
block's SDC refers each budget to the clock pin of the register nearest the mean
arrival. ``l2_araddr[7:0]`` and ``l2_awaddr[7:0]`` are always 0, and
``ctl_araddr[1:0]`` and ``ctl_awaddr[1:0]`` are not read.

AXI4 to L2
==========

The block issues one burst shape only and has no ports for the fields that would
describe it. The fabric ties them at its port:

==============================================  ===========  ==============================================
Field                                           Value        Note
==============================================  ===========  ==============================================
``AWLEN``, ``ARLEN``                            15           16 beats
``AWSIZE``, ``ARSIZE``                          4            16 bytes, the full 128-bit bus
``AWBURST``, ``ARBURST``                        INCR         256 bytes, 256-byte aligned
``AWID``, ``ARID``                              0            in-order responses, ``BID`` and ``RID`` unread
``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``  chip policy  no value needed
==============================================  ===========  ==============================================

Write beats with ``l2_wstrb`` 0 are sent only after a core reset, to finish a
burst whose address was already offered, and the fabric must complete them as
writes of no bytes. Errors in ``RRESP`` or ``BRESP`` are recorded in the block's
``ERROR`` register and not retried.

What the block expects of its neighbours
========================================

The block does not check these rules (*Junedar-ZS interface*, section Protocol
errors, gives what a breach does):

- The rasterizer sends in API order, tags late reservations modulo 8 from 0,
  sends as a late reservation every quad whose shader reads or changes depth or
  coverage, starts after reset with a tile prepare and a tile end, and always
  takes ``rast_pass_*``.
- The shader core sends each late test once, for an open reservation, after the
  quad's depth reads, matches returns by tag and sample, and always takes
  ``shd_pass_*`` and ``shd_zret_*``.
- A reservation that reuses a tag whose previous reservation has not yet had its
  pass mask on ``shd_pass_*`` is not open. Its depth reads and late test must
  wait outside any in-order queue of the shader core, because the previous
  reservation's late test has to pass them. Held behind them, that late test is
  never sent, the slot never closes and the rasterizer port stops.
- L2 returns ID 0 responses in order. The driver programs ``PASS_CONFIG``, ``CLEAR_VALUE``
  and the bases between passes, and rewrites a state entry only while no quad
  that uses it is being sent.

Pass-through bus
================

The texture unit's 512-bit return bus to the register file enters on the north
edge (``tex_in_valid``, ``tex_in_data``) and leaves on the south edge
(``tex_out_valid``, ``tex_out_data``), where the register file samples each
beat two ``clk`` edges after the block sampled it at the north pins. Stage 1
sits in the north band and stage 2 in the south band, so the bus crosses the
block as one register-to-register path of about 140 um. Each north pin stands at the same x
as its south pin, so the chip routes the bus straight through. The valid pins
stand mid-bus beside the clock pins, since the valid enables stage 1's clock
gate near the clock root. There is no ready, and the register file takes every
beat that ``tex_out_valid`` marks.

Unlike the block's other payload outputs, ``tex_out_data`` is defined in every
cycle (*Junedar-ZS interface*, section Pass-through):

- Outside a core reset it changes only when ``tex_out_valid`` is high, and then
  to that beat's data, so it holds the last beat while the valid is low.
- During a core reset both stages load at every edge, so ``tex_out_data``
  follows ``tex_in_data`` two edges late from edge *A+5* to *B+3*, and the reset
  leaves the ``tex_in_data`` sampled at edge *B+1*.
- After the power-on reset it is known from edge *A+5* on, provided the texture
  unit drives known data at edges *A+3* to *B+2* and with every beat.

The stages reset with ``rst_n`` alone, so beats sampled at edges *A+2* to *B+2*
of a core reset are lost. ``ctrl_rst_n`` and ``l2_rst_n`` do not act on the bus.

Scan
====

Every flop is a scan flop (15,517 in run 11), in 16 chains from ``scan_in[i]``
to ``scan_out[i]``. Each chain is clocked by one clock, so there is no lockup
latch, and one load takes 1,024 shift cycles, about 10.2 us.

========================  ============  ==========  ================================
Chains (run 11)           Clock         Flops each  ``scan_out`` against ``scan_in``
========================  ============  ==========  ================================
0 to 3, 5 to 8, 10 to 13  ``clk``       966         same polarity
4, 9, 14                  ``clk``       967         inverted
15                        ``ctrl_clk``  1,024       same polarity
========================  ============  ==========  ================================

- ``scan_en`` is held at 0 in functional operation.
- In shift ``scan_en`` is 1 and both clock pins carry 100 MHz. ``scan_en``
  drives the test enable of every clock gate, so every flop shifts, and forces
  every SRAM chip enable off, so the banks keep their contents. Our shift
  simulation holds the resets high and the functional inputs at 0.
- The scan flop has only an inverting output, so the flops of a chain hold the
  shifted bit and its complement in turn, and a chain of odd length inverts. The
  chains are reordered after the clock tree, so patterns must be made from the
  routed netlist.

Supply mesh
===========

The mesh is built by ``flow/pdn.tcl``. M7 carries no supply, which leaves it to
the pass-through bus and the state table wires.

======  ==============  ========  =================  ===============================
Layer   Direction       Width     VDD to VSS space   Pitch of each net
======  ==============  ========  =================  ===============================
M1, M2  along the rows  0.018 um  0.27 um (one row)  0.54 um
M5      north-south     0.12 um   0.072 um           10.8 um (2.7 um over the banks)
M6      east-west       0.288 um  0.096 um           10.8 um
M8      east-west       1.6 um    1.6 um             10.8 um, 15 pairs
M9      north-south     1.6 um    1.6 um             21.6 um, 12 pairs
======  ==============  ========  =================  ===============================

Every M8 and M9 strap is a supply pin and spans the core. The first pair of
each layer starts with VSS at 3.36 um and VDD at 6.56 um from the die's west or
south edge, and the last VDD straps start at x = 244.16 um (M9) and y = 157.76
um (M8).
The chip connects from above, with vias from its bump or pad layer onto the M9
straps, or with its own M9 straps continued over them at the same x.

The specification gives the block 3% of the supply per rail for static IR drop
(21 mV at the typical 0.7 V), counted from its supply pins with each SRAM at
4 mW (*Junedar-ZS specification*, section Power grid). The drops of the levels
add, so the chip's grid from its supplies to those pins must stay within the
chip's own limit less 3%. Sign-off gave 1.46% on VDD (10.2 mV) in run 9 and
1.83% (12.8 mV) in run 10, and 1.77% (12.4 mV) in run 11. The
block's power at TT on the workload run was 141.8 mW in run 9 and 142.0 mW in
run 10, and 141.9 mW in run 11.

Routing over the block
======================

The block routes signals on M2 to M7 and supply on M8 and M9, and its sign-off
limits hold it to M7 for signals and M9 for supply. Run 11's DEF has 965 mm of
signal wire, all on M2 to M7 (86.9 mm of it on M7). The abstract obstructs M1
to M7 over the whole outline, so the chip routes nothing over the block on those
layers. Above M7 the chip may route between the straps, where the
mesh leaves room:

- M8, east-west, in the 6.0 um between one pair and the next (about 75 tracks
  of 80 nm every 10.8 um).
- M9, north-south, in the 16.8 um between pairs (about 210 tracks every 21.6
  um), and in the 13.3 um between the last pair and the east edge.

The abstract keeps the straps and their cuts on M8 and M9 as drawn, so the
chip's router sees them. Such wires pass over the block's M7 wiring, and no
crosstalk between them has been analysed.

A0 and B0
=========

B0 is a timing ECO on A0's routed database. It meets a hold uncertainty of 10 ps
(35 ps between the clocks) and a maximum transition of 100 ps on data nets,
against A0's 5 ps (30 ps) and 140 ps. The clock tree, macros, pins, logic and
outline are frozen, at most 2% of the instances may be touched, and no flop
moves. B0 therefore has A0's ports, pins, outline and function, and its sign-off
proves its netlist equivalent to A0's. Its views replace A0's one for one. The
B0 figures below are from B0's whole sign-off run on the ECO of run 11, and from
our own clock check.

============================  ===============  ================
Figure                        A0 (run 11)      B0
============================  ===============  ================
Setup at SS, functional       +22.5 ps         +22.8 ps
Hold at FF                    +13.8 ps         +8.8 ps
``clk`` insertion at SS       395.4 ps         395.5 ps
Static IR drop, VDD           1.77%            1.77%
Instances touched by the ECO  no ECO           192 (0.22%)
============================  ===============  ================

Speed grade junedar_zs_1150
===========================

The speed grade is the same RTL implemented again for the shader core's second
bin, ``clk`` at 869 ps (1,150 MHz) and ``ctrl_clk`` at 1,738 ps, with B0's
margins from its start. It drops into A0's slot: the same die of 259.092 x
162.000 um, the same ports, pin sides, supply pins and mesh, and the same
function, reset behaviour and scan chains (16, of 966 to 1,024 flops). It is not
an ECO of A0, so its netlist, placement and tree are its own, and its views
replace A0's only where the chip runs the shader core at 1,150 MHz. The figures
below are from run 27.

The north and south pins are where A0 has them. The west and east pins lie
within the lane band, between the keep-outs of the two macro rows, and take M4
and M6 in turn, each bus in bit order from the south end:

=====  ====================  ======================  =====================  ================
Side   Ports                 Pins (M4 + M6)          Span (y)               Pin spacing
=====  ====================  ======================  =====================  ================
West   ``rast_*``            243 + 243               52.176 to 102.672 um   0.192 to 0.256 um
East   ``shd_*``             283 + 283               52.176 to 102.684 um   0.128 to 0.192 um
=====  ====================  ======================  =====================  ================

The neighbours run on the same faster clocks, so each port budget keeps its share
of the period. A neighbour of the speed grade must meet these delays, not A0's:

=======================================  ============  ============  ==============  ==============
Ports                                    Side          Clock         Functional      Shift
=======================================  ============  ============  ==============  ==============
``rast_*``                               West          ``clk``       347 ps          4,000 ps
``shd_*``                                East          ``clk``       393 ps          4,000 ps
``l2_*`` but ``l2_rst_n``                North         ``clk``       475 ps          4,000 ps
``tex_in_*``, ``tex_out_*``              North, south  ``clk``       434 ps          4,000 ps
``ctl_*``                                North         ``ctrl_clk``  868 ps          4,000 ps
``scan_*``                               South         ``clk``       347.6 ps (40%)  4,000 ps (40%)
=======================================  ============  ============  ==============  ==============

The reset pins are bounded to one period of their clock, 869, 1,738 and 869 ps.
The hold uncertainty is 10 ps on each clock and 35 ps between them, and data nets
are held to 100 ps of transition. The rising edges of ``clk`` and ``ctrl_clk``
must still reach their pins within 25 ps of each other.

Insertion delay and skew of run 27 with its hold ECO, from our own clock check on
sign-off's extraction in the release 1.1 run, with the banks left out:

======  =================  ============  ======================  =================  =========================
Corner  ``clk`` insertion  ``clk`` skew  ``ctrl_clk`` insertion  ``ctrl_clk`` skew  ``ctrl_clk`` less ``clk``
======  =================  ============  ======================  =================  =========================
SS      386.2 ps           28.5 ps       386.8 ps                13.1 ps            +0.6 ps
TT      288.0 ps           21.2 ps       285.0 ps                11.5 ps            -3.0 ps
FF      232.9 ps           20.2 ps       227.1 ps                11.0 ps            -5.8 ps
======  =================  ============  ======================  =================  =========================

Sign-off gave 2.00% of static IR drop on VDD (13.97 mV) with each SRAM at 4.4 mW
(record run of run 27 with its hold ECO).
``make views-1150`` writes the level's views into ``build/views/junedar_zs_1150/``.

Faults of A0, B0 and the speed grade
====================================

A0 (``junedar_zs``), B0 (``junedar_zs_b0``) and the speed grade
(``junedar_zs_1150``) are built from the same frozen RTL and share four faults
at their ports. Their databases stay as released, and C0 (``junedar_zs_c0``)
mends all four. Each stream below is legal input. Edges are ``clk`` edges
counted from the stream's first transfer, and a prepare, an end and an early
test are rasterizer transfers of kind 2, 3 and 0.

.. list-table::
   :header-rows: 1
   :widths: 14 38 26 22

   * - Fault
     - Input
     - Seen
     - Specified
   * - End of an empty render buffer while the previous tile drains
     - ``PASS_CONFIG`` at 4x with end operation 0, and a state entry that
       passes every test. Prepare of tile 0 with clear at edge 0, end at 1,
       early tests with full coverage at quads (0,0), (1,0), (2,0) and (3,0)
       at 3, 4, 8 and 10, end at 12, end at 14 while tile 0's tests are still
       in the lanes, prepare of tile 1 with clear at 15, end at 58 and an
       early test at quad (7,7) at 59.
     - No pass mask for the last test within 3,000 cycles.
       ``rast_quad_ready`` stays low and ``STATUS`` reads 0x00. When tile 1's
       end operation writes and tile 0's does not, tile 1 is also stored
       before its end. After such streams a lookup of a render buffer that
       holds no tile can return the bounds of that buffer's earlier tile, and
       a later store can carry wrong data.
     - Tile 1 is cleared and ready and its test is answered. Tile 1 is not
       stored before its own end, and a render buffer that holds no tile
       gives 0x0000 and 0xFFFF.
   * - Prepare held in the intake across a control reset
     - ``PASS_CONFIG`` at 4x with end operation 1, ``CLEAR_VALUE``
       0x11100033, ``DEPTH_BASE`` 0xD4000000, ``RESOLVE_BASE`` 0xD5000000.
       Prepare of tile 0 with clear, end, 20 early tests and a prepare of
       tile 1 with clear. L2 holds ``l2_awready`` low. End, 20 early tests,
       and software writes end operation 0. Prepare of tile 2, which the
       engine keeps unstarted behind tile 0's flush, an end 40 cycles later,
       and a prepare of tile 3, which the port accepts and the intake keeps.
       ``ctrl_rst_n`` low for 6 ``ctrl_clk`` cycles. L2 takes AWs again. End,
       then a reservation at quad (0,0) and a depth read of its sample 0.
     - The read returns 0x00000000 for every pixel. Tile 3 is cleared with
       the reset clear value, at 1x, and is discarded with the reset end
       operation.
     - The read returns 0x11100033. Tile 3 keeps the configuration that was
       programmed when the port accepted it, as without the reset.
   * - An open slot of the next late tag stops the rasterizer port
     - Prepare of tile 0 with clear and an end, then 40 cycles later eight
       reservations with tags 0 to 7 at quads (0,0) to (7,0), with full
       coverage, whose late tests the shader core holds back. 20 cycles
       later an early test at quad (10,10) with full coverage.
     - ``rast_quad_ready`` stays low, and the early test is not taken until a
       late test has been sent and has written back. A prepare or an end in
       its place waits the same way.
     - The early test is taken at once and its pass mask is out within 8
       edges, since early tests on other pixels are not delayed by open
       reservations.
   * - ``STATUS[0]`` misses write or read bursts that a core reset left open
     - ``PASS_CONFIG`` at 4x with end operation 1, ``DEPTH_BASE`` 0x20000000.
       Prepare of tile 0 with clear, end and 8 early tests. L2 takes AWs and
       W beats but holds every B response. End, so tile 0's flush opens
       write bursts. With four of them open, ``rst_n`` low for 6 cycles, and
       ``STATUS`` read 30 cycles after the release. Read bursts: end
       operation 0, ``DEPTH_BASE`` 0x21000000, L2 takes ARs but holds every R
       beat, prepare of tile 0 with load and an end, and the same reset and
       read with four read bursts open.
     - 0x00000010, while the four write bursts, or six read bursts, are still
       open on L2.
     - ``STATUS[0]`` set until the last of their B responses or R beats has
       been taken.

The first fault needs the previous tile to be still draining when the end of
the empty buffer is sent, and the same stream runs correctly when that tile has
drained first. The second comes from the moment of the copy: these steppings
copy the pass configuration, clear value and bases when the engine takes the
prepare. They take the registers as they stand after the edge after the
acceptance, or, while the engine holds an earlier prepare that has not started,
as they stand when the engine takes this one, so a register write or a control
reset meanwhile reaches the tile. C0 copies at the edge that the interface
gives (*Junedar-ZS interface*, section Ordering). Rewriting the registers after
a control reset does not reliably undo the fault, because no status bit shows
when the engine takes the waiting prepare, and the pace of L2 decides that. The
third stops the port whenever the slot of the next late tag is still open, so
one slow late test stops it seven reservations later, even when every later
slot has closed.

C0 stepping junedar_zs_c0
=========================

C0 is the next stepping of the 1,050 MHz part. It adds one end operation,
flush and resolve (code 3 of the end operation in ``PASS_CONFIG``), and is built
as an all-layer ECO on B0's routed database. Its ports, pin shapes and places,
die, supply pins and mesh, port budgets, clocks and margins are B0's, so its
views replace B0's one for one. Before C0, code 3 is reserved: A0, B0 and the
speed grade treat it as a discard and write nothing, and the block's ``ID``
register is the same in every stepping, so software must take the stepping
from the chip's own identity registers before it uses code 3.

L2 traffic of a flush-and-resolve tile end, with the tile's 16 KiB depth image
and 4 KiB resolved image:

- 64 write bursts to the depth image, then, after their last B response, 16
  write bursts to the resolved image. 80 bursts and 1,280 beats in all, against
  64 for a flush and 16 for a resolve.
- At most 1,580 cycles from the first AW to the last B response with an L2 that
  answers in one cycle and never stalls.
- A load that overlaps either image waits for both streams.

The spare cells form 117 islands of 12 cells on a grid of nine columns and 13
rows over the standard-cell area (*Junedar-ZS specification*, section Spare
cells). A metal fix of a later stepping takes its cells from the island nearest
its logic. Each island's cells are named ``spare_NNN_CELL``, with island 000 at
the south-west corner, counting east along each row and then north (island
``9*row + column``), and the run record of C0 gives the grid.

Hand-off views
==============

``make views`` writes the views from the final routed database into
``build/views/junedar_zs/`` and checks each against that database. B0's, the
speed grade's and C0's views are built the same way from their own databases
(``make views-b0``, ``make views-1150`` and ``make views-c0``), with their own
constraints, into folders of the level's name.

=======  ============================================================================
View     Content
=======  ============================================================================
GDS      The routed, merged layout, with the banks as empty cells (the SRAM stand-in
         has no layout).
LEF      Abstract with the pins given above, and M1 to M7 obstructed over the
         whole block.
Liberty  Late and early timing models of the functional mode at SS, TT and FF, with
         the clock tree as built (``junedar_zs_SS.lib`` and
         ``junedar_zs_SS_early.lib``, and so on). Read the late model with
         ``read_liberty -max`` and the early one with ``read_liberty -min``. The
         chip applies the port drivers and the 5% derate to the output arcs; the
         input checks already carry the block's derates. At the 5 fF budget
         load, each output's latest and earliest arrival through the models
         equals the flat design's within 0.002 ps, so hold across the block's
         edge can be timed with the models.
Netlist  The routed Verilog netlist.
SPEF     One per corner, all from one extraction (the kit has one rule set).
SDC      The functional and the shift mode, as the block's constraints give them.
=======  ============================================================================

What was not checked
====================

- The SRAM has a typical-only Liberty view. Every corner uses it, with a 10%
  derate in sign-off and in the Liberty models, so every bank path is an
  estimate.
- LVS is sign-off's only, which checks that every pin and port in the GDS is on
  the net that the database gives it. No device-level LVS has been run.
- Antennas are only what sign-off checks, and the kit's technology LEF has no
  antenna rules, so nothing has judged them.
- The block is timed alone against its budgets, driver and load, without
  signal-integrity analysis. Flat timing with the chip has not been run.
- Power is an estimate from the workload run's activity, with the typical-only
  SRAM view. There is no dynamic IR drop or electromigration analysis.
- The timing models are exact at the 5 fF budget load. At other loads they
  interpolate between table points (within 0.6 ps at 8 and 30 fF). They take an
  ideal edge at the clock pin and the inputs, so a slow clock edge from the chip
  changes the block's tree in flat timing but not the arcs.
