Feed arbiter
============

The feed arbiter is one slice of the receive ASIC. It merges the radio and fiber copies of sixteen market-data
channels, rebuilds lost radio packets from Reed-Solomon parity, and delivers the first good copy of each packet to the
decoders. The plan is its specification, with the floorplan and clocking.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   model_checking
   design_review
