Kettledrum-SF
=============

Kettledrum-SF is the back-invalidate snoop filter of a multi-logical-device CXL
memory expander, built as eight slices around a common top on ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   design_review
   integration
