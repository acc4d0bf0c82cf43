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

![The final frozen database of release run r28, standard cells by unit and the macros](doc/tae_final.png)

The picture shows the final frozen database of release 1.2, drawn by
`scripts/layout_picture.sh`. `doc/tae_placed.png` shows its placed
database, and `doc/tae_drop_vdd.png` and `doc/tae_drop_vss.png` its
static drop, drawn by `scripts/drop_map.py` from the sign-off output of
the frozen database. `doc/tae_eco.png` shows the kit update ECO
database. All five were drawn from the databases and sign-off output of
release run r28.

## Releases

Release 1.2 is commit 80fef86. It holds the RTL changed after the
freeze at commit 3c1f4f3 for two faults: records that a reset flushed
from the event FIFO did not pass their load and freeze flags to the
next record, and a sample whose history write a freeze cancelled, or a
kept sample, could start a freeze after a `HIST_CTRL`. Its flow keeps
the core outline of the RTL freeze in the floorplan settings, bounds the
loads of each slew round buffer to 24, and ends with a hold round at FF
on the routed database (implementation plan, sections Floorplan, Slew
round and Timing closure). Constraints, uncertainty, derates and port
budgets are those of 1.1.

Its figures come from release run r28: `make -k -j3 signoff` at commit
80fef86 with an empty home folder, at the pinned thread counts, which
ended after 100 minutes with exit status 0 (run record r28). Its build
folder was seeded with the synthesis, placement, tree and routing
stages of run r27, which was built from a clean checkout and an empty
folder at commit ff83047. Those stages have the same inputs at both
commits, and the stamps redid every stage from the slew round on; the
slew round and threshold swaps came out byte-identical to r27's. Both
levels gave SIGNOFF PASS with `--release`: `tae` with 30 checks passed
(not applicable: frozen, antenna, rebuilt, levels), `tae_eco` with 31
(not applicable: antenna, rebuilt, levels). Their record checks passed
against `runs/signoff.csv` as recorded for release 1.1. Every project
check passed on both databases, and both view sets were built with
their port and pin order checks passing.

Releases 1.0 and 1.1 were built from the RTL before commit 3c1f4f3, so
both hold the two faults.

Release 1.1 is commit 14616fe. It won back area and power in the flow
alone, with the RTL, constraints, uncertainty, derates and port budgets
of 1.0: scan chains stitched again by clock leaf after the tree, hold
repaired only by rounds at FF alone after the global route, with the
kit's delay cells, and a slew round on the routed database. Its figures
come from release run r25, one `make -k -j3 signoff` from a clean
checkout of commit 14616fe with an empty build folder, which ended after
127 minutes with exit status 0 and SIGNOFF PASS on both levels (run
record r25). Release runs r24 and r25, each from an empty folder, made
the same synthesized netlist, final frozen database, frozen Liberty
views and LEF, ECO database and ECO netlist, byte for byte.

Release 1.0 is commit 9494db6. Its figures come from release run r16,
which started as one `make -k signoff` from a clean checkout with an
empty build folder at commit d0faa25, and gave SIGNOFF PASS on both
levels after the fixes of commits 6b205a3 and ac86383 (run record r16).

## Targets and results

Timing is sign-off's, with extracted parasitics, 5% OCV and 35 ps of
setup and 8 ps of hold uncertainty. The clock tree figures are the
project's clock tree report on the same extracted database. The frozen
database is timed with the kit's extraction rules, the ECO database with
the kit update's (10% more wire capacitance on M1 to M7). The figures
of release 1.2, frozen and ECO, are from release run r28 at commit
80fef86. Each figure of release 1.1 that changed is given beside them,
from release run r25.

| Target | Specification | Frozen database, 1.2 | ECO database, 1.2 | Release 1.1 where changed, frozen / ECO |
|---|---|---|---|---|
| Core clock, setup at SS | 900 MHz | WNS +39.6 ps, TNS 0; +82.5 ps at TT, +108.4 ps at FF | WNS +37.5 ps, TNS 0; +81.3 ps at TT, +107.5 ps at FF | +38.1, +87.8, +114.1 / +38.1, +87.0, +113.6 ps |
| Hold | no violation at any corner | +5.7 ps at FF, +17.5 ps at TT, +23.7 ps at SS | +5.1 ps at FF, +15.0 ps at TT, +27.5 ps at SS | +4.9, +13.1, +20.8 / +5.4, +15.5, +24.0 ps |
| Register clock | 450 MHz, divided in the block | timed with the core clock in both modes | as frozen | |
| Shift mode | 100 MHz, 4.0 ns port budgets | setup +5.26 ns at SS, hold as in functional mode | setup +5.24 ns at SS | +5.31 / +5.30 ns |
| Throughput | 230 Gb/s, one probe word per cycle | 230.4 Gb/s, bench `workload` | same RTL and netlist function | |
| Trigger latency, probe pin to cross-trigger pin | at most 6 core cycles | 5 core cycles, bench `workload` | same | |
| Insertion delay at SS | 350 ps on `clk`, 420 ps on `clk_reg` (targets 320 and 390) | `clk` 320.8 ps, `clk_reg` 296.7 ps | `clk` 329.7 ps, `clk_reg` 302.9 ps | 319.0 and 305.7 / 327.9 and 312.0 ps |
| Skew at SS | 80 ps (target 75) | `clk` 58.7 ps, `clk_reg` 31.9 ps | `clk` 61.5 ps, `clk_reg` 32.5 ps | 68.2 and 39.2 / 71.8 and 40.0 ps |
| Early registers' lead on the mean arrival | 70, 53 and 44 ps at SS, TT and FF, within 15 ps | 83.8 and 77.9 ps at SS, 61.4 and 56.0 ps at TT, 49.7 and 44.3 ps at FF | 84.7 and 78.3 ps at SS, 61.9 and 56.1 ps at TT, 49.9 and 44.2 ps at FF | 80.9 and 74.7, 59.4 and 54.5, 47.9 and 43.6 / 82.0 and 75.3, 60.1 and 54.8, 48.4 and 43.8 ps |
| Port budgets | 500, 580 and 890 ps from the mean clock arrival | met; port registers within 24.9 ps of the mean | met; within 27.4 ps | 27.4 / 30.0 ps |
| Aspect ratio, starting utilization | 1.6:1, 52% | 1.595, 52.10% | outline kept | 1.595, 52.02% |
| Outline at RTL freeze | 39,253 um2 (locked goal) | 248.940 x 157.680 um, 39,253 um2 | kept | |
| Pin sides and south-edge order | probe south, AXI and cross-trigger north | all floorplan checks pass | pin shapes and order kept, hand-off order check passes | |
| Signal layers | M1 to M7, supplies on M8 and M9 | signals M2 to M7, 0 router violations | 0 router violations, M8 and M9 kept | |
| DRC | no class of error beyond a stock block's | no marker of a judged rule; 73,899 markers in 16 rules that stock blocks break too | no marker of a judged rule; 74,328 stock-rule markers | 74,568 markers in 15 classes / 75,029 |
| LVS, equivalence, RTL match, crossings | pass | pass | pass; equivalence against the frozen synthesized netlist | |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 | 24 of 24 | |
| Coverage | 90% of lines and branches | lines 100%, branches 99.5%; branches 100% (186 of 186) with the bench of commit 9058611 (section Status) | same bench | 100%, 99.4% |
| Mutants | 85% over all modules, 70% in control logic | 93% (28 of 30), 100% (20 of 20); the two survivors are argued in the design review | same bench | |
| SLVT share | at most 28% of cells | 0.5% | 1.4% | 0.6% / 1.0% |
| Power, workload at 900 MHz | at most 89.8 mW, release 1.0's (goal on the frozen database) | 89.66 mW, 77.2 mW in the macros | 89.97 mW, 77.2 mW in the macros | 89.58 / 89.87 mW |
| Static IR drop | 2% per rail | 0.73% (5.09 mV) | 0.73% (5.09 mV) | |
| Size | about 50,000 placed cells; at most 59,000 (release 1.1); corrected plan 62,655 (implementation plan, section Size) | 56,684 placed cells, 7,613 um2 | 56,973 placed cells, 7,612 um2 | 56,322 cells, 7,553 um2 / 56,554 cells, 7,552 um2 |
| Hold buffers on shift paths | at most 600 (release 1.1) | 28; 1,205 hold buffers in all (size report) | | 24; 998 in all |
| Kit update, +10% wire capacitance | every target met with the banned cells gone | setup +13.5 ps, `clk` 329.7 ps and 61.5 ps, `clk_reg` 302.9 ps and 32.5 ps (ECO margin script) | as measured on the ECO database | setup +23.1 ps, `clk` 327.8 and 71.7 ps, `clk_reg` 312.0 and 40.0 ps |
| Banned cells of the kit update | none | 284 instances | 0 | 231 / 0 |
| ECO size | at most 300 removed, 900 added, 600 moved, 2,500 nets rerouted | | 284 removed, 573 added, 0 moved; 1,847 nets rerouted by sign-off's count, 1,502 by the flow's | 231 removed, 463 added, 0 moved, 1,474 and 1,196 nets rerouted |
| Frozen items of the ECO | ports, pins, pin order, outline, clock tree, M8 and M9 | | all 7 items kept | |
| Scan shift through every chain | 8 chains | pass, 8 chains of 917, 277 clock branch changes in 7,328 hops | pass, the same chains | 4 chains of 915 and 4 of 914, 305 changes in 7,308 hops |
| Four-state reset | no control output unknown after reset | pass | same RTL | |
| North-corner congestion (review R11) | | below 70% on every layer | | |
| Hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | built, port and pin order checks pass | built, port and pin order checks pass | |

## Status

The RTL was frozen at commit 3671201 and changed once after, at commit
3c1f4f3, for the two faults named in section Releases (implementation
plan, section RTL freeze). Release 1.2 signs off the changed RTL, and
the figures of section Targets and results are its own. The outline is
a goal on `die_area_um2` in the locked limits, and the flow settings
hold it.

Bench run `fifo` also checks the saturation of the sum of the drop
count and the records that a core reset flushes (`count_kept` in the
event FIFO), since commit 9058611, after release 1.2; no RTL changed.
65,800 samples with the FIFO full drive the drop count to 65,535, a
core reset flushes the 128 records in the FIFO, and the load record
after the reset must carry 65,535. With that saturation tested on bit
17 of the 17-bit sum instead of bit 16, run `fifo` fails with a count
of 127 (sign-off run of lock, design and bench on commit df7a5c8 with
that one line changed). The sign-off run of lock, design, bench,
coverage and mutants that `make test` makes at commit df7a5c8, which
holds the same bench and RTL as 9058611, passed, in a local run of
`.ci/run` on a clean checkout: all 12 runs in 4.1 s of simulation,
lines 100% (468 of 468), branches 100% (186 of 186), and mutants 28 of
30 and 20 of 20, with the same two survivors as release 1.2. Run r30,
`make -k -j3 signoff` at commit df7a5c8 from a clean checkout and an
empty folder, ended with exit status 0 and SIGNOFF PASS with
`--release` on both levels; its gate-level bench passed 24 of 24 on
each level, run `fifo` included on the synthesized and final netlists,
and its sign-off figures of timing, cells, power, drop, DRC and clock
tree equal release run r28's (run record r30). Release 1.2 stays commit
80fef86; no release was made from r30.

Closed for release 1.2:

- bench checks of both faults in runs `reg_reset`, `core_reset` and
  `history`, which fail on the RTL before commit 3c1f4f3 and pass after
  it, with the reference model brought into line, and a check of
  `HIST_CTRL` while the history is freezing, which kills a mutant that
  the change left surviving;
- the interface specification and integration notes corrected to the
  design as it stands;
- the layout of the changed RTL and its kit update ECO, signed off on
  both levels in release run r28. Run r26 had grown the die to
  249.264 um and left 11 scan enable pins at 0.3222 ns against the
  0.32 ns slew limit; run r27, with the outline fixed and the slew
  buffers' groups bounded, left two scenario macro data inputs at
  -3.2 ps of hold at FF (run records r26 and r27). The ECO script also
  handles a pin without an access point (DRT-1231) now, by unrouting
  its net and routing again.

Open for release 1.2:

- `clk` insertion at SS is 320.8 ps, 0.8 ps over its build target of
  320 ps and within the 350 ps limit;
- the early registers' lead at SS is 83.8 ps on the frozen database and
  84.7 ps on the ECO database, within 1.2 and 0.3 ps of the 85 ps bound
  that the clock tree report allows (70 ps planned, 15 ps tolerance);
- with 10% more wire capacitance the frozen database loses 26.1 ps of
  setup at SS (15.0 ps in 1.1) and keeps +13.5 ps; the ECO database,
  repaired at the raised capacitance, has +37.5 ps. Which paths lost
  the most was not read;
- the hold round at global route inserted 1,189 buffers (996 in run
  r20 of release 1.1's scripts); the cause of the rise was not read;
- the netlist holds 284 banned instances, 16 under the ECO's limit of
  300 removed cells;
- the reference model leaves the drop count of a record after a core
  reset of more than one core edge with records in the FIFO unchecked;
  the bench's own checks in runs `core_reset`, `reg_reset` and `fifo`
  check it for the cases that they build;
- release run r28 started from a build folder seeded with run r27's
  stages up to the detailed route, not from an empty folder. Run r29
  rebuilt commit 80fef86 from a clean checkout and an empty folder with
  `make -k -j3 signoff`: its synthesized and final netlists are
  byte-identical to r28's, and its frozen database gave SIGNOFF PASS
  with `--release` and every sign-off figure equal to r28's but the RTL
  simulation time. Its databases differ from r28's in their bytes from
  the global route on, which r24 and r25 did not; why was not read. Its
  ECO database gave SIGNOFF PASS with `--release` too, with every
  figure equal to r28's but the RTL simulation time (run record r28);
- the power goal is met by a thin margin, 89.66 mW against 89.8 mW,
  of which the macros take 77.2 mW;
- as in 1.1, the tree is balanced at SS only, the two surviving
  mutants are argued, not killed, the DRC deck runs on 80 of the die's
  400 windows, and the size stays above the requirement's about 50,000
  placed cells, since the units and clock gates alone take 49,502.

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
- layout pictures and drop maps from the release run (r28);
- release 1.1's flow: scan chains stitched by clock leaf after the tree,
  hold buffers read by cause and repaired at FF alone with delay cells,
  and the slew round on the routed database; the size report's targets
  (at most 59,000 cells, 600 shift hold buffers) and the power goal are
  met on the frozen database, and every target of release 1.0 on both;
- release 1.1's release run: r25, one uninterrupted `make -k -j3
  signoff` from a clean checkout of commit 14616fe and an empty folder,
  exit status 0, SIGNOFF PASS on `tae` and `tae_eco`, every project
  check passing and both view sets built (run record r25), with the
  figures that its record checks compare against recorded before it
  from release run r24's databases (run record r24).

Open for release 1.1:

- the tree is balanced at SS only, and its gated configuration branches
  arrive 30 to 45 ps early at FF, which keeps 974 hold buffers on
  port, register and macro paths (implementation plan, section Timing
  closure);
- the power goal is met by a thin margin: 89.58 mW against 89.8 mW;
  the macros take 77.3 mW of it, and the flow changes none of
  their power;
- the port registers lie up to 27.4 ps from the mean register
  arrival at SS (17.3 ps in 1.0), within sign-off's bar of 55.6 ps. At
  every corner the farthest is `u_scenario.store_ce[1]`, the scenario
  macro's chip enable register, late on a leaf of four sinks whose
  buffer sees 66 ps of input slew (run record r24); release 1.0's
  database was not read beside it, so why the spread rose is not known.
- as in 1.0, the two surviving mutants are argued, not killed, and the
  DRC deck runs on 80 of the die's 400 windows; the size, 56,322 placed
  cells, stays above the requirement's about 50,000, since the units
  alone take 49,386.

Open for release 1.0:

- the release run was not one uninterrupted `make -k signoff`: the view
  rules first named the databases by absolute path, so make gave up on
  the views and on the frozen database's sign-off, and `--release` and
  `--record` cannot share a sign-off run. After the fixes (commits
  6b205a3 and ac86383) the views, the record runs and the release runs
  were made again from the same build folder, whose databases they did
  not change (run record r16). A later rebuild of commit 3ce0b6f,
  which changes only the README line that names the release, ran as one
  uninterrupted `make -k -j3 signoff` from an empty folder for 219
  minutes, ended with exit status 0 and gave SIGNOFF PASS on both
  levels; its figures are quoted in section Releases, and its logs are
  not kept in this repository;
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
copy, the floorplan check on a turned macro, on swapped pins and on settings
off the frozen core, the floorplan stage on a core that is not whole
row pairs and sites, the hold round's delay cells on the two misses of
run r27 (run records r27 and r28), the size
report on a database with an unknown instance, and the probe pin order
check on a swapped hand-off file.

CI (`.ci/run`) runs `make test`, which took 959 s in a local run of
`.ci/run` on a clean checkout of commit df7a5c8, with release run r30
sharing the machine. Run r27, from an empty folder, wrote the frozen GDS 70
minutes after its start. Release run r28, from the slew round on, took
100 minutes to both sign-off verdicts. In release run r25, at `make -j3` on 15 cores, the
frozen GDS was ready 63 minutes after the start, the ECO GDS 25 minutes
later, and the whole run took 127 minutes, most of the rest in the
two sign-off runs side by side; r24 took 70, 100 and 144 minutes. On an
earlier, slower machine r23 took 139 minutes to the frozen GDS. Release
run r16 of 1.0 took 67 minutes to the frozen GDS, 18 for the ECO and
about 35 for each sign-off.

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
