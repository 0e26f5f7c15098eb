Taffeta-FEP interface specification
===================================

This note specifies what is seen at the ports and registers of
``fep_engine`` and of its partition ``fep_tile``, fully enough to verify
from. Function, formats and the pipelines behind the ports are in the
Taffeta-FEP specification. All ports of ``fep_engine`` are synchronous to
``clk`` except the register port, which is synchronous to ``reg_clk``.

Ports of fep_engine
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 850 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - ``clk``
     - core reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - ``clk``
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 21
     - north
     - ``clk``/``reg_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - north
     - ``clk``/``reg_clk``
     - scan chain outputs
   * - ``pair_valid``
     - in
     - 1
     - west
     - ``clk``
     - a word is on ``pair_data``
   * - ``pair_data``
     - in
     - 80
     - west
     - ``clk``
     - pair word
   * - ``pair_credit``
     - out
     - 1
     - west
     - ``clk``
     - one credit returned in this cycle
   * - ``axis_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - Bennett stream beat valid
   * - ``axis_tdata``
     - out
     - 64
     - east
     - ``clk``
     - Bennett stream beat
   * - ``axis_tlast``
     - out
     - 1
     - east
     - ``clk``
     - last beat of a frame
   * - ``axis_tready``
     - in
     - 1
     - east
     - ``clk``
     - consumer takes the beat
   * - ``dec_valid``
     - out
     - 1
     - east
     - ``clk``
     - decision word valid
   * - ``dec_data``
     - out
     - 32
     - east
     - ``clk``
     - decision word
   * - ``dec_ready``
     - in
     - 1
     - east
     - ``clk``
     - consumer takes the word
   * - ``reg_clk``
     - in
     - 1
     - south
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - ``reg_clk``
     - register port reset, synchronous, active low
   * - ``reg_req``
     - in
     - 1
     - south
     - ``reg_clk``
     - request level
   * - ``reg_we``
     - in
     - 1
     - south
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - south
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - south
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - south
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``reg_err``
     - out
     - 1
     - south
     - ``reg_clk``
     - access refused, nothing changed

Scan chains
~~~~~~~~~~~

``scan_in[4t+c]`` and ``scan_out[4t+c]`` are chain ``c`` of tile ``t`` (0 to
15). Bits 16 to 19 are the top's own ``clk`` chains and bit 20 its
``reg_clk`` chain. Every flop is on one chain. ASAP7's scan flop has only an
inverted output, so each flop's scan input takes the inverted output of the
flop before it, and ``scan_out`` is the inverted output of the chain's last
flop: a bit shifted through ``k`` flops arrives inverted ``k`` times. Each
tile chain holds 925 or 926 flops. In the RTL the scan outputs are tied to
0, and the chains are stitched in the layout after global placement.

Core reset
~~~~~~~~~~

``rst_n`` is registered at its pin and once more before it fans out, so the
engine's logic acts on it two ``clk`` cycles late. Counted in edges:

- The logic is reset at the third edge that samples ``rst_n`` low, and runs
  again from the third edge that samples it high.
- Inputs are still taken at the first two edges that sample ``rst_n`` low,
  and are ignored at the first two edges that sample it high.
- The ``clk`` outputs change to or from their reset values only after that
  third edge. The register port's outputs follow the outcome tables below.

Every other statement in this specification about ``rst_n`` being asserted,
or about edges before and after it, refers to that delayed reset. The
register side's synchronizer samples the delayed reset as well, so the
register port tables hold as written for it. Until ``rst_n`` has been
asserted for its minimum length after power-up, the engine's state is
undefined, including a reset of one or two cycles from the pipeline's own
start state.

Pair link
---------

The pair link is a valid and credit link. The sender holds a credit count
that is 0 while ``rst_n`` is asserted. Each cycle in which ``pair_credit`` is
1 gives it one credit, and each cycle in which it drives ``pair_valid`` to 1
spends one. The sender must not drive ``pair_valid`` without a credit, and
the engine ignores ``pair_valid`` while ``rst_n`` is asserted.

After ``rst_n`` ends, the engine zeroes its memories and then raises
``pair_credit`` for six consecutive cycles. The sender registers these
credits at the 259th to 264th edges after the edge from which the logic runs
again (section Core reset). From then on it
returns one credit for every word that leaves its queue. The engine
guarantees that

- the sender never holds more than six credits,
- with the engine running and no interval end in progress, a credit returns
  within five cycles of the arrival of a word, provided the sender launches
  a word at the edge that registers a credit,
- every word, ``interval_end`` words and dropped pairs included, returns its
  credit exactly once.

A word held while the engine is stopped returns its credit when it leaves
the queue after the engine runs again. An interval end holds credits for at
most 320 cycles with the decision link ready and a free frame.

Bennett stream
--------------

An AXI4-Stream master, 64 bits, with ``axis_tvalid``, ``axis_tdata``,
``axis_tlast`` and ``axis_tready``. A beat transfers in a cycle in which
``axis_tvalid`` and ``axis_tready`` are both 1. Once ``axis_tvalid`` is 1 it
stays 1, with data and ``axis_tlast`` stable, until the beat transfers. The
beats of one frame are ``N`` records of four beats (see the specification,
section Replica records and drain), and ``axis_tlast`` marks the last beat of
the frame. ``axis_tvalid`` is 0 while ``rst_n`` is asserted.

The stream's reset is ``rst_n`` delayed by two ``clk`` cycles, as for the
rest of the engine, so ``axis_tvalid`` can stay 1 for the first two edges
that sample ``rst_n`` low. The consumer must be reset from the same
``rst_n``. A beat that transfers at those two edges belongs to a frame that
the reset abandons, and the consumer drops it.

Decision link
-------------

A valid and ready link of 32 bits. A word transfers in a cycle in which
``dec_valid`` and ``dec_ready`` are both 1, and ``dec_valid`` with its data
holds until then or until a reset. ``dec_valid`` is 0 while ``rst_n`` is
asserted, and a reset withdraws a word that has not transferred. One word leaves for every attempted pair, in ascending
``k``, and all words of an interval leave before any word of the next.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - ``k``, the lower replica of the pair
   * - 6
     - 1 when the exchange is accepted
   * - 7
     - 0
   * - 31:8
     - low 24 bits of the interval number

``dec_ready`` may stay 0 for any time. The sweep then stalls, the drain goes
on, and the input stalls once the queue is full.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge in ``reg_clk``.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` or ``reg_err``.
2. The engine raises exactly one of ``reg_ack`` and ``reg_err``. With
   ``reg_ack`` on a read, ``reg_rdata`` holds the data.
3. The host drops ``reg_req``.
4. The engine drops ``reg_ack`` or ``reg_err``. The host may raise
   ``reg_req`` again from the next cycle.

With the core running, ``reg_ack`` or ``reg_err`` rises at the third
``reg_clk`` edge after the request is registered, or at the fourth for a
table access that is carried out. A request registered at the first edge
after the previous ``reg_ack`` or ``reg_err`` fell can be answered one edge
later. A host that drops ``reg_req`` at once can make one access every six
``reg_clk`` cycles. ``reg_rdata`` is 0 except with ``reg_ack`` on a read.

Outcome when a reset meets an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side forwards a request to ``clk`` only while the synchronized
state of ``rst_n`` shows the core running and the acknowledge from the core,
synchronized back, is 0.

.. list-table::
   :header-rows: 1

   * - when
     - outcome
   * - ``rst_n`` is asserted, or ended less than three ``reg_clk`` edges
       ago, when the request is registered
     - ``reg_err``, and nothing changes. A request registered exactly three
       edges after the reset ended may go either way, and one registered
       four or more edges after it is forwarded.
   * - ``rst_n`` is asserted after the request was forwarded and before
       ``reg_ack``
     - ``reg_err``, or ``reg_ack`` when the reset starts within three
       ``reg_clk`` edges before the acknowledge edge, and then only for an
       access that the core has completed. The request is withdrawn. The
       core reset clears every register. A table write may or may not have reached the tables, whose
       contents a reset keeps, so the host must write it again.
   * - ``rst_n`` is asserted after ``reg_ack``
     - the access is complete. ``reg_ack`` holds until ``reg_req`` drops.
   * - ``reg_rst_n`` is asserted at any step
     - ``reg_ack``, ``reg_err`` and ``reg_rdata`` go to 0, and the forwarded
       request is withdrawn. A forwarded access has been done in the core,
       or is dropped if the core has not yet seen the request. The host must
       take the access as lost and may repeat it. After ``reg_rst_n`` ends,
       the register side waits for the core's acknowledge to fall before
       it forwards a request, and a request that is still high is then
       taken as new.
   * - a request is still high when a ``reg_err`` for a core reset was given
     - ``reg_err`` holds until ``reg_req`` drops, as in any handshake. The
       request is never forwarded later.

No port accepts a transfer while the logic behind it is in reset. While
``reg_rst_n`` is asserted, no request is taken. While ``rst_n`` is asserted,
every request is answered with ``reg_err``.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words. Any address not listed gets ``reg_err``, as
does a write to a read-only register. Bits not listed read as 0, and writes
to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``CTRL``
     - rw
     - 0
     - [0] ``run``: 1 lets dispatch and sweeps start
   * - 0x0001
     - ``STATUS``
     - ro
     -
     - [0] quiet, [1] ``run`` and initialization done, [2] initialization
       done, [3] sweep started, [4] ``interval_end`` at the queue head,
       [7:5] undrained frames (0 to 3), [10:8] queue occupancy (0 to 6)
   * - 0x0002
     - ``NREP``
     - rw
     - 64
     - [6:0] ``N``, the active window count, 2 to 64. A write of another
       value in bits [6:0] gets ``reg_err``.
   * - 0x0003
     - ``DROPPED``
     - ro
     - 0
     - pairs dropped at dispatch since ``rst_n``, saturating at 0xFFFFFFFF
   * - 0x0004
     - ``LFSR``
     - rw
     - 1
     - the Metropolis LFSR state. A write of 0 gets ``reg_err``.
   * - 0x0005
     - ``INTERVAL``
     - ro
     - 0
     - interval number, the count of completed intervals
   * - 0x1000 to 0x17FF
     - type-pair table
     - rw
     -
     - address bits [10:9] tile (reads only), [8:1] ``type_pair``, [0]
       word
   * - 0x2000 to 0x27FF
     - window table
     - rw
     -
     - address bits [10:9] tile (reads only), [8:3] replica, [2:0] word

A table write goes to all four tiles' copies, whatever the tile bits say. A
table read returns the copy of the tile that the address names.

Resource conflicts
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - write of ``NREP``, ``LFSR`` or a table while ``CTRL.run`` is 1 or the
       engine is not quiet
     - ``reg_err``, nothing changes
   * - table read while ``CTRL.run`` is 1 or the engine is not quiet
     - ``reg_err``, because every table is in use by pairs or the sweep
   * - write of ``CTRL.run`` to 0 while a sweep has started
     - the sweep runs to its end. Dispatch then holds, and the engine becomes
       quiet once the sweep ends.
   * - write of ``CTRL.run`` to 0 while ``interval_end`` waits at the head
       and its sweep has not started
     - the sweep does not start until ``run`` is 1 again
   * - read of ``STATUS``, ``DROPPED`` or ``INTERVAL`` in any state
     - the value in the cycle of the read in ``clk``
   * - a drop at dispatch and a read of ``DROPPED`` in one cycle
     - the read returns the count before the drop
   * - pairs with a replica at or above ``N``
     - dropped at dispatch, credit returned, ``DROPPED`` increments
   * - ``interval_end`` against pairs in flight
     - the sweep starts only after the last dispatched pair's bank and
       Coulomb writes, so every pair before the ``interval_end`` word counts
       in its interval and none in the next
   * - ``N`` changed between intervals
     - each frame is drained with the ``N`` stored for it. The sweep clears
       all 64 entries whatever ``N`` is, so no entry carries over.
   * - drain against the Coulomb read-add-write
     - free by construction: the drain uses bank ``(phase + 1) mod 4``, which
       the read-add-write never uses in that cycle
   * - drain against the sweep
     - the sweep has priority. The drain waits while a sweep is running and
       not stalled.

Partition fep_tile
------------------

The tile's ports are synchronous to ``clk``. All outputs are registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset. ``rst_n`` is registered once at the pin,
       so the tile's logic is reset at the second edge that samples it low
       and runs again from the second edge that samples it high.
   * - ``disp_valid``
     - in
     - 1
     - a pair is on ``disp_*`` in this cycle
   * - ``disp_r2``
     - in
     - 32
     - ``r2``
   * - ``disp_type``
     - in
     - 8
     - ``type_pair``
   * - ``disp_replica``
     - in
     - 6
     - replica
   * - ``disp_nolow``
     - in
     - 1
     - replica has no lower window, suppress lower bank updates
   * - ``disp_noup``
     - in
     - 1
     - replica has no upper window, suppress upper bank updates
   * - ``red_valid``
     - in
     - 1
     - sweep request: read and clear entry ``red_addr``
   * - ``red_addr``
     - in
     - 6
     - entry
   * - ``red_done``
     - out
     - 1
     - response to the request ``TILE_RED_LATENCY`` cycles before
   * - ``red_lower``, ``red_upper``
     - out
     - 64
     - bank entries, Q32.32
   * - ``red_scale_low``, ``red_scale_up``
     - out
     - 32
     - ``S_l`` and ``S_h`` of window row ``red_addr``
   * - ``cfg_valid``
     - in
     - 1
     - table access
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_table``
     - in
     - 1
     - 0 for the type-pair table, 1 for the window table
   * - ``cfg_addr``
     - in
     - 9
     - word address in the table, as in the register map
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_done``
     - out
     - 1
     - access complete, ``cfg_rdata`` valid for a read
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``tile_idle``
     - out
     - 1
     - nothing in the input register, pipeline or banks' read-add-write,
       and initialization done
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

Rules the top keeps:

- ``disp_valid`` is 1 at most once in any four consecutive cycles.
- ``red_valid`` may be 1 in any cycle, but only while ``tile_idle`` has been
  1 for a cycle and no ``disp_valid`` has been sent since. ``red_done``
  follows each request after exactly ``TILE_RED_LATENCY`` cycles, in
  request order. The constant in ``fep_pkg`` is fixed at 4, because both the
  tile's pipeline and the top's sweep schedule are built for it. ``red_lower``, ``red_upper``
  and the scale fields are valid only in the cycle of ``red_done``.
- ``cfg_valid`` is a one-cycle pulse, sent only while the engine is quiet
  and never while a previous access has not seen ``cfg_done``. The next
  access may be sent in the cycle of ``cfg_done``. A write changes only the
  addressed 32-bit word of the row.
- No ``disp_valid``, ``red_valid`` or ``cfg_valid`` before ``tile_idle`` is
  first 1 after reset.
