Placement at depth 16
=====================

The flow through detailed placement on the depth-16 RTL of commit 0171c54 (59,250 cells,
15,519 flops),
with the outline rederived for it: die 3413.66 x 1145.12 um, core 3373.18 x 1123.36 um,
0.772 mm2 of cells after the scan swap, 45.0% of the rows outside the macros and halos
at the start and 63.6% of all rows after detailed placement. The layout picture is
``place_d16.png``.

The first try of this outline stopped at the floorplan check: the 6.9 um snapping of
the macro top edges left 78.6 um between the macro rows, under two halos. The band
beside the groups was cut from 80 to 77 um, which gives 85.5 um.

The second try showed setup at -13 ns, all of it from the test ports: the flow's
constraints gave ``test_mode``, ``scan_en`` and ``scan_in`` input delays against
``pclk`` as well, and the crossing bound then counted the 20 ns delay against the
13.333 ns bound. After the fix in the constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, all paths (ns)
     - -13.031
     - -0.760
   * - setup WNS, functional mode (ns)
     - not reported
     - -0.132
   * - violating endpoints, functional mode
     - not reported
     - 1
   * - density, centre zone
     - 52.6%
     - 51.9%

The worst functional path is the energy filter difference of channel 7
(``u_energy.difference_q[15]``, -0.132 ns). The remaining paths of the run with
``scan_en`` free end on scan-enable pins far from the east-edge port (``u_store``
read-capture flops, -0.76 ns). Scan shift runs at 50 ns, so they only matter to the
flow's repair.

Read address from the central request register to the far banks (DR-4): the latest
arrival is 6.05 ns at bank 2 (upper outer, west), with 6.77 ns of slack, so no
repeater stage is needed.

Density at the first global placement (DR-9): 51.9% in the centre zone, 42.4% in the
bands, 3.2% in the halos, the fullest 100 um bin 57.0% and none above 70%.

The floorplan check passed 28 of 28 items on this run. On the run before the
reservation fix of commit 0171c54 it had failed ``scan:enable_tree``, with one
``scan_en`` leaf net of 36 loads against the check's limit of 32; the placement after
that fix buffered every ``scan_en`` net within 24 loads. The check fails as it must on
a copy of the DEF with ``adc_data[20]`` moved to the east edge (26 passed, 2 failed).

Not run: clock tree, hold, global routing, DRC.
