First placement, depth 24
=========================

The first run of the flow through detailed placement on the full RTL (commit
c247758, depth 24, 61,604 cells) placed the design on a 3453.68 x 1158.72 um die
derived from the measured area: 0.814 mm2 of cells after the scan swap, 45.1% of the
rows outside the macros and halos at the start.

Setup at ss after placement was -0.735 ns WNS and -151.5 ns TNS over 440 endpoints.
Reading the paths showed that 437 were recovery checks from the ``test_mode`` port
through the reset bypass to the flops' clears, and one a ``scan_en`` path. Both ports
were given a stand-in input delay in the flow's copy of the constraints, which leaves
the test controls free. Only two paths were functional, the CFD divisor of channel 4
(-0.26 ns) and its energy trapezoid (-0.04 ns).

Density at the first global placement was 51.7% in the centre zone and 43.9% in the
bands, with the fullest 100 um bin at 56.6%. Guiding each channel into its own slice
of the centre zone was tried once and made things worse (wire length +60%, WNS
-2.33 ns), so the flow uses no regions.

Fix that followed: ``test_mode`` keeps its case analysis in the flow's constraints,
since it is static in every mode, and the test ports take their delays against the
sample clock only. The depth was then set to 16 (see the depth record).

Not run at this stage: clock tree, hold, global routing.
