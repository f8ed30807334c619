ide_tx
======

``ide_tx`` is the transmit-side integrity and replay protection engine of the
confidential-compute chiplet's die-to-die link, built in the ASAP7 kit at
1.0 GHz. These documents describe it for its designers and for chip
integration.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   models
   design_review
