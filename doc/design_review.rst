=========================
Meersburg-SE plan review
=========================

1. Result
=========

The plan was reviewed once before any design work, against the requirements
alone, by working concrete cases through it: ordinary operation, limits and
error cases, mode changes, and the area, timing and power budgets. Each finding
below gives the failing case, its severity, the fix now in the specification
and the test or run that covers it. The cover column names the testbench run
(``+test=NAME`` of the top-level testbench) or the flow run, with its result.
Where a cover has not run on the final layout, the row says so.

2. Findings
===========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - After 1,001 samples the input toggle is 1. A core reset alone clears the
       core receiver to 0, and after release it sees a change and replays
       sample 1,001. An audio reset alone does the same on the output side.
     - serious
     - Either reset clears both ends of each crossing. After release the
       receiver takes the toggle's value for its synchronizer depth without
       flagging a change (specification 7.3).
     - Testbench runs ``core_reset`` and ``audio_reset``, each after an odd and
       an even sample count, with a strobe in the first cycle after release.
       Both pass at 04c7a7a.
   * - R2
     - The first hop after power-up reads state and history words that were
       never written, so the taps and the output become unknown.
     - serious
     - The engine clears all 256 words of the state and history SRAMs after
       every core reset before ``cfg_req_ready`` rises (specification 6.3).
     - Testbench run ``core_reset`` reads back state and history as zero after
       a reset in mid-operation; the four-state reset simulation
       (``make reset-four-state``) reads all 512 words known. Both pass at
       04c7a7a.
   * - R3
     - In mode shift a zero shifted into a reset synchronizer pulses the core
       reset and clears the other chains in flight.
     - serious
     - In test mode each reset synchronizer passes its reset pin straight
       through (specification 9).
     - Scan shift simulation (``make scan-shift``) through all eight chains
       with runs of zeros, the synchronizers' flops included: passes on the
       placed and the clock-tree databases; a synchronizer without its bypass
       fails it (48,433 wrong bits).
   * - R4
     - A weight reload with the engine enabled straddles a pass, which mixes
       old and new weights into the recurrent state.
     - serious
     - WEIGHT_LOAD is refused with BUSY while the engine is enabled or busy
       (interface 3.1, 6).
     - Testbench run ``weights`` loads with the engine enabled, checks BUSY
       and reads the weights back unchanged, then loads with it disabled.
       Passes at 04c7a7a.
   * - R5
     - A weight load is cut by a core reset after 20 of 64 words, and the
       fresh parser takes word 21 as a header.
     - serious
     - Every header is marked by ``cfg_req_first`` and every status word by
       ``cfg_rsp_first``. After a reset the parser discards words up to the
       next header. Short and unknown packets get an error status, and a
       packet that runs long sets the sticky STATUS bit LONG (interface 3.2,
       changed after the second review, S3).
     - Testbench runs ``core_reset`` (reset in mid-packet) and ``packets``
       (SHORT, UNKNOWN_TYPE, BAD_ADDRESS, and at 04c7a7a the LONG status).
       Both pass at 04c7a7a.
   * - R6
     - With ``cfg_rsp_ready`` registered at the pin, a two-word readback under
       toggling ready delivers the first word twice and never the second.
     - serious
     - The live ``cfg_rsp_ready`` drives the load enable of the response
       output register (interface 3.3).
     - Testbench run ``backpressure`` toggles ``cfg_rsp_ready`` at random over
       long readbacks and compares every word. Passes at 04c7a7a.
   * - R7
     - The port-to-port delay is 153 to 210 core cycles through the two
       crossings, so a 44-cycle latency checked at the ports fails on every
       sample.
     - serious
     - The latency is counted from the load of the synchronized sample to the
       load of the output holding register. The crossing allowance on each
       side is stated, and the testbench checks the port window
       (specification 3.4, 7.3, 8).
     - Testbench run ``workload`` prints the three figures from the status
       registers and checks the window of 3 to 4 audio cycles on every sample;
       RTL assertions on each limit. At 04c7a7a: pass 1,856, ramp 4,014,
       latency 36 cycles, every sample 3 audio cycles port to port.
   * - R8
     - A row is nine Metal5 tracks, and 9 mod 4 is 1, so one rail in four has
       its Metal5 via landing over a reserved track.
     - serious
     - Every Metal1 rail has a Metal5 strap of its own net above it, with its
       via stacks inside the strap. Tracks are counted from the first legal
       track above each strap, and the rule check tests spacing as well as
       overlap.
     - Rule report on the database with the grid alone, and a planted via on
       a reserved track shown failing: rule 3 reads 0 on the grid, placed,
       clock-tree and global-route databases, and 1 with the planted via. Not
       yet judged on a detailed route.
   * - R9
     - The 512x64 macro needs 0.89 to 1.01 ns of hold on its inputs at the
       slow corner, and a register at the pin gives about 0.39 ns.
     - minor
     - The macro clocks are scheduled up to 0.5 ns early, within the skew
       limit, and hold buffers cover the rest.
     - Hold at the slow and fast corners in the first full pass, and the skew
       script. After the clock tree (run clock-tree) the SRAM clocks come
       0.48 to 0.50 ns early, skew is 0.505 ns slow and 0.225 ns fast, and hold
       is +0.022 ns with 216 hold buffers on placement parasitics. Not yet
       judged on extracted parasitics.
   * - R10
     - With 63.5 um2 for each scan flop, the first outline left 9.2 um2 for
       every other cell.
     - minor
     - The outline is derived from 63.5 um2 a flop, 11 um2 another cell and
       15 um2 a hold buffer, and is derived again from the first synthesis.
     - Utilization over the L: 55.0% on the first outline (run
       first-placement), 52.0% on the outline derived from the frozen netlist
       (specification 10.5, ``make check-floorplan`` at 1acee4b).
   * - R11
     - History readback and the status events of the lower arm had no path
       back to the configuration port across the lower portal.
     - minor
     - A registered readback and status bus crosses the lower portal.
     - Congestion at the lower portal in the first global route (run
       global-route): 343 nets cross it at 82.9% mean use, routable only with
       no capacity adjustment; history and status readback pass in the
       testbench.
   * - R12
     - The chain's worst-case gain is about 9.7 at a coefficient of 0.75, so a
       20-bit state keeps no fraction bits.
     - minor
     - The state is 24 bits and saturates (specification 2.1).
     - Testbench run ``saturation``: full-scale square waves at the largest
       coefficient, and a WARP alternating between -1 and 127/128 that
       saturates the state, compared with the model. Passes at 04c7a7a.

3. Second review
================

A second reading of the plan against the requirements found the six cases
below. Each held for the plan as written. Each case has a directed test,
assertion or check, which was run on the design of 04c7a7a (the frozen RTL)
and again after any fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The audio reset cleared the core side of the input crossing
       asynchronously, and the core reset the audio side of the output
       crossing, so a change flag, a sample load or ``pcm_out_valid`` could
       change between two edges of the running clock.
     - serious
     - Each reset clears only its own domain. The audio side sees a core
       reset through a reset bridge, the core sees an audio reset through the
       audio end's readiness, both as synchronous clears, and each toggle has
       two more flops so that the mask always leads the change that the reset
       causes. The audio end takes strobes only while it is ready, and the
       core waits after its own reset until the audio end has seen it
       (specification 7.2, 7.3).
     - Runs ``crossings``, ``core_reset`` and ``audio_reset`` check that the
       sample outputs change only on an audio edge, and ``tb/probe.sh`` that
       the core's sample strobes change only on a core edge. On the frozen
       RTL, with the benches set to its port window, ``pcm_out_valid``
       changed 81.7 ns after an audio edge, and in the pcm_port unit bench
       the sample strobe 1.3 ns after a core edge. A first fix (5a79ada) lost the
       output of samples taken just after a short core reset; the pcm_port
       unit bench and the probe found it, and 9dd8857 mended it. All pass at
       e803c54.
   * - S2
     - A WEIGHT_LOAD sent after ENABLE is cleared during hop work, or after
       ENABLE is set while no hop runs, could overwrite weights that a pass
       reads.
     - serious
     - Already handled: the BUSY check reads the written ENABLE bit and the
       engine's BUSY state, which stays high from the hop's sampling point to
       its tap load (interface 3.1). The RTL assertion
       ``weight_write_idle`` checks every weight write.
     - Runs ``weights`` (both orders) and ``sampling_point`` (ENABLE cleared
       in six successive cycles around six sampling points, each followed by
       a load) pass on the frozen RTL and at e803c54.
   * - S3
     - A packet that runs long was answered with OK and then with a second
       LONG status, which a controller that waits for each response takes
       as the answer to its next packet.
     - serious
     - A packet is answered once, when its stated length is reached. Further
       data words are dropped without a response and set the sticky STATUS
       bit LONG (interface 3.2, 5).
     - Run ``packets`` failed on the frozen RTL on the second response (``response
       word 105``) and passes at e803c54. The cfg_port unit bench checks LONG,
       its clear and its reset.
   * - S4
     - A READBACK of a whole weight macro that started just before the
       network pass could hold the macro, delay the pass past its deadline or
       stall it while ``cfg_rsp_ready`` is low.
     - serious
     - Already handled: a readback reads one word at a time in cycles that
       the weight stream leaves free, into a response entry reserved before
       the read, so it never holds a macro (interface 3.1, 6).
     - Run ``backpressure`` reads weight0 from about cycle 500 of a hop with
       ``cfg_rsp_ready`` low for two stretches of 3,000 cycles. pass_cycles
       is 1,856 with and without the readback, and ramp_cycles 4,014, on the
       frozen RTL and at e803c54.
   * - S5
     - A clock trunk on the Metal5 track beside a reserved one passes rule 1
       in the block, but sits at single spacing from the chip's trim or
       sensor line once that is routed.
     - serious
     - The rule report reads every reserved track as a minimum-width wire
       of another net and counts trunk shapes closer than 0.42 um to it under
       rule 1 (specification 10.4). The flow already holds trunks off the
       neighbours of reserved tracks, because the detailed router keeps the
       trunks' double spacing from the reserved-track obstructions
       (specification 10.6).
     - The rule report on the routed layout of run route (commit daf1545,
       rebuilt at 831fa1c) finds 3 trunk shapes beside a reserved track, at
       one spot that the router's three passes left unfinished, so rule 1
       reads 4,345 where it read 4,342. A planted trunk wire beside a
       reserved track (``scripts/rule_fault.sh`` on the routed database) is
       caught, and the report of
       831fa1c missed it. Still open with rule 1 (``signoff/pending``).
   * - S6
     - A LIMIT, RELEASE or NORM write during hop work could change the
       values in the middle of the coefficient unit's work, which runs past
       the next sample.
     - minor
     - Already handled: the hop parameters are copied at the hop's sampling
       point and held until the next one (specification 5). The RTL
       assertion ``hop_parameters_held`` checks it.
     - Run ``parameters`` writes at about cycles 1,000 and 3,650 of a hop and
       compares every output with the model, which takes the values at the
       next sampling point. Passes on the frozen RTL and at e803c54.
