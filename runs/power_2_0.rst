Release 2.0: power recovery
===========================

Release 2.0 is release 1.3's design implemented again from the RTL to GDS, with clock
gates on the macro ports and on every register group that holds in most cycles
(*Cactus-PPU plan*, Power). Its goal is the sustained workload's power at
ss_100C_1v60 at most 130 mW, against release 1.3's 145.1 mW (run record *Release 1.3:
where the workload's power goes*). The closing run, which is the release run of
commit ef385f7, draws 98.38 mW, 46.7 mW less, with SIGNOFF PASS and every locked limit
met.

Four layouts were signed off or tried. The first passed every check it finished but
failed the electrical check on ten pins whose slew sign-off read over 1.0 ns, and its
pins were found off release 1.3's places. A second layout tried the ECO round that
followed, which left pins over the limit. The third, with release 1.3's pins, the fixed
clock gates and an ECO round that repeats, failed only one item, an input without a
buffer of its own. The fourth, with every input buffered again in the ECO round, was
the first release run (commit f286a22): it passed sign-off but missed the project's
own clock skew target. The fifth adds a clock skew repair on the routed block and is
the closing run. Its power breakdown by group and by unit equals the first release
run's to the digits printed here (``make power-breakdown`` on both), so the tables
below serve both.

Levers, judged at placement and routed
--------------------------------------

Each figure is the workload's power over the steady window, by
``make power-estimate`` at placement and after the clock tree (the stage's own
netlist simulated, placement parasitics) and by sign-off on the routed block. The
placed estimate has no clock tree, so it is compared with release 1.3's placed
netlist by the same method (PR-6). The method gives 145.31 mW on release 1.3's
finished layout with sign-off's parasitics, 0.2% from sign-off's 145.10 mW.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3
     - release 2.0, first run
     - release 2.0, third and closing runs
   * - placed, no tree (estimate)
     - 116.75
     - 78.29
     - 78.16
   * - after the clock tree (estimate)
     - 144.41 (the stage run again on release 1.3's placement)
     - 95.58
     - 97.45
   * - routed, sign-off
     - 145.10
     - 96.86
     - 98.38

The placed estimates also give the clock sinks' summed toggle rate, 2,090.7 per ns for
release 1.3 and 1,187.6 for release 2.0. At release 1.3's 13.3 uW of tree for each
toggle per ns that foretold a tree of 15.8 mW against 27.8 mW, and the first routed
tree drew 18.1 mW.

What each lever gained, from the unit tables of release 1.3's and the closing run's
sign-off power (``make power-breakdown``, mW):

.. list-table::
   :header-rows: 1

   * - lever
     - expected
     - units it touches
     - release 1.3
     - release 2.0
     - saved
   * - L1, macro clocks
     - 21.5 less the closing edges
     - store macros
     - 63.38
     - 43.18
     - 20.20
   * - L2, page tables
     - 6.5
     - page manager
     - 8.03
     - 1.25
     - 6.78
   * - L3, store registers
     - 2.6
     - store
     - 8.91
     - 3.38
     - 5.53
   * - L4, other held registers
     - about 4.5 uW a flop
     - channel capture, channel timing (CFD), channel energy, channel trigger, coincidence, registers, readout
     - 46.96
     - 31.94
     - 15.02
   * - none (reference)
     - 0
     - channel delay line
     - 17.35
     - 18.17
     - -0.82

L5, the clock buffers at the leaves, lies inside the rows' tree shares. On release
1.3's placement it took 1.6 mW off the tree in a trial of the clock tree stage, and the
routed tree of the closing run draws 20.1 mW against 27.9 mW. The delay line's tree
share rose by 0.6 mW, since the gated branches deepened the tree above it.

The macros' saving is an estimate and an upper bound (PR-2): their typical-only Liberty
charges a flat 9.59 pJ on every clock edge, and a deselected edge costs the real macro
less. Without it the logic's saving alone brings the workload to 118.6 mW, under
the goal. The macro ports run in about 13% of cycles, twice the 6.7% of their accesses,
because each access is followed by the deselected edge that closes its row (PR-1).
The delay line, which no lever touched, stays at about 17.8 mW.

Release 1.3 against release 2.0
-------------------------------

Sign-off's figures of release 1.3's release run and of release 2.0's closing run
(``scripts/release_table.py`` on the two reports):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - workload power (mW)
     - 145.1
     - 98.4
   * - clock tree (mW)
     - 27.93
     - 20.07
   * - sequential (mW)
     - 42.43
     - 26.75
   * - combinational (mW)
     - 11.64
     - 8.46
   * - macros, with 5 mW each (mW)
     - 63.10
     - 43.09
   * - leakage (mW)
     - 0.62
     - 0.64
   * - setup slack, func, ss (ns)
     - 0.289
     - 0.085
   * - setup slack, shift, ss (ns)
     - 9.721
     - 8.112
   * - hold slack, func, ff (ns)
     - 0.122
     - 0.115
   * - hold slack, shift, ff (ns)
     - 0.090
     - 0.115
   * - clk_sample mean arrival, ss (ns)
     - 4.14
     - 4.25
   * - netlist cells for sign-off
     - 60,880
     - 60,729
   * - registers
     - 15,730
     - 15,747
   * - placed cells
     - 77,020
     - 79,551
   * - cell area (um2)
     - 910,023
     - 924,895
   * - utilization (%)
     - 65.3
     - 65.7
   * - wire length (um)
     - 4,649,639
     - 4,830,760
   * - vias
     - 726,922
     - 733,816
   * - static IR drop, ss (mV)
     - 0.63
     - 0.44
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0

.. list-table:: Power by group (mW), from the instance tables
   :header-rows: 1

   * - group
     - release 1.3
     - release 2.0
   * - clock tree
     - 27.90
     - 20.03
   * - sequential
     - 42.15
     - 26.47
   * - combinational
     - 11.41
     - 8.23
   * - macros (Liberty)
     - 23.02
     - 3.02
   * - macro estimate (8 x 5 mW)
     - 40.00
     - 40.00
   * - leakage
     - 0.62
     - 0.64
   * - total
     - 145.10
     - 98.38

.. list-table:: Power by unit (mW), channel rows summed over the eight channels
   :header-rows: 1

   * - unit
     - release 1.3
     - release 2.0
   * - store macros
     - 63.38
     - 43.18
   * - channel delay line
     - 17.35
     - 18.17
   * - channel timing (CFD)
     - 11.33
     - 9.67
   * - channel energy
     - 11.09
     - 9.48
   * - channel capture
     - 10.71
     - 2.18
   * - store
     - 8.91
     - 3.38
   * - page manager
     - 8.03
     - 1.25
   * - channel trigger
     - 7.18
     - 6.60
   * - coincidence
     - 2.53
     - 1.96
   * - registers
     - 2.51
     - 0.71
   * - readout
     - 1.61
     - 1.34
   * - ports
     - 0.24
     - 0.20
   * - bridge
     - 0.13
     - 0.15
   * - other
     - 0.03
     - 0.04
   * - reset synchronizers
     - 0.02
     - 0.02
   * - spare cells
     - 0.01
     - 0.01

The block has 79,551 placed cells against release 1.3's 77,020, 15,747 flops against 15,730 (the 208 spares included), 198 clock gates against 44 and 4,988 clock tree cells against 2,912, more because every gated branch has a tree of its own, and 65.7% utilization against 65.3%. Release 2.0 is a new layout, so every mask changes.

Runs
----

First run (commit 5c7d17a with the ECO stage off). Sign-off passed every check that
it finished (bench, gate simulation, coverage, mutants, equivalence, crossings,
placement, routing, antennas, grid, slack, clocks, power at 96.86 mW, IR drop, LVS)
and failed the electrical check on ten pins:

::

    FAIL  electrical   17 of 19 items passed, 852 s
            fail slew/func/ss_100C_1v60: 10 pins over; worst load_slew21465/A 1.33 ns (at most 1), antload4/A 1.246 ns (at most 1)

The pins lie on nets in the east group's south band and inner channel, most of them
split by the antenna repair, whose routes detour round the crowded mouths of the
channels (global route 0 tracks over at full capacity, 1,691 over the layer margins,
against 136 for release 1.3). The flow's own extraction read the same pins at 0.76 to
0.98 ns, so sign-off's maximum-RC extraction reads them 30 to 36% higher. The run was
stopped in the kit's DRC once the second layout was under way. The project's clock
check on this run also failed its 0.5 ns target at 0.72 ns: the register file's answer
gate had been legalized into a halo during the tree stage and moved back out after the
tree was balanced, which left its 33 flops 0.45 ns late. The layout record check then
found 246 signal pins off release 1.3's places, since the pin placer's result follows
the netlist.

Fixes, in the flow from the third run on:

- The floorplan puts every signal pin back on release 1.3's box (``eco/pins_1_3.txt``).
- The clock gates are fixed before the tree is built. The tree's own skew fell from
  200.5 to 102.8 ps.
- The ECO round on the routed block holds every slew to 0.7 ns on the flow's
  extraction and repeats until none is over. The second layout's single round left 9
  pins over 1.0 ns even on that extraction, because buffered nets detoured again when
  they were routed. In the third run the rounds left 2, 8 and 0 pins over 0.7 ns.

Third run (commit 5301735). Sign-off passed every check but DRC, which was not waited
for, and the electrical check's port buffers, ``psel`` having none: its net had run into
a repair buffer at the clock tree stage, so it got no buffer of its own, and a later
repair removed that buffer. The ECO round now gives every input its own buffer and
keeps every port buffer from repair (4 inputs took one; a trial that gave the outputs
one as well doubled their 77 buffers and was dropped). Its figures were recorded
(``runs/signoff.csv``): 98.32 mW, setup +0.133 ns, hold +0.115 ns.

First release run, commit f286a22: SIGNOFF PASS for ``ppu_power`` with the release
bars (29 passed, the lock not applicable in its clone), 98.38 mW, setup +0.085 ns,
hold +0.115 ns, with the ECO rounds leaving 10, 8 and 0 pins over 0.7 ns; one own check
failed, the ``clk_sample`` register skew at ss (0.512 ns against 0.5 ns).

Closing run, the release run of commit ef385f7 (run record *Release 2.0*), with the
same ECO rounds and the skew repair stepping 13 tree cells:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  crossings    7 of 7 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  placement    4 of 4 items passed, 463 s
    PASS  antenna      1 of 1 items passed, 516 s
    PASS  grid         7 of 7 items passed, 534 s
    PASS  rtl          6 of 6 items passed, 613 s
    PASS  macros       7 of 7 items passed, 624 s
    PASS  parasitics   3 of 3 items passed, 705 s
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  slack        45 of 45 items passed, 736 s
    PASS  corners      12 of 12 items passed, 752 s
    PASS  exceptions   3 of 3 items passed, 1241 s
    PASS  constrained  19 of 19 items passed, 1242 s
    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  sdc          21 of 21 items passed, 1243 s
    PASS  gatesim      24 of 24 items passed, 1427 s
    PASS  routing      6 of 6 items passed, 1540 s
    PASS  power        4 of 4 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 1701 s
    PASS  lvs          10 of 10 items passed, 1971 s
    PASS  mutants      2 of 2 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 3151 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the closing run (``make own-checks``), all passing:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization after
  placement), the 16 macro clock gates the only cells in the halos but buffers,
  15,539 scan flops on chains of 1,942 and 1,943, 208 spare flops off them;
- release 1.3's place: outline, 300 signal pins in order, 8 macro places and the grid
  as recorded from its final DEF (4 of 4);
- IR drop at ff 7 of 7 (0.76 mV, 0.039%); clock trees at ss 9 of 9 (``clk_sample``
  skew 0.405 ns, ``pclk`` 0.064 ns) and at ff 9 of 9 (``clk_sample`` 0.138 ns);
  outline 5 of 5;
- spare-cell report: 104 full clusters, 1,872 spares (2.42% of the logic cells),
  reach 142.93 um over the 76,400 logic cells outside the blockages;
- macro clock check: 6,320, 4,032 and 5,581 port accesses in the workload, stall and
  rst_sample runs, each followed by an edge;
- lockstep with release 1.3: 12 runs passed, 0 differences in 15.1 million
  comparisons; unit equivalence: 13 units EQUIVALENT, the store and the bare
  coincidence unit not proven, as stated;
- scan shift PASS through the eight chains with the store selected in 0 of 3,902
  cycles; reset check PASS (162 sample and 54 APB cycles, no unknown control value).

What failed on the way and what went unchecked
----------------------------------------------

- The first run's electrical failure, clock skew and moved pins, and the third run's
  missing port buffer, above.
- The first release run missed the project's own 0.5 ns clock skew target:
  ``clk_sample`` skew 0.512 ns at ss with sign-off's parasitics. The tree builder had
  balanced the tree within its 0.2 ns, and routing spread the gated branches, the
  falling edge at a bank clock pin earliest and a leaf of the register file's
  threshold gates latest. The skew repair on the routed block stepped 13 tree cells
  and brought it to 0.405 ns in the closing run, with power and slack unchanged to the
  third decimal (run record *Release 2.0*).
- The flow's own timing still reports the ``scan_en`` paths to the ``pclk`` flops under
  the crossing bound as failing (down to -0.206 ns after the ECO round). Sign-off
  holds ``scan_en`` at 0 in the functional mode, where those paths do not exist.
- The whole netlist against release 1.3's RTL stopped undecided after 600 s. The units
  were proved one by one, but for the store and the top-level wiring, which only the
  lockstep comparison covers.
- The macros' open-row rule is held on the RTL by ``make macro-clock-check``, and by no
  gate-level run.
- The delay line was not restructured, and the dynamic IR drop was not computed.
