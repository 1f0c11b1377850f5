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
the routed top of the flow of commit 3357ab5, with the spares and the
routing fix, in a working build.

## Targets and results

Figures come from one `make signoff` in a clean clone of commit 8fc0385,
with `build/` empty (runs `tile_signoff_6` and `top_signoff_9`, and the
project's own checks on them), unless a row names another run. Run records
are in `runs/`, the latest in `runs/spares_closure.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +69.1 ps tile, +44.5 ps top, +45.7 ps flat | tile_signoff_6; top_signoff_9; check-timing |
| hold at FF | met | +13.3 ps tile, +5.9 ps top, +5.8 ps flat | as above |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_9 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_9; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_6, top_signoff_9 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_6, top_signoff_9 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 589.9 ps over 48,469 registers | check-clock |
| clock skew | 100 ps across all tiles | 110.5 ps spread over every register (missed, see Status) | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 | 390.960 x 355.590 um (1.0995), 139,021 um2, channels 11.88 um | check-floorplan |
| tile | square at 58%, at most 4,630 um2 | 68.04 um, 4,629 um2, 58.0% at floorplan | check-floorplan; tile_signoff_6 goals |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_6, top_signoff_9 |
| spare cells | about 1% of each level's cells | tile 192 (1.05%), top 540 (0.92%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 8.1% of 350,921 cells | check-vt |
| idle power | at most 15% of full load | 0.90% (1.62 of 179.7 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.26%, top 1.09% | tile_signoff_6, top_signoff_9 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells | 350,921 (16 x 18,211 + 59,545) | make sizes |
| DRC | no class beyond a stock block's | tile 0 (14,177 stock markers); top stopped after 57 of 288 windows on this layout, 0 beyond stock in 288 windows before the spares | tile_signoff_6; top_signoff_9; top_signoff_8 |

The unit is about 19% below the requirement's estimate of 432,000 placed
cells, with `MAC_COLS` at 5, the largest value of its range. Nothing was
added to reach the estimate. The specification's Sizes section gives what the
cells of each level consist of.

## Status

**RTL freeze** stands at commit be27d86, and this round changed no RTL. It
added spare cells at both levels, closed both levels again around them, and
built the hand-off views.

**Closed.** The tile is signed off: the whole run of `make signoff` in a clean clone
of commit 8fc0385 with `build/` empty gave SIGNOFF PASS for `mxu_tile`
with `--record` (`tile_signoff_6`, 27 checks, DRC and the outline goal
included), with the spares in the layout and setup and hold above the last
run's margins (+69.1 ps and +13.3 ps against +54.4 ps and +11.8 ps). In the
same run the top (`top_signoff_9`) passed every check that finished before
the run was stopped but one: slack in both modes at every corner (+44.5 ps setup at
SS and +5.9 ps hold at FF, against +33.3 ps and +4.9 ps), electrical,
clocks, gatesim, power, IR, LVS, crossings, equivalence and the rest. The
routing check found one M1 spacing fault, between the router's wire of
`net9691` and the buffer `load_slew45644`; the top's final stage now routes
that net again from M2 up (`flow/rodna_mxu/reroute.txt`), and the routing
check of sign-off passes on the final stage rebuilt so (`top_routing_fix`,
run with `--only routing`, 6 of 6 items). The
project's own checks pass on the run's layouts but the clock spread: flat
timing (+45.7 ps setup at SS, +5.8 ps hold at FF), insertion, floorplan and
spares, SLVT share, idle power, scan shift through every chain, the
four-state reset check and the gate enable checks. The hand-off views of
both levels are committed in `views/` and equal those that the clean run
built (`[[rebuilt]]`, 6 of 6 items at each level).

**Open or weak.**

- The tile's control-mutant figure is 12 of 20 at seeds 2 and 3 (bar 14),
  and 15 of 20 at the default draw that sign-off uses. The survivors change
  only whether gated registers see an edge in reset or in idle cycles, or
  the tile's `out_valid` that the top uses only in an assertion. The
  specification now states each gate's enable rule, and the bench checks it
  at every tile and the root gate (`make check-gates`), which catches every
  enable survivor on RTL. Sign-off's mutant and design checks cannot run
  these checks, because they read signals inside the design
  (`runs/spares_closure.rst`).
- The top's flow reports port paths up to 20 ps apart from sign-off,
  because each picks its own register at the mean clock arrival for the port
  budgets. The ECO keeps 20 ps more in hand on the output ports, and each
  operand data input has a second buffer for its hold.
- One tile net is routed again from M2 up by a list (`flow/mxu_tile/reroute.txt`)
  after the kit's deck found a V0 rule on the router's M1 piece there.
- The top is not signed off. Its whole run (`top_signoff_9`) was stopped in
  DRC (57 of 288 windows judged) and the mutant check, since the routing
  fault above had already failed it, and the layout with the fix has had
  only the routing check. A whole clean run of this commit was started, and
  stopped to leave the cores to that routing check; it was not repeated
  before landing. The clock spread is 110.5 ps at SS
  against the 100 ps target (listed in `signoff/pending`): the 668 registers
  behind the R3b shift gate arrive up to 673.5 ps, while the clock stage had
  estimated their tree at 628.9 ps at the latest.
- The top's DRC judged 288 of 1,440 windows with the default draw in the
  last passing run (`top_signoff_8`). Runs with `--seed 2` and `--seed 3`
  were started on this layout and stopped unfinished (50 and 4 windows), to
  leave the cores to the whole run.
- The GDS carries its streaming date, so `views/manifest.txt` gives
  checksums of the GDS that change with every build, and the manifest is not
  compared by sign-off. The LEF, Liberty and SDC in `views/` are.
- Release 1.0 is not cut: `signoff run --release` has not been run at
  either level.


## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, early sign-off on both
levels, the bench's gate enable checks and the view check, each with the
case it must fail on, and then prints `N passed, M failed`. In a clean clone of commit 0b97b90 with an empty HOME it printed 18 passed,
0 failed, in 21 min 52 s; the steps added since (gate and view checks, about
a minute) were run alone, and the whole of `make ci` was not timed again.

| target | what it does |
|---|---|
| `make model`, `make cases` | C model test; regenerate `tests/cases` |
| `make tile-final`, `make top-gds` | one level from RTL to routed GDS |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, the hand-off views, `make checks` and `make check-views`; `make -j2` runs the top's layout beside the tile's sign-off, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks`, `make checks-fail` | the project's own checks, and each one fed a bad input |
| `make check-gates` | the bench's clock gate enable checks, which run on RTL alone |
| `make views`, `make check-views` | hand-off views of both levels into `build/views/`, with LEF, Liberty and SDC copied into `views/`; the views read back at every corner |
| `make sizes` | the top's placed cells by kind and by the units that its repeaters join |

`build/` should be a link to a folder outside the checkout. The project needs
the installed `signoff` command for sign-off, the tools listed in
`tools/README.rst` for synthesis, layout, simulation and equivalence, and
OpenROAD, OpenSTA, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `tb/` | RTL, one module a file, and the top-level testbench |
| `model/`, `tests/` | C reference model, its vector cases and own harnesses |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and ECO scripts |
| `tools/` | everything tied to the tool set, with versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | hand-off LEF, Liberty and SDC of both levels, and a manifest of the rest |
| `runs/` | run table and run records |
