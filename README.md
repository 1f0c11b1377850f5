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
the routed top of release 1.0, in the build of its clean run (commit
2d0ee90).

## Targets and results

Figures come from release 1.0, the clean `make signoff` of commit 2d0ee90
with `build/` empty: the tile's sign-off run (`tile_signoff_9`), the top's
(`top_signoff_11`), and the project's own checks that the same make ran on
those layouts, unless a row names another run. The run records are in
`runs/`, the latest in `runs/release_1_0.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +69.1 ps tile, +45.1 ps top, +46.3 ps flat | tile_signoff_9; top_signoff_11; check-timing |
| hold at FF | met | +13.3 ps tile, +5.8 ps top, +5.8 ps flat | as above |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_11 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_11; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_9, top_signoff_11 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_9, top_signoff_11 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 589.6 ps over 48,469 registers | check-clock |
| clock skew | 100 ps across all tiles | 86.4 ps window over every register | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 | 390.960 x 355.590 um (1.0995), 139,021 um2, channels 11.88 um | check-floorplan; top_signoff_11 goals |
| tile | square at 58%, at most 4,630 um2 | 68.04 um, 4,629 um2, 58.0% at floorplan | check-floorplan; tile_signoff_9 goals |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_9, top_signoff_11 |
| spare cells | about 1% of each level's cells | tile 192 (1.05%), top 540 (0.91%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 8.1% of 350,878 cells | check-vt |
| idle power | at most 15% of full load | 0.90% (1.62 of 179.7 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.26%, top 1.09% | tile_signoff_9, top_signoff_11 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells | 350,878 (16 x 18,211 + 59,502) | check-vt; check-floorplan |
| DRC | no class beyond a stock block's | tile 0 in 36 of 49 windows (14,177 stock markers); top 0 in each of five draws of 288 windows, 714 of 1,440 places together; no V0.M1.AUX.3 in any of the 45 spare groups | tile_signoff_9; top_signoff_11, top_drc_seed2 to 5; check-spare-drc |

## Status

**Release 1.0 is commit 2d0ee90.** One `make -j2 signoff
SIGNOFF_FLAGS=--record` in a clean clone of it, with `build/` empty, rebuilt
both levels from RTL to GDS, signed both off, built the hand-off views and
ran every own check and the view check, in 2 h 0 min 38 s
(`runs/release_1_0.rst`):

```
SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
check-views: 0 of 12 sessions failed
```

The release consists of the RTL of the freeze (be27d86, unchanged since),
the layouts of both levels with their spare cells, the hand-off views in
`views/`, and the documents (`doc/release.rst` lists them with their known
limits). The commits after it change only the CI script, one own check's
paths, the layout picture, and the documents and records that describe the
release.

**Closed.** Both levels are signed off within the frozen outline, with
every own check passing in the same run: flat timing (+46.3 ps setup at SS,
+5.8 ps hold at FF), clock insertion (589.6 ps) and window (86.4 ps, against
100 ps), floorplan and spares, SLVT share, idle power, scan shift through
every chain, the four-state reset check and the clock gate enable checks.
The release bars (`signoff run --release`) passed at both levels on the same
layouts, byte for byte, in the clean build of bb6792f (`tile_release`, and
`top_release_clean` after that build's final stage was rebuilt with the
spare tie nets routed again):

```
SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults
```

The committed views equal those built in the clean run (`[[rebuilt]]`, 6 of
6 items at each level), and the view check reads them at every corner.

**Open or weak.**

- The top's DRC is judged on sampled windows of about 10 um. Five draws on
  the release layout (the default one in `top_signoff_11`, and seeds 2 to 5
  run alone) found no marker beyond the stock rules, and together judged 714
  of the die's 1,440 places, about half: the draws overlap, so each new seed
  added fewer new places (75 for seed 5). The other half has not been
  through the deck. `make check-spare-drc` runs the kit's deck on every
  spare group for the rule that broke there and passes; it fails the
  layout from before the fix on 17 of 45 groups. The tile is judged on 36
  of its 49 windows.
- The release bars were not run again in the clean build of 2d0ee90; the
  runs above judged the same layouts (DEF byte for byte) with the same
  sign-off configuration and views.
- The tile's control-mutant figure is 12 of 20 at seeds 2 and 3 (bar 14),
  and 15 of 20 at the default draw that sign-off uses. The survivors change
  only whether gated registers see an edge in reset or in idle cycles, or
  the tile's `out_valid` that the top uses only in an assertion. The
  specification states each gate's enable rule, and the testbench checks it
  at every tile and the root gate (`make check-gates`), which catches every
  enable survivor on RTL. Sign-off's mutant and design checks cannot run
  these checks, because they read signals inside the design.
- The top's hold margin at FF is +5.8 ps. The flow and sign-off pick
  different registers at the mean clock arrival for the port budgets and
  read port paths up to 20 ps apart, so the ECO keeps 20 ps more in hand on
  the output ports, and each operand data input has a second buffer for its
  hold.
- Three groups of nets are routed again from M2 up by lists
  (`flow/mxu_tile/reroute.txt`, `flow/rodna_mxu/reroute.txt`) after the
  kit's deck or sign-off found the router's M1 pieces breaking a rule there.
  A new layout may need another entry.
- The GDS carries its streaming date, so `views/manifest.txt` gives
  checksums of the GDS that change with every build, and the manifest is not
  compared by sign-off. The LEF, Liberty and SDC in `views/` are.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, early sign-off on both
levels, the testbench's gate enable checks and the view check, each with the
case it must fail on, and then prints `N passed, M failed` with the wall
time. The two mutant steps, which spend most of their time in one simulator
build and one proof at a time, run in a lane of their own beside the other
steps. `.ci/run` in a clean clone of commit 9bbabfa, with an empty HOME and
no folder beside the checkout, printed 20 passed, 0 failed, in 942 s
(15 min 42 s), within the requirement's aim of 20 minutes; the two DRC runs
that shared the machine were then cutting their windows on one core. The
steps run one after another took 1,756 s in the same kind of clone of
63fe9e3 (beside a sign-off run), and the CI run of the last landing 1,448 s.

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
