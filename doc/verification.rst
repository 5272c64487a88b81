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
project's own scripts cover what the command does not measure.

2. Top-level testbench
======================

The testbench ``tb/meersburg_se_tb.sv`` runs the event scripts that
``tests/gen_cases.py`` writes from the model into ``tests/cases/``. Every run
compares every output sample and response word, checks the port window of 5
to 6 audio cycles on every sample, and fails on any extra or repeated
``pcm_out_valid``. ``pcm_out_valid`` and ``pcm_out_data`` may change only in
the time step of a rising ``audio_clk`` edge or while ``audio_rst_n`` is low,
and the configuration outputs only at a rising ``core_clk`` edge or while
``core_rst_n`` is low. The runs are listed below.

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
                ENABLE cleared and set again, a knee below the floor, and
                NORM, LIMIT and RELEASE written at about cycle 1,000 of a
                hop and again at about cycle 3,650, while its coefficient
                unit runs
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
sampling_point  ENABLE cleared at six successive core cycles around the
                sampling points of six hops, each followed at once by a
                weight load and a STATUS read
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

The sampling_point run cannot time a write to a named core cycle. It
loads weights whose recurrent rows are zero, so that every hop has the same
targets and a hop that does not run changes no output, and sends the
weight load with the words already held. Each load must be refused exactly
when the STATUS read after it shows BUSY, and over the run both outcomes
must occur, which shows that the sweep crossed a sampling point. The
CONTROL header is sent 33 to 38 core cycles after the first falling core
edge that follows the reference edge of the hop's last sample. On the RTL
at 727f7d6 the loads sent at 33 to 35 are accepted and those at 36 to 38
refused.

The runs crossings, core_reset and audio_reset are repeated by
``tb/probe.sh`` around the unchanged testbench, because the sign-off bench
may not reach inside the design. The wrapper requires the strobes of
specification section 3.4 (``pass_start``, ``pass_busy``, ``pass_done``,
``hop_end``, ``section_valid``, ``result_valid``, ``tap_load_done``) to
change only at a rising ``core_clk`` edge while ``core_rst_n`` is high, and
every ``pass_start`` to follow a strobe that started no other pass by 4 to 6
core cycles. A strobe that the script marks as dropped must start no pass,
and every pass must give an output within 7 audio edges unless a reset
follows its strobe. CI runs it beside the sign-off bench.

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

4.1 Unit clock gates
--------------------

The unit clock gates of specification section 12 must leave every port as
it was in release 1.1 and must open only when their unit works. Three
checks cover them, each with planted faults that it must fail on.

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
