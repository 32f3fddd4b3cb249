.. ============================================================================
.. index.rst : contents of the array's documentation
.. ============================================================================

==============================
hayange-cgra documentation
==============================

The documents describe ``cgra_array``, the FP32 multiply-add array of an
imaging-radar processor, and its hard tile ``cgra_tile``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
