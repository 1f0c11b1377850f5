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
the routed top of run `top_route_1`.

## Targets and results

Figures come from the runs named, on the RTL of commit d4a7849 and the flow of
commit 6156ea2. Run records are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +54.4 ps tile, +58.2 ps top, +31.6 ps flat | `make signoff-tile`; top_final_check; check-timing |
| hold at FF | met | +11.8 ps tile, +8.0 ps top, +1.6 ps flat | as above |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_full, top_full_4 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_full_4; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile sign-off, top_full_3 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile sign-off, top_full_4 |
| clock insertion, SS | 595 ps mean | 601.3 ps over 48,166 registers | check-clock on top_full_4 |
| clock skew | 100 ps across all tiles | 60.0 ps spread over every register | check-clock on top_full_4 |
| top outline | 1.1:1, channels at most 12 um | 390.960 x 355.590 um (1.0995), channels 11.88 um | check-floorplan |
| tile | square at 58% | 68.04 um, 58.0% at floorplan, 61.5% routed | check-floorplan |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile sign-off, top_full_3 |
| SLVT share | at most 32% of cells | 8.0% of 335,948 cells | check-vt |
| idle power | at most 15% of full load | 0.54% (0.96 of 178 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.30%, top 1.08% | tile sign-off, top_final_check |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells | 335,948 (16 x 17,908 + 49,420) | check-vt |
| DRC | no class beyond a stock block's | tile 0; top not run to its end | tile sign-off; pending |

## Status

**RTL freeze** is declared at commit d4a7849. The runs since have called for
no RTL change. Coverage runs in CI from here on.

**Closed.** The tile signs off: `make signoff-tile` gives SIGNOFF PASS on every
check. The testbench passes on both levels, catches the mutant bars on the
default draw (top 29/30 and 16/20, tile 30/30 and 15/20) and reaches 100% of
lines and branches. The project's own checks pass on the routed layouts:
flat timing at SS and FF, clock insertion and skew, floorplan, SLVT share,
idle power, scan shift through every chain, and the four-state reset check.

**Open.** The top is not signed off. Its DRC deck has not run to its end (it
checks 288 windows of the merged GDS, about four hours on four threads), and
its sign-off figures are not yet recorded, since that needs a whole run.
Every other check of the top passes: 21 checks on the final layout
(`top_final_check`, including gatesim, power, IR, LVS, routing and levels)
and the source checks in `make ci` (`runs/top_signoff_1.rst`). Each miss stands
in `signoff/pending`. The tile's control-mutant figure depends on the draw:
at seeds 2 and 3 it falls to 12 of 20, because most control mutants there sit
in clock-gate enables that change no port value.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, and early sign-off on both
levels, then prints `N passed, M failed`. It took 19 min 48 s in a clean clone
of commit 7985454 (18 steps passed).

| target | what it does |
|---|---|
| `make model`, `make cases` | C model test; regenerate `tests/cases` |
| `make tile-final`, `make top-gds` | one level from RTL to routed GDS |
| `make signoff` | every level from a clean build to GDS, the sign-off command on each, and `make checks` |
| `make checks`, `make checks-fail` | the project's own checks, and each one fed a bad input |
| `make views` | hand-off views into `build/views/` (the top's part is not written yet) |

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
| `runs/` | run table and run records |
