Cactus-PPU known weaknesses
===========================

Releases 1.0 to 5.2 are signed off, release 2.0 is the 75 MHz product, release 3.0
its 100 MHz grade, release 4.0 the compact outline, release 5.0 its low-power grade,
release 5.1 release 5.0 with four RTL faults mended and release 5.2 release 5.1 with
the store's capture fault mended. We know of
the weaknesses below in the design, its layout and its views, and of the faults that
the checks would miss. Each stays listed, and an item that names an earlier release
holds for that release.

Power and clock gating
----------------------

- The macros' share of the saving rests on their typical-only Liberty, which charges a
  flat 9.59 pJ on every clock edge at 1.80 V and 25 C, selected or not, and which
  sign-off uses unscaled at ss_100C_1v60. A deselected edge switches only the macro's
  clock buffers and input registers, so the silicon saves less than the 20 mW that the
  Liberty gives. The logic's saving alone brings the workload well under the goal
  (run record *Release 2.0: power recovery*).
- The edge after each macro access, which closes the accessed row, rests on the
  control logic of the macro's netlist. The project's model of the macro does not
  model an open row, so the bench cannot fail on it. ``make macro-clock-check`` holds
  the RTL to the rule on three bench runs, and ``make macro-clock-check-netlist`` holds
  the final netlist to it on the same runs. Both run without delays, so a late or
  glitching edge of a gated clock is left to the timing checks.
- The lockstep comparison with release 1.3 compares the ports only. The bank write
  registers, which now hold between writes, and the read-capture registers under the
  kit's model of the macro differ inside. The unit equivalence leaves the store and
  the top-level wiring unproved, and the whole netlist against release 1.3's RTL ran
  out of its 600 s budget undecided.
- The gates only remove edges in which their registers hold, and every gate's enable
  can be held open without a visible change, so a mutant that opens a gate is set
  aside by the sign-off command's proof, or survives where that proof does not finish.
- The ``clk_sample`` register skew is met by a repair after routing, not by the tree
  builder alone. In release 2.0 routing spread the gated branches to 0.512 ns at ss on
  sign-off's parasitics, and the skew repair stepped 13 tree cells to bring it to
  0.405 ns. Release 3.0's tree prices met4 at what the routed tree extracts to and
  spaces the levels above the leaves, which took the routed skew from 0.393 to 0.336
  ns before any repair in a trial without the ECO round. With the ECO round it read
  0.412 ns before the repair, which stepped 40 cells to 0.343 ns on its own
  extraction, against the grade's 0.375 ns target. The repair judges a window 0.075 ns
  inside the target before fill; a layout whose fill or routing moves the arrivals
  further could need a narrower window. The bank clock pins' rising-edge arrivals, which the
  clock check reports but does not hold to the target, spread wider than before the
  repair (0.304 against 0.266 ns), since the repair judges them by the falling edge
  that the macro's view times.
- The ECO round's 30% slew margin comes from the ratio of sign-off's extraction to the
  flow's on one layout (1.36 at the worst pin). A later layout with longer detours at
  the channel mouths could need more.
- The channel delay line (3,136 flops, about 17.8 mW) still shifts every bit in every
  cycle. Pointer-addressed storage would save about 12 mW less its selects, and was
  kept in reserve because it changes the channel's datapath and its timing.
- In test capture (``test_mode`` high, ``scan_en`` low) every gate is open, so each
  page-table group takes its selected entry at every edge. Release 1.3 was no more
  functional in that mode, because its configuration registers reloaded at every edge.

Speed grade
-----------

- In release 3.0 the sample reset is released by one register, whose net of about
  12,000 clear pins and clock gate enables repair lays out as a chain of buffers along
  the strip. It meets 10 ns, but an RTL change elsewhere moved the chain in a trial and
  left the store's gate enables 1.87 ns short. Copies of the release stage failed
  because placement put them at the die centre. A change to the RTL or placement of
  release 3.0 must look at this class first (*Cactus-PPU plan*, Speed grade). Release
  4.0 cuts the release into 32 regions with a buffer at each (see Compact outline).
- The worst setup paths at sign-off are the held APB address into the register file's
  answer under the one-period crossing bound and the scan inputs timed in the
  functional mode, both long nets that the flow's extraction reads about 0.12 ns
  faster than sign-off's. The ECO round's setup margin of 0.15 ns covered that gap on
  release 3.0's layouts. On release 4.0's second layout a scan input read 0.21 ns
  apart, and the margin is now 0.25 ns.
- The routed slack varied by 0.3 ns between layouts of similar netlists, so a figure
  from one layout says little about the next. The RTL changes for the reservation path
  were judged on one routed layout each way.
- The port budgets of the grade are rounded to 0.5 ns, so two of them take a slightly
  different share of the period than release 2.0's (35.0% against 35.25%, 40.0%
  against 39.75%).

Compact outline
---------------

- Release 4.0 starts at 56.1% of the rows outside the keep-outs, not the 45% that the
  requirements ask, because no outline of 3.5 mm2 holds 45% with these macros. The
  item stands in the pending list.
- The global route of release 4.0 uses 2,084 tracks over the layer margins against
  305 in release 3.0, most of them in the bands beside the inner banks' write ports
  and in the centre zone. The router finished without a violation, but a later metal
  fix there has less room, and the spare clusters in those bands are the ones whose
  wires would have to pass.
- The reset tree's regions are cut by load count alone. A region that wraps round a
  macro group's corner gets its buffer at the keep-out's edge, so its loads on the far
  side of the corner are reached round it. No run has shown such a region, and its
  slack is in each run's reset release report.
- The shift constraints time the scan inputs against ``clk_sample`` alone, because
  every chain starts with ``clk_sample`` flops. A chain stitched to start with a
  ``pclk`` flop would need the ``pclk`` input delay back.
- The skew repair takes back a round that widens the spread, and the routing of the
  taken-back nets can leave the spread a little wider than before that round (0.332
  against 0.311 ns on its own extraction in run 6). The clock check on sign-off's
  parasitics judges the result (0.301 ns).

Low-power clock
---------------

- The clock edges at the registers are slower than release 4.0's: 0.230 ns at ss at
  the slowest register against 0.151 ns, and 132.7 ps at typical against sign-off's
  150 ps. A later change that loads a leaf more, such as a metal fix onto a clock net
  or a spare flop wired into the tree, has only 17 ps left at typical.
- The builder puts three or four levels of its own between each clock pin and the
  trunk runs (review finding LR-1), so the trunks start 0.75 to 1.12 ns after the pin
  and ``pclk`` ends at 1.61 to 1.68 ns, over the 1.5 ns expected.
- The 95 gate copies load a gate's enable net with up to nine more pins across
  regions. The gate checks' setup at ss fell to +0.120 ns at the worst gate in the
  trial and stays positive in sign-off, but the enable paths are the block's longest
  wires into a clock pin.
- ``pclk``'s trunk run to its one load in the centre zone crosses banks 0 and 1 with
  four inverters for a single register (review finding LR-5).
- The tree stage's trials were judged on the builder's figures and the estimate; only
  five layouts were routed, so a setting that looks worse at the tree stage and better
  routed would have been missed.

Spare cells
-----------

- The spare clusters keep out of the macro groups' blockages, as the plan asks, so the
  907 buffers and inverters that repair and the clock-tree stage put there (read-bus
  repeaters and clock buffers) are not all within 150 um of a cluster. 510 of them lie
  farther, up to 600 um. The reach of 140.7 um holds for every other logic cell, every
  gate and flop included. A fix to one of those repeaters would take a buf_4 from a
  band.
- The spares near the bridge hold HR-4 with every nand3, a21oi and mux2 used, so a
  second fix of that size there would draw on farther clusters or on decompositions.
  Release 1.2's readiness map lists the cone's long nets to the north band but does
  not plan their buffers. Release 1.3's mapper plans them, and on HR-4 it fails: the
  net of ``psel``'s input buffer and the nets across the west macro group (about 1 mm
  with no cluster in between) stay over the 0.8 ns slew bound even with a spare
  buf_4 (*Cactus-PPU plan*, Metal-only fixes).
- Release 1.3 used the and2, nand3 and mux2 of cluster 077 and one of its flops. The
  bridge's cells stay within 113.6 um of clusters that still hold every kind.
- The router moved 844 neighbouring nets off the new cells' pins besides the 104 tie
  nets. Setup slack fell by 6 ps and switching power rose by 19 uW, most likely from
  those moves, which were not traced path by path.
- The sign-off configuration of release 1.2 names no ``[[allow]]`` for the spares'
  constant outputs and no ``except`` for the displaced fillers, although both were
  planned. The structure check reports nothing on an open output and the frozen
  comparison counts no filler, and an entry that matches nothing fails the check.
- The spare flops' clock pins are tied low. Release 1.3 joined one to the ``pclk``
  leaf ``clknet_leaf_1_pclk``, which sign-off times with the rest of the tree. The
  other 207 stay tied, and joining one of them must be timed at that fix's sign-off.
- The mapper's slew estimate is its own: Liberty slews at 0.3 ns input slew with the
  wire of a minimum spanning tree at 0.2 fF/um and no wire resistance. It serves to
  plan buffers, and sign-off's timing on extracted parasitics judges the result.
- The change list finds a rectification point only where one net of the present
  cones of every changed register can take the whole change. Otherwise it rebuilds
  the cones, cut at existing nets. The comparison that names the changed registers is
  random (32 sets of 256 values), and the rectification is checked exactly over the
  cones' leaves and then by sign-off's and the own equivalence.
- Sign-off's frozen comparison of release 1.3 holds met5 and via4 but not li1,
  because it counts the li1 landing pad of each new contact as a change. The mask
  list of the two GDS files holds li1, and found it unchanged.
- The metal-only stage repairs an antenna violation by routing again with jumpers.
  Release 1.3's nets had none, so that path has not run.
- The router moved 2 neighbouring nets in release 1.3, a ``pclk`` tree net and a
  signal net, both listed and timed before and after. A moved clock net has no data
  path through its driver, so its change shows only in the clock checks.

Register bridge and resets
--------------------------

- Release 1.0 takes a write twice when its sample reset ends just before the bridge
  raises its request, or when it is made in the first ``pclk`` cycle after the reset
  (HR-4). Release 1.1 fixes it. Release 1.0 is frozen, and the interface keeps its
  outcome.
- The counter sweeps of ``+test=rst_phase`` cannot see a double take when both takes
  follow the reset, because the reset turns every channel off and both takes read 0.
  The register sweeps catch it. Near the setup edge and its closing edge a 2 ns guard
  accepts either outcome, so a bridge that misjudges a reset ending that close to
  those edges would not be caught by those sweeps.
- In releases 1.0 to 1.2 an access set up within the synchronizer's resolution window
  after the sample reset ends can end with ``pslverr`` (ER-2). Release 1.3 fixes it.
- The setup sweep of ``+test=rst_phase`` tells release 1.2 from 1.3 only through its
  model of a late synchronizer: when the reset's end falls within 0.5 ns before the
  setup edge, the step is run again with the port released 0.05 ns after the edge.
  RTL simulation never resolves late, and the bench cannot reach inside the design,
  so the model delays the reset for the whole block, not only for the bridge's first
  stage. Release 1.2 fails only on the 6 late runs of the 173.3 ns pulses, and the
  4.1 ns pulses cannot tell the two apart.
- That sweep writes one register and reads it back, at two ``clk_sample`` phases for
  each of its 160 reset ends, with the bus idle for two cycles before each pulse. It
  does not time the first access after the reset beyond the bench's hang check (9
  ``pclk`` cycles seen), and the ``rst_phase`` run now uses 2.49 ms of the bench's
  3 ms watchdog.
- A master that holds its transfer across ``presetn`` has its write taken twice
  (ER-3). The interface states the master's duty.
- A runt reset below the flops' minimum pulse width is outside every model (ER-5). The
  interface asks for 4 ns.

Equivalence and scan
--------------------

- Equivalence of release 1.0's synthesized netlist with the patched RTL cannot name
  the changed registers, because the three new flops have no partner. The list rests
  on a random comparison of both synthesized netlists (``make eco-registers``) and on
  the cone comparison of the final netlists.
- The equivalence check of the placed netlist in CI pairs registers one to one with
  ``scan_en`` held low. The scan lockup latches are tied low in the netlist's copy,
  because the checker counts them as registers without a partner. Nothing the netlist
  does in shift is compared, the store banks' deselection included. The scan shift
  simulation covers the chains and the idle store.
- Up to release 2.0 the flow's own timing left ``scan_en`` free, so its paths to the
  ``pclk`` flops under the crossing bound failed in the flow's reports (down to -0.53
  ns in release 1.0 and -1.32 ns after the clock tree in a trial of release 2.0) and
  repair spent buffers on them. Release 3.0's flow holds ``scan_en`` as sign-off does
  and sets it free only while slew, capacitance and fanout are repaired, so the scan
  enable tree is still built and kept. A net that a later step holds constant in both
  modes in some other way would again be left out of the electrical repair.

Store and coverage
------------------

- The bench runs the chain closed at the last request in the same cycle as a
  completion, but a fault that closes the chain there is not caught. In this RTL the
  link is read in the next cycle, before the freed page can be handed out again, so
  it shows only with a nearly empty free list and ``ev_ready`` low at that moment.
- Three lines of ``ppu_page_mgr`` are never reached by the bench: the start of the
  holding register (two lines) and the splice of a return into a busy walker.
- Mutant 93 (control) of the sign-off command's draw survives on this machine: in the
  capture's staging buffer it writes a word packed while one leaves for the store
  into every stage, not only the last one filled (``ch_capture.sv``, line 256). The
  command sets it aside by its rule (a change that reaches only the order of words and
  the like) when its own proof finishes within its CPU limit, as in the first release
  run of release 1.3 (13.9 s), and simulates it when the proof stops undecided, as in
  the release run and in CI here, where the bench does not catch it. Release 2.0's
  verification notes show what it changes and that no port can see it: the entry that
  it writes is not in use, and its words reach ``wr_data`` only while ``wr_valid`` is
  low (proved by the equivalence check from reset), so no test was added
  (*Cactus-PPU verification notes*).
- On release 2.0's RTL, mutants 113 (a channel's multiplicity register loaded every
  cycle) and 95 (a free-list entry written three places ahead of the tail, which is
  live only with 125 or more pages on the list, where at most 120 can be) survive
  with no test at the ports that can see them.

Faults of releases 1.0 to 5.0 and their benches
-----------------------------------------------

- Releases 1.0 to 5.0 keep the four faults that release 5.1 mends: a rejected event's
  pages held while the stream is stalled before a page link, a hit that takes the done
  pulse of its channel's last dropped hit, an ``ENERGY`` write during an event that
  stretches it past its dead time, and assertions that fire in scan shift. A chip that
  takes one of them inherits the faults, and ``make rebuild-release`` rebuilds them as
  they were signed off.
- ``+test=scan_shift`` catches the fault only because the shift starts while the
  readout fetches a header: the RTL has no scan chains, so a shift runs the logic with
  the store deselected, and the run starts it at word 33 of an event with samples that
  make a header word invalid. Started at word 38 on release 5.0's RTL, a different
  assertion fired. ``scan_out`` is not checked there, and ``ext_valid`` is held low in
  the readout bench, which sees no pileup or drop and uses the reset filter settings.
- ``+test=stall_return`` reads ``STATUS`` every 24 samples, so a page that comes back a
  few cycles after the end of the dead time would pass. The free count after a stall is
  held to 108 to 111, since when the readout frees a page is not specified.
- In ``+test=dropped_hit`` only a hit in the cycle in which the dropped hit's energy
  is final, with a decimation of 4, gives a wrong event on release 5.0's RTL. The other
  offsets from 8 before to 8 after that cycle, and decimations of 1 and 2, give the
  right event there too, so they guard the mend but did not fail before it.
- ``+test=settings_change`` places its register writes from write times that it
  measures at the ports, and assumes ``pclk`` at four sample periods and an event that
  reaches an idle stream within 16 cycles of closing. Verilator stops at the first
  assertion, so there a failing design shows the assertion and not the bench's own
  checks.
- ``+test=dropped_settings`` keeps channel 0's events in the store until the end of the
  run, so a wrong energy shows near its end and not in its case. It does not sweep the
  dropped trigger's phase against the decimation, changes no ``DECAY`` inside a
  burst, and assumes that an ``ENERGY`` write takes effect at the same point of a
  burst as a ``CTRL`` write, which is the one it times. Its cases without a change of
  D, and its late write places, pass on the RTL that it was written against too.
- The worst setup path of release 5.2 (+0.298 ns at ss) runs inside channel 0's
  energy unit, from its tap index into its difference register. Release 5.1's worst
  (+0.288 ns) ran from a channel's dead-time count through the hit into the energy
  unit's choice between kept and current settings, and release 5.0's was the reset
  release with +0.482 ns.
- The shift constraints drop the hold check from ``pclk`` to ``clk_sample`` on the
  argument that no chain passes from a ``pclk`` flop to a ``clk_sample`` flop. The
  scan stitch orders chain 0 so, and the scan shift simulation passes, but no check
  holds the chain order to that rule by itself.

Capture cycles of releases 1.0 to 5.1 and the guard
---------------------------------------------------

- Releases 1.0 to 5.1 deselect the store only while ``scan_en`` is high. In a capture
  cycle their scan-loaded state can select one row of a bank on both ports, where the
  macro returns undefined read data and the store model stops the run. Release 5.2's
  guard removes that case.
- The guard acts in test mode only (review finding TR-1). A ``clk_sample`` edge after
  ``test_mode`` falls and before the reset runs the store from scan-loaded state and
  can still read and write one row. The interface gives the order in which a test
  ends, and ``+test=capture_collision`` keeps to it, so no run shows the other order.
- The guard is timed in neither mode (TR-3), because the functional constraints hold
  ``test_enable`` low and the shift constraints hold ``scan_en`` high. Capture cycles
  run on the shift clock, and no check holds the compare's delay to any period.
- ``+test=capture_collision`` forces the scan-loaded state into the registers on the
  RTL, which has no chains. No run loads that state through the chains of the final
  netlist or simulates a capture edge on a netlist. Each row bit is tried alone in one
  bank and in one direction, and the check that a guarded read did not happen rests on
  the store model keeping its read data when deselected, which the kit's model of the
  macro does not do (TR-2).

Layout and views
----------------

- Release 5.2 meets the 112 mW goal by 0.72 mW. The same flow on release 5.1's
  netlist and on release 5.2's, with the tree builder timing the data paths, gave
  111.35 and 112.61 mW, so a layout-to-layout swing of about 1% is to be expected
  from a small change of the netlist (run record *Release 5.2*).
- The flow's timing gives a tie's net no slew, since the net is constant. The ECO
  round replaces buffers on such nets by tie cells, but a long tie net without a
  buffer, or a constant net driven otherwise, would still be seen only by sign-off's
  electrical check.

- Release 1.0's finished layout has 43 cells in the macro halos, found by the
  floorplan check's mode for a finished layout, which came after its release. Its
  placed layout passes in full, and release 1.1 moves them out.
- The timing models carry no exceptions. The crossing and reset exceptions that they
  leave out are given to the chip as SDC lines in *Cactus-PPU integration notes*
  (``doc/integration.rst``). Release 1.0's views as released hold the functional mode
  only, and ``make views`` now writes a shift-mode model for each corner of either
  release.
- The technology LEF's windowed density rule is checked by neither the router nor
  sign-off, and the kit's density deck judges the whole die. A throwaway measurement
  on the layout of the previous grid found at most 34% in any 700 um window on met1,
  against 70%.
- The dynamic IR drop is not computed.
- It is a flat block, so there is no flat-timing script across levels.
