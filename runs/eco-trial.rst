======================================================
Release 1.3 ECO trials, runs eco-trial1 and eco-trial2
======================================================

The release 1.3 logic change (specification section 13) was made by the
ECO stage (eco/eco1.tcl, ``make eco``) on release 1.2's final database as
run release-1.2 rebuilt it (sha256 332d4341, the same file as that run's).
Each trial ran the stage on 8 threads. The bounds of the ECO configuration's
goals on cells_added and nets_rerouted are derived here, ahead of the
release run.

1. Logic difference
===================

The patched RTL (eco/rtl.patch) was synthesized by the flow's own script
(``make eco-synth``). The sign-off command's equivalence check then compared
release 1.2's final database with that netlist (``signoff run --only
equiv`` on a scratch configuration, 120 s). Every register but 41 was
proved equal, and the 41 are exactly the registers that the patch changes:

=======================================  =========  ==========================================
Register                                 Count      Change
=======================================  =========  ==========================================
u_nn_engine.hop_state_2\_                1          HOP_IDLE to HOP_WAIT_PASS on a disabled hop
hop_slot_0\_ to hop_slot_2\_             3          step only with engine_busy
ramp_cycles_valid, ramp_cycles_0\_ to    17         ramp figure only with engine_busy
ramp_cycles_15\_
target_value_0\_ to target_value_19\_    20         impulse words while engine_busy is low
=======================================  =========  ==========================================

The patched synthesis has 49,743 cells and 814,210 um2, against 49,343
cells and 809,847 um2 for release 1.2 (+400 cells, +0.5% of the area). Three
of the new cells are the select buffers of the patch. The rest is ABC's
mapping, which changes across the flattened design when its input changes,
although every other register's next state is proved equal.

2. Trial eco-trial1
===================

The first draft of the stage took out the fill within 8 um left and right
and 4 um above and below each new cell's anchor. Two cells beside
hop_state found no room there and the legalizer put them 180 and 184 um
away, at the hole cleared for the ramp figure's gate. One net then broke
the antenna rule and took one diode and a second routing round. The
written netlist could not be read: nine new cells had the name of a new
net, and Verilog keeps cells and nets in one name space::

  ERROR: Cannot add cell `\eco1_busy_0' because a signal with the same name was already created

The script was also edited while the run read it, which stopped the
stage after the database had been written. The fixes: new nets end in
``_net``, the cleared window is 40 by 16 um, and the stage runs a copy of
its script (eco/eco.mk).

3. Trial eco-trial2
===================

The stage at commit b05cbe4 took 1,484 s. It took out 322 fill cells,
placed the 32 new cells at most 21.1 um from their anchors
(eco_cells.txt), destroyed the wires of the 36 existing nets whose pins
changed, and the router reached no violation after its fourth pass::

  [INFO DRT-0199]   Number of violations = 242.
  [INFO DRT-0199]   Number of violations = 89.
  [INFO DRT-0199]   Number of violations = 82.
  [INFO DRT-0199]   Number of violations = 0.
  trunk wires drawn again: 955, of them lost: 0, diodes taken off: 0, diodes kept: 2
  [INFO ANT-0002] Found 0 net violations.

No antenna repair was needed. The stage's own extraction gives no setup
miss and a worst hold slack of 0.037 ns, as release 1.2's final stage does.
The sign-off command's logic classes on this database (``signoff run
--only frozen,equiv,rtl,structure``) all passed:

===========  ==========  =====  ============================================================
Check        Items       Time   Note
===========  ==========  =====  ============================================================
frozen       7 of 7      119 s  cells_added 32, cells_removed 0, cells_resized 0, cells_moved 0,
                                nets_rerouted 86
equiv        6 of 6      150 s  against the patched synthesis
rtl          7 of 7      413 s  against the patched RTL; 527 of 26,965 compare points rest on
                                20,000 random cycles, as in release 1.2
structure    6 of 6      27 s
===========  ==========  =====  ============================================================

4. Bounds
=========

The logic change needs 32 cells: 21 target word gates, 4 select buffers,
3 hop slot multiplexers, 3 gates for the sequencer step and 1 for the ramp
figure. Of the 86 rerouted nets, 68 have changed pins (36 existing and 32
new) and 18 are neighbours that the router moved. The ECO configuration
bounds cells_added at 34, for two antenna diodes (eco-trial1 needed one),
and nets_rerouted at 104, the 68 nets plus twice the 18 neighbours.
cells_removed and cells_moved stay at 0. The release run rebuilds the same
database with the same script and thread count, so it is expected to give
eco-trial2's figures exactly.

5. Sign-off on eco-trial2's database
====================================

``signoff run signoff/meersburg_se_eco1.toml --record -j 7`` on
eco-trial2's database, with the patched tree, synthesis and bench of
commit b05cbe4, ended SIGNOFF PASS with 30 classes passed in 88 minutes
(DRC 5,245 s). It wrote the 16 figures of the ECO configuration to
runs/signoff.csv, which the release run compares with. Its figures
against run release-1.2 are listed below.

===============================  ====================  ====================
Figure                           release-1.2           eco-trial2
===============================  ====================  ====================
setup slack (func, slow)         +0.388 ns             +0.387 ns
hold slack (fast)                +0.049 ns             +0.048 ns
clock pin slew (typical)         118.75 ps             120.63 ps
static IR drop (VSS, VDD)        0.043%, 0.041%        0.043%, 0.041%
power_mw                         4.463                 4.463
worst SRAM output load (slow)    37.46 fF              37.46 fF
placed cells (sign-off)          55,986                56,018
LVS instances                    126,413               126,435
coverage, lines and branches     99.881%, 99.642%      99.881%, 99.645%
mutants, all and control         28 of 30, 18 of 20    28 of 30, 18 of 20
gate-level items                 22                    24
===============================  ====================  ====================

The worst clock pin is ``u_coef_unit.h_ring[23]_12`` in both, and its slew
rose by 1.9 ps, although no clock net was routed again. The mutant
survivors are release 1.2's four (signoff/pending). The project's own
checks on the ECO database all passed (``make eco-own-checks``, the
antenna deck in 18 minutes): rules 1, 2 and 3 at 0 with 955 trunk nets,
the floorplan with 8 chains of 1,032 and 1,033 flops, scan shift through
all 8,259 flops, the four-state reset on the patched RTL, the patched
synthesis and the routed ECO netlist, skew 0.374 and 0.206 ns, start
utilization 52.03%, no antenna marker at 200 or above, the worst SRAM
output 41.5% under its limit, and power groups summing to 4.463 mW. The
cell counts give 56,026 cells without fill, 32 logic cells more than
release 1.2.

``make handoff HANDOFF_DIR=build/handoff-eco1`` then wrote the 14
hand-off views of the ECO database and read them back (HANDOFF PASS, with
126,435 instances in the netlists and a worst hold of 0.019 ns in the func
SDC's own check, against 0.020 ns in run release-1.2).

The new cells are shown on the placement below, in the coefficient unit's
region beside the target word registers, with the sequencer's and the ramp
figure's cells to the right.

.. image:: eco-trial2-cells.png
   :width: 100%

6. Repeat from a clean ECO folder
=================================

A scratch clone at commit 47ef186, with release 1.2's flow folder of run
release-1.2 and no ECO folder, ran ``make eco-signoff-start`` with a short
sign-off (``--only lock,design,bench,frozen``), as ``make signoff`` starts
it. It built the patched tree, the patched synthesis and the ECO stage
(1,367 s) in the background and passed the four classes. The patched
synthesis is byte-equal to eco-trial2's, although the RTL patch's comments
had been trimmed since, and the ECO database is byte-equal to eco-trial2's
(sha256 ad459cb0), with 32 cells added and 86 nets rerouted. The stage
therefore repeats exactly at 8 threads.
