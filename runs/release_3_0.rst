Release 3.0
===========

Release 3.0 is commit af2c7b15320d2591d9d755b126e9c15889653441. A tag is not carried
with the repository's main line, so the release is named by this hash. It is the
100 MHz grade of release 2.0: release 2.0's RTL closed at a 10.0 ns sample clock
(*Cactus-PPU plan*, Speed grade), at 116.52 mW on the sustained workload against the
130 mW goal (run record *Release 3.0: closing the 100 MHz grade*).

From a clean clone of it with an empty ``build/``, beside a copy of the locked files,
``make signoff SIGNOFF_FLAGS=--release`` built release 3.0 from the RTL to GDS, ran
the sign-off command with the release bars at 8 jobs and then the own checks, and
rebuilt release 2.0 from its commit beside the sign-off. It took 61 minutes (3,659 s)
and ended with exit 0: the layout 11 minutes, the sign-off 40 minutes, most of it the
kit's DRC (2,444 s, beside the other checks), and the own checks 9.5 minutes. The
rebuild of release 2.0 took 10 minutes. CI ran from a fresh clone of the same commit
with an empty ``HOME`` beside the layout and the first part of the sign-off.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        16 of 16 items passed, 153 s
    PASS  crossings    7 of 7 items passed, 236 s
    PASS  antenna      1 of 1 items passed, 342 s
    PASS  grid         7 of 7 items passed, 360 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  parasitics   3 of 3 items passed, 540 s
    PASS  electrical   19 of 19 items passed, 541 s
    PASS  corners      12 of 12 items passed, 546 s
    PASS  slack        45 of 45 items passed, 546 s
    PASS  placement    4 of 4 items passed, 554 s
    PASS  macros       7 of 7 items passed, 632 s
    PASS  rtl          6 of 6 items passed, 808 s
    PASS  exceptions   3 of 3 items passed, 892 s
    PASS  clocks       16 of 16 items passed, 892 s
    PASS  constrained  19 of 19 items passed, 892 s
    PASS  sdc          21 of 21 items passed, 893 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  routing      6 of 6 items passed, 977 s
    PASS  ir           2 of 2 items passed, 1041 s
    PASS  gatesim      24 of 24 items passed, 1190 s
    PASS  lvs          10 of 10 items passed, 1398 s
    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  drc          3 of 3 items passed, 2444 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's figures with the rows of ``runs/signoff.csv`` recorded
from run 6, whose layout this run built again bit for bit (the three hashes below
equal run 6's). ``goals`` holds the power goal (at most 130 mW), the outline and the
throughput goals. At a release the command judges mutants and coverage by the locked
bench alone, so the extra bench counts only in CI.

The own checks in the same run (``make own-checks``), all passing:

- floorplan on the finished layout: 27 passed, 1 not judged (utilization after
  placement), the 16 macro clock gates the only cells in the halos but buffers,
  15,539 scan flops on chains of 1,942 and 1,943, 208 spare flops off them, no
  ``scan_en`` net above 22 loads;
- clock trees with sign-off's parasitics: at ss 9 of 9, ``clk_sample`` skew 0.334 ns
  over the register clock pins (4.028 to 4.361 ns, target 0.375 ns), ``pclk`` 0.087
  ns; at ff 9 of 9, ``clk_sample`` 0.131 ns; every gated group reported;
- IR drop at ff 7 of 7 (1.27 mV on VSS, 0.065%); outline 5 of 5;
- release 2.0's place: outline, 300 signal pins in order, 8 macro places and the grid
  as recorded from its final DEF (4 of 4);
- spare-cell report: 104 full clusters, reach 140.84 um (limit 150 um);
- macro clock check: 6,320, 4,032 and 5,810 port accesses in the workload, stall and
  rst_sample runs, each followed by an edge, on the RTL and on the final netlist; the
  netlist with bank 3's read gate enabled by the select alone fails at that port
  alone (430 accesses without an edge);
- lockstep with release 2.0 at 10 ns: 12 runs passed, 0 differences; unit equivalence
  with release 2.0: all 15 units EQUIVALENT with registers paired;
- scan shift PASS through the eight chains, the store selected in 0 of 3,902 cycles;
  reset run PASS, 0 unknown control values in 216 ``clk_sample`` and 54 ``pclk``
  samples.

Release 2.0 rebuilt beside it from commit ef385f7, with its three hashes:

::

    build/synth/ppu.v: OK
    build/ppu/spare_netlist/ppu.v: OK
    build/ppu/final.def: OK

Release 3.0's hashes, now in ``eco/release_3_0.sha256``. ``make rebuild-release
RELEASE=3.0`` on the main line at 8382b9a rebuilt af2c7b1 from git's copy in
``build/releases/3.0`` in 12 minutes and matched all three:

::

    d45e941603e44f80a100a8189510cfad05ce015c502c3b0c959dd04370000ab1  build/synth/ppu.v
    5ca5fbb897ad3bd7e9c3313dfa6d690f1f5fa89dedc0382aa8b1e3807f36f16c  build/ppu/spare_netlist/ppu.v
    2a6e6640396dd8570a9fd8314152c08874bd4a4d632172f618aef4331234ec3c  build/ppu/final.def

CI from a fresh clone of af2c7b1 with an empty ``HOME``: ``ci: 7 passed, 0 failed``
in 666 s (11.1 minutes), with the mutants of the locked and the extra bench (30 of
30 and 18 of 20) and coverage, the lockstep, the flow through placement at 10 ns, the
placed netlist proved equal to the RTL, the early sign-off and the floorplan check
with its moved-pin twin.

Figures against the README
--------------------------

Every figure of the README's targets table was read again from this run and equals
run 6's: SIGNOFF PASS; 116.52 mW (macros 44.1 mW with their 5 mW estimates); setup
+0.088 ns (functional mode at ss, ``u_apb.req_addr[5]`` to ``u_regs.ack_rdata[12]``
under the crossing bound); hold +0.133 ns in both modes at ff; drain latency 4, idle
cycles 0, 32-sample event 20, capture 4.0; IR drop 0.65 mV at ss (sign-off) and 1.27
mV at ff; skew 0.334 ns at ss and 0.131 ns at ff; 63,617 cells in the netlist for
sign-off, 15,747 flops, 81,676 placed cells; spare reach 140.8 um. Release 2.0
against release 3.0, by figure, group and unit, is in the run record *Release 3.0:
closing the 100 MHz grade*.

What was not run
----------------

- ``make views`` and ``make handoff_reports`` were run on run 6's build, whose final
  DEF, GDS and netlists equal this run's by their hashes, and not again on this run's
  build. *Cactus-PPU integration notes* take their figures from there.
- Power and IR drop rest on the macros' typical-only views and are estimates, and the
  dynamic IR drop is not computed.
- The Murphi models of the page protocol (``make model``) were not run again, since
  the RTL and the protocol are release 2.0's.
