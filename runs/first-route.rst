===========
First route
===========

The globally routed database (``11_groute.odb``, zero overflow) was filled
with plain fill cells and given to the detailed router with
``ROUTE_PASSES=1`` on eight threads, so that a first layout would exist
within the session. The router's first pass took 52 minutes and left 51,634
violations, and the run was stopped in its second pass, so no routed
database, no ``final.odb`` and no GDS were written. The stream script was
run on the DEF of the resized database instead, which it streamed with all
of its via cells.

1. Cause and fix
================

The violations are those of a crowded Metal2, where the global route had
been given every track so that the lower portal would converge::

  [INFO DRT-0199]   Number of violations = 51634.
  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing     1222      0   7680      0    274      0   2559      0   1093
  Short             1295    227  17103    127   6220     94   1911    394    670
  Total wire length on LAYER Metal2 = 1044116 um.
  Total wire length on LAYER Metal3 = 1437546 um.

The adjustment must therefore stay at zero in the lower portal only. The
next run sets the closing notes' figures (0.65 on Metal2, 0.5 on Metal3,
0.15 above) everywhere else with ``set_global_routing_region_adjustment``
on the four rectangles around the portal.

Timing was also not nearly met when the detailed route started, against the
rule of the flow. The global-route parasitics gave -2.603 ns at the slow
corner, on the enables of clock gate twins::

  Startpoint: u_nn_engine.step_word[0]_14_$_DFF_P_
  Endpoint:   u_nn_engine.z_gate.gate_91 (clock gating check)
     2    0.158    1.473    1.160    5.080 v _74105_/Y (sg13g2_nand2_1)
     4    0.214    1.515    1.846    6.926 ^ _74147_/Y (sg13g2_inv_1)
    ...
                                    -2.603   slack (VIOLATED)

The engine's z gate has registers in both arms, so its twins do too, and
its enable runs from the channel through the lower portal. Placement
parasitics draw that net straight across strip B and saw no violation. The
fix is a repair on the global-route parasitics in the groute stage
(``global_route -start_incremental``, ``repair_design``, ``repair_timing``,
``global_route -end_incremental``), which was not run in this session.

2. Results
==========

The figures of the stages are given below.

=============================  =============  =============  ==================
Figure                         Resize         Global route   Detailed, pass 0
=============================  =============  =============  ==================
Setup WNS, slow                +0.077 ns      -2.603 ns      not extracted
Setup TNS, slow                0.00 ns        -191.41 ns     not extracted
Hold WNS, fast                 +0.022 ns      -0.562 ns      not extracted
Overflow                       n/a            0              n/a
Router violations              n/a            n/a            51,634
Antenna diodes, violations     n/a            106, 0         not checked
Standard cells (no fill)       51,483         51,589         51,589
Fill cells                     n/a            n/a            54,321
Utilization over the L         68.8%          68.8%          68.8%
Signal wire, vias              n/a            3.94 m         3.05 m, 405,689
Run time (8 threads)           127 s          211 s          52 min (pass 0)
=============================  =============  =============  ==================

3. Not checked
==============

No routed database exists, so extracted timing, the antenna check, the
rule report, the KLayout decks, LVS and the full sign-off run were not run
on a routed layout. The stream script has been run only on an unrouted DEF,
so the signal vias of a routed DEF are untested.
