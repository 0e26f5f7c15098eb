Taffeta-FEP window datapath note
================================

The window datapath ``fep_window_path`` evaluates the soft-core energy of
one pair at its three windows. It captures the pair and its table fields at
``in_valid``, forms ``u = r2³ · σ⁻⁶`` once, and then sends the own, lower and
upper window through one pipeline in three consecutive cycles. Every window
leaves as a Q32.32 energy with the tags that the tile needs to address its
banks. The pipeline never stalls, and a result appears a fixed number of
cycles after its pair.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - clock and synchronous reset, active low
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``in_valid``
     - in
     - a pair is on the inputs (at most once in three cycles)
   * - ``in_r2[31:0]``
     - in
     - squared distance, unsigned Q16.16
   * - ``in_sigma6``, ``in_eps4``
     - in
     - ``σ⁻⁶`` and ``4ε``, binary32
   * - ``in_a_own``, ``in_b_own``, ``in_a_low``, ``in_b_low``, ``in_a_up``,
       ``in_b_up``
     - in
     - ``A_w`` and ``B_w`` of the three windows, binary32
   * - ``in_replica[5:0]``, ``in_nolow``, ``in_noup``
     - in
     - tags, returned with every window of the pair
   * - ``out_valid``
     - out
     - a window result is on the outputs
   * - ``out_window[1:0]``
     - out
     - 0 own, 1 lower, 2 upper
   * - ``out_energy[63:0]``
     - out
     - ``E_w`` in Q32.32, two's complement
   * - ``out_replica``, ``out_nolow``, ``out_noup``
     - out
     - the pair's tags
   * - ``busy``
     - out
     - a pair is in the pipeline (cycles 1 to 28 of the pair)

All inputs are read only in the cycle of ``in_valid``. They may change in
the next cycle.

Number format
-------------

Inside the datapath a value is a floating-point number with three fields:

- a significand of ``SIG_W`` bits that holds the leading one and
  ``SIG_W - 1`` fraction bits, so its value lies in [1, 2),
- an unbiased exponent of 11 bits in two's complement,
- a zero flag.

There is no sign field until ``s² - s`` is formed. From there on the sign
travels as a separate flag. Legal inputs keep every exponent within about
±610, reached by the largest ``s²`` scaled by the largest ``4ε B_w``. Eleven
bits therefore never overflow, and no stage checks for it.

Zero is a flag, not an encoding. A binary32 field with a biased exponent of
0 enters as zero, which flushes subnormals, and ``r2 = 0`` enters as zero. A
product is zero when either operand is. A sum is zero only when both
operands are. The difference ``s² - s`` is zero when the two are equal,
which happens at ``s = 1`` exactly. The exponent and significand of a zero
value are left as they come, and every later stage that meets the flag
overrides its own result.

Every step truncates:

- table fields keep the top ``SIG_W - 1`` fraction bits, and the sign bit is
  dropped,
- ``r2`` is normalized by its leading-zero count and cut to ``SIG_W`` bits,
- products keep the top ``SIG_W`` bits of the full product,
- ``A_w + u`` shifts the smaller operand onto the grid of the larger before
  the add, which gives exactly the truncated sum,
- ``s² - s`` aligns with two guard bits, subtracts, normalizes and then
  truncates,
- the conversion to Q32.32 truncates the magnitude toward zero.

Pipeline
--------

We count cycles from the one in which ``in_valid`` is 1 (cycle 0). The pair
stages run once per pair. The window stages take the own window first, the
lower one a cycle later and the upper one a cycle after that. The table
gives the cycle at whose end a stage's registers load the own window.

.. list-table::
   :header-rows: 1

   * - stage
     - loads at end of cycle
     - work in front of the registers
   * - pair 1
     - 0
     - pair register: ``r2``, the table fields cut to exponent and top
       fraction bits, the tags
   * - pair 2
     - 1
     - ``r2`` normalized to a float, ``σ⁻⁶`` unpacked
   * - pair 3
     - 2
     - ``r2 · r2`` and ``r2 · σ⁻⁶`` reduced to two rows each, exponent sums
   * - pair 4
     - 3
     - both products added and normalized
   * - pair 5
     - 4
     - ``r2² · (r2 · σ⁻⁶)`` reduced to two rows
   * - pair 6
     - 5
     - ``u`` added and normalized, held for the three windows of the pair
   * - window 1
     - 1
     - window selected by issue cycle, ``A_w``, ``B_w`` and ``4ε`` unpacked,
       tag formed
   * - window 2
     - 2
     - ``4ε · B_w`` reduced to two rows
   * - window 3
     - 3
     - ``k = 4ε · B_w`` added and normalized, then held to window 21
   * - windows 1 to 5
     - 1 to 5
     - ``A_w`` delayed until ``u`` is ready
   * - window 6
     - 6
     - ``A_w + u`` aligned: exponents compared, smaller operand shifted
   * - window 7
     - 7
     - ``x = A_w + u`` added, carry normalized
   * - window 8
     - 8
     - seed lookup, exponent of ``1/x``, flag for ``x = 0``
   * - windows 9 to 12
     - 9 to 12
     - first Newton step
   * - windows 13 to 16
     - 13 to 16
     - second Newton step
   * - window 17
     - 17
     - ``s`` normalized (one shift at most), ``s · s`` reduced to two rows
   * - window 18
     - 18
     - ``q = s²`` added and normalized, ``s`` held beside it
   * - window 19
     - 19
     - ``q - s`` aligned, larger operand and sign chosen
   * - window 20
     - 20
     - ``q - s`` subtracted
   * - window 21
     - 21
     - ``v = q - s`` normalized by its leading-zero count
   * - window 22
     - 22
     - ``v · k`` reduced to two rows
   * - window 23
     - 23
     - ``E_w`` added and normalized
   * - window 24
     - 24
     - Q32.32 shift, range flags for zero and saturation
   * - window 25
     - 25
     - negation and saturation, ``out_energy``

Each multiplier is split the same way: a carry-save array reduces the
partial products to two rows in one stage, and a Kogge-Stone adder adds
them and normalizes in the next. The adder tree is written out in the RTL,
because synthesis maps a plain sum of this width to a ripple chain.

The result of the own window is out in cycle 26, the lower one in 27 and
the upper one in 28. The latency from ``in_valid`` to ``out_valid`` of the
own window is therefore 26 cycles. ``busy`` is 1 from cycle 1 to cycle
28.

Pairs must be at least three cycles apart. The pair register and the held
``u`` serve the three windows, and the next pair replaces them no earlier
than that. The tile receives a pair at most every four cycles.

Every stage has its own clock gate, enabled by the valid bit of the stage
before (31 gates in all, six for the pair stages and 25 for the window
stages). Only the valid bits and ``busy`` are reset. A reset in mid-traffic
drops every pair in the pipeline, and none of their windows appears.

Reciprocal
----------

``s = 1/x`` starts from a seed table of 128 entries, indexed by the top seven
fraction bits of ``x``. Entry ``i`` holds the reciprocal of the midpoint of
its interval, ``1 / (1 + (2i + 1)/256)``, truncated to ``SIG_W`` bits. Its
relative error is at most about 2⁻⁸. The exponent of the result is ``-e - 1``
for ``x = m · 2^e``, which is the bitwise complement of ``e``.

Two Newton steps ``s ← s (2 - x s)`` follow. Each takes four stages:

#. ``x · s`` reduced to two rows,
#. ``2 - x s`` formed in one adder from the inverted rows and truncated to
   ``SIG_W`` bits,
#. ``s · (2 - x s)`` reduced to two rows,
#. the product added and truncated.

The first step brings the error to about 2⁻¹⁶ and the second below the
truncation of the significand for every accepted ``SIG_W``. The estimate stays
below 1 throughout. For a few divisors next to 2 it falls just below 1/2,
and window 17 then shifts it by one place and lowers the exponent.

Conversion to Q32.32
--------------------

Window 24 shifts the significand by ``e + 32`` into a 63-bit magnitude.
Within the useful range (exponents from -32 to 30) that offset is the low six
exponent bits with the top one inverted, and no adder is needed. Window 25
negates the magnitude for a negative energy, by inverting every bit above
the lowest set bit, and applies the limits:

.. list-table::
   :header-rows: 1

   * - case
     - ``out_energy``
   * - exponent 31 or more, positive
     - ``0x7FFF_FFFF_FFFF_FFFF`` (2³¹ - 2⁻³²)
   * - exponent 31 or more, negative
     - ``0x8000_0000_0000_0001`` (-(2³¹ - 2⁻³²))
   * - exponent below -32, or zero
     - 0
   * - ``x = 0``
     - ``0x7FFF_FFFF_FFFF_FFFF``

The ``x = 0`` flag is set in window 8 and wins over every other case. A
window with ``r2 = 0`` and ``A_w = 0`` saturates positive even when ``B_w`` or
``4ε`` is 0.

Accuracy
--------

We ran a unit bench of the datapath against a double-precision model at
``SIG_W`` of 16, 18 and 20. It sends 30,000 pairs:

- 540 directed pairs, three values of ``σ`` and four of ``ε`` at nine
  distances from 0.3 ``σ`` to 12 Å, with five window sets from full coupling
  to strongly soft-core,
- 1,440 pairs at the limits of the formats, with ten values of ``r2`` from
  0 through 2¹⁶ to all ones and table fields of 0, the smallest normal, 1,
  the largest normal and values between,
- 5 pairs with ``u = 0`` and ``A_w`` at 1, next to it, at 1/2 and at 2,
- random pairs for the rest, 60% of them physical (``σ`` from 2 to 5 Å,
  ``r`` from 0.35 ``σ`` to 5.7 ``σ``, ``ε`` from 2⁻⁸ to 2⁶ kT) and 40% spread
  over the whole binary32 range with random ``r2``.

Pairs come at the full rate of one every three cycles in blocks of 2,000,
alternating with blocks at random spacing, and three resets fall in
mid-traffic. Every window is checked for its cycle, its tags, an exact match
with a bit-accurate model of the datapath, and the error against the double
model within the bound of the Taffeta-FEP specification, section Tile
arithmetic. The bench also checks ``busy`` in every cycle.

.. list-table::
   :header-rows: 1

   * - ``SIG_W``
     - windows checked
     - bit-exact
     - worst error, share of the bound
     - worst floating-point error, share of its term
   * - 16
     - 89,960
     - all
     - 0.499
     - 0.255
   * - 18
     - 89,960
     - all
     - 0.500
     - 0.230
   * - 20
     - 89,960
     - all
     - 0.500
     - 0.275

The 40 windows that the resets flushed are not checked. The worst share of
the whole bound is always set by a window whose energy is below 2⁻³², where
truncation to the Q32.32 grid costs nearly one step against the 2⁻³¹ term.
The last column leaves that step out and compares the rest of the error
with the ``2^(6 - SIG_W) · 4ε B_w (s² + s)`` term alone, over the windows in
which that term exceeds 2⁻²⁰ kT (45,524, 41,892 and 38,137 of them). It is
taken from the bit-accurate model, which the RTL matched on every window.
The floating-point error thus stays under 2^(4.2 - ``SIG_W``) of
``4ε B_w (s² + s)`` at all three widths.

Timing
------

On the placed tile at 1.176 ns (SS corner, functional mode, parasitics
estimated from placement, ideal clock) the datapath has these worst
endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - stage
     - slack (ps)
   * - ``pair_valid``, ``window_valid`` from ``rst_n``
     - valid chain
     - 130
   * - ``u_square/partial_sum``
     - window 17
     - 284
   * - ``u_difference/subtrahend``
     - window 19
     - 334
   * - ``u_shift/addend``
     - window 6
     - 341
   * - ``u_difference/d_exponent``
     - window 21
     - 375

Every register-to-register stage has at least 284 ps of slack, and 4 of the
26,340 cells in the datapath are SLVT. The worst endpoints of the tile lie
outside the datapath. These figures precede the clock tree and rest on the
typical-only SRAM views, so they are estimates. Since the multiplier rows and
the significands hold only the bits that can change, the datapath holds
2,725 of the tile's 3,703 flops in the routed tile of run tile-route-freeze,
and with them most of the ``scan_en`` fanout.

Not tested
----------

- The unit bench is outside the repository and does not run in CI. The
  top-level testbench takes ``SIG_W`` from ``fep_pkg``, so it covers the
  datapath only at the delivered width of 16.
- The unit bench holds ``scan_en`` at 0 and models the clock gate, so scan
  shift through the datapath is not simulated here. No netlist of the
  datapath was simulated on its own.
- Table fields outside their format (negative, subnormal, infinite or NaN)
  are never sent. The datapath drops the sign and reads a zero exponent as
  zero, but that behaviour is not checked.
- Pairs closer than three cycles are illegal and are not sent.
- The timing figures come from placement only. Clock tree, routing and
  extraction have not been run on this datapath.
