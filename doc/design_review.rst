Taffeta-FEP design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the statement of work and the plan. Each finding below came
with a failing case, and the plan was changed as stated. A second set of cases
was worked through the plan later, and it is listed after the first. The last
column names the testbench run (by its plusargs) or the layout run that
covers the finding. Runs are described in the Taffeta-FEP verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The window step left out the attractive term and computed
       ``4εB·s²``. At ``r = σ`` at full coupling it gave ``4ε`` where the
       energy is 0, and every pair beyond ``σ`` had the wrong sign.
     - high
     - ``s² - s`` is formed before the two scalings. The bench tolerance has
       a term relative to ``4εB(s² + s)`` for the zero crossing.
     - ``+test=single``
   * - R2
     - ``interval_end`` words took a credit and returned none, so eight
       interval ends after reset left the sender with no credits.
     - high
     - Every word that leaves the queue returns one credit.
     - ``+test=credits``
   * - R3
     - Eight credits against a five-cycle loop left three credits waiting,
       so every credit returned six cycles after arrival.
     - high
     - Six credits and a six-entry queue. A credit returns four cycles after
       arrival at full rate.
     - ``+test=workload`` (credit latency assertion on every word)
   * - R4
     - The sweep could start with a pair still in flight. Its Coulomb write
       met the sweep on the single-port bank and its energies landed after
       the clear, in the next interval.
     - high
     - ``tile_idle`` covers the input register through the last bank write,
       and it is read only after the dispatch register has emptied and one
       more cycle.
     - ``+test=boundary``
   * - R5
     - The register port crossed a request while its own side was in reset,
       and a core reset during a read could return reset data with a good
       acknowledge or repeat the access.
     - high
     - The request is registered under ``reg_rst_n`` before it crosses, the
       core reset state is synchronized into ``reg_clk``, and a request that
       meets a core reset ends with ``reg_err``. Minimum reset lengths are
       specified.
     - ``+test=resets`` (three starts), ``+test=handshake``
   * - R6
     - A stop held only dispatch, so a table write could meet a running
       sweep on the single-port window table.
     - high
     - Table and ``N`` writes are taken only while stopped and quiet, else
       ``reg_err``.
     - ``+test=tables``
   * - R7
     - Stale SRAM contents after reset and changes of ``N`` leaked into
       later intervals.
     - high
     - All frames and tile banks are zeroed after reset, the sweep clears
       all 64 entries, pairs at or above ``N`` are dropped and counted, and
       each frame keeps its ``N``.
     - ``+test=traffic``, gate-level runs from random starts
   * - R8
     - A consumer holding ``dec_ready`` low until ``axis_tlast`` deadlocked
       against a drain that paused for the whole sweep.
     - medium
     - A stalled sweep holds no bank, and the drain uses every free bank
       cycle.
     - ``+test=traffic``
   * - R9
     - The interval end holds credits for about 200 cycles against the
       five-cycle rule.
     - medium
     - Kept, because the tile banks cannot be double-buffered. The bound
       (320 cycles) is specified and measured.
     - ``+test=workload`` (``FIGURE interval_end_cycles``)
   * - R10
     - Four tile macros could not stack in one column of a 102 µm tile.
     - high
     - Tables in the far column, register files on the north and south
       edges beside it.
     - tile placement run and the floorplan check in CI; the routed tile
       routes the four macros with no violation (tile-route-16,
       tile-route-freeze)
   * - R11
     - The tile side assumed 0.105 µm² a cell, which the flop count rules
       out.
     - medium
     - Side derived from flops and other cells separately, plus hold-buffer
       room, and set from the first synthesis.
     - tile synthesis and placement run; the routed tile holds 2,445 hold
       buffers at 53.7% and signs off (tile-route-freeze)
   * - R12
     - An 8 µm channel mouth could not take 101 east pins on M4.
     - medium
     - Channel of 10 µm, pins on M4 and M6 at both mouths.
     - top placement run and the floorplan check; the routed top routes
       both mouths with no violation (top-route-ports)
   * - R13
     - A protocol model check was planned for a block whose main job is not
       a protocol.
     - medium
     - Removed.
     - none

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The top's IR-drop check could leave out the four tiles' current and
       pass while the drop from the bumps to the tile pins exceeds its
       share.
     - high
     - The specification states that the top's grid is loaded with each
       tile's own total power at its M6 supply pins, which is what the
       sign-off command assumes for a hardened block unless told otherwise.
       The top grid is sized for it.
     - top sign-off run (not built yet)
   * - S2
     - A write registered just after ``rst_n`` ended crossed into the core
       and took effect, while the register side, still seeing the core in
       reset, ended it with ``reg_err``. A request held high through the
       ``reg_err`` was later taken as new.
     - high
     - A request is forwarded only while the synchronized ``rst_n`` shows the
       core running and the core acknowledge is low. One that meets a core
       reset is never forwarded later. The ``rst_n`` minimum covers the
       withdrawal.
     - ``+test=resets``
   * - S3
     - Six pairs queued after reset while the engine is stopped could block
       table loading for ever, if queued words counted as in flight.
     - high
     - Quiet counts dispatched pairs and started sweeps only. Queued words,
       ``interval_end`` included, are held while stopped and use the tables
       and ``N`` in force when the engine runs.
     - ``+test=tables``

Review of the reset pipeline
----------------------------

The first routed pass of the top missed setup by up to 300 ps on paths from
``rst_n``, so the reset was pipelined (specification, section Clocks and
resets). The change was reviewed in the same way, from the statement of work
and the changed plan alone. No high fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The pin-level rule counted cycles where the pipeline counts edges. A
       credit launched at the second edge that samples ``rst_n`` low is
       seen by the sender in the third low cycle, where the rule put the
       outputs at reset. The tile's one-register delay was not stated
       apart from the engine's two.
     - medium
     - The interface specification states the delay in edges at both
       levels (section Core reset and the tile's ``rst_n`` row).
     - ``+test=resets`` (all three starts)
   * - P2
     - A Bennett stream consumer reset by the same ``rst_n`` sees
       ``axis_tvalid`` at 1 for two edges of its reset, which AXI4-Stream
       does not allow.
     - low
     - Stated in the interface specification. A one-cycle path from the
       north pin to the east output registers is the path that failed, so
       the beats are declared void instead.
     - ``+test=resets``
   * - P3
     - The decision link had no reset rule, so a word withdrawn by a reset
       looked like a broken handshake.
     - low
     - ``dec_valid`` is 0 while the delayed reset is asserted, and a reset
       withdraws a word.
     - ``+test=resets``
   * - P4
     - ``core_rst_n`` still crosses the spine in one cycle, and the plan gave
       it no place or budget.
     - low
     - The plan places it by its loads and derives about 1.08 ns for 165 um.
     - top sign-off run
   * - P5
     - A random start state can hold the pipeline at 0 for a cycle or two
       with ``rst_n`` high, a runt reset of the spine alone.
     - low
     - The specification calls the state undefined until the first full
       reset, and every test applies a full ``rst_n`` before it judges the
       core.
     - ``+test=resets`` (random start)
   * - P6
     - The plan's reset table said every access that meets ``rst_n`` ends
       with ``reg_err``, against the interface's outcome table.
     - low
     - The plan refers to the outcome table.
     - ``+test=handshake +reset=all``
   * - P7
     - The ``rst_n`` margin was given as 19 ns against 60 ns, where 75 ns
       binds at the ``func`` period.
     - low
     - Corrected to 34 ns.
     - none needed

Findings of the first full sign-off run
---------------------------------------

The first ``make signoff`` from a clean checkout (commit ``34f6b2f``) was
read for faults that change the plan. Each finding has its run record.
R5 and R6 come from the clean run release-1 over both steppings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The route repair extracted the routed top in the router's session,
       which drops the router's patches, so the GDS broke the minimum area
       and corner spacing rules (19,796 markers).
     - high
     - The last fixes of the top are an ECO stage on the routed database,
       which routes again after its edits and never extracts after the
       route. The second stepping's ECO is the same stage.
     - top sign-off run, runs/eco.rst
   * - R2
     - Flat timing found hold 10 ps worse than the top's own run on the
       spine's port registers. The tree reaches the tiles' registers 20 ps
       (FF) to 50 ps (SS) before the spine's, where the plan asks for one
       arrival, and flat port budgets count from a mean that the tiles'
       registers dominate.
     - medium
     - The top's repair takes its ``clk`` inputs as changing 25 ps before
       the budget's start. Aligning the tree itself is open.
     - ``make flat-timing``, runs/flat_timing.rst
   * - R3
     - The setup false path from ``scan_en`` in the flow's functional
       constraints had no stated test protocol, and no mode times
       ``scan_en``.
     - medium
     - The protocol (``scan_en`` changes only with the clocks stopped, 10 ns
       either side) is in the specification, and the scan shift simulation
       applies and asserts it. The project's flat timing of ``scan_en``
       times the paths by that protocol in every project check run:
       3.05 ns to the farthest enable at SS, slack +7.2 ns, every enable
       reached.
     - ``make scan-shift scan-shift-fault``, ``make flat-timing-scan-en``
   * - R4
     - The planned size of about 123,000 cells was kept while the design
       placed 156,523.
     - low
     - The specification's section Size gives the measured size by level
       and unit. Most of the difference is hold and repair buffers.
     - ``make size-table``
   * - R5
     - In the clean run release-1 the top's route repair met hold by its
       estimate (+5.1 ps) and missed it after the new route of every
       signal net (-0.4 ps at FF), on a scan link behind the repair's own
       clock-pin buffer. Every net is routed again after the repair, so
       nets that the repair did not touch change too.
     - medium
     - The margin alone did not help: at 10 ps the same endpoint came out
       at -5.6 ps. The cause is the tree, which left that flop 64.6 um from
       its leaf buffer, where the placement estimate put its clock pin at
       49.5 ps against 84.1 ps extracted; the route repair then buffered
       the pin and timed the new clock nets by estimate. The tree stage now
       buffers every clock pin over 55 um from its driver, so the repair
       changes no clock net; its hold target stays at 10 ps, above the
       spread that the new route gives untouched endpoints.
     - top sign-off run, runs/top_closure.rst
   * - R6
     - The second stepping's 130 ps bar on data nets, written as a
       ``-data_path`` limit, bound three clock gates' output nets of the
       frozen tree in sign-off's timer, which failed the top's ECO on six
       clock pins (133 to 157 ps at SS).
     - medium
     - Sign-off's constraints keep the 10 ps hold uncertainty and the
       first stepping's 180 ps bar; the 130 ps data bar is read by the
       ECO stage and measured by the project's own transition check at
       each corner, as the statement of work's ECO section foresees.
     - ``make check-data-slew``, runs/eco.rst
   * - R7
     - In the clean run release-5 the top's first stepping missed setup at
       SS by 3.4 ps on a pair link input, and its second stepping missed
       the 130 ps data-net bar on one of the link's nets (142.6 ps). The
       link's inputs sit in a window of about 60 ps at SS: the port budget
       counts from a register whose clock path shares only the clock
       port's buffers with the link's flops, so the 5% derates take about
       50 ps at SS and 30 ps at FF, and the route repair's hold target
       with the 25 ps flat lead of R2 gave many inputs two hold buffers,
       after which the new route took up to 20 ps more setup. The net
       over the bar is a flop output whose transition follows its wire's
       capacitance, which the new route raised by 31%. Release-4 met both
       with the same flow.
     - high
     - Fixed in the flow and met in one clean run. Setup: the route
       repair repairs the link's inputs first with a 30 ps setup margin and
       then holds their nets (release-6 +28.0 ps at SS; release-7 +34.1 ps
       on the link, +26.5 ps on the top, hold +7.6 ps at FF). The
       data-net bar: the ECO sizes the drivers of driver-bound nets over
       104 ps (release-7: 127.8 ps at SS on sign-off's export, SIGNOFF
       PASS for both steppings; release-8: +29.6 ps on the link, +16.8 ps
       on the top, hold +6.5 ps at FF, 125.4 ps at SS). The tree's long, separate paths to the
       budget's register and the link's flops are not changed.
     - top sign-off run, ``make check-data-slew``, runs/top_closure.rst
       (section The pair link's input window), runs/eco.rst (section
       Driver-bound nets)
