Top after the reset synchronizer change
=======================================

The second review of the plan showed that the ready outputs, ANDed with the
asynchronously asserted reset, could fall inside the setup window of a
neighbour that keeps running (case R2 in Design review, section Second
review). Each reset
synchronizer now has two plain flops behind its two catch flops, so the
domain's reset asserts and releases at clock edges only, and the ready
outputs take it as a register output (commit ff7dafb). The tiles did not
change, so these runs rebuild the top alone, from synthesis, on the tile
views of ``tile_signoff_2``.

Synthesis and placement
-----------------------

Synthesis gave 19,844 cells (19,838 before). Its estimate named the new
path from the synchronized reset to ``opb_ready`` as the latest, 3 ps inside
the cycle, since that flop now feeds the ready outputs as well as all
synchronous resets. After routing the path read +39.1 ps at SS.

ECO hold margin at FF
---------------------

The first layout (``top_route_2``) kept the ECO stage's hold margin of 12 ps.
Sign-off, run with ``--only`` on every check but the function checks
(``top_signoff_5``), passed all that finished but slack::

   FAIL  slack        40 of 42 items passed, 393 s
         fail hold/func/FF: -0.001026 ns (at least 0), opa_data[9] to
         u_skid_a.gen_entry[0].data[9]$_DFF_P_/D; 2 of 17738 endpoints miss

The ECO stage had read the same path at +9.8 ps. All paths within 1 ps of
zero in the sign-off report run from an ``opa_data`` input into the A skid
buffer. Sign-off's extraction puts the skid buffers' clock branch about 11 ps
later against the port budgets' reference (the register at the mean
arrival), and the reference register itself differs between the two
sessions. A global margin of 22 ps (``top_route_3``) fixed the ports but
repaired 8,738 endpoints with 11,578 hold buffers and left ``opa_ready`` at
-1.8 ps of setup at SS, so it was dropped. The ECO session now takes 12 ps
off the operand inputs' minimum delay and keeps the 12 ps margin elsewhere
(``top_route_4``, commit 35035d8).

=========================  ===============  ===============  ===============
figure                     top_route_2      top_route_3      top_route_4
=========================  ===============  ===============  ===============
ECO hold margin            12 ps            22 ps            12 ps, inputs 24
hold buffers in the ECO    1,442            11,578           1,827
ECO hold at FF (own)       +6.5 ps          +16.0 ps         +11.7 ps
final setup at SS (flow)   +34.6 ps         -1.8 ps          +35.5 ps
top cells                  58,038           68,067           58,309
sign-off hold at FF        -1.0 ps          not run          +4.9 ps
=========================  ===============  ===============  ===============

The top's own cells rose from 49,420 (``top_final_check``) to 58,309 at the
same cell area (81,330 against 81,277 um2 with the tiles). The routing
stage's repair found 2,665 long wires and inserted 16,406 buffers, most of
them BUFx2. A rebuild of the RTL before the change (commit f9ef5e4) through
the routing stage, with the current flow and the same tile views
(``top_route_old``, in a separate build folder), reproduced the old counts
exactly. The growth therefore follows the changed netlist and not the flow.

==========================  ===============  ===============
figure                      RTL of f9ef5e4   RTL of ff7dafb
==========================  ===============  ===============
synthesized cells           19,838           19,844
placed cells, setup at SS   35,761, +59.4    35,439, +58.2
after the clock stage       38,805, +35.1    39,314, +6.5
long wires at routing       2,232            2,665
buffers inserted there      9,252            16,406
reset tree buffers          54               57
==========================  ===============  ===============

The extra repeaters are spread over all classes of net (operand ports to
the skid buffers, the lanes, the normalize and issue stages) rather than
gathered on one net, and the reset tree kept its size. By these counts the six
cells of the change moved the global placement enough to leave more long
wires, which the repair then split. Nothing in the flow was changed for it.

Sign-off of top_route_4
-----------------------

The whole run with ``--record`` (``top_signoff_6``,
``signoff run signoff/rodna_mxu.toml --record -j 12``, about 50 minutes) passed 26
checks and failed four::

   FAIL  gatesim      0 of 22 items passed, 549 s
         fail synth/test=workload: fails from seed2, ones: BENCH FAIL, after:
         ERROR: 1.526 ns, cycle 2: unexpected result row
   FAIL  drc          fail pending/*: nothing fails under the pending row
         rodna_mxu:drc: remove the row
         note: the deck ran on 288 of the die's 1440 windows
         note: 111558 markers lie in 18 rules that stock blocks break too
   FAIL  levels       fail mxu_tile: build/signoff/mxu_tile/report.json says
         PASS, but changed since: rtl/mxu_out_fifo.sv, rtl/mxu_reset_sync.sv,
         rtl/rodna_mxu.sv
   FAIL  record       fail pending/*: nothing fails under the pending row
         rodna_mxu:record: remove the row

The deck ran to its end for the first time on the top and found no rule beyond
those that stock blocks break, so the area and width rules of the earlier
partial runs are gone with the fix of ``top_route_1``. The gate-level runs from
all ones and from one random start failed because the bench took two rows at
cycles 2 and 3, before the synchronized reset had asserted. A register that
powers up high now stays so for two edges, where the old synchronizer cleared
the core at once. The bench now holds its transfers and checks until its model
of the synchronizer has seen the reset (commit 7d7e9b5), and the rule is stated
in Rodna-MXU interface, section Resets. The tile's run is stale only because
its bench is the top-level bench around one tile, whose sources changed.

============================  ==================  ==================
figure                        top_final_check     top_signoff_6
============================  ==================  ==================
setup at SS                   +58.2 ps            +33.3 ps
hold at FF                    +8.0 ps             +4.9 ps
IR drop                       1.08%               1.08%
power (sign-off, TT)          157.4 mW            157.0 mW
placed cells of the top       49,420              58,293
mutants, all and control      29/30, 16/20        29/30, 16/20
coverage, lines and branches  100%, 100%          100%, 100%
DRC beyond stock rules        not run             0
============================  ==================  ==================

The project's checks on this run passed: flat timing +33.3 ps setup at SS
and +3.7 ps hold at FF, insertion 604.9 ps mean with a 78.4 ps spread over
48,168 registers, SLVT 8.3% of 344,821 cells, idle power 0.58% of full load,
scan shift through every chain, and the four-state reset check on RTL and
netlist.

Sign-off after the bench fixes
------------------------------

The tile's layout did not change, but its function checks run the top-level
bench around one tile, so the tile was signed off again (``tile_signoff_3``,
``make signoff-tile``). Every check passed but the record, which compares
with the figures of ``tile_signoff_1_record``::

   FAIL  record       17 of 18 items passed, 0 s
         fail bench_load_start_ns: 168.4, recorded as 149 (within 2.98)

The workload starts later because the bench now waits for the synchronized
reset and the release takes four edges. A whole run with ``--record``
(``tile_signoff_4``) gave SIGNOFF PASS and wrote the tile's figures again.

The top's whole run with ``--record`` on the same layout (``top_signoff_7``,
commit 2e556e4) passed 28 checks, gatesim and DRC among them, and the mutant
check caught 30 of 30 and 16 of 20. Its levels check failed, because it ran
while the tile's run had emptied its folder. The power check, which counts each
tile with the power of the tile's own run, found none and wrote 16.9 mW. The
run was repeated once the tile's run had passed (``top_signoff_8``, ``signoff
run signoff/rodna_mxu.toml --record -j 14``, 51 minutes), and the top signed
off::

   PASS  gatesim     22 of 22 items passed, 379 s
   PASS  power        4 of 4 items passed, 719 s
         note: each mxu_tile counts with the 8.723 mW of its own run
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  drc          3 of 3 items passed, 2873 s
         note: the deck ran on 288 of the die's 1440 windows; --seed draws others
         note: 111558 markers lie in 18 rules that stock blocks break too
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rodna_mxu: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Its figures are the same as ``top_signoff_6``'s but for power (156.5 mW)
and IR drop (1.077%), and the mutant check now catches 30 of 30.

What was not checked
--------------------

The DRC windows of ``top_signoff_5`` were stopped after 74 of 288, when the
layout changed. ``top_route_old`` was run to compare cell counts only and
went no further than routing.
