===================================================
Clean-checkout sign-off run on floorplan revision 2
===================================================

Run signoff-r2 is ``make signoff`` at commit 9fa6fe8, from a fresh clone with
an empty build folder and an empty HOME, with the stages on 8 threads and
the router on 11. It rebuilt every stage from synthesis to the GDS, ran the
sign-off command and then the project's own checks. The stage times were:

=========  ======  =========  ======  =========  ======
Stage      s       Stage      s       Stage      s
=========  ======  =========  ======  =========  ======
synth      62      detail     23      eco        1,752
floorplan  6       cts        81      final      110
global     268     resize     137     stream     12
repair     44      groute     353     sign-off   5,020
route      2,314
=========  ======  =========  ======  =========  ======

1. Layout
=========

The router finished with no violation after its fifth pass::

  Start 0th optimization iteration.     Completing 100% with 14909 violations.
  Start 1st optimization iteration.     Completing 100% with 2835 violations.
  Start 3rd optimization iteration.     Completing 100% with 37 violations.
  Start 4th guides tiles iteration.     Completing 100% with 0 violations.
  Total wire length = 2990497 um.
  Total number of vias = 403990.

It left 21 nets over the antenna ratio. The eco stage repaired them in two
rounds of diodes and incremental routing, to none.

2. Sign-off
===========

The sign-off command ended::

  SIGNOFF FAIL meersburg_se (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every class passed except those listed in section 3. The lock class does
not apply in a clone that stands alone. The worst slacks of its timing reports are given
below, on extracted parasitics with 5% OCV.

=====  ======  ===============  ==============
Mode   Corner  Setup (ns)       Hold (ns)
=====  ======  ===============  ==============
func   slow    +0.467           +0.114
func   typ     +2.530           +0.070
func   fast    +3.155           +0.037
shift  slow    +3.792           +0.114
shift  typ     +5.726           +0.070
shift  fast    +6.844           +0.037
=====  ======  ===============  ==============

The worst setup path runs from a lane's activation register to its
accumulator, and the worst hold path is at the fast corner. Both are copied
from the command's reports in signoff-r2-paths.txt. Static IR drop is 0.22%
on VDD (2.62 mV) and 0.22% on VSS (2.63 mV).

3. Misses
=========

Electrical fails in both modes at the slow corner::

  fail slew/func/slow_1p08V_125C: 11 pins over; worst weight0.macro/A_DIN[27] 0.7101 ns (at most 0.5952)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place9443/X 305.7 fF (at most 300), weight0.macro/A_DOUT[6] 69.23 fF (at most 64)

The SRAM data inputs over the limit are driven by ``sg13g2_buf_1`` buffers
from placement repair, whose routed nets, with the pin's antenna diode, slew
well above the estimate that the groute stage's repair with its 20% margin
saw. The output ``A_DOUT[6]`` carries its capture register and the pin's
diode. The first sign-off run had 18 slew and 5 capacitance pins over, so
the margin removed most, not all. The repair on extracted parasitics in the
eco stage, which would see the routed nets, failed with DRT-1010 (record
route-r2).

DRC passed with no marker (``PASS drc 3 of 3 items``), where the first run
on revision 2 had 136. The command notes that density was not checked.

The record check compared the run's figures with runs/signoff.csv, which
still held the first layout's (setup -0.758 ns, hold -0.639 ns, power 18.4
mW). That file now holds this run's figures, copied from its report.

The own checks gave::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      4685 violations
  rule 2 one empty site beside padded cells                   9 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
  FLOORPLAN PASS
  SCAN SHIFT PASS: 8 chains, 8198 flops, 106610 scan_out bits and 106574 flop states compared
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  CLOCK SKEW PASS: 0.458 ns at slow, 0.256 ns at fast, limit 0.6 ns
  UTILIZATION PASS: start 51.64% (target 52%, 51.5 to 52.5), placed 54.74%, free area 1635239 um2
  8 markers from 200 to 220 stand as notes
  ANTENNA PASS

Rule 1 has the cause given in record route-r2. The nine rule 2 cells each
stand next to an antenna diode that the eco stage placed, because its
detailed placement ran without the padding setting. Commit 1f84e34 makes the
eco stage read the padding. Its eco stage, run by hand on four threads on
this run's routed database, left rule 2 at 0 and no antenna net (rule 1 at
4,685, rule 3 at 0). The clean rebuild of that commit has not been made.

4. Hand-off views
=================

``make handoff`` first ran on this run's final database while the sign-off
command was still running, and 10 of its 14 lines passed. The LEF writer
stopped on the routed database (a wire's bounding box that Tcl cannot
read), so the LEF and the two timing models that are read against it
failed, and the sign-off reports were not there yet. After commit 1f84e34,
which mends the LEF writer, it ran again from a clone of that commit on the
same database and sign-off reports. The check's sign-off line then failed
on its own script (a backslash inside an f-string expression, which Python
3.11 refuses), which the commit after this record mends. With that script
the read-back gave::

  lef            PASS  meersburg_se.lef: block 2830.08 x 1047.06 um, 128 pins, 860 obstruction shapes
  liberty slow   PASS  meersburg_se_slow.lib: 122 setup and 120 hold endpoints on a chip around the block
  spef fast      PASS  meersburg_se_fast.spef read at corner fast
  sdc func       PASS  meersburg_se_func.sdc: clocks audio_clk, core_clk, worst setup 0.353 ns (slow), worst hold 0.020 ns (fast)
  report signoff PASS  signoff/: verdict FAIL, static IR drop 0.22%
  HANDOFF PASS: 14 views read back

``make handoff-check-fault`` (a LEF cut in half and the fast SPEF removed)
failed the LEF, both timing models and the fast SPEF, as it must. The views
are of a layout that is not signed off.

5. Not checked
==============

The run's own checks were also started by hand on the same database while
the sign-off command ran, to have their figures early, and the figures above
are those of that run. The trunk-guide trial for rule 1 (record route-r2,
section 4) was not part of this run.
