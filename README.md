# Lugano-CAL

Lugano-CAL (`lugano_cal`) is the mutual-coupling calibrator of a 64-element satcom receive ASIC. During a
calibration run each element of the 8x8 tile transmits a periodic 32-sample chirp, sent to the front-end die over a
forwarded-clock transmit link, while its four grid neighbors receive over a forwarded-clock receive link. A streaming
32-bin channelizer transforms the neighbors' frames, an accumulator averages the bins into four coupling banks in
block floating point, and a least-squares solver turns the coupling into a table of per-element, per-bin correction
taps that the beamformer reads through the tap port. It is one flat ASAP7 block with eight SRAM macros, clocked at
1.0 GHz on `clk_core`, with modes `func` and `shift`.

![Routed lugano_cal, cells coloured by unit](runs/route.png)

The picture is the final database of run route-4 (channelizer red, solver blue, accumulator green, links orange,
pilot generator purple, sequencer and register port brown, tap port pink, macros dark grey, fill and decap light
grey). `runs/route_gds.png` shows every layer of its GDS.

The design is **signed off** at commit `709e2ae`. Run route-4, `make signoff SIGNOFF_ARGS=--record` on a fresh
clone of `709e2ae` with `build/` linked to an empty folder and 8 threads, ended `SIGNOFF PASS lugano_cal: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every own check of the same run
passed (`runs/route4.rst`). `runs/signoff.csv` holds its figures, and the release run then passed the release
bars on commit `853f859`, release 1.0 (below). Nothing is pending for release 1.0. `lugano_cal` is one flat
level, so the `signoff run` on it is the run at every level. Route-3, the clean run before it, failed on one net's
slew, which the ECO stage now mends; route-2 passed in a working tree at an outline that the limits no longer
accept.

Release 1.2 adds the element mask and six repairs of the interface, laid out again from synthesis on release 1.0's
outline and pins, and is built by `make mask`. Its run mask-2 ended `SIGNOFF PASS lugano_cal_mask` with every own
check passing, in a working build; the release run of both designs from a clean clone has not been made, so
release 1.2 is **not released** (section Release 1.2).

## Targets and results

Layout figures come from run route-4 (commit `709e2ae`, clean checkout), measured by `make signoff
SIGNOFF_ARGS=--record` on its final database; the runs are described in `runs/`, route-4 in `runs/route4.rst` and
the changes that led to it in `runs/route3.rst`.

| Target | Limit | Measured | Margin | Run |
|---|---|---|---|---|
| Clock `clk_core` | 1.000 ns at SS 0.63 V 100 C | setup met in both modes at SS, TT and FF, worst 9.9 ps at SS | 9.9 ps | route-4, `signoff run` |
| Setup at SS, hold at SS and FF after routing | 0 ps, 30/8 ps uncertainty, 5% OCV | hold 3.3 ps at FF, output hold 27.3 ps (`tx_data` in shift at FF), setup 9.9 ps at SS | 3.3 ps (hold) | route-4, `signoff run` |
| Slew | 320 ps (Liberty) | 292.9 ps at SS, no pin over | 27.1 ps | route-4, `signoff run` |
| Clock slew | 60 ps at TT | 57.8 ps at a solver flip-flop, no clock pin over | 2.2 ps | route-4, `signoff run` |
| Solver throughput | 8, 4 or 3 cycles per update at 1, 2 or 3 pipelines | 8.0 cycles at `SOLVER_PIPES` 1 | met | bench workload |
| Placed cells | about 50,000 | 58,560 placed (plus 8,753 tap cells), 53,262 synthesized | | route-4 |
| SLVT share | at most 35% of cells | 11.27% of 58,560 cells (LVT 14.71%, RVT 74.02%) | 23.7 points | route-4, `make cell-share` |
| Outline and utilization | die 50,280 to 51,290 um2, 170.6 to 171.3 um tall, 52 +- 2% | die 297.11 x 170.91 um (50,779 um2), core 297.11 x 170.37 um, 51.41% (cells 8,132 um2, taps 255 um2, macros 17,637 um2) | 1.41 points | route-4, `make cell-share` |
| Routing layers | M2 to M7 signals, M8 and M9 power | routed on M2 to M7, no marker after 19 passes; supply straps on M7 too, see below | | route-4 |
| `clk_core` insertion | 350 ps | 346.0 ps at SS (243.5 at FF), late with derate | 4.0 ps | route-4, `make clock-report` |
| `clk_core` skew | 80 ps | 60.6 ps at SS, 51.7 ps at FF, the transmit branch included | 19.4 ps | route-4, `make clock-report` |
| `tx_clk` pin arrival | 420 ps | 410.5 ps at SS, transmit flip-flops at 297.1 ps | 9.5 ps | route-4, `make clock-report` |
| Port skew | 50 ps at SS | 25.8 ps on `clk_core`, 36.3 ps on `rx_clk` | 13.7 ps | route-4, `signoff run` |
| Receive lane skew | 30 ps over 13 lanes | 2.3 ps; every lane within 68.7 ps of the window's center (limit 140) | 27.7 ps | route-4, `make clock-report` |
| Transmit pin skew | 40 ps over 7 pins | 25.2 ps at SS | 14.8 ps | route-4, `make clock-report` |
| Receive pins to channelizer input | at most 7 cycles, constant in a run | 5.99 to 7.00 cycles over 16 `rx_clk` phases and with 20 ps jitter, constant in every run | 0 cycles | route-4, `make rx-latency` |
| Clock gating | 90% of `clk_core` flops behind gates in the first two levels | 99.97% | 9.97 points | route-4, `make gating-depth` |
| Idle power | at most 15% of full load | 12.56% (2.00 of 15.94 mW, TT, extracted parasitics) | 2.44 points | route-4, `make power-ratio` |
| Static IR drop | 3% per rail | 2.05% (VDD, 14.4 mV) and 1.29% (VSS, 9.1 mV), 82.6 mW at TT | 0.95 points | route-4, `signoff run` |
| Control outputs after reset | none unknown in a four-state simulation | none unknown (Icarus, resets at their minimum lengths) | met | route-4, `make reset-sim` |
| Scan flush | every bit through every chain | all ten chains of the final netlist | met | route-4, `make scan-flush` |
| Coverage | 90% of lines and branches | 99.2% of lines, 96.7% of branches | 6.7 points | route-4, `signoff run` |
| Mutants | 85% and 70% caught | 96.7% and 95.0%; two survivors, one unreachable and one equivalent | 11.7 points | route-4, `signoff run` |

`SOLVER_PIPES` is 1. The first synthesis gave 53,069 cells at one pipeline, 58,890 at two and 67,590 at three, all
above the planned 50,000 before placement buffering, so one pipeline comes nearest.

## Release 1.0

Release 1.0 is commit `853f859`: the RTL and flow of `709e2ae` with route-4's sign-off record. Two runs from fresh
clones, each with `build/` linked to an empty folder and 8 threads, sign it off:

- Route-4, `make signoff SIGNOFF_ARGS=--record` on `709e2ae`, ended `SIGNOFF PASS lugano_cal: 28 passed`, and
  every own check of the same run passed (`runs/route4.rst`).
- The release run, `make signoff SIGNOFF_ARGS=--release` on `853f859`, started at 05:20 UTC on 2026-12-26, ended
  `SIGNOFF PASS lugano_cal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` in 2 h 43 min,
  with the record check within 2% of `runs/signoff.csv` and every own check passing (`runs/route4.rst`, Release
  run). It rebuilt route-4's final database bit for bit.

Closed: every target of the table above with the margin given there, sign-off's checks with nothing pending, the
project's own checks, and the views. The commits after `853f859` change only records and documents.

`make views` builds the hand-off views from `build/flow/6_final.odb` into `build/views/`, and `make signoff` builds
them too; the release run built all 13:

| View | Files |
|---|---|
| Layout | `lugano_cal.gds` (the flow's final stream) |
| Abstract | `lugano_cal.lef` (size, pins on their layers and sides, obstructions) |
| Timing models | `lugano_cal_func_SS.lib`, `_TT`, `_FF` and `lugano_cal_shift_SS.lib`, `_TT`, `_FF` |
| Netlists | `lugano_cal.v` without and `lugano_cal_power.v` with supply pins |
| Parasitics | `lugano_cal.spef` (the kit's one set of extraction rules) |
| Constraints | `lugano_cal_func.sdc`, `lugano_cal_shift.sdc`, plain commands |

None of them is committed. `doc/integration.rst` says what each is, which corner and mode it models, and what the
integrator must balance against.

### What stays open

What release 1.0 leaves open, or meets with a thin margin:

- Insertion (4.0 ps to spare), the `tx_clk` pin (9.5 ps), hold at FF (3.3 ps) and the clock slew at TT (57.8 ps
  against 60, at `u_solver.u_reciprocal.base[12]`) are thin; a run that moves placement can miss them. The
  solver's and channelizer's registers spread beyond their columns, since the logic columns keep the plan's
  60 : 44 : 23 while the west column is two-thirds empty, and the solver's farthest leaves set the insertion delay.
- The mutant check passes with two survivors: the saturation at exponent 7, which no input at the pins reaches,
  and a spurious bank read after reset, which was shown equivalent at the slice's outputs (`runs/mutants.rst`).
- Detailed routing takes 1 h 23 min (route-3) to 1 h 33 min (route-4, the same routing) on 8 threads. Halving the
  grid's via stacks cut the first pass's markers by only 6%; most sit on M2 and M3 at the cells' pins.
- The flow's two-corner sessions give `tx_clk` one latency for both corners, so they leave the transmit lanes to
  one-corner sessions, which match sign-off (`runs/route3.rst`).
- The flow reads the SDC before any parasitics, so its port budgets count from another reference register than
  sign-off's, up to 6.4 ps apart on 97 port endpoints (`runs/hold_correlation.rst`).
- The timing ECO swaps threshold-voltage flavors only, so it can't slow a path of RVT cells or a scan input fed
  straight from a flip-flop; in route-4, as in route-3, it left 8 endpoints under its 10 ps hold margin, the worst
  at 3.3 ps.
- The stages run at 8 threads, set in `flow/settings.tcl` so that runs repeat exactly; `FLOW_THREADS` in
  `flow/flow.mk` reaches only OpenROAD's command line, which the stages then override.
- Synthesis drops the names of 691 delay-line and twiddle bits, which the rtl check then covers by random runs
  instead of proof.
- Sign-off's drop analysis gives each 64x64 register file 7.5 mW and each 2048x39 bank 8.8 mW (its scripts in
  `build/signoff/full/ir/`), more than the 2 and 6 mW of the specification; the drop figures above are at those.

The power grid keeps M7 straps, a pair every 14.4 um, under the M8 and M9 mesh, because stacks from the rails
straight to M9 failed the grid check (specification, Power grid). This puts some supply metal on M7, a signal layer,
also in the register files' own M7 straps.

## Release 1.2: element mask and interface repairs

Release 1.2 is release 1.0 with two changes of function. The element mask (MASK_LOW and MASK_HIGH, interface
specification, section Registers) keeps elements that production test found faulty out of the solve. Six repairs
make the block keep rules of the interface specification that release 1.0 broke:

| Rule | Release 1.0 and 1.1 | Release 1.2 |
|---|---|---|
| The last word of the measurement is checked (Round trip) | a wrong B on it, or its loss, ended with DONE | SLIP and ABORTED |
| A one-word shift in the last words is caught (Receive link) | an extra `rx_clk` edge before word 126 or 127 ended with DONE and wrong taps | the word after the measurement is checked as the next N word |
| A missing A on the response to element 0's header aborts | the settling frame was taken as the header response, 2,016 taps wrong | the first A must come within 104 cycles of element 0's `element_start` |
| PROGRESS's bin field is 0 after an abort (Registers) | kept 31 after an abort before the solve | 0 |
| A read in flight at a core reset returns the register (Resets at the ports) | returned 0 when the reset began 19 to 38 ns after the take | the value before or after the reset |
| A request handed to the core before a register port reset is performed as issued | the core read the pins as the host dropped them, and could perform a START | the port holds the fields from the launch |

The frozen RTL, bench and scripts stay as they are, so `make` still rebuilds release 1.0's database bit for bit.
The change is three patches that `make mask-source` applies to a copy of the tree in `build/eco/src/`:
`eco/mask.patch` (the element mask), `eco/repair.patch` (the repairs, their bench tests, the register port's SDC and
the control unit tests) and `eco/layout.patch` (clock tree corrections of release 1.2's layout in the copy's flow).
`make mask` then lays the copy out with the flow from synthesis into `build/eco/src/build/flow/`. The design review
of the element mask is rows E1 to E5 of `doc/design_review.rst`.

`signoff/lugano_cal_mask.toml` includes the same locked limits and reads the copy's files. Its `[frozen]` table
starts from release 1.0's final database and keeps the ports, pins, pin order and outline, so the LEF abstract and
the link pin table are release 1.0's. The placement and wiring are new.

**Release 1.2 is signed off in a working build, not released.** Run mask-2 (`runs/mask2.rst`, commit `2d07ee9`,
with the views rule of `99a9490`) continued run mask-1's build folder on this machine, which had started
empty: `make mask-signoff-run SIGNOFF_ARGS=--record` ended

    SIGNOFF PASS lugano_cal_mask: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with `runs/signoff.csv` holding its figures (rows `lugano_cal_mask`), every own check passed (`make mask-checks`),
and `make mask-views` built all 13 views, the LEF byte for byte release 1.0's. No `make signoff
SIGNOFF_ARGS=--release` of both designs from a fresh clone has been made; until one passes, use release 1.0.

| Target | Limit | Release 1.0 (route-4) | Release 1.2, mask-1 | Release 1.2, mask-2 |
|---|---|---|---|---|
| `clk_core` insertion, SS | 350 ps | 346.0 ps | 356.9 ps | 348.5 ps |
| `clk_core` skew, SS / FF | 80 ps | 60.6 / 51.7 ps | 112.3 / 87.7 ps | 62.8 / 54.9 ps |
| `tx_clk` pin arrival, SS | 420 ps | 410.5 ps | 436.3 ps | 401.7 ps |
| Setup, SS | 0 | 9.9 ps | 9.7 ps | 20.7 ps |
| Hold, FF | 0 | 3.3 ps | 6.0 ps | 2.1 ps |
| Slew | 320 ps | 292.9 ps | 260.9 ps | 291.6 ps |
| Clock slew, TT | 60 ps | 57.8 ps | 34.4 ps | 38.5 ps |
| Port skew | 50 ps | 36.3 ps | 37.6 ps | 37.5 ps |
| Drop, VDD / VSS | 3% | 2.05 / 1.29% | 1.95 / 1.69% | 1.95 / 1.68% |
| Transmit pin skew | 40 ps | 25.2 ps | 29.1 ps | 28.0 ps |
| Receive lane skew | 30 ps | 2.3 ps | 1.7 ps | 1.7 ps |
| Receive latency | at most 7 cycles | 5.99 to 7.00 | 5.99 to 7.00 | 5.99 to 7.00 |
| SLVT share | 35% | 11.27% | 11.61% | 11.58% of 59,754 cells |
| Utilization | 52 +- 2% | 51.41% | 51.74% | 51.77% |
| Gating depth | 90% | 99.97% | 99.97% | 99.97% |
| Idle power | 15% | 12.56% | 13.84%, read while mask-2 rewrote the extraction | 13.76% (2.20 of 15.97 mW) |
| Coverage, lines / branches | 90% | 99.2 / 96.7% | 99.4 / 97.5% | 99.4 / 97.5% |
| Mutants, all / control | 85 / 70% | 96.7 / 95.0% | 96.7 / 100% | 96.7 / 100% |

The mask-2 figures come from its `signoff run` (setup, hold, slew, clock slew, port skew, drop, coverage,
mutants) and `make mask-checks` (the rest). Insertion (1.5 ps to spare) and hold at FF (2.1 ps) are thinner than
on release 1.0.

How the runs got there. Mask-1 (`runs/mask1.rst`) laid the patched design out with release 1.0's flow unchanged. It
passed sign-off but missed three own clock targets, because the clock tree script's corrections were set on
release 1.0's tree: a dummy load on the solver gate's driver made the solver tree late, the builder clocked three
macros 80 ps before the median register, and the transmit branch was late. Mask-2 (`runs/mask2.rst`) adds
`eco/layout.patch`, which takes the dummy loads off the drivers of the two large gates, delays the three macro
clocks by one or two buffers and drives the transmit gate from the net ahead of its leaf buffer; its figures came
within 1 ps of what the placement estimate predicted.

Release 1.1 was the element mask alone, made as an ECO on release 1.0's final database (runs eco-1 to eco-4,
`runs/eco4.rst`). Its stages (`eco/cones.py`, `eco/generic.tcl`, `eco/patch.tcl`, `eco/place.tcl`,
`eco/route.tcl`, `eco/slew.tcl`, `eco/rebalance.tcl`) stay in `eco/` but are no longer part of the build; they run at
commit `65eac65` (`make eco` there). Release 1.1 was never released, and it lacks the six repairs.

## RTL freeze

The RTL was frozen at commit `a7a36fa`, on which the first full pass, route-2 included, was run. From then on an RTL
change needs a reason from a report, a review or a failing test, recorded in `runs/` or in the design review.

The RTL changed at commit `2d224b1`, with its check in `261afdc`. Route-2's worst setup path (5.8 ps at SS) started
at the solver's slot phase, one bit of which drove 895 inputs through a buffer chain 15 deep, so the solver now holds
seven copies of `phase`, one for each group of loads, with no change of function (design review row F1,
`runs/phase_copies.rst`). The change passed the bench, coverage, mutants, unit tests and reset simulation and was
synthesized, and route-3 and route-4 took it through the layout flow: the worst setup path is now 9.9 ps inside the solver's
multiplier.

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator
5.046 or later, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and OpenROAD-flow-scripts'
ASAP7 platform and its GDS streaming script in `$FLOW_HOME`. Nothing from the kit is copied into the repository; the
scan flush and the power ratio write run-time copies of the kit's cell models under `build/`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two halves side by side. The first runs `signoff run signoff/lugano_cal.toml --only
lock,design,bench,coverage,mutants`, then patches a copy of the tree into release 1.2 (`make mask-source`) and runs
`signoff run signoff/lugano_cal_mask.toml --only design,bench,coverage,mutants`, the four-state reset simulation
and the unit tests on the patched copy. The second runs the four-state reset simulation, the flow through global placement
(`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and `make check-floorplan`, which holds the placed
design and the flow's settings to the floorplan and scan targets, and `make cell-share`, which holds the placed
design to the SLVT share and the utilization. On a clean clone of `9ce0d48` with an empty HOME it took 8 minutes.

The full run is:

    make signoff

It builds every result from the committed files to GDS (`build/flow/6_final.odb` and `6_final.gds`), runs the whole
`signoff run signoff/lugano_cal.toml` into `build/signoff/full/`, and runs the project's own checks on the final
database and netlist, three at a time, each even when another fails, and then builds the views. Beside those checks
it lays out release 1.2 from synthesis in the patched copy (`make mask`, below), and then runs `signoff run
signoff/lugano_cal_mask.toml` into `build/signoff/mask/`, the same own checks on release 1.2's final database, and
its views into `build/eco/src/build/views/`. It fails if `signoff`, any own check or the views do, for either
design. Route-4 took 2 h 50 min on 8 threads from a clean checkout: 2 h 08 min from
synthesis to GDS, 1 h 33 min of it in detailed routing, 38 minutes of sign-off and own checks, and 5 minutes of views.
Release 1.2's flow took 77 minutes in run mask-1. No `make signoff` of both designs has been run with release 1.2 yet.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `groute`, `droute`, `eco`, `final`, `gds` | one flow stage each, into `build/flow/`; a stage is redone when its inputs' content changes |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make unit` | the unit tests of every unit against the reference model |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make early` | `signoff run --early` on the placed database |
| `make reset-sim` | the four-state reset simulation in Icarus |
| `make cell-share` | threshold-voltage shares and utilization (of `CHECK_ODB`, the placed database unless given) |
| `make check-floorplan` | the floorplan and scan targets (of `CHECK_ODB`) |
| `make clock-report` | clk_core insertion and skew, the `tx_clk` pin arrival, receive lane skew, transmit pin skew and clock-pin slew at both corners in both modes |
| `make gating-depth` | the share of clk_core flip-flops behind a gate in the first two levels of the tree |
| `make power-ratio` | idle over full-load standard-cell power from a gate-level simulation of the workload (about 20 minutes) |
| `make scan-flush` | a pattern through every scan chain of the layout netlist in Verilator |
| `make rx-latency` | receive latency from the pins to the channelizer over 16 `rx_clk` phases and with jitter (about 6 minutes) |
| `make views` | every hand-off view from the final database into `build/views/` (see `doc/integration.rst`); `make signoff` builds them too |
| `make pin-tables RUN=name` | regenerates the link pin order and scan chain tables of `doc/integration.rst` from the final database |
| `make mask` | release 1.2 from its synthesis to its GDS in `build/eco/src/build/flow/`; `mask-source` patches the copy and `mask-synth` stops after synthesis; `make mask-pin-tables RUN=<run>` writes the integration notes' Release 1.2 pin and scan tables |
| `make mask-signoff-run`, `mask-checks`, `mask-views` | release 1.2's `signoff run`, own checks and views |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the arithmetic of every unit.
- `doc/interface.rst`: every port and register, the link formats and handshakes, and where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each fault.
- `eco/`: release 1.2's patches for the frozen tree and its design description, and release 1.1's ECO stages, which
  are no longer built.
- `runs/`: the runs table and a record of each run that decided something.
