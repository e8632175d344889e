Release 1.1
===========

Release 1.1 is commit 2e27daf9b54d4959c964f7c812ddebbfb1627f45. A tag is not carried
with the repository's main line, so the release is named by this hash. It is release
1.0's routed database with the functional ECO for HR-4 (run record *Release 1.1:
functional ECO*).

From a clean clone of it with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` checked release 1.0's netlist and final DEF against the
release hashes, rebuilt release 1.0 from the RTL to GDS and release 1.1 from it by the
ECO, ran the sign-off command with the release bars on both, one after the other at 8
jobs, and then the project's own checks on both layouts. It took 61 minutes and
passed. Release 1.0's netlist and final DEF matched its release hashes, and release
1.1's patched netlist and final DEF are byte for byte those of the closing run
(commit 8677109).

::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        45 of 45 items passed, 263 s
    PASS  frozen       7 of 7 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 783 s
    PASS  lvs          10 of 10 items passed, 908 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.0 in the same run:

::

    PASS  slack        45 of 45 items passed, 197 s
    PASS  gatesim      22 of 22 items passed, 616 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  lvs          10 of 10 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks in the same run. Release 1.0: floorplan and scan 28 of 28 on the
placed layout, IR drop at ff 7 of 7, clock trees 8 of 8 at ss and at ff, outline 5 of
5, scan shift PASS with the store selected in 0 of 3,896 cycles, reset check PASS.
Release 1.1: floorplan on the finished layout 27 passed and 1 not judged
(utilization), IR drop at ff 7 of 7, clock trees 8 of 8 at ss and at ff, outline 5 of
5, scan shift PASS with the store selected in 0 of 3,900 cycles, reset check PASS,
equivalence with the patched RTL EQUIVALENT, and the cone comparison with release 1.0
finding exactly the 5 changed and 3 new registers. The run's memory peaked at 25.6 GB
with the two sign-offs one after the other.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (closing run)
     - release run
   * - setup slack at ss
     - +0.295 ns
     - +0.294841 ns
   * - hold slack at ff, shift and functional
     - +0.091 ns, +0.121 ns
     - +0.090977 ns, +0.121081 ns
   * - drain latency, link idle cycles, 32-sample event, words per cycle
     - 4, 0, 20, 4.0
     - 4, 0, 20, 4
   * - static IR drop at ss
     - 0.63 mV (0.040%)
     - 0.632 mV
   * - die area
     - 3,909,050 um2
     - 3.9091e+06 um2
   * - ECO cells added, removed, moved, resized; nets rerouted
     - 34, 17, 43, 0; 142
     - 34, 17, 43, 0; 142
   * - ``clk_sample`` skew at ss
     - 0.36 ns
     - 0.360 ns
   * - cells of the patched synthesis
     - 58,885
     - 58,885
   * - power of the workload
     - 145.1 mW
     - 145.07 mW
   * - scan chains, store selected while shifting
     - 1,942 and 1,940 flops; 0 of 3,900 cycles
     - the same

No figure of the README differs from the release run, so none was corrected.

Not run in the release run
--------------------------

- The hand-off views and reports (``make views RELEASE=1.1``, ``make handoff_reports
  RELEASE=1.1``) are not part of ``make signoff``. They were run on the closing run's
  layout, which the release run rebuilt byte for byte: the view checks passed and the
  hand-off reports were written (run record *Release 1.1: functional ECO*).
- ``make eco_path_reports`` ran on the closing run's layout only.
- CI (``make ci``) ran on commit 8677109, whose design and scripts are those of the
  release except the order of the two sign-offs in ``make signoff``, in 16.5 minutes;
  the later commits changed that order, documents and run records.
- ``make model`` (the protocol models) was not run; the page protocol is unchanged.
- Not computed by any check: the dynamic IR drop, current density and the technology
  LEF's windowed density rule. The macros' timing and power views are typical only,
  so every figure through them is an estimate.
