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
the routed top of release 1.2, in the working build whose GDS equals the
clean run's byte for byte.

## Targets and results

Figures come from release 1.2, the clean `make signoff` of commit f2cd67c
with `build/` empty: the tile's sign-off run (`tile_signoff_14`), the top's
(`top_signoff_15`), and the project's own checks that the same make ran on
those layouts, unless a row names another run. The run records are in
`runs/`, the latest in `runs/top_crosstalk.rst`. The figures of releases 1.0
and 1.1 are in `doc/release.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +54.6 ps tile, +55.1 ps top, +38.3 ps flat | tile_signoff_14; top_signoff_15; check-timing |
| hold at FF | met | +15.3 ps tile, +12.2 ps top, +5.8 ps flat | as above |
| crosstalk, with switching neighbours (specification, Signal integrity) | no endpoint under 0 ps at SS setup and FF hold, each level and flat, both modes | setup tile +14.2 ps, top +25.9 ps, flat +10.1 ps; hold tile +14.5 ps, top +8.4 ps, flat +6.9 ps | check-crosstalk |
| glitch-sensitive nets | double spacing; estimated peak at most 0.25 of the supply | top: all at double spacing, 8 of 675 clock nets over (0.254 to 0.309); tile: 10 of 267 at double spacing, highest 0.215 | check-crosstalk |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_15 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_15; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_14, top_signoff_15 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_14, top_signoff_15 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 592.4 ps over 48,454 registers | check-clock |
| clock skew | 100 ps across all tiles | 47.0 ps window over every register | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 | 390.960 x 355.590 um (1.0995), 139,021 um2, channels 11.88 um | check-floorplan; top_signoff_15 goals |
| tile | square at 58%, at most 4,630 um2 | 68.04 um, 4,629 um2, 58.0% at floorplan | check-floorplan; tile_signoff_14 goals |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_14, top_signoff_15 |
| spare cells | about 1% of each level's cells | tile 192 (1.02%), top 360 (1.00%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 5.2% of 337,155 cells | check-vt |
| idle power | at most 15% of full load | 0.48% (0.856 of 179.6 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.31%, top 1.11% | tile_signoff_14, top_signoff_15 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells | 337,155 (16 x 18,820 + 36,035) | check-vt; make sizes |
| DRC | no class beyond a stock block's | tile 0 beyond the stock rules in 36 of 49 windows (14,124 stock markers); top 0 beyond the stock rules in the default draw (110,482 stock markers) and in seeds 2 and 3 (110,362 and 110,567), 549 of 1,440 places together | tile_signoff_14; top_signoff_15, top12_drc_seed2, top12_drc_seed3b |

## Status

**Release 1.2 is commit f2cd67c.** It keeps the RTL of the freeze (be27d86)
and lays both levels out again (`runs/top_crosstalk.rst`): every layout step
now times with the router's coupling model, so that repair closes setup and
hold with what switching neighbours do; the top routes its clock network,
its resets up to the synchronizers and the synchronizers' inputs at double
spacing; and the top's final stage extracts the layout with OpenROAD's
engine, as sign-off does, repairs slew and load there and pads hold there,
in place of release 1.1's hand list of hold fixes. One `make -j2 signoff
SIGNOFF_FLAGS=--record` in a clean clone of it, with `build/` empty, rebuilt
both levels from RTL to GDS, signed both off, built the hand-off views and
ran every own check and the view check, in 1 h 2 min 14 s:

```
SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
check-views: 0 of 12 sessions failed
```

The release bars of the sign-off command (`signoff run --release`) then
passed at both levels in that same build, on the same layouts, with the lock
folder beside the clone and their figures compared with the record that the
clean run had just written (`tile_release_r12`, 49 min on two cores beside
other runs; `top_release_r12`, 36 min on eight cores):

```
SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults
```

`make check-crosstalk` on the same layouts, run in the same build after the
make (`top12_crosstalk`), fails, and its misses are listed below:

```
CHECK crosstalk FAIL 265 misses: 257 x tile clock nets not at double spacing; 8 x top clock nets over the glitch bound
```

No endpoint lies under 0 ps with switching neighbours at any level or in
either mode; the misses are all on glitch-sensitive nets.

Releases 1.1 (f5f1024) and 1.0 (2d0ee90) stay buildable from their commits
(release 1.1 was last rebuilt from its files on this machine, GDS and views
byte for byte, in `tile_signoff_11` and `top_signoff_13`), and
`doc/release.rst` keeps their figures.

**Closed in release 1.2.** Crosstalk is measured: with switching neighbours
release 1.1 read -71.8 ps of setup at the top, -60.7 ps flat and -8.8 ps of
hold; release 1.2 reads +14.2 ps in the tile, +25.9 ps at the top and +10.1 ps
flat (setup) and +14.5, +8.4 and +6.9 ps (hold). The cause of sign-off
reading hold worse than the flow was found in the extraction engine, not the
endpoints, and the flow now pads hold on sign-off's engine; `hold_fix.txt` is
gone. The same extraction found the scan enable's last nets over the slew
limit (340 ps against 320 ps), which the flow had not seen while the enable
was held by case analysis; they are repaired. Every check of sign-off passes
at both levels.

**Open or weak.**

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
  one path from `res_ready` to the output FIFO's clock gate; three attempts
  at that path failed (`runs/top_crosstalk.rst`). `make check-crosstalk`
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
  the default draw (`top_signoff_15`, and again in `top_release_r12`), seed 2
  (`top12_drc_seed2`) and seed 3 (`top12_drc_seed3b`), the seeds on the working
  build, whose GDS equals the clean run's. They found no marker beyond the
  stock rules and together judged 549 of the die's 1,440 places (38%). The
  release asks for four further seeds on a new layout; seeds 4 and 5 were
  not run in this session (a first run of seed 3 on two cores beside the
  clean run was stopped at 127 of its 288 windows and run again on six).
  `make check-spare-drc` (not part of `make signoff`) was not run on this
  layout.
- The reroute lists grew by three nets on this layout (`flow/mxu_tile/reroute.txt`,
  `flow/rodna_mxu/reroute.txt`), each found by a failed sign-off DRC and
  named with its run; the tile's spare tie nets are now found by query, as
  the top's are. A new layout may need new entries.
- A drain lane shared by each tile column was weighed in release 1.1 and not
  made. Once repair timed with the coupling model, every class of net met the
  floor, so it was not taken up again.
- The tile's control-mutant figure was 12 of 20 at seeds 2 and 3 (bar 14) on
  release 1.1, with the same RTL, and is 15 of 20 at the default draw that
  sign-off uses (`tile_signoff_14`); the seeds were not run again. The survivors change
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
steps. `.ci/run` in a clean clone of commit d244682 (release 1.2's flow and
check, with its documents), with an empty HOME and no folder beside the
checkout, printed 20 passed, 0 failed, in 670 s (11 min 11 s), beside both
levels' release-bar runs and two DRC draws (about 16 threads), within the
requirement's aim of 20 minutes. With nothing else running it took 484 s
in a clone of b27a971 (release 1.1).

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
