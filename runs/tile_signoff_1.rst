Tile sign-off at MAC_COLS = 5
=============================

This record covers the first run of ``mxu_tile`` from synthesis to GDS at five
MAC columns, with the clock tree, routing and fill stages of the tile flow
(``make tile-final``), followed by ``signoff run signoff/mxu_tile.toml --out
build/signoff/tile_full -j 6``. The flow is that of commit 6a652a4 and the
tile's RTL that of commit 09b0c11. Later commits changed only a comment in the
package, and synthesis then gave the same netlist, byte for byte.

Flow
----

Synthesis gave 16,490 cells, 2,525 of them registers and 42 clock gates. The
floorplan sizes the core for 58% with every flop counted as its scan twin,
which gave 244 rows and a 65.880 um core in a 68.040 um die. Each stage
below is timed at SS with estimated wires, and the last row with the
extracted SPEF at SS and FF together.

=====================  =======  =========  ========  ======  ===========
stage                  cells    setup ps   hold ps   util.   cell area
=====================  =======  =========  ========  ======  ===========
synthesis (estimate)   16,490   +2                           2,312.9 um2
detailed placement     17,099   +51.4      +2.4      59.4%   2,557.4 um2
clock tree             17,581   +19.0      +10.0     61.0%   2,626.5 um2
detailed route         17,908   +48.0      +12.3     61.6%   2,649.9 um2
=====================  =======  =========  ========  ======  ===========

The clock tree is built from LVT buffers (BUFx4 to BUFx12) with clock wires
estimated on M5 and a skew bound of 25 ps. The builder reported 155 to 166 ps
of latency and 11 ps of skew over the 2,525 sinks, 173 buffers in four
levels, and 35 ps of slew at the worst register. After routing, the mean
insertion delay is 141 ps at SS and 82 ps at FF, below the 180 ps that the
top's budget leaves for the tile, so the top's tree has about 40 ps more to
build than planned. Global routing on M2 to M6 ended with no overflow
(22.9% of the tracks used, 89% in the fullest spot), and detailed routing on
M1 to M6 with no marker.

Hold at the inputs
------------------

The first final report showed hold misses of up to 7.8 ps on ``operand_a``
registers fed straight from ``a_mant``. Their clock arrives about 20 ps
after the register that the input delays count from, and repair had padded
them with a margin of 5 ps only. The hold margin of the repair after global
routing was raised to 15 ps, and a repair on extracted parasitics was added
after detailed routing. That cost 326 hold buffers (0.9% of area), most of
them on the scan paths.

The rebuilt tile still reported -1.8 ps, and its paths showed that the final
session had timed without wires, because the router keeps an extraction out
of timing until the SPEF is read back. The final stage now writes the SPEF,
reads it back and reads the constraints again, so that the port delays count
from the extracted clock arrivals. It then reported +12.3 ps, and sign-off
found +11.8 ps at FF.

Sign-off
--------

The whole run took 27 min 49 s on six threads. Every check passed but
``record``, which had no row for the tile yet::

   PASS  slack        30 of 30 items passed, 321 s
   PASS  clocks       10 of 10 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1629 s
   PASS  mutants      2 of 2 items passed, 1663 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mxu_tile: run once with --record, and commit it
   SIGNOFF FAIL mxu_tile (not signed off): 26 passed; failed: record

A second run with ``--record`` wrote the main figures of the tile to
``runs/signoff.csv`` (25 min 26 s)::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A third run by ``make signoff-tile`` (``build/signoff/mxu_tile``, 22 min
16 s) compared the figures with that file and passed all 27 checks
(``PASS  record       18 of 18 items passed``). Before it, the route stage
had been rebuilt after a change to how the hold margin reaches the router,
which gave the same DEF, and the GDS had been streamed again. The layout was
the same in all three runs, and the mutant figures moved because the
testbench had changed in between.

=========================  ===============  ==============
figure                     first run        with --record
=========================  ===============  ==============
setup slack, SS            +54.4 ps         +54.4 ps
hold slack, FF             +11.8 ps         +11.8 ps
hold slack, SS             +34.1 ps         +34.1 ps
clock latency, SS          141.0 ps         141.0 ps
clock latency, FF          81.7 ps          81.7 ps
clock skew                 10.7 ps          10.7 ps
port skew                  6.3 ps           6.3 ps
clock slew                 25.0 ps          25.0 ps
router violations          0                0
DRC violations             0                0
IR drop                    0.30%            0.30%
power (workload)           8.76 mW          8.76 mW
mutants, all               29 of 30         30 of 30
mutants, control           14 of 20         15 of 20
verdict                    FAIL (record)    PASS
=========================  ===============  ==============

What was not checked
--------------------

The DRC deck ran on 36 of the die's 49 windows, and 13,957 markers in the
13 rules that stock blocks also break were not judged. LVS traced metal and
vias to the cells' pins without extracting devices, since the kit has no LVS
deck. The ``rtl`` check left 480 of 7,742 compare points (product registers)
to 20,000 random cycles. The control mutants pass with one to spare. The
five survivors all sit in the clock gate enables of ``mxu_tile.sv`` (lines 79
to 84), in their reset terms and in one ``upd_valid`` term. Each makes a gate
open more often, which loads registers whose values are not used afterwards,
and they may change no output at all. The proof of the sign-off command did
not settle them within its time limit.
