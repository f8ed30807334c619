ide_tx
======

``ide_tx`` is the transmit-side integrity and replay protection engine of the
confidential-compute chiplet's die-to-die link, built in the ASAP7 kit at
1.0 GHz. These documents describe it for its designers and for chip
integration. The records of the flow runs and their table are kept apart from
them, in *Runs of ide_tx*.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   models
   design_review
   known_weaknesses
   usage
