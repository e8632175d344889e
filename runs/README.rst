Runs
====

One line for each run that reached a stage, newest last. Timing is setup at
ss_100C_1v60 with 5% OCV (10% on the macros) and 0.4 ns of setup uncertainty, with
ideal clocks before the clock tree. Hold, overflow and DRC are given once the run
reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis at depths 16, 24, 32
     - 65f9017
     - synthesis
     - +0.30, +0.15, +0.07 (estimate)
     -
     -
     -
     -
     - 674,700 at depth 16
     - depths.rst
   * - first placement, depth 24
     - c247758
     - detailed placement
     - -0.735 (all paths)
     - -151.5
     - not run
     - not run
     - not run
     - 814,171 at the start
     - place_d24.rst
   * - placement, depth 16
     - 55ed608
     - detailed placement
     - -0.132 (functional), -0.760 (scan_en free)
     - -0.132, -14.48
     - not run
     - not run
     - not run
     - 772,461 at the start
     - place_d16.rst
   * - back end, depth 16
     - 0b9f076
     - GDS
     - +0.192 (routed, flow's extraction)
     - 0
     - +0.136
     - 0 at full capacity
     - 0 (router)
     - 879,386 routed
     - route_d16.rst
   * - whole sign-off, first run
     - 1c5cabc
     - sign-off, both modes
     - +0.287
     - 0
     - +0.094
     - 0
     - 0 (KLayout deck)
     - 879,386
     - signoff_1.rst
   * - whole sign-off, second run
     - 8e43ca7
     - SIGNOFF PASS
     - +0.287
     - 0
     - +0.094
     - 0
     - 0 (KLayout deck)
     - 879,386
     - signoff_2.rst
   * - whole sign-off on the derived grid and the idle store
     - d5056ea
     - sign-off, both modes (bench changed during the run)
     - +0.263
     - 0
     - +0.128
     - 0 at full capacity, 127 over the margins
     - 0 (KLayout deck)
     - 883,290
     - power_grid.rst
   * - whole sign-off, clock skew bounded, separate checkout
     - 34875af
     - sign-off, both modes; record not written
     - +0.295
     - 0
     - +0.082
     - 0 at full capacity, 136 over the margins
     - 0 (KLayout deck, density on)
     - 889,274
     - signoff_3.rst
   * - whole sign-off, third run, clean clone
     - e5e5807
     - SIGNOFF PASS
     - +0.295
     - 0
     - +0.082
     - 0 at full capacity, 136 over the margins
     - 0 (KLayout deck, density on)
     - 889,274
     - signoff_3.rst
   * - release 1.0, clean clone, ``--release`` (run twice, the tag moved from 3d6d47d)
     - 07bb663
     - SIGNOFF PASS (release bars)
     - +0.295
     - 0
     - +0.082
     - 0 at full capacity, 136 over the margins
     - 0 (KLayout deck, density on)
     - 889,274
     - release_1_0.rst
   * - release 1.1 functional ECO, closing run of both releases, clean clone
     - 8677109
     - SIGNOFF PASS for ppu and ppu_eco
     - +0.295 (both)
     - 0
     - +0.082 (1.0), +0.091 (1.1)
     - no overflow; the ECO rerouted 142 nets
     - 0 (KLayout deck, density on)
     - 889,274 (1.0), 889,463 (1.1)
     - eco_1_1.rst
   * - release 1.1, clean clone, ``--release``, both releases one after the other
     - 2e27daf
     - SIGNOFF PASS for ppu and ppu_eco (release bars)
     - +0.295 (both)
     - 0
     - +0.082 (1.0), +0.091 (1.1)
     - no overflow; the ECO rerouted 142 nets
     - 0 (KLayout deck, density on)
     - 889,274 (1.0), 889,463 (1.1)
     - release_1_1.rst
   * - release 1.2 spare cells, closing run, clean clone
     - 373c3f4
     - SIGNOFF PASS for ppu_spare
     - +0.289
     - 0
     - +0.090
     - no overflow; the ECO rerouted 948 nets (104 tie nets)
     - 0 (KLayout deck, density on)
     - 910,023
     - spare_1_2.rst
   * - release 1.2, clean clone, ``--release``
     - bd8c2da
     - SIGNOFF PASS for ppu_spare (release bars)
     - +0.289
     - 0
     - +0.090
     - no overflow; the ECO rerouted 948 nets (104 tie nets)
     - 0 (KLayout deck, density on)
     - 910,023
     - release_1_2.rst
   * - release 1.3 metal-only fix, closing run, clean clone
     - f521de5
     - SIGNOFF PASS for ppu_metal
     - +0.289
     - 0
     - +0.090
     - no overflow; the fix rerouted 16 nets, no cell changed
     - 0 (KLayout deck, density on)
     - 910,023
     - metal_1_3.rst
   * - release 1.3, clean clone, ``--release``, first release run (CI of the commit
       then took 27.2 minutes, so the release run was made again)
     - 50113c3
     - SIGNOFF PASS for ppu_metal (release bars)
     - +0.289
     - 0
     - +0.090
     - no overflow; the fix rerouted 16 nets, no cell changed
     - 0 (KLayout deck, density on)
     - 910,023
     - release_1_3.rst
   * - release 1.3, clean clone, ``--release``
     - cbd2cb0
     - SIGNOFF PASS for ppu_metal (release bars)
     - +0.289
     - 0
     - +0.090
     - no overflow; the fix rerouted 16 nets, no cell changed
     - 0 (KLayout deck, density on)
     - 910,023
     - release_1_3.rst
   * - release 2.0, first run (working tree of 5c7d17a)
     - 5c7d17a
     - sign-off stopped in DRC; electrical FAIL (10 pins over 1.0 ns slew, worst 1.33 ns),
       every other finished check PASS; 96.86 mW
     - +0.495
     - 0
     - +0.127
     - none at full capacity, 1,691 tracks over the layer margins
     - not reached
     - 918,019
     - power_2_0.rst
   * - release 2.0, third run (release 1.3's pins, fixed clock gates, ECO round)
     - 5301735
     - sign-off: electrical FAIL (``psel`` without a port buffer), every other check PASS
       but DRC, not waited for; 98.32 mW
     - +0.133
     - 0
     - +0.115
     - none at full capacity, 798 tracks over the layer margins; the ECO round
       rerouted 449, 4 and 3 nets
     - not reached
     - 923,364
     - power_2_0.rst
   * - release 2.0, clean clone, ``--release``, first release run
     - f286a22
     - SIGNOFF PASS for ppu_power (release bars, 29 passed); own checks all pass but
       the clock skew target (0.512 ns at ss against 0.5 ns); 98.38 mW
     - +0.085
     - 0
     - +0.115
     - none at full capacity, 798 tracks over the layer margins; the ECO round
       rerouted 1,097, 9 and 3 nets
     - 0 (KLayout deck, density on)
     - 924,895
     - release_2_0.rst, power_2_0.rst
   * - release 2.0, clean clone, ``--release``, with the skew repair (closing run)
     - ef385f7
     - SIGNOFF PASS for ppu_power (release bars, 30 passed); every own check passes,
       ``clk_sample`` skew 0.405 ns at ss; 98.38 mW
     - +0.085
     - 0
     - +0.115
     - none at full capacity, 798 tracks over the layer margins; the ECO round
       rerouted 1,097, 9 and 3 nets, the skew repair 15, 2, 3 and 3
     - 0 (KLayout deck, density on)
     - 924,954
     - release_2_0.rst, power_2_0.rst
   * - release 2.0's release layout timed at 10 ns (no new layout)
     - 3702c54
     - timing with sign-off's extraction
     - -3.160
     - -2,663.6
     - +0.115
     -
     -
     -
     - grade_2_0.rst
   * - release 3.0, run 1: release 2.0's RTL synthesized at 10 ns
     - 6958209
     - GDS; sign-off ``--only``: slack FAIL (6 endpoints), electrical FAIL (326 pins
       over the slew limit), clocks and power PASS, 116.19 mW
     - -0.104 (sign-off; placed -0.116)
     - -0.281
     - +0.142
     - none at full capacity, 159 tracks over the layer margins
     - not run
     - 
     - grade_3_0.rst
   * - release 3.0, run 2: electrical repair with ``scan_en`` free, ECO setup margin
     - b7ebdd3
     - whole sign-off: 29 passed, the record not yet written; 116.02 mW
     - +0.383 (sign-off)
     - 0
     - +0.136
     - none at full capacity, 146 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 919,501
     - grade_3_0.rst
   * - release 3.0, run 3: registered hit, energy tap and pending flag
     - c9aed31
     - detailed route, stopped in the ECO round
     - -1.322 (flow; placed +0.283)
     - -5.294
     - -0.008
     - none at full capacity
     - not run
     -
     - grade_3_0.rst
   * - release 3.0, run 4: and eleven copies of the reset release stage
     - c3ae4f8
     - GDS; sign-off ``--only``: slack, electrical, clocks and power PASS, 116.91 mW
     - +0.091 (sign-off)
     - 0
     - +0.126
     - none at full capacity, 400 tracks over the layer margins
     - not run
     -
     - grade_3_0.rst
   * - release 3.0, run 5: and the clock tree's met4 price and spaced rule
     - 45fd544
     - global route, stopped (reset copies at the die centre)
     - -1.264 (before repair)
     -
     -
     -
     - not run
     -
     - grade_3_0.rst
   * - release 3.0, run 6: release 2.0's RTL with runs 2 and 5's flow
     - 2c5be07
     - whole sign-off with ``--record``: SIGNOFF PASS (29 passed); every own check
       passes, clock skew 0.334 ns at ss; 116.52 mW
     - +0.088 (sign-off)
     - 0
     - +0.133
     - none at full capacity, 305 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 922,023
     - grade_3_0.rst
   * - release 3.0, clean clone, ``--release`` (closing run)
     - af2c7b1
     - SIGNOFF PASS for ppu_fast (release bars, 30 passed); every own check passes,
       ``clk_sample`` skew 0.334 ns at ss; 116.52 mW; release 2.0 rebuilt beside it
       with its three hashes
     - +0.088
     - 0
     - +0.133
     - none at full capacity, 305 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 922,023
     - release_3_0.rst, grade_3_0.rst
   * - release 4.0, run 1: compact outline with 25 um halos
     - a61345e
     - finished layout; sign-off slack and electrical checks pass
     - -0.082 placed, +0.061 (sign-off)
     - -0.082 placed
     - +0.134
     - none at full capacity, 2,713 tracks over the layer margins
     - 0 (router)
     - 3,497,999 um2 die
     - compact_4_0.rst
   * - release 4.0, run 2: halo towards the bands 40 um
     - 78c09aa
     - finished layout; sign-off slack fails on ``scan_in[0]``
     - -0.007 placed, -0.046 (sign-off)
     - -0.007 placed
     - +0.121
     - none at full capacity, 2,595 tracks over the layer margins
     - 0 (router)
     - 3,499,404 um2 die
     - compact_4_0.rst
   * - release 4.0, run 3: ECO setup margin 0.25 ns
     - 588555f
     - finished layout; sign-off slack fails on ``scan_in[0]``
     - -0.020 (sign-off)
     -
     - +0.121
     - as run 2
     - 0 (router)
     - 3,499,404 um2 die
     - compact_4_0.rst
   * - release 4.0, run 4: scan inputs timed against ``clk_sample`` alone
     - 8878bb8
     - finished layout; sign-off slack and electrical checks pass; skew repair left
       0.378 ns on its own extraction
     - +0.288 (sign-off)
     - 0
     - +0.115
     - none at full capacity, 2,084 tracks over the layer margins
     - 0 (router)
     - 3,499,404 um2 die
     - compact_4_0.rst
   * - release 4.0, run 5: skew repair takes back a widening round
     - b8aa557
     - finished layout; whole sign-off stopped when IR and gate-level checks could
       not read the netlist (a cell and a net both named ``reset_region_0``)
     -
     -
     -
     - as run 4
     - 0 (router)
     - 3,499,404 um2 die
     - compact_4_0.rst
   * - release 4.0, run 6: the reset tree's nets named apart from their buffers
     - 619d4a5
     - whole sign-off with ``--record``: SIGNOFF PASS for ppu_compact (29 passed);
       every own check passes once the floorplan check takes a resized lockup latch;
       115.96 mW; clock skew 0.301 ns at ss
     - +0.288 (sign-off)
     - 0
     - +0.115
     - none at full capacity, 2,084 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 926,335; die 3,499,401 um2
     - compact_4_0.rst
   * - release 4.0 release run (closing run)
     - 4f11f22
     - whole sign-off with the release bars from a clean clone: SIGNOFF PASS for
       ppu_compact (30 passed); every own check passes; clk_sample skew 0.301 ns at ss;
       115.96 mW; release 3.0 rebuilt with its three hashes
     - +0.288 (sign-off)
     - 0
     - +0.115
     - none at full capacity, 2,084 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 926,335; die 3,499,401 um2
     - release_4_0.rst, compact_4_0.rst
   * - release 5.0, run 1: the plan's tree with a clkbuf_16 trunk
     - working tree on eda5667
     - finished layout; clock pins 4.31 to 4.63 ns at ss, later than release 4.0
     - not kept
     -
     -
     - not kept
     - 0 (router)
     - not kept
     - lowpower_5_0.rst
   * - release 5.0, run 2: clkinv_16 trunk
     - working tree on eda5667
     - finished layout; sign-off power 111.02 mW; routed skew 0.534 ns over all clock
       pins, over the target
     - +0.219 (global route)
     - 0
     - not run
     - none at full capacity, 1,526 tracks over the layer margins
     - 0 (router)
     -
     - lowpower_5_0.rst
   * - release 5.0, run 3: skew bound 0.1 ns
     - working tree on eda5667
     - finished layout; sign-off power, slack, clocks and electrical pass (111.13 mW);
       then the whole sign-off at f13f236 passed but the own floorplan check failed on
       six gates in the halos
     - +0.141 (sign-off)
     - 0
     - +0.132
     - none at full capacity, 1,163 tracks over the layer margins
     - 0 (KLayout deck, density on)
     -
     - lowpower_5_0.rst
   * - release 5.0, run 4: leaf aim 0.17 ns
     - working tree on eda5667
     - finished layout; 790 more tree cells and 0.45 ns more latency than run 3
     - +0.670 (global route)
     - 0
     - not run
     - none at full capacity, 1,297 tracks over the layer margins
     - 0 (router)
     -
     - lowpower_5_0.rst
   * - release 5.0, run 5: gates moved out of the halos, skew repair limit 0.23 ns
     - 5aa1086
     - whole sign-off with ``--record``: SIGNOFF PASS for ppu_lp (29 passed); every own
       check passes; 111.35 mW; clk_sample skew 0.274 ns at ss
     - +0.482 (sign-off)
     - 0
     - +0.138
     - none at full capacity, 875 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 907,238; die 3,499,401 um2
     - lowpower_5_0.rst
   * - release 5.1, run 1: the first mended RTL
     - 8cc27be
     - whole sign-off: every check but record; with ``--record`` SIGNOFF PASS for ppu_lp
       (29 passed), every own check passes; not released (review finding RR-1)
     - +0.210 (sign-off)
     - 0
     - +0.125
     - none at full capacity, 974 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 913,511; die 3,499,401 um2
     - release_5_1.rst
   * - release 5.1, run 2: RR-1 mended
     - dd2e357, then b838306 and 3e7be1b
     - two attempts stopped in the reset tree walk; the third finished, and sign-off
       missed setup by 6.5 ps on a crossing behind shift-mode hold buffers
     - -0.006 (sign-off)
     - 0
     - not run
     - none at full capacity, 816 tracks over the layer margins
     - 0 (router)
     -
     - release_5_1.rst
   * - release 5.1, run 3: no shift-mode hold from pclk to clk_sample
     - 2d75d65
     - whole sign-off with ``--record``: SIGNOFF PASS for ppu_lp (29 passed); every own
       check passes; 111.35 mW; the release layout
     - +0.288 (sign-off)
     - 0
     - +0.135
     - none at full capacity, 641 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 916,930; die 3,499,401 um2
     - release_5_1.rst
   * - release 5.1 release run, clean clone, ``--release``
     - 3be7f07
     - SIGNOFF PASS (release bars), 30 passed; release 5.0 rebuilt, 3 hashes OK
     - +0.288 (sign-off)
     - 0
     - +0.135
     - as run 3
     - 0 (KLayout deck, density on)
     - 916,930; die 3,499,401 um2
     - release_5_1.rst
   * - release 5.2, run 1: the mended RTL
     - 03567d3, then b1ea4a3
     - the reset tree walk stopped at a chain of three inverters; mended, GDS; whole
       sign-off failed mutants (the capture run inside an extra bench) and the power
       goal, 112.61 mW
     - +0.686 (sign-off)
     - 0
     - +0.143
     - none at full capacity, 1,190 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 924,350; die 3,499,401 um2
     - release_5_2.rst
   * - release 5.2, run 2: the tree without the data paths
     - 5b06ea3
     - whole sign-off: every check but electrical (one slew of 1.081 ns on a tie's
       net); 111.28 mW
     - +0.299 (sign-off)
     - 0
     - +0.126
     - none at full capacity, 1,294 tracks over the layer margins
     - 0 (KLayout deck, density on)
     - 922,570; die 3,499,401 um2
     - release_5_2.rst
   * - release 5.2, run 3: local ties in the ECO round
     - 8078263
     - whole sign-off with ``--record``: SIGNOFF PASS for ppu_lp (29 passed); every own
       check passes; 111.28 mW; the release layout
     - +0.298 (sign-off)
     - 0
     - +0.126
     - as run 2
     - 0 (KLayout deck, density on)
     - 922,557; die 3,499,401 um2
     - release_5_2.rst
   * - release 5.2 release run, clean clone, ``--release``
     - ab65605
     - SIGNOFF PASS (release bars), 30 passed; release 5.1 rebuilt, 3 hashes OK
     - +0.298 (sign-off)
     - 0
     - +0.126
     - as run 3
     - 0 (KLayout deck, density on)
     - 922,557; die 3,499,401 um2
     - release_5_2.rst
