Crotone-VOQ
===========

Crotone-VOQ is the virtual output queue credit scheduler of the scale-up
Ethernet endpoint. It steers flits from four NoC channels to four switch
planes and sends one flit per cycle to each plane's MAC while the peer has
credit and window space, on ASAP7 at 1.15 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   partition
   top
   constraints
   verification
   models
   design_review
   integration
