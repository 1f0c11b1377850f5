Tile placement at MAC_COLS = 4
==============================

This run is the first synthesis and placement of ``mxu_tile`` at the plan's
four MAC columns, with the tile flow of commit 22260e4 (``make tile-place``)
on the RTL of commit 16c2f0f. It decided the array width.

Results
-------

=========================  ============  ==========
figure                     plan          measured
=========================  ============  ==========
cells after synthesis      26,000        12,866
cells after placement      26,000        13,363
flops                                    2,025
clock gates                              34
die side                                 60.75 um
utilization after place    58%           59.8%
setup WNS at SS (ideal)    -50 ps        +76.1 ps
hold WNS at SS                           +4.0 ps
SLVT share                 32% at most   13.0%
=========================  ============  ==========

From ``build/mxu_tile/place/reports/summary.txt``::

   setup_wns_ps 76.1
   setup_tns_ps 0.0
   cells 13363
   slvt_pct 13.0
   utilization_pct 59.82

The worst paths per stage had slack between +76 ps (T1a products, 19 cells
deep) and +189 ps (R1a), so no RTL change was needed for timing.

Decision
--------

Each MAC cell came to about 1,390 cells against the plan's 2,690, mostly
because the kit's compound cells build the 8x8 multipliers and the 24-bit
accumulators in fewer cells than planned. At four MAC columns the unit
would be about 16 x 13,400 plus the top's own cells, some 230,000 cells. A
fifth MAC column adds about 2,800 cells to each tile, which gives about
270,000 for the unit, the nearest to 432,000 that the range 3 to 5 allows.
``MAC_COLS`` was set to 5 in commit 7feb5bb, and no logic was added to
reach the planned size.

What was not checked
--------------------

Timing was measured with an ideal clock and estimated parasitics only. The
top-level placement of the same round (MAC_COLS = 4, 350.352 x 318.600 um
die) used these views and is superseded by the MAC_COLS = 5 runs.
