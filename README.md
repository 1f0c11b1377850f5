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
the routed top of release 1.4, in the working build whose GDS equals the
clean run's byte for byte.

## Targets and results

Figures come from release 1.4, the clean `make signoff` of commit c791681
with `build/` empty: the tile's sign-off run (`tile_signoff_20`), the top's
(`top_signoff_20`), and the project's own checks that the same make ran on
those layouts, unless a row names another run. The run records are in
`runs/`, the latest in `runs/sat_clear_reset.rst`. The figures of earlier
releases are in `doc/release.rst`.

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 983.04 MHz (1,017.25 ps) | setup +54.9 ps tile, +67.4 ps top, +50.4 ps flat | tile_signoff_20; top_signoff_20; check-timing |
| hold at FF | met | +15.2 ps tile, +12.8 ps top, +10.0 ps flat | as above |
| crosstalk, with switching neighbours (specification, Signal integrity) | no endpoint under 0 ps at SS setup and FF hold, each level and flat, both modes | setup tile +14.2 ps, top +34.7 ps, flat +13.9 ps; hold tile +14.3 ps, top +9.5 ps, flat +5.5 ps | top14_crosstalk |
| glitch-sensitive nets | double spacing; estimated peak at most 0.25 of the supply | top: all 613 clock nets and 25 synchronizer inputs at double spacing, 3 clock nets over (highest 0.277) and 1 synchronizer input over (0.265); tile: 10 of 188 clock nets at double spacing, highest 0.196 | top14_crosstalk |
| APB clock | 100 MHz, asynchronous | met, crossings bounded and listed | top_signoff_20 |
| scan shift | 100 MHz, full scan | shift-mode slack met; 4 tile chains and 16 top chains shift | top_signoff_20; check-scan |
| uncertainty | 27 ps setup, 8 ps hold | in the SDC of both levels, sdc check passes | tile_signoff_20, top_signoff_20 |
| port delays | operands 360 ps, drain 450 ps, APB 4 ns | sdc and slack checks pass | tile_signoff_20, top_signoff_20 |
| clock insertion, SS | 595 ps mean (within 30 ps, derived in the specification) | 596.3 ps over 39,119 registers | check-clock |
| clock skew | 100 ps across all tiles | 47.4 ps window over every register | check-clock |
| top outline | 1.1:1, channels at most 12 um, at most 139,022 um2 (frozen outline) | 349.488 x 317.520 um (1.1007), 110,969 um2, channels 11.83 x 11.88 um | check-floorplan; top_signoff_20 goals |
| tile | square at 58%, at most 4,630 um2 (frozen outline) | 60.750 um, 3,691 um2, 57.6% at floorplan | check-floorplan; tile_signoff_20 goals |
| array | 8 by 16, B beat 261 bits, result 518 bits | `MAC_COLS` = 4, `opb_data` 261 and `res_data` 518 bits, ID 0x524D0104 | check-views; bench |
| pin edges | operands W, drain E, APB N | as required | check-floorplan |
| layers | tiles M1-M6, top M7, M8/M9 power | routing checks pass | tile_signoff_20, top_signoff_20 |
| spare cells | about 1% of each level's cells | tile 144 (0.98%), top 360 (1.22%), spread on a grid | check-floorplan |
| SLVT share | at most 32% of cells | 6.3% of 264,493 cells | check-vt |
| idle power | at most 15% of full load | 0.62% (0.874 of 141.95 mW, TT) | check-power |
| static IR drop | 2.5% per rail (tile 1.0%, top 1.5%) | tile 0.29%, top 1.06% | tile_signoff_20, top_signoff_20 |
| pass rate | 72 cycles a 64-update pass | 72 | bench, workload run |
| stall | at most 4 cycles | 1 | bench, stalls run |
| size | about 432,000 placed cells (an estimate) | 264,493 (16 x 14,681 + 29,597), no logic added to reach a size | check-vt; make sizes |
| DRC | no class beyond a stock block's | tile 0 beyond the stock rules in 36 of 49 windows (10,706 stock markers); top 0 beyond the stock rules in the default draw, 224 of the 1,120 windows (91,988 stock markers) | tile_signoff_20; top_signoff_20 |

## Status

**Release 1.4 is commit c791681.** It mends the SAT clear across an APB
reset. In release 1.3 the core took no transfer while it followed the APB
domain's reset, so a W1C of STATUS.SAT that ended just before `preset_n` fell,
or whose transfer waited behind one in flight, was lost, and SAT read 1 after
SYNC returned to 0. The core now applies the SAT clear of a transfer that
reaches it then and takes nothing else from it, and the APB side sends a SAT
clear not yet sent at the first pclk edge at which its logic is in reset
(`runs/sat_clear_reset.rst`, specification section Resets). Only the top
changed. The tile's GDS, netlist and views are release 1.3's, byte for byte.
One `make -j2 signoff SIGNOFF_FLAGS=--record` in a clean clone of c791681,
with `build/` empty, rebuilt both levels from RTL to GDS, signed both off,
built the hand-off views and ran every own check and the view check, in
29 min 25 s:

```
SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
SIGNOFF PASS rodna_mxu: 30 passed; not applicable: frozen, antenna, faults, record
check-views: 0 of 12 sessions failed
```

The release bars of the sign-off command (`signoff run --release`) then
passed at both levels in that same build, on the same layouts, with the lock
folder beside the clone and their figures compared with the record that the
clean run had just written (`tile_release_r14`, 12 min on four cores;
`top_release_r14`, 21 min on ten cores):

```
SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults
```

`make checks-fail` in the same build passed: every own check failed on its
bad input, the new power-up check on a netlist whose core ignores the APB
reset among them.

`make check-crosstalk` on the same layout (`top14_crosstalk`, in the build of
the first clean run, whose GDS is the same) finds no endpoint under 0 ps with
coupling at any level or mode, and fails on glitch estimates, listed below.

The first layout on the mended RTL failed DRC on one V0.M1.AUX.3 marker, a
short M1 piece of `_18269_` between two vias (`top_w1c_full_1`); that net is
in the top's reroute list with its run. The first clean run (`top_signoff_19`)
failed only the rebuilt check, because the committed views were still
release 1.3's; the views were rebuilt and committed before the final run.

The commits after c791681 change only documents and run records.

The unit is smaller than the requirement's estimate: 264,493 placed cells
(16 tiles of 14,681 and a top of 29,597) against about 432,000, with nothing
added to reach a size. The outline is 349.488 x 317.520 um, within the
outline frozen at RTL freeze, whose goals are upper bounds.

Release 1.3's top reroute list names a net of that netlist and stays in the
tree as `flow/rodna_mxu/reroute_1_3.txt`, read by no build; it runs at commit
c412ce0. The reroute lists of release 1.2 stay as `flow/mxu_tile/reroute_1_2.txt`
and `flow/rodna_mxu/reroute_1_2.txt`; they run at commit f2cd67c. Releases
1.3 (c412ce0), 1.2 (f2cd67c), 1.1 (f5f1024) and 1.0 (2d0ee90) stay buildable
from their commits, and `doc/release.rst` keeps their figures.

**Closed in release 1.4.** A W1C of SAT that ends before `preset_n` falls is
no longer lost to an APB reset. `make check-reset` runs a SAT clear test on
the RTL and the netlist: a saturating pass, a W1C and an APB reset in four
cases (the fall within the pclk cycle after the write, just after one of the
next three pclk edges, behind a CTRL or PASS_LEN transfer in flight, and
behind two writes), 136 tries. Release 1.3 lost the clear in 101 of them, on
RTL and netlist alike; a copy with only the core's part of the mend lost it
in all 19 tries of the last case. The power-up runs now run on the
synthesized netlist too, eight runs on each. A review of the change by
reading found one further case, a clock condition, which the specification
now states (design review, C6).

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
- The SAT clear that the APB side sends at its first reset edge is held for
  one pclk period, so it is missed when clk is stopped or below about 420 MHz
  during an APB reset alone (design review, C6); stated, not simulated. The
  power-up runs start the core's acknowledge and copy flag at 0, so order C
  on the netlist covers one of the two outcomes that real registers can give.
  The review's case of a `preset_n` pulse at the cells' minimum width is
  covered by construction, not by a test.
- Mutants: at the top, sign-off's mutant check passes at 15 of 20 control
  mutants (16 in release 1.3). Two survivors are in the APB reset logic:
  `u_apb_reset_sync.reset_n` stuck at 1 in the logic of `u_apb_regs.request`,
  which the SAT clear run kills (710 failed checks), and
  `u_apb_pin_reset_sync.assert_stage` stuck at 1, which the power-up test
  kills in orders A, B and D. Both were shown by hand on copies of the RTL and
  are not part of CI. The tile's control mutants are 15 of 20 at the default
  draw; seeds were not run.
- `make check-crosstalk` (not part of `make signoff`) fails on this layout
  (`top14_crosstalk`) on glitch estimates alone. Three top clock nets estimate
  a peak of 0.251 to 0.277 of the supply against 0.25 (one net in release
  1.3), and the input of the APB side's copy flag synchronizer (`_08889_`,
  the core's copy flag) 0.265. The tile's 178 leaf clock nets keep the default
  spacing (highest estimate 0.196). No layout step was run on these. A glitch
  on the copy flag's input can at worst make the APB side resend the same
  configuration once, with SYNC at 1 meanwhile.
- DRC on the top of this layout is judged on the default draw alone, 224 of
  the die's 1,120 windows; no seed was run on it. The markers found on first
  layouts were single short M1 pieces, and the places not yet judged may hold
  more of them. The tile's GDS is release 1.3's, and its draws stand.
- Margins: +67.4 ps of setup at the top and +54.9 ps in the tile; hold +12.8
  and +15.2 ps. The top places 6,570 hold buffers of its 29,597 cells.
- The top's layout follows small changes of the tile's timing views
  (`top_slack_3` of release 1.3).

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the
model test and its fault test, the vector check, lock, design, bench, mutants
and coverage on both levels, the tile flow through global placement with its
stage checks, equivalence and the floorplan check, early sign-off on both
levels, the testbench's gate enable checks and the view check, each with the
case it must fail on, and then prints `N passed, M failed` with the wall
time. The two mutant steps, which spend most of their time in one simulator
build and one proof at a time, run in a lane of their own beside the other
steps. `.ci/run` in a clean clone of commit d503d8d (release 1.4's flow,
checks and documents), with an empty HOME and no folder beside the checkout,
printed 20 passed, 0 failed, in 344 s (5 min 44 s) with nothing else
running, within the requirement's aim of 20 minutes.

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
