Taffeta-FEP specification
=========================

Taffeta-FEP is the λ-window free-energy engine of a molecular-dynamics
accelerator that runs Hamiltonian replica exchange. The accelerator carries
four engines, one per quadrant of its pair array. Each engine takes the pairs
that touch the perturbed ligand, evaluates the soft-core Lennard-Jones energy
of every pair at its replica's own window and at both neighbor windows, and
sums the energy differences per replica over an exchange interval. At the end
of each interval it adds the Coulomb term, decides neighbor exchanges by the
Metropolis rule and keeps the interval sums for Bennett analysis.

The engine is built in ASAP7 at 850 MHz as two levels. The tile
``fep_tile`` is a hardened partition placed four times, and the top
``fep_engine`` holds the spine logic, its four SRAMs and the four tiles.
Ports, registers and link protocols are in the Taffeta-FEP interface
specification. This document gives the function, the formats, the pipelines,
the memories, clocks and resets, the floorplan and the budgets.

Function
--------

Soft-core energy
~~~~~~~~~~~~~~~~

For a pair at squared distance ``r2`` with type-pair parameters ``σ⁻⁶`` and
``4ε``, the energy at window ``w`` is

.. math::

   u = r2^3 \cdot σ^{-6}, \qquad s_w = \frac{1}{A_w + u}, \qquad
   E_w = 4ε \cdot B_w \cdot (s_w^2 - s_w)

where ``A_w = α(1-λ_w)^p`` is the soft-core shift and ``B_w = λ_w^n`` the
coupling of window ``w``. The host computes ``A_w`` and ``B_w`` and writes
them to the window table, so the engine holds no λ schedule and no soft-core
exponents. At full coupling (``A = 0``, ``B = 1``) the energy is 0 at
``r = σ`` and ``-ε`` at ``r = 2^{1/6} σ``.

Each replica ``k`` has three windows: its own (``o``), the lower (``l``) and
the upper (``h``). For every pair the tile adds

- ``E_l - E_o`` to the lower bank entry of replica ``k``,
- ``E_h - E_o`` to the upper bank entry of replica ``k``.

Replica 0 has no lower window and replica ``N-1`` has no upper window. Their
updates to that bank are suppressed, so that entry stays 0.

All energies are in units of kT, so no inverse temperature enters the
hardware.

Coulomb term
~~~~~~~~~~~~

The Coulomb energy is linear in λ. Every pair carries its Coulomb energy at
full coupling, ``c``, and the top sums ``c`` per replica over the interval
(``C(k)``). At the interval end the sum is scaled once:

.. math::

   ΔU_C^{low}(k) = C(k) \cdot S_l(k), \qquad ΔU_C^{up}(k) = C(k) \cdot S_h(k)

where ``S_l = λ_{C,l} - λ_{C,o}`` and ``S_h = λ_{C,h} - λ_{C,o}`` are the
Coulomb scale fields of the replica's window row.

Interval totals
~~~~~~~~~~~~~~~

At the interval end the engine forms, for every replica ``k``,

.. math::

   ΔU_{low}(k) = \sum_{tiles} L(k) + ΔU_C^{low}(k), \qquad
   ΔU_{up}(k)  = \sum_{tiles} H(k) + ΔU_C^{up}(k)

where ``L`` and ``H`` are the lower and upper bank entries. For replica 0,
``ΔU_low`` is forced to 0, and for replica ``N-1`` ``ΔU_up`` is forced to 0.

Metropolis rule
~~~~~~~~~~~~~~~

Interval number ``i`` counts completed intervals from 0 after reset. In
interval ``i`` the engine attempts the neighbor pairs ``(k, k+1)`` with
``k mod 2 = i mod 2`` and ``k+1 < N``, in ascending ``k``. For each it forms

.. math::

   δ = ΔU_{up}(k) + ΔU_{low}(k+1)

in Q32.32 (64-bit two's complement, wrapping) and decides bit-exactly:

1. If ``δ ≤ 0`` as a signed number, the exchange is accepted.
2. Otherwise ``d = min(δ >> 16, 2^{24} - 1)`` (unsigned, Q8.16).
3. ``t = (d · 94548) >> 16``, where 94548 is round(2¹⁶ · log₂ e).
4. ``n = t >> 16`` and ``f = t mod 2^{16}``. If ``n ≥ 32``, ``p = 0``.
5. Otherwise ``j = f >> 12`` and ``g = f mod 2^{12}``, and
   ``m = T[j] - (((T[j] - T[j+1]) · g) >> 12)`` with the table below, and
   ``p = m >> n``.
6. The exchange is accepted when the LFSR state, as an unsigned 32-bit
   number, is below ``p``.

``T[j]`` is round(2³² · 2^(-j/16)), except ``T[0]``, which is 2³² - 1 so that
it fits 32 bits:

.. list-table::
   :header-rows: 1

   * - j
     - T[j]
     - j
     - T[j]
     - j
     - T[j]
   * - 0
     - 0xFFFFFFFF
     - 6
     - 0xC5672A11
     - 12
     - 0x9837F052
   * - 1
     - 0xF5257D15
     - 7
     - 0xBD08A39F
     - 13
     - 0x91C3D374
   * - 2
     - 0xEAC0C6E8
     - 8
     - 0xB504F334
     - 14
     - 0x8B95C1E4
   * - 3
     - 0xE0CCDEEC
     - 9
     - 0xAD583EEA
     - 15
     - 0x85AAC368
   * - 4
     - 0xD744FCCB
     - 10
     - 0xA5FED6AA
     - 16
     - 0x80000000
   * - 5
     - 0xCE248C15
     - 11
     - 0x9EF53261
     -
     -

The LFSR is 32 bits, Galois form, shifting right:
``next = (state >> 1) ^ (state[0] ? 0x80200003 : 0)`` (the polynomial
x³² + x²² + x² + x + 1). It resets to 0x00000001, can be loaded through the
register ``LFSR``, and advances once after every attempted pair, accepted or
not. The value compared in step 6 is the state before that advance.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit
   * - ``r2`` (pair word)
     - unsigned Q16.16
     - Å²
   * - ``c`` (pair word)
     - signed Q12.20
     - kT
   * - ``σ⁻⁶``, ``4ε``, ``A_w``, ``B_w`` (tables)
     - IEEE-754 binary32, positive normal or +0
     - Å⁻⁶, kT, Å⁶·Å⁻⁶, 1
   * - ``S_l``, ``S_h`` (window table)
     - signed Q2.30
     - 1
   * - tile bank entries, ``ΔU_low``, ``ΔU_up``
     - signed Q32.32, 64 bits, wrapping
     - kT
   * - Coulomb partials and ``C(k)``
     - signed Q44.20, 64 bits, wrapping
     - kT

Tile arithmetic
~~~~~~~~~~~~~~~

The tile computes in a floating-point format with a significand of ``SIG_W``
bits (16, accepted 16 to 20, set in the package ``fep_pkg``). A
significand holds the leading one and ``SIG_W - 1`` fraction bits. The
exponent is wide enough that no intermediate value of a legal input
overflows. Table entries enter by truncating the binary32 fraction to its top
``SIG_W - 1`` bits, ``r2`` by normalizing and truncating to ``SIG_W`` bits.
Every product, sum and the reciprocal are truncated to ``SIG_W`` bits.

The reciprocal starts from a seed table indexed by the top 7 fraction bits of
``A_w + u`` and takes two Newton steps, ``s ← s(2 - xs)``. The window energy is
converted to Q32.32 by truncation toward zero and saturates at
``±(2^{31} - 2^{-32})``. When ``A_w + u`` is 0 (``r2 = 0`` at full coupling)
the result saturates positive.

Because the sum ``s² - s`` passes through zero at ``s = 1``, the error of a
window energy is bounded relative to ``4ε B_w (s² + s)``, not to ``E_w``. The
testbench accepts a bank total when it lies within

.. math::

   \sum_{pairs,\,windows} \left( 2^{6-SIG\_W} \cdot 4ε B_w (s_w^2 + s_w) + 2^{-31} \right)

of the reference model's total, where the sum runs over the two windows that
enter the entry (own and lower, or own and upper). The factor 2⁶ covers about
twelve truncations and the seed error after two Newton steps, and 2⁻³¹ covers
the conversion to fixed point.

Top arithmetic
~~~~~~~~~~~~~~

The Coulomb partial of replica ``k`` in top bank ``b`` is the wrapping Q44.20
sum of the sign-extended ``c`` of the pairs sent to tile ``b``. At the
interval end

- ``C(k)`` is the wrapping sum of the four partials,
- ``ΔU_C^{low}(k)`` is the full 96-bit product ``C(k) · S_l(k)``, shifted
  right arithmetically by 18 and cut to its low 64 bits (Q32.32), and
  ``ΔU_C^{up}(k)`` likewise with ``S_h``,
- the totals add, wrapping, the four tiles' bank entries and the Coulomb
  term.

These steps are bit-exact, so the testbench can hold ``C(k)`` exactly and the
totals to the tile tolerance alone.

Table layouts
~~~~~~~~~~~~~

The type-pair table has 256 rows of 64 bits, indexed by ``type_pair``:

.. list-table::
   :header-rows: 1

   * - bits
     - word
     - field
   * - 31:0
     - 0
     - ``σ⁻⁶``
   * - 63:32
     - 1
     - ``4ε``

The window table has 64 rows of 256 bits, indexed by replica:

.. list-table::
   :header-rows: 1

   * - bits
     - word
     - field
   * - 31:0
     - 0
     - ``A_o``
   * - 63:32
     - 1
     - ``B_o``
   * - 95:64
     - 2
     - ``A_l``
   * - 127:96
     - 3
     - ``B_l``
   * - 159:128
     - 4
     - ``A_h``
   * - 191:160
     - 5
     - ``B_h``
   * - 223:192
     - 6
     - ``S_l``
   * - 255:224
     - 7
     - ``S_h``

Every tile holds its own copy of both tables. A table write through the
register port goes to all four copies at once, so the copies stay equal.

Pair flow
---------

A pair arrives on the west link as an 80-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``r2``
   * - 39:32
     - ``type_pair``
   * - 45:40
     - ``replica``
   * - 77:46
     - ``c``
   * - 78
     - ``interval_end``
   * - 79
     - reserved, ignored

A word with ``interval_end`` set carries no pair and closes the interval.
The rest of that word is ignored.

Link, queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The receiver registers the word at the west channel mouth, and a second
register in the channel carries it to a six-entry queue in the spine. The
engine grants six credits after reset and then returns one credit for every
word that leaves the queue, ``interval_end`` words included, so the sender's
credit count is always whole.

Counting edges from the one that registers a word in the receiver (edge 0),
the word is in the channel register after edge 1, in the queue after edge 2,
and leaves the queue at edge 3 when the queue is otherwise empty and
dispatch is running. ``pair_credit`` is a register set at the edge at which
a word leaves, so the credit stands on the pin after edge 3. The sender
registers the credit at edge 4 and may launch a word at that edge, which the
receiver registers at edge 5. The loop is five cycles, and six credits keep
one word a cycle flowing with one credit waiting. A credit therefore returns
within five cycles of its word's arrival whenever the engine applies no
backpressure.

The engine applies backpressure, and credits stop returning, only while it
is stopped, during the interval end, and while the queue is behind one of
these.

Dispatch
~~~~~~~~

``phase`` is a free-running two-bit count. In every cycle in which dispatch
runs and the queue holds a pair at its head, that pair leaves the queue for
the dispatch register of tile ``phase``. Each tile therefore receives at most
one pair every four cycles, below its rate of one every three, and the queue
never waits for a tile.

A pair whose replica is not below ``N`` is dropped at dispatch. It still
leaves the queue and returns its credit, and the register ``DROPPED`` counts
it. For a pair that is kept, the dispatch register carries ``r2``,
``type_pair``, ``replica`` and two flags: no lower window (replica 0) and no
upper window (replica ``N-1``).

In the same cycle the pair's ``c`` starts a read-add-write into top bank
``phase`` at address ``{frame, replica}``. The bank is read in the cycle of
phase ``phase`` and written in the cycle of phase ``phase + 2``, so the
read-add-write holds each bank only in those two phases.

Tile pipeline
~~~~~~~~~~~~~

The tile registers the pair at its input, reads its type-pair row and its
window row (both single-port macros, read data registered beside the macro),
and forms ``u = r2³ · σ⁻⁶`` once. It then evaluates one window per cycle, in
the order own, lower, upper, through a fully pipelined datapath: ``A_w + u``,
seed lookup, two Newton steps, ``s² - s``, the scalings by ``4ε`` and ``B_w``
and the conversion to Q32.32. The stage assignment is in the Taffeta-FEP window
datapath note.

Each window result goes straight to the banks:

- own: subtracted from the lower and the upper bank,
- lower: added to the lower bank,
- upper: added to the upper bank.

The lower bank is hit in two consecutive cycles and the upper bank two cycles
apart. The next pair of the same replica can reach the tile four cycles after
the last, so the upper bank can be hit two cycles apart again across pairs.

Each bank is a 1R1W 64x64 register file with a two-cycle read-add-write:
the read address is registered into the macro, and in the next cycle the read
data is added and written. A write that is still pending for the same entry
one or two cycles earlier is forwarded into the add, so back-to-back hits on
one entry lose no update.

``tile_idle`` is a registered output that is 1 when the tile's input
register, its pipeline and both read-add-write stages hold nothing. It is 0
from reset until the tile has zeroed both banks.

Interval end and sweep
~~~~~~~~~~~~~~~~~~~~~~

When ``interval_end`` reaches the queue head and dispatch runs, dispatch
stops. The word stays at the head until its sweep has finished. The sweep
starts once all of these hold:

- every dispatch register is empty, and one more cycle has passed, after
  which the registered ``tile_idle`` of all four tiles is 1,
- the last Coulomb read-add-write has been written,
- frame ``frame + 1`` holds no undrained record.

A sweep that has started runs to its end whatever ``CTRL.run`` says. For
each entry ``k`` from 0 to 63, whatever ``N`` is, the sweep

- reads entry ``k`` of both banks of all four tiles, and each tile clears the
  entry as it reads it,
- reads tile 0's window row ``k`` for ``S_l`` and ``S_h``,
- reads the four Coulomb partials at ``{frame, k}``,
- forms ``C(k)``, ``ΔU_low(k)`` and ``ΔU_up(k)``,
- writes the replica record over the partials at ``{frame, k}``,
- writes zero to the four banks at ``{frame + 1, k}``.

That is three accesses per top bank per entry, so the sweep takes 192 cycles
plus its pipeline. The Metropolis unit takes the totals in sweep order and
sends one decision word for every attempted pair. The sweep stalls while the
decision link cannot take a word, and a stalled sweep holds no top bank.

When the last record is written, the frame is marked undrained with the ``N``
in force, ``frame`` advances, the interval number increments, the
``interval_end`` word leaves the queue and returns its credit, and dispatch
resumes.

With the decision link ready and frame ``frame + 1`` free, the interval end
lasts at most 320 cycles from the cycle in which ``interval_end`` reaches the
queue head to the cycle in which its credit is on the pin. The tile banks
have one entry per replica and cannot be double-buffered, so the stall is
inherent in the memory sizes. It is backpressure from the engine, and the
five-cycle credit rule does not apply to it.

The bound is shared out as follows. The last pair leaves the tiles at most
about 40 cycles after ``interval_end`` reaches the head (dispatch, the tile's
input and table stages and its 28-cycle window pipeline), the sweep starts
within a few cycles of that, and the sweep with its pipeline takes 204 to
207 cycles. The Metropolis unit answers in 6 cycles, and the sweep would
first slow down above 9. The testbench measures 246 cycles.

Replica records and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

Top bank ``b`` holds word ``b`` of each replica record at ``{frame, k}``:

.. list-table::
   :header-rows: 1

   * - beat
     - bank
     - bits
     - content
   * - 0
     - 0
     - 63:0
     - ``ΔU_low(k)``, Q32.32
   * - 1
     - 1
     - 63:0
     - ``ΔU_up(k)``, Q32.32
   * - 2
     - 2
     - 63:0
     - ``C(k)``, Q44.20
   * - 3
     - 3
     - 5:0
     - replica ``k``
   * -
     -
     - 6
     - an exchange of ``(k-1, k)`` was attempted
   * -
     -
     - 7
     - that exchange was accepted
   * -
     -
     - 14:8
     - ``N`` of the frame
   * -
     -
     - 31:15
     - 0
   * -
     -
     - 63:32
     - interval number

A frame leaves on the AXI4-Stream as ``N`` records of four beats, replicas in
ascending order and beats in the order above, with ``axis_tlast`` on the last
beat of the frame. Frames leave in the order of their intervals. The drain
reads one word a cycle from the bank that neither the read-add-write nor the
sweep uses. During an interval that is bank ``(phase + 1) mod 4``, so beat
``b`` is read in the cycle in which ``phase + 1`` equals ``b`` and the drain
runs at one beat a cycle. A running, unstalled sweep uses every bank cycle,
and the drain waits for it. A stalled sweep holds no bank, so the drain goes
on, and a consumer that waits for the ``axis_tlast`` of an earlier frame
before it takes decisions cannot deadlock the engine. A consumer that holds
the decisions of interval ``i`` until frame ``i`` itself has ended does
deadlock it once more than four exchanges are attempted, because the records
of frame ``i`` carry those decisions and the decision output holds four
words.

After reset the top zeroes all four frames (256 cycles, the four banks in
parallel), and each tile zeroes both banks, before the first credit is
granted. SRAM contents are not reset.

Stop and quiet
~~~~~~~~~~~~~~

``CTRL.run`` is 0 after reset. While it is 0, dispatch holds, words stay in
the queue (``interval_end`` words included) and no further credits return.
An ``interval_end`` whose sweep has started leaves the queue and returns its
credit when the sweep ends, whatever ``CTRL.run`` is.
The engine is quiet when no dispatched pair is in flight (dispatch
registers, tiles and Coulomb read-add-write all empty) and no sweep has
started. Words held in the queue do not count. Tables, ``N`` and ``LFSR`` are
written only while the engine is stopped and quiet. Any other such write is
ended with ``reg_err`` and changes nothing. Queued words are dispatched with
the tables and ``N`` in force when the engine runs again.

Memories
--------

.. list-table::
   :header-rows: 1

   * - level
     - macro
     - count
     - size (µm)
     - use
   * - tile
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0
     - type-pair table
   * - tile
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - window table
   * - tile
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - lower and upper banks (1R1W)
   * - top
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - frames, address ``{frame[1:0], replica[5:0]}``

That is 20 macros. Every macro is reached through a wrapper module. The kit
ships no working model for ``fakeram7_64x256`` and a model with other ports
for ``fakeregfile_64x64``, so the project writes both models. The kit's
``fakeram_256x64`` model ORs a write into the old contents, so the project's
model of it writes plainly. Table writes are 32 bits wide and are done by
read-merge-write of the row inside the tile. All macro Liberty is typical
only, so figures that rest on it are estimates and sign-off derates it by
10%.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.176 ns in ``func``, 10 ns in ``shift``
     - everything but the register port's own logic
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns in both modes
     - register port, asynchronous to ``clk``

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode both clocks run at
100 MHz and ``scan_en`` is 1. Every flop is on a scan chain, and chains never
mix ``clk`` and ``reg_clk``. Clock gates are ``ICGx1_ASAP7_75t_R`` behind a
wrapper with the test enable on ``scan_en``.

During a scan test both clocks run at the shift rate, with rising edges at
least 10 ns apart, and ``scan_en`` changes only while they are stopped:

- Load. ``scan_en`` is 1 and the pattern shifts in.
- Capture. The clocks stop and ``scan_en`` falls. One or more rising edges of
  each clock follow at the shift rate, then the clocks stop again and
  ``scan_en`` rises.
- Unload. ``scan_en`` is 1 and the chains shift out while the next pattern
  shifts in.

``scan_en`` must be stable for a full shift period before and after every
capture edge. Each change of ``scan_en`` therefore lies at least 10 ns after
the last rising edge of either clock and at least 10 ns before the next, and
neither the capture cycle nor the first shift cycle after it is ever clocked
at the functional period.

This protocol is what makes the functional constraints' setup false path from
``scan_en`` safe. The flow leaves ``scan_en`` free in those constraints so
that hold repair sees the scan paths, and the false path keeps it from
repairing the setup of a signal that never has to settle within the
functional period. Neither mode's constraints time these paths, because the
shift constraints hold ``scan_en`` at 1. The project's flat timing of
``scan_en`` (``make flat-timing-scan-en``) times them across both levels: it
reads the shift constraints, frees ``scan_en`` and launches it from a virtual
clock of the shift period, so that it must settle within one shift period
after the clocks' edge at the ports and may change no earlier than one
period after it, as the protocol keeps it. On run release-4's first
stepping at SS, ``scan_en`` reaches its farthest enable, a clock gate in
tile 0, in 3.05 ns, for a setup slack of +7.21 ns, and all 18,744 scan
enable pins are reached (record Flat timing across the levels, section Scan
enable).

Resets are synchronous and active low: ``rst_n`` for ``clk`` and
``reg_rst_n`` for ``reg_clk``. ASAP7 scan flops have no asynchronous reset.
Both clocks must run while a reset is asserted. ``reg_clk`` may stop while
neither reset is asserted, and an access in progress completes when it runs
again.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 64 ``clk`` cycles (75 ns), and at least 6 ``reg_clk`` cycles
     - clears the pair link at both ends (no credits held), the queue,
       dispatch, the tiles' pipelines, the sweep, the drain and the links'
       output registers, the control registers, ``N``, ``LFSR`` and the
       interval number. After it, the top zeroes all frames and the tiles
       their banks, and then six credits are granted. Table contents are
       kept. A register access that meets it ends as the interface
       specification's outcome table states.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - clears the register port's ``reg_clk`` side. The core completes or
       drops an access in progress as the interface specification states,
       and the engine goes on running.

The ``rst_n`` minimum covers the register side seeing the core in reset
(three ``reg_clk`` edges through the synchronizer) and withdrawing its
request (one more edge) before the reset ends, so no access crosses from
before a core reset to after it. That needs about 41 ns, and the minimum
of 64 cycles leaves 34 ns of margin at the ``func`` period. ``reg_rst_n`` needs one ``reg_clk`` cycle with ``clk``
at its ``func`` period, and four are specified. With ``clk`` at its
``shift`` period five would be needed, but no register access is made in
``shift`` mode.

``rst_n`` enters at the north pins and must reach the register port at the
south end of the spine, the four tiles and every synchronous reset in one
cycle if it is used as it comes in. At 850 MHz that wire cannot be closed,
so the reset is pipelined. A register beside the pin (``pin_rst_n``) feeds a
second register (``core_rst_n``) that resets the spine, and each tile
registers ``pin_rst_n`` once more at its own pin. The spine and the tiles
therefore enter and leave reset on the same edges, two ``clk`` cycles after
the pin. The register side synchronizes ``core_rst_n`` rather than the pin,
so its view of the core and the core's own reset move together, and the
``rst_n`` minimum above needs no change.

``pin_rst_n`` is placed beside the north pins, and has the pin's 553 ps
inside after its budget. ``core_rst_n`` is placed by its loads, near the
middle of the spine, and reaches the link receiver, the east output
registers and the register port within about 165 um. It has the whole cycle
less uncertainty and clock to output, about 1.08 ns. ``pin_rst_n`` reaches
each tile's reset pin, 120 to 170 um away, within the tile's 800 ps outside
budget.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

``reg_req`` is registered in ``reg_clk`` under ``reg_rst_n`` and a request is
forwarded to ``clk`` only while the synchronized state of ``rst_n`` shows the
core running and the synchronized acknowledge from the core is low. The
forwarded request is synchronized into ``clk`` by two flops, the access is
done there, and an acknowledge level is synchronized back the same way.
Address, write data and read data are held stable by the handshake and cross
as qualified data. The full sequence, and the outcome at each step when a
reset meets it, is in the interface specification.

Floorplan
---------

Tile
~~~~

The tile is square at 54% utilization, counted as placed standard cells
(taps and fill aside) plus macros over the core area, and routes M1 to M6.
The first synthesis gives the real area, and the side follows from it. At
``SIG_W`` = 16 the tile is 116.37 µm square with a core of 114.21 µm, derived
in the Taffeta-FEP floorplan note, so the top is about 323.7 x 242.7 µm.

- All tile signal pins sit on one edge, near the corner that faces the
  spine's center, on M4 and M6.
- Every macro pin is on M4 at the macro's left edge, so macros face their
  pins left or right. The window table and the type-pair table stack in a
  column against the edge opposite the pins (88.8 µm of height), pins
  facing the logic. The two register files sit against the north and south
  core edges beside that column, pins facing the logic, each with its
  read-add-write logic beside it.
- Macros touch the core edge, because rows under 14 µm beside a macro get no
  taps. The platform's 10 µm halo is kept on purpose. A register file on the
  edge has its M4 pins half a track off the M4 grid, so each bank stands
  24 to 26 nm in from the edge, where its pins are on track.
- The logic runs from the pins past the tables into the window datapath and
  ends at the banks.

Top
~~~

The top is 4:3 and routes M1 to M7, over the tiles on M7 only. M8 and M9
carry power. For a tile of side ``T`` the die is ``(2T + 10) · 4/3`` wide and
``2T + 10`` high. The tiles sit two by two, flush with the die's outer edges,
with one horizontal channel of 10 µm between the upper and lower pairs, and
they abut a vertical spine. The tiles are mirrored so that every tile's pin
corner faces the spine's center.

- The pair link pins sit at the west mouth of the channel on M4 and M6, with
  the receiver and credit flops placed within a few µm of them.
- The east links leave from the east mouth of the channel on M4 and M6,
  through output registers placed there.
- The register port is on the south edge of the spine, and the clock, reset
  and scan pins on the north edge.

Clocking
--------

The clock enters at the north of the spine. The top's tree reaches each
tile's clock pin earlier than the spine's flops by about the tile's own
insertion delay, so that registers on both sides of each boundary see one
arrival. The SRAM clock pins hang on the register tree.

Power
-----

The accelerator feeds each engine through a bump array on its top metal. We
take the bumps as 16 µm pads over the top's M9 straps, which come in VDD and
VSS pairs 3.2 µm apart at a pitch of 10.8 µm.

- VDD bumps stand in columns at x = 7.2 + 43.2·i µm and VSS bumps at
  x = 25.6 + 43.2·i µm, so each rail has a bump column over every fourth
  strap of its own.
- Both rails have five rows, 45 µm apart and centred on the die (y = 31.4,
  76.4, 121.4, 166.4 and 211.4 µm for the 242.7 µm die).
- Each bump feeds its strap at three points, at its centre and 6 µm either
  side, which stand for the pad's contact to the strap below it.

The top's drop is judged from these feed points. scripts/power_sources.tcl
prints them from the floorplanned database for the sign-off configuration.
Inside the tile the grid is fed at its M6 supply pins.

Budgets
-------

- Period 1.176 ns. Setup uncertainty 35 ps, hold uncertainty 5 ps, 5% OCV,
  maximum transition 180 ps.
- West edge: 65% of the period outside, so 1.176 · 0.35 - 0.035 = 377 ps
  inside for the input path and for the credit's clock-to-pin path. A port
  register may sit up to 5% of the period from the mean clock arrival, which
  leaves 318 ps in the worst case.
- East edge: 45% outside, 612 ps inside. Register port: 40% of ``reg_clk``
  outside, 5.97 ns inside. Clock, reset and scan ports: 50%.
- Tile boundary: the dispatch register in the spine reaches the tile's input
  register in one cycle. The tile's own port budgets are derived from the
  top's placement in the Taffeta-FEP floorplan note and kept in the tile's
  configuration: 600 ps outside for the ``disp_``, ``red_`` and ``cfg_``
  ports and ``tile_idle``, and 800 ps for ``rst_n`` and the ``scan_`` ports,
  which cross the top from its north pins (``rst_n`` from the register
  beside its pin).
- SRAM access: 218 ps clock to output plus 10% derate. Read data is
  registered beside the macro.
- Static IR drop: 2.0% for the top (bumps to the tile pins and the spine's
  cells) and 1.0% inside the tile, 3% in all. The top's check loads its grid
  with each tile's own total power, drawn at the tile's M6 supply pins.
  Macro power is 1.6 mW per 256x64 or 64x256 and 0.9 mW per 64x64.
- SLVT at most 35% of cells at each level.
- Size: about 27,000 cells a tile and 15,000 for the top's own logic. The
  cell ceiling per level is twice that.

Size
~~~~

The statement of work estimates about 123,000 placed cells in all, 27,000 a
tile and 15,000 for the top's own logic, and ``SIG_W`` is chosen within 16 to
20 to come nearest. At ``SIG_W`` = 18 the tile synthesized to 33,066 cells,
so we set 16, the narrowest accepted width.

As routed, the design has 156,523 cells, 27% over the estimate of about
123,000. Counts include buffers, ties and the clock trees, and leave out
taps, fillers and decaps. Both tables below are printed by
``make size-table`` from the synthesized and routed netlists of runs
tile-route-freeze and top-route-repair.

.. list-table:: Cells by level, from synthesis to routing
   :header-rows: 1

   * - cells
     - tile
     - top's own logic
     - all (4 tiles and top)
   * - synthesized
     - 28,170
     - 25,776
     - 138,456
   * - synthesized, buffers and ties aside
     - 25,962
     - 24,215
     - 128,063
   * - routed, from synthesis
     - 25,962
     - 24,216
     - 128,064
   * - routed, port buffers
     - 273
     - 278
     - 1,370
   * - routed, repair buffers
     - 1,399
     - 3,891
     - 9,487
   * - routed, clock tree
     - 847
     - 943
     - 4,331
   * - routed, hold buffers
     - 2,445
     - 2,978
     - 12,758
   * - routed, ties
     - 128
     - 1
     - 513
   * - routed, all
     - 31,054
     - 32,307
     - 156,523

The difference of 33,523 cells has two causes:

- The flow adds cells after synthesis, 5,092 to each tile and 8,091 to the
  top, about 28,500 in all. Most of them are hold buffers (12,758) and repair
  buffers (9,487). The rest are the clock trees, the port and scan buffers
  and ties.
- The top's own logic is 24,215 cells before buffers and ties, about 9,200
  over its 15,000. Three units hold two thirds of it. These are the two
  Coulomb scaling lanes (9,172 cells), each a Booth multiplier of ``S_l`` or
  ``S_h`` by a 22-bit chunk of ``C(k)`` that is used three times per entry,
  the Metropolis unit (4,400) and the reduction of the tile sums (3,259).

The tile's own logic is 25,962 cells, 1,038 under its estimate, which takes
about 4,200 off the total.

The table of the top's units lists a unit that holds a fifth of the top's
cells by its large instances as well, and the unit's own row then leaves
them out. Logic includes the clock gates.

.. list-table:: The top's own logic by unit, synthesized
   :header-rows: 1

   * - unit
     - flops
     - logic
     - buffers
     - ties
     - cells
   * - ``u_sweep``
     - 111
     - 757
     - 143
     - 1
     - 1,012
   * - ``u_sweep/u_reduce``
     - 576
     - 2,660
     - 22
     - 1
     - 3,259
   * - ``u_sweep/u_reduce/u_scale_low``
     - 294
     - 4,080
     - 331
     - 0
     - 4,705
   * - ``u_sweep/u_reduce/u_scale_up``
     - 294
     - 3,844
     - 329
     - 0
     - 4,467
   * - ``u_sweep/u_metropolis``
     - 434
     - 3,751
     - 215
     - 0
     - 4,400
   * - ``u_frames``
     - 269
     - 1,704
     - 147
     - 0
     - 2,120
   * - ``u_queue``
     - 483
     - 688
     - 78
     - 0
     - 1,249
   * - ``u_drain``
     - 55
     - 708
     - 60
     - 0
     - 823
   * - ``u_dispatch``
     - 313
     - 492
     - 11
     - 0
     - 816
   * - ``u_stream_out``
     - 268
     - 436
     - 45
     - 0
     - 749
   * - ``u_ctrl``
     - 98
     - 543
     - 83
     - 0
     - 724
   * - ``u_dec_out``
     - 132
     - 262
     - 31
     - 1
     - 426
   * - ``u_regport``
     - 180
     - 233
     - 6
     - 0
     - 419
   * - ``u_link_rx``
     - 164
     - 180
     - 2
     - 0
     - 346
   * - ``u_lfsr``
     - 32
     - 165
     - 48
     - 0
     - 245
   * - top module itself
     - 2
     - 7
     - 6
     - 1
     - 16
   * - all
     - 3,705
     - 20,510
     - 1,557
     - 4
     - 25,776

The tile stays under its ceiling of 54,000 cells. The top's own logic is
under its ceiling of 30,000 as synthesized (25,776), but over it as routed
(32,307).

Throughput
~~~~~~~~~~

The workload run of the testbench prints ``FIGURE pairs_per_kcycle N``, the
pairs accepted per 1,000 cycles over at least 16,384 cycles inside one
interval, with the sender offering a word whenever it holds a credit and the
east links always ready. The bar is 999. It also prints the cycles of each
interval end, which must stay within the 320-cycle bound.

RTL freeze
----------

RTL freeze is declared at commit ``1bf0e12``. The last two RTL changes
before it came from the first routed passes:

- ``rst_n`` is pipelined (section Clocks, resets and modes), because the top's
  first routed pass missed setup by up to 300 ps on paths from the reset
  pin. It was reviewed as an architecture change (Taffeta-FEP design review,
  section Review of the reset pipeline).
- The window datapath registers only the bits that can change, because the
  tile's comparison of its routed netlist with the RTL found 22 registers
  that synthesis removed as constant or unread.

On the layouts of that commit, the tile signs off and the top's comparison
with the RTL proves all 3,714 registers (run top-route-ports). Four bits of
a Metropolis compare register have no partner in the netlist and are proved
through what they feed. An earlier layout of the same RTL (run
top-route-reset) left 847 registers unproved behind 58 that synthesis
removed or merged. We have not found why the two comparisons differ.

From here on an RTL change needs a reason from a report, a review or a
failing test, and is listed here with it:

- The stream output has a fourth queue entry and the drain five credits
  (commit ``0d5be38``), because the drain's credit loop is five cycles long.
  With four credits a frame drained at one beat every two cycles, against
  the one beat a cycle of section Replica records and drain. The bench's
  drain run fails without it.

The outlines at freeze, which join the locked limits, are:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
   * - ``fep_tile``
     - 116.37 x 116.37 um
     - 13,542 um²
   * - ``fep_engine``
     - 323.616 x 242.712 um
     - 78,545 um²
