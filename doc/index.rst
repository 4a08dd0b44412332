Wave Packer
===========

``wave_packer`` packs an indexed triangle-list stream into waves of at most 64
unique vertices and 64 triangles, two triangles per 900 MHz core clock, on
ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   bump_map
   integration
   releases
   commands
