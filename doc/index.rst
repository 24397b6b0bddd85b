Elnath-RCU
==========

Elnath-RCU is a four-channel lidar range correlator in IHP SG13G2 at
137.5 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
