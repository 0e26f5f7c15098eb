Taffeta-FEP verification plan
=============================

The engine is verified at the top level by one self-checking testbench,
``fep_engine_tb`` (``tb/fep_engine_tb.sv``), against a reference model in
double precision, the package ``fep_model`` (``tb/fep_model.sv``). Both were
written from the Taffeta-FEP specification and the Taffeta-FEP interface
specification, not from the RTL. The bench drives ``fep_engine`` only at its
ports, so the same runs serve the RTL, the synthesized netlist and the final
netlist. The tiles are tested where they stand, through the top.

Testbench
---------

The bench has these parts, all in the top module:

- a pair sender that keeps the credit count of the interface
  specification. It registers ``pair_credit`` at a rising edge and launches a
  word after the same edge, which is the fastest sender the specification
  allows. Words come from a queue that a test fills, or from a random
  generator over the replicas and type pairs whose table rows were loaded.
- a register host in ``reg_clk`` that runs the four-phase handshake. It can
  raise ``reg_req`` in the cycle in which a reset ends, keep it high after
  the response, and either hold or abandon a request across ``reg_rst_n``.
- consumers for the Bennett stream and the decision link, each always ready,
  randomly ready, held, or (for decisions) ready only once the previous
  frame's ``axis_tlast`` has been taken.
- monitors that assemble frames and decision words and hand them to the
  scoreboard.

The model is advanced by credits. A credit after the six initial grants
belongs to the oldest word without one, and it marks the cycle in which that
word left the queue. A pair is therefore evaluated with the tables and ``N``
in force at dispatch, and an ``interval_end`` closes the model's interval
once its sweep is over. Register writes reach the model when ``reg_ack`` is
seen. This order holds because tables, ``N`` and ``LFSR`` change only while
no word can leave the queue.

Reference model
---------------

For each kept pair the model computes ``u``, ``s_w`` and ``E_w`` of the own,
lower and upper windows in double precision from the binary32 table words
and the Q16.16 distance, and adds ``E_l - E_o`` and ``E_h - E_o`` to the
replica's lower and upper totals, with the update suppressed for replica 0
(lower) and replica ``N - 1`` (upper) as ``N`` stood at dispatch. A window
whose energy lies beyond the saturation limit by more than 2⁻⁸ of it, or
whose ``A_w + u`` is 0, is held as the exact Q32.32 saturation value.

The Coulomb sums ``C(k)``, the scaled terms ``ΔU_C`` (96-bit product, shift
by 18, low 64 bits), the Metropolis rule with its table ``T[j]`` and the LFSR
are modelled bit-exactly. At an interval end the model stores the expected
frame: ``N``, the interval number, the LFSR state before the first attempted
pair, and per replica the totals with their error bounds.

Before every run the bench checks the model against closed forms: the energy
is 0 at ``r = σ`` and ``-ε`` at ``r = 2^{1/6} σ`` at full coupling, ``T[j]``
equals its definition, the acceptance threshold lies within 0.03% above
``exp(-δ)`` for δ up to 20 kT, and the LFSR and Coulomb scaling give known
values.

Tolerance
~~~~~~~~~

A reported total ``ΔU_low(k)`` or ``ΔU_up(k)`` is accepted when, after the
exact Coulomb term and any saturated windows are taken out, it lies within

.. math::

   \sum_{pairs,\,windows} \left( 2^{6-SIG\_W} \cdot 4ε B_w (s_w^2 + s_w) + 2^{-31} \right)

of the model's sum, as the Taffeta-FEP specification states in section Tile
arithmetic. ``SIG_W`` is taken from ``fep_pkg``. The difference is formed in
64-bit two's complement before it is converted, so wrapping totals compare
correctly. The relative term covers the truncations and the seed error after
two Newton steps, and the absolute term the conversion to Q32.32, which
matters near ``r = σ`` where ``s² - s`` passes through zero. Totals of
replicas that received no pair, ``ΔU_low(0)`` and ``ΔU_up(N-1)`` must be
exactly 0. ``C(k)``, the status word and every decision are compared
bit-exactly.

Decisions are not judged against the model's totals. For each attempted pair
the bench forms ``δ`` from the engine's own reported ``ΔU_up(k)`` and
``ΔU_low(k+1)``, applies the rule with the model's LFSR sequence, and
compares the result with the decision word and with bits 7:6 of record
``k+1``.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - the sender never holds more than six credits, and every credit after
       the initial six belongs to an outstanding word
     - credits exactly once per word, ``interval_end`` and dropped pairs
       included
   * - the six credits after ``rst_n`` come in consecutive cycles, at least
       255 cycles after the core reset ends (edge ``R + 2`` in section Core
       reset timing), because one of the 256 frame addresses may be written
       while the reset is still asserted
     - all frames zeroed before the first credit
   * - a credit returns at most 5 cycles after its word arrived, unless the
       engine was stopped or an ``interval_end`` was at the queue head while
       the word waited
     - five-cycle credit rule (design review R3)
   * - an interval end lasts at most 320 cycles from ``interval_end`` at the
       head to its credit, when ``dec_ready`` stayed 1, the engine ran and
       fewer than three frames were undrained
     - interval-end bound (R9)
   * - no word leaves the queue after a stop has been acknowledged, except
       the ``interval_end`` of a sweep that had already started
     - stop and quiet
   * - ``axis_tvalid`` with data and ``axis_tlast``, and ``dec_valid`` with
       its word, hold until taken
     - valid and ready rules
   * - frames arrive in interval order with ``4N`` beats and ``axis_tlast``
       on the last, every record matches the model, and one decision word
       arrives per attempted pair in ascending ``k``
     - replica records and drain, Metropolis rule
   * - never more than three frames undrained
     - four frames
   * - ``reg_ack`` and ``reg_err`` never together, never raised without a
       request, and held until ``reg_req`` drops. ``reg_rdata`` is 0 except
       with ``reg_ack`` on a read.
     - register handshake
   * - ``pair_credit``, ``axis_tvalid`` and ``dec_valid`` are 0 from the
       fourth edge that samples ``rst_n`` low through the third edge that
       samples it high. At the first three low edges a held beat or
       decision word stays unchanged. While ``reg_rst_n`` is asserted the
       register port's outputs are 0, judged from the second reset edge on.
     - resets, core reset
   * - a watchdog ends the run after a fixed number of cycles, and every wait
       has its own limit
     -

Runs
----

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. ``+period_ns`` sets
the ``clk`` period; ``reg_clk`` runs at 10 ns with a random phase.
``+verilator+rand+reset+2`` starts the run with every flop and memory at a
random value.

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run does
     - review findings
   * - ``+test=workload``
     - loads 12 replicas and 8 type pairs, runs, and offers a word whenever
       the sender holds a credit, with both east links always ready. It
       counts the pairs accepted over 16,384 cycles inside one interval,
       then closes it, runs 3,000 more pairs, an empty interval and a short
       one. The activity of this run is the one for power.
     - R3, R9
   * - ``+test=single``
     - single pairs of the 57 cases in ``tests/cases/single_pairs.hex``,
       one pair in each of replicas 0 to 7 and one case per interval, with
       the own window at full coupling in replicas 1 to 3. The cases cover
       ``r2 = 0``, one LSB, 0.25σ to 3σ including σ and ``2^{1/6} σ``, and
       the largest ``r2`` for three type pairs, a σ of 0.01 Å at which every
       low bit of ``r2`` changes ``u``, and a ``4ε`` of 10¹⁰ kT that drives
       window energies past both saturation limits. Two replicas whose
       scaling inputs differ only below the truncation point must give
       bit-identical records. With ``N`` of 64 the run then pairs
       replicas as twins that must also give bit-identical records: 31
       twins in which one replica forms ``4ε · B_w`` and the other is given
       its truncated value as ``4ε`` with ``B_w = 1``, and 24 twins in which
       one pair forms ``u`` and the other reaches the same truncated ``u``
       at ``r2 = 8`` Å², where both inner products are exact. The operands
       are picked so that the bits each product drops lie within 32 units
       of either end, and every twin pair is sent four times so that it
       reaches every tile.
     - R1
   * - ``+test=boundary``
     - bursts of one to four pairs of replicas 0 and 1, the first entries
       the sweep reads, followed by ``interval_end`` after 0 to 6 idle
       cycles, and the same behind a full queue. Both intervals' totals are
       checked. Lone pairs of replicas 0, 3 and ``N-1``, each followed at
       once by ``interval_end``, check that the last replica's credit comes
       exactly one cycle sooner. The run ends with the quiet probe described
       below.
     - R4
   * - ``+test=credits``
     - nine ``interval_end`` words sent to the stopped engine after reset,
       then runs of up to 24 back to back and between pairs, with ``N`` of
       4. The credit count must come back to six. Then 65,540 dropped
       pairs back to back, and ``DROPPED`` must read exactly that count.
     - R2
   * - ``+test=traffic +seed=1`` and ``+test=traffic +seed=2
       +verilator+rand+reset+2 +verilator+seed+2``
     - random gaps, random ``axis_tready`` and ``dec_ready``, an empty
       interval right after each full one, the consumer that takes decisions
       only after the previous frame's ``axis_tlast``, ``N`` from 64 to 2
       and back with the pairs above ``N`` dropped and ``DROPPED`` read
       exactly, ``N`` changed inside an interval, the stream held until
       three frames wait, small totals for the exponential, and background
       reads of ``STATUS``, ``DROPPED`` and ``INTERVAL``.
     - R7, R8
   * - ``+test=tables``
     - six words queued behind the stopped engine before any table is
       loaded, an ``interval_end`` among them, then table, ``N`` and
       ``LFSR`` writes, which must succeed. The register map (unmapped
       addresses, read-only registers, ``LFSR`` of 0), all four table
       copies, read-merge-write, refusals while running, a stop in
       mid-traffic with words and an ``interval_end`` queued behind it, a
       stop during a sweep held by the decision link, an ``interval_end``
       that waits at the head for ``run``, and table and ``N`` writes issued
       right after a stop.
     - R6
   * - ``+test=resets +start=together``, ``+start=reg_first`` and
       ``+start=core_first``, each with ``+verilator+rand+reset+2``
     - both resets at their minimum length from a random start, together
       or one after the other, then in mid-traffic: ``reg_rst_n`` alone
       during status reads, ``rst_n`` alone during a read, during a stalled
       sweep with ``dec_valid`` held and during a drain with ``axis_tvalid``
       held, and both together. An access is made in the first ``reg_clk``
       cycle after each reset ends, and a read at the fourth ``reg_clk``
       edge after the core reset ends. ``pair_valid`` is driven as section
       Core reset timing states, and ``STATUS`` is read after each core
       reset.
     - R5, R7
   * - ``+test=handshake +reset=all`` (or ``core``, ``reg``, ``both``)
     - starts a register access and asserts the reset at its minimum length
       in each ``reg_clk`` cycle of the handshake, from the cycle in which
       ``reg_req`` rises to eight cycles after the response, which covers
       the acknowledge falling on both sides. Each offset is tried with a
       read and a write, or with the request held and abandoned.
     - R5
   * - ``+test=drain``
     - ten pairs on random replicas with ``N`` of 64, then one
       ``interval_end`` and nothing behind it, both east links always
       ready. The frame's 256 beats must leave in 256 consecutive cycles,
       and the sweep's decision words exactly six cycles apart.
     -

Quiet probe
-----------

``STATUS.quiet`` must not read 1 while a dispatched pair is still in flight.
A single read cannot show this, because a read takes about 35 ``clk``
cycles and an early flag may be wrong for one cycle only. The boundary run
therefore sends 320 lone pairs of replica 0 into an empty, running engine
and reads ``STATUS`` once per pair, 20 to 31 cycles after the pair was sent
plus the wait for ``reg_clk``. Replica 0 is chosen because it has no lower
window, so its last bank write is an upper update with no lower write
beside it.

For each read the bench counts the ``clk`` edges from the pair's arrival to
the ``reg_clk`` edge that registers ``reg_req``. The register port's
synchronizer adds a fixed number of cycles to this count, so equal counts
sample the engine at equal distances from the arrival, whichever tile took
the pair. A random wait after each read lets the arrivals drift against
``reg_clk``, which spreads the counts over about 20 values. Reads in which a
``clk`` edge lies within 50 ps of that ``reg_clk`` edge are not used.

The run fails when quiet read 1 at some count above the first busy count and
0 at a larger count, or when the probe never saw both values. A tile whose
``tile_idle`` rises one cycle early for a single cycle, while the upper
bank's last update is still in its add stage, fails this check.

Core reset timing
-----------------

``rst_n`` reaches the engine's logic two ``clk`` cycles late, as the
interface specification states in edges in section Core reset. The bench
drives ``rst_n`` at a falling ``clk`` edge. We number the rising edges from
1, the first that samples ``rst_n`` low, and call ``R`` the first that
samples it high again. The logic is then in reset at edges 3 to ``R + 1``,
and the outputs sampled at an edge show the cycle that the edge ends.

.. list-table::
   :header-rows: 1

   * - edges
     - ``pair_valid`` sampled
     - ``pair_credit``, ``axis_tvalid``, ``dec_valid``
   * - 1 and 2
     - 0, because the engine still takes words
     - a beat or decision word held at the edge before must stay
       unchanged. Beats, words and credits that pass are dropped.
   * - 3
     - random in the reset runs
     - as at edges 1 and 2
   * - 4 to ``R - 1``
     - random in the reset runs
     - 0
   * - ``R`` and ``R + 1``
     - 1 in the reset runs, with random data
     - 0
   * - ``R + 2``
     - 0
     - 0. The monitors start, and the first credit is counted from here.
   * - after ``R + 2``
     - from the sender
     - judged by the monitors

Both ends of the window are tested, so a reset that reaches the logic one
cycle early or late fails:

- One cycle early, a held beat or decision word falls at edge 3. As
  ``rst_n`` rises, the engine takes the word at edge ``R + 1``, which then
  waits in the stopped queue and shows as queue occupancy in the ``STATUS``
  read after the reset.
- One cycle late, ``axis_tvalid`` or ``dec_valid`` is still high at edge 4.

The reset run holds ``dec_valid`` through the reset during the stalled sweep
and ``axis_tvalid`` through the reset during the drain, and fails if either
was not held at edge 1, so both entry checks always have a word to judge.

Resets against a register access
--------------------------------

The reset runs judge each access by the outcome table of the interface
specification, section Register port, with the windows counted in
``reg_clk`` edges from the delayed reset. The bench takes it to fall and
rise two ``clk`` periods after the pin, at a falling ``clk`` edge. The
engine's own reset register changes half a period earlier, at the rising
edge, so the bench never places the end of the reset earlier than the
engine does. A request that the bench counts four edges after the end is
therefore at least four edges after it in the engine.

A ``reg_ack`` may replace ``reg_err`` when the delayed reset starts within
three ``reg_clk`` edges before the acknowledge edge. The bench samples the
acknowledge one edge after it is set, so it accepts a ``reg_ack`` seen up to
four ``reg_clk`` periods after the delayed reset starts, and then a read
must return the value from before the reset.

.. list-table::
   :header-rows: 1

   * - reset and access
     - expected
   * - ``rst_n`` after ``reg_ack``
     - the access stands, ``reg_ack`` holds until ``reg_req`` drops
   * - ``rst_n`` before ``reg_ack``, read of ``NREP`` preset to 37
     - ``reg_err``, or ``reg_ack`` with 37 inside the window above. Never
       the reset value with ``reg_ack``.
   * - ``rst_n`` at any step, write of ``LFSR``
     - ``LFSR`` reads 1 after the reset, so no access crossed the reset
   * - write in the first ``reg_clk`` cycle after the delayed reset ends,
       request held 40 cycles after ``reg_err``
     - ``reg_err`` held, no ``reg_ack``, nothing changed (``NREP`` and a
       table word read back unchanged)
   * - read of ``NREP`` registered at the fourth ``reg_clk`` edge after the
       delayed reset ends
     - ``reg_ack`` with 64, because the request is forwarded
   * - ``reg_rst_n``, request held through the reset
     - ``reg_ack`` after the reset, and the write took effect
   * - ``reg_rst_n``, request abandoned
     - the write took effect if ``reg_ack`` came first, never if the reset
       met the request's first edge, otherwise either
   * - access in the first cycle after ``reg_rst_n`` ends
     - normal ``reg_ack`` with correct data
   * - both resets, request held
     - ``reg_err``, because the core is still in reset when the register
       side leaves its own

After every ``rst_n`` of the reset runs the bench checks the six credits and
``STATUS``, after three of them also the reset values of ``CTRL``,
``NREP``, ``LFSR``, ``DROPPED`` and ``INTERVAL``, and then it runs full
intervals, whose totals would carry any bank or frame entry the reset left
behind.

Results on the RTL
------------------

All twelve runs pass on the RTL. In the latest run they took 8.6 s of
simulation together, and the longest were the single run at 1.7 s and the
credits run at 1.1 s.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - bound
   * - ``pairs_per_kcycle`` (16,384 of 16,384 cycles)
     - 1000
     - at least 999
   * - ``interval_end_cycles``, worst in the workload run
     - 246
     - at most 320
   * - ``credit_latency``, worst outside backpressure
     - 5
     - at most 5
   * - largest total error, as a share of its bound, in the single run
     - 0.17
     - at most 1
   * - ``drain_cycles``, first beat to last of the drain run's frame
     - 256
     - exactly ``4·N`` (256)
   * - ``decision_spacing``, widest gap between the drain run's decisions
     - 6
     - exactly 6

On the RTL before commit ``0d5be38`` the drain run fails with ``frame of
256 beats took 508 cycles from first beat to last, expected 256``, since
the drain then left four idle cycles after every record.

The core reset checks were also run on two copies of the RTL with the reset
pipeline changed. Each time the three reset runs failed and the other eight
passed.

.. list-table::
   :header-rows: 1

   * - reset pipeline
     - first failing line (``+start=together``)
   * - ``rst_n`` through one register instead of two
     - ``pair_valid was taken while the core was in reset: queue occupancy 1
       after reset``
   * - ``rst_n`` through three registers
     - ``outputs at edge 4 of rst_n low: pair_credit 1 axis_tvalid 0
       dec_valid 0``

With the words at edges ``R`` and ``R + 1`` left out of the bench, the
one-register copy still fails the three reset runs, first on ``decision word
withdrawn or changed at edge 3 of rst_n low, before the core reset``, so
each end of the window is caught on its own.

The mutant check catches 26 of 30 drawn mutants and passes its control
draw. The survivors are three stuck or inverted low-order bits inside tile
multipliers and the Newton step, whose errors stay well inside the
tolerance, and one inverted bit of the reciprocal seed table, which the two
Newton steps correct. The control draw leaves one survivor, the register
``busy_last`` of the dispatch stuck at 0, which no run tells apart. The
gate-level runs wait for a synthesized netlist.

Mutants of the tile
~~~~~~~~~~~~~~~~~~~

The tile's mutant check runs the same bench with mutants in tile 0 only, so
a mutant counts only when its effect reaches the engine's ports. The quiet
probe was added for the survivor ``u_upper.add_valid`` stuck at 0 in
``busy``, which lets ``tile_idle`` rise for one cycle while the last upper
update is in its add stage. The probe catches it.

The draw at ``SIG_W`` = 16 left six survivors. One is masked by the top.
The other five move a window energy by less than its bound
``2^(6 - SIG_W) · 4ε B_w (s² + s)``, which is ``2^-10`` of
``4ε B_w (s² + s)``. Two of these, in the scaling product and in the last
product of ``u``, still break the rule that every product keeps exactly its
top ``SIG_W`` bits. The twins of the single run were added for them, and
their records differ under either mutant. With the twins the tile's check
catches 26 of 30 in the draw over all modules and 20 of 20 in control.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - outcome
   * - ``fep_tile_tables.sv``, ``access_finish`` stuck at 1 in the enable
       of ``cfg_rdata``
     - ``cfg_rdata`` also reloads after a read as pairs and the sweep pass
       the row registers. In the cycle of ``cfg_done`` it holds the same
       word as in the RTL, and the interface specification defines it only
       then.
     - not visible. The top takes ``cfg_rdata`` only with ``cfg_done``.
   * - ``fep_fp_mul.sv``, ``partial_sum[12]`` of the last product of ``u``
       inverted
     - the 32-bit product moves by ``2^12``, against a kept step of
       ``2^15`` or ``2^16``, so ``u`` moves by one unit in the last place
       at most, and a window energy by at most 1/16 of its bound
     - caught by the ``u`` twins of the single run
   * - ``fep_mul_array.sv``, bit 5 of row 0 at level 2 of ``4ε · B_w``
       stuck at 0 at the sum
     - the product moves by 32 units, so ``k`` moves by one unit in the
       last place at most, and a window energy by under 1/16 of its bound
     - caught by the ``4ε · B_w`` twins of the single run
   * - ``fep_recip_seed.sv``, ``index[2]`` stuck at 0
     - the seed comes from up to four entries away, a relative error of up
       to 0.035. Two Newton steps raise it to the fourth power, about
       ``1.5 · 10^-6``, below the ``2^-15`` step of ``s``. ``s`` moves by
       one unit in the last place at most, 1/16 of the bound.
     - not visible within the tolerance. ``s`` depends on ``x`` alone, so
       no twin tells it apart.
   * - ``fep_mul_array.sv``, bit 9 of row 0 of the first Newton step's
       update product stuck at 1 in one term of the carry
     - the product gains ``2^10`` against a kept step of ``2^15`` or
       ``2^16``. The first estimate moves by one unit at most, and the
       second step squares that error, so ``s`` moves by one unit at most.
     - not visible within the tolerance, as above
   * - ``fep_leading_zeros.sv``, ``found`` of bit 7 of the 18-bit
       difference ``s² - s`` inverted
     - only when the difference has its leading one at bit 7 or below,
       which needs ``|s - 1| < 2^-9``. With the leading one at bit 7 the
       normalization drops it, ``2^-10`` of ``v`` for ``s ≥ 1`` and
       ``2^-11`` below, while the bound is at least ``2^-9 · 4ε B_w``
       there, so the error adds at most half of the window's bound.
       Below bit 7 ``v`` keeps all its bits unnormalized. Its exponent then
       reads up to 7 too high, which saturates the conversion only for
       ``4ε B_w`` above ``2^41``, where the bound exceeds ``2^32``.
     - not visible within the tolerance

Running the bench
-----------------

The sign-off command builds the bench with Verilator (``--binary --timing``)
and runs each entry of the plusargs list. To run one by hand, compile
``rtl/fep_pkg.sv`` first, then the other RTL, the macro models, a model of
the clock-gate cell, ``tb/fep_model.sv`` and ``tb/fep_engine_tb.sv``, and
start the program from the repository root with the run's plusargs and
``+period_ns=1.176``.

Not covered
-----------

- Scan shift and the scan chains. A separate simulation covers them.
- Unknown values on outputs after reset. The bench runs two-state; the
  four-state check after reset is a separate script.
- Writes of ``N`` outside 2 to 64 and of ``CTRL`` bits other than ``run``.
- ``DROPPED`` saturation, which needs 2³² dropped pairs.
- The contents of unused ``STATUS`` and ``NREP`` bits.
- The exact edges of the six initial credits. The bench checks only their
  lower bound.
- The drain's rate while pairs are dispatched. Only the drain run times it,
  with the engine otherwise idle.
- A core reset that starts on time but ends late. The outputs stay at their
  reset values after a reset in any case and the sender holds no credit
  then, so only a register access at the edge of its window could show it.
- Table values that are not positive normal binary32 numbers or +0. The
  bench writes only legal values.
- Energies within 2⁻⁸ of the saturation limit are compared with the clamped
  model value and the full bound, so saturation there is checked only
  loosely.
