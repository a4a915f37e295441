Release 1.1 rebuilt in one make call (run S7)
=============================================

Release 1.1's records came from three make calls on one build folder (runs R7, E6, S5, E7 and S6). Run S7 is
``make signoff`` of release 1.1's sources in one call, from a clean clone and an empty build folder, to show that
the committed files rebuild the released database and that it still signs off.

The first attempt, on commit 22fa9a6, was killed by the machine's out-of-memory killer 5,920 s into detailed
routing (27 GB resident), while a sign-off run of the ECO shared the machine. Its stages up to global routing had
ended, and each database and hash file up to there was byte for byte that of run S6's build folder:

.. code-block:: text

   synth.v        274eeabd25526c24   (sha256, first 16 digits; the same in both folders)
   place.odb      c050eae79d59425b
   cts.odb        b6e85e988173c11e
   grt.odb        e0047118b6fa5f15

The machine then got 40 GB of swap, and run S7 started again from an empty folder on commit f524061, whose
release 1.1 stage inputs are those of commit ab875b0.

The second attempt ran to the end in one make call: every stage, the views, ``signoff run`` and the own checks.
It ended ``SIGNOFF PASS feed_arbiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
the record check within 2% of run S6's figures, and ``check-own: PASS 6 checks`` (core insertion 340.6 ps and skew
69.5 ps at SS, 16 chains of 650 to 651 flops). Its routed, ECO and final databases are byte for byte those of run
S6's build folder, on which the ECO of release 1.2 ran; only the GDS differs in its bytes.

.. code-block:: text

   route.odb      5dd89812b58efd4e   (sha256, first 16 digits; the same in both folders)
   eco.odb        85485e20b05c7be3
   final.odb      6d61777633b1b6de
   route 4012.81 s 27637664 KB
   eco 1340.04 s 31776348 KB
   finish 171.02 s 4221768 KB

The ECO target later ran on this folder, on commit 10c2712 (runs F3 and S10, :doc:`eco_fiber_late`): make found
every release 1.1 stage here unchanged by content, and the ECO's databases came out byte for byte those of run F2,
made on run S6's folder.
