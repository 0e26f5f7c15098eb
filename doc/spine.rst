Taffeta-FEP spine design note
=============================

The spine is the logic of ``fep_engine`` outside the four tiles. It takes
pairs from the west link, hands them to the tiles in turn, sums the Coulomb
energy per replica into the four frame banks, runs the sweep at each
interval end, drains finished frames to the Bennett stream and serves the
register port. Function, formats and the port protocols are those of the
Taffeta-FEP specification and the Taffeta-FEP interface specification. This
note records how the spine meets them cycle by cycle.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``fep_link_rx``
     - receiver and channel registers, credit return
   * - ``fep_queue``
     - six-entry input queue
   * - ``fep_dispatch``
     - ``phase``, pop and drop, the four dispatch registers, the Coulomb
       read-add-write pipeline, ``DROPPED``
   * - ``fep_frames``
     - the four frame banks, their read registers, zeroing after reset and
       the per-bank access select
   * - ``fep_sweep``
     - sweep control, frame and interval number, Metropolis unit, status
       queue
   * - ``fep_reduce``, ``fep_coulomb_scale``
     - reduction of one entry, Coulomb scaling, Metropolis delta
   * - ``fep_drain``
     - frame bookkeeping and the drain read pipeline
   * - ``fep_stream_out``, ``fep_dec_out``
     - east output registers with their queues
   * - ``fep_ctrl``
     - registers, initialization and the table bridge to the tiles

Link and credit loop
--------------------

Edges are counted from the one that registers a word in the receiver. The
receiver captures ``pair_data`` every cycle without a clock gate, and
``pair_valid`` goes straight into its flop, because only about 318 ps of the
cycle are left inside the west edge. ``pair_credit`` is a flop.

.. list-table::
   :header-rows: 1

   * - edge
     - word
     - credit
   * - 0
     - receiver register, at the west mouth
     -
   * - 1
     - channel register
     -
   * - 2
     - queue entry
     -
   * - 3
     - leaves the queue into the dispatch register of tile ``phase``
     - ``pair_credit`` set
   * - 4
     -
     - sender registers the credit and may launch
   * - 5
     - next word in the receiver
     -

A small counter holds credits that are owed but not yet on the pin. The six
initial credits are loaded into it when the frames are zeroed and every tile
shows ``tile_idle``, and it pays one out per cycle. A word that leaves while
a credit is owed sends that credit instead, so the pin never needs two in
one cycle. At full rate the sixth initial credit meets the first returning
word, and from then on one credit waits. A word's credit is therefore set
three cycles after its arrival when nothing is owed and four cycles after
it at full rate.

Dispatch
--------

In the cycle before edge 3 the queue head is decoded:

- a pair leaves when ``CTRL.run`` is 1 and initialization is done,
- it is kept when its replica is below ``N``, and the dispatch register of
  tile ``phase`` loads ``r2``, type, replica and the flags for replica 0
  and replica ``N-1``,
- a dropped pair still leaves and returns its credit, and ``DROPPED``
  counts it,
- an ``interval_end`` word stays at the head until its sweep finishes.

The dispatch registers drive the tile input registers with no logic between.

Coulomb read-add-write
----------------------

A kept pair reads top bank ``phase`` at ``{frame, replica}`` in its pop
cycle. The macro output is registered beside the macro in the next cycle,
and in the third the sign-extended ``c`` is added and the sum written back.
In a cycle with phase φ the banks are used as follows.

.. list-table::
   :header-rows: 1

   * - bank
     - use
   * - φ
     - read for the pair popped in this cycle
   * - φ + 1
     - free, taken by the drain
   * - φ + 2
     - write for the pair popped two cycles earlier
   * - φ + 3
     - free

A bank is read again four cycles after its last read, two cycles after its
write, so no forwarding is needed.

Sweep
-----

The sweep starts when ``interval_end`` is at the head, ``CTRL.run`` is 1,
the dispatch registers have been empty for two cycles, the Coulomb pipeline
is empty, all four ``tile_idle`` are 1 and frame ``frame + 1`` holds no
undrained record. It then works on one entry per slot of three cycles. The
tiles are asked one cycle before the slot, so that their answer, which comes
``TILE_RED_LATENCY`` (4) cycles later, meets the partials while they are
still in the bank read registers. For an entry whose banks are read in
cycle R:

.. list-table::
   :header-rows: 1

   * - cycle
     - slot
     - work
   * - R-2
     - 1
     - issue decision
   * - R-1
     - 2
     - ``red_valid`` and ``red_addr`` to all tiles
   * - R
     - 0
     - read ``{frame, k}`` on all four banks
   * - R+1
     - 1
     - write zero to ``{frame + 1, k}`` on all four banks
   * - R+3
     - 0
     - tile answer, tile sums and partials compressed to carry-save pairs,
       low half of C(k)
   * - R+4
     - 1
     - high half of C(k), Booth tree of chunk 0
   * - R+5
     - 2
     - record C(k) to bank 2, Booth tree of chunk 1, chunk 0 accumulated
   * - R+6
     - 0
     - Booth tree of chunk 2, chunk 1 accumulated
   * - R+7
     - 1
     - chunk 2 accumulated, delta bits 25:0
   * - R+8
     - 2
     - totals complete, records to banks 0 and 1 (and to bank 3 when no
       pair ends at k), delta bits 47:26
   * - R+9
     - 0
     - delta bits 63:48
   * - R+10
     - 1
     - Metropolis input and LFSR step

Every bank thus sees a read in slot 0, a zero write in slot 1 and a record
write in slot 2, which is three accesses per entry and 192 cycles for the
64 entries.

The Coulomb term is formed from the chunks X0 = C[21:0], X1 = C[43:22]
(unsigned) and X2 = C[63:44] (signed). Each chunk goes through a radix-4
Booth tree of twelve rows against S in one cycle, and is added into a
running sum kept in carry-save form in the next. That step resolves only
the 22 bits that no later chunk touches and passes one carry on, so the
loop from one chunk to the next holds two compressor levels and a 22-bit
add. The tile sum enters the running sum with chunk 0, shifted by 18, and
the top 16 bits are resolved at R+8. The result is bits 81:18 of
``C * S + (tile sum << 18)``, which is the specification's total bit for
bit.

The delta ``dU_up(k-1) + dU_low(k)`` is added in the chunks in which the
totals complete. Each chunk of the stored upper total is replaced by the
new one in the cycle that uses it. Replica 0 and replica ``N-1`` are forced
to 0 only in the records, since neither can be the inner replica of a tried
pair.

Stall
~~~~~

The tiles and the Metropolis unit cannot be held once an entry has
started, so the sweep reserves room before it issues an entry whose pair is
tried:

- a place in the decision output, which holds four words in its output
  register and three-entry queue, freed when the word leaves on ``dec_*``,
- a place in the status queue (four entries), freed when the status word
  of that entry is written to bank 3.

Status words of entries without a tried pair are written at R+8. Those of
tried pairs wait in the status queue for a slot 2 in which bank 3 is free.
When a reservation is missing the sweep issues nothing, the slot count
goes on and the entries in flight finish, after which the sweep holds no
bank and the drain goes on. With the decision link ready the reservations
never run out while the Metropolis unit answers within 9 cycles. Each
cycle of latency beyond that makes tried pairs wait.

When the last record is written the frame is marked undrained with its
``N``, ``frame`` and the interval number advance, and the ``interval_end``
word leaves the queue in the same cycle, so its credit is on the pin one
cycle later.

Drain
-----

The drain reads the oldest undrained frame, record by record. Beat b is
read from bank b in a cycle in which ``phase + 1`` equals b and the sweep
does not use bank b. That is one beat per cycle during an interval and
during a stalled sweep, and none while the sweep issues entries.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat and credit
   * - D
     - bank read, credit taken
   * - D+1
     - macro output registered beside the macro
   * - D+2
     - into the stream output register at the end of the cycle, or into its
       queue when the register is held
   * - D+3
     - on ``axis_*`` at the earliest
   * - D+4
     - registered ``left`` pulse of the beat taken in D+3, credit returned
       at the end of the cycle
   * - D+5
     - credit free for the next read

``axis_tdata``, ``axis_tlast`` and ``axis_tvalid`` come straight from the
output register at the east mouth. Behind it sits a four-entry queue, and
``axis_tready`` drives only the register's load enable and the queue
pointers. The drain holds five credits, one for each place in the output
register and the queue. The credit loop is five cycles long, so five
credits keep one beat per cycle flowing while ``axis_tready`` is 1.
``axis_tlast`` is set on beat 3 of record ``N - 1`` of the frame, with the
``N`` stored for that frame. A frame is marked drained when its last read
is issued.

The decision output has the same output register with a three-entry queue
behind it, and the sweep reserves its four places (section Stall). Tried
pairs are every other entry and entries come one per three-cycle slot, so
decisions come at most one per six cycles, and four places cover their loop.

Registers
---------

Register accesses are done in the cycle of ``core_req``, which qualifies the
address and data held by the port crossing, and ``core_done`` follows one
cycle later.

- ``NREP``, ``LFSR`` and the tables are written only while ``CTRL.run`` is
  0 and the engine is quiet. ``NREP`` takes ``wdata[6:0]`` and refuses a
  value outside 2 to 64, and ``LFSR`` refuses 0.
- Quiet means initialization done, no sweep started, the dispatch registers
  empty for two cycles, the Coulomb pipeline empty and all four
  ``tile_idle`` at 1.
- A table access copies address, data and direction into ``clk`` flops,
  which drive the ``cfg_*`` inputs of all tiles, and sends a one-cycle
  ``cfg_valid``. A write goes to all four tiles and completes when all
  four have returned ``cfg_done``. A read goes to the tile in address bits
  10:9 and returns its ``cfg_rdata``.
- Any other address, and a write to ``STATUS``, ``DROPPED`` or
  ``INTERVAL``, is refused. ``core_rdata`` is 0 with every refusal and
  every write.

Initialization
--------------

After ``rst_n`` the top writes zero to all 256 addresses of the four banks
in parallel. Initialization is done when that has finished and all four
tiles show ``tile_idle``, and the six credits follow.

Interval-end length
-------------------

We simulated the top with behavioural models in place of the tile (a pair
keeps its tile busy for 30 cycles), the register port and the Metropolis
unit (latency 3), with both east links ready.

.. list-table::
   :header-rows: 1

   * - quantity
     - cycles
   * - ``interval_end`` at the head to sweep start
     - 33
   * - sweep start to the credit on the pin
     - 204 or 207, by the interval's parity
   * - ``interval_end`` at the head to its credit on the pin
     - 240
   * - credit after its word's arrival without backpressure (8,870 words)
     - 3 or 4

The first row is three cycles of dispatch settling plus the tile pipeline,
so the 320-cycle bound holds while a tile drains its last pair within about
110 cycles. Each cycle of Metropolis latency above 3 adds one cycle to the
sweep. With the real tile and Metropolis unit (latency 6) the testbench of
the top measures 246 cycles and 1,000 pairs per 1,000 cycles.

Size and timing
---------------

These figures are estimates. They come from OpenROAD-flow-scripts synthesis
with the tiles as black boxes and without full-adder extraction, as in the
engine flow, and from static timing of the netlist at the SS corner with
ideal clocks and no wires. The frame macros have typical-only Liberty.

.. list-table::
   :header-rows: 1

   * - synthesis
     - spine cells
     - flops
     - worst setup slack
   * - flat, RVT cells only
     - 17,195
     - 3,057
     - -39 ps
   * - hierarchical, as the engine flow
     - 18,491
     - 3,057
     - met

The spine cells exclude the Metropolis unit (4,507 cells in the
hierarchical run), the register port (266) and the LFSR (239). The two
scaling lanes take 8,731 cells and the rest of the reduction 2,654. The
hierarchical run may pick LVT and SLVT cells freely, so its slack says
nothing about the SLVT budget.

In the RVT netlist every path meets the clock except the Coulomb
read-add-write into the bank inputs (-39 ps) and the carry of the low half
of C(k) (-30 ps). The read-add-write holds a 4:1 select, a 64-bit add and
the bank input select after the read register, as the specification's
schedule demands, and it will need LVT cells on that adder once wires are
added.

With full-adder extraction, which the platform's default synthesis runs,
three-operand adds and incrementers become ripple chains and the worst
slack falls to -570 ps. The RTL keeps every carry-propagate add to two
operands, with a carry-in entered as a low bit on both, and counts
``DROPPED`` and the interval number in 16-bit halves, which limits the loss
should that setting come back.
