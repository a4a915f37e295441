Run G1: a power grid for the macros' current
============================================

Sign-off of run S1 failed static IR drop on both rails at the block buffer's SRAMs:

.. code-block:: text

   fail drop/VDD: 3.1743 % (at most 3), 22.2 mV at u_block_buffer.g_bank[3].u_bank.u_macro (141.62, 143.184)
   fail drop/VSS: 4.7949 % (at most 3), 33.6 mV at u_block_buffer.g_bank[3].u_bank.u_macro (141.62, 142.8)

The power that sign-off gives each macro is the specification's figure added to what the macro's typical view gives
at the workload's activity: 7.94 mW for each 128x64 macro, 7.49 mW for the 64x64 FIFO and 5.78 mW for each 256x64
macro, against the 1.5 and 2.5 mW that the grid had been sized for. The cells' worst drop away from the macros was
6.8 mV, so the macros' connection to the grid was the cause.

Run G1 rebuilt the power grid stage on run R3's scan database with each variant and ran ``analyze_power_grid`` with
only the macros drawing current, at those figures, with the layer and via resistances that sign-off uses and the M9
pins as sources. Each variant took about two minutes.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - worst macro
   * - run S1's grid
     - 22.8
     - 34.6
     - bank 3
   * - macro M5 straps at 1.08 um
     - 23.9
     - 23.5
     - bank 3
   * - M7 at 10.8 um
     - 18.5
     - 27.4
     - bank 3
   * - both (chosen)
     - 10.8
     - 9.9
     - egress FIFO, bank 3
   * - both, M7 at 5.4 um
     - 8.0
     - 7.5
     - egress FIFO

The first row reproduces run S1's figures within 1 mV. In that grid the core's VSS strap at the west edge of banks 3
and 7 (x = 137.40 to 137.52 um) overlapped their M4 stripes by 32 nm, too little for a cut, so one VSS strap served
each of those macros against two VDD straps. That is why VSS dropped more than VDD.

The first macro grid kept the core grid's 2 um halo. Since the block buffer's banks are stacked edge to edge, the
halos overlapped and the lowest three stripes of each net of banks 0 to 3 got no cut (44 of 1,533 macro supply
stripes). With no halo every stripe has at least one cut, and no supply shapes of the two nets on M5 to M7 come
within 72 nm of each other.

The chosen grid is committed in the power grid stage. The full run that follows it measures the drop with the cells.
