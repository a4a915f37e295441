Merger model checking
=====================

The merger delivers the first good copy of each sequence number. It reads a copy's bitmap bit at the header and sets
it at the copy's good end, several cycles later and through a single-port SRAM, so the rule is checked with two
Murphi models (``model/murphi``) before and while its RTL is written. The copies model follows the messages of one
channel's copies against the window. The pipeline model follows one bitmap macro cycle by cycle. Both are checked with
rumur at the smallest size at which requests collide.

Running the models
------------------

``make model`` runs both models and then each seeded fault, building in ``build/model``. It is not part of CI. For
every run ``model/murphi/check_model.sh`` generates the verifier with ``rumur --deadlock-detection stuck`` and two
threads (one for a seeded fault, which gives the shortest trace), compiles it with ``cc -O2 -mcx16 -lpthread`` and
runs it with a limit of 300 s. A run of a model passes when the verifier reports no error. The collisions listed
under each model are ``cover`` properties, and a cover that is never hit is an error, so a run that passes has reached
each of them. A seeded-fault run passes only when the verifier stops with the expected message. A missing tool, a failed
compilation, a time-out or a log without a state count fails the target.

Scale
-----

Both models keep the rules of the plan's Window and bitmap section but shrink the window to 2 words of 2 numbers. A
model number is a word number and a bit. The valid flop and the bitmap word of word n are at n mod 2.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - models
   * - words in the window
     - 64
     - 2
   * - numbers in a word
     - 64
     - 2
   * - base after a move to word n
     - n - 63
     - n - 1
   * - distance d at which every passed word is cleared
     - 127
     - 3

Word numbers do not wrap in the models, so a number below the window has a negative distance instead of d of 2^25 or
more.

Copies model
------------

``merger_copies.m`` has one copy engine per source (radio, fiber, rebuilt). Each engine takes its copies one at a time
in packet order. A copy sends a header check to the window and is forwarded or dropped. A forwarded copy ends good or
bad, and at a good end it sends a set, which the window answers as first (the copy ends good) or repeat (the copy
ends with ``dec_error``). The window serves one request at a time, so each check and each test-and-set is atomic here.
The radio slot end is a separate message from the ingress, and a radio copy cannot end before it. A request, a
response or a slot end that reaches an engine or the window in a state that does not expect it is an error.

The model has three packets of one channel. Packets 1 and 2 share word 2. Packet 3 is in word 4, so its good end
after one of theirs clears the whole window.

.. list-table::
   :header-rows: 1

   * - copy
     - variants
   * - radio
     - lost, good, bad, or bad with a wrong number (packet 1 carries packet 2's number, packet 2 carries word 7 or
       word 0). Packet 3 is lost or good.
   * - fiber
     - lost, good or bad. Packet 3 is lost or good.
   * - rebuilt
     - present and good for every packet whose radio copy is not good, once its slot has ended or was lost

Every mix of variants is a start state (720 in all). Words whose valid flop is clear hold all ones, so a stale word
that is not masked shows.

Covers: the window moves while copies are in flight, a renumbered bad copy is forwarded, a good copy is dropped at
the header as a repeat and as late, a second good copy ends with ``dec_error``, a good copy ends with ``dec_error`` as
late, and a good end reaches the egress after a good end a window above it.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - checked as
   * - a bad copy never ends good, and a copy that ends good carries its own packet's number (data)
     - check at each end word
   * - a number ends good at most once, and only by the copy whose set reached the window first (ownership)
     - check at each end word
   * - a bad copy never sets a bit or moves the window (R2)
     - invariants: the base is the highest word set by a good copy less 1, and every bit in the window is set
       exactly when a good copy set it
   * - no copy of a number below the window is set
     - check at each set against every number set before it
   * - a good copy is refused only as a repeat or as late
     - check at each drop and each ``dec_error`` end
   * - every packet ends good exactly once unless it is late
     - invariant once every copy has finished
   * - copies of one source do not interleave and end in the order they were taken
     - check at each start and end word
   * - no deadlock
     - a state with no enabled rule before every copy has finished is an error, and the liveness property that
       every copy finishes holds from every state

Left out: cycle timing and the bitmap pipeline (see the pipeline model), other channels and the channel map, resets,
unrecoverable blocks, a fiber copy cut for lack of room (it behaves as a bad fiber copy here), copies of one source
out of packet order, and radio copies waiting in the banks (an engine takes a radio copy when its slot is stored).

Pipeline model
--------------

``merger_pipeline.m`` is one bitmap macro with one channel, cycle by cycle. Its tables are the window state (started
flag and base), the two valid flops, the two SRAM words, the write-back register and the read in flight. Each
request takes the SRAM port for one read, and data returns in the next cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - set at a good end
     - header check
   * - issue
     - window compare. An unstarted channel or a number above the window moves the base and clears the passed
       words' valid flops. SRAM read.
     - window compare, SRAM read
   * - data
     - the word read is replaced by the write-back register on an address match and then masked by the valid flop.
       Bit clear: the copy ends good, the register is loaded with the word and its bit, and the valid flop is set.
       Bit set or below the window: the copy ends with ``dec_error``.
     - bit set or below the window: dropped. Otherwise forwarded.
   * - write
     - the write-back register writes the SRAM and takes the port
     -

The port goes first to the write-back register, then to a set, then to a header check. Among sets and among header
checks the oldest request goes first, with ties to fiber, radio, rebuilt. No other stall or bypass is modelled.

Covers: a read merges the set in the write-back register, a set merges the set of the other number of its word, a
header is dropped as a repeat, a second good copy ends with ``dec_error``, a window move clears the word of a set in
its data cycle, and a window move clears a word that holds an earlier number.

Stimulus: in any cycle a header with any number (words 1 to 3, of which 1 and 3 share a valid flop) may arrive at an
idle engine, and one forwarded copy may end good or bad, from the cycle after its header result on. A run has 4
copies. The SRAM starts with any contents and the valid flops clear (16 start states).

.. list-table:: Properties
   :header-rows: 1

   * - property
     - checked as
   * - no set is lost, and no bit is set without a good end (R3, R11)
     - invariant: for every number in the window, the bit seen through the valid flop, the write-back register and
       the SRAM equals whether a copy of it ended good
   * - the window follows the good ends
     - invariant on the base against the good ends and the set in flight
   * - a second good copy ends with ``dec_error``
     - check at the data cycle of each set
   * - a copy is refused only as a repeat or as late
     - check at each drop and each ``dec_error`` end
   * - no deadlock or starvation
     - a request that waits more than 4 cycles for the port is an error. A read and a write each finish in the next
       cycle by construction.

Left out: the other three channels of the macro (the address compare includes the channel bits), resets, the channel
map, bank reads, egress admission and credits, and copy lengths (an end can come in any cycle after the header
result, which covers every length).

Rules decided with the models
-----------------------------

The specification leaves these choices open. Each is decided as follows and holds in both models.

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - A header of an unstarted channel reads clear and is forwarded.
     - The channel has no window until its first good end.
   * - The window compare, the window move and the valid flop clear are made in the issue cycle of a set. The valid
       flop, the write-back compare and the bit test are made in its data cycle.
     - A second set in the next cycle then sees the moved window.
   * - The write-back register is loaded in the data cycle of a good end and writes the SRAM in the next cycle, ahead
       of any read.
     - One register then never holds two sets.
   * - The write-back compare is made on the data returned, against the register's contents in that cycle. The
       merged word is then masked by the valid flop, and the new word is the masked word with the bit set.
     - A set in its data cycle is not yet in the register when the next read is issued, and a register that holds a
       passed word must not be merged into its successor.
   * - When a window clear and a valid flop set meet on one flop in one cycle, the clear wins.
     - The set belongs to a word that has just left the window.
   * - A set goes before a header check, and within each kind the oldest request goes first. A request waits at most
       4 cycles for the port.
     - Fixed priority starves the rebuilt header (see below).
   * - The radio engine takes a slot's end whether the copy's header check is pending, the copy is forwarding or it
       was dropped at the header.
     - A slot cut short can end before its header result.
   * - The order of ends at the egress between sources is free. The late rule follows the order in which sets reach
       the bitmap.
     - A copy's end word can wait for egress admission after its set.

Counterexamples
---------------

Two counterexamples came from the models as first written. The other rows are alternatives to the rules above, which
the models reject. Each is a seeded fault of ``make model``.

.. list-table::
   :header-rows: 1

   * - model, fault
     - counterexample
     - rule that fixed it
   * - copies, first property set
     - A rebuilt copy of a word 2 number sets its bit first, then a fiber copy of word 4 moves the window, and the
       fiber end word reaches the egress before the rebuilt end word. A check of the late rule at the egress failed.
     - The late rule follows the order of sets, and the egress order between sources is free.
   * - pipeline, 6
     - With fixed priority (fiber, radio, rebuilt) a rebuilt header waited 5 cycles, behind a fiber set, a radio
       header that arrived after it, a write-back write, a fiber header and a radio set. More copies make the wait
       longer.
     - Oldest request first.
   * - copies, 4
     - A radio slot is cut short while its header check is pending, and the slot end reaches a copy that is not
       forwarding.
     - The radio engine takes the slot end in any phase.
   * - pipeline, 3
     - The first good end of word 1 sets its valid flop in the cycle in which a set of word 3 moves the window and
       clears it. The flop stays set over the old word, and a number of word 3 reads as set without a good end.
     - The clear wins.
   * - pipeline, 4
     - The write-back register waits for a free port while a header check is pending, the next good end of another
       word overwrites it, and the first set is lost.
     - The register writes in the next cycle, ahead of reads.
   * - pipeline, 5
     - After a window move, the register still holds the passed word with the same address. Merged after the mask,
       it brings the passed word's bit into the new word.
     - Merge, then mask.
   * - pipeline, 2
     - A compare made at the read request misses the set in its data cycle. Two good copies of one number end on
       adjacent cycles and both end good.
     - Compare on the data returned.

Seeded faults
-------------

These put the faults of design review findings R1, R2 and R3 back into the models, and each is caught.

.. list-table::
   :header-rows: 1

   * - model, fault
     - fault
     - caught by
   * - copies, 1
     - a bad copy's end sets its bit and moves the window (R2)
     - the window invariant
   * - copies, 2
     - the header check moves the window and sets the bit (R2)
     - the window invariant
   * - copies, 3
     - a radio copy ends before the slot end brings its CRC result (R1)
     - the window invariant
   * - pipeline, 1
     - no write-back compare (R3)
     - a second good copy ends good

Results
-------

Runs of ``make model`` with rumur 2025.02.02 on two threads:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
   * - copies
     - 3,617,811
     - 10,054,667
     - 103
   * - pipeline
     - 2,907,862
     - 11,377,414
     - 76

The copies model time includes the liveness check. A pipeline run with 5 copies (7,206,720 states, 217 s) also found
no error with the 4-cycle wait bound, and is not part of ``make model``. A bound of 3 cycles fails with 4 copies.
On one thread each seeded fault is caught within 30 s, except pipeline fault 6 (about 100 s). The whole target takes
about 7 minutes.
