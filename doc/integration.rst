Cactus-PPU integration notes
============================

``ppu`` is delivered as a hard block of 3115.12 x 1123.36 um (3,499,401 um2, within the
specification's 3.5 mm2) with eight store macros inside. Its ports, registers and behaviour are in *Cactus-PPU
interface*, its structure in *Cactus-PPU plan*. These notes give what the chip top needs
to place, route, time and test it. The block handed off is release 5.2: the low-power
grade of release 4.0's outline with five faults of the RTL mended (*Cactus-PPU release
notes*, Releases 5.1 and 5.2), drawing 111.28 mW on the sustained workload. The figures
of the next section are release 5.2's, from its sign-off run and from ``make views`` and
``make handoff_reports`` on its layout. The sections after it were written for release
4.0; what they give of the outline, the pins, the macros, the grid, the spares and the
test holds for release 5.2 unchanged, and release 5.2's timing and power figures
replace theirs. Releases 1.0 to 5.1 have the capture fault of the store, and releases
1.0 to 5.0 the four faults that release 5.1 mends.

Release 5.2 for the chip top
----------------------------

- The abstract is release 4.0's. The outline, the keep-outs, the macro places, the met4
  and met5 straps and all 300 pin boxes equal release 4.0's record
  (``eco/layout_4_0.txt``) line for line, which ``make check-layout-record`` checks on
  the finished layout and CI on the placed one, and the LEF view is written from the
  same shapes. The GDS, the netlist and the parasitics are new.
- The clocks, the modes, the port budgets, the drivers and loads and both sets of
  constraints are release 4.0's. The RTL differs from release 5.1's only in the store
  bank's guard of a capture cycle (Test below), which the functional and shift modes
  hold off. The netlist for the top has 110 copies of the RTL's clock gates (release
  5.1: 107), each with its gate's clock, enable and test enable, and sign-off proves it
  equal to the RTL.
- Static IR drop inside the block is held to its 0.5% of the 3% a rail by sign-off
  and by the own check at ff, so the chip grid keeps 2.5% (see Power).
- ``clk_sample`` reaches the registers about 0.17 ns earlier than in release 5.1 and
  ``pclk`` about 0.06 ns later, so every port's arc in the timing models moves by
  about that much.

.. list-table:: Clock insertion delay, sign-off's parasitics (ns, ``make check_clocks``)
   :header-rows: 1

   * - clock
     - sinks
     - ss_100C_1v60
     - release 5.1 at ss
     - ff_n40C_1v95
     - release 5.1 at ff
   * - ``clk_sample``
     - 15,734 registers
     - 3.288 to 3.622 (mean 3.408)
     - 3.408 to 3.710
     - 1.229 to 1.389 (mean 1.300)
     - 1.286 to 1.417
   * - ``clk_sample``
     - 16 macro clock pins
     - 3.396 to 3.593
     - 3.524 to 3.690
     - 1.294 to 1.373
     - 1.339 to 1.415
   * - ``pclk``
     - 86 registers
     - 1.509 to 1.565
     - 1.427 to 1.525
     - 0.577 to 0.636
     - 0.552 to 0.584

Port budgets count from the mean arrival, as before, so their values stay; the slack of
each port group at sign-off is:

.. list-table:: Port groups, worst slack of release 5.2 (ns, ``make handoff_reports``)
   :header-rows: 1

   * - group
     - setup, ss, func
     - hold, ff, func
     - release 5.1
   * - converter inputs
     - +2.436
     - +0.161
     - +2.942, +0.172
   * - time, validation and ready inputs
     - +0.515
     - +0.188
     - +0.390, +0.175
   * - event stream and trigger outputs
     - +3.008
     - +0.300
     - +2.912, +0.382
   * - APB ports and ``pclk`` domain
     - +19.400
     - +0.144
     - +19.663, +0.135

The worst input is ``ev_ready`` into the readout's output register.

The timing arcs of the models moved against release 5.1's (``scripts/compare_models.py``
on both releases' ss_100C_1v60 views, release 5.1's written in its rebuilt tree; no arc
was added or lost). On ``clk_sample`` the output arcs (``ev_*``, ``trig_out``,
``scan_out[7:1]``) moved by -1.31 to +0.19 ns, the input setup arcs by -1.33 to +0.93 ns
and the hold arcs by -1.07 to +1.10 ns, the clock tree paths by +0.04 and -0.07 ns and
the minimum period by less than 0.01 ns. The recovery arc of ``rst_sample_n`` fell by
1.48 ns against ``clk_sample`` and by 1.34 ns against ``pclk``. On ``pclk`` the output
arcs moved by -0.29 to +0.38 ns, the input arcs by -0.65 to +0.68 ns, the clock tree
paths rose by 0.09 and 0.13 ns and the minimum period by 0.34 ns. Every model passes
the views' checks (``make views``, models PASS).

Setup of the block is +0.298 ns at ss (channel 0's energy unit, from its tap index into
its difference register) and +10.60 ns in the shift mode; hold is +0.126 ns at ff in
both modes. The page-link lookup into the read request has +0.399 ns at ss. Every
figure through the store macros rests on their typical-only views.

The block draws 111.28 mW at ss_100C_1v60 and 1.60 V on its one supply, 69.6 mA on
``VDD`` and returned on ``VSS``, of which the macros' estimate is 44.1 mW. The static
drop inside the block is 0.95 mV (0.06%) at ss on sign-off's grid check and 1.42 mV on
``VDD`` (0.07%) and 1.16 mV on ``VSS`` at ff on the own check, both held to 0.5%.

Views
-----

``make gds`` builds release 5.2, and ``make views`` writes its hand-off views into
``build/ppu/views/``. The files and their names are release 3.0's. The views of an
earlier release are made in that release's tree, laid out by ``make rebuild-release``.
Release 5.2 is a new layout, so every mask is issued again.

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

On release 4.0 ``make views`` passes all its checks. The abstract, the DEF and the GDS
agree on the outline and on all 300 signal pins, with 40 ``VDD`` and 41 ``VSS`` straps
on met5. Every model, functional and shift, holds 204 setup, 204 hold and 77
clock-to-output arcs at each corner, as in release 3.0, and the model check ends with
``models: PASS`` for both modes (largest ratio of ff_n40C_1v95 to ss_100C_1v60 0.36,
limit 0.7).

The macros have typical timing views only, so every figure that rests on them (paths
through the store, power, IR drop) is an estimate.

Placement and routing
---------------------

The outline keeps release 3.0's arrangement at a smaller size. Each macro group is
flush with its short core edge, and the centre zone between the groups holds the
channels' logic. The core is inset 20.24 um from the west and east edges and 10.88 um
from the south and north edges, as before. Coordinates are the die's, in um, from
``eco/layout_4_0.txt``.

.. list-table:: Outline
   :header-rows: 1

   * - part
     - release 4.0
     - release 3.0
   * - die
     - (0, 0) to (3115.12, 1123.36)
     - (0, 0) to (3413.66, 1145.12)
   * - core
     - (20.24, 10.88) to (3094.88, 1112.48)
     - (20.24, 10.88) to (3393.42, 1134.24)
   * - keep-out of the west group
     - (20.24, 87.70) to (1075.18, 1034.40)
     - (20.24, 94.60) to (1099.84, 1055.10)
   * - keep-out of the east group
     - (2039.94, 87.70) to (3094.88, 1034.40)
     - (2313.82, 94.60) to (3393.42, 1055.10)
   * - centre zone
     - 964.76 wide, from x = 1075.18
     - 1213.98 wide, from x = 1099.84

A keep-out is a placement blockage over a group's four macros, their halos (40 um
towards the bands, 25 um towards the centre zone) and the channels between them. The
macros are 479.78 x 397.5 um and keep release 3.0's banks, rows and orientations.

.. table:: Macro places (lower left corner of the placed macro)

   ====  =================  ================  =================
   bank  release 4.0        orientation       release 3.0
   ====  =================  ================  =================
   0     (20.24, 127.70)    R0 (DEF ``N``)    (20.24, 134.60)
   1     (570.40, 127.70)   R0 (DEF ``N``)    (580.06, 134.60)
   2     (20.24, 596.90)    MX (DEF ``FS``)   (20.24, 617.60)
   3     (570.40, 596.90)   MX (DEF ``FS``)   (580.06, 617.60)
   4     (2064.94, 127.70)  MY (DEF ``FN``)   (2353.82, 134.60)
   5     (2615.10, 127.70)  MY (DEF ``FN``)   (2913.64, 134.60)
   6     (2064.94, 596.90)  R180 (DEF ``S``)  (2353.82, 617.60)
   7     (2615.10, 596.90)  R180 (DEF ``S``)  (2913.64, 617.60)
   ====  =================  ================  =================

- Converter data, ``clk_sample`` and ``rst_sample_n`` are on the south edge, the
  event stream, time, validation and trigger on the north edge, APB on the west
  edge and the test ports on the east edge.
- Signals use met1 to met4 inside the block, and the pins are on met2 (north and
  south) and met3 (east and west), with release 3.0's shapes.
  met1 to met4 are obstructed over the whole block.
- ``VDD`` and ``VSS`` are the block's met5 straps, 3.2 um wide at a 27.2 um pitch
  over the whole die (see Power). The met5 between them holds fill and is obstructed
  in the abstract, so the top crosses the block on no signal layer and joins the
  supplies on the straps.
- The pins' antenna areas in the abstract are release 4.0's own, so the chip's
  antenna check must read release 4.0's ``ppu.lef``.

Pin places
~~~~~~~~~~

The tables give each pin's centre along its edge, x from the die's west edge on the
south and north edges and y from its south edge on the west and east edges, in release
3.0's order along the edge. The shift is the change of that centre against release 3.0.
Across the edge, the north pins moved 21.76 um down and the east pins 298.54 um west
with their edges. The tables are taken from ``eco/layout_4_0.txt``, which ``make
layout-record`` writes from the finished layout, against release 3.0's
``eco/layout_3_0.txt``. ``make check-release-layout`` measures each pin box's move as
its corner's x plus y distance from release 3.0, 137.1 um on average and 319.6 um at
most (``scan_out[7:3]``). Only the 11 lowest west pins did not move.

Each channel's 14 converter bits stay together under the channel's 120.6 um slice of
the centre zone, at release 3.0's pitch. ``rst_sample_n`` and ``clk_sample`` stay
between channels 3 and 4 at the middle of the die.

.. table:: South edge, met2 (um)

   ====================  =======  =========  ========  =====  ====================  =======
   pins                  channel  first bit  last bit  pitch  release 3.0           shift
   ====================  =======  =========  ========  =====  ====================  =======
   ``adc_data[13:0]``    0        1,085.37   1,097.33  0.92   1,112.51 to 1,124.47  -27.14
   ``adc_data[27:14]``   1        1,206.81   1,218.77  0.92   1,265.23 to 1,277.19  -58.42
   ``adc_data[41:28]``   2        1,321.35   1,333.31  0.92   1,409.67 to 1,421.63  -88.32
   ``adc_data[55:42]``   3        1,543.07   1,555.03  0.92   1,688.43 to 1,700.39  -145.36
   ``adc_data[69:56]``   4        1,663.59   1,675.55  0.92   1,840.23 to 1,852.19  -176.64
   ``adc_data[83:70]``   5        1,683.37   1,695.33  0.92   1,865.07 to 1,877.03  -181.70
   ``adc_data[97:84]``   6        1,863.23   1,875.19  0.92   2,091.39 to 2,103.35  -228.16
   ``adc_data[111:98]``  7        1,924.41   1,936.37  0.92   2,168.67 to 2,180.63  -244.26
   ``rst_sample_n``               1,555.95                    1,703.61              -147.66
   ``clk_sample``                 1,557.79                    1,706.83              -149.04
   ====================  =======  =========  ========  =====  ====================  =======

The north pins span 1,347.11 to 2,030.21 um at 0.92 um at the closest, and moved west
by 94.76 to 270.94 um.

.. table:: North edge, met2 (um)

   ===============  ========  =======
   pin              centre    shift
   ===============  ========  =======
   ``ts_time[10]``  1,347.11  -94.76
   ``ts_time[11]``  1,348.03  -94.76
   ``ts_time[44]``  1,350.79  -95.68
   ``ts_time[45]``  1,474.07  -127.88
   ``ts_time[42]``  1,477.29  -128.34
   ``ts_time[14]``  1,478.21  -128.34
   ``ts_time[33]``  1,481.43  -129.72
   ``ts_time[36]``  1,482.35  -129.72
   ``ext_valid``    1,483.27  -129.72
   ``ts_time[40]``  1,484.19  -129.72
   ``ts_time[15]``  1,485.11  -129.72
   ``ts_time[4]``   1,486.49  -131.10
   ``ts_time[18]``  1,487.41  -131.10
   ``ts_time[35]``  1,492.47  -132.48
   ``ts_time[31]``  1,493.39  -132.48
   ``ts_time[34]``  1,497.53  -133.86
   ``ts_time[17]``  1,504.89  -135.70
   ``ts_time[20]``  1,506.27  -136.16
   ``ts_time[3]``   1,509.49  -136.62
   ``ts_time[7]``   1,510.87  -137.08
   ``ts_time[8]``   1,514.55  -138.00
   ``ts_time[39]``  1,515.47  -138.00
   ``ts_time[23]``  1,524.67  -140.76
   ``ts_time[16]``  1,526.05  -141.22
   ``ts_time[38]``  1,530.65  -142.14
   ``ts_time[22]``  1,534.79  -143.52
   ``ts_time[0]``   1,543.07  -145.36
   ``trig_out``     1,546.75  -146.28
   ``ts_time[27]``  1,551.81  -147.66
   ``ts_time[26]``  1,559.63  -149.96
   ``ts_time[47]``  1,562.85  -150.42
   ``ts_time[25]``  1,563.77  -150.42
   ``ts_time[46]``  1,569.29  -152.26
   ``ts_time[41]``  1,642.89  -171.58
   ``ts_time[30]``  1,646.57  -172.50
   ``ts_time[32]``  1,647.49  -172.50
   ``ts_time[28]``  1,648.41  -172.50
   ``ts_time[43]``  1,652.55  -173.88
   ``ts_time[24]``  1,655.31  -174.80
   ``ts_time[37]``  1,656.23  -174.80
   ``ts_time[29]``  1,660.83  -175.72
   ``ts_time[12]``  1,663.59  -176.64
   ``ts_time[13]``  1,665.89  -177.10
   ``ts_time[6]``   1,667.27  -177.56
   ``ts_time[2]``   1,672.33  -178.94
   ``ts_time[9]``   1,673.25  -178.94
   ``ts_time[1]``   1,679.69  -180.78
   ``ts_time[5]``   1,681.99  -181.24
   ``ts_time[21]``  1,682.91  -181.24
   ``ts_time[19]``  1,687.05  -182.62
   ``ev_last``      1,928.09  -245.18
   ``ev_data[9]``   1,929.01  -245.18
   ``ev_data[17]``  1,929.93  -245.18
   ``ev_data[10]``  1,931.31  -245.64
   ``ev_data[3]``   1,936.37  -247.02
   ``ev_data[7]``   1,937.29  -247.02
   ``ev_data[4]``   1,938.21  -247.02
   ``ev_data[28]``  1,942.81  -248.86
   ``ev_data[2]``   1,945.11  -249.32
   ``ev_ready``     1,948.79  -250.24
   ``ev_data[26]``  1,949.71  -250.24
   ``ev_valid``     1,950.63  -250.24
   ``ev_data[5]``   1,952.47  -251.16
   ``ev_data[24]``  1,956.15  -252.08
   ``ev_data[15]``  1,957.07  -252.08
   ``ev_data[18]``  1,963.97  -254.38
   ``ev_data[21]``  1,973.63  -256.68
   ``ev_data[14]``  1,977.31  -257.60
   ``ev_data[19]``  1,980.99  -258.52
   ``ev_data[27]``  1,982.37  -258.98
   ``ev_data[22]``  1,989.73  -260.82
   ``ev_data[25]``  1,991.11  -261.28
   ``ev_data[12]``  1,995.71  -262.20
   ``ev_data[13]``  1,996.63  -262.20
   ``ev_data[16]``  2,002.15  -264.04
   ``ev_data[1]``   2,004.91  -264.96
   ``ev_data[0]``   2,008.59  -265.88
   ``ev_data[8]``   2,009.97  -266.34
   ``ev_data[20]``  2,013.65  -267.26
   ``ev_data[29]``  2,021.93  -269.10
   ``ev_data[6]``   2,024.69  -270.02
   ``ev_data[30]``  2,027.45  -270.94
   ``ev_data[31]``  2,028.37  -270.94
   ``ev_data[23]``  2,029.29  -270.94
   ``ev_data[11]``  2,030.21  -270.94
   ===============  ========  =======

On the west and east edges the inputs stay below the lower macro row and the outputs
above the upper one, at 1.36 um at the closest. The pins below the lower row moved down
by up to 6.80 um and those above the upper row by up to 21.08 um, with the rows.

.. table:: West edge, met3 (um)

   ==============  ========  ======
   pin             centre    shift
   ==============  ========  ======
   ``pwdata[31]``  1.70      0
   ``pwdata[30]``  3.06      0
   ``pwdata[29]``  4.42      0
   ``pwdata[28]``  5.78      0
   ``pwdata[27]``  7.14      0
   ``pwdata[26]``  8.50      0
   ``pwdata[25]``  9.86      0
   ``pwdata[24]``  11.22     0
   ``pwdata[23]``  12.58     0
   ``pwdata[22]``  13.94     0
   ``penable``     15.30     0
   ``pwdata[1]``   72.42     -4.08
   ``pwdata[16]``  73.78     -4.08
   ``pwdata[10]``  75.14     -4.08
   ``presetn``     76.50     -4.08
   ``pwdata[0]``   77.86     -4.08
   ``paddr[6]``    79.22     -4.08
   ``paddr[2]``    80.58     -4.08
   ``paddr[10]``   81.94     -4.08
   ``paddr[7]``    83.30     -4.08
   ``pwdata[13]``  84.66     -4.08
   ``paddr[5]``    86.02     -4.08
   ``paddr[8]``    87.38     -4.08
   ``pwdata[11]``  88.74     -4.08
   ``pwdata[12]``  90.10     -4.08
   ``pwdata[14]``  91.46     -4.08
   ``pwdata[15]``  92.82     -4.08
   ``paddr[3]``    94.18     -4.08
   ``paddr[9]``    95.54     -4.08
   ``pwdata[19]``  96.90     -4.08
   ``paddr[1]``    98.26     -4.08
   ``paddr[4]``    100.98    -5.44
   ``paddr[11]``   102.34    -5.44
   ``pwdata[4]``   103.70    -5.44
   ``pwrite``      105.06    -5.44
   ``pwdata[6]``   106.42    -5.44
   ``pwdata[3]``   107.78    -5.44
   ``paddr[0]``    109.14    -5.44
   ``pwdata[9]``   110.50    -5.44
   ``pwdata[5]``   111.86    -5.44
   ``pwdata[18]``  113.22    -5.44
   ``pwdata[20]``  114.58    -5.44
   ``pwdata[2]``   116.62    -6.12
   ``pwdata[21]``  119.34    -6.12
   ``pwdata[7]``   120.70    -6.12
   ``pwdata[8]``   122.06    -6.12
   ``pwdata[17]``  124.10    -6.80
   ``pclk``        125.46    -6.80
   ``psel``        126.82    -6.80
   ``prdata[11]``  995.86    -20.40
   ``prdata[15]``  997.22    -20.40
   ``prdata[18]``  998.58    -20.40
   ``pready``      999.94    -20.40
   ``pslverr``     1,001.30  -20.40
   ``prdata[10]``  1,002.66  -20.40
   ``prdata[12]``  1,004.70  -21.08
   ``prdata[16]``  1,007.42  -21.08
   ``prdata[0]``   1,014.22  -21.08
   ``prdata[17]``  1,016.94  -21.08
   ``prdata[3]``   1,019.66  -21.08
   ``prdata[8]``   1,027.82  -21.08
   ``prdata[9]``   1,029.18  -21.08
   ``prdata[6]``   1,030.54  -21.08
   ``prdata[14]``  1,031.90  -21.08
   ``prdata[4]``   1,033.26  -21.08
   ``prdata[28]``  1,034.62  -21.08
   ``prdata[20]``  1,035.98  -21.08
   ``prdata[13]``  1,037.34  -21.08
   ``prdata[22]``  1,038.70  -21.08
   ``prdata[5]``   1,040.06  -21.08
   ``prdata[21]``  1,041.42  -21.08
   ``prdata[30]``  1,042.78  -21.08
   ``prdata[19]``  1,044.14  -21.08
   ``prdata[1]``   1,045.50  -21.08
   ``prdata[2]``   1,046.86  -21.08
   ``prdata[7]``   1,048.22  -21.08
   ``prdata[23]``  1,049.58  -21.08
   ``prdata[24]``  1,050.94  -21.08
   ``prdata[25]``  1,057.74  -21.08
   ``prdata[26]``  1,059.10  -21.08
   ``prdata[27]``  1,060.46  -21.08
   ``prdata[29]``  1,061.82  -21.08
   ``prdata[31]``  1,063.18  -21.08
   ==============  ========  ======

.. table:: East edge, met3 (um)

   ===============  ========  ======
   pin              centre    shift
   ===============  ========  ======
   ``scan_in[0]``   1.70      0
   ``scan_in[1]``   3.06      0
   ``scan_in[2]``   4.42      0
   ``scan_in[3]``   5.78      0
   ``scan_in[4]``   7.14      0
   ``scan_in[5]``   8.50      0
   ``scan_in[6]``   122.74    -6.80
   ``scan_in[7]``   124.10    -6.80
   ``test_mode``    125.46    -6.80
   ``scan_en``      126.82    -6.80
   ``scan_out[0]``  998.58    -20.40
   ``scan_out[1]``  999.94    -20.40
   ``scan_out[2]``  1,001.30  -20.40
   ``scan_out[3]``  1,003.34  -21.08
   ``scan_out[4]``  1,004.70  -21.08
   ``scan_out[5]``  1,007.42  -21.08
   ``scan_out[6]``  1,010.14  -21.08
   ``scan_out[7]``  1,011.50  -21.08
   ===============  ========  ======

Clocks and timing
-----------------

- ``clk_sample`` (10.0 ns) enters at the south centre, ``pclk`` (40 ns) on the
  west edge. They are asynchronous, although 40 ns is a whole number of sample
  periods.
- Release 4.0's sign-off run meets 10.0 ns in every mode and corner. The table gives
  the block's worst slack.

.. list-table:: Worst slack inside the block (ns), release 4.0's sign-off run, release 3.0's in parentheses
   :header-rows: 1

   * - mode
     - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - functional
     - setup
     - +0.288 (release 3.0: +0.088)
     - +2.588 (+2.250)
     - +3.318 (+3.091)
   * - functional
     - hold
     - +0.568 (+0.514)
     - +0.236 (+0.246)
     - +0.115 (+0.133)
   * - shift
     - setup
     - +10.878 (+11.528)
     - +14.939 (+15.398)
     - +16.685 (+16.998)
   * - shift
     - hold
     - +0.568 (+0.519)
     - +0.236 (+0.260)
     - +0.115 (+0.133)

- The table below gives the insertion delay at the register clock pins and at the 16
  macro clock pins (``make check_clocks`` in the own checks, with the sign-off run's
  parasitics, on release 4.0's layout and on release 3.0's). The top's tree must allow
  for it when it times the block's ports against its own registers.

.. list-table:: Clock insertion delay (ns)
   :header-rows: 1

   * - clock
     - sinks
     - ss_100C_1v60
     - release 3.0 at ss
     - ff_n40C_1v95
     - release 3.0 at ff
   * - ``clk_sample``
     - 15,470 registers
     - 4.296 to 4.597
     - 4.028 to 4.361
     - 1.606 to 1.746
     - 1.512 to 1.643
   * - ``clk_sample``
     - 16 macro clock pins
     - 4.221 to 4.503
     - 3.966 to 4.356
     - 1.581 to 1.673
     - 1.487 to 1.627
   * - ``pclk``
     - 86 registers
     - 2.618 to 2.674
     - 2.543 to 2.630
     - 0.996 to 1.040
     - 0.954 to 1.015

- ``clk_sample`` reaches the registers 0.25 ns later on average at ss than in release
  3.0 (4.451 against 4.202 ns), through a tree of 4,692 cells over 24 levels against
  5,186 over 23, with 0.301 ns of skew (0.334 ns). ``pclk`` arrives 0.07 ns later, its
  tree now 77 cells over 14 levels against 61 over 12. The macro clock pins arrive 0.11
  ns on average before the registers at ss (release 3.0: 0.12 ns).
- Every macro clock pin is behind a clock gate of its own, fixed in the halo beside
  the pin, that runs only in the cycle of an access of that port and the one after,
  and while the sample reset is asserted (*Cactus-PPU plan*, Power). The gates are
  held open in shift and in test capture, so a tester sees the macros clocked at every
  edge, as in release 1.3.
- Unlike release 3.0, two macro clock pins take their clock through a clock delay
  cell, port 1 of banks 5 and 7. The skew repair put 25 clock delay cells
  (clkdlybuf4s15_2) in place of clock buffers: those two behind the banks' read
  gates, 12 on leaves of the register file's answer registers, 9 on leaves of
  ``clk_sample`` (6 of them on channels' energy registers) and 2 on leaves of one of
  the page manager's free lists. It put a larger buffer (clkbuf_8) on 4 leaves of channel
  3's energy settings in the register file (the skew stage's log of release 4.0's
  layout).
- The synchronizer releases the sample reset through a buffer tree that the flow
  builds on the release net, 32 regions of 368 or 369 clear pins and gate enables,
  each behind a buf_8 (``reset_region_N``, *Cactus-PPU plan*, Compact outline, Reset
  release). The RTL is release 3.0's, and the tree only buffers the release net. It
  is timed as recovery inside the block, with +0.465 ns at ss in release 4.0's sign-off
  run, and asks nothing more of the top.
- Port budgets count from the mean clock arrival at the registers, as the
  specification asks, and are met with the specification's drivers (buf_2) and
  loads (10 fF). The budgets are release 3.0's. The table gives the worst slack left
  inside the block (``make handoff_reports`` with release 4.0's sign-off parasitics,
  which gives the sign-off run's own worst slacks within 1 ps).

.. list-table:: Port budgets in the functional mode, release 4.0
   :header-rows: 1

   * - ports
     - budget outside the block
     - setup slack at ss
     - hold slack at ff
   * - ``adc_data``
     - input 3.5 ns
     - +2.828 ns (release 3.0: +2.417 ns)
     - +0.155 ns (release 3.0: +0.164 ns)
   * - ``ts_time``, ``ext_valid``, ``ev_ready``
     - input 4.5 ns
     - +0.352 ns (``ev_ready``; release 3.0: +0.713 ns)
     - +0.115 ns (``ts_time[21]``; release 3.0: +0.143 ns)
   * - ``ev_data``, ``ev_valid``, ``ev_last``, ``trig_out``
     - output 4.0 ns, ``trig_out`` 4.5 ns
     - +3.299 ns (``trig_out``; release 3.0: +3.353 ns)
     - +0.285 ns (release 3.0: +0.260 ns)
   * - APB ports
     - input and output 16 ns
     - +19.804 ns (release 3.0: +19.263 ns)
     - +0.152 ns (release 3.0: +0.136 ns)

- ``ev_ready`` keeps the least setup margin, on its path into the page manager's
  waiting flags, and ``ts_time[21]`` sets the block's worst hold at ff.
- The resets assert asynchronously and are released by synchronizers inside the
  block, so they need only a bounded arrival.

The timing arcs of the models moved against release 3.0, since the block was laid out
again. The table gives the change of each port group's arcs in the functional models
(``scripts/compare_models.py`` on release 3.0's and 4.0's views), so the chip top must
time the block again with release 4.0's models. No arc was added or lost. The shift
models moved alike, apart from their reset arcs and period checks. The ``clk_sample``
period check of the functional model is 9.907 ns at ss_100C_1v60 (release 3.0: 9.840
ns).

The scan inputs moved the most. Their setup arcs fell by 1.03 to 2.86 ns and their
hold arcs rose by 0.84 to 2.77 ns at ss, because they no longer carry the hold delay
that timing them against ``pclk`` drew onto them in release 3.0 (see Test). At ss the
hold arcs of ``scan_in`` now reach 4.04 ns (release 3.0: 2.05 ns), so the top must hold
its scan data up to 4.04 ns after the ``clk_sample`` edge at the block's pin.

.. list-table:: Timing arcs, release 4.0 against release 3.0 (ns, least and most change)
   :header-rows: 1

   * - ports
     - arc
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``adc_data``
     - hold to clk_sample
     - -0.470 to +1.532
     - -0.109 to +0.528
   * - ``adc_data``
     - setup to clk_sample
     - -1.460 to +1.056
     - -0.500 to +0.310
   * - ``clk_sample``
     - insertion, late
     - -0.055 to -0.055
     - +0.016 to +0.016
   * - ``clk_sample``
     - insertion, early
     - +0.135 to +0.135
     - +0.027 to +0.027
   * - ``clk_sample``
     - pulse width
     - -0.258 to -0.258
     - -0.112 to -0.112
   * - ``clk_sample``
     - period
     - +0.067 to +0.067
     - +0.128 to +0.128
   * - ``ev_data``
     - clock to output from clk_sample
     - -0.050 to +0.527
     - +0.015 to +0.215
   * - ``ev_last``
     - clock to output from clk_sample
     - +0.145 to +0.145
     - +0.096 to +0.096
   * - ``ev_ready``
     - hold to clk_sample
     - +0.538 to +0.538
     - +0.194 to +0.194
   * - ``ev_ready``
     - setup to clk_sample
     - -0.035 to -0.035
     - -0.042 to -0.042
   * - ``ev_valid``
     - clock to output from clk_sample
     - +0.211 to +0.211
     - +0.109 to +0.109
   * - ``ext_valid``
     - hold to clk_sample
     - +0.298 to +0.298
     - +0.175 to +0.175
   * - ``ext_valid``
     - setup to clk_sample
     - -0.220 to -0.220
     - -0.134 to -0.134
   * - ``paddr``
     - hold to pclk
     - -0.730 to +1.442
     - -0.244 to +0.476
   * - ``paddr``
     - setup to pclk
     - -1.908 to +0.644
     - -0.582 to +0.250
   * - ``pclk``
     - insertion, late
     - +0.232 to +0.232
     - +0.096 to +0.096
   * - ``pclk``
     - insertion, early
     - +0.180 to +0.180
     - +0.084 to +0.084
   * - ``pclk``
     - pulse width
     - +0.303 to +0.303
     - +0.167 to +0.167
   * - ``pclk``
     - period
     - -1.446 to -1.446
     - -0.319 to -0.319
   * - ``prdata``
     - clock to output from pclk
     - -0.299 to +0.065
     - -0.090 to +0.015
   * - ``pready``
     - clock to output from pclk
     - -0.999 to -0.999
     - -0.273 to -0.273
   * - ``presetn``
     - setup to pclk
     - -0.307 to -0.307
     - -0.098 to -0.098
   * - ``psel``
     - hold to pclk
     - +0.052 to +0.052
     - -0.006 to -0.006
   * - ``psel``
     - setup to pclk
     - -0.518 to -0.518
     - -0.010 to -0.010
   * - ``pslverr``
     - clock to output from pclk
     - +0.268 to +0.268
     - +0.072 to +0.072
   * - ``pwdata``
     - hold to pclk
     - -0.398 to +0.015
     - -0.197 to -0.024
   * - ``pwdata``
     - setup to pclk
     - -0.093 to +0.341
     - -0.016 to +0.185
   * - ``pwrite``
     - hold to pclk
     - -0.482 to -0.482
     - -0.144 to -0.144
   * - ``pwrite``
     - setup to pclk
     - +0.680 to +0.680
     - +0.178 to +0.178
   * - ``rst_sample_n``
     - setup to clk_sample
     - +0.048 to +0.048
     - -0.025 to -0.025
   * - ``rst_sample_n``
     - setup to pclk
     - -0.207 to -0.207
     - -0.093 to -0.093
   * - ``scan_in``
     - hold to clk_sample
     - +0.838 to +2.773
     - +0.366 to +0.947
   * - ``scan_in``
     - setup to clk_sample
     - -2.863 to -1.028
     - -0.883 to -0.452
   * - ``scan_out``
     - clock to output from clk_sample
     - -0.334 to +0.559
     - -0.078 to +0.227
   * - ``scan_out``
     - clock to output from pclk
     - +0.584 to +0.584
     - +0.228 to +0.228
   * - ``trig_out``
     - clock to output from clk_sample
     - +0.597 to +0.597
     - +0.220 to +0.220
   * - ``ts_time``
     - hold to clk_sample
     - -0.169 to +0.849
     - -0.014 to +0.326
   * - ``ts_time``
     - setup to clk_sample
     - -0.952 to +0.363
     - -0.318 to +0.040

Constraints outside the timing models
-------------------------------------

The functional models hold ``scan_en`` and ``test_mode`` at 0, the shift models hold
both at 1 with both clocks in phase at 50 ns. The chip loads the model of the mode it
times. In the shift models the reset arcs are the recovery checks of the flops that
the bypassed synchronizers expose (at ss_100C_1v60 the ``rst_sample_n`` setup arc to
``clk_sample`` reaches 5.4 ns, against -3.2 ns in the functional model), and the data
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
passes. The relation does not exist in the chip, because the clocks are asynchronous,
so the lines are needed as in release 3.0.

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
in phase at one period, so ``scan_out[0]`` needs no bound. The top should time the scan
inputs against ``clk_sample`` alone, as the block now does.

Test
----

- Eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,975 (chains 0 to 4) and
  1,976 flops, 15,803 in all against release 5.0's 15,539 (``make scan-sim`` on the final
  netlist). Chain 0 holds the 86 ``pclk`` flops at its end, behind a lockup latch.
- The 190 spare flops are on no chain. Their scan pins are tied low, and they stay
  cleared in every mode, so pattern generation can take them as constant 0.
- Shift with ``test_mode`` and ``scan_en`` high and both clocks in phase at up to
  20 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate,
  the 154 gates that release 2.0 added and the 16 in front of the macro clock pins
  included, so every chain shifts at every edge.
- Release 4.0's shift constraints (``constraints/ppu_shift.sdc``) time the scan inputs
  against ``clk_sample`` alone, where release 3.0 timed them against both clocks.
  Every chain starts with ``clk_sample`` flops. Timed against ``pclk`` as well, the
  inputs' hold checks took the gap between the two trees' insertion delays (about 1.8
  ns at ss) and drew up to 1.3 ns of hold delay onto each input, which the functional
  mode's half-period budget then paid for. The scan outputs are still timed against
  both clocks, since chain 0 ends on ``pclk`` flops.
- In shift the block keeps +10.88 ns of setup at ss and +0.115 ns of hold at ff
  (release 3.0: +11.53 and +0.133 ns, ``make handoff_reports``).
- In the functional mode the scan ports are timed at half the sample period, 5.0 ns
  outside the block, although the chains are idle there. The scan inputs keep +0.86 ns
  of setup at ss (``scan_in[0]``) and +0.21 ns of hold at ff (``scan_in[7]``), against
  +0.15 and +0.84 ns in release 3.0 (release 4.0's sign-off run).
- While ``scan_en`` is high both ports of every store bank are deselected, so the
  macros draw only their idle current through a load and keep their content. In a
  capture cycle the banks are selected by the scan-loaded controls, with the read
  port's guard and the order in which a test ends that *Cactus-PPU interface* (Ports)
  gives. The macro drives its read data after the falling edge, so a bank's read
  capture register takes, at a capture edge, the data of an earlier access, which the
  pattern does not set. Pattern generation must mask those registers. The guard is
  held off by case analysis in the functional constraints and by ``scan_en`` in the
  shift constraints, so neither mode times it. Capture cycles run on the shift clock.

Spare cells
-----------

Release 4.0 holds 95 clusters of spare cells for fixes made in metal alone, placed by
the flow as *Cactus-PPU plan* (Spare cells) describes and routed with the block. The
flow now holds the cluster places free through detailed placement and places the
spares before the clock tree (*Cactus-PPU plan*, Compact outline). Each cluster has
the same 18 spares and a tie cell, as in release 3.0 (``flow/spare_cells.txt``):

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

The 95 clusters hold 1,710 spares, among them 285 inverters and 190 flops, and 95 tie
cells. All are unused. Every logic cell outside the macro groups' blockages is within
136.9 um of a full cluster (``make spare-report`` in the own checks, against a limit of
150 um). Release 3.0 held 104 clusters with a reach of 140.8 um. The centre zone is
249 um narrower, so its lattice holds 44 clusters against 53, and the other 51 are
placed as before.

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
- Chip-level equivalence sees the 190 spare flops as registers without a partner in
  the RTL. They are held cleared and drive nothing.
- Pattern generation sees the spare flops with their clock and reset tied low. The
  faults of the spare and tie cells cannot be tested (inputs tied, outputs open), so
  ``spare_*`` is left out of the fault list, or counted as untestable.

The clusters are placed on free sites of each layout, so their centres differ from
release 3.0's. The table gives the centre of each cluster in um, grouped as the spare
stage places them. ``make spare-report`` writes the same places with the cells by kind,
and draws them over the logic's density, with the reach from the farthest logic cell
to its cluster, in ``build/ppu/reports/spare_clusters.png``, which is copied below
from release 4.0's sign-off run.

.. image:: ../runs/spare_clusters_4_0.png
   :alt: spare clusters of release 4.0 over the logic's density

.. list-table:: Spare clusters of release 4.0
   :header-rows: 1

   * - group
     - clusters and centres (x, y)
   * - centre zone, lattice of 135 um
     - 000 (1278, 31), 001 (1546, 42), 002 (1817, 31), 003 (2021, 31), 004 (1142, 78),
       005 (1412, 78), 006 (1681, 78), 007 (1950, 79), 008 (1095, 216), 009 (1278, 214),
       010 (1548, 214), 011 (1818, 216), 012 (2021, 214), 013 (1142, 350), 014 (1412, 350),
       015 (1681, 350), 016 (1951, 351), 017 (1095, 487), 018 (1278, 483), 019 (1548, 483),
       020 (1818, 483), 021 (2020, 486), 022 (1142, 619), 023 (1412, 619), 024 (1681, 620),
       025 (1950, 619), 026 (1095, 752), 027 (1277, 751), 028 (1547, 753), 029 (1818, 752),
       030 (2020, 752), 031 (1142, 888), 032 (1411, 888), 033 (1680, 888), 034 (1953, 891),
       035 (1095, 1025), 036 (1278, 1024), 037 (1548, 1024), 038 (1818, 1024),
       039 (2020, 1024), 040 (1142, 1092), 041 (1411, 1092), 042 (1684, 1076),
       043 (1948, 1078)
   * - bands beside the macro groups
     - 044 (108, 50), 045 (282, 48), 046 (460, 50), 047 (636, 50), 048 (811, 50),
       049 (988, 50), 050 (108, 1073), 051 (282, 1073), 052 (460, 1072), 053 (635, 1073),
       054 (811, 1073), 055 (987, 1073), 056 (2127, 48), 057 (2304, 50), 058 (2480, 50),
       059 (2656, 48), 060 (2833, 50), 061 (3007, 50), 062 (2128, 1073), 063 (2304, 1073),
       064 (2479, 1072), 065 (2655, 1073), 066 (2833, 1073), 067 (3007, 1073)
   * - bridge
     - 068 (39, 64), 069 (44, 1050), 070 (46, 39), 071 (50, 71), 072 (64, 1046),
       073 (72, 69)
   * - register file
     - 074 (1161, 415), 075 (1301, 453)
   * - page manager
     - 076 (1892, 949), 077 (2582, 1073)
   * - readout arbiter
     - 078 (1955, 782)
   * - channels' trigger and timing stages
     - 079 (1266, 744) trigger 0, 080 (1186, 602) timing 0, 081 (1016, 1049) trigger 1,
       082 (1142, 1054) timing 1, 083 (1063, 80) trigger 2, 084 (1121, 252) timing 2,
       085 (1937, 156) trigger 3, 086 (2444, 50) timing 3, 087 (1721, 220) trigger 4,
       088 (1688, 99) timing 4, 089 (1382, 175) trigger 5, 090 (1279, 73) timing 5,
       091 (1586, 978) trigger 6, 092 (1363, 1035) timing 6, 093 (1849, 545) trigger 7,
       094 (1874, 586) timing 7

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.60 V at ss_100C_1v60. The
sustained workload (``+test=workload``) at 100 MHz draws 115.96 mW there, within the
grade's 130 mW (release 4.0's sign-off run, ``power_mw``). That is 72.5 mA on each
rail (115.96 mW / 1.60 V). Of it, 44.1 mW is the macros', and 40.0 mW of that is
sign-off's estimate of 5 mW for each macro beyond its typical-only Liberty, so the
macros' share, the total and the rail currents are estimates. Release 3.0 drew
116.52 mW, 72.8 mA a rail.

.. list-table:: Workload power at ss_100C_1v60 by sign-off's groups, leakage included (mW)
   :header-rows: 1

   * - group
     - release 4.0
     - release 3.0
   * - clock tree
     - 24.97
     - 26.23
   * - sequential
     - 35.31
     - 35.46
   * - combinational
     - 11.58
     - 10.73
   * - macros, Liberty and 8 x 5 mW (estimate)
     - 44.10
     - 44.10
   * - total
     - 115.96
     - 116.52
   * - current on each rail at 1.60 V
     - 72.5 mA
     - 72.8 mA

The RTL and the workload are release 3.0's, so the registers and the macros draw nearly
the same. The clock tree draws 1.3 mW less, with 494 fewer cells in the ``clk_sample``
tree over a narrower die, and the logic 0.9 mW more.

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
     - release 4.0's sign-off run
     - 0.636 mV, 0.040% (release 3.0: 0.652 mV)
     - 0.870 mV, 0.054% (release 3.0: 0.519 mV)
   * - ff_n40C_1v95, 1.95 V
     - ``make check_ir_fast`` in the own checks, data activity 0.1
     - 1.23 mV, 0.063% (release 3.0: 1.07 mV)
     - 1.46 mV, 0.075% (release 3.0: 1.27 mV)

Every drop rests on the macros' estimate, and all are well inside the block's 8 mV.

- The supply pins are the met5 straps, 41 of ``VSS`` and 40 of ``VDD`` (release 3.0:
  41 of each), 3.2 um wide at a pitch of 27.2 um for each net, ``VSS`` and ``VDD``
  13.6 um apart, running the whole width of the die. Their centres lie at y = 24.48
  to 1112.48 um for ``VSS`` and 38.08 to 1098.88 um for ``VDD``.
- Under them the block's met4 straps, 1.6 um wide, run up the die at a pitch of
  107.62 um for each net (release 3.0: 111.12 um), 29 of ``VSS`` from x = 77.83 to
  3091.19 um and 28 of ``VDD`` from 131.64 to 3037.38 um. They are obstructed in the
  abstract and are no concern of the chip.
- Met5 is the kit's top layer, so the chip joins the straps at the west and east
  edges of the block. Each strap is 27.7 ohm from edge to edge (release 3.0: 30.4 ohm)
  and carries about 1.8 mA, so a strap fed only at its two ends drops about 6.2 to
  7.5 mV to its middle (release 3.0: 6.8 to 8.0 mV), depending on how much of the
  logic's current lies in the centre. That drop is part of the chip's 40 mV. The
  release 4.0 figures are release 3.0's scaled by the length of a strap and its
  current.
