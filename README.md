# Rodna-MXU

Rodna-MXU is the complex block-floating-point outer-product matrix unit of a
massive-MIMO baseband cluster, built as an ASAP7 hard macro for 983.04 MHz. A
pass accumulates 1 to 64 rank-1 updates of an 8-element A column (each element
with its own exponent) and a 16-element B row (one shared exponent) into an
8 by 16 array of 24-bit complex accumulators with one exponent per row, and
drains the rows renormalized to 16-bit mantissas with a 6-bit exponent. The
unit is 16 hardened tiles (`mxu_tile`, 2 rows by 4 complex MAC cells each) in
four rows of four, and a top level (`rodna_mxu`) with the skid buffers, issue,
distribution, drain, output FIFO, stall and clock gating, and APB registers.

![Routed top level: the 16 tiles, and the M7 buses over them](doc/images/rodna_mxu.png)

The picture is written by `make top-image` (`flow/rodna_mxu/image.tcl`) from
the routed top of release 1.3, in the working build whose GDS equals the
clean run's byte for byte.

## Targets and results

Figures come from release 1.3, the clean `make signoff` of commit c412ce0
with `build/` empty: the tile's sign-off run (`tile_signoff_18`), the top's
(`top_signoff_18`), and the project's own checks that the same make ran on
those layouts, unless a row names another run. The run records are in
`runs/`, the latest in `runs/array_powerup.rst`. The figures of earlier
releases are in `doc/release.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +54.9 ps tile, +52.4 ps top, +34.5 ps flat | tile_signoff_18; top_signoff_18; check-timing |
| hold at FF | met | +15.2 ps tile, +12.5 ps top, +8.9 ps flat | as above |
| crosstalk, with switching neighbours (specification, Signal integrity) | no endpoint under 0 ps at SS setup and FF hold, each level and flat, both modes | setup tile +14.2 ps, top +10.1 ps, flat -0.5 ps (one endpoint, listed below); hold tile +14.3 ps, top +8.2 ps, flat +6.8 ps | top13_crosstalk |
| glitch-sensitive nets | double spacing; estimated peak at most 0.25 of the supply | top: all 597 clock nets at double spacing, 1 over (0.251); tile: 10 of 188 at double spacing, highest 0.196 | top13_crosstalk |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_18 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_18; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_18, top_signoff_18 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_18, top_signoff_18 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 617.3 ps over 39,118 registers | check-clock |
| clock skew | 100 ps across all tiles | 57.0 ps window over every register | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 (frozen outline) | 349.488 x 317.520 um (1.1007), 110,969 um2, channels 11.83 x 11.88 um | check-floorplan; top_signoff_18 goals |
| tile | square at 58%, at most 4,630 um2 (frozen outline) | 60.750 um, 3,691 um2, 57.6% at floorplan | check-floorplan; tile_signoff_18 goals |
| array | 8 by 16, B beat 261 bits, result 518 bits | `MAC_COLS` = 4, `opb_data` 261 and `res_data` 518 bits, ID 0x524D0104 | check-views; bench |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_18, top_signoff_18 |
| spare cells | about 1% of each level's cells | tile 144 (0.98%), top 360 (1.23%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 6.4% of 264,093 cells | check-vt |
| idle power | at most 15% of full load | 0.58% (0.825 of 141.6 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.29%, top 1.06% | tile_signoff_18, top_signoff_18 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells (an estimate) | 264,093 (16 x 14,681 + 29,197), no logic added to reach a size | check-vt; make sizes |
| DRC | no class beyond a stock block's | tile 0 beyond the stock rules in 36 of 49 windows (10,706 stock markers); top 0 beyond the stock rules in the default draw (92,866 stock markers) and in seeds 2 and 3 (92,325 and 94,098), 224 of the 1,120 windows each, 417 places together | tile_signoff_18; top_signoff_18, top13_drc_seed2, top13_drc_seed3 |

## Status

**Release 1.3 is commit c412ce0.** It brings the array to the 8 by 16 of the
requirements (`MAC_COLS` = 4, a 261-bit B beat and a 518-bit result row, ID
0x524D0104), and mends a power-up fault of the configuration crossing: an
APB domain whose reset synchronizer powered up released could send its
power-up CTRL and PASS_LEN before its reset acted, and a core already out of
reset ran passes on them. The core now follows the APB domain's reset through
two synchronizers of its own and takes no configuration from the third clk
edge after `preset_n` falls until that reset has ended (`runs/array_powerup.rst`,
specification section Resets). Both levels were laid out again on the smaller
tile. One `make -j2 signoff SIGNOFF_FLAGS=--record` in a clean clone of
c412ce0, with `build/` empty, rebuilt both levels from RTL to GDS, signed both
off, built the hand-off views and ran every own check and the view check, in
33 min 26 s:

```
SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
check-views: 0 of 12 sessions failed
```

The release bars of the sign-off command (`signoff run --release`) then
passed at both levels in that same build, on the same layouts, with the lock
folder beside the clone and their figures compared with the record that the
clean run had just written (`tile_release_r13`, 15 min on four cores;
`top_release_r13`, 30 min on eight cores, beside the crosstalk check):

```
SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults
```

`make check-crosstalk` on the same layouts (`top13_crosstalk`) fails, with
its misses listed below. `make check-spare-drc` passes on them (no
V0.M1.AUX.3 in the top's 30 spare groups).

Three earlier clean runs of this release each stopped on one finding, fixed
at its cause before the next: one DRC marker at the top (`top_signoff_16`)
and one in the tile (`tile_signoff_17`), both V0.M1.AUX.3 on a short M1 piece
that the router left between two vias, now in the reroute lists with their
runs; and the tile's spare share at 1.30% against the check's 1.3%
(`tile_signoff_16`), now 12 groups in a 4 by 3 grid. The layouts of the
final run equal the working build's byte for byte.

The unit is smaller than the requirement's estimate: 264,093 placed cells
(16 tiles of 14,681 and a top of 29,197) against about 432,000, with nothing
added to reach a size. The outline is 349.488 x 317.520 um, within the
outline frozen at RTL freeze, whose goals are upper bounds.

The commits after c412ce0 change only documents, run records and the group
count that one CI check of the floorplan check expects (a877e9e).

The reroute lists of release 1.2 name nets of that netlist, and stay in the
tree as `flow/mxu_tile/reroute_1_2.txt` and `flow/rodna_mxu/reroute_1_2.txt`,
read by no build; they run at commit f2cd67c. Releases 1.2 (f2cd67c), 1.1
(f5f1024) and 1.0 (2d0ee90) stay buildable from their commits, and
`doc/release.rst` keeps their figures.

**Closed in release 1.3.** The array width of the requirements, with the
vectors regenerated by `make cases` (their checksums equal the lock's). No
pass starts on a configuration from an APB domain not yet reset, whatever
the order and length of the two resets: `make check-reset` runs the power-up
test in four orders at two power-up lengths, and the four-state reset run in
order A, on RTL and netlist. Orders A and B failed at both lengths on the RTL
before the mend. A review of the change by reading found two faults in its
first version, fixed before the layout (design review). The interface and
specification state seven behaviours that they had left wrong or open (SYNC
and ready after a short core reset, which writes start a transfer, SAT after
a W1C, when a write takes effect, STATUS writes, STATUS after an APB reset,
`res_valid` holding).

**Open or weak.**

- Power-up rule: the chip offers its first operand beat no earlier than the
  fourth clk edge after both resets are asserted. When the core's reset ends
  before `preset_n` falls, the core can hold a configuration that the APB
  domain sent from its power-up contents until the third clk edge after
  `preset_n` falls, so an operand source on `rst_n` alone must wait for
  `preset_n` too (integration notes). The core cannot tell such a copy from
  the resend after a core reset alone, which it must take, so the rule stays.
  The power-up test offers beats one edge earlier still in orders A and B,
  and passes there.
- A W1C of SAT that ends at the last pclk edge before `preset_n` falls can be
  lost (interface, Requests that meet); it is stated, not simulated. The
  review's case of a `preset_n` pulse at the cells' minimum width is covered by
  construction (one pair of catch flops decides for both domains), not by a
  test.
- Mutants: at the top, `u_apb_pin_reset_sync.assert_stage` stuck at 1 survives
  the top-level testbench; sign-off's mutant check passes at 16 of 20 control
  mutants. The project's power-up test kills it in orders A, B and D (run by
  hand on a copy of the test that holds the flop at 1; not part of CI). The
  tile's control mutants are 15 of 20 at the default draw; seeds were not run.
- `make check-crosstalk` (not part of `make signoff`) fails on this layout
  (`top13_crosstalk`). Flat setup at SS with coupling reads -0.5 ps at one
  endpoint, `res_ready` to the output FIFO's `count[1]`, against the
  specification's floor of 0 ps; the top alone reads +10.1 ps and the tile
  +14.2 ps. The path carries four hold buffers, because its launch reference
  at the port is clocked 87 ps later than the FIFO register with the derates,
  and no layout step was run on it. One top clock net
  (`clknet_3_1_0_clk_array_registers45463`) estimates a peak glitch of 0.251
  of the supply against 0.25 (eight nets were over in release 1.2), and the
  tile's 178 leaf clock nets keep the default spacing (highest estimate
  0.196). The router's coupling model moves no clock edge.
- DRC on the top of this layout is judged on three draws of 224 windows,
  the default draw (`top_signoff_18`, again in `top_release_r13`) and seeds 2
  and 3 on the working build, whose GDS equals the clean run's
  (`top13_drc_seed2`, `top13_drc_seed3`): no marker beyond the stock rules,
  417 of the die's 1,120 places together (37%). Seed runs started on earlier
  layouts of this release were stopped when the layout changed. The two
  markers found on earlier layouts were single short M1 pieces, and the
  places not yet judged may hold more of them.
- Margins: +52.4 ps of setup at the top and +54.9 ps in the tile (release
  1.2: +55.1 and +54.6); hold +12.5 and +15.2 ps. The top places 6,201 hold
  buffers of its 29,197 cells.
- The top's layout follows small changes of the tile's timing views (the
  tile's reroute of one net moved the top's placement; `top_slack_3`).

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, early sign-off on both
levels, the testbench's gate enable checks and the view check, each with the
case it must fail on, and then prints `N passed, M failed` with the wall
time. The two mutant steps, which spend most of their time in one simulator
build and one proof at a time, run in a lane of their own beside the other
steps. `.ci/run` in a clean clone of commit a877e9e (release 1.3's flow and
checks, with its documents), with an empty HOME and no folder beside the
checkout, printed 20 passed, 0 failed, in 349 s (5 min 49 s) with nothing
else running, within the requirement's aim of 20 minutes. A run in a
clone of aa28b73 had failed one step, the tile's floorplan check fed a tile
that has lost a spare group, which still expected 15 of 16 groups.

| target | what it does |
|---|---|
| `make model`, `make cases` | C model test; regenerate `tests/cases` |
| `make tile-final`, `make top-gds` | one level from RTL to routed GDS |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, the hand-off views, `make checks` and `make check-views`; `make -j2` runs the top's layout beside the tile's sign-off, and `SIGNOFF_FLAGS` passes `--record` or `--release` to the sign-off command |
| `make checks`, `make checks-fail` | the project's own checks, and each one fed a bad input |
| `make check-gates` | the testbench's clock gate enable checks, which run on RTL alone |
| `make check-crosstalk`, `make check-crosstalk-fail` | setup at SS and hold at FF in both modes at the tile, the top and flat, with and without the router's coupling model, the delta delay by class of net and the glitch-sensitive nets; and the same fed a 700 ps clock and a missing session; not part of `make signoff` |
| `make views`, `make check-views` | hand-off views of both levels into `build/views/`, with LEF, Liberty and SDC copied into `views/`; the views read back at every corner |
| `make sizes` | the top's placed cells by kind and by the units that its repeaters join, then the eight largest classes of repeaters and of hold buffers by step, cell, net and routed wire |

`build/` should be a link to a folder outside the checkout. The project needs
the installed `signoff` command for sign-off, the tools listed in
`tools/README.rst` for synthesis, layout, simulation and equivalence, and
OpenROAD, OpenSTA, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, release note |
| `rtl/`, `tb/` | RTL, one module a file, and the top-level testbench |
| `model/`, `tests/` | C reference model, its vector cases and own harnesses |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | everything tied to the tool set, with versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | hand-off LEF, Liberty and SDC of both levels, and a manifest of the rest |
| `runs/` | run table and run records |
