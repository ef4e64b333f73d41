# Nederland-BIU

Nederland-BIU is the store-side bus interface unit of one CPU core. It combines
Normal non-cacheable and Device stores from the LSU in 32 write-combining
entries, keeps the merged lines in 18 `fakeregfile_32x46` macros, holds barrier
and Device order across 16 AXI IDs with an ordering matrix, and writes lines
out as AXI4 bursts of one or two lines. Merge timeout and enables sit behind an
AHB-Lite port on the asynchronous 250 MHz fabric clock. The block is flat and
is built at full size on ASAP7 at 933 MHz.

![routed layout, run 007](runs/007-route.png)

## Status

The block is not signed off. The table gives each target of the specification
against the figure measured so far, with the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stores accepted per cycle, copy loop | 100% | 100% | bench `workload` |
| Drain, lines that cannot pair | 2.0 cycles/line | 2.000 | bench `workload` |
| Drain, B 2 x SLOTS after AW (no goal) | none | 2.375 | bench `workload` |
| Device-nGnRE store to first W beat | 7 cycles | 6 | bench `latency` |
| Last B to DSB completion | 4 cycles | 4 | bench `latency` |
| RTL lines and branches covered | 90% | 100%, 100% | sign-off `coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 20 | sign-off `mutants` |
| Cells at synthesis (SLOTS = 8) | about 50,000 planned, corrected to 65,000 to 68,000 | 70,815, of which 4,265 are reset gates | run 007, see the specification, section Size |
| Outline | 50% starting utilization, fixed at the freeze | 177.660 x 137.160 um (24,367.8 um2); 51.3% with the reset gates | run 007, floorplan check |
| Setup slack after global route, SS, clock trees built | 0 | +5.2 ps | run 007, `runs/007-route.rst` |
| Global route overflow | 0 | 0 | run 007 |
| Detailed routing | no violation | 0 violations after seven passes | run 007, sign-off `routing` |
| Setup slack on the routed database, SS | 0 | +8.8 ps | run 007, sign-off `slack` |
| Hold slack, FF, func and shift | 0 | +4.4 ps and +1.4 ps | run 007, sign-off `slack` |
| Removal slack in shift mode | 0 | met | run 007, sign-off `slack` |
| Slew | 0.32 ns | 0.3251 ns at 1 pin at SS | run 007, sign-off `electrical` |
| Clock slew, TT | 60 ps | 118.2 ps at 425 clock pins | run 007, sign-off `clocks` |
| Port skew | 53.6 ps | 55.6 ps at 2 port registers | run 007, sign-off `clocks` |
| DRC and LVS | no class beyond a stock block's | pass, pass | run 007, sign-off `drc` and `lvs` |
| Cells after routing | 100,000 at most | 78,567 | run 007 |
| Spare share and farthest cell | 3%, 15 um | 3.42%, 13.75 um | run 007, spare check |
| Power, TT workload | none given | 34.91 mW (macros 16.23 mW, an estimate) | run 007, sign-off `power` |
| Static IR drop | 3% | 1.51% | run 007, sign-off `ir` |
| Four-state check on the netlists | no unknown control output | pass on the synthesized, stitched and final netlists | run 007 |
| A1 stepping | signed off, base layers equal | not run on this A0 | see `signoff/pending` |
| Signed off | SIGNOFF PASS | not yet: SIGNOFF FAIL on `clocks`, with `electrical` open | run 007 |

The bench, coverage and mutant figures are from `signoff run signoff/biu.toml
--only lock,design,bench,coverage,mutants` on commit bbebdf9 of the RTL and
bench, and again in run 007's whole sign-off run. Run 007 rebuilt the frozen
RTL from synthesis with the flow of commit 693eb19 and routed it clean. Its
final stage ran on the route directly, without the ECO stage, and the whole
`signoff run signoff/biu.toml` then ran on that database (not `make
signoff`, which now also builds A1). The record, `runs/007-route.rst`, gives
the figures, and the misses stand in `signoff/pending`.

Run 008 (`runs/008-signoff.rst`) rebuilt everything after global placement
with regrouped clock leaves, delayed early gated trees and chained spares.
On global-route estimates, which read run 007's clock misses within 0.3 ps
of sign-off, its worst clock pin slew at TT is 45.0 ps with no pin over
60 ps. Its detailed route was killed by the kernel for want of memory after
the first pass, so the table above still gives run 007's sign-off figures.
On a one-pass trial route of the same database, sign-off's `clocks` passed
(clock slew 37.4 ps at TT, port skew 46.1 ps at SS), `electrical` found no
pin over a limit and setup passed, with hold 0.7 ps short at one
endpoint at FF, and the A1 ECO routed its changes clean but moved the V1
via of 144 pins, which its own check stops.

The RTL is frozen from commit bbebdf9 on, as the specification describes in
section RTL freeze.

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
the Verilator lint, the four-state check after reset with its fault test,
then the flow through global placement with `signoff run --early` on the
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
| `make handoff` | the hand-off views of A0 and A1 into `build/handoff`, see `doc/integration.rst` |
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
