Clock tree, routing and GDS at depth 16
=======================================

The back end was run on the depth-16 placement (``make gds``, 4 threads, commit
0b9f076 for the scripts): clock tree with repair at both corners and both modes,
global routing, antenna repair, detailed routing, fill and the GDS merge. From the
placed database to the GDS takes about 3.5 minutes. The routed picture is
``route_d16.png``.

.. list-table:: Timing through the stages (the flow's own figures)
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold, worst of ss and ff in both modes (ns)
   * - after the tree, before repair
     - -3.936
     - -0.916
   * - after the tree and repair
     - +0.146
     - +0.150
   * - global route, before repair
     - -0.123
     - +0.121
   * - global route, after repair
     - -0.075
     - +0.150
   * - routed and extracted
     - +0.192
     - +0.136

The -0.075 ns at global route lies on ``scan_en`` paths to the ``pclk`` flops under
the crossing bound, which the flow times because it leaves ``scan_en`` free and which
are met after routing. Repair added 173 hold buffers after the tree and 118 at global
route.

The tree has 15,454 sinks on ``clk_sample`` (2,089 buffers) and 82 on ``pclk``. All 16
clock pins of the banks are on the register tree. The first tree with the default
buffer choice used one buffer family, and its latency rose from 3.1 to 4.3 ns, so the
tree is built from an explicit buffer list.

Global routing at full track capacity has no overflow in any zone. The route that
detailed routing follows is made with layer margins of 0.30, 0.30, 0.15 and 0.10 on
met1 to met4. It puts 189 tracks over those margins, 110 of them in the centre zone
and at most 22 at any band or channel mouth. With the larger margins of 0.45 and 0.35
it had left 1,540 tracks over the margin, 660 at the east group's south band mouth,
although the full-capacity route was clean. The 40 um halos and the bands were left as
they are.

Antennas: 300 to 420 after global route, repaired with diodes and repeaters; the
router cured the rest on the detailed wires; none after fill. Detailed routing ended
with no violation in 16 s.

KLayout DRC on the first GDS showed 13 npc.2 markers, each an ``and2_0`` next to
another cell. The back end now keeps a free site on each side of ``and2_0`` and of the
tie cells, and the sign-off DRC of this run is clean.

Not run at this stage: density rules (sign-off's DRC leaves them out).
