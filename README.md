# Rodna-MXU

Rodna-MXU is the complex block-floating-point outer-product matrix unit of a
massive-MIMO baseband cluster, built as an ASAP7 hard macro for 983.04 MHz. A
pass accumulates 1 to 64 rank-1 updates of an 8-element A column (each element
with its own exponent) and a 20-element B row (one shared exponent) into an
8 by 20 array of 24-bit complex accumulators with one exponent per row, and
drains the rows renormalized to 16-bit mantissas with a 6-bit exponent. The
unit is 16 hardened tiles (`mxu_tile`, 2 rows by 5 complex MAC cells each) in
four rows of four, and a top level (`rodna_mxu`) with the skid buffers, issue,
distribution, drain, output FIFO, stall and clock gating, and APB registers.

![Routed top level: the 16 tiles, and the M7 buses over them](doc/images/rodna_mxu.png)

The picture is written by `make top-image` (`flow/rodna_mxu/image.tcl`) from
the routed top of release 1.1, in the working build whose layout equals the
clean run's byte for byte.

## Targets and results

Figures come from release 1.1, the clean `make signoff` of commit f5f1024
with `build/` empty: the tile's sign-off run (`tile_signoff_10`), the top's
(`top_signoff_12`), and the project's own checks that the same make ran on
those layouts, unless a row names another run. The run records are in
`runs/`, the latest in `runs/top_repeaters.rst`. Release 1.0's figures are
in `doc/release.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +69.1 ps tile, +105.2 ps top, +67.6 ps flat | tile_signoff_10; top_signoff_12; check-timing |
| hold at FF | met | +13.3 ps tile, +9.6 ps top, +8.2 ps flat | as above |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_12 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_12; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_10, top_signoff_12 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_10, top_signoff_12 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 604.9 ps over 48,454 registers | check-clock |
| clock skew | 100 ps across all tiles | 61.3 ps window over every register | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 | 390.960 x 355.590 um (1.0995), 139,021 um2, channels 11.88 um | check-floorplan; top_signoff_12 goals |
| tile | square at 58%, at most 4,630 um2 | 68.04 um, 4,629 um2, 58.0% at floorplan | check-floorplan; tile_signoff_10 goals |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_10, top_signoff_12 |
| spare cells | about 1% of each level's cells | tile 192 (1.05%), top 360 (1.11%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 7.1% of 323,702 cells | check-vt |
| idle power | at most 15% of full load | 0.50% (0.882 of 176.1 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.26%, top 1.09% | tile_signoff_10, top_signoff_12 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells | 323,702 (16 x 18,211 + 32,326) | check-vt; check-floorplan |
| DRC | no class beyond a stock block's | tile 0 in 36 of 49 windows (14,177 stock markers); top 0 beyond the stock rules in the default draw (116,435 stock markers) and in seeds 2 to 8 (114,823 to 116,936 each), 897 of 1,440 places together; no V0.M1.AUX.3 in any of the 30 spare groups | tile_signoff_10; top_signoff_12, top11_drc_seed2 to top11_drc_seed8; check-spare-drc |

## Status

**Release 1.1 is commit f5f1024.** It keeps the RTL of the freeze (be27d86)
and the tile of release 1.0, and lays the top out again with its repeaters
and hold buffers taken out at their causes (`runs/top_repeaters.rst`): the
top places 32,326 cells of its own, against 59,502 in release 1.0, of which
5,833 repeaters (31,134) and 4,441 hold buffers (6,067). One `make -j2 signoff
SIGNOFF_FLAGS=--record` in a clean clone of it, with `build/` empty, rebuilt
both levels from RTL to GDS, signed both off, built the hand-off views and
ran every own check and the view check, in 1 h 49 min 30 s:

```
SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
check-views: 0 of 12 sessions failed
```

The release bars of the sign-off command (`signoff run --release`) then
passed at both levels in that same build, on the same layouts
(`tile_release_r11`, 50 min on four cores; `top_release_r11`, 78 min on ten
cores), and compared their figures with the record that the clean run had
just written:

```
SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults
```

On a new machine, the same make in a clean clone of b695754 (release 1.1's
files with later documents and records) passed again at both levels in
1 h 2 min 52 s (`tile_signoff_11`, `top_signoff_13`; the lock check was not
applicable there, as the clone had no lock folder beside it, and passed in
the main checkout). The figures that it recorded equal `runs/signoff.csv`
byte for byte, and its GDS and views equal release 1.1's. The release bars
passed again in that build (`tile_release_r11b`, 29 passed;
`top_release_r11b`, 31 passed, lock and record included).

Release 1.0 is commit 2d0ee90 and stays buildable from it (`doc/release.rst`
keeps its figures).

**Closed in release 1.1.** Top cells and repeaters within the release's
targets (at most 40,000 and 15,500), full-load power at TT 176.1 mW against
179.7 mW and sign-off's power figure 155.09 mW against 158.36 mW, idle power
0.50% of full load, every target of the requirements at both levels and
in flat timing within the frozen outline, the GDS of both levels written
without dates, so that sign-off compares the hand-off manifest too.

**Open or weak.**

- The top's DRC is judged on sampled windows of about 10 um, 288 of the
  die's 1,440 places a draw. On the 1.1 layout the default draw
  (`top_signoff_12`) and seeds 2 to 8, each run alone with its own folder,
  found no marker beyond the stock rules, and together judged 897 of the
  1,440 places (62%); the other 543 have not been through the deck. The
  draws overlap more than independent ones would: places in the north and
  east strips, where much of the top's own logic stands, come up in nearly
  every draw, so each seed adds fewer new places (135 for seed 2, 58 for
  seed 8). Seed 2 ran on the working build of release 1.1, seeds 3 to 8 on a build of the committed
  files on a new machine (`make top-gds`, 5 min 40 s), whose top GDS has the
  sha256 of the hand-off manifest. `make check-spare-drc`, which runs the
  kit's deck on every spare group for the rule that broke there in release
  1.0, passes on this layout (30 of 30 groups, in the clean build).
- The top's nets over the tiles are now buffered for timing and for the
  cells' slew and load limits only. The router would have given 13,710 of
  them edges under 113 ps against switching neighbours. Neither the
  specification nor sign-off sets a noise or crosstalk limit, and no check of
  the project or of sign-off judges crosstalk, so this is not measured.
- Sign-off's extraction reads some leaf clock nets later than the flow's, by
  up to 12 ps at FF. The ECO keeps 12 ps of hold in hand, and the final stage
  pads each endpoint that sign-off read under 5 ps from a list that names the
  run (`flow/rodna_mxu/hold_fix.txt`, one scan link now). A new layout may
  need another entry, as may the reroute lists (`flow/mxu_tile/reroute.txt`,
  and the spare tie nets of the top, which are found by query).
- 4,441 hold buffers remain at the top. Most sit on short links between the
  free-running branch (skid buffers, output FIFO) and the array branch, where
  the derates on the part of the tree that the ends do not share open about
  25 ps at FF. The operand inputs now carry one planned delay cell and one
  buffer each.
- A drain lane shared by each tile column was weighed and not made: with the
  causes above removed the lanes carry 2,067 repeaters, and the shared lane
  would add 2,656 gates and change the top's pipeline
  (`runs/top_repeaters.rst`).
- The tile's control-mutant figure is 12 of 20 at seeds 2 and 3 (bar 14),
  and 15 of 20 at the default draw that sign-off uses. The survivors change
  only whether gated registers see an edge in reset or in idle cycles, or
  the tile's `out_valid` that the top uses only in an assertion. The
  testbench checks each gate's enable rule at every tile and the root gate
  (`make check-gates`), which catches every enable survivor on RTL.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, early sign-off on both
levels, the testbench's gate enable checks and the view check, each with the
case it must fail on, and then prints `N passed, M failed` with the wall
time. The two mutant steps, which spend most of their time in one simulator
build and one proof at a time, run in a lane of their own beside the other
steps. `.ci/run` in a clean clone of commit b27a971, with an empty HOME and no
folder beside the checkout, printed 20 passed, 0 failed, in 484 s (8 min
4 s) on the machine that built the DRC draws of release 1.1, with nothing
else running, within the requirement's aim of 20 minutes. On the earlier
machine it took 1,273 s in a clone of 46d29a6 beside a ten-core sign-off
run, and 907 s in the CI run of the last landing.

| target | what it does |
|---|---|
| `make model`, `make cases` | C model test; regenerate `tests/cases` |
| `make tile-final`, `make top-gds` | one level from RTL to routed GDS |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, the hand-off views, `make checks` and `make check-views`; `make -j2` runs the top's layout beside the tile's sign-off, and `SIGNOFF_FLAGS` passes `--record` or `--release` to the sign-off command |
| `make checks`, `make checks-fail` | the project's own checks, and each one fed a bad input |
| `make check-gates` | the testbench's clock gate enable checks, which run on RTL alone |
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
