# Nederland-BIU

Nederland-BIU is the store-side bus interface unit of one CPU core. It combines
Normal non-cacheable and Device stores from the LSU in 32 write-combining
entries, keeps the merged lines in 18 `fakeregfile_32x46` macros, holds barrier
and Device order across 16 AXI IDs with an ordering matrix, and writes lines
out as AXI4 bursts of one or two lines. Merge timeout and enables sit behind an
AHB-Lite port on the asynchronous 250 MHz fabric clock. The block is flat and
is built at full size on ASAP7 at 933 MHz.

![final layout, run 025](runs/025-signoff.png)

## Run 025: the RTL repairs laid out

A0 and A1 are signed off on run 025's databases (the run record *Sign-off
run 025*), built from the RTL with two repairs after the RTL freeze:

- The drain now pairs two adjacent lines that the barrier accepted with the
  upper line's store closes: it compares both neighbours of the line at the
  intake head in its allocation cycle, and holds its select for one cycle
  while a ready lower line's link to a ready new upper line is written. The
  directed case "pair closed by the upper line's barrier" fails on the
  drain before the repair and passes now.
- The AHB front end loads a register access's payload from registered terms
  and raises its request one `hclk` cycle later, so a fabric reset asserted
  at any moment sends the main domain the whole access or none. A register
  access therefore takes five to seven wait states at 933 MHz (before: four
  to six). The AHB unit test's case with the reset seen apart by the
  payload gate fails on the front end before the repair and passes now.

Run 025 started from an empty build folder in main's working tree. A0 was
built at ebe1638 and signed off there and again at 213300e: SIGNOFF PASS
(28 passed), setup +21.2 ps, hold +6.6 ps, 78,953 cells, and every own
script passed. A1's ECO needed two changes on this A0 (an output left
without a load keeps its V1 via; `lsu_bar_kind[0]` passes three spare
buffers for hold), and A1's branch of `make signoff` then ran at 449475c:
SIGNOFF PASS (29 passed), setup +21.2 ps, hold +7.3 ps, 6 and 27 spare
cells for its two changes, the 20 base layers identical to A0's, and every
own script passed. The hand-off views of both revisions were built again on these
databases (`make handoff-a0 handoff-a1`, both checks passed with 40 items)
and the views' self-test caught every planted fault. No release has been
made of them: releases 1.0 and 1.0.1 below are earlier commits without the
repairs.

The drain rate at the required response time is a listed miss: the
requirements ask for a line every two cycles while responses return within
two cycles per in-flight slot (16 cycles at 8 slots), and lines that cannot
pair drain at 2.375 cycles a line there, because a slot stays busy for its
B latency plus three cycles (`signoff/pending`, row
`requirements:drain_rate`; interface specification, section Throughput).

## 8533 grade

The 8533 grade (level `biu_8533`, `signoff/biu_8533.toml`) is the A1
function at 1066.7 MHz (`clk` 937.5 ps) for a chip whose main clock is
locked to an LPDDR5X-8533 memory controller, on A0's outline, keep-out and
pins; the specification describes it in section 8533 grade. `make
signoff-8533` builds it from the RTL to GDS in `build/8533` and runs its
sign-off beside the own scripts. It is not signed off, and release 1.1 has
not been made.

Run 022 (the run record *Grade run 022*) is the first `make signoff-8533`
that ran to its end on the default sources, with no hand step. Its ECO
stage cuts clock leaves whose register pins read over 54 ps at TT on the
routed wires, and routes each net at fault together with its held
neighbour in later rounds of their own sessions. The route is now clean
and the clock-pin slew is 53.1 ps (run 014: four end-of-line faults and
108.9 ps). Setup got worse, -104.9 ps at SS against run 014's -73.4 ps,
hold at FF misses by 1.3 ps on one scan input, and port skew at SS is
50.4 ps against 46.9 ps; both of these come from the cut leaves' parent
nets, which were routed again with the buffer copies on them and slowed
the cut leaves' siblings by about 21 ps. `signoff/pending` gives each miss
with its best figure and cause. The ECO stage's setup repair made the routed setup worse
on both runs that used it; a trial without it (run 024, not in main) kept
the routed -67.0 ps and hold +2.5 ps at FF.

Earlier attempts: runs 017 and 018 tried a drain patch for the grade that
takes the pair decision out of series with the oldest-entry encode without
changing any cycle (`make grade-equiv` proves it equal to the frozen drain
wherever the age order over ready entries is total). Setup after the clock
tree improved from -25.4 to -1.3 ps, but the patch's wire took global route
from -50.9 to -88.8 ps, so the default build leaves it out and
`GRADE_DRAIN_PATCH=1` applies it. Run 020 cut the grade's wide clock leaves
at the clock tree step, which mended their slew on estimates but took
global route to -68.0 ps, so that rule is not in main. The grade's views
build: run 019 wrote them from run 014's database, which is not signed off,
and their check passed.

The grade's sources carry the two RTL repairs. Run 026 (the run record
*Grade run 026*) built the grade with them to global route only: setup
-65.2 ps after repair there (run 014: -50.9 ps), on the same ready-flag to
close-flag path. The grade's sign-off figures here and in the status table
are run 022's, from the RTL before the repairs.

The ECO stage and the router check are files that A0 and A1 also build
from. Run 023 (the run record *Sign-off run 023*) is `make signoff` at
d246466 after those changes: SIGNOFF PASS for A0 (29 passed) and A1 (30
passed) with run 016's figures (setup +19.7 and +12.5 ps, hold +8.3 ps),
and every own script passed. Run 023 reused the stamps of synthesis to
placement, whose inputs are those of run 016; it is not a clean clone.

## Release 1.0.1

Release 1.0.1 is commit 6b78dd8, from before the RTL repairs. Its databases and sign-off figures are
those of release 1.0, because no RTL, constraint or flow stage that builds
them changed between ff42c0b and 6b78dd8. What changed is the hand-off
views: the abstract `biu.lef` of each revision now leaves the north-east
keep-out free on every layer, with obstructions over the rest of the
outline, and the views' check scans the final database and the GDS for any
shape of the block in the square and fails on one. Run 012 (the run record
*Hand-off run 012: release 1.0.1*) built and checked both revisions' views
at that commit with a pass (39 items each), and every self-test case,
among them an abstract with the corner covered, was caught. The commits
after 6b78dd8 start the 8533 grade and change files that the flow builds
from, so a build of them is not release 1.0.1.

## Release 1.0

Release 1.0 is commit ff42c0b, from before the RTL repairs. Run 011 (the run record *Sign-off run 011:
release 1.0*) is one `make signoff` in a clean clone of main at that commit
with an empty build folder, started once: it built A0 from the RTL to GDS,
A1's sources, synthesis and metal-only ECO on A0's final database, and then
gave
SIGNOFF PASS for both `signoff/biu.toml` (A0) and `signoff/biu_a1.toml`
(A1), and a pass for every own script: scan shift, four-state check,
spares, floorplan, layer compare (the 20 base layers of A0 and A1
identical) and the spare count (3 and 27 spare cells for the two changes,
limit 30). `signoff/pending` is empty. After it, `signoff run --release`
on the same databases also gave SIGNOFF PASS for both, and `make handoff`
built and checked the views of both revisions in the same folder. The
commits after ff42c0b change documents only.

## Status

Both revisions are signed off on run 025's databases, which carry the two
RTL repairs. The table gives every target against run 025's figures: A0's,
and A1's where a row names A1. The run record lists A1's other figures
beside A0's. The last column gives the 8533 grade's figures from run 022,
which is not signed off and was built from the RTL before the repairs, with
its own limit where it differs from A0's, and run 014's best figure where
it was better.

| Target | Limit | Measured | Run | 8533 grade |
|---|---|---|---|---|
| Stores accepted per cycle, copy loop | 100% | 100% | run 025, sign-off `bench` | 100% (run 022) |
| Drain, lines that cannot pair, B 2 x SLOTS - 3 after AW | 2.0 cycles/line (the limits' goal) | 2.000 | run 025, sign-off `bench` | 2.000 (run 022) |
| Drain, lines that cannot pair, B 2 x SLOTS after AW | 2.0 cycles/line while responses return within 2 x SLOTS cycles (the requirements; the limits set no goal) | **2.375, missed**: a slot stays busy for its B latency plus 3 cycles; `signoff/pending` | run 025, sign-off `bench` | 2.375 (run 022) |
| Device-nGnRE store to first W beat | 7 cycles | 6 | run 025, sign-off `bench` | 6 (run 022) |
| Last B to DSB completion | 4 cycles | 4 | run 025, sign-off `bench` | 4 (run 022) |
| The same bench figures on A1 | as above | 100%, 2.000, 2.375 (missed), 6, 4 | run 025, `signoff/biu_a1.toml` `bench` | the grade is the A1 function: as above |
| RTL lines and branches covered | 90% | 100%, 100% (743 lines, 269 branches) | run 025, sign-off `coverage` | pass (run 022) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 (the three survivors cannot be told from the RTL by any legal input; see the verification plan) | run 025, sign-off `mutants` | pass (run 022) |
| Cells at synthesis (SLOTS = 8) | about 50,000 planned, corrected to 70,815 with the reset gates | 71,556 by sign-off's count, of which 4,267 are reset gates | run 025, see the specification, section Size | 70,810 by sign-off's count (run 022) |
| Outline | 50% starting utilization, fixed at the freeze | 177.660 x 137.160 um (24,367.8 um2); 51.6% with the reset gates | run 025, floorplan check | A0's: 0 of 684 ports, outline and keep-out differ (run 014, floorplan check) |
| Setup slack after global route, SS, clock trees built | 0 | +8.7 ps | run 025 | -50.9 ps, goal about -46.9 ps (run 014) |
| Global route overflow | 0 | 0 | run 025 | 0 (run 014) |
| Detailed routing | no violation | 0 markers, A0 and A1 (A0: main route clean after seven passes, the ECO stage's 22 nets clean; A1: the 84 changed nets clean, and the fresh check of them clean) | run 025, sign-off `routing` | 0 violations: main route clean, the ECO stage's 771 nets and 2 held neighbours clean after two rounds (run 022; run 014 left 4 end-of-line faults) |
| Setup slack on the routed database, SS | 0 | +21.2 ps (A1: +21.2 ps) | run 025, sign-off `slack` | **-104.9 ps**, pending (run 022); best -73.4 ps (run 014) |
| Hold slack, FF, func and shift | 0 | +6.6 ps in both modes (A1: +7.3 ps) | run 025, sign-off `slack` | **-1.3 ps** at FF in both modes, one scan input, pending (run 022); +8.1 ps on run 014 |
| Removal slack in shift mode | 0 | met | run 025, sign-off `slack` | met (run 022) |
| Slew and load | 0.32 ns | no pin over | run 025, sign-off `electrical` | no pin over (run 022) |
| Clock slew, TT | 60 ps | 53.5 ps | run 025, sign-off `clocks` | 53.1 ps (run 022; run 014: 108.9 ps) |
| Port skew | 53.6 ps | 40.0 ps | run 025, sign-off `clocks` | limit 46.9 ps: **50.4 ps** at SS, pending (run 022); best 48.4 ps (run 014) |
| DRC and LVS | no class beyond a stock block's | none; LVS pass | run 025, sign-off `drc` and `lvs` | none; LVS pass (run 022) |
| Cells after routing | 100,000 at most | 78,953 | run 025 | 84,276 (run 022) |
| Spare share and farthest cell | 3%, 15 um | 3.40%, 14.18 um | run 025, spare check | 3.32%, 13.74 um (run 022) |
| Power, TT workload | none given | 35.05 mW (macros 16.23 mW, an estimate) | run 025, sign-off `power` | 40.81 mW (macros 18.57 mW, an estimate; run 022) |
| Static IR drop | 3% | 1.45% | run 025, sign-off `ir` | 2.14% (run 022) |
| Four-state check on the netlists | no unknown control output | pass on A0's synthesized, stitched and final netlists and on A1's final netlist | run 025 | pass on its three netlists (run 022) |
| Scan shift simulation | every chain shifts | pass, A0 and A1 | run 025 | pass (run 022) |
| Hand-off views | A0 and A1, keep-out free in the abstract | both built by `make handoff-a0` and `make handoff-a1` on run 025's databases; the check passed (40 items each), and the self-test caught all 9 planted faults of each | run 025 | built from run 014's database, which is not signed off; check passed (40 items), 9 self-test faults caught (run 019) |
| A1 stepping | signed off, base layers equal | signed off: 6 and 27 spare cells (limit 30), no cell added, removed, moved or resized, the 20 base layers identical to A0's, `frozen` and `equiv` pass | run 025 | not applicable |
| Signed off | SIGNOFF PASS | A0: SIGNOFF PASS (28 checks passed, 6 not applicable). A1: SIGNOFF PASS (29 checks passed, 4 not applicable). `--release` was not run on these databases | run 025 | **SIGNOFF FAIL** on run 022: 25 passed; slack, clocks and record open in `signoff/pending`; routing failed only on its stale pending row, since taken out |

The RTL is frozen from commit bbebdf9 on, with two repairs after it (the
drain's pair link and the AHB request launch), as the specification
describes in section RTL freeze.

Figures marked by the run records in `runs/` rest on the typical-only view of
the macro and are estimates where the record says so.

## Tools

The project needs the machine's `signoff` command (the sign-off of the
block), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog
and KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The
protocol models need `rumur` (Debian package), which `make model` runs
outside CI. `make route-pictures` needs ImageMagick's `convert`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/biu.toml --only lock,design,bench,coverage,mutants`,
the 8533 grade's lock, design and bench checks on its sources with and
without its drain patch (`make grade-bench`), the drain patch's proof and
its fault case (`make grade-equiv`), the Verilator lint, the four-state check after reset with its fault test,
the self-test of the reader of routed wires' patches (four case DEFs in
`tests/cases/`), then the flow through global placement with `signoff run --early` on the
placed database and the floorplan check, and the floorplan check's own fault
test.

Other targets:

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench through `signoff` |
| `make model` | the Murphi protocol models |
| `make synth`, `make floorplan`, `make place` | the flow stages to placement, into `build/flow` |
| `make cts`, `make global-route`, `make detail-route`, `make final` | the clock trees, routing and the final database, netlist, SPEF and GDS |
| `make final ROUTE_PASSES=3 ROUTE_THREADS=12` | a trial route: the router stops after `ROUTE_PASSES` passes, and the stage keeps the markers for sign-off to judge |
| `make eco` | timing, slew and capacitance repair on the extracted, routed database, with the changed nets rerouted; the final stage reads its database |
| `make signoff` | A0 to GDS, then, logged by branch in `build/signoff_logs`: the A1 ECO on A0's final database beside A0's own scripts (scan shift simulation, four-state check on the synthesized, stitched and final netlists, spare check, floorplan check); then `signoff run` on `signoff/biu.toml` beside A1's own scripts (scan shift, four-state check, base-layer compare, spare count); then `signoff run` on `signoff/biu_a1.toml` (`SIGNOFF_ARGS=--record` writes A0's figures to `runs/signoff.csv`). The router and the sign-off runs each need most of the machine's memory, so they take turns |
| `make a1-sources`, `make a1-bench` | the A1 RTL and testbench, patched from `eco/` into `build/a1/src`, and a run of its testbench |
| `make a1-synth`, `make a1-eco` | synthesis of the A1 RTL, and the A1 metal-only ECO on A0's final database into `build/a1/flow` |
| `make layer-compare`, `make a1-count-spares` | the XOR of every layer through M1 of the A0 and A1 GDS, and the spares that each A1 change uses |
| `make handoff` | the hand-off views of A0, A1 and the 8533 grade into `build/handoff`, see `doc/integration.rst` |
| `make grade-sources`, `make grade-flow GRADE_STAGE=stage`, `make grade-bench` | the 8533 grade's sources in `build/8533`, its flow to a stage, and its lock, design and bench checks; `GRADE_DRAIN_PATCH=1` adds the drain patch |
| `make grade-equiv` | the proof that the drain patch leaves every output and register input of the drain as it is wherever the age order over ready entries is total, and its fault case |
| `make signoff-8533` | the 8533 grade to GDS, then `signoff run signoff/biu_8533.toml` beside its own scripts (scan shift, four-state check, spares, floorplan against A0's floorplan database), logs in `build/8533/signoff_logs`. The grade's flow is outside CI: it takes about three hours |
| `make check-floorplan`, `make check-spares`, `make scan-shift` | the own checks on a database of your choice |
| `tb/run.sh` | a local build and run of the testbench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, macro model, Murphi models |
| `eco/` | the A1 patches of the RTL and testbench, and notes on their gate-level form |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the A1 ECO and the hand-off views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, review table, verification plan |
| `runs/` | run table and run records |
| `tests/` | unit tests of the units and their inputs |
