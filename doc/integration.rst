============================
Junedar-ZS integration notes
============================

Junedar-ZS is delivered as a hardened block, one per shader core, with its
rasterizer ports on the west edge, the shader core on the east, L2, control,
clocks and resets on the north, and the texture return bus crossing from north to
south. Every port and register is given in the interface specification.

Clocks
======

- ``clk`` is the shader core clock, 1.05 GHz (0.952 ns). It enters the block at
  the centre of the north edge.
- ``ctrl_clk`` is ``clk`` divided by two (525 MHz) by the chip's clock divider,
  with its rising edges aligned to ``clk``. The block times every path between
  the two domains as an ordinary synchronous path and has no synchronizers, so
  the divider must keep a fixed phase and the two clocks must be aligned at the
  block's pins. The rising edge of ``ctrl_clk`` must reach its pin within 25 ps
  of the coinciding ``clk`` edge at its pin, early or late, at every corner. The
  block times every path between the two clocks with 25 ps added to its setup
  and hold uncertainty for that offset, in both modes. It balances its own two
  trees within 20 ps, which its sign-off sees.
- The AXI4-Lite master that drives ``ctl_*`` runs on the same ``ctrl_clk``, or on
  a clock in phase with it at the block's pins.
- In scan shift both clock pins carry the 100 MHz shift clock.

Resets
======

- ``rst_n`` is the shader core's reset, and it must also reset the rasterizer
  and the shader core side of every ``rast_*`` and ``shd_*`` port. The block's
  late tags and open late slots restart with it, and a neighbour that kept its
  own count across a core reset would go out of step.
- ``ctrl_rst_n`` resets the control registers. It must also reset the
  AXI4-Lite master's port to the block, because an access in progress is
  dropped.
- ``l2_rst_n`` is L2's reset, and it resets only the block's L2 port. It must
  be asserted at power-on and whenever L2 and the fabric drop their open
  bursts. The port's valids fall three ``clk`` edges after ``l2_rst_n`` is
  sampled low, so the fabric ignores them for those edges. An L2 reset outside
  a core reset leaves the tile in flight undefined and sets ``ERROR``.
- The resets may be asserted asynchronously and in any overlap, and each is
  synchronized inside its own domain. Each must stay low for at least four
  cycles of its clock.
- L2 does not reset with ``rst_n`` or ``ctrl_rst_n``. After a core reset, with or
  without a control reset, the block completes or drains every open burst by
  itself, so the fabric sees only whole bursts.

AXI4 to L2
==========

The block issues one burst shape only and has no ports for the fields that would
describe it. The fabric ties them at its port:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Field
     - Value
     - Note
   * - ``AWLEN``, ``ARLEN``
     - 15
     - 16 beats
   * - ``AWSIZE``, ``ARSIZE``
     - 4
     - 16 bytes per beat, the full 128-bit bus
   * - ``AWBURST``, ``ARBURST``
     - INCR
     - Every burst is 256 bytes and 256-byte aligned
   * - ``AWID``, ``ARID``
     - 0
     - Responses return in order, and ``BID`` and ``RID`` are not read
   * - ``AxLOCK``, ``AxCACHE``, ``AxPROT``, ``AxQOS``
     - chip policy
     - The block needs no particular value

A burst with ``l2_wstrb`` 0 on every beat is written only after a core reset,
with or without a control reset, and the fabric must complete it as a write of no bytes. Errors in
``RRESP`` or ``BRESP`` are recorded in the block's ``ERROR`` register and not
retried.

Scan
====

- Full scan in 16 chains, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south
  edge, with about 1,000 flops per chain. Each chain is clocked by one clock.
- ``scan_en`` is held at 0 in functional operation. In shift it is a timed
  input, and it forces every SRAM chip enable off, so shifting never disturbs
  the tile buffers.
- Scan ports have 40% of the 10 ns shift period outside the block.

Pass-through bus
================

The texture unit's 512-bit return bus to the register file enters on the north
edge (``tex_in_valid``, ``tex_in_data``) and leaves on the south edge
(``tex_out_valid``, ``tex_out_data``), two ``clk`` edges later. Each north pin
stands at the same x as its south pin, so the chip routes the bus straight
through. The valid pins stand in the middle of the bus, beside the clock pins,
because the valid enables the clock gate of the first stage, which sits near the
root of the clock tree. There is no ready, and the register file takes every beat that
``tex_out_valid`` marks. The stages reset with ``rst_n``, so beats in the block
during a core reset are lost.

Port budgets
============

The block assumes these delays outside it, counted from the mean clock arrival
at its port registers. The chip's clock tree must deliver ``clk`` so that the
neighbours' registers and the block's agree on that arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Clock
     - Outside delay
     - Side
   * - ``rast_*``
     - ``clk``
     - 380 ps
     - West
   * - ``shd_*``
     - ``clk``
     - 430 ps
     - East
   * - ``l2_*``
     - ``clk``
     - 520 ps
     - North
   * - ``tex_in_*``, ``tex_out_*``
     - ``clk``
     - 475 ps
     - North in, south out
   * - ``ctl_*``
     - ``ctrl_clk``
     - 950 ps
     - North
   * - ``scan_*``
     - shift
     - 40% of the period
     - South

The figure is the maximum for inputs and outputs alike, and the minimum is 0 for
both. Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and each output
to see 5 fF.

Power and IR drop
=================

The block's supply pins are on M9, from its M8 and M9 mesh. Its static IR drop
limit is 3% per rail, counted from those pins, with each of the 16 SRAMs at 4 mW.
This is the block's share of the chip's budget. The drops of the levels add, so
the chip's grid from its supply to the block's pins must stay within the chip's
limit less 3%. The block's power at its workload is recorded in ``runs/`` for the
chip's grid analysis.

The block routes signals on M2 to M7 and power on M8 and M9 over its whole area,
so the chip routes nothing over it.

What the block expects of its neighbours
========================================

The interface specification lists the protocol errors, which the block does not
check.

- The rasterizer sends transfers in API order, numbers late reservations
  modulo 8 from 0 after reset, and sends every quad whose shader reads depth, or
  whose depth or coverage the shader changes, as a late reservation. After
  reset it starts with a tile prepare and a tile end, and it sends at most one
  prepare per tile end. It always takes ``rast_pass_*`` and may look up the
  summary in any cycle. A lookup covers every transfer accepted up to its own
  edge, so the rasterizer allows for the quads still in its own pipeline
  between a lookup and their transfer.
- The shader core sends a late test only for an open reservation and exactly
  once, sends a quad's depth reads before its late test with at most one
  pending for each sample, matches returns by tag and sample, and always takes
  ``shd_pass_*`` and ``shd_zret_*``. It sends nothing for a reservation before
  it has received the ``shd_pass_*`` of the previous reservation with the same
  tag.
- L2 follows AXI4, returns ID 0 responses in order, and resets only with
  ``l2_rst_n``.
- The driver programs ``PASS_CONFIG``, ``CLEAR_VALUE`` and the base registers
  between passes, and rewrites a state entry only while no quad that uses it is
  being sent.
