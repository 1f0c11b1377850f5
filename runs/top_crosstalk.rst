Crosstalk and hold correlation (release 1.2)
============================================

Release 1.1 was signed off on timing without switching neighbours, and the
router's cures against them were off at every stage of the top. Its hold was
padded from a hand list of endpoints that a failed sign-off run had found.
These runs measure crosstalk on the 1.1 layout, find why the flow's
extraction and sign-off's disagree, and lay both levels out again on the same
RTL and outline with a flow that closes timing with the coupling model.

The check
---------

``make check-crosstalk`` (``scripts/crosstalk.tcl``, judged by
``scripts/check_crosstalk.py``) times twelve sessions: the tile, the top and
flat, at SS for setup and at FF for hold, in the func and shift modes. Each
session extracts its level from the routed DEF with every coupling kept by
pairs of nets (flat timing reads both levels' SPEF files with their
couplings) and times it twice: with the router's coupling model
(``set_signoff_aim -coupling 2`` with its crosstalk terms, hook
``crosstalk_timing``) and with the crosstalk terms off, every other term of
the aim off in both. The difference is what switching neighbours do and
nothing else. It prints the worst slack of each session with and without
coupling, every endpoint below 0 ps with coupling, the delta delay of each
net's stage (its driver's arc and its wire, from the arrivals at its loads
less the arrival at the driver's input) by class, and the glitch-sensitive
nets with their rule, coupled share, strongest aggressor and estimated peak
glitch (specification, section Signal integrity). It leaves out couplings
from the top's wires to the tiles' own wires, since the top is extracted over
the tiles' abstract, couplings at the ports, and the TT corner.

``make check-crosstalk-fail`` was run on the 1.1 layout: with a functional
clock of 700 ps the check failed on endpoints below 0 ps (1,434 at the tile,
6,823 at the top), and with one session's folder removed it failed on the
missing result.

What the model counts was read off before the check was written. On the
tile of 1.1 at SS its worst slack moved from +61.9 to -5.7 ps with the terms
on, both with the couplings kept and with them grounded; with every coupling
scaled by 0.5 it read +4.5 ps and by 2.0 -54.7 ps. A SPEF written without a
coupling threshold read back at +3.3 ps, one written with the extractor's
default threshold (which grounds most couplings) at -5.3 ps. The sessions
therefore extract in place, as the layout stages' repair does, and the flat
sessions read SPEF files with every coupling. The model moves no clock edge:
the class of clock nets reads 0.0 ps at every level and corner, so crosstalk
on the clock network is judged only by the glitch bound.

Release 1.1, measured
---------------------

The 1.1 layout (sign-off runs ``tile_signoff_11`` and ``top_signoff_13``)
misses the floor of 0 ps at every level (worst slack in ps; ends below 0)::

   level  corner  mode   check   quiet ps  coupled ps  delta ps  ends below 0
   tile   SS      func   setup       61.9        -5.7     -67.6  3
   tile   FF      func   hold        13.5        -5.1     -18.6  9
   top    SS      func   setup       98.3       -71.8    -170.1  68
   top    FF      func   hold        12.0        -8.8     -20.8  8
   flat   SS      func   setup       63.5       -60.7    -124.2  79
   flat   FF      func   hold        12.0        -3.7     -15.7  2

The shift mode reads the same hold and keeps hundreds of ps of setup. The
top's worst setup path runs from an A row register to the far tile of its
row through three BUFx2/BUFx3 repeaters with 113 to 145 ps edges on 14 to
24 fF nets. Spacing or a wire on another track cannot give back 170 ps on
such nets, and the top's 30 spare groups cannot resize or buffer the
hundreds of bus bits that miss, so a metal-only ECO on the 1.1 layout was not
made; both levels were laid out again.

Delta delay by class, late maximum and 95th percentile at SS and early
minimum at FF, in ps (func mode)::

   class                      1.1 SS late     1.1 FF early   1.2 SS late     1.2 FF early
   tile's own nets (tile)     +76.5  +20.2    -22.9          +75.6  +19.5    -23.0
   tile resets, scan enable   +18.8  +18.8     -9.4           +9.9   +9.9     -4.5
   drain lanes                +140.6 +99.8    -33.7          +142.6 +100.6   -29.0
   lanes to normalize         +160.9 +114.1   -33.7          +184.1 +128.2   -34.4
   B columns                  +131.3 +95.5    -31.0          +125.8 +82.2    -26.5
   A rows                     +108.3 +98.5    -35.0          +109.8 +86.5    -23.2
   top resets, scan enable    +92.8  +86.9    -29.0          +81.3  +78.2    -21.1
   other top nets             +171.8 +63.3    -35.0          +156.2 +52.7    -35.1
   clock nets (both levels)   0.0             0.0            0.0             0.0

The deltas of a class hardly change between the two layouts: the new flow
does not make the buses quieter, it gives their paths the time that the
neighbours take. The 1.2 figures are those of the working build of
``a7f4a2f``, whose GDS the clean run of release 1.2 rebuilt byte for byte
(section Release 1.2 below); flat timing reads about the same deltas as the
top alone.

Correlation of the extractions
------------------------------

Sign-off reads some of the top's clock later at FF than the flow did, which
is why 1.1 needed a hand list of hold fixes. The registers' clock arrival at
FF on the 1.1 layout, timed in one session on each SPEF:

=========================================================  ====================================
parasitics compared with sign-off's                        sign-off's later by, min to max
=========================================================  ====================================
the flow's final SPEF (the router's engine)                4.3 to 19.8 ps (median 9.7)
the router's engine, via resistances guessed from sizes    -3.2 to 13.4 ps
the router's engine, each of its older versions            4.3 to 20.1 ps, no closer
=========================================================  ====================================

The timers agree: OpenROAD's timer and the router's read the same SPEF to
within 0.03 ps of hold. The via resistances agree too, since the flow's
stages set the same cut resistances (``setRC.tcl``) that sign-off sets. The
difference is the extraction engine. On the long nets of the trunk and the
free-running branches sign-off's extraction puts about 6% more capacitance
and about the same resistance into far fewer pieces (11 against 53 on
``clk_free_lone``): that net's stage reads 9.3 ps slower, the trunk's
stages 3.2 ps each, and the synchronizers, fed from the end of that branch,
see their clock 19.8 ps later. Most other stages differ by under 1 ps.

The fix goes to the cause: the top's final stage now extracts the layout with
OpenROAD's own engine, as sign-off does (``flow/rcx.tcl``), and pads every
endpoint under 6 ps of hold at FF on that extraction, in both modes
(``flow/rodna_mxu/hold_ends.tcl``), in two rounds. ``hold_fix.txt`` is gone.
On the release layout round 1 padded two drain lane registers (5.65 and
5.97 ps) and round 2 found none. The same extraction showed the scan
enable's last nets into R3a at up to 340 ps of slew against the cells' limit
of 320 ps: both modes hold the scan enable by case analysis, so repair had
passed by them as constant nets (74 ps held). The final stage now repairs
slew and load on that extraction with the scan enable free and 3% of each
limit in hand, in the same routing as the hold cells.

Trials
------

Each trial is a build of its own from the committed RTL; figures are the
check's (coupled setup at SS and hold at FF, ps) and sign-off's
``--only slack,electrical`` where it was run.

::

   trial    change                                    tile           top              flat          sign-off top
   1.1      release 1.1                               -5.7 / -5.1    -71.8 / -8.8     -60.7 / -3.7  +105.2 / +9.6
   xt1      coupling model at every step; tile route  +14.2 / +14.5  +91.6 / +2.8     +7.7 / +4.7
            aims 10 ps of setup, top ECO 10 ps
   xt2      xt1, glitch-sensitive nets at double      +38.2 / +14.0  -7.2 / +6.5      -8.3 / +2.2
            spacing at both levels
   xt3      xt2, top ECO aims 25 ps                   same           -7.4 / +6.5      -8.5 / +2.2
   xt4      xt3, routed repair keeps rounds for any   same           -7.2 (final      not run       +31.4 / +12.4
            gain (effort closing)                                    stage's report)
   xt6      xt4, clock gates timed 240 ps early       stopped at the clock stage: -300 ps on the same path
            in placement
   xt1b     xt1 with xt4's ECO and the final stage's  +14.2 / +14.5  +91.6 / +2.8     +7.7 / +4.7
            hold padding, no double spacing
   xt7      xt1b, double spacing at the top only      +14.2 / +14.5  +78.6 / +3.8     +8.2 / +7.2   +115.2 / +4.6,
                                                                                                    slew 31 pins over
   xt8      xt7, limits repair on sign-off's engine   repaired nothing: the scan enable was held by case analysis
   c35ec94  xt8 with the scan enable free, limits     +14.2 / +14.5  +78.6 / +2.7     +8.2 / +7.2   +115.2 / +6.1
            and hold routed together, two rounds
   d7b9f8e  c35ec94 with the tile's spare tie nets    +14.2 / +14.5  +25.9 / +8.4     +10.1 / +6.9  +55.1 / +12.2
            and one more net routed again

xt2 to xt4 miss on one path, from ``res_ready`` (450 ps of input delay) to
the enable of the output FIFO's head gate, whose clock comes about 240 ps
before the registers' mean. Double spacing at the tile changed the tile's
timing views, the top's synthesis took them, and its placement put the
inverted ready across the die, 114 um west of the gate and back: -224 ps at
the clock stage, -17 ps after routing repair, +7 ps after the ECO and -7 ps
after the final stage's trunk delay. A higher ECO margin (xt3) and rounds
kept for any gain (xt4) did not move it, since routed repair neither clones
nor moves that inverter; an ideal latency of -240 ps on the clock gates in
placement (xt6) made placement see the path and still left -300 ps at the
clock stage. xt1b and xt7 keep the tile at the default spacing, so the top's
synthesis is that of xt1 and the path is compact (+78.6 ps with coupling).
The release is xt7's flow with the final stage's limits repair: the top's
glitch-sensitive nets route at double spacing, the tile's at the default
spacing but for the tree's upper nets (10 of 267).

The clean run of ``c35ec94`` failed at the tile: six V0.M1.AUX.3 markers on
the router's M1 pieces (``tile_signoff_12``), five on the nets that tie the
spare groups' inputs, which the tile's final stage had not routed again as
the top's does. The tile's final stage now routes them again from M2 up, and
net ``_04310_``, which its deck still found (``tile13_drc``); the tile's deck
then passed (``tile13c_drc``). The first of these two changes moved the
tile's timing views by about 0.02 ps, so the top was laid out again on them
(same synthesized netlist, another placement); the second left the views
byte for byte. The top of ``d7b9f8e`` is that second layout: its worst
coupled setup is 25.9 ps against 78.6 ps before, on another path, and
sign-off reads +55.1 ps of setup and +12.2 ps of hold (``top13b_slack``).

The clean run of ``d06d614`` then passed the tile (``tile_signoff_13``) and
failed the top's DRC on two more V0.M1.AUX.3 markers, on nets ``_06711_``
and ``_21769_`` (``top_signoff_14``). The top's final stage routes them again
from M2 up (``a7f4a2f``); nothing else of the layout moved, and the views
were written again (``f2cd67c``).

Glitch-sensitive nets
---------------------

Estimated peak glitch at FF as a share of the supply (bound 0.25), highest
coupled share of total capacitance and strongest single aggressor:

====================  ==============================  ==============================
nets                  release 1.1                     release 1.2 (working build)
====================  ==============================  ==============================
tile clock            0.171, 0.63, 0.175 (226 nets)   0.215, 0.60, 0.178 (267 nets)
top clock             0.263, 0.84, 0.353 (639 nets)   0.309, 0.85, 0.288 (675 nets)
top resets            0.143, 0.31, 0.098 (4 nets)     0.027, 0.15, 0.022 (4 nets)
top synchronizers     0.269, 0.87, 0.207 (23 nets)    0.131, 0.49, 0.123 (23 nets)
====================  ==============================  ==============================

Eight of the top's 675 clock nets estimate over the bound, at 0.254 to
0.309: upper nets of the array registers' and gates' trees and of the
branches behind local gates, 5.6 to 28.7 fF each, with a coupled share of
0.28 to 0.77 to other nets and 0.01 to 0.28 to shapes of no net. Double
spacing acts on the neighbours on the same layer and leaves the wires on
the layers above and below; how much of each net's share these make was not
measured. The router offers spacing rules and no shields. The shapes of no net are the supply grid and, at the top, the
tiles' abstract; the estimate counts them as switching, which the supply
does not, so the figure is high by up to that share. In 1.1 three clock nets
and one synchronizer input were over, none of them at double spacing but the
tree's upper nets. The strongest single aggressor reported for the top's
clock (0.288) is a spare group's tie net, which does not switch and which
the estimate leaves out. A stronger driver or a shorter net on each would
lower the estimate and was not tried.

Release 1.2
-----------

``make -j2 signoff SIGNOFF_FLAGS=--record TOP_CPUS=0-3
TOP_SIGNOFF_THREADS=10`` in a clean clone of ``f2cd67c`` with ``build/``
empty, on 15 cores, rc 0 in 1 h 2 min 14 s. Both levels' GDS have the sha256
of the working build of ``a7f4a2f`` on which the check and the DRC draws
ran::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
   check-views: 0 of 12 sessions failed
   CHECK slvt_share PASS 17606 of 337155 cells of the unit are SLVT, 5.2% (at most 32%)
   CHECK floorplan PASS tile and top targets met
   CHECK scan_shift_tile PASS 4 chains of 635 to 636 flops, 668 cycles at 100 MHz, 3 inverting
   CHECK scan_shift_top PASS 16 chains of 60 to 3230 flops, 3262 cycles at 100 MHz, 0 inverting
   CHECK reset_rtl PASS, CHECK reset_netlist PASS, CHECK gate_enables PASS 11 of 11 runs
   CHECK flat_timing PASS setup and hold met at SS and FF (flat +38.3 ps setup at SS, +5.8 ps hold at FF)
   CHECK clock_tree PASS mean 592.4 ps, spread 47.0 ps over 48454 registers at SS
   CHECK idle_power PASS idle 0.856 mW is 0.48% of full load 179.575 mW (at most 15%)

Sign-off's figures (``runs/signoff.csv``): tile +54.6 ps setup, +15.3 ps
hold, IR 0.31%, DRC 0 beyond 14,124 stock markers in 36 of 49 windows,
mutants 100% and control 15 of 20; top +55.1 ps, +12.2 ps, IR 1.11%, DRC 0
beyond 110,482 stock markers in the default draw, mutants 100% and control
16 of 20, sign-off power 158.21 mW, wire 1,004,090 um.

``make check-crosstalk`` of ``f2cd67c``, run in the same build after the make
(``top12_crosstalk``), read the figures of the working build above::

   CHECK crosstalk FAIL 265 misses: 257 x tile clock nets not at double spacing; 8 x top clock nets over the glitch bound

The release bars passed in the same build: ``tile_release_r12`` (29 passed,
49 min 16 s on two cores beside other runs) and ``top_release_r12`` (31 passed, record 19 of 19, DRC default draw 0 beyond
110,482 stock markers, 36 min 13 s on eight cores).

DRC draws on the 1.2 layout, in the working build whose GDS equals the
clean run's: the default draw (``top_signoff_15``: 0 beyond 110,482 stock
markers), seed 2 (``top12_drc_seed2``: 0 beyond 110,362, 77 min on four
cores beside other runs) and seed 3 (``top12_drc_seed3b``: 0 beyond 110,567,
32 min on six cores) together judged 549 of the die's 1,440 places (seed 3
added 117). A first run of seed 3 on two cores beside the clean run was
stopped at 127 of its 288 windows. Seeds 4 and 5 were not run. Windows are
in ``runs/drc_windows.csv``.

CI: ``.ci/run`` in a clean clone of ``d244682`` with an empty HOME, 20
passed, 0 failed, 670 s, beside the release bars and two DRC draws.
