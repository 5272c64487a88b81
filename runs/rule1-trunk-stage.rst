====================================
Rule 1: trunk nets drawn by the flow
====================================

Rule 1 stood at 4,611 trunk wire shapes on Metal2 and Metal3 in run
release-1.0 (ed01ba1). Four attempts had each steered the detailed router
differently, and none could work, because 79% of the shapes lie within 2 um
of a clock cell pin, where the router reaches Metal4 through a short jog
(runs/rule1-trunk-first.rst). The fifth attempt takes the trunk nets away
from the router. A new stage, trunk (flow/trunk_route.py), draws every trunk
net after global routing: a via stack on each clock cell pin, and Metal4 and
Metal5 wires on the grid of the trunk-open tracks. Specification 10.6
describes it. The wires are FIXED, and during detailed routing each trunk
shape on Metal4 and Metal5 carries an obstruction 0.21 um wider on each
side (flow/trunk_keepout.tcl), which comes out again after the router.

1. The router and FIXED wires
=============================

Before the stage was written, a small case settled how the detailed router
treats wiring drawn ahead of it. The flow scripts' gcd design was
synthesized to 267 cells of the kit, placed, given a clock tree of nine
buffers and routed globally, and its 9-pin clock net was drawn by script
with a stack at each pin and a Metal5 spine (121 shapes). Nothing of that
case is in the repository. The table below gives the results.

=======================================  ========================================  ====================
Case                                     Router                                    Drawn shapes kept
=======================================  ========================================  ====================
whole net drawn, ROUTED                  0 violations                              24 of 121
whole net drawn, FIXED                   0 violations                              121 of 121
stubs only, ROUTED                       stopped, DRT-0206 (connectivity)          n/a
net made special, guides kept            stopped, DRT-0218 (guide not connected)   n/a
FIXED net with obstructions over it      0 violations, no short reported           121 of 121
=======================================  ========================================  ====================

A FIXED wire is kept exactly, the router routes the other nets around it,
and an obstruction that overlaps it is not counted as a short. The other
nets kept exactly the minimum spacing, 0.215 um, from free obstructions,
and a Metal3 wire stood 0.275 um from the FIXED net although that net
carried a rule with twice the spacing, so the router does not apply a
FIXED net's rule to the nets it draws. That is why the stage writes the
keep-out obstructions. Whether a stub-only FIXED net is connected by the
router was not tested, because the stage draws whole nets.

2. Trunk nets alone
===================

The first form of the stage was run on the global-routed database of run
release-1.0 and read by the rule report, with no other net routed. Rule 1
read 0: 708 trunk nets, 26,778 trunk shapes on Metal4 and Metal5, no shape
off those layers, no pair below 0.42 um, none beside a reserved track. One
pin had no stack site in that form, the clock multiplexer's A0 (section 4).

3. Full detailed route
======================

Two forms of the stage were carried through the route stage on the
global-routed database of the working flow (the commit below with the
Metal1 wire estimate of runs/macro-output-load.rst), on 11 router threads.
The first form let the tree join a sink's stub on Metal4. It was not
committed. The second gives each sink an approach of at most ten Metal4
steps and a via to Metal5 as part of its stack, and the tree joins the sink
on Metal5 only (section 3.1).

The table below gives the stage and the route stage for both forms. The
trunk counts are the rule report's, first on the trunk stage's database and
then on the routed one.

===================================  ===================  ===================
Figure                               First form (r1)      Second form (r2)
===================================  ===================  ===================
trunk pins with a stack              4,014 of 4,014       4,014 of 4,014
pins beside another trunk stack      1 (mux A0)           1 (mux A0)
nets ripped up and routed again      21                   12
trunk stage time                     359 s                343 s
Metal4/Metal5 trunk shapes           26,705               34,552
router passes to 0 violations        5 (22,049 first)     7 (22,820 first)
route stage time                     2,020 s              2,072 s
trunk shapes off Metal4/Metal5       0                    0
pairs below 0.42 um                  6                    15
trunk shapes beside reserved track   0                    0
trunk nets over the antenna ratio    7                    0
rule 1                               6                    15
===================================  ===================  ===================

Run release-1.0 needed 7 router passes from 24,636 violations, and its
route stage took 2,188 s. Every pair below 0.42 um lies at the clock
multiplexer (section 4), between audio_clk and the leaf net on A1. The
trunk stage's database and the routed one read the same shape count and
the same pairs, so the router added nothing to the trunk nets and put no
other net within 0.42 um of them.

3.1 Antennas
------------

After the first form's route, check_antennas found 28 nets over the ratio,
five of them trunk nets, all at the Metal4 of a clock gate's CLK pin::

  Net: clknet_5_12__leaf_clock_tap_7_clk
    Pin:   u_nn_engine.parameter_gate.gate/CLK (sg13g2_slgcp_1)
    Layer: Metal4
      Partial area ratio:  198.89
      Cumulative area ratio:  200.27
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The check on the trunk stage's database alone, with no other net routed,
finds seven trunk nets. The tree had joined such a gate's stub on Metal4,
so a long Metal4 run hung on the gate until Metal5 was made. The eco stage
then legalized its new diodes with cells moved by up to 16.6 um, and the
router stopped with a segmentation fault after::

  Error: cfg_req_data[30] 1 pin not visited #guides = 5
  Error: checkConnectivity break, net cfg_req_data[30]

The second form takes the approach into the stack, and the check on its
trunk stage database finds no trunk net over the ratio. Its route left 18
signal nets over the ratio and no trunk net.

3.2 Eco stage
-------------

The eco stage with the second form stopped the same way as with the first,
so the diodes on trunk nets had not been the cause. A rerun of its first
round outside the flow listed every cell that legalization moved. Only
three moved, all antenna diodes placed at global route, one by 16.6 um
(ANTENNA_191), which took its pin off its net's guides::

  moved ANTENNA_191 sg13g2_antennanp 16620 (1920480 839160) -> (1925760 827820)
  moved ANTENNA_193 sg13g2_antennanp 8520 (1919520 831600) -> (1920480 839160)
  moved macro_diode_801 sg13g2_antennanp 5220 (513120 211680) -> (514560 207900)

Holding every placed cell FIRM instead let the new diodes take sites beside
flops and gates, and the fill stage's placement check failed on rule 2's
padding::

  [WARNING DPL-0011] Padding check failed (9).
  [ERROR DPL-0033] detailed placement checks failed.

The eco stage now holds only the diodes already placed FIRM while it
legalizes. In the rerun no cell placed before moved, and fill and the
placement check passed.

3.3 Sign-off routing check
--------------------------

The sign-off command's routing check on the final database of run trunk-r2
failed on three markers of the trunk wiring, which the rule report does not
look for, because they lie within one net or at the single spacing::

  fail rules/Metal_Spacing/Metal4: 2 ...: clknet_5_22_0_clock_tap_3_clk at 15.840 692.790 um,
       clknet_5_22_0_clock_tap_3_clk at 16.320 692.790 um
  fail rules/Metal_Spacing/Metal5: 1 ...: audio_clk and clknet_5_19__leaf_clock_tap_12_clk
       at 1984.080 252.420 um

In the first, the stub of a tap buffer's output and the stub of a dummy
load right above it stand on one Metal4 track, joined through Metal5, and
their Via4 pads lie 0.13 um apart. The halo of the stage keeps other nets
off the neighbouring nodes but allowed the net itself there (section 7
gives the cause as read in run trunk-r3). In the second,
the exit of the clock multiplexer's A0, which was placed with the crowded
rule, stood on the Metal5 track next to A1's exit, 0.19 um apart. Commit
55d069e draws a piece of wire across every gap under 0.21 um between two
pieces of one net on a track, and holds every exit's Metal5 node clear of
other nets, crowded or not. In run trunk-r3 the Metal5 marker is gone and
the Metal4 markers stay (section 7).

4. The clock multiplexer
========================

The clock multiplexer ``audio_clock_mux.mux`` (``sg13g2_mux2_2``) takes
audio_clk on A0 and a core tree leaf on A1, two trunk nets. Its A0 pin
(0.36 by 0.475 um) sits between the arms of A1, and the only Metal4 track
that can hold a Via1 pad inside A0 lies 0.48 um from the only one inside
A1's right arm, so the two stacks stand on neighbouring tracks, 0.28 um
apart. ``sg13g2_mux2_1`` has the same pins. The stage reports it::

  RULE 1 VIOLATION: stack closer than 0.42 um to another trunk stack: audio_clock_mux.mux/A0

Both stacks take upright Metal2 and Metal3 pads, so the pads keep the
single spacing. The rule report counts the Metal4 shapes of the pair. A
geometry that would pass was found by hand but not drawn: the A1 stack at
the lowest point of its arm with a stub that runs downward only, and the A0
stack at the highest point of its pin with a stub that runs upward only,
leaves 0.444 um corner to corner between the Metal4 pads.

That hand figure holds for the cell as drawn in its library. The
multiplexer is placed mirrored (MX), where A1's arm holds a Via1 pad only
0.555 um above the lowest one in A0, and the best pair on the tracks then
leaves 0.403 um. Run trunk-r4 draws the pair with one-sided stubs and A0
0.12 um off its track, 0.48 um apart (section 8).

5. Trunk pins
=============

Every trunk pin takes a stack and a reserved stub, so the count of trunk
pins sets how much of Metal4 the stage holds. The global-routed database
has 4,014 trunk pins on 708 nets, with the two clock ports besides. The
table below gives them by cell pin.

===========================  =====  ==============================================
Cell pin                     Pins   Role
===========================  =====  ==============================================
``sg13g2_slgcp_1/CLK``       2,121  clock gates, one for each group of up to five registers
``sg13g2_buf_8/A``           711    leaf and tap buffers
``sg13g2_buf_8/X``           700    their outputs where they drive buffers or gates
``sg13g2_inv_2/A``           294    dummy loads of the tree builder, output unconnected
``sg13g2_buf_2/A``           131    leaf buffers that drive registers
``sg13g2_inv_1/A``           29     dummy loads, output unconnected
``sg13g2_sdfrbpq_1/CLK``     12     registers on a net that also drives buffers
``sg13g2_buf_16/A``, ``/X``  10     hub and branch buffers
``sg13g2_inv_4/A``           3      dummy loads, output unconnected
``sg13g2_mux2_2``            3      the clock multiplexer (A0, A1, X)
===========================  =====  ==============================================

The clock gates follow the grouping of specification 10.6 and stay. The
326 inverters with no load are dummy loads that the tree builder adds to
balance its leaf nets (CTS-0207, up to 22 for one tap). Leaving them out would
take 8% of the trunk pins away, at a cost in balance that the skew of a
new clock tree would show. That was not tried in this run.

6. Sign-off of run trunk-r2
===========================

Run trunk-r2 is the flow at commit f2f9cde in the working build folder
(the stages up to the clock tree from the same commit's inputs, the groute
stage on with the trunk stage), followed by ``signoff run --record -j 8``
(about 100 minutes, while another flow run shared the machine) and the own checks. The
command's class lines are::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 19 s
  PASS  bench        15 of 15 items passed, 45 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  placement    3 of 3 items passed, 115 s
  PASS  antenna      1 of 1 items passed, 126 s
  PASS  grid         7 of 7 items passed, 140 s
  PASS  crossings    6 of 6 items passed, 177 s
  PASS  coverage     5 of 5 items passed, 187 s
  PASS  parasitics   3 of 3 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 256 s
  FAIL  electrical   19 of 20 items passed, 257 s
  PASS  corners      12 of 12 items passed, 264 s
  PASS  slack        39 of 39 items passed, 266 s
  PASS  exceptions   3 of 3 items passed, 432 s
  PASS  constrained  19 of 19 items passed, 433 s
  PASS  clocks       13 of 13 items passed, 433 s
  PASS  sdc          23 of 23 items passed, 434 s
  PASS  macros       15 of 15 items passed, 595 s
  PASS  power        4 of 4 items passed, 1035 s
  PASS  lvs          12 of 12 items passed, 1435 s
  PASS  ir           2 of 2 items passed, 1438 s
  FAIL  routing      5 of 7 items passed, 1834 s
  PASS  gatesim      22 of 22 items passed, 2370 s
  PASS  rtl          7 of 7 items passed, 2669 s
  PASS  mutants      2 of 2 items passed, 2763 s
  FAIL  drc          3 of 5 items passed, 5754 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL meersburg_se (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical failed only on the stale pending row of the capacitance miss.
The routing and DRC markers are those of section 3.3. The own checks passed
except the rule report (rule 1 at 15): floorplan, scan shift through all 8
chains, skew 0.487 ns at slow and 0.274 ns at fast, utilization 51.64%,
the four-state reset on the RTL, the synthesized and the routed netlist,
and the strict antenna deck (8 markers from 200 to 220, none above).
runs/signoff.csv holds this run's figures, setup slack +0.454 ns and hold
slack +0.028 ns among them. It is not yet the record of the final flow,
since commits 9e9134d and 55d069e change the groute and trunk stages.

7. Run trunk-r3
===============

Run trunk-r3 is the flow at commit 55d069e, with the SRAM output buffers of
commit 9e9134d, from the groute stage on in a build folder of its own (the
earlier stages from run trunk-r2's inputs), on 8 threads and the router on
11. It was read with the rule report and with ``signoff run --only
parasitics,electrical,routing``. The full sign-off was not run.

=====================================  ====================================
Figure                                 Run trunk-r3
=====================================  ====================================
trunk stage: pairs below 0.42 um       6, all at the clock multiplexer
trunk stage: gaps joined within nets   1
router passes to 0 violations          5
rule 1 on the final database           8: 6 pairs and 2 unrouted trunk nets
SRAM output headroom                   36.6% at the highest (40.55 fF)
electrical class                       19 of 19 items passed
parasitics class                       failed on the 2 unrouted trunk nets
routing class                          2 opens, 3 Metal4 spacing markers
=====================================  ====================================

The routing check still marks the two Via4 pads on one Metal4 track of
clknet_5_22_0_clock_tap_3_clk, now on both tracks, and a third pair of
audio_clk near the clock multiplexer::

  Metal Spacing/Metal4: audio_clk at 1984.320 250.530 um
  Metal Spacing/Metal4: clknet_5_22_0_clock_tap_3_clk at 15.840 692.790 um
  Metal Spacing/Metal4: clknet_5_22_0_clock_tap_3_clk at 16.320 692.790 um

The router's report gives each as a box 0.21 wide and 0.13 tall between
two Via4 pads on adjacent nodes of one Metal4 wire (15.735 to 15.945 um
across, 692.725 to 692.855 um up). The Metal4 pad of every Via4 is 0.21 um
wide and the wire 0.2 um, so two pads 0.13 um apart on one wire leave a
notch 5 nm deep and 0.13 um long beside the wire, which the notch rule
(M4.b, 0.21 um) forbids. Joining the gap with a 0.2 um wire, as commit
55d069e does, keeps the notch. A patch 0.21 um wide between such pads
would remove it. That was not tried.


The trunk stage's database and the routed one read 708 routed trunk nets.
After the eco stage two of them, clknet_5_25__leaf_clock_tap_7_clk and
clknet_5_23__leaf_clock_tap_7_clk, had no wire left, and the sign-off
command found no parasitics on them::

  fail slow_1p08V_125C: 2 of 53909 loaded nets have no or partial parasitics
       (unrouted or open?): clknet_5_25__leaf_clock_tap_7_clk, clknet_5_23__leaf_clock_tap_7_clk

The eco stage's second antenna round found 4 nets over the ratio, against
none of the trunk nets after the route stage. Its antenna repair destroys
the wire of every net that it gives a diode, so that the router routes it
again, and the router cannot route a trunk net, whose Metal4 and Metal5
are covered by its own keep-outs. Which nets the second round repaired was
not logged, so that the two trunk nets were among them is the likely cause,
not a shown one.

A first trial held the trunk nets special while the eco stage's antenna
repair ran, so that it would leave them alone. The repair then stopped the
run in the global router::

  antenna round 1
  Signal 11 received
   2# grt::GlobalRouter::mergeSegments(...)

The trial was not kept. Saving each trunk net's wire before the repair and
writing it back afterwards, with any diode that the repair gave a trunk
net taken out again, is the next step. It was not tried.

8. Run trunk-r4
===============

Run trunk-r4 is the flow at commit e38e37b, built from synthesis in an
empty build folder on a new machine, on 8 threads and the router on 11.
It carries three changes to the trunk and eco stages, one for each open
item of run trunk-r3.

* Via4 pads. Two Via4 on neighbouring nodes of one Metal4 wire get a
  Metal4 patch as wide as their pads (0.21 um) over the 0.13 um between
  them. The stage drew 3 patches, at the three places of the notch
  markers of run trunk-r3.
* The clock multiplexer. Its two stacks are drawn first, as a pair with
  one-sided stubs (section 4). The stage found no such pair on the tracks,
  the best leaving 0.403 um between the Metal4 pads, because the
  multiplexer is placed mirrored (MX) and A1's arm then holds a Via1 pad
  only 0.555 um above A0's lowest. It took A0 0.12 um off its track, at
  the left end of its pin::

    one-sided stack: audio_clock_mux.mux/A1 at (1984.320, 252.085), 0 nm off its track, with Via1_YY_s and Via3_YY, stub up
    one-sided stack: audio_clock_mux.mux/A0 at (1983.720, 251.530), -120 nm off its track, with Via1_YY_s and Via3_YY, stub down
    trunk pins: 4012, beside another trunk stack: 0, without a stack site: 0

  The Metal4 pads of the pair are 0.40 um apart across and 0.265 um
  apart upright, 0.48 um corner to corner. runs/trunk-r4-mux.png shows the
  multiplexer on the final database (``PICTURE_AREA="1980.5 248.5 1987.5
  255.5"`` to flow/picture.tcl, 7 by 7 um): A0's stub runs down from the
  left end of its pin, A1's up from the top of its right arm.
* Trunk wires in the eco stage. The trunk stage writes every trunk wire to
  a list beside its database, and after each round of the antenna repair
  the eco stage takes any diode off a trunk net and draws every trunk wire
  again from that list. The second round took the wires of the same two
  nets as in run trunk-r3, although it gave them no diode, so the diode
  was not the cause. Both were drawn again::

    antenna round 2
    [INFO GRT-0015] Inserted 8 diodes.
    diodes taken off trunk nets: 0
    trunk wire lost and drawn again: clknet_5_25__leaf_clock_tap_7_clk
    trunk wire lost and drawn again: clknet_5_23__leaf_clock_tap_7_clk
    trunk wires drawn again: 708, of them lost: 2

The rule report on the trunk stage's database, with only the trunk nets
routed, read rule 1 at 0, and on the final database as well::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      0 violations
         708 trunk nets, 708 routed, 34545 Metal4/Metal5 trunk shapes
         0 shapes off Metal4/Metal5, 0 pairs below 0.42 um, 0 unrouted
         0 trunk shapes below 0.42 um from a reserved track

The table below compares the runs.

=====================================  ================  ================
Figure                                 Run trunk-r3      Run trunk-r4
=====================================  ================  ================
trunk stage: pairs below 0.42 um       6                 0
trunk stage: patches between Via4      none              3
router violations, first pass          n/a               23,145
router passes to 0 violations          5                 5
eco stage: trunk wires lost            2, left open      2, drawn again
rule 1 on the final database           8                 0
routing and DRC markers (sign-off)     3 Metal4          0
electrical class                       19 of 19          19 of 19
setup slack, func, slow (ns)           n/a               +0.711
hold slack, fast (ns)                  n/a               +0.015
clock pin slew, typical (ps)           n/a               144
=====================================  ================  ================

The full sign-off ran on the final database with ``signoff run --record -j
8``, in 88 minutes, while the own checks and a CI run shared the machine.
It ended SIGNOFF PASS, and runs/signoff.csv now holds its figures::

  PASS  electrical   19 of 19 items passed, 203 s
  PASS  slack        39 of 39 items passed, 211 s
  PASS  clocks       13 of 13 items passed, 349 s
  PASS  routing      6 of 6 items passed, 900 s
  PASS  lvs          12 of 12 items passed, 1290 s
  PASS  ir           2 of 2 items passed, 1378 s
  PASS  gatesim      22 of 22 items passed, 1873 s
  PASS  drc          3 of 3 items passed, 5250 s
  SIGNOFF PASS meersburg_se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed on the same database: the rule
report (above), the floorplan check, scan shift through all 8 chains, the
four-state reset on the RTL, the synthesized and the routed netlist, skew
of 0.485 ns at slow and 0.272 ns at fast, utilization 51.64%, the strict
antenna deck with no marker at 200 or above, and the SRAM outputs, the
highest at 40.55 fF (36.6% below its limit). The clock pin slew rose from
131 ps in run trunk-r2 to 144.12 ps, 6 ps under the limit, at
``u_weight_path.g_macro[3].address_q_5_$_DFF_P_/CLK``. Read afterwards
with OpenSTA on the typical SPEF of the run, that pin's net is the output
of the clock gate ``u_weight_path.g_macro[3].address_gate.gate_1``
(``sg13g2_slgcp_1``), which drives five registers spread over 75 um::

  Pin capacitance: 0.013-0.016
  Wire capacitance: 0.019-0.019
  Total capacitance: 0.032-0.035

That is the load of about 35 fF at which specification 10.6 puts the gate
at the limit, and the net is not a trunk net, so the trunk stage did not
draw it. No change was made for it.

Commit 899cf3d, which follows run trunk-r4, changes only checks and
comments of the stage (doc/design_review.rst, rows T12 to T21). Rerun on
the same global-routed database it wrote the same wire list and keep-outs
byte for byte. Run trunk-r4 ran in the working build folder, each stage
from the content that commit e38e37b holds, and is not a release run.
Release 1.1 is still to be built from a clean checkout.

Two trials of the trunk stage came before the one above and were not
kept. The first took every cell with two trunk pins as a pair, so that
705 clock buffers (input and output) got one-sided stubs while the
multiplexer, with three trunk pins, got none. It was stopped after 40
minutes, since each pair's search read the Metal1 of every cell. The
second took inputs only and found no pair on the tracks at the
multiplexer, which led to the off-track stack.
