# Lugano-CAL

Lugano-CAL (`lugano_cal`) is the mutual-coupling calibrator of a 64-element satcom receive ASIC. During a
calibration run each element of the 8x8 tile transmits a periodic 32-sample chirp, sent to the front-end die over a
forwarded-clock transmit link, while its four grid neighbors receive over a forwarded-clock receive link. A streaming
32-bin channelizer transforms the neighbors' frames, an accumulator averages the bins into four coupling banks in
block floating point, and a least-squares solver turns the coupling into a table of per-element, per-bin correction
taps that the beamformer reads through the tap port. It is one flat ASAP7 block with eight SRAM macros, clocked at
1.0 GHz on `clk_core`, with modes `func` and `shift`.

![Routed lugano_cal, cells coloured by unit](runs/route.png)

The picture is the final database of run route-2 (channelizer red, solver blue, accumulator green, links orange,
pilot generator purple, sequencer and register port brown, tap port pink, macros dark grey, fill and decap light
grey). `runs/route_gds.png` shows every layer of its GDS.

The design is **not signed off**. Run route-2 ended `SIGNOFF PASS lugano_cal: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`, but it was made in a working tree, with synthesis reused and a stage stamp
set back by hand, and its 288.2 um outline at 53.6% misses the limits that now hold the outline of the frozen design
at 52% (die area 50,280 to 51,290 um2). Only a `make signoff` from a clean checkout signs the block off. Since
route-2 the block is 297.1 um wide, the RTL has changed at `2d224b1` (see RTL freeze), and the flow has changed in
the clock tree, the hold margins, the scan order and the `scan_en` tree, the power grid and the timing of the
transmit lanes; the figures below are still route-2's unless a row says otherwise. `lugano_cal` is one flat level,
so the `signoff run` on it is the run at every level.

## Targets and results

Layout figures come from run route-2 (the flow of commits `87af30f` and `6414a76` on the RTL of `a7a36fa`), measured
by `make signoff SIGNOFF_ARGS=--record` on its final database; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk_core` | 1.000 ns at SS 0.63 V 100 C | setup met in both modes at SS, TT and FF, worst 5.8 ps at SS | route-2, `signoff run` |
| Setup at SS, hold at SS and FF after routing | 0 ps, 30/8 ps uncertainty, 5% OCV | met: worst hold 11.7 ps at FF, output hold 22.6 ps (`tx_data` in shift at FF), setup 5.8 ps at SS | route-2, `signoff run` |
| Solver throughput | 8, 4 or 3 cycles per update at 1, 2 or 3 pipelines | 8.0 cycles at `SOLVER_PIPES` 1 | bench workload |
| Placed cells | about 50,000 | 54,076 placed (plus 8,180 tap cells), 53,393 synthesized | place-5 |
| SLVT share | at most 35% of cells | 15.5% of 61,994 cells (LVT 14.2%, RVT 70.2%) | route-2, `make cell-share` |
| Outline and utilization | macro height plus halo, 52% | die 288.20 x 170.91 um, core 288.20 x 170.37 um, 53.6% (cells 8,449 um2, taps 239 um2, macros 17,637 um2) | route-2, `make cell-share` |
| Routing layers | M2 to M7 signals, M8 and M9 power | routed on M2 to M7, no marker after 18 iterations; some supply metal on M7, see below | route-2 |
| `clk_core` insertion | 350 ps | 343.5 ps at SS (221.4 at FF), late with derate | route-2, `make clock-report` |
| `clk_core` skew | 80 ps | 79.2 ps at SS, 47.8 ps at FF, the transmit branch included | route-2, `make clock-report` |
| `tx_clk` pin arrival | 420 ps | 406.5 ps at SS, transmit flip-flops at 273.4 ps | route-2, `make clock-report` |
| Receive lane skew | 30 ps over 13 lanes | 1.3 ps; every lane within 52.5 ps of the window's center (limit 140) | route-2, `make clock-report` |
| Transmit pin skew | 40 ps over 7 pins | 31.1 ps at SS | route-2, `make clock-report` |
| Receive pins to channelizer input | at most 7 cycles, constant in a run | 5.99 to 7.00 cycles over 16 `rx_clk` phases and with 20 ps jitter, constant in every run | `make rx-latency` |
| Clock gating | 90% of `clk_core` flops behind gates in the first two levels | 99.97% | route-2, `make gating-depth` |
| Idle power | at most 15% of full load | 12.37% (1.97 of 15.93 mW, TT, extracted parasitics) | route-2, `make power-ratio` |
| Static IR drop | 3% per rail | 1.14% (VDD, 7.95 mV) and 0.89% (VSS, 6.25 mV), at the register files, 82.6 mW at TT | route-2, `signoff run` |
| Control outputs after reset | none unknown in a four-state simulation | none unknown (Icarus, resets at their minimum lengths) | `make reset-sim` |
| Scan flush | every bit through every chain | all ten chains of the final netlist | route-2, `make scan-flush` |
| Coverage | 90% of lines and branches | 99.2% of lines, 96.7% of branches | `signoff --only coverage` |
| Mutants | 85% and 70% caught | passed; two survivors, one unreachable and one equivalent | `signoff --only mutants` |

`SOLVER_PIPES` is 1. The first synthesis gave 53,069 cells at one pipeline, 58,890 at two and 67,590 at three, all
above the planned 50,000 before placement buffering, so one pipeline comes nearest.

Margins are thin in places, and each is the figure of route-2: `clk_core` skew 79.2 ps against 80, setup 5.8 ps at
SS, `tx_clk` 406.5 ps against 420, receive port skew 47.4 ps against 50 at SS, utilization 53.6% inside 52 +- 2.
A later run that moves the placement can miss any of them.

Known weaknesses:

- The mutant check passes with two survivors: the saturation at exponent 7, which no input at the pins reaches,
  and a spurious bank read after reset, which was shown equivalent at the slice's outputs (`runs/mutants.rst`).
- Detailed routing takes 1 h 42 min on 8 threads (route-2): the grid stacks vias from every M2 rail to every M7
  strap, and the first iterations' markers sit on M2 and M3 around those stacks and the cells' pins.
- The flow's two-corner sessions misjudge the forwarded clock by about 180 ps, so its transmit lanes are kept out
  of repair and judged one corner at a time; its final report reads -95 ps on them, an artifact of that session.
- The timing ECO swaps threshold-voltage flavors only, so it can't slow a path of RVT cells or a scan input fed
  straight from a flip-flop; in route-2 it left one endpoint under its 10 ps hold margin (5.9 ps), which sign-off
  passes.
- The hold repair at global route (20 ps margin) inserted 4,436 buffers, which took utilization from 52.6% (route-1)
  to 53.6%.
- The `scan_en` tree that repair builds is a chain of 35 buffer levels; its slew passes, and shift runs at 100 MHz,
  but it is not balanced.
- Synthesis drops the names of 691 delay-line and twiddle bits, which the rtl check then covers by random runs
  instead of proof.
- Sign-off's drop analysis gives each 64x64 register file 7.5 mW and each 2048x39 bank 8.8 mW (its scripts in
  `build/signoff/full/ir/`), more than the 2 and 6 mW of the specification; the drop figures above are at those.

The power grid puts thin M7 straps under the M8 and M9 mesh, because full-width M8 straps blocked the other net's
stacked vias and the stacks alone failed the grid check. This puts some supply metal on M7, a signal layer, also in
the register files' own M7 straps.

## RTL freeze

The RTL was frozen at commit `a7a36fa`, on which the first full pass, route-2 included, was run. From then on an RTL
change needs a reason from a report, a review or a failing test, recorded in `runs/` or in the design review.

The RTL changed at commit `2d224b1`, with its check in `261afdc`. Route-2's worst setup path (5.8 ps at SS) started
at the solver's slot phase, one bit of which drove 895 inputs through a buffer chain 15 deep, so the solver now holds
seven copies of `phase`, one for each group of loads, with no change of function (design review row F1,
`runs/phase_copies.rst`). The change passed the bench, coverage, mutants, unit tests and reset simulation and was
synthesized, but it has not been through the layout flow, so the layout figures above are still those of route-2 on
the RTL of `a7a36fa`.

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
Run route-2 took about 2 h 50 min on 8 threads from the floorplan to GDS, 1 h 42 min of it in detailed routing, and the
whole `make signoff` after it 46 minutes.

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

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the arithmetic of every unit.
- `doc/interface.rst`: every port and register, the link formats and handshakes, and where requests meet.
- `doc/design_review.rst`: the review table with the test or run that covers each fault.
- `runs/`: the runs table and a record of each run that decided something.
