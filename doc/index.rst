Jointer-BVH
===========

Jointer-BVH builds a linear bounding volume hierarchy from primitives sorted
by Morton key, at 800 MHz on ASAP7 without the SLVT mask.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   checks
