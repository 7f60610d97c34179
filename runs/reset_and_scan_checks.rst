Reset and scan shift checks
===========================

We added two of the project's own checks, each with a case in ``tests/cases`` on
which it must fail. Both run on the simulator in four states.

Four-state reset
----------------

``make check-reset-x`` runs ``checks/reset_xsim_tb.sv`` on the RTL, with the
macro model ``sim/fakeram_256x64.v`` and the latch model of the clock-gate cell.
Every flop and every macro word starts unknown, ``clk`` runs at 0.952 ns and
``ctrl_clk`` at half that rate with rising edges aligned, and every input is
idle and known (``scan_en`` 0, valids and data 0, readies 1). A reset is held for
16 ``clk`` cycles (8 ``ctrl_clk`` cycles). The outputs are sampled at every
falling edge of ``clk``, from 4 ``clk`` edges after a core reset is asserted (8
after a control reset) until 64 cycles after its release. No control output may
be unknown in that window, so every output is known from the release on (0
cycles after it) and stays so.

Data buses are exempt while their valid is low, because the interface leaves them
undefined then: ``rast_pass_mask``, ``shd_pass_mask``, ``shd_zret_data``,
``l2_wdata``, ``ctl_rdata`` and ``tex_out_data``. Tags, addresses, strobes and
responses are checked.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Sequence
     - Result
   * - ``power_up``
     - Both resets from the unknown start, then a core reset alone and a control
       reset alone from the known state
     - pass, 237 edges
   * - ``core_alone``
     - Control reset alone with the core unknown, then a core reset alone
     - pass, 76 edges
   * - ``control_alone``
     - Core reset alone with the control domain unknown, then a control reset
       alone
     - pass, 74 edges

In the last two scenarios the L2 port outputs are not checked, because the port
resets only while both resets are asserted. The bench also fails when no output
is unknown before the reset (a start that is not unknown) and when the tile
memory does not start unknown. It drives a separate clock-gate cell through 11
steps and requires a latch that is open while the clock is low, no glitch from
an enable that changes while the clock is high, and an unknown gated clock from
an unknown enable unless the test enable is set.

``make check-reset-x-netlist`` runs the same bench on the placed netlist with the
kit's cell models, where the clock gates are the kit's latch cells. All three
scenarios pass. There ``scan_out`` shows the last flop of its chain and is not
checked.

Failing case: ``tests/cases/reset_x_control_regs.patch`` removes the reset of the
write address flag of the control registers. ``make check-reset-x
RESET_X_PATCH=tests/cases/reset_x_control_regs.patch`` fails in ``power_up``:

.. code-block:: text

   reset-x: 24 ns: unknown outputs: '{"ctl_awready"}

Scan shift
----------

``make check-scan`` simulates the placed netlist (``3_place.v``) with the kit's
cell models, timing off, ``scan_en`` at 1 and both clock ports at 10 ns.
``checks/scan_shift.py`` writes one stream per chain, each longer than the longest
chain by a quarter: a flush of zeros, a walking one at an offset of its own,
alternating bits, a pseudo-random run and a final flush. Each chain's length is
measured from the delay of the walking one at ``scan_out``, and every later bit
must match the input delayed by that length. Because the scan flops have only
QN, a chain of odd length must come out inverted. The output must be unknown
until the first bit arrives. The length must equal the count that the stitching
step logs, and lengths on one clock may differ by at most 10%.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Reported
     - Measured
     - Spread
   * - 0 to 14
     - ``clk``
     - 861 or 862
     - 861 or 862, each equal to its report
     - 0.1%
   * - 15
     - ``ctrl_clk``
     - 1,024
     - 1,024
     - 0%

All 16 chains pass over 6,480 shift cycles. Failing case:
``tests/cases/scan_chain_break.sh`` ties the scan input of the first flop of
chain 5 low. ``make check-scan SCAN_BREAK=tests/cases/scan_chain_break.sh``
fails with ``scan-shift: FAIL chain 5: walking one never reached scan_out``.

``make check-cases`` passes only when both checks fail on their cases for the
expected reason.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
   * - ``check-reset-x`` (three runs)
     - 0.7 s
   * - ``check-reset-x-netlist`` (three runs)
     - 5.3 s
   * - ``check-scan``
     - 2.0 s
   * - ``check-cases``
     - 3.2 s

Not covered
-----------

- In the RTL run an ``if`` on an unknown condition takes its ``else`` branch, as
  the language defines, which can hide an unknown. The cell models of the
  netlist run pass unknowns on at gate level instead.
- The scan check covers shift only. Capture and the scan outputs' timing are
  left to the sign-off run.
