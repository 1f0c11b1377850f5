Rodna-MXU specification
=======================

Rodna-MXU computes an 8 by 16 complex matrix as a sum of rank-1 updates held in
block floating point. Each update takes one A column of 8 complex elements, each
with its own exponent, and one B row of 16 complex elements with a shared
exponent. It multiplies every pair and adds the products into a 24-bit
accumulator array that keeps one exponent per row. A pass holds 1 to 64 updates
and ends by draining the 8 rows, one per cycle, renormalized to 16-bit
mantissas with a 6-bit row exponent.

The unit is 16 identical hardened tiles (``mxu_tile``) in four rows of four and
a top level (``rodna_mxu``). Each tile holds 2 accumulator rows by ``MAC_COLS``
columns of complex MAC cells. The top holds the operand skid buffers, the row
exponents and issue logic, the distribution registers, the stall and clock
gating, the drain path with its output FIFO, and the APB registers. At
``MAC_COLS`` = 4 the unit does 128 complex MACs per cycle at 983.04 MHz.

The ports, registers and protocols are in :doc:`interface`. The faults found in
the plan and their fixes are in :doc:`design_review`.

Number format
-------------

As in the reference documents, an element is normalized when it is stored and
shifted right to the shared exponent when it is used ("A Software/Hardware
Codesigned Hands Free System on a 'Resizable' Block-Floating-Point DSP",
section 2.1). Mantissas are two's complement, exponents are unsigned, and
rounding is by truncation with saturation on overflow ("A 24-bit
Floating-Point Audio DSP Controller Supporting Fast Exponentiation",
section 3).

An A element ``i`` (0 to 7) has mantissas ``aI``, ``aQ`` (8 bits each) and an
exponent ``ea_i`` (5 bits). A B element ``j`` (0 to 15) has mantissas ``bI``,
``bQ`` and shares the exponent ``eb`` (5 bits) of its beat. An element stands
for ``(I + jQ) * 2^e``.

Arithmetic
----------

Products
~~~~~~~~

For each pair the complex product is

.. code-block:: text

   pI = aI*bI - aQ*bQ
   pQ = aI*bQ + aQ*bI

Both parts are 17-bit two's complement. ``pQ`` reaches +32768 when all four
inputs are -128, and ``pI`` lies in -32640 to +32640. The product exponent is
``p_i = ea_i + eb``, from 0 to 62.

Row exponents and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a 6-bit row exponent ``R_i`` for each row. An accumulator value
``v`` of row ``i`` stands for ``v * 2^(R_i - 3)``. The product enters the
accumulator shifted left by ``G = 3`` guard bits, as ``x = p << 3`` (20 bits,
sign-extended to 24).

On each update the top compares ``p_i`` with ``R_i`` and sends the row a 5-bit
shift code ``{target, flush, amount[2:0]}``.

=====================================  ======  ======  ===============  ============
case                                   target  flush   amount           new ``R_i``
=====================================  ======  ======  ===============  ============
first update of a pass                 1       1       0                ``p_i``
``p_i > R_i``, ``d = p_i - R_i``       1       d >= 8  d < 8 ? d : 0    ``p_i``
``p_i <= R_i``, ``d = R_i - p_i``      0       d >= 8  d < 8 ? d : 0    ``R_i``
=====================================  ======  ======  ===============  ============

Each of the row's 32 accumulators (16 elements, I and Q) then takes

.. code-block:: text

   target = 1:  a = flush ? 0 : acc >>> amount      b = x
   target = 0:  a = acc                             b = flush ? 0 : x >>> amount
   acc' = saturate24(a + b)

where ``>>>`` is an arithmetic right shift that truncates toward minus infinity,
and ``saturate24`` clamps to -8388608 .. 8388607. Because the first update of a
pass flushes the accumulator, there is no separate clear. Shifts up to 3 lose
nothing from a product. A shift of 8 or more flushes the shifted operand to
zero, which means that a negative accumulator shifted by 8 gives 0, not -1.

With ``G = 3``, 32 or more coherent full-scale products at one exponent
saturate. For example, 64 updates with all A and B mantissas at -128 and all
exponents 0 drive each ``pQ`` accumulator to +8388607.

Renormalization
~~~~~~~~~~~~~~~

At the end of a pass each row is renormalized. For a 24-bit value ``v`` let
``rsb(v)`` be its count of redundant sign bits, the number of bits below bit 23
that equal bit 23 before the first that differs (0 to 23, with ``rsb(0) =
rsb(-1) = 23``). For row ``i``:

.. code-block:: text

   m     = min over the row's 40 values of rsb(v)
   m_eff = min(m, R_i + 1)
   out   = bits 23..8 of (v << m_eff)        for each value
   E     = R_i + 1 - m_eff                   0 .. 63

A result mantissa ``out`` stands for ``out * 2^(E + 4)`` in the units of the
input exponents.

For example, a row whose largest value is ``v = 0x001234`` (``rsb = 10``) with
``R_i = 20`` gives ``m_eff = 10``, ``out = 0x48D0`` and ``E = 11``. With
``R_i = 4`` the shift is limited to ``m_eff = 5``, which gives ``out = 0x0246``
and ``E = 0``.

Two-level renormalization
~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware takes the row minimum in two levels. Each tile finds ``m_t`` over
its ``2 * MAC_COLS`` values of the row and sends ``u = bits 23..8 of (v <<
m_t)`` with ``m_t``. The top takes ``m = min(m_t)`` over the four tiles,
computes ``m_eff`` as above and outputs ``u >>> (m_t - m_eff)``, a shift of 0
to 23. This equals the one-level result because ``v << m_t`` fits in 24 bits
and floor divisions compose. The C model computes the one-level form, and its
test compares the two on random and edge-case rows.

Saturation flag
~~~~~~~~~~~~~~~

Each row keeps a flag that is set when any of its accumulators saturates
during a pass, that is, when a sum lies outside the 24-bit range and is
clamped. A sum that lands exactly on a limit does not set it. The flag travels
with the drained row and sets STATUS.SAT when the row is delivered (see
:doc:`interface`).

Reference model
~~~~~~~~~~~~~~~

``model/`` holds the C reference model of this section. It is bit-exact with
the RTL, and it writes the testbench vectors into ``tests/cases/``.

Pipeline
--------

=====  ======================  ===============================================
stage  place                   work
=====  ======================  ===============================================
S      top, west               opa and opb skid buffers, four beats each
I      top, west               pair one A and one B beat, shift codes, ``R_i``,
                               pass count, drain slots
D      top, channels, north    A row registers at the west end of each channel,
                               B column registers above each tile column
T0     tile                    input registers
T1a    tile                    four 8x8 products per complex MAC
T1b    tile                    complex sums as 17-bit I and Q, shift decode
T2     tile                    align and accumulate into 24-bit I and Q
R1a    tile                    drained row read, local leading-sign count
                               ``m_t``
R1b    tile                    shift left by ``m_t``, outputs
R2     top, south              4:1 select of the tile rows in each column
R3a    top, east               row minimum, ``m_eff``, shift amounts, ``E``
R3b    top, east               right shifts of the 40 values
R4     top, east               output FIFO (four rows) and the res port
=====  ======================  ===============================================

Slots
~~~~~

The issue stage sends one slot per array cycle, which is an update, a drain
slot or a bubble. A pass is ``PASS_LEN`` update slots followed by 8 drain slots
for rows 0 to 7. An update slot is sent when both skid buffers hold a beat, and
pops one beat from each. Drain slots need no operands and are sent on the 8
array cycles after the pass's last update. A drain slot goes down the same
pipeline as the updates, so it reads a tile's accumulators after the pass's
last update and before the next pass's first update. The drain does not wait,
and the accumulators are not copied.

All tiles see the same slot in the same cycle, because all distribution paths
have the same number of registers (I, D, T0). The tiles see only
``drain_valid`` and a one-bit local ``drain_row``, and the top raises
``drain_valid`` only for the tile row that holds the drained row. The row
number and that row's ``R_i`` travel beside the slots in a shift register in
the top. R2 and R3a get them from it in the cycle they need them, after the
next pass has already overwritten ``R_i``.

With both operand streams valid and ``res_ready`` high the unit starts a pass
every ``PASS_LEN + 8`` cycles, so a 64-update pass takes 72 cycles. A pass of
one update takes 9.

Stall
~~~~~

One stall freezes stages I through R3b together. ``res_ready`` is registered at
the port, the stall flop follows one cycle later, and the root clock gate stops
the array clock from the next edge. ``opa_ready`` and ``opb_ready`` fall with
the stall flop, so the last operand beat is accepted at most 3 cycles after
``res_ready`` falls. The output FIFO absorbs the rows that leave R3b before the
freeze, which take at most 3 of its 4 entries under any ``res_ready`` pattern.
Because the stall is a clock enable at the root, its fanout is a few clock
gates rather than all pipeline registers.

A beat is transferred only at a clk edge where its port's valid and ready are
both high, and a skid buffer writes only at such an edge. It does not take a
beat while its port's ready is low, and a source that holds its beat until
ready rises sends it exactly once.

Array enable
~~~~~~~~~~~~

One array enable decides each array edge. It is true when the stall flop is
clear and either work is in flight (a pass not yet fully issued, or any valid
slot from I to R3b), or CTRL.ENABLE is set in the core's copy and both skid
buffers hold a beat, which wakes the array from idle. The same signal drives
the root gate, the skid buffers' pop and the output FIFO's push, so a frozen
edge cannot pop a beat or push a row twice.

A stretched copy of the core's synchronized reset opens the root gate and all
local gates for the depth of the tile reset's registers plus one cycle, so that
gated registers see their reset edges. The pclk domain has no clock gates.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A clock gate of the clk tree is open in a cycle if and only if its stage has
work or the reset that its registers see is asserted. The idle-power target
depends on the work term, and the reset term is the fix for case S1 in
:doc:`design_review`. The rule applies with ``scan_en`` at 0, because in shift
mode ``scan_en`` opens all gates.

========================  ==============================================  =====================
gate                      work that opens it                              reset that opens it
========================  ==============================================  =====================
tile, operand (each MAC)  ``upd_valid`` at the tile's input               tile ``rst_n`` low
tile, product (each MAC)  an update slot in T0                            tile ``rst_n`` low
tile, sum (each MAC)      an update slot in T1a                           tile ``rst_n`` low
tile, accumulate (each)   an update slot in T1b                           tile ``rst_n`` low
tile, read                a drain slot of either row in T1b               tile ``rst_n`` low
tile, output              a drained row in R1a                            tile ``rst_n`` low
top, root (array)         the array enable with the stall flop clear      stretched core reset
========================  ==============================================  =====================

The tile's slot flags in T0, T1a, T1b and R1a are its ``upd_valid``,
``drain_valid`` and ``drain_row`` delayed by one, two, three and four array
edges, and they are cleared while the tile's ``rst_n`` is low. The root gate's
work is the array enable above without its reset term, which is a pass not yet
fully issued, a valid slot from I to R3b, or CTRL.ENABLE with both skid
buffers holding a beat, all with the stall flop clear.

Clocks and resets
-----------------

Clocks
~~~~~~

=======  ===========  =====================================================
clock    frequency    use
=======  ===========  =====================================================
clk      983.04 MHz   the array, the skid buffers, the drain and FIFO
pclk     100 MHz      APB registers, asynchronous to clk
=======  ===========  =====================================================

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.

``clk`` enters at the middle of the north edge and runs to a root at the centre
channel crossing, where two clock gates split the tree. The array gate feeds
the tiles and the top's pipeline registers and takes the array enable. The
other branch feeds the skid buffers, the output FIFO, the stall flop and the
configuration copy, each group behind its own local gate, and the
synchronizers, which sample each edge and are not gated. Behind the array
gate, the drain registers of R2, R3a and R3b have separate gates, enabled by
their stage's valid flag.

An H-tree in the channels reaches the 16 tile clock pins at the middle of each
tile's north edge. Inside the tile, gates enabled by stage valid stop the
product, accumulator and drain registers between slots. Each clock gate is a
wrapper around the PDK's integrated clock gate with its test enable on
``scan_en``.

The tree's mean insertion delay at the slow corner is 595 ps (the tile's tree
about 180 ps, the top's the rest), and every register of the top and all
16 tiles lies within a 100 ps window.

The clock stage balances the register groups, one group to a gate, by
putting delay buffers ahead of the early gates, and it does so on wire
estimates. A large gated tree can come out of routing later than its
estimate (the R3b shift gate's 668 registers did, by 26 ps on average), so
the ECO stage measures the routed tree on extracted wires. A gate whose
latest register lies more than 90 ps (late arrival at SS) after the block's
earliest register loses delay buffers from its chain until it fits. The early
groups are not delayed instead, because the earliest are the skid buffers,
whose later clock would take hold margin from the operand inputs.

Every net of the top's clock network routes at double spacing (section
Signal integrity); the tile's tree keeps the tree builder's double spacing on
its upper nets. The top's final stage times hold on OpenROAD's extraction of
the layout, the engine that sign-off uses: the router's own extraction reads
the long nets of the trunk and of the free-running branch faster at FF, and
so put the synchronizers' clock up to 20 ps earlier than sign-off does (run
record of release 1.2). Each endpoint under 6 ps of hold on that extraction
gets one delay cell.

The requirement gives the 595 ps without a tolerance, so the specification
derives one. The
cluster balances its tree to 595 ps at the macro's ``clk`` pin, and the port
budgets count from the mean register arrival inside the macro. If that mean
lies d away from 595 ps, each port path of the macro gains d on one check and
loses it on the other, just as if one register at a port sat d away from the
mean. Sign-off's clock check holds a register at a port to within 30 ps of the
mean on ASAP7. The mean is allowed the same 30 ps either way, and the flat
timing check holds it to 565 to 625 ps at SS.

An integrator does not need the target itself. The Liberty view of the macro
gives the latency from ``clk`` to the registers at each corner, and the chip's
tree is balanced against those figures. The views and their latencies are
listed in :doc:`integration`.

Resets
~~~~~~

The PDK's scan flops have no asynchronous reset. ``rst_n`` and ``preset_n``
therefore reach only the reset synchronizer of their domain, and all other
registers take a synchronous reset from it. The synchronizer has four flops in
a line. Because the raw reset clears only the first two, as in a common reset
synchronizer, a pulse of any width that the cells accept is caught and released
through two edges. The two plain flops that follow have no clear, so the
domain's reset both asserts and releases only at clock edges. It asserts at the
second edge after the raw reset falls and releases at the fourth edge after it
rises, and however short the pulse, the logic sees it at two edges at least.
Both clocks must run while their reset is asserted and after it.

The tiles get ``rst_n`` registered from the top's synchronized core reset.
Datapath registers (operands, products, accumulators, drained values) have no
reset, since the first update of a pass flushes the accumulators and all valid
flags are reset.

``opa_ready``, ``opb_ready`` and ``apb_pready`` are ANDed with their domain's
synchronized reset, which is a register output, so they change only as normal
synchronous outputs just after a clock edge. They fall at the edge where the
synchronized reset asserts, and the logic behind them takes the reset at the
next edge. No port therefore accepts a transfer while the logic behind it is in
reset, and a neighbour that keeps running samples ready like any other
synchronous output. A transfer at the edge where the synchronized reset asserts
is taken normally and then discarded by the reset.

A reset of the core domain alone (``rst_n``) discards all accepted operand
beats and all rows not yet delivered. It empties the skid buffers, the
pipeline and the output FIFO, and clears the row exponents, the saturation
flag, the pass counter and the core's copy of the configuration. The two skid
buffers may hold unequal numbers of beats at that moment, and no port carries
a pass or row marker, so the unit cannot restore the pairing by itself. Both
operand sources and the result sink must therefore restart at a pass
boundary. The first A and B beats offered after the reset are beat 0 of a new
pass, and the first row delivered is row 0 of that pass. The sources see the
same reset and have time to restart, because the operand ready outputs stay
low until the core has captured a transfer that the APB side started after
the core's reset asserted. That is the resend (a few pclk cycles), or the
transfer of a write that started then (a few clk cycles). The APB registers
keep their values.

A reset of the APB domain alone (``preset_n``) returns the registers to their
reset values and sends them to the core, which applies them at its next pass
boundary. The pass in progress finishes with the old configuration.

The core follows the APB domain's reset through two reset synchronizers of
its own. The first takes the second catch flop of the APB domain's
synchronizer, which is low from the fall of ``preset_n`` until the second pclk
edge after its rise, and the second takes the APB domain's synchronized reset,
which is low from the second pclk edge after the fall until the fourth after
the rise. The two overlap for a pulse of any length, so together they cover
the fall up to the end of the APB reset, and since one pair of catch flops
decides for both domains, a pulse that only just meets the cells' minimum
width is seen by both or by neither. While either is asserted, from the third
clk edge after ``preset_n`` falls, the core takes no copy and holds the
reset values of ENABLE and PASS_LEN. This covers power-up, where the APB side
can start a transfer from its power-up contents at the pclk edges before its
reset acts, and a core whose reset ended first would otherwise take it. The
core keeps no state of its own about the APB reset, so nothing of it is
unknown after power-up or needs a core reset. A copy that the core took before
``preset_n`` fell is replaced only at that third edge, which is why the chip
offers no operand beat before the fourth clk edge after both resets have been
asserted (:doc:`interface`, Resets).

A transfer that reaches the core while it follows the APB reset is
acknowledged without a capture, and only its SAT clear is applied. Such a
transfer can carry a W1C that ended just before ``preset_n`` fell, or at one
of the two pclk edges after the fall, when the APB side still runs. At
power-up the clear does no harm, because the core's SAT is then either
already 0 from its own reset, with no pass run, or still to be reset. A SAT
clear that has not been sent when the APB domain's reset asserts would
otherwise be dropped with the registers, whatever the state of the
handshake, so the APB side sends it at the first pclk edge at which its
logic is in reset (the third after the fall). By then the core has followed
the fall for more than 15 ns. At the next edge, which every reset includes,
the request returns to 0 with the clear bit at 0, and a request that was
already 0 stays there. A W1C of SAT that ends before ``preset_n`` falls is
therefore never lost to an APB reset.

This relies on clk running at its own frequency while the APB domain is in
reset. The core takes a transfer within four clk periods and the request's
path, about 5 ns, and the reset holds the clear in the holding register for
one pclk period. With clk stopped or below about 420 MHz during an APB reset
alone, the clear can be missed and SAT then reads 1 after SYNC returns to 0.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The configuration lives in the pclk domain and crosses to clk by a toggle
request and acknowledge, with the data held stable in a holding register from
the request until the acknowledge returns. An APB reset alone does not wait
for the acknowledge. It changes the holding register at the third pclk edge
after ``preset_n`` falls, at least 10 ns after the last transfer that the
running APB side could start, which the core has taken by then. The core captures the data into its
copy when its synchronized request differs from its acknowledge, and then
flips the acknowledge. The pass length and the enable are taken from the copy
when a pass starts.

The APB side starts a transfer after every write to CTRL or PASS_LEN that ends
without error, whether or not it changes the value, and after a STATUS write
with bit 1 set. A write that ends with ``apb_pslverr`` starts none. It also
starts one when it sees through a synchronized status bit that the core has
no copy. That bit is a
configuration-missing flag, not a copy of the reset. A core reset clears the
core's copy and raises the flag, and only the capture of a complete copy lowers
it. However short the core reset, the flag stays raised until the APB side has
sent a copy, so the APB side cannot miss it. While the core is in reset its
acknowledge follows the request, so a transfer that was in flight ends and the
flag then starts a new one.

Status crosses back through two-flop synchronizers. The passes-completed count
crosses in Gray code, because a pass of one update takes 9 clk cycles, which is
shorter than one pclk period, while consecutive counts stay at least 9 clk
cycles apart.

Scan
----

All registers are scan flops except the four flops of each reset
synchronizer, and all clock gates pass the clock while ``scan_en`` is 1. The
tile has four chains. At the top, chains 0 to 14 hold the clk registers and
chain 15 holds the pclk registers, which keeps the two domains in separate
chains. The 64 tile chains (tile ``t`` = row ``t / 4``, column ``t % 4``, chain
``j`` numbered ``4t + j``) are divided in order over chains 0 to 14, four or
five to a chain. Top chain ``k`` runs through tile chains ``floor(64k / 15)``
to ``floor(64(k + 1) / 15) - 1`` in series, and then through the clk registers
of the top assigned to it, which even out the lengths. The spare flops are in
the chains too (see Spare cells).

The chains are stitched after placement, by location. The RTL therefore ties
each ``scan_out`` of the tile low and leaves the top's registers out of the
chains.

Floorplan
---------

The tile is square at 58% utilization. Its inputs are on the north edge and its
outputs on the south edge, on M5, with the clock pin at the middle of the north
edge. It routes on M1 to M6. Its grid has M1 and M2 rails and M5 and M6 straps,
with its pins on M6, and nothing on M7.

The top places the tiles in four rows of four at a pitch of the tile side plus
a 12 um channel, all in R0. Strips outside the array hold the top-level logic:
the skid buffers, issue and A row registers in the west, the drain normalize and
FIFO in the east, the B column registers, APB registers and stall in the north,
and the drain lanes and scan ports in the south. The outline is 1.1 wide to 1
tall, and the extra width goes to the west and east strips.

The top routes on M2 to M7, and over the tiles only on M7, which runs north to
south. The B column buses leave the north strip and run down over each tile
column on M7, dropping into each tile's north pins at the channel above it.
Each tile's drain lane runs down on M7 over the tiles below it to the south
strip. The A row buses run east along the channel above each tile row on M4 and
M6. Repeaters and pipeline registers are placed only in channels and strips.
Repair buffers a top-level bus only for timing, which counts what switching
neighbours do to it (section Signal integrity), and for the cells' slew and
load limits. The router's cures, which would give every bus over the tiles
sharper edges whatever its timing, stay off, and global placement weights
nets by timing without buffering them.
The tiles' 2,160 output bits, up to 350 um from a tile in the north row to
the south strip, carry 1,660 repeaters to the lane registers, 0.8 a bit.
The floorplan script places taps in each channel row, because the rows there
are too short for the stock tap insertion. The top's grid is a mesh on M8 and
M9 with via stacks through M7 to the tiles' M6 pins.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small logic fix can be made by
changing metal alone. The layout flow adds them after global placement, in
groups of twelve cells side by side in one row. A group contains a tie-low
cell, two INVx1, and one each of BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1,
AOI22x1, OAI22x1, XOR2x2 and the scan flop SDFHx1, all LVT. The PDK has no 2:1
multiplexer, so the two inverters and the AOI22 of a group make one. Each kind
is the smallest whole-drive cell of its function in the library (the PDK's
XOR2x2 is smaller than its XOR2x1). The logic inputs of a group are tied to
its tie cell's output, and the outputs are left open.

The groups are spread over the level by a square grid over the core. Each
square that has a free stretch of row long enough for a group gets one group,
at the free spot nearest its centre, and the grid pitch is the smallest that
gives no more groups than planned. The gates and tie cells are fixed and
dont_touch, so that no repair sizes, buffers or removes them. The spare flop
takes ``scan_en`` and a place in a scan chain like any register, with its D
input tied low. It is not dont_touch, because the tree builder cannot take a
dont_touch sink. In the tile it takes the tile's ungated clock. At the top it
takes the clock of the array registers, whose tree reaches every part of the
die at the mean arrival, because a tree of its own for the spread-out spare
flops came out up to 62 ps late at SS and put a spare flop at a scan port
outside the port registers' window (top_nodrc_14).

=========  ======  =====  ===========  ===============================
level      groups  cells  spare flops  where
=========  ======  =====  ===========  ===============================
mxu_tile   12      144    12           a 4 by 3 grid over the core
rodna_mxu  30      360    30           strips and channels
=========  ======  =====  ===========  ===============================

The top plans 30 groups, and a grid of 73.8 um squares gives 30 squares with
room for one. The tile takes a grid of 4 columns by 3 rows, because a square
grid over its square core gives 9 or 16 groups, 0.7% or 1.3% of its cells.
The spares of each level are about 1% of its placed cells. The 16 tiles hold
2,304 spare cells between them, and the whole unit 2,664.

At the top the final stage routes each group's tie net again from M2 up. The
router had joined the three inputs of the AOI21 and OAI21 spares with short
M1 pieces, which broke the PDK's V0.M1.AUX.3 rule in 17 of the 45 groups of
release 1.0. The tile's groups do not show it.

Signal integrity
----------------

Crosstalk on timing
~~~~~~~~~~~~~~~~~~~

Every layout step of both levels times with the router's coupling model: a
late edge comes later and an early edge sooner by each net's share of wire
and by the neighbours whose timing windows meet it. Repair therefore closes
setup and hold with what switching neighbours do to them, and the router's
cures, which give nets sharper edges against neighbours whatever their
timing, stay off. The views and the hand-off constraints are timed without
the model, as sign-off times them.

``make check-crosstalk`` judges the routed tile, the top and flat timing at
SS for setup and at FF for hold, in the func and shift modes, with the model
and, on the same extraction, without it. The floor is 0 ps of slack with the
model and the requirement's uncertainty (27 ps setup, 8 ps hold), at each
level and flat, in both modes. Sign-off's own figures, timed without
switching neighbours, keep their floors of +30 ps setup and +5 ps hold. The
check leaves out couplings from the top's wires to the tiles' own wires (the
top is extracted over the tiles' abstract), couplings at the ports from the
integrator's wires, and the TT corner.

Glitch-sensitive nets
~~~~~~~~~~~~~~~~~~~~~

A glitch alone changes state on three kinds of net: the clock network, from
the ports through the repeaters and clock gates to the registers' clock
pins; the asynchronous resets ``rst_n`` and ``preset_n`` from their ports up
to the synchronizers; and the synchronizers' inputs. The top routes each of
them at double spacing, the layer's own width at twice its spacing: the tree
builder's rule on the tree's upper nets, and a rule of the same form on the
others. In the
tile only the tree's upper nets have double spacing, and its leaf clock nets
keep the default spacing (release note, known limits). Double
spacing roughly halves the capacitance to a parallel neighbour on the same
layer; it leaves the couplings to the wires that cross a net on the layers
above and below.

The bound is on the peak of a glitch at FF, where edges are fastest: at most
a quarter of the supply, with every aggressor of the net switching at once in
the same direction. A CMOS input switches near half the supply; the quarter
leaves the other half for the error of the estimate and for supply drop. The
estimate is first order: a coupling Cc into a net of total capacitance C
(wire and pins), held by its driver with the time constant tau, lifts it by
Cc/C x tau/t x (1 - exp(-t/tau)) for an aggressor ramp of duration t. tau is
the victim's slowest 10-90% edge over 2.2, t the aggressor's fastest 10-90%
edge over 0.8, and constant nets do not switch. Couplings to shapes of no
net (the supply grid, and at the top the tiles' abstract, which stands for
the tiles' own wires) count as switching with the design's fastest edge. The
estimate is summed over all the net's aggressors.

Budgets
-------

=============================================  =================================
item                                           budget
=============================================  =================================
clock                                          1,017.25 ps, 27 ps setup and 8 ps
                                               hold uncertainty, 5% derate
accumulate loop (T2)                           about 650 ps at SS
products (T1a), complex sums (T1b)             about 500 ps each at SS
drain read and count (R1a), normalize (R1b)    about 500 ps each
row minimum (R3a), right shifts (R3b)          about 550 ps each, with wire
longest distribution hop                       about 400 um
stall, res_ready to last beat accepted         3 cycles of 4
static IR drop                                 tile 1.0%, top 1.5%
SLVT share                                     at most 32% of cells
idle standard-cell power                       at most 15% of full load
=============================================  =================================

The requirement leaves the tile's port budgets to this specification. Its inputs come from the top's
distribution registers, up to 400 um away. The top keeps 60% of the period
(610 ps) for that hop, and the tile's input paths, which end at the T0
registers, get the rest. Its outputs go to the lane registers in the south
strip, up to 300 um away. The top keeps 55% (559 ps) for them, and the tile's
R1b registers drive the pins with the rest. The routed tile's clock tree came
to 138 ps at SS in releases 1.3 and 1.4 (145 ps in 1.2), against the 180 ps planned,
and the top's tree supplies the difference toward the 595 ps mean.

The operand inputs have a hold budget too. Their minimum input delay is 0
from the port budgets' reference, the register nearest the mean clock
arrival. The 5% early derate on that register's clock and the 5% late derate
on the skid register's clock get no credit for the branch that they share on
a port path, so with 8 ps of uncertainty and the register's hold time a data
input must arrive about 50 ps after the reference at FF and 85 ps at SS. Each
data input therefore has one HB4xp67 delay cell (about 38 ps at FF and 75 ps
at SS) behind its port buffer, and one BUFx2 after it that drives its four
skid registers. Both are placed before any repair and are dont_touch.

Sizes
-----

``MAC_COLS`` is a constant of ``mxu_pkg`` (3 to 5), not a parameter
override, and the C model takes it from the package. B has ``4 * MAC_COLS``
elements, so ``opb_data`` is ``64 * MAC_COLS + 5`` bits and ``res_data`` is
``128 * MAC_COLS + 6``.

The plan counted about 26,000 cells for the tile at ``MAC_COLS`` = 4 and
16,000 to 17,000 for the top-level logic, about 432,000 placed cells in all.
These were estimates. ``MAC_COLS`` is 4, as planned, and the tile needs about
half the estimated cells, because its 24-bit accumulators, align shifters and
products synthesize smaller than the plan assumed. No logic is added to reach
a size.

The layout of release 1.4 (runs ``tile_signoff_20`` and ``top_signoff_20``,
in ``runs/sat_clear_reset.rst``) measured these counts, synthesized by sign-off's
size check and placed without fill, taps or decaps.

==============================  ===========  ========
count                           synthesized  placed
==============================  ===========  ========
mxu_tile                        12,866       14,681
rodna_mxu, own cells            16,697       29,597
unit (16 tiles and the top)     222,553      264,493
==============================  ===========  ========

The unit is therefore about 39% below the requirement's estimate, and the
planned size is now about 264,000 placed cells, made up of 16 tiles of about
14,700 and a top of about 29,600.

In the tile, placement adds little to synthesis. Of its 14,681 placed cells,
12,846 come from the synthesized netlist, and the rest are 973 hold buffers,
311 repeaters, 254 port buffers, a clock tree of 153 buffers and the 144
spares. At the top the layout adds about 75% to the synthesized cells,
because the top-level nets run across the whole die between the tiles and
the strips.

==============================================  ========
top cells by kind                               placed
==============================================  ========
synthesized logic (scan flops included)         16,700
repeaters, tile outputs to the drain lanes      1,677
repeaters, drain lanes to the drain normalize   536
repeaters, B column registers to the tiles      530
repeaters, A row registers to the tiles         368
repeaters, issue to the B column registers      303
repeaters, other nets                           909
hold buffers                                    6,570
port buffers                                    1,058
clock tree                                      586
spare cells                                     360
==============================================  ========

The operand inputs' hold cells are the planned delay cell and buffer of each
data input (see Budgets). Most of the other hold buffers sit on short links
between registers of the free-running branch of the tree (skid buffers,
output FIFO) and the array branch, where the derates on the part of the tree
that the two ends do not share open about 25 ps at FF. Scan adds no cells
directly, since each flop is swapped for its scan twin of the same drive, but
its links between neighbouring flops take part of the hold buffers. The
counts come from ``make sizes`` on the routed netlist.
