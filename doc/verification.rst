Cactus-PPU verification notes
=============================

The bench is judged by mutants as well as by coverage. On release 1.0's RTL, on the
patched RTL of releases 1.1 and 1.2 and on release 1.3's alike, 30 of 30 mutants over
all modules and 18 of 20 in control logic are caught. The figures are those of release
1.0's release run (``runs/release_1_0.rst``), of the functional ECO run on the patched
RTL (``runs/eco_1_1.rst``) and of release 1.3's closing run (``runs/metal_1_3.rst``),
and CI runs the mutants of release 1.0's and release 1.3's RTL again (README, Test
command). Release 1.3's new flop ``overdue`` is held to the setup sweep of
``+test=rst_phase``, and sign-off plants release 1.2's bridge back into release 1.3's
copy as a fault, which that sweep catches.

On the machine of release 1.3's release run the command's proof that sets mutant 93
aside stopped undecided, so the mutant was simulated and survived, and the control
figure was 17 of 20 (``runs/release_1_3.rst``). It is listed in *Cactus-PPU known
weaknesses*, Store and coverage. No test at the ports can see it, as shown below.

On release 2.0's RTL, 30 of 30 mutants over all modules are caught (2 more proved
equivalent and 1 set aside) and 18 of 20 in control logic (3 more proved equivalent
and 1 set aside), and the runs cover 99.1% of the lines (984 of 993) and 98.3% of the
branches (393 of 400). Sign-off set mutant 93 aside this time. The two control
survivors are mutant 113, the multiplicity mutant of the earlier releases drawn again,
and mutant 95 in the page manager's free list, which release 2.0 adds. Neither can be
seen at the ports, as shown below.

Surviving mutants
-----------------

Four mutants have survived. The energy-done mutant did so in releases 1.0 to 1.3, the
multiplicity mutant in releases 1.0 to 2.0, mutant 93 in release 1.3 and mutant 95 in
release 2.0. None can be told from the design at the ports by any input sequence that
the specification allows, and all four stay listed.

``ch_energy``, the energy-done flag of channel 0 never reset
    The flag is read only by the capture's ``energy_seen_q``, which its own reset holds
    at 0 while ``rst_n`` is low. ``reset_sync`` releases ``rst_n`` two ``clk_sample``
    edges after ``rst_sample_n`` rises, so at least one edge falls inside the reset. At
    that edge the trigger is in reset, so there is no start, the filter is idle, and the
    flag's next value is its default 0 in both designs. From then on the two designs
    hold the same state.

    In ``test_mode`` the reset comes straight from the port and may hold no edge. The
    flag can then be 1 for one cycle while the capture is idle, but it is read only in
    the settle state, which needs a hit, and a hit reloads ``energy_seen_q`` from the
    flag, which is 0 by then.

``ch_capture``, channel 6's multiplicity register loaded in every cycle
    The mutant loads the register in every cycle instead of only with the coincidence
    decision. The register is read only into header word 0, written in the header
    state. The decided multiplicity is the count of ``seen``, which changes only at a
    captured hit or while the decision is pending, and the pending flag clears at the
    edge after the decision.

    The header state is reached only after the decision, and the channel's dead time
    covers the header write, so no new hit is captured in between. The RTL asserts this
    twice (``ppu_channel`` and ``ch_capture``), and the assertions hold in every run.
    In every header cycle the register therefore equals the decided value in both
    designs.

    Release 2.0 clocks the coincidence unit's pending hits through a gate that opens
    on any trigger or pending hit. The count of ``seen`` changes only at a captured hit,
    which needs a trigger, or while its hit is pending, so the gate drops only edges at
    which those registers hold, and the argument stands (mutant 113).

``ch_capture``, entry 4 of channel 2's staging buffer loaded at every pop that packs (mutant 93)
    In the staging buffer's loop the step for entry 4 has its compare ``fill_q == 5``
    held at 1, so at every edge with both ``pop`` and ``pack`` entry 4 takes the new
    sample pair. In the design that branch never loads entry 4, because ``pack`` needs
    ``fill_q`` below 5.

    After such an edge the fill is at most 4, so entry 4 is not in use. An entry comes
    into use only by the write at the tail, which both designs make alike, and a pop
    moves unused entries only into places that are unused after it. Every entry below
    ``fill_q`` therefore holds the same word in both designs. The fill stays within 0
    to 5, because a pop needs ``wr_ack``, which the store gives only with ``wr_valid``.
    The unused entries differ, and they reach ``wr_data`` while the buffer is empty
    and ``wr_valid`` is low. In release 1.3 the store then loads them into the bank's
    write register and onto the data pins of a deselected macro port, which is the
    case that sign-off sets aside as a macro's pins while idle. In release 2.0 that
    register is clocked only for a write and during the sample reset, when the port is
    deselected as well.

    We checked the argument with the equivalence check on channel 2's capture, the
    mutated copy against the unchanged one, from reset, with registers free,
    ``wr_data`` compared only while ``wr_valid`` is high and ``wr_ack`` given only with
    ``wr_valid``. Both releases' captures are equivalent (36 s and 64 s). The same check
    fails at once on a copy whose entry 0 is loaded the same way, which corrupts a word
    in use. With registers paired the check stays undecided on entry 4 alone.

``ppu_page_mgr``, entry 99 of the free list written at every put into its group (mutant 95)
    Release 2.0 clocks the free list in groups of four entries, and only the group that
    holds the tail sees an edge at a put. The mutant holds the select of the group's
    last entry at 1, so a put with the tail at entry 96, 97 or 98 also writes the page
    into entry 99, one to three places ahead of the tail. The put at entry 99 then
    writes it again, so the list that is read is unchanged unless entry 99 still held
    a listed page from the lap before. That takes 125 or more pages on the list, since
    the live entries run from the head to the tail. Every channel holds its idle page
    or the pages of its event from the first allocation after the reset on, so the list
    holds at most 120 of the 128 pages, and the mutant never changes a listed page.

    The locked testbench comes close to that limit. In the regs run the list takes 998
    pages back, almost eight laps, eight of the twelve runs fill it to 120 pages, and
    at the 69 puts with the tail at entry 96, 97 or 98 it held up to 119.

Release 2.0 against release 1.3
-------------------------------

Release 2.0 adds clock gates and must keep release 1.3's function at every port,
cycle for cycle. We run both RTLs side by side under the locked testbench, which is
left as it is, so the stimulus is exactly that of its own runs.

Release 1.3's RTL is taken from git at f5f08bea831990b120194b18e0154aaffbeaad60, where
its patches were folded into ``rtl/``. Each copy has every module renamed with a prefix
(``r13_`` and ``r20_``) in declarations and instances, the kit cells and the store
macro apart. A wrapper named ``ppu`` (``tests/lockstep/ppu_lockstep.sv``) with exactly
the top's ports drives both copies from the same inputs and passes release 2.0's
outputs to the testbench. It compares the outputs as follows.

- Every output is compared at every rising and falling edge of ``clk_sample`` and
  ``pclk``, once as the edge arrives, before any register has taken it (the values
  held just before the edge), and again 1 ps after it. A change of either reset port
  is followed by one more comparison 1 ps later, because the resets act between edges.
- Values are compared in four states. An x on one side against a value on the other
  is a difference, and equal x's agree.
- The outputs of a domain are compared from the first rising edge of its clock at
  which its reset port is low: ``ev_data``, ``ev_valid``, ``ev_last`` and ``trig_out``
  on ``clk_sample`` with ``rst_sample_n``, ``prdata``, ``pready`` and ``pslverr`` on
  ``pclk`` with ``presetn``, and ``scan_out`` once both have started. The resets assert
  at once, so by then every register behind the outputs holds its reset value in both
  copies. Before that both hold power-up values, which the testbench does not judge
  either. Later resets stay under comparison.
- The first ten differences are reported with the output, the time, the comparison
  point and both values, and all are counted. The summary gives the count of
  differences and of comparisons.

``make lockstep`` runs the twelve runs of ``design.json`` and passes only when each
ends with BENCH PASS, exit status 0 and no difference in a nonzero number of
comparisons. ``make lockstep-bad`` shows release 2.0's ``ev_valid`` one
``clk_sample`` cycle late for one cycle, from the first change after 20 us of the
workload, and passes only when that run fails with a difference on ``ev_valid``. The
figures below are from the RTL with the gates in.

.. list-table::
   :header-rows: 1

   * - run
     - comparisons
     - differences
   * - workload
     - 327,320
     - 0
   * - simultaneous
     - 301,592
     - 0
   * - drop
     - 226,968
     - 0
   * - pretrig
     - 127,128
     - 0
   * - stall
     - 271,256
     - 0
   * - coinc
     - 699,144
     - 0
   * - link
     - 501,656
     - 0
   * - pileup
     - 1,213,816
     - 0
   * - rst_sample
     - 1,159,112
     - 0
   * - rst_phase
     - 7,979,544
     - 0
   * - rst_apb
     - 414,920
     - 0
   * - regs
     - 1,924,024
     - 0
   * - workload with the planted delay
     - 5,343,576
     - 6, the first at 23,541 ns

The twelve runs take about a minute in series at four threads.

The equivalence check covers what the testbench may not reach, unit by unit. Each unit
of release 2.0 is synthesized alone with the flow's settings and proved against
release 1.3's RTL of the unit, registers paired and clock gates read as enables, with
a ``test_enable`` input that release 1.3's unit lacks held low (``make equiv-release``).
The flow's netlist keeps no unit borders, and the whole of it left the check undecided
after ten minutes.

.. list-table::
   :header-rows: 1

   * - unit
     - registers paired
   * - ``ppu_page_mgr``, ``ppu_readout``, ``ppu_regs``, ``ppu_apb``
     - equivalent
   * - ``ppu_channel``, each of channels 0 to 7
     - equivalent
   * - ``ppu_coinc`` as the channels use it
     - equivalent
   * - ``ppu_coinc`` alone
     - differs from reset at ``dec_accept`` while ``dec_valid`` is low
   * - ``ppu_store``
     - differs at the macro clock pins and the gated bank and capture registers

The coincidence unit alone differs only in decision fields outside the cycle of
``dec_valid``, which the capture never reads, and where ``hit_captured`` is set without
``trig`` of the same channel, which the channel never drives. A wrapper that states both
(``tests/lockstep/ppu_coinc_seen.sv``) is proved instead. The store and the top level,
whose instances gained the ``test_enable`` pins, are left to the lockstep comparison.

Release 3.0 against release 2.0
-------------------------------

Release 3.0 is the 100 MHz grade of release 2.0 and must keep its function at every
port, cycle for cycle. The lockstep comparison above now runs release 2.0's RTL from
git at ef385f73336d07ac8587f82d0c49a108ceba5936 (prefix ``r20_``) beside the current
RTL (``r30_``), with the same rules, and every run of the bench takes the period of
``design.json``, 10.0 ns, as sign-off's runs do. The bench's own default period is
13.333 ns, so a run without it would have compared the grade at 75 MHz.

.. list-table::
   :header-rows: 1

   * - run
     - comparisons
     - differences
   * - workload
     - 324,200
     - 0
   * - simultaneous
     - 300,520
     - 0
   * - drop
     - 243,400
     - 0
   * - pretrig
     - 136,360
     - 0
   * - stall
     - 271,880
     - 0
   * - coinc
     - 679,400
     - 0
   * - link
     - 488,200
     - 0
   * - pileup
     - 1,269,320
     - 0
   * - rst_sample
     - 1,334,776
     - 0
   * - rst_phase
     - 8,740,776
     - 0
   * - rst_apb
     - 496,456
     - 0
   * - regs
     - 2,015,416
     - 0
   * - workload with the planted delay
     - 5,026,920
     - 4, the first at 20,335 ns

The units whose registers still pair are proved equal to release 2.0's with registers
paired (``make equiv-release``): the readout, the register file, the bridge, the
store, the coincidence unit alone and as the channels use it. The page manager and the
channels hold registers that release 2.0 lacks (the registered pending flag, the
registered hit and its copy, the energy tap), which have no partner, and the check
stops on them as unmatched (``equiv-release-bad`` claims the page manager and fails
so). They are covered by the lockstep on all twelve runs and by three assertions in
the RTL that hold each new register to the expression it replaces in every cycle
(``hit_q == trig && !busy``, ``tap_q`` against the tapped line entry,
``events_pending_q`` against a nonzero waiting count). A failing assertion stops the
run. The top level, whose reset now comes from eleven copies of the release stage, is
left to the lockstep comparison as before.

Release 3.0's RTL is release 2.0's, and the bench now runs at 10.0 ns. Sign-off's
draw is the same, and so are its verdicts: 30 of 30 mutants over all modules caught
(2 more proved equivalent, 1 set aside) and 18 of 20 in control logic (3 more proved
equivalent, mutant 93 set aside), with 95 and 113 surviving as in release 2.0. The runs
cover 99.1% of the lines (984 of 993) and 98.0% of the branches (392 of 400), one
branch fewer than at 13.333 ns.

The survivors got a better test, an extra bench of the same top
(``tests/ppu_pages_tb.sv``, written from *Cactus-PPU interface*), which sign-off runs
for mutants and coverage. Every channel's converter input carries a ramp with the
timestamp at the edge count, so each stored word names the edge it came from, and
every header and sample word of every event is checked against the inputs, with the
event order per channel, ``FREE_PAGES``, ``HITS``, ``DROPS``, ``ACCEPTED`` and
``REJECTED``.

- ``+test=pages`` enables channel 0 alone with one-page events and holds batches of
  1 to 117 events in the store with ``ev_ready`` low, 969 events in all, so the free
  list laps nearly eight times at its fullest. ``FREE_PAGES`` reads 120 with one
  channel enabled as with eight, because every channel holds its idle page from the
  reset on, and the list held at most 119 pages at the 21 puts with the tail at
  entries 96 to 98, where mutant 95 needs 125. A copy that never writes entry 99 fails
  the run (an event never leaves), and the copy with mutant 95 passes it.
- ``+test=multiplicity`` changes everything that could reach channel 6's header
  between its coincidence decision and the header's write: other channels' hits, a
  pileup on channel 6, ``ext_valid`` just after the window, new coincidence settings
  and the channel's enable. The header keeps its decided multiplicity and validation,
  with and without mutant 113, as argued above.

Neither survivor is caught, which agrees with the arguments above. Both runs take
about 2 s in the sign-off bench's simulator and 3 to 4 s in the project's.

Release 4.0 against release 3.0
-------------------------------

Release 4.0 is release 3.0's design in the compact outline and must keep its function
at every port, cycle for cycle. Its RTL is release 3.0's, file for file: the reset
release is a buffer tree that the flow builds (*Cactus-PPU plan*, Compact outline), not
a change to the RTL, so no unit gains or loses a register. The lockstep comparison now
runs release 3.0's RTL from git at af2c7b15320d2591d9d755b126e9c15889653441 beside the
current RTL on all twelve runs of the bench at 10.0 ns, with the same rules as above.

.. list-table::
   :header-rows: 1

   * - run
     - comparisons
     - differences
   * - workload
     - 324,200
     - 0
   * - simultaneous
     - 300,520
     - 0
   * - drop
     - 243,400
     - 0
   * - pretrig
     - 136,360
     - 0
   * - stall
     - 271,880
     - 0
   * - coinc
     - 679,400
     - 0
   * - link
     - 488,200
     - 0
   * - pileup
     - 1,269,320
     - 0
   * - rst_sample
     - 1,334,776
     - 0
   * - rst_phase
     - 8,740,776
     - 0
   * - rst_apb
     - 496,456
     - 0
   * - regs
     - 2,015,416
     - 0
   * - workload with the planted delay
     - 5,026,920
     - 4, the first at 20,335 ns

For release 4.0 every unit was proved equal to release 3.0's with registers paired:
the page manager, the readout, the register file, the bridge, the store, the
coincidence unit alone and as the channels use it, and the eight channels, 15 proofs
in all.

Sign-off's mutants and coverage ran on release 4.0's RTL in run 6's whole sign-off
(run record *Release 4.0: compact outline*) with the verdicts of release 3.0: every
mutant over all modules caught, 18 of 20 in control logic with 95 and 113 surviving,
and 99.1% of the lines and 98.0% of the branches covered. The survivors are the ones
argued above, and the extra bench of the page protocol and the coincidence decision
runs with the sign-off bench as before.

The macro clock check runs on the RTL and on release 4.0's final netlist (``make
macro-clock-check``, ``make macro-clock-check-netlist``), whose bad twin with bank 3's
read gate enabled by the port select alone must fail. On the workload, stall and
rst_sample runs the 6,320, 4,032 and 5,810 port accesses are each followed by an edge
on both, and the bad twin fails at bank 3's read port alone.

Release 5.1 against release 5.0
-------------------------------

Release 5.1 mends four faults of the RTL that releases 1.0 to 5.0 share, and each has a
test in an extra bench of the same top, written from *Cactus-PPU interface* with its
own model of every header and sample word, the counters and ``STATUS``. Sign-off runs
both benches for mutants and coverage.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - on release 5.0's RTL
     - on release 5.1's RTL
   * - a rejected event keeps its pages while the stream is stalled before a page
       link or after an event's last word
     - ``tests/ppu_readout_tb.sv``, ``+test=stall_return``: four events wait, the
       link block stops after 8 to 13 or 32 to 38 words, and a rejected hit must give
       its pages back within its 106-sample dead time
     - ``FREE_PAGES`` one low after the dead time, after 11 and after 35 words
     - pass, 52 events
   * - assertions fire in scan shift
     - ``tests/ppu_readout_tb.sv``, ``+test=scan_shift``: 50 us of random
       ``scan_in`` at 50 ns with events waiting, then both resets and eleven hits
     - ``a_event_length`` fails
     - pass, 10 events
   * - a hit takes the done pulse of its channel's last dropped hit
     - ``tests/ppu_channel_tb.sv``, ``+test=dropped_hit``: the second hit lands 8
       samples before to 8 after the dropped hit's final energy, with pileups after
       it, 94 cases with D of 1, 2 and 4
     - energy 0 and no ``PILEUP`` when the hit cycle is the final cycle, 8 errors
     - pass, 332 events
   * - an ``ENERGY`` write during an event stretches it past its dead time
     - ``tests/ppu_channel_tb.sv``, ``+test=settings_change``: K changed inside the
       gap five times and D while the rise is summed three times, with the channel
       disabled, then a second and a third trigger
     - ``a_hit_while_open`` fails, one page lost a sequence
     - pass
   * - a dropped hit's measurement keeps its settings after an ``ENERGY`` write
       (review finding RR-1, in the first mended RTL)
     - ``tests/ppu_channel_tb.sv``, ``+test=dropped_settings``: 32 cases over five
       setting pairs, the write early, in the gap, in the sum and near the end of the
       dropped hit's measurement, a captured trigger at the limit of exactness or up
       to 3 samples after it
     - passes on release 5.0's RTL, which keeps no settings; on the first mended RTL
       (8cc27be) 15 wrong energies
     - pass

The first four runs fail in the same way on release 1.0's and release 1.3's RTL. Release 5.1's
RTL passes the twelve locked runs, both runs of the page bench, and the lockstep
comparison with release 3.0's RTL on all twelve runs with 0 differences, so no run of
the locked bench reaches a mended case. The page manager, the register file, the
bridge, the store and the coincidence unit alone and as the channels use it are
proved equal to release 3.0's with registers paired (``make equiv-release``, 6
proofs). The readout and the channels now hold a looked-up page and a measurement's
settings that release 3.0's lack, and are left to the lockstep and the benches. ``make
equiv-release-bad`` plants a walker that ends on the wrong page in the page manager
and fails on it.

In ``test_mode`` every clock gate of the RTL is open, so the gated registers take every
edge, and the registers of the netlist hold scanned-in state until the next reset. The
state that the assertions check has no meaning there, and they are checked in
functional use only.

Sign-off's mutants and coverage on release 5.1's RTL, with the three extra benches,
keep release 3.0's draw and verdicts: 30 of 30 mutants over all modules caught (2 more
proved equivalent, 1 set aside) and 18 of 20 in control logic (3 more proved
equivalent, mutant 93 set aside), with 95 and 113 surviving as argued above. The runs
cover 99.1% of the lines (1,002 of 1,011) and 98.5% of the branches (407 of 413), and
the locked bench alone, which binds at a release, 99.1% and 97.6% (run record
*Release 5.1*, run 3's recording sign-off).


Release 5.2 against release 5.1
-------------------------------

Release 5.2 mends one fault that releases 1.0 to 5.1 share: in a capture cycle the
scan-loaded state could select one row of a store bank on both ports. The test is a
run of the readout bench, ``+test=capture_collision``, written from *Cactus-PPU
interface* (Ports) with the store model's row check on. It forces the scan-loaded
state into the store's write registers and the readout's read request between shift
edges, checks that state at every bank's ports before each capture edge, and checks
the store after it.

.. list-table::
   :header-rows: 1

   * - run
     - on release 5.1's RTL
     - on release 5.2's RTL
   * - ``+test=capture_collision``: 300 shift edges with six events waiting, then 13
       capture edges 24 shift edges apart: a known word written to row 40 and read
       back, eight edges at which every bank writes and reads one row (152, 3, 61,
       97, 118, 190, 224, 255), two edges at which half of the banks do so and each
       bank of the other half writes the read row with one bit flipped, every row bit
       once; 300 more shift edges, both resets asserted while ``test_mode`` is high,
       then ten accepted events and one rejected one, every word checked
     - ``store bank ppu_readout_tb.dut.u_store.u_bank0.u_macro: row 152 read and
       written in one cycle``, 72 such errors in the project's simulator; sign-off's
       simulator stops at the first
     - pass, 10 events after the reset, under a second in either simulator

Copies of the guard that ignore any one row bit, the write select, or all of the
compare (``same_row`` inverted) fail the run. The run reaches inside the design, so it
is built only with ``STORE_PROBES`` and run by ``make sim-capture``, in CI and in the
own checks of ``make signoff``. ``make sim-capture-bad`` runs it on release 5.1's RTL,
where it must fail through the row check. Sign-off's mutant check builds each extra
bench against a flattened copy of the design, where a bench that names ``dut.u_store``
does not build, and its first whole sign-off on the mended RTL failed on that.

In the functional mode the guard is held off by ``test_enable``, so the function at
every port is release 5.1's. The lockstep comparison with release 3.0's RTL passes on
all twelve runs with 0 differences, and the store alone is proved equal to release
3.0's with registers paired and ``test_enable`` held low (``make equiv-release``, 6
proofs).

Sign-off's mutant draw changes with the new lines. On release 5.2's RTL 30 of 30
mutants over all modules are caught (2 more proved equivalent, and mutant 5,
``same_row`` of bank 3 inverted, set aside by the command's rule for scan-mode logic)
and 19 of 20 in control logic (3 more proved equivalent, and mutant 112, ``same_row``
of bank 4 inverted, and mutant 93 set aside). Mutant 108,
the guard inverted, is caught by ``+test=pretrig``, because it deselects the read port
in functional use. Mutant 95 survives as argued above, and mutant 113 is no longer
drawn. The runs cover 99.1% of the lines (1,002 of 1,011) and 98.5% of the branches
(407 of 413), and the locked bench alone 99.1% and 97.6% (run record *Release 5.2*,
run 3's recording sign-off). The two scan-mode
mutants are caught by the capture run, which sign-off does not build.
