Top route at MAC_COLS = 5
=========================

This record covers the first run of ``rodna_mxu`` from synthesis to a routed
GDS with the ``MAC_COLS`` = 5 tile (``make top-gds``). It used the tile views
of the first sign-off run of the tile (``tile_signoff_1.rst``) and the RTL of
commit ee6805c with the top-level changes of the working tree. Every figure
below is at SS, on estimated wires up to the clock stage and on the extracted
SPEF after it.

Floorplan
---------

The tile came out at 68.040 um, so the tile pitch is 79.920 um in both
directions and the channels are 11.880 um. The strips are sized from the
tile's pins. The north strip carries four B column buses (320 wires) and the
south strip four drain lanes (668 wires) at 60% of the M4 and M6 tracks,
36.5 per um. The width then follows from the 1.1:1 outline.

==================  ====================  ====================
item                MAC_COLS = 4 tile     MAC_COLS = 5 tile
==================  ====================  ====================
die                 350.352 x 318.600 um  390.960 x 355.590 um
aspect              1.0997                1.0995
tile side           60.750 um             68.040 um
channels            11.826 x 11.880 um    11.880 x 11.880 um
strips W, E         34.560, 34.722 um     40.176, 40.392 um
strips N, S         13.500, 24.300 um     14.850, 30.780 um
==================  ====================  ====================

Congestion at the east strip
----------------------------

The first global route stopped with GRT-0116::

   [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill,
     up to 3334% near (346.6, 111.7) um.
   [WARNING GRT-1285] 6862 nets must cross the edge of the area from (0.0, 0.0) to
     (348.3, 355.6) um, but at these settings the router counts 3765 tracks across it

Synthesis keeps the unit's name only on registers, so the placement regions
held the registers and nothing else. The drain shifters and the FIFO's read
multiplexers were placed along the channels between the tile rows, 17,724
cells in all (6,007 gates and 11,717 repair buffers), and their nets crowded
the channel mouths at the east strip. Soft blockages over the channels then
pushed the same gates into the south strip, and placement missed by 895 ps.

The floorplan now gives each gate to the region of the registers that it feeds,
or, for the port drivers, of the registers that feed it (11,913 gates). The
placer keeps all other cells out of a region. A 4 um band along the die's edge
is thereby kept free for the port buffers, and the lower half of the south
strip for the lanes' repeaters. Before the band, the output buffers of
``res_data`` were pushed 300 um west and placement missed by 286 ps.

==========================  ===============  ===============  ==========
figure                      first route      regions only     final
==========================  ===============  ===============  ==========
cells in the channels       17,724           13,948           7,046
setup after placement       -30.4 ps         -285.8 ps        +59.4 ps
global route                GRT-0116         not run          no overflow
==========================  ===============  ===============  ==========

Clock tree
----------

The trunk runs from the pin down the centre channel to the array gate, and
an H-tree of BUFx16f in the channels reaches the 16 tile clock pins. The
tree builder then makes the trees of the registers, and each group of
registers (those of each gate, those directly on the array gate, the lone
free-running ones, and the tiles at their pin plus their own insertion) gets a
chain of delay buffers up to a common target. On estimated wires that gave a
mean of 592.7 ps and a window of 50.9 ps over all clk registers of the top and
the tiles.

Extraction put the tree about 80 ps earlier than the estimates. The final
stage measures the routed tree, midway between early and late as sign-off
counts it, over all clk registers of the top and all flops of the tiles
(each tile's at its pin plus its own insertion from the view, 2,525 flops a
tile). It then adds delay buffers to the trunk, about 26.6 ps each. The
first version measured the top's registers alone and added five buffers,
which put that mean at 614.2 ps but the tiles' flops, 84% of all, near
649 ps. Counted over all registers, the tree needed three.

=============================  ===============  ===================
insertion at SS (extracted)    before the ECO   after three buffers
=============================  ===============  ===================
every register, mean           507.6 ps         597.3 ps
top registers                  481.2 ps         570.6 (550.2 to 593.3) ps
tile clock pins                                 467.5 (462.8 to 471.7) ps
tile flops (pin plus view)     512.7 ps         602.4 (585.9 to 618.6) ps
window over all registers                       68.4 ps
pclk registers                                  52.4 (51.8 to 53.3) ps
=============================  ===============  ===================

Four buffers, tried while the target was set from the top's registers, left
the chain's nets open in each of the three places tried. Three buffers 20 um
above the trunk buffer left one net open after the hold repair of the ECO
stage had filled the rows there. At 30 um, 3 um apart, they routed clean.

Routing
-------

Global routing on M2 to M7 (M7 alone over the tiles) ended with 39 gcell
edges over the adjusted capacity, all of them with free tracks. Detailed
routing took 4 min 48 s on four threads and left no marker, and the wiring
check found no fault. The total wire is 1,062,526 um, 210,011 um of it on M7.

After routing, the ECO stage (``flow/rodna_mxu/eco.tcl``) loads the fast
corner and repairs hold on the extracted top, because sign-off found 12 scan
links that missed hold at FF by up to 2.2 ps (``top_signoff_1.rst``). It
brought the worst hold at FF from +0.1 ps to +5.0 ps in the flow's own
extraction, which sign-off read as -2.1 ps on two links. With a margin of
12 ps, the stage now ends at +11.8 ps.

=====================  =======  =========  ========  ======  ===========
stage                  cells    setup ps   hold ps   util.   cell area
=====================  =======  =========  ========  ======  ===========
synthesis (estimate)   19,838   +1
detailed placement     35,761   +59.4      +25.5     58.2%   79,445 um2
clock tree             38,805   +35.1      +16.7     59.1%   80,673 um2
routing (extracted)    48,775   +57.9      +19.9     59.5%   81,226 um2
ECO at FF (extracted)  49,431   +262.1 FF  +11.8 FF  59.5%   81,276 um2
final (extracted)      49,436   +56.1      +26.2     59.5%   81,277 um2
=====================  =======  =========  ========  ======  ===========

Cells and cell area count the 16 tiles (74,070 um2). The top's own cells
grow from 19,822 to 49,420, mostly repeaters on the tile lanes and B buses
over the tiles and hold buffers on the scan links.

The first final stage measured the tree with an extraction in its own
session before it wrote the database. Extraction drops the router's patches,
and the windows of the deck that had run showed M2.A.1, M3.A.1 and
V1.M2.EN.2 markers, which the tile, written before its extraction, does not
have. The ECO stage now writes its database first and its SPEF after, and
the final stage measures the tree from that SPEF.

What was not checked
--------------------

The flow times SS, and FF only in the ECO stage. The shift mode rests on
sign-off (``top_signoff_1.rst``). The tiles' flops are counted from their
clock pins and the view's tree paths, not from a flat run.
