Release 4.0's clock trees
=========================

Release 4.0 clocks the block with two trees: ``clk_sample`` (100 MHz) feeds 15,454
registers, the 16 bank clock pins and 197 clock gates, and ``pclk`` feeds the 86
registers of the APB bridge through one more gate. The ``clk_sample`` pin stands on the
south edge at x = 1,557.8 um, the middle of the 3,115.12 um die, and ``pclk`` on the
west edge at y = 125.5 um. The two macro groups fill x = 20 to 1,075 um and
x = 2,040 to 3,095 um between y = 87.7 and 1,034.4 um (the keep-outs), so the registers
stand in the centre zone between them and in the south and north bands.

The figures are from release 4.0's layout rebuilt in ``build/rel40`` (``LAYOUT_DIR``):
the tree stage (``3_cts``) with the placement's estimate as the builder priced it (met4
at 0.19 fF/um), the routed layout before the skew repair (``5_eco``), after it
(``5_skew``) and filled (``final``). Routed stages are extracted as sign-off extracts
them, with the kit's Calibre-fitted rules (max at ss_100C_1v60, min at ff_n40C_1v95)
and the cut resistances of the skew repair. Every arrival is taken midway between
early and late, as the clock check takes it. The tables were made by
``make clock-account LAYOUT_DIR=build/rel40`` (``build/clock_account/rel40/clock_account.rst``)
and ``make clock-power LAYOUT_DIR=build/rel40`` (``build/clock_account/rel40/clock_power.rst``),
with ``flow/clock_account.mk`` included beside the Makefile.

Sinks and cells
---------------

.. list-table:: Sinks by kind (final; make clock-account)
   :header-rows: 1

   * - sink
     - clk_sample
     - pclk
   * - sdfrtp_1, _2, _4
     - 10,432, 965, 158
     - 47, 0, 0
   * - sdfstp_1, _2, _4
     - 150, 48, 15
     - 6, 0, 0
   * - sdfxtp_1, _2, _4
     - 3,512, 130, 43
     - 20, 11, 2
   * - dlxtn_2 (scan lockup)
     - 1
     - 0
   * - registers
     - 15,454
     - 86
   * - bank clock pins clk0, clk1
     - 8, 8
     - 0, 0
   * - clock gates (sdlclkp_1)
     - 197
     - 1
   * - antenna diodes on clock nets
     - 4
     - 0

The builder's count of 15,470 ``clk_sample`` sinks is the registers and the bank pins.
The tree cells are the builder's own, apart from one inv_1 that the repair round added
before ``5_eco`` and the 29 cells that the skew repair stepped.

.. list-table:: Tree cells by master (make clock-account)
   :header-rows: 1

   * - cell
     - clk_sample 3_cts
     - clk_sample final
     - pclk final
   * - clkbuf_4
     - 3,290
     - 3,261
     - 28
   * - clkbuf_8, _16
     - 37, 23
     - 41, 23
     - 1, 3
   * - clkdlybuf4s15_2
     - 0
     - 25
     - 0
   * - buf_4, _6, _8, _12, _16
     - 249, 356, 100, 117, 14
     - as 3_cts
     - 0, 6, 2, 6, 14
   * - bufbuf_8, _16
     - 2, 11
     - as 3_cts
     - 1, 0
   * - clkinv_8, _16
     - 75, 86
     - as 3_cts
     - 1, 5
   * - inv_1, _8, _12, _16
     - 0, 101, 17, 16
     - 1, 101, 17, 16
     - 0, 3, 4, 2
   * - total
     - 4,494
     - 4,495
     - 76

Levels
------

A cell's level counts the cells from the port down to it, itself included. The level
table of ``clk_sample`` is shortened here to the trunk and the leaves.

.. list-table:: Levels of clk_sample (final, wire routed, slew at ss; make clock-account)
   :header-rows: 1

   * - level
     - cells
     - gates
     - fanout mean / max
     - output wire mean / max (um)
     - distance from the pin (um)
     - input slew max (ps)
     - registers ending here
   * - 1 to 3
     - 1 each
     - 0
     - 1 / 1
     - 215, 267, 233
     - 30, 257, 527
     - 113, 142, 90
     - 0
   * - 4 to 11
     - 1, 2, 3, 4, 6, 9, 12, 17
     - 0
     - 1.3 to 2.0 / 3
     - 122 to 431 / 836
     - 752 to 1,340
     - 131 to 172
     - 0
   * - 12 to 18
     - 23 to 168
     - 3, 3, 1, 4, 15, 50, 44
     - 1.2 to 1.8 / 10
     - 57 to 120 / 709
     - 994 to 1,221
     - 155 to 188
     - 0
   * - 19
     - 258
     - 57
     - 3.05 / 12
     - 101 / 617
     - 1,109
     - 194
     - 56
   * - 20
     - 897
     - 8
     - 4.67 / 19
     - 74 / 785
     - 1,010
     - 190
     - 2,973
   * - 21
     - 1,234
     - 12
     - 5.16 / 24
     - 63 / 713
     - 994
     - 204
     - 5,161
   * - 22
     - 1,263
     - 0
     - 5.15 / 23
     - 50 / 615
     - 1,136
     - 203
     - 6,227
   * - 23
     - 269
     - 0
     - 3.72 / 8
     - 41 / 385
     - 1,357
     - 204
     - 983
   * - 24
     - 18
     - 0
     - 3.00 / 5
     - 22 / 43
     - 885
     - 157
     - 54

.. list-table:: Levels of pclk (final, wire routed, slew at ss; make clock-account)
   :header-rows: 1

   * - level
     - cells
     - gates
     - fanout mean / max
     - output wire mean / max (um)
     - distance from the pin (um)
     - registers ending here
   * - 1 to 4
     - 1 each
     - 0
     - 1, 1, 1, 2
     - 130, 190, 179, 59
     - 37, 171, 353, 526
     - 0
   * - 5 to 8
     - 2, 2, 3, 3
     - 0, 1, 0, 0
     - 1.0 to 1.5 / 2
     - 150 to 391 / 493
     - 332 to 568
     - 0
   * - 9 to 12
     - 3, 5, 6, 12
     - 0
     - 1.2 to 2.0 / 4
     - 9 to 104 / 679
     - 527 to 611
     - 0
   * - 13
     - 15
     - 0
     - 3.53 / 9
     - 32 / 77
     - 566
     - 32
   * - 14
     - 21
     - 0
     - 2.57 / 6
     - 34 / 94
     - 189
     - 54

Registers of ``clk_sample`` end at depth 19 to 24 and the bank clock pins at 20 to 22.
Ungated registers (6,386) end at 20 to 22, and all 1,037 registers at depth 23 and 24
are gated. The ``pclk`` registers end at 13 and 14.

Clock gates
-----------

.. list-table:: Clock gates of clk_sample (final, distances Manhattan; make clock-account)
   :header-rows: 1

   * - figure
     - min
     - median
     - mean
     - max
   * - sinks below the gate
     - 1
     - 28
     - 46.1
     - 256
   * - gate to the centroid of its sinks (um)
     - 3
     - 117
     - 168.7
     - 1,725
   * - span of its sinks, half perimeter (um)
     - 0
     - 234
     - 290.8
     - 2,202
   * - level of the gate
     - 12
     - 18
     - 17.9
     - 21
   * - levels between the gate and its registers
     - 1
     - 3
     - 3.5
     - 11

By sinks below them, the 197 gates fall into 16 with one sink (the bank read and
write gates), 33 with 2 to 16, 82 with 17 to 32, 38 with 33 to 64, 11 with 65 to 128
and 17 with 129 to 256. The ``pclk`` gate (``u_apb.u_hold_gate``) holds 33 registers,
stands 100 um from their centroid at level 6, and has 8 levels below it.

.. list-table:: The highest gates of clk_sample (final, arrival at CLK at ss; make clock-account)
   :header-rows: 1

   * - group
     - gates
     - sinks per gate
     - level
     - levels below
     - distance (median, um)
     - arrival (ns)
   * - ``u_regs.u_answer_gate``
     - 1
     - 33
     - 12
     - 11
     - 1,007
     - 2.10
   * - ``u_energy.u_line_gate`` (per channel)
     - 8
     - 256
     - 12 to 17
     - 5 to 9
     - 811
     - 2.08 to 3.04
   * - ``u_store.g_bank[N].u_capture_gate``
     - 8
     - 32
     - 13 to 19
     - 3 to 8
     - 100
     - 2.32 to 3.47
   * - ``u_energy.u_trapezoid_gate``
     - 8
     - 53
     - 15 to 18
     - 3 to 7
     - 300
     - 2.80 to 3.39
   * - ``u_store.u_bank[N].u_write_gate``
     - 8
     - 1
     - 21
     - 1
     - 10
     - 3.75 to 3.85

Wire
----

.. list-table:: Routed clock wire by layer in um, port and gate outputs included (make clock-account)
   :header-rows: 1

   * - stage
     - clock
     - li1
     - met1
     - met2
     - met3
     - met4
     - met5
     - total
   * - 5_eco
     - clk_sample
     - 0
     - 71,615
     - 83,944
     - 94,357
     - 66,239
     - 0
     - 316,155
   * - final
     - clk_sample
     - 0
     - 71,641
     - 84,037
     - 94,356
     - 66,289
     - 0
     - 316,323
   * - 5_eco and final
     - pclk
     - 0
     - 808
     - 754
     - 3,068
     - 1,678
     - 0
     - 6,309

The builder's estimate was 302,302 um for ``clk_sample`` and 6,106 um for ``pclk``.
The skew repair routed the nets of its stepped cells again and added 168 um. No clock
wire runs on li1 or met5.

Insertion delay and skew
------------------------

.. list-table:: Insertion delay in ns at the registers and the bank clock pins, register skew (make clock-account)
   :header-rows: 1

   * - stage
     - corner
     - clock
     - mean
     - min
     - max
     - skew
     - banks mean (min to max)
   * - 3_cts, estimate
     - ss
     - clk_sample
     - 4.326
     - 4.263
     - 4.388
     - 0.124
     - 4.279 (4.224 to 4.460)
   * - 5_eco, extracted
     - ss
     - clk_sample
     - 4.410
     - 4.201
     - 4.555
     - 0.354
     - 4.266 (4.162 to 4.432)
   * - 5_skew, extracted
     - ss
     - clk_sample
     - 4.411
     - 4.247
     - 4.578
     - 0.332
     - 4.285 (4.164 to 4.432)
   * - final, extracted
     - ss
     - clk_sample
     - 4.440
     - 4.307
     - 4.595
     - 0.289
     - 4.338 (4.234 to 4.485)
   * - 3_cts, estimate
     - ff
     - clk_sample
     - 1.725
     - 1.673
     - 1.775
     - 0.101
     - 1.674 (1.636 to 1.720)
   * - 5_eco, extracted
     - ff
     - clk_sample
     - 1.646
     - 1.574
     - 1.694
     - 0.120
     - 1.581 (1.534 to 1.630)
   * - 5_skew, extracted
     - ff
     - clk_sample
     - 1.646
     - 1.574
     - 1.699
     - 0.125
     - 1.587 (1.539 to 1.630)
   * - final, extracted
     - ff
     - clk_sample
     - 1.650
     - 1.581
     - 1.701
     - 0.120
     - 1.594 (1.549 to 1.638)
   * - 3_cts, estimate
     - ss, ff
     - pclk
     - 2.711, 1.074
     - 2.696, 1.036
     - 2.720, 1.096
     - 0.024, 0.060
     - no banks
   * - 5_eco and 5_skew, extracted
     - ss, ff
     - pclk
     - 2.645, 1.007
     - 2.608, 0.989
     - 2.677, 1.022
     - 0.068, 0.033
     - no banks
   * - final, extracted
     - ss, ff
     - pclk
     - 2.687, 1.013
     - 2.652, 0.994
     - 2.704, 1.029
     - 0.052, 0.035
     - no banks

The 3_cts figures at ss repeat the builder's own (4,262.5 to 4,387.6 ps, 125.1 ps of
skew). Routed and extracted, the ``clk_sample`` registers spread to 0.354 ns at ss,
which the skew repair took to 0.332 ns, as its log records (``after the repair: 15470
clock pins, 4.247 to 4.578 ns, skew 0.332 ns``, bank pins included). The filled layout
reads 0.289 ns with 30 ps more mean delay, since the finish adds metal fill (the
FIN-0010 lines of its log) and the extraction sees it. At ff the routed tree runs 0.08 ns earlier than the estimate,
and the skew stays at 0.120 to 0.125 ns before and after the repair, which works at
ss alone.

Power
-----

The workload's simulated activity (``make clock-activity``, 30 us of steady window,
every one of 317,028 pins annotated) was read with ``final.def`` and its extraction at
ss_100C_1v60, as ``make power-estimate`` reads them. A driver's switching power is
shared between its net's wire and load pins by their capacitance (64.1 pF of wire and
56.0 pF of pins on the ``clk_sample`` and ``pclk`` tree nets). The flops' clock share is
their internal power with every pin but the clock held still at its simulated duty.

.. list-table:: Clock power at ss_100C_1v60 with the workload's activity in mW (make clock-power)
   :header-rows: 1

   * - part
     - clk_sample
     - pclk
     - all
   * - tree cells, internal
     - 10.39
     - 0.11
     - 10.50
   * - tree nets, switching of the wires
     - 7.45
     - 0.04
     - 7.49
   * - tree nets, switching of the load pins
     - 7.14
     - 0.04
     - 7.17
   * - clock gates, internal
     - 0.45
     - 0.00
     - 0.45
   * - gate outputs, switching (wires and pins)
     - 0.01, 0.01
     - 0.00, 0.00
     - 0.01, 0.01
   * - flops, internal power due to the clock
     - 28.83
     - 0.05
     - 28.88
   * - total clock power
     - 54.27
     - 0.23
     - 54.50

The tree cells and gates add up to 25.62 mW, which is exactly the 'clock tree' group
of ``scripts/power_breakdown.py`` on the same run. Of the sequential group (35.33 mW),
28.88 mW is the flops' internal power due to the clock, out of 31.55 mW of internal
power, and 3.78 mW is the switching of their outputs. The clock thus takes 54.50 mW
of the estimate's 117.33 mW (46%). The gates' outputs cost little because each drives
only the first buffer of its branch, which stands beside it. Release 4.0's sign-off
table gave 24.93 mW for the clock tree, 35.03 mW sequential and 115.96 mW in all. This
estimate reads 0.69, 0.30 and 1.37 mW (1.2%) higher. Its parasitics are this record's
extraction of ``final``, not sign-off's, and the difference was not traced further.

The banks are left out of that total. Their Liberty internal power, 4.02 mW (the
'macros (Liberty)' group), stays at 4.02 mW with every pin but clk0 and clk1 held
still, so their views charge it all to the clock. The load of the bank clock pins is
counted in the tree nets' pin share.

What sets the depth
-------------------

Every ``clk_sample`` register sits 19 to 24 cells below the pin (21.3 on average). We
sorted the cells of each register's path by what they do. A cell that drives two or
more pins branches, a cell with one load and 50 um of wire or more repeats the clock
over distance, and a cell with one load over a shorter wire only adds delay.

.. list-table:: Register paths by kind of cell (final; make clock-account)
   :header-rows: 1

   * - figure
     - clk_sample min / mean / max
     - pclk min / mean / max
   * - cells on the path
     - 19 / 21.3 / 24
     - 13 / 13.6 / 14
   * - branching cells
     - 5 / 11.2 / 15
     - 3 / 5.0 / 6
   * - repeaters
     - 4 / 6.1 / 15
     - 3 / 5.8 / 8
   * - delay cells
     - 0 / 3.5 / 9
     - 1 / 2.4 / 6
   * - clock gates
     - 0 / 0.6 / 1
     - 0 / 0.4 / 1
   * - pin to register, Manhattan (um)
     - 15 / 1,022 / 2,629
     - 66 / 459 / 1,452
   * - path along the tree (um)
     - 1,917 / 2,505 / 5,361
     - 1,027 / 1,821 / 2,457

Of the tree's cells, 3,808 branch, 235 repeat and 452 only delay (``pclk``: 34, 16
and 26).

The slew bound sets the branching part. The leaves aim at 138.6 ps at the registers
(LPN-0154) and are clkbuf_4, so the 3,156 leaves that drive registers hold 4.9
registers on 42 um of wire on average and 8 at most, against the 64 pins that the
builder allows. That makes about 3,200 leaves, and a tree whose upper levels fork
in two (fanout 1.2 to 2.0 down to level 18) needs 11 to 12 levels to reach them,
which is the 11.2 branching cells of the mean path. Routed, the slews at the cell
inputs of levels 12 to 23 reach 155 to 204 ps at ss, and the register clock pins
47 to 189 ps (126 ps on average), so the bound is in force over the whole lower
tree.

The distance from the pin sets the repeaters. The tree is rooted at the die's centre.
Levels 1 to 3 are single cells that carry the clock 586 um north from the pin, over
215, 267 and 233 um of met4 and met3 each, before the first fork at level 4
(x = 1,724, y = 586 um). From there the trunk crosses the die east and west with
stages of 122 to 431 um on average. A register is 1,022 um from the pin on average
and 2,629 um at most, but its path along the tree is 2,505 um on average and 5,361 um
at most, and 6.1 cells of the mean path do nothing but carry the clock over that
distance. The south band's 2,628 registers are 834 um from the pin on average and
still take 2,866 um of tree and 6.8 repeaters, because their clock comes back down
from the centre.

The gated branches set the deepest paths. The builder makes a tree of its own for
each of the 197 gates and hangs the gate where that tree's delay fits, so a gate
with a long branch stands high and one with a short branch low. The eight bank write
gates (1 sink, 10 um away) stand at level 21 with one level below. The answer gate
stands 1,007 um from the centroid of its 33 registers, whose span is 2,202 um, so it
hangs at level 12 with 11 levels below and gets the clock at 2.10 ns at ss, against
4.60 ns at its last register (the builder's CTS-0927 gave 2,363 ps). The delay-line
gates stand 811 um (median) from their 256 registers each, hang at levels 12 to 17
and carry 5 to 9 levels. Every register at depth 23 and 24 (1,037) is gated. Balancing
the branches against each other fills the shorter paths with 3.5 delay cells on
average and 9 at most, and the register arrivals stay within 0.289 ns.

The keep-outs set the routes. With the banks in two groups of 1,055 um by 947 um,
the 3,008 north-band registers are 1,835 um from the pin. Their clock passes through
the channels between the macros, where 162 tree cells stand inside the keep-out
rectangles, beside 14 registers. The north band's paths carry 6.6 repeaters and 4.3
delay cells, and those in the centre zone 5.7 and 3.2, yet all regions end at 21.3
to 21.5 levels on average, because the balancing evens them out.

``pclk`` needs 14 levels for 86 registers for the same reasons at a smaller scale.
53 of its registers stand in the south band, 125 um from the pin on average (32 of
them behind the hold gate), but 32 stand in the north band above bank 2, 982 um away
across the west group, and one gated register (``u_apb.req_addr[4]``) stands in the
centre zone at (1,190, 387) um, 1,452 um away. The sinks' bounding box is thus
1,170 by 1,058 um, and the builder roots the tree near its middle. Levels 1 to 4 are
single cells that run 526 um away from the pin to (424, 23) um, where the tree first
forks. The north
branch climbs the column channel at x = 506 um over three stages of 417 to 493 um
(levels 6 to 8). The hold gate stands at level 6 beside the pin, but its own tree
reaches out 679 um at level 12 to the one centre register and carries 8 levels.
Balanced against those two far branches, the registers next to the pin get the clock
at 2.68 ns at ss, with 2.9 delay cells on their paths on average, and the skew is
0.052 ns. The 26 delay cells among the 76 and the detour of the root make the depth,
not the count of sinks.

Checks not made
---------------

- The wire by layer is read from the routed database as it stands. Patches and vias
  add no length, and the sum matches the database's own length to 0.05%.
- Insertion delay is given for the ``func`` mode only. The shift mode and the
  typical corner were not timed.
- The power split uses the estimate's extraction (this record's ``final`` at ss),
  not sign-off's parasitics, and the workload's activity alone. It was not checked
  against a sign-off run of release 4.0.
- The flops' clock share rests on holding their data pins still at the simulated
  duty. The Liberty's CLK-pin tables were not summed as a second count.
- The clock wire is the same in 5_skew and final, so the shift of the arrivals after
  the finish is put down to the metal fill. It was not traced net by net.
