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

`fep_engine` after detailed routing and its route repair, the mended RTL's first stepping (run release-11, commit `fcd42ac`, drawn by `make engine-repair-image`): the four tiles in the corners, the
spine between them with the frame banks at its ends, and the pair link and
the output links crossing the west and east channels. The routed tile is in
[doc/images/fep_tile_route.png](doc/images/fep_tile_route.png).

**Release 1.0 is commit `84309b8`** (section Release 1.0), the last
layout that is signed off. Run release-8, one `make signoff` in a clean
clone at that commit on 2026-12-25 and 26
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-8),
gives SIGNOFF PASS under the release bars (`signoff run --release`) for
both steppings at `fep_tile` and at `fep_engine`, builds the hand-off views
of both, and passes every one of the project's own scripts in the run.
Release 1.0 has three faults, mended in the commits after it; the
mended top's first stepping is signed off (run release-11), its second
stepping not yet:

- its Bennett stream drains at one beat every two cycles, where the
  specification asks for one beat a cycle (mended in the RTL at `0d5be38`,
  and caught by the bench's drain run);
- its hand-off constraints and timing models of both levels were written
  with `scan_en` free, not with the constraints that sign-off read
  (mended in the flow at `587e22f`);
- its `make signoff` ended with exit 0 whatever a step returned (mended at
  `ed1511e`: the target now fails when a step failed or is missing).

Run release-9, `make signoff` in a clean clone at `587e22f` on 2026-12-26
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-9),
signed off both steppings of `fep_tile` again, but the route repair's new
route took 34 nets of the pair link's west mouth round a west tile, about
450 µm each, and the top failed sign-off on transition and setup.

Run release-10, `make signoff` in a clean clone at `8f9e404` on 2026-12-26
and 27 (section Run release-10 of the same record), took a global route
of every net in the route repair and the ECO, which has no detour. Every
check passed on the tile in both steppings and on the top's first
stepping (setup +17.9 ps at SS, hold +3.6 ps at FF), but the top signed
off in neither stepping:

- `signoff/pending` still held release-9's rows for the top's transition,
  slack and record, under which nothing failed any more, and the release
  bars admit no such row (both top runs);
- the top's second stepping missed setup at SS by 34.7 ps on the frame
  banks' write data (`u_dispatch/raw_write[2]` to `g_bank[0]`), where the
  ECO had estimated +11.2 ps: its new global route of every net moved
  every net's timing.

After the run the stale rows were removed, and from `2b1deb0` the repair
and the ECO keep the incremental global route unless one of its nets
detours, as the repair's does.

Run release-11, `make signoff` in a clean clone at `fcd42ac` on
2026-12-27 (section Run release-11 of the same record), kept the
incremental global route in both ECOs and took the global route of every
net in the top's repair, whose incremental route detoured. It gave
SIGNOFF PASS under the release bars for `fep_tile`, `fep_tile-eco` and,
for the first time on the mended RTL, `fep_engine` (setup +17.9 ps at SS,
hold +3.6 ps at FF, release-10's database). The top's second stepping
missed setup at SS by 18.6 ps on the frame banks' write data
(`u_dispatch/raw_write[2]` to `g_bank[0]`), where a transition split of
the ECO puts a 67.6 ps buffer, against +11.1 ps on the ECO's estimate.
Every step ran 10 to 26% slower than in release-10 on the same inputs,
and the run was ended by hand after 18,795 s, during the top ECO's
sign-off, before the project's own scripts. From `561a09e` the top ECO's
sign-off takes more cores and the first stepping's own scripts run beside
it, to shorten the run's last steps.
The open rows are in [signoff/pending](signoff/pending).

State by level and stepping:

| level | first stepping | second stepping (hold and transition ECO) |
|---|---|---|
| `fep_tile` | SIGNOFF PASS in release-8 to release-11: setup +60.8 ps (SS), hold +5.5 ps (FF) | SIGNOFF PASS in release-8, release-9 and release-11 (one database): setup +59.7 ps (SS), hold +4.3 ps (FF) with 10 ps hold uncertainty; worst data net 121.3 ps (release-8). SIGNOFF PASS in release-10, with the new global route of every net: setup +60.1 ps, hold +1.7 ps (FF) |
| `fep_engine` | SIGNOFF PASS in release-8 (half-rate drain): setup +16.8 ps (SS), hold +6.5 ps (FF). SIGNOFF PASS in release-11 (mended RTL, release-10's database): setup +17.9 ps (SS), hold +3.6 ps (FF) | SIGNOFF PASS in release-8: setup +10.8 ps (SS), hold +5.0 ps (FF) with 10 ps hold uncertainty; worst data net 125.4 ps. Mended RTL: setup -18.6 ps at SS in release-11 (incremental global route) and -34.7 ps in release-10 (global route of every net), on the frame banks' write data behind a transition split of the ECO; hold +4.8 ps (FF) in release-11 |

RTL freeze is at commit `1bf0e12`, and one RTL change follows it, the
drain's fifth place at `0d5be38` (specification, section RTL freeze).
Earlier runs are kept in [runs/make_signoff.rst](runs/make_signoff.rst):
release-4 (`fcae8dc`, the first declaration of release 1.0) passed
sign-off everywhere but its reset check clashed with its own fault run;
release-5 (`2698ef7`) missed the top's setup by 3.4 ps on the pair link
and its second stepping's data-net bar on one net; release-6 (`4203547`)
stopped on a race between two of its own steps; release-7 (`a05484d`, the
second declaration of release 1.0) passed everywhere, but a rebuild of its
commit gives another top, since the top's placement did not repeat.

## Targets and results

Figures come from run release-8 (commit `84309b8`, release 1.0) unless a
row names another run; [runs/runs.csv](runs/runs.csv) lists every run and
[runs/signoff.csv](runs/signoff.csv) holds the recorded sign-off figures
(the top's from release-8's recording runs, the tile's from earlier
recording runs of the same tile, and the drain run's from bench-only
recording runs at `03acdf8`). Release-8 has the RTL of `1bf0e12`, with the
half-rate drain, and release-9 that of `0d5be38`. The SRAMs have
typical-only Liberty with a 10% derate, so every timing figure through
them is an estimate.

| target | specification | first stepping | second stepping | run |
|---|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | same RTL | release-8 and release-9 sign-off (bench); `make function` at `03acdf8` |
| interval end | at most 320 cycles | 246 | same RTL | release-8 and release-9 sign-off (bench); `make function` at `03acdf8` |
| credit latency outside backpressure | at most 5 cycles | 5 | same RTL | release-8 and release-9 sign-off (bench); `make function` at `03acdf8` |
| Bennett stream drain | one beat a cycle | 256 beats in 256 cycles at `N` = 64 on the RTL of `0d5be38`; 508 cycles on release 1.0's RTL | same RTL | `make function` at `03acdf8`, bench drain run |
| bench, gate-level runs | every run passes | pass on RTL, synthesized and final netlists of both levels | pass on the final netlists of both levels | release-8 sign-off |
| coverage | 90% of lines and branches | 100% and 100% (tile), 99.8% and 99.7% (top) | same RTL and bench | release-8 sign-off |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30 and 20 of 20 (tile), 29 of 30 and 19 of 20 (top) | same | release-8 sign-off, [runs/mutants.rst](runs/mutants.rst) |
| tile setup, SS, 1.176 ns | no negative slack | +60.8 ps | +59.7 ps | release-8 |
| tile hold, SS and FF | no negative slack; 5 ps hold uncertainty (first), 10 ps (second) | +24.2 ps (SS), +5.5 ps (FF) | +19.2 ps (SS), +4.3 ps (FF) | release-8 |
| tile data transition | 180 ps (first), 130 ps on data nets (second) | worst 141.0 ps at SS | worst 121.3 ps at SS, 95.3 ps at FF, none over 130 | release-8, `make check-data-slew` |
| tile clock transition, TT | at most 60 ps | 37.2 ps | 37.1 ps | release-8 |
| tile outline | at most 13,550 µm², square, 54% | 116.37 µm square (13,542 µm²), 53.7% | unchanged, 53.9% | release-8 |
| tile IR drop | 1.0% (the tile's share of 3%) | 0.92% | 0.92% | release-8 |
| tile DRC, LVS, RTL comparison | clean, every register proved | clean, proved | clean, proved | release-8 |
| tile ECO size | at most 3% added, 2% moved, no flop | | 140 added (0.45%), 49 moved (0.16%), 0 flops | release-8, `make check-eco-size` |
| top setup, SS | no negative slack | +16.8 ps (the sweep's scaling, `u_sweep/u_reduce/u_scale_low`; the pair link +29.6 ps) | +10.8 ps (a frame bank's address, `u_frames/g_bank[2]`) | release-8 |
| top hold, SS and FF | no negative slack | +26.3 ps (SS), +6.5 ps (FF) | +16.8 ps (SS), +5.0 ps (FF), with 10 ps hold uncertainty | release-8 |
| top clock transition, TT | at most 60 ps | 30.2 ps | 31.4 ps | release-8 |
| top data transition | 180 ps (first), 130 ps on data nets (second) | none over 180 | worst 125.4 ps at SS, 84.2 ps at FF, none over 130 | release-8, `make check-data-slew` |
| top IR drop | 2.0% (the top's share of 3%) | 1.29% | 1.29% | release-8, [runs/top_ir.rst](runs/top_ir.rst) |
| top DRC, LVS, routing | clean | clean | clean | release-8 |
| top outline | at most 78,550 µm², 4:3, channel at most 10 µm | 323.616 x 242.712 µm (78,545.5 µm²), channel 9.972 µm | unchanged | release-8 |
| top ECO size | at most 3% added, 2% moved, no flop | | 217 added (0.65%), 161 moved (0.49%), 0 flops | release-8, `make check-eco-size` |
| flat timing across both levels | no negative slack, both modes, SS and FF | setup +16.8 ps (SS), hold +1.3 ps (FF) | setup +10.8 ps (SS), hold +0.8 ps (FF) with 10 ps hold uncertainty | release-8, `make flat-timing flat-timing-eco` ([runs/flat_timing.rst](runs/flat_timing.rst)) |
| total IR drop | 3% per rail | 1.99% (VDD), 2.11% (VSS) | | release-8, `make check-ir-total` |
| SLVT share | at most 35% of cells | 0.45% (tile), 0.87% (top) | | release-8, `make check-slvt` |
| hold buffers | under 8% of cell area (second stepping) | 4.21% (tile), 6.20% (top) | 4.35% (tile), 6.30% (top) | release-8, `make check-hold-share` |
| cells in all | about 123,000 placed, with `SIG_W` 16 to 20 | 157,341 placed (4 x 31,054 in the tiles, 33,125 in the top); the excess is mostly hold and repair buffers and the top's scaling lanes ([doc/plan.rst](doc/plan.rst), section Size) | 158,118 | release-8 |
| no control output unknown after reset | four-state simulation | pass; fails without reset, as it must | same RTL | release-8, `make reset-x reset-x-fault` |
| `scan_en` within the shift period | every scan enable reached within one 10 ns shift period, by the scan test protocol | setup +7.19 ns at SS, 18,744 of 18,744 enables timed; the fault runs fail as they must | setup +7.23 ns at SS, all 18,744 enables timed | release-8, `make flat-timing-scan-en` ([runs/flat_timing.rst](runs/flat_timing.rst), section Scan enable) |
| scan shift and capture through every chain | every chain shifts, capture at the shift rate | pass: 4 tile chains of 925 and 926 flops and the top's 21 chains, one capture each at the shift rate; the fault runs fail as they must | | release-8, `make scan-shift scan-shift-fault` |
| `make signoff` from a clean checkout | every level of both steppings, with times | release-8 (`84309b8`): SIGNOFF PASS for all four configurations under the release bars, hand-off views built, every own script passing, 13,942 s; release-9 (`587e22f`): SIGNOFF PASS for both tile configurations, SIGNOFF FAIL for both top configurations, the run ended by hand during the own scripts, after two steps had recorded exit 2; release-10 (`8f9e404`): SIGNOFF PASS for both tile configurations, SIGNOFF FAIL for both top configurations (stale pending rows; the second stepping's setup), the run ended by hand during the top ECO's sign-off; release-11 (`fcd42ac`): SIGNOFF PASS for both tile configurations and the top's first stepping, setup -18.6 ps in the top's second stepping, the run ended by hand during that sign-off, before the own scripts ([runs/make_signoff.rst](runs/make_signoff.rst)) | | release-8 to release-11 |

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
- The mended RTL's first stepping at both levels, and the tile's second
  stepping, signed off under the release bars within one `make signoff`
  in a clean clone at `fcd42ac` (run release-11); the project's own
  scripts were not reached in that run.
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

Open, in [signoff/pending](signoff/pending):

- A signed-off top of the mended RTL from one `make signoff`. In run
  release-10 (`8f9e404`) the top's first stepping passed every check, but
  its verdict and the second stepping's failed on release-9's pending rows
  left in `signoff/pending`, and the second stepping missed setup at SS by
  34.7 ps on the frame banks' write data after the ECO's global route of
  every net. In run release-11 (`fcd42ac`), with those rows removed and
  the ECO's incremental global route, the top's first stepping signed off
  (SIGNOFF PASS), and the second stepping missed setup at SS by 18.6 ps
  on the same path, behind a transition split of the ECO (weaknesses
  below); the run was ended by hand before the project's own scripts.
  The ECO's split needs a mend and a new run; the next release run
  starts from `561a09e` or later.

The second stepping's 130 ps data-net bar is a target that `signoff` can't
express without binding the frozen clock tree, so the project's own
`make check-data-slew` measures it at each level and corner.

Weaknesses found and not fixed:

- `make signoff` is long and its time varies with the machine's pace:
  13,942 s in release-8, and in release-11 every step 10 to 26% slower
  than in release-10 on the same inputs (the tile's first stepping
  4,054 s against 3,484 s; the first-stepping top's sign-off reached its
  parasitics at 2,249 s against 222 s, beside the top ECO's detailed
  route), which puts the whole run at an estimated 6.5 hours. The route
  repair takes the global and detailed route of every net because its
  incremental route detours, and its step took 7,764 s in release-10
  against 4,914 s in release-8.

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

- Thin margins in release-8: flat hold at FF is +1.3 ps (first stepping)
  and +0.8 ps (second), against +6.5 ps and +5.0 ps in the top's own runs,
  in line with hold inside a tile reading 4 to 6 ps worse flat than alone;
  the second stepping's top meets setup at SS by +10.8 ps, and its data
  nets reach 125.4 ps against 130 ps. A rebuild of `84309b8` gives the same
  top through global routing, but a change to the top's flow or inputs
  gives a new one (and other thread counts may), which can land on the other side of these
  bars (release-5 missed the top's setup by 3.4 ps; release-6's
  second-stepping top, built by hand, met it by +3.9 ps).
- The second stepping's ECO costs the top's worst setup 6 ps in release-8
  (+16.8 ps to +10.8 ps) and 15 ps in release-7 (+26.5 ps to +11.6 ps, on
  the frame banks' write data). The new route after the ECO moved that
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
and its `make signoff` reported exit 0 whatever a step returned. The RTL,
flow and constraints from `0d5be38` to `587e22f` mend these; their top
is signed off in its first stepping (run release-11) but not yet in its
second (section What is closed and what is open).

Release 1.0 was first declared at `fcae8dc` (run release-4), whose run
failed the reset check from a clash with its own fault run, and then at
`a05484d` (run release-7), which passed everywhere. Neither commit
rebuilds its own top: the top's placement did not repeat from run to run
(release-5 missed the top's setup by 3.4 ps with release-4's
first-stepping flow). The flow of `84309b8` differs from that of
`a05484d` only in the order in which the fence script lists the
channel-mouth cells, and a rebuild of it gives the same tile and the same top through global routing (section
What is closed and what is open).
