Release 4.0
===========

Release 4.0 is commit 4f11f222edfe689cf3e6ee19a8bf45d053519d0c: release 3.0's 100 MHz
design in the compact outline of 3,115.12 x 1,123.36 um (3,499,401 um2), run record
*Release 4.0: compact outline*, run 6.

From a clean clone of it with an empty ``build/``, beside a copy of the locked files,
``make signoff SIGNOFF_FLAGS=--release`` built release 4.0 from the RTL to GDS, ran the
sign-off command with the release bars at 8 jobs, then the own checks, and rebuilt
release 3.0 from its commit beside the sign-off. It took 30 minutes (1,806 s) and ended
with exit 0: the layout 5 minutes, the sign-off 20 minutes (the kit's DRC 1,186 s) and
the own checks about 5 minutes. The three hashes of the build equal those in
``eco/release_4_0.sha256`` (run 6's).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  crossings    7 of 7 items passed, 126 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  macros       7 of 7 items passed, 145 s
    PASS  antenna      1 of 1 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  rtl          6 of 6 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  corners      12 of 12 items passed, 317 s
    PASS  slack        45 of 45 items passed, 325 s
    PASS  power        4 of 4 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 494 s
    PASS  exceptions   3 of 3 items passed, 494 s
    PASS  clocks       16 of 16 items passed, 494 s
    PASS  sdc          21 of 21 items passed, 494 s
    PASS  routing      6 of 6 items passed, 656 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  lvs          10 of 10 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1186 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks in the same run, all passing:

- floorplan on the finished layout: 28 passed, 1 not judged (utilization after
  placement; 66.0% of the rows outside the keep-outs on the finished layout), chains
  of 1,942 and 1,943 flops, 15,539 scan flops, widest ``scan_en`` net 22 loads;
- IR drop at ff 7 of 7 (1.46 mV on VSS, 1.23 mV on VDD); clocks at ss 9 of 9
  (``clk_sample`` skew 0.301 ns over the register clock pins, target 0.375 ns) and at
  ff 9 of 9; outline 6 of 6;
- spare report: 95 full clusters, 1,710 spares, reach 136.92 um (limit 150 um);
- pin edges and order against release 3.0's record: 4 of 4 (S 114, N 85, W 83, E 18);
- macro clock check on the RTL and the final netlist: 6,320, 4,032 and 5,810 accesses,
  each followed by an edge; the bad netlist fails at bank 3's read port alone;
- lockstep with release 3.0's RTL: 12 passed, 0 differences; all 15 units EQUIVALENT
  with release 3.0's with registers paired;
- scan shift PASS through the 8 chains (store selected in 0 of 3,902 cycles); reset
  run PASS (0 unknown control values in 216 ``clk_sample`` and 54 ``pclk`` samples).

Release 3.0 rebuilt beside it from commit af2c7b1:

::

    build/synth/ppu.v: OK
    build/ppu/spare_netlist/ppu.v: OK
    build/ppu/final.def: OK

CI from a fresh clone of commit 6df6c18 with an empty ``HOME``: ``ci: 7 passed, 0
failed`` in 429 s, beside this run's sign-off.

Figures against the README
--------------------------

The ``record`` check compared the run's figures with the rows recorded from run 6 and
passed 23 of 23; the figures line gives setup +0.288 ns, hold +0.115 ns, 115.96 mW,
63,446 cells and a die of 3,499,401 um2, as in the README's targets table.

What was not run
----------------

- ``make views`` and ``make handoff_reports`` ran on run 6's build, whose final DEF
  and netlists equal this run's by their hashes, not again on this build.
- Power and IR drop rest on the macros' typical-only views and are estimates; the
  dynamic IR drop is not computed.
- The page protocol's models (``make model``) were not run again; the RTL is release
  3.0's.
