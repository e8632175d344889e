Release 1.2
===========

Release 1.2 is commit bd8c2da45c12bf328e82eb85f3fe93c906aff48d. A tag is not carried
with the repository's main line, so the release is named by this hash. It is release
1.1's routed database with 104 clusters of spare cells for later metal-only fixes (run
record *Release 1.2: spare cells*).

From a clean clone of it with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to GDS, release 1.1 from it
by the functional ECO and release 1.2 from that by the spare-cell stage, checked
release 1.0's and 1.1's netlists and final DEFs against their release hashes, ran the
sign-off command with the release bars on release 1.2 at 8 jobs, and then release
1.2's own checks. It took 36 minutes, peaked at 24.8 GB and passed. Both earlier
releases matched their hashes, and release 1.2's netlist and final DEF are byte for
byte those of the closing run (commit 373c3f4).

::

    build/synth/ppu.v: OK
    build/ppu/final.def: OK
    build/eco/synth/ppu.v: OK
    build/eco/layout/final.def: OK
    PASS  bench        16 of 16 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  slack        45 of 45 items passed, 293 s
    PASS  frozen       9 of 9 items passed, 399 s
    PASS  rtl          6 of 6 items passed, 445 s
    PASS  gatesim      24 of 24 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 859 s
    PASS  lvs          10 of 10 items passed, 1016 s
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_spare: 31 passed; not applicable: rebuilt, levels, faults

The own checks in the same run: floorplan on the finished layout 27 passed and 1 not
judged (utilization), with the 208 spare flops off the chains; IR drop at ff 7 of 7;
clock trees 8 of 8 at ss and at ff; outline 5 of 5; scan shift PASS through the eight
chains with the store selected in 0 of 3,900 cycles; reset check PASS; the spare-cell
report (104 clusters, all full, reach 140.71 um); the readiness map (HR-4's 28 gates
and 3 flops onto 44 spares within 150 um of the bridge); and equivalence of the final
netlist with the patched RTL, EQUIVALENT with registers paired.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (closing run)
     - release run
   * - setup slack at ss
     - +0.289 ns
     - +0.288853 ns
   * - hold slack at ff, shift and functional
     - +0.090 ns, +0.122 ns
     - +0.090413 ns, +0.121552 ns
   * - drain latency, link idle cycles, 32-sample event, words per cycle
     - 4, 0, 20, 4.0
     - 4, 0, 20, 4
   * - static IR drop at ss
     - 0.63 mV (0.040%)
     - 0.632 mV
   * - die area
     - 3,909,050 um2
     - 3.9091e+06 um2
   * - cells added, removed, moved, resized; nets rerouted
     - 1,976, 0, 0, 0; 948
     - 1,976, 0, 0, 0; 948
   * - spare clusters, spares, reach
     - 104, 1,872, 140.7 um
     - 104, 1,872, 140.71 um
   * - ``clk_sample`` skew at ss
     - 0.36 ns
     - 0.360 ns
   * - cells of release 1.2's netlist
     - 60,861
     - 60,861
   * - power of the workload
     - 145.1 mW
     - 145.10 mW
   * - scan chains, store selected while shifting
     - 1,942 and 1,940 flops; 0 of 3,900 cycles
     - the same

No figure of the README differs from the release run, so none was corrected. The goal
on removed cells ran at 0 here (the closing run had the bound of 3,727 fillers), with
0 removed.

Release 1.2's netlist and final DEF, for the next release's check
(``eco/release_1_2.sha256``)::

    869dfd2bbef8f7307a1888031e830cbde30e1ea3e7dd7f3e10fba84e45e9c2b9  build/spare/synth/ppu.v
    3864914b4f403d646895c380ff41b48afa722ede3cbd59529b8139e576f36acf  build/spare/layout/final.def

Not run in the release run
--------------------------

- Releases 1.0 and 1.1 were not signed off again (``SIGNOFF_ALL=1`` would). Their
  netlists and final DEFs matched their release hashes.
- The hand-off views and reports (``make views RELEASE=1.2``, ``make handoff_reports
  RELEASE=1.2``) are not part of ``make signoff``. They were run on the closing run's
  layout, which the release run rebuilt byte for byte, and on the release run's own
  build after it. Both times the view checks passed (models: PASS) and the hand-off
  reports were written, the same on both builds.
- The bad-input targets (``spare-report-bad``, ``spare-map-bad``, ``spare-chains-bad``,
  ``spare-layout-bad``, ``check_release_1_1_bad``) ran on the working tree's build of
  the same layout, not in the release run.
- CI (``make ci``) ran on commit a5fca86, whose design and scripts are those of the
  release except the checks tightened after the closing run, in 12.5 minutes.
- ``make model`` (the protocol models) was not run; the page protocol is unchanged.
- No metal-only fix was made with the spares. Not computed by any check: the dynamic
  IR drop, current density and the technology LEF's windowed density rule. The
  macros' timing and power views are typical only, so every figure through them is
  an estimate.
