# Nederland-BIU

Nederland-BIU is the store-side bus interface unit of one CPU core. It combines
Normal non-cacheable and Device stores from the LSU in 32 write-combining
entries, keeps the merged lines in 18 `fakeregfile_32x46` macros, holds barrier
and Device order across 16 AXI IDs with an ordering matrix, and writes lines
out as AXI4 bursts of one or two lines. Merge timeout and enables sit behind an
AHB-Lite port on the asynchronous 250 MHz fabric clock. The block is flat and
is built at full size on ASAP7 at 933 MHz.

![routed layout, run 006](runs/006-signoff.png)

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
| Cells at synthesis (SLOTS = 8) | about 50,000 planned | 67,614 | `make synth`, see the specification, section Size |
| Setup slack at placement, SS | -54 ps or better | -2.4 ps (-41.8 ps on a trial global route) | run 003, `runs/003-placement.rst` |
| Setup slack after global route, SS, clock trees built | 0 | +1.4 ps (run 002: -30.6 ps) | run 004, `runs/004-route.rst` |
| Hold slack after global route, FF | 0 | +15.0 ps | run 004 |
| Global route overflow | 0 | 0 | runs 002 and 004 |
| Cells after global route | 100,000 at most | 74,468 | run 004 |
| Spare share and farthest cell, placed | 3%, 15 um | 3.61%, 13.77 um | run 004 |
| Detailed routing | no violation | not converged: 3,560 markers after a trial route of three passes (sign-off counts 3,118) | run 006, `runs/006-signoff.rst` |
| Setup slack on the routed database, SS | 0 | -42.1 ps, 128 endpoints | run 006, sign-off `slack` |
| Removal slack in shift mode | 0 | -45.7 ps at the reset synchronizer | run 006, sign-off `slack` |
| Slew | 0.32 ns | 0.350 ns, 44 pins at SS | run 006, sign-off `electrical` |
| DRC and LVS | no class beyond a stock block's | 90 DRC markers in six rules, 182 shorts | run 006, sign-off `drc` and `lvs` |
| Power, TT workload | none given | 34.55 mW (macros 16.23 mW, an estimate) | run 006, sign-off `power` |
| Static IR drop | 3% | 1.94% | run 006, sign-off `ir` |
| Four-state check on the netlist | no unknown control output | fails from 161 ns (X pessimism in the reset of `u_drain.credits_q[3]`) | run 006, `make signoff` |
| Signed off | SIGNOFF PASS | not yet | run 006 |

The bench, coverage and mutant figures are from `signoff run signoff/biu.toml
--only lock,design,bench,coverage,mutants` on commit bbebdf9 of the RTL and
bench. Run 002 was made on the RTL of commit b67a75a, before the restructure
of the intake and I1 paths, run 003 on that of commit 4799384, before the
fix of the pair link, and runs 004 to 006 on the frozen RTL. Run 006 is the first whole
`signoff run` on a routed, filled GDS. Its misses stand in `signoff/pending` with their figures,
and every other check passed.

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
| `make signoff` | both revisions to GDS (A0, then the A1 ECO on A0's final database), `signoff run` on `signoff/biu.toml` and `signoff/biu_a1.toml`, then the scan shift simulation, the four-state check on the synthesized, stitched and final netlists, the spare check and the floorplan check on A0, and the scan shift, four-state check, base-layer compare and spare count on A1 (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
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
