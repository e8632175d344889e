Release 2.0 timed at 10 ns
==========================

Before any change for the 100 MHz grade we timed release 2.0's routed block at its own
13.333 ns and at the grade's 10.0 ns. The layout is release 2.0's release run, a clean
clone of commit ef385f7, read with that run's sign-off extraction (ss_100C_1v60 for
setup, ff_n40C_1v95 for hold). ``scripts/grade_timing.tcl`` reads the layout as
sign-off does, with propagated clocks and on-chip variation under the constraints'
derates, and lists the worst endpoints, the violating ones by slack bin and by unit,
and the worst path of each unit with its depth, cell and wire delay and its span.

At 13.333 ns with release 2.0's own constraints the script gives sign-off's figures of
that run exactly: setup +0.085 ns at ss and hold +0.115 ns at ff. At 10.0 ns it reads
the grade's functional constraints of commit f770418 (period 10.0 ns, converter input
3.5 ns, timestamp, validation and ``ev_ready`` 4.5 ns, event stream 4.0 ns, trigger
4.5 ns, crossings and resets bounded by 10.0 ns).

Release 2.0's own worst paths
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ns)
     - class
     - start
     - end
   * - setup, func, ss
     - +0.085
     - port
     - ``scan_in[7]``
     - channel 6 ``raw_line[50]``, scan data pin
   * -
     - +0.173
     - reset release
     - ``u_reset_sample`` stage 2
     - readout skid entry 0 clock gate
   * -
     - +0.199
     - clock crossing
     - ``u_apb.req_addr[1]``
     - ``u_regs.ack_error``
   * -
     - +0.247
     - port
     - ``scan_in[3]``
     - channel 0 ``raw_line[251]``, scan data pin
   * -
     - +0.364
     - trigger
     - ``u_regs`` channel 6 ``polarity``
     - channel 6 ``partial_q[14]``
   * -
     - +0.384
     - energy
     - channel 2 ``tap_index_q[0]``
     - channel 2 ``difference_q[15]``
   * - setup, shift, ss
     - +8.112
     - port
     - ``rst_sample_n``
     - ``u_store.write_select_q[6]``, clear pin
   * - hold, func, ff
     - +0.115
     - port
     - ``pwdata[1]``
     - ``u_apb.req_wdata[1]``
   * -
     - +0.140
     - page manager
     - ``g_next[29].entries_q[26]``
     - ``g_next[30].entries_q[20]``, scan data pin
   * - hold, shift, ff
     - +0.115
     - port
     - ``pwdata[1]``
     - ``u_apb.req_wdata[1]``

Release 1.3's worst setup path was channel 4's energy multiplier, ``count[0]`` to
``product_high[19]`` at +0.289 ns (its release run's sign-off report). In release 2.0
that path kept its slack, and the worst is a scan input timed in the functional
mode. The constraints give the scan inputs half the period outside the block (6.7 ns),
and the scan stitch put chain 7's first flop 1,216 um from its port: seven buffers
and 4.65 ns, which left +0.085 ns. The next two are the reset release to the readout's
clock gates through a chain of buffers and the held APB address into the register
file's decode under the one-period crossing bound.

At 10 ns
--------

The same layout at 10.0 ns misses by 3.160 ns, with a total of -2,663.6 ns over 2,822
endpoints. Counted by class (a path from a port, from a reset synchronizer or from
the other clock is counted by its start, any other by the unit of its end):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - < -2.0
     - -2.0 to -1.5
     - -1.5 to -1.0
     - -1.0 to -0.5
     - -0.5 to 0
   * - CFD
     - 249
     - 51
     - 30
     - 37
     - 66
     - 65
   * - energy
     - 243
     - 99
     - 37
     - 37
     - 34
     - 36
   * - capture
     - 113
     - 0
     - 0
     - 6
     - 23
     - 84
   * - trigger
     - 302
     - 102
     - 45
     - 56
     - 55
     - 44
   * - coincidence
     - 120
     - 0
     - 6
     - 48
     - 34
     - 32
   * - page manager
     - 961
     - 2
     - 2
     - 285
     - 491
     - 181
   * - store write
     - 15
     - 0
     - 0
     - 1
     - 4
     - 10
   * - readout
     - 7
     - 0
     - 3
     - 3
     - 1
     - 0
   * - register file
     - 88
     - 20
     - 18
     - 21
     - 16
     - 13
   * - ports
     - 28
     - 0
     - 1
     - 4
     - 3
     - 20
   * - reset release
     - 573
     - 21
     - 13
     - 43
     - 240
     - 256
   * - clock crossing
     - 123
     - 15
     - 15
     - 31
     - 29
     - 33

No path of the channel delay lines, the store's read address or read capture, or the
bridge misses. The worst path of each class, with its logic depth (cells on the data
path, of them buffers and inverters), cell and wire delay, the distance from start to
end and the farthest any of its pins lies from the start:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - depth (buffers)
     - cell, wire (ns)
     - span, reach (um)
     - path
   * - CFD
     - -2.894
     - 20 (1)
     - 11.10, 0.00
     - 49, 51
     - ``fraction_prev[0]`` to ``divisor[17]`` (channel 7)
   * - energy
     - -2.949
     - 23 (1)
     - 10.39, 0.13
     - 1,041, 1,083
     - ``tap_index_q[0]`` to ``difference_q[15]`` (channel 2)
   * - capture
     - -1.322
     - 19 (6)
     - 8.83, 0.03
     - 384, 384
     - ``u_page_mgr.request_size_q[1]`` to channel 5 ``state_q[2]``
   * - trigger
     - -2.969
     - 28 (8)
     - 10.94, 0.08
     - 128, 372
     - ``u_regs`` ``polarity`` to ``partial_q[14]`` (channel 6)
   * - coincidence
     - -1.586
     - 22 (7)
     - 9.31, 0.04
     - 191, 193
     - ``u_page_mgr.request_size_q[1]`` to ``u_coinc.remaining[27]``
   * - page manager
     - -2.658
     - 16 (0)
     - 10.48, 0.05
     - 217, 536
     - ``waiting_q[1]`` to ``available_q[6]``
   * - store write
     - -1.258
     - 16 (8)
     - 7.94, 0.10
     - 457, 462
     - ``slot_q[0]`` to bank 2's word clock gate
   * - readout
     - -1.776
     - 22 (7)
     - 9.16, 0.08
     - 627, 834
     - ``u_page_mgr.waiting_q[1]`` to ``u_readout.page_q[2]``
   * - register file
     - -2.861
     - 30 (8)
     - 10.91, 0.09
     - 1,803, 1,982
     - request synchronizer to channel 6's ``drops[111]``
   * - ports
     - -1.548
     - 7 (7)
     - 4.65, 0.24
     - 1,216, 1,222
     - ``scan_in[7]`` to channel 6 ``raw_line[50]``
   * - reset release
     - -3.160
     - 44 (42)
     - 10.11, 0.11
     - 1,716, 1,718
     - ``u_reset_sample`` stage 2 to readout skid entry 0 clock gate
   * - clock crossing
     - -3.134
     - 30 (25)
     - 11.75, 0.20
     - 102, 1,982
     - ``u_apb.req_addr[1]`` to ``u_regs.ack_error``

What the paths show:

- **Logic classes** (CFD, energy, trigger, capture, coincidence, page manager,
  readout). Between 16 and 28 cells, almost all of it cell delay: wire delay is at
  most 0.13 ns. The netlist was synthesized for 13.333 ns, so its adders are chains of
  full adders (``fa_1`` and ``fa_2``, about 1 ns a bit position at ss) and its cells
  are sized for area. None crosses the floorplan to a bank. Two cross between units:
  the page manager's reservation to the capture and coincidence units (384 and 191
  um) and its waiting count to the readout (627 um). The energy path of channel 2
  spans 1,041 um, because that channel's energy delay line was spread along its slice.
- **Register file.** The strobe from the request synchronizer reaches the event
  counters, which placement put beside their channels (channel 6's drop counter lies
  1,803 um from the synchronizer), through a decode of 30 cells.
- **Reset release.** One net from ``u_reset_sample`` reaches about 16,000 clear pins
  and clock gate enables. Repair laid it out as a chain of 42 buffers along the strip,
  10.1 ns to the far end. This is a layout fault, not a logic one.
- **Clock crossing.** The held APB address is decoded into the register file's
  answer and counter clears under the one-period bound, through 25 buffers that
  reach 1,982 um east and back.
- **Ports.** Scan inputs, timed in the functional mode at half the period, reach chain
  heads up to 1.2 mm away. With 5.0 ns outside at 10 ns they keep 4.3 ns for the wire.
- **Store.** Only the write side misses, from the slot counter through the write
  select into each bank's word clock gate (457 um). The read address broadcast and
  the read capture after the falling edge meet 10 ns on release 2.0's layout.

Hold is unchanged at 10 ns: +0.115 ns at ff in the functional mode, the same APB input.

The fixes that follow from these paths are in *Cactus-PPU plan*, Speed grade.
