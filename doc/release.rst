Release 1.0 (candidate)
=======================

The release candidate 1.0 of Rodna-MXU is commit 63fe9e3. It is the hard
macro ``rodna_mxu`` with its 16 placements of the tile ``mxu_tile``, on the
RTL of the freeze (be27d86). The tile was signed off in a clean
``make signoff`` of commit bb6792f with an empty build folder
(``tile_signoff_8``) and again under the release bars (``tile_release``). The
top passed the release bars on the same build once its final stage was
rebuilt at 31d30c6 with the spare tie nets routed again
(``top_release_clean``), a layout that differs from the clean run's only in
those 46 nets::

   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rodna_mxu: 31 passed; not applicable: frozen, antenna, faults

The candidate becomes release 1.0 when one clean ``make signoff`` of it gives
SIGNOFF PASS at both levels from an empty build folder. That run has not been
made on the top's final layout, because the clean run of bb6792f found the
spare tie-net fault in the top's DRC and no time was left for another.

Contents
--------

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
-------

The tile's figures come from the clean run (``tile_signoff_8``), the top's
from its release run on the final layout (``top_release``), and the rest from
the project's own checks on those two layouts (``make checks``).

================================  ============================  =============================  ==================
target                            required                      measured                       run
================================  ============================  =============================  ==================
clock at SS, 5% OCV               983.04 MHz (1,017.25 ps)      setup +69.1 ps tile,           tile_signoff_8,
                                                                +45.1 ps top, +46.3 ps flat    top_release,
                                                                                               check-timing
hold at FF                        met                           +13.3 ps tile, +5.8 ps top,    as above
                                                                +5.8 ps flat
clock insertion at SS             595 ps mean, within 30 ps     589.6 ps                       check-clock
clock window at SS                100 ps                        86.4 ps over 48,469 registers  check-clock
static IR drop                    tile 1.0%, top 1.5%           tile 0.26%, top 1.09%          tile_signoff_8,
                                                                                               top_release
idle power                        at most 15% of full load      0.90% (1.62 of 179.7 mW)       check-power
SLVT share                        at most 32% of cells          8.1% of 350,878                check-vt
pass rate                         72 cycles a 64-update pass    72 cycles                      bench
stall bound                       4 cycles                      1 cycle                        bench
top outline                       at most 139,022 um2           139,021 um2                    top_release goals
tile outline                      at most 4,630 um2             4,629 um2                      tile_signoff_8
                                                                                               goals
mutants caught, tile              85% all, 70% control          30 of 30, 15 of 20             tile_signoff_8
mutants caught, top               85% all, 70% control          30 of 30, 16 of 20             top_release
DRC                               no class beyond a stock       tile 0 in 36 of 49 windows,    tile_signoff_8,
                                  block's                       top 0 in 288 of 1,440,         top_release,
                                                                spare groups 0 of 45           check-spare-drc
================================  ============================  =============================  ==================

Known limits
------------

The tile's control mutants reach 15 of 20 at the default draw, above the bar
of 14, but 12 of 20 at the second and third draws. The survivors change only
whether gated registers see an edge in reset or in idle cycles, or the tile's
``out_valid``, which the top uses only in an assertion. The testbench checks
every gate's enable rule at every tile and at the root gate (``make
check-gates``), and it catches these changes on RTL, but sign-off's mutant
check cannot use those checks, because they read signals inside the design.

The top's DRC is judged on sampled windows of about 10 um, 288 of 1,440 in a
run. Only the default draw was judged on the final layout, so four fifths of
the die have not been run through the deck. ``make check-spare-drc`` adds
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
