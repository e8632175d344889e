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
- Insertion delay at the registers: ``clk_sample`` 3.92 to 4.28 ns at ss and 1.48 to
  1.61 ns at ff, ``pclk`` 2.04 to 2.07 ns at ss and 0.76 to 0.79 ns at ff (release
  1.0: 2.01 to 2.04 and 0.76 to 0.77 ns). Release 1.3's spare flop is the one sink
  that a spare adds, on the ``pclk`` leaf ``clknet_leaf_1_pclk`` (86 ``pclk`` sinks,
  0.033 ns skew at ss). The top's tree must allow for the insertion delay when it
  times the block's ports against its own registers.
- Port budgets count from the mean clock arrival at the registers, as the
  specification asks, and are met with the specification's drivers (buf_2) and
  loads (10 fF). The table gives the worst slack left inside the block.

.. list-table:: Port budgets in the functional mode, release 1.3 (``make handoff_reports RELEASE=1.3``)
   :header-rows: 1

   * - ports
     - budget outside the block
     - setup slack at ss
     - hold slack at ff
   * - ``adc_data``
     - input 4.7 ns
     - +4.72 ns
     - +0.13 ns
   * - ``ts_time``, ``ext_valid``, ``ev_ready``
     - input 6.0 ns
     - +1.41 ns (``ev_ready``)
     - +0.15 ns
   * - ``ev_data``, ``ev_valid``, ``ev_last``, ``trig_out``
     - output 5.3 ns, ``trig_out`` 6.0 ns
     - +4.69 ns (release 1.0: +4.82 ns)
     - +0.35 ns (release 1.1: +0.37 ns, release 1.0: +0.29 ns)
   * - APB ports
     - input and output 16 ns
     - +18.61 ns (release 1.2: +18.62 ns, release 1.0: +18.95 ns)
     - +0.12 ns

- The resets assert asynchronously and are released by synchronizers inside the
  block, so they need only a bounded arrival.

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

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,943 (chain 0) and 1,940
  flops. Chain 0 holds the 86 ``pclk`` flops at its end, behind a lockup latch.
  Release 1.3's new register, the spare flop ``spare_c077_flop_0``, is stitched
  after ``u_apb.launch_age[1]`` (releases 1.1 and 1.2: 1,942 and 85, release 1.0:
  1,939 and 82).
- The other 207 spare flops are on no chain. Their scan pins are tied low, and they
  stay cleared in every mode, so pattern generation can take them as constant 0.
- Shift with ``test_mode`` and ``scan_en`` high and both clocks in phase at up to
  20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate.
- While ``scan_en`` is high both ports of every store bank are deselected, so the
  macros draw only their idle current through a load and keep their content. In a
  capture cycle the banks are selected by the scan-loaded controls, and their read
  data reaches the capture registers, so pattern generation must model the macros or
  mask those registers.

Spare cells
-----------

Release 1.2 holds 104 clusters of spare cells for fixes made in metal alone, placed as
*Cactus-PPU plan* (Spare cells) describes. Each cluster has the same 18 spares and a
tie cell:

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

Release 1.3 uses four of them, all in cluster 077 beside the bridge: an and2 for the
rectified error term, a nand3 and a mux2 for the new register's D, and one flop as the
register (``u_apb.overdue`` of the patched RTL). 1,868 spares are left:

.. list-table:: Spares left after release 1.3
   :header-rows: 1

   * - kind
     - left
     - where short
   * - inv, nand2, nor2, buf, or2, a21oi, o21ai, xor2, xnor2
     - all (312, 208, 208, 104, 104, 104, 104, 104, 104)
     - none
   * - and2, nand3, mux2
     - 103 each
     - none left in cluster 077
   * - flop
     - 207
     - one left in cluster 077

The other 103 clusters still hold every kind, and every logic cell outside the macro
groups' blockages is within 140.7 um of one of them, the bridge's cells within
113.6 um (``make metal-report``).

The spares are in the block's netlist and in every view. The GDS, the netlist view
``ppu.v`` and the parasitics carry them. They join no port, so they add no pin to the
abstract and no arc to the timing models. The unused ones join no net of the design
either. Every input is tied low by the cluster's tie cell, the spare flops' clock,
reset and scan pins included, and every output is open, as is each tie cell's ``HI``. So they
never switch and draw only leakage, 9 uW at ss_100C_1v60 in the sign-off power and
about 0.01 uW at tt_025C_1v80 by the kit's Liberty. The names
(``spare_cNNN_KIND_INDEX``, tie cell ``spare_cNNN_tie_0``, tie net ``spare_cNNN_lo``)
all match ``spare_*``.

- A fix made on the spares changes mcon, met1 to met4 and the vias between them, and
  leaves every layer up to li1 as it is, so the chip's base masks stay valid. It
  issues a new GDS, netlist, parasitics and timing models. The outline, pins and
  abstract stay the same.
- A chip-level tool that reads the block's netlist flat (timing, equivalence, an ECO)
  must keep ``u_ppu/spare_*``, for example with ``set_dont_touch``, and must not
  sweep cells without loads.
- Chip-level equivalence sees the 207 unused spare flops as registers without a
  partner in the RTL. They are held cleared and drive nothing. The used one pairs with
  the patched RTL's ``u_apb.overdue``.
- Pattern generation sees the spare flops with their clock and reset tied low. The
  faults of the spare and tie cells cannot be tested (inputs tied, outputs open), so
  ``spare_*`` is left out of the fault list, or counted as untestable.

.. image:: ../runs/spare_clusters.png
   :alt: the die with the spare clusters marked by number

The map shows each full cluster as a green dot with its number over the logic's
density, the macros and the blockages of the two macro groups. The table gives the
centre of each cluster in um, grouped as the spare stage places them. ``make
spare-report`` writes the same places with the cells by kind.

.. list-table:: Spare clusters of release 1.2
   :header-rows: 1

   * - group
     - clusters and centres (x, y)
   * - centre zone, lattice of 135 um
     - 000 (1311, 44), 001 (1568, 30), 002 (1840, 42), 003 (2128, 41), 004 (1165, 78),
       005 (1438, 87), 006 (1708, 80), 007 (1978, 78), 008 (2254, 87), 009 (1121, 214),
       010 (1309, 215), 011 (1568, 214), 012 (1842, 215), 013 (2112, 214), 014 (2294,
       214), 015 (1163, 344), 016 (1438, 347), 017 (1710, 344), 018 (1976, 348), 019
       (2250, 350), 020 (1121, 483), 021 (1295, 483), 022 (1576, 484), 023 (1841, 484),
       024 (2109, 484), 025 (2298, 483), 026 (1166, 619), 027 (1436, 617), 028 (1709,
       619), 029 (1979, 617), 030 (2249, 620), 031 (1125, 753), 032 (1305, 748), 033
       (1573, 751), 034 (1843, 752), 035 (2119, 755), 036 (2290, 755), 037 (1167, 888),
       038 (1438, 888), 039 (1707, 888), 040 (1977, 888), 041 (2250, 884), 042 (1122,
       1023), 043 (1303, 1021), 044 (1576, 1028), 045 (1846, 1027), 046 (2109, 1024),
       047 (2294, 1023), 048 (1165, 1114), 049 (1433, 1099), 050 (1708, 1098), 051
       (1979, 1115), 052 (2246, 1104)
   * - bands beside the macro groups
     - 053 (110, 53), 054 (289, 52), 055 (472, 54), 056 (654, 50), 057 (827, 54), 058
       (1006, 52), 059 (110, 1095), 060 (288, 1095), 061 (473, 1096), 062 (649, 1093),
       063 (830, 1096), 064 (1010, 1095), 065 (2392, 52), 066 (2583, 53), 067 (2762,
       57), 068 (2942, 52), 069 (3123, 52), 070 (3304, 53), 071 (2403, 1093), 072
       (2585, 1096), 073 (2764, 1098), 074 (2935, 1099), 075 (3124, 1088), 076 (3303,
       1095)
   * - bridge
     - 077 (203, 56), 078 (227, 65), 079 (178, 68), 080 (274, 1066), 081 (268, 1080),
       082 (250, 1091)
   * - register file
     - 083 (1284, 600), 084 (1430, 575)
   * - page manager
     - 085 (2126, 895), 086 (2673, 1091)
   * - readout arbiter
     - 087 (2228, 702)
   * - channels' trigger and timing stages
     - 088 (1189, 842) trigger 0, 089 (1180, 743) timing 0, 090 (1831, 885) trigger 1,
       091 (1381, 936) timing 1, 092 (1227, 370) trigger 2, 093 (1178, 498) timing 2,
       094 (1402, 143) trigger 3, 095 (1039, 54) timing 3, 096 (1814, 216) trigger 4,
       097 (1615, 137) timing 4, 098 (2226, 72) trigger 5, 099 (2067, 101) timing 5,
       100 (2106, 514) trigger 6, 101 (2198, 578) timing 6, 102 (1549, 955) trigger 7,
       103 (1352, 1080) timing 7

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.60 V at ss_100C_1v60. The
sustained workload (``+test=workload``) draws 145.1 mW there, 90.7 mA on each rail, of
which 63.1 mW is the macros' estimate (release 1.3's closing run; releases 1.0 to 1.2
draw the same to 0.03 mW).

The specification's 3% (48 mV) per rail is shared between the block and the chip.
The block keeps 0.5% (8 mV) from its met5 pins down to the cell rails and the macro
rings. The chip gets 2.5% (40 mV) from its supply pads up to those pins.

- The supply pins are the met5 straps, 41 for each net, 3.2 um wide at a pitch of
  27.2 um (VSS and VDD 13.6 um apart), running the whole width of the die.
- Met5 is the kit's top layer, so the chip joins the straps at the west and east
  edges of the block. Each strap is 30.4 ohm from edge to edge and carries about
  2.2 mA, so a strap fed only at its two ends drops 8.5 to 10.0 mV to its middle,
  depending on how much of the logic's current lies in the centre. That drop is part
  of the chip's 40 mV.
- The block's own drop, measured with every strap held at the supply over its whole
  length, is given in the README's targets table with the run that measured it.
