Runs
====

Every run of the flow that decided something, at the slow corner (SS, 0.63 V,
100 C) unless the row says otherwise. WNS and TNS are setup figures in ps; the
placement figures use estimated parasitics and ideal clocks. Overflow is the
global router's estimate after placement. Area is the placed cell area with the
16 macros (11,236 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - bc4d94d
     - detailed placement
     - -71.9
     - -2,457
     - not run
     - 0 (139 edges over the adjusted capacity, all with free tracks)
     - not run
     - 21,326 (56.2%)
     - first_placement.rst
   * - 2
     - 9ce9575
     - detailed placement
     - +26.8
     - 0
     - not run
     - 0 (128 edges over the adjusted capacity, all with free tracks)
     - not run
     - 21,288 (56.0%)
     - issue_payload.rst
