# Taffeta-FEP

Taffeta-FEP is the λ-window free-energy engine of a molecular-dynamics
accelerator that runs Hamiltonian replica exchange. It takes ligand pairs on
an 80-bit credit link, evaluates the soft-core Lennard-Jones energy of each
pair at its replica's own window and both neighbor windows in four tile
partitions, sums the energy differences per replica over an exchange
interval, adds the Coulomb term, decides neighbor exchanges by the Metropolis
rule, and streams the interval sums for Bennett analysis. It is built in
ASAP7 at 850 MHz as two levels: the tile `fep_tile`, hardened and placed four
times, and the top `fep_engine`.

<img src="doc/images/fep_engine_route.png" width="360" alt="fep_engine after routing">

`fep_engine` after detailed routing (run top-route-ports): the four tiles in the corners, the
spine between them with the frame banks at its ends, and the pair link and
the output links crossing the west and east channels. The routed tile is in
[doc/images/fep_tile_route.png](doc/images/fep_tile_route.png).

**Not signed off.** `make signoff` has run from a clean clone. `fep_tile`
is **SIGNOFF PASS** (27 checks), rebuilt bit for bit. `fep_engine` is
SIGNOFF FAIL (23 checks passed): its route repair dropped the router's
patches, which fails routing, DRC and LVS, and hold misses by 0.4 ps. The
fix is committed (`d0c40f2`) and has not run yet. The top's IR drop now
passes at 1.29% against 2.0%. RTL freeze is declared at commit `1bf0e12`.

## Targets and results

Figures come from the runs named in [runs/](runs/runs.csv). Tile figures are
from the full `signoff` run on the layout of commit `1bf0e12` (run
tile-route-freeze, [runs/tile_cts.rst](runs/tile_cts.rst)), with the bench
of commit `362c373`; `make signoff` at commit `0a768a1` rebuilt it
identically and passed again. Top figures are from the full `signoff` run
of `make signoff` on the layout of commit `0a768a1` (run top-route-repair),
except where another run is named ([runs/top_route.rst](runs/top_route.rst)).
All top runs have the RTL of `1bf0e12`. The SRAMs have typical-only Liberty
with a 10% derate, so every timing figure through them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | testbench `+test=workload` (`make function`) |
| interval end | at most 320 cycles | 246 | testbench `+test=workload` |
| credit latency outside backpressure | at most 5 cycles | 5 | testbench, every word |
| bench, gate-level runs | every run passes | pass on RTL, synthesized and final netlists of both levels | tile-route-freeze, top-route-repair |
| coverage | 90% of lines and branches | 100% and 100% (tile), 99.8% and 99.7% (top) | tile-route-freeze, top-route-repair |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30 and 20 of 20 (tile), 29 of 30 and 19 of 20 (top) | tile-route-freeze, top-route-repair, [runs/mutants.rst](runs/mutants.rst) |
| tile setup, SS, 1.176 ns | no negative slack | +60.8 ps | tile-route-freeze |
| tile hold, SS and FF | no negative slack | +24.2 ps (SS), +5.5 ps (FF) | tile-route-freeze |
| tile transition | at most 180 ps | worst 141 ps | tile-route-freeze |
| tile outline | square, 54% | 116.37 µm square, 53.7% | tile-route-freeze |
| tile IR drop | 1.0% (the tile's share of 3%) | 0.92% | tile-route-freeze |
| tile DRC, LVS, RTL comparison | clean, every register proved | clean, 3,735 of 3,735 | tile-route-freeze |
| top setup, SS | no negative slack | +14.9 ps (-10.2 ps in top-route-ports) | top-route-repair |
| top hold, FF | no negative slack | **-0.4 ps** at 1 scan link of the link receiver (-8.3 ps in top-route-ports) | top-route-repair, open |
| top clock transition, TT | at most 60 ps | pass (81.7 ps at 1 pin in top-route-ports) | top-route-repair |
| top IR drop | 2.0% (the top's share of 3%) | 1.29% (VSS), 1.07% (VDD); 3.10% before the grid change, [runs/top_ir.rst](runs/top_ir.rst) | top-route-repair |
| top DRC, LVS, routing | clean | **19,796 router markers, 27,786 DRC markers, 5 wires missing from the GDS**, from dropped router patches; clean in top-route-ports | top-route-repair, open |
| top RTL comparison | every register proved | 3,714 of 3,714 | top-route-repair |
| top outline | 4:3, channel at most 10 µm | 323.616 x 242.712 µm, channel 9.972 µm | `make check-outline` on top-route-repair |
| flat timing across both levels | no negative slack, both modes, SS and FF | setup passes; **hold -10.8 ps** (FF) at 5 of the top's own registers, against the top's own -0.4 ps; every tile boundary path passes | top-route-repair, [runs/top_route.rst](runs/top_route.rst) |
| total IR drop | 3% per rail | 1.99% (VDD), 2.11% (VSS) | `make check-ir-total` on tile-route-freeze and top-route-repair |
| SLVT share | at most 35% of cells | 0.45% (tile), 0.88% (top) | `make check-slvt` |
| hold buffers | under 8% of cell area (second stepping) | 4.2% (tile), 4.9% (top) | `make check-hold-share` |
| cells in all | about 123,000 placed, with `SIG_W` 16 to 20 | **156,523** placed (4 x 31,054 in the tiles, 32,307 in the top); 128,063 with buffers and ties aside | tile-route-freeze, top-route-repair, specification section Size |
| no control output unknown after reset | four-state simulation | pass; fails without reset, as it must | `make reset-x reset-x-fault` |
| scan shift through every chain | every chain shifts | pass: 4 tile chains of 925 and 926 flops, 21 top chains | `make scan-shift` on both final netlists |
| `make signoff` from a clean checkout | every level, with times | run in a clean clone: `fep_tile` to GDS 47 min (6 threads), sign-off 34 min; `fep_engine` 81 min to GDS (8 threads), sign-off 59 min; own scripts 19 min | [runs/top_route.rst](runs/top_route.rst), section make signoff |
| ECO for the second stepping | statement of work | not started | |

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst),
  including the review of the pipelined reset.
- RTL of both levels in [rtl/](rtl/), with macro models in [macros/](macros/).
- Reference model and self-checking testbench in [tb/](tb/), eleven runs.
- Constraints of both levels and modes in [constraints/](constraints/).
- `fep_tile` signed off: SIGNOFF PASS on its routed layout, rebuilt
  identically by `make signoff` from a clean clone.
- The top's IR drop, after a denser grid over the tiles
  ([runs/top_ir.rst](runs/top_ir.rst)), and its clock pin transitions.
- `make signoff` from a clean checkout, with the time of each step.
- RTL freeze at commit `1bf0e12`, with the outlines of both levels
  ([doc/plan.rst](doc/plan.rst), section RTL freeze).
- Both levels through scan stitching, clock tree, hold repair, routing, GDS,
  hand-off views (`make handoff`) and a full `signoff` run, recorded in
  [runs/signoff.csv](runs/signoff.csv).
- The project's own scripts: scan shift simulation, four-state reset check,
  flat timing, SLVT share, outline and channels, clock tree, hold-buffer
  share and total IR drop, each with a fault run that must fail.

Open, listed in [signoff/pending](signoff/pending):

- the top's routing, DRC and LVS, broken by the route repair's last
  extraction, and its hold by 0.4 ps; the fix (`d0c40f2`) has not run,
- flat hold at the fast corner on five of the top's own registers,
- the cell total, over the plan at the narrowest accepted `SIG_W`,
- the locked cell limits, read as planned sizes,
- the ECO for the second stepping.

## Using it

The project needs the installed tools: `signoff` (the sign-off command,
which judges every result), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make ci` | the test command, run on every landing: the four-state reset check and its fault run, bench, coverage and mutants of both levels, `fep_tile` through placement, `signoff --early` on both levels, and the floorplan and scan check with its fault copy |
| `make function` | bench, coverage and mutants of `fep_engine` |
| `make function-tile` | the same for `fep_tile`, tested where it stands |
| `make tile-place` | `fep_tile` through placement, under `build/fep_tile` |
| `make tile-abstract engine-place` | the tile's views and the top through placement |
| `make check-floorplan` | the placed tile against the floorplan and scan targets |
| `make tile-final engine-final` | each level to GDS; the top reads the tile's views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels under `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` at each level, and the project's own scripts |
| `make checks scan-shift` | the project's own checks on the final databases and netlists |

Each flow stage keeps a hash of its inputs beside its database and is redone
only when that hash changes. `build/` may be a link to a cache folder, and
every result is rebuilt from committed files.
