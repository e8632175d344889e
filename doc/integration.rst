Cactus-PPU integration notes
============================

``ppu`` is delivered as a hard block of 3413.66 x 1145.12 um with eight store macros
inside. Its ports, registers and behaviour are in *Cactus-PPU interface*, its
structure in *Cactus-PPU plan*. These notes give what the chip top needs to place,
route, time and test it. The block handed off is release 2.0, release 1.3's design
implemented again from the RTL with clock gates that cut the sustained workload's
power by about a third (*Cactus-PPU plan*, Power). The figures are from release 2.0's
closing run (run record *Release 2.0: power recovery*), and where release 1.3 differs
it is said.

Release 2.0 drops into the chip top in release 1.3's place:

- The outline, the 300 signal pins with their layers, boxes and order, the eight
  macro places and orientations and the power grid are release 1.3's, as recorded
  from its final DEF (``make check-release-layout``). The abstract and the GDS keep
  the same pin shapes.
- The function at every port and register is release 1.3's in every cycle, the reset
  outcomes included (*Cactus-PPU interface*, Resets).
- The clocks, modes, constraints and port budgets are unchanged. What moves are the
  clock insertion delays and the timing arcs of the models, given below.

Views
-----

``make gds`` builds release 2.0, and ``make views`` writes its hand-off views into
``build/ppu/views/``. The views of an earlier release are made in that release's tree,
laid out by ``make rebuild-release``. Release 2.0 is a new layout, so every mask is
issued again.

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

Clocks and timing
-----------------

- ``clk_sample`` (13.333 ns) enters at the south centre, ``pclk`` (40 ns) on the
  west edge. They are asynchronous.
- Insertion delay at the registers: ``clk_sample`` 4.05 to 4.45 ns at ss and 1.50 to 1.64 ns at ff, ``pclk`` 1.70 to 1.76 ns at ss and 0.64 to 0.68 ns at ff (``make check_clocks`` with sign-off's parasitics, release run). Release 1.3's were 3.92 to 4.28 ns
  and 1.48 to 1.61 ns for ``clk_sample`` and 2.04 to 2.07 ns and 0.76 to 0.79 ns for
  ``pclk``. The top's tree must allow for the insertion delay when it times the
  block's ports against its own registers.
- Every macro clock pin is now behind a clock gate of its own, fixed in the halo
  beside the pin, that runs only in the cycle of an access of that port and the one
  after, and while the sample reset is asserted (*Cactus-PPU plan*, Power). The
  gates are held open in shift and in test capture, so a tester sees the macros
  clocked as in release 1.3. The 16 macro pins arrive 3.98 to 4.28 ns at ss and 1.48 to 1.59 ns at ff, 0.14 ns on average before the registers at ss. Three of them, and four leaves of bank 2's capture registers, take their clock through a clock delay cell that the skew repair put in place of a clock buffer (*Cactus-PPU plan*, Clock and scan).
- Port budgets count from the mean clock arrival at the registers, as the
  specification asks, and are met with the specification's drivers (buf_2) and
  loads (10 fF). The table gives the worst slack left inside the block.

.. list-table:: Port budgets in the functional mode, release 2.0 (``make handoff_reports`` on the release run)
   :header-rows: 1

   * - ports
     - budget outside the block
     - setup slack at ss
     - hold slack at ff
   * - ``adc_data``
     - input 4.7 ns
     - +4.96 ns (release 1.3: +4.72 ns)
     - +0.18 ns (release 1.3: +0.13 ns)
   * - ``ts_time``, ``ext_valid``, ``ev_ready``
     - input 6.0 ns
     - +1.40 ns (``ev_ready``; release 1.3: +1.41 ns)
     - +0.20 ns (release 1.3: +0.15 ns)
   * - ``ev_data``, ``ev_valid``, ``ev_last``, ``trig_out``
     - output 5.3 ns, ``trig_out`` 6.0 ns
     - +4.39 ns (release 1.3: +4.69 ns)
     - +0.22 ns (release 1.3: +0.35 ns)
   * - APB ports
     - input and output 16 ns
     - +18.46 ns (release 1.3: +18.61 ns)
     - +0.12 ns (release 1.3: +0.12 ns)

- The resets assert asynchronously and are released by synchronizers inside the
  block, so they need only a bounded arrival.

The timing arcs of the models moved against release 1.3, since every path was laid
out again. The table gives the change of each port group's largest arc value in the
functional models (``scripts/compare_models.py`` on release 1.3's and 2.0's views), so
the chip top must time the block again with release 2.0's models. No arc was added or
lost.

.. list-table:: Timing arcs, release 2.0 against release 1.3 (ns, least and most change)
   :header-rows: 1

   * - ports
     - arc
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``adc_data``
     - hold to clk_sample
     - -0.850 to +0.974
     - -0.237 to +0.316
   * - ``adc_data``
     - setup to clk_sample
     - -1.205 to +1.226
     - -0.363 to +0.345
   * - ``clk_sample``
     - insertion, late
     - +0.045 to +0.045
     - -0.011 to -0.011
   * - ``clk_sample``
     - insertion, early
     - -0.092 to -0.092
     - -0.031 to -0.031
   * - ``clk_sample``
     - pulse width
     - -0.086 to -0.086
     - -0.051 to -0.051
   * - ``clk_sample``
     - period
     - -0.028 to -0.028
     - +0.599 to +0.599
   * - ``ev_data``
     - clock to output from clk_sample
     - -0.347 to +0.396
     - -0.106 to +0.053
   * - ``ev_last``
     - clock to output from clk_sample
     - -0.070 to -0.070
     - -0.060 to -0.060
   * - ``ev_ready``
     - hold to clk_sample
     - +0.128 to +0.128
     - +0.021 to +0.021
   * - ``ev_ready``
     - setup to clk_sample
     - -0.206 to -0.206
     - -0.165 to -0.165
   * - ``ev_valid``
     - clock to output from clk_sample
     - -0.010 to -0.010
     - -0.025 to -0.025
   * - ``ext_valid``
     - hold to clk_sample
     - +0.530 to +0.530
     - +0.162 to +0.162
   * - ``ext_valid``
     - setup to clk_sample
     - -0.455 to -0.455
     - -0.128 to -0.128
   * - ``paddr``
     - hold to pclk
     - -0.484 to -0.273
     - -0.200 to -0.064
   * - ``paddr``
     - setup to pclk
     - +0.096 to +0.495
     - +0.036 to +0.200
   * - ``pclk``
     - insertion, late
     - -0.117 to -0.117
     - +0.010 to +0.010
   * - ``pclk``
     - insertion, early
     - -0.210 to -0.210
     - -0.006 to -0.006
   * - ``pclk``
     - pulse width
     - +0.231 to +0.231
     - +0.194 to +0.194
   * - ``pclk``
     - period
     - +0.327 to +0.327
     - +0.095 to +0.095
   * - ``prdata``
     - clock to output from pclk
     - -0.722 to -0.070
     - -0.258 to -0.040
   * - ``pready``
     - clock to output from pclk
     - -0.586 to -0.586
     - -0.214 to -0.214
   * - ``presetn``
     - setup to pclk
     - +0.635 to +0.635
     - +0.239 to +0.239
   * - ``psel``
     - hold to pclk
     - -0.341 to -0.341
     - -0.182 to -0.182
   * - ``psel``
     - setup to pclk
     - +0.485 to +0.485
     - +0.110 to +0.110
   * - ``pslverr``
     - clock to output from pclk
     - +1.083 to +1.083
     - +0.293 to +0.293
   * - ``pwdata``
     - hold to pclk
     - -0.538 to -0.228
     - -0.175 to -0.058
   * - ``pwdata``
     - setup to pclk
     - -0.108 to +0.446
     - -0.002 to +0.185
   * - ``pwrite``
     - hold to pclk
     - -0.222 to -0.222
     - -0.055 to -0.055
   * - ``pwrite``
     - setup to pclk
     - -0.026 to -0.026
     - +0.023 to +0.023
   * - ``rst_sample_n``
     - setup to clk_sample
     - +0.530 to +0.530
     - +0.193 to +0.193
   * - ``rst_sample_n``
     - setup to pclk
     - +1.043 to +1.043
     - +0.368 to +0.368
   * - ``scan_in``
     - hold to clk_sample
     - -1.345 to +0.029
     - -0.565 to -0.036
   * - ``scan_in``
     - setup to clk_sample
     - +0.139 to +1.603
     - +0.038 to +0.638
   * - ``scan_out``
     - clock to output from clk_sample
     - -1.254 to +1.515
     - -0.423 to +0.455
   * - ``scan_out``
     - clock to output from pclk
     - -0.628 to -0.628
     - -0.258 to -0.258
   * - ``trig_out``
     - clock to output from clk_sample
     - +0.464 to +0.464
     - +0.145 to +0.145
   * - ``ts_time``
     - hold to clk_sample
     - -0.418 to +0.836
     - -0.106 to +0.234
   * - ``ts_time``
     - setup to clk_sample
     - -1.054 to +0.740
     - -0.277 to +0.175

Constraints outside the timing models
-------------------------------------

The functional models hold ``scan_en`` and ``test_mode`` at 0, the shift models hold
both at 1 with both clocks in phase at 50 ns. The chip loads the model of the mode it
times. In the shift models the reset arcs are the recovery checks of the flops that
the bypassed synchronizers expose (``rst_sample_n`` to ``clk_sample`` is a 7.2 ns
setup arc at ss_100C_1v60, against -3.1 ns in the functional model), and the data and
scan arcs equal the functional ones, because the kit's scan flops tie neither their
data nor their scan-data checks to the scan enable. The model writer leaves out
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
recovery arc of ``rst_sample_n``. With the ss_100C_1v60 model and the reset launched
1 ns after a ``clk_sample`` edge, that path fails by 3.2 ns, although the block needs
no such relation.

For an instance ``u_ppu``, with the top's clocks named as the block's, the top's
functional constraints take these lines:

.. code-block:: tcl

   # Both resets assert asynchronously and are released inside the block, so only their arrival is bounded.
   set ppu_resets [get_pins {u_ppu/rst_sample_n u_ppu/presetn}]
   set_max_delay -ignore_clock_latency 13.333 -to $ppu_resets
   set_false_path -hold -to $ppu_resets

   # The scan and test controls are static in this mode.
   set_case_analysis 0 [get_pins {u_ppu/scan_en u_ppu/test_mode}]

   # Chain 0 ends on a pclk flop. Against clk_sample it is bounded like the crossings inside the block.
   set ppu_chain_end [get_pins {u_ppu/scan_out[0]}]
   set_max_delay -ignore_clock_latency 13.333 -from [get_clocks pclk] -through $ppu_chain_end -to [get_clocks clk_sample]
   set_false_path -hold -from [get_clocks pclk] -through $ppu_chain_end -to [get_clocks clk_sample]

The reset bound counts from the launch to the block's pin and takes the model's
recovery arc off the required time. In shift the top holds both controls at 1 and
bounds the resets at 20 ns, as the block's shift constraints do. Both clocks then run
in phase at one period, so ``scan_out[0]`` needs no bound.

Test
----

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,942 (chains 0 to 4) and
  1,943 flops (15,539 in all). Chain 0 holds the 86 ``pclk`` flops at its end,
  behind a lockup latch (release 1.3: 1,943 and 1,940 flops).
- The 208 spare flops are on no chain. Their scan pins are tied low, and they stay
  cleared in every mode, so pattern generation can take them as constant 0.
- Shift with ``test_mode`` and ``scan_en`` high and both clocks in phase at up to
  20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate,
  the 154 gates that release 2.0 adds and the 16 in front of the macro clock pins
  included, so every chain shifts at every edge.
- While ``scan_en`` is high both ports of every store bank are deselected, so the
  macros draw only their idle current through a load and keep their content. In a
  capture cycle the banks are selected by the scan-loaded controls, and their read
  data reaches the capture registers, so pattern generation must model the macros or
  mask those registers.

Spare cells
-----------

Release 2.0 holds 104 clusters of spare cells for fixes made in metal alone, placed
by the flow after the clock tree as *Cactus-PPU plan* (Spare cells) describes, and
routed with the block. Each cluster has the same 18 spares and a tie cell:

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
within 142.9 um of a full cluster (``make spare-report``, on the layout of the release
commit).

The spares are in the block's netlist and in every view. The GDS, the netlist view
``ppu.v`` and the parasitics carry them. They join no port, so they add no pin to the
abstract and no arc to the timing models. The unused ones join no net of the design
either. Every input is tied low by the cluster's tie cell, the spare flops' clock,
reset and scan pins included, and every output is open, as is each tie cell's ``HI``. So they
never switch and draw only leakage, about 10 uW at ss_100C_1v60 in the sign-off
power. The names
(``spare_cNNN_KIND_INDEX``, tie cell ``spare_cNNN_tie_0``, tie net ``spare_cNNN_lo``)
all match ``spare_*``.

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

.. image:: ../runs/spare_clusters_2_0.png
   :alt: the die with the spare clusters marked by number

The map shows each full cluster as a green dot with its number over the logic's
density, the macros and the blockages of the two macro groups. The table gives the
centre of each cluster in um, grouped as the spare stage places them. ``make
spare-report`` writes the same places with the cells by kind.

.. list-table:: Spare clusters of release 2.0
   :header-rows: 1

   * - group
     - clusters and centres (x, y)
   * - centre zone, lattice of 135 um
     - 000 (1298, 31), 001 (1576, 31), 002 (1842, 41), 003 (2114, 42), 004 (1166, 78),
       005 (1437, 78), 006 (1711, 79), 007 (1979, 78), 008 (2250, 76), 009 (1116, 215),
       010 (1304, 215), 011 (1573, 212), 012 (1846, 214), 013 (2121, 212), 014 (2286,
       218), 015 (1165, 344), 016 (1438, 347), 017 (1708, 352), 018 (1976, 351), 019
       (2251, 347), 020 (1119, 484), 021 (1309, 487), 022 (1570, 486), 023 (1846, 483),
       024 (2112, 479), 025 (2289, 480), 026 (1165, 620), 027 (1436, 617), 028 (1705,
       617), 029 (1977, 620), 030 (2252, 622), 031 (1125, 756), 032 (1302, 752), 033
       (1573, 755), 034 (1844, 756), 035 (2112, 752), 036 (2289, 753), 037 (1167, 891),
       038 (1436, 889), 039 (1708, 888), 040 (1976, 888), 041 (2254, 891), 042 (1121,
       1023), 043 (1315, 1020), 044 (1580, 1025), 045 (1847, 1021), 046 (2110, 1034),
       047 (2294, 1024), 048 (1164, 1114), 049 (1437, 1106), 050 (1708, 1103), 051
       (1978, 1114), 052 (2248, 1106)
   * - bands beside the macro groups
     - 053 (110, 53), 054 (290, 53), 055 (472, 52), 056 (650, 54), 057 (826, 53), 058
       (1006, 57), 059 (110, 1095), 060 (289, 1095), 061 (469, 1103), 062 (652, 1110),
       063 (831, 1095), 064 (1009, 1093), 065 (2405, 54), 066 (2585, 53), 067 (2766,
       54), 068 (2939, 53), 069 (3123, 54), 070 (3304, 53), 071 (2399, 1096), 072
       (2582, 1098), 073 (2760, 1099), 074 (2938, 1088), 075 (3116, 1092), 076 (3303,
       1095)
   * - bridge
     - 077 (299, 41), 078 (297, 61), 079 (249, 68), 080 (249, 76), 081 (249, 1077), 082
       (240, 1088)
   * - register file
     - 083 (1375, 801), 084 (1531, 700)
   * - page manager
     - 085 (2121, 904), 086 (2698, 1095)
   * - readout arbiter
     - 087 (2239, 725)
   * - channels' trigger and timing stages
     - 088 (1478, 163) trigger 0, 089 (1035, 50) timing 0, 090 (1189, 1006) trigger 1,
       091 (730, 1092) timing 1, 092 (1262, 299) trigger 2, 093 (1160, 358) timing 2,
       094 (1260, 602) trigger 3, 095 (1221, 770) timing 3, 096 (2084, 499) trigger 4,
       097 (1925, 597) timing 4, 098 (1828, 173) trigger 5, 099 (1739, 106) timing 5,
       100 (2195, 174) trigger 6, 101 (2231, 287) timing 6, 102 (1788, 960) trigger 7,
       103 (1538, 1017) timing 7

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.60 V at ss_100C_1v60. The
sustained workload (``+test=workload``) draws 98.4 mW there, 61.5 mA on each rail,
of which 43.1 mW is the macros' estimate, with sign-off's 5 mW for each
(release 2.0's release run). Release 1.3 drew 145.1 mW, 90.7 mA a rail. The macros'
share rests on their typical-only Liberty, which charges every clock edge alike,
so their saving is an estimate and an upper bound; the logic's saving alone leaves
the workload at 118.6 mW.

The specification's 3% (48 mV) per rail is shared between the block and the chip.
The block keeps 0.5% (8 mV) from its met5 pins down to the cell rails and the macro
rings. The chip gets 2.5% (40 mV) from its supply pads up to those pins.

- The supply pins are the met5 straps, 41 for each net, 3.2 um wide at a pitch of
  27.2 um (VSS and VDD 13.6 um apart), running the whole width of the die.
- Met5 is the kit's top layer, so the chip joins the straps at the west and east
  edges of the block. Each strap is 30.4 ohm from edge to edge and carries about
  1.5 mA in release 2.0 (2.2 mA in release 1.3), so a strap fed only at its two ends
  drops about 5.8 to 6.8 mV to its middle (8.5 to 10.0 mV in release 1.3), depending
  on how much of the logic's current lies in the centre. That drop is part of the
  chip's 40 mV. The release 2.0 figures are release 1.3's scaled by the power.
- The block's own drop, measured with every strap held at the supply over its whole
  length, is given in the README's targets table with the run that measured it.
