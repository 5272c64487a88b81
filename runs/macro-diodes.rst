=================================================
SRAM pin diodes and second repair at global route
=================================================

The groute stage now places antenna diodes at the SRAM pins before the
global route, and repairs timing a second time after the incremental route.
The run below started from the same ``10_resize.odb`` as the last
groute-repair run, on four threads, at commit fd8d39f.

1. Cause and fix
================

The SRAM abstracts carry no antenna values, so the router's antenna check
passes nets into and out of the macros that can break the rule in the
layout. Every SRAM input whose net has a gate driver, and every gate input
that an SRAM output drives, now gets an ``sg13g2_antennanp`` beside it
(``flow/macro_diodes.tcl``). Tie nets get none::

  macro diodes: 1342
  max displacement          159.3 u
  delta HPWL                    3 %

The diodes add a fanout to each SRAM output net, and the electrical repair
then found fanout misses that it buffered, together with the long z gate
enables of ``u_nn_engine``::

  [INFO RSZ-0035] Found 53 fanout violations.
  [INFO RSZ-0038] Inserted 133 buffers in 77 nets.
         0* |  0 |  0 | ... |   -1.864 | ... | u_nn_engine.z_gate.gate_91/GATE
      final |  0 | 91 | ... |    0.024 | ... | g_lane\[3\].u_mac_lane.accumulator_22_$_DFF_P_/D
  [INFO RSZ-0032] Inserted 165 hold buffers.

In the last run, the incremental route had given back half a nanosecond of
the repair's gain. A second round of sizing, pin swaps and hold buffers now
follows the incremental route. In this run it had little left to do (two
setup endpoints, one hold buffer), because the first round already held.

2. Results
==========

The table below compares the end of the stage with the last groute-repair
run (commit 6c5e59b). Both use the region adjustments of the open rows.

===========================  ===============  ===============
Figure                       Last run         This run
===========================  ===============  ===============
Setup WNS before repair      -2.085 ns        -2.564 ns
Setup WNS, end of stage      -0.670 ns        0.000 ns (met)
Setup TNS, end of stage      -8.14 ns         0.00 ns
Hold WNS, end of stage       -0.429 ns        +0.020 ns
Overflow                     0                0
Repair buffers               n/a              133 + 166 hold
Antenna diodes (router)      118              71
SRAM pin diodes              0                1,342
Stage run time               342 s            483 s (4 threads)
===========================  ===============  ===============

``report_wns`` gives 0.000 when no endpoint fails. Timing is from
global-route parasitics only.

3. Not checked
==============

Why the first repair round held its gain through the incremental route in
this run and not in the last was not examined. The diodes' effect on the
layout's antenna figures is seen only in the GDS, which the sign-off
command's antenna check does not read at the SRAM pins.
