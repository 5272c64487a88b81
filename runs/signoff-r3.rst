========================================================
Clean-checkout sign-off run with the wider repair margin
========================================================

Run signoff-r3 is ``make signoff`` at commit 115bbf6, from a fresh clone with
an empty build folder, with the stages on 8 threads and the router on 11.
It differs from run signoff-r2 (9fa6fe8) by the eco stage that keeps the
padding (1f84e34) and by the groute stage's electrical repair, which works
with a margin of 35% in place of 20% and runs once more after the second
hold repair. The stage times were:

=========  ======  =========  ======  =========  ======
Stage      s       Stage      s       Stage      s
=========  ======  =========  ======  =========  ======
synth      75      detail     26      eco        597
floorplan  9       cts        82      final      61
global     258     resize     155     stream     12
repair     44      groute     407     sign-off   5,752
route      1,897
=========  ======  =========  ======  =========  ======

The sign-off command ran beside the next run's flow, so its time is longer
than in run signoff-r2.

1. Layout
=========

The groute stage's first repair found 133 slew, 51 fanout and 36
capacitance violations at the wider margin and inserted 220 buffers; the
repair after the hold buffers found 83 slew and 4 capacitance violations
and inserted 27. Setup was met (WNS 0.000 ns) and hold at +0.023 ns on
global-route parasitics. The router finished with no violation after its
seventh pass, and the eco stage repaired the 15 antenna nets in one round::

  Start 0th optimization iteration.     Completing 100% with 14905 violations.
  Start 1st optimization iteration.     Completing 100% with 2820 violations.
  Start 6th stubborn tiles iteration.   Completing 100% with 0 violations.
  Total wire length = 2993779 um.

2. Sign-off
===========

The sign-off command ended::

  SIGNOFF FAIL meersburg_se (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed against the figures of run signoff-r2. Setup is met
by +0.505 ns in func at slow, and hold by +0.023 ns at fast. Static IR drop
is 0.22% on each rail, and DRC passed with no marker. Electrical failed on
slew only::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst weight4.macro/A_DIN[10] 0.7387 ns (at most 0.5952), weight0.macro/A_DIN[27] 0.7286 ns (at most 0.5952)

No capacitance pin was over, where run signoff-r2 had three. The own
checks gave rule 1 at 4,611, rule 2 and rule 3 at 0, skew 0.475 ns at slow
and 0.264 ns at fast, and passes for the floorplan, scan shift, both
four-state simulations and utilization. The strict antenna deck found no marker above 200.

3. Cause of the slew misses
===========================

The nine SRAM data inputs are driven by ``sg13g2_buf_1`` buffers about 300
um away. The net of weight4.macro/A_DIN[10] carried 38 fF of wire at the
global route and 73 fF in the flow's extraction of the final database, so
the repair, even with its margin, took the net for a short one. The flow's
estimate used the kit's Metal5 capacitance of 0.086 fF/um. A least-squares
fit of the extracted capacitance of the 27,164 nets of 20 um or more over
their routed length per layer (``scripts/layer_cap_fit.py``) gave::

  Metal2   0.1389 fF/um
  Metal3   0.1804 fF/um
  Metal4   0.1280 fF/um
  Metal5   0.1772 fF/um

Every layer but Metal5 lies at or below the flow's estimate. Metal5 signal
wires run between the rail straps, which stand on every row, so they carry
about twice the capacitance that the kit's correlated value gives. Commit
ed01ba1 sets the Metal5 estimate to the fitted 0.177 fF/um, and its run is
release-1.0.

4. Not checked
==============

The hand-off views were not built from this run, because release 1.0 is
built from the next commit.
