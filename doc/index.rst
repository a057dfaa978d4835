Jaluit-SRE
==========

Jaluit-SRE upscales one vertical stripe of 4K luma to 8K, one of four
instances in the television SoC.

.. toctree::
   :maxdepth: 2

   specification
   interface
   model
   integration
   verification
   design_review
   release_notes
