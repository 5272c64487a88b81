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

The RTL was frozen at commit 04c7a7a and changed since for the second plan
review (doc/design_review.rst, section 3): each reset now clears only its
own domain and reaches the other through a reset bridge, a packet that runs
long sets a sticky status bit instead of sending a second response, and two
assertions guard the weight loads and the hop parameters (specification
section 11). The design is **not signed off**. Milestone 1 has landed: the
whole RTL at 16 lanes passes its testbench, coverage and mutant bars in CI,
and the placed database on the L floorplan meets the placement timing goal.
Milestone 2 has taken the frozen RTL through once, however dirty: scan,
clock tree, repair, global route with no overflow and timing met on its
parasitics, a detailed route of three passes, fill, and a GDS
(runs/route.rst). The router left 15,696 violations, two thirds of them in
the gaps between the weight macros (upper portal and slot) and at the lower
portal's mouth, where the placer fills the gaps with cells. The first whole
sign-off run on that layout (runs/signoff.rst) ended SIGNOFF FAIL, with rtl,
routing, antenna, drc, lvs, slack, clocks and electrical failing, and every
failing item is now listed in `signoff/pending` with its figure. The layout
has not yet been made again from the changed RTL, so the layout and sign-off
figures below are those of the frozen RTL. A rebuild of that layout from
commit 831fa1c repeated the router's violation counts exactly (38,801,
17,081 and 15,696 after its three passes).

![routed layout, power grid on top](runs/route.png)

The picture shows the routed database of run route (commit daf1545), drawn
by `make route-picture`. The Metal5 and TopMetal1 straps of the power grid
cover the cells. runs/route-violations.png maps the router's violations.

The table below gives the targets of the specification against the measured
results, with the commit and run that each figure comes from. Sign-off
figures are from the whole run on the routed layout (runs/signoff.rst).

| Target | Specification | Measured | Source (commit, run) | State |
|---|---|---|---|---|
| Core clock | 115.2 MHz (8.68 ns), slow corner, 5% OCV, 0.26 ns uncertainty | setup -0.758 ns in func at the slow corner, 44 endpoints, on the z gate enables of the engine; met at global route on its own parasitics | daf1545, run signoff; fd8d39f, run macro-diodes | open |
| Hold | met at every corner in both modes | func: met (+0.203 ns at fast); shift: -0.639 ns at slow on the sample inputs (17 to 19 endpoints at each corner) | daf1545, run signoff | open |
| Network pass | at most 3,600 cycles | 1,856 cycles | e803c54, bench run workload | met in RTL |
| Ramp start | at most 7,200 cycles | 4,014 cycles | e803c54, bench run workload | met in RTL |
| Sample latency | at most 44 core cycles | 36 cycles; 5 audio cycles port to port | e803c54, bench run workload | met in RTL |
| Start utilization | 52% over the L | 52.0% on the outline derived from the frozen netlist, and 52.0% on the changed RTL's netlist (69.9% routed, without fill) | 1acee4b and ead60c5, `make check-floorplan`; daf1545, `make final-floorplan` | met |
| Size | about 32,000 cells | 48,419 placed standard cells, of which 1,783 are tie cells | 1acee4b, `make place` | open, see runs/lanes.rst |
| Routing | no violation | 15,696 router violations after three passes | daf1545, run route | open |
| Rule 1, clock trunks on Metal4 and Metal5 | 0 violations | 4,345: 3,869 trunk shapes on Metal2 and Metal3, 473 pairs below 0.42 um, 3 shapes below 0.42 um from a reserved track | daf1545, run route, read by the rule report of 557dde1 | open |
| Rule 2, one-site padding | 0 violations | 0 on the routed database | daf1545, `make final-rules` | met |
| Rule 3, reserved Metal5 tracks | 0 violations | 0 on the routed database; a planted via reads 1 | daf1545, `make final-rules`; `make rule-fault` | met |
| Skew | at most 0.6 ns | 1.436 ns slow, 0.853 ns fast on the extracted routed database (0.505 and 0.225 ns after the tree on placement parasitics) | f626e57, `make clock-skew` on run route; 9b8e3c5, run clock-tree | open |
| Clock pin slew | at most 150 ps at typical | 308 ps, 1,587 of 8,211 pins over | daf1545, run signoff | open |
| Static IR drop | 2% per rail | 0.25% (3.04 mV) at 18.4 mW | daf1545, run signoff | met |
| Antenna | no violation | 21 nets by the router's rules; 132 markers above 220 in the strict deck | daf1545, run signoff; `make antenna-strict` | open |
| DRC, LVS | clean | DRC: 2,973 markers (M2.b 2,558); LVS: 396 shorts | daf1545, run signoff | open |
| Testbench | every run passes | 11 of 11 runs, 15 of 15 items; the probe of the core's sample strobes passes its 3 runs | e803c54, `make ci` | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | e803c54, same bench | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | ead60c5, `make ci` | met; the survivors are explained in `signoff/pending` |
| Gate-level simulation, equivalence, structure, crossings | every check passes | 18 of 18 gatesim items; equiv, structure and crossings pass on the routed layout | daf1545, run signoff | met |
| RTL against netlist | every register matches | 465 of 8,304 registers differ on the routed layout, from recoded state machines, registers folded into case tables and merged rings; the changed synthesis on branch rtlcheck passes (527 points on random cycles) on its floorplan database, and overflowed at global route | daf1545, run signoff; 360fc4f, run rtl-check | open |
| Scan and four-state reset | chains flush, no unknown control output | 8 chains of 1,026 and 1,027 flops flush on the routed database; no X after power-up, core or audio reset | daf1545, `make scan-shift`; 04c7a7a, `make reset-four-state` | met |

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
| `make route final gds` | detailed route, final database, build/flow/final.gds; `ROUTE_PASSES=N` stops the router after iteration N (64 by default) |
| `make route-more ROUTE_PASSES=2 ROUTE_MORE_PASSES=N`, `make violation-picture`, `make route-picture`, `make unit-area` | further router passes into a database of their own, the map of the router's violations, the layout picture, cell area by unit and arm |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run` and the project's own checks (OWN_CHECKS); at commit 831fa1c with `ROUTE_PASSES=2` it rebuilds the layout of run route, whose groute stage ran on 4 threads and its route on 11 (a run repeats exactly only at the same thread count) |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-shift`, `make reset-four-state`, `make clock-skew`, `make utilization`, `make antenna-strict`, `make final-rules`, `make final-floorplan` | the project's own checks; `make own-faults` runs their planted faults |
| `make ci` | everything that CI runs |

Stages rerun only when the content of their inputs changes. build/ may be a
link to a cache folder; nothing in it is committed.

The documents are in `doc/`: the specification (with the floorplan, the
derived outline and the RTL freeze), the interface specification, the
verification plan and the plan review table. Run records are in `runs/`,
with their table in runs/index.rst.
