# Lugano-CAL

Lugano-CAL (`lugano_cal`) is the mutual-coupling calibrator of a 64-element satcom receive ASIC. During a
calibration run each element of the 8x8 tile transmits a periodic 32-sample chirp, sent to the front-end die over a
forwarded-clock transmit link, while its four grid neighbors receive over a forwarded-clock receive link. A streaming
32-bin channelizer transforms the neighbors' frames, an accumulator averages the bins into four coupling banks in
block floating point, and a least-squares solver turns the coupling into a table of per-element, per-bin correction
taps that the beamformer reads through the tap port. It is one flat ASAP7 block with eight SRAM macros, clocked at
1.0 GHz on `clk_core`, with modes `func` and `shift`.

![Routed lugano_cal, cells coloured by unit](runs/route.png)

The picture is the final database of run route-1 (channelizer red, solver blue, accumulator green, links orange,
pilot generator purple, sequencer and register port brown, tap port pink, macros dark grey, fill and decap light
grey). `runs/route_gds.png` shows every layer of its GDS.

The design is **not signed off**. The flow now runs in make stages from the committed files through the clock tree,
global and detailed routing, fill and GDS (run route-1), and `make signoff` runs the whole `signoff run` and every
own script on the result. On route-1 that whole run had not finished when this record was written (its DRC alone
takes over an hour in 105 windows), so the verdicts below come from `signoff run --only` on the final database and
from the own scripts run by `make signoff`; `signoff/pending` lists what fails and what is not yet judged.
`lugano_cal` is one flat level, so the `signoff run` on it is the run at every level.

## Targets and results

Layout figures come from run route-1 (commit `f363669` for the flow, the stages as committed); the runs are described
in `runs/`. Figures marked "route-1 tree" were measured on its clock tree database with placement parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.000 ns at SS 0.63 V 100 C | setup met in both modes at SS, TT and FF | route-1, `signoff run --only` |
| Setup at SS, hold at SS and FF after routing | 0 ps, 30/8 ps uncertainty, 5% OCV | **hold -2.7 ps** at FF on 2 endpoints (func and shift) and **-3.0 ps** on 5 `tx_data` outputs in shift; everything else met | route-1, `signoff run --only` |
| Solver throughput | 8, 4 or 3 cycles per update at 1, 2 or 3 pipelines | 8.0 cycles at `SOLVER_PIPES` 1 | bench workload |
| Placed cells | about 50,000 | 54,076 placed (plus 8,180 tap cells), 53,393 synthesized | place-5 |
| SLVT share | at most 35% of cells | 16.9% of 56,824 cells (LVT 15.2%, RVT 67.9%) | route-1, `make cell-share` |
| Outline and utilization | macro height plus halo, 52% | die 288.20 x 170.91 um, core 288.20 x 170.37 um, 52.6% (cells 7,950 um2, taps 239 um2, macros 17,637 um2) | route-1, `make cell-share` |
| Routing layers | M2 to M7 signals, M8 and M9 power | routed on M2 to M7, no marker after 17 iterations, `routing` passes; some supply metal on M7, see below | route-1 |
| `clk_core` insertion | 350 ps | **386.4 ps** at SS (243.8 at FF), late with derate | route-1, `make clock-report` |
| `clk_core` skew | 80 ps | **154.7 ps** at SS, **92.2 ps** at FF, the transmit branch included | route-1, `make clock-report` |
| `tx_clk` pin arrival | 420 ps | 363.1 ps at SS, transmit flip-flops at 231.8 ps | route-1, `make clock-report` |
| Receive lane skew | 30 ps over 13 lanes | 1.5 ps; every lane within 51.7 ps of the window's center (limit 140) | route-1, `make clock-report` |
| Transmit pin skew | 40 ps over 7 pins | 28.6 ps at SS | route-1, `make clock-report` |
| Receive pins to channelizer input | at most 7 cycles, constant in a run | 5.99 to 7.00 cycles over 16 `rx_clk` phases and with 20 ps jitter, constant in every run | `make rx-latency` |
| Clock gating | 90% of `clk_core` flops behind gates in the first two levels | 99.97% | route-1, `make gating-depth` |
| Idle power | at most 15% of full load | 12.60% (1.98 of 15.71 mW, TT, extracted parasitics) | route-1, `make power-ratio` |
| Static IR drop | 3% per rail | not yet run | - |
| Control outputs after reset | none unknown in a four-state simulation | none unknown (Icarus, resets at their minimum lengths) | `make reset-sim` |
| Scan flush | every bit through every chain | all ten chains of the final netlist | route-1, `make scan-flush` |
| Coverage | 90% of lines and branches | 99.2% of lines, 96.7% of branches | `signoff --only coverage` |
| Mutants | 85% and 70% caught | passed; two survivors, one unreachable and one equivalent | `signoff --only mutants` |

`SOLVER_PIPES` is 1. The first synthesis gave 53,069 cells at one pipeline, 58,890 at two and 67,590 at three, all
above the planned 50,000 before placement buffering, so one pipeline comes nearest.

What is closed: the RTL of every unit, its reference model and unit tests, the top-level bench (ten runs, all
passing), coverage, the mutant check, the four-state reset simulation, the receive latency over `rx_clk` phases,
the constraints of both modes, and the flow to GDS. On the final database of route-1, `signoff run --only` passed
lock, size, equiv, structure, crossings, placement, macros, grid, routing, antenna (the kit has no antenna rules),
parasitics, corners, sdc, constrained and exceptions, and the own scripts passed utilization, SLVT share, lane and pin skew,
the `tx_clk` arrival, clock-pin slew, gating depth, idle power, the scan flush of the final netlist, the receive
latency and the reset simulation.

What fails: hold at FF by 2.7 ps on two scan-input paths and by 3.0 ps on five `tx_data` outputs in shift mode;
`scan_en`, held by case analysis in the functional SDC, was left unbuffered by the flow and reaches 7,152 pins with
a 100 ns slew (electrical); the transmit flip-flops are clocked 72 ps before the mean of the port registers at SS,
over the 50 ps that `clocks` allows; and clk_core insertion (386.4 ps against 350) and skew (154.7 ps against 80).
Not yet judged on route-1: gatesim, rtl, power, ir, drc and lvs, and `runs/signoff.csv`.

Known weaknesses: the mutant check passes with two survivors, the saturation at exponent 7, which no input at the
pins reaches, and a spurious bank read after reset, which was shown equivalent at the slice's outputs
(`runs/mutants.rst`). Detailed routing takes over two hours: the grid stacks vias from every M2 rail to every M7
strap, and the first iterations' markers sit on M2 and M3 around those stacks and the cells' pins
(`runs/route.rst`). The flow's two-corner sessions misjudge the forwarded clock by about 180 ps, so its transmit
lanes are kept out of repair and judged one corner at a time. Synthesis drops the names of 691 delay-line and
twiddle bits, which the rtl check then covers by random runs instead of proof. In the first `make signoff`, the
floorplan check counted fill cells into utilization (95.7%); it was corrected and then read 52.6%.

The power grid puts thin M7 straps under the M8 and M9 mesh, because full-width M8 straps blocked the other net's
stacked vias and the stacks alone failed the grid check. This puts some supply metal on M7, a signal layer.

## RTL freeze

The RTL is frozen at commit `a7a36fa`, the last change to `rtl/`, on which this first full pass was run. From then on
an RTL change needs a reason from a report, a review or a failing test, recorded in `runs/` or in the design review.

## Tools

You need the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator
5.046 or later, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and OpenROAD-flow-scripts'
ASAP7 platform and its GDS streaming script in `$FLOW_HOME`. Nothing from the kit is copied into the repository; the
scan flush and the power ratio write run-time copies of the kit's cell models under `build/`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/lugano_cal.toml --only lock,design,bench,coverage,mutants`, the four-state reset
simulation, the flow through global placement
(`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and `make check-floorplan`, which holds the placed
design and the flow's settings to the floorplan and scan targets, and `make cell-share`, which holds the placed
design to the SLVT share and the utilization. It takes about 30 minutes on 8 threads.

The full run is:

    make signoff

It builds every result from the committed files to GDS (`build/flow/6_final.odb` and `6_final.gds`), runs the whole
`signoff run signoff/lugano_cal.toml` into `build/signoff/full/`, and runs the project's own checks on the final
database and netlist, three at a time, each even when another fails. It fails if `signoff` or any own check does.
Run route-1 took about three hours on 8 threads from the placed database to GDS, two of them in detailed routing.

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

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the arithmetic of every unit.
- `doc/interface.rst`: every port and register, the link formats and handshakes, and where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each fault.
- `runs/`: the runs table and a record of each run that decided something.
