Whole sign-off, second run
==========================

``signoff run signoff/ppu.toml --record`` on the same routed layout as the first run
(the rebuild from the committed scripts gave a byte-identical DEF), after the unread
inputs and the scan-out crossing were listed in the configuration (commit 8e43ca7 for
the configuration). Both modes, at the one level. It ended with SIGNOFF PASS and wrote
``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    7 of 7 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ppu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not applicable and left out, as the command printed: ``frozen`` (no ECO yet),
``rebuilt`` (no committed view is compared), ``levels`` (one flat level), ``faults``
(no project-specific fault is listed) and ``record`` (this run wrote the record). The
DRC deck's density rules were not checked, as the configuration asks for none.
Power and IR drop rest on the macros' typical-only views and are estimates.

The project's own checks on this layout, run with ``make check_layout`` (with the
run's parasitics), ``make scan-sim`` and ``make reset-sim``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - static IR drop at ff_n40C_1v95
     - 0.64 mV (0.033%) on each rail, 7 of 7 items
   * - clock trees at ss and ff
     - 8 of 8 items at each corner; clk_sample skew 0.27 ns at ss, 0.09 ns at ff
   * - outline and utilization
     - 5 of 5 items; 2.98:1, 50.7% outside the keep-outs after routing
   * - scan shift, eight chains
     - PASS over 3,896 cycles
   * - no unknown control output after reset
     - PASS
