Second stepping: hold and transition ECO
=======================================

The second stepping takes the first stepping's routed databases and meets
the statement of work's ECO targets: hold uncertainty 10 ps at SS and FF for
both clocks and both modes, setup uncertainty unchanged at 35 ps, and 130 ps
on every data net. Clock tree, macros, pins and outlines stay as they are,
and one ECO of the tile serves all four copies.

The stage is ``flow/common/eco.tcl`` (flow variant ``eco``), the same stage
that makes the top's route repair in the first stepping
(runs/top_closure.rst). It reads the level's functional constraints and
``constraints/fep_tile_eco.sdc`` or ``constraints/fep_engine_eco.sdc``,
which add the 10 ps hold uncertainty and a 130 ps transition limit on data
paths. The design-wide limit of the base constraints, 180 ps, stays on the
clock nets, whose tree is frozen.

What the stage does
-------------------

- Extracts the start database in a session of its own and reads that one
  extraction at both corners, before and after the constraints.
- Marks the clock nets and clock buffers dont_touch. Clock gates stay free,
  since a dont_touch gate also bars buffers on its enable.
- Repairs transitions with ``repair_design`` against the data bar, which it
  sets design-wide for the repair only, because ``repair_design`` reads no
  data-path limit. It judges nets by extraction and changed nets by
  placement estimate; without a parasitics source set it had used wire load
  and repaired nothing.
- Gives every output port at least a ``BUFx3``, and sizes up any buffer still
  driving a net over 117 ps (the bar less a 10% margin).
- Repairs hold and setup with ``repair_timing`` to margins of 5 and 10 ps,
  without gate cloning.
- Legalizes with every unchanged cell locked, routes every signal net again
  from its guides, and fills.

Tile
----

.. list-table:: ``fep_tile``, first stepping (start) against the second
   :header-rows: 1

   * - figure
     - start
     - second stepping
   * - setup, func, SS
     - +61.4 ps (flow)
     - see below
   * - hold, func, FF, 10 ps uncertainty
     - +0.5 ps (flow)
     - see below
   * - worst data-net transition, SS
     - 141.0 ps, 5 nets over 130 ps
     - see below
   * - cells added, moved
     -
     - see below

Attempts on the tile:

1. Route from the start database's wires. The router stopped at a pin
   without an access point (DRT-1231) and, once that net was routed again,
   ran 64 passes at 350 markers, mostly between the clock tree's
   double-spaced wires and the rails. Stopped.
2. Every signal net routed again from its guides: clean route, 92 hold
   buffers, 37 transition buffers, 3 output buffers sized up, frozen logic,
   clock tree, pins, pin order and outline unchanged. Sign-off failed one
   item, the transition of ``red_scale_low[10]`` at 136.4 ps (SS), an
   output that the new route had lengthened; hold at FF +3.9 ps.
3. As 2, with the 10% margin on the sizing of buffers and every output port
   at ``BUFx3`` or more.

Top
---

The top's ECO starts from the first stepping's repaired top and reads the
tile's ECO views.

Not run
-------
