Rodna-MXU
=========

Rodna-MXU is a complex matrix unit in block floating point for the DSP
clusters of a massive-MIMO radio baseband. A pass accumulates up to 64 rank-1
updates, each the product of an 8-element A column and a 16-element B row,
into an 8 by 16 array of 24-bit complex accumulators with one exponent per
row. The rows then leave one per cycle as 16-bit mantissas with a 6-bit row
exponent. The block is an ASAP7 hard macro running at 983.04 MHz, built from
16 hardened MAC tiles in four rows of four and a top level that holds the
operand buffers, row exponents, drain and APB registers.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   release
