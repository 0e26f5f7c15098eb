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

`fep_engine` after detailed routing and its route repair (run top-route-eco): the four tiles in the corners, the
spine between them with the frame banks at its ends, and the pair link and
the output links crossing the west and east channels. The routed tile is in
[doc/images/fep_tile_route.png](doc/images/fep_tile_route.png).

**Not signed off.** The first stepping passes `signoff` at both levels on
the databases in the build cache: `fep_tile` (run tile-route-freeze,
SIGNOFF PASS) and `fep_engine` (run top-route-eco, commit `f8e8b4d`, SIGNOFF PASS,
29 checks), and flat timing across both passes in both modes at
SS and FF. The design counts as signed off only once one `make signoff` from
a clean checkout passes every level of both steppings, which has not run
yet. The second stepping (hold and transition ECO) is built for the tile
and under way for the top. RTL freeze is at commit `1bf0e12`.

## Targets and results

Figures come from the runs named in [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv). Tile figures are from the full
`signoff` run of tile-route-freeze (layout of commit `1bf0e12`,
[runs/tile_cts.rst](runs/tile_cts.rst)), which `make signoff` at commit
`0a768a1` rebuilt identically. Top figures are from the full `signoff` run
of top-route-eco: the layout of `make engine-repair` at commit `f8e8b4d`,
signed off at commit `f8e8b4d` with the pending list of this commit
([runs/top_closure.rst](runs/top_closure.rst)). All runs have the RTL of
`1bf0e12`. The SRAMs have typical-only Liberty with a 10% derate, so every
timing figure through them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | testbench `+test=workload` (`make function`) |
| interval end | at most 320 cycles | 246 | testbench `+test=workload` |
| credit latency outside backpressure | at most 5 cycles | 5 | testbench, every word |
| bench, gate-level runs | every run passes | pass on RTL, synthesized and final netlists of both levels | tile-route-freeze, top-route-eco |
| coverage | 90% of lines and branches | 100% and 100% (tile), 99.8% and 99.7% (top) | tile-route-freeze, top-route-eco |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30 and 20 of 20 (tile), 29 of 30 and 19 of 20 (top) | tile-route-freeze, top-route-eco, [runs/mutants.rst](runs/mutants.rst) |
| tile setup, SS, 1.176 ns | no negative slack | +60.8 ps | tile-route-freeze |
| tile hold, SS and FF | no negative slack | +24.2 ps (SS), +5.5 ps (FF) | tile-route-freeze |
| tile transition | at most 180 ps | worst 141 ps | tile-route-freeze |
| tile outline | at most 13,550 µm², square, 54% | 116.37 µm square (13,542 µm²), 53.7% | tile-route-freeze |
| tile IR drop | 1.0% (the tile's share of 3%) | 0.92% | tile-route-freeze |
| tile DRC, LVS, RTL comparison | clean, every register proved | clean, 3,735 of 3,735 | tile-route-freeze |
| top setup, SS | no negative slack | +14.7 ps | top-route-eco |
| top hold, SS and FF | no negative slack | +15.6 ps (SS), +3.1 ps (FF); the flow's own timing of the same database agrees to 0.1 ps | top-route-eco, `make engine-repair-check` |
| top clock transition, TT | at most 60 ps | pass, worst 45.6 ps | top-route-eco |
| top IR drop | 2.0% (the top's share of 3%) | 1.29% (VSS), 1.07% (VDD), [runs/top_ir.rst](runs/top_ir.rst) | top-route-eco |
| top DRC, LVS, routing | clean | clean: 0 router markers, 0 judged DRC markers, every wire of the database in the GDS | top-route-eco |
| top RTL comparison | every register proved | pass | top-route-eco |
| top outline | at most 78,550 µm², 4:3, channel at most 10 µm | 323.616 x 242.712 µm (78,545.5 µm²), channel 9.972 µm | top-route-eco |
| flat timing across both levels | no negative slack, both modes, SS and FF | pass: setup +14.7 ps (SS), hold +1.4 ps (FF) inside a tile, +2.3 ps on the spine | `make flat-timing` on tile-route-freeze and top-route-eco, [runs/flat_timing.rst](runs/flat_timing.rst) |
| total IR drop | 3% per rail | 1.99% (VDD), 2.11% (VSS) | `make check-ir-total` on tile-route-freeze and top-route-repair |
| SLVT share | at most 35% of cells | 0.45% (tile), 0.88% (top) | `make check-slvt`, top-route-repair |
| hold buffers | under 8% of cell area (second stepping) | 4.2% (tile), 4.9% (top) | `make check-hold-share`, top-route-repair |
| cells in all | about 123,000 placed, with `SIG_W` 16 to 20 | 156,580 placed (4 x 31,054 in the tiles, 32,364 in the top), 128,063 with buffers and ties aside; the excess is mostly hold and repair buffers and the top's scaling lanes ([doc/plan.rst](doc/plan.rst), section Size) | tile-route-freeze, top-route-eco |
| no control output unknown after reset | four-state simulation | pass; fails without reset, as it must | `make reset-x reset-x-fault` |
| scan shift and capture through every chain | every chain shifts, capture at the shift rate | pass: 4 tile chains of 925 and 926 flops, 21 top chains, one capture each; the fault runs fail as they must | `make scan-shift scan-shift-fault` on both final netlists |
| second stepping: hold uncertainty 10 ps, data transition 130 ps, 3% added, 2% moved, no flop | statement of work, section ECO | tile: 129 cells added (0.42%), 48 moved (0.15%), no flop, hold buffers 4.35%; its sign-off is running. Top: ECO running ([runs/eco.rst](runs/eco.rst)) | tile-eco, `make check-eco-size check-hold-share` |
| `make signoff` from a clean checkout | every level of both steppings, with times | not yet run with the ECO stages; the last clean run (commit `0a768a1`) is in [runs/top_route.rst](runs/top_route.rst), section make signoff | |

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst),
  including the review of the pipelined reset and the findings of the first
  full sign-off run.
- Integration notes for the chip team: [doc/integration.rst](doc/integration.rst).
- RTL of both levels in [rtl/](rtl/), with macro models in [macros/](macros/).
- Reference model and self-checking testbench in [tb/](tb/), eleven runs.
- Constraints of both levels and modes in [constraints/](constraints/), and
  the second stepping's additions.
- The first stepping at both levels: routed, with GDS, and passing every
  `signoff` check on the build cache's databases; the top's last fixes are
  an ECO stage on its routed database ([runs/top_closure.rst](runs/top_closure.rst)).
- Flat timing across both levels, after the cause of its hold gap was found
  ([runs/flat_timing.rst](runs/flat_timing.rst), section Cause of the hold gap).
- The scan test protocol, applied and asserted in the scan shift simulation.
- The project's own scripts: scan shift simulation, four-state reset check,
  flat timing, SLVT share, outline and channels, clock tree, hold-buffer
  share, total IR drop, and the second stepping's size and transition
  checks, each with a fault run that must fail.

Open, listed in [signoff/pending](signoff/pending):

- sign-off of the second stepping at both levels,
- one `make signoff` from a clean checkout over both steppings, then
  release 1.0.

Weaknesses found and not fixed:

- The top's tree reaches the tiles' registers 20 ps (FF) to 50 ps (SS)
  before the spine's, where the architecture asks for one arrival. The
  top's repair covers it for hold; the tree itself is not rebalanced.
- No mode times `scan_en`; the scan protocol gives it 10 ns and it was
  timed once at about 3 ns.
- The top's abstract shows its supplies only as small pins at the west
  edge, and the M9 straps as obstruction; the chip's bumps connect from the
  DEF or GDS (integration notes, section Power).
- The route repair's and the ECO's new route of every signal net costs
  about 35 minutes on each level; a route from the routed database's own
  wires did not converge.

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
| `make tile-final engine-repair` | the first stepping of each level to GDS; the top reads the tile's views and ends with its route repair on the routed database |
| `make tile-eco engine-eco` | the second stepping: the ECO stage on each level's first-stepping database |
| `make handoff` | database, GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level and stepping under `build/handoff/first` and `build/handoff/second`, with the ECO change lists |
| `make signoff` | both steppings of both levels from a clean checkout to GDS, `signoff` on all four, the hand-off views and the project's own scripts |
| `make eco-checks eco-checks-fault` | the second stepping's own checks: cells added and moved, flops added, hold-buffer share and data-net transitions |
| `make engine-repair-check` | the flow's own timing of the repaired top, to compare with sign-off |
| `make size-table` | the size tables of the specification from the netlists |
| `make checks scan-shift` | the project's own checks on the final databases and netlists |

Each flow stage keeps a hash of its inputs beside its database and is redone
only when that hash changes. `build/` may be a link to a cache folder, and
every result is rebuilt from committed files.
