Top repeaters and hold buffers (release 1.1)
============================================

The top of release 1.0 placed 59,502 cells of its own against 19,830 from
synthesis. Repeaters were 31,134 of them and hold buffers 6,067. These runs
find what put each class there, take the causes out of the flow, and lay the
top out again on the same RTL, tile and outline. The tile is unchanged.

Causes
------

``make sizes`` on the release layout (``top_signoff_11``, the working build
with the same DEF) names the step behind each repeater by the prefix that the
step gives its cells. Two steps put in 29,000 of the 31,134 repeaters, and
neither was asked for by timing or by a limit::

   repeaters: tiles to gen_lane (11481)
     by step
       load_slew                 6077  design repair, slew at the loads
       rebuffer                  5086  timing-driven placement and setup repair
     by cell, 30 types, drive x4 or more 10.1%
     nets 2071, repeaters per chain mean 5.5 max 11
     wire 426,646 um, per chain mean 206.0 max 477.2 um

The ``load_slew`` cells come from the design repair on the global route at
the route stage. The router's repair gives nets that run over or into
hardened blocks sharper edges, as a cure against switching neighbours, and it
did so on 13,710 nets (route log of release 1.0)::

   [INFO RSZ-9972] Found 13710 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 16678 buffers in 15581 nets.
   [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw
     wires with edges over 113.201. ...

The cells' own slew limit is 320 ps, and neither the specification nor
sign-off sets a noise limit, so these cures bought nothing that is judged.
Every top-level bus crosses the tiles on M7, which is why the drain lanes,
the B columns and the A rows carried most of them.

The ``rebuffer`` cells were in the netlist from global placement on. The
timing-driven placer buffers and sizes the netlist twice while it spreads the
cells, and it put 13,383 buffers on the long buses with ideal clocks
(``place/global`` netlist of release 1.0). No later step took them out. The
placed slack of the drain lanes was +290.7 ps with them.

Hold buffers
------------

The operand data inputs carried about six hold buffers each (2,929 in all),
and the final layout still had far more than it needed. On the release
layout, timed at FF alone, ``opa_data[9]`` met hold by 49.1 ps with five hold
buffers and the planned ``operand_hold`` buffer::

   324.7  gen_dist_a[3].u_dist_a.tile_upd_shift[2]/CLK   (port budget's reference, early)
   424.2  u_skid_a.gen_entry[1].data[9]/D                (data, after 7 buffers)
   362.5  u_skid_a.gen_entry[1].data[9]/CLK              (capture, late)
   375.0  required (uncertainty 8.0, hold 4.5)
    49.1  slack (MET)

Three things added up there. The port budgets count from the register
nearest the mean arrival, and the 5% derates on the reference and on the
capture clock get no credit for their common branch on a port path, so an
input must arrive about 50 ps (FF) to 85 ps (SS) after the reference. This
part is real and is met by design now. Second, the route and ECO stages read
the constraints before any parasitics were loaded, so the reference register
was picked on a tree without wires, up to 20 ps from the mean that sign-off
uses, and the ECO took a further 12 ps off the operand inputs' minimum delay
to make up for that. Third, the clock, route and ECO stages each repaired
with their own view and margin (5, 10 and 12 ps), and no stage takes a hold
buffer out once it is in.

The other large classes (skid buffers to the issue stage, 1,347, and the
output FIFO's entries, 512) are short register-to-register links between the
free-running and the array branches of the tree. The derates on the part of
the tree that the two ends do not share open about 25 ps at FF there.

Fixes
-----

Each fix is in its own commit.

- The router hook ``among_blocks`` leaves out the cures against switching
  neighbours (e03331b), and every top stage takes it (5288def).
- Global placement stays timing-driven but keeps the netlist as it is
  (``-keep_resize_below_overflow 0``, 5288def). Repair after placement and
  after the tree buffers what timing and the limits need.
- Each operand data input gets one HB4xp67 delay cell and one BUFx2 for its
  four skid registers at placement, sized from the arithmetic above
  (32806c2). Both are dont_touch.
- The route and ECO stages read the constraints again once wires are
  estimated or extracted, so that the port budgets count from the same kind
  of register as in sign-off (8c58539). The ECO's extra 12 ps on the operand
  inputs and 20 ps on the output budgets are gone.
- The top plans 30 spare groups instead of 48, to stay near 1% of the smaller
  top, and the final stage finds the spare tie nets to route again by query
  (8ddae9a).
- The final stage pads each endpoint that sign-off read under 5 ps of hold
  with one delay cell, from a list that names the run (a79c9f7).
- The spare flops take the array registers' clock (391d37a).

Trials
------

The trials ran the release netlist through the changed flow in build folders
of their own, four threads each, judged at the ECO stage and the final
database. Setup is the flow's own figure at SS.

=======  =================================================  ======  =========  =====  ======
trial    change                                             cells   repeaters  hold   setup
=======  =================================================  ======  =========  =====  ======
1.0      release (``top_signoff_11``, sign-off)             59,502  31,134     6,067  +45.1
exp1     no buffering in placement, cures off everywhere    35,617  5,729      7,497  +96.1
exp2     no buffering in placement, cures off from routing  41,225  11,634     7,198  +94.6
exp3     buffering in placement, cures off from routing,    42,704  15,250     5,152  +83.7
         constraints read again
exp4     exp1 with constraints read again and the planned   32,962  5,770      4,804  +79.4
         operand delay cells
=======  =================================================  ======  =========  =====  ======

exp1 stopped in the final stage on a net of the old layout that the reroute
list named (now found by query). Its clock stage estimated the tree 60 ps
late, because the die-wide tree of the free-running lone registers (the 45
spare flops and six synchronizer flops) came out at 709 ps, and the balance
follows its latest group. The routed tree was on time (549 to 625 ps at SS on
the route stage's extraction), and the final stage brought the mean to 583 ps.
exp2 kept the cures through the clock stage. Its clock stage missed setup by
139 ps on the path from ``res_ready`` to the output FIFO's head gate, which
routing repair closed, and it ended with twice exp1's repeaters. exp3 kept
the placer's buffers and stayed at 42,704 cells.

exp4 was signed off on slack and limits alone (``top_slack_12``): setup
+78.9 ps and every limit passed, but one scan link from the drain track into
the R3b shift registers missed hold at FF by 0.4 fs in both modes, where the
ECO had read it at +12 ps::

   fail hold/func/FF: -0.000439 ns (at least 0), u_drain_track.row[19]$_DFF_P_/QN
     to u_normalize.shift_mant[154]$_DFF_P_/SI; 1 of 17783 endpoints miss

Timed again at FF alone on the flow's own extraction the link read +13.4 ps,
and with sign-off's SPEF read into the same session -0.4 ps, so the gap is
the extraction of the capture clock's leaf net, not the two corners of the
ECO session. An ECO hold margin of 18 ps in place of 12 ps put 7,385 hold
buffers on scan links that sign-off passes, and was dropped. The margin stays
at 12 ps, and the final stage now pads each endpoint that sign-off read under
5 ps with one delay cell, from a list that names the run
(``flow/rodna_mxu/hold_fix.txt``). On the next layout one scan link into the
request synchronizer read +4.7 ps (``top_slack_13``), and with its HB1xp67
the top's hold went to +9.8 ps (``top_slack_14``).

Spare flops' clock
------------------

A sign-off run without DRC on that layout (``top_nodrc_14``) passed every
check it ran but clocks and levels (no tile run of that build had judged the
tile's GDS, which is now written without dates)::

   fail port_skew/func/SS/clk: 0.061815 ns (at most 0.050863), spare_5_11_sdfh/CLK
     at 0.6456, mean 0.5838; 2 of 2697 port registers over

The spare flops sat on the free-running branch with the synchronizers, in a
tree of their own that spans the die, and a spare flop at the end of a scan
chain is a port register. Without the placer's buffers and the cures, that
tree came out later than in release 1.0. The spare flops now take the array
registers' clock, whose tree already reaches every part of the die
(391d37a). On that layout setup is +105.2 ps, hold +9.6 ps, and the worst
port register lies 39.4 ps from the mean at SS (``top_slack_15``).

Drain lanes
-----------

A shared lane per tile column, an AND-OR in each channel, was weighed against
the release layout, where the 2,656 lane bits carried 11,481 repeaters. With
the causes above removed, the lanes carry 2,034 repeaters in exp4 (1.5 a
chain, 52% of their wire on M7), and the shared lane would add one AND-OR
gate for each bit and tile (2,656) and change the top's pipeline. It was not
made.

Release 1.1
-----------

Commit f5f1024 carries all of the above. One ``make -j2 signoff
SIGNOFF_FLAGS=--record TOP_CPUS=0-3 TOP_SIGNOFF_THREADS=10`` in a clean clone
of it, with ``build/`` empty, ran in 1 h 49 min 30 s beside a DRC draw on
four cores::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
   CHECK flat_timing PASS setup and hold met at SS and FF (routed netlists, extracted parasitics)
   CHECK clock_tree PASS mean 604.9 ps, spread 61.3 ps over 48454 registers at SS
   CHECK idle_power PASS idle 0.882 mW is 0.50% of full load 176.104 mW (at most 15%)
   check-views: 0 of 12 sessions failed

The release bars then passed in the same build on the same layouts
(``tile_release_r11``, 50 min on four cores; ``top_release_r11``, 78 min on
ten cores), comparing their figures with the record that the clean run had
just written::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

The tile rebuilt to the same layout (its DEF equals the working build's byte
for byte), and so did the top, whose GDS and hand-off manifest now compare
byte for byte too. Figures of the top before and after, from the sign-off
runs of the two clean builds and their ``make checks`` and ``make sizes``:

==================================  ==============  ==============
figure                              1.0             1.1
==================================  ==============  ==============
own placed cells                    59,502          32,326
repeaters                           31,134          5,833
repeaters, tiles to drain lanes     11,481          2,067
repeaters, lanes to normalize       4,136           995
repeaters, B columns to tiles       3,292           878
repeaters, issue to B columns       2,148           453
repeaters, normalize to FIFO        1,915           104
repeaters, A rows to tiles          1,795           388
hold buffers                        6,067           4,441
hold buffers, operand inputs        2,929           1,042
cell area (sign-off), um2           7,400.7         5,112.8
wire length (sign-off), um          1,101,540       1,003,170
power at TT, sign-off               158.36 mW       155.09 mW
full load and idle at TT            179.7, 1.62 mW  176.1, 0.88 mW
setup at SS, top                    +45.1 ps        +105.2 ps
hold at FF, top                     +5.8 ps         +9.6 ps
flat setup at SS, hold at FF        +46.3, +5.8 ps  +67.6, +8.2 ps
clock mean at SS, window            589.6, 86.4 ps  604.9, 61.3 ps
IR drop, top                        1.09%           1.09%
SLVT share of the unit              8.1%            7.1%
==================================  ==============  ==============

The tile's figures are unchanged (setup +69.1 ps, hold +13.3 ps, IR 0.26%).
Power fell less than the cell count, because the 16 tiles draw about 141 mW
of the 155 mW and the repeaters that went were on buses that switch only
when a row drains or an operand arrives. The 1.0 column's class counts come
from ``make sizes`` on the release layout in the working build (DEF equal to
the clean run's); the specification's table had 11,434 for the first class,
from an earlier count.

Release 1.1 again on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The machine that built release 1.1 was replaced. On the new one (sign-off
command 1.6d, gatesyn 0.19.0, laypnr 0.25.0), the same ``make -j2 signoff
SIGNOFF_FLAGS=--record TOP_CPUS=0-3 TOP_SIGNOFF_THREADS=10`` ran in a clean
clone of b695754 (release 1.1's files, with later documents and records
only), with ``build/`` empty, in 1 h 2 min 52 s (``tile_signoff_11``,
``top_signoff_13``)::

   SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 29 passed; not applicable: lock, frozen, antenna, faults, record
   CHECK flat_timing PASS setup and hold met at SS and FF (routed netlists, extracted parasitics)
   CHECK clock_tree PASS mean 604.9 ps, spread 61.3 ps over 48454 registers at SS (routed netlists, extracted parasitics)
   CHECK idle_power PASS idle 0.882 mW is 0.50% of full load 176.104 mW (at most 15%) (routed netlists, extracted parasitics)
   check-views: 0 of 12 sessions failed

The clone had no lock folder beside it, so sign-off's lock check had nothing
to compare and stood as not applicable; ``signoff run --only lock`` in the
main checkout passed at both levels on the same day. The figures that
``--record`` wrote equal the committed ``runs/signoff.csv`` byte for byte,
the GDS of both levels has the sha256 of the hand-off manifest, and every
view equals the committed one. The own checks gave the release run's
figures: flat +67.6 ps at SS and +8.2 ps at FF, clock mean 604.9 ps and
window 61.3 ps, SLVT 7.1% of 323,702 cells, scan chains of 635 to 636 and
60 to 3230 flops, idle 0.882 of 176.104 mW.

The release bars then ran in that same build on the same layouts, with the
lock folder linked beside the clone so that the lock check compared the
copies (``tile_release_r11b``, 24 min 40 s on four cores;
``top_release_r11b``, 39 min 37 s on ten cores beside it)::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

Their record checks compared 18 and 19 figures with the record that the
clean run had written, and passed.

The top's DRC on this layout: the default draw of ``top_signoff_12`` and
seed 2 run alone on the working build (``top11_drc_seed2``, 151 min on four
cores beside the clean run) found no marker beyond the stock rules, with
116,435 and 114,823 stock markers.

Seeds 3 to 8 ran on a new machine, whose build folder started empty. ``make
top-gds`` rebuilt both levels from the committed files in 5 min 40 s, and the
top's GDS came out with the sha256 that the hand-off manifest of release 1.1
gives (``f819dfe6...``), as did the tile's. Each draw then ran alone with its
own folder (``signoff run signoff/rodna_mxu.toml --only drc --seed N --out
build/signoff/top11_drc_seedN -j 5``), three at a time on five cores each.
The first row is the default draw, which ran within the clean sign-off::

   seed  run               stock markers  beyond stock  minutes  new places  places so far
   -     top_signoff_12    116,435        0             -        285         285
   2     top11_drc_seed2   114,823        0             151      135         420
   3     top11_drc_seed3   115,159        0             58       119         539
   4     top11_drc_seed4   116,607        0             57       89          628
   5     top11_drc_seed5   116,340        0             57       76          704
   6     top11_drc_seed6   115,074        0             58       70          774
   7     top11_drc_seed7   116,936        0             59       65          839
   8     top11_drc_seed8   116,025        0             58       58          897

Each run ended with ``PASS drc 3 of 3 items passed``. The eight draws judged
897 of the die's 1,440 places (``runs/drc_windows.csv``, written by
``scripts/drc_windows.py``); places in the north and east strips come up in
nearly every draw, so each seed adds fewer new places. The other 543 places
have not been through the deck.

``make check-spare-drc`` in the clean build (5 min 32 s on 14 cores)::

   CHECK spare_drc PASS no V0.M1.AUX.3 in 30 spare groups
