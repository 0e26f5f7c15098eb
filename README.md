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

`fep_engine` after detailed routing and its route repair (run release-4, commit `fcae8dc`): the four tiles in the corners, the
spine between them with the frame banks at its ends, and the pair link and
the output links crossing the west and east channels. The routed tile is in
[doc/images/fep_tile_route.png](doc/images/fep_tile_route.png).

**Release 1.0 is commit `fcae8dc`** (section Release 1.0). Run release-4,
one `make signoff` in a clean clone at that commit on 2026-12-24
([runs/make_signoff.rst](runs/make_signoff.rst)), gives SIGNOFF PASS under
the release bars for both steppings at `fep_tile` and at `fep_engine`, and
builds the hand-off views of both. Every own script passes in it except the
four-state reset check, which failed in the run from a clash with its own
fault run (both built the same simulator side by side) and passes when run
by hand in the same build.

**The current flow has not yet signed off both levels in one run.** Run
release-5 (commit `2698ef7`, 2026-12-25) failed the top's first stepping on
setup at SS by 3.4 ps on a pair link input (`pair_data[43]`) and the second
stepping's top on the 130 ps data-net bar (142.6 ps on `u_link_rx/_061_`).
The route repair now repairs the pair link's inputs apart from the rest of
the design, and the second stepping's ECO sizes the drivers of
driver-bound data nets. Run release-6, one `make signoff` in a clean clone
at commit `4203547` with those fixes, built and signed off the tile
(SIGNOFF PASS) and built and repaired the top, whose slack check now meets
setup at SS by +28.0 ps on the pair link and hold at FF by +8.1 ps; the
run then stopped on a race between two of its own steps, which started the
top again from synthesis, and was ended by hand before its second
stepping. The race is fixed (commit `bba7e4b`). Sign-off of that repaired
top, by hand under the release bars (commit `f5565bb`, which only removes
the stale pending row), gives SIGNOFF PASS; its second stepping, built by
hand from the same database, meets the ECO's size bars and the 130 ps
data-net bar on the flow's own extraction (128.8 ps at SS) but has no
sign-off yet ([runs/make_signoff.rst](runs/make_signoff.rst), section Run
release-6). The flow at the head of the repository adds to release-6's the
synthesis lock and a 15 ps hold target for the top's route repair, which no
run has judged yet.

State by level and stepping:

| level | first stepping | second stepping (hold and transition ECO) |
|---|---|---|
| `fep_tile` | SIGNOFF PASS under the release bars (release-4, release-5 and release-6, the same tile) | SIGNOFF PASS under the release bars (release-4; release-5 with the split, setup +59.7 ps, hold +4.3 ps at FF); every ECO check passes; rebuilt in release-6 as in release-5, its sign-off ended with the run |
| `fep_engine` | SIGNOFF PASS under the release bars in release-4 (hold +4.1 ps at FF); SIGNOFF FAIL in release-5 (setup -3.4 ps at SS); **SIGNOFF PASS on release-6's top** by hand after the run (setup +28.0 ps at SS, hold +8.1 ps at FF) | SIGNOFF PASS under the release bars in release-4 and release-5 (setup +1.8 ps at SS, hold +7.4 ps at FF with 10 ps uncertainty); worst data net 129.2 ps at SS in release-4, **142.6 ps in release-5** against 130 ps; release-6's ECO, by hand: 128.8 ps on the flow's extraction, no sign-off yet |

RTL freeze is at commit `1bf0e12`.

## Targets and results

Figures come from the runs named in [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv). The sign-off figures come from run
release-4 (commit `fcae8dc`, the release), run release-5 (commit
`2698ef7`) and run release-6 (commit `4203547`, the current flow but for
the synthesis lock and the route repair's 15 ps hold target), each named in
its row; every sign-off run of
both passed the record check against runs/signoff.csv, whose tile rows are
release-5's recording runs and whose top rows are release-1's. The top's
placement does not repeat bit for bit between runs (the tile's does). All
runs have the RTL of `1bf0e12`. The SRAMs have typical-only
Liberty with a 10% derate, so every timing figure through them is an
estimate.

| target | specification | first stepping | second stepping | run |
|---|---|---|---|---|
| throughput | at least 999 pairs per 1,000 cycles | 1000 | same RTL | testbench `+test=workload` (`make function`) |
| interval end | at most 320 cycles | 246 | same RTL | testbench `+test=workload` |
| credit latency outside backpressure | at most 5 cycles | 5 | same RTL | testbench, every word |
| bench, gate-level runs | every run passes | pass on RTL, synthesized and final netlists of both levels | pass on the final netlists of both levels | release-3, release-2-eco10 |
| coverage | 90% of lines and branches | 100% and 100% (tile), 99.8% and 99.7% (top) | same RTL and bench | release-3 |
| mutants | 26 of 30 and 14 of 20 in control | 26 of 30 and 20 of 20 (tile), 29 of 30 and 19 of 20 (top) | same | release-3, [runs/mutants.rst](runs/mutants.rst) |
| tile setup, SS, 1.176 ns | no negative slack | +60.8 ps | +59.7 ps with the split (release-5); +63.3 ps without it (release-4) | release-4, release-5 |
| tile hold, SS and FF | no negative slack; 5 ps hold uncertainty (first), 10 ps (second) | +24.2 ps (SS), +5.5 ps (FF) | +19.2 ps (SS), +4.3 ps (FF) (release-5) | release-4, release-5 |
| tile data transition | 180 ps (first), 130 ps on data nets (second) | worst 141.0 ps at SS | worst 121.3 ps at SS, 95.3 ps at FF, none over 130 (release-5, with the split; 124.0 ps without it in release-4) | release-5, `make check-data-slew` |
| tile outline | at most 13,550 µm², square, 54% | 116.37 µm square (13,542 µm²), 53.7% | unchanged, 53.9% | release-3 |
| tile IR drop | 1.0% (the tile's share of 3%) | 0.92% | 0.92% | release-3 |
| tile DRC, LVS, RTL comparison | clean, every register proved | clean, 3,735 of 3,735 | clean, proved | release-3 |
| tile ECO size | at most 3% added, 2% moved, no flop | | 140 added (0.45%), 49 moved (0.16%), 0 flops | release-5, `make check-eco-size` |
| top setup, SS | no negative slack | +13.4 ps (release-4); **-3.4 ps (release-5)**, on `pair_data[43]`, 1 of 8,181 endpoints; +28.0 ps (release-6, on `pair_data[38]`) | +4.7 ps (release-4), +1.8 ps (release-5) | release-4, release-5 |
| top hold, SS and FF | no negative slack | +14.1 ps (SS), +4.1 ps (FF) (release-4); +18.4 ps, +2.3 ps (release-5); +20.1 ps, +8.1 ps (release-6) | +21.5 ps (SS), +7.1 ps (FF) (release-4); +18.4 ps, +7.4 ps (release-5); with 10 ps hold uncertainty | release-4, release-5, release-6 |
| top clock transition, TT | at most 60 ps | worst 31.5 ps | worst 29.5 ps | release-3, release-2-eco10 |
| top data transition | 180 ps (first), 130 ps on data nets (second) | none over 180 | release-4: worst data net 129.2 ps at SS (`u_stream_out/net6173`), none over 130; 120.5 ps at FF. **Release-5, with the split: 142.6 ps at SS on `u_link_rx/_061_`, one net over 130**; 86.4 ps at FF. Earlier runs missed it too (136.0 ps, release-2-eco-slew). Release-6, with the sizing of driver-bound nets, by hand: 128.8 ps at SS and 89.2 ps at FF on the flow's own extraction, none over 130; not yet on sign-off's export | release-4, release-5, `make check-data-slew` |
| top IR drop | 2.0% (the top's share of 3%) | 1.29% | 1.29% | release-3, [runs/top_ir.rst](runs/top_ir.rst) |
| top DRC, LVS, routing | clean | clean | clean | release-3, release-2-eco10 |
| top outline | at most 78,550 µm², 4:3, channel at most 10 µm | 323.616 x 242.712 µm (78,545.5 µm²), channel 9.972 µm | unchanged | release-3 |
| top ECO size | at most 3% added, 2% moved, no flop | | 786 added (2.42%), 65 moved (0.20%), 0 flops (release-4); 800 added (2.45%), 85 moved (0.26%), 0 flops (release-5); 822 added (2.53%), 158 moved (0.49%), 0 flops (release-6, with the sizing of driver-bound nets) | release-4, release-5, `make check-eco-size` |
| flat timing across both levels | no negative slack, both modes, SS and FF | pass in both modes at SS and FF in release-5's own run: setup +1.0 ps (SS), hold +1.4 ps (FF); the fault runs fail as they must | pass in both modes at SS and FF with 10 ps hold uncertainty: setup +1.8 ps (SS), hold +0.9 ps (FF) on release-5's build, by hand after the run ([runs/flat_timing.rst](runs/flat_timing.rst), section Second stepping) | release-5, `make flat-timing`; `make flat-timing-eco` |
| total IR drop | 3% per rail | 1.99% (VDD), 2.11% (VSS) | | release-3, release-5, `make check-ir-total` |
| SLVT share | at most 35% of cells | 0.45% (tile), 0.97% (top) | | release-5, `make check-slvt` |
| hold buffers | under 8% of cell area (second stepping) | 4.21% (tile), 5.36% (top) | 4.35% (tile), 6.28% (top) | release-5, `make check-hold-share` |
| cells in all | about 123,000 placed, with `SIG_W` 16 to 20 | 156,777 placed (4 x 31,054 in the tiles, 32,561 in the top); the excess is mostly hold and repair buffers and the top's scaling lanes ([doc/plan.rst](doc/plan.rst), section Size) | | release-3 |
| no control output unknown after reset | four-state simulation | pass in the run; fails without reset, as it must | same RTL | release-5, `make reset-x reset-x-fault` |
| `scan_en` within the shift period | every scan enable reached within one 10 ns shift period, by the scan test protocol | setup +7.20 ns at SS (arrival about 3.05 ns at the farthest enable), 18,744 of 18,744 enables reached; the fault runs fail as they must | setup +7.20 ns at SS, all enables reached | release-4 and release-5 by hand after the runs, `make flat-timing-scan-en` ([runs/flat_timing.rst](runs/flat_timing.rst), section Scan enable) |
| scan shift and capture through every chain | every chain shifts, capture at the shift rate | pass: 4 tile chains of 925 and 926 flops, 21 top chains, one capture each at the shift rate; the fault runs fail as they must | | release-3, `make scan-shift scan-shift-fault` on both final netlists |
| `make signoff` from a clean checkout | every level of both steppings, with times | release-4 (`fcae8dc`): SIGNOFF PASS for both steppings at both levels and hand-off views; every own script passes except the reset check's in-run clash (passes by hand). Release-5 (`2698ef7`): SIGNOFF PASS for three of the four configurations, FAIL for `fep_engine` (setup -3.4 ps); every own script passes in the run except the top's data-net transition in the second stepping (142.6 ps). Release-6 (`4203547`): SIGNOFF PASS for the tile; a race between two of its steps restarted the top from synthesis and the run was ended before the second stepping; the repaired top signs off by hand ([runs/make_signoff.rst](runs/make_signoff.rst)) | | release-4, release-5 |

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
- Both steppings at both levels, from one `make signoff` in a clean
  checkout at one commit (release-4, `fcae8dc`): SIGNOFF PASS under the
  release bars at `fep_tile` and `fep_engine` in each stepping, hand-off
  views of both, and every own script passing (scan shift, flat timing in
  both modes at SS and FF, SLVT, outline and channels, clock tree, hold
  buffers, total IR drop, ECO size and data-net transition) except the
  reset check's in-run clash with its fault run, since fixed: the check
  passes in release-5's run. Release-5 did not repeat the top's passes
  (open items below).
- The top's last fixes as an ECO stage on its routed database, which the
  second stepping reuses.
- The scan test protocol, applied and asserted in the scan shift simulation.
- The project's own scripts: scan shift simulation, four-state reset check,
  flat timing of both steppings, flat timing of `scan_en` by the scan
  test protocol (which neither mode's constraints time), SLVT share,
  outline and channels, clock tree, hold-buffer share, total IR drop, and
  the second stepping's size and transition checks, each with a fault run
  that must fail.

Open, listed in [signoff/pending](signoff/pending):

- `fep_engine`, second stepping: the 130 ps data-net bar. Release-5 misses
  it on one net, 142.6 ps at SS on `u_link_rx/_061_` (the QN of an SDFHx1
  whose wire capacitance the new route raised from 7.2 to 9.4 fF, taking
  the net from 114.7 ps to 142.6 ps). The ECO now sizes the driver of every
  driver-bound data net over 104 ps (the bar divided by that 1.24), and
  that net's flop among them ([runs/eco.rst](runs/eco.rst), section
  Driver-bound nets). Release-6's top ECO, run by hand on its repaired top,
  meets the bar on the flow's own extraction (128.8 ps at SS, 1.2 ps under
  it) and the ECO's size bars; its sign-off and the second stepping's
  checks on sign-off's export are not run yet.
- One `make signoff` at one commit in which every level of both steppings
  passes and every own script passes in the run: release-4 missed only the
  reset check's in-run clash, which release-5 shows fixed; release-5 missed
  the top's setup (now met in release-6's top) and the data-net bar above;
  release-6 stopped on a race between its own steps (now fixed) before its
  second stepping.

The second stepping's 130 ps data-net bar is a target that `signoff` can't
express without binding the frozen clock tree, so the project's own
`make check-data-slew` measures it at each level and corner.

Weaknesses found and not fixed:

- The top's tree reaches the tiles' registers 20 ps (FF) to 50 ps (SS)
  before the spine's, where the architecture asks for one arrival; the
  repairs cover it with the 25 ps flat lead. The pair link's flops and the
  register from which the port budgets count share only the clock port's
  buffers, over paths of about 500 ps at SS, so the 5% derates leave the
  link's inputs a window of about 60 ps at SS. The route repair now
  repairs them apart from the rest (release-6: +28.0 ps at SS); the tree
  itself is not changed.
- The top's abstract shows its supplies only as small pins at the west
  edge, and the M9 straps as obstruction; the chip's bumps connect from the
  DEF or GDS (integration notes, section Power).
- The route repair's and the ECO's new route of every signal net costs
  about 35 minutes on each level; a route from the routed database's own
  wires did not converge.
- The new route of every signal net after the repair or the ECO moves hold
  by a few ps against the stage's estimate (spread 2.7 to 3.3 ps, worst
  5.3 ps loss measured), which the 10 ps hold target at the top covers.
- The top's global placement at 8 threads does not repeat bit for bit: the
  same inputs gave different tops in release-2 and release-3 (route
  repair start setup 13.5 and 20.7 ps). Each run's top is judged on its own.
- `make signoff` needs most of the machine's 47 GB at its peak (the top's
  ECO route holds about 20 GB beside two sign-off runs); in release-3 other
  runs beside it led to the ECO's out-of-memory kill.
- The top's ECO with its 10 ps hold target stops short of it on a few
  endpoints (`RSZ-0064`: 7.7 ps worst on its estimate in release-4,
  7.2 ps in release-5). In release-5 the repair stayed at 7.2 ps on the
  pair link input `u_link_rx/rx_data[59]` for its last 470 iterations
  while it added about 400 more hold buffers elsewhere (577 in all), which
  points at the link's setup-hold window above; not traced further. Its
  setup slack at SS is +4.7 ps in release-4 and +1.8 ps in release-5.
- The new route after the route repair also moves setup against the
  repair's estimate: 20 ps lost on `pair_data[43]` in release-5, against
  the 10 ps setup margin. The pair link's inputs now take 30 ps; the rest
  of the top keeps 10 ps.
- Two changes since release-6 have not been judged by a run: the route
  repair's 15 ps hold target (commit `12d1053`; at 10 ps the worst hold at
  FF was -0.5 ps in run window-1 and +8.1 ps in release-6) and the
  lock on each level's synthesis (commit `bba7e4b`; two calls side by side
  were tried). Run window-2, which was to judge the first, was taken twice
  by the kernel's out-of-memory kill beside release-6: a second top route
  does not fit beside a release run in 47 GB.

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
| `make release-second` | the second stepping's sign-off at both levels under the release bars, once its figures are recorded |
| `make eco-checks eco-checks-fault` | the second stepping's own checks: cells added and moved, flops added, hold-buffer share and data-net transitions |
| `make engine-repair-check` | the flow's own timing of the repaired top, to compare with sign-off |
| `make size-table` | the size tables of the specification from the netlists |
| `make checks scan-shift` | the project's own checks on the final databases and netlists |
| `make flat-timing flat-timing-eco` | both levels timed flat in both modes at SS and FF, first and second stepping |
| `make flat-timing-scan-en flat-timing-scan-en-eco` | the paths from `scan_en`, timed flat by the scan test protocol |
| `make project-checks` | every own check and its fault run on a finished build, as `make signoff` runs them |

Each flow stage keeps a hash of its inputs beside its database and is redone
only when that hash changes. `build/` may be a link to a cache folder, and
every result is rebuilt from committed files.

## Release 1.0

Release 1.0 is commit `fcae8dc`. Run release-4, `make signoff` from a clean
checkout at that commit, gave SIGNOFF PASS under the release bars
(`signoff run --release`) for `fep_tile`, `fep_engine`, `fep_tile-eco` and
`fep_engine-eco`, and `make handoff` built the views of both steppings
([runs/make_signoff.rst](runs/make_signoff.rst), section Run release-4).
Its one own-script failure, the reset check's clash with its fault run,
is fixed after it and passes in release-5's run. A rebuild of the release
commit is not sure to sign off the top again: release-5, with the same
first-stepping flow, missed the top's setup by 3.4 ps and its second
stepping's data-net bar on one net (section What is closed and what is
open).
