Cactus-PPU release notes
========================

Release 1.0 is the block built from the RTL to GDS. Each later release is made on the
routed database of the one before it, and release 1.2 keeps release 1.1's RTL. Every
release is named by its commit hash and has the record of its release run in
``runs/``.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - record
   * - 1.0
     - 07bb6638fe1035f1129b03b839ac8d945184a481
     - ``runs/release_1_0.rst``
   * - 1.1
     - 2e27daf9b54d4959c964f7c812ddebbfb1627f45
     - ``runs/release_1_1.rst``
   * - 1.2
     - bd8c2da45c12bf328e82eb85f3fe93c906aff48d
     - ``runs/release_1_2.rst``

Release 1.2
-----------

Release 1.2 is release 1.1's routed database with spare cells added for later
metal-only fixes (``make spare-layout``).

- 104 clusters of 18 spare cells and a tie cell each stand on sites that held
  fillers, 1,872 spares and 104 tie cells, 2.5% of the logic cells. Every cell of
  release 1.1 stays where it is with its connections. The kinds, drives, places,
  tie-off and names are in *Cactus-PPU plan*, Spare cells, and the cluster table and
  map in *Cactus-PPU integration notes*, Spare cells.
- Every logic cell outside the macro groups' blockages lies within 140.7 um of a full
  cluster (the plan asks for 150 um). ``make spare-map`` maps release 1.1's HR-4 fix
  onto 44 spares of the five clusters within 150 um of the bridge.
- The spares' inputs are tied low and their outputs are open, so they draw only
  leakage. The spare flops are outside the scan chains, and the chain and floorplan
  checks keep them off by the prefix ``spare_``.

Release 1.1
-----------

Release 1.1 is release 1.0's routed database with one functional ECO.

- The bridge holds a request whose sample reset began before it until the sample side
  is back, and raises it again only without an acknowledge, so the register file
  takes every request at most once and every completed write returns the contents
  before it (review finding HR-4). Five registers change their next state and three
  flops are added, all in ``u_apb``. The interface's reset outcome is rewritten for
  it, and release 1.0's behaviour is kept there for reference.
- The layout is release 1.0's with the patched cones copied in by a scripted ECO
  (``make eco-layout``). It adds 34 cells, removes 17, resizes none and reroutes 142
  nets. The 43 cells that release 1.0's clock-tree stage had left in the macro halos
  are moved out of them, as the floorplan requires. Outline, pins, pin order and the
  clock tree are release 1.0's, which sign-off's frozen check holds.
- The hand-off views carry a shift-mode timing model for each corner besides the
  functional one.
