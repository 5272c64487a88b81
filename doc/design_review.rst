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
       is +0.022 ns with 216 hold buffers on placement parasitics. On
       extracted parasitics hold was +0.015 ns at fast in run release-1.1,
       and +0.049 ns in run gate-r3 after its hold stage.
   * - R10
     - With 63.5 um2 for each scan flop, the first outline left 9.2 um2 for
       every other cell.
     - minor
     - The outline is derived from 63.5 um2 a flop, 11 um2 another cell and
       15 um2 a hold buffer, and is derived again from the first synthesis.
     - Utilization over the L: 55.0% on the first outline (run
       first-placement), 52.0% on the outline derived from the frozen netlist
       (record Floorplan revision 1, ``make check-floorplan`` at 1acee4b).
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

4. Review of floorplan revision 2
=================================

Floorplan revision 2 replaced the first outline after the first routed
layout (run route, commit daf1545). A reading of its first draft against the
requirements and the figures of that layout found the seven cases below.
Each fix is in the specification. The covers run on the first placement and
the routed layout of revision 2, and each row says what has run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The draft put the engine, the lanes, the configuration port, the
       sample path, the band analysis and the coefficient unit at or right
       of x = 800 um. The left third, about 440,000 um2 between weight0 and
       weight3, would hold only the capture registers of those two macros,
       and the rest of the band would need about 113% of its rows. The
       coefficient unit alone, about 240,000 um2 after repair, did not fit
       right of the notch edge.
     - serious
     - The history macro stands at the left end of the top row and the
       coefficient unit in the left third beside it, on register-to-register
       paths to the engine and the output filter. No region's density may
       stand more than five points above the band's average (specification
       10.2).
     - The unit map and the region density table at placement and after
       repair, in the record of run floorplan-r2 (4868c2f): the coefficient
       unit fills the left third as planned, and every region lies within
       five points of the average (+2.3 at most after repair). The engine
       was placed in the lower left rather than above state, which the
       record lists.
   * - F2
     - ``sg13g2_slgcp_1`` reaches the 150 ps clock-pin slew limit at about
       35 fF. A gate over the 64 capture registers of weight0, spread along
       763 um, carries about 260 fF and slews about 1 ns. On the first
       layout, twins of up to eight registers left 1,587 of 8,211 clock pins
       over the limit (run signoff, daf1545).
     - serious
     - A gate drives at most five registers within 80 um, or a last level of
       clock buffers, in which case its output net is a trunk net under
       rule 1 (specification 10.6).
     - The sign-off command's clock-pin slew check at the typical corner and
       rule 1 of the rule report, on the routed database of revision 2. Run
       signoff-r2a (7b452b4) and run signoff-r2 (9fa6fe8) pass the
       clock-pin slew check. Rule 1 fails on 4,685 trunk shapes on Metal2
       and Metal3 in run signoff-r2 and on 4,611 in run release-1.0
       (ed01ba1), most of them short jogs at clock cell pins and the rest
       on global-route guides that ignore the clock layer range, not at the
       gates' fanout (records route-r2 and rule1-trunk-first).
   * - F3
     - Every clock buffer and gate pin is on Metal1, so a literal reading of
       rule 1 counts the via stack at each end of every trunk net.
     - minor
     - The via stack at a trunk net's cell pins, with its landing pads on
       Metal2 and Metal3, is pin access, and a trunk wire segment below
       Metal4 is a violation. The rule report already reads the rule this
       way, and specification 10.4 states it.
     - The planted Metal3 trunk wire of the rule report's faults (case
       ``trunk_metal3`` of ``scripts/rule_fault.sh``, a 2 um Metal3 jog from
       the middle of a Metal4 trunk wire) must raise rule 1. No via stack
       at a pin is planted, so the pin-access side rests on the clean routed
       database, which holds the pin stacks of every trunk net. On the
       routed layout of run route-r2 (7b452b4) the planted jog takes rule 1
       from 4,677 to 4,678 (``scripts/rule_fault.sh``).
   * - F4
     - Tracks 3 and 5 of a gap lie 0.42 um from reserved track 4, centre to
       centre, so a trunk on either comes within 0.22 um, edge to edge, of
       the chip line that is later routed on track 4.
     - minor
     - Reserved tracks count as wires of another net, so a Metal5 trunk
       uses tracks 1, 2 or 6. The specification (10.4, 10.6) and the rule
       report already do this.
     - The planted trunk beside a reserved track (case ``trunk_track`` of
       ``scripts/rule_fault.sh``), whose whole rise of rule 1 must come from
       the reserved-track clause. Caught on the routed database of run route
       (finding S5). On the routed layout of run route-r2 it takes the
       reserved-track clause from 0 to 1 shape.
   * - F5
     - The lower arm's three macros and two gaps take 2,005.60 of the
       2,022.72 um core width, which leaves narrow strips 191 um deep beside
       them.
     - minor
     - Placement blockages also cover every space narrower than 20 um
       between a macro and the core edge (specification 10.2).
     - The floorplan check's sliver fault, a cell planted in such a space,
       which the check must fail. It fails on its own line in CI and on the
       placed database of run floorplan-r2.
   * - F6
     - The slow Liberty gives A_DIN and A_BM a hold requirement of 1.03 to
       1.08 ns at realistic clock slews. A scan flop's clock-to-output (0.32
       to 0.36 ns) and one delay cell (0.59 ns) give 0.87 to 0.91 ns after
       the early derate, so most of the 958 macro inputs need two delay
       cells.
     - minor
     - The hold requirement is stated as 0.85 to 1.08 ns, about 1,900 delay
       cells are budgeted, and the macro clocks are balanced with the
       registers instead of running early as in finding R9 (specification 1,
       10.6).
     - Hold at the slow and fast corners in both modes in the sign-off run,
       and the delay-cell count in its record. Run signoff-r2a (7b452b4)
       met hold at both corners in both modes with 519 delay cells, far
       fewer than the estimate. Why so few were needed was not examined.
   * - F7
     - The first outline was derived on the netlist before scan replacement,
       but the flow replaces every flop before placement. Each flop grows by
       14.5 to 16.3 um2, so the first placement started at about 61%, not
       52%.
     - serious
     - Utilization is measured on the netlist that placement starts from,
       with scan twins and without ABC buffers. Revision 2 is derived for
       849,300 um2 (841,900 to 856,500), which gives 51.5% to 52.4%
       (specification 10.5).
     - The scan stage's measurement, with the flop mix and the figure in
       specification 10.5: 8,198 ``sg13g2_sdfrbpq_1``, 844,472.6 um2 and
       51.64% (stage scan of run floorplan-r2). The utilization check on the
       placed database of revision 2 reads the same 51.64% and passes.
   * - F8
     - The plan of revision 2 pairs weight k with weight k+3 in bank k, one
       macro on the top edge and one below. The RTL, the reference model and
       specification 4.4 pair weight(2b) with weight(2b+1), so with the
       macros placed by name bank 0 lies wholly on the top edge and bank 1
       spans weight2 (top right) and weight3 (bottom left), about 1,900 um
       apart. Found in writing the specification of revision 2.
     - minor
     - None in the RTL, which stays as it is. The macros keep the places
       that the plan gives by name, and specification 10.2 states the real
       pairing. Every lane reads all six macros in a pass, so the pairing
       changes which two macros are enabled together, not the distances
       that the read data travels. The capture, bank multiplexer and lane
       operand registers give that path three stages.
     - Setup on the capture-to-operand paths at global route and in the
       sign-off run of revision 2. Run signoff-r2a (7b452b4) meets setup in
       mode func at the slow corner on every path.

5. Review of the trunk wiring
=============================

The trunk stage of specification 10.6 draws every trunk net itself, with a
via stack on each clock cell pin, in place of the detailed router's pin
access. Its section was read against the requirements and rules 1 and 3 by
a reader with no part in the stage, before any detailed route with it. The
cases found are below. The fixes are in the specification and the stage,
and the cover column says what has run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - The eco stage legalizes the placement after its antenna diodes, which
       can move a clock cell off its FIXED stacks and leave an open. A diode
       that the eco stage puts on a trunk net would need pin access below
       Metal4.
     - serious
     - Every cell with a trunk pin is FIRM from the trunk stage on. The
       first form of the stage let five trunk nets break the antenna ratio
       on Metal4 at a clock gate, and the eco stage's diodes beside the
       FIRM gates then pushed other cells off their guides until the router
       stopped. Each sink now reaches Metal5 within ten Metal4 steps as part
       of its stack, and the tree joins it on Metal5 only. The stop itself
       came from antenna diodes of the global route that legalization moved
       off their guides, so the eco stage holds the diodes already placed
       FIRM while it places new ones.
     - Run trunk-r2 (runs/rule1-trunk-stage.rst): no trunk net over the
       antenna ratio on the trunk stage's database or after the detailed
       route, so the eco stage puts no diode on a trunk net.
   * - T2
     - The first stage moved a cell along its row when its pin had no stack
       site, but left the stacks of the cell's other trunk pin where they
       were, and checked neither row ends nor blockages.
     - serious
     - The move is removed. No pin needed it: every pin but the clock
       multiplexer's A0 has a site in place, and no move helps A0, whose
       neighbour is its own cell's A1.
     - The trunk stage's log: 4,014 trunk pins, 1 beside another trunk
       stack, 0 without a site.
   * - T3
     - The section said that the detailed router keeps FIXED wires and
       holds other nets only at minimum spacing from them, before any run
       had shown it.
     - serious
     - A small routed case showed both before the stage was written
       (runs/rule1-trunk-stage.rst, section 1), and the section now says
       why the keep-outs are needed.
     - Runs trunk-r1 and trunk-r2: the router reached 0 violations, and the
       rule report read the same trunk shapes and pairs on the trunk stage's
       database and on the routed one (34,552 shapes and 15 pairs in
       trunk-r2), with no other net within 0.42 um of a trunk shape.
   * - T4
     - The 60 nm Via1 pad overhang was checked against the other pins of its
       own cell only, not against its obstructions or a neighbour's Metal1.
     - minor
     - The check takes every Metal1 pin and obstruction of the cells within
       1 um.
     - The trunk stage's log: no pin needed the overhang on this database.
   * - T5
     - A stack beside another trunk stack was described as an accepted
       outcome, though it breaks rule 1.
     - minor
     - The stage prints it as a rule 1 violation, and the section names the
       one case, the clock multiplexer.
     - The trunk stage's log and the rule report of run trunk-r2: the one
       stack at the clock multiplexer's A0, and 15 pairs below 0.42 um
       between it and A1, all counted under rule 1 and listed in
       ``signoff/pending``.
   * - T6
     - The one-node halo did not keep 0.42 um at line ends: a one-step
       Metal4 run with its 0.15 um extension, and a stub tip up to 0.31 um
       past its last node, could come 0.34 um from another net.
     - minor
     - The extension is 55 nm, enough for the minimum area, and a stub
       holds every node within 0.625 um of its stack.
     - The rule report's pair count on the routed database (rule 1, pairs
       below 0.42 um).
   * - T7
     - Fixed metal was not defined, and the section did not say that trunks
       never cross a macro.
     - minor
     - Both are stated in the section.
     - None needed.
   * - T8
     - Rule 1's 0.42 um to any metal of another net could be read to cover
       the pin-access pads on Metal2 and Metal3.
     - minor
     - The section states that the pads are pin access and keep their
       layers' single spacing.
     - None needed.
   * - T9
     - The last paragraph still described trunks that the router leaves
       beside a reserved track.
     - minor
     - Rewritten for the trunk stage.
     - None needed.
   * - T10
     - The section did not say what happens when a net cannot be routed.
     - minor
     - The stage fails when a net stays unrouted or a pin has no stack, and
       the section says so.
     - None needed.
   * - T11
     - Rule 1 names nets that drive a buffer or gate, section 10.6 adds the
       clock multiplexer, and the flow takes any cell that passes the clock
       on.
     - note
     - Not changed here. The flow's definition includes both, and the rule
       report applies it.
     - None needed.

The additions to section 10.6 for run trunk-r4 (the clock multiplexer's
pair of stacks, the patches between Via4 pads and the trunk wires drawn
again in the eco stage) were read the same way, against the requirements,
the stage and the PDK's via and cell views, by a reader with no part in
them. Its findings and their fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T12
     - The pair search could choose Via3_YX, which the stage's via table
       did not hold, so drawing it would have stopped the stage.
     - serious
     - The pair takes Via3_YY only. Via3_YX would also have needed its
       own notch patch beside an exit Via4 (T20).
     - The trunk stage rerun at the fixed commit wrote the same wire list
       as run trunk-r4, line for line.
   * - T13
     - An off-track stub stands 0.12 um towards the neighbouring column,
       while the grid's halo assumes shapes on their tracks, so a later
       centred stack of another trunk net there could come 0.358 um from
       it, and fixed metal 0.305 um.
     - serious
     - The stage measures every off-track shape against the drawn trunk
       shapes of other nets and against fixed metal, and reports one
       closer than 0.42 um as a rule 1 violation. The node holding itself
       is unchanged.
     - The stage's log of the rerun: no violation reported. The rule
       report of run trunk-r4 reads 0 pairs below 0.42 um on the final
       database.
   * - T14
     - The comment of the eco stage's procedure blamed the diode for the
       lost wires, where the record shows nets lost without one.
     - minor
     - The comment and section 10.6 say that the repair can destroy a
       trunk wire with or without a diode.
     - None needed.
   * - T15
     - The section gave no reason for taking a diode off a trunk net, and
       taking one off hides an antenna miss.
     - minor
     - The reason is stated (the drawn wire does not reach the diode),
       and the stage prints a warning for each diode taken off.
     - Run trunk-r4: no diode taken off a trunk net.
   * - T16
     - The clock network counts an antenna diode's input as a trunk sink,
       so a diode on a leaf clock net would make that net a trunk net in
       the rule report, and its lower metal would count under rule 1.
     - weakness
     - Not changed, because the change would rebuild the clock tree stage
       of the release. Rule 1 names nets that drive a buffer or gate, and
       a diode is neither.
     - The rule report of run trunk-r4: 708 trunk nets, the same as the
       trunk stage's, so no diode made a net a trunk net.
   * - T17
     - The eco stage reads the wire list by a fixed name, while a trial of
       the trunk stage can write it under another, and nothing checked the
       list against the database.
     - minor
     - The eco stage stops when the list's nets are not the database's
       trunk nets.
     - Drawing every trunk wire again on the final database of run
       trunk-r4 left its DEF net section unchanged.
   * - T18
     - The rule report counts only wires below Metal4, so a Metal2 or
       Metal3 jog drawn as a patch rectangle would pass as pin access.
     - weakness
     - The rule report counts a patch below Metal4 on a trunk net unless
       it lies within a via pad of the same net on its layer.
     - ``scripts/rule_fault.sh`` plants a 2 by 0.2 um Metal2 patch on a
       trunk net, and the report reads rule 1 from 0 to 1 on the final
       database of run trunk-r4, where the clean database still reads 0.
   * - T19
     - The two pads of a pair were checked against earlier pads but not
       against each other.
     - minor
     - The pair's Metal2 pads must keep 0.21 um.
     - At the multiplexer they are 0.40 um apart.
   * - T20
     - A Via3 pad wider than the wire next to an exit Via4 would leave the
       same notch as two Via4 pads.
     - minor
     - Removed with T12, since Via3_YY's Metal4 pad is as wide as the wire.
     - None needed.
   * - T21
     - Wording: the on-track figure was tied to the multiplexer as placed,
       the Via1 and Via3 choice was unclear, "end of its pin" meant two
       things, the Via4 gap was given between vias rather than pads, the
       bullets used nodes before defining them, and a run was cited in the
       datasheet.
     - note
     - The section is rewritten: the pair is described after the grid,
       with its stub length and held nodes, the run is left to the run
       record, and 0.480 um is given corner to corner.
     - None needed.

6. Review of the clock power plan
=================================

The unit clock gates of specification section 12 were read against the
requirements and the released design's documents and RTL by a reader with no
part in the plan, before the section was written. The first form of the plan
listed each unit gate's enable by hand, shared one gate between the delay line
and the output filter, and left the depth of the new tree level to the tree
builder. Each row gives the failing case in that form, the fix now in section
12, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The sample-path gate opened on the loaded sample, ``pass_busy``
       (cycles 0 to 33) and the output strobes. The last product in cycle
       34 sets ``sum_ready`` in cycle 35, which loads the output holding
       register, but no listed term is high in cycle 35. ``sum_ready``
       stays at 1 without a clock, ``result_valid`` comes about 3,600
       cycles late with the next sample, ``latency_cycles`` saturates at
       255, OVERRUN is set and ``pcm_out`` runs one sample behind.
     - serious
     - Every register of a gated unit has an explicit load enable, and the
       unit enable is their OR, exact by construction (section 12.3). The
       delay line and the output filter have a gate each.
     - The trace comparison against release 1.1 on every testbench and
       probe run, and the lockstep run against a copy with every unit gate
       forced open. Both pass at commit 5c6de64 and in ``make ci``
       (verification 4.1).
   * - P2
     - The 32 ``gain_valid`` strobes reach the coefficient unit before
       ``coef_start``, and ``target_send`` after ``coef_done``, both while
       the unit is idle. With the gate opened only by ``coef_start`` the
       gains are never written to the history, ``tap_load_done`` never
       comes, the sequencer hangs with ``engine_busy`` high and every later
       weight load is refused. The state SRAM port behind the network gate
       lost the band analysis's mean reads and feature writes.
     - serious
     - As P1. Every input that a unit samples opens its gate through the
       load enables that it drives. The state SRAM port is behind the
       engine's own gate, whose enable includes ``band_request``.
     - The trace comparison on the workload, weights and parameters runs,
       and the lockstep run. Both pass at commit 5c6de64 (verification
       4.1).
   * - P3
     - The coefficient unit's ``released`` flag is cleared on a clock edge
       with ``engine_busy`` low, which falls the cycle after
       ``tap_load_done``, when no listed term is high. The flag stays at 1,
       and a history readback during the next hop's network pass is
       answered at once with 0, where release 1.1 waits for the hop's last
       release read and returns its gain about 1,500 cycles later.
     - serious
     - As P1. The flag's load enable (``engine_busy`` low with the flag
       set) opens the gate.
     - The readback runs of the testbench in the trace comparison, and the
       lockstep run; both pass at commit 5c6de64. No testbench run reads
       back during the next hop's network pass, so removing the flag's
       term passes both, and only the coefficient unit's own bench catches
       it (verification 4.1 and 5).
   * - P4
     - Release 1.1 reads 0.485 ns of skew at the slow corner, and its tree
       builder did not balance gated trees against a tap's ungated sinks.
       A twin (CLK to GCLK 0.26 to 0.36 ns at slow) in front of the gated
       registers only puts skew at about 1.0 ns. At the fast corner every
       path from an ungated to a gated register loses 0.12 to 0.17 ns of
       hold against +0.015 ns, and the mean clock arrival of the port
       budgets moves by about 0.5 ns.
     - serious
     - The ungated registers sit behind open gates of the same cell, so
       every sink is at the same depth below its tap (section 12.4). Skew
       is measured after the clock tree, before routing (section 12.5).
     - The skew script after the clock tree and on the routed database,
       hold at both corners in both modes in the sign-off run, and the
       port budgets. Run gate-r3 (gate-route.rst): skew 0.374 ns at slow
       and 0.206 ns at fast, hold +0.049 ns at fast after the hold stage,
       port skew at most 0.156 ns against 0.5 (run gate-r2). The same
       figures in run release-1.2.
   * - P5
     - Release 1.1's worst clock pin, 144.12 ps, is on a gate with five
       registers over 75 um (32 to 35 fF). Five-register groups keep that
       gate at 144 ps, 6 ps from the limit where 10 ps are asked.
     - minor
     - A gate's group is bounded by its load, at most 30 fF of pins and
       wire at typical (section 12.5).
     - The sign-off clocks check, at most 140 ps at typical: 118.75 ps in
       run gate-r2, whose clock tree run gate-r3 keeps, and in run
       release-1.2.
   * - P6
     - The delay line is also open for the band analysis's 512 tap reads
       (about 2.0% of a hop, not 1.1%), and the network datapath runs to
       the last gain (1,382 cycles) and through the analysis's state SRAM
       traffic (about 3.3%). A check held to the first shares fails a
       correct design.
     - minor
     - The activity check takes each unit's count from the schedule, with
       a stated tolerance (section 12.7).
     - The activity check, seen to fail on an enable stuck open. Passes
       at commit 5c6de64 and fails on its planted faults (verification
       4.1).
   * - P7
     - The first form drove each unit's ``clk`` port from a gate in
       ``meersburg_se``. ``nn_engine`` has one clock port, and its hop
       sequencer, ``engine_busy`` and deadline counters must keep running,
       so the hop would never start.
     - minor
     - Every unit gates its own clock inside its module, and the engine's
       gate covers only its datapath, activation and result registers and
       the state SRAM port (section 12.2). No port list changes.
     - The unit testbenches and the testbench runs, which are those of
       release 1.1. All pass at commit 5c6de64 (``make ci``, and 15 of 15
       bench items in run gate-r3).

7. Review of the clock power section
====================================

Section 12 of the specification, as first written from the plan, was read
against the requirements and the released design's RTL, documents and
sign-off data by a reader with no part in it, before any RTL was changed.
The cases worked through were a hop, a tap load, a weight load and its
refusal, the readbacks, each reset alone in mid-traffic with an access in
the first cycle after it, scan shift and capture, and the layout and power
figures. No simulation or flow run was made for the review. The findings
are below, and the fixes are in section 12.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - With release 1.1's placement a twin at every tap for every unit
       gives 86 twins with 1 to 140 leaf cells each, so the tree builder
       makes trees of one to five levels below them. On release 1.1's
       worst setup path a level costs 0.111 to 0.147 ns at slow. The
       ``warp_fir`` twins at ``clock_tap_9`` and ``clock_tap_10`` have 2
       leaf cells each and the one at ``clock_tap_15`` 129, and the tap
       ring runs between them with no logic. Two or three levels more put
       skew over 0.6 ns and take as much off fast-corner hold.
     - serious
     - Every twin's leaf tree is built to the same number of levels, with
       buffers added to the shallow ones, and the flow reports each sink's
       count of cells below its tap, which must be equal (section 12.4).
     - The depth report after the clock tree, the skew script after the
       clock tree and on the routed database, and hold at both corners in
       both modes. Every core_clk sink at level 7 (run gate-tree-real);
       skew and hold as P4.
   * - C2
     - The section did not place the test clock multiplexer. In mode shift
       the audio-domain flops run on core_clk through it, and a twin level
       in front of the core flops alone changes shift-mode hold between
       audio and core flops on the chains, where release 1.1 already has
       ``sample_data_10`` 0.5 ns after the mean arrival.
     - minor
     - The multiplexer takes the top open gate's clock and sits at the
       level of the fine gates (section 12.4).
     - Shift-mode hold at the fast corner and the shift-mode port skew in
       the sign-off run: hold +0.049 ns in mode shift at fast in run
       gate-r3, and the clocks check passed in runs gate-r2 and
       release-1.2.
   * - C3
     - The engine already has a fine gate named ``unit_gate`` (the GRU
       update stage, 9 twins in release 1.1), so a script that finds unit
       gates by name would take it for the unit gate, and an activity count
       would read about 128 cycles a hop.
     - minor
     - The fine gate is renamed ``update_gate`` (section 12.3). The
       grouping script also takes a unit gate only where it sits on a tap.
     - ``make power-groups`` on release 1.1 finds no unit gates (runs
       release-1.1 record, section 5). Elaboration of the new RTL.
   * - C4
     - The engine's row counted all 525 cycles of the band analysis, but
       the port serves 96 requests in that time, each 3 to 4 cycles open,
       so a correct design gives about 1,550 cycles, 19% under the first
       figure of 1,900, while an enable left open through the analysis
       gives about 1,910 and fits best. The output filter gives 36 cycles
       a pass and 34 for the load, 610 and not 630.
     - minor
     - The rows read 1,550 and 610 (section 12.7). The over-open engine
       enable, 23% over its row, must fail.
     - The activity check on the workload run, with that over-open enable
       planted as a fault: the fault fails it (``make gating-faults``,
       verification 4.1).
   * - C5
     - The budget allowed about 30 fine gates on the open clock, but the
       configuration port has 94 gate twins and the engine's open part 20,
       0.20 mW and not 0.05. The gates' 3.75 mW in release 1.1 is almost
       all internal power of the clock pins, not output switching, and the
       tree builder's 323 load cells were not placed in any row.
     - minor
     - The budget counts 114 gates and reads about 4.0 mW. Section 12.1
       says where the gates' power goes and counts the load cells with the
       leaf trees.
     - The sign-off power check's ``power_mw`` on the workload run,
       grouped by ``make power-groups``: 4.463 mW in run gate-r3, the gates
       on the open clock 0.22 mW (specification 12.9).
   * - C6
     - Section 9 says every register bank with an enable is clock-gated,
       and the requirements ask for clock gating throughout, but the section
       did not say what form an explicit load enable takes. About 290
       registers of release 1.1 in the gated units load every cycle.
     - minor
     - A load enable is a condition in the RTL, a hold multiplexer for a
       wide register, and the register stays behind its unit gate, so
       every register of a gated unit is clock-gated (sections 9 and 12.3).
     - The register-keeping synthesis and the utilization check (51.5% to
       52.5%): 8,259 flops and a start of 52.03% in run gate-r3.
   * - C7
     - The enable budget took the twin's clock 0.8 ns ahead of the launch
       and left out clock-to-output. On release 1.1's worst path the
       register is 0.97 ns below its tap, so the lead is about 1.3 ns, the
       clock-to-output 0.715 ns, and the weight path's twins at 15 taps are
       up to about 2.9 mm apart.
     - weakness
     - The derivation uses 1.3 ns, 0.7 ns and 2.9 mm and still leaves about
       5 ns for the OR tree and wire (section 12.5).
     - The clock gating checks at slow in the sign-off run. The twins'
       enable pins are setup endpoints of the slack class, whose 39 items
       all pass in run gate-r3 (+0.388 ns worst in func at slow).
   * - C8
     - The gate's typical table gives 140 ps at about 32.3 fF, 2.3 fF over
       the 30 fF bound, and release 1.1's worst leaf net extracted at 33.6
       fF. A bound on an estimate at placement can extract over 32 fF.
     - weakness
     - The flow's estimate must not read below the extracted load, and its
       script gives the estimate and margin. The sign-off slew at typical
       must stay at or below 140 ps (section 12.5).
     - The sign-off clock-pin slew at typical: 118.75 ps in run gate-r2,
       whose clock tree run gate-r3 keeps, and in run release-1.2.
   * - C9
     - The section said the first hop after a reset clears the SRAMs, but
       they are cleared in the 256 cycles after every core reset, before
       any hop.
     - note
     - Corrected with a reference to section 6.3 (section 12.7).
     - None needed.
   * - C10
     - ``warp_line.tap_read_value`` has no reset and loaded every cycle
       from ``tap_state``, which a core reset clears. With the gate closed
       during the reset it keeps its old value, where the copy forced open
       and release 1.1 read 0 from the first edge in reset, so the lockstep
       run fails a design that passes the trace comparison.
     - weakness
     - Every unit enable includes the unit's reset being applied (section
       12.3).
     - The lockstep run on the core_reset run, which passes at commit
       5c6de64 (verification 4.1).

8. Release 1.3 plan review
==========================

The plan review of release 1.3, unit impulse targets on a disabled hop
made as a functional ECO on release 1.2's routed database (specification
section 13), read the plan against the requirements and the released
specification, interface, RTL, model, stimuli generator and sign-off
configuration. It found the datapath change sound. The ramp ends exactly on the impulse, the disabled
load ends about 70 cycles after the next sample, and BUSY, weight load
acceptance, readback, the hop counter, the history slot and RAMP_MAX stay
as they were when ``engine_busy`` gates the slot step and the ramp figure.
The unit gate enables already include the target strobes. Every finding
concerns how the change is verified and signed off. Each row gives the
failing case in the plan's first form, the fix now in section 13 and the
test or run that must cover it. Section 8.1 gives what each cover gave.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The sampling_point run sets shaped taps at hop 15 and clears ENABLE
       33 to 38 core cycles around the sampling points of hops 31, 47, 63
       and on, each followed by a racing weight load, and the run needs
       both outcomes of the race. Its generator assumes that every hop
       ran, because in release 1.2 a hop that does not run changes no
       output. With hop 31 disabled, release 1.3 loads the impulse after
       the pass of sample 32, ENABLE is set again at sample 33, and the
       shaped targets come back only with the next hop that runs.
       ``pcm_out_data`` differs from the expected file from sample 34 to
       sample 64 at the earliest, and a correct design fails.
     - serious
     - The patched generator gives both outcomes of each race (the hop
       ran, or it was disabled and loaded the impulse), and the bench
       takes the one that the weight load's answer shows. BUSY means that
       the hop ran (specification 13.8).
     - The patched sampling_point run, with at least one race of each
       outcome.
   * - E2
     - Hop 15 is enabled with shaped taps, hops 31 and 47 are disabled and
       hop 63 is enabled. Release 1.3 ramps to the impulse over samples 33
       to 48, hop 47 loads zero steps, and hop 63 ramps back to the shaped
       targets by sample 80, while release 1.2 stays shaped, so
       ``pcm_out_data`` differs from sample 34 to 80. An exemption read
       per load leaves hop 63's ramp unexempted and fails a correct
       design. Read as everything after the first disabled load, it
       exempts all later enabled operation, although the releases agree
       exactly again from sample 81, because a ramp from a multiple of 16
       ends on 16 floor(h_k / 16) whatever its start.
     - serious
     - ``pcm_out_data`` is exempt from the first disabled hop's load whose
       start taps are not the impulse to the end of the ramp of the next
       enabled hop's load, found from the run's own events, and is
       compared exactly everywhere else (specification 13.8).
     - The release 1.3 trace comparison against release 1.2's RTL on
       every run, seen to fail once on a planted fault.
   * - E3
     - With every band at the floor the gain curve is flat, the cosine
       sums cancel, c_1 to c_32 and h_1 to h_32 are exactly 0, and the
       disabled ramp moves only tap 0. A wrong patch that forces word 0 to
       65,536 and streams the h ring for words 1 to 32 passes a y = x test
       after such a curve.
     - serious
     - The disabled hop follows a shaped curve with taps 1 to 32 far from
       zero (specification 13.8).
     - The patched directed run with a shaped gain curve, and the patched
       sampling_point run, whose targets are shaped too.
   * - E4
     - Release 1.2 has 8,259 scan flops in chains of 1,033 and 1,032. A
       new flop on a chain of 1,033 gives a spread of 2, which fails the
       floorplan check's chain line and the equal-length rule of
       specification section 9. Behind the engine's unit gate, whose
       enable has no sequencer term, the flop never loads on a disabled
       hop and breaks the enable rule of section 12.3.
     - minor
     - No new flop is planned, because ``engine_busy`` is low only on the
       disabled path and selects the impulse, the slot step and the ramp
       figure. If one is needed, it is a scan flop on the sequencer's open
       clock in a chain of 1,032 (specification 13.5).
     - The [frozen] item ``clock_tree`` in the ECO's sign-off run, and on
       the ECO database the floorplan check's chain line (``make
       eco-final-floorplan``) and the scan shift check (``make
       eco-scan-shift``).
   * - E5
     - The first form named the patched synthesis and bench but not the
       patched RTL, so the rtl check compares the ECO netlist with release
       1.2's RTL and fails on the target word registers. The impulse
       select reaches all 20 target word bits, more than the fanout limit
       of 8 that the electrical check applies, and the script had no
       buffering. A bound on ``nets_rerouted`` of the synthesized
       difference plus half leaves out the neighbouring nets that the
       detailed router moves. The 77 cells of release 1.2's hold stage
       gave 639 violations in the first routing pass.
     - serious
     - The ECO configuration's design file names the patched RTL, the
       select is buffered in the patch, and ``cells_added`` and
       ``nets_rerouted`` are bounded from a trial ECO on the rebuilt
       database, derived in its run record before the final run
       (specification 13.5 and 13.7).
     - The sign-off command on ``signoff/meersburg_se_eco1.toml``, with
       its rtl, equiv, electrical, frozen and goals checks.

8.1 Covers
----------

The covers below ran on the patched tree (``make eco-verify``, and ``make
ci`` at 8d19b4f and 6e69511) and on the ECO database of run release-1.3
(commit 9b0b5f8, runs/release-1.3.rst) with its sign-off run. That
database is byte for byte the one of trial eco-trial2 (runs/eco-trial.rst).

====  ==========================================================================
Id    Result
====  ==========================================================================
E1    The patched sampling_point run passes with 3 races that the disabled hop
      won (weight load accepted) and 3 that the hop won (BUSY). Cases with the
      outcomes swapped fail it (``make eco-verify-faults``).
E2    The trace comparison passes on 15 runs, with windows only in parameters,
      sampling_point and disabled_hop. A disabled hop that steps the history
      slot fails it, and so does ``pcm_out_data`` changed one cycle outside a
      window.
E3    disabled_hop and sampling_point pass with every h_1 to h_32 at least
      1,024 from zero. An RTL copy that sends only word 0 of the impulse
      fails both (``make eco-verify-faults``).
E4    No flop was added. The frozen check's ``clock_tree`` item passes, and
      the floorplan check and scan shift find 8 chains of 1,032 and 1,033
      flops on the ECO database.
E5    The sign-off command on ``signoff/meersburg_se_eco1.toml`` passes rtl,
      equiv, electrical (worst fanout 6), frozen (32 cells added, 86 nets
      rerouted) and goals.
====  ==========================================================================
