The 8 by 16 array and the APB reset at power-up (release 1.3)
=============================================================

Release 1.2 had an 8 by 20 array (``MAC_COLS`` = 5), chosen because the
tile at four columns synthesized at about half the cell count that the plan
estimated. The requirements give the array as 8 by 16 with a 261-bit B beat
and a 518-bit result row, and estimate cell counts without asking for them,
so ``MAC_COLS`` is back at 4 and the unit comes out below the estimate. No
logic was added to reach a size. The vectors in ``tests/cases`` were written
again by ``make cases`` from the current model, and their checksums equal
the ones that the lock lists.

The top-level testbench on the regenerated vectors fails on the RTL at
``MAC_COLS`` = 5 (``top_mac5_bench``, a copy of the tree with only the package
constant changed): every run stops at row 0 of its first pass, for example
``pass 0 row 0 mismatch: E 19, expected 0``. At ``MAC_COLS`` = 4 it passes
(``top_fn1``, and the bench of every clean run below).

The same release mends a power-up fault of the configuration crossing. Both
levels were laid out once on the two changes.

Power-up with the APB synchronizer released
-------------------------------------------

At power-up every register is unknown. When the APB domain's reset
synchronizer powers up released, the APB side runs from its power-up state
at the pclk edges before its reset acts, and starts a transfer whenever its
held state says so, with the power-up contents of ``ctrl_enable`` and
``pass_len``. A core whose reset had already ended captured that transfer,
raised ready and ran passes on it while CTRL read 0. The transfer's
``pass_len`` can hold any 7-bit value, 0 and 65 to 127 included.

The first mend had the core follow the APB reset through two synchronizers,
one on the pin and one on the APB domain's synchronized reset, and keep a
record in the core that the APB reset had asserted and ended. Two things went
wrong with it:

- The copy's enable was first masked combinationally by the synchronizers'
  outputs. That put the new flops into the root clock gate's enable path:
  the top's clock stage read -412.5 ps on
  ``u_apb_domain_reset_sync.reset_n`` to ``u_array_ctrl.u_root_gate.u_icg/ENA``
  (skew -422.4 ps, wire 390 ps). The mask was dropped; the copy's flop now
  clears one edge after the reset is seen.
- A review of the change by reading found that a record can be wrong in both
  directions (design review, case C1): one that counts only an assertion
  after the pin's fall hangs when clk is stopped while ``preset_n`` pulses,
  and the one built ended the wait early on a second short pulse. Two catch
  pairs on one pin could also disagree on a pulse at the cells' limit (C2).

The design now has no record. The core's first synchronizer takes the APB
synchronizer's second catch flop, low from the pin's fall to the second
pclk edge after the rise, and the second takes the APB domain's reset. The
two overlap for any pulse, and while either is asserted the core takes no
transfer and holds the reset values of ENABLE and PASS_LEN.

``tests/reset/powerup_tb.sv`` starts from chosen power-up values: the APB
synchronizer released, ``ctrl_enable`` 1, ``pass_len`` 10 or 100, the APB side
set to send them at the first pclk edge, and the core's two synchronizers
released. It runs four orders of the resets and checks that no pass starts
before software writes ENABLE, that at most four beats of each stream are
held, and that the first pass afterwards has the written length:

=====  ====================================================  ===================  ========
order  pins                                                  before the mend      now
=====  ====================================================  ===================  ========
A      both fall at 0.49 ns, ``rst_n`` rises at 1.05 ns and  FAIL (24 beats and   PASS
       ``preset_n`` at 60 ns                                 16 rows at length
                                                             10)
B      ``rst_n`` low 0.49 to 5 ns, ``preset_n`` low 80 to    FAIL (as A)          PASS
       140 ns
C      clk stopped while ``preset_n`` is low 0.49 to 60 ns,  not run              PASS
       then clk and ``rst_n`` from 100 ns
D      ``rst_n`` low 0.49 to 5 ns, then a 3 ns ``preset_n``  not run              PASS
       pulse at 80.2 ns
=====  ====================================================  ===================  ========

Before the mend, A and B failed at both lengths (pass_len 100: 104 beats of
each stream and 8 rows while CTRL read 0). A copy whose core never sees the
APB reset fails A, B and D; a copy with the first mend's record and catch
flops clocked by clk fails C (ready never rises, SYNC stays 1). The
four-state reset run covers order A too, on RTL and netlist
(``make check-reset``). Sign-off's crossings check found the catch flop's
crossing unlisted in ``top_slack_1``; it is listed as a reset crossing.

Layout
------

The tile's floorplan follows its cell area, so the tile shrank from 68.040 to
60.750 um a side, and the top, which follows the tiles and the bus widths,
from 390.960 x 355.590 to 349.488 x 317.520 um (ratio 1.1007). Both stay
within the outline frozen at RTL freeze, whose goals are upper bounds.

Stage figures of the first layout of this release, in the working build at
d3a393c (slack in ps, the flow's own timing with the coupling model):

=========  ===============  ===============  =====================
level      stage            setup / hold     cells
=========  ===============  ===============  =====================
mxu_tile   placement        +53.6 / +0.8     13,584 (60.4%)
mxu_tile   clock tree       +1.8 / +5.2      14,166
mxu_tile   routed, final    +12.3 / +13.3    14,756 (63.7%)
rodna_mxu  placement        +48.3 / +35.9    23,144
rodna_mxu  clock tree       -64.3 / +13.4    25,271
rodna_mxu  routed           +13.7 / +15.2    26,364
rodna_mxu  ECO              +29.2 / +12.0    30,188
rodna_mxu  final            +18.9 / +31.3    30,192
=========  ===============  ===============  =====================

The reroute lists named nets of release 1.2's netlist, and the top's final
stage stopped on a name that no longer exists. They are empty now, and the
lists of release 1.2 stay as ``flow/*/reroute_1_2.txt``, read by no build.
Sign-off on the working build before the first clean run: ``tile_slack_2``
slack, electrical, crossings and clocks pass (+59.7 ps setup, +15.0 ps hold);
``top_slack_2`` slack, crossings, sdc and exceptions pass (+65.4 ps, +11.6 ps).

Clean runs
----------

Each clean run is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with ``build/`` empty. The first three each stopped on one finding:

============  =========================  ==========================================
commit        runs                       result
============  =========================  ==========================================
53ed58a       tile_signoff_15,           tile PASS; top FAIL on DRC alone, one
              top_signoff_16             V0.M1.AUX.3 at (324.04, 49.55)
431e967       tile_signoff_16,           PASS at both levels; check-floorplan FAIL,
              top_signoff_17             tile spares 192 = 1.30% of 14,756
1db0731       tile_signoff_17            tile FAIL on DRC alone, one V0.M1.AUX.3 at
                                         (51.38, 50.35); the top did not run
c412ce0       tile_signoff_18,           PASS at both levels, every own check and
              top_signoff_18             check-views pass, 33 min 26 s
============  =========================  ==========================================

Both DRC markers sat on a short M1 piece that the router left between two V1
vias (36 nm on the top's ``_05386_``, 108 nm on the tile's ``_11485_``), the
pattern of the earlier layouts. Each net is now in its level's reroute list
with the run that found it::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (324.04, 49.55) in rodna_mxu

The tile's spare share failed because the tile had shrunk: a square grid over
its square core gives 9 or 16 groups, 0.7% or 1.3% of its cells, so the tile
takes a 4 by 3 grid of 12 groups (144 cells, 0.98% of 14,681). The tile's
reroute moved its timing views, and the top was laid out again on them
(``top_slack_3``).

Figures of the final run:

==============================  ================  ================
figure                          release 1.2       release 1.3
==============================  ================  ================
tile setup, hold                +54.6, +15.3 ps   +54.9, +15.2 ps
top setup, hold                 +55.1, +12.2 ps   +52.4, +12.5 ps
flat setup, hold                +38.3, +5.8 ps    +34.5, +8.9 ps
clock mean at SS, window        592.4, 47.0 ps    617.3, 57.0 ps
IR drop, tile and top           0.31%, 1.11%      0.29%, 1.06%
top power, sign-off at TT       158.21 mW         124.48 mW
idle share of full load         0.48%             0.58%
unit placed cells               337,155           264,093
top outline                     390.960 x         349.488 x
                                355.590 um        317.520 um
==============================  ================  ================

The release bars then passed in the same build (``tile_release_r13``, 29
checks, 15 min on four cores; ``top_release_r13``, 31 checks, 30 min on eight
cores), with their figures compared against the record that the clean run
wrote. ``make check-spare-drc`` on the working build, whose GDS equals the
clean run's, found no V0.M1.AUX.3 in the top's 30 spare groups
(``top13_spare_drc``). DRC seeds 2 and 3 on the working build found no marker beyond the stock
rules (``top13_drc_seed2``, ``top13_drc_seed3``, 28 min each on six cores);
with the default draw, 417 of the die's 1,120 places have been judged
(``runs/drc_windows.csv``, written by ``scripts/drc_windows.py``).
``make checks-fail`` in the clean build passed: every
own check failed on its bad input, the reset check on the netlist whose
registers behind ``res_valid`` have no reset among them (2 min 48 s).

Mutants: the top's control mutants are 16 of 20 at the default draw. One
survivor is in the new logic, ``u_apb_pin_reset_sync.assert_stage`` stuck at
1, which the top-level testbench does not see. The power-up test kills it:
with that flop held at 1 by a copy of the test, orders A, B and D fail (4 of
15 checks each) and C passes. That run was made by hand and is not part of
CI.

Crosstalk
---------

``make check-crosstalk`` in the clean build of c412ce0 (``top13_crosstalk``,
8 min 54 s on three cores) fails::

   CHECK crosstalk FAIL 180 misses: flat setup at SS in func: 1 endpoints below
   0 ps, worst -0.5 ps; 178 x tile clock nets not at double spacing; top clock
   net clknet_3_1_0_clk_array_registers45463 over the glitch bound

=====  ======  =====  =====  ========  ==========
level  corner  mode   check  quiet ps  coupled ps
=====  ======  =====  =====  ========  ==========
tile   SS      func   setup  +52.1     +14.2
top    SS      func   setup  +50.9     +10.1
flat   SS      func   setup  +30.4     -0.5
tile   FF      func   hold   +15.3     +14.3
top    FF      func   hold   +12.7     +8.2
flat   FF      func   hold   +9.7      +6.8
=====  ======  =====  =====  ========  ==========

The flat endpoint is ``u_out_fifo.u_rows.count[1]`` from ``res_ready``. Its
launch reference at the port arrives at 653.4 ps with the late derate and the
FIFO register's clock at 566.0 ps with the early one, so the path carries four
hold buffers (155 ps) and has nothing left for the coupling. No layout step was
run on it in this release. The over-bound clock net estimates 0.251 of the
supply against 0.25 (eight nets were over in release 1.2, up to 0.309).
