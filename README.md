# Meersburg-SE

Meersburg-SE is the warped-filterbank neural noise suppressor of a hearing-aid
SoC. It takes 16-bit microphone samples at 32 kHz, runs them through a warped
delay line of 32 allpass sections and filters them with a 33-tap warped FIR.
Once every hop of 16 samples, band powers from a cosine transform of the delay
line feed a 64-unit GRU and a dense layer on 16 INT8 lanes, whose 32 band
log-gains become minimum-phase taps by a cepstral recursion. The block is one
flat level, `meersburg_se`, in IHP SG13G2 at 115.2 MHz, with eight SRAM macros
on an L-shaped outline.

![routed layout of release 1.1](runs/release-1.1.png)

The picture shows the routed database of run release-1.1 (commit 066fc11),
drawn by flow/picture.tcl as `make route-picture` does: the Metal5 straps
over every rail and the TopMetal1 straps of the power grid cover the cells,
and the eight SRAM macros stand on the edges of the L with their pins
facing the band of logic between them. The placement with the flops
coloured by unit is runs/floorplan-r2-units.png.

## Status

Release 1.1 is commit 066fc11 (doc/release.rst, runs/release-1.1.rst). It
is **signed off**: run release-1.1, `make signoff` and `make handoff` from a
clean checkout with an empty build folder, ended **SIGNOFF PASS** with 29
classes passed, every own check passing (rules 1, 2 and 3 at 0) and all 14
hand-off views read back. The run repeated run trunk-r4 (commit e38e37b)
byte for byte in its final database, and its record check passed against
runs/signoff.csv. The sign-off command's lock class did not apply in the
release clone; run in the working checkout on the same locked copies, it
passed (runs/release-1.1.rst, section 2).

Release 1.2, which cuts the clock power with a clock gate for each unit
(specification section 12, goal `power_mw` at most 5.0), is in progress.
The specification section, its review (doc/design_review.rst, sections 6
and 7), the gated RTL and the gating checks (doc/verification.rst, section
4.1) have landed, and the clock tree stage builds the new tree
(runs/unit-gates-tree.rst). No routed or signed-off database of release 1.2
exists yet, so the figures below are release 1.1's, and `power_mw` stands
in signoff/pending at release 1.1's 21.02 mW.

Since release 1.0 (commit ed01ba1, not signed off: one SRAM output over its
capacitance limit and 4,611 trunk shapes on Metal2 and Metal3 under rule 1)
the flow draws every clock trunk net itself in a trunk stage, with a via
stack on each clock cell pin and a one-sided pair of stacks at the clock
multiplexer (specification 10.6), estimates Metal1 wires at Metal3's
values and buffers every SRAM output over 25 fF at placement
(runs/macro-output-load.rst).

| Open item | Figure | Cause |
|---|---|---|
| Clock pin slew margin | 144.12 ps against 150 ps at typical (run release-1.1), 131 ps in run trunk-r2 | the clock gate `u_weight_path.g_macro[3].address_gate.gate_1` (`sg13g2_slgcp_1`) drives 5 registers spread over 75 um, 32 to 35 fF with 19 fF of wire on the typical SPEF, the load at which specification 10.6 puts the gate at the limit; no change was made |
| Review weakness T16 (doc/design_review.rst) | none seen in run release-1.1 | an antenna diode on a leaf clock net would make it a trunk net in the rule report; the fix would rebuild the clock tree stage |

The table below gives the targets of the specification against the measured
results, with the commit and run that each figure comes from.

| Target | Specification | Measured | Source (commit, run) | State |
|---|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), slow corner, 5% OCV, 0.26 ns uncertainty | +0.711 ns in func at slow; all 39 slack items pass | 066fc11, run release-1.1 | met |
| Hold | met at every corner in both modes | +0.015 ns worst (fast corner, func and shift, history.macro/A_DIN[6]); met in func and shift at slow, typical and fast | 066fc11, run release-1.1 | met |
| Port budgets | configuration 4.3 / 3.9 ns, samples 195 / 170 ns, scan 10 ns | met (slack items of both modes) | 066fc11, run release-1.1 | met |
| Network pass | at most 3,600 cycles | 1,856 cycles | e803c54, bench run workload; same in run release-1.1 | met in RTL |
| Ramp start | at most 7,200 cycles | 4,014 cycles | e803c54, bench run workload; same in run release-1.1 | met in RTL |
| Sample latency | at most 44 core cycles | 36 cycles; 5 audio cycles port to port | e803c54, bench run workload; same in run release-1.1 | met in RTL |
| Start utilization | 52% over the L (band 51.5% to 52.5%) | 51.64% on the scan netlist (844,472.6 um2 of 1,635,239 um2) | 066fc11, run release-1.1, `make utilization` | met |
| Region density | no region more than 5 points above the band | +2.3 points at most after repair | 4868c2f, run floorplan-r2, `make unit-area` | met |
| Size | about 44,000 logic cells at 16 lanes, before about 1,900 delay cells | 55,334 cells without fill on the final database: 41,726 logic, 8,198 flops, 2,121 clock gates, 1,173 clock buffers (326 of them the tree's dummy loads), 529 delay cells, 1,579 antenna diodes, 8 macros | 066fc11, run release-1.1, `make cell-counts` | as planned |
| Routing | no violation | router: 0 after 5 passes; sign-off routing check: 6 of 6 items, 0 opens, 0 shorts, 0 violations | 066fc11, run release-1.1 | met |
| Rule 1, clock trunks on Metal4 and Metal5 | 0 violations | 0: 708 trunk nets, 34,545 trunk shapes, none off Metal4 and Metal5, no pair below 0.42 um (4,611 in run release-1.0) | 066fc11, run release-1.1, `make final-rules` | met |
| Rule 2, one-site padding | 0 violations | 0 | 066fc11, run release-1.1, `make final-rules` | met |
| Rule 3, reserved Metal5 tracks | 0 violations | 0; all 6 planted faults of rules 1 and 3 caught, each reading 1 | 066fc11, run release-1.1; `scripts/rule_fault.sh` on its final database | met |
| Skew | at most 0.6 ns | 0.485 ns slow, 0.272 ns fast over every core_clk register and macro clock pin on the extracted routed database | 066fc11, run release-1.1, `make clock-skew` | met |
| Clock pin slew | at most 150 ps at typical | 144.12 ps worst (clocks check) | 066fc11, run release-1.1 | met, 6 ps margin |
| Static IR drop | 2% per rail | 0.22% on VDD (2.62 mV) and on VSS (2.64 mV) | 066fc11, run release-1.1 | met |
| Antenna | no violation | router's rules and sign-off: 0 nets; strict deck: no marker at 200 or above | 066fc11, run release-1.1 | met |
| Electrical | slew, capacitance and fanout within the limits | 19 of 19 items, no pin over a limit | 066fc11, run release-1.1 | met |
| SRAM output headroom | 15% below each limit | every output at least 36.6% below its limit, the highest weight1.macro/A_DOUT[30] at 40.55 fF | 066fc11, run release-1.1, `make macro-output-load` | met |
| DRC, LVS | clean, no waiver | DRC: 862 rules, no marker (density not checked by the command); LVS: clean | 066fc11, run release-1.1 | met |
| Testbench | every run passes | 15 of 15 bench items; the probe of the core's sample strobes passes its 3 runs in `make ci` | 066fc11, run release-1.1; `make ci` | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | 066fc11, run release-1.1 | met |
| Mutants | 26 of 30, 14 of 20 | 26 of 30 caught (2 proved equivalent, 1 set aside), 18 of 20 control mutants | 066fc11, run release-1.1 | met; the survivors are explained in `signoff/pending` |
| Gate-level simulation, equivalence, crossings, RTL against netlist | every check passes | 22 of 22 gatesim items; equiv, crossings and the RTL comparison pass on the routed layout | 066fc11, run release-1.1 | met |
| Scan and four-state reset | chains flush, no unknown control output | 8 chains of 1,024 and 1,025 flops flush on the routed database; no X after power-up, core or audio reset, on the RTL, the synthesized netlist and the routed netlist | 066fc11, run release-1.1, `make scan-shift reset-four-state reset-four-state-netlist reset-four-state-routed` | met |
| Floorplan | outline, macros, pins, keep-outs, layers, chains | every line passes on the routed database | 066fc11, run release-1.1, `make final-floorplan` | met |

## Use

The tools below are needed. They are installed on the project's machines.

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off command (only its SIGNOFF PASS is signed off) |
| Yosys with read_slang | synthesis |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree, repair, routing, hand-off views |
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
line 'N passed, N failed'. In a clean clone with an empty HOME it took 19
minutes on 8 threads at c1c9556, with 18 passed and 0 failed, and 23
minutes on 4 threads at 26fc612 and 24 minutes at 899cf3d (CI_JOBS=4
FLOW_THREADS=4, while a sign-off run shared the machine), and 19 minutes
at a4da97a and 18 minutes at 56829f2 with the default thread counts on an
idle machine, each with 18 passed and 0 failed. The 20-minute aim was met
on 8 threads and missed on 4 threads with the machine shared.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/flow/synth.v |
| `make place` | placed database, build/flow/8_place.odb |
| `make cts resize groute` | clock tree, repair after the tree, global route |
| `make trunk` | the trunk stage: every trunk net drawn on Metal4 and Metal5 with a via stack on each clock cell pin, FIXED, with the keep-outs that the route and eco stages use and the list of wires that the eco stage draws again after its antenna repair (specification 10.6, runs/rule1-trunk-stage.rst) |
| `make route eco final gds` | detailed route on `ROUTE_THREADS` threads (11), antenna repair on the routed database, final database, build/flow/final.gds; `ROUTE_PASSES=N` stops the router after iteration N (64 by default) |
| `make route-more ROUTE_PASSES=2 ROUTE_MORE_PASSES=N`, `make violation-picture`, `make route-picture`, `make unit-area` | further router passes into a database of their own, the map of the router's violations, the layout picture, cell area by unit and density by region of the band |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run` and the project's own checks (OWN_CHECKS); the stages run on `FLOW_THREADS` threads (8) and the router on `ROUTE_THREADS` (11), and a run repeats exactly only at the same thread counts |
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlists, SPEF, SDC by mode, reports) in build/handoff, read back by `make handoff-check`; doc/integration.rst describes them. In run release-1.1 all 14 views read back (runs/release-1.1.rst); `make handoff-summary` prints the timing models' tables of the integration notes (section 12) |
| `make trunk-first`, `make trunk-lift` | the trials of rule 1 on the global-routed database (runs/rule1-trunk-first.rst); nothing in the flow reads them |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-shift`, `make reset-four-state`, `make reset-four-state-netlist`, `make reset-four-state-routed`, `make clock-skew`, `make utilization`, `make antenna-strict`, `make macro-output-load`, `make final-rules`, `make final-floorplan` | the project's own checks; `make own-faults` runs their planted faults |
| `make cell-counts` | cells of the final database by kind, fill left out |
| `make ci` | everything that CI runs |

Stages rerun only when the content of their inputs changes. build/ may be a
link to a cache folder; nothing in it is committed. In run release-1.1 the
stages from synthesis to the GDS took 99.5 minutes (the router on 11
threads, the rest on 8), the sign-off command 98 minutes on 8 jobs and the
own checks 36 minutes, 3 hours 53 minutes for `make signoff` in all, and
`make handoff` 6 minutes.

The documents are in `doc/`: the specification (with floorplan revision 2,
its derivation and the RTL freeze), the interface specification, the
verification plan, the plan review table, the integration notes for the
chip team and the release notes. Run records are in `runs/`, with their table in runs/index.rst.
