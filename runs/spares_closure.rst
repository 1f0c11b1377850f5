Spare cells and the re-close of both levels
===========================================

Both levels now carry spare cells for metal-only changes (the specification,
section Spare cells). The layout flow adds them after global placement, in
groups of twelve cells on a grid over the free rows, and fixes them there.
These runs rebuild both levels with the spares from an empty build folder on
the RTL of the freeze (be27d86) and close them again. The targets were the
margins of the last sign-off: tile setup +54.4 ps and hold +11.8 ps, top
+33.3 ps and +4.9 ps.

Spares
------

The tile takes 16 groups (192 cells) on a 4 by 4 grid of 17.1 um squares.
The top plans 48 groups in its strips and channels, and a grid of 55.6 um
squares gives 45 with room for one (540 cells). Every group kept all of its
cells, its tied inputs and its place through repair to the final database.
The floorplan check reads the spread from the final DEF of each level::

   PASS 192 spare cells, 1.05% of 18211 cells (target 0.8 to 1.3%)
   PASS spare groups in a 2 by 2 grid of the core, north row first: 4 4 / 4 4
   PASS 540 spare cells, 0.92% of 58988 cells (target 0.8 to 1.3%)
   PASS spare groups in a 4 by 4 grid of the core, north row first:
        3 2 4 3 / 4 2 4 4 / 2 2 3 2 / 3 1 3 3

The router closes a small loop on M1 in each group's tie net, where the
inputs of neighbouring cells meet. check_wiring counts these loops (16 in
the tile), and the router does not count them as violations. The routing
check of sign-off passed on them.

Tile
----

With the spares in place the product paths of T1a (``operand_b`` to
``product_qi[14]``) signed off at +52.3 ps, 2.1 ps short of the last margin.
Two ways of buying slack before detailed routing made things worse. A setup
margin of 12 ps in the repair on the global route resized 2,815 cells, most of
them to a slower threshold voltage, and the extracted slack fell to +20.9 ps.
The routed repair's levelling mode bought +106 ps but took hold to +6.6 ps
and the SLVT share from 7.7% to 10.4%. The routed repair now aims for 60 ps
of setup on extracted wires and stops there.

=====================  ===========  ===========  ===========  ===========
figure                 tile_sp_1    tile_sp_2    tile_sp_3    tile_sp_4
=====================  ===========  ===========  ===========  ===========
change                 spares       margin 12    levelling    routed 60
                                    on GR
setup, flow final      +41.9 ps     +20.9 ps     +106.4 ps    +61.9 ps
hold, flow final       +14.1 ps     +13.5 ps     +6.6 ps      +13.5 ps
setup, sign-off        +52.3 ps     not run      not run      +69.1 ps
hold, sign-off         +13.8 ps     not run      not run      +13.3 ps
cells                  18,208       18,201       18,256       18,211
SLVT share             7.7%         6.2%         10.4%        7.8%
=====================  ===========  ===========  ===========  ===========

The sign-off figures are from runs with ``--only`` (``tile_slack_1`` and
``tile_slack_2``); the second also passed routing, structure, equivalence,
placement and size.

Top
---

The first top with spares (``top_sp_1``) met timing everywhere at the final
stage but on one path, the hop from the issue stage across the die to the
drain track, which came out at +2.8 ps::

   u_issue.drain_exp[1]$_DFF_P_/QN to u_drain_track.exponent[1]$_DFF_P_/D
   16 repeaters, 947 ps of wire and cells, +2.8 ps (flow final, SS)

The same path read +58.2 ps on the routing stage's global-route estimate,
and every stage of it came out 2 to 6 ps slower extracted. Three attempts
followed, each on the path's class.

``top_sp_2`` gave the routed repair of the routing stage a setup margin of
45 ps. That sped up the paths to ``opa_ready`` and ``opb_ready``, the ECO
stage, which timed FF alone, then put seven hold buffers (about 200 ps) on
each, and they missed setup at SS by 7.6 ps.

``top_sp_3`` loaded SS and FF into the ECO stage and aimed for 38 ps of
setup there. The session's own repair ended at +41.1 ps, but its report,
which reads the constraints again on the new extraction, found
``res_data[595]`` at -0.5 ps and the final stage at -1.7 ps. The output
budgets count from the register nearest the mean clock arrival, and a new
extraction picks another register, with another share of the clock path
with the FIFO's registers.

``top_sp_4`` kept the ECO at FF and aimed for 38 ps at SS in the final
stage's routed repair instead. The final stage ran 30 rounds, most of them
on pins at their slew limit, and took the top's flow from 16 to 59 minutes.
Sign-off read setup at +54.0 ps, but the SS repair after the FF ECO had
broken hold at FF on 18 scan links by up to 15.0 ps::

   FAIL  slack        40 of 42 items passed, 368 s
         fail hold/func/FF: -0.015049 ns (at least 0),
         u_normalize.row_data[608]$_DFF_P_/QN to u_normalize.shift_mant[198]$_DFF_P_/SI;
         18 of 17783 endpoints miss, by 0.1006 ns in all

``top_sp_5`` is ``top_sp_3`` with 20 ps more in hand on the output ports
during the ECO. Sign-off met setup at +37.3 ps, on the drain lane from the
north-east tile, but missed hold at FF on 31 operand inputs::

   fail hold/func/FF: -0.003797 ns (at least 0), opa_data[117] to
   u_skid_a.gen_entry[0].data[117]$_DFF_P_/D; 31 of 17783 endpoints miss

``top_sp_6`` went back to the ECO at FF alone, as in ``top_sp_1``, on the
tile views of ``tile_sp_4``. The drain track hop then came out at +109 ps,
but sign-off read setup at +28.3 ps on the same drain lane and hold at
-2.6 ps on 14 operand inputs. The ECO stage's own report had these inputs
at +3.4 ps, so sign-off reads them about 6 ps worse, as it did before the
spares (``top_reset_sync.rst``), and the repair's rounds report hold at
+9.6 to +11.8 ps, short of its 12 ps margin on these port paths. A copy of
``top_sp_6`` that read the constraints again on the extracted top before the
repair, so that the port budgets would count from the same register as at
sign-off, gave the same ECO to the cell.

=========================  ==========  ==========  ==========  ==========  ==========  ==========
figure                     top_sp_1    top_sp_2    top_sp_3    top_sp_4    top_sp_5    top_sp_6
=========================  ==========  ==========  ==========  ==========  ==========  ==========
tile views                 tile_sp_1   tile_sp_4   tile_sp_4   tile_sp_4   tile_sp_4   tile_sp_4
route stage setup margin   0           45 ps       0           0           0           0
ECO corners                FF          FF          SS, FF      FF          SS, FF      FF
ECO setup margin           0           0           38 ps       0           38 ps       0
final stage setup margin   0           0           0           38 ps       0           0
flow final setup, SS       +2.8 ps     -7.6 ps     -1.7 ps     +20.3 ps    -8.0 ps     +0.7 ps
sign-off setup, SS         not run     not run     not run     +54.0 ps    +37.3 ps    +28.3 ps
sign-off hold, FF          not run     not run     not run     -15.0 ps    -3.8 ps     -2.6 ps
top flow time              16 min      26 min      17 min      59 min      18 min      22 min (from routing)
=========================  ==========  ==========  ==========  ==========  ==========  ==========

The flow's final report and sign-off differ most on the output ports, where
each picks its own register at the mean arrival. ``top_sp_6`` ran from the
routing stage of ``top_sp_5``.

The missing hold is on one class of path, the operand data inputs into the
first entry of the skid buffers, which sit at the west edge. Setup on those
paths has hundreds of ps to spare, so each operand data input now gets a
second buffer (BUFx2, RVT) behind its port buffer at placement, 493 cells
that add fixed delay where the repair falls short. The flow of ``top_sp_5``
with these buffers is the one signed off below.

Clock gate enables and the control mutants
------------------------------------------

The survivors of the mutant check all sat in the tiles' stage clock-gate
enables, whose only effect is whether registers without a reset see an edge
in reset or in an idle cycle. The specification now gives each gate's enable
rule (section Clock gate enables), and the bench checks it in every ``clk``
cycle at every gate of the 16 tiles and at the root gate. The checks read
the enables inside the design, which sign-off's design check refuses (its
``bench/inside`` item) and its netlist and mutant builds flatten away. They
are therefore built only on request, on RTL (``make check-gates``, 11 of 11
runs pass in 35 s), and they fail on a tile whose product gate no longer
opens in reset, at cycle 4 (``make check-gates-fail``), on an operand gate
stuck at 1, and on a root gate without its reset stretch or its enable term.
A new test at the ports, a core reset while idle after counted passes, caught
the status gate's reset term stuck at 0.

The mutant check itself cannot see the gate checks, so its figures moved
only by that one mutant. Runs with ``--only mutants --seed N`` on the bench
before and after the change (all caught of 30, control caught of 20):

=====  ====  =============  =============
level  seed  before         after
=====  ====  =============  =============
top    1     29, 16         29, 17
top    2     28, 16         28, 16
top    3     29, 17         29, 17
tile   1     28, 15         28, 15
tile   2     30, 12         30, 12
tile   3     28, 12         28, 12
=====  ====  =============  =============

At seeds 2 and 3 the tile's control figure stays at 12 of 20, under the bar
of 14. The survivors are the reset terms of the tile gates lost, inverted or
stuck, enables stuck at 1 (power only), ``r1a_valid`` and ``out_valid``
stuck or without their reset, which the top uses only in an RTL assertion
that the mutant build drops, one term of the root gate's wake condition
stuck at 1 (power only), a lost reset on the A row distribution's
``tile_upd_valid``, an accumulate gate's clock inverted (the same values in
zero-delay simulation) and a lane gate stuck at 1. The gate checks catch
every enable case on RTL. Coverage after the change is 100% of lines and
branches at both levels. The seeds' runs used the sign-off command's default
draw otherwise, and the runs of ``make signoff`` below use its default seed.

Sign-off from a clean clone
---------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record TOP_CPUS=0-3`` ran in a clean
clone with ``build/`` empty. Two runs stopped at once on faults of the make
rules, not of the design: the tile's hand-off views were a prerequisite of
its sign-off, so they were asked for before its layout existed, and the top
took only the tile's slow view as a prerequisite, so the ECO stage found no
tile model at FF (STA-1112). Both are fixed (commits f3b1fe3 and baca210).
The layouts of the clean run equal those of the working build byte for byte
(DEF and netlist of both levels); the GDS differs only in its streaming date.

The tile's run on commit baca210 (``tile_signoff_5``, 2,004 s) passed 26
checks and failed DRC on one marker of a rule that stock blocks never
break::

   FAIL  drc          3 of 4 items passed, 1836 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (63.23, 45.23)
         in mxu_tile; stock blocks have none
         note: the deck ran on 36 of the die's 49 windows; --seed draws others

The router had left a short M1 piece on a pin of net ``_13751_`` over the
cell's own V0. The tile's final stage now routes the nets listed in
``flow/mxu_tile/reroute.txt`` again from M2 up, after the routed repair and
before fill, and that net has vias alone on M1. Setup and hold did not move
(+61.9 ps and +13.5 ps at the flow's final stage), and the tile's Liberty
moved by 0.01 ps in a few table entries. The figures of ``tile_signoff_5``
otherwise: setup +69.1 ps at SS, hold +13.3 ps at FF, 8.80 mW.

With that fix the whole ``make -j2 signoff SIGNOFF_FLAGS=--record
TOP_CPUS=0-3`` ran in a clean clone of commit 8fc0385 with ``build/``
empty. The tile's run (``tile_signoff_6``) gave SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 1654 s
   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

=============================  ==============  ==============
figure                         tile_signoff_4  tile_signoff_6
=============================  ==============  ==============
setup at SS                    +54.4 ps        +69.1 ps
hold at FF                     +11.8 ps        +13.3 ps
IR drop                        0.30%           0.26%
power (TT, workload)           8.72 mW         8.80 mW
placed cells                   17,908          18,211
die area                       4,629.4 um2     4,629.4 um2
DRC beyond stock rules         0               0 (14,177 stock markers)
mutants, all and control       30/30, 15/20    30/30, 15/20
=============================  ==============  ==============

The top's layout in this run is the same, DEF for DEF, as the one of
``top_sp_7``.

The top's run in the same ``make signoff`` (``top_signoff_9``, on 12
threads) passed every check that had finished when this record was
written but routing. Slack passed in both modes at every corner (42 of 42
items), at +44.5 ps of setup at SS and +5.9 ps of hold at FF, with IR drop
1.09% on VDD::

   FAIL  routing      5 of 7 items passed, 1562 s
         fail rules/Corner_Spacing/M1: 1 in .../routing/violations.txt:
         inst:load_slew45644 and net9691 at 198.488 164.380 um
         fail rules/Metal_Spacing/M1: 1 in .../routing/violations.txt:
         inst:load_slew45644 and net9691 at 198.488 164.380 um

The router left a piece of ``net9691`` on M1 too close to the buffer beside
it in the centre channel, and its own check did not count it. The routing
again of the tile's final stage is now a procedure of both levels
(``route_again`` in ``flow/lib.tcl``), and the top's final stage routes the
nets of ``flow/rodna_mxu/reroute.txt`` again from M2 up before fill.
On the working build's ECO database, which equals the clean run's, the final
stage rebuilt so passed sign-off's routing check (``top_routing_fix``, run
with ``--only routing``)::

   PASS  routing      6 of 6 items passed, 930 s

The DRC and mutant checks of ``top_signoff_9`` were stopped, with 57 of the
288 windows of the default draw done after 35 minutes, once routing had
failed the run, to leave the cores to the next run. That run, a whole clean
``make signoff`` of commit 3357ab5 with the routing fix, was started and
stopped after two minutes to leave the cores to the routing check above, so
the top is not signed off on its final layout.

The project's own checks, run with ``make checks CHECKS=build/checks_early``
on the folders of ``tile_signoff_6`` and ``top_signoff_9`` while the top's
run went on (``make signoff`` runs them again at its end), passed but one::

   CHECK flat_timing PASS setup and hold met at SS and FF
   CHECK clock_tree FAIL spread 110.5 ps at SS (at most 100)
   CHECK floorplan PASS tile and top targets met
   CHECK slvt_share PASS 28380 of 350921 cells of the unit are SLVT, 8.1%
   CHECK idle_power PASS idle 1.616 mW is 0.90% of full load 179.717 mW
   CHECK scan_shift_tile PASS 4 chains of 635 to 636 flops
   CHECK scan_shift_top PASS 16 chains of 60 to 3231 flops
   CHECK reset_rtl PASS, CHECK reset_netlist PASS
   CHECK gate_enables PASS 11 of 11 runs

=============================  ==============  ==============
figure                         top_signoff_8   top_signoff_9
=============================  ==============  ==============
setup at SS                    +33.3 ps        +44.5 ps
hold at FF                     +4.9 ps         +5.9 ps
flat setup at SS, hold at FF   +33.3, +3.7 ps  +45.7, +5.8 ps
mean clk insertion at SS       604.9 ps        589.9 ps
clk spread at SS               78.4 ps         110.5 ps
IR drop                        1.08%           1.09%
placed cells of the top        58,293          59,545
unit's cells, SLVT share       344,821, 8.3%   350,921, 8.1%
idle power                     0.58%           0.90%
=============================  ==============  ==============

The spread misses its target. The registers behind the R3b shift gate (668
of them) arrive at up to 673.5 ps, while the lane and skid buffer groups
arrive from 563.1 ps. The clock stage had estimated the shift gate's tree at
606 ps mean and 628.9 ps at the latest, so its tree grew by about 45 ps with
routing and extraction, more than the others did. Delaying the early groups
is no remedy, since the skid buffers' clock takes the operand inputs' hold
with it. The miss stands in ``signoff/pending``.

The runs with ``--seed 2`` and ``--seed 3`` of the top's DRC alone were
started on this layout beside the whole run and stopped after 50 and 4
windows, to leave the cores to it. They did not finish, and their windows
were not judged.
