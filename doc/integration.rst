Feed arbiter integration
========================

``feed_arbiter`` is handed to the chip as one flat ASAP7 hard block. Its outline is an L of 243.00 by 162.00 um
whose northeast notch is left to the chip's timestamp unit. It has 351 signal pins, two supply nets with their pins on
M9, six clock inputs and three modes (functional, scan shift and at-speed capture). The routed database described
here is that of run E3 (82,303 cells and 17 SRAM macros, the RTL of commit a7306d1), and run S2 is the whole
sign-off run of commit 1b8d6de on that database. Pins, outline and macro placement are those frozen at RTL freeze
and are the same in run E2, whose figures some tables below still give, each marked with its run. Runs are named as in the table of runs (Runs). Positions are in um from the
southwest corner of the die.

Run S2 ended SIGNOFF FAIL on static IR drop on ``VSS``. Run S3 (commit 7f48532, the same RTL, pins, outline and
macros, with the lower leg's top row removed under the notch) closed that drop. Run S4 (commit 1b4d0c1, the same
again, with scan chains that keep synchronizer first stages inside one tree's run) ended ``SIGNOFF PASS``, with the
block's own clock check 2.2 ps over the core insertion limit. Run S6 (commit 09671cd on run R7's routed database of
commit 67060ce, the same RTL, pins, outline and macros, with the clock trunk and SRAM clock buffers rebuilt) ended
``SIGNOFF PASS`` with every own check passing. The tables below give the
database of run E3 where not marked otherwise; pins, outline and macros are the same in every run named.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - extent in run E2 (um)
   * - die
     - (0, 0) to (243.00, 162.00)
   * - notch, for the timestamp unit
     - (145.80, 90.72) to (243.00, 162.00), 97.20 by 71.28
   * - tall leg
     - x from 0 to 145.80, the full height
   * - lower leg
     - x from 145.80 to 243.00, y from 0 to 90.72
   * - core
     - 2.16 inside every edge of the L, 31,066 um2

The notch holds no cell, wire, strap or pin of the block. In the database it carries a placement blockage and a
routing obstruction on every layer (M1 to M9 and Pad) from y = 90.774, which is 54 nm above the lower leg's last
rail. No pin lies on an edge of the notch, that is on the north edge east of x = 145.80, on the east edge above
y = 90.72, or on the two inner edges.

Signals and clocks inside the block are routed on M1 to M7, and M8 and M9 carry only the block's power grid, over
the whole L. The top level routes nothing across the block.

The abstract view (``views/feed_arbiter.lef`` from ``make views``) carries the pins, the supply pins on M9 and the
obstructions of the database, and leaves the notch free of all three. Its ``SIZE`` is the whole 243.00 by 162.00 um
rectangle, because the kit's technology LEF defines no overlap layer that could carry the L. The top level must
therefore allow the timestamp unit to overlap the block's rectangle inside the notch, which holds nothing of the
block. The older ``final.lef`` written by the finish stage obstructs the whole rectangle and is not a hand-off view.

Pins
----

Pins on the west and east edges are on M4, and pins on the north and south edges on M5. Each pin is a 0.024 by
0.2 um shape at the die edge, on the 0.048 um track grid. The groups below are in order along their edge (south to
north on the west and east edges, west to east on the north and south edges), and each bus runs from bit 0 upward.
Positions are pin centres in the database of run E2.

.. list-table::
   :header-rows: 1

   * - interface
     - ports, in order along the edge
     - pins
     - edge, layer
     - span (um)
     - pitch (um)
   * - radio MAC
     - ``rxa_data[63:0]``, ``rxa_empty[2:0]``, ``rxa_end``, ``rxa_error``, ``rxa_start``, ``rxa_valid``
     - 71 in
     - west, M4
     - y from 4.91 to 109.50
     - 1.49 to 1.54
   * - fiber MAC
     - ``rxb_data[63:0]``, ``rxb_empty[2:0]``, ``rxb_end``, ``rxb_error``, ``rxb_start``, ``rxb_valid``
     - 71 in
     - south of the lower leg, M5
     - x from 148.28 to 216.01
     - 0.96 to 1.01
   * - egress
     - ``dec_channel[3:0]``, ``dec_credit``, ``dec_data[63:0]``, ``dec_empty[2:0]``, ``dec_end``, ``dec_error``,
       ``dec_source[1:0]``, ``dec_start``, ``dec_valid``
     - 77 out, 1 in
     - east of the lower leg, M4
     - y from 4.43 to 46.43
     - 0.53 to 0.58
   * - AHB-Lite, with its clock and reset
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 54 in, 34 out
     - north of the tall leg, M5
     - x from 4.48 to 58.72
     - 0.58 to 0.62
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 18 in, 16 out
     - north of the tall leg, M5
     - x from 59.34 to 79.88
     - 0.58 to 0.62
   * - clocks and resets
     - see the next table
     - 9 in
     - north of the tall leg, M5
     - x from 87.56 to 138.44
     - 6.34 to 6.38

The remaining clocks and resets sit at the east end of the north edge, beside the clock controllers:

.. list-table::
   :header-rows: 1

   * - pin
     - x (um)
   * - ``clk_core``
     - 87.564
   * - ``rst_core_n``
     - 93.900
   * - ``clk_dec``
     - 100.284
   * - ``rst_dec_n``
     - 106.620
   * - ``clk_rxa``
     - 113.004
   * - ``rst_rxa_n``
     - 119.388
   * - ``clk_rxb``
     - 125.724
   * - ``rst_rxb_n``
     - 132.108
   * - ``tclk``
     - 138.444

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency (period)
     - relation
   * - ``clk_core``
     - chip PLL
     - 1171.875 MHz (0.853 ns)
     - three times the MAC word rate, asynchronous to every other clock
   * - ``clk_dec``
     - decoder cluster PLL
     - 1000 MHz (1.0 ns)
     - asynchronous
   * - ``clk_rxa``
     - radio MAC
     - 390.625 MHz (2.56 ns)
     - asynchronous
   * - ``clk_rxb``
     - fiber MAC
     - 390.625 MHz (2.56 ns)
     - within 100 ppm of ``clk_rxa``, asynchronous
   * - ``hclk``
     - fabric
     - 250 MHz (4.0 ns)
     - asynchronous
   * - ``tclk``
     - test controller
     - 100 MHz (10 ns)
     - shift and slow capture only, never together with a functional clock at a multiplexer

Every crossing between the functional clocks is inside the block, through a synchronizer, a Gray-coded FIFO or a
qualified handshake, so the top level needs no phase relation between them. No clock is divided or generated in
functional mode.

Each fast domain has an on-chip clock controller (OCC) at the root of its tree, and each slow domain a test clock
multiplexer. They sit in a band along the north edge, next to the clock pins. The positions and arrivals below are
those of run E2, with extracted parasitics at SS.

.. list-table::
   :header-rows: 1

   * - tree
     - root
     - root position (um)
     - registers
     - in ``shift``
     - in ``capture``
     - arrival at SS, earliest to latest (skew)
   * - ``clk_core``
     - OCC A (``u_occ_core``)
     - (95.5, 157.9) to (98.8, 159.6)
     - 8,854
     - ``tclk``
     - two ``clk_core`` pulses per trigger
     - 242.4 to 320.8 ps (78.4 ps)
   * - ``clk_dec``
     - OCC B (``u_occ_dec``)
     - (99.0, 157.9) to (102.4, 159.6)
     - 125
     - ``tclk``
     - two ``clk_dec`` pulses per trigger
     - 177.8 to 252.9 ps (75.1 ps)
   * - ``clk_rxa``
     - test clock multiplexer
     - (125.7, 158.2)
     - 583
     - ``tclk``
     - ``tclk``
     - 215.5 to 235.0 ps (19.6 ps)
   * - ``clk_rxb``
     - test clock multiplexer
     - (127.4, 158.2)
     - 584
     - ``tclk``
     - ``tclk``
     - 196.5 to 207.6 ps (11.1 ps)
   * - ``hclk``
     - test clock multiplexer
     - (60.3, 159.0)
     - 354
     - ``tclk``
     - ``tclk``
     - 168.9 to 191.0 ps (22.1 ps)

Each OCC's five control registers are clocked from the raw clock through one buffer beside the clock pin, which
also drives the OCC's clock gate.

In functional mode each fast clock reaches its tree through the OCC's clock gate, which is held open while
``test_mode`` is low, and in shift every functional clock gate is held open by ``scan_en`` on its test enable. The
kit's Liberty view of the ICG cells puts a condition on the falling arc from ``CLK`` to ``GCLK`` under which OpenSTA
passes no rising edge through a gate held open. With that view the registers of ``clk_core`` and ``clk_dec`` are
unclocked in ``func``, and the reports still look clean. The flow (``open_gate_view`` in ``flow/platform.tcl``) and
sign-off read a copy of the view without that condition, and the block must be timed at the top level with such a
copy as well.

The specification limits insertion delay to 350 ps from the block pin and skew to 80 ps in each domain. The project's
own clock check on run S6, which counts SRAM clock pins too, found at most 69.5 ps of skew and 340.6 ps of insertion
(both ``clk_core`` at SS, the insertion at bank 2's SRAM write clock; ``clk_dec`` 56.4 ps and 268.4 ps, ``clk_rxa``
18.5 ps and 302.6 ps, ``clk_rxb`` 12.1 ps and 337.1 ps, ``hclk`` 14.2 ps and 261.6 ps). At TT ``clk_core`` reaches
280.7 ps and at FF 251.1 ps. Run S4 had 352.2 ps of core insertion, and run S2 342.9 ps.

Port budgets
------------

Every port budget is an input or output delay counted from the mean clock arrival at the block's registers of that
clock, not from the clock pin. The constraints take as reference the register whose arrival is nearest the mean over
all of the clock's registers at every corner. An input budget of 1.15 ns thus means that the data must be stable at
the pin no later than 1.15 ns after the edge reaches the block's registers, and the minimum of 0 means it must not
change before that edge. An output budget of 0.45 ns means that the receiver needs the data 0.45 ns before the next
edge reaches the block's registers. The top level should balance its tree so that the neighbour's registers see the
edge together with the block's mean arrival, given below.

.. list-table::
   :header-rows: 1

   * - interface
     - clock in ``func``
     - input, max and min
     - output, max and min
     - in ``shift`` and ``capture``
   * - radio MAC, ``rxa_*``
     - ``clk_rxa``, 2.56 ns
     - 1.15 ns, 0
     -
     - the same budget against ``tclk``
   * - fiber MAC, ``rxb_*``
     - ``clk_rxb``, 2.56 ns
     - 1.40 ns, 0
     -
     - the same budget against ``tclk``
   * - egress, ``dec_*``
     - ``clk_dec``, 1.0 ns
     - 0.45 ns, 0 (``dec_credit``)
     - 0.45 ns, 0
     - asynchronous, bounded to 1.0 ns without clock latency and with no hold check
   * - AHB-Lite
     - ``hclk``, 4.0 ns
     - 1.6 ns, 0
     - 1.8 ns, 0
     - the same budget against ``tclk``
   * - test, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - held low (``scan_out`` forced low)
     - 1.6 ns, 0 against ``tclk``
     - 1.8 ns, 0 against ``tclk``
     - ``tclk``, 10 ns
   * - resets
     - none
     - bounded to 0.853 ns to their synchronizers, without clock latency and with no hold check
     -
     - the same

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks included, and 4 fF on every output. The
block's own figures behind them are these (run S1, sign-off timing with extracted parasitics):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - mean arrival at SS, TT, FF (ps)
     - port registers, farthest from the mean at SS (limit)
   * - ``clk_rxa``, ``func``
     - 220.6, 173.5, 149.0
     - 5.2 ps (128 ps)
   * - ``clk_rxb``, ``func``
     - 199.4, 153.3, 129.8
     - 4.3 ps (128 ps)
   * - ``clk_dec``, ``func``
     - 213.2, 177.8, 161.3
     - 20.4 ps (50 ps)
   * - ``hclk``, ``func``
     - 177.3, 135.9, 114.8
     - 8.6 ps (200 ps)
   * - ``tclk``, ``shift``
     - 300.8, 232.9, 198.8
     - 93.3 ps (500 ps)
   * - ``tclk``, ``capture``
     - 251.5, 194.6, 165.6
     - 44.1 ps (500 ps)

In ``shift`` the mean of ``tclk`` is taken over every tree, and in ``capture`` only over the slow trees, which are
the only ones that ``tclk`` reaches in that mode. The same pins therefore count from different references in the
two test modes.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - registers are clocked by
   * - ``func``
     - 0
     - 0
     - their own functional clocks
   * - ``shift``
     - 1
     - 1
     - ``tclk``, through the OCC scan multiplexers and the test clock multiplexers
   * - ``capture``
     - 1
     - falls once per capture
     - two OCC pulses in the ``clk_core`` and ``clk_dec`` domains, ``tclk`` in the ``clk_rxa``, ``clk_rxb`` and
       ``hclk`` domains

In functional operation ``test_mode``, ``scan_en`` and ``scan_in`` must be held low, as the functional constraints
assume, and ``scan_out`` is then low. ``test_mode`` changes only while the clocks are stopped. The five resets are
held high in ``shift`` and ``capture``, so that the reset synchronizers, which are outside the chains, keep every
register out of reset.

Shift runs on ``tclk`` at up to 100 MHz with ``scan_en`` high. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]`` and hold 650 to 651 scan flops each (run S2, the project's scan check), so a load takes 651 ``tclk``
cycles, 6.52 us at 100 MHz. Each chain starts and ends in the radio, fiber or AHB tree, and a lockup latch sits
wherever it passes from one tree to another. Neither OCC gives a fast pulse during shift.

A capture starts when ``scan_en`` falls, and ``tclk`` must be low whenever ``scan_en`` changes. Each OCC takes the
fall into its synchronizer at the first raw edge of its clock, passes it on at the second and opens its window at the
third, so its clock gate passes the fourth and fifth raw edges. These are the launch and capture pulses, 853 ps
apart in the ``clk_core`` domain and 1.0 ns in the ``clk_dec`` domain. ``clk_core`` and ``clk_dec`` must therefore
run from their PLLs during capture. ``scan_en`` stays low for at least 10 ns per capture, which covers both OCCs,
and the slow capture pulse of ``tclk`` for the other three domains may come at any time in that window. An OCC gives
no further pulse until ``scan_en`` has risen and fallen again. ``dec_credit`` must be held steady around a capture,
because its register then takes OCC B's pulses while its budget is given against ``clk_dec``.

Inside the block, the fall of ``scan_en`` must reach every scan enable pin of the two OCC domains before the launch
pulse, or a register takes scan data at that pulse. The paths from the pin into each OCC's synchronizer and into
the registers and clock gates of each OCC domain are bounded as the specification derives (Feed arbiter plan,
Crossings). ``make check-scan-enable`` reports the worst path of each of these four groups on the routed database at
SS with extracted parasitics, and fails when one is over its bound or has no endpoint. The top level needs no timing
of ``scan_en`` beyond its budget against ``tclk``.

The project's OCC check on the final netlist of run S2 saw exactly two pulses per trigger at both OCCs, at the fourth
and fifth raw edges, and none during shift. The clock controllers and the capture clock definitions are described in
the specification (Feed arbiter plan, Clocks and test).

Resets
------

The five resets are active low and asynchronous to every clock. Each is sampled by a two-stage synchronizer in
every domain that it resets, so the top level may drive it from any clock or none, as long as the clocks run and the
reset stays low for the minimum time that the specification gives. A domain enters reset at the third rising edge of
its clock after its reset falls and leaves it at the third rising edge after its reset rises, and input presented at
the first or second edge after the rise is ignored.
A crossing is held on both sides while either of its domains is in reset. What each reset does alone is given in
the specification (Feed arbiter plan, Resets), and the bus responses around a reset in the interface description
(Feed arbiter interface, Bus behaviour).

.. list-table::
   :header-rows: 1

   * - reset
     - alone it
     - first access after it
   * - ``rst_core_n``
     - clears the core's state and the counters, empties and holds both MAC FIFOs and the egress FIFO, and keeps
       the configuration and the core's copy of it, which is sent to the core again
     - a counter read gets ERROR at the first and second ``hclk`` edges after ``rst_core_n`` rises and is served from
       the third. Each port takes its first start word from the third edge of its own clock, and its header is
       checked against the kept map.
   * - ``rst_dec_n``
     - clears the credit count and empties the egress FIFO, and cuts every copy that was being delivered
     - credits count from the third ``clk_dec`` edge after ``rst_dec_n`` rises, and the decoder returns its whole
       buffer (at most 127 credits)
   * - ``rst_rxa_n``
     - empties the radio FIFO, and the packet being received becomes an erasure
     - the first start word from the third ``clk_rxa`` edge after both ``rst_rxa_n`` and ``rst_core_n`` are high
   * - ``rst_rxb_n``
     - empties the fiber FIFO, and a fiber copy being delivered ends with one word carrying ``dec_end`` and
       ``dec_error``
     - the first start word from the third ``clk_rxb`` edge after both ``rst_rxb_n`` and ``rst_core_n`` are high
   * - ``hresetn``
     - returns the registers to their reset values, which are then sent to the core, and abandons a counter read in
       flight
     - a transfer from the third ``hclk`` edge after ``hresetn`` rises. From the third ``hclk`` edge after ``hresetn`` falls
       until it rises nothing is taken, and ``hreadyout`` is high with ``hresp`` low.

A packet whose start word comes before its port has left reset is discarded whole, with the words that follow it up
to the next start.

Supply and power grid
---------------------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Their pins are the M9 straps of the grid over
their whole length, 22 for each net, 1.6 um wide at a pitch of 10.8 um, with each ``VSS`` strap 2.4 um west of a
``VDD`` strap (the first at x = 4.16 and 6.56). Straps east of x = 143.7 end at about y = 89.8, below the notch,
and the others run from y = 2.15 to 159.85. The chip's grid connects to them from above.

The power grid script builds the grid below (the plan, Floorplan, Power grid, derives it).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - every row
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4, and 1.08 over each macro
     - straps; over a macro they cross its M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - mesh
   * - M7
     - vertical
     - 0.544
     - 10.8
     - mesh
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The M1 and M2 rails are joined and connect to M5 through stacked vias, and each layer from M5 up connects to the
next. The M6 to M7 and M8
to M9 connections use cut pitches of 0.078 and 0.114 um, because the default via arrays break the V6 and V8 spacing
rules. Every macro stays in R0 or MY, so its M4 supply stripes run across the M5 straps.

Static IR drop is limited to 3% of 0.70 V (21 mV) on each rail by the specification. The sign-off check measures the
block's drop with its M9 pins held at ideal supplies, and the chip's own drop to those pins adds to it, so the two
together must stay within the 3%. The block's budget is 2.5%, which leaves 0.5% to the chip. In run S3:

.. list-table::
   :header-rows: 1

   * - rail
     - drop (run S3)
     - share of the 3% limit
     - worst point
   * - ``VDD``
     - 8.79 mV, 1.26%
     - 42%
     - clock buffer of block buffer bank 0, (96.12, 158.49)
   * - ``VSS``
     - 8.62 mV, 1.23%
     - 41%
     - block buffer bank 7 SRAM, (141.62, 109.20)

Run S2's layout dropped 30.1 mV (4.30%) on ``VSS`` at the lower leg's top row, whose upper rail lies on the notch
edge beyond the straps' reach. From run S3 on the lower leg has no row there.

Power
-----

The workload power of run S2 is 151.7 mW (run S1: 151.6 mW, whose breakdown follows), at TT in ``func`` with the activity of the testbench's sustained workload
(about 217 mA at 0.70 V). Glitch power is left out, because the activity comes from a simulation without cell
delays.

.. list-table::
   :header-rows: 1

   * - part
     - power (run S1)
   * - macros
     - 126.0 mW
   * - sequential cells
     - 12.3 mW
   * - clock network
     - 9.2 mW
   * - combinational cells
     - 4.1 mW
   * - total
     - 151.6 mW (internal 112.3, switching 7.5, leakage 2.3)

The macro power is that of their typical Liberty views at the workload's activity, with the specification's assumed
figure added for each macro:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - assumed by the specification, each
     - typical view at the workload, each
     - in the total
   * - ``fakeregfile_128x64``
     - 12
     - 1.5 mW
     - 6.44 to 6.46 mW
     - 95.3 mW
   * - ``fakeregfile_64x64``
     - 1
     - 1.5 mW
     - 5.99 mW
     - 7.5 mW
   * - ``fakeram_256x64``
     - 4
     - 2.5 mW
     - 3.28 mW
     - 23.1 mW
   * - total
     - 17
     - 29.5 mW
     - 96.5 mW
     - 126.0 mW

Estimates
---------

The SRAM macros have typical views only (0.7 V, 25 C, 218 ps clock to data, 50 ps setup and hold), and they are timed
with a 10% derate at every corner. Every figure that rests on them is an estimate:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - timing of every path to or from a macro pin, in all three modes and corners
     - every setup and hold result on those paths
     - S2
   * - the one-cycle SRAM steps of the latency budgets (Feed arbiter plan, Latency budgets), on which the measured
       latencies rest
     - rebuild 27.112 ns, pass-through 18.432 ns
     - bench runs ``latency`` and ``short_fiber`` (run S2)
   * - macro power
     - 126.0 mW of 151.6 mW
     - S1 (151.7 mW in all in S2)
   * - static IR drop, which follows from that power
     - ``VDD`` 1.25%, ``VSS`` 4.30%
     - S2

The Liberty views of ``make views`` (SS, TT and FF, functional mode, one corner a session, with no driving cell on
the ports) give ``clk_core`` a minimum clock path of 17.1 ps at SS, 14.1 ps at TT and 12.5 ps at FF, and ``clk_dec``
16.0, 12.8 and 11.1 ps (run S2). These are the clock controllers' own registers (the scan-enable synchronizer and the
pulse generator of ``u_occ_core`` and ``u_occ_dec``), which are clocked at the root, ahead of the scan multiplexer
and the tree, by design. Every other register of those clocks is clocked at least 245 ps (``clk_core``) and 181 ps
(``clk_dec``) after the port at SS. They capture only ``scan_en`` (through the synchronizer) and are
cleared by ``test_mode``. The arcs are therefore real, and a top-level tree balances to the maximum clock path.

Open items
----------

The items below are open after run S6. Those with a pending row stand in the sign-off pending list under it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect at the top level
   * - ``mutant_survivors``
     - three mutants survive, 29 of 30 and 18 of 20 caught (run S6); each is proved equivalent by ``make formal``
     - none at the pins

Release 1.2
-----------

Release 1.2 adds one read-only register, ``COUNT_FIBER_LATE`` at 0x090 (the interface, Register map), as an ECO on
the routed database of release 1.1. Pins, pin order, outline, macros and the placement of every cell of release 1.1
are unchanged, and so are the supply grid and the ports' budgets. The 37 new registers are scan flops in the existing
16 chains: chain 13 has one more flop, chain 14 has 13 more and chain 15 has 23 more (650 to 674 flops a chain).

Every hand-off view is written again from the ECO's database by ``make eco-fiber_late``. The netlist, the SPEF, the
Liberty view of each corner and the SDC of each mode change. The SDC changes only in the registers named as
``-reference_pin`` of the port budgets, whose values stay the specification's, and in the order of its lines. The
abstract keeps release 1.1's macro, size, pins and layers line for line, and only its obstructions, which follow the
cells and wires inside the block, change. The SRAM power list is unchanged. One SPEF serves every corner, as in
release 1.1, because one set of extraction rules serves the slow and the fast corner.

Release 1.2 is not signed off. Sign-off's equivalence check leaves 22 registers of logic that the ECO did not touch
undecided against the patched RTL's synthesis (runs S10 and S11), because its prover stops each SAT call at 50,000
conflicts, and 66 when the prover runs past its time-out on a loaded machine (runs S9 and S12). ``make
eco-fiber_late-cones`` proves all 66 next states equal (run Q1), and sign-off's comparison with the patched RTL
passes. The run records (Functional ECO 1, and Release 1.2 equivalence) give the figures.

Release 2.0
-----------

Release 2.0 is a full build of the feed arbiter with the fiber-late counter in its RTL, spare cells in its layout,
and synthesis that maps each unit on its own. The pins, their order, the outline, the macros' places, the six clocks,
the three modes and the ports' budgets are those of release 1.1. The views' build compares the abstract's macro,
size, pins and layers line for line with release 1.1's (``signoff/abstract_release_1.1.txt``), and only the
obstructions, which follow the cells inside the block, differ. The register map is release 1.2's, with
``COUNT_FIBER_LATE`` at 0x090.

Every cell name now carries its unit's path (for example ``u_merger.cell_1234``), and registers that drive a unit's
output are named inside their unit (``u_ahb_regs.counter_request`` rather than ``counter_request``). Constraints
written against release 1.1's netlist that name such registers must follow. The scan chains stay 16, and each holds
the spare flops of its own clock tree.

Release 2.0 was built by ``make signoff`` of commit 6a83738 in one call (run R11), its figures were recorded by run
S14, and run S15 is its release run. Against release 1.1 the setup margin is 1.5 ps smaller and the hold margin
2.7 ps smaller, both on paths of the bitmap unit. The core clock is earlier and tighter, which leaves more room for
the chip's tree.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run S6)
     - release 2.0 (run R11)
   * - setup at SS, hold at FF
     - +21.0 ps, +6.0 ps
     - +19.5 ps, +3.3 ps
   * - ``clk_core`` insertion and skew at SS
     - 340.6 ps, 69.5 ps
     - 329.8 ps, 60.8 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.71%, 1.63%
     - 1.65%, 1.46%
   * - power
     - 151.7 mW
     - 152.6 mW
   * - cells in the final database, SLVT share
     - 82,503, 6.8%
     - 89,154, 11.2%

Spare cells
~~~~~~~~~~~

The layout holds 775 spare cells in 25 clusters, 1% of its cells, for changes in the metal layers alone (the plan,
Spare cells). Each cluster is named ``spare_UNIT_N`` after its unit (``merger``, ``bus``, ``counters``, ``egress``,
``solver``, ``accumulator``, ``tracker``, ``ingress``, ``banks``, ``radio``, ``fiber``) and holds 27 gates and four
scan flops. The gates' inputs lie on held tie-low nets, ``spare_UNIT_N_low_K``, and their outputs are open. The flops
are clocked by their domain's tree (below the OCC for ``clk_core`` and ``clk_dec``), sit in the scan chains, and have
their D input on the tie net.

To use a spare in a metal-only change, clear ``dont_touch`` on the cell and on its tie net, disconnect the inputs
that the change drives from the tie net, connect them and the output, and reroute only the touched nets. The flops
are not held, since the tree builder must reach them, so only their D input and output need new wires. A change
that needs a high constant takes a spare inverter on the tie net, since the clusters have no tie-high cell.

The clusters are spread for changes anywhere in the die, not gathered where a change is likely. ``make spares-fit``
maps a change's registers and gates onto the nearest free spares of their class and reports the distances. For
ECO 1, 102 of its 203 cells find a spare within 22 um and 9 of its 36 core registers do, with the farthest at
67.3 um (run P42), so a change of that size near the counters needs longer wires than release 1.2's ECO had.

Release 2.1
-----------

Release 2.1 changes one counter's meaning for software. ``COUNT_DROPPED`` no longer counts the fiber copies that
``COUNT_FIBER_LATE`` counts, so every copy discarded without delivery is in exactly one of the two (the interface,
Register map). Software that wants release 2.0's figure adds the two counters. The register map, the addresses and
every other counter are unchanged.

The change is made in the metal layers of release 2.0's final database, from the spare XOR2 ``spare_merger_4_20``.
Every cell, its place and orientation, the fill, the clock tree and its wires, the pins, their order and the outline
are release 2.0's, which sign-off's frozen check confirms against release 2.0's final database. Four nets are routed
again, all on M1 to M4, so the masks of M1, M2, M3, M4, V1, V2 and V3 change and those of V4 to V9 and M5 to M9 do
not. The abstract's macro, size, pins and layers equal release 1.1's and 2.0's line for line, and its obstructions
equal release 2.0's. The netlist, the SPEF and the Liberty and SDC views are written again from the ECO's database by
``make eco-dropped_once``. The spare cell becomes a functional cell named ``spare_merger_4_20`` in the netlist, with
its output net ``eco_dropped_once``.

Release 2.2
-----------

Release 2.2 is a full build of the feed arbiter with release 2.1's counting in its RTL and eight repairs of release
2.1 (review rows R48 to R55). Pins, outline, macros, clocks, modes, the register map and the counters' meanings are
those of release 2.1. What the top level and software see differently:

.. list-table::
   :header-rows: 1

   * - subject
     - release 2.2
   * - reset entry
     - A domain enters reset at the third edge of its clock after its reset falls, and each reset must stay low for at
       least 5 ns (Resets above). The first two edges after the fall still run the domain.
   * - ``rst_core_n`` alone
     - The core's copy of the configuration is kept, so the first packets after the reset are checked against the
       programmed map.
   * - egress
     - Every copy ends with an end word. A fiber copy cut short by the next start word at its port now gets one (the
       interface, Egress stream), and so does a radio slot that ends on its header word.
   * - rebuilt words
     - They take every other core cycle that live words leave free, so a block's region is free within about 2,000
       core cycles of its close with fiber at line rate on its own channels.
   * - parity slots
     - A parity slot that ends bad stays erased until its block closes, and a later copy of it is dropped and counted
       in ``COUNT_DROPPED``.
   * - data slots
     - A data slot sent again right after a bad copy is stored.
   * - ``scan_en``
     - Its paths inside the block are bounded from the pin and checked on the routed database (Test above).

Its layout (run R12) passes every check of the sign-off command, with +13.9 ps of setup at SS and +2.4 ps of hold at
FF, but its clock trees miss the specification's limits: ``clk_core`` insertion 366.0 ps and skew 82.9 ps at SS,
against 350 and 80 ps and release 2.0's 329.8 and 60.8 ps. Release 2.2 is therefore not signed off, and its views
serve early integration only. A top level balanced to them sees about 36 ps more core insertion than with release
2.0.

The metal-only stage of release 2.1 is not needed on this layout. Its script, patches and sign-off configuration stay
in the repository and run at commit eff4728.

Release 2.3
-----------

Release 2.3 is a full build of release 2.2's function with one repair and a rebuilt clock tree. Pins, outline,
macros, clocks, modes, the register map and the counters' meanings are those of release 2.2. What the top level and
software see differently:

.. list-table::
   :header-rows: 1

   * - subject
     - release 2.3
   * - ``rst_dec_n`` in a gap of a fiber copy
     - The fiber engine ends the copy while the egress FIFO is held, so the rest of its packet is discarded at the
       port and the decoder sees no word of it after the hold (review row R56). Release 2.2 could send those words
       without a start word.
   * - clock insertion
     - ``clk_core`` reaches its registers and SRAMs at most 355.1 ps after the pin at SS, with 84.5 ps of skew (run
       R13), against release 2.2's 366.0 and 82.9 ps. A top level balanced to release 2.2's views sees about 11 ps
       less core insertion.

Its layout (run R13) passes every check of the sign-off command, with +24.6 ps of setup at SS and +3.3 ps of hold at
FF, but its core clock tree misses the specification's limits by 5.1 ps of insertion and 4.5 ps of skew. Release
2.3 is therefore not signed off, and its views serve early integration only.

Release 2.4
-----------

Release 2.4 is a full build of release 2.3's function with two repairs and a clock mend in the ECO stage. Pins,
outline, macros, clocks, modes, the register map and the counters' meanings are those of release 2.3. What the top
level and software see differently:

.. list-table::
   :header-rows: 1

   * - subject
     - release 2.4
   * - rebuilt copies
     - Rebuilt words are admitted while the egress queue level is low, so radio and fiber copies keep the
       pass-through limit while rebuilt copies drain (review row R59).
   * - resets
     - The two sides of every crossing clear what the other side reads only once that side has stopped, so no word
       leaves with a wrong sideband, a counter read cut by ``rst_core_n`` ends with ERROR or the value captured before
       the fall, and a 5 ns pulse empties a port FIFO (review row R60). After a pulse shorter than 10 ns the egress
       port can leave reset up to 12 ns after the fall instead of at its third ``clk_dec`` edge after the rise.
   * - map written while the core is in reset
     - Headers see the new map from one ``hclk`` cycle plus one ``clk_core`` cycle after the third ``hclk`` edge after
       ``rst_core_n`` rises (review row R61). The design behaves as release 2.3 did; the interface now says so.
   * - clock insertion
     - ``clk_core`` reaches its registers and SRAMs at most 339.9 ps after the pin at SS, with 66.7 ps of skew (run
       R16), against release 2.3's 355.1 and 84.5 ps. A top level balanced to release 2.3's views sees about 15 ps
       less core insertion.
   * - ``tclk``
     - ``tclk`` reaches the ``clk_rxa`` and ``clk_rxb`` trees through three buffers and the ``hclk`` tree through
       five, ahead of their test multiplexers, so in shift mode those trees are clocked near the core tree.

Its layout (run R16) passes every check of the sign-off command (run S27), with +9.4 ps of setup at SS and +4.7 ps
of hold in shift mode at SS, and every own check, the clock limits included. Release 2.4 is signed off.

Release 2.5
-----------

Release 2.5 is a full build of release 2.4's function with one repair of the crossing resets. Pins, outline, macros,
clocks, modes, the register map and the counters' meanings are those of release 2.4. What the top level and software
see differently:

.. list-table::
   :header-rows: 1

   * - subject
     - release 2.5
   * - resets
     - Two pulses of one reset may come with any time high between them (review row R64). Each side of a crossing
       leaves reset only when a request that it sends after its own reset has been released comes back as the other
       side's answer. A port still takes its first start word from the third edge of its own clock after the last
       rise, and a counter read is still served from the third ``hclk`` edge, but the core side of a port FIFO now
       leaves reset up to 13.7 ns after the rise, where release 2.4's left at most 1.7 ns after the port's own
       side, so the first words after a reset can reach the decoder up to about 4 ns later. The egress port leaves reset at most 10.4 ns after the rise, or 12.8 ns
       when a pulse begins shortly after it has left reset.
   * - clock insertion
     - ``clk_core`` reaches its registers and SRAMs at most 324.4 ps after the pin at SS, with 72.0 ps of skew
       (run R18).
   * - spare cells
     - The 25 clusters hold the same kit. Where a grid point has no cell of its unit within 16 um, its cluster
       sits on the nearest standard cell of any unit (review row R65): ``spare_counters_0`` lies between the
       counters' two lumps of cells, at (44.4, 84.6) um.

Its first layout (run R17) passed the sign-off command (run S30) but failed the spare check, and the layout was
built again from placement (run R18). That layout passes every check of the sign-off command (run S32), with +16.5
ps of setup at SS and +2.0 ps of hold in shift mode at SS, and every own check, the clock limits and the spare check
included. Release 2.5 is signed off. Its release run (``signoff run --release``, run S33, commit acac8d2) passed 29
checks, the recorded figures among them. Its GDS breaks the kit's rule V8.AUX.1 at the notch's corner, outside the
windows that the command's drc check read (review row R66), and has gaps at short M1 and M3 edges under the design
rule manual's limits (R67); release 2.6 replaces it.

Release 2.6
-----------

Release 2.6 is release 2.5's RTL on a new layout with two repairs of the GDS. Pins, outline, macros, clocks, modes,
the register map, the counters' meanings and the reset behaviour are those of release 2.5. What the top level sees
differently:

.. list-table::
   :header-rows: 1

   * - subject
     - release 2.6
   * - power grid
     - The notch's corner has no V8 array between the trimmed M8 and M9 ground straps (review row R66); the straps
       still join the rest of the grid elsewhere. The rail-to-M5 via stacks' M3 pads are 40 nm high (R67). Strap
       widths and pitches are release 2.5's, so the M8 and M9 straps stay 0.8 um apart in each pair (R68).
   * - routing
     - Every via onto an M1 pin lies inside the pin (R67). Wires and timing differ from release 2.5's throughout.
   * - design rules
     - ``make check-drc`` judges the whole die with the flow's deck and measures the spacing rules at short edges
       that the deck leaves out. It fails on release 2.6 (R67, R68).

Its layout (run R19) passes every check of the sign-off command (run S34), with +3.7 ps of setup at SS and +4.2 ps
of hold in shift mode at SS, and every own check but ``make check-drc`` (run D3), which fails on M8.S.8 and M9.S.8,
on 2,299 gaps at short M1 edges, and on M1.S.6, M4.S.3, M4.S.4 and M5.S.5 of the deck. Release 2.6 is not signed
off.

Releases
--------

Each release is built by ``make`` from its own commit, from a clean clone and an empty build folder, and then judged
once by ``signoff run --release`` on that build. Only ``SIGNOFF PASS`` signs a release off.

.. list-table::
   :header-rows: 1

   * - release
     - commit that builds it
     - build and sign-off runs
     - release run
     - hand-off views
   * - 1.0
     - 1b8d6de
     - S2 (``make signoff SIGNOFF_FLAGS=--record``)
     - ``SIGNOFF FAIL``, 28 passed, failed: ir (VSS static drop 4.30%), with the pending list of commit 580a736
     - ``make views`` from run E3's database
   * - 1.1
     - ab875b0 (f524061 rebuilds it with later records)
     - R7 and S6, rebuilt byte for byte by S7 (``make signoff`` in one call)
     - ``SIGNOFF PASS``, 29 passed, with the pending list of commit ab875b0
     - ``make views`` from run E7's database
   * - 1.2
     - 10c2712
     - S7, then F3 and S10 (``make eco-fiber_late SIGNOFF_FLAGS=--record`` on S7's folder)
     - ``SIGNOFF FAIL``, 29 passed, failed: equiv
     - ``build/eco/fiber_late/flow/views`` of ``make eco-fiber_late``
   * - 2.0
     - 6a83738 (d2576ee adds its recorded figures)
     - R11 (``make signoff`` in one call), then S14 (``signoff run --record``)
     - ``SIGNOFF PASS``, 29 passed, with the pending list of commit d2576ee
     - ``make views`` from run R11's database
   * - 2.1
     - 54e5b67 (``make signoff``, then ``make eco-dropped_once``)
     - R11, then M3 and S20 (``make eco-dropped_once`` on R11's folder); S18 recorded the figures on run M2
     - ``SIGNOFF PASS``, 30 passed (run S21), with the pending list of commit 54e5b67
     - ``build/eco/dropped_once/flow/views`` of ``make eco-dropped_once``
   * - 2.2
     - 8cf6d39 (later commits add its records)
     - R12 and S22 (``make signoff SIGNOFF_FLAGS=--record`` in one call)
     - ``SIGNOFF PASS``, 29 passed (run S23), with the pending list of commit f41d7d6, but ``make check-clocks``
       fails, so it is not signed off
     - ``make views`` from run R12's database
   * - 2.3
     - 14b6d41 (later commits add its records)
     - R13 and S24 (``make signoff SIGNOFF_FLAGS=--record`` in one call)
     - ``SIGNOFF PASS``, 29 passed (run S25), with the pending list of commit de02e39, but ``make check-clocks``
       fails, so it is not signed off
     - ``make views`` from run R13's database
   * - 2.4
     - 2021e67 (later commits add its records)
     - R16 and S27 (``make signoff SIGNOFF_FLAGS=--record``, started again after global routing and after its first
       sign-off, S26), whose stages up to placement are run R14's, reused by their inputs' content; R14 and R15
       were refused at global routing
     - ``SIGNOFF PASS``, 29 passed (run S28), with the pending list of commit 43dd4fb
     - ``make views`` from run R16's database
   * - 2.5
     - 483fcb7 (RTL of 3b83a5a; later commits add its records)
     - R18 and S32 (``make place`` and ``make views``, its ECO stage run again after sign-off run S31, then
       ``signoff run --record`` and ``make check-own``); R17 and S30 were the first layout and its sign-off
     - ``SIGNOFF PASS``, 29 passed (run S33), with the pending list of commit acac8d2
     - ``make views`` from run R18's database
   * - 2.6
     - ba3fff7 (RTL of 3b83a5a; later commits add its records)
     - R19 and S34 (``make views`` from synthesis on, detailed routing started again from global routing, then
       ``signoff run --record`` and ``make check-own``)
     - not run: ``make check-drc`` fails (run D3)
     - ``make views`` from run R19's database

Release 1.1 is the RTL of commit a7306d1 on the layout of runs R7 and S6. Run S6 is ``make signoff`` of commit
09671cd on the routed database of run R7 (commit 67060ce, which differs from 09671cd only in the ECO stage), with the
ECO stage E7. Run S7 rebuilt its routed, ECO and final databases byte for byte in one make call (Release 1.1
rebuilt in one call).

Release 1.2 is release 1.1's routed database with the ECO of ``flow/feed_arbiter/eco_fiber_late.tcl``, and its RTL
is release 1.1's with ``eco/fiber_late/rtl.patch``. Both files, the ECO's make targets and its sign-off configuration
are in commits 10c2712 and 21916b0 and left the repository with release 2.0, whose RTL holds the counter. An earlier release run of it, on the build of runs F2 and S9
(commit e41101a) with the pending list of commit 7da83a1, ended with the same verdict. Its pending row was keyed
``equiv``, which sign-off read as an own row, and the row is now ``feed_arbiter_fiber_late:equiv``.

The RTL was frozen at commit 7c2964c, when the outline was fixed from its synthesized area at 52% utilization (the
plan, Outline). Two changes to the merger followed, each for a failing pass-through figure and each reviewed (review
rows R17 to R23):

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 6d4dd10, 1714522
     - a one-word radio or rebuilt copy sends its header at once and ends on an all-zero word; a radio end set waits
       for fiber words and retries off their phase, and is asked for once the last read has been issued
     - a one-word radio copy took 93.8 ns, and under the workload 81 of 832 copies missed the limit (run B1)
   * - a7306d1
     - an end set asks for the bitmap only while it can take effect
     - with short fiber packets at line rate while rebuilt slots drain, radio copies took up to 20.152 ns (run B2)
