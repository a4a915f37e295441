Placement: scan chain order across clock trees
==============================================

Runs P2 to P5, on the RTL of commit d876b13 with ``SOLVER_COLUMNS`` = 4. The chains were first cut from one list of
flops ordered by clock tree, so chains began and ended in core flops. In capture mode the core is clocked by the OCC
pulses while ``scan_in`` and ``scan_out`` are timed against ``tclk``:

.. code-block:: text

   timing capture: setup wns -1274.0 ps, tns -29094.7 ps
   worst: u_egress.g_sideband[48].entry[8] (clk_core_capture) -> scan_out[5] (tclk): max_delay 853 - output delay 1800

Every chain was then made to end in a tree that ``tclk`` clocks in capture (radio, fiber or AHB), which moved the
failure to the chain inputs (``scan_in[7]`` into ``u_egress.g_sideband[17].entry[2]/SI``, -1,001.5 ps). With chains
that start and end in the slow trees, the decoder tree placed first in the middle gave a path from a ``clk_rxb``
lockup latch into ``dec_data[51]/SI`` with no crossing bound (-1,414.5 ps in the merged flow constraints). The order
was fixed so that a chain changes tree only between the core and another tree, where every pair has a bound.

The lockup latches then lent time under the merged flow constraints (``scan_lockup_12_0`` lent 1,186 ps, flow WNS
-685.4 ps while func and capture read -30.5 ps). ``set_max_time_borrow 0`` on the lockup latches in the flow
constraints brought the flow figure back to that of func.

.. list-table::
   :header-rows: 1

   * - run
     - chain order
     - worst setup
   * - P2
     - by tree, core at the ends
     - capture -1,274.0 ps
   * - P3
     - ends in slow trees
     - capture -1,001.5 ps
   * - P4
     - slow trees at both ends, decoder tree in the middle
     - flow -1,414.5 ps
   * - P5
     - core tree in the middle, other fast trees inside it, no latch borrowing
     - func and capture -30.5 ps, flow equal

The chains are 611 to 612 flops long with 34 lockup latches. Hold on the chains was not checked in these runs.
