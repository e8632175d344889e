Release 2.0
===========

Release 2.0 is commit f286a22d169d61c568bc01dc45d661c46278a9ac. A tag is not carried
with the repository's main line, so the release is named by this hash. It is release
1.3's design implemented again from the RTL to GDS with clock gates, at 98.38 mW on
the sustained workload against release 1.3's 145.1 mW (run record *Release 2.0: power
recovery*).

From a clean clone of it with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--release`` built release 2.0 from the RTL to GDS, ran the sign-off
command with the release bars at 8 jobs and then the own checks, and rebuilt release
1.3 from its commit beside the sign-off. The layout took 13 minutes. The sign-off step
was stopped by mistake in its first minute, and ``make signoff
SIGNOFF_FLAGS=--release`` was called again in the same folder, where it went on from
the finished layout without building it again. That second call took 63 minutes (3,802 s) with CI beside it for its first 11 minutes, the kit's DRC 55 minutes of it, and
ended with exit 2, because one own check failed (below); the sign-off itself gave SIGNOFF PASS.

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  crossings    7 of 7 items passed, 266 s
    PASS  placement    4 of 4 items passed, 288 s
    PASS  antenna      1 of 1 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  grid         7 of 7 items passed, 778 s
    PASS  macros       7 of 7 items passed, 822 s
    PASS  parasitics   3 of 3 items passed, 946 s
    PASS  electrical   19 of 19 items passed, 947 s
    PASS  corners      12 of 12 items passed, 950 s
    PASS  slack        45 of 45 items passed, 950 s
    PASS  power        4 of 4 items passed, 1175 s
    PASS  rtl          6 of 6 items passed, 1234 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  gatesim      24 of 24 items passed, 1534 s
    PASS  exceptions   3 of 3 items passed, 1618 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  constrained  19 of 19 items passed, 1619 s
    PASS  sdc          21 of 21 items passed, 1620 s
    PASS  routing      6 of 6 items passed, 1655 s
    PASS  lvs          10 of 10 items passed, 1781 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  drc          3 of 3 items passed, 3305 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compared the run's figures with the rows of ``runs/signoff.csv`` recorded
from the third run. ``goals`` holds the power goal (at most 130 mW) and the outline
and throughput goals.

The own checks in the same run (``make own-checks``):

- floorplan on the finished layout: 27 passed, 1 not judged (utilization after
  placement), the 16 macro clock gates the only cells in the halos but buffers,
  15,539 scan flops on chains of 1,942 and 1,943, 208 spare flops off them;
- release 1.3's place: outline, 300 signal pins in order, 8 macro places and the grid
  as recorded from its final DEF (4 of 4);
- IR drop at ff 7 of 7 (0.76 mV, 0.039%); clock trees at ss 8 of 9: ``clk_sample``
  skew 0.512 ns over the register clock pins against the project's own 0.5 ns target,
  which fails (``pclk`` 0.064 ns). The make stopped there, so the clock trees at ff
  (9 of 9, ``clk_sample`` skew 0.148 ns) and the outline (5 of 5) were run after the
  release run on its build, with its parasitics;
- spare-cell report: 104 full clusters, 1,872 spares (2.42% of the logic cells),
  reach 142.93 um over the 76,400 logic cells outside the blockages;
- macro clock check: 6,320, 4,032 and 5,581 port accesses in the workload, stall and
  rst_sample runs, each followed by an edge;
- lockstep with release 1.3: 12 runs passed, 0 differences in 15.1 million
  comparisons; unit equivalence: 13 units EQUIVALENT, the store and the bare
  coincidence unit not proven, as stated;
- scan shift PASS through the eight chains with the store selected in 0 of 3,902
  cycles; reset check PASS (162 sample and 54 APB cycles, no unknown control value).

Release 1.3, rebuilt from commit cbd2cb0 beside the sign-off (``make rebuild-release
RELEASE=1.3``), matched all eight hashes of releases 1.0 to 1.3:

::

    build/synth/ppu.v: OK
    build/ppu/final.def: OK
    build/eco/synth/ppu.v: OK
    build/eco/layout/final.def: OK
    build/spare/synth/ppu.v: OK
    build/spare/layout/final.def: OK
    build/metal/synth_final/ppu.v: OK
    build/metal/layout/final.def: OK

The netlists and final DEF of release 2.0 are byte for byte those of the layout that
the run record's own checks and views were made on, and their hashes are kept in
``eco/release_2_0.sha256`` for the next release (``make rebuild-release RELEASE=2.0``).

Figures against the README
--------------------------

Every figure of the README's targets table that names the release run is this run's.
Against the third run, whose figures the README gave before this run and which
``runs/signoff.csv`` holds, the power is 98.38 against 98.32 mW, the setup slack
+0.085 against +0.133 ns (functional mode at ss; ``record`` allows 2% of the period),
the hold slack +0.115 ns in both, and the IR drop at ss 0.44 mV (0.027%) in both. DRC,
which the third run did not reach, passed here. The clock skew at ss (0.512 ns) is
the one figure over its target.

What was not run
----------------

- The clean clone lay in a folder without ``../shared`` beside it, so the sign-off's
  lock check had nothing to compare and was not applicable. In the working tree and
  in CI it passes (3 of 3).
- The make of the own checks stopped at the clock check at ss, so the clock check at
  ff and the outline check ran after the release run, on its build (above).

- CI from a fresh clone of this commit took 11.2 minutes (673 s) on this machine beside the
  release run's layout (``ci: 7 passed, 0 failed``). Without ``../shared`` beside that
  clone the lock check had nothing to compare and was not applicable; CI on landing
  has it.
- Mutant 93 of release 1.3 was drawn again on release 2.0's RTL (``ch_capture.sv``, the compare of a staging entry stuck at 1 in channel 2) and was set aside by the command in this run; mutants 95 and 113 survived, with no port test that can see them (*Cactus-PPU verification notes*).
- The dynamic IR drop and a gate-level run of the macro clock check were not made.
