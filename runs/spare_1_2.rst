Release 1.2: spare cells
========================

Release 1.2 adds spare cells to release 1.1's routed database, so that a later fix can
be made in metal alone. ``make spare-layout`` reads release 1.1's ``final.odb``,
removes the metal fill, and places 104 clusters of 18 spares and a tie cell on sites
that held fillers, with every cell of release 1.1 locked (``flow/spare_place.tcl``).
It then ties every spare input to its cluster's tie cell, routes the tie nets, checks
the antennas (``flow/spare_route.tcl``), and finishes through the back end's own fill,
check and GDS rules. The stage takes under a minute on four threads. A second run in
another folder gave the same DEF byte for byte; the GDS differs only in the dates of
its structure records. The places, kinds and reasons are in *Cactus-PPU plan*, Spare
cells.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 373c3f4 with an
empty ``build/`` rebuilt release 1.0 and release 1.1 (both matched their release
hashes), built release 1.2, ran its sign-off configuration at 8 jobs and then release
1.2's own checks. It took 35 minutes and peaked at 24.5 GB. The sign-off verdict:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 389 s
           note: clock_tree: frozen.except allows 208 changes
           note: logic: frozen.except allows 208 changes
           note: netlist: frozen.except allows 1976 changes
   PASS  drc          3 of 3 items passed, 1509 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ppu_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The goals read 0 cells moved and 0 resized (at most 0), 0 removed (at most 3,727),
1,976 added (at most 1,976) and 948 nets rerouted (at most 1,144). ``equiv`` proved
all 15,730 registers equal to release 1.2's netlist (the patched synthesis with the
spares), and ``rtl`` the 15,522 registers of the patched RTL, the 208 spare flops
feeding nothing.

Own checks on release 1.2, all passed:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization), with
  15,522 scan flops on the chains and 208 spare flops off them;
- IR drop at ff 7 of 7 (0.53 mV), clock trees 8 of 8 at ss and at ff (``clk_sample``
  skew 0.360 ns at ss, 0.127 ns at ff), outline 5 of 5;
- scan shift through the eight chains of 1,942 and 1,940 flops, the store selected in
  0 of 3,900 cycles, and the four-state reset run;
- equivalence of the final netlist with the patched RTL, EQUIVALENT with registers
  paired and ``scan_en`` at 0 (the spare flops are the 208 one-sided compare points);
- the spare-cell report and the readiness map below.

.. code-block:: text

   totals: 104 clusters, 1872 spare cells, 104 tie cells, spare cells 2.50% of 74944 logic cells
   reach: 140.71 um over the 74037 logic cells outside the blockages, from logic cell
     rebuffer17564 at (1218.54, 164.56) to cluster 010 at (1308.93, 214.88), limit 150 um
   keep-outs: 907 buffers and inverters in the blockages, not held to the reach,
     farthest 600.14 um from a full cluster, 510 beyond 150 um
   PASS spare report: 104 clusters, all full, reach 140.71 um (limit 150 um)
   PASS spare map: 28 gates and 3 flops of the cone onto 44 spares within 150 um of the anchor

.. image:: spare_clusters.png
   :alt: the die with the 104 spare clusters marked

``make spare-picture`` draws the clusters (green, numbered) over the density of the
logic cells, with the macros and the blockages of the two macro groups. The routed
layout:

.. image:: route_spare.png
   :alt: routed layout of release 1.2

Release 1.1 against release 1.2
-------------------------------

Release 1.1's column is from its release run (commit 2e27daf), release 1.2's from the
closing run. Timing is sign-off's, on extracted parasitics with 5% OCV (10% on the
typical-only macros). Power is the sustained workload at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at ss, functional
     - +0.295 ns
     - +0.289 ns
   * - setup at ss, shift
     - +9.727 ns
     - +9.721 ns
   * - hold at ff, functional
     - +0.121 ns
     - +0.122 ns
   * - hold at ff, shift
     - +0.091 ns
     - +0.090 ns
   * - power, total
     - 145.067 mW
     - 145.096 mW
   * - power, leakage
     - 0.613 mW
     - 0.622 mW
   * - IR drop, static (sign-off at ss, own check at ff)
     - 0.632 mV, 0.53 mV
     - 0.632 mV, 0.53 mV
   * - DRC with the density deck, LVS, antennas
     - clean
     - clean
   * - wire length, vias
     - 4,636,522 um, 719,654
     - 4,649,480 um, 726,901
   * - cell area, utilization of the core outside the macros
     - 889,463 um2, 64.72%
     - 910,023 um2, 65.27%
   * - cells added and removed
     - 34 and 17, against release 1.0
     - 1,976 and 0, against release 1.1
   * - nets rerouted
     - 142
     - 948

The spares add 9 uW of leakage. Their inputs are held low, so they do not switch. The
rest of the rise, 19 uW of switching power, and the 6 ps of setup slack most likely
come from the wires that the router moved, which were not traced path by path. Of the 948
rerouted nets, 104 are the new tie nets and 844 are neighbours that the router moved
off the new cells' pins, about 8 a cluster, which the goal allows up to 10.

What failed on the way
----------------------

A trial sign-off of an earlier layout (102 clusters, four of them at the bridge) failed
four checks, each fixed before the closing run:

- ``structure``: an ``[[allow]]`` of ``constant_output`` for ``spare_*`` matched no
  finding, because the check reports nothing on an open output pin, and an entry that
  matches nothing fails. The configuration lists none and says why.
- ``frozen``: an ``except`` entry for the displaced fillers (``FILLER_*``) matched no
  change, because the comparison counts no filler. The configuration names only the
  spares, and the goal on removed cells keeps the bound of the filler sites.
- ``goals``: 937 nets rerouted against a first bound of 400, which had been set from
  the tie nets alone. The bound is now the tie nets and 10 neighbours a cluster.
- ``record``: no row for ``ppu_spare`` until the closing run wrote it.

The own checks and the first layouts showed four faults. The spare-cell report
measured a reach of 600 um, to the buffers in the macro groups' blockages where no
cluster may stand, and now measures the reach outside them and reports those cells
apart. The readiness map took the centroid of the cone's ends as its anchor, which the
north-band end of ``pslverr`` pulled into the west blockage, and it now takes the
median. With four bridge clusters only four clusters lay within reach, and HR-4 used
every inverter, nand3, a21oi and mux2 of them, so the bridge has six clusters now and
five lie within reach. The floorplan and chain checks counted the spare flops as scan
flops on no chain, and now keep them apart by their prefix. ``make spare-chains-bad``
shows both failing on release 1.2 without the prefix (208 scan flops on no chain) and
the chain count failing on release 1.1 with it (no spare flops), and ``make
spare-layout-bad`` shows the stage stopping on a kind whose cell the kit lacks.

What was not run
----------------

- After the closing run the goal on removed cells was set to 0 (the run had 3,727,
  with 0 removed), and the spare report was made to fail on any cell but a buffer or
  inverter in a blockage (``make spare-report-bad`` shows it). The release run ran
  with both.
- Releases 1.0 and 1.1 were not signed off again. Their netlists and final DEFs match
  their release hashes, so their release runs stand (``SIGNOFF_ALL=1`` would run all
  three).
- No metal-only fix was made. The map shows that HR-4 fits the spares near the bridge,
  and its long nets to the north band are listed, not buffered.
- The clock load that a fix would add by joining a spare flop to a leaf net (estimated
  at 10 to 20 ps on that leaf) is not timed.
- Dynamic IR drop and the technology LEF's windowed density are not computed, as in
  the earlier releases.
