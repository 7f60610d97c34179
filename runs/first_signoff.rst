Run 6: first whole sign-off run
===============================

``signoff run signoff/junedar_zs.toml -j 8`` on run 6's routed design (RTL at
9ce9575, flow at 450342b) took 80 minutes and ended SIGNOFF FAIL. Every check
that failed outright did so only because its row in the pending list was stale;
those rows are gone. What stays open is below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's own)
     - Value
   * - Setup slack, func, SS / TT / FF
     - +23.8 / +139.1 / +199.2 ps
   * - Hold slack, func, SS / TT / FF
     - +30.0 / +20.7 / +10.2 ps
   * - Setup slack, shift, SS
     - +4,762 ps
   * - Core, die
     - 246.5 x 154.2 um, 250.8 x 158.5 um
   * - Utilization, standard-cell area
     - 60.0%, 11,325 um2
   * - Wire length, vias
     - 872 mm, 830,022
   * - Power at TT (workload)
     - 132.8 mW, of which 112.1 mW in the 16 banks (estimate: typical-only SRAM view)
   * - Static IR drop
     - 12.8% (VDD), 7.7% (VSS)
   * - DRC markers in rules that stock blocks keep
     - 67
   * - Mutants, coverage
     - 28 of 30 and 20 of 20; 100% of lines and branches

Passed: lock, design, size, bench, coverage, mutants, gatesim (synthesized and
final netlists, three random starts and all ones), equiv, rtl, structure,
crossings, placement, macros, grid, antenna (the kit has no antenna rules),
routing (0 router markers), parasitics, corners, slack, power, lvs (metal traced
to the cells' pins; the kit has no device deck) and goals.

Open, with the report's lines::

  OPEN  electrical   7 of 13 items passed
    fail slew/func/SS: 44 pins over; worst load_slew42730/A 0.2356 ns (at most 0.14),
         rebuffer2700/A 0.2084 ns (at most 0.14)
  OPEN  ir           0 of 2 items passed
    fail drop/VDD: 12.826 % (at most 3), 89.8 mV at
         u_tile_store.g_buffer[0].g_bank[4].u_ram.u_ram (137.906, 122.448)
    fail drop/VSS: 7.6784 % (at most 3), 53.7 mV at
         u_tile_store.g_buffer[1].g_bank[4].u_ram.u_ram (137.906, 29.352)
  OPEN  drc          3 of 5 items passed
    fail rule/M6.W.2: 60 of 'Max. vertical width of M6 : 640nm' at (110.46, 90.56) ...
    fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite
         sides : 11nm' at (132.06, 69.74) ...
  OPEN  sdc, exceptions, constrained, clocks
    error run: openroad had not finished after 60 minutes (patience = 3 ...)

Causes, as far as read:

- Electrical: every pin over the limit is on the scan_en tree. Functional mode
  holds scan_en at 0, so the flow's repair passed over it; a repair with the case
  analysis lifted (run 6) took 59 pins to 44, but the worst net, about 90 um on
  M6, reads under the margin in both the placement and the global-route
  estimates.
- IR drop: the drop sits at the banks. A 10 by 6 map of the VDD drop reads 60 to
  90 mV over both macro rows, 30 to 60 mV in the north and south bands and 7 to
  12 mV in the lane band, so the banks' current (about 10 mA each at 0.7 V)
  reaches their M4 pins through too much resistance: the bank grid's M5 straps
  join only the thin core M6 straps, which reach M8 only through the core M5
  straps.
- DRC: both rules sit at the power grid's via stacks through M6 and M7.
- The timing audit works through each port in turn (about 2 s a port, 2,587
  ports, func and shift at SS); it had done 1,865 ports of func when the
  60-minute time-out ended it. The configuration now has patience 8.

The project's own checks on the same database: SLVT 4.4% of standard cells,
hold buffers 8.6% of standard-cell area, clock transition at most 86 ps (SS),
74.6 ps (TT) and 70 ps (FF), ctrl_clk within 4 ps of clk, and against the B0
limits 26 touches of a 1,586 budget (all on data nets over 100 ps). The TT clock
transition is over the 60 ps that sign-off's clocks check allows at the typical
corner, which that check did not reach.
