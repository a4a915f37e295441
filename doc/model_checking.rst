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

Mutant equivalence proofs
-------------------------

Three mutants of the sign-off mutants check survive because no output of the block can show them. Each is proved
equivalent with SymbiYosys (``formal/``). A proof builds a miter of the unit as the merger instantiates it and a copy
that carries the mutant. Both copies get the same inputs, start from any state, share a reset in the first cycle, and
have every output compared in every later cycle. All other inputs are free, so a proof also covers sequences that the
merger never gives.

.. list-table::
   :header-rows: 1

   * - mutant
     - miter
     - why no output shows it
   * - reset of ``entry_words`` lost (``merger_radio_queue``)
     - ``radio_path_miter``: ``u_radio_queue`` with ``u_radio``
     - An entry's length is written at the next slot start, before a pop reads it. A bypass reads the unwritten
       entry at the head, but its copy is the latest slot, so the engine uses ``latest_words`` and replaces
       ``h_words`` at the next slot start.
   * - reset of ``entry_region`` lost (``merger_radio_queue``)
     - ``radio_path_miter``
     - An entry's region is written by its push, and a bypass takes the region of the slot.
   * - ``d_words_now <= {1'b0, d_last_index}`` stuck at 1 in ``d_cut`` of ``u_rebuilt``
     - ``rebuilt_copy_miter``: ``u_rebuilt`` with its tie-offs
     - ``copy_good``, ``latest_ended`` and ``latest_good`` are tied high, so a copy outside ``D_IDLE`` has a good
       status and ``d_bad`` is low. ``d_cut`` is used only outside ``D_IDLE``.

The radio queue alone is not equivalent at its ports. While the queue is empty, ``copy_region`` and ``copy_words``
show the entry at the head, and a bypass (``copy_start`` high) carries the unwritten ``copy_words``. Both queue
proofs therefore include ``u_radio``, the only reader of those ports.

``formal/mutate.tcl`` makes the mutated copy at proof time. It renames the module with the suffix ``_mutant`` and
applies one text substitution, which must match exactly once. A lost reset is written as the register's own
functional write taking effect in the reset cycles as well, which is what the reset seen inactive by that one
statement gives. The register's start value stays free.

The output comparison alone is not inductive, so each miter also asserts invariants that are proved with it. No
assumption is made on internal state.

.. list-table::
   :header-rows: 1

   * - miter
     - invariants
   * - ``radio_path_miter``
     - Every register of the two engines is equal, except ``h_words`` while ``h_latest`` is set. ``head``,
       ``tail``, ``count`` and the latest slot's registers are equal, ``tail`` is ``head + count``, ``count`` is at
       most 32, and ``latest_in_queue`` is set only with a queued entry. ``entry_slot`` and ``entry_good`` are equal,
       ``entry_region`` is equal in every queued entry, and ``entry_words`` in every queued entry except the latest
       slot.
   * - ``rebuilt_copy_miter``
     - Every register of the two engines is equal. ``h_good`` is set outside ``H_IDLE`` and ``d_good`` outside
       ``D_IDLE``.

Without the two status invariants the induction of the rebuilt proof fails from an unreachable state, in which a
copy in ``D_BODY`` holds a bad status.

``make formal`` runs the three proofs one after another into ``build/formal`` (``FORMAL`` sets another folder).
Each is a k-induction of depth 2 with ``smtbmc yices`` and a limit of 300 s, on two solver processes. A proof passes
only on the status ``PASS``, so a counterexample, an undecided induction (``UNKNOWN``), a time-out or a missing tool
fails the target. ``make formal-selftest`` runs the radio miter with the ``d_cut`` mutant placed in ``u_radio``,
where the slot status is not tied off. It is a bounded check of 24 cycles from reset with ``abc bmc3`` and the
output comparison alone, and it passes only when sby reports a failed output comparison. Neither target is part of
CI.

.. list-table:: One run of ``make formal`` and ``make formal-selftest`` (Yosys 0.69, Yices 2.7.0, RTL of run S2)
   :header-rows: 1

   * - target
     - mutant
     - result
     - time (s)
   * - ``formal-entry-words``
     - ``entry_words_reset``
     - proved
     - 74
   * - ``formal-entry-region``
     - ``entry_region_reset``
     - proved
     - 69
   * - ``formal-rebuilt-cut``
     - ``d_cut_words`` in ``u_rebuilt``
     - proved
     - 11
   * - ``formal-selftest``
     - ``d_cut_words`` in ``u_radio``
     - refuted in cycle 5
     - 5

In three runs each, the queue proofs took 65 to 92 s. The selftest's trace takes a two-word copy (header length
12) of a slot that ends bad after three words were stored. The design reads word 1 to deliver the whole copy
(``read_want`` high), while the mutant has already cut the copy.
