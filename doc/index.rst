Sardoal-DPD
===========

Sardoal-DPD is the transmit digital predistortion block of an E-band backhaul radio SoC, hardened as one flat macro in the
ASAP7 kit.

.. toctree::
   :maxdepth: 2

   specification
   interface
   actuator
   capture
   engine
   clocks
   integration
   crossings
   views
   design_review
