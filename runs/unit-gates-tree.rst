==========================================
Clock tree with unit gates, runs gate-tree
==========================================

The unit clock gates of specification section 12 put one new level between
the taps and the leaf trees. The clock tree stage (flow/cts.tcl) was
rewritten for them and judged after the tree and at global route, before
any detailed route, in six runs on 8 threads. Runs 1 to 5 used a
provisional RTL copy with the unit gates inserted and their enables tied
high, so that the tree could be built before the RTL landed. The last run,
gate-tree-real, used the committed RTL of commit 5c6de64 with the flow of
commit 7713171. Timing and slew come from the placement's wire estimates.

1. The stage
============

The stage finds the 22 unit gates and 2 open gates by name and stops if
core_clk drives anything else. Each gets a twin beside every tap that feeds
its registers, at most eight twins a tap. The fine gates are split by load,
at most 30 fF at the typical corner, with the wire estimated as 1.0 fF plus
0.26 fF per um of half perimeter. That envelope holds every one of the
2,113 fine gate nets on the typical SPEF of run release-1.1, whose median
net reads 0.18 fF per um. The tree builder then makes a tree below each
twin, and the stage adds buffers at the root of the shallow trees until
every core_clk sink stands at the same level, which a depth report checks.

2. Trials
=========

Each trial ended at the resize stage. The skew is over every core_clk
register and macro clock pin, slow and fast, and the slew is the worst
clock pin at typical.

=====  ===========  ============  ========  ==========================================
Run    Skew (ns)    Slew (ps)     Hold      Cause found, fix for the next run
=====  ===========  ============  ========  ==========================================
1      0.546/0.314  n/a           n/a       the taps' arrivals spread over 0.29 ns, and
                                            a twin drove its tree's root buffer 212 um
                                            away (0.32 ns); the notch branch is fed from
                                            the east branch, and each root stands beside
                                            its twin
2      0.356/0.214  423           n/a       the audio clock's gates were left unsplit;
                                            they are split by load like the others
3      0.356/0.214  346           n/a       weight3's SRAM clock gate stood 300 um from
                                            the macro's clock pin, 22 pins over 140 ps;
                                            every SRAM clock gate stands beside its pin
4      0.361/0.220  133.7         -0.002    one fast-corner hold endpoint, not pursued,
                                            since run 5 moved the test clock onto the
                                            top open gate (commit 77b7cd7)
5      0.393/0.229  148           n/a       with the test clock on the top open gate, a
                                            one-register gate stood 171 um from its
                                            register; every group is checked again after
                                            legalization and its gate moved to its centre
real   0.360/0.218  125.1         +0.015    see below
=====  ===========  ============  ========  ==========================================

The first trunk stage on run 5's tree did not end. Two leaf nets, of the
output filter and of the audio clock, whose drivers stood 4 um apart,
ripped each other up 209 times in nine minutes, and the stage was stopped.
Every node that a net has to take through another net now costs more from
then on (flow/trunk_route.py), and the stage then ended.

3. Run gate-tree-real
=====================

The tree has 69 unit twins and 8 open twins, 2,026 fine gate twins, 8 SRAM
clock gates beside their pins, 123 leaf buffers, 727 tree buffers, 128
padding buffers and 240 load cells. All 8,210 core_clk sinks are at level
7 below their tap. No clock pin is over 140 ps at typical (125.1 ps worst),
and every fine gate group reads at most 30.0 fF on the estimate. The start
utilization is 52.03%, and the cells fill 61.41% of the free area after the
resize stage (60.52% in release 1.1).

The table below gives the worst slacks after the resize stage.

======  ======  ==========  =========
Mode    Corner  Setup (ns)  Hold (ns)
======  ======  ==========  =========
func    slow    +0.154      +0.022
func    fast    +3.016      +0.015
shift   slow    +37.09      +0.022
shift   fast    +38.47      +0.016
======  ======  ==========  =========

The clock gating checks of the twins pass with +1.043 ns of setup at slow on
the farthest weight path twin (``u_weight_path.unit_gate.gate_tap0``, whose
clock comes 1.05 ns before the launching register's) and +0.604 ns of hold
at fast. The mean core_clk arrival in func is 1.815 ns at slow, 1.209 ns at
typical and 0.850 ns at fast. The worst func setup path at slow runs from
the configuration port's logic into a fine gate's enable.

Global route ended with no overflow, with setup at -0.020 ns and hold at
+0.021 ns. The trunk stage drew all 955 trunk nets in 383 s, and the rule
report on its database reads 0 for rules 1, 2 and 3 (37,438 trunk shapes).

4. Power estimate
=================

The sign-off power check cannot judge a database without routes ("extraction
found no routed net"), but its activity step writes the workload activity
of the netlist. flow/power_estimate.tcl reads that activity with the
placement's wire estimates at the typical corner. It reads 21.37 mW on
release 1.1's resized database, against the sign-off 21.02 mW on the routed
one, and 4.47 mW on gate-tree-real, against the 5.0 mW goal. Grouped by
``make power-groups``, the open-clock leaf trees draw 1.20 mW, the gated
registers 0.83 mW, the hub, branches and taps 0.60 mW, the fine gates 0.44
mW, the open registers 0.52 mW, the gated trees 0.39 mW, the twins 0.16 mW,
logic 0.26 mW and the macros 0.06 mW.

The open twins with one leaf each carry padding buffers that run in every
cycle, which is the first place to save power in the open trees.

5. Not checked
==============

No detailed route was made in these trials, so there is no extracted skew,
sign-off timing, clocks check or sign-off power figure from them. In mode
shift the audio-domain flops of the sample ports sit at level 10 against 7
for the core flops, and their shift-mode latency was not looked at. Eight
audio-domain sinks at level 7 were not looked into.
