Release 5.1
===========

Release 5.1 is release 5.0 with four faults of the RTL mended, laid out from the RTL by
release 5.0's flow and signed off with static IR drop held to the block's 0.5% a rail.
This record has the faults and their tests, the first layout and its sign-off, the
review finding that reopened the RTL, the second and third layouts, the third being
the release, its release run and the figures against release 5.0.

Faults and tests
----------------

Each fault has a run in one of two new extra benches of the same top, written from
*Cactus-PPU interface* with a model of every header and sample word. Each run was
first run on release 5.0's RTL, where it fails, and then on the mended RTL, where it
passes, in the project's simulator and in sign-off's. The same runs fail on release
1.0's and release 1.3's RTL, so every release up to 5.0 has the four faults.

.. list-table::
   :header-rows: 1

   * - run
     - release 5.0's RTL
     - release 5.1's RTL
   * - ``ppu_readout_tb``, ``+test=stall_return``
     - ``BENCH FAIL ... stall after 11 words: FREE_PAGES reads 107 107 samples after
       the rejected hit, expected 108 by the end of its dead time of 106``, and after
       35 words 109 for 110
     - BENCH PASS, 52 events, 0.4 s
   * - ``ppu_readout_tb``, ``+test=scan_shift``
     - ``Assertion failed in ppu_readout_tb.dut.u_readout.a_event_length``
     - BENCH PASS, 10 events, 0.25 s
   * - ``ppu_channel_tb``, ``+test=dropped_hit``
     - ``header word 0 62c2971c, expected 62d2971c`` and ``header word 1 00000000,
       expected 0000124d`` (8 errors)
     - BENCH PASS, 94 cases, 332 events, 1.8 s
   * - ``ppu_channel_tb``, ``+test=settings_change``
     - ``Assertion failed in ... u_capture.a_hit_while_open``; without the stop,
       ``STATUS`` 0x77 after the first sequence
     - BENCH PASS, 0.35 s

Times are sign-off's simulator. The causes and mends (commit 8cc27be):

- The readout held the next-page lookup for the whole of a stall on ``ev_ready`` when
  its next request was the first word of a page or the first word of a linked event,
  and the walker, which shares that lookup, stood still. The readout now keeps the
  page that it looked up in a hold register and gives the lookup back until it
  issues. ``ev_ready`` still enters only the request enable.
- The capture's seen flags were set by a done pulse in the hit cycle, which belongs
  to the measurement of the channel's last dropped hit. A hit now clears them first.
  Only the hit in the cycle in which the dropped hit's energy is final, with a
  decimation of 4, gave a wrong event; the sweep of 8 samples either side of it and
  the other decimations pass before and after the mend.
- The energy unit read ``RISE`` at the end of its gap and ``DECIM`` for every block,
  while the dead time came from the settings of the hit cycle. A measurement now keeps
  ``DECIM``, ``RISE``, ``FLAT``, ``DECAY`` and the polarity of its trigger.
- Every assertion is now checked in functional use only.

The twelve locked runs, both runs of the page bench and the lockstep comparison with
release 3.0's RTL (12 runs, 0 differences) pass on the mended RTL, so the locked bench
reaches none of the mended cases.

Run 1: the first mended RTL
---------------------------

``make gds route_picture spare-netlist`` on the RTL of 8cc27be, from an empty
``build/`` at four threads, took 667 s. Synthesis gave 62,870 cells, 15,795 of them
registers, against release 5.0's 15,539 scan flops: the 256 new registers are the
readout's hold (8) and the eight energy units' kept settings (31 each). Global route
left 0 tracks over capacity and 974 over the layer margins (release 5.0 875), the
routed block 0 router and 0 antenna violations, and the ECO round +0.255 ns of setup
and +0.114 ns of hold in the flow's timing.

The first whole sign-off (``signoff run`` into its own folder, 6 jobs, 2,676 s)
passed every check but ``record``::

    FAIL  record       21 of 23 items passed, 0 s
            fail excepted_endpoints: 26686, recorded as 26166 (within 0.02)
            fail setup_slack_ns: 0.20991, recorded as 0.48212 (within 0.2)
    SIGNOFF FAIL ppu_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Both figures had moved with the design and were read before recording them. The
worst setup path had become a crossing from the bridge's held address
(``u_apb.req_addr[3]``, on ``pclk``) into a register file counter
(``u_regs.rejected[7]``), under the crossing bound of one period: 9.162 ns of data
against 9.372 ns required, through the counter's adder and two hold buffers of the
counter's own hold repair. Release 5.0's worst, the reset release into a channel's
delay line, had +1.685 ns of recovery. The reset bound covered 520 more endpoints,
about twice the 256 new registers, which have an asynchronous reset and are counted
in both modes; no exception was added or changed.

``make signoff-run SIGNOFF_FLAGS=--record`` then passed (SIGNOFF PASS, 29 passed, 111.31
mW, setup +0.210 ns, hold +0.125 ns, static drop 0.96 mV at ss) and every own check
passed on run 1's build. The release run of that commit (0e6bec4) was stopped in its
sign-off when the review below found RR-1; nothing of run 1 is released.

Review and the second RTL
-------------------------

The mends were reviewed from the requirements, the plan and the interface alone
(*Cactus-PPU design review*, RR-1 to RR-3). RR-1 was serious: a dropped hit starts the
energy measurement too, and with every measurement keeping its settings, the line's
blocks kept a dropped hit's decimation after an ``ENERGY`` write to the disabled
channel, so a captured trigger that the interface gives an exact energy was measured
over blocks of the old length. Commit dd2e357 keeps the settings for a captured hit's
measurement alone, and ``+test=dropped_settings`` in the channel bench covers it: on
8cc27be's RTL it gives 15 wrong energies (the first ``header word 1 ffffcaaf, expected
00001aa1``), on dd2e357's it passes in 0.9 s. RR-2 and RR-3 corrected two statements
of the plan.

Two attempts at the second layout stopped in the flow, and the flow was mended:

- Synthesis of dd2e357 drives the test-mode mux of the reset release from an
  inverter of ``test_mode``, and the reset tree's walk, which passed only a select on
  the ``test_mode`` net itself, stopped there (``reset tree: no release net has more
  than 600 loads``). The walk now passes a select driven through an inverter or a
  buffer (b838306).
- Global placement's repair then sized a held buffer of the release into a
  ``bufbuf_16``, which the walk did not pass, so its net kept the placement hold, no
  repair reached it, and the ECO round stopped on 33 pins at 1.10 ns of slew. The walk
  now passes the ``bufbuf`` and ``clkinvlp`` families, and the release lifts every hold
  (3e7be1b).

Run 2 finished in 575 s: global route left 816 tracks over the layer margins, and the
ECO round +0.231 ns of setup and +0.129 ns of hold in the flow's timing. Its whole
sign-off with ``--record`` was stopped after the slack check::

    FAIL  slack        44 of 45 items passed, 748 s
            fail setup/func/ss_100C_1v60: -0.006495 ns (at least 0), u_apb.req_addr[2]$_DFF_P_/Q to u_regs.ack_rdata[9]$_DFF_P_/D; 1 of 32297 endpoints miss, by 0.006495 ns in all

The path is a crossing from the bridge's held address into the register file's read
data, bounded at 10 ns: 9.746 ns of data against 9.740 ns required. On the address net
stood a 0.86 ns delay cell (``hold17554``, dlygate4sd1_1) and a second hold buffer,
which served the shift mode alone. There both clocks are one 50 ns clock, and the hold
check of the ``clk_sample`` flops' data inputs took the gap between the two trees,
about 1.5 ns at ss, into the crossing. While shifting every flop takes its scan input,
and the chains pass from ``clk_sample`` flops to ``pclk`` flops only, so no path from
``pclk`` to ``clk_sample`` carries data in that mode. Commit 2d75d65 drops that hold
check from the shift constraints; setup in the shift mode and the functional bound
stay. The constraints enter the layout at the tree stage.

Run 3: the release layout
-------------------------

Run 3 is run 2's database from the tree stage on, with the new shift constraints
(``make gds route_picture spare-netlist``, 523 s). Synthesis of dd2e357 gave 62,844
cells, 15,803 of them registers (the eight ``kept_q`` flags added). The stages read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - after the tree and its repair
     - +0.180
     - +0.150
     - 305 clock gates, 107 of them copies, 289 at their registers
   * - global route
     - +0.186
     - +0.148
     - 0 tracks over capacity, 641 over the layer margins (run 2 816, release 5.0 875)
   * - detailed route
     - +0.226
     - +0.128
     - 0 router and 0 antenna violations
   * - ECO round
     - +0.261
     - +0.131
     - two rounds, 236 new or resized cells, 0 pins over 0.7 ns
   * - skew repair
     -
     -
     - 15,734 clock pins, 3.356 to 3.657 ns, skew 0.301 ns; no cell stepped

The layout picture is ``runs/route_release_5_1.png``. ``make signoff-run
SIGNOFF_FLAGS=--record`` at 12 jobs gave, and wrote to ``runs/signoff.csv`` (commit
3be7f07, the release commit)::

    PASS  slack        45 of 45 items passed, 662 s
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 2147 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=64641 ... cell_area_um2=9.1693e+05 wire_length_um=4.7118e+06 power_mw=111.35 period_ns=10 setup_slack_ns=0.28791 hold_slack_ns=0.13537 timed_endpoints=88901 exceptions=13 excepted_endpoints=27713 max_delays_ns=30
    SIGNOFF PASS ppu_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now inside a channel: the dead-time count through the hit into
the energy unit's choice of kept or current settings and on to the filter's tap index
(+0.288 ns). The crossing of run 2 has +0.597 ns without its hold buffers, and the
page-link lookup into the read request +0.517 ns with the readout's hold register in
it (``make handoff_reports``). The shift mode's new exception adds one to the count of
exceptions, and 27,713 endpoints stand under one against run 1's 26,686.

The own checks on run 3's build and this sign-off's parasitics all passed but one bad
twin: the planted fault of ``macro-clock-check-netlist-bad`` could not find bank 3's
read gate (``netlist fault: no driver of clknet_leaf_0_u_store_u_bank3__033_``),
because this tree drives the macro's read clock from a clock inverter and the planter
walked back through buffers alone. Commit 7020beb lets it pass clock inverters; the
bad twin then fails at bank 3's read port alone, as it must. The results:

- floorplan on the finished layout: 28 passed, 1 not judged (utilization after
  placement, 65.3%); chains of 1,975 and 1,976 flops;
- the synthesized netlist equal to release 5.1's by its hash;
- IR drop at ff 7 of 7 at the default of 0.5% (2.22 mV on VDD, 1.30 mV on VSS); clocks
  at ss 9 of 9 (``clk_sample`` register skew 0.302 ns, registers 3.408 to 3.710 ns,
  banks 3.524 to 3.690 ns, 305 gates each with its sinks, ``pclk`` 1.427 to 1.525 ns)
  and at ff 9 of 9 (0.131 ns); outline 6 of 6;
- spare report: 95 full clusters, reach 138.67 um (limit 150 um);
- pin edges and order against release 3.0's record: 4 of 4; layout record against
  release 4.0's: outline, keep-outs, 8 macros, 138 straps and 300 pins as recorded;
- macro clock check on the RTL and the final netlist: 6,320, 4,032 and 5,810
  accesses, each followed by an edge;
- lockstep with release 3.0's RTL: 12 passed, 0 differences; the six claimed units
  EQUIVALENT with registers paired;
- scan shift PASS through the 8 chains (0 mismatches, store selected in 0 of 3,968
  cycles); reset run PASS (0 unknown control values in 216 ``clk_sample`` and 54
  ``pclk`` samples).

Release 5.0 against release 5.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.0
     - release 5.1
   * - cells in the netlist for sign-off
     - 63,446
     - 64,641
   * - placed cells
     - 77,025
     - 78,270
   * - cell area (um2)
     - 907,238
     - 916,930
   * - wire length (um)
     - 4,721,940
     - 4,711,845
   * - workload power at ss (mW)
     - 111.35
     - 111.35
   * - setup at ss, hold at ff (ns)
     - +0.482, +0.138
     - +0.288, +0.135
   * - ``clk_sample`` registers at ss (ns)
     - 3.061 to 3.336, skew 0.274
     - 3.408 to 3.710, skew 0.302
   * - ``pclk`` registers at ss (ns)
     - 1.613 to 1.678
     - 1.427 to 1.525
   * - clock tree cells and gates with sinks (``make check_clocks``), gate copies
     - 1,468; 291; 95
     - 1,804; 305; 107
   * - static IR drop, ss sign-off and ff own check (mV)
     - 0.74; 1.64 and 1.02
     - 0.87; 2.22 and 1.30
   * - tracks over the layer margins at global route
     - 875
     - 641

The tree stage is release 5.0's. From the new netlist the builder made more levels on
``clk_sample``, whose trunks start 0.8 to 1.4 ns after the pin (review finding LR-1),
and fewer on ``pclk``. The port budgets count from the mean arrival, so they are met
as before, and the port slacks are in *Cactus-PPU integration notes*.

Release run
-----------

From a clean clone of commit 3be7f07 with an empty ``build/``, beside a copy of the
locked files, ``make signoff SIGNOFF_FLAGS=--release`` built release 5.1 from the RTL
to GDS, ran the sign-off command with the release bars at 8 jobs, then the own checks,
and rebuilt release 5.0 from its commit beside the sign-off. It took 60 minutes (3,579
s) and ended with exit 0: the layout 9 minutes, the sign-off 41 minutes (the kit's DRC
2,430 s) and the own checks 10 minutes. The continuous integration from a fresh clone
ran beside the layout.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  slack        45 of 45 items passed, 717 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  clocks       16 of 16 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the figures of run 3, all passing, the bad netlist of the macro
clock check failing at bank 3's read port as it must. The three hashes of the build,
recorded in ``eco/release_5_1.sha256``, equal run 3's. Release 5.0 rebuilt beside it
from commit 7807b67::

    build/synth/ppu.v: OK
    build/ppu/spare_netlist/ppu.v: OK
    build/ppu/final.def: OK

CI from a fresh clone of commit 3be7f07 with an empty ``HOME``: ``ci: 11 passed, 0
failed`` in 831 s, beside the release run's layout.

``make views`` (models PASS) and ``make handoff_reports`` ran on run 3's build, whose
hashes equal the release run's, and ``make views`` on the rebuilt release 5.0 for the
comparison of the timing models in *Cactus-PPU integration notes*.

What was not run
----------------

- The page protocol's models (``make model``) were not run again: the mends add a
  hold register in the readout's pipeline, which the readout model, written at the
  plan's level of stalls and bypasses, does not hold, and the message model is
  unchanged.
- Power and IR drop rest on the macros' typical-only views and are estimates; the
  dynamic IR drop is not computed.
