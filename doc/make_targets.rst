Cactus-PPU make targets
=======================

Every target below runs from a clean checkout. Release 1.0's layout is built in
``build/ppu``, release 1.1's under ``build/eco``, release 1.2's under
``build/spare`` and release 1.3's under ``build/metal``. A target named with ``-bad`` or ``_bad`` runs its check on a broken
input and passes only if the check fails.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - synthesis at ss_100C_1v60 (``ENERGY_DEPTH=16`` by default), with the unit table
   * - ``make synth-depths``
     - synthesis at depths 16, 24 and 32
   * - ``make place report picture``
     - floorplan, scan swap, global placement, scan stitch, detailed placement, timing
       report and layout picture in ``build/ppu``
   * - ``make check_floorplan``
     - holds the placed design to the floorplan and scan targets
   * - ``make equiv``
     - equivalence of a netlist with the RTL
   * - ``make model``
     - the two Murphi models of the page protocol (outside CI)
   * - ``make gds``
     - clock tree, routing, fill and GDS in ``build/ppu``
   * - ``make eco-src``, ``make eco-synth``
     - release 1.1's patched copy of the RTL and testbench in ``build/eco/src``, and
       its synthesis in ``build/eco/synth``
   * - ``make eco-registers``
     - compares release 1.0's and the patched synthesis and checks
       ``eco/registers.txt``
   * - ``make eco-layout``
     - release 1.1 by the functional ECO on release 1.0's final database, to GDS in
       ``build/eco/layout`` (``make eco-layout-bad`` shows the stage stopping)
   * - ``make check_release_1_0``
     - release 1.0's netlist and final DEF against the release hashes
       (``check_release_1_0_bad`` shows it failing)
   * - ``make eco-equiv``, ``make eco-cone-diff``
     - release 1.1's final netlist against the patched RTL, and against release 1.0's
       cone by cone (``eco-cone-diff-bad`` shows it failing)
   * - ``make eco_path_reports``
     - the worst paths through the ECO's new cells, with sign-off's parasitics
   * - ``make check_floorplan_final``
     - the floorplan check on a finished layout (``LAYOUT_DIR=build/eco/layout`` for
       release 1.1)
   * - ``make spare-layout``
     - release 1.2 by the spare-cell ECO on release 1.1's final database, to GDS in
       ``build/spare/layout``, and its netlist in ``build/spare/synth``
   * - ``make check_release_1_1``
     - release 1.1's netlist and final DEF against the release hashes
       (``check_release_1_1_bad`` shows it failing)
   * - ``make spare-report``, ``make spare-picture``
     - the cluster table, the reach and the cluster picture of release 1.2
       (``spare-report-bad`` shows the reach failing without cluster 053)
   * - ``make spare-map``
     - release 1.1's HR-4 cones mapped onto the spares near the bridge
       (``spare-map-bad`` shows it failing with one cluster left)
   * - ``make spare-equiv``, ``make spare-own-checks``
     - release 1.2's final netlist against the patched RTL, and all own checks of
       release 1.2's layout
   * - ``make eco-closeup``
     - the close-up of release 1.1's changes at the bridge (``runs/eco_1_1_bridge.png``)
   * - ``make metal-src``, ``make metal-synth``, ``make metal-registers``
     - release 1.3's patched copy of the RTL and testbench in ``build/metal/src``, its
       synthesis, and the comparison that must give ``eco/registers_1_3.txt``
   * - ``make metal-changes``, ``make metal-map``
     - the change list of release 1.3 (rectification point or cut cones) and its map
       onto the spares with the slew estimate of every net; ``metal-map`` writes both
       to ``runs/metal_1_3_map.txt`` (``metal-map-bad`` shows the map failing on a
       layout without spare flops)
   * - ``make metal-layout``
     - release 1.3 by the metal-only fix on release 1.2's final database, to GDS in
       ``build/metal/layout``, and its netlist with the unused spares in
       ``build/metal/synth_final`` (``metal-layout-repeat`` runs it again in another
       folder and compares the DEFs)
   * - ``make check_release_1_2``, ``make check_release_1_3``
     - release 1.2's and 1.3's netlists and final DEFs against their release hashes
       (``check_release_1_2_bad`` and ``check_release_1_3_bad`` show them failing);
       release 1.3's is for the next release to check
   * - ``make metal-summary``
     - the nets whose wires differ from release 1.2, the neighbours that the router
       moved apart, each timed through its driver on both databases
   * - ``make mask-diff``
     - the masks that release 1.3 changes against release 1.2, from the two GDS files
       (``mask-diff-bad`` shows it failing on a GDS with one poly shape added)
   * - ``make metal-closeup``
     - the picture of the fix, from the two DEFs (``runs/metal_1_3_fix.png``)
   * - ``make metal-report``, ``make metal-equiv``, ``make metal-own-checks``
     - the spare-cell report with the used spares (``metal-report-bad`` shows it failing
       on release 1.2, where none is used), release 1.3's final netlist against its
       patched RTL, and all own checks of release 1.3's layout (``metal-chains-bad``
       shows the chain count failing with the used spare flop off its chain)
   * - ``make hr4-map-slews``
     - release 1.1's HR-4 cones put through release 1.3's mapper with the slew plan, a
       report for the plan's readiness notes
   * - ``make views``
     - hand-off views in ``build/ppu/views``: GDS, abstract LEF, netlist, SPEF and a
       functional and a shift-mode timing model for each corner, SDC, each checked
       against the layout and the netlist (*Cactus-PPU integration notes*,
       ``doc/integration.rst``). ``RELEASE=1.1``, ``1.2`` and ``1.3`` write those of
       the later releases into ``build/eco/layout/views``, ``build/spare/layout/views``
       and ``build/metal/layout/views``.
       ``make views_bad`` shows the checks failing.
   * - ``make handoff_reports``
     - timing by path group at ss and ff in both modes, IR drop and power, from the
       final database and the sign-off parasitics, in ``build/ppu/reports/handoff``
       (``RELEASE=1.1``, ``1.2`` or ``1.3``: under ``build/eco/layout``,
       ``build/spare/layout`` or ``build/metal/layout``)
   * - ``make scan_select_reports``
     - ``scan_en`` to the store's chip selects, timed free at ss and ff
   * - ``make sim-covers``
     - every bench run on the RTL with the page-protocol covers built
   * - ``make signoff``
     - all four releases rebuilt, the earlier three checked against their hashes, and
       release 1.3 signed off with the project's own checks on its layout
       (``SIGNOFF_ALL=1`` signs off every release, ``SIGNOFF_FLAGS=--record`` after a
       change that moves the figures, ``--release`` for a release)
   * - ``make ci``
     - the CI checks (README, Test command)

Sign-off
--------

``make signoff`` runs outside CI. It rebuilds all four releases, checks release 1.0's,
1.1's and 1.2's netlists and final DEFs against their hashes, and runs release 1.3's
sign-off configuration. On release 1.3's layout it then runs the floorplan check, the
IR drop, clock and outline checks, the scan shift simulation, the reset simulation,
the spare-cell report, the mask list, the equivalence check and the summary of the
nets that the fix moved.

With ``SIGNOFF_ALL=1`` it signs off releases 1.2, 1.1 and 1.0 and runs their own
checks after it, one after the other, since two sign-offs side by side peaked at
44.8 GB of this machine's 47 GB.

One sign-off of one release at 8 jobs took 25 to 31 minutes from a clean clone on this
machine and 75 minutes on another, and the kit's DRC is its longest step (21 to 59
minutes). With the rebuild of all three releases, ``make signoff`` of release 1.2 took
35 and 36 minutes here and peaked at 24.5 and 24.8 GB. These are the closing run
(``runs/spare_1_2.rst``, commit 373c3f4) and the release run (``runs/release_1_2.rst``,
commit bd8c2da). With the rebuild of all four releases, ``make signoff`` of release
1.3 took 45 minutes beside a CI run (closing run, ``runs/metal_1_3.rst``, commit
f521de5). On a slower machine it took 1 h 34 min with a CI run beside it for 28
minutes (first release run, commit 50113c3) and 1 h 45 min alone (release run,
commit cbd2cb0), with the kit's DRC at 52 and 66 minutes (``runs/release_1_3.rst``).
Its largest process peaked at 12.0, 12.1 and 11.4 GB. The metal-only stage itself
takes under two minutes.
