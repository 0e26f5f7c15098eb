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

Repeatability of the top's placement
------------------------------------

Runs release-2 and release-3, and release-6 and release-7, built the top
from the same inputs and gave different tops. These runs, on 2026-12-25,
took release-7's floorplan database (``2_floorplan.odb``, sha1
``bb912bff79ed``) through placement again at 8 threads, as ``make signoff``
does, in build folders of their own.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``3_3_place_gp``
     - ``3_5_place_dp``
   * - release-7 (its own placement)
     - ``a05484d``
     - ``a231092eaa9b``
     - ``3f93f71a97db``
   * - place-repeat-a
     - ``f30842e`` (flow of ``a05484d``)
     - ``1bac4a864fbf``
     - ``07b56b28ac46``
   * - place-repeat-b
     - ``84309b8``
     - ``9fcec85e787a``
     - ``566326143e2e``
   * - place-repeat-c
     - ``84309b8``
     - ``9fcec85e787a``
     - ``566326143e2e``

(sha1 of each database, first twelve digits, as the flow's logs print
them.)

Every figure in the global placement logs of release-7 and place-repeat-a
is the same, and the DEF of the two ``3_3`` databases differs only in the
order of the members of the groups ``west_mouth`` and ``east_mouth``. The
legalization of ``3_5`` then parts: total displacement 5,970.6 µm against
5,970.8 µm, and the diff of the two DEFs runs to 37,463 lines. The fence script
sorted the fenced cells as object handles, whose text follows their
addresses in memory, and the detailed placer takes a fence's cells in the
order of its group. From ``84309b8`` the script sorts them by instance
name. Runs place-repeat-b and place-repeat-c then gave the same database at
every placement step, and the same clock tree (``4_1_cts``,
``25dc62af9e0e``) and global route (``5_1_grt``, ``5afb2d7b1d70``) from it.
Run release-8, ``make signoff`` at ``84309b8`` in a clean clone with an
empty build folder (run record make signoff over both steppings, section
Run release-8), built the tile and its views again, bit for bit as
release-7's, and from them the same top synthesis, floorplan and placement
(``3_5_place_dp``, ``566326143e2e``) and clock tree (``4_1_cts``,
``25dc62af9e0e``) as place-repeat-b. Its global route database differs in
its bytes (``f8986ed37eb2``) but writes the same DEF and the same route
guides as place-repeat-b's, and the two logs differ only in run times and
in the paths of the build folders. Detailed routing, the route repair and
the ECO of the top were not run twice; the tile, whose flow has no such
fence, repeats through all of them (runs release-4 to release-7).

The top of ``84309b8`` is a new placement, so its figures are not those of
release-7: its clock tree stage ends at worst setup +41.7 ps and hold
+8.7 ps on the flow's estimate (release-7: +38.3 ps and +9.8 ps).
