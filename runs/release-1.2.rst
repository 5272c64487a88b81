===========================
Release 1.2 build and views
===========================

Run release-1.2 is ``make signoff`` at commit 136a697, from a fresh clone
laid beside the locked limits, with an empty build folder, with the stages
on 8 threads and the router on 11, followed by ``make handoff`` on its
final database. The stages' code is that of run gate-r3 (514eae0,
gate-route.rst section 4); commit 136a697 adds only the renewed
runs/signoff.csv and the removal of the ``power_mw`` row from
signoff/pending. The stage times were:

============  ======  ============  ======  ============  ======
Stage         s       Stage         s       Stage         s
============  ======  ============  ======  ============  ======
synth         83      repair        58      route         2,895
floorplan     8       detail        23      hold_extract  31
scan          2       cts           92      hold          881
pins          2       resize        152     eco           1,525
grid          6       groute        552     final         87
global        268     trunk         363     stream        12
stitch        1
============  ======  ============  ======  ============  ======

The stages took 7,041 s (117 minutes). By the clock, the sign-off command
then took 80 minutes (its last class, drc, ended at 4,800 s) and
the own checks 24 minutes, 3 hours 42 minutes for ``make signoff`` in all, and
``make handoff`` took 6 minutes 33 s. While the sign-off command ran, the layout
picture, the cell counts and the cell area by unit were read from the
run's databases on 4 threads beside it, and no other run shared the
machine after the stages had ended. A run of ``make ci`` in a clean clone
of commit fbe2e36 on 4 threads shared the machine from minute 15 to
minute 37 of the stages (the groute and trunk stages and the router's
first ten minutes).

An earlier build of the same commit, on the machine that ran gate-r3, ended
SIGNOFF PASS and HANDOFF PASS with the figures given below, and its final
database and synthesized netlist were byte for byte those of run gate-r3.
That machine was replaced before the record was committed, and its build
folder and log were lost with it, so this record, its picture and its
worst paths are those of the second build, made on the new machine. The
second build repeats the first in every figure given here.

1. Layout
=========

The router reached no violation after its ninth pass, with the same counts
as runs gate-r2 and gate-r3::

  [INFO DRT-0199]   Number of violations = 24165.
  [INFO DRT-0199]   Number of violations = 2271.
  [INFO DRT-0199]   Number of violations = 1781.
  [INFO DRT-0199]   Number of violations = 62.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The hold stage read hold at -0.081 ns and setup at +0.431 ns on its own
extraction, found 93 endpoints under its 0.05 ns margin and inserted 77
delay cells (``sg13g2_dlygate4sd3_1``, counted by name against the
routed database; the repair's own message reads "Inserted 7 hold
buffers", and why it counts fewer was not looked into). The legalizer moved one of them
177.7 um, as in gate-r3. The router then reached no violation in four
passes (639, 342, 323, 0). The eco stage repaired the antenna nets in two
rounds (20 nets with 26 diodes, then 3 with 4), drew all 955 trunk wires
again after each, lost none and kept the 2 diodes that trunk via stacks
land in::

  trunk wires drawn again: 955, of them lost: 0, diodes taken off: 0, diodes kept: 2
  [INFO ANT-0002] Found 0 net violations.

The final stage's timing on the flow's own extraction read hold +0.037 ns.
Its fanout report lists 14 pins over the Liberty limit of 8, because it
counts antenna diodes as loads: ``u_cfg_port.weight_load_data_18`` drives 8
diodes and 6 cells. The sign-off command counts diodes as capacitance and
not as fanout, and its electrical class passed with a worst fanout of 6.

``make cell-counts`` on the final database gave 55,994 cells without fill:
41,980 logic cells, 8,259 flops, 2,284 clock gates, 1,239 clock buffers,
633 delay cells, 1,591 antenna diodes and 8 macros, with 70,419 fill cells.
``make unit-area`` on the resized database gave a band density of 65.4%,
with the left region the highest at 67.7% (+2.3 points) and the lower
right the lowest at 59.4%. The stitch stage cut the 8,259 flops into
chains of 1,032 and 1,033.

The SHA-256 sums of the results, for a later rebuild to compare, are::

  a7dac099056242b81b5fdd647359f4c30873a52c58016d389d07d7da53c8dffd  synth.v
  332d434144567873beb1e52d2fa6c271591d25e5fb031d032045da673efaef92  final.odb

The layout picture is release-1.2.png (``make route-picture``).

2. Sign-off
===========

The sign-off command ended::

  SIGNOFF PASS meersburg_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 18 of 18 items against runs/signoff.csv (the
figures of run gate-r3), and its goals check 5 of 5, ``power_mw`` at
4.463 against 5.0. The lock class compared the project's copy of the
locked limits with the originals beside the clone and passed 3 of 3. The
worst slacks of its timing reports are given below, on extracted
parasitics with 5% OCV (report.json).

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      +0.388      +0.121
func   typical   +2.308      +0.075
func   fast      +3.017      +0.049
shift  slow      +2.669      +0.121
shift  typical   +5.171      +0.075
shift  fast      +6.508      +0.049
=====  ========  ==========  =========

The worst setup path runs inside the band analysis
(``u_band_analysis.cos_odd_3`` to ``product_odd_34``), and the worst hold
path ends at an SRAM data input at the fast corner
(``u_weight_path.g_macro[3].data_q_24`` to ``weight3.macro``, pin
A_DIN[56]). Both are copied from the command's reports in
release-1.2-paths.txt. The classes and their times were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  bench        15 of 15 items passed, 46 s
  PASS  placement    3 of 3 items passed, 47 s
  PASS  structure    6 of 6 items passed, 47 s
  PASS  antenna      1 of 1 items passed, 118 s
  PASS  grid         7 of 7 items passed, 133 s
  PASS  crossings    6 of 6 items passed, 173 s
  PASS  parasitics   3 of 3 items passed, 206 s
  PASS  electrical   19 of 19 items passed, 207 s
  PASS  corners      12 of 12 items passed, 211 s
  PASS  slack        39 of 39 items passed, 211 s
  PASS  coverage     5 of 5 items passed, 218 s
  PASS  macros       15 of 15 items passed, 271 s
  PASS  constrained  19 of 19 items passed, 340 s
  PASS  exceptions   3 of 3 items passed, 340 s
  PASS  clocks       13 of 13 items passed, 341 s
  PASS  sdc          23 of 23 items passed, 341 s
  PASS  routing      6 of 6 items passed, 1065 s
  PASS  power        4 of 4 items passed, 1182 s
  PASS  ir           2 of 2 items passed, 1334 s
  PASS  lvs          12 of 12 items passed, 1674 s
  PASS  equiv        6 of 6 items passed, 1767 s
  PASS  gatesim      22 of 22 items passed, 1845 s
  PASS  rtl          7 of 7 items passed, 1940 s
  PASS  mutants      2 of 2 items passed, 2149 s
  PASS  drc          3 of 3 items passed, 4800 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  PASS outline            6 corners, box 2830.08 x 1047.06, notch 799.68 x 400.68 at x 2030.40
  PASS core               inset 3.84 / 3.78, L core, 367 rows, 0 off the 0.48 x 3.78 grid or outside the L
  PASS macro_rows         top history 10.00 weight0 10.00 weight1 96.00 weight2, bottom weight3 10.00 state 10.00 weight4, notch weight5
  PASS orientation        top row R0, bottom row and notch MX
  PASS macro_edges        every macro within 1.89 of its core edge
  PASS keep_outs          4.80 x 7.56 around 8 macros, blocked, no cells inside
  PASS gaps               5 gaps (history-weight0 10.00, state-weight4 10.00, weight0-weight1 10.00, weight1-weight2 96.00, weight3-state 10.00), blocked, no cells inside
  PASS slivers            12 under 20 um, blocked, no cells inside
  PASS pin_edges          90 in the top portal (1831.04 to 1927.04), 36 on the notch edge above 197.01
  PASS pin_layers         top Metal4, notch Metal3, audio_clk Metal5, supply TopMetal1
  PASS route_layers       54653 routed signal nets on Metal1 to Metal5, nothing on TopMetal2
  PASS scan_chains        8 chains of 1032 and 1033, 8259 of 8259 scan flops on them, as listed
  PASS utilization        start 52.03% (target 52%, 51.5 to 52.5), placed 62.53%, free area 1635239 um2

The notes that the command printed under its classes say what it left
out: mode shift was not searched for crossings; the equivalence and RTL
comparisons hold scan_en and test_mode at 0 and leave the scan outputs
out; 527 of 26,965 compare points of the RTL comparison rest on 20,000
random cycles and are not proved; the power figure has no glitch power;
the SRAMs are black boxes in LVS; and DRC did not check density.

Static IR drop is 0.043% (0.518 mV) on VSS and 0.041% on VDD. The worst
clock pin slew is 118.75 ps at typical (``u_coef_unit.h_ring[23]_12``),
31 ps under the limit. The electrical class's worst capacitance is
``weight0.macro/A_DOUT[1]`` at 36.54 fF at slow. LVS compared 126,413
instances, 54,895 nets and 128 ports, and the routing class found no
open, short or violation on 54,653 nets. Coverage reached 99.881% of lines
and 99.642% of branches, the mutants check caught 28 of 30 (18 of 20
control mutants), gate-level simulation passed 22 of 22, and the bench 15
of 15 with a network pass of 1,856 cycles, a ramp start of 4,014 and a
sample latency of 36.

3. Own checks
=============

The project's own checks gave::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      0 violations
         955 trunk nets, 955 routed, 37438 Metal4/Metal5 trunk shapes
         0 shapes off Metal4/Metal5, 0 pairs below 0.42 um, 0 unrouted
         0 trunk shapes below 0.42 um from a reserved track
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
         420 reserved track pieces, 70191 Metal5 shapes checked
  RULES PASS
  PASS scan_chains        8 chains of 1032 and 1033, 8259 of 8259 scan flops on them, as listed
  PASS utilization        start 52.03% (target 52%, 51.5 to 52.5), placed 62.53%, free area 1635239 um2
  FLOORPLAN PASS
  SCAN SHIFT PASS: 8 chains, 8259 flops, 107445 scan_out bits and 107367 flop states compared
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  slow   8210 registers, 8 macros, latency 1.662 to 2.036 ns, skew 0.374 ns
  fast   8210 registers, 8 macros, latency 0.757 to 0.964 ns, skew 0.206 ns
  CLOCK SKEW PASS: 0.374 ns at slow, 0.206 ns at fast, limit 0.6 ns
  UTILIZATION PASS: start 52.03% (target 52%, 51.5 to 52.5), placed 55.23%, free area 1635239 um2
  0 markers from 200 to 220 stand as notes
  ANTENNA PASS
  weight0.macro/A_DOUT[1]               37.46      64.00     41.5%
  pins: 432, below the 15% headroom: 0, unread: 0
  MACRO LOAD PASS
  POWER GROUPS PASS: 126413 instances grouped

The floorplan check's placed utilization counts the final database's
cells, the utilization check's the placed database's. The three
four-state lines are the RTL, the synthesized netlist and the routed
netlist, in that order. The strict antenna deck took 1,092 s and found no
marker on any rule. The SRAM output with the least headroom,
weight0.macro/A_DOUT[1], is the one at which the sign-off electrical
class reads its worst capacitance, 36.54 fF at slow against the own
check's 37.46 fF on the same SPEF; the 0.92 fF between them was not looked
into. The power groups are in section 5.

4. Hand-off views
=================

``make handoff`` ran after ``make signoff`` on the same build folder and
read every view back::

  gds            PASS  meersburg_se.gds: top cell meersburg_se, 327 cells, extent 0.00 0.00 2830.08 1047.06 um
  lef            PASS  meersburg_se.lef: block 2830.08 x 1047.06 um, 128 pins, 841 obstruction shapes
  liberty slow   PASS  meersburg_se_slow.lib: 122 setup and 120 hold endpoints on a chip around the block
  liberty fast   PASS  meersburg_se_fast.lib: 122 setup and 120 hold endpoints on a chip around the block
  netlist pwr    PASS  meersburg_se_pwr.v: 126413 instances, supply ports VDD and VSS, every instance on both
  netlist        PASS  meersburg_se.v: 126413 instances, 126 ports, linked against the kit's views
  spef slow      PASS  meersburg_se_slow.spef read at corner slow
  spef fast      PASS  meersburg_se_fast.spef read at corner fast
  sdc func       PASS  meersburg_se_func.sdc: clocks audio_clk, core_clk, worst setup 0.386 ns (slow), worst hold 0.020 ns (fast)
  sdc shift      PASS  meersburg_se_shift.sdc: clocks core_clk, worst setup 3.172 ns (slow), worst hold 0.020 ns (fast)
  report timing  PASS  timing_flow.txt: first path 4.318 slack (MET)
  report rules   PASS  rules.txt: 4 rules, RULES PASS
  report signoff PASS  signoff/: verdict PASS, static IR drop 0.04%
  parasitics     PASS  SDC and models written on the extracted SPEF
  HANDOFF PASS: 14 views read back

The slacks on the SDC lines are the read-back's own timing of the netlist
on the hand-off SPEF, not the sign-off command's. Each timing model was
written in a session that loaded only its own corner. The tables of the
integration notes (section 12) are the output of ``make handoff-summary``
on these views.

5. Power by clock tree level
============================

``make power-groups``, one of the own checks, grouped the sign-off power
check's instance table of this run by the level of each cell in the clock
network of its final database. The table below is its output, rounded,
beside release 1.1's (release-1.1.rst section 5, whose groups did not yet
split the open and the gated clock).

==================================  =========  ==========  ==================
Group                               Cells      Power (mW)  Release 1.1 (mW)
==================================  =========  ==========  ==================
Hub, branches and taps              21         0.595       0.467
Unit and open gates                 77         0.159       0.000
Leaf trees, open clock              118        1.207       13.503 (all leaf
Leaf trees, gated clock             1,088      0.381       trees)
Fine gates, open clock              124        0.218       3.748 (all fine
Fine gates, gated clock             2,075      0.214       gates)
Registers, open clock               108        0.525       2.193
Registers, gated clock              8,102      0.831       0.763
Audio clock tree and registers      70         0.005       0.005
Logic and other cells               114,622    0.264       0.272
Macros                              8          0.065       0.065
Total                               126,413    4.463       21.016
==================================  =========  ==========  ==================

The power check gave 4.463 mW in all: 2.776 mW of clock power, 2.965 mW
internal, 1.483 mW switching and 0.015 mW leakage. The open-clock leaf
trees, with the padding buffers that keep every sink at the same depth
(specification 12.4), are now the largest group.

6. Not checked
==============

The items that the sign-off command's notes leave out are listed in
section 2. Review weakness T16 (an antenna diode on a leaf clock net would
make that net a trunk net in the rule report) is open; the rule report
found 955 trunk nets, the same number as the trunk stage, so no diode made
a net a trunk net in this run. The 177.7 um move of one hold cell was not
looked into.
