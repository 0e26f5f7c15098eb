Top static drop
===============

The sign-off run of the routed top (top-route-ports) put the static drop at
3.10% on VSS and 3.05% on VDD, against the top's share of 2.0%. Its own
sign-off figure and the IR total check (3.97% with the tile's 0.92%) both
fail. The worst node was the centre of the north-east tile, while the spine's
cells saw at most 12 mV.

How the load is drawn
---------------------

The ir check's current file shows where each tile's 26 mW enters the grid.
Every one of the tile's M6 supply pins takes its share at one node, at the
tile's centre line (x = 265.431 um for the north-east tile), and from there
the current runs along the M6 pin to the nearest M7 straps 4.2 and 6.6 um
away::

   M6,261.2000,184.4190,M6,265.4310,184.4190,...
   M6,265.4310,187.1190,M6,272.0000,187.1190,6.419e-04

So the tile's current is lumped on one line instead of being spread over its
area. That overstates the drop in M6, and it concentrates the flow in the M7
to M9 straps near that line. The lumping is how the drop analysis models a
hardened block, and the grid has to pass with it.

Layer sensitivity
-----------------

We ran the drop analysis (PSM ``analyze_power_grid``) on VSS of the routed
top, fed at the same bump points, with each tile at 26 mW, each frame bank at
1.6 mW and the spine's cells at 14.3 mW in all, and then halved one layer's
resistance at a time. The script was a one-off and is not kept.

.. list-table::
   :header-rows: 1

   * - layer halved
     - worst drop (mV)
     - change (mV)
   * - none
     - 21.8
     -
   * - M6
     - 16.5
     - -5.3
   * - M7
     - 20.8
     - -1.0
   * - M8
     - 18.7
     - -3.1
   * - M9
     - 18.8
     - -2.9
   * - V6, V7, V8
     - 21.7
     - less than 0.2

The run without changes gives 21.8 mV, within 0.1 mV of the sign-off run's
21.7 mV, so the setup matches. M6 carries the largest share, which is the
run from the lumped node to the next M7 strap, and M8 and M9 come next. The
vias hardly count.

Fix
---

M7 carries 511 of the top's 484,388 units of routing demand (0.1%), and M8
and M9 carry only the supply. So we made the M7 straps twice as dense, and M8
and M9 as wide as the rules allow (2.0 um) at half the pitch. The bump
columns still fall on straps of their own rail, and the feed points did not
change. The grid was rebuilt on the placed top, without routing, and
analysed in the same way.

.. list-table::
   :header-rows: 1

   * - grid
     - M7
     - M8, M9
     - worst VSS drop (mV)
     - share of 0.7 V
   * - as routed
     - 0.544 um every 10.8 um
     - 1.6 um every 21.6 um
     - 21.8
     - 3.1%
   * - M8 and M9 only
     - 0.544 um every 10.8 um
     - 2.0 um every 10.8 um
     - 12.4
     - 1.77%
   * - both
     - 0.544 um every 5.4 um
     - 2.0 um every 10.8 um
     - 9.3
     - 1.32%

A first try at 2.4 um for M8 stopped at PDN-0107 (the layer's widest strap
is 2.0 um). The flow's grid now has both changes. These figures are from the
one-off analysis, and the sign-off figure of the next routed top replaces
them.
