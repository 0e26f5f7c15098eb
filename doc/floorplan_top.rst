Taffeta-FEP top floorplan note
==============================

The top ``fep_engine`` is a 4:3 die with the four tiles in its corners and a
vertical spine between the west and east pairs. A horizontal channel runs
between the upper and lower pairs on both sides of the spine. Each tile is
turned so that its pin corner faces the centre of the spine, where dispatch,
the sweep and the table port meet the tiles. The pair link enters at the west
mouth of the channel, the Bennett stream and the decisions leave from the east
mouth, the register port sits on the south edge of the spine and the clock,
reset and scan pins on its north edge. The four frame banks stand at the two
ends of the spine.

The flow reads the tile's side from the tile's LEF, finds tiles and banks by
master name and ports by name pattern, and places nothing from a list of
instances. The scripts are in ``flow/fep_engine``, and ``make engine-place``
runs them.

Outline
-------

For a tile of side ``T`` and a channel of height ``c`` the die is

- ``H = 2T + c`` high,
- ``W = 4H/3`` wide,
- with a spine ``S = W - 2T = (2T + 4c)/3`` wide.

The specification allows a channel of at most 10 µm. We take the widest
channel up to 10 µm that puts every pin of the mirrored row of tiles on its
track (see Tile pins and tracks), and the floorplan stops if there is none
within 0.2 µm of 10 µm. The
tiles touch the die edges, and the core starts one row above the die's south
edge and ends one row below its north edge. A rail on the die edge itself
loses all its vias (PDN-0195), and the cells of that row would hang on an
unconnected VSS rail.

.. list-table::
   :header-rows: 1

   * - figure
     - formula
     - placed database (µm)
   * - tile side ``T``
     - tile LEF
     - 116.370
   * - channel ``c``
     - at most 10, on track
     - 9.972
   * - die height ``H``
     - ``2T + c``
     - 242.712
   * - die width ``W``
     - ``4H/3``
     - 323.616
   * - spine width ``S``
     - ``W - 2T``
     - 90.876

The figures follow the tile whenever its views are written again.

Placement of units
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - place
     - orientation
   * - tiles, in order of instance name
     - south-west, south-east, north-west, north-east corners
     - chosen from the tile's pin corner
   * - frame banks ``fakeram_256x64``, in order of instance name
     - south-west, south-east, north-west, north-east ends of the spine, 2 µm
       from the tile, against the die edge
     - MY on the west side and R0 on the east, pins toward the spine's axis
   * - pair receiver, credit flop and their port buffers
     - fence at the west mouth, from the die edge about 9 µm into the channel
     -
   * - east output registers, ready logic and their port buffers
     - fence at the east mouth, about 13 µm deep
     -
   * - channel registers, queue, dispatch, sweep, Metropolis, drain, register
       port
     - spine and channels, by the placer
     -

The tile's pins lie on one edge near one corner. The script finds that corner
from the pins' mean position and mirrors each tile so that the corner lands
next to the spine and the channel. The tile of this database has its pins on
the east edge near the north corner, so the lower tiles are R0 (west) and MY
(east), and the upper tiles MX and R180.

The banks stand at the ends of the spine, because its middle carries the
wiring of four tile pin groups into dispatch and the sweep. A bank's read data
is registered beside it, and its address and write data come from the
Coulomb read-add-write, the sweep and the drain in the middle of the spine.
These are the top's worst register paths at placement. Between the two banks
at each end remain 53.4 µm of rows for the register port (south) and the
clock and scan logic (north).

The west link keeps 35% of the cycle inside. The receiver registers every
word at the mouth, within a few µm of the pins, and a second register carries
it along the channel to the queue. The fence holds exactly the registers that
the link's inputs reach and the register that drives ``pair_credit``. At the
east mouth it holds the registers that drive ``axis_*`` and ``dec_*`` and
everything that ``axis_tready`` and ``dec_ready`` reach (pointers, valid flags
and the queue's clock gates). Each fence is sized to fill its rows to half.
The port buffers are inserted before the fences are drawn, so they sit inside
them, and they are held until global placement has finished, since
timing-driven placement starts by removing buffers.

Pins
----

Pins stand on every other track, with the layers taking turns, centred on
their segment.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (µm)
     - room (µm)
   * - west, channel mouth
     - ``pair_*``
     - 82
     - M4 (41), M6 (41)
     - 5.1
     - 10
   * - east, channel mouth
     - ``axis_*``, ``dec_*``
     - 101
     - M4 (51), M6 (50)
     - 6.3
     - 10
   * - south, spine
     - ``reg_*``
     - 86
     - M5
     - 8.2
     - 53.4 between the banks
   * - north, spine
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 45
     - M5
     - 4.2
     - 53.4 between the banks

On M4 every other track is 0.096 µm, on M6 0.128 µm and on M5 0.096 µm, so
the east mouth, the fullest, uses two thirds of its channel.

Tile pins and tracks
--------------------

M4 and M6 allow wires only on their tracks (RIGHTWAYONGRIDONLY), and so a
tile pin must land on a track of the top. Both levels draw their tracks from
one shared file. It keeps the platform's grid but starts the M6 tracks at
0.012 µm, as M4, instead of 0.016 µm. A tile that is not mirrored in y then
keeps its pins on the top's tracks wherever it stands on the 0.192 µm grid.
A tile that is mirrored in y, with its top edge at ``y``, has all its M4 and
M6 pins on track when ``y ≡ 0.024 µm`` modulo 0.192 µm. With the platform's
M6 offset the conditions for the two layers never hold together.

The tile's pins sit at the north end of its east edge, so the lower row is not
mirrored and the upper row is. The top edge of the upper row is the die's
north edge ``2T + c``, which the channel sets. At ``T`` = 116.37 µm the
channel of 9.972 µm puts it on track.

The floorplan stops when the upper row cannot be put on track within 0.2 µm
of the 10 µm channel, and again when any tile pin is off track after the tiles
are placed. In the placed database all 338 pins of each of the four tiles are
on track.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (µm)
     - pitch (µm)
     - extent
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
     - spine and channels
   * - M5
     - vertical straps, VDD and VSS 0.072 µm apart
     - 0.12
     - 5.4
     - spine and channels
   * - M6
     - horizontal straps, 0.096 µm apart
     - 0.288
     - 5.4
     - spine and channels
   * - M7
     - vertical straps, 0.448 µm apart
     - 0.544
     - 5.4
     - whole die
   * - M8
     - horizontal straps, 1.2 µm apart
     - 2.0
     - 10.8
     - whole die
   * - M9
     - vertical straps, 1.2 µm apart
     - 2.0
     - 10.8
     - whole die

The tiles block M1 to M6, so the rails and the M5 and M6 straps stop at their
edges, while M7 to M9 cross the whole die. A macro grid on each tile joins its
M6 supply pins to the M7 straps above them, 451 to 495 via arrays a tile. The
banks carry their rails on M4 under the M5 straps, and a macro grid adds the
M4 to M5 vias. Where an M5 strap lies only partly over a bank's edge, pdngen
leaves that crossing without a via (PDN-0110), and the neighbouring straps
carry the current.

The V6 cuts stand at a pitch of 0.078 µm and the V8 cuts at 0.114 µm, which
keeps the 45 nm between V6 cuts of 32 nm and the 57 nm between V8 cuts of
40 nm that the deck asks for. pdngen's default pitch is closer, and the flow's
own checks do not see it. After placement ``global_connect`` ties the port and repair
buffers to the grid, and the flow stops if any supply pin stays open.

The top's share of the static drop is 2.0%, from the bumps on M9 to the tile
pins and the spine's cells. The first grid had M7 at a 10.8 µm pitch and M8
and M9 at 1.6 µm every 21.6 µm, and the routed top dropped 3.1% at the centre
of the north-east tile. Each tile's 26 mW is drawn in the analysis at the
centre of each of its M6 pins, so the current leaves every M6 pin at one point
and runs along it to the nearest M7 strap. Halving one layer's resistance at
a time showed where the drop lay: M6 5.3 mV, M8 3.1 mV, M9 2.9 mV, M7 1.0 mV,
and the vias less than 0.2 mV. M7 carries 0.1% of the top's signal routing, so
its straps are now twice as dense, and M8 and M9 are 2.0 µm wide (their
widest) at half the pitch. On the placed top that takes the worst VSS drop
from 21.8 mV to 9.3 mV (1.3%), and sign-off of the routed top (run
top-route-repair) gave 1.29% on VSS and 1.07% on VDD. The bump columns still lie over straps of
their own rail, so the feed points are unchanged. The runs and their figures
are in the run record Top static drop.

Placement result
----------------

Figures are from global and detailed placement at the slow corner, with
estimated wires and ideal clocks. They rest on the tile's timing models from
its placed database and on the banks' typical Liberty, derated by 10%, so
they are estimates.

The table compares the run with the tile's pins at the south, before the
chains were stitched, to the current run with the pins at the north and the
chains stitched.

.. list-table::
   :header-rows: 1

   * - figure
     - pins south
     - pins north
   * - standard cells of the top (taps aside, port and repair buffers in)
     - 26,693
     - 26,674
   * - their area
     - 3,871 µm²
     - 3,872 µm²
   * - WNS, TNS with ``scan_en`` free, as the flow times it
     - +8 ps, 0
     - -13.8 ps, -591 ps
   * - worst slack, TNS with ``scan_en`` at 0, as ``func`` is signed off
     - +28 ps, 0
     - +50.5 ps, 0
   * - pair link input, ``pair_credit``
     - +290 ps, +253 ps
     - +291 ps, +251 ps
   * - east outputs, east ready inputs
     - +433 ps, +398 ps
     - +426 ps, +397 ps
   * - global routing overflow
     - 0, with at most 22% of M3 in use
     - not run

With ``scan_en`` free the worst paths run from the ``scan_en`` pin, which has
half the cycle outside, through a buffer tree to the scan enables of the
sweep. In the current run 71 of these endpoints miss by up to 13.8 ps. The
placement step has no timing repair, so they are left to the repair after the
clock tree. They do not exist in ``func``, where ``scan_en`` is 0, and in
``shift`` the clock runs at 100 MHz.

In ``func`` the worst path now runs from ``rst_n`` to the reset pin of a
tile (+50.5 ps). The tile's reset pin moved to the north end of its edge, on
the side of the channel.

We save the placed top as ``build/fep_engine/fep_engine_place.png`` with
``make engine-image``.
