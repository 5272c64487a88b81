==========================
Meersburg-SE release notes
==========================

Release 1.3 is given first, then releases 1.2, 1.1 and 1.0. Release 1.3
replaces release 1.2.

Main carries two hop sequencing mends in release 1.3's ECO after commit
9b0b5f8: STATUS bit BUSY and the weight load check fall when the
coefficient unit is done, and ``c_place`` resets to 32 (specification
sections 3.3, 4.1, 8 and 13). Run hop-mend (commit 928dea3,
runs/hop-mend.rst) laid them out and ended SIGNOFF PASS on both
configurations. They are not a release. No release is signed off against
the locked limits as they stand now, which give the requirements' size of
about 32,000 standard cells as placed. The ECO database holds 56,021 and
release 1.2's database 55,986, and the miss stands in ``signoff/pending``
(``cell_count``). Releases 1.1 to 1.3 were signed off against the limits
of their time, which planned 64,000 cells, and release 1.0 was not signed
off.

1. Release 1.3
==============

1.1 Release
-----------

Release 1.3 of ``meersburg_se`` is commit 9b0b5f8 of this repository. It
is release 1.2 with one functional change, made as an ECO on release 1.2's
routed database (specification section 13):

* a hop whose sampling point finds ENABLE clear loads the unit impulse
  (h_0 = 65,536, h_1 to h_32 = 0) as the output filter's targets, so that
  the output returns to the input within one hop and stays there. In
  release 1.2 such a hop did nothing, and the output kept the last enabled
  hop's gain curve until a core reset. BUSY, weight load acceptance, the
  hop counter and history slot, and every figure and status bit stay as
  in release 1.2 (interface specification sections 5 to 7);
* the change as patches against release 1.2 in ``eco/`` (RTL, model,
  testbench and stimuli generator), which make applies to a copy of the
  tree in the build folder, and new cases in ``tests/cases/eco1``;
* the ECO stage (``eco/eco1.tcl``), which reads release 1.2's final
  database as make rebuilds it, adds 32 cells with the prefix ``eco1_``
  beside their loads with every release 1.2 cell locked, and routes again
  only the nets whose pins changed and their neighbours;
* the ECO's sign-off configuration, ``signoff/meersburg_se_eco1.toml``,
  with the locked limits, the patched RTL and synthesis, a ``[frozen]``
  table on release 1.2's final database and goals on the ECO's size and
  power;
* the verification of the change (doc/verification.rst section 7): a
  trace comparison against release 1.2's RTL in every core cycle, with
  windows found from each run's own load events, and the own checks on
  the ECO database (``make eco-own-checks``).

No port, pin, outline, supply, constraint or port budget changed. Release
1.2's RTL, testbench, stimuli, scripts and sign-off configuration are
unchanged, and ``make signoff`` rebuilds release 1.2's routed database
byte for byte before the ECO runs on it. The commits after 9b0b5f8 add
run records, documents and ``make eco-verify-faults``, which repeats the
hand-made bad inputs of doc/verification.rst section 7.9. They also run
release 1.2's own checks ahead of the wait for the ECO's sign-off run, and
keep ``make -n signoff`` from starting that run (runs/release-1.3.rst
section 6). None of them changes a drawn shape or a result.

The release was built once from a clean checkout with an empty build
folder beside the locked limits (run release-1.3, runs/release-1.3.rst):
``make signoff``, which builds and signs off both databases, and then
``make handoff`` of the ECO database. The figures in the README come from
that run.

1.2 State
---------

Release 1.3 was signed off against the locked limits of its commit. In
run release-1.3 the sign-off command ended SIGNOFF PASS on both
configurations, and every own check of ``make signoff`` on both databases
passed:

==================================  ==========================================  ====================
Configuration                       Database                                    Result
==================================  ==========================================  ====================
``signoff/meersburg_se.toml``       release 1.2's final database, rebuilt       30 passed, none
                                    byte for byte                               failed
``signoff/meersburg_se_eco1.toml``  the ECO database, byte for byte trial       31 passed, none
                                    eco-trial2's                                failed
==================================  ==========================================  ====================

On the ECO configuration, the frozen class found no change to the ports,
pins, pin order, outline, placement, clock tree and TopMetal1 of release
1.2's database, the goals class passed 9 of 9 (``cells_added`` 32 of at
most 34, ``nets_rerouted`` 86 of at most 104, ``cells_removed`` and
``cells_moved`` 0, ``power_mw`` 4.463 against 5.0), and the record check
passed 18 of 18 items against the ECO configuration's rows of
runs/signoff.csv. The lock class passed on both. The own checks on the
ECO database gave rules 1, 2 and 3 at 0 with 955 trunk nets, the
floorplan with 8 chains of 1,032 and 1,033 flops, scan shift through all
8,259 flops, the four-state reset on the patched RTL, the patched
synthesis and the routed ECO netlist, skew 0.374 and 0.206 ns, no
strict antenna marker at 200 or above, the worst SRAM output 41.5% under
its limit and the power groups. ``signoff/pending`` holds only release
1.2's four surviving mutants, which are the survivors on the patched RTL
too.

Every figure that release 1.2 met is held. Setup slack at slow is +0.387
ns (+0.388 in release 1.2), hold at fast +0.048 ns (+0.049), the worst
clock pin slew 120.63 ps (118.75), and power 4.463 mW as before.

The items that stay open are given below.

=============================  =================================  ==============================================
Item                           Figure                             Cause
=============================  =================================  ==============================================
Release 1.3 verification       listed in doc/verification.rst     the trace comparison's windows come from
limits                         section 7.10                       release 1.3's own load events; a disabled
                                                                  hop's open gate cycles are not measured
Review weakness T16            none seen                          an antenna diode on a leaf clock net would make
                                                                  that net a trunk net in the rule report; the
                                                                  fix would rebuild the clock tree stage
Hold stage move                one delay cell moved 177.7 um      release 1.2's, kept by the ECO; not looked into
=============================  =================================  ==============================================

1.3 Hand-off
------------

``make handoff`` builds the views listed in the integration notes (section
1) from the ECO's final database into ``build/handoff``, and reads each of
them back. In run release-1.3 all 14 views were built and read back
(HANDOFF PASS). Section 12 of the integration notes gives their figures,
and section 13 what the chip sees of the change. Release 1.2's views are
built with ``make handoff HANDOFF_DB=build/flow/final.odb
HANDOFF_GDS=build/flow/final.gds
HANDOFF_SIGNOFF=build/signoff/meersburg_se``.

1.4 Rebuilding
--------------

The table below gives the commands and their times in run release-1.3, on
the project's machine with the stages on 8 threads, the router on 11 and
the ECO stage on 8. A run repeats exactly only at the same thread counts:
run release-1.3 rebuilt release 1.2's synthesized netlist and final
database byte for byte, and its ECO database is byte for byte that of
trial eco-trial2.

========================  ==========================================  ==========
Command                   What it does                                Time
========================  ==========================================  ==========
``make signoff``          release 1.2's stages to the GDS, the ECO    111 min stages,
                          stage, both sign-off runs and both          28 min ECO,
                          releases' own checks                        4 h 29 min in all
``make handoff``          the ECO database's hand-off views and       4.8 min
                          their read-back
``make ci``               what CI runs (the test command)             16.5 min at b36e8e6
========================  ==========================================  ==========

The tools needed are listed in the README.

2. Release 1.2
==============

2.1 Release
-----------

Release 1.2 of ``meersburg_se`` is commit 136a697 of this repository. It
holds what release 1.1 holds, with these changes:

* a clock gate inside each unit (specification section 12): in the delay
  line, the output filter, the band analysis, each of the 16 lanes, the
  weight path, the engine's datapath and state port, and the coefficient
  unit, each enabled by the OR of its registers' load enables. The
  configuration port with its queues, the core side of the sample port,
  the core reset synchronizer and the engine's hop sequencer stay on the
  open clock behind always-open gates of the same cell. No port list
  changed, and every port gives release 1.1's values in every core cycle;
* the unit clock gate checks (``make trace-compare``, ``make lockstep``,
  ``make activity``, doc/verification.rst section 4.1) with their planted
  faults in ``make ci``, and the release 1.1 traces they compare against,
  generated from the RTL of commit 066fc11;
* a clock tree stage that puts a twin of each unit gate at every tap that
  feeds the unit, with the unit's leaf tree below it, the free registers
  behind always-open twins at the same depth, and gate groups bounded at
  30 fF, and a trunk stage that also draws the twins' outputs;
* a hold stage between the route and eco stages, which repairs hold on the
  routed database's own extraction and routes the new cells' nets
  (flow/hold.tcl), and an eco stage that keeps a diode that a trunk via
  stack lands in and reads trunk net names with an escaped bus index as
  written;
* the goal ``power_mw`` at most 5.0 in the sign-off configuration, and
  ``make power-groups``, which groups the power check's instance table by
  clock tree level as specification section 12.1 does.

The testbench, the unit benches and the bench's stimuli and expected
responses are release 1.1's, unchanged. The commits after 136a697 add run
records, documents and release 1.3's sources, and leave release 1.2's
build as it was: run release-1.3 rebuilt its final database byte for byte.

The release was built once from a clean checkout with an empty build
folder beside the locked limits (run release-1.2, runs/release-1.2.rst):
``make signoff`` and then ``make handoff``. The figures in the README come
from that run.

2.2 State
---------

The block was signed off against the locked limits of the time. The
sign-off command of run release-1.2 ended
SIGNOFF PASS with 30 classes passed and none failed, the lock class
among them; frozen, rebuilt, levels and faults do not apply. Its record
check passed 18 of 18 items against runs/signoff.csv, which holds the
figures of run gate-r3, and its goals check passed 5 of 5, ``power_mw``
at 4.463 against 5.0. Every own check of ``make signoff`` passed: the rule
report (rules 1, 2 and 3 at 0), the floorplan check, scan shift through
all eight chains, the four-state reset on the RTL, the synthesized and the
routed netlist, clock skew, utilization, the strict antenna deck, the SRAM
output loads and the power groups. ``signoff/pending`` holds only the four
surviving mutants, each with the reason why it survives.

The block draws 4.46 mW in the sign-off workload, 21 percent of release
1.1's 21.02 mW; the power check counts 2.78 mW of it as clock power
(specification 12.9 gives the table by clock tree level). Setup slack at slow fell from +0.711
to +0.388 ns, and hold at fast rose from +0.015 to +0.049 ns.

The items that stay open are given below.

=============================  =================================  ==============================================
Item                           Figure                             Cause
=============================  =================================  ==============================================
Review weakness T16            none seen                          an antenna diode on a leaf clock net would make
                                                                  that net a trunk net in the rule report; the
                                                                  fix would rebuild the clock tree stage
Hold stage move                one delay cell moved 177.7 um      the legalizer's largest move in the hold
                                                                  stage (runs/gate-route.rst, section 3); not
                                                                  looked into, and hold and routing pass
=============================  =================================  ==============================================

The clock pin slew margin of release 1.1 (144.12 ps against 150 ps) is
closed: the worst clock pin slew is 118.75 ps at typical.

2.3 Hand-off
------------

``make handoff`` builds the views listed in the integration notes (section
1) from the final database into ``build/handoff``, and reads each of them
back. In run release-1.2 all 14 views were built and read back (HANDOFF
PASS). Section 12 of the integration notes gives their figures, and
section 4 the block's power.

2.4 Rebuilding
--------------

The table below gives the commands and their times in run release-1.2, on
the project's machine with the stages on 8 threads and the router on 11.
A run repeats exactly only at the same thread counts: run release-1.2
repeated run gate-r3's router counts, cell counts and every sign-off
figure, and an earlier build of the same commit, on the machine that ran
gate-r3, gave a synthesized netlist and a final database byte for byte
equal to gate-r3's (runs/release-1.2.rst).

========================  ==========================================  ==========
Command                   What it does                                Time
========================  ==========================================  ==========
``make signoff``          every stage from synthesis to the GDS, the  117 min flow,
                          sign-off command and the own checks         80 min sign-off,
                                                                      24 min own checks
``make handoff``          the hand-off views and their read-back      6.5 min
``make ci``               what CI runs (the test command)             14 min at aac3faa
========================  ==========================================  ==========

The tools needed are listed in the README.

3. Release 1.1
==============

3.1 Release
-----------

Release 1.1 of ``meersburg_se`` is commit 066fc11 of this repository. It
holds what release 1.0 holds, with these changes to the flow:

* a trunk stage after global routing, which draws every clock trunk net on
  Metal4 and Metal5 with a via stack on each clock cell pin and a
  one-sided pair of stacks at the clock multiplexer, fixes the wires and
  writes the keep-outs that the route and eco stages use (specification
  10.6, runs/rule1-trunk-stage.rst);
* an eco stage that draws every trunk wire again after each round of its
  antenna repair, and holds the placed antenna diodes while it legalizes
  its new ones;
* wire estimates that take Metal1 at Metal3's values, and a buffer on each
  SRAM output whose estimated load is over 25 fF at placement
  (runs/macro-output-load.rst);
* own checks added since release 1.0: the four-state reset on the routed
  netlist, the SRAM output loads and the cell counts, and a rule report
  that also counts a patch below Metal4 on a trunk net outside the net's
  via pads.

The commits after it add only run records, documents and
scripts/liberty_summary.py, which prints the model tables of the
integration notes and is not part of the flow.

The release was built once from a clean checkout with an empty build folder
(run release-1.1, runs/release-1.1.rst): ``make signoff`` and then ``make
handoff``. The figures in the README come from that run.

3.2 State
---------

The block was signed off against the locked limits of the time. The
sign-off command of run release-1.1 ended
SIGNOFF PASS with 29 classes passed and none failed; lock, frozen,
rebuilt, levels and faults do not apply to this run. Its record check
passed against runs/signoff.csv, which holds the figures of run trunk-r4,
and every figure of its report equals that run's except the simulator's
own run time. Every own check of ``make signoff`` passed: the rule report
(rules 1, 2 and 3 at 0), the floorplan check, scan shift through all eight
chains, the four-state reset on the RTL, the synthesized and the routed
netlist, clock skew, utilization, the strict antenna deck and the SRAM
output loads. ``signoff/pending`` holds only the six surviving mutants, each with the
reason why it survives.

The items that stay open are given below.

=============================  =================================  ==============================================
Item                           Figure                             Cause
=============================  =================================  ==============================================
Clock pin slew margin          144.12 ps at typical against 150   the clock gate
                               ps                                 ``u_weight_path.g_macro[3].address_gate.gate_1``
                                                                  (``sg13g2_slgcp_1``) drives five registers
                                                                  spread over 75 um, 32 to 35 fF with 19 fF of
                                                                  wire; no change was made
Review weakness T16            none seen                          an antenna diode on a leaf clock net would make
                                                                  that net a trunk net in the rule report; the
                                                                  fix would rebuild the clock tree stage
=============================  =================================  ==============================================

3.3 Hand-off
------------

``make handoff`` builds the views listed in the integration notes (section
1) from the final database into ``build/handoff``, and reads each of them
back. In run release-1.1 all 14 views were built and read back (HANDOFF
PASS). Section 12 of the integration notes gives their figures.

3.4 Rebuilding
--------------

The table below gives the commands and their times in run release-1.1, on
the project's machine with the stages on 8 threads and the router on 11.
A run repeats exactly only at the same thread counts: run release-1.1
repeated run trunk-r4 byte for byte in its synthesized netlist, its trunk
wires and its final database.

========================  ==========================================  ==========
Command                   What it does                                Time
========================  ==========================================  ==========
``make signoff``          every stage from synthesis to the GDS, the  99.5 min flow,
                          sign-off command and the own checks         98 min sign-off,
                                                                      36 min own checks
``make handoff``          the hand-off views and their read-back      6 min
``make ci``               what CI runs (the test command)             18 min at 56829f2
========================  ==========================================  ==========

The tools needed are listed in the README.

4. Release 1.0
==============

4.1 Release
-----------

Release 1.0 of ``meersburg_se`` is commit ed01ba1 of this repository. It
holds the RTL, the testbench and its reference model, the constraints of
modes func and shift, the flow from synthesis through scan, floorplan
revision 2, power grid, placement, clock tree, global and detailed routing
and the eco stage to the GDS, the sign-off configuration with its locked
limits, the project's own checks and the hand-off views that ``make
handoff`` builds. The commits after it add only run records and documents.

The release was built once from a clean checkout with an empty build folder
(run release-1.0, runs/release-1.0.rst): ``make signoff`` and then ``make
handoff``. The figures in the README come from that run.

4.2 State
---------

The block is not signed off. The sign-off command of run release-1.0 ended
SIGNOFF FAIL with 27 classes passed and two failed. Electrical failed on one
capacitance pin and on the pending row of the earlier slew misses, under
which nothing failed any more. Record failed because setup slack rose from
+0.467 to +0.687 ns, outside the 2% band of the recorded figures. The row
is now removed, and runs/signoff.csv holds this run's figures. Timing,
routing, DRC, LVS, antenna, IR drop, the clock checks, the crossings,
equivalence, the register comparison with the RTL and gate-level simulation
passed, as did the project's own checks except the rule report.

The items that stay open are given below, each with its figure in run
release-1.0 and its cause. Each stands in ``signoff/pending``.

The table below lists them.

=============================  =================================  ==============================================
Item                           Figure                             Cause
=============================  =================================  ==============================================
Rule 1, clock trunks on        4,611 trunk wire shapes on Metal2  the detailed router's jogs in a clock cell
Metal4 and Metal5              and Metal3                         pin's gcell, where the pin guides include
                                                                  Metal2 and Metal3 and another trunk net often
                                                                  holds the Metal4 column above the pin
Electrical, capacitance        weight0.macro/A_DOUT[23] at 67.44  the SRAM output drives its capture register
                               fF against 64 fF at slow           274 um away, and the global-route repair left
                                                                  this macro-driven net without a buffer
=============================  =================================  ==============================================

Rule 1 had four attempts (runs/route-r2.rst, runs/rule1-trunk-first.rst)
and the electrical misses four (runs/signoff-r2.rst, runs/signoff-r3.rst and
this run), each recorded with its figure. The slew misses of the earlier
runs are closed in this one.

4.3 Hand-off
------------

``make handoff`` builds the views listed in the integration notes (section
1) from the final database into ``build/handoff``, and reads each of them
back. In run release-1.0 all 14 views were built and read back (HANDOFF PASS). The views are those of a layout
that is not signed off. The chip team must take the open items above into
account: the trunk shapes on Metal2 and Metal3 are wires of the block that
a chip-level rule check will count, and the SRAM output over its
capacitance limit drives a load outside the range of its timing model.

4.4 Rebuilding
--------------

The table below gives the commands and their times in run release-1.0, on
the project's machine with the stages on 8 threads and the router on 11.
A run repeats exactly only at the same thread counts.

========================  ==========================================  ==========
Command                   What it does                                Time
========================  ==========================================  ==========
``make signoff``          every stage from synthesis to the GDS, the  83 min flow,
                          sign-off command and the own checks         89 min sign-off,
                                                                      27 min own checks
``make handoff``          the hand-off views and their read-back      6 min
``make ci``               what CI runs (the test command)             18 min at 56829f2
========================  ==========================================  ==========

