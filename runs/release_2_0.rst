Release 2.0
===========

Release 2.0 is commit ef385f73336d07ac8587f82d0c49a108ceba5936. A tag is not carried
with the repository's main line, so the release is named by this hash. It is release
1.3's design implemented again from the RTL to GDS with clock gates, at 98.38 mW on
the sustained workload against release 1.3's 145.1 mW (run record *Release 2.0: power
recovery*), with a clock skew repair on the routed block that a first release run
showed was needed (below).

From a clean clone of it with an empty ``build/``, beside a copy of the locked files,
``make signoff SIGNOFF_FLAGS=--release`` built release 2.0 from the RTL to GDS, ran
the sign-off command with the release bars at 8 jobs and then the own checks, and
rebuilt release 1.3 from its commit beside the sign-off (15 minutes). It took 71
minutes (4,259 s) and ended with exit 0: the layout 11.5 minutes, the sign-off 52
minutes, most of it the kit's DRC (3,151 s, beside the other checks), and the own
checks 7 minutes. CI ran from a fresh clone of the same commit beside the layout and
the first part of the sign-off.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  crossings    7 of 7 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  placement    4 of 4 items passed, 463 s
    PASS  antenna      1 of 1 items passed, 516 s
    PASS  grid         7 of 7 items passed, 534 s
    PASS  rtl          6 of 6 items passed, 613 s
    PASS  macros       7 of 7 items passed, 624 s
    PASS  parasitics   3 of 3 items passed, 705 s
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  slack        45 of 45 items passed, 736 s
    PASS  corners      12 of 12 items passed, 752 s
    PASS  exceptions   3 of 3 items passed, 1241 s
    PASS  constrained  19 of 19 items passed, 1242 s
    PASS  clocks       16 of 16 items passed, 1243 s
    PASS  sdc          21 of 21 items passed, 1243 s
    PASS  gatesim      24 of 24 items passed, 1427 s
    PASS  routing      6 of 6 items passed, 1540 s
    PASS  power        4 of 4 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 1701 s
    PASS  lvs          10 of 10 items passed, 1971 s
    PASS  mutants      2 of 2 items passed, 1981 s
    PASS  drc          3 of 3 items passed, 3151 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_power: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with the rows of ``runs/signoff.csv`` recorded
from the third run. ``goals`` holds the power goal (at most 130 mW) and the outline
and throughput goals.

The own checks in the same run (``make own-checks``), all passing:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization after
  placement), the 16 macro clock gates the only cells in the halos but buffers,
  15,539 scan flops on chains of 1,942 and 1,943, 208 spare flops off them;
- clock trees with sign-off's parasitics: at ss 9 of 9, ``clk_sample`` skew 0.405 ns
  over the register clock pins (4.045 to 4.450 ns, target 0.5 ns), the bank clock pins
  3.980 to 4.284 ns, ``pclk`` 0.064 ns; at ff 9 of 9, ``clk_sample`` 0.138 ns (1.503
  to 1.641 ns); every gated group reported;
- IR drop at ff 7 of 7 (0.76 mV, 0.039%); outline 5 of 5;
- release 1.3's place: outline, 300 signal pins in order, 8 macro places and the grid
  as recorded from its final DEF (4 of 4);
- spare-cell report: 104 full clusters, reach 142.93 um over the 76,400 logic cells
  outside the blockages (limit 150 um);
- macro clock check: 6,320, 4,032 and 5,581 port accesses in the workload, stall and
  rst_sample runs, each followed by an edge;
- lockstep with release 1.3: 12 runs passed, 0 differences; unit equivalence: 13 units
  EQUIVALENT, the store and the bare coincidence unit not proven, as stated;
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

The synthesized netlist, the netlist for sign-off and the final DEF of this run are
byte for byte those of the working tree's build, and their hashes are kept in
``eco/release_2_0.sha256`` for the next release (``make rebuild-release RELEASE=2.0``).
``make rebuild-release RELEASE=2.0``, run after it in the working tree, rebuilt commit
ef385f7 from git's copy and matched all three hashes. The README's picture
(``runs/route_power.png``) is this run's routed layout.

The skew repair
---------------

The first release run, of commit f286a22, gave SIGNOFF PASS with the release bars (29
passed, the lock not applicable in that clone) but failed one own check: the
``clk_sample`` register skew at ss was 0.512 ns on sign-off's parasitics against the
project's 0.5 ns target. The tree builder had balanced its own estimate within 0.2 ns;
routing spread the gated branches, the falling-edge arrival of a bank clock pin
earliest (3.986 ns) and a leaf of the register file's threshold gates latest (4.498 ns).
A tree built to 0.1 ns in place of 0.2 ns, tried on that layout, routed to about the
same spread on the flow's extraction (0.388 against 0.399 ns) with 0.6 ns more
latency.

``make skew`` now steps tree cells after the ECO round, judged on an extraction with
sign-off's rules (*Cactus-PPU plan*, Clock and scan). In this run it read 0.479 ns on
its own extraction before the fill and stepped 13 cells in four rounds: clock delay
cells (``clkdlybuf4s15_2``) in place of ``clkbuf_4`` on three bank clock branches and
four leaves of bank 2's capture registers, and larger buffers on six cells of channel
5's threshold registers. It ended at 0.391 ns on its extraction, 0.405 ns in the clock
check on sign-off's parasitics with the fill. Power, setup and hold did not move
beyond the third decimal (98.378 mW, +0.085 ns, +0.115 ns); the cell area grew by
59 um2.

Figures against the README
--------------------------

Every figure of the README's targets table that names the release run is this run's.
Against the first release run the power is 98.378 against 98.377 mW, the setup slack
+0.0848 against +0.0850 ns, the hold slack +0.115 ns in both, the wire length
4,830,802 against 4,830,760 um, and sign-off's own clock skew figure 0.405 against
0.460 ns. Against the third run, whose rows ``runs/signoff.csv`` holds, the setup slack
is +0.085 against +0.133 ns (``record`` allows 2% of the period).

What was not run
----------------

- CI from a fresh clone of this commit took 10.5 minutes (632 s) on this machine
  beside the release run's layout and sign-off (``ci: 7 passed, 0 failed``, lock 3 of
  3).
- ``make views`` and ``make handoff_reports`` were run on this run's build after it
  (run record below and *Cactus-PPU integration notes*).
- Mutant 93 of release 1.3 was drawn again on release 2.0's RTL and set aside by the
  command, as in the first release run; mutants 95 and 113 survive, with no port test
  that can see them (*Cactus-PPU verification notes*).
- The dynamic IR drop and a gate-level run of the macro clock check were not made.
