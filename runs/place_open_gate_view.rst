Placement: clocks from their ports through held-open gates
==========================================================

Run P8 (commit d876b13 RTL, ``SOLVER_COLUMNS`` = 4) closed placement at -0.2 ps in func and capture, but its
functional constraints defined ``clk_core_func`` and ``clk_dec_func`` at the OCC pulse gates. The gate's enable is
``pulse_enable | ~test_mode``, which case analysis holds at 1 in functional mode, and the kit's ICG view carries a
condition on its falling arc that then leaves OpenSTA with no rising edge through the gate:

.. code-block:: text

   report_checks -from u_solver...  : No paths found

The generated clocks at the gate outputs hid the insertion delay from the block pin to the gate, which the
specification's 350 ps limit counts. The shift constraints did the same at every functional clock gate
(``tclk_gated``), whose test enable is ``scan_en``.

Run P9 reads a run-time copy of the sequential Liberty without that condition (``open_gate_view`` in
``flow/platform.tcl``), the same repair that sign-off makes to its own view, and every clock runs from its port in
every mode. The same run set ``SOLVER_COLUMNS`` to 2, the value that comes nearest 50,000 cells.

.. list-table::
   :header-rows: 1

   * - run
     - cells at synthesis
     - func setup
     - capture setup
     - shift setup
     - utilization after placement
   * - P8, 4 columns, clocks at the gates
     - 75,788
     - -0.2 ps
     - -0.2 ps
     - +518.4 ps
     - 46.4%
   * - P9, 2 columns, clocks from the ports
     - 71,740
     - -8.2 ps
     - -8.2 ps
     - +536.2 ps
     - 47.4%

Both are within the 5% bar (-43 ps on ``clk_core``). The worst endpoints of P8 were the write enables of the 1,024
bitmap valid flops in the merger (``egress_write`` through ``room``, ``commit_enable`` and ``c2_apply``), about ten
levels plus the enable's buffer tree. Clocks are ideal at placement and hold is not timed there.

``signoff run --early`` on the P9 database: SIGNOFF PARTIAL with lock, placement, sdc (34 of 34 items), constrained
and exceptions passing.
