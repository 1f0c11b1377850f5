Clock window and release 1.0
============================

The clean run of 8fc0385 left the top with one own target missed. Every
register of the unit must lie within a 100 ps window of clock arrival at SS,
and the layout gave 110.5 ps. These runs close that window at the ECO stage,
sign off both levels from one clean build with the release bars, and judge
more of the top's DRC windows.

Clock window
------------

The clock stage balances the register groups on wire estimates. On the
routed top the 668 registers behind the R3b shift gate came out 26 ps later
on average than their estimate, while every other group kept to its estimate
or came earlier. The flat session on the final layout of 3357ab5 (the
flow's extraction, ``check-clock`` with its inputs pointed at that build)
shows the shift gate alone at the late end, with the skid buffers' and drain
lanes' gates at the early end::

   u_normalize.u_shift_gate.u_icg       668  mean 631.8  min 616.9  max 665.3
   u_out_fifo...gen_entry[1]...u_icg     648  mean 598.5  min 585.3  max 608.0
   ...
   u_skid_a.u_head_gate.u_icg           168  mean 557.7  min 554.3  max 560.4
   CHECK clock_tree FAIL spread 112.2 ps at SS (at most 100)

The expanded clock path of ``u_normalize.shift_mant[58]`` shows where the
time goes. Below the gate the tree has four levels of buffers with long wires
between them (19.6 ps and 17.2 ps of wire delay on two of them), and one delay
buffer (``clk_delay19920``, 24.6 ps) that the clock stage had put ahead of the
gate when the estimate showed the group early. The group has setup to spare
(+153 ps into the shift registers at SS, +398 ps out of them), so it can
lose that buffer.

Delaying the early groups is no remedy, because the skid buffers' clock takes
the operand inputs' hold with it. The ECO stage now measures the tree on the
route stage's extraction, group by group, and takes delay buffers out of the
chain ahead of any gate whose latest register lies more than 90 ps (late
arrival at SS) after the earliest register of the block. It stops when the
group fits or its chain is used up, and never pulls a group ahead of the
earliest register. The routed repair that follows in the same stage then
sees the changed tree at both corners. From ``build/rodna_mxu/eco/reports/clock_window.txt``::

   late arrival at SS on the route stage's extraction: 483.1 to 603.2 ps, window 120.1 ps, aim 90 ps
   u_normalize.u_shift_gate.u_icg       668  min  552.1  max  603.2
     30.1 ps over the window: 1 delay buffers taken out (clk_delay19920), 28.6 ps earlier

=================================  ================  ================
figure (flat, SS, flow's SPEF)     3357ab5           049996f
=================================  ================  ================
shift gate group, mean and max     631.8, 665.3 ps   607.8, 641.5 ps
earliest register                  553.0 ps          553.0 ps
window over 48,469 registers       112.2 ps          88.4 ps
mean insertion                     587.9 ps          587.5 ps
sign-off setup at SS (func)        not run           +45.1 ps
sign-off hold at FF (func)         not run           +5.8 ps
=================================  ================  ================

The sign-off figures of 049996f come from ``top_slack_11`` (``--only
slack,electrical,routing,clocks`` on the working build, all four passed). The
layout of the working build is the one that the clean run below rebuilds,
since the flow repeats exactly with its thread count pinned.

Clean run
---------

``make -j2 signoff SIGNOFF_FLAGS=--record TOP_CPUS=0-3 TOP_SIGNOFF_THREADS=10``
ran in a clean clone of bb6792f with ``build/`` an empty folder, in 2 h 0 min
30 s. It rebuilt both levels from RTL and wrote both levels' figures to
``runs/signoff.csv``. The tile signed off (``tile_signoff_8``), and the top
(``top_signoff_10``) failed one check::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   FAIL  drc          3 of 4 items passed, 4860 s
           fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
           perpendicular to the M1 length' at (195.23, 354.38) in rodna_mxu, (194.80, 29.03) in
           rodna_mxu, (84.10, 354.38) in rodna_mxu and 1 more; stock blocks have none
   SIGNOFF FAIL rodna_mxu (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, faults, record

Every marker lies on a spare AOI21 or OAI21 cell (``spare_41_7_oai21``,
``spare_3_6_aoi21``, ``spare_39_7_oai21``, ``spare_16_6_aoi21``), where the
router joined the cell's three inputs to the tie net with short M1 pieces.
The earlier runs of the top with spares did not finish their DRC. The make run stopped there, so the own checks and the view check of
``make signoff`` did not run on it.

Since the sign-off deck runs on sampled windows, ``make check-spare-drc`` runs
the kit's deck on a clip around each of the 45 spare groups and counts the
markers of this rule. Its first version passed the layout of bb6792f,
because the deck works by hierarchy and reports a marker inside a cell in
that cell's own coordinates, which the script had dropped. Read with the
corrected script, the reports of that run hold a marker in the AOI21 or
OAI21 spare of 17 groups (spare_41, for one, in ``OAI21x1_ASAP7_75t_L``).
The corrected script was not run whole on that layout again.

The final stage now routes every spare tie net again from M2 up, as it
already did for one net of each level, and the check passes on the new
layout (c3781b0)::

   route_again: 46 nets routed again
   CHECK spare_drc PASS no V0.M1.AUX.3 in 45 spare groups

Only these 46 nets changed, so the top's figures in ``runs/signoff.csv`` from
``top_signoff_10`` stand for the new layout. The release run below found 18
of its 19 figures within 2% of them, and the power figure apart for a reason
of its own. The tile's 16 tie nets were left as they
are, since the same check on the tile of the clean run finds no marker in
any of its 16 groups (``CHECK spare_drc PASS no V0.M1.AUX.3 in 16 spare
groups``).

Release runs
------------

The release bars close a run with any open item, and they compare the main
figures with ``runs/signoff.csv``. The command does not take ``--release``
and ``--record`` together, so the bars ran after the clean run had written
the record. The tile's release run used the clean run's build, from the
clone at bb6792f (``tile_release``, 2,716 s on five cores). The top's ran on
the working build of 63fe9e3, which holds the rerouted tie nets and the
views written from that layout (``top_release``, on 15 cores). Before the
fix the working build's DEF was byte for byte the clean run's, since the
flow repeats exactly with its thread count pinned::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF FAIL rodna_mxu (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, faults
       fail mxu_tile: no run of its own has judged this GDS; see 'signoff help levels'
       fail power_mw: 17.491, recorded as 158.36 (within 3.17)

Every check of the top's own design passed on the fixed layout, DRC included
(0 markers beyond the 112,946 stock ones in its 288 windows, where the clean
run had found four). The two failures come from the build folder, not the
layout. The check ``levels`` wants the tile's own sign-off run in the same
build, on the same tile GDS, and the working build held none: its tile GDS
equals the clean one but for the streaming date, and the tile runs of this
round all ran in clean clones. Without that run the tiles' power is left out,
so the power figure read 17.5 mW, the top's own cells alone, against the
158.4 mW of the clean run with its 16 tiles at 8.8 mW each. The top's
release run was then made again in the clean build. Its clone was brought to
31d30c6, which reran only the top's final stage (the list of rerouted nets
changed) and the views; the final DEF came out equal to the working build's.
With the tile's own run (``tile_signoff_8``) in that build, the run passed
(``top_release_clean``, 3702 s on 15 cores, beside the CI run for its first
20 minutes)::

   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

The tile had also passed the release bars once before, on a clean build of
3357ab5 with the same tile sources (``tile_signoff_7``, 1,173 s on eight
cores).

DRC windows
-----------

The deck runs on 288 of the top's 1,440 windows of 10 um in each run, and on
36 of the tile's 49. A run draws its windows from its seed, so
``top_signoff_10`` and ``top_release`` judged the same 288 windows, before
and after the fix. ``scripts/drc_windows.py`` lists the windows that a run
judged from its window GDS files, and ``runs/drc_windows.csv`` holds the
lists of ``tile_signoff_8`` and ``top_release``.

==============  =======  ===============  ====================================
run             draw     windows judged   markers beyond the stock rules
==============  =======  ===============  ====================================
tile_signoff_8  default  36 of 49         0 (14,177 stock)
top_signoff_10  default  288 of 1,440     4, V0.M1.AUX.3 on spare tie nets
top_release     default  the same 288     0 (112,946 stock)
==============  =======  ===============  ====================================

The script estimates each window's centre from the layers cut out for it.
By that estimate the top's 288 windows fall into 284 distinct places of its
40 by 36 grid, so four centres land in a neighbour's place.

The other draws were not judged on the final layout. Runs of the top's DRC
alone with ``--seed 3`` were started twice beside the other runs and stopped
after 12 and 13 windows, and a whole recording run with ``--seed 2`` was
stopped a few windows into its DRC, to leave the cores to the clean and
release runs. The spare groups, where the one fault of this round sat, were all checked
with the kit's deck by ``make check-spare-drc``. Draws 2 to 5 were judged
later on the release layout (section More DRC draws on the release layout).

CI
--

The last CI on record (d311861) failed its gate step, because the step
opened its output file before it made the folder. That is fixed. CI now gives
its sign-off steps up to 14 cores, since it runs one step at a time.

``.ci/run`` in a clean clone of 63fe9e3 with an empty HOME printed 20 passed,
0 failed, in 1,756 s (29 min 16 s). The top's release run held all 15 cores
beside it, so the figure is high. The steps that took longest::

   PASS top-mutants, 590 s
   PASS tile-mutants, 184 s
   PASS tile-early, 173 s
   PASS top-early, 103 s

The mutant steps were hardly faster on 14 cores than on 6 (590 s against
642 s for the top), so the count of cores does not bind them. The CI stays
over the 20 minutes that the requirement aims at, and no step was dropped to
meet it.

Release 1.0: the clean run of 2d0ee90
-------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record TOP_CPUS=0-3 TOP_SIGNOFF_THREADS=10``
ran in a clean clone of 2d0ee90 with ``build/`` an empty folder, in 2 h 0 min
38 s (real time; 992 min of user time). It rebuilt both levels from RTL to
GDS, signed off the tile (``tile_signoff_9``) beside the top's layout, built
the hand-off views, signed off the top (``top_signoff_11``), and ran the own
checks and the view check. Every step passed::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
   check-views: 0 of 12 sessions failed
   CHECK slvt_share PASS 28378 of 350878 cells of the unit are SLVT, 8.1% (at most 32%)
   CHECK floorplan PASS tile and top targets met on build/signoff/mxu_tile/layout/final.def and build/signoff/rodna_mxu/layout/final.def
   CHECK scan_shift_tile PASS 4 chains of 635 to 636 flops, 668 cycles at 100 MHz, 3 inverting
   CHECK scan_shift_top PASS 16 chains of 60 to 3231 flops, 3263 cycles at 100 MHz, 15 inverting
   CHECK reset_rtl PASS opa_ready, opb_ready, res_valid, apb_pready, apb_pslverr, apb_prdata known in 1028 clk and 105 pclk samples
   CHECK reset_netlist PASS opa_ready, opb_ready, res_valid, apb_pready, apb_pslverr, apb_prdata known in 1028 clk and 105 pclk samples
   CHECK gate_enables PASS 11 of 11 runs
   CHECK flat_timing PASS setup and hold met at SS and FF (routed netlists, extracted parasitics)
   CHECK clock_tree PASS mean 589.6 ps, spread 86.4 ps over 48469 registers at SS (routed netlists, extracted parasitics)
   CHECK idle_power PASS idle 1.616 mW is 0.90% of full load 179.715 mW (at most 15%) (routed netlists, extracted parasitics)

``record`` is not applicable in a run that writes the record. Of the 33
figures, only the top's wire length moved, from 1.10155e+06 um to
1.10154e+06 um in the record's rounding, by the 45 spare tie nets that the
final stage now routes again (committed in 1eea458). The DEF of both
levels equals the working build's byte for byte, so every figure of the earlier records on this layout
holds for the clean run, and the clean run repeats them:

=========================  ==================  ==================
figure                     ``tile_signoff_9``  ``top_signoff_11``
=========================  ==================  ==================
setup at SS (func)         +69.1 ps            +45.1 ps
hold at FF (func)          +13.3 ps            +5.8 ps
static IR drop, VDD        0.26%               1.09%
die area                   4,629.4 um2         139,021 um2
power at TT, workload      8.80 mW             158.36 mW
DRC, windows judged        36 of 49            288 of 1,440
DRC, markers beyond stock  0 (14,177 stock)    0 (112,946 stock)
mutants, all and control   30/30, 15/20        30/30, 16/20
longest check              mutants, 1,728 s    drc, 4,972 s
=========================  ==================  ==================

Own checks from the same run, on the routed netlists and sign-off's
parasitics: flat setup +46.3 ps at SS and hold +5.8 ps at FF, clock mean
589.6 ps and window 86.4 ps over 48,469 registers at SS (FF 356.6 ps and
73.7 ps), idle power 0.90% of full load.

``make signoff`` does not run ``make check-spare-drc``, so it ran after, in
the same build. There it stopped on its first group: the deck opens its
report relative to its own folder, and the script had passed it a relative
path, where the earlier runs had been given absolute ones. The script now
makes every path absolute (9bbabfa). Run again in the clean build with that
fix, on five cores in 18 min 26 s, it passed::

   CHECK spare_drc PASS no V0.M1.AUX.3 in 45 spare groups

The corrected script was then run whole on the layout from before the tie
nets were routed again (the top of bb6792f, kept outside the repository),
and failed it as it must (12 min on five cores)::

   spare_1: 1 V0.M1.AUX.3 in AOI21x1_ASAP7_75t_L
   ...
   spare_43: 1 V0.M1.AUX.3 in OAI21x1_ASAP7_75t_L
   CHECK spare_drc FAIL V0.M1.AUX.3 in 17 of 45 spare groups

These are the 17 groups that the re-parse of that run's reports had found.

More DRC draws on the release layout
------------------------------------

The top's DRC ran alone with other seeds on the release layout (the working
build, whose DEF equals the clean run's byte for byte), each with its own
``--out``, beside the clean run and after it. Every draw passed:

==============  =======  ===============  ======================  =========================
run             seed     windows judged   markers beyond stock    time
==============  =======  ===============  ======================  =========================
top_signoff_11  default  288 of 1,440     0 (112,946 stock)       4,972 s in the clean run
top_drc_seed2   2        288 of 1,440     0 (111,965 stock)       123 min on 5 cores
top_drc_seed3   3        288 of 1,440     0 (113,279 stock)       70 min on 10 cores
top_drc_seed4   4        288 of 1,440     0 (114,387 stock)       95 min on 7 cores
top_drc_seed5   5        288 of 1,440     0 (113,450 stock)       88 min on 8 cores
==============  =======  ===============  ======================  =========================

``scripts/drc_windows.py`` placed each judged window on the die's grid of 40
by 36 (``runs/drc_windows.csv`` lists the windows of ``top_release``, which
are those of ``top_signoff_11``, and of each seed). The draws overlap far more
than independent draws of 288 in 1,440 would (about 58 windows shared by
two): the default draw and seed 2 share 137 places, the default and seed 3
127, seeds 2 and 3 126. Each further draw added fewer new places:

=======  ===========  ======================
draw     new places   places judged so far
=======  ===========  ======================
default  284          284 (19.7%)
seed 2   149          433 (30.1%)
seed 3   117          550 (38.2%)
seed 4   89           639 (44.4%)
seed 5   75           714 (49.6%)
=======  ===========  ======================

The five draws together judged 714 of the 1,440 places, about half of the
die, and 85 of the 148 places on its edge. The other half has not been
through the deck. The seeds 4 and 5 ran side by side on all 15 cores, after
cutting their windows on one core beside the CI run below.

CI in two lanes
---------------

The two mutant steps took 774 of the 1,756 s of the serial CI, and hardly
used the cores they were given. ``make ci`` now runs them in a lane of their
own beside the other steps, keeps each step's log and result, prints the
results in the usual order with the wall time, and fails a step that leaves
no result (a run with the model's compiler set to ``false`` failed its three
steps). ``.ci/run`` in a clean clone of 9bbabfa with an empty HOME and no
folder beside the checkout::

   PASS tile-function, 106 s
   PASS top-function, 101 s
   PASS tile-mutants, 190 s
   PASS top-mutants, 619 s
   PASS tile-coverage, 117 s
   PASS top-coverage, 116 s
   ...
   PASS tile-early, 155 s
   ...
   20 passed, 0 failed, 942 s

That is 15 min 42 s, within the 20 minutes the requirement aims at. Two DRC
runs of the top were cutting their windows on one core of the 15 meanwhile.
