===============================
Meersburg-SE verification plan
===============================

1. Approach
===========

The bit-exact reference model in ``model/`` is written from the
specification, and every output sample and response word of the design is
compared with it. The top-level testbench was written from the specification
by an engineer who did not write the RTL. Each unit also has a unit bench
that compares it with the model's function for that unit. The installed
sign-off command judges the testbench, its coverage and the mutants, and the
project's own scripts cover what the command does not measure. Release 1.3
is verified on a patched copy of the tree, and section 7 describes it.

2. Top-level testbench
======================

The testbench ``tb/meersburg_se_tb.sv`` runs the event scripts that
``tests/gen_cases.py`` writes from the model. In release 1.3 the testbench,
the generator and the model are the patched copies in ``build/eco/tree``,
and the scripts and expected files are those in ``tests/cases/eco1``
(section 7). Release 1.2's cases in ``tests/cases/`` stay locked, and
release 1.2's bench (``make bench``) still runs them on release 1.2's RTL.
Every run compares every output sample and response word, checks the port
window of 5 to 6 audio cycles on every sample, and fails on any extra or
repeated ``pcm_out_valid``. ``pcm_out_valid`` and ``pcm_out_data`` may
change only in the time step of a rising ``audio_clk`` edge or while
``audio_rst_n`` is low, and the configuration outputs only at a rising
``core_clk`` edge or while ``core_rst_n`` is low. The runs of release 1.3
are listed below. Release 1.2 has the first eleven, in which a hop with
ENABLE clear leaves the taps as they are.

==============  =============================================================  ===============
Run             Checks                                                         Review findings
==============  =============================================================  ===============
workload        6,144 weight words loaded, three hops of tone and noise,       R7
                state and history readback, the three figures
core_reset      core reset alone after an odd and an even count, in            R1, R2, R5
                mid-packet and during hop work; SRAMs read zero after it;
                an access in the first cycle after it ends
audio_reset     audio reset alone after an odd and an even count, a strobe     R1
                in the first audio cycle after it ends
packets         every packet type and error code, length zero, back to back,   R5
                a header held by a full response queue, long packets that
                set LONG without a response, and a write of four words with
                a fifth unmarked word from a controller that waits for
                each response, answered once, with LONG cleared by CLEAR
backpressure    random ``cfg_rsp_ready`` over readbacks of all memories,       R6
                cycle counters saturated before the stream, and all of
                weight0 read from about cycle 500 of a hop with
                ``cfg_rsp_ready`` low for two stretches of 3,000 cycles,
                whose pass_cycles must equal those of a hop without readback
weights         WEIGHT_LOAD refused with BUSY while enabled or busy, weights   R4
                read back unchanged, reload when idle, readback during hops,
                and a load refused after ENABLE is cleared at about cycle
                1,000 of a hop and after ENABLE is set with no hop running
parameters      WARP written inside a pass, hop parameters during a hop,
                ENABLE cleared and set again, so that the hop at sample 47
                ramps to the unit impulse and sample 65 passes unchanged,
                a knee below the floor, and NORM, LIMIT and RELEASE written
                at about cycle 1,000 of a hop and again at about cycle
                3,650, while its coefficient unit runs
saturation      full-scale square waves at WARP 127 and -128, a target of      R12
                -2^19, features at -128, c_32 beyond 16 bits, WARP changed
                on every sample until the delay line saturates
overrun         a second strobe during a pass at an 18 ns core clock is
                dropped and sets DROPPED and OVERRUN
crossings       audio resets 4.3 to 6.6 core cycles after a reference edge,
                whose sample must enter the delay line with its output
                lost, audio resets with no sample in flight, core resets
                while ``pcm_out_valid`` is high, during a pass and with the
                ports quiet, strobes at edges 1 to 9 after an audio reset
                and after core resets with STATUS read after them (DROPPED
                clear), core resets 0.85 to 4.35 audio cycles after a
                reference edge, 45 core reset pulses of 4 core cycles to
                2.05 audio cycles with one strobe at edge 1 to 9 after
                each and STATUS read after it, and audio resets 0.4 to
                7.6 core cycles after a strobe on silence
sampling_point  ENABLE cleared at six successive core cycles around the        E1, E3
                sampling points of six hops with shaped targets, each
                followed at once by a weight load and a STATUS read, and
                each output checked against the outcome that the loads show
disabled_hop    shaped taps, then hops with ENABLE clear that ramp to the      E3
                unit impulse, a weight load and a readback during the first
                impulse load, each reset alone in a ramp, ENABLE set again
                for one hop, and the history read back after it
==============  =============================================================  ===============

The drop windows are those of specification section 7.3. After the release
of either reset, of any length, the strobes at the first eight audio edges
must be dropped and the one at the ninth edge taken. A strobe that is taken
must give one output sample, whole and within the port window, unless a
reset follows it. An output already on its way when a core reset is
asserted may show up to the fourth audio edge after the assertion, and from
the fifth edge ``pcm_out_valid`` must stay low until a sample taken after
the reset comes out. The generator refuses a script with a slot in the
first eight edges after a release that is not marked dropped. After a core
reset the taps are a unit impulse, so the sign-off bench cannot see a
dropped strobe that reaches the delay line without giving an output.
``tb/probe.sh`` checks that a dropped strobe starts no pass, and the
crossings run reads STATUS after every core reset pulse (DROPPED clear).

The sample whose strobe an audio reset follows within about four core
cycles may or may not be taken, so the crossings run sweeps that range only
on silence with the engine off, where either outcome leaves the same state,
and judges only that no false or repeated sample appears.

The sampling_point run cannot time a write to a named core cycle. The
CONTROL header that clears ENABLE is sent 33 to 38 core cycles after the
first falling core edge that follows the reference edge of the hop's last
sample, and a weight load of the words already held follows it at once.
Each load must be refused exactly when the STATUS read after it shows
BUSY, and over the run both outcomes must occur, which shows that the
sweep crossed a sampling point. The run loads weights whose recurrent rows
are zero and whose output biases give shaped targets. Every hop that runs
therefore has the same targets, and a hop that finds ENABLE clear loads
the unit impulse. The expected output of a sample then depends on the
outcome of the last two races, and the bench takes it from the answers of
their weight loads (section 7.3). In release 1.3 the loads sent at 33 to
35 are accepted and those at 36 to 38 refused with BUSY (``make
eco-bench``). Release 1.2's run in ``tests/cases/`` assumes that a hop
that does not run changes no output, and on the RTL at 727f7d6 its loads
sent at 33 to 35 were accepted and those at 36 to 38 refused.

The runs crossings, core_reset and audio_reset are repeated by
``tb/probe.sh`` around the unchanged testbench, because the sign-off bench
may not reach inside the design. The wrapper requires the strobes of
specification section 3.4 (``pass_start``, ``pass_busy``, ``pass_done``,
``hop_end``, ``section_valid``, ``result_valid``, ``tap_load_done``) to
change only at a rising ``core_clk`` edge while ``core_rst_n`` is high, and
every ``pass_start`` to follow a strobe that started no other pass by 4 to 6
core cycles. A strobe that the script marks as dropped must start no pass,
and every pass must give an output within 7 audio edges unless a reset
follows its strobe. CI runs it beside the sign-off bench. In release 1.3
the patched probe reads the dropped mark from its new bit (section 7.2),
and its three runs go through the trace comparison of section 7.5, which
fails when one of them fails.

The new checks were each seen to fail once. The off-edge checks of the
testbench and of the unit bench failed on the crossings before 5a79ada
(``pcm_out_valid`` cleared 81.7 ns after an audio edge by a core reset,
``sample_valid`` cleared 1.3 ns after a core edge by an audio reset), and
those of ``tb/probe.sh`` on a ``pass_busy`` pulse forced 7.2 ns after a core
edge. Cases generated from faulty models failed in the runs named: a model
that clears the delay line at an audio reset (crossings), one that applies
hop parameters to the running hop (parameters), a figure compare pointed at
RAMP_MAX (backpressure), and a sweep of two offsets before the sampling
point (sampling_point). The load check failed on a copy of the testbench
that read the BUSY code as 4.

The drop windows and the output cut by a core reset were seen to fail in
the same way. The results are listed below.

==============================  ===========================================  ==============================================
Check                           Bad input                                    Failure
==============================  ===========================================  ==============================================
unit bench, windows             ``pcm_port`` at 7e8f593                      ``sample ff9d without a strobe, the word of
                                                                             the strobe at edge 8 after a release, which
                                                                             must be dropped``
unit bench, windows             a copy whose core end believes the audio     ``sample c4be without a strobe, the word of
                                end's readiness without first seeing it      the strobe at edge 2 after a release``
                                low
unit bench, core reset cut      a copy whose output load stays enabled for   ``output strobe f4fd without a sample, 5 audio
                                two audio cycles after its mask falls        edges after a core reset was asserted``
unit bench, audio reset         a copy that lets one output through at the   ``output strobe deb6 without a sample``, in
                                first settle cycle after an audio reset      a short audio reset during a pass
crossings run                   the ninth strobe after an audio reset        ``extra pcm_out_valid``, and in the probe
                                marked dropped                               ``sample 48, which must be dropped, started
                                                                             a pass``
crossings run                   the eighth strobe marked taken               ``sample 47: output expected 0000 got 0775``,
                                                                             then ``sample 48: no output within 6 audio
                                                                             cycles``
crossings and core_reset runs   the copy with the longer output load         ``extra pcm_out_valid ..., 5 audio edges
                                                                             after a core reset was asserted``
crossings run and probe         the copy whose core end does not wait        ``sample 99 started a pass but gave no output,
                                                                             and no reset followed its strobe``, and
                                                                             DROPPED set in a STATUS read after a pulse
generator                       the eighth strobe after an audio reset not   ``sample 47 lies in the window after a
                                marked dropped                               release, but is not marked dropped``
==============================  ===========================================  ==============================================

The copies were made outside the repository and the RTL was not changed.

3. Unit benches
===============

Each unit bench under ``tb/unit/`` is run by its script and compares the
unit with the model's function for it. Each was seen to fail on a flipped
expected value.

==============  ==============================================================
Bench           Contents
==============  ==============================================================
pcm_port        650 strobes taken and 366 dropped on unrelated clocks, each
                reset alone after odd and even counts, windows of both
                crossings, audio resets inside the core cycle in which
                ``sample_valid`` is high and at 16 points after a strobe,
                core resets while ``pcm_out_valid`` is high and 16 at 0.6
                to 5.1 audio cycles after a strobe, the release windows
                after audio resets of 40 ns to 2.5 audio cycles and core
                resets of 4 core cycles to 2.5 audio cycles, 72 core resets
                shorter than two audio cycles with one strobe at one of
                edges 1 to 9, and ``sample_valid`` and the output port
                changing only at their own clock edges
warp_line       592 samples, every section output, dropped samples, resets
warp_fir        420 passes and 12 tap loads, extreme falling targets
band_analysis   45 hops, zero and full-scale taps, carried means
nn_engine       four hops at 16 and 24 lanes, clear and readback arbitration
mac_lane        400 rows with extreme operands
weight_path     loads, readback, stream timing and bank enables
coef_unit       144 hops, every release shift, extreme limits, readbacks
cfg_port        736 packets with every error, long packets that set
                LONG without a response, resets in mid-packet
==============  ==============================================================

Release 1.3 runs the same benches from the patched copy, in which the
coef_unit and nn_engine benches expect a disabled hop's impulse load
(section 7.4).

4. Project checks
=================

The checks below cover what the sign-off command does not measure. Each has
a scripted bad input that it must fail on.

==============================  ===============================  ===============================
Check                           Command                          Bad input
==============================  ===============================  ===============================
Model self-test                 ``make model-test``              a wrong expectation (once)
Manufacturability rules 1-3     ``make rules``, and on a routed  ``make rule-fault``: a via on a
                                database                         reserved Metal5 track;
                                ``scripts/rule_report.tcl``      ``scripts/rule_fault.sh``: a wire
                                                                 on and a wire beside a reserved
                                                                 track, a trunk segment on
                                                                 Metal3, a Metal2 patch on a
                                                                 trunk outside its via pads, a
                                                                 trunk at single spacing, a
                                                                 trunk wire on the track beside
                                                                 a reserved one
Floorplan and scan targets      ``make check-floorplan``         ``make check-floorplan-fault``:
                                                                 a macro turned over
Scan shift, eight chains        ``make scan-shift``              ``make scan-shift-fault``: two
                                                                 flops swapped, one bypassed, a
                                                                 reset synchronizer not bypassed
Four-state reset (Icarus)       ``make reset-four-state``,       ``make reset-four-state-fault``:
                                ``reset-four-state-netlist``,    one control flop's reset removed;
                                ``reset-four-state-routed``      ``make reset-four-state-routed-fault``:
                                                                 the resets of cfg_rsp_valid and
                                                                 its fill count tied off in the
                                                                 routed netlist
Clock skew, at most 0.6 ns      ``make clock-skew``              ``make clock-skew-fault``: six
                                                                 delay cells before one flop
Utilization over the L          ``make utilization``             ``make utilization-fault``: start
                                                                 area raised by 15%
SRAM output load headroom,      ``make macro-output-load``       ``make macro-output-load-fault``:
15% below each pin's limit                                       one output net's extracted
                                                                 capacitance raised eight times
==============================  ===============================  ===============================

The scan shift simulation flushes ten coded phases, all zeros and all ones
through the eight chains of the stitched netlist in Verilator, and compares
every bit at ``scan_out`` and the state of every chain flop. The four-state
simulation starts the SRAM models at X and requires every control output to
be known at every edge after power-up and after each reset alone. It runs on
the RTL, on the synthesized netlist and on the netlist of the routed
database without its fill and antenna cells. A flop's reset tied off alone
does not fail the routed netlist at cfg_rsp_valid, because in reset that
flop loads a known zero from the reset fill count at the first clock, so the
planted fault also ties off the count.
The records of these checks are in runs/own-checks.rst. Flat timing across a
hierarchy does not apply, because the block is one level.

For release 1.3, ``eco/checks.mk`` runs the same checks on the ECO
database ``build/eco/final.odb`` (``make eco-own-checks``, part of ``make
signoff``). They use release 1.2's scan chain list and start area, because
the ECO adds no flop and moves no macro. The SRAM output load and power
group checks read the ECO's sign-off outputs only after ``make
eco-signoff-match`` has found the database among the inputs of that run,
and ``make eco-own-faults`` plants a changed hash in a copy of the run's
report, which the match must refuse. The planted faults of the table above
are not repeated on the ECO database, and no result of these checks is
recorded here yet.

4.1 Unit clock gates
--------------------

The unit clock gates of specification section 12 must leave every port as
it was in release 1.1 and must open only when their unit works. Three
checks cover them, each with planted faults that it must fail on. They
compare release 1.2's RTL with release 1.1's and stay as they are. Release
1.3 is compared with release 1.2 by a trace comparison of its own, and the
lockstep and activity checks are repeated on the patched RTL (sections 7.5
and 7.6).

==============================  =========================================  =========================================
Check                           What it compares                           Bad input (``make gating-faults``)
==============================  =========================================  =========================================
``make trace-compare``          every top-level port in every core cycle   each of the 20 ports changed in one
                                of the eleven testbench runs and the       cycle of the workload trace; one term
                                three probe runs, against the traces of    (``shift_q``) removed from the lanes'
                                release 1.1 in tests/cases/release-1.1     unit enable
``make lockstep``               every output of the 22 unit instances in   the same removed term
                                every core cycle of the workload and both
                                reset runs, against a copy with every
                                ``unit_gate`` enable tied high
``make activity``               each unit gate's open cycles in every      one lane's gate held open; the engine's
                                full hop of the workload run, against      gate open through the band analysis
                                specification 12.7 within 20%              (23% over); the two mutants below
==============================  =========================================  =========================================

The reference traces are written by ``make trace-reference`` from the RTL
of commit 066fc11 and committed as generated files. A bound monitor writes
every port at each falling core_clk edge, so the testbench files stay as
they are. A change that starts and ends between two falling edges is not
seen. The lockstep covers three runs only.

At commit 5c6de64 all three checks pass. The open cycles per full hop of the
workload run are given below, the same in both full hops except the
coefficient unit's.

===================  =============  ==============
Unit gate            Measured       Specification
===================  =============  ==============
``warp_line``        1,088          1,090
``warp_fir``         610            610
``band_analysis``    526            530
``nn_engine``        1,542          1,550
``mac_lane`` (each)  1,312          1,350
``weight_path``      1,297          1,300
``coef_unit``        2,105, 2,106   2,100
===================  =============  ==============

Some enable terms can be removed without any of the three checks failing.
In the engine, 25 of its 33 terms are high only in cycles that other terms
also cover. The coefficient unit's ``release_clear`` term (finding P3) is
needed only when a history readback arrives during the next hop's network
pass, which no run of the testbench does. Removing it passes the trace
comparison on all 14 runs and the lockstep on all eleven testbench runs,
and only the coefficient unit's own bench fails. The reset term in the
output filter changes nothing in that unit.

5. What is not verified
=======================

Release 1.2 passed every check of the sign-off command (run release-1.2,
commit 136a697), with the gated RTL through gate-level simulation,
equivalence, structure, crossings and every check after placement, as
release 1.1 did in run release-1.1. The command's notes in that run say
what those checks leave out: the equivalence and RTL comparisons hold
scan_en and test_mode at 0 and do not compare the scan outputs, 527 of
26,965 compare points of the RTL comparison rest on 20,000 random cycles
and are not proved, and the crossings search does not search mode shift.
The delay line's 24-bit saturation cannot be
reached from a cleared state while WARP is held (specification 2.1), but a
WARP that alternates between -1 and 127/128 on every sample drives it into
saturation within about ten samples, and the saturation run does so.

Coverage and the mutants are judged by the sign-off command. The code that
no input reaches is excluded in ``signoff/meersburg_se.toml`` with its
reason, and every surviving mutant has a row in ``signoff/pending``. The
results of ``--only lock,design,bench,coverage,mutants -j 6`` at 5c6de64,
with every run of the sign-off bench passing, are given below.

=====================================  ============  ============
Figure                                 Result        Bar
=====================================  ============  ============
all runs together                      38.2 s        40 s
                                       (24 s alone)
lines reached                          99.9%         90%
branches reached                       99.6%         90%
mutants caught, all                    28 of 30      26 of 30
mutants caught, control logic          18 of 20      14 of 20
=====================================  ============  ============

Run release-1.2 gave the same coverage (99.881% of lines, 99.642% of
branches) and the same mutant counts with the same four survivors.

The four survivors are the rows ``mutant_*`` of ``signoff/pending``. Two of
them (the coefficient unit's sum saturation and bit 1 of ``pass_cycles``)
were survivors in release 1.1 too, and no input within the specification
reaches them. The other two only hold a unit gate open, which no port
shows: ``pass_done`` inverted in the delay line's read enable, and the
engine's ``state_enable`` held at 1. ``make activity-mutant-fault`` plants
both and the activity check fails on each, at 57,604 open cycles in a hop.

What release 1.3 leaves unchecked is given in section 7.10.

6. Known misses
===============

No test fails on the RTL at 9dd8857. The two misses at 727f7d6, a sample
taken after a short core reset that gave no output and an output that
showed while a core reset was asserted, now pass. The audio end takes
strobes only while it is ready, and specification section 7.3 allows an
output at the first four audio edges of a core reset. The results of the
benches at 87c7d2e are given below.

==========================  ==============================================================
Bench                       Result
==========================  ==============================================================
pcm_port unit bench         ``650 sent, 645 received, 618 delivered, 32 lost to resets,
                            366 dropped in release windows``, PASS
``tb/probe.sh``             ``probe: 0 of 3 runs failed``, with 76 passes on 144 strobes
                            in the crossings run
sign-off bench              all eleven runs ``BENCH PASS``
==========================  ==============================================================

7. Release 1.3
==============

Release 1.3 makes a hop whose sampling point finds ENABLE clear load the
unit impulse as its targets (specification sections 4.1 and 13), lets
STATUS bit BUSY and the weight load check fall when the coefficient unit
is done, and resets ``c_place`` to 32 (specification sections 3.3, 4.1 and
8). It is a
functional ECO on release 1.2, whose RTL, model, testbench, generator and
cases stay locked. The changes are the patches ``eco/rtl.patch``,
``eco/model.patch``, ``eco/bench.patch`` and ``eco/generator.patch``,
which ``eco/eco.mk`` applies in that order to a copy of the tree in
``build/eco/tree`` (``make eco-tree``). The checks of this section run on
that copy, and ``make eco-verify`` (``eco/verify.mk``) runs the targets
listed below.

===========================  ============================================================
Target                       Check
===========================  ============================================================
``eco-model-test``           self-test of the patched model
``eco-cases``                output of the patched generator against
                             ``tests/cases/eco1``
``eco-units``                the nine unit benches of the copy on the patched RTL
``eco-hop-faults``           directed tests of the weight reload with the audio stopped
                             and of the ramp figure after a core reset
``eco-bench``                ``signoff run signoff/meersburg_se_eco1.toml --only
                             lock,design,bench``
``eco-trace-compare``        the top-level ports and SRAM pins against release 1.2's RTL
``eco-trace-compare-fault``  planted faults of the trace comparison
``eco-lockstep``             unit outputs against a copy with the unit gates held open
``eco-activity``             open cycles of each unit gate in the workload run
===========================  ============================================================

7.1 Model
---------

The patched model sets the unit impulse as the pending targets when a
hop's last sample finds ENABLE clear. The impulse is loaded where an
enabled hop's targets would be, after the pass of the next sample, and the
taps then ramp to it over 16 passes. BUSY is set only while the pending
targets belong to a hop that ran, so a disabled hop leaves it low. The hop
counter, the history and the recurrent state stay as they were.

The self-test replaces release 1.2's check that a disabled engine keeps
its taps with the four tests listed below. They start from bias-only
weights whose gain curve puts each of h_1 to h_32 at least 1,024 from
zero, because a flat curve gives h_1 to h_32 = 0, which the impulse shares
(review finding E3).

===============================  ============================================================
Test                             Checks
===============================  ============================================================
``disabled_hop_loads_impulse``   a disabled hop after an enabled one holds the impulse as
                                 pending targets with BUSY low, loads it after the next
                                 sample with steps from the shaped taps, reaches it 16
                                 samples later, then passes its input unchanged, and
                                 leaves the hop count and the history as they were
``never_enabled_keeps_impulse``  80 random samples with ENABLE clear pass unchanged, with
                                 zero steps and BUSY low
``enabled_after_impulse``        a hop enabled after a ramp to the impulse writes history
                                 slot 1 and ramps back to the taps of the first hop
``weight_load_in_disabled_hop``  a weight load while a disabled hop's load is pending is
                                 answered OK and takes effect
===============================  ============================================================

7.2 Stimuli generator
---------------------

The patched generator writes the files of every run into
``tests/cases/eco1`` from the patched model. ``make eco-cases`` writes
them again into the build folder and fails unless they equal the committed
files, and ``make eco-cases-write`` replaces the committed files. A line
of a ``.pcm.hex`` file now holds four expected outputs, the race that
selects among them and two marks. Its fields are listed below.

=======  ====================================================================
Bits     Content
=======  ====================================================================
89       the taps are the unit impulse when the sample is taken, in every
         outcome, so the output must equal the input
88       the strobe must be dropped
87:80    race r, whose outcome together with that of race r - 1 selects the
         expected output (FF for none)
79:64    expected output with the hops of races r and r - 1 both disabled
63:48    expected output with the hop of race r - 1 disabled
47:32    expected output with the hop of race r disabled
31:16    expected output with both hops run, and the one used for FF
15:0     input sample
=======  ====================================================================

A race is a write that clears ENABLE near a sampling point. The
sampling_point run is built once for each of the 64 outcomes of its six
races. In each of them the model takes each race's write either before the
sampling point, so that the hop is disabled, or after it, so that the hop
runs. The generator fails unless the commands and the masked responses are
the same in all 64 scripts, and unless each output depends on no race other
than the last one that changes it and the race before that. The expected
answer of a racing weight load masks its code, because either code can be
correct. The run's targets are shaped (``shaped_gains`` under
``SHAPED_LIMIT``), and ``check_shaped`` requires each of h_1 to h_32 to lie
1,024 or more from zero and h_0 to differ from 65,536, so a hop that runs
and one that loads the impulse give different outputs.

The new disabled_hop run (92 sample slots, 4 of them dropped) follows the
hop sequence below.

================  ==========================================================
Slot              Event
================  ==========================================================
15 and 16         an enabled hop loads the shaped targets
17                one CONTROL write clears ENABLE and the figures
31 and 32         the first disabled hop, whose impulse load runs in cycles
                  35 to 68 of slot 32, with a weight load of four words, a
                  readback of them and STATUS sent about 46 cycles after
                  the reference edge of slot 32, BUSY compared and zero
                  figures expected
37 and 38         an audio reset alone in the ramp, after which the ramp
                  goes on and ends on the impulse at slot 50
49 and 50         a second disabled hop loads the impulse over the impulse
                  with zero steps
51 to 67          STATUS read, ENABLE set so that the hop at slot 65 runs
                  and ramps back to the shaped targets, then ENABLE cleared
                  at slot 67 with a readback of the 96 history words, which
                  shows the slot that the hop wrote
81 to 87          a third disabled hop, with a core reset alone in its ramp
                  and a readback of the loaded weight words and CONTROL in
                  the first cycle after the release
================  ==========================================================

The identity mark is set on slots 0 to 17, 51 to 67 and 88 to 91, where
the output must equal the input.

7.3 Testbench
-------------

The patched testbench reads its files from ``tests/cases/eco1`` and adds the
disabled_hop run, which the ECO's design file ``eco/meersburg_se_eco1.json``
lists as the twelfth run. Each LOAD_RACE command records the outcome of its
race from the weight load's answer. A refusal with BUSY means that the hop
ran, and any other answer that it was disabled. A sample whose bits 87:80
name race r takes the expected output that races r and r - 1 select, and the
bench fails if race r has not been answered when that output arrives. As in
release 1.2, a load must be answered OK with BUSY clear in the STATUS read
after it, or BUSY with BUSY set, and a run with race loads fails unless both
outcomes occur. A sample with the identity mark must also give its input
unchanged.

The limit of 8 errors, after which a run stops, can be set by
``+error_limit``. A limit of 0 lets a run go on to its end whatever fails,
which the trace comparison needs for release 1.2's runs.

7.4 Unit benches
----------------

``make eco-units`` runs the nine unit benches from the copy, so each
builds the patched RTL. Two of them are patched to expect a disabled hop's
impulse load. ``coef_unit_tb`` expects the impulse words (0x10000 for h_0
and zero for h_1 to h_32) from a load sent with ``engine_busy`` low, and
the h ring's targets otherwise. In ``nn_engine_tb`` a disabled hop must
keep ``engine_busy`` low, send its targets after the pass that follows it,
give no pass or ramp figure and leave the history slot as it was. The
configuration port bench drives the port's ``weights_busy`` input, which
replaces ``engine_busy``. The files in ``tb/unit/`` stay as release 1.2's,
and release 1.2's ``make ci`` still runs them on release 1.2's RTL.

``make eco-hop-faults`` (``eco/tb/hop_faults.sh`` and
``eco/tb/hop_faults_tb.sv``) builds the patched RTL at 16 and 24 lanes
and runs the five directed cases below. Each case is judged at the
configuration stream, and hierarchical references only time its requests.

======================  ==================================================================
Case                    Pass condition
======================  ==================================================================
reload_audio_reset      weights loaded, ENABLE set, samples at 32 kHz; 334 cycles after
                        cycle 0 of a hop's last sample (sample 31) audio_rst_n is held
                        low, ENABLE is cleared and STATUS is read every 500 cycles. BUSY
                        must read 1 before cycle 1,856 and 0 at the first poll at or
                        after cycle 4,500, and a one-word WEIGHT_LOAD must then be
                        answered OK and read back
reload_stream_stop      the same with the stream stopped after sample 31
ramp_figure_l16_r3      RAMP_MAX read after every tap load, CLEAR with ENABLE written in
                        the middle of each hop, four hops after power-up and three after
                        a second core reset: 4,014 on every hop
ramp_figure_l16_r0      the same at release shift 0: 3,790
ramp_figure_l24_r3      the same at 24 lanes: 3,715
======================  ==================================================================

7.5 Trace comparison against release 1.2
----------------------------------------

``make eco-trace-compare`` (``eco/trace_compare.sh`` and
``eco/trace_window.py``) runs the twelve bench runs and the three probe runs
(crossings, core_reset and audio_reset) on release 1.2's RTL in ``rtl/`` and
on the patched RTL. Both releases run the release 1.3 testbench and cases
with ``+error_limit=0``, so release 1.2's failing runs still trace to their
end. The monitors of section 4.1 write the top-level ports, and the tap load
signals of ``coef_unit``, ``nn_engine`` and ``warp_fir``, at each falling
core_clk edge. Each port other than ``pcm_out_data`` must be equal in all
cycles of all 15 runs, and ``pcm_out_data`` must be equal outside the
windows described below. The two traces of a run must also hold the same
signals and end in the same cycle (release 1.3 adds the unit signal
``u_nn_engine.weights_busy``), and release 1.2's traces must hold no load
made with ``engine_busy`` low.

The input pins of the eight SRAM macros (``weight0`` to ``weight5``,
``state`` and ``history``) and the engine's ``hop_slot``, which selects the
history slot, are traced in both releases too and must be equal in every
cycle of all 15 runs, with no window. ``eco/trace_sram.py`` finds the
macros in each release's RTL and samples every macro input except the
clocks and the tied BIST pins (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN``, ``A_DLY`` and ``A_BM``, 56 pins in all) at the
falling core_clk edge, because the macro clocks are gated. A disabled hop
of release 1.3 therefore makes no SRAM access and no slot step that
release 1.2 does not also make. The one exception is the first enabled hop
after each core reset, whose tap load ends exactly one cycle later than in
release 1.2 because ``c_place`` starts at 32. The script requires that
shift for every such hop and leaves ``hop_slot`` uncompared in that one
cycle only.

The windows are found from the run's own load events in the release 1.3
trace. The script follows the taps through each load (the 33 target words
and ``tap_load_done``) and each ramp pass (``result_valid``). A window
opens at the first target word of the first disabled load (``engine_busy``
low) whose start taps are not the unit impulse. It closes at the first
rise of ``pcm_out_valid`` within 400 cycles after the 16th ramp pass of
the next enabled load. An enabled ramp ends on 16 floor(h_k / 16) whatever
taps it started from, so the two releases agree again from there. A core
reset closes an open window in the cycle before the first output after its
release. A window still open at the end of a run lasts to the end, and
windows that overlap are joined. A disabled load over the impulse changes
no tap and opens no window.

``make eco-trace-compare-fault`` (``eco/trace_window_fault.sh``) plants
faults on the traces of ``make eco-trace-compare``. An RTL copy in which a
disabled hop steps the history slot must fail the disabled_hop run on
``hop_slot``. A copy in which a disabled hop's load enables the state SRAM
for one cycle must fail on a pin of ``state`` inside that load.
``pcm_out_data`` flipped in one cycle of the release 1.3 trace of
parameters and of disabled_hop must fail in the cycle before the window
opens and in the cycle after it closes, and must pass in its first cycle
and in the cycle before its last. An RTL copy with ``c_place`` reset to 0
again must fail the workload run because its first load after the reset
is no longer late.

7.6 Lockstep and activity
-------------------------

``make eco-lockstep`` compares the 92 outputs of the 22 unit instances, in
every core cycle of the workload, core_reset, audio_reset and disabled_hop
runs, with a copy of the patched RTL whose unit gate enables are tied
high. ``make eco-activity`` measures the open cycles of each unit gate in
the two full hops of the workload run against specification section 12.7
within 20%, as in section 4.1. Release 1.3 changes no gate enable
(specification section 13.5).

7.7 Continuous integration
--------------------------

``make ci`` starts ``eco/ci.sh`` in the background beside release 1.2's
``scripts/ci.sh``. The release 1.3 log is ``build/ci/eco.log``, its step
lines are printed after release 1.2's count, and ``make ci`` fails if
either script fails. ``.ci/run`` installs ``patch`` when it is missing.
The release 1.3 steps are listed below, and the script closes with its own
line 'N passed, N failed'.

===========================  ==============================================================
Step                         Command
===========================  ==============================================================
eco-tree                     ``make eco-tree``
eco-model                    ``make eco-model-test``
eco-cases                    ``make eco-cases``
eco-units                    ``make eco-units``
eco-hop-faults               ``make eco-hop-faults``
eco-function                 ``signoff run signoff/meersburg_se_eco1.toml --only
                             lock,design,bench,coverage,mutants``, on ``ECO_CI_JOBS``
                             jobs (4)
eco-trace-compare            ``make eco-trace-compare``
eco-trace-compare-fault      ``make eco-trace-compare-fault``
eco-lockstep                 ``make eco-lockstep``
eco-activity                 ``make eco-activity``
eco-synth                    ``make eco-synth``, the synthesis of the patched RTL
===========================  ==============================================================

In a clean clone with an empty HOME, ``make ci`` at commit b36e8e6 with
the default thread counts passed release 1.2's 22 steps and release 1.3's
10 steps in 16.5 minutes on an idle machine, and at 8d19b4f, before the
SRAM pins were traced, in 18.5 minutes while the DRC of a sign-off run
took two cores.
At e0611e3 on 4 threads beside a whole sign-off run it passed the same
steps in 20.1 minutes.

7.8 Results
-----------

The results below were measured by ``make ci`` in a clean clone of commit
a25226b (eco/ci.sh, on 4 threads).

===========================  ==============================================================
Target                       Result
===========================  ==============================================================
``eco-model-test``           ``35 passed, 0 failed``
``eco-cases``                the 36 files equal those of ``tests/cases/eco1``
``eco-units``                9 of 9 benches pass
``eco-hop-faults``           ``5 passed, 0 failed``
``eco-bench``                lock, design and bench pass, bench 16 of 16 items, the 12
                             runs ``BENCH PASS``
``eco-trace-compare``        ``TRACE WINDOW PASS: 15 runs equal outside their windows, 56
                             SRAM pins in every cycle and the hop slot but for the late
                             first steps``, with 17 late steps in the 15 runs
``eco-trace-compare-fault``  ``TRACE WINDOW FAULT PASS: every bad input failed and every
                             exempt change passed``
``eco-lockstep``             ``LOCKSTEP PASS: 4 runs equal in every cycle``
``eco-activity``             ``ACTIVITY PASS: 22 unit gates of 7 units within their
                             tolerance in 2 full hops``
===========================  ==============================================================

The bench's figures equal those of release 1.2 (bench_pass_cycles 1,856,
bench_ramp_cycles 4,014 and bench_latency_cycles 36). In the sampling_point run the bench reports
``3 weight loads at a sampling point refused, 3 accepted``. The loads sent
33 to 35 cycles after the falling edge were accepted, so those hops were
disabled, and the loads sent at 36 to 38 were refused with BUSY, so those
hops ran. The open cycles per full hop are those of the table in section
4.1.

In the trace comparison the 12 bench runs and the 3 probe runs are equal
outside their windows. Only three runs have a window, as listed below,
and the other twelve are equal at every port in every cycle. The last
column counts the cycles in which ``pcm_out_data`` differed inside the
window.

===============  ===========================  ==============  ==============
Run              Window (core cycles)         Disabled loads  Exempt cycles
===============  ===========================  ==============  ==============
parameters       179,998 to 295,445           1               31
sampling_point   122,395 to 353,049           3               63
disabled_hop     122,395 to 324,246           3               49
===============  ===========================  ==============  ==============

7.9 Checks seen to fail
-----------------------

Each check was seen to fail on a bad input, as listed below. Release 1.2's
RTL runs the release 1.3 bench in every ``make eco-trace-compare``, and its
log ``build/eco-verify/trace/release-1.2.txt`` records the three failing
runs, although the comparison does not require them to fail. The trace
comparison's planted faults are scripted in ``make
eco-trace-compare-fault``, and the other six bad inputs in ``make
eco-verify-faults`` (eco/verify_faults.sh), which makes each of them on a
copy in the build folder and passes only when each fails as listed. Both
targets run in ``make ci``. The changed case file of ``make eco-cases`` was
made once by hand.

==============================  =========================================  ==============================================
Check                           Bad input                                  Failure
==============================  =========================================  ==============================================
model self-test                 release 1.2's model (commit 136a697)       ``32 passed, 3 failed``:
                                                                           disabled_hop_loads_impulse,
                                                                           enabled_after_impulse and
                                                                           weight_load_in_disabled_hop
release 1.3 bench               release 1.2's RTL                          parameters ``BENCH FAIL 32 errors``,
                                                                           sampling_point 63 and disabled_hop 66,
                                                                           the first in disabled_hop ``sample 34:
                                                                           output expected e00b got deb4``
release 1.3 bench               an RTL copy that sends the impulse only    disabled_hop ``BENCH FAIL 66 errors``,
                                as word 0 and the h ring as words 1 to     sampling_point 63, the first in disabled_hop
                                32 (review finding E3)                     ``sample 34: output expected e00b got df02``
release 1.3 bench               sampling_point.pcm.hex with the outputs    ``sample 34: output expected 0a6d got
                                of the two outcomes of each race swapped   0999``, ``BENCH FAIL 80 errors``
                                (80 lines)
unit benches                    release 1.2's RTL                          coef_unit with ``hop 3: h_0 is 01172,
                                                                           expected 10000``, nn_engine with ``no
                                                                           target load after the pass that follows a
                                                                           disabled hop``
trace comparison                an RTL copy whose disabled hop steps the   ``disabled_hop: FAIL, cycle 122429:
                                history slot                               u_nn_engine.hop_slot release-1.2 1
                                                                           release-1.3 2``
trace comparison                an RTL copy whose disabled hop's load      ``disabled_hop: FAIL, cycle 122395:
                                enables the state SRAM for one cycle,      state.macro.A_ADDR release-1.2 3f
                                with the engine's unit gate opened for it  release-1.3 01, state.macro.A_MEN
                                                                           release-1.2 0 release-1.3 1``, inside the
                                                                           disabled load of cycles 122,395 to 122,428
trace comparison                ``pcm_out_data`` flipped in cycles         caught outside each window, exempt inside
                                179,997, 179,998, 295,444 and 295,446 of
                                parameters and 122,394, 122,395, 324,245
                                and 324,247 of disabled_hop
trace comparison                an RTL copy with ``c_place`` reset to 0    ``workload: FAIL, first load after a reset
                                                                           done in cycle 65167, release 1.2 in cycle
                                                                           65167``
directed hop tests              release 1.2's RTL                          ``0 passed, 5 failed``: BUSY read 1 at all
                                                                           400 polls and the WEIGHT_LOAD answered with
                                                                           code 5 in both reload cases, RAMP_MAX 4013,
                                                                           3789 and 3714 after the first hop after
                                                                           each core reset
``make eco-cases``              one case file changed                      ``diff -r -q`` reports the file
==============================  =========================================  ==============================================

7.10 Known limits
-----------------

The windows are found from release 1.3's own signals. A wrong impulse word
or a ramp that ends off the impulse changes ``pcm_out_data`` only inside a
window that those signals open, so the trace comparison cannot see either. The bench catches both, through the expected
outputs and the identity mark, as the word 0 copy above shows.

Coverage, the mutants and gate-level simulation of release 1.3 come from
the sign-off command on ``signoff/meersburg_se_eco1.toml``. In run
release-1.3 coverage reached 99.881% of lines and 99.645% of branches,
the mutants check caught 28 of 30 (18 of 20 control mutants) with release
1.2's four survivors, and gate-level simulation passed 24 of 24 items,
the 12 runs on the patched synthesis and on the ECO database
(runs/release-1.3.rst section 3).

The SRAM pins and ``hop_slot`` are compared with release 1.2 through the
seven disabled loads of the parameters, sampling_point and disabled_hop
runs, which shows that a disabled hop makes no SRAM access of its own. This
is shown on the RTL only, and the macro clock pins are not compared, so a
macro clock that pulses in a disabled hop with its enable low would not be
seen. It would make no access but would cost power. The activity check
measures only the workload run, which has no disabled hop, so the open
cycles of the unit gates in a disabled hop are still not measured. The
lockstep covers four runs, and the disabled hops of the parameters and
sampling_point runs are not in it. The design check allows at most 12
bench runs (``bench/runs: 12 runs (at most 12)``), and release 1.3 has 12,
so a further run must be merged into one of them.

Two hazards were found in release 1.2's bench and trace scripts, and both
stay in the locked files. A packet sent right after an AT_EDGE command
starts between clock edges and loses its words without an error. The
disabled_hop run therefore waits one core cycle after its AT_EDGE command
before the packet. The glitch of ``scripts/trace_fault.py`` assumes one
trace line per cycle, but a trace with unit monitors holds several, so
``eco/trace_window_fault.sh`` joins the lines of each cycle first.
