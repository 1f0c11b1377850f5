Rodna-MXU interface
===================

Rodna-MXU takes two operand streams and delivers one result stream on
``clk``, and it is configured through APB registers on ``pclk``. Widths are
given at ``MAC_COLS`` = 4 (16 B elements) at both levels, and the ports of
the tile are listed under Tile ports. The arithmetic behind the results is in
:doc:`spec`.

Top ports
---------

==================  ====  =====  =========  ====  ================================
port                dir   width  clock      edge  meaning
==================  ====  =====  =========  ====  ================================
clk                 in    1                 N     core clock, 983.04 MHz
rst_n               in    1      async      N     core reset, active low
opa_valid           in    1      clk        W     A beat offered
opa_data            in    168    clk        W     A beat
opa_ready           out   1      clk        W     A beat accepted when both high
opb_valid           in    1      clk        W     B beat offered
opb_data            in    261    clk        W     B beat
opb_ready           out   1      clk        W     B beat accepted when both high
res_valid           out   1      clk        E     result row offered
res_data            out   518    clk        E     result row
res_ready           in    1      clk        E     the result buffer has room
pclk                in    1                 N     APB clock, 100 MHz
preset_n            in    1      async      N     APB reset, active low
apb_psel            in    1      pclk       N     APB select
apb_penable         in    1      pclk       N     APB access phase
apb_pwrite          in    1      pclk       N     APB write
apb_paddr           in    12     pclk       N     byte address
apb_pwdata          in    32     pclk       N     write data
apb_prdata          out   32     pclk       N     read data
apb_pready          out   1      pclk       N     transfer ends
apb_pslverr         out   1      pclk       N     transfer error
scan_en             in    1      clk, pclk  S     scan shift enable
scan_in             in    16     clk, pclk  S     scan chain inputs
scan_out            out   16     clk, pclk  S     scan chain outputs
==================  ====  =====  =========  ====  ================================

Beat layouts
~~~~~~~~~~~~

============  =================  =================================================
beat          bits               field
============  =================  =================================================
opa_data      21i+7 .. 21i       ``aI`` of element i (i = 0 to 7)
opa_data      21i+15 .. 21i+8    ``aQ`` of element i
opa_data      21i+20 .. 21i+16   ``ea_i``
opb_data      16j+7 .. 16j       ``bI`` of element j (j = 0 to 15)
opb_data      16j+15 .. 16j+8    ``bQ`` of element j
opb_data      260 .. 256         ``eb``
res_data      32j+15 .. 32j      ``out`` of the row's element j, I part
res_data      32j+31 .. 32j+16   ``out`` of the row's element j, Q part
res_data      517 .. 512         row exponent field ``E``
============  =================  =================================================

Mantissas are two's complement and exponents unsigned.

Operand streams
~~~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``clk`` where both valid and ready
are high, and at no other edge. A skid buffer does not take a beat while its
ready is low, so a source that holds its beat until an edge with ready high has
it taken exactly once. The two streams are independent, and the unit pairs the
n-th A beat with the n-th B beat, whatever their arrival times. Ready may fall
while valid is high. Valid may rise and fall at any time, and data need only be
stable at the edge where the beat is transferred.

``opa_ready`` is high when the core is out of reset, the core holds a copy of
the configuration, the stall flop is clear and the opa skid buffer has a free
entry. ``opb_ready`` is the same for opb. Each buffer holds four beats. While
CTRL.ENABLE is 0 in the core no pass starts, so at most four beats of each
stream are accepted before ready falls.

Result stream
~~~~~~~~~~~~~

A row is transferred at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. Rows leave in order 0 to 7 for every pass, and
passes leave in the order of their operand beats. ``res_valid`` and
``res_data`` hold while ``res_valid`` is high and ``res_ready`` low, except in
a core reset. While ``res_valid`` is low,
``res_data`` has no meaning and can change on any edge, during and after a
reset too.

``res_ready`` means that the result buffer has room. It must not wait for
``res_valid``, because the unit stalls on a low ``res_ready`` whether or not
rows are pending, and a sink that waits for ``res_valid`` before raising
``res_ready`` can deadlock the unit. Counted from the first clk edge that
samples ``res_ready`` low, while it stays low, the last operand beat is
accepted at most 3 edges later (the requirement is 4).

Timing of a pass
~~~~~~~~~~~~~~~~

A pass starts when the issue stage is idle, CTRL.ENABLE is 1 in the core's copy
and both skid buffers hold a beat. It takes PASS_LEN update slots from the
copy, each consuming one A and one B beat, and 8 drain slots. The next pass can
start at the cycle after its last drain slot. With beats always available and
``res_ready`` always high, a pass starts every ``PASS_LEN + 8`` cycles and the
first rows of consecutive passes leave the same distance apart (72 cycles at
PASS_LEN = 64). The first row of a pass appears on ``res_data`` about 11 cycles
after the pass's last beat is accepted. That latency is not part of the
interface.

APB
---

The port is APB3 with 32-bit data, on ``pclk``. Every access ends in its first
access cycle (``apb_pready`` high), except while the APB domain's synchronized
reset is asserted, when ``apb_pready`` is low. ``apb_paddr`` is a byte address,
and bits 1 and 0 are ignored. Read data is valid in the access cycle. An access
to an address outside the map ends with ``apb_pslverr`` high. A read then
returns 0, and a write changes nothing.

Registers
~~~~~~~~~

=======  ========  ======  ==========  =============================================
offset   name      access  reset       fields
=======  ========  ======  ==========  =============================================
0x000    ID        RO      0x524D0104  31:16 0x524D, 15:8 version 0x01,
                                       7:0 MAC_COLS
0x004    CTRL      RW      0x00000000  0 ENABLE
0x008    PASS_LEN  RW      0x00000040  6:0 updates per pass, 1 to 64
0x00C    STATUS    RO/W1C  0x00000004  0 BUSY, 1 SAT (W1C), 2 SYNC,
                                       31:16 PASSES
=======  ========  ======  ==========  =============================================

Bits not listed read 0 and ignore writes. SYNC is 1 after a reset. BUSY, SAT
and PASSES show the core's values, which an APB reset alone leaves as they
were.

ID
  A write ends with ``apb_pslverr`` high and changes nothing.

CTRL.ENABLE
  1 lets the core start passes. A write takes effect at the first pass that
  starts after the core has captured it (SYNC back at 0), and the pass in
  progress finishes as it began. Once the core has captured a 0, the unit
  stops after the pass then in progress, once that pass has all its beats.

PASS_LEN
  The number of updates in a pass. A write whose whole 32-bit value lies in 1
  to 64 is stored. Any other value (0, 65, or 0x101, for example) ends with
  ``apb_pslverr`` high and leaves the register unchanged. A pass uses the
  value held in the core's copy when the pass starts. A write takes effect at
  the first pass that starts after the core has captured it (SYNC back at 0).
  Until then, passes start with the old value, several of them if they are
  short.

STATUS.BUSY
  1 while the core has a pass started, any slot in its pipeline or any row in
  its output FIFO, as seen through a two-flop synchronizer.

STATUS.SAT
  Sticky. Set when a row is delivered on the res port whose pass saturated any
  of that row's accumulators. A write to STATUS ends without
  ``apb_pslverr``. A write with bit 1 at 0 changes nothing and starts no
  transfer. Writing 1 clears it. The clear travels to the core with the next
  configuration transfer. Once SYNC has returned to 0 after the write, SAT
  reads 0 unless a later delivered row saturated. A core reset clears it too.

STATUS.SYNC
  1 while a register write has not yet reached the core's copy, while a
  transfer is in flight, and while the core has no copy (during a core reset
  and until the resend after it). The core's no-copy flag is raised by any
  core reset, however short, and lowered only when a complete copy has been
  captured, so a reset that begins and ends between two pclk edges still
  leads to a resend. Software that changes CTRL or PASS_LEN waits for
  SYNC = 0 before it relies on the new value.

STATUS.PASSES
  The count of passes whose row 7 has been accepted on the res port, modulo
  65536. It is counted in the clk domain, crosses in Gray code and can lag by
  three pclk cycles. A core reset clears it.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================  ===================================
case                                          outcome
============================================  ===================================
two writes to one register                    in APB order, and the core gets
                                              the last value, possibly not the
                                              first
write to CTRL or PASS_LEN during a pass       applied from the first pass that
                                              starts after the core has
                                              captured it
write while a transfer is in flight           sent in the next transfer
W1C of SAT as a saturated row is delivered    order is free: SAT may read 1 or 0
                                              after SYNC returns to 0
core reset during an APB access               the access ends normally. SYNC
                                              reads 1 while the core has no
                                              copy, as seen through a two-flop
                                              synchronizer. When a transfer
                                              that started during or just
                                              after the reset brings the copy,
                                              SYNC can be back at 0 by the
                                              fourth pclk edge after the fall
APB reset during a pass                       the pass finishes with its old
                                              configuration; the reset values
                                              apply from the next pass
opa and opb beats in one cycle                independent, paired by order
============================================  ===================================

Resets
------

=====================  =====================================================
event                  what is seen
=====================  =====================================================
``rst_n`` asserted     ``opa_ready`` and ``opb_ready`` fall just after the
                       second clk edge (a synchronous output), and
                       ``res_valid`` falls one edge later. All accepted beats
                       and undelivered rows are discarded.
``rst_n`` released     Ready stays low until the core has captured a
                       transfer that the APB side started after the core's
                       reset asserted. That is the resend (a few pclk
                       cycles), or the transfer of a write that started then
                       (a few clk cycles), and not before the APB domain's
                       reset has ended. ``res_valid`` stays low until the
                       first row of a new pass.
``preset_n`` asserted  ``apb_pready`` falls just after the second pclk edge,
                       and the registers return to their reset values one
                       edge later. From the third clk edge the core holds
                       the reset values of ENABLE and PASS_LEN, which apply
                       at its next pass boundary, and takes only the SAT
                       clear of a transfer, so a W1C that ended before the
                       fall is not lost. clk must run meanwhile.
``preset_n`` released  ``apb_pready`` rises just after the fourth pclk edge.
                       The core takes transfers again once it has seen the
                       APB domain's reset end, and the reset values are sent
                       to it.
=====================  =====================================================

Both resets may be asserted at any time and for any length that the cells
accept, and a pulse shorter than a clock period still resets the domain for
at least two edges. Ready outputs change only just after a rising edge of
their clock, not at the moment a reset pin changes.

At power-up every register, the synchronizers' included, starts in an unknown
state, and a domain's outputs stay unknown until its reset has asserted at the
second edge after the pin falls. ``opa_ready``, ``opb_ready`` and
``apb_pready`` can be high up to that edge and ``res_valid`` up to the third,
since it falls one edge after the reset asserts. A neighbour must take no
transfer from the unit before then. A neighbour on the same reset meets this
without further measures.

Before its reset acts, the APB domain can send its power-up contents to the
core. The core therefore follows the APB domain's reset itself, and from the
third clk edge after ``preset_n`` falls until that reset has asserted and
ended it takes no copy and holds the reset values. A copy taken before
then, when the core's reset ends before ``preset_n`` falls, is replaced at that
edge. The chip therefore offers no operand beat before the fourth clk edge
after both resets have been asserted, and with that the unit starts no pass
until software sets ENABLE, whatever the order and length of the two resets.

After a reset of the core alone, the operand sources and the result sink
restart at a pass boundary. The first A and B beats offered are beat 0 of a
new pass, and the first row delivered is row 0 of that pass. Beats offered
before the reset and not yet paired are lost, and the skid buffers may have
held unequal numbers of A and B beats, so a source that simply continues its
stream would pair beats of different indices.

BUSY, SAT and PASSES are held in the core, so a reset of the APB domain alone
leaves them as they were. A reset of the core alone leaves every APB register
as it was.

Transfers taken at the first two edges after a reset pin falls, while ready
is still high, are discarded with the rest, and a pulse shorter than two clock
periods can end before ready falls. A source therefore restarts only after it
has seen ready low, and an APB write in those two edges may be undone by the
reset. A master may then start an access or offer a beat in the first cycle
after the reset ends. It is not accepted until the ready output is high.

Tile ports
----------

The tile is clocked by the top's gated array clock. Inputs are on its north
edge and outputs on its south edge.

=============  ====  =====  ====================================================
port           dir   width  meaning
=============  ====  =====  ====================================================
clk            in    1      array clock, middle of the north edge
rst_n          in    1      synchronous reset, registered in the top
upd_valid      in    1      an update slot
upd_shift      in    10     shift code of local row k in bits 5k+4 .. 5k
a_mant         in    32     local row k: I in 16k+7 .. 16k, Q in 16k+15 .. 16k+8
b_mant         in    64     local column c: I in 16c+7 .. 16c, Q above it
drain_valid    in    1      a drain slot for one of this tile's rows
drain_row      in    1      which local row
out_valid      out   1      a drained row on the outputs
out_mant       out   128    local column c: I in 32c+15 .. 32c, Q above it
out_lsc        out   5      the row's local leading-sign count ``m_t``
out_sat        out   1      the row saturated during its pass
scan_en        in    1      scan shift enable
scan_in        in    4      scan chain inputs
scan_out       out   4      scan chain outputs
=============  ====  =====  ====================================================

Tile ``(r, c)`` holds rows ``2r`` and ``2r + 1`` and B elements ``4c`` to
``4c + 3``. A drain slot reads the accumulators in the same cycle in which an
update in its place would have been accumulated (R1a), and clears that row's
saturation flag. R1b registers the outputs at the next edge, so ``out_valid``
is high for the one cycle after it, with ``out_mant``, ``out_lsc`` and
``out_sat`` of that row. The outputs hold until the next drain.
