Release 3.0: closing the 100 MHz grade
======================================

Release 3.0 is release 2.0's design closed at 10.0 ns (*Cactus-PPU plan*, Speed
grade). Every layout below keeps release 2.0's outline, pins and pin order, macro
places and power grid, and each was judged at placement and at global route before it
was routed. Timing is setup at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% OCV (10%
on the macros) and 0.4 ns of setup uncertainty, and the clocks are ideal before the
tree. The flow's figures use its own extraction. Sign-off's are from ``signoff run
signoff/ppu_fast.toml``, whole or with ``--only`` as stated.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - placed WNS (ns)
     - global route, after repair (ns)
     - routed, flow: setup, hold (ns)
     - sign-off
   * - 1 (6958209)
     - release 2.0's RTL synthesized at 10 ns; the flow reads the functional
       constraints as sign-off does
     - -0.116, 12 endpoints
     - -0.278
     - +0.020, +0.144
     - ``--only``: setup -0.104 ns, hold +0.142 ns, 326 pins over the slew limit,
       116.19 mW, clocks pass
   * - 2 (b7ebdd3)
     - electrical repair with ``scan_en`` free, ECO round's setup margin 0.15 ns
     - -0.116
     - +0.341
     - +0.518, +0.145
     - whole: 29 passed, record not yet written; setup +0.383 ns, hold +0.136 ns,
       116.02 mW
   * - 3 (537f0f5 to c9aed31)
     - registered hit, energy tap and pending flag
     - +0.283
     - -1.874
     - -1.322, -0.008
     - not run, stopped in the ECO round
   * - 4 (c3ae4f8)
     - and eleven copies of the reset release stage
     - -0.193, 1 endpoint
     - -0.048
     - +0.122, +0.144
     - ``--only``: setup +0.091 ns, hold +0.126 ns, 116.91 mW, electrical and clocks
       pass
   * - 5 (45fd544)
     - and the clock tree's met4 price and spaced rule, skew target 0.375 ns
     -
     - -1.264 before repair
     -
     - not run, stopped at global route
   * - 6 (2c5be07)
     - release 2.0's RTL again, with runs 2 and 5's flow
     - -0.116, 12 endpoints
     - +0.212
     - +0.208, +0.145
     - whole, ``--record``: SIGNOFF PASS, 29 passed; setup +0.088 ns, hold
       +0.133 ns, 116.52 mW

Run 1
-----

Synthesis at 10 ns closed almost every logic class of release 2.0's routed block at
10 ns (run record *Release 2.0 timed at 10 ns*): 61,649 cells against 58,753, and the
placed block missed by 0.116 ns on 12 endpoints, 11 of them on the reservation path.
The routed block failed sign-off in two ways:

::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 326 pins over; worst u_store.u_bank6._038_/B 3.438 ns (at most 1)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.10358 ns (at least 0), scan_in[0] to
            g_channel[2].u_channel.u_energy.block_line[201]$_DFF_PP0_/SCD; 6 of 31662 endpoints miss

The slews were on the scan enable tree and the clock gates' test enables. The flow now
holds ``scan_en`` by case analysis in both modes, as sign-off does, and repair leaves a
constant net alone, so the tree that placement had built was never repaired again
once the tree, the spares and the routes were added. The six setup misses were scan
inputs reaching chain heads up to 3 mm from their ports and the reset release into
two clock gate enables. The flow had read them at +0.020 ns, so sign-off's extraction
took 0.12 ns more on these long nets.

Run 2
-----

Every stage's electrical repair now sets ``scan_en`` free while it runs, and the ECO
round repairs setup to a margin of 0.15 ns. Global route needed a repair of 28
endpoints (-0.996 ns before it) and ended at +0.341 ns with no overflow at full
capacity and 146 tracks over the layer margins. Sign-off passed every check but the
record, whose figures for the grade were not yet written (setup +0.383 ns from the
held APB address to ``u_regs.ack_error``, +0.395 ns on ``scan_in[0]``; hold +0.136 ns in
the page manager's free list in both modes; 116.02 mW; register skew 0.387 ns by
sign-off's measure). The project's skew repair left 0.407 ns on the flow's extraction,
over the grade's 0.375 ns target.

Runs 3 to 5
-----------

The RTL changes of *Cactus-PPU plan*, Speed grade, RTL took the placed block to
+0.283 ns, but the reset release of run 3 was laid out as a chain of 35 buffers to the
store's far banks, and global route ended 1.874 ns short at bank 7's capture gate. The
routed block read -1.322 ns and the run was stopped. Run 4 released the reset by
eleven copies of the synchronizer's second stage. Global route ended at -0.048 ns,
and sign-off's slack check passed with +0.091 ns, 0.29 ns under run 2. Run 5 added the
clock tree fix to it. Placement had put all eleven copies together at the centre, and
with this placement the store's gate enables were 1.264 ns short before the repair at
global route, so it was stopped. Runs 2 and 4 were the deciding pair: the RTL changes
bought placed slack that routing did not keep, so they were taken out again.

Run 6
-----

Release 2.0's RTL gives run 2's netlist and placement again, so run 6 differs from
run 2 from the clock tree on: met4 priced at 0.19 fF/um and the spaced rule above the
leaves (*Cactus-PPU plan*, Speed grade, Clock), and the skew repair's 0.30 ns window.
The tree needed 5,186 cells. Global route repaired 37 endpoints (-0.400 ns before it)
and ended at +0.212 ns with no overflow at full capacity and 305 tracks over the layer
margins, against 146 in run 2, from the spaced rule. The ECO round's two rounds
changed 358 and 8 cells and left +0.208 ns setup and +0.145 ns hold.

The routed tree read 0.412 ns of register skew before the repair, more than the 0.336
ns of the trial without the ECO round, since the ECO round resizes and buffers the
data paths around the leaves. The repair stepped 40 cells and left 0.343 ns on its own
extraction, with 12 pins still outside its window. The clock check on sign-off's
parasitics then read 0.334 ns at ss (4.028 to 4.361 ns) and 0.131 ns at ff, against
the target of 0.375 ns, and 0.390 ns over the 16 bank clock pins at ss.

Sign-off of run 6, with ``--record`` so that the grade's figures enter
``runs/signoff.csv``:

::

    SIGNOFF PASS ppu_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=116.52 period_ns=10 setup_slack_ns=0.087828 hold_slack_ns=0.13283 ...

The worst setup path is the held APB address into the register file's answer
(``u_apb.req_addr[5]`` to ``u_regs.ack_rdata[12]``, +0.088 ns under the 10.0 ns
crossing bound), then ``scan_in[7]`` into channel 4's filter (+0.153 ns). Hold is
+0.133 ns in both modes, in channel 4's energy line. Every own check passed on this
layout: the floorplan (27 passed, 1 not judged), IR drop at ff (1.27 mV), the clock
trees at ss and ff with every gated group, the outline, the layout record against
release 2.0, the spare report (reach 140.84 um), the macro clock check on the RTL and
on the final netlist, the lockstep and the unit equivalence with release 2.0, the scan
shift and the reset run.

.. list-table:: Release 2.0 (its release run) against release 3.0 (run 6), from the sign-off reports (``scripts/release_table.py``)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - workload power (mW)
     - 98.4
     - 116.5
   * - clock tree (mW)
     - 20.07
     - 26.23
   * - sequential (mW)
     - 26.75
     - 35.46
   * - combinational (mW)
     - 8.46
     - 10.73
   * - macros, with 5 mW each (mW)
     - 43.09
     - 44.10
   * - leakage (mW)
     - 0.64
     - 0.64
   * - setup slack, func, ss (ns)
     - 0.085
     - 0.088
   * - setup slack, shift, ss (ns)
     - 8.112
     - 11.528
   * - hold slack, func, ff (ns)
     - 0.115
     - 0.133
   * - hold slack, shift, ff (ns)
     - 0.115
     - 0.133
   * - clk_sample mean arrival, ss (ns)
     - 4.25
     - 4.20
   * - netlist cells for sign-off
     - 60,729
     - 63,617
   * - registers
     - 15,747
     - 15,747
   * - placed cells
     - 79,551
     - 81,676
   * - cell area (um2)
     - 924,953
     - 922,023
   * - utilization (%)
     - 65.7
     - 65.6
   * - wire length (um)
     - 4,830,802
     - 4,913,418
   * - vias
     - 733,826
     - 772,469
   * - static IR drop, ss (mV)
     - 0.44
     - 0.65
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0

The power went up by 18.1 mW, less than the 19.3 mW that the 4/3 scaling of release
2.0's dynamic power foretold (*Cactus-PPU plan*, Speed grade, Power), 13.5 mW under
the goal. By group, release 2.0 at 75 MHz against release 3.0 at 100 MHz (mW, from
``make power-breakdown``):

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0
     - release 2.0 scaled by 4/3
     - release 3.0
   * - clock tree
     - 20.03
     - 26.71
     - 26.19
   * - sequential
     - 26.47
     - 35.29
     - 35.17
   * - combinational
     - 8.23
     - 10.97
     - 10.50
   * - macros (Liberty)
     - 3.02
     - 4.03
     - 4.02
   * - macro estimate (8 x 5 mW)
     - 40.00
     - 40.00
     - 40.00
   * - leakage
     - 0.64
     - 0.64
     - 0.64
   * - total
     - 98.38
     - 117.64
     - 116.52

By unit the channel delay lines draw 23.55 mW (18.17 in release 2.0), the CFD 12.93
(9.67), the energy filters 12.66 (9.48), the triggers 8.91 (6.60), the store 4.11
(3.38), the captures 2.87 (2.18), the coincidence unit 2.48 (1.96), the readout 1.72
(1.34), the page manager 1.53 (1.25) and the register file 0.96 (0.71).

What went unchecked: the RTL changes of runs 3 and 4 were judged on one routed
layout each, and the clock tree fix on one placement. The placed power estimate was
made on run 1's placement (90.35 mW with no tree), which run 6 shares.
