Release 5.0
===========

Release 5.0 is commit 7807b670b613c7217bd37aba133f72964b11cd0a: release 4.0's design in
release 4.0's outline with its clock distribution designed again, run record *Release
5.0: low-power clock*, run 5.

From a clean clone of it with an empty ``build/``, beside a copy of the locked files,
``make signoff SIGNOFF_FLAGS=--release`` built release 5.0 from the RTL to GDS, ran the
sign-off command with the release bars at 8 jobs, then the own checks, and rebuilt
release 4.0 from its commit beside the sign-off. It took 39 minutes (2,351 s) and ended
with exit 0: the layout 6 minutes, the sign-off 27.5 minutes (the kit's DRC 1,626 s)
and the own checks 6 minutes. The rebuild of release 4.0 took 13 minutes beside the
sign-off. The three hashes of the build are recorded in ``eco/release_5_0.sha256``; the
final DEF equals run 5's, and both netlists equal release 4.0's.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  slack        45 of 45 items passed, 346 s
    PASS  clocks       16 of 16 items passed, 732 s
    PASS  power        4 of 4 items passed, 805 s
    PASS  drc          3 of 3 items passed, 1626 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ppu_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks in the same run, all passing:

- floorplan on the finished layout: 28 passed, 1 not judged (utilization after
  placement), the 16 macro clock gates the only cells but buffers in the halos, chains
  of 1,942 and 1,943 flops, widest ``scan_en`` net 22 loads;
- the synthesized netlist equal to release 4.0's by its hash;
- IR drop at ff 7 of 7 (1.64 mV on VDD, 1.02 mV on VSS); clocks at ss 9 of 9
  (``clk_sample`` register skew 0.274 ns, target 0.375 ns; registers 3.061 to 3.336 ns,
  banks 3.130 to 3.428 ns, 293 gates each with its sinks) and at ff 9 of 9 (0.150 ns);
  outline 6 of 6;
- spare report: 95 full clusters, reach 136.92 um (limit 150 um);
- pin edges and order against release 3.0's record: 4 of 4; layout record against
  release 4.0's: outline, keep-outs, 8 macros, 138 straps and 300 pins as recorded;
- macro clock check on the RTL and the final netlist: 6,320, 4,032 and 5,810 accesses,
  each followed by an edge; the bad netlist fails;
- lockstep with release 3.0's RTL: 12 passed, 0 differences; all 15 units EQUIVALENT
  with registers paired;
- scan shift PASS through the 8 chains with the copied gates (0 mismatches, store
  selected in 0 of 3,902 cycles); reset run PASS (0 unknown control values in 216
  ``clk_sample`` and 54 ``pclk`` samples).

Release 4.0 rebuilt beside it from commit 4f11f22:

::

    build/synth/ppu.v: OK
    build/ppu/spare_netlist/ppu.v: OK
    build/ppu/final.def: OK

CI from a fresh clone of commit cc5a652 (this release and its hashes) with an empty
``HOME``: ``ci: 11 passed, 0 failed`` in 481 s, after this run.

Figures against the README
--------------------------

The ``record`` check compared the run's figures with the rows recorded from run 5 and
passed 23 of 23. The figures line gives 111.35 mW against the goal of 112 mW, setup
+0.482 ns, hold +0.138 ns, clock skew 0.273 ns and slew 132.7 ps at typical, a static
drop of 0.74 mV, 0 DRC violations, 907,238 um2 of cells and a die of 3,499,401 um2, as
in the README's targets table.

What was not run
----------------

- ``make views`` (models PASS), ``make handoff_reports``, ``make clock-account`` and
  ``make clock-power`` ran on run 5's build, whose final DEF and netlists equal this
  run's by their hashes, not again on this build.
- Power and IR drop rest on the macros' typical-only views and are estimates; the
  dynamic IR drop is not computed.
- The page protocol's models (``make model``) were not run again; the RTL is release
  3.0's.
