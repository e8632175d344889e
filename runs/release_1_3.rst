Release 1.3
===========

Release 1.3 is commit cbd2cb0a93576cf9eaca91c30458ef929208f07d. A tag is not carried
with the repository's main line, so the release is named by this hash. It is release
1.2's routed database with one fix made in the contacts, metals and vias alone, for
review finding ER-2 (run record *Release 1.3: metal-only fix of ER-2*).

From a clean clone of it with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from the RTL to GDS, release 1.1 from it
by the functional ECO, release 1.2 from that by the spare-cell stage and release 1.3
from that by the metal-only stage; checked release 1.0's, 1.1's and 1.2's netlists and
final DEFs against their release hashes; ran the sign-off command with the release
bars on release 1.3 at 8 jobs; and then release 1.3's own checks. It took 1 h 45 min
with nothing beside it, the sign-off's DRC 66 minutes of it (28 in the closing run on
an earlier machine), and its largest process peaked at 11.4 GB. It passed (exit 0).
The three earlier releases matched their hashes, and release 1.3's netlist and final
DEF are byte for byte those of the closing run (commit f521de5).

::

    build/synth/ppu.v: OK
    build/ppu/final.def: OK
    build/eco/synth/ppu.v: OK
    build/eco/layout/final.def: OK
    build/spare/synth/ppu.v: OK
    build/spare/layout/final.def: OK
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  bench        16 of 16 items passed, 229 s
    PASS  crossings    7 of 7 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 657 s
    PASS  antenna      1 of 1 items passed, 714 s
    PASS  frozen       10 of 10 items passed, 903 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  placement    4 of 4 items passed, 908 s
    PASS  grid         7 of 7 items passed, 917 s
    PASS  rtl          6 of 6 items passed, 950 s
    PASS  parasitics   3 of 3 items passed, 1070 s
    PASS  electrical   19 of 19 items passed, 1132 s
    PASS  slack        45 of 45 items passed, 1150 s
    PASS  corners      12 of 12 items passed, 1151 s
    PASS  power        4 of 4 items passed, 1172 s
    PASS  routing      6 of 6 items passed, 1548 s
    PASS  macros       7 of 7 items passed, 1574 s
    PASS  gatesim      24 of 24 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  exceptions   3 of 3 items passed, 1864 s
    PASS  clocks       16 of 16 items passed, 1866 s
    PASS  constrained  19 of 19 items passed, 1866 s
    PASS  sdc          21 of 21 items passed, 1867 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  lvs          10 of 10 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 3930 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 301 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_metal: 32 passed; not applicable: rebuilt, levels

``record`` compared the run's figures with the closing run's rows of
``runs/signoff.csv`` and found them within their bars. ``faults`` planted release
1.2's bridge into release 1.3's copy and saw the bench fail.

The own checks in the same run (``make own-checks-1.3``), all passed:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization, 52.6% after
  placement), 15,523 scan flops on chains of 1,943 and 1,940, 207 spare flops off the
  chains and 1 in use;
- IR drop at ff 7 of 7 (0.53 mV, 0.027%), clock trees 8 of 8 at ss and at ff
  (``clk_sample`` skew 0.360 ns at ss, ``pclk`` 0.033 ns), outline 5 of 5;
- scan shift PASS through the eight chains, each compared over 1,959 to 1,962 bits
  with no mismatch or unknown, the store selected in 0 of 3,902 cycles; reset check
  PASS (162 sample and 54 APB cycles, no unknown control value);
- the spare-cell report: 4 spares used (and2, nand3, mux2 and flop of cluster 077),
  103 clusters still hold every kind, reach 140.71 um from them, the bridge's 161
  cells within 113.60 um;
- the mask list: mcon 44, met1 1,095, via 150, met2 791, via2 25, met3 102, via3 2,
  met4 3 changed shapes, the fill of met2 to met4 122, 27 and 15, every other layer
  unchanged (li1 the same area, 4 more shapes);
- equivalence of the final netlist with release 1.3's patched RTL: EQUIVALENT, register
  by register, with ``scan_en`` at 0;
- the paths through the fix's nets (``make metal_path_reports``): setup +35.110 ns at
  ss and hold +0.237 ns at ff in both modes;
- the route comparison (``make metal-summary``): 15 nets differ, 13 routed again by the
  stage and 2 neighbours moved by the router (``net10797`` +18.628 to +18.622 ns of
  setup, ``clknet_5_0__f_pclk`` with no data path).

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - README (closing run)
     - release run
   * - setup slack at ss, functional and shift
     - +0.289 ns
     - +0.288853 ns, +9.721 ns
   * - hold slack at ff, shift and functional
     - +0.090 ns, +0.122 ns
     - +0.090413 ns, +0.122059 ns
   * - paths through the fix: setup at ss, hold at ff
     - +35.110 ns, +0.237 ns
     - +35.110 ns, +0.237 ns
   * - setup sweep of ``+test=rst_phase``
     - 0 errors on release 1.3's RTL
     - bench 16 of 16, ``faults`` 1 of 1 (the planted release 1.2 bridge fails)
   * - drain latency, link idle cycles, 32-sample event, words per cycle
     - 4, 0, 20, 4.0
     - 4, 0, 20, 4.0
   * - static IR drop at ss; at ff
     - 0.63 mV (0.040%); 0.53 mV (0.027%)
     - 0.632 mV (0.0395%); 0.53 mV (0.027%)
   * - die area
     - 3,909,050 um2
     - 3,909,050 um2
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 16
     - 0, 0, 0, 0; 16
   * - spares used; clusters still full, reach; bridge
     - 4 of cluster 077; 103, 140.7 um; 113.6 um
     - the same; 103, 140.71 um; 113.60 um
   * - ``clk_sample`` skew at ss
     - 0.36 ns
     - 0.360 ns
   * - cells of the synthesized netlist
     - 60,880
     - 60,880
   * - power of the workload
     - 145.1 mW
     - 145.10 mW
   * - wire length, vias
     - 4,649,639 um, 726,922
     - 4,649,639 um, 726,922
   * - mutants, all modules and control; coverage of lines and branches
     - 30 of 30, 18 of 20; 99.07%, 98.47%
     - 100%, 85% (17 of 20: mutant 93 survived besides the two of every release, see
       below); 99.07%, 98.47%
   * - scan chains, store selected while shifting
     - 1,943 and 1,940 flops; 0 of 3,902 cycles
     - the same

No figure of the README differs from the release run but the control mutants, so
none was corrected; the README gives the release run's 17 of 20 beside the closing
run's 18.

Mutant 93 (control) turns ``pack && fill_q == 3'(i + 1)`` in the capture's staging
buffer (``ch_capture.sv``, line 256) into ``pack``, so that a word packed while one
leaves for the store is written into every stage, not only the last one filled. The
sign-off command sets aside, without a proof of equivalence, a mutant whose change it
finds reaching only a RAM's idle pins, unused reads, the order of words or scan mode,
and draws another; it decides the reach by a proof of its own under a CPU limit. In
the first release run (below) that proof of mutant 93 ended in 13.9 s and the mutant
was set aside; in this run it was stopped undecided at 15.8 s, and the mutant was
simulated and survived. CI on this machine finds it surviving in release 1.0's RTL
too. The bench therefore never packs a word while one leaves with two or more words
staged, or never reads the difference out; whether that case can be reached was not
settled. No test was added for it in this release, and
it is listed in *Cactus-PPU known weaknesses*.

Release 1.3's netlist and final DEF, for the next release's check
(``eco/release_1_3.sha256``)::

    d8ff5d03018f2da89494b42ba1ac6a98047e57ebb13c2899926f887875e4fb8e  build/metal/synth_final/ppu.v
    98ec9420d3ffaf05edaa8fb566ec4287147235204daabab0d46d7a5b62290788  build/metal/layout/final.def

The netlist is the one that sign-off reads: the patched synthesis with the spares, the
used ones under their layout names. The patched synthesis on its own
(``build/metal/synth/ppu.v``, from which the change list is taken) had sha256
29995494dca497ada3a037d1d65b711b696d9c13e4dcbb73853a4cf2bae0bf75.

First release run
-----------------

The same command ran first on commit 50113c3, in 1 h 34 min with a CI run beside it
for 28 minutes. It passed too (SIGNOFF PASS ppu_metal: 32 passed, record compared),
with the same hashes, figures and own checks, and 18 of 20 control mutants. But CI
of that commit, from a fresh checkout with nothing beside it, took 27.2 minutes on
this machine, over the bound of 20. CI then ran its steps in three groups side by side
(commit fb27c25, 11.8 minutes), and the release run was made again on cbd2cb0, above.

Not run in the release run
--------------------------

- Releases 1.0, 1.1 and 1.2 were not signed off again (``SIGNOFF_ALL=1`` would). Their
  netlists and final DEFs matched their release hashes.
- The hand-off views and reports (``make views RELEASE=1.3``, ``make handoff_reports
  RELEASE=1.3``) are not part of ``make signoff``. They were run on the closing run's
  layout and on the first release run's build, both byte for byte this layout: views
  PASS (14 files, abstract PASS, models PASS in both modes at ss, tt and ff) and the
  hand-off reports written.
- The bad-input targets (``metal-map-bad``, ``metal-report-bad``, ``metal-chains-bad``,
  ``metal-floorplan-bad``, ``mask-diff-bad``, ``check_release_1_2_bad``) and
  ``hr4-map-slews`` are not part of ``make signoff``. They ran on the first release
  run's build and each failed as it must (HR-4's map fails its slew plan: 0.942 ns on
  ``eco_net_psel``). ``check_release_1_3`` and ``check_release_1_3_bad``, added after
  the release, ran on the same build: OK, and failing on a changed DEF.
- ``make metal-layout-repeat`` (the second run of the stage, byte for byte) ran on the
  working tree and in the closing run's clone, not in the release run.
- CI (``make ci``) ran from a fresh checkout of fb27c25, whose files are the release's
  but for the README's CI paragraph: 8 of 8 steps passed in 11.8 minutes.
- ``make model`` (the protocol models) was not run; the page protocol is unchanged.
- The antenna repair by jumpers in the metal-only stage was not exercised: the stage
  found no antenna violation. Not computed by any check: the dynamic IR drop, current
  density and the technology LEF's windowed density rule. The macros' timing and power
  views are typical only, so every figure through them is an estimate.
