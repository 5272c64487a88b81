# Meersburg-SE

Meersburg-SE is the warped-filterbank neural noise suppressor of a hearing-aid
SoC. It takes 16-bit microphone samples at 32 kHz, runs them through a warped
delay line of 32 allpass sections and filters them with a 33-tap warped FIR.
Once every hop of 16 samples, band powers from a cosine transform of the delay
line feed a 64-unit GRU and a dense layer on 16 INT8 lanes, whose 32 band
log-gains become minimum-phase taps by a cepstral recursion. The block is one
flat level, `meersburg_se`, in IHP SG13G2 at 115.2 MHz, with eight SRAM macros
on an L-shaped outline.

![placement after the clock tree, flops coloured by unit](runs/clock-tree-units.png)

The picture shows the database after the clock tree (run clock-tree, commit
9b8e3c5), drawn by flow/unit_map.py: macros dark grey, flops coloured by
unit (lanes violet, weight path magenta, network engine blue, output filter
orange, coefficient unit green, band analysis yellow, delay line red,
configuration port cyan) and logic cells light grey.

## Status

The RTL is frozen at commit 04c7a7a (specification section 11). The design
is **not signed off**, and no GDS exists yet. Milestone 1 has landed: the
whole RTL at 16 lanes passes its testbench, coverage and mutant bars in CI,
and the placed database on the L floorplan meets the placement timing goal.
In milestone 2 the clock tree, timing repair and global routing (no
overflow) are done; the first detailed route did not converge (51,634
violations after its first pass, mostly Metal2 shorts). The global route now
moves load from Metal2 to Metal4 and Metal5 and repairs timing on its own
parasitics (setup -0.670 ns, hold -0.429 ns), but no detailed route has been
run on it, so routing, GDS and the whole sign-off run are the next work. The lower arm holds about 452,000
um2 of its units' cells against about 561,000 um2 of rows, so the placer
spreads the output filter, the coefficient unit and the engine across the
lower portal (runs/first-route.rst). Open items with their figures are
listed in `signoff/pending`.

The table below gives the targets of the specification against the measured
results, with the commit and run that each figure comes from.

| Target | Specification | Measured | Source (commit, run) | State |
|---|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), slow corner, 5% OCV, 0.26 ns uncertainty | WNS +0.290 ns at placement (ideal clocks); +0.077 ns after the clock tree and repair (placement parasitics); at global route after repair -0.670 ns (TNS -8.14 ns) with the layer adjustments, -0.110 ns without them | 1acee4b, `make place`; 9b8e3c5, run clock-tree; 6c5e59b and ca73529, run groute-repair | open: not routed |
| Hold | met at slow and fast corners | +0.022 ns at the fast corner after the tree (216 hold buffers, placement parasitics); -0.429 ns at global route after repair | 9b8e3c5, run clock-tree; 6c5e59b, run groute-repair | open |
| Network pass | at most 3,600 cycles | 1,856 cycles | 04c7a7a, bench run workload | met in RTL |
| Ramp start | at most 7,200 cycles | 4,014 cycles | 04c7a7a, bench run workload | met in RTL |
| Sample latency | at most 44 core cycles | 36 cycles; 3 audio cycles port to port | 04c7a7a, bench run workload | met in RTL |
| Start utilization | 52% over the L | 52.0% on the outline derived from the frozen netlist (63.8% placed) | 1acee4b, `make check-floorplan` | met |
| Size | about 32,000 cells | 48,419 placed standard cells, of which 1,783 are tie cells | 1acee4b, `make place` | open, see runs/lanes.rst |
| Rule 1, clock trunks on Metal4 and Metal5 | 0 violations | not judged: no detailed route; the report reads routed wires and fails on its four planted faults | 1acee4b, scripts/rule_fault.sh | open |
| Rule 2, one-site padding | 0 violations | 0 on the placed database | bce4033, `make rules` | met at placement |
| Rule 3, reserved Metal5 tracks | 0 violations | 0 on the grid and the placed database; a planted via reads 1 | bce4033, `make rules`, `make rule-fault` | met at placement |
| Skew | at most 0.6 ns | 0.505 ns slow, 0.225 ns fast, over 8,211 registers and 8 macro clock pins (placement parasitics) | 9b8e3c5, `make clock-skew` on 9_cts.odb | met before routing |
| Static IR drop | 2% per rail | not measured: no routed database | | open |
| Testbench | every run passes | 13 of 13 items | 04c7a7a, `signoff run --only lock,design,bench,coverage,mutants` | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | 04c7a7a, same run | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 04c7a7a, same run | met; the 4 survivors are explained in `signoff/pending` |
| Early sign-off | constraints and taps | lock, sdc, constrained, exceptions pass | 1acee4b, `make early` in CI | met |
| Gate-level simulation, equivalence, structure, crossings | every check passes | 18 of 18 gatesim items; equiv, structure and crossings pass on the placed database | 04c7a7a, `signoff run -D layout=8_place --only gatesim,equiv,structure,crossings` | met before routing |
| Scan and four-state reset | chains flush, no unknown control output | 8 chains of 1,008 to 1,009 flops flush on the first placement and its clock tree; no X after power-up, core or audio reset | 7df533b, `make scan-shift`; 04c7a7a, `make reset-four-state` | met; scan not yet rerun on the derived outline |

## Use

The tools below are needed. They are installed on the project's machines.

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off command (only its SIGNOFF PASS is signed off) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree, repair, routing |
| Icarus Verilog | four-state reset simulation |
| KLayout (Python module) | GDS stream |
| Verilator 5 | testbench and unit benches |
| Python 3 | reference model and vector generators |

The test command, which `.ci/run` calls, is `make ci` (scripts/ci.sh). It
runs the model's self-test, the unit benches, `signoff run
signoff/meersburg_se.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database, and
the floorplan and rule checks with their planted faults. It closes with a
line 'N passed, N failed' and takes about 13 minutes on 8 threads.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/flow/synth.v |
| `make place` | placed database, build/flow/8_place.odb |
| `make cts resize groute` | clock tree, repair after the tree, global route |
| `make route final gds` | detailed route, final database, build/flow/final.gds |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run` and the project's own checks (OWN_CHECKS) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-shift`, `make reset-four-state`, `make clock-skew`, `make utilization` | the project's own checks; `make own-faults` runs their planted faults |
| `make ci` | everything that CI runs |

Stages rerun only when the content of their inputs changes. build/ may be a
link to a cache folder; nothing in it is committed.

The documents are in `doc/`: the specification (with the floorplan, the
derived outline and the RTL freeze), the interface specification, the
verification plan and the plan review table. Run records are in `runs/`,
with their table in runs/index.rst.
