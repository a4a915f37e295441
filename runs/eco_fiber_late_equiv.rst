Release 1.2 equivalence: the 22 undecided registers (runs S11, S12, Q1, Q2)
===========================================================================

Release 1.2 ends ``SIGNOFF FAIL`` on equiv alone (runs S10 and its release run, :doc:`eco_fiber_late`). The check
compares the ECO's final netlist with the synthesis of the patched RTL, register by register, and leaves 22 of 10,496
registers' next states undecided: ``link_valid``, ``link_invalid`` and 20 bits of the erasure solver's ``assembly``
registers. None of them is in the ECO's logic. These runs find what stops the check, prove those next states equal
by an own combinational proof, and record what was tried on the check itself. Every run used the build folder of
runs S7 and F3, whose ECO databases and synthesis of the patched RTL are those of release 1.2.

What stops the check
--------------------

The check writes its miter to ``equiv/abc.aig`` (15,665 AND nodes, 11,793 inputs, 10,853 outputs) and runs ABC on it
with the command line in ``equiv/abc.log.cmd``:

.. code-block:: text

   yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 50000; &sat -a -z -C 50000; &w abc.rest.aig; &put; write_cex abc.cases'

Both engines stop each SAT call at 50,000 conflicts. In run S10 the step finished in 440 s and wrote
``abc.rest.aig``, so the 22 were stopped by that bound and not by a time-out. No induction is involved, since the
next states are compared from matching start states. The remaining miter holds exactly 22 outputs that are not constant, one for each point of
``points.txt``. Each of them was cut out of ``abc.rest.aig`` with ``&cone -O`` and given one SAT call at the check's
bound (``&sat -v -C 50000``) and then ``&cec -m``:

.. list-table::
   :header-rows: 1

   * - outputs of abc.rest.aig
     - inputs, AND nodes
     - one SAT call at 50,000 conflicts
     - ``&cec -m``
   * - 1166, 1167
     - 72, 1,050 each
     - undecided at the bound (50,001 conflicts)
     - equivalent in 23 and 26 s
   * - 3513 to 3766, 15 of them
     - 69, 321 to 501
     - undecided at the bound (50,001 or 50,002 conflicts)
     - equivalent in 0.5 to 3.4 s
   * - 3516, 3519, 3721, 3727, 3766
     - 69, 321 to 558
     - proved alone at 23,797 to 48,727 conflicts
     - equivalent in 0.4 to 2.5 s

The folder does not say which output belongs to which register. The two outputs of 72 inputs are the link-word
cones, by their size. Five outputs prove alone just under the bound, but stay undecided in the check, where
``&sat -a`` works on the whole miter after ``&fraig``. In the logs of run Q1 below, ``&cec -m`` first runs SAT
sweeping with bounds up to 100,000 conflicts, which leaves every one of these cones undecided, and then ABC's older
engine of rewriting, XOR balancing and repeated fraiging settles them.

Runs S9, its release run and run S12 left 66 undecided. Their ``equiv`` folders hold the same miter, equal to run
S10's but for its date line, but no ``abc.rest.aig``, and their ``abc.log`` is empty or ends after the command line,
so the ABC step did not finish. In each, ``points.txt`` was written 600 to 652 s after ABC started (exactly 600 s in
run S12), so the step ran into a time-out of about 600 s. The step took 440 s in run S10 and 575 s in run S11,
beside placement and synthesis runs. Run S9 shared the machine with run S7's global routing, and run S12, which
checked the reworded pending row, with placement runs. Every run in which the step finished (S10, its release
run, patience 4, 16 and 64, and run S11) left the same 22, since ``patience`` scales that time-out but not the
bound of 50,000 conflicts.

Where the mappings part
-----------------------

The final netlist keeps release 1.1's mapping of the radio link CRC and the solver's GF(2^8) sums, while the patched
RTL's synthesis maps them in one flat ABC run of its own. The own proof below prints the size of each cone in both
netlists. Two of them, with ``scripts/prove_cones.py`` run on one register each:

.. list-table::
   :header-rows: 1

   * - register
     - synthesis: cells, inputs, depth
     - final: cells, inputs, depth
     - cell mix, synthesis and final
     - AIG nodes with a twin
   * - ``link_valid``
     - 211, 68, 10
     - 228, 69, 11
     - 145 and 149 XNOR2, 11 and 17 XOR2, 29 BUF each
     - 30 of 555
   * - ``u_erasure_solver.g_lane[0].g_assembled.assembly[0]``
     - 214, 65, 11
     - 183, 66, 11
     - 55 XNOR2, 43 NOR2 and 13 OR2 each, 101 and 70 BUF
     - 85 of 222

The extra input of the final netlist is the scan-in of the register's scan flop, which ``scan_en`` = 0 masks. The
last column counts the AIG nodes of the synthesis cone whose function, or its complement, is also a node of the
final cone, from 4,096 random patterns. ``link_valid`` is the CRC of the link word (16 parities of 15 to 24 of its
48 bits) compared with its 16 CRC bits. Both netlists build each parity from XNOR2 and XOR2 trees, but group the
bits differently, so only 30 of the 555 nodes have a twin. SAT sweeping then finds almost no internal
equivalence to cut the miter at, and the remaining parity comparisons are known to be hard for a
conflict-bounded SAT solver. The solver's assembly bits have the same cell mix in both netlists, but only 85 of the
222 nodes of ``assembly[0]`` have a twin, so their XNOR2 trees are grouped differently as well.

Own proof of the cones (runs Q1 and Q2)
---------------------------------------

``make eco-fiber_late-cones`` runs ``scripts/prove_cones.py`` on the ECO's final netlist (``final.v`` of the finish
stage) and the synthesis of the patched RTL, for the 66 registers listed in ``eco/fiber_late/undecided.txt``, which
are those of runs S9 and S12 and include run S10's 22. For each register it cuts the next-state cone out of both netlists, with every flop, latch, clock gate, macro output and
port as a free input paired by name, and ``scan_en`` held at 0 as the ECO configuration's ``[[inserted]]`` entry
holds it. Cells take their function from the kit's TT Liberty. Yosys builds one miter with one output for each
register, and ABC's ``&cec -m`` proves each output separately within 900 s. A time-out, an undecided or unparsed
result, or a register missing from either netlist fails the run.

Run Q1, ``make -o build/flow/final.odb eco-fiber_late-cones`` on the commit that adds this record, passed. The
``-o`` kept make from rebuilding release 1.1's stages, whose hashes in that folder hold the path of the clone that
built them.

.. code-block:: text

   link_invalid                                          211/68/11   227/69/12  equivalent in 15.42 s
   link_valid                                            211/68/10   228/69/11  equivalent in 16.33 s
   u_erasure_solver.g_lane[0].g_assembled.assembly[0]    214/65/11   183/66/11  equivalent in 0.90 s
   ...
   u_erasure_solver.g_lane[3].g_assembled.assembly[9]    243/65/12   180/66/11  equivalent in 0.41 s
   prove-cones: PASS 66 registers' next states proved equal

The 64 assembly bits took 0.06 to 2.9 s each.

Run Q2 (``make -o build/flow/final.odb eco-fiber_late-cones-fault``) plants one change in a copy of the final
netlist with ``scripts/plant_fault.py cone-input``: input A of the first XNOR2 found in ``link_valid``'s cone
(``_134487_``) is tied to the net of its input B. The same proof then fails, as it must:

.. code-block:: text

   fault: one input of an XNOR2 in the next-state cone of link_valid tied to its other input (_134487_/A)
   link_invalid                                          211/68/11   227/69/12  differ
   link_valid                                            211/68/10   228/69/11  differ
   prove-cones: FAIL 2 of 66 registers not proved equal
   eco-fiber_late-cones-fault: failed on the planted change, as it must

``link_invalid`` shares the CRC comparison with ``link_valid``, so both differ. The other 64 registers are still
proved equal.

Attempts at the check itself
----------------------------

The synthesis script and release 1.1's netlist stay as they are, and the check is not weakened, so the check's
inputs are fixed. Two attempts were made, and a third run checked the reworded row:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - ``patience`` 4, 16 and 64 in copies of the configuration, ``signoff run --only equiv`` (before this record)
     - 22 undecided at each, since ``patience`` scales the check's time-outs and the command line keeps ``-C 50000``
   * - run S11, ``signoff run signoff/feed_arbiter_fiber_late.toml --only equiv`` once more on the same build
     - 22 undecided, the same registers, in 645 s (ABC 575 s), from a miter equal to run S10's but for its date line
   * - run S12, the same with the reworded pending row
     - 66 undecided, the ABC step past its time-out (above); the row matched, and the check stayed open under it

The bound is the check's own. ``signoff help settings`` lists no key that sets it, and the only other equiv entries,
``[[inserted]]`` and ``[[retimed]]``, either apply already (scan) or would take the registers out of the proof.
``[[retimed]]`` does not apply, since synthesis did not move these registers.

Result
------

All 22 next states are equal, and so are the 44 more that a timed-out run leaves. The check's prover does not
settle two correct mappings of the same CRC and GF(2^8) logic within its bound of 50,000 conflicts, which is a limit
of the command, not of the design. The pending row
``feed_arbiter_fiber_late:equiv`` now starts with ``tool:`` and names the points, the bound and the proof that
stands in. Release 1.2 stays not signed off, since only ``SIGNOFF PASS`` is, and its logic is shown equal by run Q1
and by sign-off's rtl check against the patched RTL (10,565 of 10,695 registers proved, 0 differences in 64 random
runs of 20,000 cycles, run S10).

Not checked
-----------

Run Q1 compares next states only. The clocks, resets, ports and macro inputs of these registers rest on sign-off's
equiv check, which proved them in run S10. The proof takes ``final.v``, which the finish stage writes from the
final database, not the netlist that sign-off reads from ``final.odb``. The cell functions come from Liberty, not
from the kit's Verilog models.
