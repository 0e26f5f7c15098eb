Taffeta-FEP tile design note
============================

The tile ``fep_tile`` takes one pair at a time from dispatch, reads its
type-pair row and its replica's window row, runs the window datapath and
adds the three window results into the lower and upper accumulation banks.
Between intervals the top sweeps the banks through the ``red_`` port, and
while the engine is quiet it reads and writes the tables through the
``cfg_`` port. The ports and the rules the top keeps are in the Taffeta-FEP
interface specification, section Partition fep_tile. The window datapath
``fep_window_path`` has its own note, and here it is a block of latency
``D`` from ``in_valid`` to its first result.

The tile is split into these modules:

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``fep_tile_input``
     - input register for the ``disp_*`` fields
   * - ``fep_tile_tables``
     - type-pair and window tables, their row registers, the 32-bit table
       access with read-merge-write
   * - ``fep_window_path``
     - window datapath
   * - ``fep_tile_result``
     - result register, bank requests, negation of the own result
   * - ``fep_bank``
     - one accumulation bank with its read-add-write, forwarding, sweep
       clear and zeroing, placed twice (``u_lower``, ``u_upper``)
   * - ``fep_tile_sweep``
     - sweep request pipeline and ``red_done``
   * - ``fep_tile``
     - wiring, ``tile_idle``

Pair pipeline
-------------

We count cycles from the one in which ``disp_valid`` is 1 (cycle 0). Every
macro reads at the clock edge that ends the cycle in which its address is
presented, and its data is registered beside the macro in the next cycle,
because the macro's clock-to-output (218 ps, plus 10% derate) leaves too
little of the cycle to use it further.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - ``disp_*`` on the ports, captured in the input register
   * - 1
     - ``disp_type`` and ``disp_replica`` from the input register address the
       type-pair and window tables
   * - 2
     - both rows leave the macros and are captured in the row registers
       (64 and 256 bits)
   * - 3
     - ``in_valid`` to the datapath, with the rows and the held pair fields
   * - 3+D, 4+D, 5+D
     - own, lower and upper result out of the datapath, captured in the
       result register
   * - 4+D to 6+D
     - the result register addresses both banks' read ports
   * - 5+D to 7+D
     - add stage: read data (or a forwarded value) plus the update
   * - 6+D to 8+D
     - write stage: the sum is written at the end of the cycle
   * - 10+D
     - ``tile_idle`` is 1 again

The pair fields are not staged beside the table read. They stay in the input
register until ``in_valid``, which is safe because a new pair comes four
cycles after the last at the earliest. The datapath captures everything it
needs at ``in_valid``.

With the current datapath (``D`` = 26) a single pair keeps the tile busy for
36 cycles, from ``disp_valid`` to ``tile_idle`` back at 1.

Bank updates
------------

Each result becomes one request per bank:

- own: subtracted from both banks,
- lower: added to the lower bank,
- upper: added to the upper bank.

A request for the lower bank is dropped when the pair has ``disp_nolow``
set, and one for the upper bank when it has ``disp_noup`` set. The result
register holds the energy and a subtract flag, and the negation is done on
the way from that register into the banks' add stage, so it stays out of
the add cycle. Sums are 64-bit and wrap.

Read-add-write
~~~~~~~~~~~~~~

Each bank is a ``fakeregfile_64x64`` (one read port, one write port). A
request goes through three registers:

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work in the cycle
   * - read
     - result register or sweep register (outside the bank)
     - read address to the macro, forwarding select computed
   * - add
     - ``add_addr``, ``add_value``, ``take_*``
     - ``base + add_value``
   * - write
     - ``write_addr``, ``write_data``
     - macro write at the end of the cycle

A read at the edge that also writes the same entry returns the old
contents. A request therefore misses the writes of the two requests ahead
of it, and the add stage takes its base from one of three places:

.. list-table::
   :header-rows: 1

   * - newest pending write to the same entry, seen from the read stage
     - base in the add stage
     - where it happens in normal traffic
   * - none
     - macro read data
     - every first hit
   * - in the add stage (distance 1)
     - ``write_data``, the sum about to be written
     - lower bank, own then lower result of a pair
   * - in the write stage (distance 2)
     - ``last_data``, the sum written at the previous edge
     - upper bank, own then upper result, and upper result then the own
       result of the next pair of the replica four cycles later
   * - a sweep clear at distance 1 or 2
     - zero
     - a sweep that reads one entry twice in a row

At distance 3 and beyond the macro already holds the sum. The selects
(``take_read``, ``take_write``, ``take_last``) are computed in the read stage
from registered addresses and registered with the request. The add cycle
then has the macro's clock-to-output, one AND-OR and the 64-bit adder. It is
the longest path of the tile outside the datapath. Synthesis with the flow's
Kogge-Stone adder map and the speed script, without placement or wires,
gives 81 ps of slack at SS with 5% OCV, 35 ps uncertainty and the macro
derated by 10%. The macro Liberty is typical only, so the figure is an
estimate, and the path needs watching after placement. The write stage
drives the macro's write pins from registers through a single gate.

Sweep
-----

A sweep request reads entry ``k`` of both banks and row ``k`` of the window
table, returns them, and clears the bank entry. It enters the bank as a read
with an update of zero and a clear flag. The add stage then carries the old
entry unchanged into ``write_data``, which is the ``red_lower`` or
``red_upper`` output, and the write stage writes zero.

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - ``red_valid``, ``red_addr`` on the ports
   * - 1
     - request register
   * - 2
     - read of both banks and the window table
   * - 3
     - bank add stage, window row into the row register
   * - 4
     - ``red_done``. ``red_lower`` and ``red_upper`` from the banks' write
       registers, ``red_scale_low`` (bits 223:192) and ``red_scale_up``
       (bits 255:224) from the window row register. The clears are written
       at the end of this cycle.

The latency is 4 cycles, ``TILE_RED_LATENCY`` in ``fep_pkg``, and requests
may come in every cycle. Because the sweep uses the same forwarding as the
updates, a second request for the same entry in the next cycles returns
zero. The data
outputs change with every bank update and every table read, so they are
only meaningful in the cycle of ``red_done``.

Table access
------------

``cfg_valid`` loads the access register (write enable, table, word address
and write data). The access then takes the row, merges the word and writes
the row back:

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - 0
     - ``cfg_valid`` and the access on the ports
   * - 1
     - row read from the addressed table (type-pair row ``cfg_addr[8:1]``,
       window row ``cfg_addr[8:3]``)
   * - 2
     - row captured in its row register
   * - 3
     - write: the row with word ``cfg_addr[0]`` or ``cfg_addr[2:0]``
       replaced is written back. Read: the word is captured in
       ``cfg_rdata``.
   * - 4
     - ``cfg_done``

The next access may be sent in the cycle of ``cfg_done``. ``cfg_rdata``
holds until the next read. The row registers are shared with the pair
path, which is safe because accesses come only while the engine is quiet.

Idle and reset
--------------

``tile_idle`` is a register. It loads 1 when all of these held in the cycle
before:

- both banks have finished zeroing,
- ``disp_valid`` is 0 and the input register is empty,
- no table read of a pair is in flight and ``in_valid`` is 0,
- the datapath's ``busy`` and ``out_valid`` are 0,
- the result register and both banks' add and write stages hold no update.

Including ``disp_valid`` makes ``tile_idle`` fall in the cycle after a pair
arrives. Sweep requests and table accesses do not count, so ``tile_idle``
stays 1 during a sweep.

``rst_n`` clears every valid and control flop, including the access and
sweep pipelines, and data registers are not reset. After ``rst_n`` rises,
each bank writes zero to its 64 entries, one per cycle, from a counter that
stops at 64. The writes take the first 64 clock edges at which ``rst_n`` is
high, and ``tile_idle`` is set at the 65th. Table contents are kept. A request that comes
during the zeroing is not expected, because the top waits for ``tile_idle``.

Clock gating and scan
---------------------

Data registers that load only with a valid are clocked through
``fep_clock_gate`` and have no reset: the input register, the access
register, both row registers, ``cfg_rdata``, the result register and each
bank's add, write and last-write registers (12 gates). Valid and control
flops run on ``clk`` with a synchronous reset. ``scan_out`` is tied to 0 in
the RTL, and the four chains are stitched in the layout.

Size
----

Without the datapath, the tile's own logic synthesizes with Yosys to about
4,000 cells at the flow's speed setting, of which 976 are flops and 12 are
clock gates, plus the four macros. This is an estimate before placement,
buffering and scan insertion.
