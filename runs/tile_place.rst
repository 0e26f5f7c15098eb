Tile through placement
======================

These runs took ``fep_tile`` through synthesis, floorplan and placement with
timing repair at 1.176 ns, slow corner, ideal clocks, scan flops swapped in
and placement parasitics. No clock tree, hold repair or routing was run.

Threshold mix at synthesis
--------------------------

The first synthesis mapped to LVT, RVT and SLVT at once, as the flow's notes
suggest for ASAP7 datapaths. ABC then took SLVT wherever it was fastest, and
45% of the cells were SLVT, against the specification's 35%. Synthesis now
maps to LVT and RVT only, and repair after placement may use SLVT where a
path needs it. The placed tile then holds 0.1% SLVT with no setup violation,
so the datapath needs no SLVT at this period.

Constant register
-----------------

One floorplan run stopped on an unconstrained endpoint inside the reciprocal
(``u_recip/u_first/estimate_1[17]``), a register that holds the constant
leading one of the seed. Hierarchical synthesis kept it as a flop with no
timing arc. ``SYNTH_OPT_HIER = 1`` lets Yosys propagate the constant, and the
check has passed since. The RTL still holds that register, which serves no
function, and should drop it.

Significand width
-----------------

The first placement at ``SIG_W`` = 18 counted 32,349 cells a tile, and the
top's own logic synthesized to 26,031, about 155,000 in all against the
planned 123,000. ``SIG_W`` = 16 is the nearest that the accepted range
allows. The tile was synthesized again at 16, its core re-derived from the
same area table (Taffeta-FEP floorplan note), and placed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``SIG_W`` = 18
     - ``SIG_W`` = 16
   * - synthesized cells
     - 33,066
     - 28,865
   * - flops
     - 3,980
     - 3,762
   * - die side (µm)
     - 120.96
     - 116.37
   * - placed cells
     - 32,349
     - 27,971
   * - placed cell area (µm²)
     - 4,522
     - 3,976
   * - utilization at placement
     - 51.4%
     - 51.4%
   * - WNS before repair (ps)
     - -30.9
     - -10.6
   * - WNS and TNS after repair
     - 0, 0
     - 0, 0
   * - SLVT share
     - 0.1%
     - 0.08%

The repair log of the run at 16 (``3_5_place_dp.log``)::

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -10.641 | -3210.6 | -271.7 | 336 | u_tables/cfg_rdata\[21\]$_DFF_P_/SE
   8* |  0 |  7 | 0 | 0 | 0 | +0.0% |  12.112 | -3200.0 |    0.0 | 336 | ...
   tns max 0.00
   wns max 0.00

The worst endpoints left are the test enables of clock gates and scan flops,
reached from ``scan_en`` at its 800 ps budget (+41 ps). The worst functional
path is the window row to ``red_scale_up`` at +290 ps, and the worst
register-to-register path lies in the squaring after the second Newton step.

Not checked
-----------

Hold, the clock tree, routing, IR drop and extracted timing were not run.
The macro Liberty is typical only and derated by 10%, so these slacks are
estimates.
