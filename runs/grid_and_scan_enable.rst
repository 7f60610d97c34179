Run 7: bank feeds, scan_en tree and clock transition
====================================================

Run 6's sign-off left IR drop, the scan_en tree, two DRC rules at the grid's
via stacks and the typical-corner clock transition open. Run 7 (RTL at 9ce9575,
flow at 1289614) changed three things, each from its miss.

- Grid. A bank draws about 10 mA, and its M5 straps reached M8 only through
  about 10 um of thin M6 strap. The bank straps now rise straight to M8, and the
  M8 straps stand 10.8 um apart for each net (21.6 before). Every M5-M8 stack
  keeps to four rows of cuts: with 20 rows its M6 landing was 1.5 um tall
  against M6's 0.64 um limit (M6.W.2), and V6 and V7 got different row counts,
  which left the last V7 cut outside M7 (V7.M7.EN.1). A trial with 0.216 um bank
  straps broke M4.W.3 with 21,120 markers (the M4-M5 via's landing is 96 nm, an
  even multiple of 24 nm), so they stay 0.12 um. Trials of the grid on run 6's
  layout, with sign-off's powers and sources, read 12.2% on the old grid, 5.6%
  with the straps joined to M8, and 1.1% to 1.4% with M8 at 10.8 um.
- scan_en. Functional mode holds scan_en at 0, so the flow's repair passed over
  its tree. It is now repaired alone after global routing, with the case
  analysis lifted, every other net held, hops of at most 30 um and an aim of 40%
  of the limit: 959 buffers and 1,259 resizes (+0.3% area).
- Tree. The worst TT clock pin (74.6 ps) was the input of the first buffer
  behind an x1 clock gate. Register pins now aim at 45 ps, leaf clusters hold 12
  sinks, no tree wire runs over 40 um, and the 223 gates that drive a tree
  buffer are ICGx2. The tree is deeper (18 levels, 9 before) and insertion at SS
  rose from about 290 to 381 ps.

Sign-off, ``--only slack,electrical,power,ir,drc,routing,grid`` (32 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup, func SS
     - +23.8 ps
     - +27.7 ps
   * - Hold, func FF
     - +10.2 ps
     - +11.4 ps
   * - Static IR drop (worst rail)
     - 12.8%
     - 1.48% (10.4 mV)
   * - DRC markers beyond a stock block's
     - 67
     - 0
   * - Pins over 140 ps
     - 44
     - 0
   * - Power at TT
     - 132.8 mW
     - 137.9 mW
   * - Area, utilization
     - 22,785 um2, 60%
     - 23,464 um2, 62%

One new miss::

  OPEN  electrical   12 of 13 items passed
    fail port_buffers: 1 ports meet logic with no buffer or pad between: tex_in_valid

After the deeper tree, timing repair rebuilt the logic of the stage-1 clock
gate's enable (at -18 ps after the tree) and hung an OR2 on the port net beside
its input buffer. Run 6 passed this item.

The project's checks on run 7 (flow's own extraction): clock transition at most
58.8 ps (SS), 43.8 ps (TT), 39.0 ps (FF); ctrl_clk within 9.4 ps of clk; skew at
the registers 55, 42 and 35 ps; SLVT 6.6%; hold buffers 9.8% of standard-cell
area, close to the 10% that the ECO must keep; against the B0 limits, 3 touches
of a 1,705 budget. The banks lead their registers by 29 to 40 ps at SS, short
of the plan's 50 ps. Global routing still leaves 3 tracks over on M6, all at
edges with free tracks; lower reserves left 2 or 3.

Not run on run 7: lock, design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, antenna, lvs, corners, parasitics and
the timing audit (clocks, sdc, constrained, exceptions). All but the audit
passed on run 6.
