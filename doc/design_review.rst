Design review
=============

The plan, which is now :doc:`the specification <spec>`, went through a
review before any design work. The review worked concrete cases through the
plan step by step, recomputed its budgets and reported only faults that a
failing case could show. The plan was then fixed as the first table shows. A
second review of the plan, also by reading alone, gave the cases of the second
table, which were taken after RTL freeze.

Bench covers are runs of the top-level testbench, selected by the plusarg
``+test``. All covers in the table have run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - S1
     - The array enable is 0 through reset, so the root gate stays closed and
       no gated register sees a reset edge. Tile valids, drain rows and
       ``R_i`` keep random values, and a stale row leaves ahead of row 0. The
       same happens after a core reset in mid-drain, because the registered
       tile reset arrives after the enable has dropped.
     - serious
     - A stretched copy of the synchronized reset opens the root gate and
       every local gate for the depth of the tile reset's registers plus one
       cycle.
     - ``+test=reset_core`` (core reset in mid-drain, then a full pass).
       Four-state reset simulation of the RTL and the netlist
       (``make check-reset``). Gate-level runs from random and all-ones
       starts (sign-off gatesim, both levels). The gate enable checks of
       the testbench, which require each tile gate and the root gate to be
       open while the reset is asserted, in all runs on RTL
       (``make check-gates``).
   * - S2
     - After CTRL.ENABLE = 1 and PASS_LEN = 16 have reached the core, a core
       reset alone returns the core's copy to its reset values while APB still
       reads 1 and 16. The unit then runs 64-update passes or never starts. An
       APB reset alone leaves the core running on the old values.
     - serious
     - When the core leaves reset the APB side resends every field, and
       ``opa_ready`` and ``opb_ready`` stay low until the copy has arrived.
       After an APB reset alone the reset values are sent and applied at the
       next pass boundary.
     - ``+test=reset_core`` and ``+test=reset_apb`` (each reset alone in
       mid-traffic, an access in the first cycle after it ends, and a check
       that the pass length in use matches PASS_LEN).
   * - S3
     - The drain normalize stage takes the south-strip lane register across
       the east strip through the minimum of four counts, the comparison with
       ``R_i + 1``, the subtract and a five-level shift over 32 values. That
       is about 1,270 ps against a 1,017 ps cycle. The tile's drain read is
       near 1,000 ps as well.
     - serious
     - R3 is split into R3a (minimum, ``m_eff``, shift amounts, ``E``) and
       R3b (shifts). The tile's drain read is split into R1a and R1b.
     - Placed and routed timing of the tile at SS (``runs/``). Routed timing
       of the top at SS (``runs/top_route_1.rst``). Flat timing across the
       hierarchy at SS and FF (``make check-timing``).
   * - S4
     - Booth selection, four carry-save levels and the 17-bit carry-propagate
       add of the product stage come to 915 to 975 ps before derate and
       uncertainty, against the 650 ps the plan gave it.
     - serious
     - T1 becomes T1a (products) and T1b (complex sums), about 500 ps each.
       The extra flops are counted in the tile's size before ``MAC_COLS``
       is chosen.
     - Placed timing of the tile at SS, with scan flops and clock gates in
       (``runs/``).
   * - M1
     - With passes back to back, the next pass's first update overwrites
       ``R_i`` before row 7 of the last pass reaches R3, so R2 and R3 have no
       source for the row number and compute ``E`` from the wrong exponent.
     - moderate
     - A shift register in the top carries valid, row and ``R_i`` beside the
       drain slots. Its length is derived from the tile's stage count.
     - ``+test=random``, with a case in which the next pass's first exponent
       differs from the last pass's final ``R_i``.
   * - M2
     - The skid pop and the FIFO push are taken from pipeline terms on the
       free-running clock branch. During a stall every frozen edge pops a beat
       and pushes the same row again, so the FIFO overflows at the fourth
       edge and operand pairs are lost.
     - moderate
     - One array enable drives the root gate, the skid pop and the FIFO push.
     - ``+test=stalls`` with single-cycle, long and every-cycle ``res_ready``
       patterns.
   * - M3
     - Only the gated issue stage can set the in-flight flag. From idle the
       root gate never opens, and the first beats wait in the skid buffers
       forever.
     - moderate
     - "Both skid buffers hold a beat" is part of the array enable.
     - All bench runs, since each starts from idle (``+test=workload`` and
       the others).
   * - M4
     - A registered ready falls only at the first edge after reset asserts. A
       beat offered at that edge is accepted and then lost.
     - moderate
     - ``opa_ready``, ``opb_ready`` and ``apb_pready`` are ANDed with their
       domain's asynchronously asserted reset, on a path with a bounded
       maximum delay.
     - ``+test=reset_core`` and ``+test=reset_apb``, with valid and
       ``apb_psel`` high as the reset asserts.
   * - M5
     - STATUS.PASSES is sampled bit by bit in the APB domain. A count going
       from 7 to 8 reads 15 or 0, and a one-update pass (9 cycles) is shorter
       than a pclk period.
     - moderate
     - The count crosses in Gray code.
     - ``+test=passes`` with PASS_LEN = 1 while STATUS is polled.
   * - M6
     - A sink that waits for ``res_valid`` before it raises ``res_ready``
       deadlocks the unit. The stall follows ``res_ready`` whether or not rows
       are pending, as the 4-cycle bound requires, so no row ever reaches the
       FIFO.
     - moderate
     - :doc:`The interface <interface>` states that ``res_ready`` must not
       wait for ``res_valid``, and the bench sink keeps to it.
     - ``+test=stalls``, whose sink drives ``res_ready`` without regard to
       ``res_valid``.
   * - M7
     - With a 2 um halo the rows in the 12 um channels are about 8 um long
       and get no taps from the stock insertion. The clock trunk and
       repeaters there would sit over 30 um from a tap.
     - moderate
     - The floorplan script places taps in every channel row.
     - Early sign-off tap rule on the placed top.
   * - M8
     - The output FIFO needs about 3,650 cells and the issue stage about
       1,000, so the top has about 17,000 cells of its own, not 16,000.
     - moderate
     - The plan's table was recounted. The size is measured at the first
       synthesis.
     - Size report at first synthesis (``runs/``).
   * - M9
     - The tile's limits allowed a power grid on M7. M7 is the only layer the
       top has over the tiles, so tile straps there would block the B column
       buses and the drain lanes.
     - moderate
     - The tile's limits set the top supply layer to M6.
     - The power grid check in sign-off of the tile, against those limits.
   * - N1
     - The limits set the cell count at twice the planned size (52,000 for
       the tile and 32,000 for the top). This was read as the planned size.
     - not changed
     - The figure is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The planned sizes stand in
       :doc:`the specification <spec>`.
     - Size report at first synthesis (``runs/``), which compares the placed
       counts with 26,000, 16,000 and 432,000.

Second review
-------------

Each case was turned into a bench run or check and run on the design as it
stood. Case R2 failed there and was fixed at its cause. R1 held, and R3 and R4
held in the RTL but not in the plan's text, which the specification now
settles.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - ID
     - Failing case
     - Outcome
     - Fix or reason
     - Cover
   * - R1
     - A core reset of 2 ns that begins and ends between two pclk edges is
       never seen by the APB side if the status bit follows the reset, so the
       configuration is not resent and the operand ready outputs stay low.
     - already handled
     - The status bit is the core's no-copy flag. A core reset clears the
       copy, and only the capture of a complete copy restores it, so the APB
       side sees the flag however short the reset. The specification now
       says so.
     - ``+test=reset_short`` (core pulses of 2 ns after a pclk edge, and of
       0.3 ns at a random phase and during a configuration transfer, with
       SYNC read, ready back within 48.1 ns and exact passes after). On the RTL
       before the fix of R2 this run failed only on R2's checks.
   * - R2
     - The ready outputs were ANDed with the asynchronously asserted reset,
       so a reset of the core alone could drop ``opa_ready`` inside the setup
       window of a neighbour that keeps running, and ``apb_pready`` likewise.
     - fixed
     - Each reset synchronizer now has two plain flops behind its two catch
       flops, so the domain's reset asserts and releases at clock edges only.
       The ready outputs take it as a register output, fall at the edge where
       it asserts, and the logic behind them is reset from the next edge.
       The maximum-delay exception on the reset-to-ready paths is gone.
     - A check in all runs that ``opa_ready``, ``opb_ready``,
       ``res_valid`` and ``apb_pready`` change only within 0.3 ns of a rising
       edge of their clock, and a model of each synchronizer that the ready
       outputs are held to; ``+test=reset_short``, ``+test=reset_core``,
       ``+test=reset_apb``. Every run failed on the RTL before the fix.
   * - R3
     - The plan let the skid buffers absorb beats sent against a ready that
       was already low, which duplicates or loses a beat with a normal
       valid/ready source.
     - already handled
     - The RTL writes a skid buffer only on valid and ready. The
       specification now states that a beat transfers only at an edge where
       both are high, and that a skid buffer never writes while its ready is
       low.
     - A check in all runs that a source moves only with a transfer or a
       restart and holds its beat unchanged. ``+test=stalls`` fills both
       skid buffers in the drain slots and holds ``res_ready`` low for 150
       cycles, then stops B for 150 cycles in mid-pass. A skid buffer that
       writes while ready is low fails 8 of the 11 runs.
   * - R4
     - A core reset alone discards unequal numbers of A and B beats (13 A, 10
       B) and part of a pass's rows, and no port carries a pass or row
       marker, so a source that continues pairs A13 with B10.
     - already handled in the RTL, settled in the specification
     - The specification states that a core reset discards every accepted
       beat and undelivered row, and that both sources and the sink restart
       at a pass boundary before ready rises again.
     - ``+test=reset_core``: core reset in mid-pass with A four beats
       ahead of B, in mid-pass with equal streams and in mid-drain, each
       followed by a restart at a pass boundary and exact passes.

Review of the core's view of the APB reset
------------------------------------------

At power-up the APB side could send its power-up contents of ENABLE and
PASS_LEN before its own reset acted, and a core whose reset had ended took
them. The plan was changed so that the core follows the APB domain's reset and
takes no configuration from the third clk edge after ``preset_n`` falls until
that reset has ended. This change was reviewed by reading, on the
requirements and the specification alone, with the cases below. C1 and C2
were found on its first version, and their fix is the design described in
:doc:`the specification <spec>` (Resets).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - C1
     - The first version kept a record that the APB reset had asserted and
       ended. A record that counts only an assertion seen after the pin's
       fall hangs when clk is not yet running while ``preset_n`` pulses at
       power-up, because both views then assert on the same clk edges, and
       ready never rises. The version built counted an earlier assertion
       too, so a second short pulse that comes while the first APB reset is
       still seen ended the wait before the second reset acted, and a CTRL
       write just before that pulse was taken and then undone by it.
     - serious
     - The core keeps no record. Its first view takes the APB synchronizer's
       second catch flop, low from the pin's fall to the second pclk edge
       after the rise, and its second view the APB domain's reset. The two
       overlap for any pulse, and the core takes no transfer while either is
       asserted.
     - ``make check-reset``, power-up run in order C (clk stopped while
       ``preset_n`` pulses), which fails on a copy with the record and
       catch flops clocked by clk. The second pulse case was not simulated.
   * - C2
     - A ``preset_n`` pulse at the cells' minimum width is caught by one of
       two catch pairs on the pin and not by the other. With only the
       core's pair the core waits for an APB reset that never acts; with
       only the APB pair a copy from power-up contents stays in use.
     - moderate
     - Fixed with C1, since one catch pair decides for both domains.
     - By construction. No simulation can show a pulse at the cells' limit.
   * - C3
     - A W1C of SAT ends just before ``preset_n`` falls, or a transfer ahead
       of it is still in flight, so that its transfer reaches the core
       after the third clk edge from the fall. The core acknowledges the
       transfer without a capture, the APB reset then clears the registers,
       and SAT reads 1 after SYNC returns to 0.
     - moderate
     - The core applies the SAT clear of a transfer that it acknowledges
       while it follows the APB reset, and takes nothing else from it. The
       core's SAT is 0 after its own reset, so the clear does no harm at
       power-up.
     - ``make check-reset``, SAT clear runs, cases a, b and c on RTL and
       netlist.
   * - C4
     - ``preset_n`` is held low for microseconds while ``rst_n`` pulses. Ready
       stays low until the APB reset ends, not for a few pclk cycles.
     - minor
     - The interface's row for the release of ``rst_n`` adds that ready waits
       for the end of the APB domain's reset.
     - Stated in :doc:`interface` (Resets). Not simulated.
   * - C5
     - Three writes end back to back, CTRL, PASS_LEN and a W1C of SAT, and
       ``preset_n`` falls before the next pclk edge. The W1C's transfer
       waits behind the PASS_LEN transfer, which is still in flight when
       the APB domain's reset asserts, so the clear never leaves the
       registers, whatever the core does.
     - moderate
     - At the first pclk edge at which its logic is in reset, the APB side
       sends a SAT clear that has not been sent, whatever the state of the
       handshake, and returns the request to 0 at the next edge. The core
       follows the reset by then and takes only the clear.
     - ``make check-reset``, SAT clear runs, case d on RTL and netlist.
   * - C6
     - clk is stopped, or runs below about 420 MHz, during an APB reset
       alone, while the APB side sends a waiting SAT clear at its first
       reset edge. The core misses the request, or samples the clear bit
       after the next edge has reset it, and SAT reads 1 after SYNC
       returns to 0.
     - minor
     - Not changed. Holding the transfer through the reset until its
       acknowledge returns would add state to the APB side's reset for a
       clock that is stopped in use. The specification states that clk
       must run at its own frequency during an APB reset for the clear to
       be taken.
     - Stated in :doc:`spec` (Resets). Not simulated.

The fix of C3 and C5 was reviewed by reading in the same way, which found
C6.

Later work that changes the architecture goes through the same review before
it is built.
