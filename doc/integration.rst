Taffeta-FEP integration notes
=============================

``fep_engine`` is delivered as a hardened block of 323.616 x 242.712 µm in
ASAP7, one for each quadrant of the pair array. It holds four copies of the
hardened partition ``fep_tile`` (116.37 µm square) in its corners, and the
spine logic with four frame SRAMs between them. The chip team places
``fep_engine`` and does not touch the tiles. The tile's views are delivered
as well, because the top's views and timing rest on them.

Both steppings are delivered. The first is the design as routed. The second
is a hold and transition ECO on the first stepping's routed databases, and
it keeps the pins, the outline and the clock tree. The integration is
therefore the same for both, and only the views differ (section
Steppings).

Pins
----

The top's signal pins stand on every other track of their layer and reach
0.24 µm into the die. The pair link and the east links sit at the
two mouths of the horizontal channel between the tile rows. The register
port sits at the south end of the spine, and the clock, reset and scan pins
at its north end. Spans are between pin centres, as read from the top's
routed database.

==================  ============================================  =====  ================  ====  ==================
interface           ports                                         edge   layers            pins  span (µm)
==================  ============================================  =====  ================  ====  ==================
pair link           ``pair_valid``, ``pair_data[79:0]`` in,       west   M4 (41), M6 (41)  82    y 118.73 to 123.85
                    ``pair_credit`` out
Bennett stream      ``axis_tvalid``, ``axis_tdata[63:0]``,        east   M4 (34), M6 (33)  67    y 118.09 to 122.19
                    ``axis_tlast`` out, ``axis_tready`` in
decision link       ``dec_valid``, ``dec_data[31:0]`` out,        east   M4 (17), M6 (17)  34    y 122.17 to 124.36
                    ``dec_ready`` in
register port       ``reg_clk``, ``reg_rst_n``, ``reg_req``,      south  M5                86    x 157.69 to 165.85
                    ``reg_we``, ``reg_addr[15:0]``,
                    ``reg_wdata[31:0]`` in, ``reg_ack``,
                    ``reg_rdata[31:0]``, ``reg_err`` out
clock, reset, test  ``clk``, ``rst_n``, ``scan_en``,              north  M5                45    x 159.71 to 163.93
                    ``scan_in[20:0]`` in, ``scan_out[20:0]`` out
==================  ============================================  =====  ================  ====  ==================

M4 and M6 take wires only on their tracks (RIGHTWAYONGRIDONLY). Both levels
draw their tracks from ``flow/common/tracks.tcl``, which keeps the
platform's grid but starts the M6 tracks at 0.012 µm, as M4, instead of
0.016 µm. The chip's grid must do the same, or the top's M6 pins fall off
track. With that grid, the top placed in R0 with its origin on a multiple of
0.192 µm has every pin on track. The mirrored cases are worked out only
for the tile (Taffeta-FEP top floorplan note, section Tile pins and tracks).

The top routes signals on M2 to M7 and carries power on M8 and M9. Its
abstract obstructs M1 to M9 over the whole die, so no chip wire can cross
the block.

Tile pins
~~~~~~~~~

The tile's 338 signal pins sit on its east edge, in the 22 µm next to the
north-east corner, 193 on M4 and 145 on M6. The table lists them in order
from the corner, in the tile's own frame.

==================  =====================================================  ====  ================
group               ports                                                  pins  y (µm)
==================  =====================================================  ====  ================
dispatch            ``disp_*`` in                                          49    111.76 to 114.35
sweep request       ``red_valid``, ``red_addr[5:0]`` in                    7     111.37 to 111.66
sweep result        ``red_done``, ``red_lower``, ``red_upper``,            193   100.75 to 111.28
                    ``red_scale_low``, ``red_scale_up`` out
table access        ``cfg_valid``, ``cfg_we``, ``cfg_table``,              44    98.32 to 100.72
                    ``cfg_addr[8:0]``, ``cfg_wdata[31:0]`` in
table result        ``cfg_done``, ``cfg_rdata[31:0]`` out                  33    96.52 to 98.32
clock, reset, scan  ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]`` in,  12    95.88 to 96.49
                    ``tile_idle``, ``scan_out[3:0]`` out
==================  =====================================================  ====  ================

The top mirrors the tiles so that each tile's pin corner faces the centre
of the spine. The channel between the rows is 9.972 µm high.

=============  ===========  ==================
instance       orientation  lower left (µm)
=============  ===========  ==================
``g_tile[0]``  R0           (0, 0)
``g_tile[1]``  MY           (207.246, 0)
``g_tile[2]``  MX           (0, 126.342)
``g_tile[3]``  R180         (207.246, 126.342)
=============  ===========  ==================

Clocks
------

===========  =========  ========  =========  ======================================
clock        pin        ``func``  ``shift``  domain
===========  =========  ========  =========  ======================================
``clk``      north, M5  1.176 ns  10 ns      everything but the register port
``reg_clk``  south, M5  10 ns     10 ns      register port, asynchronous to ``clk``
===========  =========  ========  =========  ======================================

The constraints take 35 ps of setup uncertainty and 5 ps of hold
uncertainty on both clocks, with 5% OCV. All crossings between the clocks
are inside the register port and pass two-flop synchronizers, so the chip
needs no relation between them.

The top's tree reaches each tile's clock pin earlier than the spine's
registers by about the tile's own insertion. The arrivals below were
measured on the first stepping's repaired top of run top-route-eco, in one
openroad session per corner, with the flow's Liberty, the platform's ``setRC.tcl``, the flow's
SPEF, the functional constraints and propagated clocks. The figures are
rising-edge arrivals in ps from the block's clock pin, midway between early
and late.

======  ============  ==============  ================  =================  ===============
corner  ``clk`` mean  ``clk`` range   ``reg_clk`` mean  ``reg_clk`` range  tile clock pins
======  ============  ==============  ================  =================  ===============
SS      525.5         472.1 to 604.0  139.6             132.0 to 142.3     196.8 to 212.9
TT      388.5         350.8 to 442.9  100.6             96.4 to 102.6      150.7 to 165.4
FF      311.2         281.4 to 351.6  78.8              76.2 to 80.5       125.2 to 139.6
======  ============  ==============  ================  =================  ===============

The means are over the spine's 3,612 ``clk`` and 93 ``reg_clk`` registers.
The tiles and the frame SRAMs are left out, as sign-off leaves them out, and
the ``clk`` mean is the reference of the port budgets. The mirrored tiles
(``g_tile[1]`` and ``g_tile[3]``) get their clock about 15 ps before the
others. The routed top before its route repair gave means within 1.2 ps of
these, and sign-off of the earlier layout of run top-route-ports measured
522.3, 387.2 and 310.7 ps for ``clk``, and sign-off of the repaired top of
run release-1 (a new route of the same tree) 521.4, 386.0 and 309.4 ps, and
sign-off of run release-2, whose tree stage also buffers the clock pins
over 55 um from their driver, 522.8, 387.3 and 310.7 ps, and sign-off of
release 1.0's top (run release-8) 525.5, 389.0 and 312.0 ps for ``clk``
and 139.5, 100.5 and 78.8 ps for ``reg_clk`` (526.4, 389.7 and 312.5 ps
for ``clk`` in the second stepping), and sign-off of release 1.1's top
(run release-12) 522.0, 385.4 and 307.9 ps for ``clk`` and 139.4, 100.4
and 78.7 ps for ``reg_clk`` (522.1, 385.5 and 308.1 ps for ``clk`` in the
second stepping). The top's Liberty views carry its
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``
and ``reg_clk``.

The tile's insertion in ps is given by its Liberty views, which were written
from the tile's final database of run tile-route-freeze. The last column is
the mean register arrival that sign-off measured on that database.

=======  =========  =========  =========  =========  =====
view     min, rise  min, fall  max, rise  max, fall  mean
=======  =========  =========  =========  =========  =====
slow     208.4      227.4      280.3      315.7      276.2
typical  155.1      162.5      207.7      221.6      200.0
fast     124.2      127.1      167.6      172.2      156.9
=======  =========  =========  =========  =========  =====

The chip's tree must reach the top's ``clk`` pin earlier than the registers
that talk to the engine by the top's mean arrival, as the top does for its
tiles. The port budgets below assume it.

Resets
------

Both resets are synchronous and active low. ASAP7 scan flops have no
asynchronous reset, and the block has no reset synchronizer at its pins.
The chip must therefore assert and release ``rst_n`` synchronously to
``clk`` and ``reg_rst_n`` synchronously to ``reg_clk``, and both are timed
as ordinary inputs of their clocks. Both clocks must run while a reset is
asserted, and ``reg_clk`` may stop at other times (Taffeta-FEP
specification, section Clocks, resets and modes).

=============  =======================================  ===========================================
reset          minimum length                           clears
=============  =======================================  ===========================================
``rst_n``      64 ``clk`` cycles (75 ns), and at least  everything on ``clk``, table contents aside
               6 ``reg_clk`` cycles
``reg_rst_n``  4 ``reg_clk`` cycles                     the register port's ``reg_clk`` side
=============  =======================================  ===========================================

The minimum lengths are derived in the Taffeta-FEP register port note,
section Minimum reset lengths. Until ``rst_n`` has been asserted for its
minimum length after power-up, the engine's state is undefined.

``rst_n`` is registered beside its pin and once more before it fans out,
and each tile registers it again at its own pin. The spine and the tiles
therefore enter and leave reset together, two ``clk`` cycles after the pin
(Taffeta-FEP interface specification, section Core reset). The register
side sees the core reset through a two-flop synchronizer into ``reg_clk``
and answers every request during it with ``reg_err``. After ``rst_n`` ends,
the engine zeroes its memories and then grants six credits at the edges
given in the Taffeta-FEP interface specification, section Pair link. The
sender of the pair link and the consumer of the Bennett stream must be
reset from the same ``rst_n``.

Port budgets
------------

Each budget is the delay outside the block. It counts from the mean clock
arrival at the block's own registers, which is sign-off's convention. The
hand-off constraints give each port delay a reference pin, the register
whose arrival lies nearest that mean. All minimum delays are 0. The
outside must therefore not change an input before the mean arrival, and it
captures an output with no hold time beyond it.

======================================  ===========  ========  ========  =======
ports                                   clock        input     output    inside
======================================  ===========  ========  ========  =======
pair link                               ``clk``      764.4 ps  764.4 ps  377 ps
Bennett stream, decision link           ``clk``      529.2 ps  529.2 ps  612 ps
register port                           ``reg_clk``  4,000 ps  4,000 ps  5.97 ns
``rst_n``, ``scan_en``, chains 0 to 19  ``clk``      588 ps    588 ps    553 ps
chain 20                                ``reg_clk``  5,000 ps  5,000 ps
all ports in ``shift``                  own clock    5,000 ps  5,000 ps
======================================  ===========  ========  ========  =======

The pair link leaves 35% of the cycle inside, because the pair array's
distribution network consumes the rest. The east links keep 45% outside
and the register port 40% of its own clock. The inside figures subtract the
35 ps uncertainty. A port register may sit up to 5% of the period from the
mean arrival, so the worst pair link path has 318 ps inside (Taffeta-FEP
specification, section Budgets). ``scan_en`` is held at 0 in ``func`` and
at 1 in ``shift``, and the scan protocol below stands in for its timing.

Each input, the clocks included, is assumed to be driven by a
``BUFx4_ASAP7_75t_R``, and each output drives 4 fF. The maximum transition
is 180 ps, and 130 ps on data nets in the second stepping.

The route repair of the first stepping and the second stepping's ECO also
repair hold on the ``clk`` inputs as if they changed 25 ps before the mean
arrival. This covers flat timing across both levels, whose reference lies
earlier because the tiles' registers are reached early (run record Flat
timing across the levels). The budget that is signed off stays at 0.

Inside the top, each tile has 600 ps outside for ``disp_*``, ``red_*``,
``cfg_*`` and ``tile_idle``, 800 ps for ``rst_n`` and the scan ports, and
5,000 ps for all ports in ``shift``, with the same driver and load
(Taffeta-FEP floorplan note, section Port budgets).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``. The top's grid has
rails on M1 and M2 and straps on M5 and M6 in the spine and channels, and
straps on M7, M8 and M9 over the whole die. Each rail has 30 straps on M9.

=====  ==========  ========  =======  ====================================
layer  direction   width     pitch    strap centres (µm)
=====  ==========  ========  =======  ====================================
M7     vertical    0.544 µm  5.4 µm   VDD 2.992 + 5.4 i, VSS 2.0 + 5.4 i
M8     horizontal  2.0 µm    10.8 µm  VDD 7.47 + 10.8 i, VSS 4.27 + 10.8 i
M9     vertical    2.0 µm    10.8 µm  VDD 7.2 + 10.8 i, VSS 4.0 + 10.8 i
=====  ==========  ========  =======  ====================================

The bumps are taken as 16 µm pads over M9 straps of their own rail
(Taffeta-FEP specification, section Power):

- ``VDD`` columns at x = 7.2 + 43.2 i µm and ``VSS`` columns at
  x = 25.6 + 43.2 i µm, for i = 0 to 7,
- five rows at y = 31.4, 76.4, 121.4, 166.4 and 211.4 µm,
- three feed points on the strap under each bump, at its centre and 6 µm
  to either side.

The static drop is judged from these feed points. If the chip's bump map
differs, the top's drop must be analysed again. The limit of 3% per rail is
split into 2.0% for the top, from the bumps to the tile pins and the spine's
cells, and 1.0% inside the tile. It includes no drop above the bumps.

===========  ======  ====================  =================
drop         budget  measured              run
===========  ======  ====================  =================
tile         1.0%    0.92% (6.4 mV)        tile-route-freeze
top          2.0%    1.29% VSS, 1.07% VDD  top-route-repair
both levels  3%      2.11% VSS, 1.99% VDD  both runs above
===========  ======  ====================  =================

Each tile draws 26.0 mW in the workload run of its own sign-off, and the
top's analysis draws that power at each tile's M6 supply pins. These are 21
``VDD`` and 22 ``VSS`` straps, 0.288 µm wide at a 5.4 µm pitch across the
tile's core. The top joins them from its M7 straps through via arrays at a
cut pitch of 0.078 µm.

Note that the top's abstract shows its supply pins only as short shapes on
M1, M2, M6 and M8 at the west die edge. The M9 straps that the bumps land
on are obstruction there. Until the abstract carries the M9 straps as pins,
the bump connection must be taken from the top's DEF or GDS.

Views and corners
-----------------

``make handoff`` writes the views of each stepping from its final
databases into ``build/handoff/first`` and ``build/handoff/second``, in one
folder per level.

================================  ==========================================================
view                              files (``NAME`` is ``fep_engine`` or ``fep_tile``)
================================  ==========================================================
routed database, GDS              ``NAME.odb``, ``NAME.gds``
abstract                          ``NAME.lef``
timing models                     ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
netlist, parasitics               ``NAME.v``, ``NAME.spef``
constraints                       ``NAME_func.sdc``, ``NAME_shift.sdc``
ECO change list, second stepping  ``NAME_changes.csv``, ``NAME_changes.txt``
================================  ==========================================================

=======  ===========  =======  ===========
view     kit library  voltage  temperature
=======  ===========  =======  ===========
slow     SS           0.63 V   100 °C
typical  TT           0.70 V   25 °C
fast     FF           0.77 V   0 °C
=======  ===========  =======  ===========

Each Liberty view is written in a session of its own from the final
database and its SPEF, with propagated clocks and no source latency, since
the level above provides it. With two corners loaded, the fast view took
the slow clock-to-output and hid hold misses at the level above. The views
are written without the driving cell of the constraints, because
``write_timing_model`` counts the clock port's driving cell into every arc.

The views carry no derate. The tile's slow view was written again from its
final database with and without the constraints' ``set_timing_derate``
lines. The arcs that both contain have the same values, and the run with
the derates reproduced the delivered view exactly. The level above applies
its own 5% OCV to the arcs. The kit has one set of extraction
rules, so one SPEF serves all corners. The hand-off constraints are each
mode's constraints, read on the routed database and written out again, so
they name the reference registers of the port budgets. They time the block
on its own netlist. At the chip level the reference is the mean arrival of
section Clocks.

The SRAM macros (``fakeram_256x64``, ``fakeram7_64x256`` and
``fakeregfile_64x64``) have typical Liberty only, which is read at all
corners, and the constraints derate their delays by 10% each way. The views
of both levels and all timing figures that rest on an SRAM are therefore
estimates.

Scan
----

Every flop is an ``SDFHx1`` on a scan chain. Its only output is inverted,
so a bit shifted through ``k`` flops leaves inverted ``k`` times. Clock
gates take ``scan_en`` as their test enable, and no chain mixes ``clk`` and
``reg_clk``.

====================================================  ===========  ======  ==========
chains at the top                                     clock        chains  flops each
====================================================  ===========  ======  ==========
0 to 15, chain ``c`` of tile ``t`` at bit ``4t + c``  ``clk``      16      925 or 926
16 to 19, the spine                                   ``clk``      4       903
20, the register port                                 ``reg_clk``  1       93
====================================================  ===========  ======  ==========

Inside each tile, chains 0 to 3 run from ``scan_in[3:0]`` to
``scan_out[3:0]`` on ``clk``. The longest chain takes 926 shift cycles, or
9.26 µs at the shift rate.

Test runs at the shift rate only, with both clocks at 100 MHz and rising
edges at least 10 ns apart. ``scan_en`` changes only while the clocks are
stopped:

- load with ``scan_en`` at 1,
- stop the clocks, lower ``scan_en`` and capture with one or more rising
  edges of each clock at the shift rate, then stop the clocks again and
  raise ``scan_en``,
- unload with ``scan_en`` at 1 while the next pattern loads.

Each change of ``scan_en`` must lie at least 10 ns after the last rising
edge of either clock and at least 10 ns before the next, and no capture is
clocked at the functional period. Neither mode's constraints time
``scan_en`` itself; the project's flat timing of ``scan_en`` times it by
that protocol across both levels. On run release-4 it reaches the farthest
of its 18,744 enables in 3.05 ns at SS (setup slack +7.21 ns in the first
stepping, +7.19 ns in the second; run record Flat timing across the levels, section
Scan enable). The scan shift
simulation passes through all 21 chains of the top's final netlist with one
capture, and through the tile's four (run record Scan shift simulation). It
holds both resets inactive, so a capture with a reset asserted is untested.

Steppings
---------

The second stepping is an ECO on the first stepping's routed databases.
One tile ECO serves all four tile instances, and the top's ECO starts from
the first stepping's repaired top and reads the tile's ECO views.

======================================================  =========================================  =====================================
item                                                    first stepping                             second stepping
======================================================  =========================================  =====================================
hold uncertainty of ``clk`` and ``reg_clk``, SS and FF  5 ps                                       10 ps
setup uncertainty                                       35 ps                                      35 ps
maximum transition, data nets                           180 ps                                     130 ps
maximum transition, clock nets                          180 ps                                     180 ps
hold buffers, share of cell area                        4.2% (tile), 4.9% (top)                    under 8%
databases                                               as routed, the top after its route repair  ECO of the first stepping's databases
hand-off folder                                         ``build/handoff/first``                    ``build/handoff/second``
======================================================  =========================================  =====================================

The clock nets keep 180 ps because the tree is frozen. At each level the
ECO keeps the clock tree, macros, pins, pin order and outline, adds no
flops, adds at most 3% of instances and moves at most 2% of the cells. The
pins, the outline and the clock insertion are therefore the same in both
steppings, and one chip floorplan, tree and bump map serve both. The
Liberty views, netlists, parasitics and GDS differ, and a chip build must
take all of them from the folder of one stepping.

Status and estimates
--------------------

Release 1.1 is commit ``4878659``. Run release-12 (run record make signoff
over both steppings, section Run release-12), one ``make signoff`` from a
clean checkout at that commit, signs off both steppings at the tile and the
top under the release bars, builds the hand-off views of both, passes
every one of the project's own scripts, flat timing across both levels
included, and ends with exit 0. The views described here are those that
run's ``make handoff`` built: the ``func`` constraints and timing models of
both levels are written from the constraints that sign-off reads, with
``scan_en`` held at 0, and the Bennett stream drains at one beat a cycle.
Release 1.0 (``84309b8``, run release-8) drains at one beat every two
cycles and its ``func`` constraints and models were written with
``scan_en`` free; release 1.1 replaces it. A rebuild of ``4878659`` gives
the same databases: run release-12 repeated release-11's tile, tile ECO
and repaired top, and the top ECO of a run of that stage alone (run
eco-split-cut).

The margins of that run are thin in three places: flat hold at FF is
+2.7 ps (first stepping) and +2.1 ps (second), the second stepping's top
keeps 7.8 ps under the 130 ps data-net bar (122.2 ps at SS, measured by
the project's own check), and its setup at SS is +10.3 ps. The README's
status table gives the state of each level and stepping and the run
behind it.

These figures are estimates or not yet final:

- the timing views and figures that rest on the SRAMs' typical-only
  models,
- the top's timing, which rests on the tile's abstract and Liberty,
- the top's clock arrivals above, which were measured on the repaired top
  of run top-route-eco, which passed sign-off, and not on the database
  that is delivered,
- the static drop, which rests on the assumed bump map, the specification's
  macro powers (1.6 mW for each 256x64 or 64x256, 0.9 mW for each 64x64)
  and the activity of the workload run,
- hold across both levels at FF. Flat timing of top-route-repair gave
  -10.8 ps at five of the top's own registers, because the tree reaches the
  tiles' registers 20 to 50 ps before the spine's. The top's repair now
  takes its clk inputs 25 ps early, and flat timing of top-route-eco passed
  at +1.4 ps (run record Flat timing across the levels); the tree itself
  is not rebalanced.
