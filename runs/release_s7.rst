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

RESULTS
