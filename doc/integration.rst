Integration notes
=================

Rodna-MXU is the complex block-floating-point matrix unit of a DSP cluster. It
accumulates up to 64 rank-1 updates of an 8-element A column and a 20-element
B row into an 8 by 20 complex array and drains the result one renormalized row
per cycle. It is delivered as an ASAP7 hard macro (``rodna_mxu``) that
contains 16 placements of the hardened tile ``mxu_tile`` in four rows of four,
about 432,000 placed cells and no SRAM. It runs at 983.04 MHz and has its
control registers on APB. The arithmetic is given in :doc:`the
specification <spec>`, and the ports and registers in :doc:`the interface
<interface>`.

Views
-----

``make views`` builds the hand-off views of both levels from a clean checkout
into ``build/views/``. None of them is kept in the repository. The run records
behind them are in ``runs/``, and any sign-off miss still open is listed in
``signoff/pending`` with its figure.

========  ==========================================================
view      contents
========  ==========================================================
GDS       the layout, with the 16 tiles merged into the top
LEF       the abstract, with pins, outline and routing blockages
Liberty   timing models at SS (0.63 V, 100 C), TT and FF
netlist   the routed netlist, with the scan chains stitched
SPEF      parasitics extracted from the routed design
SDC       constraints for the modes func and shift
========  ==========================================================

The TT and FF models use the conditions of the kit's libraries.

Outline, pins and layers
------------------------

The macro is a rectangle 1.1 times as wide as it is tall. The exact size is in
the LEF. Pins are grouped by edge to follow the data flow.

=====  ==================================================================
edge   ports
=====  ==================================================================
north  ``clk`` (at the middle), ``rst_n``, ``pclk``, ``preset_n``, ``apb_*``
west   ``opa_*``, ``opb_*``
east   ``res_*``
south  ``scan_en``, ``scan_in``, ``scan_out``
=====  ==================================================================

The tiles route on M1 to M6 and the top on M2 to M7. Over the tiles the top
uses only M7, which runs north to south. M8 and M9 carry the power mesh, so
the chip must not route signals over the macro.

Clocks
------

=======  ===========================  =======  ==============================
clock    func                         shift    note
=======  ===========================  =======  ==============================
clk      983.04 MHz (1,017.25 ps)     100 MHz  insertion delay 595 ps at SS
pclk     100 MHz                      100 MHz  asynchronous to ``clk``
=======  ===========================  =======  ==============================

Inside the macro the mean insertion delay of ``clk`` at SS is 595 ps, and
every register of the top and the tiles lies within a 100 ps window. This
matches the cluster's other blocks. The port budgets below assume that the
neighbouring registers see ``clk`` with the same delay, so the cluster's tree
must be balanced to 595 ps at the macro's ``clk`` pin. The constraints use
27 ps of setup and 8 ps of hold uncertainty on every clock.

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz.

Resets
------

``rst_n`` resets the core domain and ``preset_n`` the APB domain. Both are
active low and asynchronous. Each enters a reset synchronizer (two flops that
it clears, then two plain flops), so it can be asserted and released without
regard to the clocks, and a pulse of any width resets the domain for at least
two edges. Every other register takes a synchronous reset from that
synchronizer, so the domain's clock must run while its reset is asserted.

``opa_ready``, ``opb_ready`` and ``apb_pready`` are synchronous outputs at all
times: under reset they fall just after the second edge of their clock, and the
logic behind them is reset from the next edge, so a neighbour that is not
reset samples them like any other output and no port accepts a transfer while
the logic behind it is in reset. After a reset of the core alone, the operand
sources and the result sink restart at a pass boundary, since the accepted
beats of both streams and the undelivered rows are discarded (see the
interface's reset table). Transfers taken at the first two edges after a
reset pin falls are discarded with the rest, and a pulse shorter than two
clock periods can end before ready falls. So a source restarts only after it
has seen ready low, and an APB write in those two edges may be undone by the
reset. A beat or an access offered after that waits until ready is high.

A reset of one domain alone leaves the other domain running.

==============  ==============================================================
reset           effect
==============  ==============================================================
``rst_n``       The skid buffers, pipeline and output FIFO are emptied, and
                beats and rows in flight are lost. ``res_valid`` falls just
                after the third ``clk`` edge. The row exponents, STATUS.SAT,
                STATUS.PASSES and the core's copy of the configuration are
                cleared. The APB registers keep their values and are resent
                to the core when it leaves reset. ``opa_ready`` and
                ``opb_ready`` stay low until they have arrived.
``preset_n``    The APB registers return to their reset values, which are
                sent to the core and applied at its next pass boundary. The
                pass in progress finishes with the old configuration.
==============  ==============================================================

Because CTRL.ENABLE resets to 0, an APB reset alone stops the unit after the
pass in progress, and software has to configure it again.

Port timing
-----------

The budgets below are the external delays that the constraints apply. The
last column is the clock period less the external delay and the 27 ps setup
uncertainty, which is what is left for the path inside the macro before the
5% derate.

=====================  =====  =======  ========  ==========  ===============
ports                  clock  input    output    load        inside
=====================  =====  =======  ========  ==========  ===============
``opa_*``, ``opb_*``   clk    360 ps   360 ps    5 fF        about 630 ps
``res_*``              clk    450 ps   450 ps    10 fF       about 540 ps
``apb_*``              pclk   4 ns     4 ns      5 fF        about 5.97 ns
all, in shift mode     both   4 ns     4 ns      5 fF        about 5.97 ns
=====================  =====  =======  ========  ==========  ===============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` in the constraints. The
operand budget assumes an adjacent operand buffer, and the result budget a
cluster result buffer across a channel.

Streams
-------

The operand and result ports are valid/ready streams, and a beat moves on a
``clk`` edge where both are high. The two operand streams are independent,
and the unit pairs the n-th A beat with the n-th B beat.

The result sink must drive ``res_ready`` from its own free space and must not
wait for ``res_valid``. The unit stalls on a low ``res_ready`` whether or not
rows are pending, so a sink that waits for ``res_valid`` deadlocks it. After
``res_ready`` falls, the unit accepts operand beats for at most 3 more edges.

Software
--------

The register map is in :doc:`the interface <interface>`. After reset,
software configures the unit as follows:

#. Write the number of updates per pass (1 to 64) to PASS_LEN.
#. Write 1 to CTRL.ENABLE.
#. Poll STATUS until SYNC reads 0. The core then holds both values.
#. Stream ``PASS_LEN`` A beats and ``PASS_LEN`` B beats for each pass. Each
   pass returns 8 rows on the result port.

For passes of 16 updates, for example, software writes 0x10 to offset 0x008
and 1 to offset 0x004, and then reads offset 0x00C until bit 2 is 0.

STATUS.PASSES counts the passes whose row 7 has been accepted, modulo 65536,
and can lag by three ``pclk`` cycles. STATUS.SAT is sticky and is cleared by
writing 1. A write to PASS_LEN or CTRL during a pass applies from the next
pass, and writing 0 to CTRL.ENABLE stops the unit once the pass in progress
has all its beats. After a core reset alone the APB side resends the
registers by itself, so no software action is needed.

Scan
----

The macro has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
with one ``scan_en`` for both domains. In shift mode every clock gate passes
its clock. Chain ``k`` runs through the four chains of tile ``k`` (row
``k / 4``, column ``k % 4``) and then through the top registers assigned to
it. ``clk`` and ``pclk`` registers never share a chain. The chains are
stitched after placement by location, so the routed netlist in the views is
the one to use for test patterns.

Power
-----

The top's grid is a mesh on M8 and M9, with via stacks through M7 to the
tiles' M6 straps, and the chip grid connects to that mesh. Static IR drop
inside the macro is held to 2.5% of the supply on each rail. The drops of the
two levels add, so the tile is given 1.0% and the top 1.5%.

With ``clk`` running and no pass queued, standard-cell power is at most 15%
of full-load power on the sustained workload, because the array clock is
stopped at its root gate.
