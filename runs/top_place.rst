Top through placement
=====================

These runs took ``fep_engine`` through synthesis, floorplan, power grid and
placement at 1.176 ns on the tile's timing models, written from the tile's
placed database one corner per session. Figures are at the slow corner with
estimated wires and ideal clocks, so they are estimates.

Mirrored tile pins off track
----------------------------

The first top run placed the tiles two by two with the lower row mirrored in
y. M4 and M6 take wires only on their tracks, and with the platform's track
offsets no position put a mirrored tile's M4 and M6 pins on track together.
All 338 pins of each lower tile were off track, and the top cannot move a
tile's pins. The tile's pins were moved to the north end of its east edge,
and both levels now read one tracks file with the M6 tracks offset by
0.012 µm. The floorplan stops if any tile pin is off track, and every pin of
the four tiles (R0, MY, MX and R180) is now on track with a channel of
9.972 µm.

Scan outputs unconstrained
--------------------------

``make engine-synth`` stopped on 16 unconstrained endpoints, ``scan_out[0]``
to ``scan_out[15]``. The tile's chains were not yet stitched, so its timing
model had no arcs on those pins. The tile's chains are now stitched after
global placement (four chains of 940 or 941 flops), and the top passes its
constraint check with no override.

.. list-table::
   :header-rows: 1

   * - figure
     - pins south, chains open
     - pins north, chains stitched
   * - top's placed cells (taps aside)
     - 26,693
     - 26,674
   * - WNS, TNS with ``scan_en`` free
     - +8 ps, 0
     - -13.8 ps, -591 ps
   * - worst slack with ``scan_en`` at 0 (``func``)
     - +28 ps
     - +50.5 ps
   * - ``pair_credit``, pair link inputs
     - +253 ps, +290 ps
     - +251 ps, +291 ps
   * - global routing overflow
     - 0
     - not run

The misses with ``scan_en`` free are 71 scan enables in the sweep reached
from the ``scan_en`` pin at half the cycle. They do not exist in ``func``,
and the placement step of the top has no timing repair yet. Both are within
5% of the period.

Not checked
-----------

Global routing of the second run, hold, the clock tree, the top's own scan
chains and IR drop.
