Flat timing across the levels
=============================

Sign-off times the top with the tile's Liberty views, so it never sees the
paths inside a tile, and it leaves flat timing to the project. Our flat run
links the top's final netlist to the tile's final netlist, so that each of the
four copies (``g_tile[0].u_tile`` to ``g_tile[3].u_tile``) is timed by its own
cells and wires. It runs in OpenSTA (``sta``), one session for each mode and
corner, because a session with several corners mixes their clock latencies.

Each session reads:

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - Liberty
     - the tile flow's ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` from ORFS
       (SS or FF of LVT, RVT and SLVT, and the three SRAM macros)
   * - netlists
     - ``build/signoff/fep_tile/layout/final.v``, then
       ``build/signoff/fep_engine/layout/final.v``, linked as ``fep_engine``
   * - parasitics of the top
     - ``build/signoff/fep_engine/parasitics/SS.spef`` or ``FF.spef``
   * - parasitics of each copy
     - ``build/signoff/fep_tile/parasitics/SS.spef`` or ``FF.spef``, read
       with ``-path`` at each copy
   * - constraints
     - ``constraints/fep_engine_func.sdc`` or ``fep_engine_shift.sdc``,
       after ``set ::clock_tree_built 1``, with clocks propagated
   * - hierarchical figures
     - ``build/signoff/fep_engine/report.json``

We read the netlists that sign-off wrote beside its own extraction, not the
flow's ``6_final.v``, so that the netlist and the SPEF come from one export.

A session fails on negative setup or hold slack, on a loaded driver without
parasitics, on any line from the tools that the script does not expect, and
on a missing input, an unreadable report or a time-out of one hour. Two kinds
of line are expected. Taps and fillers in a netlist become black boxes, and
OpenSTA finds no common period between ``clk`` and ``reg_clk``, whose paths
are bounded by ``set_max_delay``. Drivers that reach no load (the clock tree's
dummy loads, unused input bits) are counted apart.

Each session prints its figures beside sign-off's figures for the top
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``) with the
difference, and the worst setup and hold path through the inputs and the
outputs of every copy.

Running it
----------

::

   make flat-timing              # func and shift at SS and FF, logs in build/flat
   make flat-timing-fault        # the two fault runs below
   make flat-timing-eco          # the same on the second stepping, logs in build/flat-eco
   make flat-timing-eco-fault    # its fault run (section Second stepping)
   make flat-timing-scan-en      # paths from scan_en, first stepping (section Scan enable)
   make flat-timing-scan-en-eco  # the same on the second stepping
   make flat-timing-scan-en-fault

The top ``Makefile`` must include ``scripts/flat.mk`` for these targets. The
fragment also runs alone with ``make -f scripts/flat.mk``.

Inputs as sign-off writes them
------------------------------

Two of sign-off's files cannot be read as they are, and the first tile run
showed both.

- Sign-off's SPEF has the divider ``|``, because the flat names of a final
  netlist hold slashes. OpenSTA stores such a name from Verilog with the slash
  escaped, so with ``|`` none of the names matched::

     Warning 1648: build/signoff/fep_tile/parasitics/SS.spef line 107057, instance u_upper/last_data\[29\]$_DFF_P_:SI not found.

  That run had 258,154 such lines and 31,165 unannotated drivers.
  ``scripts/flat_spef.awk`` rewrites each file into ``build/flat/spef`` with
  the divider ``/`` and every slash in a name escaped, and fails on a ``|``
  in a name. The data is unchanged.
- The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their
  falling ``CLK`` to ``GCLK`` arc. With it, OpenSTA loses gated clocks in the
  shift mode and times no path from the registers behind them (for example
  ``u_window/pair_a_low[8]$_DFF_P_``). Sign-off reads its
  own copies of the SEQ files without that line (30 lines at each corner).
  The script writes the same copies into ``build/flat/lib``, and they are
  byte for byte those of sign-off.

The tile's shift mode showed the second. With the kit's files our worst hold
slack at SS was 32.3 ps, and the path that sign-off found worst (17.9 ps, into
``u_tables/window_row[18]$_DFF_P_/SI``) was not timed at all. With the copies
it is 17.9 ps.

The port budgets count from the register nearest the mean clock arrival.
Sign-off's run of the top takes that mean over the top's own registers, since
the tiles are macros there. Here it also takes in the registers inside the
tiles. The tree is built to give both the same arrival, so the two references
should lie close, and each session prints the register that it took.

Results
-------

The top has no final netlist and no sign-off run, so the check has not run on
the whole design. ``make flat-timing`` fails at its first session until they
exist, because its inputs are missing::

   func SS  FLAT TIMING FAIL: build/signoff/fep_engine/layout/final.v cannot be read

The tile reached its final database and its sign-off run started while we
waited. We ran the script on the tile alone, from sign-off's ``final.v`` and
SPEF against the tile's own constraints, and compared it with sign-off's own
path tables for the tile (``timing/MODE/CORNER/sta.tsv``), since its
``report.json`` was not written yet. Sign-off extracts one set of RC for
ASAP7, so the SS and FF files are the same.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, flat (ps)
     - setup, sign-off (ps)
     - hold, flat (ps)
     - hold, sign-off (ps)
     - session time
   * - ``func``
     - SS
     - 60.8
     - 61.2
     - 17.9
     - 17.9
     - 26 s
   * - ``func``
     - FF
     - 193.8
     - 193.8
     - 6.4
     - 6.4
     - 25 s
   * - ``shift``
     - SS
     - 4,647.0
     - 4,646.6
     - 17.9
     - 17.9
     - 24 s
   * - ``shift``
     - FF
     - 4,814.2
     - 4,814.2
     - 6.4
     - 6.4
     - 27 s

Every session passes with no unannotated driver and no unread line, and 325
drivers reach no load (the tree's dummy loads). The flow's own ``6_final.v``
and ``6_final.spef`` give the same figures in the functional mode.

To try the script on the whole top we wrote netlists and SPEF (estimated from
placement with the kit's ``setRC.tcl``) from the tile's clock tree database
and the top's placed database into ``build/flat/try``, and pointed the make
targets at them. These figures try the script only. The top had no clock tree
yet, so its slack means nothing, and estimated parasitics are no extraction.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - unannotated drivers
     - unread lines
     - result
     - session time
   * - top with four copies, ``func``, SS
     - -4,550.3
     - -3,612.5
     - 5
     - 5
     - fail
     - 156 s
   * - top with four copies, ``shift``, FF
     - -6,431.6
     - -793.3
     - 5
     - 5
     - fail
     - 48 s

OpenSTA joins the two SPEF files at the tile pins. On the net from the top's
buffer ``place6222`` to ``g_tile[0].u_tile/hold4319``, the buffer drives
0.51 fF with no parasitics, 1.84 fF with the top's SPEF alone and 2.97 fF with
both, so the wire inside the tile (about 1.1 fF) is added to the top's wire.
A session of the whole top takes about 2 GB. The four tile SPEF files were
read at their copies without a message, and the port budgets of ``clk``
counted from a register inside ``g_tile[0].u_tile``.

Scan port nets of the top
-------------------------

The five unannotated drivers and five unread lines of the top come from its
database, not from the script::

   Warning 1655: build/flat/try/top.spef line 42874, scan_in[18] not connected to net input_scan_18.
   unannotated: scan_in[16]
   ...
   unannotated: scan_in[20]

The top's scan step moves each of its own scan ports (16 to 20) to a new net
behind a port buffer, and the chain keeps the old net, which is still named
``scan_in[N]`` or ``scan_out[N]``. In the database the port is on
``input_scan_N`` and the net ``scan_in[N]`` joins the buffer's output to the
chain. A Verilog netlist names a port's net after the port, so the netlist
written from this database joins port ``scan_in[N]`` to the buffer's output
and leaves the buffer's input open. The SPEF, written from the database, then
disagrees with the netlist. The chain net should be renamed when the port
moves. Until then every flat session of the top fails on these lines, and a
netlist written from the top's database is wrong at those ports.

Fault runs
----------

``make flat-timing-fault`` runs the functional mode at FF twice, and passes
only when each session fails on the row that its fault plants:

- a copy of the top's functional constraints with hold uncertainty raised
  from 5 ps to 500 ps must fail on ``hold WNS``;
- a copy of the tile's SPEF without its first net that has a load must fail
  on ``unannotated drivers``.

On the inputs of ``build/flat/try`` both sessions of the top fail as they
must, and the dropped net raised the unannotated drivers from 5 to 9, one in
each copy. The top fails there without a fault as well, so we also planted
both faults in the tile alone at FF from sign-off's files, where it passes
without them:

.. list-table::
   :header-rows: 1

   * - input
     - hold WNS (ps)
     - unannotated drivers
     - result
   * - tile alone, as signed off
     - 6.4
     - 0
     - pass
   * - hold uncertainty 500 ps
     - -488.6
     - 0
     - fail on hold WNS
   * - first loaded net dropped from the SPEF
     - 6.4
     - 1 (``tile_idle$_SDFF_PN0_/QN``)
     - fail on unannotated drivers

Across both levels
------------------

``make flat-timing`` ran on the sign-off files of run tile-route-freeze and
run top-route-reset: both final netlists, both levels' SPEF, every mode at
SS and FF. Each session took 70 to 80 s. Every tile boundary path passes
(the least margin is 31.8 ps, hold from a tile's table output into the
sweep's scale register), but the whole design does not:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS flat / sign-off (ps)
     - hold WNS flat / sign-off (ps)
     - worst endpoint
   * - func, SS
     - -12.2 / +4.0
     - -6.8 / +13.2
     - ``scan_out[16]`` (setup), ``u_frames/g_bank[2].read_data[22]/SI`` (hold)
   * - shift, SS
     - +780.8 / +780.8
     - -6.8 / +13.2
     - as func
   * - func, FF
     - +243.2 / +223.5
     - -8.7 / -0.3
     - ``pin_rst_n/D`` from ``rst_n``, then ``read_data[22]/SI``,
       ``u_stream_out/count[0]/D``, ``u_dec_out/left/D``
   * - shift, FF
     - +943.5 / +943.5
     - -8.7 / -0.3
     - as func

Two causes stand out, and neither is settled yet:

- The port paths (``scan_out[16]``, ``rst_n`` into ``pin_rst_n``) count
  from the mean clock arrival, which in the flat run takes in the tiles'
  registers. Those arrive 37 to 66 ps before the spine's mean (``make
  check-clock-tree``), so the flat mean and the port budgets move by about
  40 ps.
- The hold misses inside the spine are paths that sign-off's run of the top
  finds above its worst hold slack (+13.2 ps at SS). There the tiles enter
  as their Liberty views, whose clock pin load is not the load of the
  tile's own tree, and that load sets the arrival of the spine's clock
  where the tree shares branches with the tiles' pins. This is a likely
  cause, not yet shown.

The script now also prints the five worst endpoints of each check, wherever
they lie. The top's hold repair works on estimated parasitics and the tile's
views, so a margin of 10 ps did not cover these paths.

Not run
-------

- ``make flat-timing-fault`` on sign-off's files of the top.

On run top-route-ports the flat figures follow sign-off's own closely: setup
-10.2 ps at SS in both, hold -10.1 ps flat against -8.3 ps at FF. Every
tile boundary path passes.

Cause of the hold gap
---------------------

We expanded the clock paths of the reference registers in both kinds of run
on the sign-off files of top-route-ports and tile-route-freeze (func mode,
flat sessions at SS and FF in sta, scratch script outside the repository).
The port budgets of ``clk`` count from the register nearest the mean clock
arrival. Sign-off of the top sees only the spine's registers and takes
``u_frames/g_bank[2].read_data[45]``. The flat run also sees the tiles'
14,812 registers, four fifths of all, and takes
``g_tile[0].u_tile/u_input/pair_replica[4]``.

.. list-table:: Mean clock arrival at the registers, flat
   :header-rows: 1

   * - registers
     - SS (ps)
     - FF (ps)
   * - spine (3,705)
     - 546.7
     - 324.3
   * - tiles (14,812)
     - 496.0
     - 304.5
   * - tiles 0 and 2
     - 511.3, 507.2
     - 316.1, 313.8
   * - tiles 1 and 3 (mirrored)
     - 482.3, 483.3
     - 293.5, 294.5
   * - sign-off's reference register
     - 558.3
     - 331.0
   * - flat reference register
     - 498.9
     - 309.2

So the tree reaches the tiles' registers 20 ps (FF) to 50 ps (SS) before the
spine's, where the architecture asks for one arrival, and the mirrored tiles
another 20 to 25 ps earlier. In the flat run the input budgets start 22 ps
earlier at FF, and the inputs into the spine's port registers (``rst_n``
into ``pin_rst_n``, the pair link into ``u_link_rx``, ``axis_tready`` into
``u_stream_out``) lose that much hold. That is the whole gap on these paths.
Clock reconvergence pessimism removal is on in both sessions (the path
reports carry the line), and the parasitics are sign-off's in both. The
tile's views give its clock pin 9.41 fF (slow) and 9.72 fF (fast), and its
extracted ``clk`` net holds 7.76 fF of wire ahead of two ``BUFx8`` inputs,
so the views carry the real load and are not the cause.

The right fix is in the tree: the tiles' clock pins should be reached later
by the difference, at both corners. That needs the top's tree and everything
after it again (about two and a half hours), and it is not done yet. The
fix made now is in the hold repair. The route repair of the top reads
``constraints/fep_engine_flat.sdc`` after the functional constraints, which
takes the ``clk`` inputs as changing 25 ps before the budget's start, so
their hold is repaired against the flat reference too. Sign-off reads the
functional constraints unchanged.

Second stepping
---------------

``make flat-timing-eco`` runs the same four sessions on the second
stepping's sign-off runs (``build/signoff/fep_tile-eco`` and
``build/signoff/fep_engine-eco``). Each mode's constraints are joined with
``constraints/fep_engine_eco.sdc`` under ``build/flat-eco/sdc``, in the
order in which the second stepping's sign-off configurations read them, so
the hold uncertainty is 10 ps. The target fails before any session when a
joined file does not set that uncertainty exactly once;
``make flat-timing-eco-fault`` drops the line from a copy of the ECO
constraints and must see that failure. The sessions themselves are the
first stepping's, whose fault runs are above. ``make project-checks`` runs
both targets.

The fault runs of the first stepping now write their SPEF under
``build/flat/fault/spef``: under ``make signoff``'s jobs they ran beside
``make flat-timing``, which rewrites ``build/flat/spef``.

Run by hand on release-4's build (commit ``fcae8dc``, ``make signoff`` in a
clean clone), with the targets of the commit that adds them; the first
stepping's sessions were run again in the same way to show that the joined
constraints leave them unchanged.

.. list-table:: Flat timing on release-4, worst slack in ps, flat against sign-off's run of the top
   :header-rows: 1

   * - stepping, corner
     - setup, func
     - hold, func and shift
   * - first, SS
     - +22.9 / +13.4
     - +14.1 / +14.1
   * - first, FF
     - +232.6 / +210.3
     - +1.5 / +4.1
   * - second, SS
     - +23.4 / +4.7
     - +20.4 / +21.5
   * - second, FF
     - +230.5 / +207.6
     - +1.1 / +7.1

Every session of both steppings passes with no unannotated driver and no
unread line; the fault runs fail on their planted faults. The second
stepping's worst hold at FF, +1.1 ps, is on the scan inputs of
``g_tile[0].u_tile`` (``u_sweep/read_addr[0]``, ``u_lower/add_valid``),
paths inside the tile. Sign-off's own run of the ECO'd tile gives
+4.4 ps as its worst hold at FF; in the flat session the tile's clock
arrives through the top's tree, and the 3.3 ps between the two figures is
not traced. The margin is thin but positive.

On release-5's build (commit ``2698ef7``, ``make signoff`` in a clean
clone), run by hand after the run with the targets of the commit that adds
them, every session of the second stepping passes again: setup +1.8 ps at
SS (sign-off +1.8 ps), hold +19.2 ps at SS and +0.9 ps at FF (sign-off
+7.4 ps); the fault run fails as it must. The first stepping's sessions ran
inside that run's own project checks: setup +1.0 ps at SS (sign-off
-3.4 ps, the top's miss), hold +1.4 ps at FF.

Scan enable
-----------

Neither mode's constraints time the paths from ``scan_en``: the functional
constraints hold it at 0, or leave it free with a setup false path, and the
shift constraints hold it at 1. ``make flat-timing-scan-en`` runs a flat
session at SS and at FF on the shift constraints followed by
``constraints/fep_engine_scan_en.sdc``, which removes that case analysis and
launches ``scan_en`` from a virtual clock of the shift period with no
latency: at the latest at its edge (input delay 0 for setup), at the
earliest one period after it (input delay 10 ns for hold), as the scan test
protocol of the specification (section Clocks, resets and modes) keeps it.
With ``FLAT_SCAN_EN=scan_en`` the session adds four rows: the worst setup
and hold slack of the paths from the port, the count of scan enable pins
(``SE`` of every flop and clock gate), and the count of those that no timed
path from the port reaches, which must be 0. It prints the worst setup and
hold path from the port in full. The ordinary rows of the session judge the
whole design in shift mode with ``scan_en`` free. The second stepping's
sessions (``make flat-timing-scan-en-eco``) also read its 10 ps hold
uncertainty.

``make flat-timing-scan-en-fault`` runs two sessions at SS that must fail
on their own rows: ``scan_en`` changing 8 ns after the edge, so 2 ns before
the next (``scan_en setup WNS`` -790.7 ps, FAIL), and a false path from
``scan_en`` to one scan enable pin (``scan enables untimed`` 1, naming
``core_rst_n$_DFF_P_/SE``, FAIL). Both failed as they must.

Run by hand on release-4's build (commit ``fcae8dc``) with the targets of
the commit that adds them:

.. list-table:: Paths from scan_en on release-4, flat, ps
   :header-rows: 1

   * - stepping, corner
     - setup slack
     - hold slack
     - scan enables reached
   * - first, SS
     - +7,209.3
     - +9,627.4
     - 18,744 of 18,744
   * - first, FF
     - +8,423.1
     - +9,739.9
     - 18,744 of 18,744
   * - second, SS
     - +7,192.7
     - +9,642.5
     - 18,744 of 18,744
   * - second, FF
     - +8,409.8
     - +9,744.8
     - 18,744 of 18,744

On release-5's build, run by hand the same way, every session passes
again: setup slack +7.20 ns at SS and +8.42 ns at FF in both steppings,
hold +9.6 ns or more, all 18,744 enables reached; both fault runs fail as
they must.

Every session passes with no unread line. The worst setup path at SS runs
from the port through the top's buffers (1.14 ns at the last of them,
before the tile pin) and the tile's scan enable tree to the clock gate
``g_tile[0].u_tile/u_lower/u_write_gate/u_icg``, where it arrives at
3.05 ns against a required time of 10.26 ns: about a third of the shift
period. The specification's earlier figure, from one timing by hand, was
about 3.0 ns. The path passes about 50 buffers, whose names show where they
come from: placement buffering (``place*``), the transition repair
(``load_slew*``, ``wire*``) and hold buffers (``hold*``), since the flow
handles ``scan_en`` as an ordinary net of high fanout.

Run release-7
-------------

In run release-7 (``make signoff`` at ``a05484d`` in a clean clone,
runs/make_signoff.rst) every session of both steppings passed inside the
run's ``make project-checks``, and each fault run failed as it must. From
the run's log, flat against the top's own sign-off run:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS, flat (own run)
     - hold WNS, flat (own run)
   * - first stepping, func, SS
     - +9.3 ps (+26.5 ps)
     - +22.3 ps (+22.3 ps)
   * - first stepping, func, FF
     - +234.5 ps (+213.1 ps)
     - +1.4 ps (+7.6 ps)
   * - second stepping, func, SS
     - +10.7 ps (+11.6 ps)
     - +17.7 ps (+17.7 ps)
   * - second stepping, func, FF
     - +232.6 ps (+212.6 ps)
     - +0.8 ps (+7.8 ps)
   * - first stepping, shift, SS and FF
     - +665.1 ps (SS)
     - +1.4 ps (FF)
   * - second stepping, shift, SS and FF
     - +671.8 ps (SS)
     - +0.8 ps (FF)
   * - ``scan_en`` by the scan test protocol, SS
     - +7,197.4 ps, 18,744 enables, none untimed
     -

Hold at FF is 6.2 ps and 7.0 ps worse flat than in the top's own run, at
the top of the 4 to 6 ps range seen before; both stay positive. The first
stepping's worst setup at SS flat is the output ``scan_out[17]``
(+9.3 ps), which the top's own run gives +57.2 ps: flat, the port budgets
of ``clk`` count from a tile register
(``g_tile[0].u_tile/u_window/u_recip/g_exponent[3].exponent[10]``), the
one nearest the mean arrival over both levels' registers, and not from
the top's own. The frame bank's write data, the worst path of the top's
own run, reads +25.5 ps flat against +26.5 ps.

Run release-8
-------------

In run release-8 (``make signoff`` at ``84309b8`` in a clean clone; run
record make signoff over both steppings, section Run release-8) every
session of both steppings passed inside the run's ``make project-checks``,
and each fault run failed as it must. From the run's log, flat against the
top's own sign-off run:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS, flat (own run)
     - hold WNS, flat (own run)
   * - first stepping, func, SS
     - +16.8 ps (+16.8 ps)
     - +24.2 ps (+26.3 ps)
   * - first stepping, func, FF
     - +237.1 ps (+215.6 ps)
     - +1.3 ps (+6.5 ps)
   * - second stepping, func, SS
     - +10.8 ps (+10.8 ps)
     - +16.8 ps (+16.8 ps)
   * - second stepping, func, FF
     - +238.0 ps (+215.7 ps)
     - +0.8 ps (+5.0 ps)
   * - first stepping, shift, SS and FF
     - +660.6 ps (SS)
     - +1.3 ps (FF)
   * - second stepping, shift, SS and FF
     - +664.7 ps (SS)
     - +0.8 ps (FF)
   * - ``scan_en`` by the scan test protocol, SS
     - +7,194.7 ps (first), +7,231.4 ps (second), 18,744 enables, none
       untimed
     -

The worst hold at FF lies inside ``g_tile[0]`` in both steppings, on scan
inputs (``u_lower/zero_count[4]`` SI, +1.3 ps; ``u_sweep/read_addr[0]`` SI,
+0.8 ps), 5.2 ps and 4.2 ps under the top's own run, within the 4 to 6 ps
seen before. Flat setup at SS equals the top's own figure in both
steppings: the port budgets of ``clk`` count from a tile register in each
(``g_tile[1].u_tile/u_result/energy[14]`` and
``g_tile[0].u_tile/u_window/g_k[12].exponent[9]``), and the nearest output
in the first stepping, ``scan_out[16]``, reads +26.3 ps flat, 9.5 ps above
the worst path (in release-7, ``scan_out[17]`` was the worst flat path).
