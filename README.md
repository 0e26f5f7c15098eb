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

`fep_engine` after detailed routing and its route repair, the first stepping of release 1.1 (run release-11's database, which run release-12 repeats; drawn by `make engine-repair-image`): the four tiles in the corners, the
spine between them with the frame banks at its ends, and the pair link and
the output links crossing the west and east channels. The routed tile is in
[doc/images/fep_tile_route.png](doc/images/fep_tile_route.png).

**Release 1.1 is commit `4878659`** (section Release 1.1), the last
layout that is signed off. Run release-12, one `make signoff` in a clean
clone at that commit on 2026-12-27
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-12),
gives SIGNOFF PASS under the release bars (`signoff run --release`) for
both steppings at `fep_tile` and at `fep_engine`, builds the hand-off
views of both, passes every one of the project's own scripts in the run,
and ends with exit 0 after 19,027 s. Release 1.1 mends three faults of
release 1.0 (`84309b8`, section Release 1.0):

- release 1.0's Bennett stream drains at one beat every two cycles, where
  the specification asks for one beat a cycle (mended in the RTL at
  `0d5be38`, and caught by the bench's drain run);
- its hand-off constraints and timing models of both levels were written
  with `scan_en` free, not with the constraints that sign-off reads
  (mended in the flow at `587e22f`);
- its `make signoff` ended with exit 0 whatever a step returned (mended at
  `ed1511e`: the target now fails when a step failed or is missing).

Runs release-9 to release-11, on the way to release 1.1, failed the top
on detours of the route repair's new route, on pending rows under which
nothing failed any more, and on the second stepping's setup behind a
transition split of the ECO; from `4878659` the ECO splits no net whose
driver has under 80 ps of setup slack (run record make signoff over both
steppings, sections Run release-9 to Run release-12).
[signoff/pending](signoff/pending) is empty.

State by level and stepping:

| level | first stepping | second stepping (hold and transition ECO) |
|---|---|---|
| `fep_tile` | SIGNOFF PASS in release-8 to release-12 (one database): setup +60.8 ps (SS), hold +5.5 ps (FF) | SIGNOFF PASS in release-8, release-9, release-11 and release-12 (one database): setup +59.7 ps (SS), hold +4.3 ps (FF) with 10 ps hold uncertainty; worst data net 121.3 ps |
| `fep_engine` | SIGNOFF PASS in release-11 and release-12 (mended RTL, one database): setup +17.9 ps (SS), hold +3.6 ps (FF) | SIGNOFF PASS in release-12: setup +10.3 ps (SS), hold +4.9 ps (FF) with 10 ps hold uncertainty; worst data net 122.2 ps |

RTL freeze is at commit `1bf0e12`, and one RTL change follows it, the
drain's fifth place at `0d5be38` (specification, section RTL freeze).
Earlier runs are kept in [runs/make_signoff.rst](runs/make_signoff.rst):
release-4 (`fcae8dc`, the first declaration of release 1.0) passed
sign-off everywhere but its reset check clashed with its own fault run;
release-5 (`2698ef7`) missed the top's setup by 3.4 ps on the pair link
and its second stepping's data-net bar on one net; release-6 (`4203547`)
stopped on a race between two of its own steps; release-7 (`a05484d`, the
second declaration of release 1.0) passed everywhere, but a rebuild of its
commit gives another top, since the top's placement did not repeat;
release-8 (`84309b8`) is release 1.0.

## Targets and results

Figures come from run release-12 (commit `4878659`, release 1.1) unless a
row names another run; [runs/runs.csv](runs/runs.csv) lists every run and
[runs/signoff.csv](runs/signoff.csv) holds the recorded sign-off figures
(the top's from release-8's recording runs, the tile's from earlier
recording runs of the same tile, and the drain run's from bench-only
recording runs at `03acdf8`), against which every figure of release-12
passed the record check. The SRAMs have typical-only Liberty with a 10%
derate, so every timing figure through them is an estimate.

| target | specification | first stepping | second stepping | run |
|---|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | same RTL | release-12 sign-off (bench) |
| interval end | at most 320 cycles | 246 | same RTL | release-12 sign-off (bench) |
| credit latency outside backpressure | at most 5 cycles | 5 | same RTL | release-12 sign-off (bench) |
| Bennett stream drain | one beat a cycle | 256 beats in 256 cycles at `N` = 64; 508 cycles on release 1.0's RTL | same RTL | release-12 sign-off (bench drain run); `make function` at `03acdf8` |
| bench, gate-level runs | every run passes | pass on RTL, synthesized and final netlists of both levels | pass on the final netlists of both levels | release-12 sign-off |
| coverage | 90% of lines and branches | 100% and 100% (tile), 99.8% and 99.7% (top) | same RTL and bench | release-12 sign-off |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30 and 20 of 20 (tile), 29 of 30 and 19 of 20 (top) | same | release-12 sign-off, [runs/mutants.rst](runs/mutants.rst) |
| tile setup, SS, 1.176 ns | no negative slack | +60.8 ps | +59.7 ps | release-12 |
| tile hold, SS and FF | no negative slack; 5 ps hold uncertainty (first), 10 ps (second) | +24.2 ps (SS), +5.5 ps (FF) | +19.2 ps (SS), +4.3 ps (FF) | release-12 |
| tile data transition | 180 ps (first), 130 ps on data nets (second) | worst 141.0 ps at SS | worst 121.3 ps at SS, 95.3 ps at FF, none over 130 | release-12, `make check-data-slew` |
| tile clock transition, TT | at most 60 ps | 37.2 ps | 37.1 ps | release-12 |
| tile outline | at most 13,550 µm², square, 54% | 116.37 µm square (13,542 µm²), 53.7% | unchanged, 53.9% | release-12 |
| tile IR drop | 1.0% (the tile's share of 3%) | 0.92% | 0.92% | release-12 |
| tile DRC, LVS, RTL comparison | clean, every register proved | clean, proved | clean, proved | release-12 |
| tile ECO size | at most 3% added, 2% moved, no flop | | 140 added (0.45%), 49 moved (0.16%), 0 flops | release-12, `make check-eco-size` |
| top setup, SS | no negative slack | +17.9 ps (the pair link, `pair_data[28]`) | +10.3 ps (the frame banks' write data, `u_dispatch/raw_write[2]` to `g_bank[0]`) | release-12 |
| top hold, SS and FF | no negative slack | +16.5 ps (SS), +3.6 ps (FF) | +14.3 ps (SS), +4.9 ps (FF), with 10 ps hold uncertainty | release-12 |
| top clock transition, TT | at most 60 ps | 40.0 ps | 38.7 ps | release-12 |
| top data transition | 180 ps (first), 130 ps on data nets (second) | none over 180 | worst 122.2 ps at SS, 106.2 ps at FF, none over 130 | release-12, `make check-data-slew` |
| top IR drop | 2.0% (the top's share of 3%) | 1.30% | 1.30% | release-12, [runs/top_ir.rst](runs/top_ir.rst) |
| top DRC, LVS, routing | clean | clean | clean | release-12 |
| top outline | at most 78,550 µm², 4:3, channel at most 10 µm | 323.616 x 242.712 µm (78,545.5 µm²), channel 9.972 µm | unchanged | release-12 |
| top ECO size | at most 3% added, 2% moved, no flop | | 312 added (0.93%), 185 moved (0.55%), 0 flops | release-12, `make check-eco-size` |
| flat timing across both levels | no negative slack, both modes, SS and FF | setup +15.7 ps (SS), hold +2.7 ps (FF) | setup +10.3 ps (SS), hold +2.1 ps (FF) with 10 ps hold uncertainty | release-12, `make flat-timing flat-timing-eco` ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| total IR drop | 3% per rail | 1.99% (VDD), 2.12% (VSS) | | release-12, `make check-ir-total` |
| SLVT share | at most 35% of cells | 0.45% (tile), 0.82% (top) | | release-12, `make check-slvt` |
| hold buffers | under 8% of cell area (second stepping) | 4.21% (tile), 6.56% (top) | 4.35% (tile), 6.78% (top) | release-12, `make check-hold-share` |
| cells in all | about 123,000 placed, with `SIG_W` 16 to 20 | 157,832 placed (4 x 31,054 in the tiles, 33,616 in the top); the excess is mostly hold and repair buffers and the top's scaling lanes ([doc/plan.rst](doc/plan.rst), section Size) | 158,704 | release-12 |
| no control output unknown after reset | four-state simulation | pass; fails without reset, as it must | same RTL | release-12, `make reset-x reset-x-fault` |
| `scan_en` within the shift period | every scan enable reached within one 10 ns shift period, by the scan test protocol | pass at SS and FF, 18,811 of 18,811 enables timed; the fault runs fail as they must | pass at SS and FF, all 18,811 enables timed | release-12, `make flat-timing-scan-en` ([runs/flat_timing.rst](runs/flat_timing.rst), section Scan enable) |
| scan shift and capture through every chain | every chain shifts, capture at the shift rate | pass: 4 tile chains and the top's 21 chains, one capture each at the shift rate; the fault runs fail as they must | | release-12, `make scan-shift scan-shift-fault` |
| `make signoff` from a clean checkout | every level of both steppings, with times | release-12 (`4878659`): SIGNOFF PASS for all four configurations under the release bars, hand-off views built, every own script passing, exit 0, 19,027 s; release-8 (`84309b8`, release 1.0's RTL) the same in 13,942 s; release-9 to release-11 failed the top ([runs/make_signoff.rst](runs/make_signoff.rst)) | | release-8 to release-12 |

## What is closed and what is open

Closed:

- Specification, interface and review table: [doc/plan.rst](doc/plan.rst),
  [doc/interface.rst](doc/interface.rst), [doc/design_review.rst](doc/design_review.rst),
  including the review of the pipelined reset and the findings of the first
  full sign-off run.
- Integration notes for the chip team: [doc/integration.rst](doc/integration.rst).
- RTL of both levels in [rtl/](rtl/), with macro models in [macros/](macros/).
- Reference model and self-checking testbench in [tb/](tb/), twelve runs.
- Constraints of both levels and modes in [constraints/](constraints/), and
  the second stepping's additions.
- Both steppings at both levels of release 1.0's RTL, from one `make
  signoff` in a clean checkout at one commit (release-8, `84309b8`): SIGNOFF PASS under the
  release bars at `fep_tile` and `fep_engine` in each stepping, hand-off
  views of both, and every own script passing in the run (four-state
  reset, scan shift, flat timing in both modes at SS and FF, `scan_en` by
  the scan test protocol, SLVT, outline and channels, clock tree, hold
  buffers, total IR drop, ECO size and data-net transition).
- The top's last fixes as an ECO stage on its routed database, which the
  second stepping reuses; the pair link's inputs repaired apart from the
  rest of the top; the drivers of driver-bound data nets sized in the
  second stepping's ECO.
- The scan test protocol, applied and asserted in the scan shift simulation.
- A top that a rebuild repeats: the fence script listed the channel-mouth
  cells in the order of their addresses in memory, which differs from run
  to run; from `84309b8` it lists them by name, and two placements, clock
  trees and global routes from one floorplan gave the same databases
  ([runs/top_place.rst](runs/top_place.rst), section Repeatability of the
  top's placement).
- The project's own scripts, each with a fault run that must fail.
- Both steppings at both levels of the mended RTL, from one `make
  signoff` in a clean checkout at one commit (release-12, `4878659`,
  release 1.1): SIGNOFF PASS under the release bars at `fep_tile` and
  `fep_engine` in each stepping, hand-off views of both, every own script
  passing in the run, and the target's exit 0.
- The second stepping's ECO splits no wire-bound net whose driver has
  under 80 ps of setup slack, and sizes its driver instead (`4878659`;
  run eco-split-cut and run release-12).
- The drain at one beat a cycle in the RTL (`0d5be38`), with the bench's
  drain run, which fails on release 1.0's RTL (508 cycles for a frame of
  256 beats) and passes on the mended one (256 cycles).
- `make signoff` fails when any step recorded in
  `build/signoff-times.txt` failed or is missing (`ed1511e`); the check
  fails on a faulty record in `make ci` (`make signoff-status-fault`).
- Hand-off constraints and timing models of both levels written from the
  constraints that sign-off reads, with `scan_en` at 0 in `func`
  (`587e22f`); the scripts that write them stop if the flow's
  `FEP_SCAN_FREE` is set.
- The route repair's and the ECO's new route no longer detours: from
  `2b1deb0` a stage whose incremental global route sends a net more than
  20 µm outside its pins' box takes a global route of every net instead
  (in release-10, taken by every stage, it gave no net over either limit),
  and the stage stops on a net whose guides still reach that far or whose
  routed length exceeds twice its half perimeter plus 50 µm;
  `make check-detours` reads the delivered databases with the same limits,
  with a fault run (run record make signoff over both steppings, section
  Detours of the route repair).

Open: nothing; [signoff/pending](signoff/pending) is empty.

The second stepping's 130 ps data-net bar is a target that `signoff` can't
express without binding the frozen clock tree, so the project's own
`make check-data-slew` measures it at each level and corner.

Weaknesses found and not fixed:

- `make signoff` is long and its time varies with the machine's pace:
  13,942 s in release-8 and 19,027 s in release-12, whose tile steps took
  1.4 to 1.8 times release-8's on the same inputs. The route repair takes
  the global and detailed route of every net because its incremental
  route detours (8,611 s for the top's step in release-12, against
  4,914 s in release-8).

- A global route of every net, taken when the incremental one detours,
  moves every net's timing, not only the changed nets': in release-10,
  where every stage took it, the top ECO's setup went from +11.2 ps on its
  estimate to -34.7 ps at sign-off, the tile ECO's hold at FF came out at
  +1.7 ps (release-8: +4.3 ps), and the top's clock transition at TT at
  40.0 ps (release-8: 30.2 ps). The repair of the top takes it from
  `2b1deb0` as in release-10, since its incremental route detours.
- Up to `fcd42ac` the second stepping's ECO split wire-bound data nets
  on their transition alone: on the mended RTL the 67.6 ps buffer that it
  put on `raw_write[2]` left the frame banks' write data at -18.6 ps at
  sign-off (release-11) against +11.1 ps on the ECO's estimate. From
  `4878659` a net whose driver has under 80 ps of setup slack is not
  split and its driver is sized instead (19 of the top's 132 wire-bound
  nets); the top's ECO stage alone then read +10.3 ps of setup on the
  flow's own timing after its route (run eco-split-cut; run record make
  signoff over both steppings, section The ECO's split kept off
  short-slack nets). A sized driver's net is routed again, and its wire
  may grow as the split's reason describes; the data-net bar of 130 ps is
  measured by `make check-data-slew`.
- The tile's timing models are now written with `scan_en` at 0, so they
  carry no arcs from `scan_en`. At the top, the paths from `scan_en` into
  the tiles are timed only by the flat check of the scan test protocol
  (`make flat-timing-scan-en`).
- The drain's rate is timed only with the engine otherwise idle (the
  bench's drain run), not while pairs are dispatched.

- Thin margins in release-12: flat hold at FF is +2.7 ps (first stepping)
  and +2.1 ps (second), against +3.6 ps and +4.9 ps in the top's own runs,
  in line with hold inside a tile reading 4 to 6 ps worse flat than alone;
  the second stepping's top meets setup at SS by +10.3 ps, and its data
  nets reach 122.2 ps against 130 ps. A rebuild of `4878659` gives the
  same databases (release-12 repeated release-11's tile, tile ECO and
  repaired top, and run eco-split-cut's top ECO), but a change to the
  top's flow or inputs gives a new one (and other thread counts may),
  which can land on the other side of these bars.
- The second stepping's ECO costs the top's worst setup 7.6 ps in
  release-12 (+17.9 ps to +10.3 ps, on the frame banks' write data), 6 ps
  in release-8 (+16.8 ps to +10.8 ps) and 15 ps in release-7 (+26.5 ps to
  +11.6 ps). The new route after the ECO moved that
  path by +0.5 ps in release-7 and by -18 ps in release-6's ECO by hand;
  the ECO's 10 ps setup margin does not cover the second.
- The route repair's 15 ps hold target was not reached in release-7 or
  release-8: its first pass stopped at +8.5 ps and +4.4 ps on its estimate
  on a pair link input (`u_link_rx/rx_data[3]`, `rx_data[19]`) whose setup
  was already under the 30 ps margin of that pass, and its second pass,
  with the link's nets held, changed nothing. Sign-off read +7.6 ps and
  +6.5 ps of hold at FF.
- The top's tree reaches the tiles' registers 20 ps (FF) to 50 ps (SS)
  before the spine's, where the architecture asks for one arrival; the
  repairs cover it with the 25 ps flat lead. The pair link's flops and the
  register from which the port budgets count share only the clock port's
  buffers, over paths of about 500 ps at SS, so the 5% derates leave the
  link's inputs a window of about 60 ps at SS. The route repair repairs
  them apart from the rest; the tree itself is not changed.
- The top's abstract shows its supplies only as small pins at the west
  edge, and the M9 straps as obstruction; the chip's bumps connect from the
  DEF or GDS (integration notes, section Power).
- The route repair's and the ECO's new route of every signal net costs
  about 35 minutes on each level; a route from the routed database's own
  wires did not converge.
- The new route of every signal net after the repair or the ECO moves hold
  by a few ps against the stage's estimate (spread 2.7 to 3.3 ps, worst
  5.3 ps loss measured), which the 10 ps hold target at the top covers.
- That the top repeats is shown through global routing only: its detailed
  route, route repair and ECO were not run twice from one database. The
  tile, whose flow has no fence, repeats through all of them.
- `make signoff` needs most of the machine's 47 GB at its peak (the top's
  ECO route holds about 20 GB beside two sign-off runs); in release-3 and
  release-6 other runs beside it were taken by the kernel's out-of-memory
  kill.
- The top's ECO with its 10 ps hold target stops short of it on a few
  endpoints on the pair link's inputs (`RSZ-0064`: -0.7 ps on its estimate
  in release-8, +5.6 ps in release-7, +7.2 ps in release-5). Sign-off, on
  the new route, read +5.0 ps at FF in release-8.

## Using it

The project needs the installed tools: `signoff` (the sign-off command,
which judges every result), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Yosys, OpenROAD, Verilator and Icarus Verilog.

| command | what it does |
|---|---|
| `make ci` | the test command, run on every landing: the four-state reset check and its fault run, the step-status check's fault run, bench, coverage and mutants of both levels, `fep_tile` through placement, `signoff --early` on both levels, and the floorplan and scan check with its fault copy |
| `make function` | bench, coverage and mutants of `fep_engine` |
| `make function-tile` | the same for `fep_tile`, tested where it stands |
| `make tile-place` | `fep_tile` through placement, under `build/fep_tile` |
| `make tile-abstract engine-place` | the tile's views and the top through placement |
| `make check-floorplan` | the placed tile against the floorplan and scan targets |
| `make tile-final engine-repair` | the first stepping of each level to GDS; the top reads the tile's views and ends with its route repair on the routed database |
| `make tile-eco engine-eco` | the second stepping: the ECO stage on each level's first-stepping database |
| `make handoff` | database, GDS, LEF, Liberty by corner, netlist, SPEF and SDC of each level and stepping under `build/handoff/first` and `build/handoff/second`, with the ECO change lists |
| `make signoff` | both steppings of both levels from a clean checkout to GDS, `signoff` on all four, the hand-off views and the project's own scripts; `SIGNOFF_CORES` (5) is each sign-off run's cores, `SIGNOFF_LAST_CORES` (9) the top ECO's, which runs last |
| `make release-second` | the second stepping's sign-off at both levels under the release bars, once its figures are recorded |
| `make eco-checks eco-checks-fault` | the second stepping's own checks: cells added and moved, flops added, hold-buffer share and data-net transitions |
| `make engine-repair-check` | the flow's own timing of the repaired top, to compare with sign-off |
| `make size-table` | the size tables of the specification from the netlists |
| `make checks scan-shift` | the project's own checks on the final databases and netlists, detours of the routed databases among them |
| `make flat-timing flat-timing-eco` | both levels timed flat in both modes at SS and FF, first and second stepping |
| `make flat-timing-scan-en flat-timing-scan-en-eco` | the paths from `scan_en`, timed flat by the scan test protocol |
| `make signoff-status` | fails unless every step of `make signoff` is recorded once in `build/signoff-times.txt` with exit 0; `make signoff` ends with it |
| `make project-checks` | every own check and its fault run on a finished build: `project-checks-first` (first stepping, delivered databases) and `project-checks-second` (second stepping), which `make signoff` runs as two steps |

Each flow stage keeps a hash of its inputs beside its database and is redone
only when that hash changes. `build/` may be a link to a cache folder, and
every result is rebuilt from committed files.

## Release 1.1

Release 1.1 is commit `4878659`. Run release-12, `make signoff` from a
clean checkout at that commit on 2026-12-27 (19,027 s, exit 0), gave
SIGNOFF PASS under the release bars (`signoff run --release`) for
`fep_tile`, `fep_engine`, `fep_tile-eco` and `fep_engine-eco`, built the
hand-off views of both steppings with `make handoff`, and passed every
one of the project's own scripts with their fault runs
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-12).
Against release 1.0 it drains the Bennett stream at one beat a cycle,
writes the hand-off constraints and timing models of both levels from the
constraints that sign-off reads, and fails `make signoff` when a step
fails. The tile's layout in both steppings is release 1.0's; the top is a
new layout of the mended RTL.

## Release 1.0

Release 1.0 is commit `84309b8`. Run release-8, `make signoff` from a
clean checkout at that commit on 2026-12-25 and 26 (13,942 s), gave SIGNOFF
PASS under the release bars (`signoff run --release`) for `fep_tile`,
`fep_engine`, `fep_tile-eco` and `fep_engine-eco`, built the hand-off
views of both steppings with `make handoff`, and passed every one of the
project's own scripts with their fault runs
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-8).
Its recorded figures are in [runs/signoff.csv](runs/signoff.csv): the
top's rows from release-8's recording runs, and the tile's from earlier
recording runs of the same tile, whose figures release-8 repeated.

Release 1.0 drains the Bennett stream at one beat every two cycles, its
hand-off constraints and timing models were written with `scan_en` free,
and its `make signoff` reported exit 0 whatever a step returned. Release 1.1
mends these (section Release 1.1).

Release 1.0 was first declared at `fcae8dc` (run release-4), whose run
failed the reset check from a clash with its own fault run, and then at
`a05484d` (run release-7), which passed everywhere. Neither commit
rebuilds its own top: the top's placement did not repeat from run to run
(release-5 missed the top's setup by 3.4 ps with release-4's
first-stepping flow). The flow of `84309b8` differs from that of
`a05484d` only in the order in which the fence script lists the
channel-mouth cells, and a rebuild of it gives the same tile and the same top through global routing (section
What is closed and what is open).
