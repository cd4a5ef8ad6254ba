Flow-inspection slice
=====================

The stateful flow-inspection slice of a four-port 400GbE network security
processor, on ASAP7 without SLVT at 893 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   bank_layout
   bank_backend
   top_layout
   top_backend
   design_review
