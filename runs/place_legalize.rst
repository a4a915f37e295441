Placement: a repair buffer in the notch
=======================================

Run P6 (75,788 cells at synthesis) met timing at placement (func and capture +2.8 ps) but failed the floorplan check:

.. code-block:: text

   check_floorplan: FAIL place9500 lies in the notch

``repair_design`` placed a buffer on the straight line of a long net that crosses the notch, and nothing legalized it
afterwards. Run P7 adds ``detailed_placement`` after the repair, which moved the buffer into the rows and cost
3 ps of setup (-0.2 ps), and the floorplan check passed.
