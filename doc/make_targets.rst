Cactus-PPU make targets
=======================

Every target below runs from a clean checkout. Release 5.2's layout is built in
``build/ppu``. A target named with ``-bad`` or ``_bad`` runs its check on a broken input
and passes only if the check fails. The targets of releases 1.0 to 3.0 are in those
releases' own trees, which ``make rebuild-release`` lays out from git.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - synthesis at ss_100C_1v60 (``ENERGY_DEPTH=16`` by default), with the unit table
   * - ``make synth-depths``
     - synthesis at depths 16, 24 and 32
   * - ``make place report picture``
     - floorplan (the macro clock gates fixed beside their pins, the pins on release
       3.0's edges in its order), scan swap, global placement, scan stitch, the reset
       release's regions, detailed placement with the spare places held free, timing
       and reset release reports and layout picture in ``build/ppu``
   * - ``make check_floorplan``
     - holds the placed design to the floorplan and scan targets
   * - ``make equiv``
     - equivalence of a netlist with the RTL
   * - ``make model``
     - the two Murphi models of the page protocol (outside CI)
   * - ``make gds``
     - spare cells, clock tree, global and detailed routing, the ECO round and the
       clock skew repair on the routed block, fill and GDS in ``build/ppu`` (``ECO=0``
       leaves both out; ``make skew`` runs the skew repair alone)
   * - ``make congestion_picture``
     - the global route's congestion map, use and tracks over the layer margins, in
       ``build/ppu/congestion.png``
   * - ``make area_account``
     - the outline's parts, cells by kind and zone, utilization and the nets across
       the bands and channels, of the placed and the finished layout
   * - ``make route_picture``
     - the picture of the routed block (``IMAGE_WIDTH=700`` for the README's)
   * - ``make spare-netlist``
     - the synthesized netlist with the spare and tie cells of the final DEF, for
       sign-off, in ``build/ppu/spare_netlist``
   * - ``make spare-report``
     - the cluster table, reach and picture of the spares (``spare-report-bad`` shows it
       failing without a cluster and without a spare flop)
   * - ``make check_floorplan_final``
     - the floorplan check on the finished layout, spare flops kept off the chains
   * - ``make check_layout``
     - IR drop at ff against the block's 0.5% a rail, the clock trees at ss and ff with
       every gated group's insertion and skew, and the outline (``check_layout_bad``
       shows each failing)
   * - ``make scan-sim``, ``make reset-sim``
     - scan shift through every chain of the final netlist with the store idle, and the
       four-state reset run (``scan-sim-bad`` and ``reset-sim-bad`` show them failing)
   * - ``make macro-clock-check``, ``make macro-clock-check-netlist``
     - every store macro access followed by a clock edge at its port, beside the bench
       on the RTL and on the final netlist (``macro-clock-check-bad`` and
       ``macro-clock-check-netlist-bad`` show them failing, the netlist's with the read
       gate of bank 3 enabled by the port select alone)
   * - ``make check-release-layout``
     - every signal pin of the finished layout on release 3.0's edge and in its order
       along it (``check-release-layout-bad`` swaps two pins); ``make layout-record``
       writes release 4.0's outline, keep-outs, macros, straps and pin coordinates to
       ``eco/layout_4_0.txt``
   * - ``make check-layout-record``
     - the outline, keep-outs, macro places, straps and every pin box of a layout equal
       release 4.0's record ``eco/layout_4_0.txt`` line for line
       (``check-layout-record-bad`` moves one pin by a met2 track and must fail)
   * - ``make check-synth``
     - the synthesized netlist equals release 5.2's by its hash (``check-synth-bad``
       adds a line and must fail)
   * - ``make clock-account``, ``make clock-power``
     - the clock trees of a layout (``LAYOUT_DIR``): sinks, cells, levels, gates, wire by
       layer, insertion and skew at ss and ff at the tree stage, routed before and after
       the skew repair and finished; and the clock power split, with the workload's
       simulated activity
   * - ``make lockstep``
     - release 3.0's RTL and the current RTL side by side under the bench at the
       design's period, every port compared in every cycle (``lockstep-bad`` plants a
       one-cycle difference)
   * - ``make equiv-release``
     - the units that release 5.2 keeps as release 3.0's (page manager, register file,
       bridge, store, coincidence unit alone and as the channels use it) proved equal
       to release 3.0's with registers paired (``equiv-release-bad`` swaps in a page
       manager whose walker ends on the wrong page and must fail)
   * - ``make power-estimate``
     - the workload's power on a layout stage (``ESTIMATE_STAGE``, placement by
       default), by group and by unit; ``power-calibration`` compares it with a sign-off
       run, ``power-estimate-bad`` shows it failing
   * - ``make power-breakdown``
     - sign-off's power of a run by group and by unit (``POWER_SIGNOFF``)
   * - ``make rebuild-release RELEASE=5.1``
     - rebuilds release 1.0, 1.1, 1.2, 1.3, 2.0, 3.0, 4.0, 5.0, 5.1 or 5.2 from its commit in ``build/releases`` and
       checks its netlist and final DEF, and those of the releases it is built on,
       against the release hashes in ``eco/`` (``check-release-bad`` shows the check
       failing)
   * - ``make views``
     - hand-off views in ``build/ppu/views``: GDS, abstract LEF, netlist, SPEF and a
       functional and a shift-mode timing model for each corner, SDC, each checked
       against the layout and the netlist (*Cactus-PPU integration notes*).
       ``make views_bad`` shows the checks failing.
   * - ``make handoff_reports``
     - timing by path group at ss and ff in both modes, IR drop and power, from the
       final database and the sign-off parasitics, in ``build/ppu/reports/handoff``
   * - ``make scan_select_reports``
     - ``scan_en`` to the store's chip selects, timed free at ss and ff
   * - ``make sim-covers``
     - every bench run on the RTL with the page-protocol covers built
   * - ``make sim-capture``
     - the readout bench's capture run, built with ``STORE_PROBES`` (scan-loaded state
       forced into the store at capture edges, then a reset and ordinary events);
       ``sim-capture-bad`` runs it on release 5.1's RTL, where it must fail through the
       store model's row check
   * - ``make signoff``
     - release 5.2 built and signed off, with the project's own checks on its layout
       (``SIGNOFF_FLAGS=--record`` after a change that moves the figures, ``--release``
       for a release, which also rebuilds release 5.1 beside the sign-off and checks its
       hashes)
   * - ``make ci``
     - the CI checks (README, Test command)

Sign-off
--------

``make signoff`` runs outside CI. It builds release 5.2 from the RTL and runs its
sign-off configuration, ``signoff/ppu_lp.toml``. On the finished layout it then runs
the floorplan check, the synthesized netlist's hash, the IR drop, clock and outline
checks, the pin edges and order against release 3.0's, the layout record against
release 4.0's, the spare-cell report, the macro clock check on the RTL and on
the final netlist, the lockstep comparison and unit equivalence with release 3.0, the
capture run, the scan shift simulation and the reset simulation. With ``--release`` it
rebuilds release 5.1 from its commit beside the sign-off, at that commit's four
threads.

In release 5.2's release run the layout took 6 minutes from synthesis to GDS at four
threads, the sign-off 23 minutes at 8 jobs, most of it the kit's DRC (1,393 s), and the
own checks 5 minutes, 34 minutes in all; the rebuild of release 5.1 ran beside the
sign-off and matched its hashes, and the continuous integration ran beside the
sign-off (run record *Release 5.2*).

In release 5.1's release run the layout took 9 minutes from synthesis to GDS at four
threads, the sign-off 41 minutes at 8 jobs, most of it the kit's DRC (2,430 s), and the
own checks 10 minutes, 60 minutes in all; the rebuild of release 5.0 ran beside the
sign-off and matched its hashes (run record *Release 5.1*). The continuous integration
ran beside the layout in the same hour.

In release 3.0's release run the layout took 11 minutes from synthesis to GDS at four
threads, the sign-off 40 minutes at 8 jobs, most of it the kit's DRC, and the own
checks 9.5 minutes, 61 minutes in all (run record *Release 3.0*). The rebuild of
release 2.0 from its commit took 10 minutes beside the sign-off.
