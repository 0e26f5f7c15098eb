Top closure: route repair on the routed database
================================================

The first ``make signoff`` from a clean checkout (run top-route-repair,
commit ``0a768a1``) failed ``fep_engine`` in routing, DRC, LVS and hold.
This record takes the misses class by class on run top-route-eco: the top's
route stage without any repair in it, then the route repair as an ECO stage
on the routed database (``flow/common/eco.tcl``, flow variant ``repair``).
Stages up to global routing are those of top-route-repair, unchanged by
hash. The route stage of top-route-eco was taken from the router's output
of the run at ``d0c40f2``, which the route stage without a repair produces
from the same inputs at the same thread count; the clean ``make signoff``
routes it again.

Routing, DRC and LVS
--------------------

Sign-off of top-route-repair::

    fail routing: 19796 markers (Min_Area, Corner_Spacing), no wire has a patch
    fail drc: 27786 markers, V1.M2.EN.2 25594, M3.S.6 1892
    fail lvs gds/wires: 5 wires of the database are missing from the GDS

The route repair extracted the routed top in the router's session after the
router's second call, and extraction drops the router's patches from the
database. The fix moves the last repairs into a stage of their own that
reads the routed database, extracts it in a child session, repairs, and
routes again without extracting afterwards.

The router, started afresh on the routed tile with its wires in place,
stopped at 350 spacing markers after 64 passes. Most lie between the clock
tree's wires, which carry a double-spacing rule, and the M1 and M2 rails.
The router had also stopped twice at a pin that it found without an access
point (DRT-1231), which the stage now survives by routing that net again.
So the stage keeps every guide and routes every signal net again, as the
flow's own route does. That route was clean on both levels.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-repair
     - top-route-eco
   * - router markers after the route
     - 0 in the router, 19,796 in sign-off
     - 0 in the router
   * - sign-off routing, DRC
     - FAIL, FAIL
     - see the sign-off table below
   * - LVS, wires of the database missing from the GDS
     - 5 on M2
     - 0

The five missing M2 wires were seen only in the database whose patches had
been dropped. That database is no longer on hand, so their cause was not
traced further; the GDS of top-route-eco holds every wire, via and pin of
its database.

Setup, hold and the repair's correlation
----------------------------------------

The route check of top-route-repair read its extraction once, without a
corner, and saw +0.2 ps of hold where sign-off saw -0.4 ps. The ECO stage
reads its extraction for each corner, again after the constraints.
``make engine-repair-check`` times the final database the same way, and on
top-route-eco it matches sign-off on the same endpoints:

.. list-table::
   :header-rows: 1

   * - check
     - flow (ps)
     - sign-off (ps)
     - endpoint
   * - setup, func, SS
     - +14.7
     - +14.66
     - ``u_sweep/u_reduce/u_scale_low/product_sum[34]/D``
   * - hold, func, SS
     - +15.6
     - +15.56
     - ``u_dec_out/g_entry[1].data[14]/SI``
   * - hold, func, FF
     - +3.1
     - +3.12
     - ``u_queue/g_entry[2].data[32]/D``

The repair judged the changed nets by placement estimate and reached +5.0 ps
of hold there. After the new route the same paths came out at +3.1 ps, so
the estimate is about 2 ps optimistic on repaired nets, and the hold target
of 5 ps covers it.

The repair found 123 hold misses on the extracted top, down to -22.9 ps with
the clk inputs taken 25 ps early for flat timing (runs/flat_timing.rst,
section Cause of the hold gap), and inserted 111 hold buffers. One clock pin
over 60 ps at SS got a buffer of its own. No setup path was under its 10 ps
margin.

Cost
----

.. list-table::
   :header-rows: 1

   * - step
     - top-route-repair (s)
     - top-route-eco (s)
   * - first detailed route
     - 2,345
     - 2,345 (same router output)
   * - repair and second route
     - 1,555, in the router's session
     - 2,440 as a stage of its own, with extraction, final report and GDS

The stage costs about 15 minutes more than the repair in the router's
session, since it routes from guides rather than from the first route's
wires. It gains a routed database that sign-off passes in routing and LVS,
a repair that can be rerun alone from the routed database, and the stage
that the second stepping's ECO uses on both levels.

Hold after the new route (run release-1)
----------------------------------------

``make signoff`` in a clean clone (runs/make_signoff.rst) routed the top
afresh instead of taking the router output of ``d0c40f2``, and its route
repair started from a different layout: hold -18.7 ps against the flat
overlay, setup +27.3 ps. The repair inserted 104 hold buffers and one
clock-pin buffer and reported on estimated wires::

    ECO repaired, on estimated wires for the changed nets: setup 14.3 ps, hold 5.1 ps

Sign-off of that layout under the release bars failed one item, hold at FF
in both modes, by 0.4 ps at one endpoint::

    fail hold/func/FF: -0.000367 ns (at least 0), u_stream_out/g_entry[0].data[64]$_DFF_P_/QN to u_stream_out/g_entry[2].data[64]$_DFF_P_/SI; 1 of 8132 endpoints miss, by 0.000367 ns in all

Setup was +9.8 ps at SS and hold +14.2 ps at SS; every other check passed.
The flow's own timing of the same database (``make engine-repair-check``)
gives the same endpoint at -0.4 ps, and its next nine endpoints between
+4.1 and +5.2 ps, so the flow and sign-off agree and the gap lies between
the repair's estimate and the routed wires.

The path is a scan link between two entries of the stream-out queue. Its
capture flop is the one that the repair's clock-pin buffer serves
(``eco_clock_pin_buffer_0``, 36.6 ps at FF), so the repair had placed a
hold buffer (``hold9878``, ``BUFx2``) on the link. Both the link and the
new clock net of the flop were judged by placement estimate, and after the
new route of every signal net the endpoint lost 5.5 ps, where the other
repaired endpoints lost about 1 ps. In run top-route-eco the loss was
2 ps.

The fix raises the route repair's hold margin from 5 to 10 ps (the top's
configuration, section ECO), which covers the worst loss seen, 5.5 ps, with
4.5 ps to spare. The second stepping's margin stays at 5 ps on top of its
10 ps hold uncertainty until its own sign-off shows a need.

The run with the 10 ps margin (top-repair-margin, commit ``77da5ad``, on a
copy of release-1's routed top) inserted 291 hold buffers against 104 and
reported on estimated wires::

    ECO repaired, on estimated wires for the changed nets: setup 12.4 ps, hold 10.0 ps

Its sign-off failed hold on the same endpoint, now worse: -2.2 ps at TT and
-5.6 ps at FF, with setup at +0.4 ps at SS, and every other check passed.
The flow's own timing of that database (``make engine-repair-check``) lists
the same endpoint first, at -5.6 ps at FF, so the flow and sign-off agree.
An earlier version of this record said that the flow saw +4.6 ps there; that
figure is the second endpoint of the list, misread. Two attempts have missed
this endpoint, and the margin is not its cause.

Clock pins far from their driver
--------------------------------

Probes on the databases of top-repair-margin, each a session of its own:

- Sign-off's FF extraction, read into a session set up as the flow's
  check, gives the endpoint at -5.63 ps, as sign-off does. The flow's own
  extraction of the same database matches sign-off's net for net: 33,335
  nets, equal total capacitance and resistance on every one. Timer and
  parasitics agree; the loss lies between the repair's estimate and the
  routed wires.
- Clock arrival at FF of every register clock pin, before the repair
  (routed top, extracted) and after it (repaired and routed again,
  extracted): 3,759 of 3,760 pins moved by -2.7 to +1.7 ps, spread 0.7 ps,
  from the new route of every net. The one pin behind the repair's
  clock-pin buffer arrived 10.2 ps later.
- Hold at FF of the 5,230 endpoints that had 10 to 50 ps before the repair:
  +0.4 ps on average after the new route, spread 2.7 ps, worst -10.2 ps
  (``u_queue/g_entry[5].data[23]/D``, from +22.1 to +12.0 ps). Apart from
  the buffered flop, the worst endpoint after the new route was +4.65 ps
  (``u_queue/g_entry[2].data[28]/D``, -0.95 ps before the repair).
- The buffered flop, ``u_stream_out/g_entry[2].data[64]``, sits 64.6 um from
  its leaf buffer, where the leaf's other seven sinks lie within 15 um.
  At SS its clock pin was 84.1 ps on the extraction and 49.5 ps on the
  placement estimate, under the tree stage's 75 ps bar. Over all 3,760
  clock pins the extraction runs 2% above the estimate at the median and 14%
  at the 99th percentile; this pin is the one outlier, at 70% above.
- Only three clock pins lie beyond 48 um from their driver: bit 64 of each
  of the three stream-out entries, at 64.6 to 70.2 um.

So the tree leaves three registers on long single branches of their leaf
nets, the estimate misjudges one of them, and the route repair buffers it
on the routed top. The repair then times the new clock nets and the hold
buffer on the scan link into that flop by estimate, and after the new
route the flop's hold came out 15.6 ps short of the repair's figure (10 ps
margin) in top-repair-margin and 5.5 ps short in release-1 (5 ps margin).

The fix (attempt 3) takes the clock change out of the route repair. The
tree stage buffers, besides every clock pin over 75 ps on the estimate,
every clock pin farther than 55 um from its net's driver
(``FEP_CLOCK_PIN_DISTANCE``; on the tree of release-1 this catches the
three bit-64 registers and nothing else), so the buffers and their nets are
routed and extracted before the repair reads them. The repair's own
clock-pin step stays as a guard, and its log says if it buffers anything.
The repair keeps its 10 ps hold target, which covers the spread measured
above, and writes its estimate of the worst 30 hold endpoints at each
corner (``6_eco_hold_estimate.rpt``) for comparison with the routed figures
of ``make engine-repair-check``.

Attempt 3 in run release-2
--------------------------

Run release-2 (runs/make_signoff.rst) built the top from a clean build at
commit ``dffff2b`` with the tree stage's distance rule. The tree stage's
lines::

    pin_rst_n$_DFF_P_/CLK: 97.6 ps, 96.8 um from the driver of net8302, buffered
    u_stream_out/g_entry[0].data[64]$_DFF_P_/CLK: 57.4 ps, 70.2 um from the driver of clknet_3_7__leaf_u_stream_out\/entry_clk\[0\], buffered
    u_stream_out/g_entry[1].data[64]$_DFF_P_/CLK: 55.6 ps, 68.8 um from the driver of clknet_3_7__leaf_u_stream_out\/entry_clk\[1\], buffered
    u_stream_out/g_entry[2].data[64]$_DFF_P_/CLK: 49.6 ps, 64.8 um from the driver of clknet_3_5__leaf_u_stream_out\/entry_clk\[2\], buffered
    4 clock pins buffered

so the three bit-64 registers are buffered in the tree stage, as planned,
beside the reset register, whose pin is over the 75 ps bar. The route
repair (2,557 s) buffered no clock pin and left the route clean::

    ECO start: setup 13.5 ps, hold -25.0 ps
    0 clock pins buffered
    [INFO RSZ-0046] Found 311 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 290 hold buffers.
    ECO repaired, on estimated wires for the changed nets: setup 13.5 ps, hold 10.0 ps
    [INFO DRT-0199]   Number of violations = 0.

Sign-off of ``fep_engine`` under the release bars gave SIGNOFF PASS with
30 checks passed: setup +17.2 ps at SS, hold +23.6 ps at SS, +13.4 ps at TT
and +4.96 ps at FF, 32,492 placed cells. The flow's own timing of the
repaired top (``make engine-repair-check``) gives the worst hold at FF as
+5.0 ps on ``u_link_rx/rx_data[77]/SI``, which is not among the repair's
worst 30 on its estimate, and the former failing endpoint
``u_stream_out/g_entry[2].data[64]/SI`` at +8.8 ps. On the 31 endpoints in
both lists the routed hold at FF is 0.3 ps under the estimate on average,
2.1 ps at worst. Flat timing (``make flat-timing``) passes in both modes at
SS and FF, with hold +1.4 ps at FF and setup +17.2 ps at SS.

Attempt 3 closes the first stepping's hold miss at the top. The hold target
of 10 ps over the estimate leaves about 5 ps at FF after the new route.

The pair link's input window (run window-1)
-------------------------------------------

Run release-5 (runs/make_signoff.rst) failed the top's first stepping on
one setup path::

    fail setup/func/SS: -0.003397 ns (at least 0), pair_data[43] to u_link_rx/rx_data[43]$_DFF_P_/D; 1 of 8181 endpoints miss, by 0.003397 ns in all

Cause
~~~~~

The inputs ``pair_valid`` and ``pair_data`` count from the register nearest
the mean clock arrival of the top's registers (the port budgets of the
functional constraints: at most 764.4 ps, at least 0), and are captured in
``u_link_rx``. Sign-off's path reports and a session of the flow's own on
release-5's repaired top give, for ``pair_data[43]``:

.. list-table:: The worst pair link input of release-5, both corners
   :header-rows: 1

   * - figure
     - setup, SS
     - hold, FF
   * - register the budget counts from
     - ``u_frames/g_bank[2].read_data[14]``, behind a frame bank's clock gate
     - ``u_sweep/u_reduce/u_scale_up/running_sum[35]``, behind a clock gate
   * - its clock arrival (late for setup, early for hold)
     - 563.3 ps
     - 292.9 ps
   * - clock arrival at ``u_link_rx/rx_data[43]`` (early for setup, late for hold)
     - 492.5 ps
     - 347.3 ps
   * - clock paths in common
     - the clock port and two wire buffers; no pessimism removed (0.0 ps)
     - the same
   * - cells on the data path
     - input buffer and seven hold buffers, 291 ps
     - the same, 117 ps
   * - slack, sign-off
     - -3.4 ps
     - +58.1 ps
   * - slack, the flow's own timing of the same database
     - -3.2 ps
     - +58.0 ps

Both clock paths run about 500 ps at SS (300 ps at FF) through separate
delay chains of the tree, which balance the spine's registers against the
tiles' insertion, and share only the clock port's buffers. The 5% early and
late derates therefore take about 50 ps from the window at SS and 30 ps at
FF. With a BUFx2 hold buffer costing 1.9 ps at SS for each ps at FF, the
window of each input, setup at SS plus 1.9 times its hold at FF over the
22 ps that flat timing needs, was 59 to 65 ps at every stage measured (after
the tree on the placement's estimate, at the start of the route repair and
after it). The question is where in it the repair puts each input.

.. list-table:: The 80 pair link inputs in release-5, the flow's timing
   :header-rows: 1

   * - stage
     - least hold at FF
     - least setup at SS
   * - routed, before the route repair
     - +19.5 ps
     - +44.1 ps
   * - after the route repair and its new route
     - +37.2 ps
     - -3.2 ps

The route repair's hold target was 35 ps on these inputs (10 ps of margin
over the clk inputs taken 25 ps early, the flat lead), its setup margin
10 ps. A BUFx2 gives about 14 ps at FF, so many inputs took two buffers;
and the new route of every signal net then gave them 7 to 27 ps more hold
and 6 to 50 ps less setup than the repair had estimated, the most on the
nets it had changed: ``pair_data[43]`` went from +32.1 and +46.3 ps to
+58.0 and -3.2 ps with one buffer. The flow's timing matches sign-off's on
the routed database (within 0.3 ps above), so the gap lies in the repair's
estimate of the changed nets and the new route, not in the extraction.

Fix
~~~

The stage (``flow/common/eco.tcl``, PORT WINDOWS) repairs hold first with a
setup margin of 30 ps, the 10 ps margin plus the 20 ps lost on
``pair_data[43]``; then it holds every net from ``pair_valid`` and
``pair_data`` up to the first register and repairs the rest of the design
with the usual margins. The top's configuration names the ports
(``FEP_ECO_WINDOW_PORTS``), so the tile's stages are unchanged, and the
second stepping's ECO of the top does the same.

The hold target is no longer reached on every input: the repair's estimate
left 71 endpoints under 10 ps in run window-1, the worst at -1.7 ps with the
flat lead (+23.3 ps without it). Flat timing, which needs about 22 ps there,
and the new route's gain in hold cover that.

Run window-1
~~~~~~~~~~~~

Run window-1 is the route repair at commit ``8efe098`` on release-5's build
(a copy of its folder; every stage up to the routed top unchanged by hash),
followed by the top's sign-off without the release bars. The repair took
2,199 s; its lines::

    ECO start: setup 27.9 ps, hold -18.4 ps
    [INFO RSZ-0032] Inserted 146 hold buffers.
    ECO window ports repaired for hold with a 30 ps setup margin, 663 nets held: setup 27.9 ps, hold -1.7 ps
    [INFO RSZ-0046] Found 71 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    176 cells changed (0 moved without a new master), 351 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

.. list-table:: Route repair of release-5's top, before and after the fix
   :header-rows: 1

   * - figure
     - release-5
     - window-1
   * - hold buffers inserted
     - 221
     - 147
   * - pair link inputs, least setup at SS (flow's timing)
     - -3.2 ps
     - +5.7 ps (``pair_valid``), +17.7 ps (``pair_data``)
   * - pair link inputs, least hold at FF (flow's timing)
     - +37.2 ps
     - +36.8 ps
   * - sign-off setup, func, SS
     - -3.4 ps (``pair_data[43]``)
     - +7.8 ps (``pair_valid`` to ``u_link_rx/rx_valid``)
   * - sign-off hold, func, FF
     - +2.3 ps (``u_queue/g_entry[2].data[28]``)
     - -0.5 ps (``u_link_rx/word_valid`` SI)
   * - placed cells, cell area
     - 32,598, 4,453.3 um2
     - 32,552, 4,450 um2

Sign-off's own line::

    fail hold/func/FF: -0.000478 ns (at least 0), u_link_rx/word_data[2]$_DFF_P_/QN to u_link_rx/word_valid$_SDFF_PN0_/SI; 1 of 8132 endpoints miss, by 0.000478 ns in all

Every other check of the top's sign-off passed (29). The setup miss is gone:
the ``pair_data`` inputs keep 17.7 ps or more. Two weaknesses remain. The
path into ``rx_valid`` goes through the gate of its synchronous reset, where
the walk from the ports stopped at 8efe098 (it followed buffers only), so
the second pass gave that gate's net hold buffers at the usual 10 ps margin
and left the path at +7.8 ps; commit ``4203547`` holds every net up to the
first register. And hold at FF missed by 0.5 ps on ``word_valid``, whose
clock pin the route repair buffers (62.1 ps at SS on a trunk net of the
register tree, in both release-5 and window-1): the 10 ps hold target of the
repair came out at +2.5 ps there in release-5 and -0.5 ps here, and
``u_queue/g_entry[2].data[28]`` at +2.3 and +3.3 ps, in line with the worst
loss of 10.2 ps measured on release-1 (section Clock pins far from their
driver). It is the second run in which a flop behind the repair's own
clock-pin buffer misses hold at FF; release-1's miss of 0.4 ps was the
first.
Commit ``12d1053`` gives the route repair a 15 ps hold target; the pair link
inputs, which would pay for it in setup, are repaired apart.

Run window-2, the route repair at ``12d1053`` with the 15 ps hold target on
a second copy of release-5's build, was taken twice by the kernel's
out-of-memory kill beside run release-6 and has no result. Run release-7
(runs/make_signoff.rst, section Run release-7) is the first with the 15 ps
target: its first pass stopped at +8.5 ps on the pair link input
``u_link_rx/rx_data[3]`` (``RSZ-0064``), whose setup at SS already lay
under that pass's 30 ps margin, and its second pass, with the link's nets
held, changed nothing. Sign-off's hold at FF came out at +7.6 ps. The
target did not bind the rest of the top in that run. Run release-8, on the
first top that a rebuild repeats (run record make signoff over both
steppings, section Run release-8), stopped the same way at +4.4 ps on
``u_link_rx/rx_data[19]``; its second pass found 78 endpoints under the
target and changed nothing, and sign-off's hold at FF came out at +6.5 ps
on ``u_link_rx/word_data[28]`` to ``u_queue/g_entry[2].data[28]``.

Release-6
~~~~~~~~~

Run release-6 (``make signoff`` at ``4203547`` in a clean clone,
runs/make_signoff.rst) built the top afresh with the fix. Its route repair
buffered no clock pin this time, repaired the pair link's inputs in the
first pass (256 hold buffers, 629 nets held) and left nothing under the
target but three of them at +9.2 ps on its estimate. Sign-off's slack check
on that database::

    pass setup/func/SS: 0.027988 ns (at least 0), pair_data[38] to u_link_rx/rx_data[38]$_DFF_P_/D
    pass hold/func/SS: 0.020128 ns (at least 0), u_sweep/entry3_valid$_SDFFE_PN0P_/QN to u_dispatch/stage1_replica[1]$_DFF_P_/SI
    pass hold/func/FF: 0.00814 ns (at least 0), u_stream_out/g_entry[1].data[24]$_DFF_P_/QN to u_stream_out/g_entry[0].data[24]$_DFF_P_/SI

The pair link inputs still set the top's worst setup, now at +28.0 ps
against -3.4 ps in release-5 and +13.4 ps in release-4, and hold at FF is
+8.1 ps against +2.3 and +4.1 ps.
