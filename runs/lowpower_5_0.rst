Release 5.0: low-power clock
============================

Release 5.0 is release 4.0's design in release 4.0's outline with its clock
distribution designed again (*Cactus-PPU plan*, Low-power clock). Synthesis gives
release 4.0's netlist again (``make check-synth``), and placement is release 4.0's,
since every stage before the tree has the same inputs. Each layout run below ran the
flow from that placement at the default four threads and was judged after the tree
stage and after global route before it was routed. Insertion delays are register
means at ss_100C_1v60 unless named; "routed" figures are on sign-off's extraction
(``make clock-account``). The sign-off figures come from ``signoff run
signoff/ppu_lp.toml --only`` power, slack, clocks and electrical on the finished
layout, unless a whole run is named.

Trials of the tree stage
------------------------

Release 4.0's tree stage built 4,494 ``clk_sample`` cells over 24 levels, 4.26 to
4.39 ns at the builder's estimate, and ``make power-estimate`` on its netlist gave
114.39 mW. We tried the levers that the clock account pointed at, on release 4.0's
placement, each judged by the builder's figures and the same estimate.

.. list-table:: Tree-stage trials (clk_sample; estimate of the stage's netlist)
   :header-rows: 1

   * - change
     - cells (builder + own)
     - levels
     - latency (ns), builder's skew (ps)
     - power (mW)
   * - release 4.0
     - 4,494
     - 24
     - 4.26 to 4.39, 125
     - 114.39
   * - gates at their registers, clkbuf_16 leaves of 32
     - 3,005
     - 22
     - 3.80 to 4.04, 240
     - 118.29
   * - clock inverters and buffers only
     - 4,804
     - 33
     - 5.14 to 5.30, 156
     - 115.19
   * - the same with gates at their registers
     - 4,307
     - 27
     - 4.37 to 4.70, 329
     - 113.11
   * - own leaves of clkbuf_4 to clkbuf_16, builder above
     - 1,168 + 1,471
     - 23
     - 4.12 to 4.28, 167
     - 119.06
   * - gate copies by region, own leaves, inverter trunk
     - 844 + 1,485
     - 16
     - 3.06 to 3.22, 161
     - 116.60
   * - own inverter leaves and branches, builder above
     - 815 + 2,007
     - 16
     - 3.28 to 3.63, 349
     - 116.01
   * - inverters only, clkinv_4 leaves (leaf slew 0.28 ns)
     - 2,005
     - 15
     - 3.75 to 3.89, 145
     - 106.85
   * - gates at their registers, leaf aim 0.20 ns, clock cells only
     - 3,358
     - 17
     - 3.92 to 4.15, 229
     - 110.67
   * - the same with gate copies and a clkbuf_16 trunk
     - 1,933 + 27
     - 20
     - 4.35 to 4.50, 152
     - 113.29
   * - the same with a clkinv_16 trunk
     - 1,486 + 32
     - 15
     - 2.81 to 3.13, 323
     - 109.41
   * - the same with the skew bound at 0.1 ns (the plan)
     - 1,485 + 32
     - 17
     - 3.02 to 3.25, 233
     - not run

Three findings decided the design. Larger leaf cells cost more, not less: clkbuf_16
leaves drew 0.6 uW of internal power per register against 0.37 for clkbuf_4, and
leaves and branches of our own, however loaded, left the builder's padding above them.
The leaf slew was the largest single lever: the inverter-only tree saved 7.5 mW, but
only because its leaves ran at 0.2 to 0.28 ns, past the aim it was given, and the
builder then broke down with larger inverter leaves (61 and 66 levels). With the aim
itself raised to 0.20 ns and clock cells only, the saving held (110.67 mW), and the
inverter trunk to the regions then took 1.3 ns off the latency and another 1.3 mW.
A clkbuf_16 trunk, at 0.35 ns a stage, gave back both.

Layout runs
-----------

.. list-table:: Layout runs of release 5.0
   :header-rows: 1

   * - run
     - change
     - tree stage mean (ns), cells
     - global route WNS (ns), tracks over the margins
     - routed register skew before, after the repair (ns)
     - sign-off power (mW), setup / hold (ns)
   * - 1
     - the plan with a clkbuf_16 trunk, skew bound 0.2 ns
     - 4.45, 1,960
     - not kept
     - 0.321, 0.264 (clock pins 4.31 to 4.63 ns)
     - not run
   * - 2
     - clkinv_16 trunk
     - 2.81 to 3.13 (builder), 1,530
     - +0.219, 1,526
     - 0.534, 0.460 (all clock pins)
     - 111.02, not run
   * - 3
     - skew bound 0.1 ns
     - 3.13, 1,530
     - -0.159, 1,163
     - 0.281, 0.281
     - 111.13, +0.141 / +0.132
   * - 4
     - leaf aim 0.17 ns
     - 3.57, 2,318
     - +0.670, 1,297
     - 0.309, 0.288 (all clock pins)
     - not run
   * - 5
     - run 3 with the gates moved out of the halos and the repair's slew limit at 0.23
       ns (review LR-2)
     - 3.08, 1,490
     - +0.223, 875
     - 0.273, 0.266
     - 111.35, +0.482 / +0.138 (whole sign-off, SIGNOFF PASS)

Run 2 missed the skew target. The builder's own skew was 323 ps against its bound of
0.2 ns, and routing spread it to 0.534 ns over all clock pins. The bound of 0.1 ns in
run 3 made the builder balance harder for 2 cells more and 0.1 ns more latency, and
the routed skew fell to 0.281 ns. Run 4 showed that a sharper leaf costs 790 cells and
0.45 ns for no skew gained. Run 3's finished layout failed the own floorplan check:
six gates that stood at the median of registers beside a macro had been legalized into
its halo. Run 5 moves such gates out before they are fixed and is the release layout.
The global route of run 3 missed setup by 0.159 ns on the reset release before the
repair; run 5's met it by +0.223 ns.

Release 4.0 against release 5.0
-------------------------------

.. list-table:: Clock trees (``make clock-account``; release 4.0 from its record)
   :header-rows: 1

   * - figure
     - release 4.0
     - release 5.0
   * - ``clk_sample`` tree cells, clock gates
     - 4,495, 197
     - 1,468, 291 (95 copies)
   * - ``pclk`` tree cells, clock gates
     - 76, 1
     - 22, 2
   * - levels to the registers, ``clk_sample`` and ``pclk``
     - 19 to 24, 13 to 14
     - 11 to 14, 7 to 9
   * - routed clock wire, ``clk_sample``
     - 316,323 um
     - 248,847 um (met1 66,411, met2 86,101, met3 60,568, met4 35,767)
   * - ``clk_sample`` registers at ss: tree stage, routed, final
     - 4.326, 4.410, 4.440 ns
     - 3.078, 3.143, 3.169 ns
   * - ``clk_sample`` registers at ff: tree stage, routed, final
     - 1.725, 1.646, 1.650 ns
     - 1.259, 1.189, 1.193 ns
   * - bank clock pins at ss, final
     - 4.22 to 4.50 ns
     - 3.131 to 3.393 ns
   * - ``pclk`` registers at ss, final
     - 2.70 ns
     - 1.628 ns
   * - register skew at ss: routed before the repair, after, final
     - 0.354, 0.332, 0.289 ns
     - 0.273, 0.266, 0.261 ns
   * - register clock pin slew at ss, mean and largest
     - 0.151 ns largest
     - 0.175, 0.230 ns (sign-off at typical: 132.7 ps largest)

.. list-table:: Clock power at ss (``make clock-power``, the estimate's own method, mW)
   :header-rows: 1

   * - part
     - release 4.0
     - release 5.0
   * - tree cells, internal
     - 10.50
     - 6.74
   * - tree nets, wires
     - 7.49
     - 6.91
   * - tree nets, load pins
     - 7.17
     - 6.52
   * - clock gates
     - 0.47
     - 0.71
   * - flops, internal power due to the clock
     - 28.88
     - 28.86

.. list-table:: Sign-off figures (whole sign-off runs; release 4.0 from its record)
   :header-rows: 1

   * - figure
     - release 4.0
     - release 5.0
   * - workload power (mW)
     - 115.96
     - 111.35
   * - clock tree, sequential, combinational (mW)
     - 24.93, 35.03, 11.34
     - 20.29, 34.95, 11.47
   * - macros (Liberty and 8 x 5 mW estimate), leakage (mW)
     - 44.02, 0.64
     - 44.02, 0.62
   * - setup at ss, func (ns)
     - +0.288 (register file into channel 3's CFD)
     - +0.482 (reset release into channel 1's delay line)
   * - setup at ss, shift (ns)
     - +10.878
     - +10.780
   * - hold at ff, func and shift (ns)
     - +0.115, +0.115
     - +0.138, +0.138 (``adc_data[42]`` into channel 3's delay line)
   * - cell area (um2): logic, flops, clock gates, clock tree, repair buffers, spares,
       ties and antennas
     - 308,352, 470,279, 3,716, 43,168, 81,292, 18,781, 748
     - 312,777, 469,959, 5,499, 24,674, 74,748, 18,781, 799
   * - all cells (um2), placed cells
     - 926,335, 81,283
     - 907,238, 77,025
   * - wire length (um), vias
     - 4,769,926, 791,402
     - 4,721,939, 747,050
   * - tracks over the layer margins at global route
     - 2,084
     - 875
   * - static IR drop at ss (sign-off), at ff (own check)
     - 0.87 mV, 1.46 mV
     - 0.74 mV, 1.64 mV on VDD and 1.02 mV on VSS
   * - DRC with density, LVS, antennas
     - clean
     - clean

By unit (mW, release 4.0 in parentheses, ``make power-breakdown``): the channel delay
lines 21.87 (23.58), the CFD 11.89 (12.68), the energy filters 11.93 (12.79), the
triggers 8.18 (8.70), the store 3.98 (3.93), the captures 2.59 (2.86), the
coincidence unit 2.23 (2.41), the readout 1.61 (1.79), the page manager 1.61 (1.55)
and the register file 0.66 (0.74). The saving follows the registers: each unit's clock
tree is shorter, and the store, whose gates were split by region, gains a little.

.. list-table:: Tracks over the layer margins at global route by zone, met1, met2, met3, met4: total (``scripts/margin_zones.py``)
   :header-rows: 1

   * - zone
     - release 4.0
     - release 5.0
   * - centre zone
     - 45, 92, 68, 13: 218
     - 5, 10, 14, 2: 31
   * - east column north mouth
     - 1, 0, 1, 0: 2
     - 0, 0, 0, 0: 0
   * - east column south mouth
     - 176, 8, 129, 0: 313
     - 106, 2, 104, 0: 212
   * - east group
     - 120, 9, 66, 1: 196
     - 68, 0, 53, 0: 121
   * - east inner mouth
     - 7, 12, 1, 3: 23
     - 4, 0, 1, 0: 5
   * - east north band
     - 2, 1, 3, 0: 6
     - 0, 0, 0, 0: 0
   * - east north band mouth
     - 2, 0, 3, 0: 5
     - 0, 0, 0, 0: 0
   * - east south band
     - 85, 12, 85, 0: 182
     - 66, 4, 84, 0: 154
   * - east south band mouth
     - 102, 7, 85, 0: 194
     - 73, 3, 80, 0: 156
   * - west column north mouth
     - 4, 0, 7, 0: 11
     - 5, 0, 3, 0: 8
   * - west column south mouth
     - 11, 0, 16, 0: 27
     - 1, 0, 3, 0: 4
   * - west group
     - 307, 17, 211, 1: 536
     - 128, 5, 117, 0: 250
   * - west inner mouth
     - 0, 3, 0, 0: 3
     - 0, 1, 0, 0: 1
   * - west north band
     - 96, 4, 116, 0: 216
     - 28, 0, 55, 0: 83
   * - west north band mouth
     - 7, 1, 9, 0: 17
     - 3, 0, 4, 0: 7
   * - west south band
     - 273, 22, 221, 0: 516
     - 66, 2, 106, 0: 174
   * - west south band mouth
     - 11, 2, 16, 0: 29
     - 0, 1, 0, 0: 1
   * - all
     - 1097, 157, 815, 15: 2084
     - 408, 21, 444, 2: 875

The zones overlap, as in the area account of release 3.0, so the rows do not add up to
the total. The shorter tree freed most of the bands beside the inner banks, where
release 4.0 had crowded: the west south band fell from 516 to 174 and the west group
from 536 to 250. Run 2 had 1,526 and run 3 1,163.

What failed and what went unchecked
-----------------------------------

- Run 3's finished layout failed the own floorplan check (six gates in halos), which
  run 5 fixed. Run 2 missed the skew target and run 1 the latency.
- ``pclk`` reaches its registers at 1.63 ns, over the 1.5 ns expected: the builder
  builds its own levels between each pin and the trunk runs (review LR-1). A fixed root
  cell at each pin is left for a later release.
- The largest register clock pin slew is 0.230 ns at ss (132.7 ps at typical on
  sign-off's check, against 150 ps), slower than release 4.0's 0.151 ns, as the plan
  derives.
- The tree-stage trials were judged on the builder's figures and the estimate only,
  and were not routed; runs 1 and 4 were not signed off for power.
- Only the functional mode's arrivals are in the clock account; the shift mode shares
  the tree, and sign-off times both.
- No run measured the dynamic IR drop.
