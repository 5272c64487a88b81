===========================
Release 1.3 build and views
===========================

Run release-1.3 is ``make signoff`` at commit 9b0b5f8, from a fresh clone
laid beside the locked limits, with an empty build folder, followed by
``make handoff`` of the ECO database. The stages of release 1.2 ran on 8
threads with the router on 11, the ECO stage on 8, release 1.2's sign-off
run on 8 jobs and the ECO's sign-off run on 7 jobs beside it. The stages'
code of release 1.2 is that of run release-1.2 (136a697), and the ECO's
that of trial eco-trial2 (b05cbe4) with the changes listed in
eco-trial.rst section 6. The stage times were:

============  ======  ============  ======  ============  ======
Stage         s       Stage         s       Stage         s
============  ======  ============  ======  ============  ======
synth         74      detail        21      hold_extract  29
floorplan     8       cts           91      hold          757
scan          2       resize        135     eco           1,437
pins          1       groute        561     final         70
grid          6       trunk         348     stream        7
global        229     route         2,810   ECO synth     72
stitch        2                             ECO stage     1,621
repair        46                            ECO stream    11
============  ======  ============  ======  ============  ======

Release 1.2's stages took 6,634 s (111 minutes, 7,041 s in run
release-1.2). The patched synthesis and the ECO stage then ran in the
background beside release 1.2's sign-off run, which is why the ECO stage
took 1,621 s against 1,484 s in trial eco-trial2 on an idle machine.
By the clock, ``make signoff`` took 16,166 s (4 hours 29 minutes). The
stages ended at 1 hour 51 minutes, release 1.2's sign-off run 88 minutes
later (DRC at 5,277 s) and the ECO's sign-off run 24 minutes after that
(DRC at 5,044 s, started when the ECO stage had ended). The own checks
then took another 46 minutes. ``make signoff``
ran release 1.2's own checks only after the ECO's sign-off run and own
checks had ended, because the order of OWN_CHECKS put the wait for the
ECO first. The order was changed after the release (release 1.2's checks
first), which leaves every result as it is. A run of ``make ci`` in a
clean clone of commit 6e69511 on 4 threads shared the machine from
minute 11 to minute 37 of the stages (the global route and trunk stages
and the router's first 12 minutes). No other run shared it.

1. Release 1.2 rebuilt
======================

Release 1.2's synthesized netlist and final database are byte for byte
those of run release-1.2::

  a7dac099056242b81b5fdd647359f4c30873a52c58016d389d07d7da53c8dffd  synth.v
  332d434144567873beb1e52d2fa6c271591d25e5fb031d032045da673efaef92  final.odb

The router reached no violation after its ninth pass, with run
release-1.2's counts (24,165, 2,271, 1,781, 62, 5, 4, 2, 2, 0).
Release 1.2's sign-off run on ``signoff/meersburg_se.toml`` ended::

  SIGNOFF PASS meersburg_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 18 of 18 items and its goals check 5 of 5, and
every figure of its report equals run release-1.2's except the RTL
simulator's own run time (29.50 s against 29.46 s). DRC, its last class,
ended at 5,277 s. Release 1.2's own checks all passed with run
release-1.2's figures (section 4).

2. ECO stage
============

The patched synthesis (``make eco-synth``) has 49,743 cells and
814,210 um2, as in trial eco-trial2. The ECO stage read release 1.2's
final database and made the logic change of specification section 13.5::

  eco: 32 new cells, 68 nets with changed pins
  eco: 322 fill cells taken out
  eco: wires of 36 nets destroyed
  [INFO DRT-0199]   Number of violations = 242.
  [INFO DRT-0199]   Number of violations = 89.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 0.
  trunk wires drawn again: 955, of them lost: 0, diodes taken off: 0, diodes kept: 2
  [INFO ANT-0002] Found 0 net violations.
  eco: 344 cells added (fill included), 0 resized

It placed the 32 cells at most 21.1 um from their anchors
(eco_cells.txt, the same list as eco-trial2's), needed no antenna repair
and put 312 fill cells back. The ECO database is byte for byte that of
trial eco-trial2::

  ad459cb03f516d186d538179b7c2c1fe35652295689442473e31e423715666c5  final.odb

The new cells are shown below on the placement (``make eco-picture``),
beside the coefficient unit's target word registers, with the
sequencer's and the ramp figure's cells to the right.

.. image:: release-1.3-eco-cells.png
   :width: 100%

The routed ECO layout is release-1.3.png (``make eco-route-picture``).
The ECO's cells and wires are too small to show at that scale, and the
picture looks like release-1.2.png.

3. Sign-off
===========

The ECO's sign-off run on ``signoff/meersburg_se_eco1.toml`` ended::

  SIGNOFF PASS meersburg_se_eco1: 31 passed; not applicable: rebuilt, levels, faults

The frozen class compared the ECO database with release 1.2's final
database as this run rebuilt it, and the goals class read the ECO's size
from it::

  PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement,
                     clock_tree and layer/TopMetal1, 0 changes each)
  goals  power_mw 4.4633 (at most 5), cells_added 32 (at most 34), nets_rerouted 86 (at most 104),
         cells_removed 0 (at most 0), cells_moved 0 (at most 0)

The report gives cells_resized 0. The record check passed 18 of 18 items
against the ECO configuration's rows of runs/signoff.csv, which trial
eco-signoff wrote (eco-trial.rst section 5), and every figure of the
report equals that run's. The lock class passed 2 of 2 items. The worst
slacks of its timing reports, on extracted parasitics with 5% OCV
(report.json), are given below beside run release-1.2's.

=====  ========  ==========  =========  =====================
Mode   Corner    Setup (ns)  Hold (ns)  release-1.2 (ns)
=====  ========  ==========  =========  =====================
func   slow      +0.387      +0.120     +0.388 / +0.121
func   typical   +2.308      +0.075     +2.308 / +0.075
func   fast      +3.017      +0.048     +3.017 / +0.049
shift  slow      +2.665      +0.120     +2.669 / +0.121
shift  typical   +5.169      +0.075     +5.171 / +0.075
shift  fast      +6.507      +0.048     +6.508 / +0.049
=====  ========  ==========  =========  =====================

The worst setup and hold paths are release 1.2's
(``u_band_analysis.cos_odd_3`` to ``product_odd_34`` at slow, and
``u_weight_path.g_macro[3].data_q_24`` to ``weight3.macro`` pin
A_DIN[56] at fast), 1 ps and 0.2 ps tighter, and no ECO cell lies on
either. Both are copied from the command's reports in
release-1.3-paths.txt. The registers that the ECO drives keep a wide
margin in the command's endpoint tables (func, sta.tsv): the tightest
setup is ``u_nn_engine.hop_state_2`` at +3.878 ns at slow, and the
tightest hold at a data pin ``ramp_cycles_5`` at +0.162 ns at fast
(+0.100 ns at the scan input of ``ramp_cycles_15``).

The classes and their times were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 17 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  bench        16 of 16 items passed, 50 s
  PASS  placement    3 of 3 items passed, 164 s
  PASS  parasitics   3 of 3 items passed, 184 s
  PASS  electrical   19 of 19 items passed, 185 s
  PASS  corners      12 of 12 items passed, 197 s
  PASS  slack        39 of 39 items passed, 198 s
  PASS  antenna      1 of 1 items passed, 207 s
  PASS  crossings    6 of 6 items passed, 210 s
  PASS  grid         7 of 7 items passed, 235 s
  PASS  exceptions   3 of 3 items passed, 337 s
  PASS  constrained  19 of 19 items passed, 339 s
  PASS  clocks       13 of 13 items passed, 341 s
  PASS  sdc          23 of 23 items passed, 350 s
  PASS  coverage     5 of 5 items passed, 354 s
  PASS  macros       15 of 15 items passed, 547 s
  PASS  frozen       7 of 7 items passed, 561 s
  PASS  routing      6 of 6 items passed, 1001 s
  PASS  power        4 of 4 items passed, 1408 s
  PASS  lvs          12 of 12 items passed, 1620 s
  PASS  ir           2 of 2 items passed, 2013 s
  PASS  gatesim      24 of 24 items passed, 2518 s
  PASS  equiv        6 of 6 items passed, 2598 s
  PASS  rtl          7 of 7 items passed, 2883 s
  PASS  mutants      2 of 2 items passed, 3060 s
  PASS  drc          3 of 3 items passed, 5044 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s

The bench passed its 12 runs, disabled_hop and sampling_point among them,
with a network pass of 1,856 cycles, a ramp start of 4,014 and a sample
latency of 36. Static IR drop is 0.043% (0.517 mV) on VSS and 0.041% on
VDD. The worst clock pin slew is 120.63 ps at typical
(``u_coef_unit.h_ring[23]_12``, 118.75 ps in release 1.2), 29 ps under the
limit. The power check gave 4.463 mW: 2.777 mW of clock power, 2.965 mW
internal, 1.483 mW switching and 0.015 mW leakage. The electrical class's
worst capacitance is ``weight0.macro/A_DOUT[1]`` at 36.54 fF at slow and
its worst fanout 6. LVS compared 126,435 instances, 54,927 nets and 128
ports, and the routing class found no open, short or violation on 54,685
nets. Coverage reached 99.881% of lines and 99.645% of branches, the
mutants check caught 28 of 30 (18 of 20 control mutants) with release
1.2's four survivors (signoff/pending), and gate-level simulation passed
24 of 24, the 12 runs on the patched synthesis and on the ECO database.

The command's notes leave out what they left out in run release-1.2:
mode shift was not searched for crossings; the equivalence and RTL
comparisons hold scan_en and test_mode at 0 and leave the scan outputs
out; 527 of 26,965 compare points of the RTL comparison rest on 20,000
random cycles and are not proved; the power figure has no glitch power;
the SRAMs are black boxes in LVS; and DRC did not check density.

4. Own checks
=============

The own checks on the ECO database (``make eco-own-checks``, three at a
time) gave::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      0 violations
         955 trunk nets, 955 routed, 37438 Metal4/Metal5 trunk shapes
         0 trunk shapes below 0.42 um from a reserved track
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
         420 reserved track pieces, 70156 Metal5 shapes checked
  rule 4 rule report on the database                          build/eco/final.odb, 54685 routed nets, 42 s
  RULES PASS
  PASS route_layers       54685 routed signal nets on Metal1 to Metal5, nothing on TopMetal2
  PASS scan_chains        8 chains of 1032 and 1033, 8259 of 8259 scan flops on them, as listed
  PASS utilization        start 52.03% (target 52%, 51.5 to 52.5), placed 62.55%, free area 1635239 um2
  FLOORPLAN PASS
  SCAN SHIFT PASS: 8 chains, 8259 flops, 107445 scan_out bits and 107367 flop states compared
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  slow   8210 registers, 8 macros, latency 1.662 to 2.036 ns, skew 0.374 ns
  fast   8210 registers, 8 macros, latency 0.757 to 0.964 ns, skew 0.206 ns
  CLOCK SKEW PASS: 0.374 ns at slow, 0.206 ns at fast, limit 0.6 ns
  UTILIZATION PASS: start 52.03% (target 52%, 51.5 to 52.5), placed 62.55%, free area 1635239 um2
  0 markers from 200 to 220 stand as notes
  ANTENNA PASS
  weight0.macro/A_DOUT[1]               37.46      64.00     41.5%
  pins: 432, below the 15% headroom: 0, unread: 0
  MACRO LOAD PASS
  POWER GROUPS PASS: 126435 instances grouped
  ECO SIGNOFF PASS: build/eco/final.odb is an input of build/signoff/meersburg_se_eco1

The lines are regrouped from the log, in which the checks ran side by
side. The four-state lines are the patched RTL, the patched synthesis and
the routed ECO netlist. The strict antenna deck took 1,237 s on the ECO's
GDS. The cell counts of the ECO database are given below against release
1.2's (``make eco-cell-counts`` and ``make cell-counts``).

==============  ===========  ===========
Kind            release-1.2  release-1.3
==============  ===========  ===========
logic           41,980       42,012
flops           8,259        8,259
clock gates     2,284        2,284
clock buffers   1,239        1,239
delay cells     633          633
antenna diodes  1,591        1,591
macros          8            8
total, no fill  55,994       56,026
fill            70,419       70,409
==============  ===========  ===========

The power groups differ from run release-1.2's only in the open-clock
registers (0.524 against 0.525 mW) and in the 22 instances more among the
logic and other cells, which draw 0.264 mW as before.

Release 1.2's own checks on its rebuilt database passed with the
figures of run release-1.2 (release-1.2.rst section 3): rules 1, 2 and 3
at 0 with 955 trunk nets, the floorplan, scan shift, the three four-state
runs, skew 0.374 and 0.206 ns, start utilization 52.03%, the strict
antenna deck with no marker at 200 or above (1,204 s), the worst SRAM output 41.5% under its limit and
the power groups of 126,413 instances.

5. Hand-off views
=================

``make handoff`` ran after ``make signoff`` on the same build folder, took
287 s, and read every view of the ECO database back::

  gds            PASS  meersburg_se.gds: top cell meersburg_se, 327 cells, extent 0.00 0.00 2830.08 1047.06 um
  lef            PASS  meersburg_se.lef: block 2830.08 x 1047.06 um, 128 pins, 841 obstruction shapes
  liberty slow   PASS  meersburg_se_slow.lib: 122 setup and 120 hold endpoints on a chip around the block
  liberty fast   PASS  meersburg_se_fast.lib: 122 setup and 120 hold endpoints on a chip around the block
  netlist pwr    PASS  meersburg_se_pwr.v: 126435 instances, supply ports VDD and VSS, every instance on both
  netlist        PASS  meersburg_se.v: 126435 instances, 126 ports, linked against the kit's views
  spef slow      PASS  meersburg_se_slow.spef read at corner slow
  spef fast      PASS  meersburg_se_fast.spef read at corner fast
  sdc func       PASS  meersburg_se_func.sdc: clocks audio_clk, core_clk, worst setup 0.386 ns (slow), worst hold 0.019 ns (fast)
  sdc shift      PASS  meersburg_se_shift.sdc: clocks core_clk, worst setup 3.168 ns (slow), worst hold 0.023 ns (fast)
  report timing  PASS  timing_flow.txt: first path 4.317 slack (MET)
  report rules   PASS  rules.txt: 4 rules, RULES PASS
  report signoff PASS  signoff/: verdict PASS, static IR drop 0.04%
  parasitics     PASS  SDC and models written on the extracted SPEF
  HANDOFF PASS: 14 views read back

The reports of the hand-off are those of the ECO's sign-off run
(build/signoff/meersburg_se_eco1). The slacks on the SDC lines are the
read-back's own timing of the netlist on the hand-off SPEF, not the
sign-off command's (0.020 ns of hold in func in run release-1.2). Each
timing model was written in a session that loaded only its own corner.
``make handoff-summary`` on the two models gives the tables of the
integration notes (section 12), which equal release 1.2's but for the
fast clock-to-output of scan_out (2.114 against 2.115 ns).

6. Not checked
==============

The items that the sign-off command's notes leave out are listed in
section 3. The trace comparison against release 1.2, lockstep and the
activity check are not part of ``make signoff``. They ran in ``make ci``
at 6e69511 (22 and 11 passed), whose patches and RTL are 9b0b5f8's, and
their limits are listed in doc/verification.rst section 7.10. Review
weakness T16 (an antenna diode on a leaf clock net would make that net a
trunk net in the rule report) is open; the rule report on the ECO
database found 955 trunk nets, the same number as the trunk stage, so no
diode made a net a trunk net in this run. The 177.7 um move of one hold
cell in release 1.2's hold stage was not looked into.

One hazard of the build was found during this run, in a separate clone.
``make -n signoff`` ran the ECO's sign-off run for real, because the
background line of ``eco-signoff-start`` named ``$(MAKE)``, and make
runs such a line even with -n. That clone's run was stopped within a
minute. After the release the line names the sub-make through a variable
of its own, and ``make -n signoff`` now only prints it.
