Release 1.3: where the workload's power goes
============================================

Release 1.3 draws 145.1 mW on the sustained workload (``+test=workload``, functional
mode, over the steady window from 16,076.1 to 56,078.1 ns) at ss_100C_1v60. The figure
and the instance table come from sign-off's power report of release 1.3's release run
(commit cbd2cb0, ``ppu_metal``). We broke that table down by group and by unit with
``make power-breakdown POWER_SIGNOFF=<that run's sign-off folder>``, which runs
``scripts/power_breakdown.py`` on ``power/instances.tsv`` and the final DEF and fails
unless the rows add up to sign-off's own figure. The tables below are its output.

Clock tree cells are the cells that drive a ``clknet`` net and the clock gates. A tree
cell's power is shared among the units by the flops and macro pins below it. A repair
buffer at the top level belongs to the unit that drives its input. The macros' row adds
sign-off's 5 mW estimate to each macro's Liberty power. Sign-off's own groups agree
(clock 27.93, sequential 42.43, combinational 11.64 and macros 63.10 mW, each with its
leakage).

.. list-table:: By group (mW)
   :header-rows: 1

   * - group
     - mW
     - share
   * - clock tree
     - 27.90
     - 19.2%
   * - sequential
     - 42.16
     - 29.1%
   * - combinational
     - 11.40
     - 7.9%
   * - macros (Liberty)
     - 23.02
     - 15.9%
   * - macro estimate (8 x 5 mW)
     - 40.00
     - 27.6%
   * - leakage
     - 0.62
     - 0.4%
   * - total
     - 145.10
     - 100%

.. list-table:: By unit (mW), channel rows summed over the eight channels
   :header-rows: 1

   * - unit
     - flops
     - clock tree
     - sequential
     - combinational
     - macros
     - leakage
     - total
     - per channel, least to most
   * - store macros
     - 0
     - 0.20
     - 0.00
     - 0.08
     - 63.02
     - 0.08
     - 63.38
     - 
   * - channel delay line
     - 3136
     - 6.40
     - 10.59
     - 0.31
     - 0.00
     - 0.06
     - 17.35
     - 1.28 to 1.40
   * - channel timing (CFD)
     - 1944
     - 3.82
     - 6.69
     - 0.77
     - 0.00
     - 0.05
     - 11.33
     - 0.86 to 1.10
   * - channel energy
     - 2784
     - 3.71
     - 5.85
     - 1.45
     - 0.00
     - 0.08
     - 11.09
     - 0.66 to 1.18
   * - channel capture
     - 2320
     - 4.29
     - 6.02
     - 0.31
     - 0.00
     - 0.08
     - 10.71
     - 0.78 to 0.79
   * - store
     - 587
     - 1.25
     - 1.80
     - 5.83
     - 0.00
     - 0.03
     - 8.91
     - 
   * - page manager
     - 1929
     - 3.41
     - 4.49
     - 0.08
     - 0.00
     - 0.05
     - 8.03
     - 
   * - channel trigger
     - 1032
     - 2.20
     - 3.29
     - 1.62
     - 0.00
     - 0.07
     - 7.18
     - 0.56 to 0.62
   * - coincidence
     - 406
     - 0.86
     - 1.26
     - 0.39
     - 0.00
     - 0.01
     - 2.53
     - 
   * - registers
     - 1012
     - 1.16
     - 1.31
     - 0.00
     - 0.00
     - 0.03
     - 2.51
     - 
   * - readout
     - 275
     - 0.48
     - 0.77
     - 0.35
     - 0.00
     - 0.01
     - 1.61
     - 
   * - ports
     - 0
     - 0.00
     - 0.02
     - 0.20
     - 0.00
     - 0.02
     - 0.24
     - 
   * - bridge
     - 83
     - 0.08
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.13
     - 
   * - other
     - 146
     - 0.03
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 
   * - reset synchronizers
     - 4
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.01
     - 0.02
     - 
   * - spare cells
     - 208
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 

total 145.10 mW

What the tables show
--------------------

- The macros' Liberty power is 23.0 mW over 16 clock pins, 1.44 mW a pin, which is the
  9.6 pJ that each clock edge costs at 75 MHz whether or not the port is selected. In
  the steady window a bank's write port is selected in 6.0 to 7.5% of cycles
  (``bank_valid_q``) and its read port in 5.9 to 7.3% (``request_bank_q``), so about
  93% of that energy buys nothing.
- Every flop is clocked in every cycle but those behind the energy line and register
  file gates. A flop costs 4.1 to 5.4 uW in its unit (clock pin, its share of the tree
  and its own data), and the tree is 27.9 mW, of which the 1,923 ``buf_4`` leaf buffers
  (about 8 sinks each) are 14.6 mW.
- The page manager's free list and next-page table are 1,792 of its 1,929 flops and
  write at most one entry each a cycle (a page is freed in 4.4% of cycles), yet cost
  about 7.3 mW.
- The store's bank write registers (320 flops) and read-capture registers (256 flops)
  load in every cycle, though only the cycle of a write or the one after a read is
  used.
- The delay line (3,136 flops, 17.4 mW) shifts every bit every cycle. Pointer-addressed
  storage would write one entry a cycle, but five taps read it, so each tap needs a
  32-way select; it is not taken in this release (see the levers).
- Combinational logic is 11.4 mW and leakage 0.6 mW, so downsizing would save little.

Levers
------

The expected savings below are derived from the tables and the Liberty before any
layout run. Each is judged again at placement with the workload's activity.

.. list-table::
   :header-rows: 1

   * - lever
     - change
     - expected saving
   * - L1, macro clocks
     - a clock gate at each macro clock pin, enabled by that port's select
     - 23.0 mW x (1 - 0.067) = 21.5 mW, less 16 gates (about 0.1 mW)
   * - L2, page tables
     - the free list and next-page table gated in groups of four entries (28 flops),
       enabled by the table's write to that group
     - 1,792 flops x 4.1 uW = 7.3 mW, less 64 gates and their leaf nets (about
       0.5 mW): about 6.5 mW
   * - L3, store registers
     - each bank's write register gated by its next write, its read-capture register by
       the read of the cycle before
     - 576 flops x 5.2 uW x (1 - 0.07) = 2.8 mW, less 16 gates: about 2.6 mW
   * - L4, other held registers
     - groups of 16 or more flops that already hold on a load enable seldom true in the
       workload, gated where the enable comes from registers through a few gates
     - counted from the groups gated, about 4.5 uW a flop
   * - L5, clock tree
     - larger leaf clusters, judged at the clock tree stage with the estimate
     - up to a few mW of the 14.6 mW in leaf buffers

L1 to L3 together are expected to bring the workload near 115 mW. The delay line's
restructuring (about 12 mW more, less its selects) is kept in reserve, since it changes
the channel's datapath and its timing.
