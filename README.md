# Meersburg-SE

Meersburg-SE is the warped-filterbank neural noise suppressor of a hearing-aid
SoC. It takes 16-bit microphone samples at 32 kHz, runs them through a warped
delay line of 32 allpass sections and filters them with a 33-tap warped FIR.
Once every hop of 16 samples, band powers from a cosine transform of the delay
line feed a 64-unit GRU and a dense layer on 16 INT8 lanes, whose 32 band
log-gains become minimum-phase taps by a cepstral recursion. The block is one
flat level, `meersburg_se`, in IHP SG13G2 at 115.2 MHz, with eight SRAM macros
on an L-shaped outline.

![routed layout of the ECO database, run hop-mend](runs/hop-mend.png)

The picture shows the routed ECO database of run hop-mend (commit 928dea3),
drawn by flow/picture.tcl as `make eco-route-picture` does: the Metal5
straps over every rail and the TopMetal1 straps of the power grid cover the
cells, and the eight SRAM macros stand on the edges of the L with their
pins facing the band of logic between them. The 32 cells of release 1.3's
disabled-hop change are shown on the placement in
runs/release-1.3-eco-cells.png, and the placement with the flops coloured
by unit is runs/floorplan-r2-units.png.

## Status

The block is **not signed off**. The requirements size it at about 32,000
standard cells and eight SRAM macros as placed, and the ECO database holds
56,021 standard cells without fill, 75% above that figure. The miss stands
in `signoff/pending` as `cell_count`. The sign-off command's own size check
reads the locked `cells = 32000` as the planned size and allows 1.5 times
it in the synthesized netlist, buffers and ties aside, so it passes with
42,588 logic cells against at most 48,000 and does not show the miss.

Main is release 1.3 (commit 9b0b5f8, doc/release.rst) with two hop
sequencing mends in the same ECO on release 1.2's routed database
(specification sections 3.3, 4.1, 8 and 13):

- STATUS bit BUSY and the WEIGHT_LOAD check fall when the hop's
  coefficient unit has finished, so a weight reload after ENABLE is cleared
  is accepted from cycle 3,978 after cycle 0 of the hop's last sample,
  whether samples flow or not. Before, BUSY held until the tap load, which waits for the
  next sample, and stayed 1 while the audio was stopped.
- `c_place` resets to 32, where every hop leaves it, so the first enabled
  hop after a core reset gives ramp_cycles 4,014 like every other. Before,
  it gave 4,013.

The ECO stage adds 35 cells and routes 73 nets with changed pins and their
neighbours, with no release 1.2 cell removed, moved or resized and no port,
pin or clock tree change. Run hop-mend (runs/hop-mend.rst) laid it out and
signed both databases off again:

| Configuration | Database | Result in run hop-mend |
|---|---|---|
| `signoff/meersburg_se.toml` | release 1.2's final database, rebuilt byte for byte (sha256 332d4341) | SIGNOFF PASS, 30 classes, record 18 of 18, goals 5 of 5 (`make signoff` at b044391) |
| `signoff/meersburg_se_eco1.toml` | the ECO database (sha256 1cfcf159) | SIGNOFF PASS, 31 classes (frozen among them), record 18 of 18, goals 9 of 9 (`signoff run` at 928dea3) |

A `make signoff` and `make handoff` from a fresh clone of a25226b beside
the locked limits, with an empty build folder, repeated it: both final
databases byte for byte (332d4341 and 1cfcf159), SIGNOFF PASS on both
configurations, every own check passing and 14 hand-off views read back
(runs/hop-mend.rst, section 7).

Release 1.3 (commit 9b0b5f8, run release-1.3), release 1.2 (commit
136a697, run release-1.2) and release 1.1 (commit 066fc11, run
release-1.1) stay buildable from their commits. They were signed off
against the locked limits of their time, which planned 64,000 cells and so
did not judge the required size. `make signoff` still builds and signs off
release 1.2's database before the ECO runs on it.

| Open item | Figure | Cause |
|---|---|---|
| Size (`cell_count` in `signoff/pending`) | 56,021 standard cells as placed on the ECO database against about 32,000 | the specified datapath synthesizes to 42,588 logic cells (16 MAC lanes, the coefficient unit's 33-value rings behind 33:1 read multiplexers, the band analysis and the delay line's 33:1 tap read port), and clock gating, hold and antenna repair add the rest (runs/lanes.rst) |
| Release 1.3 verification limits (doc/verification.rst section 7.10) | the trace comparison's windows come from release 1.3's own load events; the activity check does not measure a disabled hop, and lockstep leaves out the disabled hops of the parameters and sampling_point runs | listed in the verification plan |
| Review weakness T16 (doc/design_review.rst) | none seen in run hop-mend: the rule report on the ECO database counts 955 trunk nets, as many as the trunk stage draws | an antenna diode on a leaf clock net would make it a trunk net in the rule report; the fix would rebuild the clock tree stage |
| Hold stage move | one delay cell moved 177.7 um by the legalizer in release 1.2's hold stage (runs/gate-route.rst, section 3) | not looked into; hold and routing pass with it, and the ECO moves no cell |
| Four mutant survivors | 28 of 30 caught (bar 26), 18 of 20 control (bar 14), on release 1.2 and on the patched RTL | two reach no port within the specification, two only hold a unit gate open and are caught by `make activity`; each is a row of `signoff/pending` |
| Model BUSY timing | the reference model times BUSY by samples, so it holds BUSY until the next sample, where the block clears it up to about 400 cycles later or with no next sample | the bench reads BUSY only where the engine is known to be idle, and `make eco-hop-faults` checks the block's rule |

What the sign-off command's own notes say it leaves out (mode shift in the
crossings search, scan outputs and unproved compare points in the RTL
comparison, glitch power, density in DRC) is listed in runs/hop-mend.rst,
section 4.

The table below gives the targets of the specification against the
measured results of run hop-mend, with the commit and run that each
figure comes from. Every figure is that of the ECO database and its
sign-off run on `signoff/meersburg_se_eco1.toml` at 928dea3 unless the row
says otherwise.

| Target | Specification | Measured | Source (commit, run) | State |
|---|---|---|---|---|
| Size | about 32,000 standard cells and eight SRAM macros as placed | 56,021 standard cells without fill on the ECO database: 42,015 logic, 8,259 flops, 2,284 clock gates, 1,239 clock buffers, 633 delay cells, 1,591 antenna diodes, and 8 macros; 42,588 logic cells in the patched synthesis, buffers and ties aside | 928dea3, run hop-mend, `make eco-cell-counts` and the size check | **missed**, 75% above (`cell_count` in `signoff/pending`) |
| Weight reload with the audio stopped | BUSY falls and a WEIGHT_LOAD is accepted within a bounded time once ENABLE is clear, whether samples flow or not | BUSY 0 from cycle 4,000 after the hop's last sample with the audio reset held from cycle 334 or the stream stopped; the WEIGHT_LOAD answered OK (release 1.2's and 1.3's RTL: BUSY 1 for 200,000 cycles, code 5) | 928dea3, `make eco-hop-faults`, 5 of 5 | met |
| Ramp figure of every hop | the same ramp_cycles on every enabled hop | 4,014 on every hop, the first after each core reset included; 3,790 at release shift 0, 3,715 at 24 lanes (before: 4,013, 3,789 and 3,714 on the first hop) | 928dea3, `make eco-hop-faults` | met |
| Disabled hop | a hop whose sampling point finds ENABLE clear loads the unit impulse; y = x after the ramp | bench runs disabled_hop and sampling_point pass on RTL, on the patched synthesis and on the ECO database | 928dea3, run hop-mend (bench and gatesim) | met |
| ECO size | cells_added at most 37, nets_rerouted at most 109, cells_removed and cells_moved 0 | 35 added, 94 rerouted, 0 removed, 0 moved, 0 resized; ports, pins, pin order, outline, placement, clock tree and TopMetal1 unchanged (frozen 7 of 7) | 928dea3, run hop-mend | met |
| Core clock | 115.2 MHz (8.68 ns), slow corner, 5% OCV, 0.26 ns uncertainty | +0.387 ns in func at slow; all 39 slack items pass | 928dea3, run hop-mend | met |
| Hold | met at every corner in both modes | +0.048 ns worst (fast corner, func and shift); +0.120 ns at slow, +0.075 ns at typical | 928dea3, run hop-mend | met |
| Port budgets | configuration 4.3 / 3.9 ns, samples 195 / 170 ns, scan 10 ns | met (slack items of both modes) | 928dea3, run hop-mend | met |
| Power | at most 5.0 mW in the workload run (goal `power_mw`) | 4.463 mW: clock 2.777, internal 2.965, switching 1.483, leakage 0.015 | 928dea3, run hop-mend | met |
| Network pass | at most 3,600 cycles | 1,856 cycles | 928dea3, run hop-mend (bench run workload) | met |
| Ramp start | at most 7,200 cycles | 4,014 cycles | 928dea3, run hop-mend (bench run workload) | met |
| Sample latency | at most 44 core cycles | 36 cycles | 928dea3, run hop-mend (bench run workload) | met |
| Start utilization | 52% over the L (band 51.5% to 52.5%) | 52.03% on the scan netlist (850,832 um2 of 1,635,239 um2); 55.23% on the placed database, 62.55% on the ECO database | 928dea3, run hop-mend, `make utilization eco-utilization` | met |
| Region density | no region more than 5 points above the band | +2.3 points at most (left region 67.7% against 65.4% over the band) on release 1.2's resized database, which the ECO leaves as it is | 136a697, run release-1.2, `make unit-area` | met |
| Routing | no violation | ECO router: 0 after 4 passes; sign-off routing check: 6 of 6 items, 0 opens, 0 shorts, 0 violations on 54,688 nets | 928dea3, run hop-mend | met |
| Rule 1, clock trunks on Metal4 and Metal5 | 0 violations | 0: 955 trunk nets, 37,438 trunk shapes, none off Metal4 and Metal5, no pair below 0.42 um | 928dea3, run hop-mend, `make eco-final-rules` | met |
| Rule 2, one-site padding | 0 violations | 0 | 928dea3, run hop-mend, `make eco-final-rules` | met |
| Rule 3, reserved Metal5 tracks | 0 violations | 0 | 928dea3, run hop-mend, `make eco-final-rules` | met |
| Skew | at most 0.6 ns | 0.374 ns slow, 0.206 ns fast over every core_clk register and macro clock pin on the extracted ECO database | 928dea3, run hop-mend, `make eco-clock-skew` | met |
| Clock pin slew | at most 150 ps at typical, 10 ps to spare | 120.64 ps worst (clocks check, `u_coef_unit.h_ring[23]_12`) | 928dea3, run hop-mend | met, 29 ps margin |
| Static IR drop | 2% per rail | 0.043% on VSS (0.518 mV), 0.041% on VDD | 928dea3, run hop-mend | met |
| Antenna | no violation | router's rules and sign-off: 0 nets; strict deck: no marker at 200 or above | 928dea3, run hop-mend, `make eco-antenna-strict` | met |
| Electrical | slew, capacitance and fanout within the limits | 19 of 19 items, no pin over a limit, worst fanout 6 | 928dea3, run hop-mend | met |
| SRAM output headroom | 15% below each limit | every output at least 41.5% below its limit, the highest weight0.macro/A_DOUT[1] at 37.46 fF on the slow SPEF | 928dea3, run hop-mend, `make eco-macro-output-load` | met |
| DRC, LVS | clean, no waiver | DRC: no marker (density not checked by the command); LVS: clean, 126,440 instances | 928dea3, run hop-mend | met |
| Testbench | every run passes | 16 of 16 bench items (12 runs); the unit benches, the directed hop tests and the probe of the core's sample strobes pass in `make ci` | 928dea3, run hop-mend; `make ci` at 928dea3 | met |
| Against release 1.2 | every port equal in every core cycle outside the disabled hops' windows; SRAM pins equal in every cycle, the hop slot too but for the one-cycle late step of the first hop after each core reset | trace comparison on 15 runs, lockstep on 4 runs and activity pass, and each fails on its planted faults; the six bad inputs of `make eco-verify-faults` are caught | 928dea3, `make ci` in a clean clone (22 and 13 passed) | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | 928dea3, run hop-mend | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30 caught, 18 of 20 control mutants | 928dea3, run hop-mend | met; the survivors are explained in `signoff/pending` |
| Gate-level simulation, equivalence, crossings, RTL against netlist | every check passes | 24 of 24 gatesim items; equiv, crossings and the RTL comparison against the patched RTL pass on the ECO layout | 928dea3, run hop-mend | met |
| Scan and four-state reset | chains flush, no unknown control output | 8 chains, 8,259 flops flush on the ECO database; no X after power-up, core or audio reset, on the patched RTL, the patched synthesis and the routed ECO netlist | 928dea3, run hop-mend, `make eco-scan-shift eco-reset-four-state eco-reset-four-state-netlist eco-reset-four-state-routed` | met |
| Floorplan | outline, macros, pins, keep-outs, layers, chains | every line passes on the ECO database | 928dea3, run hop-mend, `make eco-final-floorplan` | met |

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

The test command, which `.ci/run` calls, is `make ci`. It runs release
1.2's checks (scripts/ci.sh) and, beside them, release 1.3's (eco/ci.sh:
the patched tree, model, cases and unit benches, `signoff run
signoff/meersburg_se_eco1.toml --only lock,design,bench,coverage,mutants`,
the directed hop tests, the trace comparison against release 1.2 with its
faults, the bad inputs of `make eco-verify-faults`, lockstep, activity and
the patched synthesis), and prints each one's count. Release
1.2's part runs the model's self-test, the unit benches, three testbench runs with the
core's sample strobes probed (tb/probe.sh, which the sign-off bench cannot
do, because it keeps the bench outside the design), `signoff run
signoff/meersburg_se.toml --only lock,design,bench,coverage,mutants`, the
unit clock gate checks with their planted faults, the flow through
placement, `signoff run --early` on the placed database, and the floorplan
and rule checks with their planted faults. It closes with a line 'N passed,
N failed'. In a clean clone with an empty HOME it passed at 928dea3 on 4
threads (CI_JOBS=4 FLOW_THREADS=4 ECO_CI_JOBS=3) in 14.6 minutes while the
ECO's sign-off run of run hop-mend shared the machine, with 22 and 13 steps
passed and none failed, and at b044391 in 24.4 minutes beside both sign-off
runs. On an idle machine with the default thread counts it took 16.2
minutes at a849ddf (22 and 12 passed). The 20-minute aim is met on 8
threads and missed on 4 threads with the machine fully shared.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, build/flow/synth.v |
| `make place` | placed database, build/flow/8_place.odb |
| `make cts resize groute` | clock tree, repair after the tree, global route |
| `make trunk` | the trunk stage: every trunk net drawn on Metal4 and Metal5 with a via stack on each clock cell pin, FIXED, with the keep-outs that the route and eco stages use and the list of wires that the eco stage draws again after its antenna repair (specification 10.6, runs/rule1-trunk-stage.rst) |
| `make route hold eco final gds` | detailed route on `ROUTE_THREADS` threads (11), hold repair on the routed database's own extraction with the new cells routed (flow/hold.tcl), antenna repair on the routed database, final database, build/flow/final.gds; `ROUTE_PASSES=N` stops the router after iteration N (64 by default) |
| `make route-more ROUTE_PASSES=2 ROUTE_MORE_PASSES=N`, `make violation-picture`, `make route-picture`, `make unit-area` | further router passes into a database of their own, the map of the router's violations, the layout picture, cell area by unit and density by region of the band |
| `make signoff` | the whole level from a clean checkout to GDS, then `signoff run` and the project's own checks (OWN_CHECKS); the stages run on `FLOW_THREADS` threads (8) and the router on `ROUTE_THREADS` (11), and a run repeats exactly only at the same thread counts |
| `make handoff` | the hand-off views (GDS, LEF abstract, Liberty at slow and fast, netlists, SPEF, SDC by mode, reports) in build/handoff, read back by `make handoff-check`; from release 1.3 they are the ECO database's and its sign-off run's (`HANDOFF_DB=build/flow/final.odb HANDOFF_GDS=build/flow/final.gds HANDOFF_SIGNOFF=build/signoff/meersburg_se` gives release 1.2's); doc/integration.rst describes them. In run hop-mend all 14 views of the ECO database read back (runs/hop-mend.rst); `make handoff-summary` prints the timing models' tables of the integration notes (section 12) |
| `make trunk-first`, `make trunk-lift` | the trials of rule 1 on the global-routed database (runs/rule1-trunk-first.rst); nothing in the flow reads them |
| `make bench` | `signoff run --only lock,design,bench` |
| `make scan-shift`, `make reset-four-state`, `make reset-four-state-netlist`, `make reset-four-state-routed`, `make clock-skew`, `make utilization`, `make antenna-strict`, `make macro-output-load`, `make final-rules`, `make final-floorplan`, `make power-groups` | the project's own checks; `make own-faults` runs their planted faults |
| `make trace-compare`, `make lockstep`, `make activity` | the unit clock gate checks (doc/verification.rst, section 4.1); `make gating-faults` runs their planted faults, and `make trace-reference` writes the release 1.1 traces in tests/cases/release-1.1 from the RTL of commit 066fc11 |
| `make cell-counts` | cells of the final database by kind, fill left out |
| `make eco-tree`, `make eco-synth` | release 1.3's patched copy of the tree in build/eco/tree (eco/rtl.patch, model.patch, bench.patch, generator.patch) and its synthesis, build/eco/synth.v |
| `make eco eco-gds` | the ECO stage (eco/eco1.tcl) on release 1.2's final database, on `ECO_THREADS` threads (8): build/eco/final.odb, its extraction and timing report, and build/eco/final.gds |
| `make eco-signoff` | `signoff run signoff/meersburg_se_eco1.toml`; `make signoff` also builds the ECO database and runs this beside release 1.2's sign-off run, then both releases' own checks |
| `make eco-verify` | release 1.3's model self-test, cases, unit benches, directed hop tests, bench, trace comparison against release 1.2 with its faults, lockstep and activity (eco/verify.mk, doc/verification.rst section 7) |
| `make eco-hop-faults` | the directed tests of the weight reload with the audio stopped and of the ramp figure after a core reset (eco/tb/hop_faults.sh) on the patched RTL |
| `make eco-verify-faults` | the six bad inputs of doc/verification.rst section 7.9 (release 1.2's model and RTL against release 1.3's self-test, benches and directed hop tests, the impulse as word 0 only, swapped race outputs), each of which must fail |
| `make eco-own-checks` | the project's own checks on the ECO database and its sign-off outputs (eco/checks.mk); `make eco-own-faults` plants the fault of its one new check |
| `make eco-picture`, `make eco-route-picture` | the ECO cells highlighted on the placement, and the routed ECO layout |
| `make ci` | everything that CI runs |

Stages rerun only when the content of their inputs changes. build/ may be a
link to a cache folder; nothing in it is committed. In run hop-mend
release 1.2's stages from synthesis to the GDS took 43 minutes on an idle
machine (the router on 11 threads, the rest on 8), the ECO stage 12
minutes, release 1.2's sign-off run 55 minutes and the ECO's 41 minutes
with the other beside it, and `make handoff` 5 minutes
(runs/hop-mend.rst). In run release-1.3 the same stages took 111 minutes
and `make signoff` 4 hours 29 minutes in all.

The documents are in `doc/`: the specification (with floorplan revision 2,
its derivation and the RTL freeze), the interface specification, the
verification plan, the plan review table, the integration notes for the
chip team and the release notes. Run records are in `runs/`, with their table in runs/index.rst.
