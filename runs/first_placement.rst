Run 1: first placement
======================

The first full-size netlist went through synthesis, floorplan, global placement
with scan stitching and detailed placement (RTL at bc4d94d, flow at 0667a4f).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 47,017, of which 13,918 registers
   * - Synthesized area
     - 18,483 um2 with the macros (7,247 um2 of standard cells)
   * - Core
     - 246.3 x 153.9 um, 52.1% at the floorplan, 56.2% placed
   * - Scan chains
     - 15 on ``clk`` of 859 to 860 flops, 1 on ``ctrl_clk`` of 1,023
   * - Global placement
     - WNS -73.3 ps, TNS -1,309 ps
   * - Detailed placement
     - WNS -71.9 ps, TNS -2,457 ps

Every one of the worst fifty paths ended in the issue register of the quad
intake::

  u_quad_intake.flag_query_buffer (SDFHx1)        61 ps
  ordering check, arbitration (15 levels)        550 ps
  payload select, buffered to ~450 pins          855 ps
  u_quad_intake.issue[372]/D                     965 ps  (required 893 ps)

The select of the 384-bit depth payload and the rest of the issue record came
from the same cycle's check, so the check's depth and the select's fanout added
up. The plan already says that the candidate and the table are registered and
that issue drives only valid bits; the RTL did not follow it for the payload.

Fix, in run 2: the payload select comes from registers set a cycle ahead, and
the check result drives only the issue valid and a few control bits. Each queued
quad also keeps its own copy of its clear flag, so the 512-to-1 flag lookup
left the check cycle.

The global router's estimate after placement showed 139 gcell edges over their
adjusted capacity, all with free tracks left, so no overflow. Hold, routing and
DRC were not run.
