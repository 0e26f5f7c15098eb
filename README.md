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

<img src="doc/images/fep_tile_place.png" width="240" alt="fep_tile after placement">

`fep_tile` after placement at `SIG_W` = 16 (tables in the west column,
banks on the north and south edges, pins at the south end of the east edge).

**Not signed off.** The design has been taken through placement only. No
level has a clock tree, routed database or GDS yet, and `signoff` has not
been run in full at any level.

## Targets and results

Figures come from commit `HEAD` of this README's last edit, runs named in
[runs/](runs/runs.csv). Placement figures are at the slow corner with ideal
clocks and placement parasitics, and the SRAM Liberty is typical only, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | testbench `+test=workload` through `make function` |
| interval end | at most 320 cycles | 246 | testbench `+test=workload` |
| credit latency outside backpressure | at most 5 cycles | 5 | testbench, every word |
| bench, mutants | all runs pass, 85% and 70% of mutants | pass (26 of 30, control passes) | `make function`, see [runs/mutants.rst](runs/mutants.rst) |
| tile setup at placement | WNS no worse than -59 ps (5% of 1.176 ns) | 0 ps after repair, -10.6 ps before | tile-place-16, [runs/tile_place.rst](runs/tile_place.rst) |
| tile utilization | 54%, square | 51.4% at placement (54.2% planned once complete), 116.37 µm square | tile-place-16 |
| SLVT share | at most 35% of cells | 0.08% (tile) | tile-place-16 |
| cells in all | nearest 123,000 with `SIG_W` in 16 to 20 | about 138,000 at `SIG_W` = 16 | see the specification, section Size |
| top setup at placement | WNS no worse than -59 ps | open | not yet run on the final tile views |
| hold, transition, IR drop, DRC, LVS | see signoff/*.limits.toml | not run | |
| ECO for the second stepping | see the statement of work | not started | |

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst).
- RTL of both levels, hand-written SystemVerilog in [rtl/](rtl/), with
  macro models in [macros/](macros/).
- Reference model and self-checking testbench in [tb/](tb/), eleven runs,
  described in [doc/verification.rst](doc/verification.rst).
- Constraints of both levels and modes in [constraints/](constraints/).
- `fep_tile` through synthesis, floorplan, power grid and placement with
  timing repair.

Open, listed in [signoff/pending](signoff/pending):

- the top's placement on the final tile views and its timing,
- scan stitching, clock trees, hold repair, routing, GDS and the hand-off
  views at both levels,
- full sign-off runs, coverage, gate-level simulation, the scan shift
  simulation, the four-state reset simulation and flat timing,
- the cell total, which stays about 12% over the plan (the top's own logic),
- the ECO.

## Using it

The project needs the installed tools: `signoff` (the sign-off command,
which judges every result), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make ci` | the test command, run on every landing: bench and mutants of both levels, `fep_tile` through placement, `signoff --early` on both levels, and the floorplan and scan check with its fault copy |
| `make function` | bench and mutants of `fep_engine` |
| `make function-tile` | the same for `fep_tile`, tested where it stands |
| `make tile-place` | `fep_tile` through placement, under `build/fep_tile` |
| `make tile-abstract engine-place` | the tile's views and the top through placement |
| `make check-floorplan` | the placed tile against the floorplan and scan targets |

Each flow stage keeps a hash of its inputs beside its database and is redone
only when that hash changes. `build/` may be a link to a cache folder, and
every result is rebuilt from committed files.
