Top clock tree and routing, first pass
======================================

This run took ``fep_engine`` from synthesis to detailed routing on the views
of the routed tile (tile-route-16), at commit ``f25ab92`` of the flow. It was
stopped in detailed routing, so the top has no routed database, GDS or
sign-off run yet.

Scan and clock tree
-------------------

The top's own flops form four ``clk`` chains of 902 and 903 flops and one
``reg_clk`` chain of 93, with three synchronizer first stages kept off the
chain ends::

   Scan chain 16 on clk: 902 flops, 2997 um from scan_in to the last flop
   Scan chain 20 on reg_clk: 93 flops, 506 um from scan_in to the last flop

The tiles' clock pins enter the tree as sinks whose views carry the tile's
insertion (210 ps rising at the slow corner), and the frame banks hang on
their own clock buffers as in the tile. The mean register arrival is 586 ps
at the slow corner, against 276 ps inside the tile. Hold repair after the
tree took 3,149 buffers and 120 more at global routing.

Setup from the reset
--------------------

The worst setup paths after the tree all start at ``rst_n``::

   rst_n (input)   u_regport/u_core_running_sync/meta$_SDFF_PN0_/D   -277.51
   rst_n (input)   g_tile[1].u_tile/rst_n (fep_tile)                 -160.66
   rst_n (input)   u_stream_out/axis_tlast$_SDFFE_PN0P_/D              -87.29

At global routing the worst slack was -299.7 ps over 141 endpoints (TNS
-8,989 ps). ``rst_n`` enters at the north pins with half the cycle outside
and reaches synchronous resets across the 243 um die, the register port at
the south end and all four tiles' pins in one cycle. Timing repair cannot
close a wire of that length. The reset must be registered near its pin and
fanned out through a short pipeline, which the 64-cycle minimum of
``rst_n`` allows. That is an RTL change, and it comes before freeze.

Detailed routing
----------------

Global routing found no overflow (14.1% of the resources used). Detailed
routing fell from 9,367 violations to 63 by the fifteenth iteration and then
stayed there, and it was stopped. All 63 lie on M4 to M6 along the west edge
of the two east tiles (``g_tile[1]`` and ``g_tile[3]``, mirrored MY and
R180), mostly shorts 5 nm long between a pin's wire and the tile's
obstruction::

   Short | srcs: inst:g_tile\[3\].u_tile net:disp_replica\[22\] | bbox = (207.2460, 130.4160) - (207.2510, 130.4400) on Layer M4

The west tiles, whose pins face east, show none. The mirrored tile's pins or
its obstruction are probably 5 nm apart at the edge, which is the next thing
to look at in the abstract.

Not run
-------

The final report, GDS, hand-off views of the top, the top's sign-off run,
the scan shift simulation of the top's final netlist and flat timing.

Scan ports in the netlist
-------------------------

The flat timing script found that a netlist written from this database joins
each of the top's own scan ports to its buffer's output and leaves the
buffer's input open. ``scan.tcl`` had moved each port to a new net and left
the chain on the net that still carried the port's name. The stitching
script now keeps every port on its own net and puts the buffer between that
net and the chain, at both levels (commit ``b32d24e``, placed but not yet
routed).

Second pass: the grid at the tiles' pin edges
---------------------------------------------

The shorts of the first pass were read against the top's grid. Every one of
them lies on M6 between x = 207.06 and 207.14 um, where the spine's M6 VSS
and VDD stripes end, 0.104 um short of the east tiles' edge at 207.246 um::

   VSS M6 119.040 108.639 207.142 108.927   (stripe)
   VSS V  206.928 108.639 207.142 108.927   (M6-M7 via at its end)

A stripe runs to its last connection. On the east side an M7 strap straddles
the tiles' edge, so the M6 stripes ran up to the pins and left the routes
into them no room. On the west side the last connection is an M5 strap
2.67 um from the west tiles' edge, which is why those tiles were clean. The
tiles' grid now has the rows' halo (2 um at the sides, 1 um at the top and
bottom), as the frame banks' grid has, so the spine's stripes stop where its
rows stop (commit ``68e704b``). The east M6 stripes now end at 200.35 um.

That commit also splits long wires at 60 um in the placement stage of both
levels (see the tile's record, section Output transitions). The pass below
ran the top from floorplan to GDS on the RTL of the first pass, to test the
routing fix before the reset pipeline reached the layout (run top-route-halo).

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-first
     - top-route-halo
   * - long-wire buffers at placement
     - none
     - 1,048 in 1,006 nets
   * - hold buffers after the tree
     - 3,149
     - 3,149
   * - setup at global routing, SS
     - -299.7 ps, TNS -8,989 ps
     - -312.8 ps, TNS -437.6 ps
   * - overflow at global routing
     - 0 (14.1%)
     - 0 (14.25%)
   * - detailed routing violations
     - 63 after fifteen iterations, stopped
     - 0 after eight iterations (6,771, 1,154, 833, 44, 12, 6, 6, 0)
   * - detailed routing time, 8 threads
     - stopped
     - 41 min

The worst setup paths are still the reset paths from ``rst_n``, since this
pass has the old RTL. The long-wire buffers removed most of the other
failing endpoints, which brought the total from -8,989 ps to -437.6 ps.


Third pass: the pipelined reset, to GDS and sign-off
----------------------------------------------------

Run top-route-reset took the top from synthesis to GDS on the RTL of commit
``1bf0e12`` (reset pipeline and the tile's datapath registers), on the views
of the routed tile of run tile-route-freeze, with 8 threads. Stage times:
synthesis 70 s, floorplan 63 s, placement 235 s, clock tree 148 s, global
routing 216 s, detailed routing 1,866 s, finishing 156 s, 46 minutes in all.
Placement split 968 long wires with 1,052 buffers.

With the reset registered at its pin, the reset paths are gone. Setup was
met from the clock tree on (+20.9 ps after hold repair, +20.3 ps at global
routing), and detailed routing ended with 0 violations after seven
iterations (6,903, 1,259, 862, 34, 3, 3, 0).

The full sign-off run (``signoff run signoff/fep_engine.toml --record``)
found these, besides the pending rows that it no longer fails:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup +4.0 ps (SS); hold -0.25 ps at FF on 2 scan endpoints
     - scan links from ``u_sweep/u_metropolis`` into ``u_lfsr``; hold was
       repaired to 10 ps with estimated parasitics
   * - clocks
     - 3 clock pins at 127.9 ps against 60 ps (TT)
     - ``u_regport/core_req`` and two clock gates of the stream output sit on
       a trunk net of the tree, 87 um from its buffer
   * - electrical
     - ``reg_req`` and ``reg_rst_n`` meet logic with no buffer
     - timing-driven placement removed their port buffers, since only the
       mouths' buffers were held
   * - structure
     - ``pair_data[79]`` unread, ``dec_data[7]`` constant
     - both as specified; now listed under ``[[allow]]``
   * - ir
     - 3.10% (VSS) and 3.05% (VDD) against 2.0%
     - worst at the centre of ``g_tile[3]``; the spine's cells see at most
       12 mV. Not yet diagnosed: the grid over the tiles (M7 0.544 um at a
       10.8 um pitch, M8 and M9 1.6 um at 21.6 um) and the way the check
       applies each tile's 26 mW are both candidates
   * - rtl
     - 847 of 3,808 registers differ from the RTL
     - 58 registers of the top's own RTL that synthesis removes as constant
       or merges (upper sum bits of the Coulomb scale multipliers, four
       Metropolis registers, copies of the drain's bank and address)

DRC (165 of the die's 825 windows; 79,529 markers in 17 rules that stock
blocks also break), LVS, antennas, routing, gate-level runs, equivalence,
crossings (the register port's three entries), coverage (99.8% of lines,
99.7% of branches) and mutants (27 of 30, control 19 of 20) pass. The die is
323.616 x 242.712 um, 78,545 um².

The port buffers are now held through global placement, and clock pins over
75 ps at the slow corner get a buffer of their own after the tree
(``flow/fep_engine/cts_post.tcl``). Run top-route-ports repeats the top with
both fixes.

Fourth pass: port buffers and clock pins on the trunk
-----------------------------------------------------

Run top-route-ports repeated the top with every port buffer held through
global placement and with the clock-pin step after the tree (commit
``ba8e3e7``, 8 threads). The step found one pin over its bar at the slow
corner, by the placement estimate::

   pin_rst_n$_DFF_P_/CLK: 96.9 ps on net8304, buffered

Global routing gave +20.6 ps of setup slack and no overflow, and detailed
routing ended with 0 violations. Stage times: synthesis 66 s, floorplan 63 s,
placement 224 s, clock tree 138 s, global routing 185 s, detailed routing
1,830 s, finishing 164 s.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-reset
     - top-route-ports
   * - ports meeting logic unbuffered
     - 2 (``reg_req``, ``reg_rst_n``)
     - 0
   * - clock pins over 60 ps at TT
     - 3, worst 127.9 ps
     - 1, 81.7 ps (``u_stream_out/g_entry[2].data[64]``)
   * - setup, SS, after extraction
     - +4.0 ps
     - -10.2 ps on 3 address inputs of frame bank 2
   * - hold, FF, after extraction
     - -0.25 ps on 2 endpoints
     - -8.3 ps on 5 scan links in ``u_link_rx``
   * - clock skew of the spine's registers, SS
     - 170.5 ps
     - 122.6 ps

The setup and hold misses appear only after extraction. Both passes repair
on estimated parasitics with 20 ps and 10 ps of margin, and the worst paths
move by more than that. The fix is a repair stage on the routed database
with extracted parasitics, which also serves the ECO. The clock-pin step
judges pins by the placement estimate, which put the remaining pin under
its bar.

The first sign-off attempt on this layout ran while the tile's own sign-off
run was being repeated, so it found no tile run to read. It then counted no
power for the tiles (20.7 mW in all against 124.7 mW before) and gave an IR
drop of 1.46%, which judges nothing. It was stopped and run again after the
tile's run had finished.

The sign-off run on this layout, with the tile's run complete, gave
SIGNOFF FAIL with 25 checks passed. The one failure was a pending row that
the run no longer needed: the comparison with the RTL now proves all 3,714
registers, where the earlier layout of the same RTL left 847 unproved. Only
``u_sweep.u_metropolis.low_s5[5:2]`` have no partner in the netlist, and
what they feed is proved. We have not found why the two layouts compare
differently. Open after that run:

- setup -10.2 ps (SS) and hold -8.3 ps (FF), as above,
- one clock pin at 81.7 ps (TT),
- IR drop 3.10% (VSS) and 3.05% (VDD), at the centre of ``g_tile[3]``, as
  in top-route-reset.

DRC (165 of 825 windows, 80,096 markers in rules that stock blocks also
break), LVS, routing, equivalence, crossings, gate-level runs, coverage
(99.8% and 99.7%) and mutants (29 of 30, control 19 of 20) pass. The power
at the workload is 124.7 mW, of which the tiles draw 4 x 26.0 mW. The row
was removed and the run repeated for the record.

Fifth pass: denser grid and route repair
----------------------------------------

This pass has the grid of the run record Top static drop (M7 straps every
5.4 um, M8 and M9 2.0 um wide every 10.8 um) and a repair step in the
router's session (``route_repair.tcl``). Once the route is complete, the top
is extracted, and if setup falls under 10 ps, hold under 5 ps or a clock pin
over 60 ps at the slow corner, those are repaired. Setup is also repaired to
40 ps before routing, against 20 ps in the earlier passes. Both runs were
built by ``make signoff`` in a clean clone.

The first run (top-route-grid, commit ``2dab311``) also raised the hold
margin before routing from 10 to 20 ps. The tree's repair then inserted 5,230
hold buffers against 2,917 before, which is 8.56% of the top's cell area, over
the 8% of the second stepping, so the hold margin went back to 10 ps. The
routed and extracted top had setup +19.2 ps and hold +4.2 ps, and two clock
pins over 60 ps. The repair added two clock buffers and three hold buffers,
and the router's second call routed the design again with no violation, but
it left the five new nets open::

   Error: detail_route.tcl, 79 Design has unrouted nets.

The router takes the new nets only from global routing guides. The repair
now runs inside an incremental global route, which gave the new nets of a
trial on the global routing database 6 and 7 guides each.

The second run (top-route-repair, commit ``0a768a1``) took 2,398 hold buffers
at the tree and one at global routing. On extracted wires:

.. list-table::
   :header-rows: 1

   * - after
     - setup, SS
     - hold, worst of SS and FF
     - clock pins over 60 ps at SS
   * - detailed routing
     - +14.9 ps
     - -6.8 ps
     - 1 (72.4 ps)
   * - route repair
     - +14.9 ps
     - +0.25 ps
     - 0

The repair added one clock buffer and 63 hold buffers. The router's first
call took 2,345 s and the repair with the second call 1,555 s, because that
call routes the whole design again from its wires.

The sign-off run on this layout gave SIGNOFF FAIL with 23 checks passed.
The IR drop is 1.29% on VSS and 1.07% on VDD against 2.0% (3.10% before the
grid change), and no clock pin is over its bar, so those two pending rows
were removed. Setup is +14.9 ps at SS, and hold misses by 0.4 ps at FF on one
scan link (``u_link_rx/word_data[28]`` to a queue register's SI). The repair
aims at 5 ps of hold, but its extraction after the second route saw
+0.2 ps, and sign-off's 0.6 ps less. The comparison with the RTL proves 3,714 of 3,714 registers, and
mutants pass (29 of 30, control 19 of 20).

Routing, DRC and LVS failed::

   fail rules/Min_Area/M2: 15066 in build/signoff/fep_engine/routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/V1.M2.EN.2: 25594 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS

The repair extracted the routed top once more after the router's second
call, for its report, and the flow then wrote that database without the
router's patches. Commit ``d0c40f2`` judges the routed top in a session of
its own (``route_check.tcl``), and the router's session extracts only when it
repairs, before its second call. The check step alone was run on this
database and gave setup +14.9 ps and hold +0.2 ps, as above. The LVS item
appeared in the same run and has not been traced yet.

Flat timing on this layout passes at SS, and every tile boundary path passes
at FF. Hold at FF misses by 10.8 ps at ``u_stream_out/count[1]`` and four
more of the top's own registers, against -0.4 ps in the top's own run. The
gap between the flat and hierarchical figures on those paths is not yet
understood.

make signoff
------------

``make signoff`` ran in a clean clone, in three calls as the flow was
fixed. Times from ``build/signoff-times.txt`` and the stage logs:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time
   * - ``fep_tile`` to GDS (6 threads)
     - ``2dab311``
     - 2,804 s, netlist and DEF identical to tile-route-freeze
   * - ``fep_tile`` sign-off
     - ``2dab311``, again at ``0a768a1``
     - 1,898 s and 2,052 s, SIGNOFF PASS both times
   * - ``fep_engine`` to GDS (8 threads)
     - ``0a768a1``
     - 4,502 s from the tree, plus 383 s for synthesis to placement
   * - ``fep_engine`` sign-off
     - ``0a768a1``
     - 3,560 s, SIGNOFF FAIL
   * - own scripts and their fault runs
     - ``0a768a1``
     - 1,156 s, all pass but flat timing at FF

The top's route stage took 3,946 s of that: 2,345 s for the first route and
1,555 s for the repair with the second route. The first call, at
``2dab311``, stopped in the top's route stage after 3,891 s, as described
above.
