===========================
Release 1.0 build and views
===========================

Run release-1.0 is ``make signoff`` at commit ed01ba1, from a fresh clone
with an empty build folder, with the stages on 8 threads and the router on
11, followed by ``make handoff`` on its final database. It differs from run
signoff-r3 (115bbf6) only by the Metal5 capacitance of the wire estimates,
which now follows the fit of that run's extraction (signoff-r3.rst, section
3). The stage times were:

===========  ======  ===========  ======  ===========  ======
Stage        s       Stage        s       Stage        s
===========  ======  ===========  ======  ===========  ======
synth        79      detail       26      eco          1,504
floorplan    8       cts          98      final        82
global       295     resize       151     stream       9
repair       46      groute       459     sign-off     5,314
route        2,188   own checks   1,620   hand-off     332
===========  ======  ===========  ======  ===========  ======

The sign-off figure is the command's own time to its last check, and the
own checks' figure is taken from the clock. The run shared the machine with
the end of run signoff-r3 and with a CI run, so its times are longer than
the flow needs alone.

1. Layout
=========

With the fitted Metal5 capacitance the global route read setup 0.725 ns
short before repair, where run signoff-r3 read 0.379 ns. The first repair
found 244 slew, 51 fanout and 62 capacitance violations at its 35% margin
and inserted 358 buffers, and the repair after the hold buffers found 77
slew violations and 1 capacitance violation and inserted 19. The stage
ended with setup met (WNS 0.000 ns) and hold at +0.027 ns. The router
finished with no violation after its seventh pass, and the eco stage
repaired the 14 antenna nets in two rounds::

  Start 0th optimization iteration.     Completing 100% with 15074 violations.
  Start 1st optimization iteration.     Completing 100% with 2723 violations.
  Start 3rd optimization iteration.     Completing 100% with 30 violations.
  Total wire length = 2999077 um.

2. Sign-off
===========

The sign-off command ended::

  SIGNOFF FAIL meersburg_se (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The worst slacks of its timing reports are given below, on extracted
parasitics with 5% OCV.

=====  ========  ==========  =========
Mode   Corner    Setup (ns)  Hold (ns)
=====  ========  ==========  =========
func   slow      +0.687      +0.059
func   typical   +2.617      +0.043
func   fast      +3.186      +0.028
shift  slow      +3.766      +0.059
shift  typical   +5.706      +0.043
shift  fast      +6.830      +0.028
=====  ========  ==========  =========

The worst setup path runs inside the warped FIR's tap register chain, and
the worst hold path ends at an SRAM data input at the fast corner. Both are
copied from the command's reports in release-1.0-paths.txt. Static IR drop
is 0.22% on VDD (2.63 mV) and on VSS (2.64 mV), DRC passed with no marker
(density not checked, as the command notes), and LVS, antenna, routing,
clocks (worst clock slew 137 ps), crossings, equivalence, the register
comparison, gate-level simulation, the bench, coverage and mutants passed.

Electrical failed on one item in each mode::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst weight0.macro/A_DOUT[23] 67.44 fF (at most 64)
  fail pending/slew/*: nothing fails under the pending row meersburg_se:electrical:slew/*: remove the row

No slew pin is over any more (worst weight2.macro/A_DIN[42] at 0.467 ns
against 0.595), so the slew row is removed from ``signoff/pending``. The
capacitance pin's net runs from the SRAM output to its capture register
274 um away. The groute stage estimated it at 56.7 fF and left it without
a buffer, above the 41.6 fF that its 35% margin aims at; its extracted
figure at slow is 67.44 fF. Record failed on setup slack, which rose from
the recorded +0.467 ns to +0.687 ns, beyond 2% of the period.
runs/signoff.csv now holds this run's figures, copied from its report.

3. Own checks
=============

The project's own checks gave::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      4611 violations
         4611 shapes off Metal4/Metal5, 0 pairs below 0.42 um, 0 unrouted
         off Metal4/Metal5 by layer: Metal3 2638 Metal2 1973
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
  FLOORPLAN PASS
  SCAN SHIFT PASS: 8 chains, 8198 flops, 106610 scan_out bits and 106574 flop states compared
  RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets
  CLOCK SKEW PASS: 0.472 ns at slow, 0.267 ns at fast, limit 0.6 ns
  UTILIZATION PASS: start 51.64% (target 52%, 51.5 to 52.5), placed 54.74%, free area 1635239 um2
  8 markers from 200 to 220 stand as notes
  ANTENNA PASS

The four-state simulation ran on the RTL and on the synthesized netlist.
Rule 2 is at 0, as the eco stage now keeps the padding (1f84e34). Rule 1
has the cause given in rule1-trunk-first.rst.

4. Hand-off views
=================

``make handoff`` ran after ``make signoff`` on the same build folder and
read every view back::

  gds            PASS  meersburg_se.gds: top cell meersburg_se, 322 cells, extent 0.00 0.00 2830.08 1047.06 um
  lef            PASS  meersburg_se.lef: block 2830.08 x 1047.06 um, 128 pins, 864 obstruction shapes
  liberty slow   PASS  meersburg_se_slow.lib: 122 setup and 120 hold endpoints on a chip around the block
  liberty fast   PASS  meersburg_se_fast.lib: 122 setup and 120 hold endpoints on a chip around the block
  netlist pwr    PASS  meersburg_se_pwr.v: 126715 instances, supply ports VDD and VSS, every instance on both
  sdc func       PASS  meersburg_se_func.sdc: clocks audio_clk, core_clk, worst setup 0.632 ns (slow), worst hold 0.010 ns (fast)
  report signoff PASS  signoff/: verdict FAIL, static IR drop 0.22%
  HANDOFF PASS: 14 views read back

Each timing model was written in a session that loaded only its own
corner. The fast model's clock insertion delay of core_clk is 0.51 to 0.81
ns against 1.10 to 1.61 ns in the slow one, so the fast view does not carry
the slow delays. The slacks on the SDC lines are the read-back's own
timing of the netlist on the hand-off SPEF, not the sign-off command's. The views are of a layout that is not signed off.

5. Not checked
==============

The sign-off command did not check density (its DRC note). The four-state
reset simulation ran on the RTL and on the synthesized netlist, not on the
routed one. The rule 1 trials of rule1-trunk-first.rst were made on the
database of run signoff-r2, not on this run's. To write the documents
before the run ended, the hand-off views and the strict antenna deck were
also run once from the same database into folders of their own; their
figures equal the run's.
