Integration notes
=================

Rodna-MXU is delivered as an ASAP7 hard macro, ``rodna_mxu``, that holds 16
placements of the hardened tile ``mxu_tile`` in four rows of four, the top's
own logic in strips and channels around them, and no SRAM. It runs ``clk`` at
983.04 MHz and has its control registers on APB. This page gives what the
chip needs to place, connect, time and test the macro. The ports, streams,
registers and reset behaviour at the ports are in :doc:`the interface
<interface>`, and the arithmetic in :doc:`the specification <spec>`.

Figures below name the run that made them. The runs are recorded in
``runs/``, and the views come from the layout of the same runs.

Outline and pins
----------------

========  ===========================  ==================================
level     die                          core
========  ===========================  ==================================
macro     349.488 x 317.520 um         346.896 x 315.360 um
tile      60.750 x 60.750 um           58.590 x 58.590 um
========  ===========================  ==================================

Pins are grouped by edge to follow the data flow, with the operand sources
to the west and the result sink to the east.

=====  =============================================================  =========
edge   ports                                                          layers
=====  =============================================================  =========
north  ``clk`` (at the middle), ``rst_n``, ``pclk``, ``preset_n``,    M5, M7
       ``apb_*``
west   ``opa_*``, ``opb_*``                                           M4, M6
east   ``res_*``                                                      M4, M6
south  ``scan_en``, ``scan_in``, ``scan_out``                         M5, M7
=====  =============================================================  =========

The tiles route on M1 to M6 and the top on M2 to M7. The LEF blocks M1 to M9
over the whole die, so the chip routes no signal over the macro. M8 and M9
carry the macro's power mesh.

Power
-----

``VDD`` and ``VSS`` are pins on M9, as vertical straps 0.64 um wide at a
pitch of 21.6 um over the whole die, and the chip's grid connects to them
from above. Inside, M8 straps at 10.8 um and via stacks through M7 reach
the tiles' M6 straps and the top's M5 straps and M1 and M2 rails.

The requirement allows 2.5% of static IR drop on each rail from the macro's
pins to any cell. The drops of the two levels add, so the tile is given
1.0% and the top 1.5%. On the sustained workload sign-off measured
0.29% in the tile (``tile_signoff_20``) and 1.06% in the top
(``top_signoff_20``), the sign-off runs of release 1.4.

Clocks
------

=======  ===========================  =======  ==============================
clock    func                         shift    note
=======  ===========================  =======  ==============================
clk      983.04 MHz (1,017.25 ps)     100 MHz  insertion 595 ps at SS, planned
pclk     100 MHz                      100 MHz  asynchronous to ``clk``
=======  ===========================  =======  ==============================

The port budgets below count from the mean clock arrival at the macro's
registers, so the chip's tree should reach the registers next to the macro
at the same time. The Liberty view of each corner gives the latency from
the ``clk`` and ``pclk`` pins to the registers as ``min_clock_tree_path``
and ``max_clock_tree_path``, and the chip's tree is balanced against those
figures. At zero input slew they are (``make check-views`` on the committed views
of release 1.4):

======  =======================  =======================
corner  clk, min to max          pclk, min to max
======  =======================  =======================
SS      528.0 to 604.8 ps        43.5 to 47.9 ps
TT      395.3 to 457.1 ps        33.4 to 36.9 ps
FF      318.0 to 372.9 ps        27.7 to 30.7 ps
======  =======================  =======================

Measured flat over the 16 tiles and the top (``make checks`` in the clean run
of release 1.4, on the layouts of ``tile_signoff_20`` and ``top_signoff_20``),
the mean ``clk`` arrival at SS is 596.3 ps over 39,119 registers,
against 595 ps within 30 ps (derived in the specification), and every
register lies within a window of 47.4 ps, against 100 ps. At FF the mean is
363.2 ps and the window 39.6 ps. The constraints use 27 ps of setup and 8 ps
of hold uncertainty on every clock.

Port budgets
------------

The macro was closed with these external delays. The last column is the
clock period less the external delay and the 27 ps setup uncertainty, which
is what is left inside the macro before the 5% derate.

=====================  =====  =======  ========  ==========  ===============
ports                  clock  input    output    load        inside
=====================  =====  =======  ========  ==========  ===============
``opa_*``, ``opb_*``   clk    360 ps   360 ps    5 fF        about 630 ps
``res_*``              clk    450 ps   450 ps    10 fF       about 540 ps
``apb_*``              pclk   4 ns     4 ns      5 fF        about 5.97 ns
all, in shift mode     both   4 ns     4 ns      5 fF        about 5.97 ns
=====================  =====  =======  ========  ==========  ===============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints, and the
minimum external delay is 0 on every port. With these budgets sign-off found
+67.4 ps of setup at SS and +12.8 ps of hold at FF in the macro
(``top_signoff_20``), and flat timing over the whole unit +50.4 ps and
+10.0 ps (``make checks``).

Signal integrity
----------------

The macro's layout closes timing with the router's coupling model, and
``make check-crosstalk`` judges it against setup at SS and hold at FF in both
modes, with the port budgets above and the 27 ps and 8 ps of uncertainty.
With switching neighbours counted, the worst slacks are +34.7 ps setup and
+9.5 ps hold in the macro, +14.2 ps and +14.3 ps in the tile, and +13.9 ps
and +5.5 ps flat (``make check-crosstalk`` on the layout of release 1.4,
``top14_crosstalk``). Three of the macro's clock nets and the input of one
synchronizer estimate a peak glitch slightly over the specification's bound,
which the release note lists among the known limits. The run record of
release 1.2, ``runs/top_crosstalk.rst``, explains the figures without coupling
and the delta delay by class of net. The
specification's section Signal integrity gives the model, the classes and
the bound on glitches.

The chip's own analysis must add what the macro's check leaves out:

- crosstalk on the chip's wires to and from the pins, within the external
  delays of the port budgets; the macro counts none of it;
- couplings between the chip's wires and the macro's wires at its edges, near
  the pins on M4 to M7; the LEF blocks every layer over the die, so nothing
  else of the chip lies beside the macro's wires;
- glitches on ``clk``, ``pclk``, ``rst_n`` and ``preset_n`` up to the pins.
  Inside the macro these nets run at double spacing to the synchronizers and
  registers, and the chip's nets feeding them need the same care, since a
  glitch on them changes state.

One of the macro's 597 clock nets estimates a peak glitch of 0.251 of the
supply, over the specification's bound of a quarter of the supply (with every
aggressor switching at once and the supply grid counted as one); the release
note lists it among the known limits.

Resets and power-up
-------------------

``rst_n`` and ``preset_n`` are asynchronous and active low, and each domain
must see its clock running while its reset is asserted. At power-up every
register starts unknown, so the chip asserts both resets before it offers a
beat or an access, and offers the first operand beat no earlier than the
fourth clk edge after both are asserted. The order and length of the two
resets are free. With a core reset that ends before ``preset_n`` falls, the
operand ready outputs can rise on a configuration that the APB domain sent
from its power-up contents, and the core replaces it only at the third clk
edge after ``preset_n`` falls, so an operand source on ``rst_n`` alone must
also wait for ``preset_n``. clk must also run at its own frequency while
``preset_n`` alone is asserted, because the core then takes the SAT clear of
a W1C that ended just before the fall, and with clk stopped that clear can be
missed. A reset of any length resets its domain for at
least two clock edges. The ready outputs are synchronous at all times, and the
interface's reset section gives what each reset clears and when a source
may restart.

Scan
----

The macro has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with one ``scan_en`` for both domains. Chains 0 to 14 hold the ``clk``
registers and chain 15 the ``pclk`` registers. Each of chains 0 to 14 runs
through four or five of the 64 tile chains in series and then through the
top's own ``clk`` registers assigned to it, which even out the lengths:

==========  ====================================================
chains      flops
==========  ====================================================
0 to 14     2,607 or 2,608, of which four or five tile chains of 509 or 510
15          61, all in the top
==========  ====================================================

In shift mode ``scan_en`` is 1, every clock gate passes its clock, and both
clocks run at 100 MHz. The constraints of that mode are in the view
``rodna_mxu.shift.sdc``. The chains are stitched after placement by
location, so test patterns come from the routed netlist of the views. The
scan shift check of the project (``make checks``) shifts a pattern through
every chain of the routed netlists, 2,640 cycles at 100 MHz.

Spare cells
-----------

The macro carries spare cells for metal-only fixes: 30 groups in the top's
strips and channels and 12 in each tile, 2,664 cells in all. A group is a
tie-low cell and eleven cells side by side in one row (two INVx1, BUFx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x2 and the scan flop
SDFHx1, all LVT), with every input on the tie cell and the outputs open. The
spare flop sits in a scan chain and takes the clock of the array registers
at the top, the ungated clock in the tile. Groups are
named ``spare_G_*`` and ``spare_G_tie``, and their places are in the routed
DEF and netlist. The specification's section on spare cells gives how they
are chosen and placed.

Views and corners
-----------------

``make views`` writes the hand-off views of both levels from the signed-off
layouts. The LEF, Liberty and SDC views are kept in ``views/`` in the
repository, and ``views/manifest.txt`` gives the size and SHA-256 of the GDS,
the netlists and the SPEF, which stay out of it.

========  ===========================================================
view      contents
========  ===========================================================
GDS       the layout, with the 16 tiles merged into the top
LEF       outline, signal and supply pins, and obstructions
Liberty   timing models at SS (0.63 V, 100 C), TT and FF, one corner a
          session, with the clock tree latency at each clock pin
netlist   the routed netlist, with and without supply pins, and without
          fill, decap and taps
SPEF      parasitics extracted from the routed layout
SDC       constraints of the modes func and shift
========  ===========================================================

The kit has one set of extraction rules, so the one SPEF serves every
corner. The models are written from the functional constraints without the
ports' driving cell, which they would otherwise count into every arc, and
with ``scan_en`` free, so that they also hold its arcs. Their delays carry
the 5% on-chip variation derate of the constraints, so a chip-level derate
should leave the macro's arcs out. ``make check-views`` reads the LEF and
Liberty of both levels into an empty design at every corner and times a path
through each port group.

Rebuilding
----------

Every view is rebuilt from a clean checkout with ``make signoff``, which runs
both levels from RTL to GDS, the sign-off command on each level, and the
project's own checks, followed by ``make views``. The tools the project needs
are listed in the README.
