=========================
First whole sign-off run
=========================

The sign-off command was run once in full on the routed layout of run
route (``final.odb`` and ``final.gds``, commit daf1545), with both modes
(func, shift) and all three corners, on eight jobs::

  signoff run signoff/meersburg_se.toml -j 8 --record

It took 69 minutes, most of them in the KLayout decks, and ended::

  SIGNOFF FAIL meersburg_se (not signed off): 21 passed; failed: rtl, routing,
  antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

Every failing item stood in ``signoff/pending`` with its figure, and
``runs/signoff.csv`` held the run's main figures for the record check until
run signoff-r2 replaced them. It now holds those of run release-1.0.

1. Results
==========

The table below lists the checks that failed, with their figures.

===========  ===========================================================================
Check        Failing items
===========  ===========================================================================
rtl          465 of 8,304 registers and 16 SRAM inputs differ from the RTL
routing      12,696 markers of the router's checker, 5,152 shorts in the trace
antenna      21 nets, up to a ratio of 292.7 against 200
drc          2,973 markers, M2.b 2,558 of them
lvs          396 shorts
slack        setup -0.758 ns (func, slow), hold -0.639 ns (shift, slow)
clocks       clock pin slew 308 ps at typical against 150 ps, 1,587 of 8,211 pins
electrical   97 slew and 47 capacitance misses at slow
===========  ===========================================================================

The checks of function (bench, coverage, mutants, gatesim on the final
netlist, equiv, structure, crossings), of constraints (sdc, constrained,
exceptions, corners, parasitics) and of the layout's placement, grid,
macros, power and IR drop passed. The main figures are given below.

========================  ==============
Figure                    Value
========================  ==============
Setup slack               -0.758 ns
Hold slack                -0.639 ns
Clock latency             1.697 ns
Clock skew                1.286 ns
Clock slew                308 ps
Power (workload)          18.41 mW
Clock power               15.11 mW
IR drop                   0.25% (3.04 mV)
Wire length               3.12 m
Placed cells              53,422
Utilisation (box)         65.8%
========================  ==============

2. Causes
=========

The routing, drc, lvs and antenna items come from the unfinished detailed
route (runs/route.rst): three router passes left the gaps between the
weight macros and the lower portal's mouth full of shorts.

The rtl items come from synthesis, which recoded two state machines, folded
three registers into case tables and merged two register rings while
keeping the RTL's names. A changed synthesis script keeps all three
(runs/rtl-check.rst, branch rtlcheck), and the rtl check passes on its
floorplan database, but its placement overflowed at global route, so the
flow on main keeps the old script.

The setup misses are the z gate enables of ``u_nn_engine``. The gate's
twins sit in both arms, so the enable runs through the lower portal on a
chain of weak buffers::

     2  277.8105  1.3562  1.0232  4.7245 v _74105_/Y (sg13g2_nand2_2)
     4  386.0574  0.9260  1.1631  5.8876 ^ _74147_/Y (sg13g2_inv_4)
     4  225.4683  1.1556  1.1038  8.0293 v fanout18108/X (sg13g2_buf_1)
                                -0.7578   slack (VIOLATED)

The hold misses lie in mode shift only, on the sample inputs, whose shift
budget starts at 0 ns. The flow repairs hold in mode func.

The clock pin slew is highest behind the clock gate twins. A twin is an
``sg13g2_slgcp_1`` that drives up to eight registers.

3. Next work
============

The pending list gives the order below, each step judged at placement or
global route before the next detailed route.

1. Keep the gaps of strip A and the lower portal's mouth routable: the plan
   puts ``cfg_port`` below the upper portal, not inside it, and no unit in
   the slots. A first try with blockages overflowed at global route
   (route.rst), so the cell area must move with care.
2. Route the trunk nets before the signal nets, so that rule 1 holds and the
   tree's arrivals stay as built (skew 1.436 ns on the routed wires).
3. Give the clock gate twins fewer registers or a stronger driver for the
   clock pin slew, and a buffer tree to the z gate enables of the engine.
4. Repair hold in mode shift as well as in the flow's own mode. A try that
   read the constraints of mode shift inside the groute stage stopped,
   because OpenSTA can't replace an input delay that has a reference pin
   (``pcm_in_valid already has an input delay with a reference pin``), so
   the repair needs a session of its own in mode shift.
5. Remake the layout from the changed synthesis, which closes the rtl items,
   once the upper portal has room for its placement.
6. Repair the last misses by a scripted ECO on the routed database.

4. Not checked
==============

The density rules were not run (the command notes it). The run's figures
for timing use the command's own extraction, and the flow's extraction of
the same layout gives setup -0.424 ns and hold +0.015 ns. The causes of the
electrical misses and of the one NW.b1 marker were not traced.
