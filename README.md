# Meersburg-SE

Meersburg-SE is the warped-filterbank neural noise suppressor of a hearing-aid
SoC. It takes 16-bit microphone samples at 32 kHz, runs them through a warped
delay line of 32 allpass sections and filters them with a 33-tap warped FIR.
Once every hop of 16 samples, band powers from a cosine transform of the delay
line feed a 64-unit GRU and a dense layer on 16 INT8 lanes, whose 32 band
log-gains become minimum-phase taps by a cepstral recursion. The block is one
flat level, `meersburg_se`, in IHP SG13G2 at 115.2 MHz, with eight SRAM macros
on an L-shaped outline.

![placement on floorplan revision 2, flops coloured by unit](runs/floorplan-r2-units.png)

The picture shows the placed database of floorplan revision 2 (run
floorplan-r2, commit 4868c2f), drawn by flow/unit_map.py: macros dark grey,
flops coloured by unit (lanes violet, weight path magenta, network engine
blue, output filter orange, coefficient unit green, band analysis yellow,
delay line red, configuration port cyan) and logic cells light grey. Every
macro stands on an edge of the L and faces one band of logic, and the
configuration pins enter through the portal between weight1 and weight2.

## Status

The design is **not signed off**. The RTL passes its testbench, coverage
and mutant bars, and the register-keeping synthesis passes the sign-off
command's rtl check on the resized database. On floorplan revision 2
(specification section 10) the flow reaches the global route with no
overflow, setup met and hold at -0.009 ns on global-route parasitics
(runs/floorplan-r2.rst). The detailed route and the whole sign-off run on
revision 2 have not been made yet, so the routed figures in the table below
are still those of the first layout (floorplan revision 1, frozen RTL,
commit daf1545, runs/route.rst and runs/signoff.rst), which ended SIGNOFF
FAIL. Every open item stands in `signoff/pending` with its figure.

The table below gives the targets of the specification against the measured
results, with the commit and run that each figure comes from.

| Target | Specification | Measured | Source (commit, run) | State |
|---|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), slow corner, 5% OCV, 0.26 ns uncertainty | met at placement and at global route on its parasitics (worst +0.024 ns); first layout: -0.758 ns in sign-off | 4868c2f, run floorplan-r2; daf1545, run signoff | open until sign-off |
| Hold | met at every corner in both modes | -0.009 ns at global route (flow, both corners); first layout: -0.639 ns in shift on the sample inputs, which the flow now repairs | 4868c2f, run floorplan-r2; daf1545, run signoff | open |
| Network pass | at most 3,600 cycles | 1,856 cycles | e803c54, bench run workload | met in RTL |
| Ramp start | at most 7,200 cycles | 4,014 cycles | e803c54, bench run workload | met in RTL |
| Sample latency | at most 44 core cycles | 36 cycles; 5 audio cycles port to port | e803c54, bench run workload | met in RTL |
| Start utilization | 52% over the L (band 51.5% to 52.5%) | 51.64% on the scan netlist (844,472.6 um2 of 1,635,239 um2) | 4868c2f, run floorplan-r2, `make check-floorplan` | met |
| Region density | no region more than 5 points above the band | +2.3 points at most after repair (left third) | 4868c2f, run floorplan-r2, `make unit-area` | met |
| Size | about 44,000 logic cells at 16 lanes, before about 1,900 delay cells | 55,122 cells after global route, with 2,137 clock gates, 1,530 antenna diodes and 519 delay cells | 4868c2f, run floorplan-r2 | as planned |
| Routing | no violation | global route: no overflow; detailed route not yet run on revision 2 (first layout: 15,696 violations) | 4868c2f, run floorplan-r2; daf1545, run route | open |
| Rule 1, clock trunks on Metal4 and Metal5 | 0 violations | not yet measured on revision 2 (first layout: 4,345) | daf1545, run route | open |
| Rule 2, one-site padding | 0 violations | not yet measured on revision 2 (first layout: 0) | daf1545, `make final-rules` | open |
| Rule 3, reserved Metal5 tracks | 0 violations | 0 on the grid of revision 2; a planted via reads 1 | 4868c2f, `make rules`, `make rule-fault` | met on the grid |
| Skew | at most 0.6 ns | 0.536 ns slow, 0.317 ns fast on placement parasitics; routed not yet measured (first layout: 1.436 ns) | 4868c2f, run floorplan-r2, `make clock-skew` | open |
| Clock pin slew | at most 150 ps at typical | not yet measured on revision 2, whose gates drive at most five registers (first layout: 308 ps) | daf1545, run signoff | open |
| Static IR drop | 2% per rail | not yet measured on revision 2 (first layout: 0.25%) | daf1545, run signoff | open |
| Antenna | no violation | router's count 0 after repair at global route; routed not yet measured | 4868c2f, run floorplan-r2 | open |
| DRC, LVS | clean | not yet run on revision 2 (first layout: 2,973 DRC markers, 396 shorts) | daf1545, run signoff | open |
| Testbench | every run passes | 11 of 11 runs, 15 of 15 items; the probe of the core's sample strobes passes its 3 runs | e803c54, `make ci` | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | e803c54, same bench | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | ead60c5, `make ci` | met; the survivors are explained in `signoff/pending` |
| RTL against netlist | every register matches | 9 of 9 items on the resized database | 4868c2f, `signoff run --only lock,rtl -D layout=10_resize` | met before routing |
| Scan and four-state reset | chains flush, no unknown control output | first layout: 8 chains flush on the routed database; no X after power-up, core or audio reset | daf1545, `make scan-shift`; 04c7a7a, `make reset-four-state` | open on revision 2 |

## Use

The tools below are needed. They are installed on the project's machines.

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off command (only its SIGNOFF PASS is signed off) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree, repair, routing |
| Icarus Verilog | four-state reset simulation |
| KLayout (Python module and `klayout -b`) | GDS stream, strict antenna deck |
| Verilator 5 | testbench and unit benches |
| Python 3 | reference model and vector generators |

The test command, which `.ci/run` calls, is `make ci` (scripts/ci.sh). It
runs the model's self-test, the unit benches, three testbench runs with the
core's sample strobes probed (tb/probe.sh, which the sign-off bench cannot
do, because it keeps the bench outside the design), `signoff run
signoff/meersburg_se.toml --only lock,design,bench,coverage,mutants`, the
flow through placement, `signoff run --early` on the placed database, and
the floorplan and rule checks with their planted faults. It closes with a
line 'N passed, N failed' and takes about 15 minutes on 8 threads.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/flow/synth.v |
| `make place` | placed database, build/flow/8_place.odb |
| `make cts resize groute` | clock tree, repair after the tree, global route |
| `make route final gds` | detailed route on `ROUTE_THREADS` threads (11), final database, build/flow/final.gds; `ROUTE_PASSES=N` stops the router after iteration N (64 by default) |
| `make route-more ROUTE_PASSES=2 ROUTE_MORE_PASSES=N`, `make violation-picture`, `make route-picture`, `make unit-area` | further router passes into a database of their own, the map of the router's violations, the layout picture, cell area by unit and density by region of the band |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run` and the project's own checks (OWN_CHECKS); the stages run on `FLOW_THREADS` threads (8) and the router on `ROUTE_THREADS` (11), and a run repeats exactly only at the same thread counts |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-shift`, `make reset-four-state`, `make clock-skew`, `make utilization`, `make antenna-strict`, `make final-rules`, `make final-floorplan` | the project's own checks; `make own-faults` runs their planted faults |
| `make ci` | everything that CI runs |

Stages rerun only when the content of their inputs changes. build/ may be a
link to a cache folder; nothing in it is committed.

The documents are in `doc/`: the specification (with floorplan revision 2,
its derivation and the RTL freeze), the interface specification, the
verification plan and the plan review table. Run records are in `runs/`,
with their table in runs/index.rst.
