Run B2: pass-through with short fiber packets while rebuilt slots drain
=======================================================================

The bench run ``short_fiber`` was added to load the bitmap port: radio blocks with up to four erasures, their fiber
copies, and fiber packets of 8 to 24 bytes at line rate, every radio and fiber copy held to the pass-through limit of
18.648 ns. On the RTL of run B1 it failed:

.. code-block:: text

   ERROR 8703.123 ns [latency] pass-through latency 20.072 ns of radio copy 1051 (feed a111 seq 131236)
   ERROR 9041.123 ns [latency] pass-through latency 20.152 ns of radio copy 1106 (feed a222 seq 196754)
   FIGURE passthrough_latency_ns 20.152

Diagnosis
---------

The live fiber and radio words kept two or more words in the egress FIFO's write-side count, so a rebuilt copy's end
set could not take effect and was refused. It was asked again every four cycles, and each retry took a bitmap slot.
The bitmap takes one operation every other cycle and fiber goes first, so a radio copy's end set and the next radio
header's check found no free slot for several cycles, and the header reached the egress late. The same path with no
erasures, and so no rebuilt copies, stayed within the limit.

Fix
---

* A rebuilt end set asks only while ``room_rebuilt`` holds, that is while its end word could be admitted.
* A radio end set also waits while ``room_two`` is low, and while a held fiber stream's cut word has yet to enter the
  fiber pipeline, which reaches egress admission like a received word.
* The bench has twelve runs at most, so runs ``reset_ahb`` and ``registers`` now run one after the other as run
  ``ahb``.

.. list-table::
   :header-rows: 1

   * - bench run
     - pass-through before
     - pass-through after
   * - ``short_fiber``
     - 20.152 ns (2 copies late)
     - 18.432 ns
   * - ``workload``
     - 16.592 ns
     - 16.592 ns
   * - ``latency``
     - 14.112 ns
     - 14.072 ns

Rebuild latency in run ``latency`` went from 27.392 ns to 27.112 ns. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the changed RTL (lines 98.6%, branches 98.7%, mutants 29 of 30 and 18
of 20 in control logic, with the same three survivors as before). The before figures come from ``signoff run --only design,bench`` on the
RTL of run B1 with the new bench, in which only ``short_fiber`` failed. Gatesim, equivalence and the layout
checks were not run.

Left open
---------

The worst copy leaves 0.216 ns, less than one core cycle. In local runs over 50 stimulus seeds a rebuilt operation
still blocked a radio request for one cycle twice, without a late copy. Five of those seeds also stopped on the
bench's check that a packet arrives while its block's region may or may not be free (see the plan, Region turnover).
