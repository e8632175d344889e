Release 1.0
===========

Release 1.0 is commit 07bb6638fe1035f1129b03b839ac8d945184a481. A tag is not carried
with the repository's main line, so the release is named by this hash. From a clean
clone of it with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt the block from the RTL to GDS, ran the
sign-off command with the release bars and then the project's own checks. It took 27
minutes and passed. Its synthesized netlist and final DEF are byte for byte those of
the third whole sign-off (commit e5e5807).

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 248 s
    PASS  gatesim      22 of 22 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 663 s
    PASS  lvs          10 of 10 items passed, 795 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release was first made from commit 3d6d47d, whose release run also passed with the
same figures (31 minutes). That commit had left out the final figures of
*Cactus-PPU integration notes*, which were edited but not committed, so they were
committed as 07bb663 and the release run was made again on it. The two commits differ
only in the integration notes and one README sentence. The file tree of 07bb663 still
holds the first version of this record, which names 3d6d47d.

The own checks in the same run: floorplan and scan 28 of 28, IR drop at ff 7 of 7,
clock trees 8 of 8 at ss and at ff, outline 5 of 5, scan shift PASS with the store
selected in 0 of 3,896 cycles, reset check PASS.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (third run)
     - release run
   * - setup slack at ss
     - +0.295 ns
     - +0.29484 ns
   * - hold slack at ff
     - +0.082 ns
     - +0.082107 ns
   * - drain latency, link idle cycles, 32-sample event, words per cycle
     - 4, 0, 20, 4.0
     - 4, 0, 20, 4
   * - static IR drop at ss, VDD and VSS
     - 0.63 mV (0.040%)
     - 0.632 and 0.622 mV
   * - static IR drop at ff, own check
     - 0.53 mV (0.027%)
     - 0.53 and 0.53 mV
   * - die area
     - 3,909,050 um2
     - 3.9091e+06 um2
   * - clk_sample at ss, registers
     - 3.92 to 4.28 ns, skew 0.36 ns
     - 3.919 to 4.279 ns, 0.360 ns
   * - clk_sample at ff, registers
     - 1.48 to 1.61 ns, skew 0.13 ns
     - 1.482 to 1.608 ns, 0.126 ns
   * - cells after synthesis
     - 58,950
     - 58,950
   * - power of the workload
     - 145.1 mW
     - 145.06 mW
   * - coverage, lines and branches
     - 99.1%, 98.4%
     - 99.05%, 98.43%
   * - mutants, survivors
     - 30 of 30, 18 of 20; survivors 106 and 107
     - the same
   * - scan chains, store selected while shifting
     - 1,939 and 1,940 flops; 0 of 3,896 cycles
     - the same

No figure of the README differs from the release run, so none was corrected.

Not run in the release run
--------------------------

- The hand-off reports and views (``make handoff_reports``, ``make views``) are not
  part of ``make signoff``. They were run on the third run's layout, which the
  release run rebuilt byte for byte (run record *Hand-off reports and views of the
  signed-off layout*).
- CI (``make ci``) ran on commit 0c8ff40, whose design and scripts are those of the
  release, in 8.5 minutes; the commits after it changed only documents and run
  records.
- ``make model`` (the protocol models) was not run for the release; the models and
  the page protocol are unchanged since they last passed.
- Not computed by any check: the dynamic IR drop, current density and the technology
  LEF's windowed density rule. The macros' timing and power views are typical only,
  so every figure through them is an estimate.

Found after the release
-----------------------

- The write taken twice next to a sample reset (HR-4), listed at the release, is fixed
  in release 1.1 by a functional ECO on this release's database (run record
  *Release 1.1*).
- The floorplan check in its mode for a finished layout, added for release 1.1, finds
  43 cells of this release's final layout in the macro halos, where the floorplan
  allows only repair buffers after placement: 40 tie cells, each beside the SRAM pin
  it drives (``web0`` or ``wmask0``), and 3 gates whose centres lie 0.44 to 1.13 um
  inside a halo edge. The clock-tree stage's legalization put them there once the
  blockages had turned soft. The placed layout passes the check in full.
- The integration notes gave the workload power of the second whole run (142.9 mW).
  This release draws 145.1 mW, 90.7 mA on each rail, in the third run and in its
  release run.
- The timing models of this release hold the functional mode only. The views of a
  later commit (``make views``) also write a shift-mode model for each corner.
