Cactus-PPU integration notes
============================

``ppu`` is delivered as a hard block of 3413.66 x 1145.12 um with eight store macros
inside. Its ports, registers and behaviour are in *Cactus-PPU interface*, its
structure in *Cactus-PPU plan*. These notes give what the chip top needs to place,
route, time and test it. The block handed off is release 3.0, release 2.0's design
closed at a 100 MHz sample clock for a 100 MS/s converter (*Cactus-PPU plan*, Speed
grade). The figures are from release 3.0's sign-off run and the reports made on its
layout, and where release 2.0 differs it is said. How the grade was closed is in the
run record *Release 3.0: closing the 100 MHz grade*. Release 2.0 stays the 75 MHz
product.

Release 3.0 drops into the chip top in release 2.0's place:

- The outline, the 300 signal pins with their layers, boxes and order, the eight
  macro places and orientations and the power grid are release 2.0's, which kept
  release 1.3's. ``make check-release-layout`` holds the finished layout to the record
  taken from release 2.0's final DEF and passes its four items (outline, pins, macros,
  grid). The abstract keeps the same pin shapes, and only the pins' antenna figures in
  it are new.
- The RTL is release 2.0's (commit ef385f7), so the function at every port and
  register is release 2.0's in every cycle, the reset outcomes included
  (*Cactus-PPU interface*, Resets).
- The ``pclk`` and shift clocks, the modes, the APB budgets and the drivers and loads
  are unchanged. What moves are the ``clk_sample`` period (10.0 ns for 13.333 ns), the
  sample side's port budgets and the bounds that follow the period, the clock
  insertion delays and the timing arcs of the models, given below.

Views
-----

``make gds`` builds release 3.0, and ``make views`` writes its hand-off views into
``build/ppu/views/``. The files and their names are release 2.0's. The views of an
earlier release are made in that release's tree, laid out by ``make rebuild-release``.
Release 3.0 is a new layout, so every mask is issued again.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``ppu.gds``
     - a copy of the release's final GDS; macros merged; pin shapes on the pin and
       drawing datatypes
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
   * - timing, functional mode
     - ``ppu_CORNER.lib``
     - one model a corner, each written in a session of its own; the models leave out
       the exceptions on the clock crossings and resets, so they are tighter there
       than the block's own timing
   * - timing, shift mode
     - ``ppu_CORNER_shift.lib``
     - one model a corner, each in a session of its own, from the shift constraints
       and the same parasitics (library ``ppu_CORNER_shift``)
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
- ``VDD`` and ``VSS`` are the block's met5 straps, 3.2 um wide at a 27.2 um pitch
  over the whole die. The met5 between them holds fill and is obstructed in the
  abstract, so the top crosses the block on no signal layer and joins the supplies
  on the straps.
- The pins' antenna areas in the abstract are release 3.0's own, so the chip's
  antenna check must read release 3.0's ``ppu.lef``.

Clocks and timing
-----------------

- ``clk_sample`` (10.0 ns) enters at the south centre, ``pclk`` (40 ns) on the
  west edge. They are asynchronous, although 40 ns is now a whole number of sample
  periods.
- The table gives the insertion delay at the register clock pins and at the 16 macro
  clock pins (``make check_clocks`` with sign-off's parasitics, on release 3.0's
  layout and on release 2.0's release layout). The top's tree must allow for it when
  it times the block's ports against its own registers.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - clock
     - sinks
     - ss_100C_1v60
     - release 2.0 at ss
     - ff_n40C_1v95
     - release 2.0 at ff
   * - ``clk_sample``
     - 15,470 registers
     - 4.028 to 4.361
     - 4.045 to 4.450
     - 1.512 to 1.643
     - 1.503 to 1.641
   * - ``clk_sample``
     - 16 macro clock pins
     - 3.966 to 4.356
     - 3.980 to 4.284
     - 1.487 to 1.627
     - 1.481 to 1.589
   * - ``pclk``
     - 86 registers
     - 2.543 to 2.630
     - 1.698 to 1.762
     - 0.954 to 1.015
     - 0.635 to 0.677

- ``pclk`` arrives 0.86 ns later on average at ss than in release 2.0, because its
  tree now has 61 cells over 12 levels against 38 over 9. The macro clock pins arrive
  0.12 ns on average before the registers at ss (release 2.0: 0.14 ns).
- Every macro clock pin is behind a clock gate of its own, fixed in the halo beside
  the pin, that runs only in the cycle of an access of that port and the one after,
  and while the sample reset is asserted (*Cactus-PPU plan*, Power). The gates are
  held open in shift and in test capture, so a tester sees the macros clocked at every
  edge, as in release 1.3.
- Unlike release 2.0, no macro clock pin takes its clock through a clock delay cell.
  The skew repair put 30 of them in place of clock buffers, on 13 leaves of the
  register file's answer registers, 11 leaves of bank 7's capture registers and 6
  leaves of channel 4's energy registers, and a larger buffer (clkbuf_8) in front of
  bank 2's port 0 clock pin (*Cactus-PPU plan*, Clock and scan).
- Port budgets count from the mean clock arrival at the registers, as the
  specification asks, and are met with the specification's drivers (buf_2) and
  loads (10 fF). The sample side's budgets are the grade's, each about the share of
  the period that release 2.0's took (*Cactus-PPU plan*, Speed grade). The table gives
  the worst slack left inside the block.

.. list-table:: Port budgets in the functional mode, release 3.0 (``make handoff_reports`` with sign-off's parasitics)
   :header-rows: 1

   * - ports
     - budget outside the block
     - setup slack at ss
     - hold slack at ff
   * - ``adc_data``
     - input 3.5 ns (release 2.0: 4.7 ns)
     - +2.42 ns (release 2.0: +4.96 ns)
     - +0.16 ns (release 2.0: +0.18 ns)
   * - ``ts_time``, ``ext_valid``, ``ev_ready``
     - input 4.5 ns (release 2.0: 6.0 ns)
     - +0.71 ns (``ev_ready``; release 2.0: +1.40 ns)
     - +0.14 ns (release 2.0: +0.20 ns)
   * - ``ev_data``, ``ev_valid``, ``ev_last``, ``trig_out``
     - output 4.0 ns, ``trig_out`` 4.5 ns (release 2.0: 5.3 and 6.0 ns)
     - +3.35 ns (``ev_data``; release 2.0: +4.39 ns)
     - +0.26 ns (release 2.0: +0.22 ns)
   * - APB ports
     - input and output 16 ns, as before
     - +19.26 ns (release 2.0: +18.46 ns)
     - +0.14 ns (release 2.0: +0.12 ns)

- The resets assert asynchronously and are released by synchronizers inside the
  block, so they need only a bounded arrival.

The timing arcs of the models moved against release 2.0, since the block was
synthesized at the grade's clock and laid out again. The table gives the change of
each port group's arcs in the functional models (``scripts/compare_models.py`` on
release 2.0's and 3.0's views), so the chip top must time the block again with
release 3.0's models. No arc was added or lost. The ``clk_sample`` period check of
the model is now 9.840 ns at ss_100C_1v60 (release 2.0: 13.238 ns).

.. list-table:: Timing arcs, release 3.0 against release 2.0 (ns, least and most change)
   :header-rows: 1

   * - ports
     - arc
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``adc_data``
     - hold to clk_sample
     - -1.035 to +0.789
     - -0.333 to +0.262
   * - ``adc_data``
     - setup to clk_sample
     - -0.929 to +1.013
     - -0.300 to +0.374
   * - ``clk_sample``
     - insertion, late
     - +0.130 to +0.130
     - +0.028 to +0.028
   * - ``clk_sample``
     - insertion, early
     - +0.113 to +0.113
     - +0.062 to +0.062
   * - ``clk_sample``
     - pulse width
     - +0.191 to +0.191
     - +0.048 to +0.048
   * - ``clk_sample``
     - period
     - -3.397 to -3.397
     - -1.271 to -1.271
   * - ``ev_data``
     - clock to output from clk_sample
     - -0.436 to +0.304
     - -0.121 to +0.102
   * - ``ev_last``
     - clock to output from clk_sample
     - -0.320 to -0.320
     - -0.071 to -0.071
   * - ``ev_ready``
     - hold to clk_sample
     - +0.055 to +0.055
     - +0.022 to +0.022
   * - ``ev_ready``
     - setup to clk_sample
     - -0.972 to -0.972
     - -0.213 to -0.213
   * - ``ev_valid``
     - clock to output from clk_sample
     - -0.015 to -0.015
     - -0.033 to -0.033
   * - ``ext_valid``
     - hold to clk_sample
     - +0.034 to +0.034
     - -0.011 to -0.011
   * - ``ext_valid``
     - setup to clk_sample
     - -0.050 to -0.050
     - +0.009 to +0.009
   * - ``paddr``
     - hold to pclk
     - -0.659 to +1.105
     - -0.182 to +0.425
   * - ``paddr``
     - setup to pclk
     - -0.947 to +1.213
     - -0.375 to +0.301
   * - ``pclk``
     - insertion, late
     - +0.921 to +0.921
     - +0.310 to +0.310
   * - ``pclk``
     - insertion, early
     - +0.717 to +0.717
     - +0.279 to +0.279
   * - ``pclk``
     - pulse width
     - +0.106 to +0.106
     - -0.035 to -0.035
   * - ``pclk``
     - period
     - -0.140 to -0.140
     - -0.111 to -0.111
   * - ``prdata``
     - clock to output from pclk
     - +0.117 to +0.827
     - +0.126 to +0.342
   * - ``pready``
     - clock to output from pclk
     - +1.702 to +1.702
     - +0.559 to +0.559
   * - ``presetn``
     - setup to pclk
     - -0.620 to -0.620
     - -0.250 to -0.250
   * - ``psel``
     - hold to pclk
     - +1.317 to +1.317
     - +0.545 to +0.545
   * - ``psel``
     - setup to pclk
     - -1.840 to -1.840
     - -0.663 to -0.663
   * - ``pslverr``
     - clock to output from pclk
     - -0.689 to -0.689
     - -0.113 to -0.113
   * - ``pwdata``
     - hold to pclk
     - +0.727 to +1.045
     - +0.243 to +0.398
   * - ``pwdata``
     - setup to pclk
     - -0.858 to -0.425
     - -0.348 to -0.177
   * - ``pwrite``
     - hold to pclk
     - +0.842 to +0.842
     - +0.276 to +0.276
   * - ``pwrite``
     - setup to pclk
     - -0.633 to -0.633
     - -0.211 to -0.211
   * - ``rst_sample_n``
     - setup to clk_sample
     - -0.667 to -0.667
     - -0.259 to -0.259
   * - ``rst_sample_n``
     - setup to pclk
     - -1.481 to -1.481
     - -0.544 to -0.544
   * - ``scan_in``
     - hold to clk_sample
     - +0.694 to +1.865
     - +0.205 to +0.590
   * - ``scan_in``
     - setup to clk_sample
     - -2.017 to -0.749
     - -0.663 to -0.226
   * - ``scan_out``
     - clock to output from clk_sample
     - -1.295 to +0.857
     - -0.419 to +0.270
   * - ``scan_out``
     - clock to output from pclk
     - -0.060 to -0.060
     - +0.083 to +0.083
   * - ``trig_out``
     - clock to output from clk_sample
     - -0.865 to -0.865
     - -0.269 to -0.269
   * - ``ts_time``
     - hold to clk_sample
     - -0.496 to +0.367
     - -0.185 to +0.075
   * - ``ts_time``
     - setup to clk_sample
     - -0.691 to +0.463
     - -0.137 to +0.153

Constraints outside the timing models
-------------------------------------

The functional models hold ``scan_en`` and ``test_mode`` at 0, the shift models hold
both at 1 with both clocks in phase at 50 ns. The chip loads the model of the mode it
times. In the shift models the reset arcs are the recovery checks of the flops that
the bypassed synchronizers expose (at ss_100C_1v60 the ``rst_sample_n`` setup arc to
``clk_sample`` reaches 5.5 ns, against -3.3 ns in the functional model), and the data
and scan arcs equal the functional ones, because the kit's scan flops tie neither
their data nor their scan-data checks to the scan enable. The model writer leaves out
exceptions given with ``-to`` or ``-through``, and a bound on a port's delay is no
arc, so the models carry neither the reset bounds nor the bounds between
``clk_sample`` and ``pclk``. Every other input has a setup and a hold arc to its clock
and every output a clock-to-output arc, which ``make views`` checks against the
netlist and the constraints. The ports below are the exceptions.

.. list-table::
   :header-rows: 1

   * - port
     - in the models
     - at the top
   * - ``rst_sample_n``, ``presetn``
     - the recovery checks at the synchronizers as setup arcs (``rst_sample_n`` to both
       clocks, ``presetn`` to ``pclk``), no hold arc
     - a bounded arrival only
   * - ``scan_en``, ``test_mode``
     - no arc
     - held by case analysis, at 0 in functional use and at 1 in shift
   * - ``scan_out[0]``
     - clock-to-output from ``pclk``, because chain 0 ends on a ``pclk`` flop
     - bounded as a crossing where the top times it against ``clk_sample``
   * - ``penable``, ``paddr[1:0]``, ``pwdata[31:22]``
     - no arc, because nothing inside the block loads them
     - nothing

The crossings inside the block are met in its own timing, and ``scan_out[0]`` is the
only port where one reaches the boundary. Without the lines below, the top times a
reset launched by a ``clk_sample`` register as a single-cycle path into the ``pclk``
recovery arc of ``rst_sample_n``. At 10.0 ns every fourth ``clk_sample`` edge falls on
a ``pclk`` edge, so the timer finds a 10 ns relation between the clocks and that path
passes, where at 13.333 ns it failed. The relation does not exist in the chip, because
the clocks are asynchronous, so the lines are needed as before.

For an instance ``u_ppu``, with the top's clocks named as the block's, the top's
functional constraints take these lines:

.. code-block:: tcl

   # Both resets assert asynchronously and are released inside the block, so only their arrival is bounded.
   set ppu_resets [get_pins {u_ppu/rst_sample_n u_ppu/presetn}]
   set_max_delay -ignore_clock_latency 10.0 -to $ppu_resets
   set_false_path -hold -to $ppu_resets

   # The scan and test controls are static in this mode.
   set_case_analysis 0 [get_pins {u_ppu/scan_en u_ppu/test_mode}]

   # Chain 0 ends on a pclk flop. Against clk_sample it is bounded like the crossings inside the block.
   set ppu_chain_end [get_pins {u_ppu/scan_out[0]}]
   set_max_delay -ignore_clock_latency 10.0 -from [get_clocks pclk] -through $ppu_chain_end -to [get_clocks clk_sample]
   set_false_path -hold -from [get_clocks pclk] -through $ppu_chain_end -to [get_clocks clk_sample]

The reset bound counts from the launch to the block's pin and takes the model's
recovery arc off the required time. In shift the top holds both controls at 1 and
bounds the resets at 20 ns, as the block's shift constraints do. Both clocks then run
in phase at one period, so ``scan_out[0]`` needs no bound.

Test
----

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,942 (chains 0 to 4) and
  1,943 flops (15,539 in all), as in release 2.0. Chain 0 holds the 86 ``pclk`` flops
  at its end, behind a lockup latch.
- The 208 spare flops are on no chain. Their scan pins are tied low, and they stay
  cleared in every mode, so pattern generation can take them as constant 0.
- Shift with ``test_mode`` and ``scan_en`` high and both clocks in phase at up to
  20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate,
  the 154 gates that release 2.0 added and the 16 in front of the macro clock pins
  included, so every chain shifts at every edge.
- In shift the block keeps +11.53 ns of setup at ss and +0.13 ns of hold at ff
  (release 2.0: +8.11 and +0.12 ns, ``make handoff_reports``).
- In the functional mode the scan ports are timed at half the sample period, 5.0 ns
  outside the block (release 2.0: 6.7 ns), although the chains are idle there. The
  block's tightest path outside the named groups of the hand-off reports starts at
  ``scan_in[7]``, with +0.15 ns at ss (release 2.0: +0.08 ns).
- While ``scan_en`` is high both ports of every store bank are deselected, so the
  macros draw only their idle current through a load and keep their content. In a
  capture cycle the banks are selected by the scan-loaded controls, and their read
  data reaches the capture registers, so pattern generation must model the macros or
  mask those registers.

Spare cells
-----------

Release 3.0 holds 104 clusters of spare cells for fixes made in metal alone, placed
by the flow after the clock tree as *Cactus-PPU plan* (Spare cells) describes, and
routed with the block. Each cluster has the same 18 spares and a tie cell, as in
release 2.0:

.. list-table:: One cluster
   :header-rows: 1

   * - cells
     - count
   * - inv_2
     - 3
   * - nand2_2, nor2_2, sdfrtp_2
     - 2 each
   * - buf_4, and2_2, or2_2, nand3_2, a21oi_2, o21ai_2, mux2_2, xor2_2, xnor2_2
     - 1 each
   * - conb_1 (tie)
     - 1

All 1,872 spares are unused. Every logic cell outside the macro groups' blockages is
within 140.8 um of a full cluster (``make spare-report`` on release 3.0's layout,
against a limit of 150 um). Release 2.0's reach was 142.9 um.

The spares are in the block's netlist and in every view. The GDS, the netlist view
``ppu.v`` and the parasitics carry them. They join no port, so they add no pin to the
abstract and no arc to the timing models. The unused ones join no net of the design
either. Every input is tied low by the cluster's tie cell, the spare flops' clock,
reset and scan pins included, and every output is open, as is each tie cell's ``HI``.
So they never switch and draw only leakage, about 9 uW at ss_100C_1v60 in the
sign-off power. The names (``spare_cNNN_KIND_INDEX``, tie cell ``spare_cNNN_tie_0``,
tie net ``spare_cNNN_lo``) all match ``spare_*``.

- A fix made on the spares changes mcon, met1 to met4 and the vias between them, and
  leaves every layer up to li1 as it is, so the chip's base masks stay valid. It
  issues a new GDS, netlist, parasitics and timing models. The outline, pins and
  abstract stay the same.
- A chip-level tool that reads the block's netlist flat (timing, equivalence, an ECO)
  must keep ``u_ppu/spare_*``, for example with ``set_dont_touch``, and must not
  sweep cells without loads.
- Chip-level equivalence sees the 208 spare flops as registers without a partner in
  the RTL. They are held cleared and drive nothing.
- Pattern generation sees the spare flops with their clock and reset tied low. The
  faults of the spare and tie cells cannot be tested (inputs tied, outputs open), so
  ``spare_*`` is left out of the fault list, or counted as untestable.

.. image:: ../runs/spare_clusters_3_0.png
   :alt: the die with the spare clusters marked by number

The map shows each full cluster as a green dot with its number over the logic's
density, the macros and the blockages of the two macro groups, and draws the reach
from the farthest logic cell to its cluster. The clusters are placed on free sites of
each layout, so their centres differ from release 2.0's. The table gives the centre of
each cluster in um, grouped as the spare stage places them. ``make spare-report``
writes the same places with the cells by kind.

.. list-table:: Spare clusters of release 3.0
   :header-rows: 1

   * - group
     - clusters and centres (x, y)
   * - centre zone, lattice of 135 um
     - 000 (1306, 37), 001 (1568, 31), 002 (1844, 44), 003 (2113, 46), 004 (1166, 79),
       005 (1437, 78), 006 (1711, 78), 007 (1980, 78), 008 (2245, 80), 009 (1118, 208),
       010 (1305, 216), 011 (1573, 218), 012 (1842, 211), 013 (2119, 214), 014 (2293,
       224), 015 (1165, 359), 016 (1430, 350), 017 (1702, 335), 018 (1978, 347), 019
       (2250, 347), 020 (1121, 486), 021 (1307, 483), 022 (1575, 483), 023 (1837, 481),
       024 (2105, 486), 025 (2294, 484), 026 (1168, 617), 027 (1436, 620), 028 (1708,
       616), 029 (1981, 615), 030 (2248, 616), 031 (1118, 753), 032 (1302, 753), 033
       (1575, 753), 034 (1844, 751), 035 (2117, 752), 036 (2294, 753), 037 (1165, 888),
       038 (1438, 888), 039 (1708, 888), 040 (1980, 888), 041 (2250, 889), 042 (1126,
       1025), 043 (1302, 1023), 044 (1573, 1021), 045 (1842, 1024), 046 (2122, 1024),
       047 (2295, 1024), 048 (1174, 1117), 049 (1435, 1102), 050 (1711, 1104), 051
       (1985, 1114), 052 (2248, 1106)
   * - bands beside the macro groups
     - 053 (109, 52), 054 (292, 49), 055 (472, 52), 056 (649, 52), 057 (828, 52), 058
       (1018, 57), 059 (110, 1095), 060 (287, 1093), 061 (474, 1095), 062 (650, 1093),
       063 (827, 1098), 064 (1006, 1089), 065 (2405, 56), 066 (2586, 53), 067 (2766,
       52), 068 (2942, 54), 069 (3124, 53), 070 (3304, 53), 071 (2406, 1093), 072
       (2592, 1091), 073 (2756, 1098), 074 (2951, 1099), 075 (3119, 1095), 076 (3305,
       1095)
   * - bridge
     - 077 (43, 1072), 078 (75, 79), 079 (105, 71), 080 (131, 69), 081 (163, 1068), 082
       (209, 1068)
   * - register file
     - 083 (1302, 601), 084 (1448, 562)
   * - page manager
     - 085 (2121, 900), 086 (2767, 1077)
   * - readout arbiter
     - 087 (2213, 733)
   * - channels' trigger and timing stages
     - 088 (1226, 415) trigger 0, 089 (1148, 593) timing 0, 090 (1213, 790) trigger 1,
       091 (720, 1092) timing 1, 092 (1366, 171) trigger 2, 093 (954, 53) timing 2, 094
       (1476, 956) trigger 3, 095 (1217, 1038) timing 3, 096 (2243, 61) trigger 4, 097
       (2140, 88) timing 4, 098 (1705, 196) trigger 5, 099 (1631, 90) timing 5, 100
       (2102, 450) trigger 6, 101 (2091, 311) timing 6, 102 (1866, 899) trigger 7, 103
       (1709, 989) timing 7

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.60 V at ss_100C_1v60. The
sustained workload (``+test=workload``) at 100 MHz draws 116.5 mW there, 72.8 mA on
each rail, within the grade's 130 mW (release 3.0's sign-off run). Of it, 44.1 mW is
the macros', and 40.0 mW of that is sign-off's estimate of 5 mW for each macro
beyond its typical-only Liberty, so the macros' share, the total and the rail
currents are estimates. Release 2.0 drew 98.4 mW at 75 MHz, 61.5 mA a rail.

.. list-table:: Workload power at ss_100C_1v60 by sign-off's groups, leakage included (mW)
   :header-rows: 1

   * - group
     - release 3.0, 100 MHz
     - release 2.0, 75 MHz
   * - clock tree
     - 26.23
     - 20.07
   * - sequential
     - 35.46
     - 26.75
   * - combinational
     - 10.73
     - 8.46
   * - macros, Liberty and 8 x 5 mW (estimate)
     - 44.10
     - 43.09
   * - total
     - 116.52
     - 98.38
   * - current on each rail at 1.60 V
     - 72.8 mA
     - 61.5 mA

The clock tree, the registers and the logic draw 1.27 to 1.33 times release 2.0's,
close to the ratio of the clocks (4/3), because the workload's activity per cycle is
the same. The macros' share rests on their typical-only Liberty and the fixed
addition, so it moves little.

The specification's 3% (48 mV) per rail is shared between the block and the chip.
The block keeps 0.5% (8 mV) from its met5 pins down to the cell rails and the macro
rings. The chip gets 2.5% (40 mV) from its supply pads up to those pins.

.. list-table:: Static IR drop inside the block, every met5 pin held at the supply (``make handoff_reports``)
   :header-rows: 1

   * - corner
     - source
     - ``VDD``
     - ``VSS``
   * - ss_100C_1v60, 1.60 V
     - sign-off run
     - 0.652 mV, 0.041% (release 2.0: 0.435 mV)
     - 0.519 mV, 0.032% (release 2.0: 0.428 mV)
   * - ff_n40C_1v95, 1.95 V
     - ``make check_ir_fast``, data activity 0.1
     - 1.07 mV, 0.055% (release 2.0: 0.76 mV)
     - 1.27 mV, 0.065% (release 2.0: 0.70 mV)

Every drop rests on the macros' estimate, and all are well inside the block's 8 mV.

- The supply pins are the met5 straps, 41 for each net, 3.2 um wide at a pitch of
  27.2 um (VSS and VDD 13.6 um apart), running the whole width of the die.
- Met5 is the kit's top layer, so the chip joins the straps at the west and east
  edges of the block. Each strap is 30.4 ohm from edge to edge and carries about
  1.8 mA in release 3.0 (1.5 mA in release 2.0), so a strap fed only at its two ends
  drops about 6.8 to 8.0 mV to its middle (5.8 to 6.8 mV in release 2.0), depending
  on how much of the logic's current lies in the centre. That drop is part of the
  chip's 40 mV. The release 3.0 figures are release 1.3's (2.2 mA and 8.5 to
  10.0 mV at 145.1 mW) scaled by the power.
