===================================
Global-route repair and adjustments
===================================

The groute stage now repairs timing on the global-route parasitics. After
the first global route, ``repair_design`` and a setup repair by sizing and
pin swaps (margin 0.05 ns, no rebuffering) run inside an incremental route,
followed by a hold repair (margin 0.03 ns), detailed placement and the end
of the incremental route. Every run below starts from ``10_resize.odb`` on
eight threads, and section 1 gives the stage without layer adjustments. The closing notes' layer adjustments are now given by region
to the open rows, with the lower portal and its mouth left at zero.

1. Timing repair
================

The first global route gave a worse slack than the last run recorded,
because that figure was taken after the antenna repair. The enables of the
z gate twins of ``u_nn_engine`` still led::

  == timing before repair
  wns max -3.038
  tns max -230.314
  worst slack min -0.875
  [INFO RSZ-0038] Inserted 21 buffers in 22 nets.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.620 | ... | u_nn_engine.z_gate.gate_91/GATE
      final |       0 |      85 |        0 |      0 |    35 |    +0.0% |    0.028 | ... | u_warp_fir.product_43_$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3 hold buffers.

The electrical repair alone (14 slew and 12 capacitance misses, mostly on
the long enables) took the setup WNS from -3.038 to -1.620 ns. Sizing and
swaps then closed it to +0.028 ns on the repair's own estimate. The
incremental route moved the figures back a little, and the antenna diodes
cost another 16 ps of hold. The table below compares the stage's results.

===========================  ===============  ===============  ===============
Figure                       Last run         Before repair    End of stage
===========================  ===============  ===============  ===============
Setup WNS, slow              -2.603 ns        -3.038 ns        -0.110 ns
Setup TNS, slow              -191.41 ns       -230.31 ns       -0.28 ns
Hold WNS, fast               -0.562 ns        -0.875 ns        -0.261 ns
Overflow                     0                0                0
Antenna diodes               106              n/a              89
Repair buffers               n/a              n/a              21 + 3 hold
Stage run time               211 s            n/a              335 s
===========================  ===============  ===============  ===============

The misses left are other paths. Setup misses by 0.110 ns on the lane
multiply-accumulate (``g_lane[3].u_mac_lane.activation_q_3_`` to
``accumulator_20_``) and by 0.063 ns in ``u_warp_line`` (``loop_negative_0_``
to ``loop_tap_n_13_``). Hold misses by 0.261 ns at
``u_weight_path.g_macro[5].captured_20_`` from ``data_q_11_``. The hold
repair stopped at three buffers with RSZ-0064, and its cause was not
examined.

2. Layer adjustments
====================

The closing notes' adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) were given as region adjustments, with the layer
adjustments left at zero, so that the lower portal keeps its tracks.

The first try covered the die with four rectangles around the portal. A
region adjustment on a gcell of no capacity (a macro, Metal2 to Metal4 over
strip B, the die edge) wraps to nearly 65,535 tracks, so the router saw
fifty times the resources and the run was stopped::

  [WARNING GRT-0113] Underflow in reduce: cap, reducedCap: 0, 65515
  Metal2     Vertical       378146      18872653          -4890.84%

The second try gave the adjustments only to the lane channel and the lower
arm, each a keep-out (7.56 um) clear of the macros and 12 um inside the die,
and left the portal's column at zero. It had no underflow, but 136 overflow
units were left after 30 rounds, and the stage stopped with GRT-0116::

  Metal2          161728         92873           57.43%             0 /  2 / 13
  Metal4          304941         78280           25.67%             1 /  6 / 71
  Total           996562        410127           41.15%            13 /  9 / 136
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 61 overflow units that the congestion report lists by gcell, 27 lie
at the portal's mouth in the channel (y 705.6 to 712.8 um), where the
adjusted channel meets the unadjusted portal, 22 in and beside the portal,
and 12 in the slot column of strip A (x 1663 to 1670 um).

The third try, run as a bare global route from ``10_resize.odb``, also left
the portal's mouth (x 760 to 915 um, up to y 740 um) and the slot's mouth
(x 1650 to 1725 um, from y 960 um) at zero. It converged in 14 rounds and
1 min 59 s, and the stage was then run with it (section 3)::

  Metal2          163269         97433           59.68%             0 /  0 /  0
  Metal3          255371        135662           53.12%             0 /  0 /  0
  Metal4          303282         73789           24.33%             0 /  0 /  0
  Metal5          255312         90667           35.51%             0 /  0 /  0
  Total           998103        407304           40.81%             0 /  0 /  0

It moves about 40,000 units of demand from Metal2 and 49,000 from Metal3 to
Metal4 and Metal5, for 2.2% more wire. The flow now uses this setting. The
table below gives the tries against the stage's route without adjustment.
Resource and demand are those of the router's final report (the derated
resource for the first try, which had none).

============================================  ==========  ===============  =============  ========
Setting                                       GRT-0113    Metal2 resource  Metal2 demand  Overflow
============================================  ==========  ===============  =============  ========
No adjustment above Metal1                    0           380,526          137,496        0
Four rectangles around the portal             over 1,000  18,872,653       n/a            stopped
Channel and lower arm, portal column free     0           161,728          92,873         136
As before, portal and slot mouths free        0           163,269          97,433         0
============================================  ==========  ===============  =============  ========

3. Stage with the adjustments
=============================

The groute stage was run again with the third setting. The route stayed at
zero overflow, also after the repair, but the longer upper-layer detours
leave more setup to repair, and the z gate enable leads again::

  Endpoint:   u_nn_engine.z_gate.gate_91
                                      -0.670   slack (VIOLATED)

The table below compares the end of the stage for both settings.

===========================  ===============  ===============
Figure                       No adjustment    Open rows
===========================  ===============  ===============
Setup WNS before repair      -3.038 ns        -2.085 ns
Setup WNS, end of stage      -0.110 ns        -0.670 ns
Setup TNS, end of stage      -0.28 ns         -8.14 ns
Hold WNS, end of stage       -0.261 ns        -0.429 ns
Hold buffers                 3                11
Antenna diodes               89               118
Stage run time               335 s            342 s
===========================  ===============  ===============

The committed flow uses the open rows, because the crowded Metal2 was what
stopped the detailed route. The setup repair gained 2.1 ns before the
incremental route and lost 0.5 ns in it, so a second repair round after the
incremental route is the next step for timing.

4. Not checked
==============

No detailed route was run, so the effect of the repair and of the
adjustments on routing time and on the router's violations is not known.
Timing is from global-route parasitics only.
