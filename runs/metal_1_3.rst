Release 1.3: metal-only fix of ER-2
===================================

Release 1.3 fixes review finding ER-2 in the contacts, metals and vias alone, on
release 1.2's routed database. An APB access whose setup cycle begins at or after the
end of ``rst_sample_n`` must now run normally at any phase. The RTL change is one flop
(``u_apb.overdue``) and one AND term in the bridge (``eco/rtl_1_3.patch``), and the
rules of the stage are in *Cactus-PPU plan*, Metal-only fixes.

The fix and its test
--------------------

In releases 1.1 and 1.2 a waiting access without a request failed when the sample side
was still down three edges after the bridge first saw it. For an access set up at or
after the end of the reset, the bridge's copy of the sample reset sees the sample
side back within three of those edges, but within four when its first stage resolves
the end late, so an access set up within that stage's resolution window after the end
could fail. Release 1.3 fails such an access only if the sample side is still down
four edges after the bridge first saw it (``overdue`` is the three-edge condition one
edge later).

The ``+test=rst_phase`` run gains a setup sweep: the reset's end is stepped over the
``pclk`` cycle before the setup edge in 0.25 ns steps (160 ends), each at two
``clk_sample`` phases, for 4.1 ns and 173.3 ns pulses. RTL simulation never resolves
late, so when the end falls within 0.5 ns before the setup edge the step runs again
with the port released 0.05 ns after the edge, and both runs are judged against the
nominal end. Each access must complete without ``pslverr``, return the reset contents
in ``prdata`` and not the value written, and leave the value written in the register.

.. list-table::
   :header-rows: 1

   * - RTL
     - 4.1 ns pulses
     - 173.3 ns pulses
     - run
   * - release 1.2
     - 0 errors
     - 12 errors (the 6 late runs end with ``pslverr``, and the register keeps its
       reset value)
     - BENCH FAIL
   * - release 1.3
     - 0 errors
     - 0 errors
     - BENCH PASS

All twelve runs pass on release 1.3's RTL, and the sign-off configuration plants
release 1.2's bridge into release 1.3's copy as a fault, which fails the bench
(``faults`` passed). Mutants on release 1.3's RTL: 30 of 30 over all modules, 18 of 20
in control logic (the two survivors of every release). Coverage 99.07% of lines,
98.47% of branches.

The stage
---------

``make metal-changes`` compares release 1.2's and 1.3's synthesized netlists and
finds ``u_apb.pready`` and ``u_apb.pslverr`` changed and ``u_apb.overdue`` new. Both
changed registers read the error term through one and3 output,
``eco_net_u_apb_031``, and forcing that net to its AND with ``overdue`` gives both
their new next state in every state of the cones' 13 leaves. So its one load
(``eco_u_apb_100/A1``) moves to a new and2, and every gate after it stays in use.
``overdue``'s D is the four-input AND of ``age`` and ``launch_age`` at 3, built as a
nand3 and a mux2. The map (``runs/metal_1_3_map.txt``) takes the and2, nand3, mux2 and
one flop of cluster 077, 12 to 26 um from what they join:

.. code-block:: text

   spare_c077_nand3_0                 077  nand3           11.5  metal_u_apb_084
   spare_c077_mux2_0                  077   mux2           17.8  metal_u_apb_084
   spare_c077_and2_0                  077   and2           25.9  metal_fix_eco_net_u_apb_031
   spare_c077_flop_0                  077   flop           17.0  u_apb.overdue$_DFF_PP0_
   metal_net_u_apb_launch_age_0                        45.9      0.362  sdfstp_1
   PASS spare map: 2 gates and 1 flops of the cone onto 4 spares within 150 um of the anchor

No net is longer than 46 um, and none comes near the 0.8 ns bound, so no buffer is
planned. No cell is replaced. ``make metal-layout`` opens release 1.2's final
database, removes the metal fill, reconnects the four spares and the moved load, joins
the flop's clock to ``clknet_leaf_1_pclk`` (the leaf of ``u_apb.settle[0]``, its
nearest flop of the same clock and reset) and stitches it into chain 0 after
``u_apb.launch_age[1]``, and routes the 13 changed nets on met1 to met4 (under two
minutes on four threads):

.. code-block:: text

   moved: eco_u_apb_100/A1 from eco_net_u_apb_031 to metal_fix_eco_net_u_apb_031
   scan: spare_c077_flop_0 after u_apb.launch_age\[1\]$_DFFE_PP1P_, before u_apb.guard\[1\]$_DFFE_PP1P_,
     on clock net clknet_leaf_1_pclk
   metal fix: 4 spares, 0 replaced cells, 13 nets routed again
   router violations: 0, antenna violations: 0
   cells: all 304072 as in release 1.2

A second run in another folder gave the same routed and final DEF byte for byte
(``make metal-layout-repeat``).

.. image:: metal_1_3_fix.png
   :alt: close-up of the fix at the bridge, release 1.2 to release 1.3

The close-up (``make metal-closeup``) shows the four used spares (teal), the two cells
whose connections changed (magenta: the a31oi whose input moved, and the set flop of
``u_apb.guard[1]`` whose scan input now comes from the new flop) and the wires of the
changed nets by layer.

Neighbouring nets
-----------------

The DEFs differ in 15 nets: the stage's 13 and 2 that the router moved to clear the
new wires (``make metal-summary``). Each is timed through its driver on both databases,
with the flow's own extraction, at ss for setup and ff for hold:

.. list-table::
   :header-rows: 1

   * - net
     - setup func, before / after (ns)
     - hold func, before / after (ns)
     - note
   * - ``net10797``
     - +18.628 / +18.622
     - +0.359 / +0.358
     - signal net beside the and2
   * - ``clknet_5_0__f_pclk``
     - no data path
     - no data path
     - ``pclk`` tree net, held by the clock checks and sign-off's clock tree

The sign-off comparison counts 16 rerouted nets against the goal of 20 (the change
list's 13 and up to 7 neighbours).

Masks
-----

``make mask-diff`` compares release 1.2's and 1.3's GDS flat, layer by layer:

.. code-block:: text

   layer                gds   old shapes   new shapes   changed
   cmm3.fill          34/28        61212        61211        27
   cmm2.fill          41/28        76964        76955       122
   cmm4.fill          51/28       164917       164902        15
   mcon               67/44      5742583      5742587        44
   met1               68/20      4510870      4510884      1095
   via                68/44      1238223      1238235       150
   met2               69/20      2738085      2738115       791
   via2               69/44       135814       135817        25
   met3               70/20       457233       457244       102
   via3               70/44        83234        83236         2
   met4               71/20       108800       108803         3
   56 layers compared flat in 136 s with 4 processes, 45 unchanged
   same area with other shape counts: li1 (+4)
   PASS mask list: ... changed, every other layer unchanged

The fill shapes of met2 to met4 go onto those metals' masks. The li1 line counts the
landing pads of new contacts that lie wholly inside the pins, which change no mask.
``make mask-diff-bad`` adds one poly box to release 1.2's GDS and sees the list fail on
poly alone.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit f521de5 with an
empty ``build/`` rebuilt releases 1.0, 1.1 and 1.2 (all matched their release hashes),
built release 1.3, ran its sign-off configuration at 8 jobs and then release 1.3's own
checks. It took 45 minutes beside a CI run, and its largest process peaked at 12.0 GB
(the machine's total was not sampled). The release 1.3 netlist and final DEF are byte
for byte those of the stage's own run in the working tree. The sign-off verdict:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 199 s
   PASS  frozen       10 of 10 items passed, 400 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 895 s
   PASS  drc          3 of 3 items passed, 1653 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 136 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu_metal: 31 passed; not applicable: rebuilt, levels, record

The goals read 0 cells added, removed, moved and resized (at most 0 each) and 16 nets
rerouted (at most 20). ``equiv`` proved the final netlist equal to release 1.3's
netlist (the patched synthesis with the unused spares), pairing the spare flop with
``u_apb.overdue``, and ``rtl`` proved it equal to the patched RTL. ``faults`` planted
release 1.2's bridge into release 1.3's copy and saw the bench fail.

Every own check passed but one. The floorplan check on the finished layout failed on
chain 0: it still took every flop named ``spare_*`` as off the chains, so it stopped
at the stitched spare flop and found 81 flops on no chain. It now counts a spare flop
whose clock has left its tie net as in use, and ``make metal-floorplan-bad`` shows it
failing with that flop taken back off the chain. ``make own-checks-1.3`` was run again
on the same build with the fix (commit 8beac3e), and passed:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization), with
  15,523 scan flops on the chains, 207 spare flops off them and 1 in use;
- IR drop at ff 7 of 7 (0.53 mV), clock trees 8 of 8 at ss and at ff (``clk_sample``
  skew 0.360 ns at ss, 0.127 ns at ff, ``pclk`` 86 sinks, 0.033 ns skew at ss),
  outline 5 of 5;
- scan shift through the eight chains of 1,943 and 1,940 flops, the store selected in
  0 of 3,902 cycles, and the four-state reset run (162 sample and 54 APB cycles);
- the spare-cell report (4 used, 103 clusters still full, reach 140.71 um, the bridge's
  cells within 113.60 um), the mask list above, equivalence of the final netlist with
  the patched RTL (EQUIVALENT, registers paired, ``scan_en`` at 0), the paths through
  the fix and the summary of the moved nets.

CI (``.ci/run`` with an empty ``HOME``) passed from a fresh checkout of f521de5 in
14.8 minutes (``ci: 8 passed``), run beside the closing run.

Release 1.2 against release 1.3
-------------------------------

Release 1.2's column is from its release run (commit bd8c2da), release 1.3's from the
closing run. Timing is sign-off's, on extracted parasitics with 5% OCV (10% on the
typical-only macros). Power is the sustained workload at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at ss, functional
     - +0.289 ns
     - +0.289 ns
   * - setup at ss, shift
     - +9.721 ns
     - +9.721 ns
   * - hold at ff, functional
     - +0.122 ns
     - +0.122 ns
   * - hold at ff, shift
     - +0.090 ns
     - +0.090 ns
   * - worst paths through the fix's cells (sign-off parasitics)
     - none
     - setup +35.110 ns at ss (``u_apb.req`` to ``u_apb.pslverr``), hold +0.237 ns at
       ff (the new flop to ``u_apb.guard[1]``'s scan input), the same in both modes
   * - power, total
     - 145.096 mW
     - 145.097 mW
   * - IR drop, static (sign-off at ss, own check at ff)
     - 0.632 mV, 0.53 mV
     - 0.632 mV, 0.53 mV
   * - DRC with the density deck, LVS, antennas
     - clean
     - clean
   * - wire length, vias
     - 4,649,480 um, 726,901
     - 4,649,639 um, 726,922
   * - cells added, removed, moved, resized
     - 1,976, 0, 0, 0 against release 1.1
     - 0, 0, 0, 0 against release 1.2
   * - nets rerouted
     - 948
     - 16 (13 of the fix, 2 neighbours found by the DEF comparison)
   * - spares used
     - none
     - and2 1, nand3 1, mux2 1, flop 1 (cluster 077); 1,868 left
   * - masks changed
     - every layer (cells added)
     - mcon, met1 to met4, via to via3
   * - scan chain 0
     - 1,942 flops
     - 1,943 flops, shift passes on all eight chains

What failed on the way
----------------------

- The first change list rebuilt the cones of ``pready`` and ``pslverr`` whole and cut
  them at existing nets. ``pslverr`` lies in the north band, 1 mm from the bridge
  across the west macro group, where no cluster stands, so one new net had to cross
  it, and a spare buf_4 at the band drives that distance at 0.89 to 0.92 ns by the
  map's estimate, over the 0.8 ns bound. A tap of an a211oi_1 output would also have
  broken the bound by one more load. The change list now looks first for a
  rectification point, which put the whole fix beside the bridge, and refuses a tap
  that one more load would take over the bound.
- The first stage run stopped on a net that the map had not described (the rectified
  net's new driver), and the chain count stopped on the used spare flop, which it then
  still required to be off the chains. The map now describes every net, and the chain
  count requires a spare flop in use to be on a chain (``make metal-chains-bad`` shows
  it failing when the flop is left off).
- A trial of the frozen comparison with li1 among its layers failed on 12 li1 changes,
  each the landing pad of a new contact (``L1M1_PR``) on a spare's or the moved cell's
  pin. The pads lie inside the pins and the mask list finds li1 unchanged, so li1 is
  held by the mask list and the configuration says why.
- A trial sign-off run on the same layout passed every check but ``record``, which had
  no row for ``ppu_metal`` until the closing run wrote it.

What went unchecked
-------------------

- The bench's model of a late synchronizer acts at the port, so it delays the reset
  for the whole block and not only for the bridge's first stage.
- The moved ``pclk`` tree net has no data path through its driver, and is held only by
  the clock checks and sign-off's timing of the tree.
- The stage's repair of antennas by routing with jumpers was not exercised, since the
  fix's nets had no violation.
- The neighbours' timing before and after is the flow's own extraction, not sign-off's.
- Releases 1.0, 1.1 and 1.2 were not signed off again. Their netlists and final DEFs
  match their release hashes, so their release runs stand (``SIGNOFF_ALL=1`` would run
  all four).
- Dynamic IR drop and the technology LEF's windowed density are not computed, as in the
  earlier releases.
