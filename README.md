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

![The ECO database of release 1.0, standard cells by unit and the macros](doc/tae_eco.png)

The picture shows the ECO database of release run r16, drawn by
`scripts/layout_picture.sh`. `doc/tae_final.png` and `doc/tae_placed.png`
show the frozen final and placed databases of the same run, and
`doc/tae_drop_vdd.png` and `doc/tae_drop_vss.png` its static drop, drawn
by `scripts/drop_map.py` from the sign-off output of the frozen database.

## Releases

Release 1.0 is commit 9494db6. Its figures come from release run r16,
which started as one `make -k signoff` from a clean checkout with an
empty build folder at commit d0faa25, and gave SIGNOFF PASS on both
levels after the fixes of commits 6b205a3 and ac86383 (run record r16).

Release 1.1 wins back area and power in the flow alone, with the RTL,
constraints, uncertainty, derates and port budgets of 1.0. The scan
chains are stitched again by clock leaf after the tree, and hold is
repaired only by the rounds at FF alone after the global route, with
the kit's delay cells (implementation plan, sections Scan, Timing
closure and Size). Release 1.1 is not released. Development run r21 (run record r21) gave
56,321 placed standard cells (62,094 in 1.0), 24 hold buffers on shift
paths (3,881 in the 1.0 rebuild r17), 89.6 mW of workload power
(89.8 mW), setup +38.1 ps at SS and hold +4.9 ps at FF, and every
project check passed on its frozen database. Its sign-off gave SIGNOFF
FAIL with 28 checks passed and one failed, electrical: one shift input
(`g_engine[1].u_engine.u_config.cfg[509]`) at 335.7 ps against the
320 ps slew limit at SS. `runs/signoff.csv` holds the figures of r21.
The table below is still that of release 1.0; the picture and drop
maps are those of release 1.0.

## Targets and results

Timing is sign-off's, with extracted parasitics, 5% OCV and 35 ps of
setup and 8 ps of hold uncertainty. The clock tree figures are the
project's clock tree report on the same extracted database. The frozen
database is timed with the kit's extraction rules, the ECO database with
the kit update's (10% more wire capacitance on M1 to M7). Every figure
is from run r16 unless another run is named.

| Target | Specification | Frozen database | ECO database |
|---|---|---|---|
| Core clock, setup at SS | 900 MHz | WNS +42.6 ps, TNS 0; +88.8 ps at TT, +114.6 ps at FF | WNS +35.5 ps, TNS 0; +88.2 ps at TT, +114.0 ps at FF |
| Hold | no violation at any corner | +6.3 ps at FF, +11.6 ps at TT, +24.6 ps at SS | +6.9 ps at FF, +12.3 ps at TT, +25.4 ps at SS |
| Register clock | 450 MHz, divided in the block | timed with the core clock in both modes | as frozen |
| Shift mode | 100 MHz, 4.0 ns port budgets | setup +5.37 ns at SS, hold as in functional mode | setup +5.34 ns at SS |
| Throughput | 230 Gb/s, one probe word per cycle | 230.4 Gb/s, bench `workload` | same RTL and netlist function |
| Trigger latency, probe pin to cross-trigger pin | at most 6 core cycles | 5 core cycles, bench `workload` | same |
| Insertion delay at SS | 350 ps on `clk`, 420 ps on `clk_reg` (targets 320 and 390) | `clk` 315.6 ps, `clk_reg` 311.3 ps | `clk` 324.1 ps, `clk_reg` 318.0 ps |
| Skew at SS | 80 ps (target 75) | `clk` 63.8 ps, `clk_reg` 52.9 ps | `clk` 67.0 ps, `clk_reg` 54.2 ps |
| Early registers' lead on the mean arrival | 70, 53 and 44 ps at SS, TT and FF, within 15 ps | 72.8 and 76.2 ps at SS, 52.9 and 55.6 ps at TT, 42.1 and 44.5 ps at FF | 73.6 and 77.0 ps at SS, 53.4 and 56.1 ps at TT, 42.3 and 44.8 ps at FF |
| Port budgets | 500, 580 and 890 ps from the mean clock arrival | met; port registers within 17.3 ps of the mean | met; within 18.1 ps |
| Aspect ratio, starting utilization | 1.6:1, 52% | 1.595, 52.02% | outline kept |
| Outline at RTL freeze | 39,253 um2 (locked goal) | 248.940 x 157.680 um, 39,253 um2 | kept |
| Pin sides and south-edge order | probe south, AXI and cross-trigger north | all floorplan checks pass | pin shapes and order kept, hand-off order check passes |
| Signal layers | M1 to M7, supplies on M8 and M9 | signals M2 to M7, 0 router violations | 0 router violations, M8 and M9 kept |
| DRC | no class of error beyond a stock block's | no marker of a judged rule; 73,733 markers in 15 classes that stock blocks break too (run record r16) | no marker of a judged rule; 74,179 stock-class markers in the same 15 classes |
| LVS, equivalence, RTL match, crossings | pass | pass | pass; equivalence against the frozen synthesized netlist |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 |
| Coverage | 90% of lines and branches | lines 100%, branches 99.4% | same bench |
| Mutants | 85% over all modules, 70% in control logic | 93% (28 of 30), 100% (20 of 20); the two survivors are argued in the design review | same bench |
| SLVT share | at most 28% of cells | 0.6% (352 cells) | 1.0% (624 cells) |
| Power, workload at 900 MHz | | 89.8 mW, 77.3 mW in the macros | 90.1 mW, 77.3 mW in the macros |
| Static IR drop | 2% per rail | 0.73% (5.09 mV) | 0.73% (5.09 mV) |
| Size | about 50,000 placed cells; corrected plan 62,655 (implementation plan, section Size) | 62,094 placed cells, 7,932 um2 | 62,333 placed cells, 7,931 um2 |
| Kit update, +10% wire capacitance | every target met with the banned cells gone | setup +19.2 ps, `clk` 324.3 ps and 67.1 ps, `clk_reg` 318.0 ps and 54.2 ps (ECO margin script) | as measured on the ECO database |
| Banned cells of the kit update | none | 231 instances | 0 |
| ECO size | at most 300 removed, 900 added, 600 moved, 2,500 nets rerouted | | 231 removed, 470 added, 0 moved, 1,207 nets rerouted |
| Frozen items of the ECO | ports, pins, pin order, outline, clock tree, M8 and M9 | | all 7 items kept |
| Scan shift through every chain | 8 chains | pass, 4 chains of 915 and 4 of 914 | pass |
| Four-state reset | no control output unknown after reset | pass | same RTL |
| North-corner congestion (review R11) | | below 70% on every layer | |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built, port and pin order checks pass | built, port and pin order checks pass |

## Status

The RTL is frozen at commit 3671201 (implementation plan, section RTL
freeze), and the outline is a goal on `die_area_um2` in the locked
limits. The frozen database is built by `make` from the committed stage
scripts, and the kit update comes in by `make eco` on a copy of it,
without a change to RTL, tests or stage scripts.

Closed:

- the specification, integration notes, design review (R1 to R16) and
  the engine count (6, r01);
- the testbench at the sign-off bars, with the gate-level runs; the two
  surviving mutants are shown to change no output at the ports in
  functional mode (design review, section Surviving mutants);
- the clock tree at its build targets at SS (r14, r16): trunks on M6 and
  M7 and the event FIFO read clocks one level up took `clk` from 336.9
  to 315.6 ps and the `clk_reg` skew from 75.4 to 52.9 ps, and every
  clock figure keeps at least 10 ps to its limit with 10% more wire
  capacitance;
- the early registers' lead, derived from the 221 ps output budget and
  checked at every corner by the clock tree report;
- size by unit, with the corrected planned size (implementation plan,
  section Size);
- the kit update, derived at run time from the installed kit and checked
  (`make kit_check`), and its ECO on the frozen database: banned cells
  replaced, setup and hold repaired by cells added on the routed
  database, incremental routes, no banned instance left;
- the hand-off views of both databases (`make views`, doc/integration.rst);
- layout pictures and drop maps from the release run.

Open for release 1.1:

- the slew miss of r21 above: the long hops between clock leaves of the
  chains need an electrical repair that holds on the routed wires;
- the kit update ECO was rebuilt on r21 (464 cells added, 231 removed,
  1,197 nets rerouted) but its sign-off was not run;
- the release run, one uninterrupted `make -k signoff` from a clean
  checkout, has not been made for 1.1, so no figure of 1.1 comes from
  it, and how far two builds of one commit differ is not yet measured;
- the tree is balanced at SS only, and its gated configuration branches
  arrive 30 to 45 ps early at FF, which keeps about 930 hold buffers on
  port and register paths (implementation plan, section Timing closure).

Open for release 1.0:

- the release run was not one uninterrupted `make -k signoff`: the view
  rules first named the databases by absolute path, so make gave up on
  the views and on the frozen database's sign-off, and `--release` and
  `--record` cannot share a sign-off run. After the fixes (commits
  6b205a3 and ac86383) the views, the record runs and the release runs
  were made again from the same build folder, whose databases they did
  not change (run record r16). One `make -k signoff` from an empty
  folder at the released commit has not been run;
- the size is 62,094 placed cells against the requirement of about
  50,000; the units alone take 49,386 at six engines, the smallest
  count allowed, and the implementation plan gives the corrected size;
- the two surviving mutants are argued, not killed;
- the DRC deck runs on 80 of the die's 400 windows, as sign-off draws
  them.

The project's checks were each seen to fail on a bad input: the
four-state reset and scan shift simulations, the clock tree report's
early register lead, the view port check, the kit check and the banned
instance check on the deliberately broken copies of `tests/cases/`, run
by sign-off's faults check; the clock tree report on the first trial
trees and on r09, the final target check on the outline of an earlier
synthesis, the congestion report on a database without global route,
the ECO margin script on a missing SPEF and on a half-written Liberty
copy, the floorplan check on a turned macro and swapped pins, the size
report on a database with an unknown instance, and the probe pin order
check on a swapped hand-off file.

CI (`.ci/run`) runs `make test`. On this machine the release run took
67 minutes from synthesis to the frozen GDS, 18 for the kit update ECO
and about 35 for each sign-off run; `make test` took 12 minutes.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, event records, scenario image and every rule seen at the ports |
| `doc/plan.rst` | the implementation plan: units, pipeline, clocking, floorplan, power grid, clock tree, scan, routing, timing closure, kit update margins, RTL freeze, size, kit update and its ECO |
| `doc/integration.rst` | pin sides and order, clock and reset requirements, port budgets, the hand-off views |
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
| `flow/` | ORFS synthesis settings, the stage scripts from floorplan to the final database, the ECO round and the kit update edits, the south-edge pin order |
| `scripts/` | the project's own checks and drawings: floorplan and final targets, timing at one corner, clock tree, congestion, ECO margin, size by unit, scan shift, four-state reset, layout picture, drop map; the kit update set-up and checks (`kit/`) and the hand-off views (`views/`) |
| `mk/` | make rules of the kit update, its ECO and the hand-off views |
| `signoff/` | the sign-off configurations of the frozen (`tae.toml`) and ECO (`tae_eco.toml`) databases, their shared part, the locked limits and the pending list |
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

`make` builds the frozen final database and the GDS, `make eco` the kit
update ECO database from it, and `make views` the hand-off views of
both. `make -k signoff` is the release run: it builds all three and runs
`signoff run --release` on `signoff/tae.toml` and `signoff/tae_eco.toml`
and the project's checks on both databases (scan shift, four-state
reset, clock tree at SS, TT and FF, north-corner congestion, final
targets, ECO margin, size by unit, banned instances). The release bars
compare figures with `runs/signoff.csv`, which is renewed by a run of
its own with `--record`. Stages are redone when the content of their
inputs changes.
