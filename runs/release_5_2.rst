Release 5.2
===========

Release 5.2 is release 5.1 with one fault of the RTL mended, laid out again from the
RTL by release 5.1's flow with three flow mends, and signed off at the same limits.
This record has the fault and its test, the three layout runs, the figures against
release 5.1 and the release run.

Fault and test
--------------

In a capture cycle (``test_mode`` high, ``scan_en`` low) the store's bank selects and
rows come from scan-loaded state, and the macro clocks run because ``test_mode`` opens
every clock gate. ``sram_256x32`` deselected both macro ports only while ``scan_en``
was high, so a capture edge could select one row of a bank on both ports, where the
macro returns undefined read data and the store model stops the run. Releases 1.0 to
5.1 share the fault. Commit 03567d3 deselects the read port at an edge where
``test_enable`` is high and the write port is selected on the read port's row; the
write goes ahead. ``test_enable`` is low in the functional mode and ``scan_en`` high
in the shift mode, so neither mode's function or timing changes.

The readout bench's new run ``+test=capture_collision`` (*Cactus-PPU verification
notes*, Release 5.2 against release 5.1) forces that state at 13 capture edges and
ends the test with a reset:

.. list-table::
   :header-rows: 1

   * - RTL
     - project's simulator
     - sign-off's simulator
   * - release 5.1 (3be7f07)
     - ``ERROR: ... store bank ppu_readout_tb.dut.u_store.u_bank0.u_macro: row 152
       read and written in one cycle``, 72 errors, exit 1
     - ``%Error: ... row 152 read and written in one cycle``, ``$stop``, exit 1
   * - release 5.2
     - BENCH PASS, 10 events after the reset, 0.5 s
     - BENCH PASS, 0.2 s

The review of the mend (*Cactus-PPU design review*, TR-1 to TR-4) found no serious
fault. The interface now gives the order in which a test ends, and the weaknesses
list what the guard and the run leave out.

Run 1: the mended RTL
---------------------

``make gds spare-netlist route_picture`` on the RTL of 03567d3 stopped at the scan
stage: ``reset tree: no release net has more than 600 loads``. Synthesis now drives
the mux that bypasses the sample reset synchronizer from ``test_mode`` through three
inverters (inv_1, clkinv_4, inv_2), and the walk took only the port's direct copies
as selects. Commit b1ea4a3 follows any chain of buffers and inverters from the port.
The layout then ran to GDS in 314 s: 63,259 cells after synthesis (release 5.1
62,844), 15,803 registers as before, 0 tracks over capacity and 1,190 over the layer
margins at global route (release 5.1 641), 0 router and 0 antenna violations.

The first whole sign-off with ``--record`` (1,309 s) failed two checks::

    ERROR mutants      0 of 1 items passed, 700 s
            error run: the bench does not build: %Error: tests/ppu_readout_tb.sv:683:32: Can't find definition of 'u_store' in dotted scope/variable: 'dut.u_store'
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 112.61 (at most 112)
    SIGNOFF FAIL ppu_lp (not signed off): 27 passed; failed: mutants, goals; ...

- The mutant check builds each extra bench against a flattened copy of the design,
  so the capture run, which reaches inside it, left sign-off's extra benches for
  ``make sim-capture`` (eccbb4d, 93c9447).
- Against a power run of the rebuilt release 5.1 (``signoff run --only power``, 111.35
  mW), the clock tree rose 0.58 mW (21.03 to 21.61), the combinational logic 0.63 mW
  and the flops 0.05 mW. The store, with the guard, took 0.10 mW of it. The tree
  builder had made 1,813 cells with 1,220 leaves for ``clk_sample`` against 1,484 and
  976: its leaves held 13.2 registers on average against 16.5 over smaller spans
  (median 77 against 91 um), in every unit alike, and clkbuf_8 leaves (610 against
  302) stood where clkbuf_16 ones had been.

Run 2: the tree without the data paths
--------------------------------------

A trial that bound the builder's clusters to 24 registers and 120 um made 2,447 cells
and was stopped at the tree stage. With ``-no_timing`` the builder makes 1,730 cells
and 1,151 leaves, and the trial's layout passed the slack and power checks at 111.28
mW (clock tree 20.31 mW), setup +0.299 ns and hold +0.126 ns. Commit 5b06ea3 keeps it,
and run 2 rebuilt that layout in ``build/ppu`` with the same hashes.

The whole sign-off of run 2 with ``--record`` (1,601 s) passed every check but one::

    FAIL  electrical   17 of 19 items passed, 315 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst max_cap18622/A 1.081 ns (at most 1)
    SIGNOFF FAIL ppu_lp (not signed off): 28 passed; failed: electrical; ...

The pin lies on a tie's net: from ``_10379_`` at x = 1,816 um through three repair
buffers, 1.3 mm along the north band, to seven D pins of the register file's read data.
Repair had merged the ties and buffered the net, and the flow's timing, which takes the
net as constant, gave it no slew. Commit 8078263 has the ECO round replace each buffer
on a tie's net that drives logic by a tie cell in its place and take out the rest: 3
buffers out, 1 tie in. Mutants, coverage, DRC, LVS and the goals passed in this run.

Run 3: the release layout
-------------------------
Run 3 is run 2's database from the ECO round on (``make gds spare-netlist
route_picture``, 127 s). The stages read, in the flow's timing:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - after the tree and its repair
     - +0.372
     - +0.149
     - 308 clock gates, 110 of them copies, 292 at their registers; 1,730 builder
       cells and 28 trunk cells for ``clk_sample``
   * - global route
     - -0.265
     - +0.148
     - 0 tracks over capacity, 1,294 over the layer margins (release 5.1 641)
   * - detailed route
     - +0.203
     - +0.102
     - 0 router and 0 antenna violations
   * - ECO round
     - +0.259
     - +0.149
     - 3 buffers of a tie's net out, 1 tie in; two rounds, 194 new or resized cells,
       0 pins over 0.7 ns
   * - skew repair
     -
     -
     - 15,734 clock pins, 3.151 to 3.529 ns, skew 0.377 ns before; 10 cells stepped,
       skew 0.305 ns

Global route keeps more tracks over the layer margins than release 5.1's layout, most
in the west group and the west north band (549 and 168 against 194 and 46); none is
over capacity, and detailed routing ends clean. The layout picture,
``runs/route_release_5_2.png``, is ``scripts/layout_picture.tcl`` at 700 pixels on run
3's routed DEF.

``make signoff-run SIGNOFF_FLAGS=--record`` at 8 jobs (1,450 s) gave, and wrote to
``runs/signoff.csv`` (commit ab65605, the release commit)::

    PASS  electrical   19 of 19 items passed, 479 s
    PASS  slack        45 of 45 items passed, 481 s
    PASS  coverage     3 of 3 items passed, 820 s
    PASS  power        4 of 4 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 1295 s
    PASS  drc          3 of 3 items passed, 1440 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=65056 ... cell_area_um2=9.2256e+05 wire_length_um=4.796e+06 power_mw=111.28 period_ns=10 setup_slack_ns=0.29831 hold_slack_ns=0.12593 timed_endpoints=88908 exceptions=13 excepted_endpoints=27697 max_delays_ns=30
    SIGNOFF PASS ppu_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is again in a channel's energy unit, from channel 0's tap index
into its difference register (+0.298 ns). Hold is worst on a CFD delay line at ff
(+0.126 ns). The shift mode keeps +11.12 ns of setup.

The own checks on run 3's build with this sign-off's parasitics all passed:

- floorplan on the finished layout: 28 passed, 1 not judged (utilization after
  placement, 65.8%); chains of 1,975 and 1,976 flops;
- the synthesized netlist equal to release 5.2's by its hash;
- IR drop at ff 7 of 7 at 0.5% (1.42 mV on VDD, 1.16 mV on VSS); clocks at ss 9 of 9
  (``clk_sample`` register skew 0.333 ns, registers 3.288 to 3.622 ns, banks 3.396 to
  3.593 ns, 308 gates each with its sinks, 2,058 tree cells, ``pclk`` 1.509 to 1.565
  ns) and at ff 9 of 9 (0.161 ns); outline 6 of 6;
- spare report: 95 full clusters, reach 136.59 um (limit 150 um);
- pin edges and order against release 3.0's record: 4 of 4; layout record against
  release 4.0's: outline, keep-outs, 8 macros, 138 straps and 300 pins as recorded;
- macro clock check on the RTL and the final netlist: 6,320, 4,032 and 5,810
  accesses, each followed by an edge, and the bad netlist failing at bank 3's read
  port alone;
- lockstep with release 3.0's RTL: 12 passed, 0 differences; the six claimed units
  EQUIVALENT with registers paired;
- capture run PASS, and FAIL on release 5.1's RTL through the row check, as it must;
- scan shift PASS through the 8 chains (0 mismatches, store selected in 0 of 3,968
  cycles); reset run PASS.

Release 5.1 against release 5.2
-------------------------------

Release 5.1's figures are from its rebuilt tree (``make rebuild-release RELEASE=5.1``,
3 hashes OK) and a power run of the sign-off command on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 5.1
     - release 5.2
   * - cells after synthesis; in the netlist for sign-off
     - 62,844; 64,641
     - 63,259; 65,056
   * - logic cells placed (``make spare-report``)
     - 76,356
     - 77,952
   * - cell area (um2)
     - 916,926
     - 922,557
   * - wire length (um)
     - 4,711,845
     - 4,796,000
   * - workload power at ss (mW); clock tree, flops, logic by group
     - 111.35; 21.03, 35.08, 10.59
     - 111.28; 20.31, 35.13, 11.18
   * - setup at ss, hold at ff (ns)
     - +0.288, +0.135
     - +0.298, +0.126
   * - ``clk_sample`` registers at ss (ns)
     - 3.408 to 3.710, skew 0.302
     - 3.288 to 3.622, skew 0.333
   * - ``pclk`` registers at ss (ns)
     - 1.427 to 1.525
     - 1.509 to 1.565
   * - clock tree cells (``make check_clocks``), gates with sinks, copies
     - 1,804; 305; 107
     - 2,058; 308; 110
   * - static IR drop, ss sign-off and ff own check (mV)
     - 0.87; 2.22 and 1.30
     - 0.95; 1.42 and 1.16
   * - tracks over the layer margins at global route
     - 641
     - 1,294

The by-group figures are ``scripts/power_breakdown.py`` on each sign-off's instance
table. The tree has more cells than release 5.1's and draws less, because its leaves
are driven by fewer large cells.

Release run
-----------

From a clean clone of commit ab65605 with an empty ``build/``, beside a copy of the
locked files, ``make signoff SIGNOFF_FLAGS=--release`` built release 5.2 from the RTL
to GDS, ran the sign-off command with the release bars at 8 jobs, then the own checks,
and rebuilt release 5.1 from its commit beside the sign-off. It took 34 minutes (2,014
s) and ended with exit 0: the layout 6 minutes, the sign-off 23 minutes (the kit's DRC
1,393 s) and the own checks 5 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 415 s
    PASS  slack        45 of 45 items passed, 420 s
    PASS  power        4 of 4 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  drc          3 of 3 items passed, 1393 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave the figures of run 3, all passing, the capture run among them, and
the bad netlist of the macro clock check failing at bank 3's read port as it must. The
three hashes of the build, recorded in ``eco/release_5_2.sha256``, equal run 3's.
Release 5.1 rebuilt beside it from commit 3be7f07::

    build/synth/ppu.v: OK
    build/ppu/spare_netlist/ppu.v: OK
    build/ppu/final.def: OK

CI from a fresh clone of commit ab65605 with an empty ``HOME``, beside the release
run's sign-off: ``ci: 13 passed, 0 failed`` in 476 s.

``make views`` (models PASS) and ``make handoff_reports`` ran on run 3's build, whose
hashes equal the release run's, and ``make views`` on the rebuilt release 5.1 for the
comparison of the timing models in *Cactus-PPU integration notes*.

What was not run
----------------

- The page protocol's models (``make model``) were not run again: the mend is outside
  the page protocol.
- No capture edge was simulated on a netlist, and the guard is timed in no mode
  (*Cactus-PPU known weaknesses*).
- Power and IR drop rest on the macros' typical-only views and are estimates; the
  dynamic IR drop is not computed.
