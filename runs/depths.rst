Synthesis at energy-filter depths 16, 24 and 32
===============================================

The first full synthesis was run at ``ENERGY_DEPTH`` 16, 24 and 32 (``make synth-depths``)
on the RTL of commit a7e4af8, at ss_100C_1v60 with the 13.333 ns clock, to set the depth
nearest the planned 37,000 cells. Cells are leaf cells of the synthesized netlist,
buffers and ties included, counted by unit from the netlist with hierarchy
(``scripts/unit_counts.py``).

.. list-table::
   :header-rows: 1

   * - unit
     - plan cells
     - depth 16
     - depth 24
     - depth 32
     - flops at 24
   * - ppu_channel own logic, per channel
     - 1,150
     - 2,068
     - 2,046
     - 2,056
     - 521
   * - ch_cfd, per channel
     - 450
     - 776
     - 776
     - 786
     - 243
   * - ch_energy, per channel
     - 1,430 at 24
     - 1,024
     - 1,293
     - 1,510
     - 479
   * - ch_capture, per channel
     - 600
     - 1,441
     - 1,435
     - 1,518
     - 290
   * - ppu_coinc
     - 400
     - 1,179
     - 1,184
     - 1,170
     - 406
   * - ppu_page_mgr
     - 3,100
     - 5,209
     - 5,588
     - 5,955
     - 1,929
   * - ppu_store
     - 2,200
     - 2,887
     - 2,928
     - 2,890
     - 587
   * - ppu_readout
     - 900
     - 834
     - 828
     - 825
     - 275
   * - ppu_regs and ppu_apb
     - 1,800
     - 3,645
     - 3,600
     - 3,621
     - 1,092
   * - top level (logic regrouped across unit borders)
     -
     - 2,720
     - 2,722
     - 2,721
     - 4
   * - total
     - about 37,000
     - 58,954
     - 61,255
     - 64,139
     - 16,557

The depth costs about 320 cells and 128 flops a step over the block, against 360 in the
plan. The logic outside the energy delay lines is about 1.6 times the plan: the 32-entry
raw line with its filter taps, the baseline and dead-time arithmetic, the capture's
two-sample select (which lets the last sample be stored one edge after it arrives at any
pre-trigger), the page manager's two 128-entry tables with their selects, and the
register file. Flops (15,509 to 17,581) are close to the plan's 18,000, so the excess is
combinational.

No depth from 16 to 32 comes within 15% of 37,000; the nearest is 16, which misses it by
59%. ``ENERGY_DEPTH`` is therefore set to 16, and the planned size is corrected to the
measured one: 59,250 cells and 15,519 flops at depth 16 on the RTL of commit 0171c54.
The design was neither padded nor cut. At depth 16 and decimation 4 the longest rise
time is 16 x 4 x 13.333 ns = 0.85 us.

Synthesis met the clock at every depth by its own layout estimate (0.30, 0.15 and
0.07 ns to spare), with the worst paths in the energy filter's sequential multiplier and
the fast filter sum.
