The SAT clear across an APB reset (release 1.4)
================================================

Release 1.3 made the core follow the APB domain's reset: from the third clk
edge after ``preset_n`` falls until that reset has ended, the core's
acknowledge follows the request and nothing is captured. A transfer that the
APB side started in that window was therefore acknowledged without effect.
For CTRL and PASS_LEN that changed nothing, because the reset values follow,
but a W1C of STATUS.SAT that had ended just before the fall was lost, and SAT
read 1 after SYNC had returned to 0 although no row had saturated since the
write. Release 1.2 took the clear in every such case.

Cause
-----

The APB side runs until its synchronized reset asserts at the second pclk
edge after the fall, and its registers take the reset one edge later. A W1C
that ends at edge P0 starts its transfer at P1 at the earliest. When
``preset_n`` falls between P0 and P1, the transfer reaches the core after the
core has begun to follow the reset, and the clear is dropped. The same
happens when the W1C's transfer waits behind a CTRL or PASS_LEN transfer in
flight, or when the fall comes within about three clk periods after P1.

Working the fix through found a second case. With three writes back to back
(CTRL, PASS_LEN, W1C) the W1C's transfer waits behind the PASS_LEN transfer,
whose acknowledge comes back through the APB side's synchronizer only at the
third pclk edge after the write. If ``preset_n`` falls before P1, the APB
side's registers are reset at that edge and the clear never leaves them,
whatever the core does.

Fix
---

- The core applies the SAT clear of a transfer that arrives while it follows
  the APB reset, one edge after the acknowledge takes the request, and takes
  nothing else from it (``u_cfg_copy.absorbed_clear``). At power-up such a
  clear can only meet a SAT that is already 0 or still to be reset.
- At the first pclk edge at which its logic is in reset, the APB side sends
  a SAT clear that has not been sent, whatever the state of the handshake,
  and the request returns to 0 with the clear bit at 0 at the next edge
  (``u_apb_regs.in_reset``). The core has followed the fall for more than
  15 ns by then.

A review of the change by reading, on the requirements and the
specification alone, worked the cases around the fall edge by edge. It found
that the clear sent at the reset edge is held for one pclk period, so it is
missed when clk is stopped or slower than about 420 MHz during an APB reset
alone (design review, C6). That condition is now stated in the
specification, and the design is unchanged for it.

Tests
-----

``tests/reset/w1c_tb.sv`` runs one saturating pass (every element -128 at
exponent 0, PASS_LEN 40), checks SAT = 1 and SYNC = 0, writes 0x2 to STATUS
and pulls ``preset_n`` low for one to four pclk periods. Once SYNC is back at 0,
and again 50 ns later, SAT must read 0, with no row delivered since the write
and CTRL and PASS_LEN at their reset values. ``make check-reset`` runs it on
the RTL and on the netlists. Tries in which SAT still read 1:

=====  =============================================  ======  =========  ========
case   when ``preset_n`` falls                        tries   release    now
                                                              1.3
=====  =============================================  ======  =========  ========
a      0.5 to 9.5 ns after P0                         37      37         0
b      0.1 to 3.0 ns after P1, P2 or P3               40      5          0
c      10 to 13 ns after P0, W1C behind a CTRL or     40      40         0
       PASS_LEN write in flight
d      0.5 to 9.5 ns after P0, W1C behind a CTRL      19      19         0
       and a PASS_LEN write
=====  =============================================  ======  =========  ========

The counts are the same on the RTL and the netlist of each release. In case b
the clear was lost only for falls 0.1 to 0.7 ns after P1. A copy of the RTL
with only the core's part of the fix passes cases a to c and loses the clear
in all 19 tries of case d, which is why the APB side sends it at its reset
edge. The mended RTL and netlist pass all 1,584 checks of the run.

The power-up runs now run on the netlist too. The kit's flop models keep
their state in a UDP, which no force can leave a value in, so
``scripts/powerup_netlist.py`` writes a copy of the top netlist in which the
registers that the bench sets are flops with a variable for their state, and
the bench sets them by their cells' names. The register record of synthesis
confirms their polarity. Order C first failed on the netlist: with clk stopped
the core's acknowledge is unknown, the APB side's start is then unknown, and
in four states the request stays unknown for ever, while the RTL's ``if``
takes the unknown start as false. Real registers hold 0 or 1, and the design
handles either outcome, so the bench now also gives the core's acknowledge
and copy flag a power-up value of 0, in every order and on RTL and netlist
alike. A netlist whose core ignores the APB reset fails order A
(``make check-powerup-fail``, part of ``make checks-fail``).

Mutants
-------

The top's sign-off run on the first layout (``top_w1c_full_1``) passed its
mutant check with 15 of 20 control mutants caught (16 in release 1.3). A new
survivor, ``u_apb_reset_sync.reset_n`` stuck at 1 in the logic of
``u_apb_regs.request``, is not seen by the top-level testbench. The SAT clear
run kills it: with the request no longer reset, SYNC never returns to 0 and
the run fails from its first pass (710 failed checks). That run was made by
hand on a copy of the RTL and is not part of CI.

Layout
------

Only the top changed. Its synthesis gave 16,713 cells (16,637 in release
1.3), and the layout of the working build reached GDS in under three minutes
on four threads. The reroute list held ``_05386_`` of release 1.3's netlist,
which now names another net. It moved to ``flow/rodna_mxu/reroute_1_3.txt``,
read by no build. The first layout (``top_w1c_full_1``, sign-off in the
working build without the tile's run) failed DRC on one V0.M1.AUX.3 marker
at (23.08, 214.78), a 36 nm M1 piece of ``_18269_`` between two vias, the
router's pattern of earlier layouts. The net is in the reroute list with
that run::

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
   the direction perpendicular to the M1 length' at (23.08, 214.78) in rodna_mxu

The layout of ``top_w1c_drc_2`` then passed drc, slack (+67.4 ps setup, +12.8 ps
hold) and electrical. Stage figures of the top in the working build (slack in
ps, the flow's own timing with the coupling model):

=========  ===============  ===============  =========================
level      stage            setup / hold     cells (16 tiles included)
=========  ===============  ===============  =========================
rodna_mxu  final            +34.7 / +28.3    29,613
rodna_mxu  sign-off         +67.4 / +12.8    29,597 without the tiles
=========  ===============  ===============  =========================

Clean runs
----------

Each clean run is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a fresh clone
with ``build/`` empty:

============  =========================  ==========================================
commit        runs                       result
============  =========================  ==========================================
d879150       tile_signoff_19,           tile PASS; top FAIL on the rebuilt check
              top_signoff_19             alone: the committed views were release
                                         1.3's. GDS of both levels equal to the
                                         working build's
c791681       tile_signoff_20,           PASS at both levels, every own check and
                                         check-views pass, 29 min 25 s
              top_signoff_20
============  =========================  ==========================================

``make checks`` and ``make check-views`` in the build of d879150, run by hand
after its sign-off stopped, all passed, which is why the views were the only
change before the final run.

Figures of the final run:

==============================  ================  ================
figure                          release 1.3       release 1.4
==============================  ================  ================
top setup, hold                 +52.4, +12.5 ps   +67.4, +12.8 ps
flat setup, hold                +34.5, +8.9 ps    +50.4, +10.0 ps
clock mean at SS, window        617.3, 57.0 ps    596.3, 47.4 ps
top power, sign-off at TT       124.48 mW         124.75 mW
idle share of full load         0.58%             0.62%
top placed cells                29,197            29,597
hold buffers, repeaters         6,201, 4,368      6,570, 4,323
==============================  ================  ================

The tile's figures are release 1.3's, since its GDS is the same.

The release bars then passed in the same build (``tile_release_r14``, 29
checks, 12 min on four cores; ``top_release_r14``, 31 checks, 21 min on ten
cores), with their figures compared against the record that the clean run
wrote. ``make checks-fail`` in the same build passed, ``check-powerup-fail``
included (2 min 31 s).

Crosstalk
---------

``make check-crosstalk`` in the build of d879150, whose layouts equal the
final run's (``top14_crosstalk``, 5 min 23 s on three cores), finds no
endpoint under 0 ps with coupling and fails on glitch estimates::

   CHECK crosstalk FAIL 182 misses: 178 x tile clock nets not at double
   spacing; 3 x top clock nets over the glitch bound; top synchronizer net
   _08889_ over the glitch bound

=====  ======  =====  =====  ========  ==========
level  corner  mode   check  quiet ps  coupled ps
=====  ======  =====  =====  ========  ==========
tile   SS      func   setup  +52.1     +14.2
top    SS      func   setup  +67.2     +34.7
flat   SS      func   setup  +53.7     +13.9
tile   FF      func   hold   +15.3     +14.3
top    FF      func   hold   +12.8     +9.5
flat   FF      func   hold   +12.6     +5.5
=====  ======  =====  =====  ========  ==========

The flat setup miss of release 1.3 (-0.5 ps at ``res_ready``) is gone on this
layout. The nets over the bound::

   OVER top clock clknet_0_clk_array_gates44691: peak 0.277 of the supply
   OVER top clock clknet_leaf_72_clk_array_registers44692: peak 0.254
   OVER top clock _08793_: peak 0.251
   OVER top synchronizer _08889_: peak 0.265 of the supply, coupled 0.61 of 13.35 fF

``_08889_`` is the core's copy flag on its way to the APB side's
synchronizer. A glitch caught there makes the APB side see no copy for one
pclk cycle and resend the same configuration, with SYNC at 1 meanwhile. No
layout step was run on these nets, and they stay listed.

Not run
-------

DRC seeds on the new top layout; the tile's mutant seeds; a simulation of
the clock condition of design review C6; a W1C that ends at the first or
second pclk edge after the fall, which the interface allows the reset to
undo and which the design sends at the reset edge.
