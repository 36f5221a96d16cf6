Mielec-ROP
==========

Weighted blended transparency accumulator of one render output slice, 960 MHz in ASAP7.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
