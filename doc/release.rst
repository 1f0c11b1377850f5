Releases
========

Release 1.4
-----------

Release 1.4 of Rodna-MXU is commit c791681 and changes the top level alone. A
W1C of STATUS.SAT that ended just before ``preset_n`` fell, or whose transfer
waited behind one in flight, was lost in release 1.3, because the core took no
transfer while it followed the APB reset. The core now applies the SAT clear
of a transfer that reaches it then, and the APB side sends a clear not yet
sent at the first pclk edge at which its logic is in reset
(``runs/sat_clear_reset.rst``, specification section Resets). The tile's RTL,
layout and views are those of release 1.3, byte for byte. The top was laid out
again. One ``make signoff`` in a clean clone with an empty build folder
rebuilt both levels from RTL to GDS, signed both off, built the hand-off
views, and passed every own check and the view check (``tile_signoff_20``,
``top_signoff_20``, 29 min 25 s)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record

The release bars of the sign-off command then passed at both levels in the
same build (``tile_release_r14``, ``top_release_r14``), and ``make checks-fail``
passed there::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

The interface changes only in what an APB reset does to a SAT clear: from the
third clk edge after ``preset_n`` falls the core takes the SAT clear of a
transfer and nothing else, so a W1C that ended before the fall is not lost.
This needs clk to run at its own frequency during the APB reset. The row of
the interface that stated the loss is gone.

==============================  ================  ================  ==================
figure                          release 1.3       release 1.4       runs
==============================  ================  ================  ==================
top's own placed cells          29,197            29,597            make sizes
repeaters                       4,368             4,323             make sizes
hold buffers, top               6,201             6,570             make sizes
top synthesized cells           16,637            16,697            top sign-off
top power, sign-off at TT       124.48 mW         124.75 mW         top_signoff_18, 20
full load at TT                 141.6 mW          141.95 mW         check-power
idle at TT                      0.83 mW (0.58%)   0.87 mW (0.62%)   check-power
top wire length                 753,413 um        754,200 um        top_signoff_18, 20
top setup at SS                 +52.4 ps          +67.4 ps          top_signoff_18, 20
top hold at FF                  +12.5 ps          +12.8 ps          top_signoff_18, 20
tile setup, hold                +54.9, +15.2 ps   +54.9, +15.2 ps   tile_signoff_18, 20
flat setup at SS, hold at FF    +34.5, +8.9 ps    +50.4, +10.0 ps   check-timing
with coupling, top              +10.1, +8.2 ps    +34.7, +9.5 ps    top13, top14_crosstalk
with coupling, tile             +14.2, +14.3 ps   +14.2, +14.3 ps   top13, top14_crosstalk
with coupling, flat             -0.5, +6.8 ps     +13.9, +5.5 ps    top13, top14_crosstalk
clock mean at SS, window        617.3, 57.0 ps    596.3, 47.4 ps    check-clock
IR drop, tile and top           0.29%, 1.06%      0.29%, 1.06%      tile/top sign-off
SLVT share of the unit          6.4%              6.3%              check-vt
unit placed cells               264,093           264,493           check-vt
control mutants, tile and top   15/20, 16/20      15/20, 15/20      tile/top sign-off
==============================  ================  ================  ==================

Known limits of release 1.4:

- Power-up rule: the chip offers its first operand beat no earlier than the
  fourth clk edge after both resets are asserted. When the core's reset ends
  before ``preset_n`` falls, the core can hold a configuration that the APB
  domain sent from its power-up contents until the third clk edge after
  ``preset_n`` falls, so an operand source on ``rst_n`` alone must wait for
  ``preset_n`` too (integration notes). The core cannot tell such a copy from
  the resend after a core reset alone, which it must take, so the rule stays.
  The power-up test offers beats one edge earlier still in orders A and B,
  and passes there.
- A SAT clear that the APB side sends at its first reset edge is held for one
  pclk period, so it is missed when clk is stopped or below about 420 MHz
  during an APB reset alone (design review, C6); stated, not simulated. The
  power-up runs give the core's acknowledge and copy flag a power-up value of
  0, so order C on the netlist tests one of the two outcomes that real
  registers can give. The review's case of a ``preset_n`` pulse at the cells'
  minimum width is covered by construction, not by a test.
- Mutants: at the top, 15 of 20 control mutants are caught by the top-level
  testbench, and the mutant check passes. Two survivors are in the APB reset
  logic: ``u_apb_reset_sync.reset_n`` stuck at 1 in the logic of
  ``u_apb_regs.request``, which the SAT clear run kills (710 failed checks),
  and ``u_apb_pin_reset_sync.assert_stage`` stuck at 1, which the power-up
  test kills in orders A, B and D. Both were shown by hand on copies of the
  RTL and are not part of CI. The tile's control mutants are 15 of 20 at the
  default draw; seeds were not run.
- ``make check-crosstalk`` (not part of ``make signoff``) fails on this layout
  (``top14_crosstalk``) on glitch estimates alone: no endpoint is under 0 ps
  with coupling at any level or mode. Three top clock nets estimate a peak
  of 0.251 to 0.277 of the supply against 0.25 (one in release 1.3), and the
  input of the APB side's copy flag synchronizer (``_08889_``) 0.265. The
  tile's 178 leaf clock nets keep the default spacing (highest estimate
  0.196). No layout step was run on these.
- DRC on the top of this layout is judged on the default draw, 224 of the
  die's 1,120 windows (``top_signoff_20``); no seed was run on it. The two markers found
  on the first layouts of releases 1.3 and 1.4 were single short M1 pieces,
  and the places not yet judged may hold more of them. The tile's GDS is
  release 1.3's, and its draws stand.
- Margins: +67.4 ps of setup at the top and +54.9 ps in the tile; hold +12.8
  and +15.2 ps. The top places 6,570 hold buffers of its 29,597 cells.
- The top's layout follows small changes of the tile's timing views
  (``top_slack_3`` of release 1.3).
- The kit's missing LVS and antenna decks and the single set of extraction
  rules are as for release 1.0 below.

Release 1.3
-----------

Release 1.3 of Rodna-MXU is commit c412ce0. It sets ``MAC_COLS`` to 4, the
8 by 16 array of the requirements with a 261-bit B beat, a 518-bit result row
and ID 0x524D0104, and mends the configuration crossing at power-up: the core
now follows the APB domain's reset and takes no configuration from the third
clk edge after ``preset_n`` falls until that reset has ended, so a transfer
that the APB side sends from its power-up contents is never used
(``runs/array_powerup.rst``). Both levels were laid out again. One
``make signoff`` in a clean clone of that commit, with an empty build folder,
rebuilt both levels from RTL to GDS, signed both off, built the hand-off views,
and passed every own check and the view check (``tile_signoff_18``,
``top_signoff_18``, 33 min 26 s)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record

The release bars of the sign-off command then passed at both levels in the
same build (``tile_release_r13``, ``top_release_r13``)::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

``make check-crosstalk`` on the same layouts fails on one flat endpoint at
-0.5 ps, one top clock net over the glitch bound and the tile's leaf clock
nets, listed below.

The interface changes with the array: ``opb_data`` is 261 bits and
``res_data`` 518, and ID reads 0x524D0104. The first operand beat after
power-up comes no earlier than the fourth clk edge after both resets are
asserted, and an APB reset now puts the reset values of ENABLE and PASS_LEN
into the core while it is asserted, not after it.

==============================  ================  ================  ==================
figure                          release 1.2       release 1.3       runs
==============================  ================  ================  ==================
array                           8 by 20           8 by 16           
top outline                     390.960 x         349.488 x         top_signoff_15, 18
                                355.590 um        317.520 um
tile side                       68.040 um         60.750 um         tile_signoff_14, 18
top's own placed cells          36,035            29,197            make sizes
repeaters                       6,482             4,368             make sizes
hold buffers, top               7,468             6,201             make sizes
tile's placed cells             18,820            14,681            check-vt
top power, sign-off at TT       158.21 mW         124.48 mW         top_signoff_15, 18
full load at TT                 179.6 mW          141.6 mW          check-power
idle at TT                      0.86 mW (0.48%)   0.83 mW (0.58%)   check-power
top wire length                 1,004,090 um      753,413 um        top_signoff_15, 18
top setup at SS                 +55.1 ps          +52.4 ps          top_signoff_15, 18
top hold at FF                  +12.2 ps          +12.5 ps          top_signoff_15, 18
tile setup, hold                +54.6, +15.3 ps   +54.9, +15.2 ps   tile_signoff_14, 18
flat setup at SS, hold at FF    +38.3, +5.8 ps    +34.5, +8.9 ps    check-timing
with coupling, top              +25.9, +8.4 ps    +10.1, +8.2 ps    check-crosstalk
with coupling, tile             +14.2, +14.5 ps   +14.2, +14.3 ps   check-crosstalk
with coupling, flat             +10.1, +6.9 ps    -0.5, +6.8 ps     check-crosstalk
clock mean at SS, window        592.4, 47.0 ps    617.3, 57.0 ps    check-clock
IR drop, tile and top           0.31%, 1.11%      0.29%, 1.06%      tile/top sign-off
SLVT share of the unit          5.2%              6.4%              check-vt
unit placed cells               337,155           264,093           check-vt
control mutants, tile and top   15/20, 16/20      15/20, 16/20      tile/top sign-off
==============================  ================  ================  ==================

Known limits of release 1.3:

- Power-up rule: the chip offers its first operand beat no earlier than the
  fourth clk edge after both resets are asserted. When the core's reset ends
  before ``preset_n`` falls, the core can hold a configuration that the APB
  domain sent from its power-up contents until the third clk edge after
  ``preset_n`` falls, so an operand source on ``rst_n`` alone must wait for
  ``preset_n`` too (integration notes). The core cannot tell such a copy from
  the resend after a core reset alone, which it must take, so the rule stays.
  The power-up test offers beats one edge earlier still in orders A and B,
  and passes there.
- A W1C of SAT that ends at the last pclk edge before ``preset_n`` falls can be
  lost (interface, Requests that meet); it is stated, not simulated. The
  review's case of a ``preset_n`` pulse at the cells' minimum width is covered by
  construction (one pair of catch flops decides for both domains), not by a
  test.
- Mutants: at the top, ``u_apb_pin_reset_sync.assert_stage`` stuck at 1 survives
  the top-level testbench; sign-off's mutant check passes at 16 of 20 control
  mutants. The project's power-up test kills it in orders A, B and D (run by
  hand on a copy of the test that holds the flop at 1; not part of CI). The
  tile's control mutants are 15 of 20 at the default draw; seeds were not run.
- ``make check-crosstalk`` (not part of ``make signoff``) fails on this layout
  (``top13_crosstalk``). Flat setup at SS with coupling reads -0.5 ps at one
  endpoint, ``res_ready`` to the output FIFO's ``count[1]``, against the
  specification's floor of 0 ps; the top alone reads +10.1 ps and the tile
  +14.2 ps. The path carries four hold buffers, because its launch reference
  at the port is clocked 87 ps later than the FIFO register with the derates,
  and no layout step was run on it. One top clock net
  (``clknet_3_1_0_clk_array_registers45463``) estimates a peak glitch of 0.251
  of the supply against 0.25 (eight nets were over in release 1.2), and the
  tile's 178 leaf clock nets keep the default spacing (highest estimate
  0.196). The router's coupling model moves no clock edge.
- DRC on the top of this layout is judged on three draws of 224 windows,
  the default draw (``top_signoff_18``, again in ``top_release_r13``) and
  seeds 2 and 3 on the working build, whose GDS equals the clean run's
  (``top13_drc_seed2``, ``top13_drc_seed3``): no marker beyond the stock
  rules, 417 of the die's 1,120 places together (37%). Seed runs started on
  earlier layouts of this release were stopped when the layout changed. The
  two markers found on earlier layouts were single short M1 pieces, and the
  places not yet judged may hold more of them.
- Margins: +52.4 ps of setup at the top and +54.9 ps in the tile (release
  1.2: +55.1 and +54.6); hold +12.5 and +15.2 ps. The top places 6,201 hold
  buffers of its 29,197 cells.
- The top's layout follows small changes of the tile's timing views (the
  tile's reroute of one net moved the top's placement; ``top_slack_3``).
- The kit's missing LVS and antenna decks and the single set of extraction
  rules are as for release 1.0 below.

Release 1.2
-----------

Release 1.2 of Rodna-MXU is commit f2cd67c. It keeps the RTL of the freeze
(be27d86), lays both levels out again with a flow that times with the
router's coupling model at every step, routes the top's glitch-sensitive nets
at double spacing, and pads hold on OpenROAD's extraction, the engine that
sign-off uses, in place of release 1.1's hand list (``runs/top_crosstalk.rst``).
One ``make signoff`` in a clean clone of that commit, with an empty build
folder, rebuilt both levels from RTL to GDS, signed both off, built the
hand-off views, and passed every own check and the view check
(``tile_signoff_14``, ``top_signoff_15``, 1 h 2 min 14 s)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record

The release bars of the sign-off command then passed at both levels in the
same build (``tile_release_r12``, ``top_release_r12``)::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

``make check-crosstalk`` on the same layouts fails, and its misses are the
known limits below: no endpoint is below 0 ps with coupling at any level or
mode, but the tile's leaf clock nets are not at double spacing and eight of
the top's clock nets estimate a glitch over the bound.

==============================  ================  ================  ==================
figure                          release 1.1       release 1.2       runs
==============================  ================  ================  ==================
top's own placed cells          32,326            36,035            make sizes
repeaters                       5,833             6,482             make sizes
hold buffers, top               4,441             7,468             make sizes
tile's placed cells             18,211            18,820            check-vt
top power, sign-off at TT       155.09 mW         158.21 mW         top_signoff_12, 15
full load at TT                 176.1 mW          179.6 mW          check-power
idle at TT                      0.88 mW (0.50%)   0.86 mW (0.48%)   check-power
top wire length                 1,003,170 um      1,004,090 um      top_signoff_12, 15
top setup at SS                 +105.2 ps         +55.1 ps          top_signoff_12, 15
top hold at FF                  +9.6 ps           +12.2 ps          top_signoff_12, 15
tile setup, hold                +69.1, +13.3 ps   +54.6, +15.3 ps   tile_signoff_10, 14
flat setup at SS, hold at FF    +67.6, +8.2 ps    +38.3, +5.8 ps    check-timing
with coupling, top              -71.8, -8.8 ps    +25.9, +8.4 ps    check-crosstalk
with coupling, tile             -5.7, -5.1 ps     +14.2, +14.5 ps   check-crosstalk
with coupling, flat             -60.7, -3.7 ps    +10.1, +6.9 ps    check-crosstalk
clock mean at SS, window        604.9, 61.3 ps    592.4, 47.0 ps    check-clock
IR drop, tile and top           0.26%, 1.09%      0.31%, 1.11%      tile/top sign-off
SLVT share of the unit          7.1%              5.2%              check-vt
unit placed cells               323,702           337,155           check-vt
control mutants, tile and top   15/20, 16/20      15/20, 16/20      tile/top sign-off
==============================  ================  ================  ==================

Known limits of release 1.2:

- Glitch bound: eight of the top's 675 clock nets estimate a peak glitch of
  0.254 to 0.309 of the supply, against the specification's 0.25 with every
  aggressor switching at once in the same direction. They are upper nets of
  the trees, 5.6 to 28.7 fF, at double spacing; 0.01 to 0.28 of their
  capacitance couples to shapes of no net (the supply grid, and the tiles'
  abstract), which the estimate counts as switching, and 0.28 to 0.77 to
  other nets, on the same layer or crossing it; how much of it crosses, which
  spacing does not reach, was not measured. The router has no shields;
  stronger drivers or shorter nets were not tried. In release 1.1
  three clock nets and one synchronizer input were over.
- The tile's leaf clock nets (257 of its 267 glitch-sensitive nets) keep the
  default spacing; their highest estimate is 0.215 of the supply, within the
  bound. Double spacing in the tile (trials xt2 to xt4) changed its timing
  views, and the top laid out on them then missed by 7.2 ps with coupling on
  one path from ``res_ready`` to the output FIFO's clock gate; three attempts
  at that path failed (``runs/top_crosstalk.rst``). ``make check-crosstalk``
  fails on these 265 nets and on nothing else.
- The router's coupling model moves data edges only: the clock nets' delta
  delay reads 0.0 ps at every level, so crosstalk on the clock network is
  judged by the glitch bound alone. The check leaves out couplings from the
  top's wires to the tiles' own wires (the top is extracted over the tiles'
  abstract), couplings at the ports, and the TT corner. Sign-off's routing
  check holds nets with a non-default rule to the LEF's spacing, so double
  spacing is the router's rule, checked by no one else; the router wrote
  836 um of those nets' wire near pins as taper at the top.
- The margins are smaller than release 1.1's, since repair now closes the
  coupled slack: sign-off reads +55.1 ps of setup at the top (+105.2 ps
  in 1.1) and +54.6 ps in the tile (+69.1 ps). Hold buffers rose to
  7,468 at the top (4,441) and 1,189 in each tile (731); the top places
  36,035 cells of its own (at most 40,000) and 6,482 repeaters (at most
  15,500).
- The top's layout follows small changes of the tile's timing views: routing
  the tile's spare tie nets again moved its views by about 0.02 ps, and the
  top, laid out again on them with the same synthesized netlist, came out
  with another placement (worst coupled setup 25.9 ps against 78.6 ps).
- The top's DRC on the 1.2 layout is judged on three draws of 288 windows:
  the default draw (``top_signoff_15``, and again in ``top_release_r12``), seed 2
  (``top12_drc_seed2``) and seed 3 (``top12_drc_seed3b``), the seeds on the working
  build, whose GDS equals the clean run's. They found no marker beyond the
  stock rules and together judged 549 of the die's 1,440 places (38%). The
  release asks for four further seeds on a new layout; seeds 4 and 5 were
  not run in this session (a first run of seed 3 on two cores beside the
  clean run was stopped at 127 of its 288 windows and run again on six).
  ``make check-spare-drc`` (not part of ``make signoff``) was not run on this
  layout.
- The reroute lists grew by three nets on this layout (``flow/mxu_tile/reroute.txt``,
  ``flow/rodna_mxu/reroute.txt``), each found by a failed sign-off DRC and
  named with its run; the tile's spare tie nets are now found by query, as
  the top's are. A new layout may need new entries.
- A drain lane shared by each tile column was weighed in release 1.1 and not
  made. Once repair timed with the coupling model, every class of net met the
  floor, so it was not taken up again.
- The tile's control-mutant figure was 12 of 20 at seeds 2 and 3 (bar 14) on
  release 1.1, with the same RTL, and is 15 of 20 at the default draw that
  sign-off uses (``tile_signoff_14``); the seeds were not run again. The survivors change
  only whether gated registers see an edge in reset or in idle cycles, or
  the tile's ``out_valid`` that the top uses only in an assertion. The
  testbench checks each gate's enable rule at every tile and the root gate
  (``make check-gates``), which catches every enable survivor on RTL.
- The kit's missing LVS and antenna decks and the single set of extraction
  rules are as for release 1.0 below.

Release 1.1
-----------

Release 1.1 of Rodna-MXU is commit f5f1024. It keeps the RTL of the freeze
(be27d86) and the tile of release 1.0, and lays the top out again with its
repeaters and hold buffers taken out at their causes (``runs/top_repeaters.rst``).
One ``make signoff`` in a clean clone of that commit, with an empty build
folder, rebuilt both levels from RTL to GDS, signed both off, built the
hand-off views, and passed every own check and the view check
(``tile_signoff_10``, ``top_signoff_12``, 1 h 49 min 30 s)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record

The release bars of the sign-off command then passed at both levels in the
same build, on the same layouts (``tile_release_r11``, ``top_release_r11``),
with their figures compared against the record that the clean run wrote::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

On a new machine, the same make in a clean clone of b695754 (release 1.1's
files with later documents and records) passed again at both levels
(``tile_signoff_11``, ``top_signoff_13``, 1 h 2 min 52 s), with the lock
check not applicable there and passed in the main checkout. Its recorded
figures, GDS and views equal release 1.1's, and the release bars passed
again in that build (``tile_release_r11b``: 29 passed; ``top_release_r11b``:
31 passed).

==============================  ================  ================  ==================
figure                          release 1.0       release 1.1       runs
==============================  ================  ================  ==================
top's own placed cells          59,502            32,326            make sizes
repeaters                       31,134            5,833             make sizes
hold buffers                    6,067             4,441             make sizes
top power, sign-off at TT       158.36 mW         155.09 mW         top_signoff_11, 12
full load at TT                 179.7 mW          176.1 mW          check-power
idle at TT                      1.62 mW (0.90%)   0.88 mW (0.50%)   check-power
top wire length                 1,101,540 um      1,003,170 um      top_signoff_11, 12
top setup at SS                 +45.1 ps          +105.2 ps         top_signoff_11, 12
top hold at FF                  +5.8 ps           +9.6 ps           top_signoff_11, 12
flat setup at SS, hold at FF    +46.3, +5.8 ps    +67.6, +8.2 ps    check-timing
clock mean at SS, window        589.6, 86.4 ps    604.9, 61.3 ps    check-clock
top IR drop                     1.09%             1.09%             top_signoff_11, 12
SLVT share of the unit          8.1%              7.1%              check-vt
unit placed cells               350,878           323,702           check-vt
mutants caught, top             30 of 30, 16/20   30 of 30, 16/20   top_signoff_11, 12
==============================  ================  ================  ==================

The tile's figures are those of release 1.0 (setup +69.1 ps, hold +13.3 ps,
IR 0.26%, mutants 30 of 30 and 15 of 20). Its layout is the same, and only
its GDS is now written without dates, which lets sign-off compare the
hand-off manifest of both levels.

Known limits of release 1.1:

- The top's DRC is judged on sampled windows of about 10 um, 288 of the
  die's 1,440 places a draw. The default draw of ``top_signoff_12``
  (116,435 stock markers) and seeds 2 to 8, each run alone
  (``top11_drc_seed2`` to ``top11_drc_seed8``, 114,823 to 116,936 stock
  markers each), found no marker beyond the stock rules, and together judged
  897 of the 1,440 places (62%, against 714 in release 1.0's five draws).
  The other 543 places have not been through the deck. ``make
  check-spare-drc`` passes on all 30 spare groups.
- The top's nets over the tiles are buffered for timing and the cells' slew
  and load limits only. No check judges crosstalk, and none is asked for.
- Sign-off's extraction reads some leaf clock nets up to 12 ps later than the
  flow's at FF. The final stage pads the endpoints that sign-off read under
  5 ps of hold from a list (``flow/rodna_mxu/hold_fix.txt``), and a new
  layout may need another entry.
- The tile's control mutants, the kit's missing LVS and antenna decks and
  the single set of extraction rules are as for release 1.0 below.

Release 1.0
-----------

Release 1.0 of Rodna-MXU is commit 2d0ee90. It is the hard macro
``rodna_mxu`` with its 16 placements of the tile ``mxu_tile``, on the RTL of
the freeze (be27d86). One ``make signoff`` in a clean clone of that commit,
with an empty build folder, rebuilt both levels from RTL to GDS, signed both
off, built the hand-off views, and passed every own check and the view check
(``tile_signoff_9``, ``top_signoff_11``, 2 h 0 min 38 s)::

   SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), so it did
not compare them with the record; of its 33 figures only the top's wire
length moved, by about 10 um.

The release bars of the sign-off command passed at both levels on the same
layouts, with the same sign-off configuration and views, in the clean build
of bb6792f (``tile_release``; ``top_release_clean``, once that build's final
stage had been rebuilt with the spare tie nets routed again; its DEF equals
the release's byte for byte)::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

Contents
~~~~~~~~

===========================  ==================================================
item                         where
===========================  ==================================================
specification and model      ``doc/spec.rst``, ``model/``
interface                    ``doc/interface.rst``
RTL and testbench            ``rtl/``, ``tb/``
constraints by mode          ``constraints/``
layout scripts               ``flow/``, with the tool bindings in ``tools/``
sign-off configuration       ``signoff/``
hand-off views               ``views/`` (LEF, Liberty at SS, TT and FF, SDC),
                             and ``make views`` for the GDS, netlists and SPEF
integration notes            ``doc/integration.rst``
run records                  ``runs/``
===========================  ==================================================

Results
~~~~~~~

The figures come from the clean run of the release: the two sign-off runs
(``tile_signoff_9``, ``top_signoff_11``) and the project's own checks that
the same ``make signoff`` ran on their layouts.

================================  ============================  =============================  ==================
target                            required                      measured                       run
================================  ============================  =============================  ==================
clock at SS, 5% OCV               983.04 MHz (1,017.25 ps)      setup +69.1 ps tile,           tile_signoff_9,
                                                                +45.1 ps top, +46.3 ps flat    top_signoff_11,
                                                                                               check-timing
hold at FF                        met                           +13.3 ps tile, +5.8 ps top,    as above
                                                                +5.8 ps flat
clock insertion at SS             595 ps mean, within 30 ps     589.6 ps                       check-clock
clock window at SS                100 ps                        86.4 ps over 48,469 registers  check-clock
static IR drop                    tile 1.0%, top 1.5%           tile 0.26%, top 1.09%          tile_signoff_9,
                                                                                               top_signoff_11
idle power                        at most 15% of full load      0.90% (1.62 of 179.7 mW)       check-power
SLVT share                        at most 32% of cells          8.1% of 350,878                check-vt
pass rate                         72 cycles a 64-update pass    72 cycles                      bench
stall bound                       4 cycles                      1 cycle                        bench
top outline                       at most 139,022 um2           139,021 um2                    top_signoff_11 goals
tile outline                      at most 4,630 um2             4,629 um2                      tile_signoff_9
                                                                                               goals
mutants caught, tile              85% all, 70% control          30 of 30, 15 of 20             tile_signoff_9
mutants caught, top               85% all, 70% control          30 of 30, 16 of 20             top_signoff_11
DRC                               no class beyond a stock       tile 0 in 36 of 49 windows,    tile_signoff_9,
                                  block's                       top 0 in five draws of 288,    top_signoff_11,
                                                                714 of 1,440 places together,  top_drc_seed2-5,
                                                                spare groups 0 of 45           check-spare-drc
================================  ============================  =============================  ==================

Known limits
~~~~~~~~~~~~

The tile's control mutants reach 15 of 20 at the default draw, above the bar
of 14, but 12 of 20 at the second and third draws. The survivors change only
whether gated registers see an edge in reset or in idle cycles, or the tile's
``out_valid``, which the top uses only in an assertion. The testbench checks
every gate's enable rule at every tile and at the root gate (``make
check-gates``), and it catches these changes on RTL, but sign-off's mutant
check cannot use those checks, because they read signals inside the design.

The top's DRC is judged on sampled windows of about 10 um, 288 of 1,440 in a
run. Five draws were judged on the release layout, the default one in
``top_signoff_11`` and seeds 2 to 5 alone (``top_drc_seed2`` to
``top_drc_seed5``), with no marker beyond the stock rules. The draws overlap,
so together they judged 714 of the 1,440 places, about half of the die; the
other half has not been run through the deck. ``make check-spare-drc`` adds
the kit's deck on every spare group, for the rule that broke there. The tile
is judged on 36 of its 49 windows.

The kit has no LVS deck and no antenna rules. Sign-off traces the GDS's metal
and vias to the cells' pins and extracts no device, and it does not judge
antennas.

The kit has one set of extraction rules, so one SPEF serves every corner.

The hold margin at the top is small (+5.8 ps at FF), and the flow's
ECO keeps 12 ps of hold and 38 ps of setup in hand, because sign-off and the
flow pick different registers at the mean clock arrival for the port budgets
and read port paths up to 20 ps apart.

One net of the tile, and one net and the 45 spare tie nets of the top, are
routed again from M2 up by a list in the final stage, after the kit's deck
or sign-off found a fault on the router's short M1 pieces there
(``flow/mxu_tile/reroute.txt``, ``flow/rodna_mxu/reroute.txt``). A new
layout may need another entry.

The GDS carries the date on which it was streamed, so its checksum in
``views/manifest.txt`` changes with every build, and the manifest is not
compared by sign-off. The LEF, Liberty and SDC views are.

The unit has 350,878 placed cells, about 19% below the requirement's
estimate of 432,000, with ``MAC_COLS`` at 5, the largest value of its range.
Nothing was added to reach the estimate.
