Release 4.0: compact outline
============================

Release 4.0 fits release 3.0's design into at most 3.5 mm2 (*Cactus-PPU plan*, Compact
outline). Each run below ran the whole flow from release 3.0's synthesized netlist,
which the unchanged RTL gives again, at the default four threads, and was judged at
placement and after global route before it was routed. Setup is at ss_100C_1v60 with
the locked OCV and uncertainty, scan flops and clock gates in, ideal clocks before the
tree. "Tracks over the margins" counts the global route's use above the flow's layer
adjustments, summed over met1 to met4 (release 3.0's run 6: 305). The sign-off figures
are from ``signoff run signoff/ppu_compact.toml --only slack,electrical`` on the
finished layout unless a whole run is named.

.. list-table:: Runs of the compact outline
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - reset release placed, global route, routed (ns)
     - tracks over the margins
     - routed WNS / hold (ns)
     - sign-off setup / hold (ns)
   * - 1
     - 25 um halos, die 3,175.38 x 1,101.60 um, 54.3% start
     - -0.082 / -0.082
     - +1.860, +0.294, +0.499
     - 2,713
     - +0.046 / +0.090
     - +0.061 / +0.134
   * - 2
     - halo towards the bands back at 40 um, die 3,115.12 x 1,123.36 um, 56.1% start
     - -0.007 / -0.007
     - +3.098, +0.146, +0.441
     - 2,595
     - +0.089 / +0.120
     - -0.046 / +0.121 (``scan_in[0]``)
   * - 3
     - ECO round's setup margin 0.25 ns
     - as run 2
     - as run 2
     - as run 2
     - as run 2
     - -0.020 / +0.121 (``scan_in[0]``)
   * - 4
     - scan inputs timed against ``clk_sample`` alone in the shift mode
     - as run 2
     - +3.098, +0.270, +0.504
     - 2,084
     - +0.238 / +0.081
     - +0.288 / +0.115
   * - 5 and 6
     - skew repair takes back a widening round; the region nets named apart from
       their buffers
     - as run 2
     - as run 4
     - 2,084
     - as run 4
     - +0.288 / +0.115 (whole sign-off, SIGNOFF PASS)

Run 1: 25 um halos
------------------

The first outline of *Cactus-PPU plan*, Compact outline, as reviewed: 25 um halos on
every face, 70.38 um column channels, a 78.6 um inner channel and a 1,025.02 um centre
zone, die 3,175.38 x 1,101.60 um (3,497,999 um2), 54.3% at the start. Five things
failed on the way to a finished layout, each mended before the next try:

- The reset tree found no net over its 600-load bound. Timing-driven global placement
  keeps the buffers of its own repair, so the release had already become a tree of
  964 nets of at most 32 loads. The release nets are now held untouched through global
  placement.
- Held unbuffered, the release's 11,788 loads took over the placer's timing (its worst
  slack went to -5.4 ns), and the placed block missed by 1.370 ns on 620 endpoints,
  with the crossing's decode into ``u_regs.ack_rdata`` spread over 1 mm wires. The
  release register is now left out of that session's timing, and the placed block
  missed by 0.082 ns on one endpoint.
- The spare stage found no gap for a spare flop within 50 um of the lattice points
  next to the converter pins (``no free sites for spare_c002_flop_1 within 50.0 um of
  1817.68 30.88``): the rows there were 72% full with gaps of 10 um at most. A search
  of 100 um placed every cluster but let them drift from their places, and the spare
  report read a reach of 151.98 um (156.25 um with a 125 um lattice). Each place is now
  held free by a blockage through detailed placement.
- The tree and its repair filled those holes again (``no free sites for
  spare_c064_flop_1``), so the spares are now placed right after detailed placement,
  and the tree stage's scan enable check leaves out their tied-off flops.
- The floorplan check failed ``scan:enable_tree`` on one ``scan_en`` net of 54 loads
  that the electrical repair left (``The fanout limit ... is still not met at 1
  driver``). A second repair pass splits it.

The finished block routed with no violation and passed sign-off's slack (+0.061 ns
setup, +0.134 ns hold) and electrical checks, and the spare report read a reach of
136.14 um. Its global route put 2,713 tracks over the margins, nine times run 6's,
most of them in the north bands beside the inner banks' write ports and at the east
column's north mouth:

.. image:: compact_run1_congestion.png
   :alt: congestion map of run 1's global route, tracks over the margins in red

Run 2: the halo towards the bands back at 40 um
-----------------------------------------------

The review's CR-2 showed that a band's wires also run over the halo beside it, so run
2 keeps the 40 um halo towards the bands and takes the area from a 25 um halo towards
the centre, a 71.7 um inner channel and a 964.76 um centre zone: die 3,115.12 x
1,123.36 um (3,499,404 um2, 2.77:1), 56.1% at the start. The pins now map between the
centre zones (CR-3) and a region buffer that would land on a macro moves to the
keep-out's edge (CR-6). The placed block missed by 0.007 ns on one endpoint. Global
route put 2,595 tracks over the margins, about as many as run 1, now in the south
bands beside the inner banks and spread over the denser centre zone. The corridor was
therefore not what crowded those bands: the bands and their mouths hold 55 to 68% of
their rows in cells, against 40 to 49% in release 3.0, and every write bus and read
address to the inner banks passes them. Sign-off's slack check failed by 0.046 ns:

::

    fail setup/func/ss_100C_1v60: -0.04637 ns (at least 0), scan_in[0] to
        g_channel[2].u_channel.u_energy.block_line[189]$_DFF_PP0_/SCD

The path runs 2 mm from the east edge to chain 0's head through 1.1 ns of hold
buffers (``dlygate4sd2_1`` and others), and the ECO round had read it 0.21 ns better
than sign-off.

Runs 3 and 4: the scan inputs
-----------------------------

Run 3 raised the ECO round's setup margin from 0.15 to 0.25 ns on run 2's routed
block. The round ended at +0.229 ns on its own extraction, and sign-off still read
-0.020 ns on the same path. Every scan input carried 0.5 to 1.3 ns of hold delay. In
the shift mode the scan inputs were timed against ``pclk`` as well as
``clk_sample``, and a hold check against ``pclk``'s mean arrival, 1 ns before
``clk_sample``'s at ff, asked for that delay. Every chain starts with ``clk_sample``
flops (the ``pclk`` flops join their chain at its end, behind the lockup latch), so
run 4 times the scan inputs against ``clk_sample`` alone. The early sign-off run
passed sdc, constrained and exceptions with it. From the tree on, the layout changed:
global route ended at +0.123 ns with 2,084 tracks over the margins, and sign-off read
+0.288 ns setup and +0.115 ns hold.

Run 5: the skew repair
----------------------

In run 4 the skew repair's fourth round took the ``clk_sample`` spread from 0.315 to
0.378 ns, over the grade's 0.375 ns target, on its own sign-off-rule extraction. The
repair now takes back a round that widens the spread and stops. In run 5 the first
round took the spread from 0.364 to 0.311 ns, the second widened it to 0.323 ns and was
taken back, and the routing of the two nets that it changed left 0.332 ns.

.. image:: compact_4_0.png
   :alt: routed layout of run 5, banks 0 to 3 at the west end and 4 to 7 at the east end

.. image:: compact_4_0_congestion.png
   :alt: congestion map of run 5's global route, tracks over the margins in red

Run 6 names each region's net ``reset_release_N`` apart from its buffer
``reset_region_N``. Run 5's whole sign-off stopped in its IR and gate-level checks,
whose netlist reader refused a cell and a wire of one name (``Cannot add cell
`\reset_region_0' because a signal with the same name was already created``). Run 6
gave run 5's layout figures again.

Run 6's whole sign-off with ``--record`` gave SIGNOFF PASS for ``ppu_compact``, 29
checks passed, and wrote the figures that the release run compares:

::

    PASS  slack        45 of 45 items passed, 696 s
    PASS  power        4 of 4 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 2663 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ppu_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed but one. The floorplan check on the finished layout lost chain
0 after 1,856 flops (``FAIL scan:chains``), because the tree stage's repair had resized
the lockup latch to ``dlxtn_2`` and the check took only ``dlxtn_1`` as a lockup latch.
The check now takes the latch at any drive and passes 28 items on the same layout.

Release 3.0 against release 4.0
-------------------------------

Release 3.0's figures are from its run 6 (run record *Release 3.0: closing the 100
MHz grade*), whose layout equals its release run's bit for bit, and its area account
(run record *Release 3.0: area account*). Release 4.0's are from run 6 above, whose
whole sign-off the release run compares against.

.. list-table:: Outline and keep-outs (um)
   :header-rows: 1

   * - part
     - release 3.0
     - release 4.0
   * - die
     - 3,413.66 x 1,145.12 (3,909,050 um2)
     - 3,115.12 x 1,123.36 (3,499,401 um2)
   * - core
     - 3,373.18 x 1,123.36
     - 3,074.64 x 1,101.60
   * - keep-out of a group
     - 1,079.60 x 960.50
     - 1,054.94 x 946.70
   * - halos, towards the bands and the centre
     - 40.0 and 40.0
     - 40.0 and 25.0
   * - column channel, inner channel
     - 80.04, 85.5
     - 70.38, 71.7
   * - bands, south and north
     - 83.72, 79.14
     - 76.82, 78.08
   * - centre zone width
     - 1,213.98
     - 964.76

.. list-table:: Utilization of the rows outside the keep-outs (cells without taps and fill, ``make area_account``)
   :header-rows: 1

   * - zone
     - release 3.0 placed
     - release 3.0 finished
     - release 4.0 placed
     - release 4.0 finished
   * - centre zone
     - 50.4%
     - 54.2%
     - 61.4%
     - 66.6%
   * - bands
     - 39.8 to 48.6%
     - 45.1 to 55.0%
     - 52.1 to 59.3%
     - 61.5 to 68.1%
   * - keep-outs
     - 0.1%
     - 2.0%
     - 0.1%
     - 2.4%
   * - all rows outside the keep-outs
     - 49.0%
     - 53.8%
     - 60.1%
     - 66.7%

.. list-table:: Cell area by kind on the finished layout (um2)
   :header-rows: 1

   * - kind
     - release 3.0
     - release 4.0
   * - logic
     - 309,307
     - 308,352
   * - flops
     - 470,322
     - 470,279
   * - clock gates
     - 3,716
     - 3,716
   * - clock tree
     - 47,111
     - 43,168
   * - repair buffers (the reset tree's 32 region buffers among them)
     - 70,251
     - 81,292
   * - spares
     - 20,560
     - 18,781
   * - ties and antenna cells
     - 756
     - 748
   * - all cells
     - 922,023
     - 926,335

The logic is the same netlist. The denser block took 11,000 um2 more of repair
buffers and 4,000 um2 less of clock tree, and the narrower centre zone holds 95 spare
clusters against 104.

.. list-table:: Sign-off figures (``scripts/release_table.py``)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - workload power (mW)
     - 116.5
     - 116.0
   * - clock tree (mW)
     - 26.23
     - 24.97
   * - sequential (mW)
     - 35.46
     - 35.31
   * - combinational (mW)
     - 10.73
     - 11.58
   * - macros, with 5 mW each (mW)
     - 44.10
     - 44.10
   * - leakage (mW)
     - 0.64
     - 0.64
   * - setup slack, func, ss (ns)
     - 0.088
     - 0.288
   * - setup slack, shift, ss (ns)
     - 11.528
     - 10.878
   * - hold slack, func, ff (ns)
     - 0.133
     - 0.115
   * - hold slack, shift, ff (ns)
     - 0.133
     - 0.115
   * - clk_sample mean arrival, ss (ns)
     - 4.20
     - 4.45
   * - netlist cells for sign-off
     - 63,617
     - 63,446
   * - registers
     - 15,747
     - 15,729
   * - placed cells
     - 81,676
     - 81,283
   * - cell area (um2)
     - 922,023
     - 926,335
   * - utilization (%)
     - 65.6
     - 73.3
   * - wire length (um)
     - 4,913,418
     - 4,769,926
   * - vias
     - 772,469
     - 791,402
   * - static IR drop, ss (mV)
     - 0.65
     - 0.87
   * - DRC violations
     - 0
     - 0
   * - router violations
     - 0
     - 0

Sign-off reads its own utilization over the whole core less the macros, so its figure
differs from the account's above. The worst setup path is now in the logic, from the
register file's ``cfd_delay`` setting of channel 3 into its CFD fraction (+0.288 ns),
where release 3.0's was the held APB address into the register file's answer under the
crossing bound (+0.088 ns). The scan inputs left the worst paths with their hold
delay. Hold is +0.115 ns in both modes, from ``ts_time[21]`` into the coincidence
unit's time line, against +0.133 ns in channel 4's energy line. The reset release's
worst path at sign-off is the recovery check at ``u_store.write_select_q[2]`` with
+0.465 ns (+0.270 ns after global route and +0.504 ns routed in the flow), where
release 3.0's release met 10 ns by where its chain of 42 buffers fell.

.. list-table:: Power by group at 100 MHz and ss_100C_1v60 (mW, ``make power-breakdown``)
   :header-rows: 1

   * - group
     - release 3.0
     - release 4.0
   * - clock tree
     - 26.19
     - 24.93
   * - sequential
     - 35.17
     - 35.03
   * - combinational
     - 10.50
     - 11.34
   * - macros (Liberty)
     - 4.02
     - 4.02
   * - macro estimate (8 x 5 mW)
     - 40.00
     - 40.00
   * - leakage
     - 0.64
     - 0.64
   * - total
     - 116.52
     - 115.96

By unit, release 4.0 against release 3.0 (mW): the channel delay lines 23.58 (23.55),
the CFD 12.68 (12.93), the energy filters 12.79 (12.66), the triggers 8.70 (8.91), the
store 3.93 (4.11), the captures 2.86 (2.87), the coincidence unit 2.41 (2.48), the
readout 1.79 (1.72), the page manager 1.55 (1.53) and the register file 0.74 (0.96).
The shorter tree saved 1.3 mW and the longer repair chains in the denser centre cost
0.8 mW of combinational power.

.. list-table:: Routing, drop and clock
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - tracks over the layer margins at global route
     - 305
     - 2,084
   * - overflow at full capacity
     - 0
     - 0
   * - static IR drop at ff (own check, 5 mW a macro)
     - 1.27 mV
     - 1.46 mV (VSS), 1.23 mV (VDD)
   * - DRC with density, LVS, antennas
     - clean
     - clean
   * - ``clk_sample`` register skew at ss, at ff
     - 0.334, 0.131 ns
     - 0.301, 0.140 ns
   * - register arrivals at ss, at ff
     - 4.03 to 4.36, 1.51 to 1.64 ns
     - 4.30 to 4.60, 1.61 to 1.75 ns
   * - bank clock pins at ss
     - 3.97 to 4.36 ns
     - 4.22 to 4.50 ns

The tree is 0.25 ns longer at ss than release 3.0's in a die 299 um narrower, 24
levels from the port. Port budgets count from the mean arrival, so they follow it, and
the chip top sees the new insertion delays in the timing models.

What went unchecked
-------------------

- The 45% starting utilization of the requirements is not met (56.1%) and stands in the
  pending list, since no outline of 3.5 mm2 holds it (*Cactus-PPU plan*, Compact
  outline).
- The tracks over the layer margins are seven times release 3.0's. The router finished
  every run without a violation, but the margin that a later metal fix would use is
  smaller, most of all in the bands beside the inner banks.
- Run 1's outline was not carried on with the later fixes, so the comparison of the two
  outlines rests on runs 1 and 2 before the scan input and skew changes.
- No run measured the dynamic IR drop.
