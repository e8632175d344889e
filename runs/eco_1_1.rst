Release 1.1: functional ECO
===========================

Release 1.1 fixes HR-4, a write taken twice by the register file next to the end of a
sample reset, as a functional ECO on release 1.0's routed database. The RTL change is
``eco/rtl.patch`` on the bridge alone. A request whose reset is first seen within two
``pclk`` edges of its launch is held until the sample side has been back for three
edges (``held``, ``settle``), and is dropped and raised again only if no acknowledge
came. Synthesis of the patched copy changes the next state of ``u_apb.req``,
``guard[1:0]``, ``pready`` and ``pslverr`` and adds three flops. ``make eco-registers``
finds exactly these by comparing both synthesized netlists on random values, and
``eco/registers.txt`` lists them.

``make eco-layout`` reads release 1.0's ``final.odb`` and copies the 28 gates of the
five patched cones from the patched synthesis, with the three new flops as scan flops
on ``u_apb.req``'s clock leaf and stitched into chain 0 behind it. It sweeps the 17
cells left without loads, places and legalizes the new cells with every other cell
locked, reroutes the nets whose pins changed, repairs slew, capacitance and hold on
the new nets only, and finishes through the back end's own fill and GDS rules. The
floorplan check on the finished layout found 43 cells of release 1.0 in the macro
halos (40 ties of macro pins and 3 gates, placed there by release 1.0's clock-tree
stage), so the ECO also legalizes those out of the halos. The stage takes about two
minutes on four threads, and a second run gives the same DEF byte for byte.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 8677109 with an
empty ``build/`` rebuilt release 1.0 (its netlist and final DEF matched the release
hashes), built release 1.1 by the ECO, ran both sign-off configurations side by side
at six jobs each and then every own check on both layouts. It took 44 minutes. The
two sign-offs peaked at 44.8 GB of the machine's 47 GB, so ``make signoff`` now runs
them one after the other.

::

    PASS  frozen       7 of 7 items passed, 427 s
            note: placement: frozen.except allows 60 changes
            note: clock_tree: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  slack        45 of 45 items passed, 424 s
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 1188 s
    PASS  lvs          10 of 10 items passed, 1221 s
    PASS  drc          3 of 3 items passed, 1864 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS ppu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    SIGNOFF PASS ppu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks on release 1.1: floorplan on the finished layout 27 passed and 1 not judged
(utilization, which applies to the placement), IR drop at ff 7 of 7, clock trees 8 of
8 at ss and at ff, outline 5 of 5, scan shift through all eight chains with the store
selected in 0 of 3,900 cycles, the four-state reset run, equivalence of the final
netlist with the patched RTL (EQUIVALENT, registers paired, ``scan_en`` at 0) and the
cone comparison with release 1.0's final netlist (5 changed cones and 3 new, exactly
the listed registers). Release 1.0's own checks passed as at its release.

.. image:: route_eco.png
   :alt: routed layout of release 1.1

The picture is ``scripts/layout_picture.tcl`` on release 1.1's routed DEF
(``6_2_eco_repair.def``) at 700 pixels. At that size the ECO's cells cannot be told
apart, so a close-up of the bridge follows.

.. image:: eco_1_1_bridge.png
   :alt: release 1.1's changes at the bridge, and over the whole die

``make eco-closeup`` draws it from release 1.0's and release 1.1's final DEFs alone
(fillers, taps and diodes aside). The upper part shows the south band of the west
group around the bridge, from (127.2, 31.7) to (278.1, 117.9) um, with release 1.1's
cells outlined in grey, the added cells filled green, and the removed cells outlined
in red at their release 1.0 places. The strip below is the whole die, with the window
boxed and the moved cells in blue. The window holds 31 of the 34 added cells and 12 of
the 17 removed ones. The other three added cells are two slew buffers on the long net
to ``u_apb.pslverr`` (at x 505.5 um) and ``eco_u_apb_119`` beside that register in the
north band, and the other five removed cells lie at the west edge and in the north
band. None of the 43 moved cells is near the bridge: 40 are the macro-pin tie cells
and 3 are gates, each moved out of a halo.

Release 1.0 against release 1.1
-------------------------------

Both columns are from the closing run. Sign-off timing is on extracted parasitics
with 5% OCV (10% on the typical-only macros).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at ss, functional and shift
     - +0.295, +9.726 ns
     - +0.295, +9.727 ns
   * - hold slack at ff, functional and shift
     - +0.119, +0.082 ns
     - +0.121, +0.091 ns
   * - cells added, removed, resized, moved (sign-off's count)
     -
     - 34, 17, 0, 43 (the stage counts 43 added, with 9 antenna diodes)
   * - nets rerouted
     -
     - 142 (the stage rerouted 109; the router also moved neighbours' wires)
   * - DRC with density, LVS, antennas, router violations
     - clean
     - clean
   * - static IR drop, ss (sign-off) and ff (own check)
     - 0.632 mV, 0.53 mV
     - 0.632 mV, 0.53 mV
   * - power of the workload at ss
     - 145.06 mW
     - 145.07 mW
   * - cell area, wire length
     - 889,274 um2, 4.632 m
     - 889,463 um2, 4.637 m
   * - ``clk_sample`` skew at ss, ``pclk`` registers
     - 0.360 ns, 82
     - 0.360 ns, 85
   * - scan chains
     - 1,939 and 7 x 1,940
     - 1,942 and 7 x 1,940
   * - logic cells in the macro halos (finished layout)
     - 43
     - 0

The worst paths through the new cells (``make eco_path_reports``, sign-off
parasitics): setup at ss +11.323 ns from ``u_regs.ack_error`` to ``u_apb.pslverr``, the
acknowledge's data crossing under its 13.333 ns bound; hold at ff +0.267 ns from
``u_apb.settle[1]`` to the scan data pin of ``u_apb.req_wdata[18]``, the new chain
link. The three moved gates kept their setup slack within 0.07 ns (worst +0.969 ns at
``g_channel[0].u_channel._2847_``).

Testbench
---------

The patched bench adds ``+test=rst_phase``, which steps the end of a 4.1 ns and of a
173.3 ns sample reset across three ``pclk`` cycles either side of a write's setup
phase, for a configuration register and a counter, and reaches all 91 cells of ``pclk``
cycle and ``clk_sample`` phase of the request in each sweep. On release 1.0's RTL it
fails with 114 errors (38 steps take the write twice), and ``+test=rst_sample``
without the double-take allowance fails with 5. On the patched RTL both pass; the
slowest answer is 15.92 ``pclk`` cycles after the reset ends, under the interface's 16.
Mutants on the patched RTL: 30 of 30 and 18 of 20, with release 1.0's two survivors.
Coverage 99.07% of lines and 98.47% of branches.

What failed on the way
----------------------

- The first anchor picked for the new scan flops was a synchronizer's first stage,
  where no chain may end. The stage now skips those.
- The equivalence copy stopped at an antenna diode behind the lockup latch's output.
  Diode pins are now passed over.
- The first ECO placed six new gates in the west group's halo, because the halo's
  blockage is soft after placement. New cells are now legalized under hard copies of
  the blockages.
- After the halo move, one new gate sat 470 um from where the ECO first placed it, and
  sign-off's electrical check read 1.064 ns of slew at its input against the 1 ns
  limit, where the flow's own extraction read 0.97 ns. Repair now keeps a 20% slew and
  capacitance margin on the new nets, and added three buffers.
- Equivalence of release 1.0's synthesized netlist with the patched RTL cannot name
  the changed registers, because the new flops have no partner. The random comparison
  of ``make eco-registers`` and the cone comparison of the final netlists stand in.

Not checked
-----------

- Equivalence compares the functional mode only. Shift is covered by the scan
  simulation of both layouts.
- Release 1.0's finished layout keeps its 43 cells in the halos. It is frozen by its
  release hashes.
- The dynamic IR drop, current density and the windowed density rule are computed by
  no check, as for release 1.0.
