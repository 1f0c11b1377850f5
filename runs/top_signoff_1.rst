Top sign-off at MAC_COLS = 5
============================

These are the first sign-off runs of ``rodna_mxu`` on the routed top of
``top_route_1.rst``, with the tile views and GDS of the passing tile run
(``tile_signoff_1.rst``). The first was the whole run, ``signoff run
signoff/rodna_mxu.toml --out build/signoff/top_full -j 4``. The second was
stopped when the layout changed under it. The third (``top_full_3``, with
``--only`` and the layout, timing, structure and equivalence checks) ran on
the layout after the fixes below.

First run
---------

All checks that finished passed except two::

   FAIL  structure    6 of 7 items passed, 90 s
         fail constant_output: 8 constant outputs not listed under [[allow]]
         what = "constant_output": apb_prdata[10], apb_prdata[11], ...
   FAIL  slack        40 of 42 items passed, 994 s
         fail hold/func/FF: -0.002187 ns (at least 0),
         u_cfg_copy.copy_enable$_SDFFE_PP0P_/QN to u_cfg_copy.u_request_sync.first_stage$_DFF_P_/SI;
         12 of 17734 endpoints miss, by 0.009574 ns in all

Bits 7 and 9 to 15 of ``apb_prdata`` read 0 in all registers of the map, as
Rodna-MXU interface (section Registers) specifies, so they are now listed under
``[[allow]]`` with that reason. The hold misses are scan links whose launching
register sits one local gate earlier than the capturing one. The flow repaired
hold at SS alone, so a new ECO stage repairs hold at FF on the extracted top
before the final stage (``top_route_1.rst``).

The deck had checked 26 of the 288 windows after 28 minutes, with the
mutants sharing the four threads, and would have needed about four more
hours, so the run was stopped after 56 minutes. Its windows showed markers of
rules that the stock blocks do not break: M2.A.1, M3.A.1, V1.M2.EN.2,
V0.M1.AUX.3, M4.W.5, M5.W.5 and GCUT.AUX.1. The minimum area rules point at
the router's patches, which the final stage had lost by extracting before
it wrote the database. The final stage now measures the tree on the ECO
stage's SPEF instead. The mutants, levels and record checks had not
finished either.

Third run
---------

The structure and equivalence checks passed, and so did placement, grid,
routing, LVS, clocks, electrical and the constraint checks. Two failed::

   FAIL  slack        40 of 42 items passed, 652 s
         fail hold/func/FF: -0.002075 ns (at least 0),
         u_cfg_copy.copy_enable$_SDFFE_PP0P_/QN to u_cfg_copy.u_request_sync.first_stage$_DFF_P_/SI;
         2 of 17734 endpoints miss, by 0.002453 ns in all
   FAIL  levels       0 of 1 items passed, 0 s
         fail mxu_tile: no run of its own has judged this GDS

The ECO stage had read these two links +5.0 ps at FF, so sign-off's
extraction reads them about 7 ps worse. The ECO stage now repairs with a
hold margin of 12 ps and ends at +11.8 ps in its own reading. The fourth
run (``top_full_4``, ``--only parasitics,slack,corners``) timed the rebuilt
layout, and all slack items passed, with +8.0 ps of hold at FF in both
modes and +58.2 ps of setup at SS. The tile flow wrote the tile's GDS again
at 02:20, after the passing tile run, so the levels check waits for a new run
of the tile.

=============================  ============  ============  ============
figure                         first run     third run     fourth run
=============================  ============  ============  ============
setup, func, SS                +53.3 ps      +57.7 ps      +58.2 ps
hold, func, SS                 +19.9 ps      +20.8 ps      +26.3 ps
setup, func, FF                +253.0 ps     +255.6 ps     +256.0 ps
hold, func and shift, FF       -2.2 ps (12)  -2.1 ps (2)   +8.0 ps
setup, shift, SS               +803.9 ps     +803.9 ps     +803.9 ps
static IR drop, VDD and VSS    1.08%, 1.04%  not run       not run
mean insertion, top registers  614.2 ps      564.5 ps      570.6 ps
=============================  ============  ============  ============

What failed or went unchecked
-----------------------------

The drc check did not run to its end on either layout. The bench, coverage,
gate simulation, power and IR checks passed on the first layout and were not
run on the third, and mutants and record ran on neither. The layout of the
fourth run was checked for timing alone. For its structure, equivalence,
routing, LVS and the other checks it relies on the third run, which had the
same flow except for the hold margin of the ECO stage and the place of the
trunk's delay buffers. ``signoff/pending`` lists drc, record and levels with
their figures.

Final layout
------------

The last layout of ``top_route_1.rst`` (with the FF hold ECO and the trunk
delay buffers) was checked again with all checks except drc and those that
need only the RTL, ``signoff run signoff/rodna_mxu.toml --only
gatesim,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,
lvs,clocks,electrical,sdc,constrained,exceptions,parasitics,slack,corners,levels
-j 12 --out build/signoff/top_final_check``. All 21 passed in 13 minutes::

   PASS  slack        42 of 42 items passed, 195 s
   PASS  gatesim      20 of 20 items passed, 231 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL rodna_mxu (not signed off): 21 passed; not run: lock,
   design, bench, coverage, mutants, size, frozen, antenna, drc, rebuilt,
   goals, faults, record

=========================  ==============  ===============
figure                     first run       final layout
=========================  ==============  ===============
setup, func, SS            +53.3 ps        +58.2 ps
hold, func, FF             -2.2 ps (12)    +8.0 ps
static IR drop             1.08%           1.08%
workload power             not compared    157.4 mW
clock skew (top regs)                      46.2 ps
router violations          0               0
=========================  ==============  ===============

Lock, design, bench, coverage and mutants need only the sources and pass in
``make ci`` on the same RTL. The drc check still has not run to its end, and
no whole run has passed to write the top's rows of ``runs/signoff.csv``.
