# Trumpeter-TAE

Trumpeter-TAE is the programmable temporal assertion engine of the server
processor's debug fabric, one per mesh quadrant beside the quadrant's
probe mux. Every core cycle it registers a 256-bit probe word with its
valid bit and the 48-bit SoC timestamp, evaluates sixteen masked
predicates on it, and steps six one-hot automata of 32 states with two
12-bit counters each. Accepts and failures drive eight cross-trigger
outputs within five core cycles, freeze a 512-entry probe history and
write event records that software reads over a 32-bit AXI4-Lite slave at
half the core clock. The block is implemented flat as the level `tae` on
ASAP7 at 900 MHz with fourteen SRAM macros.

![Routed tae, standard cells by unit and the macros](doc/tae_final.png)

The picture is drawn by `scripts/layout_picture.sh` from the final
database of run r08; `doc/tae_placed.png` shows its placed database,
and `doc/tae_drop_vdd.png` and `doc/tae_drop_vss.png` the static drop of
r08, drawn by `scripts/drop_map.py` from the sign-off output. They were
not drawn again for run r11, which has r08's floorplan and macro
placement and the same worst drop (5.09 mV).

## Targets and results

The figures come from the runs named in the last column, recorded in
`runs/runs.rst`. Timing is sign-off's, with extracted parasitics, 5% OCV
and 35 ps of setup and 8 ps of hold uncertainty; the clock tree figures
are the project's clock tree report on the same extracted database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 MHz | WNS +42.1 ps, TNS 0, in both modes at SS, TT and FF | r11 |
| Hold at FF | no violation | WNS +4.4 ps at FF, in both modes | r11 |
| Register clock | 450 MHz, divided in the block | timed with the core clock, in both modes | r11 |
| Shift mode | 100 MHz, 4.0 ns port budgets | setup +5.3 ns at SS, hold as in functional mode | r11 |
| Throughput | 230 Gb/s, one probe word per cycle | 230.4 Gb/s | bench `workload`, r11 |
| Trigger latency, probe pin to cross-trigger pin | at most 6 core cycles | 5 core cycles | bench `workload`, r11 |
| Insertion delay at SS | 350 ps on `clk`, 420 ps on `clk_reg` (targets 320 and 390) | `clk` 336.9 ps, `clk_reg` 323.8 ps | r11 |
| Skew at SS | 80 ps (target 75) | `clk` 73.7 ps, `clk_reg` 75.4 ps; two registers clocked 70 ps early by design are left out | r11 |
| Port budgets | 500, 580 and 890 ps from the mean clock arrival | met; port registers within 22.7 ps of the mean | r11 |
| Aspect ratio, starting utilization | 1.6:1, 52% | 1.595, 52.02% | r11 |
| Outline at RTL freeze | die area goal | 248.940 x 157.680 um, 39,253 um2 | r11 |
| Pin sides and south-edge order | probe south, AXI and cross-trigger north | all 17 floorplan checks pass | r11 |
| Signal layers | M1 to M7, supplies on M8 and M9 | signals M2 to M7; 0 router violations | r11 |
| DRC | no class of error beyond a stock block's | no marker of a judged rule; 73,528 markers of classes that stock blocks break too | r11 |
| LVS, equivalence, RTL match, crossings | pass | pass | r11 |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 | r11 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.4% | r11 |
| Mutants | 85% over all modules, 70% in control logic | 93% (28 of 30), 100% (20 of 20) | r11 |
| SLVT share | at most 28% of cells | 0.4% (280 cells, swapped after routing) | r11 |
| Power, workload at 900 MHz | | 89.8 mW, 77.3 mW of it in the macros | r11 |
| Static IR drop | 2% per rail | 0.73% (5.09 mV) | r11 |
| Size | about 50,000 placed cells | 62,655 placed cells at 6 engines | r11 |
| Late kit update, +10% wire capacitance | every target met | setup +20.8 ps, `clk` insertion 346.6 ps, skews 77.2 and 77.9 ps; every margin kept but the `clk_reg` skew (0.4 ps over) | r11 |
| Scan shift through every chain | 8 chains | pass, 4 chains of 915 and 4 of 914 | r11 |
| Four-state reset | no control output unknown after reset | pass | r11 |
| North-corner congestion (review R11) | | below 70% on every layer | r11 |

The design is not signed off. The whole `signoff run` of r11 ended with
SIGNOFF FAIL, 28 checks passed and two failed on bookkeeping alone: drc
found nothing under its old pending row for the V6 spacing, which was
then removed, and record found the setup figure moved from
`runs/signoff.csv`, which was then renewed from this database. The one
miss that remains, the register clock's skew against the kit update
margin, stands in `signoff/pending` with its figure.

## Status

The RTL is frozen at commit 3671201 (implementation plan, section RTL
freeze), with the outline above as a goal on `die_area_um2` in
`signoff/tae.toml`, beside the locked limits. The figures
are from run r11: the frozen RTL through the stage scripts of commit
87310ea, with the bench figures of the same sign-off run. Run r09 was one
`make -k signoff` from a clean checkout (commit a645c58) with an empty
build folder, from synthesis through the GDS, the whole sign-off and the
project's checks, in 1 hour 53 minutes. Run r11 was built by `make -k
signoff` from a build folder that held r10's synthesis and placement,
whose inputs it shares, and redid the clock tree onwards. The project's
clock tree report and ECO margin script were then run again on r11 after
their fixes in commit cb3cdc8.

Closed:

- the specification, integration notes, design review (R1 to R16) and
  the engine count (6, r01);
- the testbench at the sign-off bars: all 12 runs pass in about 2.5 s,
  coverage and mutants as in the table, and the gate-level runs;
- the scan chains (8, stitched by placement) with the scan shift
  simulation, the clock tree with its insertion and skew report, global
  and detailed routing, fill, threshold swaps on the routed database,
  the GDS, and the whole sign-off in both modes at SS, TT and FF;
- one `make -k signoff` from a clean checkout (r09);
- RTL freeze, with the outline derived in the implementation plan;
- the kit update margins, measured on r06 and kept by r11 except one;
- DRC: the via stacks over the inner scenario macros are drawn at a cut
  pitch, and no judged rule is broken.

Open:

- the `clk_reg` skew at SS is 75.4 ps against the 75 ps margin for the
  kit update (limit 80 ps), because the event FIFO read clock pins come
  early by design; in `signoff/pending`;
- the layout pictures and drop maps are those of r08;
- a timing ECO that adds cells on the detailed-routed database was tried
  and given up (r06); repair that adds cells ends at the global route,
  and the routed database gets threshold swaps only;
- two mutants survive, above the bar: an inverted clock on one
  configuration clock gate, which shows only during a load, and the
  history-read term of `command_hold` stuck open, which only a stale
  power-up request can show;
- the hand-off views of the block (LEF, Liberty) are not built yet.

The project's checks were each seen to fail on a bad input: the
four-state reset simulation and the scan shift simulation on their
deliberately broken copies (`tests/faults/`, run by sign-off's faults
check), the clock tree report on the first trial trees and on r09, the
final target check on the outline of an earlier synthesis, the
congestion report on a database without global route, the ECO margin
script on a missing SPEF and on a half-written Liberty copy, and the
floorplan check on a turned macro and swapped pins.

CI (`.ci/run`) runs `make test`. On this machine the sign-off part
(lock, design, bench, coverage, mutants) took 9 minutes, and synthesis
and placement took 16 minutes in run r09; the placed checks after them
were not timed on their own here.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, event records, scenario image and every rule seen at the ports |
| `doc/plan.rst` | the implementation plan: units, pipeline, clocking, floorplan, power grid, clock tree, scan, routing, timing closure, kit update margins, RTL freeze |
| `doc/integration.rst` | pin sides and order, clock and reset requirements, port budgets |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the run table and a record of each run that decided something |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the three kit macros, written from their Liberty and LEF pins |
| `model/` | the reference model that the testbench uses as its scoreboard |
| `tb/` | the self-checking top-level testbench |
| `tests/` | the four-state reset simulation, the scan shift bench, their deliberately broken cases |
| `constraints/` | the SDC of the functional and shift modes |
| `flow/` | ORFS synthesis settings, the stage scripts from floorplan to the final database, the south-edge pin order |
| `scripts/` | the project's own checks and drawings: floorplan and final targets, timing at one corner, clock tree, congestion, ECO margin, scan shift, four-state reset, layout picture, drop map |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | run records and `signoff.csv`, the recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (the project's sign-off,
configured in `signoff/tae.toml`), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), numpy and
`jq`.

## Commands

The test command, which `.ci/run` calls, is `make test`. It runs the
sign-off checks lock, design, bench, coverage and mutants, the flow
through placement, placed timing in both modes, `signoff run --early` on
the placed database and the floorplan target check.

`make` builds the final database and the GDS. `make -k signoff` builds
them and runs `signoff run signoff/tae.toml` and the project's own
checks (scan shift, four-state reset, clock tree at SS, TT and FF,
north-corner congestion, final targets). `make eco_margin` times the
final database again with 10% more wire capacitance. Stages are redone
when the content of their inputs changes.
