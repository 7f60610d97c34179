Runs 3 to 6: clock tree, routing and GDS
========================================

The flow went on from run 2's placement through the tree, global and detailed
routing and the GDS merge (RTL at 9ce9575; the flow as committed in 450342b).
Each run took 12 to 15 minutes from the floorplan on 8 threads.

Clock tree
----------

Four trials on copies of run 2's placement set the tree before the first run.

- The banks' clock pins were first taken off before the tree and hung straight
  back on the nearest tree net. Three banks on one net made it 97.9 fF, the
  buffer below it came 163 ps late at FF, skew at the registers reached 353 ps,
  and hold repair stopped at its buffer limit after 15,261 buffers with -15.2 ps
  left. Every bank now gets a buffer of its own.
- Taps limited to nets within 25 um of a bank found only leaf nets, so no bank
  led its registers. Taps now come from upper nets within 120 um.
- One BUFx6f driving up to 150 um of wire and the 25 fF pin gave bank clock pins
  of 153 to 291 ps transition. A BUFx12f tap beside the tree net's driver and a
  BUFx6f at the bank pin fixed it.
- The kept tree: banks 39 to 57 ps ahead of their registers at the tree, no
  transition or capacitance violation, ctrl_clk within 7 ps of clk.

The worst setup path of the trials ran from ``tex_in_valid`` to the clock gate of
pass-through stage 1 (-6 to -9 ps): the pin stood at the west end of the north
edge, 100 um from the gate, which is clocked near the root. The valid pins now
take the middle of the pass-through bus.

Overflow
--------

Run 3 left 293 tracks over the adjusted capacity on 271 gcell edges, all in the
lane band (x 70 to 190 um, y 60 to 95 um), on the horizontal layers (M2 69, M4
164, M6 59), every edge with free tracks left. The nets were mostly the tile
engine's beats, the lanes and the state-table copies: the east-west crossbar of
review finding R11.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tracks over
   * - run 3
     - 293
   * - track reserve 0.15 on M4 to M7, which carry no cell pins
     - 72
   * - and placement density 0.48 in place of 0.55
     - 32
   * - engine, L2 port and control held to the north band by a region
     - 530 (north band over-full; dropped)
   * - density 0.48 and one site of padding (run 4)
     - 14
   * - and north and south bands of 13 and 6 um in place of 16 and 8 (run 5)
     - 2
   * - run 6, with the scan_en repair
     - 1
   * - M6 reserve 0.10 on run 5's tree (trial)
     - 0, but the same spot at 111% of what detailed routing fills

The narrower bands give the lane band 5 um (11%) more height. The one track left
is on M6 at the pin edge of bank 5 in the north row (158.5, 104.9 um). Runs 3
to 6 were routed with ``ROUTE_OVERFLOW_LIMIT=20``; with the default of 0 the
route stage stops there.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Hold buffers
     - Area (um2)
   * - 3
     - +11.7 / +206
     - +22.7 / +9.4
     - 10,323
     - 22,589
   * - 4
     - +16.4 / +207
     - +22.7 / +8.5
     - 11,657
     - 22,728
   * - 5
     - +18.0 / +207
     - +24.0 / +11.9
     - 11,846
     - 22,758
   * - 6
     - +16.4 / +201
     - +29.7 / +10.7
     - about 11,800
     - 22,785

Detailed routing started from about 6,300 markers and ended at 0 in every run.
Most hold buffers sit on single hops of the scan chains; they are 8.6% of the
standard-cell area in run 5, against the 10% limit that the ECO must keep.

The project's clock check on run 6 (flow's own extraction): clk insertion 249
to 308 ps at SS, skew 58 ps, ctrl_clk mean 3.9 ps from clk's, worst clock
transition 86 ps at SS and 74.6 ps at TT; banks lead their registers by 31 to
44 ps at SS and 16 to 27 ps at TT and FF, short of the 50 ps aim, since the
lead is made of cell delay.
