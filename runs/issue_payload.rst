Run 2: issue payload from registers
===================================

Run 1's fix (RTL at 9ce9575) with the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Cells after synthesis
     - 47,017
     - 46,978
   * - Registers
     - 13,918
     - 13,947
   * - Global placement WNS / TNS
     - -73.3 / -1,309 ps
     - -25.8 / -26.2 ps
   * - Detailed placement WNS / TNS
     - -71.9 / -2,457 ps
     - +26.8 / 0 ps
   * - Placed utilization
     - 56.2%
     - 56.0%

The worst endpoints after detailed placement are the SRAM address pins of
buffer 1, the first stage of the summary's reduction and the lanes' result
registers::

  u_tile_store.g_buffer[1].g_bank[7].u_ram.u_ram/addr_in[3]   slack 26.8 ps
  u_depth_summary.u_lane_bounds.stage_near[1]/D              slack 36.6 ps
  u_tile_store.read_flagged/D                                slack 39.4 ps
  g_lane[3].u_lane.result_sample[26]/D                       slack 45.6 ps

The placed design is within 5% of the period at SS with ideal clocks. The SRAM
address path is the one to watch once the tree is built, since the plan clocks
the macros about 50 ps early. The unit-level trial of the new intake met at 75%
of the period with 3 ps to spare, so the intake is no longer near the limit.
