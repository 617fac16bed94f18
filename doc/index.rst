=========
Vechta-EQ
=========

Vechta-EQ is an ASAP7 macro that equalizes FM multipath for 128 channel slots of one antenna
at 800 or 900 MHz, two speed grades of one layout. Four instances abut in the SoC, one per
antenna.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   releases
   design_review
