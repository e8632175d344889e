Whole sign-off, first run
=========================

``signoff run signoff/ppu.toml`` on the routed layout of the depth-16 design
(commit 1c5cabc for the configuration), both modes, at the one level. It ended
SIGNOFF FAIL with 27 checks passed and two failed, both on what the configuration
lists rather than on the layout:

::

    FAIL  structure    6 of 7 items passed, 27 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
            paddr[0], paddr[1], penable, pwdata[22], pwdata[23] and 8 more
    FAIL  crossings    5 of 6 items passed, 110 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb.prdata[18] (pclk)
            to scan_out[0] (clk_sample)
    PASS  slack        45 of 45 items passed, 227 s
    PASS  drc          3 of 3 items passed, 1430 s
    figures: ... setup_slack_ns=0.28735 hold_slack_ns=0.093594 power_mw=142.89 ...

The unread inputs are the two byte-address bits, ``penable`` and the write-data bits
above bit 21, which no register field uses. The bridge starts an access at its setup
phase and ends it with ``pready``, so it needs no ``penable``. Chain 0 ends in the
``pclk`` flops behind its lockup latch, so in the functional mode ``scan_out[0]`` is
driven from the ``pclk`` domain while its budget counts against ``clk_sample``. The
port is read only by the tester while shifting, when both clocks run in phase. Both
were listed with these reasons, and ``--only structure,crossings`` then passed
(7 of 7 each).

.. list-table:: Figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes at ss (ns)
     - +0.287
   * - hold slack, worst of both modes at ff (ns)
     - +0.094 (shift), +0.139 (functional)
   * - clock latency and skew at registers, clk_sample (ns)
     - 3.50, 0.27
   * - clock slew at typical (ps)
     - 89
   * - power of the workload (mW, estimate: typical-only macros)
     - 142.9
   * - static IR drop at ss, worst rail
     - 0.78 mV, 0.049% (fed at the met5 block pins)
   * - routing, antenna, DRC, LVS
     - clean
   * - coverage (lines, branches)
     - 98.8%, 98.2%
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
