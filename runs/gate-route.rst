======================================================
Routed layout with unit gates, runs gate-r1 to gate-r3
======================================================

The clock tree with unit gates (unit-gates-tree.rst) was taken through
detailed route, the eco and final stages and the sign-off command. Each run
built every stage from the synthesized netlist in an empty build folder,
with the stages on 8 threads and the router on 11.

1. Run gate-r1
==============

``make gds`` at commit 4f6af6a on the previous machine. Global route took
482 s and the trunk stage 225 s; the router was at 80% of its second pass
with 6,457 violations when the session ended and the run died with it. No
figure of it is used.

2. Run gate-r2
==============

``make gds`` at commit 4f6af6a, on a new machine with an empty build
folder. The stages up to the trunk stage took 12 minutes (global placement
117 s, global route 235 s, trunk 160 s), and the router reached no
violation after its ninth pass in 1,093 s::

  [INFO DRT-0199]   Number of violations = 24165.
  [INFO DRT-0199]   Number of violations = 2271.
  [INFO DRT-0199]   Number of violations = 1781.
  [INFO DRT-0199]   Number of violations = 62.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The eco stage then stopped at once::

  Error: eco.tcl, 47 trunk_wires_draw: no net clknet_3_5_0_u_weight_path.g_macro[0].address_gate.clk

The trunk wire list was read as a Tcl list, which drops the backslashes of
an escaped bus index, and the twins' nets are the first trunk nets with one.
Commit f5260d4 takes the name as written. The route stage was run again on
that commit (its hash covers the file) and gave a byte-for-byte equal
database; the eco stage then drew all 955 trunk wires again and ended with
no antenna violation after two rounds (19 nets with 26 diodes, then 2 with
2), taking 2 diodes off trunk nets in the first round.

``signoff run --record -j 8`` on its final database ended::

  SIGNOFF FAIL meersburg_se (not signed off): 25 passed; failed: routing, drc, slack, goals

- slack: hold missed at 12 endpoints at fast (-0.032 ns, from
  ``u_weight_path.g_macro[4].data_q_8`` to ``weight4.macro/A_DIN[40]``), 6 at
  typical and 2 at slow (-0.012 ns), all SRAM data inputs of weight1,
  weight4, the state and history SRAMs, in both modes. The SRAM's hold
  time is 0.36 ns at fast, and each register's twin is 0.1 ns earlier than
  the macro's (``u_weight_path.unit_gate.gate_tap10`` against
  ``gate`` at tap 11). Global route had left +0.021 ns with its 0.03 ns
  margin on wire estimates.
- routing and drc: two Metal1 shapes below the minimum area (M1.d,
  0.09 um2) at (1819.20, 621.32) and (1297.92, 795.20), on two trunk nets
  of the weight path's address gate. They were the Metal1 pads of the via
  stacks that the trunk stage drew into two diodes of the global-route
  stage's antenna repair (ANTENNA_204 and ANTENNA_100). The eco stage took
  these diodes off, as it takes off every diode on a trunk net, and the
  pads were left standing alone.
- goals: the pending row of ``power_mw`` fails once the goal is met.

Every other class passed, LVS, IR (0.043%), clocks (worst clock pin slew
118.75 ps at typical) and electrical among them. The power check read
4.461 mW.

3. Hold stage and diodes
========================

Commit 514eae0 adds a hold stage between route and eco (flow/hold.tcl) and
keeps a diode that a stack of the trunk list lands in
(flow/trunk_wires.tcl).

The first trial of the hold stage, on gate-r2's eco database in a scratch
folder, extracted the database in the same session, and the router then
stopped on two wires that extraction had rewritten::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2521.795, 850.18) end=(2521.92, 848.4), layer Metal2 on net net11021

Both nets lay at weight2's pins and had no new cell on them. The stage now
reads a SPEF written by an extraction in a session of its own
(flow/hold_extract.tcl). Without ``-allow_congestion``, the incremental
global route stopped on congestion of the restored guides (GRT-0116). The
second trial, on gate-r2's routed database, inserted 77 delay cells to a
margin of 0.05 ns on the stage's own extraction (which read hold 0.026 ns
worse than the sign-off command at fast), and routed clean in four passes
(639, 342, 323, 0 violations). The legalizer moved one of them 177.7 um,
the largest move; the cell was not looked into. The own extraction then
read hold +0.041 ns and setup +0.431 ns.

4. Run gate-r3
==============

``make gds`` at commit 514eae0 in the same build folder, from the route
stage on (route 1,177 s, equal to gate-r2's; hold extraction 16 s; hold
327 s; eco 610 s; final 45 s). The hold stage gave the trial's result, 77
cells and the same router counts. The eco stage repaired 20 nets with 26
diodes, then 3 with 4, kept both diodes on trunk nets and lost no trunk
wire.

``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc``
(9 classes passed) renewed runs/signoff.csv (commit 136a697). The worst
slacks are:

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

The worst setup path at slow runs inside the band analysis
(``u_band_analysis.cos_odd_3`` to ``product_odd_34``); the worst hold
path is an SRAM data input (``u_weight_path.g_macro[3].data_q_24`` to
``weight3.macro/A_DIN[56]``). The worst shift-mode setup at slow, 2.669 ns,
is the reset input into the engine's unit gate enable. The power check
read 4.463 mW, grouped by ``make power-groups`` as below (the groups of
specification section 12.1).

==================================  =========  ==========
Group                               Cells      Power (mW)
==================================  =========  ==========
Hub, branches and taps              21         0.595
Unit and open gates                 77         0.159
Leaf trees, open clock              118        1.207
Leaf trees, gated clock             1,088      0.381
Fine gates, open clock              124        0.218
Fine gates, gated clock             2,075      0.214
Registers, open clock               108        0.525
Registers, gated clock              8,102      0.831
Audio clock tree and registers      70         0.005
Logic and other cells               114,622    0.264
Macros                              8          0.065
Total                               126,413    4.463
==================================  =========  ==========

The own checks on its final database gave::

  CLOCK SKEW PASS: 0.374 ns at slow, 0.206 ns at fast, limit 0.6 ns
  SCAN SHIFT PASS: 8 chains, 8259 flops, 107445 scan_out bits and 107367 flop states compared
  UTILIZATION PASS: start 52.03% (target 52%, 51.5 to 52.5), placed 55.23%, free area 1635239 um2
  FLOORPLAN PASS
  RULES PASS

The whole sign-off of the same database is the release run's
(release-1.2.rst).
