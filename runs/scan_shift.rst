Scan shift simulation
=====================

The scan shift check traces every chain of a gate netlist and then shifts a
stream through it in Icarus. The trace walks back from each ``scan_out`` bit
through buffers, inverters and the ``QN`` to ``SI`` links to its ``scan_in``
bit, and traces the clock of every flop back to a port. It fails when a chain
is missing, broken, closes a loop, mixes clocks or has an unexpected length.
The chains that share a clock and an instance share its flops equally, as the
stitch builds them, so their lengths may differ by one flop at most, and every
scan flop must be on a chain.

The testbench holds both resets inactive and runs ``clk`` and ``reg_clk`` at
the 10 ns of shift, each chain on its own clock. It loads every chain with a
pseudo-random stream of twice the longest chain plus 256 bits, captures once,
and unloads while a second stream shifts in. Each stream must come out after
exactly the traced number of cycles, inverted once per flop as the interface
specification states in section Scan chains, and no bit may be unknown once
the chain is flushed. Icarus is used because the unknown-bit check needs
four-state values. Verilator would run the shift faster, but it has two-state
values only and cannot show an unknown bit.

Capture
-------

The capture follows the scan protocol of the Taffeta-FEP specification,
section Clocks, resets and modes. The clocks stop after the load, ``scan_en``
falls, each clock gives one rising edge, the clocks stop again and
``scan_en`` rises before the unload. The trace ties ``scan_en`` high in its
design wrapper, so the testbench forces the port of the netlist.

The testbench checks its own stimulus against the protocol. A change of
``scan_en`` less than 10 ns after a rising edge of either clock, a rising
edge less than 10 ns after a change of ``scan_en``, or two rising edges of one
clock less than 10 ns apart each print a ``FAIL`` line. Each clock must also
have at least one rising edge with ``scan_en`` low at the netlist's port.

What the capture loads is not predicted, because that would need a model of
the whole design. The first bits unloaded are compared instead with what the
chains held after the load, both as if the capture edge had not come and as
if it had shifted once more. At least one known bit of the chains of each
clock must differ from both, which shows that the edge reached the flops with
``scan_en`` low. Unknown bits are allowed there, because registers that load
read data from SRAMs that were never written capture unknown values. The
second stream then checks that the chains shift again after the capture.

Netlists
--------

We ran the final netlists of runs tile-route-freeze and top-route-repair with
a work folder of their own::

   make scan-shift-tile scan-shift-fault SCAN_WORK=build/s1/scan
   make scan-shift-engine SCAN_WORK=build/s1/scan \
     SCAN_ENGINE_NETLIST=build/s1/inputs/fep_engine_6_final.v

The top's netlist is a copy of the top's ``6_final.v`` as it stood before
the top's flow ran again, with the 32,307 cells of top-route-repair. Both
levels pass. The top's lines read::

   pass chain 0 on clk: arrives after 925 cycles with odd inversion, no unknown bit in the 1183 cycles after
   capture chain 0 on clk: 280 of 924 bits unloaded differ from the loaded stream, 0 unknown
   capture chain 8 on clk: 147 of 924 bits unloaded differ from the loaded stream, 191 unknown
   capture chain 20 on reg_clk: 3 of 92 bits unloaded differ from the loaded stream, 0 unknown
   pass capture on clk: rising edges with scan_en low 1, bits changed 4708
   pass capture on reg_clk: rising edges with scan_en low 1, bits changed 3
   pass chain 20 on reg_clk after capture: arrives after 93 cycles with odd inversion, no unknown bit in the 2015 cycles after
   SCAN SHIFT PASS: 21 chains, 2108 cycles before and after one capture

The 512 unknown bits after the capture of the top are all in registers that
take SRAM read data: the window and type-pair rows of tiles 2 and 3, the
upper bank entry of tile 2 and the read data of frame bank 3. We found that
with a copy of the testbench that prints the position of every unknown bit.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains and lengths
     - result
     - trace, build, shift
   * - tile, final, shift only
     - 4 chains of 925 and 926
     - pass
     - 3 s, 4 s, 22 s
   * - tile, final, with capture
     - as above
     - pass
     - 4 s, 5 s, 76 s
   * - top, final, shift only (earlier final netlist)
     - 16 tile chains as above, 903 on ``clk`` four times, 93 on ``reg_clk``
     - pass
     - 5 s, 15 s, 129 s
   * - top, final, with capture
     - as above
     - pass
     - 6 s, 20 s, 558 s

The run takes three to four times as long with the capture. The second
stream accounts for twice, and we have not looked into the rest. The times
vary with the load of the machine, and the top's run with capture took 437 s
on an earlier try. The shift-only run of the top is the one recorded with an
earlier final netlist, and we did not repeat it.

Before the final netlists existed, we wrote netlists from the placed
databases with ``make scan-netlists`` and ran::

   make scan-shift SCAN_TILE_NETLIST=build/scan/fep_tile_place.v \
     SCAN_ENGINE_NETLIST=build/scan/fep_engine_place.v

The tile passed. Its lines read::

   pass chain 1: 941 flops of fep_tile on clk, 0 inverters, odd inversion, expected 940 or 941
   3762 scan flops, 3762 on complete chains
   pass chain 1 on clk: arrives after 941 cycles with odd inversion, no unknown bit in the 1197 cycles after
   SCAN SHIFT PASS: 4 chains, 2138 cycles

The top failed, as it must while its own chains were not stitched. Its 16
tile chains passed, and the other five were reported missing::

   FAIL chain 16 missing, scan_out[16] is tied low by TIELOx1_ASAP7_75t_L _54__2
   FAIL 3610 of 3610 scan flops of fep_engine on clk are on no complete chain
   FAIL 93 of 93 scan flops of fep_engine on reg_clk are on no complete chain
   SCAN SHIFT FAIL: 5 of 21 chains

To try the ``reg_clk`` side of the testbench we also stitched the top's own
chains into a copy of its placed database in memory, with the stitch script
and ``FEP_SCAN_CHAINS`` set to chains 16 to 19 on ``clk`` and 20 on
``reg_clk``, and wrote that netlist into ``build/scan``. All 21 chains
passed there. These placed runs had no capture.

Fault runs
----------

``make scan-shift-fault`` corrupts copies of the tile netlist and passes only
when the check fails on every copy. The clean tile netlist must pass first.
Its last run keeps the clean netlist and moves the rise of ``scan_en`` before
the unload to 0.5 ns before the first unload edge (``+scan_en_late=9.5``).
The simulation has no delays, so the shift still works and only the protocol
check can fail. The figures are from the final tile netlist.

.. list-table::
   :header-rows: 1

   * - fault
     - what the check reports
   * - scan inputs of the flops a third of the way along chain 0 and two
       places further swapped
     - chain 0 has 923 flops against 925 or 926, and 2 flops are on no chain
   * - scan input of the flop in the middle of chain 0 left open
     - chain 0 broken, and in both streams the stream never arrives, with
       2108 and 1988 unknown bits
   * - that flop clocked from ``rst_n``
     - chain 0 mixes clocks ``clk`` and ``rst_n``
   * - ``scan_out[3]`` tied low
     - chain 3 missing
   * - test enable of the clock gate ``u_input/u_pair_gate/u_icg`` tied low
     - the trace passes, and in the shift chain 0 never delivers either
       stream, with 1183 unknown bits after the flush
   * - ``scan_en`` rises 0.5 ns before the first unload edge
     - ``FAIL scan_en changed 0.500 ns before the rising edge of clk at
       21125.000 ns, less than the 10.0 ns shift period``, and every chain
       passes

The capture check was tried by hand on the tile, with copies of the
testbench that are not kept. Without the force on ``scan_en`` the run fails
with ``FAIL no rising edge of clk with scan_en low``. When the edge count
also reads the testbench's own signal instead of the port, it fails with
``FAIL the capture on clk changed no known bit of its chains``, because the
capture edge then only shifts.

Note that a swap of two scan inputs cannot keep a chain's length. The flops
between the two close into a loop and leave the chain, so the swap is caught
by the length and by the flops left off the chain. An exchange of two flops'
places that keeps the length still shifts correctly, and no shift test can
see it without a reference order from the stitch.

Not checked
-----------

- Timing. The simulation has no delays, and shift timing is left to the
  ``shift`` mode of sign-off. The protocol check covers only the testbench's
  own stimulus, and no sign-off mode times ``scan_en`` itself (see the
  specification, section Clocks, resets and modes).
- The captured values. They are only required to differ from a plain shift
  somewhere. The register port's chain changed in only 3 bits of 92, and we
  have not looked into which flops hold their value in the capture.
- More than one capture edge, and capture with the resets asserted.
