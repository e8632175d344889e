Cactus-PPU integration notes
============================

``ppu`` is delivered as a hard block of 3413.66 x 1145.12 um with eight store macros
inside. Its ports, registers and behaviour are in *Cactus-PPU interface*, its
structure in *Cactus-PPU plan*. These notes give what the chip top needs to place,
route, time and test it. The figures are from the signed-off layout (run record
*Whole sign-off, second run*).

Views
-----

``make gds`` builds the layout and ``make views`` writes the hand-off views into
``build/ppu/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``build/ppu/final.gds``
     - macros merged; pin shapes on the pin and drawing datatypes
   * - abstract
     - ``ppu.lef``
     - signal pins on met2 and met3, supply pins on met5, met1 to met4 obstructed
   * - netlist
     - ``ppu.v``
     - without fill and tap cells
   * - parasitics
     - ``ppu_CORNER.spef``
     - ss_100C_1v60 (maximum RC), tt_025C_1v80, ff_n40C_1v95 (minimum RC), from the
       flow's extraction with the kit's rules
   * - timing
     - ``ppu_CORNER.lib``
     - one model a corner, each written in a session of its own; the models leave out
       the exceptions on the clock crossings and resets, so they are tighter there
       than the block's own timing
   * - constraints
     - ``ppu_func.sdc``, ``ppu_shift.sdc``
     - the block's constraints by mode; they source the sign-off command's helper for
       the mean clock arrival

The macros have typical timing views only, so every figure that rests on them (paths
through the store, power, IR drop) is an estimate.

Placement and routing
---------------------

- Converter data, ``clk_sample`` and ``rst_sample_n`` are on the south edge, the
  event stream, time, validation and trigger on the north edge, APB on the west
  edge and the test ports on the east edge.
- Signals use met1 to met4 inside the block, and the pins are on met2 (north and
  south) and met3 (east and west). met1 to met4 are obstructed over the whole
  block.
- ``VDD`` and ``VSS`` are the block's met5 straps, 1.6 um wide at a 27.2 um pitch
  over the whole die. The met5 between them holds fill and is obstructed in the
  abstract, so the top crosses the block on no signal layer and joins the supplies
  on the straps.

Clocks and timing
-----------------

- ``clk_sample`` (13.333 ns) enters at the south centre, ``pclk`` (40 ns) on the
  west edge. They are asynchronous.
- Insertion delay at the registers: ``clk_sample`` 3.34 to 3.62 ns at ss and 1.28 to
  1.37 ns at ff, ``pclk`` 1.48 to 1.58 ns at ss and 0.56 to 0.61 ns at ff. The top's
  tree must allow for it when it times the block's ports against its own registers.
- Port budgets count from the mean clock arrival at the registers, as the
  specification asks, and are met with the specification's drivers and loads.
- The resets assert asynchronously and are released by synchronizers inside the
  block, so they need only a bounded arrival.

Test
----

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,939 and 1,940 flops. Chain 0
  holds the 82 ``pclk`` flops at its end, behind a lockup latch.
- Shift with ``test_mode`` and ``scan_en`` high and both clocks in phase at up to
  20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate.
- The store macros are not held idle during shift and are unknown to pattern
  generation for capture.

Power
-----

The sustained workload (``+test=workload``) draws 142.9 mW at ss_100C_1v60, of
which 63.1 mW is the macros' estimate. The block's own static IR drop is 0.78 mV
(0.049%) at ss and 0.64 mV (0.033%) at ff on each rail, fed at its met5 pins, so
nearly all of the 3% budget is left to the levels above.
