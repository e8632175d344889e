Cactus-PPU release notes
========================

Release 1.0 is the block built from the RTL to GDS. Releases 1.1 to 1.3 are each made
on the routed database of the one before it, release 1.2 keeps release 1.1's RTL, and
release 1.3 is made in metal alone. Release 2.0 is built again from the RTL to GDS,
release 3.0 is its 100 MHz grade, built from the same RTL, release 4.0 is release
3.0 in a compact outline, built from the same RTL again, release 5.0 is release 4.0
with its clock distribution built again, release 5.1 is release 5.0 built again
from an RTL with four faults mended, and release 5.2 is release 5.1 built again with
the store's capture fault mended.
Every release is named by its commit hash and has the record of its release run in
``runs/``. ``make rebuild-release RELEASE=5.2`` (or 1.0 to 5.1) rebuilds a
release from git's copy of its commit and checks it against its hashes.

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
   * - 1.3
     - cbd2cb0a93576cf9eaca91c30458ef929208f07d
     - ``runs/release_1_3.rst``
   * - 2.0
     - ef385f73336d07ac8587f82d0c49a108ceba5936
     - ``runs/power_2_0.rst``, ``runs/release_2_0.rst``
   * - 3.0
     - af2c7b15320d2591d9d755b126e9c15889653441
     - ``runs/grade_3_0.rst``, ``runs/release_3_0.rst``
   * - 4.0
     - 4f11f222edfe689cf3e6ee19a8bf45d053519d0c
     - ``runs/area_3_0.rst``, ``runs/compact_4_0.rst``, ``runs/release_4_0.rst``
   * - 5.0
     - 7807b670b613c7217bd37aba133f72964b11cd0a
     - ``runs/clock_4_0.rst``, ``runs/lowpower_5_0.rst``, ``runs/release_5_0.rst``
   * - 5.1
     - 3be7f07ca2ae7a0c81e910b07a504578330b50ec
     - ``runs/release_5_1.rst``
   * - 5.2
     - ab6560514e4e2aaae73a63d22dee8c1819f9eea6
     - ``runs/release_5_2.rst``

Release 5.2
-----------

Release 5.2 is release 5.1 laid out again from an RTL in which the store's capture
fault is mended. Releases 1.0 to 5.1 share the fault.

- In a capture cycle (``test_mode`` high, ``scan_en`` low) a store bank whose
  scan-loaded state selects one row on both ports now has its read port deselected at
  that edge, and the write goes ahead. Before, both ports were selected, the macro
  returned undefined read data and a simulation with the store model stopped. The
  functional and shift modes are unchanged, and the interface gives the order in which
  a test ends.
- The flow's tree stage builds the branches and leaves from the registers' places
  alone, the ECO round replaces buffers on a tie's net by tie cells, and the reset
  tree's walk follows any chain of inverters on the test-mode select.
- The outline, the abstract, the clocks and both sets of constraints are release
  5.1's.
- The netlist for sign-off has 65,056 cells against 64,641, and sign-off passes at
  10 ns with +0.298 ns of setup and +0.126 ns of hold, 111.28 mW on the workload.
  ``clk_sample`` reaches its registers at 3.29 to 3.62 ns at ss and ``pclk`` at 1.51
  to 1.57 ns, so the timing models' arcs move by the change in insertion.

Release 5.1
-----------

Release 5.1 is release 5.0 laid out again from an RTL in which four faults are mended.
Releases 1.0 to 5.0 share the four faults, which the runs of the readout and channel
benches show on their RTL.

- A rejected event's pages reach the free list within its dead time while the event
  stream is stalled. Before, a stall just before a page link or after an event's last
  word, with another event linked behind it, kept the lookup of the next-page table
  from the page manager's walker, so a rejected event kept its pages until the stream
  moved again. The readout now keeps the page that it looked up while it waits.
- A hit clears the capture's record of a finished CFD and energy measurement even
  when the measurement of the channel's last dropped hit ends in the hit cycle.
  Before, such a hit could be written with energy 0 and without ``PILEUP``.
- An event keeps the ``ENERGY`` and ``DECAY`` settings and the ``POLARITY`` of its
  trigger, while a dropped hit's measurement follows the registers. Before, an ``ENERGY`` write to a disabled channel during an event could
  stretch the energy measurement past the dead time, so the event left late, the next
  trigger was lost and a page stayed held.
- The RTL's assertions are checked in functional use only, so a simulation of scan
  patterns on the RTL runs through. This changes no netlist.
- Static IR drop is signed off against the block's share of 0.5% a rail, both by
  sign-off and by the own check at ff.
- The outline, the abstract, the clocks and the functional constraints are release
  5.0's. The shift constraints no longer check hold from ``pclk`` to ``clk_sample``,
  whose paths carry no data while shifting, and the flow's walk of the reset release
  passes the cells that synthesis and placement now give it.
- The netlist for sign-off has 64,641 cells against 63,446, and sign-off passes at
  10 ns with +0.288 ns of setup and +0.135 ns of hold, 111.35 mW on the workload.
  ``pclk`` reaches its registers at 1.43 to 1.53 ns at ss and ``clk_sample`` at 3.41
  to 3.71 ns, so the timing models' arcs move by the change in insertion.

Release 5.0
-----------

Release 5.0 is the low-power grade of release 4.0: the same design in the same outline,
with its clock distribution designed again for at most 112 mW on the workload
(*Cactus-PPU plan*, Low-power clock).

- The RTL and the synthesized netlist are release 4.0's, and the netlist's hash shows
  it. Release 4.0's abstract is kept: the outline, the keep-outs, the macro places, the
  straps and every pin box equal ``eco/layout_4_0.txt``.
- The tree stage copies the 42 gates whose registers lie in several regions or spread
  over 400 um (95 copies, with the gate's clock, enable and test enable), puts every
  gate at the median of its registers, runs a trunk of clock inverters from each clock
  pin to the five regions, and has the builder make the branches and leaves from clock
  buffers and inverters at a leaf aim of 0.20 ns at ss.
- The tree has 1,490 cells against 4,571, and ``clk_sample`` reaches its registers at
  3.17 ns at ss against 4.44 ns, with 0.274 ns of register skew.
- Sign-off passes at 10 ns with +0.482 ns of setup and +0.138 ns of hold, 111.35 mW on
  the workload against release 4.0's 115.96 mW. The timing models' arcs move by the
  change in insertion.
- Release 4.0 stays signed off, and ``make rebuild-release RELEASE=4.0`` rebuilds it.

Release 4.0
-----------

Release 4.0 is release 3.0's design in a compact outline of 3,115.12 x 1,123.36 um
(3,499,401 um2), 10.5% less than release 3.0's, for a chip that gives the block at
most 3.5 mm2 (*Cactus-PPU plan*, Compact outline).

- The RTL is release 3.0's, so the function at every port is release 3.0's in every
  cycle. The lockstep comparison with release 3.0's RTL finds no difference on the
  twelve bench runs, and every unit proves equal with registers paired.
- The ports, clocks, modes and port budgets are release 3.0's, and every signal pin
  stands on its release 3.0 edge in release 3.0's order. The pin coordinates, the
  macro places, the keep-outs (halo 40 um towards the bands and 25 um towards the
  centre, channels of 70.38 and 71.7 um) and the grid straps are new, and
  ``eco/layout_4_0.txt`` records them for the chip top.
- The sample reset release is a buffer tree of 32 regions that the flow builds, with
  a buffer at the centre of each region's loads.
- The shift-mode constraints time the scan inputs against ``clk_sample`` alone.
- The spare places are held free through detailed placement and the spares placed
  before the tree. 95 clusters hold 1,710 spares, and every logic cell lies within
  136.9 um of a full cluster.
- Sign-off passes at 10 ns with +0.288 ns of setup and +0.115 ns of hold, 115.96 mW
  on the workload. The starting utilization is 56.1%, not the requirements' 45%, which
  no outline of 3.5 mm2 can hold, and it stands in the pending list.
- Release 3.0 stays signed off for the chip that keeps its outline, and ``make
  rebuild-release RELEASE=3.0`` rebuilds it.

Release 3.0
-----------

Release 3.0 is release 2.0's design closed at a 10.0 ns sample clock for a 100 MS/s
converter. Its RTL is release 2.0's, so its function at every port and register is
release 2.0's in every cycle, and it keeps release 2.0's ports, pins, pin order, APB
and shift clocks, modes, outline, macro places and power grid, so it drops into the
chip top in release 2.0's place. Release 2.0 stays the 75 MHz product.

- The constraints are the grade's: ``clk_sample`` at 10.0 ns, the converter input at
  3.5 ns, timestamp, validation and ``ev_ready`` at 4.5 ns, the event stream at 4.0 ns,
  the trigger at 4.5 ns, the scan ports at 5.0 ns in the functional mode, and the
  resets and crossings bounded by one 10.0 ns period (*Cactus-PPU plan*, Speed grade).
- Synthesis runs at the grade's clock and gives 61,649 cells against 58,753.
- The flow reads the functional constraints as sign-off does, with ``scan_en`` held
  low, and frees it only while slew, capacitance and fanout are repaired. The ECO
  round repairs setup to a margin of 0.15 ns against sign-off's extraction.
- The clock tree prices met4 at what the routed tree extracts to and routes every
  level above the leaves with the spaced rule. The project's skew target is 0.375 ns
  and the skew repair's window 0.30 ns.
- Every mask is issued again, since the whole block is laid out again.

Release 2.0
-----------

Release 2.0 keeps release 1.3's function at every port and register, cycle for cycle,
and its ports, pins, pin order, clocks, modes, outline, macro places and power grid,
so it drops into the chip top in release 1.3's place. It is implemented again from the
RTL to GDS and draws about a third less power on the sustained workload.

- Clock gates: 154 more, so that 9,101 of 15,531 flops and the 16 macro clock pins are
  clocked only in cycles that load them. Each macro port runs in the cycle of an
  access and the one after, which closes the accessed row (*Cactus-PPU plan*, Power,
  and *Cactus-PPU design review*, PR-1 to PR-6).
- Release 1.3's RTL (release 1.0's with ``eco/rtl.patch`` and ``eco/rtl_1_3.patch``) is
  folded into ``rtl/``, and the testbench is release 1.3's, now locked.
- The flow fixes the macro clock gates beside their pins, moves logic out of the
  halos after each legalization, places the spare clusters after the clock tree and
  routes them with the block, and ends with an ECO round that repairs slew with 30%
  in hand against sign-off's extraction and a clock skew repair that steps tree cells
  until the register arrivals lie within 0.40 ns on an extraction with sign-off's
  rules (0.405 ns in the clock check of the release run, against 0.512 ns without it).
- The bank write registers hold their last row and word between writes, where release
  1.3 took the owner channel's unused bus; nothing reads them then.

Release 1.3
-----------

Release 1.3 is release 1.2's routed database with one fix made in the contacts,
metals and vias alone (``make metal-layout``), as *Cactus-PPU plan*, Metal-only fixes,
describes.

- An APB access whose setup cycle begins at or after the end of ``rst_sample_n`` now
  runs normally at any phase (review finding ER-2). The bridge fails a waiting access
  without a request only if the sample side is still down four edges after the bridge
  first saw it, one edge more than before. One flop and one AND term are added to the
  RTL, as a patch on release 1.1's (``eco/rtl_1_3.patch``), and the interface's reset
  outcome is rewritten for it, with release 1.2's kept for reference.
- The fix is derived from the patched synthesis and made on four spares of cluster
  077: the loads of one and3 output move to an and2 of it with the new register, whose
  D comes from a nand3 and a mux2, and a spare flop is the register. Its clock joins
  the nearest ``pclk`` leaf and it is stitched into scan chain 0, which grows to 1,943
  flops. No cell is added, removed, moved or resized, and 13 nets are routed again,
  besides 2 neighbouring nets that the router moved.
- Only the masks of mcon, met1 to met4 and via to via3 change. met5, via4 and every
  layer below mcon are as in release 1.2.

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
