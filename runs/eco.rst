Second stepping: hold and transition ECO
=======================================

The second stepping takes the first stepping's routed databases and meets
the statement of work's ECO targets: hold uncertainty 10 ps at SS and FF for
both clocks and both modes, setup uncertainty unchanged at 35 ps, and 130 ps
on every data net. Clock tree, macros, pins and outlines stay as they are,
and one ECO of the tile serves all four copies.

The stage is ``flow/common/eco.tcl`` (flow variant ``eco``), the same stage
that makes the top's route repair in the first stepping
(runs/top_closure.rst). It reads the level's functional constraints and
``constraints/fep_tile_eco.sdc`` or ``constraints/fep_engine_eco.sdc``,
which add the 10 ps hold uncertainty and a 130 ps transition limit on data
paths. The design-wide limit of the base constraints, 180 ps, stays on the
clock nets, whose tree is frozen.

What the stage does
-------------------

- Extracts the start database in a session of its own and reads that one
  extraction at both corners, before and after the constraints.
- Marks the clock nets and clock buffers dont_touch. Clock gates stay free,
  since a dont_touch gate also bars buffers on its enable.
- On the extraction, sizes up buffers that drive a data net over 117 ps,
  up to three rounds, and then puts the farther half of the loads of each
  data net whose wire carries the transition (a wire's part of 15 ps or
  more, and driver plus twice that part over 117 ps) behind a new buffer
  (section Third data-transition attempt).
- Repairs transitions with ``repair_design`` against the data bar, which it
  sets design-wide for the repair only, because ``repair_design`` reads no
  data-path limit. It judges nets by extraction and changed nets by
  placement estimate; without a parasitics source set it had used wire load
  and repaired nothing.
- Gives every output port at least a ``BUFx3``, and sizes up any buffer still
  driving a net over 117 ps (the bar less a 10% margin).
- Repairs hold and setup with ``repair_timing`` to margins of 5 and 10 ps
  at the tile and 10 and 10 ps at the top (section Top, run release-2),
  without gate cloning.
- Legalizes with every unchanged cell locked, routes every signal net again
  from its guides, and fills.

Tile
----

Run tile-eco: ``make signoff`` in a clean clone (section Runs below), ECO
stage on the tile of tile-route-freeze, whose rebuild in the same run gave
the same figures as that run's record. Start figures are the first
stepping's sign-off run judged against the second stepping's constraints;
the flow's own line for the start is::

    ECO start: setup 61.4 ps, hold 0.5 ps
    ECO repaired, on estimated wires for the changed nets: setup 61.4 ps, hold 5.0 ps

and the repair's lines::

    [INFO RSZ-0034] Found 42 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 37 buffers in 38 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 94 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 92 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: ``fep_tile``, first stepping (start) against the second
   :header-rows: 1

   * - figure
     - start
     - second stepping
     - source
   * - setup, func, SS
     - +60.8 ps
     - +63.3 ps
     - sign-off runs of ``fep_tile`` and ``fep_tile-eco``
   * - hold, func, SS, 10 ps uncertainty
     - +19.2 ps (+24.2 ps at 5 ps)
     - +20.4 ps
     - the same
   * - hold, func, FF, 10 ps uncertainty
     - +0.5 ps (+5.5 ps at 5 ps)
     - +4.0 ps
     - the same
   * - worst data-net transition, SS
     - 141.0 ps, 5 nets over 130 ps
     - 125.1 ps, none over
     - ``make check-data-slew`` on each run's extraction
   * - worst data-net transition, FF
     - 122.7 ps, none over
     - 98.0 ps, none over
     - the same
   * - cells added, removed, resized, moved
     -
     - 129 (0.42%), 0, 156, 48 (0.15%)
     - ``make check-eco-size``, sign-off's frozen figures
   * - flops added
     -
     - 0
     - the same
   * - hold buffers, share of cell area
     - 4.2%
     - 4.35%
     - ``make check-hold-share``

The start's hold at 10 ps is its 5 ps figure less 5 ps, since the two runs
differ only in that uncertainty. The sign-off run of ``fep_tile-eco`` gave
SIGNOFF PASS with 29 checks passed, frozen among them (logic, clock tree,
pins, pin order and outline), and the run under the release bars passed
as well (section Runs).

The worst data net at SS is now ``u_upper/macro_write_data[63]``, a write
data pin of an SRAM driven from across the tile. The outputs that the new
route had lengthened in attempt 2 sit under 120 ps behind their ``BUFx3``.

Attempts on the tile:

1. Route from the start database's wires. The router stopped at a pin
   without an access point (DRT-1231) and, once that net was routed again,
   ran 64 passes at 350 markers, mostly between the clock tree's
   double-spaced wires and the rails. Stopped.
2. Every signal net routed again from its guides: clean route, 92 hold
   buffers, 37 transition buffers, 3 output buffers sized up, frozen logic,
   clock tree, pins, pin order and outline unchanged. Sign-off failed one
   item, the transition of ``red_scale_low[10]`` at 136.4 ps (SS), an
   output that the new route had lengthened; hold at FF +3.9 ps.
3. As 2, with the 10% margin on the sizing of buffers and every output port
   at ``BUFx3`` or more: SIGNOFF PASS, the figures above.

Top
---

Run top-eco (release-1): ECO stage on the first stepping's repaired top of
release-1, reading the views of the tile's ECO. That repaired top failed
its own sign-off by 0.4 ps of hold at FF (runs/top_closure.rst, section Hold
after the new route), so this ECO starts from a layout that is not the
first stepping's final one; the ECO on the repaired top with the larger
repair margin is listed below. The flow's lines::

    ECO start: setup 6.7 ps, hold -5.4 ps
    [INFO RSZ-0034] Found 122 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 195 buffers in 117 nets.
    [INFO RSZ-0046] Found 214 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 202 hold buffers.
    ECO repaired, on estimated wires for the changed nets: setup 13.4 ps, hold 5.0 ps
    [INFO DRT-0199]   Number of violations = 0.

Its log lists 176 buffer sizings: output ports' buffers from ``BUFx2`` to
``BUFx3``, and 42 buffers on nets still over 117 ps.

.. list-table:: ``fep_engine``, first stepping (start) against the second
   :header-rows: 1

   * - figure
     - start
     - second stepping
     - source
   * - setup, func, SS
     - +9.8 ps
     - +9.2 ps
     - sign-off runs of ``fep_engine`` and ``fep_engine-eco``
   * - hold, func, SS, 10 ps uncertainty
     - +9.2 ps (+14.2 ps at 5 ps)
     - +17.3 ps
     - the same
   * - hold, func, FF, 10 ps uncertainty
     - -5.4 ps (-0.4 ps at 5 ps)
     - +2.3 ps
     - the same
   * - worst data-net transition, SS
     - 149.7 ps, 32 nets over 130 ps
     - 126.5 ps, none over
     - ``make check-data-slew`` on each run's extraction
   * - worst data-net transition, FF
     - 129.0 ps, none over
     - 99.4 ps, none over
     - the same
   * - worst clock-net transition, SS (frozen tree, 180 ps bar)
     - 160.7 ps
     - 157.3 ps
     - the same
   * - cells added, removed, resized, moved
     -
     - 397 (1.2%), 0, 156, 44 (0.14%)
     - sign-off's frozen figures
   * - flops added
     -
     - 0 (frozen logic and clock tree pass)
     - the same

The start's setup of +6.7 ps in the flow against +9.8 ps in sign-off comes
from the tile's ECO views, which the flow reads and the first stepping's
sign-off does not.

Sign-off of ``fep_engine-eco`` gave SIGNOFF FAIL with 29 checks passed,
frozen, slack, routing, DRC and LVS among them. It failed one check::

    fail slew/func/SS: 6 pins over; worst clkbuf_0_u_stream_out/entry_clk[1]/A 0.1573 ns (at most 0.13), u_stream_out/g_entry[1].u_entry_gate/u_icg/GCLK 0.1562 ns (at most 0.13)

and the same in the shift mode. The six pins are the outputs of three of
the stream-out queue's clock gates (``ICGx1``) and the inputs of the root
buffers that they drive: clock nets of the frozen tree, at 133 to 157 ps at
SS, which the first stepping built under its 180 ps bar. The ECO's
constraints give the 130 ps bar to data paths only
(``set_max_transition 130 -data_path [all_clocks]``), and the project's
transition check, which asks the same timer whether each driver is in the
clock network, counts these nets as clock nets. The timer's limit check,
which sign-off runs, holds their pins to the data-path bar all the same.
So the data-only bar cannot be handed to sign-off through the constraints
without binding the frozen tree, which is the case the statement of work's
ECO section foresees: the project's own script measures it
(``make check-data-slew``, 126.5 ps worst at SS, none over), and sign-off
should judge the ECO against the first stepping's 180 ps bar, with the
10 ps hold uncertainty. That split of the ECO constraints (hold uncertainty
for sign-off and flow, the data bar for the flow and the project's check)
is made in commit ``74df1c4``. Sign-off of the same ECO'd top with those
constraints (``--out build/signoff-split/fep_engine-eco``) gave SIGNOFF
PASS with 30 checks passed, electrical among them.

Planned for the next run, and not run here:

- the top's ECO again on the repaired top with the 10 ps repair margin
  (runs/top_closure.rst, section Hold after the new route), since the
  second stepping must start from the first stepping's final top.

Run release-2
~~~~~~~~~~~~~

In run release-2 (runs/make_signoff.rst) the top's ECO ran on the first
stepping's top of attempt 3, which passes its own sign-off (runs/top_closure.rst,
section Attempt 3 in run release-2), with the tile ECO's views of the same
run. The stage's log was overwritten by the run below; its figures, as read
from that log when the stage ended: start setup 17.2 ps and hold -0.0 ps,
10 instances resized and 192 buffers in 112 nets for transitions, 43 hold
buffers, and on estimated wires for the changed nets setup 16.3 ps and hold
5.0 ps; the route ended with 0 violations. The change list
(``make eco-changes``) counts 237 cells added (0.73%), 154 resized, 60 moved
(0.18%), no flop added, 451 rows.

Its sign-off gave SIGNOFF FAIL with 30 checks passed and one failed::

    fail hold/func/FF: -0.000222 ns (at least 0), u_link_rx/word_data[65]$_DFF_P_/QN to u_link_rx/rx_data[77]$_DFF_P_/SI; 1 of 8132 endpoints miss, by 0.000222 ns in all

and the same in the shift mode; setup +9.8 ps at SS, hold +19.6 ps at SS and
+9.2 ps at TT.

The ECO did not touch this path: none of its three hold buffers
(``hold10742``, ``hold11403``, ``hold8957``, all from the first stepping's
route repair) is in the change list, and their positions are those of the
start database. The stage's hold estimate (``6_eco_hold_estimate.rpt``)
put the endpoint at +5.1 ps at FF, with the data arriving 5.0 ps later than
in sign-off. The stage routes every signal net again, so the path's nets
got new wires after the estimate. Over the 60 endpoints that are both in
the estimate's list (the worst 30 of each clock at FF) and in sign-off's
timing at FF, sign-off minus estimate is +0.9 ps on average, spread 3.3 ps,
worst -5.3 ps on this endpoint and -2.0 ps on the next
(``u_queue/g_entry[2].data[25]/D``, +5.2 to +3.2 ps). That is the spread
measured for the route repair's new route (runs/top_closure.rst, section
Clock pins far from their driver), which the ECO's 5 ps target did not
cover.

Fix (commit ``3bb5f0e``): the top's ECO keeps a 10 ps hold target, as the
route repair does (the top's configuration, section ECO). The tile keeps
5 ps; its ECO passes sign-off at +4.0 ps at FF.

Run release-2-eco10
~~~~~~~~~~~~~~~~~~~

The top's ECO again in the build of run release-2, at commit ``3bb5f0e``
(10 ps hold target), on the same first-stepping top and tile ECO views,
followed by its sign-off under the release bars and ``make eco-checks
eco-checks-fault``. The route repair's stored input hash was written by
hand for this run: between ``dffff2b`` and ``3bb5f0e`` its inputs differ
only in the text of the configuration's ECO section, whose value for the
repair stays 10 ps (checked by hashing the old configuration, which gives
the stored hash). The stage took 3,051 s; its lines::

    ECO start: setup 17.2 ps, hold -0.0 ps
    [INFO RSZ-0034] Found 116 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 192 buffers in 112 nets.
    [INFO RSZ-0046] Found 739 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    ECO repaired, on estimated wires for the changed nets: setup 16.3 ps, hold 8.6 ps
    [INFO DRT-0199]   Number of violations = 0.

``RSZ-0032`` counts only the repair's last pass: the change list holds 715
new ``hold`` buffers. The repair stopped short of its 10 ps target on a
few endpoints, worst ``u_link_rx/rx_data[18]/D`` at 8.6 ps on its estimate;
why it could not go further was not traced.

Sign-off (3,918 s) gave SIGNOFF PASS with 31 checks passed: setup +12.8 ps
at SS, hold +19.2 ps at SS, +14.7 ps at TT and +7.4 ps at FF
(``u_queue/g_entry[0].data[65]/SI``), 33,399 placed cells. On the 60
endpoints of the stage's hold estimate, sign-off is 3.1 ps above the
estimate on average and at worst 0.5 ps under it.

The project's ECO checks (216 s):

.. list-table:: ``make eco-checks`` on run release-2-eco10
   :header-rows: 1

   * - check
     - ``fep_tile``
     - ``fep_engine``
   * - cells added (3%)
     - 129 (0.42%)
     - 907 (2.79%)
   * - cells moved (2%)
     - 48 (0.15%)
     - 60 (0.18%)
   * - flops added
     - 0
     - 0
   * - hold buffers (8% of cell area)
     - 4.35%
     - 6.27%
   * - worst data-net transition, SS (130 ps)
     - 125.1 ps
     - **134.4 ps, one net over: FAIL**
   * - worst data-net transition, FF
     - 98.0 ps
     - 118.4 ps

Every fault run failed as it must. The top's ECO thus misses one target of
the second stepping: ``u_stream_out/net6173``, driven by the placement
buffer ``u_stream_out/place6174`` (``BUFx5``), 134.4 ps at its far load
``u_stream_out/_0971_/C``. The ECO did not touch that net. On the start
database's sign-off extraction it was already 123.8 ps, over the bar less
the 10% margin (117 ps), so the stage should have sized its driver. A probe
session set up as the stage's shows why it did not: after reading the
extraction the pin reads 123.8 ps, and after ``repair_design`` 104.1 ps,
with the same net and driver. ``repair_design`` estimates the nets that it
visits from their placement, and the estimate reads this 35-load net short;
the stage's own sizing after ``repair_design`` then saw 104.1 ps.

Fix (commit ``5ae4de4``): before ``repair_design``, on the extraction alone,
the stage sizes up buffers that drive a net over 117 ps, one size a round,
reading the extraction again after each round (a new size changes no wire),
up to three rounds; other drivers are left to ``repair_design``. A probe of
the stage's repair session on the same start (its steps up to the hold
estimate, no route) gave::

    extracted transition, round 1: 117 nets over 117 ps
    u_stream_out/net6173: 123.8 ps, u_stream_out/place6174 sized from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    extracted transition, round 2: 89 nets over 117 ps
    extracted transition, round 3: 83 nets over 117 ps
    [INFO RSZ-0034] Found 76 slew violations.
    [INFO RSZ-0038] Inserted 130 buffers in 73 nets.
    ECO repaired, on estimated wires for the changed nets: setup 14.2 ps, hold 8.6 ps

with the far pin at 113.9 ps on the extraction after the first round. The
83 nets left after round 3 have gates, not buffers, as drivers. This probe
did not route; the route and sign-off of the fix are listed in signoff/pending
until a run has made them.

Run release-2-eco-slew
~~~~~~~~~~~~~~~~~~~~~~

Both ECOs again in the build of run release-2 with the sizing on the
extraction (commit ``5ae4de4``; started at ``5ae4de4`` and, after a fault
of the Makefile's order was found and fixed, run from ``b849516``, which
changes only that order). The route repair's stored hash was again
written by hand: between ``3bb5f0e`` and ``5ae4de4`` the repair's inputs
differ only in the ECO stage's new code, which runs only with a data bar
and so not in the repair (checked by hashing the repair's inputs with the
old script, which gives the stored hash). The tile's ECO, its views, the
top's ECO and both sign-off runs were built anew.

Tile: the ECO sized 41 nets' drivers over three rounds on the extraction,
then ``repair_design`` inserted 27 buffers in 16 nets and the repair 92
hold buffers. Sign-off of ``fep_tile-eco``: SIGNOFF PASS, 30 checks, setup
+63.3 ps at SS, hold +4.4 ps at FF. ECO checks: 119 cells added (0.38%),
49 moved (0.16%), no flop, hold buffers 4.35%, worst data net 124.0 ps at
SS and 105.4 ps at FF.

Top (3,478 s)::

    ECO start: setup 17.2 ps, hold -0.0 ps
    extracted transition, round 1: 117 nets over 117 ps
    extracted transition, round 2: 89 nets over 117 ps
    extracted transition, round 3: 83 nets over 117 ps
    [INFO RSZ-0038] Inserted 125 buffers in 71 nets.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    ECO repaired, on estimated wires for the changed nets: setup 16.7 ps, hold 8.6 ps
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of ``fep_engine-eco`` under the release bars: SIGNOFF PASS, 31
checks; setup +10.7 ps at SS, hold +17.5 ps at SS, +13.2 ps at TT and
+7.4 ps at FF, 33,331 placed cells. ``make eco-checks eco-checks-fault``
after it (the same figures as a run by hand on sign-off's export before
the run ended): 839
cells added (2.58%), 75 moved (0.23%), no flop, hold buffers 6.29%, and
the data-net transition::

    worst data-net transition (ps)          136.0      130.0  FAIL
    data nets over the bar                      2          0  FAIL
        136.0  u_sweep/u_reduce/u_scale_low/net5263  u_sweep/u_reduce/u_scale_low/place5264/Y  u_sweep/u_reduce/u_scale_low/_6522_/C
        132.5  u_sweep/u_reduce/u_scale_low/net5265  u_sweep/u_reduce/u_scale_low/place5266/Y  u_sweep/u_reduce/u_scale_low/_6985_/B

at SS, and ``net5263`` at 132.7 ps at FF. ``u_stream_out/net6173`` is no
longer among the worst ten. The fix did what it was built for, and the
target is still missed: ``net5263`` was 125.6 ps on the extraction of the
start, its driver was sized from ``BUFx5`` to ``BUFx6f`` in the first
round, and the net was not over 117 ps in the second; after the new route
it is 136.0 ps, at least 19 ps higher. ``net5265`` was not over 117 ps at
the start and came out at 132.5 ps (127.9 ps in release-2-eco10). So the
new route of every signal net moves the transition of such long nets by
more than the 10% margin, in both directions.

Two attempts have missed the 130 ps data bar at the top (release-2-eco10,
one net at 134.4 ps; this run, two nets at up to 136.0 ps). The third,
planned and not run: judge transitions again after the ECO's route, on
the extraction of the routed ECO database, size up the drivers of nets
over the bar, and route only the changed nets again, so that the last
judgement is made on routed wires.

Third data-transition attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Probes on the build of release-2-eco-slew (the clone of that run, top ECO
database ``6_1_fill.odb``), 2026-12-24.

*Sizing on the routed extraction, route of the changed nets only.* A probe
script read the routed top ECO, removed the fill, extracted it in a session
of its own (as the stage extracts its start) and sized the drivers of data
nets over 123.5 ps (the bar less 5%)::

    routed transition, extraction 1: 6 data nets over 123.5 ps, worst 136.0 ps
    u_sweep/u_reduce/u_scale_low/net5263: 136.0 ps, u_sweep/u_reduce/u_scale_low/place5264 sized from BUFx6f_ASAP7_75t_L to BUFx8_ASAP7_75t_L
    u_sweep/u_reduce/u_scale_low/net5265: 132.5 ps, u_sweep/u_reduce/u_scale_low/place5266 sized from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    6 cells resized, 0 moved by legalisation, 12 nets routed again

The flow's extraction gave the same two figures as sign-off's (136.0 and
132.5 ps). With only those 12 nets stripped of their wires, the detailed
router started from the other nets' routed wires and found new markers
all over the die::

    [INFO DRT-0199]   Number of violations = 497.        (0th iteration, 10 min 34 s)
    Metal Spacing      130 (M1)   266 (M2)   10 (M3)
        Completing 90% with 409 violations.              (1st iteration)

The probe was stopped in the 1st iteration, as not converging in a
useful time; a route from the routed database's own wires had not
converged in the first stepping either (runs/top_closure.rst). This
approach is dropped.

*Cause of the moves.* The same three nets timed on the start's
extraction and on the routed ECO's (a timing session of its own, both corners
loaded, worst of rise and fall):

.. list-table::
   :header-rows: 1

   * - net (loads)
     - driver, start
     - worst load, start
     - driver, routed ECO
     - worst load, routed ECO
     - wire's part, start and routed
   * - ``u_sweep/u_reduce/u_scale_low/net5263`` (34)
     - 85.3 ps (``BUFx5``)
     - 125.6 ps
     - 71.2 ps (``BUFx6f``)
     - 136.0 ps
     - 40.3 and 64.8 ps
   * - ``u_sweep/u_reduce/u_scale_low/net5265`` (23)
     - 85.1 ps
     - 116.9 ps
     - 86.5 ps
     - 132.5 ps
     - 31.8 and 46.0 ps
   * - ``net6372`` (64)
     - 101.6 ps
     - 113.2 ps
     - 104.8 ps
     - 127.8 ps
     - 11.6 and 23.0 ps

Their wire capacitance moved by 4 to 5% (11.7 to 12.2 fF on
``net5263``), and over the whole top the ratio of routed to start wire
capacitance averages 0.97 to 1.02 by size class: the new route is not
longer, but its tree to the farthest loads is more resistive, and the
wire's part of the transition grew 1.45 to 2.0 times. A larger driver
does not reach that part: ``net5263``'s new ``BUFx6f`` took 14 ps off
the driver and the net still lost 10 ps.

*Fix: loads split behind a buffer.* On the start's extraction, after the
sizing rounds, each data net with at least four loads whose driver
transition plus twice its wire's part exceeds 117 ps gets a buffer at the
centre of its farther half of loads, which then hang on it
(``split_wire_nets`` in the ECO stage, factor ``FEP_ECO_WIRE_FACTOR`` in
each level's configuration). The new buffer's nets are then judged by the
repair on their placement, as before.

*Run eco3-top* (2026-12-24, commit ``de736ba``, in the build of
release-2-eco-slew): the top's ECO stage run by hand on the same repaired
top and the same tile ECO views as release-2-eco-slew, into a flow variant
of its own (``eco3``), with the split. Its lines::

    ECO start: setup 17.2 ps, hold -0.0 ps
    extracted transition, round 3: 83 nets over 117 ps
    wire-bound transition: 88 nets over 117 ps with 2.0 times a wire's part of 15 ps or more
    u_sweep/u_reduce/u_scale_low/net5263: driver 70.6 ps, worst load 115.8 ps, 17 of 34 loads behind u_sweep/u_reduce/u_scale_low/eco_split11738 (BUFx6f_ASAP7_75t_L) at 141.1 154.4 um
    [INFO RSZ-0038] Inserted 115 buffers in 62 nets.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    ECO repaired, on estimated wires for the changed nets: setup 17.8 ps, hold 8.6 ps
    1105 cells changed (0 moved without a new master), 2107 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.          (route 39 min 47 s, 22.0 GB peak)

The routed database was then extracted by the stage's own extraction
script and judged by the project's checks on that extraction (the flow's
extraction gave sign-off's figures on release-2-eco-slew's two nets to
0.1 ps); no sign-off run was made on it:

.. list-table::
   :header-rows: 1

   * - figure
     - release-2-eco-slew (sign-off)
     - eco3-top (flow extraction)
     - bar
   * - worst data net, SS
     - 136.0 ps, 2 over
     - 124.8 ps (``u_frames/_1238_``), none over
     - 130 ps
   * - worst data net, FF
     - 132.7 ps
     - 95.6 ps
     - 130 ps
   * - setup, SS
     - +10.7 ps
     - +9.7 ps
     - 0
   * - hold, SS and FF
     - +17.5 and +7.4 ps
     - +17.2 and +7.2 ps
     - 0, with 10 ps uncertainty
   * - cells added (``make check-eco-size``)
     - 839 (2.58%)
     - 917 (2.82%)
     - 975 (3%)
   * - cells moved
     - 75 (0.23%)
     - 73 (0.22%)
     - 650 (2%)
   * - hold buffers (``make check-hold-share``)
     - 6.29%
     - 6.28%
     - 8%

The split costs 78 more cells, which leaves 58 under the 3% bar.

*Run eco3-tile* (same commit and build): the tile's ECO stage by hand on
the first stepping's tile, into variant ``eco3``, at 3 threads beside
other runs (route 55 min). It split 21 nets, then ``repair_design``
inserted 27 buffers in 16 nets and the repair 92 hold buffers (setup
+60.8 ps, hold +5.0 ps on its estimate); the route ended with no
violations. Judged as the top was, on the flow's extraction: worst data
net 121.3 ps at SS (``net386``, a ``u_tables`` output towards its port
buffer) and 95.3 ps at FF, none over 130 (release-2-eco-slew: 124.0 ps
at SS); setup +60.1 ps at SS, hold +19.2 ps at SS and +4.3 ps at FF;
140 cells added (0.45%), 49 moved (0.16%), no flop; hold buffers 4.35%.

Both fixes are judged on the flow's extraction only. The top's ECO above
read the tile ECO views of release-2-eco-slew, not those of eco3-tile.
Sign-off of both levels with the split comes with the next full
``make signoff``.

Release-5: both ECOs with the split, judged by sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-5 (``make signoff`` at ``2698ef7`` in a clean clone,
runs/make_signoff.rst) ran both ECOs with the split of wire-bound data
nets and judged them by sign-off and the project's own checks. Before is
the first stepping of the same run (its sign-off, 5 ps hold uncertainty;
its data nets by ``make check-data-slew`` on its sign-off export, by hand
after the run), after is the second stepping's sign-off (10 ps hold
uncertainty) and ``make eco-checks`` in the run.

.. list-table:: Release-5 ECOs, before and after
   :header-rows: 1

   * - figure
     - tile before
     - tile after
     - top before
     - top after
     - bar
   * - setup, SS
     - +60.8 ps
     - +59.7 ps
     - -3.4 ps
     - +1.8 ps
     - 0
   * - hold, SS and FF
     - +24.2 and +5.5 ps
     - +19.2 and +4.3 ps
     - +18.4 and +2.3 ps
     - +18.4 and +7.4 ps
     - 0
   * - worst data net, SS
     - 141.0 ps (5 over 130)
     - 121.3 ps (0 over)
     - 146.6 ps (24 over 130)
     - 142.6 ps (1 over)
     - 130 ps
   * - worst data net, FF
     - 
     - 95.3 ps
     - 
     - 86.4 ps
     - 130 ps
   * - cells added
     - 
     - 140 (0.45%)
     - 
     - 800 (2.45%)
     - 3%
   * - cells moved
     - 
     - 49 (0.16%)
     - 
     - 85 (0.26%)
     - 2%
   * - hold buffers
     - 4.21%
     - 4.35%
     - 5.36%
     - 6.28%
     - 8%

The tile repeats run eco3-tile exactly (21 splits, 27 buffers from
``repair_design``, 92 hold buffers) and signs off. The top's ECO started at
setup -3.2 ps and hold -2.7 ps on the flow's extraction, split 96 nets,
inserted 87 buffers in 46 nets and 577 hold buffers (``RSZ-0064``, stuck
at 7.2 ps on ``u_link_rx/rx_data[59]``), and routed clean. It fixed the
first stepping's setup miss, but one data net that it did not touch,
``u_link_rx/_061_``, came out of its new route at 142.6 ps
(runs/make_signoff.rst, section The top's second stepping misses). All 24
nets over 130 ps before came out under the bar; the one net over it after
lay under the stage's own bar of 117 ps before (the stage reports every
net over it that it sizes or leaves to ``repair_design``, and does not name
this one).

Driver-bound nets
~~~~~~~~~~~~~~~~~

Release-5's one net over the bar, ``u_link_rx/_061_``, is the QN of an
SDFHx1 with 44 um of wire to two loads. Timed by sign-off's SS export of
each stepping, by hand after the run:

.. list-table:: ``u_link_rx/_061_`` in release-5
   :header-rows: 1

   * - figure
     - first stepping
     - after the ECO
   * - wire capacitance
     - 7.2 fF
     - 9.4 fF
   * - transition at the driver
     - 113.9 ps
     - 141.5 ps
   * - transition at the worst load
     - 114.7 ps
     - 142.6 ps

The wire adds under 1 ps between the driver and its loads: the driver sets
the transition, which follows the net's capacitance, and the new route of
every signal net added 31% to it. The split of wire-bound nets does not
take such a net, and the sizing rounds take only buffers over the bar less
10% (117 ps). The stage now sizes the driver of every data net over the bar
less ``FEP_ECO_DRIVER_MARGIN`` (20% at the top, 104 ps: 130 ps divided by
the 1.24 seen) whose worst load sees less than 15 ps more than its driver,
to the next drive strength of the same cell (``flow/common/eco.tcl``,
DRIVER-BOUND NETS). The tile keeps its settings.

On release-5's repaired top, a session of the flow's own with the
procedure alone sized 271 drivers: 65 BUFx2 to BUFx3, 45 SDFHx1 to SDFHx2
(``u_link_rx/word_data[24]`` among them), 43 INVx1 to INVx2, 37 BUFx5 to
BUFx6f, 29 BUFx3 to BUFx4 and 52 others; it named 53 drivers that have no
larger size and left them (14 XNOR2x2, 9 OAI21x1, 8 AOI221x1, 7 NAND2x2,
5 XOR2x2 and 10 of five more kinds). In window-1's ECO, on
window-1's repaired top, the stage sized 257::

    extracted transition: 257 drivers of driver-bound nets over 104 ps sized

and went on to 500 hold buffers and 1,155 changed cells; the kernel's
out-of-memory kill took it during its new route, beside run release-6, and
release-6 was ended before its own ECO.

The rule was then judged twice (runs/make_signoff.rst, sections Run
release-6 and Run release-7). Release-6's top ECO, built by hand, sized
265 drivers and came out at 128.8 ps at SS on sign-off's export, with 822
cells added (2.53%) and 158 moved (0.49%). In run release-7 the stage sized
257 drivers on the run's own repaired top, and the project's check on
sign-off's export of the ECO gave::

    worst data-net transition (ps)          127.8      130.0  pass   (SS)
    worst data-net transition (ps)          103.7      130.0  pass   (FF)

with 159 cells added (0.48%), 146 moved (0.44%) and no flop added, and
SIGNOFF PASS for ``fep_engine-eco`` under the release bars (setup +11.6 ps
at SS, hold +7.8 ps at FF with 10 ps hold uncertainty). The margin to the
bar is 2.2 ps.

.. list-table:: The top's ECO in run release-7, before and after
   :header-rows: 1

   * - figure
     - first stepping (start)
     - second stepping
   * - setup at SS, sign-off
     - +26.5 ps
     - +11.6 ps
   * - hold at SS and FF, sign-off (10 ps hold uncertainty in the second)
     - +22.3 ps, +7.6 ps (5 ps uncertainty); +2.0 ps at FF on the flow's
       extraction with 10 ps
     - +17.7 ps, +7.8 ps
   * - worst data-net transition at SS, project's check on sign-off's export
     - not measured against 130 ps; none over its own 180 ps bar (sign-off)
     - 127.8 ps, none over 130
   * - cells
     - 33,058
     - 33,217: 159 added, 146 moved, 0 flops

In run release-8 (run record make signoff over both steppings, section
Run release-8), on the first top that a rebuild repeats, the stage sized
282 drivers, split 97 nets and added 47 hold buffers; its hold repair
stopped at -0.7 ps on its estimate on the pair link input
``u_link_rx/rx_data[19]`` (``RSZ-0064``). The project's check on sign-off's
export of the ECO gave::

    worst data-net transition (ps)          125.4      130.0  pass   (SS)
    worst data-net transition (ps)           84.2      130.0  pass   (FF)

with 217 cells added (0.65%), 161 moved (0.49%) and no flop added, and
SIGNOFF PASS for ``fep_engine-eco`` under the release bars.

.. list-table:: The top's ECO in run release-8, before and after
   :header-rows: 1

   * - figure
     - first stepping (start)
     - second stepping
   * - setup at SS, sign-off
     - +16.8 ps
     - +10.8 ps
   * - hold at SS and FF, sign-off (10 ps hold uncertainty in the second)
     - +26.3 ps, +6.5 ps (5 ps uncertainty); -0.7 ps at FF on the flow's
       extraction with 10 ps
     - +16.8 ps, +5.0 ps
   * - worst data-net transition at SS, project's check on sign-off's export
     - not measured against 130 ps; none over its own 180 ps bar (sign-off)
     - 125.4 ps, none over 130
   * - cells
     - 33,125
     - 33,342: 217 added, 161 moved, 0 flops
