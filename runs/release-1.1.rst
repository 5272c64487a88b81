===========================
Release 1.1 build and views
===========================

Run release-1.1 is ``make signoff`` at commit 066fc11, from a fresh clone
with an empty build folder, with the stages on 8 threads and the router on
11, followed by ``make handoff`` on its final database. The stages' code is
that of run trunk-r4 (e38e37b, rule1-trunk-stage.rst section 8) with the
checks and comments of the commits after it, which change no drawn shape.
The stage times were:

============  ======  ============  ======  ============  ======
Stage         s       Stage         s       Stage         s
============  ======  ============  ======  ============  ======
synth         84      stitch        3       trunk         319
floorplan     8       repair        55      route         2,368
scan          3       detail        28      eco           2,016
pins          2       cts           88      final         71
grid          5       resize        135     stream        8
global        297     groute        478
============  ======  ============  ======  ============  ======

The stages took 5,968 s (99.5 minutes). By the clock, the sign-off command
then took 98 minutes (its last class, drc, ended at 5,863 s) and the own
checks 36 minutes, 3 hours 53 minutes for ``make signoff`` in all, and
``make handoff`` took 5 minutes 44 s. The run had the machine to itself,
apart from a few short reads of its final database (the layout picture,
the pin table and cell counts) and the hand-off views of run trunk-r4's
final database, which is the same database, built once into a folder of
their own (section 4).

1. Layout
=========

The run repeats run trunk-r4. The synthesized netlist, the trunk stage's
wire list and keep-outs and the final database are byte for byte those of
run trunk-r4. The GDS has the same records, and only the time stamps of
its 327 library and structure headers differ. The router
reached no violation after its fifth pass::

  [INFO DRT-0199]   Number of violations = 23145.
  [INFO DRT-0199]   Number of violations = 2159.
  [INFO DRT-0199]   Number of violations = 1596.
  [INFO DRT-0199]   Number of violations = 28.
  [INFO DRT-0199]   Number of violations = 0.

The eco stage repaired the antenna nets in two rounds (21 nets with 29
diodes, then 4 nets with 8), drew every trunk wire again after each, and
found the wires of the same two nets as in run trunk-r4 lost in the second
round, with no diode taken off a trunk net::

  trunk wire lost and drawn again: clknet_5_25__leaf_clock_tap_7_clk
  trunk wire lost and drawn again: clknet_5_23__leaf_clock_tap_7_clk
  trunk wires drawn again: 708, of them lost: 2, diodes taken off: 0
  [INFO ANT-0002] Found 0 net violations.

``make cell-counts`` on the final database gave 55,334 cells without fill:
41,726 logic cells, 8,198 flops, 2,121 clock gates, 1,173 clock buffers,
529 delay cells, 1,579 antenna diodes and 8 macros, with 71,340 fill cells.

2. Sign-off
===========

The sign-off command ended::

  SIGNOFF PASS meersburg_se: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its record check passed 18 of 18 items against runs/signoff.csv, and every
figure of its report equals that of run trunk-r4 except the simulator's own
run time. The worst slacks of its timing reports are given below, on
extracted parasitics with 5% OCV (report.json).

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      +0.711      +0.098
func   typical   +2.500      +0.065
func   fast      +3.119      +0.015
shift  slow      +3.596      +0.098
shift  typical   +5.627      +0.065
shift  fast      +6.799      +0.015
=====  ========  ==========  =========

The worst setup path runs inside the warped FIR's tap register chain
(``u_warp_fir.tap_641`` to ``u_warp_fir.tap_4``), and the worst hold path
ends at the history SRAM's data input at the fast corner
(``history.write_data_6`` to ``history.macro``). Both are copied from the
command's reports in release-1.1-paths.txt. The classes and their times
were::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  bench        15 of 15 items passed, 34 s
  PASS  structure    6 of 6 items passed, 41 s
  PASS  placement    3 of 3 items passed, 56 s
  PASS  antenna      1 of 1 items passed, 119 s
  PASS  grid         7 of 7 items passed, 157 s
  PASS  crossings    6 of 6 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 182 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  electrical   19 of 19 items passed, 235 s
  PASS  corners      12 of 12 items passed, 241 s
  PASS  slack        39 of 39 items passed, 241 s
  PASS  coverage     5 of 5 items passed, 249 s
  PASS  clocks       13 of 13 items passed, 379 s
  PASS  constrained  19 of 19 items passed, 379 s
  PASS  exceptions   3 of 3 items passed, 380 s
  PASS  sdc          23 of 23 items passed, 380 s
  PASS  macros       15 of 15 items passed, 610 s
  PASS  routing      6 of 6 items passed, 898 s
  PASS  power        4 of 4 items passed, 1058 s
  PASS  lvs          12 of 12 items passed, 1482 s
  PASS  ir           2 of 2 items passed, 1598 s
  PASS  gatesim      22 of 22 items passed, 1903 s
  PASS  rtl          7 of 7 items passed, 2127 s
  PASS  mutants      2 of 2 items passed, 2323 s
  PASS  drc          3 of 3 items passed, 5863 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The lock class, which compares the project's copy of the locked limits
with the originals, was not applicable in the release clone, whose folder
has no originals beside it, so the release run compared nothing there. Run
alone in the working checkout, whose ``signoff`` folder is that of commit
066fc11, ``signoff run --only lock`` passed 2 of 2 items.

Static IR drop is 0.22% (2.64 mV). The worst clock pin slew is 144.12 ps
at typical, 6 ps under the limit, at the same clock gate's registers as in
run trunk-r4 (rule1-trunk-stage.rst section 8). DRC passed with no marker
(density not checked, as the command notes).

3. Own checks
=============

The project's own checks gave::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      0 violations
         708 trunk nets, 708 routed, 34545 Metal4/Metal5 trunk shapes
         0 shapes off Metal4/Metal5, 0 pairs below 0.42 um, 0 unrouted
         0 trunk shapes below 0.42 um from a reserved track
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
         420 reserved track pieces, 67431 Metal5 shapes checked
  RULES PASS
  FLOORPLAN PASS
  SCAN SHIFT PASS: 8 chains, 8198 flops, 106610 scan_out bits and 106574 flop states compared
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  CLOCK SKEW PASS: 0.485 ns at slow, 0.272 ns at fast, limit 0.6 ns
  UTILIZATION PASS: start 51.64% (target 52%, 51.5 to 52.5), placed 54.74%, free area 1635239 um2
  0 markers from 200 to 220 stand as notes
  ANTENNA PASS
  weight1.macro/A_DOUT[30]              40.55      64.00     36.6%
  pins: 432, below the 15% headroom: 0, unread: 0
  MACRO LOAD PASS

The three four-state lines are the RTL, the synthesized netlist and the
routed netlist, in that order. After the run, ``scripts/rule_fault.sh``
planted its six faults of rules 1 and 3 in copies of the final database;
each was caught, reading its rule from 0 to 1, and the clean database read
0.

4. Hand-off views
=================

``make handoff`` ran after ``make signoff`` on the same build folder and
read every view back::

  gds            PASS  meersburg_se.gds: top cell meersburg_se, 326 cells, extent 0.00 0.00 2830.08 1047.06 um
  lef            PASS  meersburg_se.lef: block 2830.08 x 1047.06 um, 128 pins, 855 obstruction shapes
  liberty slow   PASS  meersburg_se_slow.lib: 122 setup and 120 hold endpoints on a chip around the block
  liberty fast   PASS  meersburg_se_fast.lib: 122 setup and 120 hold endpoints on a chip around the block
  netlist pwr    PASS  meersburg_se_pwr.v: 126674 instances, supply ports VDD and VSS, every instance on both
  netlist        PASS  meersburg_se.v: 126674 instances, 126 ports, linked against the kit's views
  spef slow      PASS  meersburg_se_slow.spef read at corner slow
  spef fast      PASS  meersburg_se_fast.spef read at corner fast
  sdc func       PASS  meersburg_se_func.sdc: clocks audio_clk, core_clk, worst setup 0.658 ns (slow), worst hold 0.017 ns (fast)
  sdc shift      PASS  meersburg_se_shift.sdc: clocks core_clk, worst setup 3.973 ns (slow), worst hold 0.017 ns (fast)
  report timing  PASS  timing_flow.txt: first path 3.932 slack (MET)
  report rules   PASS  rules.txt: 4 rules, RULES PASS
  report signoff PASS  signoff/: verdict PASS, static IR drop 0.22%
  parasitics     PASS  SDC and models written on the extracted SPEF
  HANDOFF PASS: 14 views read back

The slacks on the SDC lines are the read-back's own timing of the
netlist on the hand-off SPEF, not the sign-off command's. Each timing model was written in a session that loaded only its own
corner, so that the fast view does not carry the slow corner's delays. The
tables of the integration notes (section 12) are the output of ``make
handoff-summary`` (scripts/liberty_summary.py, added after commit 066fc11)
on these views. Before the run ended, the views were also built once from
the final database of run trunk-r4, which is the same database, into a
folder of their own, to write that script; the tables it printed there
equal those of this run.

5. Power by clock tree level
============================

After the run, ``make power-groups`` (scripts/power_groups.tcl, added at
commit d60c682) grouped the sign-off power check's instance table of this
run by the level of each cell in the clock network of its final database.
The table below is its output, rounded.

==================================  =========  ==========
Group                               Cells      Power (mW)
==================================  =========  ==========
Hub, branches and taps              21         0.467
Unit and open gates                 0          0.000
Leaf trees                          1,140      13.503
Fine and SRAM clock gates           2,113      3.748
Registers on the free clock         458        2.193
Registers behind gates              7,691      0.763
Audio clock tree and registers      70         0.005
Logic and other cells               115,173    0.272
Macros                              8          0.065
Total                               126,674    21.016
==================================  =========  ==========

The leaf trees, which run in every core cycle, draw 64% of the block's
power. The release has no unit gates, so every leaf tree and fine gate is
on the free clock.

6. Not checked
==============

The sign-off command did not check density (its DRC note), and its lock
class did not run in the release clone (section 2). Review weakness
T16 (an antenna diode on a leaf clock net would make that net a trunk net
in the rule report) is open; the rule report found 708 trunk nets, the
same number as the trunk stage, so no diode made a net a trunk net in this
run.
