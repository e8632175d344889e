Cactus-PPU design review
========================

The plan was reviewed before design work, from the requirements and the plan alone.
The first review (DR) worked ordinary operation, limits and mode changes, and the
budgets. A second review (SR) worked the plan again after the first round of fixes.
A reading of the signed-off hand-off (HR) worked the layout, the test mode and the
documents, and the testbench added one finding to it. The fix of HR-4 for release 1.1
was reviewed once more (ER), from the requirements, the plan, the interface and the
proposed change alone, working the reset's end through every ``pclk`` and
``clk_sample`` phase of the request and acknowledge, ``presetn`` during an access and
the first access after each reset, with a model of the bridge and the register file's
handshake under random reset pulses and random synchronizer resolution. The power
section of the plan for release 2.0 was reviewed (PR) from the requirements and that
section, with the rest of the plan, the interface and the macro's models and Liberty,
working each gate's enable cycle by cycle through resets, scan, back-pressure and the
macro's own control logic. The speed grade of release 3.0 (GR) was reviewed from the
requirements, the plan with its Speed grade section, the interface, the grade's limits
and constraints and the RTL of the changes then proposed, working each retimed
register cycle by cycle through resets, test capture and setting changes against
release 2.0, and recomputing the budgets, the skew target and the power. The compact
outline of release 4.0 (CR) was reviewed from the requirements, the plan with its
Compact outline section, the level's limits, release 3.0's area account and the
macro's LEF, working the outline's sums, the pins against their edges and slices, the
track demand of each band and channel, the distances and the reset tree, the grid and
the spare reach. The low-power clock of release 5.0 (LR) was reviewed from the
requirements, the plan with its Low-power clock section and the tree-stage trial. The
mends of release 5.1 (RR) were reviewed from the requirements, the plan and the
interface alone, working the readout's hold of a looked-up page through stalls of
every length at a page link and an event boundary, the energy unit's kept settings
through dropped hits and setting changes at every point of a measurement, and the
capture's seen flags against done pulses at every offset round a hit. The store
bank's capture guard of release 5.2 (TR) was reviewed from the plan, the interface,
the bank map, the kit's model and Liberty of the macro and the change, working
capture edges, the edges where ``scan_en`` rises and falls, resets in test mode and
the way out of test mode on all eight banks, and timing the guard as a capture cycle.
Every finding below was shown with a concrete failing case. Each was fixed in the plan
or, from release 1.1, in the design, except where the fix column says that the
interface states the outcome. *Cactus-PPU plan* and *Cactus-PPU interface* describe
the design as fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - All eight channels trigger in one sample with 2-page traces. They all ask for
       their second page in cycle 34, the allocator grants one a cycle, and the last
       channel, served in cycle 42, misses its bank-0 slot and stages 8 words in a
       5-word FIFO.
     - serious
     - A capturing channel always holds the page after its current one and asks for
       the next one when it writes the first word of a page.
     - ``+test=simultaneous`` (2- and 8-page traces, pre-trigger stepped through every
       slot phase), with the staging-overflow assertion in ``ch_capture``
   * - DR-2
     - With two event descriptors per channel, 32-sample traces on every channel fill
       them after 16 events. The 17th hit is dropped at cycle 64 with over 100 of the
       128 pages free, and capture falls to 1.15 words per cycle.
     - serious
     - Headers are written into the first four words of the event in the store.
       Completed events join one chain through the next-page table, with one event in
       processing per channel.
     - ``+test=drop`` (``ev_ready`` low until the first drop, which must find fewer
       free pages than one event needs)
   * - DR-3
     - With a pre-trigger of 31 and the crossing at sample n, the trigger is
       registered at n+2 and the reservation returns at n+3, by when x[n-31] has left
       the 32-entry delay line.
     - serious
     - Pre-trigger limited to 23. The line covers it plus up to 8 cycles from the
       crossing to the start of capture.
     - ``+test=pretrig`` (marked sample at the largest pre-trigger, one channel and
       eight at once)
   * - DR-4
     - In R0 ``addr1[4:7]`` are on the bottom edge and ``addr1[1:3]`` low on the east
       edge, so the read address must reach two sides of every macro, about 2.2 mm
       away at the far bank.
     - minor
     - Pin sides are recorded in the bank map. ``addr1[1:7]`` run along the band with
       the write bus, with repeater flops only at the band or the channel mouth.
     - placed timing of the read-address broadcast to the far banks, and global-route
       overflow by band
   * - DR-5
     - A one-cycle ``rst_sample_n`` pulse during an APB write leaves the bridge's
       request high when the sample side leaves reset. The write then lands after the
       reset, with or without ``pslverr``. Held read data cleared during capture
       return mixed bits.
     - serious
     - The sample side takes a request only after it has seen it low since its reset.
       The bridge keeps its own asynchronously set copy of the sample reset, ends the
       access with ``pslverr`` and waits for the acknowledge to fall. Held data have
       no reset.
     - ``+test=rst_sample``
   * - DR-6
     - ``presetn`` falls 8 ns after the request rises. The held address and data
       reset to zero while the sample side still sees the request, and zero is
       written to address 0.
     - serious
     - Held address, data and direction have no reset. ``presetn`` clears only the
       request and the bridge's state.
     - ``+test=rst_apb``
   * - DR-7
     - The plan put 5% OCV on everything. The macros have typical Liberty only, and
       sign-off asks 10% on such views, so the constraint check fails.
     - serious
     - 10% derate on the macros in every mode.
     - sdc check of the early sign-off run
   * - DR-8
     - With the repeater stage in place, five reads are in flight when ``ev_ready``
       falls, one more than a 4-word skid buffer holds.
     - minor
     - The skid buffer holds the read latency plus one.
     - ``+test=stall`` (``ev_ready`` low for 1 to 6 cycles at every word position,
       header and page link included)
   * - DR-9
     - Fixed flops alone come to 13,700 (0.36 mm2) and a fuller count to about
       18,800, so the cell area is near 0.62 mm2, not 0.50. On the old outline the
       centre zone would start at 57 to 66% density.
     - minor
     - The outline is derived from the flop count (core about 3.25 x 1.08 mm). The
       channels sit in south-to-north slices and the bands take the bank-local logic.
     - density by zone at the first global placement
   * - DR-10
     - ``dout1`` can drive 27.6 fF, but an outer-column read net to the channel mouth
       is 64 to 81 fF, and the inner channel was all keep-out. The 0.04 ns slew limit
       was applied to every macro input, though only ``addr`` and ``wmask`` carry it.
     - minor
     - Halos keep their rows and taps and admit repair buffers. Only ``addr0``,
       ``addr1`` and ``wmask0`` are listed as macro pins.
     - sign-off electrical check on every ``dout1`` net, and taps in the halos
   * - DR-11
     - 400 cells per step of the energy depth is 50 per channel and entry, which
       leaves 250 of the 1,450 cells of ``ch_energy`` for its sums, multiplier and
       control. These need at least 260.
     - minor
     - ``ch_energy`` is planned as 350 cells plus 45 per entry, and the first
       synthesis measures both parts.
     - synthesis at depths 16, 24 and 32 with cell and flop counts by unit
   * - SR-1
     - With a long coincidence window the header could be written, and the channel
       reused, before the decision was known.
     - serious
     - The header is written only after the last sample, the final energy and the
       decision. A fixed dead time covers all three, and later triggers inside it are
       counted as pileup and not captured.
     - ``+test=coinc``
   * - SR-2
     - A link block that waits for ``ev_valid`` before it raises ``ev_ready`` hangs
       the stream, because reads stopped on the registered ready.
     - serious
     - Reads issue whenever the skid buffer has room for every word in flight, so
       ``ev_ready`` low never stops them, and ``ev_valid`` never waits for
       ``ev_ready``. A word leaving at the same edge counts as room.
     - ``+test=link`` and the readout pipeline model
   * - SR-3
     - A pulse that was not captured but lies in the energy filter's leading window
       corrupts the next event's energy with no flag.
     - serious
     - ``PILEUP_BEFORE`` is set for an earlier trigger, captured or not, within
       (K + 1) x D samples.
     - ``+test=pileup``
   * - SR-4
     - The bridge's copy of the sample reset reached bridge logic unsynchronized when
       it asserted.
     - serious
     - The copy is read through a two-flop synchronizer before any bridge logic uses
       it, and the sample side's request synchronizer resets to 1.
     - ``+test=rst_sample`` and the clock-domain crossing check
   * - HR-1
     - While shifting, ``wr_en`` and ``rd_en`` of every bank come from scan flops, so
       both ports of all eight macros are selected at random rows in many of the
       3,896 shift cycles. The store is written, and the macros draw power, through
       every load.
     - moderate
     - The bank wrapper deselects both ports while ``scan_en`` is high (an RTL change
       after the freeze, for this finding).
     - ``make scan-sim`` fails on any ``csb0`` or ``csb1`` low or unknown while
       shifting, and ``make scan-sim-bad`` shows it failing with one bank's
       ``csb1`` tied low
   * - HR-2
     - The power grid used the flow's stock straps. Its drop was a sixtieth of the
       limit while its met4 straps took 12% of met4, the upper vertical signal layer,
       and the limit was not shared with the chip.
     - minor
     - Grid derived from the workload current with a block share of 0.5%, met4 pitch
       fitted to the macro channels, wider met5 straps for the chip's end feed
       (*Cactus-PPU plan*, Power grid).
     - sign-off ``ir``, ``make check_ir_fast`` and the run record *Power grid from
       the derivation*
   * - HR-3
     - The GDS carries fill, but the kit's density rules had never been run.
     - minor
     - Density rules on in the sign-off configuration.
     - sign-off ``drc``
   * - HR-4
     - A write whose sample reset ends just before the bridge raises its request, or
       that is made in the first ``pclk`` cycle after the reset, is taken twice by the
       register file, and its ``prdata`` returns the value written.
     - minor
     - Release 1.1 (functional ECO on release 1.0's database): a request whose reset
       is first seen within two edges of its launch began before it, so the bridge
       holds the request until the sample side has been back for three edges and
       raises it again only if no acknowledge came. A reset first seen later ends the
       access with ``pslverr`` and the request is never raised again. Release 1.0 keeps
       the outcome that *Cactus-PPU interface* (Resets) states for it.
     - ``+test=rst_phase`` (fails on release 1.0, 114 errors), and ``+test=rst_sample``
       without the double-take allowance
   * - ER-1
     - The interface's condition for a normal completion after a reset named the setup
       phase's closing edge. The bound is the edge at which the bridge raises its
       request, which is later when the access waits for an earlier acknowledge to
       fall, so a correct completion read as a violation.
     - minor
     - *Cactus-PPU interface* (Resets) states which of the two outcomes occurs only as
       depending on the reset's phase against the request.
     - the review's model, about 200 such accesses in each random run
   * - ER-2
     - An access whose setup cycle begins within the synchronizer's resolution window
       after ``rst_sample_n`` ends (0.5 ns in the model) can end with ``pslverr``,
       because the bridge fails a waiting access at the edge at which it first sees the
       sample side back. Release 1.0 behaves the same.
     - minor
     - Release 1.3 (metal-only fix): a waiting access without a request fails only if
       the sample side is still down four edges after the bridge first saw it, which
       the synchronized copy never lags behind a reset that ended before the setup
       cycle, even when it resolves the end late. One flop (``overdue``) and one AND
       term, made from four spares. Releases 1.1 and 1.2
       guarantee a normal run only to an access set up at least one ``pclk`` cycle
       after the reset ends.
     - ``+test=rst_phase``, setup sweep: the reset's end stepped over the ``pclk``
       cycle before the setup edge in 0.25 ns steps, with late resolution modelled
       within 0.5 ns of the edge. Release 1.2's RTL fails it (12 errors), release
       1.3's passes (0)
   * - ER-3
     - A master that holds its transfer through a short ``presetn`` gets its write
       raised again as a new access, and the register file takes it twice.
     - minor
     - *Cactus-PPU interface* states the master's duty to end its transfer while
       ``presetn`` is asserted, as an APB master reset with the bus does.
     - the review's model with a master kept out of reset
   * - ER-4
     - The comment on the bridge's late-reset term gave as its only reason that the
       register file never takes the request. With two resets in a row the register
       file can take it between them, and the second reset clears the write.
     - minor
     - Comment corrected in the patch. The outcome (``pslverr``, no write effect left)
       was already right.
     - the review's model, 13 such cases in one random run
   * - ER-5
     - No minimum width was stated for the resets. A runt that clears one
       synchronizer and not the other can leave the bridge waiting.
     - minor
     - *Cactus-PPU interface* (Resets) states a minimum of 4 ns for each reset.
     - not simulated: a runt below the flops' minimum pulse width is outside every
       model
   * - PR-1
     - The macro registers its chip select at the rising edge and keeps the accessed
       row's word line on while the clock is low. With the port clock gated by the
       select alone, a read of the last word of an event (bank 3, row 2p+1) leaves
       that row open on port 1 once the clock stops low, and about 30 cycles later,
       after page p is freed and given out again, port 0 writes the same row into it.
       In release 1.3 the deselected edge after every access closed the row.
     - serious
     - Each macro gate's enable is the port's select in this cycle or the one before,
       so every access is followed by one deselected edge, and the gates are open
       while the sample reset is asserted (*Cactus-PPU plan*, Power).
     - ``make macro-clock-check``: a checker beside the bench on the ``workload``,
       ``stall`` and ``rst_sample`` runs counts every port access and fails on one
       without an edge after it; ``macro-clock-check-bad`` removes that edge from a
       copy of the bank wrapper and must fail
   * - PR-2
     - The 23.0 mW of the macros' clock pins is the typical-only Liberty's flat
       9.59 pJ on every edge, selected or not, at 1.80 V and 25 C, and gating to 7% of
       the edges removes 21.4 mW, more than the 15.1 mW cut that 130 mW needs, though
       a deselected edge switches only the macro's clock buffers and input registers.
       The plan did not mark it as an estimate.
     - serious
     - The macro saving is marked an estimate and an upper bound, and the run
       records give the macros' and the logic's savings apart.
     - run record *Release 2.0: power recovery* (group table, macros apart)
   * - PR-3
     - A macro gate drives one pin, so the tree builder leaves its net without a
       tree, and placed outside the group's keep-out it would sit up to 470 um from a
       pin that faces the inner channel: 94 fF of wire and 0.41 to 0.48 ns of slew at
       ss against the 0.18 ns clock limit.
     - serious
     - The floorplan fixes each macro gate in the halo 5 um off its pin, where the
       tree's leaf buffers already stand, and the floorplan check admits exactly these
       16 gates there.
     - floorplan check of the finished layout (``keepouts:logic``), sign-off
       ``clocks`` and ``electrical``, ``make check_clocks`` (gated groups with their
       insertion and skew)
   * - PR-4
     - The kit's model of the macro drives ``dout1`` unknown after every rising edge
       of ``clk1``, selected or not, so under it release 1.3's read-capture registers
       load an unknown value after the cycle that is used, where release 2.0 holds the
       word. The plan named the bank write register as the only register whose idle
       value changes.
     - minor
     - The plan lists both, and states that only the cycle after a read reaches the
       bank select.
     - ``make lockstep``: release 1.3 and 2.0 side by side under the bench, every port
       compared in every cycle
   * - PR-5
     - The plan gave a launching flop clocked after the gate as the hold-critical case
       at a gate's latch. Hold slack there is the launch's arrival less the gate's, so
       a launch clocked before the gate is the critical one.
     - minor
     - Plan corrected.
     - sign-off ``slack`` (hold at ff in both modes, gating checks included)
   * - PR-6
     - The placed estimate has no clock tree, and release 1.3's 145.1 mW is routed
       power with a tree of 15,454 sinks, so a placed estimate reads low whatever the
       gating does.
     - minor
     - Levers are judged placed against placed, with each netlist's own activity, and
       routed against routed.
     - run record *Release 2.0: power recovery* (release 1.3's placed netlist by the
       same estimate)

   * - GR-1
     - The eleven copies of the reset release stage were all placed beside the first
       stage at the die centre (x = 1,499 to 1,663 um), so the store's copy drove
       clock gates from x = 48 to 3,361 um, the class that had missed by 1.87 ns.
     - minor
     - The copies were taken out with the other RTL changes, and the plan says why
       they failed (Speed grade, Resets). The single release and its chain are listed
       among the known weaknesses.
     - fifth 10 ns layout (store gate enables 1.26 ns short before repair, stopped);
       the closing run's slack check
   * - GR-2
     - The plan's "no class is bound by wire" counted wire RC delay only, while the
       reset release (42 buffers over 1,716 um), the crossing's decode (25 buffers,
       1,986 um) and the register file's counters (1,982 um) are limited by
       distance through repeaters.
     - minor
     - Speed grade, Floorplan names the four distance-bound classes and rests the
       unchanged floorplan on the routed sign-off results.
     - second 10 ns layout and the closing run (sign-off slack check)
   * - GR-3
     - The RTL changes were justified by a placed miss of 0.116 ns that the flow
       already closed: release 2.0's RTL at 10 ns routed to +0.518 ns with the flow's
       extraction, the RTL changes to +0.122 ns.
     - minor
     - The choice was made on sign-off's figures (+0.383 ns against +0.091 ns), and
       release 3.0 keeps release 2.0's RTL.
     - second and fourth 10 ns layouts (sign-off slack check)
   * - GR-4
     - In test capture (``test_mode`` high, ``scan_en`` low) the energy line's gate and
       the proposed tap gate are both open, so the line shifts without
       ``block_done`` while the tap took the entry at the unshifted index, and its
       assertion fired.
     - minor
     - The tapped entry is not in release 3.0.
     - lockstep and unit equivalence with release 2.0 (every unit paired)
   * - GR-5
     - Figures true at 13.333 ns were stated as current: ``ev_ready``'s 6.0 ns budget,
       6.65 ns of slack on the read request to the far banks and +3.51 ns on the read
       data, the 0.5 ns skew check and 0.40 ns window, 15,454 sinks and chains of
       1,939 or 1,940 flops, and a 1.28 us rise time read as a 100 MHz figure.
     - minor
     - Each is restated for 10 ns or labelled with its release and period.
     - not a run: a reading of the plan
   * - GR-6
     - The skew repair's window was said to sit inside the 0.375 ns target by the
       fill's allowance of release 2.0 (0.014 ns), which gives 0.361 ns, not 0.30 ns.
     - minor
     - The plan states the derivation used: release 2.0's 0.1 ns allowance scaled
       with the period.
     - the closing run's clock check
   * - GR-7
     - The held APB words were said to be qualified two periods after they settle,
       while they are used one period after the 10 ns bound and two after launch;
       and 3.5 and 4.0 ns are 35.0% and 40.0% of the period against release 2.0's
       35.25% and 39.75%.
     - minor
     - Both statements are corrected, the budgets called rounded to 0.5 ns.
     - the closing run's sdc and constrained checks
   * - CR-1
     - The requirements ask for a starting utilization of 45% of the rows left by the
       macros and halos. The plan starts at 779,316 / 1,436,505 um2 = 54.3%, and 45%
       with its keep-outs needs a die of 3,448.9 x 1,101.6 um (3.80 mm2), over the
       locked 3.5 mm2, while the plan said every other limit stays.
     - serious
     - The plan states that both cannot hold and starts at the compact outline's
       figure (56.1% in the outline as built). ``start_utilization`` stands in the
       pending list with its figure and reason, and the README says so.
     - floorplan check (placed utilization 60% within 5 points); the pending list
   * - CR-2
     - Wires along a band also run over the halo beside it. With the halo at 25 um
       the south corridor falls from 123.7 to 103.0 um, 151 met3 tracks at full
       capacity against the 155 usable after the margins in release 3.0, whose south
       band mouths already had 48 to 99 tracks over the margins.
     - serious
     - The halo towards the bands stays at 40 um (corridors 116.8 and 118.1 um), and
       the saving comes from the halo towards the centre, the inner channel and the
       centre zone. The first layout with 25 um put 2,713 tracks over the margins,
       most beside the inner banks' write ports on the north side.
     - run record *Release 4.0: compact outline* (runs 1 and 2, totals and the
       congestion pictures); the count by zone of release 4.0's 2,084 tracks over the
       margins is in the run record *Release 5.0: low-power clock*
       (``scripts/margin_zones.py``), beside release 5.0's
   * - CR-3
     - Pins mapped between the macro edges put channel 7's first bit 0.73 um inside
       channel 6's slice and the last north pin at 2,101.94 um, past the centre zone's
       edge at 2,100.20 um.
     - minor
     - The long edges map release 3.0's centre zone onto the new one, so each
       channel's bits stay in their slice and the north pins over the centre zone. The
       plan states the frame (the die's).
     - floorplan check (pins:channels, pins:edges); ``make check-release-layout``
   * - CR-4
     - The projection hid the centre zone: with release 3.0's placed cells it is at
       62.0%, equal to the placer's 0.62 target, and the check band of 54% within 5
       points left 0.5 points over the projected 58.5% placed.
     - minor
     - The plan gives the centre zone's and the bands' fill at the first global
       placement, the placer's target rises to 0.65 and the check holds the placed
       utilization to 60% within 5 points.
     - density report of the first global placement (fullest 100 um bin under 70%);
       floorplan check
   * - CR-5
     - With the met4 pitch refitted, the first VDD strap lies 111 um in from the west
       core edge, so those rails are fed from one side, not within 56 um of a strap,
       and drop about 1 mV there at the sizing density.
     - minor
     - The plan states the ends and their drop, far inside the block's 8 mV share.
     - ``make check_layout`` (IR drop at ff)
   * - CR-6
     - A region of the reset tree that wraps round a corner of the west group has its
       load centre at (922.9, 116.9) um, on bank 1, so its buffer would be placed on a
       macro and legalized far from its loads.
     - minor
     - A region buffer whose centre falls in a keep-out moves to the nearest edge of
       that keep-out inside the core.
     - the reset tree's log of region places; the placement check; the reset
       release's slack at placement in each run record
   * - CR-7
     - The lattice of 135 um guarantees its reach only inside its 20 um edge margin:
       a place on the south core edge can be 145 um from the nearest point, and 170
       um from a cluster moved by 25 um near the converter pins.
     - minor
     - The plan states the bound, holds the places free through detailed placement,
       and relies on the measured reach.
     - ``make spare-report`` (fails over 150 um)
   * - CR-8
     - The plan's Speed grade gave about 16,000 loads on the reset release, where the
       block has at most 12,002 (11,788 on the one large net), and the level's limits
       give release 3.0's die as 3,909,100 um2 against 3,413.66 x 1,145.12 = 3,909,050
       um2.
     - minor
     - The plan says about 12,000 and gives 3,909,050 um2. The limits file is locked
       and stays as it is, its figure being a rounding.
     -
   * - LR-1
     - The plan put the north bands' trunk taps about 1.0 ns after the clock pin. The
       runs start on the pin's own net, so the builder builds three or four levels above
       them: in the trial the first trunk cells are reached 0.75 to 1.12 ns after the
       pin at ss and the north taps at 1.92 and 2.17 ns, and ``pclk``'s 1.0 ns before its
       0.47 ns run sets its 1.6 ns.
     - major
     - The plan gives the measured times and names a fixed root cell at each pin as the
       change that would remove those levels; release 5.0 keeps the builder's levels,
       and *Cactus-PPU known weaknesses* lists them.
     - ``make clock-account`` on the release layout
   * - LR-2
     - The plan took the typical to ss slew ratio as 0.62 and let the skew repair step a
       cell up to 0.24 ns at ss. At the trial's register clock pins the ratio is 0.636
       on average and 0.645 at most, so a clkbuf_8 stepped to 0.240 ns at ss reads
       0.154 ns at typical, over sign-off's 0.15 ns.
     - major
     - The plan uses 0.645, and the skew repair's limit is 0.23 ns.
     - sign-off's clocks check in the closing run
   * - LR-3
     - The plan said the moved gates gain setup on their enables. The gate checks' setup
       at ss fell on 70 of 293 gates, the worst from +0.361 to +0.120 ns at bank 7's word
       gate, whose enable runs 7.76 ns through 15 cells.
     - minor
     - The plan gives the measured slack; the gate checks stay positive.
     - sign-off's slack check in the closing run
   * - LR-4
     - The plan said each bank pin has a leaf of its own and lies inside the registers'
       range. Six of the 16 pins are driven by their gate directly (0.21 to 0.22 ns at
       ss), and at the tree stage the banks end at 3.30 ns against the registers' 3.25.
     - minor
     - Both statements are corrected.
     - ``make check_clocks`` (banks reported apart) and the macro clock check
   * - LR-5
     - A run goes up or across and then along, so ``pclk``'s run to its one load in the
       centre zone crosses banks 0 and 1 with four inverters and about 1,530 um of wire
       for one gate copy of one register.
     - minor
     - The plan states it. The run stays, its cost being under 0.1 mW.
     - ``make clock-account``
   * - LR-6
     - Hold at ff was argued from a tree 1.2 ns shorter at ss with derates, where ff's
       tree is 0.43 ns shorter and reconvergence pessimism removal already takes the
       derates off the shared part; the gate count gave 292 on ``clk_sample``, where it
       is 291; and the plain buffers were excluded on the 16-drive pair alone.
     - minor
     - The three statements are corrected.
     -
   * - RR-1
     - Every measurement kept its trigger's settings, a dropped hit's too. Channel 0 at
       D = 4, K = 16, F = 0 drops a hit at sample 1000; the channel is disabled, ENERGY
       becomes D = 1, K = 8, F = 0 at cycle 1034 and the channel is enabled again; the
       hit at 1062 is captured, and the interface gives it an exact energy, but the
       blocks before it were still summed over 4 samples for the dropped measurement.
     - serious
     - Only a captured hit's measurement keeps its settings; a dropped hit's and the
       time between measurements follow the registers. The interface says that K, F
       and D of the exactness rule are the new settings.
     - ``tests/ppu_channel_tb.sv``, ``+test=dropped_settings``
   * - RR-2
     - The plan said a rejected event's pages are back within its dead time whatever
       the readout does. Eight channels with 248-sample traces and a window of 255 are
       rejected together, and the walker, one page a cycle, puts the last of their 64
       pages back 29 cycles after their dead time.
     - minor
     - The plan gives the walker's rate and says that a returned page counts as free
       once the walker has put it back; a single rejected event's pages are back
       within its dead time during a stall.
     - ``tests/ppu_readout_tb.sv``, ``+test=stall_return``
   * - RR-3
     - The plan said assertions are off in test mode because the store is deselected
       there, but a capture cycle (``scan_en`` low) can write a bank.
     - minor
     - The reason is corrected: in test mode the registers hold scanned-in state until
       the next reset, and every clock gate is open.
     - ``tests/ppu_readout_tb.sv``, ``+test=scan_shift``
   * - TR-1
     - The guard acts while ``test_enable`` is high. A tester that lowers ``scan_en``
       and ``test_mode`` with ``clk_sample`` running and the reset not yet asserted
       gives a functional edge on scan-loaded state; with bank 3's write valid and
       read request set and both rows at 42, that edge reads and writes row 42.
     - minor
     - The interface gives the order in which a test ends (resets asserted while
       ``test_mode`` is high) and says the guard acts in test mode only. The guard
       stays out of the functional mode, where it would time a compare on ``csb1`` and
       change the store against earlier releases in states that the slot schedule
       never reaches. Listed in the known weaknesses.
     - ``tests/ppu_readout_tb.sv``, ``+test=capture_collision`` (ends a test in that
       order)
   * - TR-2
     - The first text said a bank's read data keeps the last word read when the guard
       acts. The kit's model of the macro drives ``dout1`` unknown after every rising
       edge of ``clk1``, selected or not, and a capture register at a capture edge
       takes the data of an earlier access in any case.
     - minor
     - The sentence is dropped. The integration notes say that the read capture
       registers take an earlier access's data at a capture edge and must be masked.
     -
   * - TR-3
     - The guard is timed in neither mode, since case analysis holds ``test_enable`` low
       in the functional constraints and ``scan_en`` high in the shift constraints.
     - minor
     - None in the constraints: capture cycles run on the shift clock, and neither
       signed-off mode holds a capture edge. The integration notes say so, and the
       known weaknesses list it.
     -
   * - TR-4
     - The integration notes gave the guard's rule a second time, and the plan still
       said ``csb0`` and ``csb1`` keep their release 1.3 logic.
     - minor
     - The rule stands in the interface alone, and the plan describes the ``csb1``
       term.
     -

The power review found sound: the enable timing of every gated group and the read
latency (request at r, ``ev_data`` at r + 4), the gate and flop counts, the page
tables' values in every cycle, back-pressure, which never reaches a gate's latch, a
bank written and read in one cycle, scan shift and test capture with
``test_mode | scan_en`` on every gate, the first cycle after each reset, and the
gates' freedom from glitches.

The speed grade review found sound: the registered hit, the pending flag and the
energy tap in the functional mode against release 2.0 (first cycle after reset,
channel enable, filter restart, count wrap, settings written at a block's end, a tap
index clamped to 15), the reset copies' common release edge and their test-mode
bypass, the port budgets against the 50% limit, the crossing from ``clk_sample`` to
``pclk``, the skew target of 3.75% of the period, the power scaling (117.64 mW,
12.36 mW to spare), the cell count under 74,000, the macro's minimum period and
pulse width, the throughput cycle counts and the power grid's reserve.

The compact outline review found sound: the outline's sums and area, the macro places
and the grid snap, the pin counts on their edges (49 APB inputs below the lower row and
34 outputs above the upper one), the inner channel's and the column channel's tracks
against release 3.0's demand, the met4 pitch and the static drop, the reset tree's
split (12 x 369 + 20 x 368 loads), the distances to the far banks, the spare band line
and room, and the power figures.

The low-power clock review found sound: the trunk stages (0.17 to 0.19 ns each, edges
at most 0.139 ns on ``clk_sample`` and 0.185 ns on ``pclk`` at ss, an even count on
every run), the answer gate and its seven copies (setup +3.91 ns or more at ss, hold
+0.55 ns or more at ff) and the channels' line gates, every copy's enable and test
enable traced to its original's drivers, hold at ff (+0.138 ns at worst), the macro
read and write paths (+2.55 and +4.28 ns), the Liberty energies and the flops' clock
energy against slew, and the expected figures against the trial.

The review of release 5.1's mends found sound: the readout's hold through stalls of
0, 1, 2 and more cycles at word 15 and at an event's last word with another linked
behind, a stall that ends in the cycle the hold is loaded (the stream stays gapless and
the drain at 4 cycles), completions and direct starts during a stall, the lookup
shared with the walker, which yields in the cycle a page is freed; the seen flags
against done pulses before, in and after the hit cycle; and the assertions, each of
which judges state that starts from a reset.

The review of release 5.2's capture guard found sound: the guard on every capture
edge and on consecutive capture edges of all eight banks (an 8-bit compare per bank
against the shared read row), both selects high at every edge with ``scan_en`` high,
a reset applied in test mode, which clears the write valid and the read request, the
macro clock gates open on every test-mode edge, the write port never reading, and the
functional behaviour unchanged with ``test_mode`` and ``scan_en`` low.

The first review also worked these through and found them sound: the bank map and the
slot schedule over every phase, no row read and written in one cycle after a page is
reused, the read latency, a 32-sample event leaving in 20 cycles with no idle cycle at
the page link, the macro's half-cycle read data, the page-link lookup, the port
budgets, hold at the fast corner, the clock-tree span and the static IR drop.

Status of the runs
------------------

- DR-4 and DR-9 were run on the placements at depths 24 and 16 (run records *First
  placement, depth 24* and *Placement at depth 16*), and the routing by zone is in
  *Cactus-PPU plan* (Routing). The read request reaches the far banks with more than
  half a cycle of slack at placement, so the repeater stage is not needed. No 100 um
  bin of the centre zone is above the flow's limit of 70%. Global routing at full
  capacity overflows in no zone on either outline, and the routed block at depth 16
  passes the sign-off slack check.
- DR-7 passes. The early sign-off run passes the sdc check on the synthesized
  netlist at depth 24 and on its placed design.
- DR-10 passes. On the routed block at depth 16 the sign-off electrical check passes
  on every net, ``dout1`` included, and the placement check passes with the taps in
  the halos.
- For DR-11 the whole block was synthesized at depths 16, 24 and 32 (run record
  *Synthesis at energy-filter depths 16, 24 and 32*). The energy line costs about 30
  cells and 16 flops per entry and channel, below the 45 cells planned, but the
  fixed logic of several units is well above the plan.
- ``+test=regs`` sweeps a ``TRACE`` write across a trigger on four channels. On an
  earlier RTL it found hits dropped with the store empty (6 of 192 triggers),
  because the reservation size followed the trace length one cycle late. The page
  manager now takes the size from the register file (*Cactus-PPU plan*, Page
  protocol).
- The sign-off bench run after that change passes all eleven testbench runs of the
  table. It measures a drain latency of 4 cycles, no idle cycle at a page link, 20
  cycles for a 32-sample event and 4 sample words per cycle while all eight channels
  capture, and ``+test=drop`` sees no free page left at the first drop.
- The clock-domain crossing check of SR-4 passes on the routed layout in every whole
  sign-off run since the first.
