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
r08, drawn by `scripts/drop_map.py` from the sign-off output.

## Targets and results

The figures come from the runs named in the last column, recorded in
`runs/runs.rst`. Timing is sign-off's, with extracted parasitics, 5% OCV
and 35 ps of setup and 8 ps of hold uncertainty; the clock tree figures
are the project's clock tree report on the same extracted database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 900 MHz | WNS +0.5 ps, TNS 0, in both modes at SS, TT and FF | r08 |
| Hold at FF | no violation | WNS +4.0 ps at FF, in both modes | r08 |
| Register clock | 450 MHz, divided in the block | timed with the core clock, in both modes | r08 |
| Shift mode | 100 MHz, 4.0 ns port budgets | setup +5.3 ns at SS, hold as in functional mode | r08 |
| Throughput | 230 Gb/s, one probe word per cycle | 230.4 Gb/s | bench `workload`, r08 |
| Trigger latency, probe pin to cross-trigger pin | at most 6 core cycles | 5 core cycles | bench `workload`, r08 |
| Insertion delay at SS | 350 ps on `clk`, 420 ps on `clk_reg` (targets 320 and 390) | `clk` 360.2 ps, over its limit; `clk_reg` 341.7 ps | r08 |
| Skew at SS | 80 ps (target 75) | `clk` 78.7 ps, `clk_reg` 77.5 ps | r08 |
| Port budgets | 500, 580 and 890 ps from the mean clock arrival | met; port registers within 23.2 ps of the mean | r08 |
| Aspect ratio, starting utilization | 1.6:1, 52% | 1.595, 52.02% | r08 |
| Outline at RTL freeze | die area goal | 248.940 x 157.680 um, 39,253 um2 | r08 |
| Pin sides and south-edge order | probe south, AXI and cross-trigger north | all 17 floorplan checks pass | r08 |
| Signal layers | M1 to M7, supplies on M8 and M9 | signals M2 to M7; 0 router violations | r08 |
| DRC | no class of error beyond a stock block's | 16 markers of V6.S.1-2-3 over the inner scenario macros, in pending; 73,620 markers of classes that stock blocks break too | r08 |
| LVS, equivalence, RTL match, crossings | pass | pass | r08 |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 | r08 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.4% | r08 |
| Mutants | 85% over all modules, 70% in control logic | 93% (28 of 30), 100% (20 of 20) | r08 |
| SLVT share | at most 28% of cells | 0% (LVT 18.8%, RVT 81.2%) | r08 |
| Power, workload at 900 MHz | | 89.8 mW, 77.3 mW of it in the macros | r08 |
| Static IR drop | 2% per rail | 0.73% (5.09 mV on VSS), 3.31 mV on VDD | r08 |
| Size | about 50,000 placed cells | 63,665 placed cells at 6 engines | r08 |
| Late kit ECO, +10% wire capacitance | every target met | measured on r06: setup -29.6 ps, insertion +10.2 ps, skew +4.2 ps; the margins are not kept yet | r06 |
| Scan shift through every chain | 8 chains | pass, 4 chains of 915 and 4 of 914 | r08 |
| Four-state reset | no control output unknown after reset | pass | r08 |
| North-corner congestion (review R11) | | 26.9% of M6 tracks at most | r06, r08 |

The design is not signed off. The whole `signoff run` of r08 ended with
SIGNOFF FAIL, 28 checks passed and drc failed; that drc miss and the
project's own misses (the core clock's insertion at SS and the kit
update margins) now stand in `signoff/pending` with their figures. A
rerun of the drc check alone with that list reports drc as open.

## Status

The RTL is frozen at commit 3671201 (implementation plan, section RTL
freeze), with the outline above as its goal on `die_area_um2`. The full
flow runs from ORFS synthesis through the project's own floorplan, scan,
power grid, placement, clock tree, global route, single-corner repair,
detailed route and finish stages to the GDS, and the whole sign-off has
run on it in both modes at SS, TT and FF. The figures are from run r08,
the frozen RTL of commit 3671201 taken through the stage scripts of
commit 82af6aa, and the bench figures from the same sign-off run.

Run r08 was built by `make` from synthesis through the global route; the
repair rounds, the detailed route, the finish stage and the GDS were then
run with the stage scripts invoked by hand in the Makefile's order, and
the sign-off command and the project's checks likewise. One `make -k
signoff` from a clean checkout, end to end, has not been run yet.

Closed:

- the specification, integration notes, design review (R1 to R16) and
  the engine count (6, r01);
- the testbench at the sign-off bars: all 12 runs pass in about 2.5 s,
  coverage and mutants as in the table, and the gate-level runs from
  random starts, after the RTL fix that holds register commands off until
  the register clock has run after a double reset;
- the scan chains (8, stitched by placement) with the scan shift
  simulation, the clock tree with its insertion and skew report, global
  and detailed routing, fill, the GDS, and a whole sign-off run;
- RTL freeze, with the outline derived in the implementation plan;
- the early measure of the late kit update (r06).

Open (the first three stand in `signoff/pending` with their figures):

- DRC: 16 markers of V6.S.1-2-3 in the deck's sampled windows, over the
  inner north scenario macros, whose grid joins M5 to M8 with stacked
  vias and no cut pitch. The grid script needs a cut pitch there, and
  the back end must run again;
- the clock tree at SS: `clk` insertion 360.2 ps against 350 ps (the
  latest sinks are scenario control registers on a leaf buffer that the
  tree builder placed far from them); TT and FF pass;
- the margins for the late kit update (implementation plan, section Kit
  update margins): setup +30 ps, insertion 339 ps and skew 75 ps are not
  kept yet;
- one `make -k signoff` from a clean checkout;
- a timing ECO on the detailed-routed database: tried and given up in
  this pass (r06), so repair ends at the global route;
- two mutants survive, above the bar: an inverted clock on one
  configuration clock gate, which shows only during a load, and the
  history-read term of `command_hold` stuck open, which only a stale
  power-up request can show.

The project's checks were each seen to fail on a bad input: the
four-state reset simulation and the scan shift simulation on their
deliberately broken copies (`tests/faults/`, run by sign-off's faults
check), the clock tree report on the first trial trees, the final
target check on the outline of an earlier synthesis, the congestion
report on a database without global route, the ECO margin script on a
missing SPEF, and the floorplan check on a turned macro and swapped
pins.

CI (`.ci/run`) runs `make test`. On this machine the sign-off part
(lock, design, bench, coverage, mutants) took 9 minutes, and synthesis
and placement took 14 minutes in this session's runs; the placed checks
after them were not timed on their own here.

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
