make signoff over both steppings
================================

Run release-1 is ``make signoff`` in a clean clone of the repository,
with an empty build folder, on 2026-12-24. It built the first stepping of
both levels, the route repair of the top, the second stepping's ECO of both
levels, the four sign-off runs, the hand-off views and the project's own
scripts. Threads were pinned: 6 for the tile's flow, 8 for the top's, 5 for
each sign-off run.

How the run went
----------------

The clone started at commit ``685bcb2``, whose ``make signoff`` passed both
``--release`` and ``--record`` to every sign-off run. The command refuses
that pair::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the tile's first sign-off stopped after 5 s. Commit ``0b2eb77`` changed
only the sign-off targets of the Makefile: the first stepping, whose
figures runs/signoff.csv already held, signs off under the release bars,
and the second stepping records its figures in a run of its own. The clone
was moved to ``0b2eb77`` while the top's flow ran. No flow stage reads the
Makefile's sign-off targets, and every stage checks the hash of its own
inputs, so the databases are those that ``0b2eb77`` builds. The tile's
sign-off was then run again by ``make timed-signoff-tile SIGNOFF_CORES=3``
beside the running ``make signoff``; every later step ran inside it.

The release bars need each level's figures in runs/signoff.csv. For the
second stepping, whose figures were first written in this run, two runs
were started by hand in the same build: ``fep_tile-eco`` under the release
bars once its recorded run had passed, and a recording run of
``fep_engine-eco`` (``--out build/signoff-record/fep_engine-eco``) so that
its run under the release bars could start before ``make signoff`` reached
its own recording run.

Later, for the second run listed under After the run, the clone's ECO
constraints were replaced by those of commit ``74df1c4`` while ``make
signoff`` was writing the hand-off views. The tile's ECO stage saw its
inputs change and started again. ``make signoff`` was stopped there, the
tile's constraints restored, the stage's hash file restored from a copy
taken before, and the rest run by hand: ``make timed-project-checks`` and
``make timed-handoff-tile-eco``. The hand-off views of the second
stepping's top were not written, since the top's ECO constraints were in
use by that run.

So this is one ``make signoff`` from a clean checkout, but not at one
commit from start to end, with one step run again by hand and its last
steps run by hand. A run of
``make signoff`` at one commit without a break is still to do, and stays
listed in signoff/pending.

Steps
-----

Times from ``build/signoff-times.txt``; the runs by hand are marked.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 2,827 s
     - netlist and figures equal to run tile-route-freeze
   * - ``fep_tile`` sign-off, release bars (by hand, 3 threads)
     - 3,596 s
     - SIGNOFF PASS, 29 checks, figures equal to the record
   * - ``fep_tile`` ECO and its views
     - 2,136 s
     - clean route, 92 hold buffers, 37 transition buffers
   * - ``fep_tile-eco`` sign-off, recording
     - 2,361 s
     - SIGNOFF PASS, 29 checks
   * - ``fep_tile-eco`` sign-off, release bars (by hand, 3 threads)
     - 3,171 s
     - SIGNOFF PASS, 30 checks
   * - ``fep_engine`` to GDS and its route repair
     - 6,083 s
     - clean route, 104 hold buffers in the repair
   * - ``fep_engine`` ECO
     - 2,473 s
     - clean route, 202 hold buffers, 195 transition buffers
   * - ``fep_engine`` sign-off, release bars
     - 3,781 s
     - SIGNOFF FAIL: hold at FF -0.4 ps on one scan link, 29 checks passed
       (runs/top_closure.rst, section Hold after the new route)
   * - ``fep_engine-eco`` sign-off, recording
     - 4,027 s
     - SIGNOFF FAIL: six clock pins of the frozen tree held to the data
       bar of 130 ps, 29 checks passed (runs/eco.rst, section Top)
   * - hand-off views of both steppings
     - not timed (stopped); 121 s for the second stepping's tile, by hand
     - written for the first stepping at both levels and for the second stepping's tile, with its change list (333 rows); not for the second stepping's top
   * - the project's own scripts and their fault runs
     - 1,976 s, by hand
     - every script and fault run passes but flat timing, which fails hold at FF by 0.4 ps in both modes on the top's own miss; SLVT 0.45% and 0.90%, hold buffers 4.21% and 4.93% (first stepping), 4.35% and 5.21% (second), total IR 1.99% and 2.11%

The run under the release bars of ``fep_engine-eco`` was not made, since
its recorded run failed.

After the run
-------------

Two runs outside ``make signoff``, each on databases of this build, test
the fixes for its two misses:

- run top-repair-margin: the top's route repair again from the same routed
  top with a hold margin of 10 ps (commit ``77da5ad``), in a copy of the
  build, then its sign-off with ``--record``: SIGNOFF FAIL with 28 checks passed: setup +0.4 ps at SS, and hold at
  TT (-2.2 ps) and FF (-5.6 ps) on the same scan link as before. The flow's
  own timing of this database (``make engine-repair-check``) gives the same
  endpoint at -5.6 ps at FF; an earlier version of this record said that the
  flow saw +4.6 ps there, which was the second line of its list, misread.
  The cause is traced in runs/top_closure.rst, section Clock pins far from
  their driver
- the sign-off of release-1's top ECO again with the 130 ps data bar taken
  out of sign-off's constraints (commit ``74df1c4``), ``--out
  build/signoff-split/fep_engine-eco``: SIGNOFF PASS with 30 checks passed, electrical among them, and its
  figures recorded; the data nets' 130 ps bar is met by ``make
  check-data-slew`` (126.5 ps worst at SS)

The top's ECO on the new repaired top has not run to sign-off; its flow
run was stopped so that the two runs above had the cores.

Run release-2
-------------

Run release-2 is ``make signoff`` in a second clean clone with an empty
build folder, on 2026-12-24, threads pinned as in release-1. The tile's
first stepping was built in that clone at commit ``500a0d4`` by ``make
timed-tile-final`` (2,839 s). The clone was then moved to ``dffff2b``,
which changes no input of the tile's stages, and ``make signoff`` ran there
without a break in 12,126 s; every tile stage reported its inputs
unchanged, and the tile's netlist and DEF are identical to release-1's.

Two steps of it failed:

- The project's own scripts ran beside the top's two sign-off runs, whose
  reports and parasitics they read, and three of them (flat timing, IR total
  and data-net transition) read folders that those runs were writing.
  Commit ``0c3e496`` makes the step wait for both runs. The scripts without
  the second stepping's ones were then run by hand in the same build, after
  the top's first sign-off and beside its ECO's: 1,673 s, every script and
  every fault run passes (figures below).
- The top ECO's sign-off failed hold at FF by 0.2 ps (runs/eco.rst, section
  Run release-2); fixed in commit ``3bb5f0e``.

.. list-table:: Steps of run release-2, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping (at ``500a0d4``)
     - 2,839 s
     - netlist and DEF identical to release-1's
   * - ``fep_tile`` sign-off, release bars
     - 1,877 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +5.5 ps (FF)
   * - ``fep_tile`` ECO and its views
     - 2,068 s
     - clean route
   * - ``fep_engine`` to GDS and its route repair
     - 6,000 s
     - clean route; tree stage buffered the three far clock pins, repair
       none (runs/top_closure.rst, section Attempt 3 in run release-2)
   * - ``fep_tile-eco`` sign-off, release bars
     - 2,297 s
     - SIGNOFF PASS, 30 checks: setup +63.3 ps (SS), hold +4.0 ps (FF)
   * - ``fep_engine`` ECO
     - 2,634 s
     - clean route, 237 cells added, 60 moved
   * - hand-off views of both steppings
     - 415 s
     - written
   * - ``fep_engine`` sign-off, release bars
     - 3,471 s
     - SIGNOFF PASS, 30 checks: setup +17.2 ps (SS), hold +4.96 ps (FF)
   * - the project's own scripts
     - 870 s
     - failed: read sign-off folders being written (see above)
   * - ``fep_engine-eco`` sign-off, release bars
     - 3,487 s
     - SIGNOFF FAIL, 30 checks passed: hold -0.2 ps at FF
   * - the project's own scripts without the ECO ones, by hand
     - 1,673 s
     - every script and fault run passes: scan shift at both levels, reset,
       flat timing in both modes at SS and FF (hold +1.4 ps at FF), SLVT
       0.45% and 0.87%, outline and channels (9.972 um), clock tree, hold
       buffers 4.21% and 5.21%, IR total 1.99% (VDD) and 2.11% (VSS)

So release-2 signs off the first stepping at both levels and the second
stepping's tile from one clean build; the second stepping's top does not
pass, and the run moved commits once, between the tile and the rest.

Run release-3
-------------

Run release-3 is ``make signoff`` in a third clean clone with an empty
build folder, at commit ``3bb5f0e`` from start to end, started on
2026-12-24 at 14:42, threads pinned as before. Two other runs shared the
machine with it: the top ECO runs of release-2-eco10 and of the fix below,
at a lower priority (``nice 10``), and one test of ``.ci/run``.

It did not run to its end as planned:

- The top's ECO was killed by the kernel's out-of-memory killer after
  1,085 s, in its detailed route (19.2 GB resident), while the other runs
  held most of the 47 GB. So the second stepping's top has no database in
  this run.
- The hand-off step, which needs that database, started to rebuild the
  top's flow and failed in synthesis (two copies of the stage ran at once).
  That rebuild removed the stored hash of the top's synthesis, so the step
  ``signoff-engine-eco`` started to rebuild the whole top flow from its
  synthesis. That step was stopped by hand during global placement; the
  first stepping's routed and repaired databases that sign-off read were
  not touched (their files kept their times).

The tile's netlist in release-3 is identical to release-2's. The top's is
not: synthesis and floorplan repeat bit for bit (the rebuild above gave
the same files), but global placement at 8 threads does not, and the
repaired top of release-3 differs from release-2's (route repair start:
setup 20.7 ps and hold -25.4 ps, against 13.5 and -25.0 ps). The tree stage
buffered the same four clock pins, and the repair none.

.. list-table:: Steps of run release-3, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 3,192 s
     - netlist identical to release-2's
   * - ``fep_tile`` sign-off, release bars
     - 2,392 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +5.5 ps (FF)
   * - ``fep_tile`` ECO and its views
     - 2,620 s
     - clean route
   * - ``fep_engine`` to GDS and its route repair
     - 7,368 s
     - clean route, 204 hold buffers in the repair, no clock pin buffered
       in it
   * - ``fep_tile-eco`` sign-off, release bars
     - 2,730 s
     - SIGNOFF PASS, 30 checks: setup +63.3 ps (SS), hold +4.0 ps (FF)
   * - ``fep_engine`` ECO
     - 1,085 s
     - killed (out of memory) in its detailed route; on its estimate
       before the route: setup 10.7 ps, hold 7.4 ps
   * - hand-off views of both steppings
     - 139 s
     - failed (see above)
   * - ``fep_engine`` sign-off, release bars
     - 4,115 s
     - SIGNOFF PASS, 30 checks: setup +9.1 ps (SS), hold +21.4 ps (SS),
       +14.7 ps (TT), +5.2 ps (FF); 32,561 placed cells
   * - ``fep_engine-eco`` sign-off
     - not timed
     - stopped by hand (see above)
   * - the project's own scripts and their fault runs
     - 693 s
     - exit 2, from the second stepping's checks alone, which found no
       ECO'd top. Every first-stepping script passes: scan shift at both
       levels (4 and 21 chains), four-state reset, flat timing in both
       modes at SS and FF (setup +17.8 ps at SS, hold +1.3 ps at FF), SLVT
       0.45% and 0.90%, outline and channels (9.972 um), clock tree, hold
       buffers 4.21% and 5.31%, IR total 1.99% (VDD) and 2.11% (VSS); all
       19 fault runs fail or pass as they must

So release-3 gives, at one commit from a clean checkout, the first
stepping of both levels with SIGNOFF PASS under the release bars and every
first-stepping script passing, and the tile's second stepping with SIGNOFF
PASS. The second stepping's top was lost to the out-of-memory kill, which
came from running other flows beside ``make signoff``; ``make signoff``
alone kept within the machine's memory in release-2. The routed top
picture of the README is release-3's first-stepping top
(``flow/common/layout_image.tcl`` on its repaired database).

Run release-4
-------------

Run release-4 is ``make signoff`` in a fourth clean clone with an empty
build folder, at commit ``fcae8dc`` from start to end, started on
2026-12-24 at 20:50, threads pinned as before. Beside it ran, at a lower
priority and with the kernel told to kill them first when out of memory
(``oom_score_adj`` 1000): the probes and ECO runs of the third
data-transition attempt on release-2-eco-slew's build (runs/eco.rst), one
test of ``.ci/run``, and the project's data-transition check on the
top's ECO by the flow's extraction. Nothing was killed.

The tile's netlist and figures repeat release-3's. The top's placement
again differs (route repair start: setup 25.9 ps, hold -16.2 ps; 235
hold buffers).

.. list-table:: Steps of run release-4, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 3,271 s
     - clean route
   * - ``fep_tile`` sign-off, release bars
     - 2,301 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +24.2 ps (SS),
       +5.5 ps (FF)
   * - ``fep_tile`` ECO and its views
     - 2,520 s
     - clean route; 27 buffers from ``repair_design``, 92 hold buffers
   * - ``fep_engine`` to GDS and its route repair
     - 6,734 s
     - clean route; repair start setup +25.9 ps, hold -16.2 ps; 235 hold
       buffers
   * - ``fep_tile-eco`` sign-off, release bars
     - 2,326 s
     - SIGNOFF PASS, 30 checks: setup +63.3 ps (SS), hold +20.4 ps (SS),
       +4.4 ps (FF)
   * - ``fep_engine`` ECO
     - 3,225 s
     - clean route; start setup +13.1 ps, hold -0.9 ps; 110 buffers from
       ``repair_design``, 2 hold buffers; on its estimate setup +13.1 ps,
       hold +7.7 ps
   * - hand-off views of both steppings
     - 272 s
     - written
   * - ``fep_engine`` sign-off, release bars
     - 3,904 s
     - SIGNOFF PASS, 30 checks: setup +13.4 ps (SS), hold +14.1 ps (SS),
       +13.1 ps (TT), +4.1 ps (FF); 32,508 placed cells, 4,446 um2; clock
       transition 32.9 ps; IR drop 1.29%
   * - ``fep_engine-eco`` sign-off, release bars
     - 3,866 s
     - SIGNOFF PASS, 31 checks: setup +4.7 ps (SS), hold +21.5 ps (SS),
       +14.5 ps (TT), +7.1 ps (FF); 33,294 placed cells, 4,510.5 um2
   * - the project's own scripts and their fault runs
     - 851 s
     - exit 2, from the four-state reset check alone (below). Every other
       script passes: scan shift at both levels (4 and 21 chains), flat
       timing in both modes at SS and FF, SLVT, outline and channels,
       clock tree, hold buffers, IR total; the second stepping's checks:
       cells added 119 (0.38%) and 786 (2.42%), moved 65 at the top
       (0.20%), no flop, worst data net 124.0 ps (tile) and 129.2 ps
       (top, ``u_stream_out/net6173``) at SS, 105.4 and 120.5 ps at FF,
       none over 130 ps; every fault run fails or passes as it must

The four-state reset check failed with ``build/reset_x/sim:17425: syntax
error``: under ``make signoff``'s jobs, the check and its fault run, which
build the same simulator into the same file, ran side by side, and one ran
the other's half-written build. The fault run itself reported that the
check failed without reset, as it must. Run by hand in the same build after
the run ended, ``make reset-x`` passes (no control output unknown in 400
cycles after reset). Fixed with this record (commit ``b241695``): the two run in
turn.

So release-4 gives, at one commit from a clean checkout, SIGNOFF PASS under
the release bars for both steppings at both levels, the hand-off views of
both, and every own script passing except the reset check's in-run
failure above. The top's worst data net, 129.2 ps at SS, is 0.8 ps under
the bar; the ECO stage of that commit has no split of wire-bound nets, and
since the top's placement does not repeat, another run of the same commit
can miss it (release-2-eco-slew: 136.0 ps). The routed top picture of the
README is release-4's first-stepping top.

Run release-5
-------------

Run release-5 is ``make signoff`` in a fifth clean clone with an empty
build folder, at commit ``2698ef7`` from start to end, started on
2026-12-25 at 02:44, threads pinned as before. That commit adds to
release-4's the ECO's split of wire-bound data nets (``de736ba``) and runs
the four-state reset check and its fault run in turn. Beside it ran, at a
lower priority and with the kernel told to kill them first when out of
memory: the flat timing sessions of the second stepping and of ``scan_en``
on release-4's build (runs/flat_timing.rst), and recording runs of
``fep_tile`` and ``fep_tile-eco`` (``signoff run --record --out`` in a
second clone of the same commit reading this build). A recording run of
``fep_engine`` was started too and stopped by hand once the top's run had
failed, so that no figure of a failing top is recorded.

The tile's netlist and figures repeat release-3's and release-4's. The
top's placement again differs: the route repair started at setup +27.9 ps
and hold -18.4 ps on the flow's extraction (release-4: +25.9 ps and
-16.2 ps) and inserted 221 hold buffers.

.. list-table:: Steps of run release-5, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 2,812 s
     - clean route
   * - ``fep_tile`` sign-off, release bars
     - 2,113 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +24.2 ps (SS),
       +5.5 ps (FF), as in release-4
   * - ``fep_tile`` ECO and its views
     - 1,997 s
     - clean route; 27 buffers from ``repair_design``, 21 split buffers,
       92 hold buffers
   * - ``fep_engine`` to GDS and its route repair
     - 5,937 s
     - clean route; repair start setup +27.9 ps, hold -18.4 ps; 221 hold
       buffers; on its estimate setup +16.8 ps, hold +4.5 ps
   * - ``fep_tile-eco`` sign-off, release bars
     - 2,201 s
     - SIGNOFF PASS: setup +59.7 ps (SS), hold +19.2 ps (SS), +4.3 ps (FF)
   * - ``fep_engine`` ECO
     - 2,759 s
     - clean route; start setup -3.2 ps, hold -2.7 ps on the flow's
       extraction; 87 buffers from ``repair_design``, 96 split buffers,
       577 hold buffers (RSZ-0064); 1,018 cells changed; on its estimate
       setup +10.2 ps, hold +7.2 ps
   * - hand-off views of both steppings
     - 297 s
     - written
   * - ``fep_engine`` sign-off, release bars
     - 3,701 s
     - SIGNOFF FAIL on ``slack`` alone (29 passed):
       ``setup/func/SS: -0.003397 ns``, ``pair_data[43]`` to
       ``u_link_rx/rx_data[43]``, 1 of 8,181 endpoints; hold +18.4 ps (SS),
       +11.7 ps (TT), +2.3 ps (FF); 32,598 placed cells, 4,453.3 um2;
       clock transition 30.6 ps; IR drop 1.29%
   * - ``fep_engine-eco`` sign-off, release bars
     - 3,179 s
     - SIGNOFF PASS, 31 checks: setup +1.8 ps (SS), hold +18.4 ps (SS),
       +11.5 ps (TT), +7.4 ps (FF); 33,398 placed cells, 4,524.6 um2
   * - the project's own scripts and their fault runs
     - 610 s
     - exit 2, from the top's data-net transition alone (below). The
       four-state reset check passes in the run and fails without reset, as
       it must. Scan shift at both levels (4 and 21 chains), flat timing in
       both modes at SS and FF (setup +1.0 ps at SS, hold +1.4 ps at FF),
       SLVT (0.45% and 0.97%), outline and channels, clock tree, hold
       buffers (4.21% and 5.36%), IR total (1.99% VDD, 2.11% VSS) pass;
       the second stepping's checks: cells added 140 (0.45%) and 800
       (2.45%), moved 49 and 85, no flop, hold buffers 4.35% and 6.28%,
       worst data net 121.3 ps (tile) at SS and 95.3 and 86.4 ps at FF
       pass; the top at SS fails. Every fault run fails or passes as it
       must

The top's first stepping misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's own line::

    fail setup/func/SS: -0.003397 ns (at least 0), pair_data[43] to u_link_rx/rx_data[43]$_DFF_P_/D; 1 of 8181 endpoints miss, by 0.003397 ns in all

The next four endpoints are the same kind of path, ``pair_data[44]``,
``[30]``, ``[20]`` and ``[33]`` into their ``u_link_rx/rx_data`` flops, at
+0.7 to +2.8 ps. In release-4 the worst setup endpoints of the top were
the same kind (``pair_data[36]``, ``[49]``, ``[22]``) at +13.4 to
+17.0 ps. Read from sign-off's path reports at SS:

.. list-table:: Worst pair link input path at SS, sign-off's reports
   :header-rows: 1

   * - figure
     - release-4 (``pair_data[36]``)
     - release-5 (``pair_data[43]``)
   * - clock arrival at the budget's reference register
     - 560.4 ps
     - 563.3 ps
   * - clock arrival at the capturing ``u_link_rx`` flop
     - 498.0 ps
     - 492.5 ps
   * - capture before the reference
     - 62.4 ps
     - 70.8 ps
   * - hold buffers on the input path
     - 7
     - 7
   * - slack
     - +13.4 ps
     - -3.4 ps

The port budget counts from the register nearest the mean clock arrival of
the spine's registers, which sits behind a clock gate of the frame banks.
The link's input flops hang on the tree's ungated register branch and see
the clock 62 to 71 ps earlier at SS, which the input path loses from its
setup budget. The same paths carry seven hold buffers each: the route
repair repairs hold to a 10 ps target with the ``clk`` inputs taken as
changing 25 ps before the budget's start (the flat lead of
``constraints/fep_engine_flat.sdc``, from the tree reaching the tiles'
registers before the spine's). The repair kept setup at +16.8 ps on its
estimate of the changed nets, and the new route took the worst of these
paths to -3.4 ps, a loss of at least 20 ps against the 10 ps setup margin.
The top's ECO, which starts from this database, finds the same miss on the
flow's extraction (-3.2 ps) and repairs it.

So the limiter of the top's setup is a window on the pair link's inputs
that both runs show, whose width depends on the placement of the tree and
the hold buffers, which do not repeat. Its causes are the tree's
arrivals: the link's flops early against the budget's reference at SS, and
the tiles' registers early against the spine's, which sets the flat lead.
The fix at the cause is in the top's tree and needs the top's flow from the
tree on and a full run; it is not made in this session.

The top's second stepping misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's data-net transition check on sign-off's export of the
top's ECO, at SS::

    worst data-net transition (ps)          142.6      130.0  FAIL
    data nets over the bar                      1          0  FAIL
        142.6  u_link_rx/_061_  u_link_rx/word_data[24]$_DFF_P_/QN  u_link_rx/_242_/A
        123.6  u_frames/_1257_  u_frames/_2856_/Y  u_frames/place5045/A

The net is a flop's output in the pair link. The ECO's log names it neither
among the nets it sized in its three rounds on the flow's extraction (119,
90 and 85 nets over 117 ps) nor among the 96 nets it split, so it lay
under the ECO's own bar of 117 ps before the stage, and its new route took
it to 142.6 ps. The change list holds no cell on it. The split worked on the
nets that it took: the next worst net is 123.6 ps, and the tile's worst
fell from 124.0 ps (release-4) to 121.3 ps. The ECO adds 577 hold buffers
at this top, against 2 in release-4; whether they crowd the route near
this net, and so lengthened it, is not checked.

For the record, the first stepping's top in this run has 24 data nets over
130 ps at SS, worst 146.6 ps (``make check-data-slew`` by hand on its
sign-off export; its own bar is 180 ps).

Recording runs
~~~~~~~~~~~~~~

The recording runs of ``fep_tile`` (2,896 s) and ``fep_tile-eco``
(3,065 s), in a second clone at ``2698ef7`` that read this run's build,
passed (28 checks each, record written). The tile's rows of
runs/signoff.csv came out unchanged; the ECO'd tile's rows are those of
this run (setup +59.7 ps, hold +4.3 ps at FF, with the split). The top's
rows are release-1's, within 2% of which both of release-5's top runs
passed the record check.

So release-5, at one commit from a clean checkout, signs off the tile in
both steppings and the top's second stepping, and runs every own script in
the run, the reset check included, but the top's first stepping misses
setup by 3.4 ps and its second stepping misses the data-net bar on one
net. Release 1.0 stays at release-4's commit ``fcae8dc``. The routed top
picture of the README stays release-4's.

Run release-6
-------------

Run release-6 is ``make signoff`` in a sixth clean clone with an empty
build folder, at commit ``4203547``, started on 2026-12-25 at 09:37 with the
threads pinned as before. That commit adds to release-5's flow the repair of
the pair link's inputs apart from the rest (runs/top_closure.rst, section
The pair link's input window) and, in the second stepping's ECO, the sizing
of the drivers of driver-bound data nets (runs/eco.rst). Beside it ran the
dev runs window-1 and window-2 on copies of release-5's build, at the
lowest priority and first in line for the kernel's out-of-memory kill,
which took three of their stages (window-1's ECO and window-2's route
repair twice) and none of the run's.

.. list-table:: Steps of run release-6, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 3,175 s
     - clean route
   * - ``fep_tile`` sign-off, release bars
     - 3,109 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +5.5 ps (FF),
       31,054 cells, as in release-4 and release-5
   * - ``fep_tile`` ECO and its views
     - 2,598 s
     - clean route; as in release-5 (92 hold buffers)
   * - ``fep_engine`` to GDS and its route repair
     - 7,726 s
     - clean route; repair start setup +33.9 ps, hold -12.3 ps; no clock pin
       buffered; 256 hold buffers with the pair link's 629 nets repaired
       apart, none after; on its estimate setup +31.1 ps, hold +9.2 ps
   * - ``fep_engine`` sign-off, release bars
     - 69 s
     - stopped in the chain's check of the top's synthesis (below)
   * - ``fep_engine`` ECO, ``fep_tile-eco`` sign-off
     - 
     - stopped by hand at 12:42: the ECO's step had started the top again
       from synthesis, and the run could no longer end before the session's
       landing

The race
~~~~~~~~

Once the route repair had ended, the top's sign-off step and its ECO step
started side by side, and each entered the top's chain of stages, whose
synthesis stage writes the canonical RTL afresh on every call before it
compares the hash of its inputs. Both wrote it at once; one of them hashed
the file half written, found the inputs changed and ran synthesis again,
and the other then failed on the synthesis log that the first had moved::

    mv: cannot stat 'build/fep_engine/logs/asap7/fep_engine/base/1_synth.tmp.log': No such file or directory
    make[4]: *** [/opt/orfs/flow/Makefile:406: do-1_synth] Error 1
    signoff-engine: 69 s, exit 2

The ECO's step went on to floorplan and place the top again over the
first-stepping databases below the route repair. The synthesized netlist
that it wrote is byte for byte the one of release-5 (the same inputs), and
the route repair's own folder was not yet touched when the run was stopped,
so the repaired top of this run stands. The same side-by-side entry
existed in every earlier run and met no clash there. Commit ``bba7e4b``
makes each level's synthesis take a lock on its work folder; two calls side
by side then both report the inputs unchanged.

Sign-off of the repaired top by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step's own command, ``signoff run signoff/fep_engine.toml -j 5
--release -v``, was started by hand in the same clone at 12:43 on the route
repair's database of this run. A first look with ``--only slack`` (its own
``--out``) showed every slack item met and one failure, the stale pending
row of release-5's setup miss::

    fail pending/setup/func/SS: nothing fails under the pending row fep_engine:slack:setup/func/SS: remove the row

so that run was stopped, the row removed (commit ``f5565bb``), and the full
sign-off run again from a clone at that commit that reads this run's build
(``signoff run signoff/fep_engine.toml -j 8 --release -v --out``; its own
folder, 8 jobs instead of 5 to end before the session's landing; the
commits between ``4203547`` and ``f5565bb`` change no input of the
database). Its verdict::

    SIGNOFF PASS fep_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +28.0 ps at SS (``pair_data[38]``), hold +20.1 ps (SS), +12.7 ps
(TT) and +8.1 ps (FF), 32,507 placed cells, 4,447.5 um2 of cells, 78.58%
utilisation, IR drop 1.29%, clock transition 35.5 ps, and the record check
against runs/signoff.csv passed (18 items).

The second stepping's ECO of the top was then run by hand with the
stage's own command (the ECO stage's line of ``make -n engine-eco``) at
``4203547`` in the same clone, on this run's repaired top and ECO'd tile
views (2,646 s, clean route). It started at setup +28.0 ps and hold
+3.1 ps (10 ps hold uncertainty) on the flow's extraction, sized 265
drivers of driver-bound nets, split 92 nets, inserted 21 buffers from
``repair_design`` and 709 hold buffers (``RSZ-0064``: hold +5.2 ps on its
estimate, under its 10 ps target), changed 1,272 cells, and ended at setup
+21.9 ps on its estimate. Its sign-off did not fit before the session's landing. The
project's own checks on its database, the data-net check on the flow's own
extraction of it (``6_final.spef``) rather than on sign-off's export::

    fep_engine   cells added         822    2.53% at most 3% (975)   pass
    fep_engine   cells moved         158    0.49% at most 2% (650)   pass
    fep_engine   flops added           0          0                  pass
    worst data-net transition (ps)          128.8      130.0  pass   (SS; rdata[52])
    worst data-net transition (ps)           89.2      130.0  pass   (FF)
    fep_engine      33329         4523.1         3893          283.8     6.27 pass   (hold-buffer share)

So the driver-bound sizing held the top under the bar on this database,
by 1.2 ps at SS, where the net that release-5 missed on is no longer among
the worst ten; the ECO's sign-off, flat timing and the rest of the
project's checks of the second stepping are not run on it.

Sign-off of the second stepping's top by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the next session, on 2026-12-25 from 14:30, the second stepping's
sign-off of the top ran by hand on that ECO database, in the same clone at
``a05484d`` (the commits after ``f5565bb`` change only the README), with
the step's own configuration and bars and its own folder, at the lowest
priority beside run release-7's first tile stages
(``signoff run signoff/fep_engine_eco.toml -j 7 --release -v --out``,
2,604 s). Its verdict::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fep_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 20.758, recorded as 124.83 (within 2.5)
    SIGNOFF FAIL fep_engine-eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults

Both failures come from the tile's second-stepping sign-off, which the run
had ended before it finished: without that run's report the command
judges no tile GDS of its own (levels), and it adds no tile power to the
top's (20.8 mW against 124.8 mW recorded, which is also why its IR drop
reads 0.64% against 1.29% with the tiles' power). Every other check
passed: setup +3.9 ps at SS, hold +14.4 ps (SS), +11.6 ps (TT) and
+8.5 ps (FF) with the 10 ps hold uncertainty, clock transition 35.6 ps,
DRC, LVS, routing, the frozen items (clock tree, pins, pin order, outline,
logic), bench, gate-level runs and mutants. The project's data-net check
on this run's export (``make check-data-slew`` with ``ECO_DB``,
``ECO_SPEF`` and the top's constraints set as ``make eco-checks`` sets
them, 42 s)::

    worst data-net transition (ps)          128.8      130.0  pass   (SS; rdata[52])
    worst data-net transition (ps)           89.2      130.0  pass   (FF)

equal to the figures on the flow's own extraction. This is not a sign-off
of the second stepping: the tile's run is missing beneath it, and the top
passes setup at SS by only 3.9 ps.

Release-6 therefore signs off the tile's first stepping and the top's
first stepping (the top by hand after the race, at ``f5565bb``) and builds
the top's second stepping, but it is not one complete ``make signoff``:
the tile's second stepping and the top's second stepping were not signed
off in it, and the project's scripts did not run. Release 1.0 stays at
``fcae8dc``.

Run release-7
-------------

Run release-7 is ``make signoff TILE_CORES=6 ENGINE_CORES=8
SIGNOFF_CORES=5`` in a seventh clean clone with an empty build folder, at
commit ``a05484d``, started on 2026-12-25 at 14:29 and ended at 18:40
(15,078 s, exit 0), with nothing else running beside it but the sign-off
by hand of release-6's second-stepping top (above) during its first tile
stages. That commit adds to release-6's flow the lock on each level's
synthesis and the route repair's 15 ps hold target. No stage was run
again or by hand, and the clone stayed at one commit from start to end.

.. list-table:: Steps of run release-7, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 2,880 s
     - clean route
   * - ``fep_tile`` sign-off, release bars
     - 1,922 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +24.2 ps (SS) and
       +5.5 ps (FF), 31,054 cells, the same tile as release-4 to release-6
   * - ``fep_tile`` ECO and its views
     - 1,983 s
     - clean route; 92 hold buffers, 302 cells changed, as in release-5
   * - ``fep_engine`` to GDS and its route repair
     - 5,692 s
     - clean route; repair start setup +25.6 ps, hold -16.8 ps at FF; no
       clock pin buffered; 80 hold buffers; 814 cells changed; on its
       estimate setup +25.6 ps, hold +8.5 ps
   * - ``fep_tile-eco`` sign-off, release bars
     - 1,965 s
     - SIGNOFF PASS, 30 checks: setup +59.7 ps (SS), hold +19.2 ps (SS)
       and +4.3 ps (FF) with 10 ps hold uncertainty, 140 cells added, 49
       moved
   * - ``fep_engine`` ECO
     - 2,500 s
     - clean route; start setup +26.5 ps, hold +2.0 ps (10 ps hold
       uncertainty); 257 drivers of driver-bound nets sized; 85 nets split;
       53 hold buffers; 601 cells changed; on its estimate setup +11.1 ps,
       hold +5.6 ps; after the new route, on the flow's extraction,
       setup +11.6 ps, hold +6.0 ps
   * - hand-off views of both steppings and levels
     - 209 s
     - built
   * - ``fep_engine`` sign-off, release bars
     - 3,376 s
     - SIGNOFF PASS, 30 checks: setup +26.5 ps (SS), hold +22.3 ps (SS),
       +18.0 ps (TT), +7.6 ps (FF); 33,058 cells, 4,486.3 um2, 78.63%; IR
       drop 1.29%; clock transition 29.7 ps
   * - ``fep_engine-eco`` sign-off, release bars
     - 3,114 s
     - SIGNOFF PASS, 31 checks: setup +11.6 ps (SS), hold +17.7 ps (SS),
       +13.4 ps (TT), +7.8 ps (FF) with 10 ps hold uncertainty; 33,217
       cells; frozen items kept
   * - the project's own scripts and their fault runs
     - 892 s
     - every check passes and every fault run fails as it must

The verdicts, as the run's logs end::

    SIGNOFF PASS fep_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fep_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fep_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fep_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

The race of release-6 did not recur: when the top's sign-off step and its
ECO step entered the top's chain side by side, both reported every stage's
inputs unchanged, synthesis included.

The project's own scripts in the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the run's log (``make project-checks``); each script's fault run
failed as it must, and the two soundness runs of the ECO checks passed.

.. list-table::
   :header-rows: 1

   * - script
     - first stepping
     - second stepping
   * - four-state reset (``make reset-x``)
     - pass: no control output unknown in 400 cycles after reset
     - same RTL
   * - scan shift and capture (``make scan-shift``)
     - pass: 4 tile chains of 925 and 926 flops, each arriving with its
       inversion and no unknown bit, one capture each at the shift rate
     -
   * - flat timing, func, SS
     - setup +9.3 ps (+26.5 ps in the top's own run), hold +22.3 ps
     - setup +10.7 ps (+11.6 ps), hold +17.7 ps
   * - flat timing, func, FF
     - setup +234.5 ps, hold +1.4 ps (+7.6 ps in the top's own run)
     - setup +232.6 ps, hold +0.8 ps (+7.8 ps)
   * - flat timing, shift, SS and FF
     - setup +665.1 ps (SS), hold +1.4 ps (FF)
     - setup +671.8 ps (SS), hold +0.8 ps (FF)
   * - ``scan_en`` by the scan test protocol
     - setup +7,197.4 ps at SS, 18,744 enables, none untimed
     - 18,744 enables, none untimed
   * - SLVT share
     - 0.45% (tile), 0.84% (top)
     -
   * - outline and channels, clock tree
     - pass
     - clock tree pass
   * - hold-buffer share
     - 4.21% (tile), 6.07% (top)
     - 4.35% (tile), 6.12% (top)
   * - total IR drop
     - 1.99% (VDD), 2.11% (VSS)
     -
   * - ECO size
     -
     - tile 140 added (0.45%), 49 moved (0.16%); top 159 added (0.48%),
       146 moved (0.44%); no flop added
   * - data-net transition on sign-off's export
     - tile 141.0 ps at SS against its 180 ps bar
     - tile 121.3 ps (SS), 95.3 ps (FF); top 127.8 ps (SS), 103.7 ps
       (FF); none over 130 ps

What the run shows
~~~~~~~~~~~~~~~~~~

- The 15 ps hold target of the route repair. Its first pass, the whole
  design with the 30 ps setup margin, stopped at +8.5 ps on its estimate
  (``RSZ-0064``) on the pair link input ``u_link_rx/rx_data[3]``, whose
  setup at SS was already under that margin; the second pass, with the
  pair link's nets held, found 25 endpoints under 15 ps, the worst of
  them on the held nets, and changed nothing. Sign-off's hold at FF is
  +7.6 ps on ``u_link_rx/rx_data[77]`` SI, 0.9 ps under the estimate's
  worst. The window of the pair link, not the target, set the top's hold
  in this run; the 15 ps target is therefore not judged on the rest of
  the design, which the first pass repaired to at least +8.5 ps.
- The top's worst setup at SS is now on the frame banks' write data
  (``u_dispatch/raw_write[1]`` to ``u_frames/g_bank[0]`` ``wd_in[41]``,
  +26.5 ps), with the pair link's worst input (``pair_data[45]``) at
  +34.1 ps, where release-6 had it at +28.0 ps.
- The second stepping's ECO costs the same path 15 ps of setup (+11.6 ps),
  after its transition sizing, splits and the window pass had taken the
  estimate to +0.6 ps and its setup repair back to +11.1 ps. The new route
  after it moved setup by +0.5 ps here; in release-6's ECO by hand the
  same path lost 18 ps to the new route (+21.9 ps estimated, +3.9 ps at
  sign-off).
- Flat timing keeps less hold at FF than the top's own run: +1.4 ps and
  +0.8 ps against +7.6 ps and +7.8 ps, in line with the 4 to 6 ps by which
  hold inside a tile reads worse flat than alone. Both pass.

Recording runs
~~~~~~~~~~~~~~

Each configuration ran once more with ``--record`` and its own ``--out``,
at the lowest priority beside the run's last steps, in four clones at
``a05484d`` that read this run's build. ``fep_tile`` (28 checks),
``fep_tile-eco`` (29) and ``fep_engine-eco`` (30) passed; the tile's rows
of runs/signoff.csv came out unchanged (the same tile as release-5's
recording run), and the ECO'd top's rows are this run's (setup +11.6 ps,
hold +7.8 ps, 4,513.1 um2). The recording run of ``fep_engine`` failed in
its routing check, whose rule session the kernel's out-of-memory kill took
beside a CI test::

    ERROR routing      5 of 6 items passed, 239 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 99 STEP 2428 ;; see .../routing/tile17.log

so its figures were not kept, and it was run again alone (``-j 10``,
about 38 minutes)::

    SIGNOFF PASS fep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first-stepping rows of runs/signoff.csv are now this run's
(setup +26.5 ps, hold +7.6 ps, 4,486.3 um2 of cells, 124.7 mW), in place
of release-1's.

So release-7 is one ``make signoff`` from a clean checkout at one commit,
``a05484d``, that signs off both steppings at both levels under the
release bars, builds the hand-off views of both, and passes every own
script in the run. Release 1.0 is declared at that commit.

Run release-8
-------------

Run release-8 is ``make signoff TILE_CORES=6 ENGINE_CORES=8
SIGNOFF_CORES=5`` in an eighth clean clone with an empty build folder, at
commit ``84309b8``, started on 2026-12-25 at 20:46 and ended on 2026-12-26
at 00:38 (13,942 s, exit 0). That commit adds to release-7's flow only the
fence script's order: the top's fenced cells are listed by name, so that
the top's placement repeats (run record Top through placement, section
Repeatability of the top's placement). No stage was run again or by hand,
and the clone stayed at one commit from start to end. Beside the run ran
the two placement, clock tree and global route runs of that record, during
the tile's first stages, and from the end of the top's sign-off the
recording runs (below).

.. list-table:: Steps of run release-8, from ``build/signoff-times.txt``
   :header-rows: 1

   * - step
     - time
     - result
   * - ``fep_tile`` to GDS, first stepping
     - 2,423 s
     - clean route; the same database as release-4 to release-7
   * - ``fep_tile`` sign-off, release bars
     - 1,699 s
     - SIGNOFF PASS, 29 checks: setup +60.8 ps (SS), hold +24.2 ps (SS) and
       +5.5 ps (FF), 31,054 cells; every figure as release-7's, the
       simulation time aside
   * - ``fep_tile`` ECO and its views
     - 1,673 s
     - clean route; sign-off figures as release-7's
   * - ``fep_engine`` to GDS and its route repair
     - 4,914 s
     - clean route; the same placement, clock tree and global route as the
       repeat runs; repair start setup +19.8 ps, hold -18.3 ps at FF; no
       clock pin buffered; 734 hold buffers; 914 cells changed; on its
       estimate setup +19.8 ps, hold +4.4 ps
   * - ``fep_tile-eco`` sign-off, release bars
     - 1,729 s
     - SIGNOFF PASS, 30 checks: setup +59.7 ps (SS), hold +19.2 ps (SS)
       and +4.3 ps (FF) with 10 ps hold uncertainty, 140 cells added, 49
       moved
   * - ``fep_engine`` ECO
     - 2,322 s
     - clean route; start setup +16.8 ps, hold -0.7 ps (10 ps hold
       uncertainty); 282 drivers of driver-bound nets sized; 97 nets split;
       47 hold buffers; 688 cells changed; on its estimate setup +12.7 ps,
       hold -0.7 ps; after the new route, on the flow's extraction, setup
       +10.8 ps
   * - hand-off views of both steppings and levels
     - 218 s
     - built
   * - ``fep_engine`` sign-off, release bars
     - 3,124 s
     - SIGNOFF PASS, 30 checks: setup +16.8 ps (SS), hold +26.3 ps (SS),
       +17.6 ps (TT), +6.5 ps (FF); 33,125 cells, 4,490.7 um2, 78.64%; IR
       drop 1.29%; clock transition 30.2 ps
   * - ``fep_engine-eco`` sign-off, release bars
     - 3,354 s
     - SIGNOFF PASS, 31 checks: setup +10.8 ps (SS), hold +16.8 ps (SS),
       +14.2 ps (TT), +5.0 ps (FF) with 10 ps hold uncertainty; 33,342
       cells; frozen items kept
   * - the project's own scripts and their fault runs
     - 929 s
     - every check passes and every fault run fails as it must

The verdicts, as the run's logs end::

    SIGNOFF PASS fep_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fep_tile-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fep_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fep_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every later step that entered a level's chain reported each stage's inputs
unchanged, synthesis included.

The project's own scripts in run release-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the run's log (``make project-checks``); each script's fault run
failed as it must, and the two soundness runs of the ECO checks passed.

.. list-table::
   :header-rows: 1

   * - script
     - first stepping
     - second stepping
   * - four-state reset (``make reset-x``)
     - pass: no control output unknown in 400 cycles after reset
     - same RTL
   * - scan shift and capture (``make scan-shift``)
     - pass: 4 tile chains of 925 and 926 flops, and the top's 21 chains,
       each arriving with its inversion and no unknown bit, one capture
       each at the shift rate
     -
   * - flat timing, func, SS
     - setup +16.8 ps (+16.8 ps in the top's own run), hold +24.2 ps
     - setup +10.8 ps (+10.8 ps), hold +16.8 ps
   * - flat timing, func, FF
     - setup +237.1 ps, hold +1.3 ps (+6.5 ps in the top's own run)
     - setup +238.0 ps, hold +0.8 ps (+5.0 ps)
   * - flat timing, shift, SS and FF
     - setup +660.6 ps (SS), hold +1.3 ps (FF)
     - setup +664.7 ps (SS), hold +0.8 ps (FF)
   * - ``scan_en`` by the scan test protocol
     - setup +7,194.7 ps at SS, 18,744 enables, none untimed
     - setup +7,231.4 ps at SS, 18,744 enables, none untimed
   * - SLVT share
     - 0.45% (tile), 0.87% (top)
     -
   * - outline and channels, clock tree
     - pass
     - clock tree pass
   * - hold-buffer share
     - 4.21% (tile), 6.20% (top)
     - 4.35% (tile), 6.30% (top)
   * - total IR drop
     - 1.99% (VDD), 2.11% (VSS)
     -
   * - ECO size
     -
     - tile 140 added (0.45%), 49 moved (0.16%); top 217 added (0.65%),
       161 moved (0.49%); no flop added
   * - data-net transition on sign-off's export
     - tile 141.0 ps at SS against its 180 ps bar
     - tile 121.3 ps (SS), 95.3 ps (FF); top 125.4 ps (SS), 84.2 ps
       (FF); none over 130 ps

What run release-8 shows
~~~~~~~~~~~~~~~~~~~~~~~~

- The top is a new placement, the first that a rebuild repeats. Its
  sign-off figures differ from release-7's by less than the record's
  2% of the period, so every release bar, the record included, passed
  against release-7's recorded rows.
- The top's worst setup at SS is now inside the sweep's scaling
  (``u_sweep/multiply[1]`` to ``u_sweep/u_reduce/u_scale_low/product_sum[34]``,
  +16.8 ps), with the pair link's worst input (``pair_data[24]``) at
  +29.6 ps. Flat setup at SS equals the top's own figure here (release-7:
  9.3 ps flat against 26.5 ps, on ``scan_out[17]``).
- Hold at FF is again set by the pair link and the words behind it:
  +6.5 ps on ``u_link_rx/word_data[28]`` to ``u_queue/g_entry[2].data[28]``
  in the first stepping, +5.0 ps on ``word_data[24]`` in the second. The
  route repair's first pass stopped at +4.4 ps on its estimate on
  ``u_link_rx/rx_data[19]`` (``RSZ-0064``), under its 15 ps target, as in
  release-7.
- The second stepping's ECO ended at -0.7 ps of hold on its estimate on
  the same input (``RSZ-0064``); sign-off, on the new route's extraction,
  reads +5.0 ps at FF on another endpoint. Its worst setup at SS is on a
  frame bank's address (``u_queue/read_ptr[0]`` to ``u_frames/g_bank[2]``
  ``addr_in[7]``, +10.8 ps), 6 ps under the first stepping's worst.
- Flat hold at FF is +1.3 ps and +0.8 ps against +6.5 ps and +5.0 ps in
  the top's own runs, inside the 4 to 6 ps by which hold inside a tile
  reads worse flat than alone. Both pass.

Recording runs of release-8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two top configurations ran once more with ``--record`` and their own
``--out``, at the lowest priority, in two clones at ``84309b8`` that read
this run's build: ``fep_engine`` from the end of the top's sign-off step,
beside the second stepping's sign-off and the project's own scripts, and
``fep_engine-eco`` after them. Both passed::

    SIGNOFF PASS fep_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS fep_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's rows of runs/signoff.csv are now this run's (first stepping:
setup +16.8 ps, hold +6.5 ps, 4,490.7 um2 of cells, 124.8 mW; second
stepping: setup +10.8 ps, hold +5.0 ps, 4,523.2 um2, 124.8 mW). The tile's
were not recorded again: every figure of release-8's tile sign-off runs
equals release-7's, the simulation time aside, and both passed the record
check against the rows as they stand.

So release-8 is one ``make signoff`` from a clean checkout at one commit,
``84309b8``, that signs off both steppings at both levels under the
release bars, builds the hand-off views of both, and passes every own
script in the run, on a top that a rebuild repeats through global
routing. Release 1.0 is declared at that commit, in place of ``a05484d``.
