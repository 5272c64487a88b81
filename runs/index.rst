=========
Run table
=========

Every flow run that decided something is listed below, newest last. Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, hold at the fast corner. Area is the standard-cell area over the
L's free area.

=================  =======  ============  ========  ========  =========  ========  ======  ==============
Run                Commit   Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Utilization
=================  =======  ============  ========  ========  =========  ========  ======  ==============
first-placement    -        placement     -1.932    -82.86    -0.652     n/a       n/a     56.0% / 70.4%
first-placement    bce4033  placement     -0.287    -7.06     -0.663     n/a       n/a     55.0% / 70.5%
clock-tree         9b8e3c5  resize        +0.077    0.00      +0.022     n/a       n/a     52.0% / 68.8%
global-route       23d1d03  global route  -2.603    -191.41   -0.562     0         n/a     52.0% / 68.8%
first-route        ea4ffb7  route pass 0  n/a       n/a       n/a        0         51,634  52.0% / 68.8%
groute-repair      ca73529  global route  -0.110    -0.28     -0.261     0         n/a     52.0% / n/a
groute-repair      6c5e59b  global route  -0.670    -8.14     -0.429     0         n/a     52.0% / n/a
fences, try 1      -        resize        -6.082    -174.50   +0.021     stopped   n/a     52.0% / 70.7%
fences, try 2      -        global route  n/a       n/a       n/a        1,897     n/a     52.0% / 69.5%
fences, try 3      -        global route  n/a       n/a       n/a        29,958    n/a     52.0% / 69.7%
macro-diodes       fd8d39f  global route  0.000     0.00      +0.020     0         n/a     52.0% / n/a
gap-blockages      -        global route  n/a       n/a       n/a        3,038     n/a     52.0% / n/a
route              daf1545  route pass 2  -0.424    -3.84     +0.015     0         15,696  52.0% / 69.9%
signoff            daf1545  sign-off      -0.758    -12.28    -0.639     n/a       12,696  52.0% / 69.9%
route rebuilt      831fa1c  route pass 2  n/a       n/a       n/a        0         15,696  52.0% / n/a
changed RTL, 4     2034ed8  global route  -0.149    -0.39     -0.193     0         n/a     52.0% / n/a
changed RTL, 6     -        global route  0.000     0.00      -0.080     stopped   n/a     n/a / n/a
floorplan rev. 1   9b8e3c5  floorplan     n/a       n/a       n/a        n/a       n/a     52.1% / n/a
floorplan-r2       4868c2f  placement     0.000     0.00      -0.665     n/a       n/a     51.6% / 54.8%
floorplan-r2       4868c2f  resize        0.000     0.00      +0.013     n/a       n/a     51.6% / n/a
floorplan-r2       4868c2f  global route  0.000     0.00      -0.009     0         n/a     51.6% / n/a
route-r2           7b452b4  route pass 6  0.000     0.00      +0.022     0         0       51.6% / n/a
signoff-r2a        7b452b4  sign-off      met       0.00      met        n/a       136     51.6% / n/a
signoff-r2         9fa6fe8  sign-off      +0.467    0.00      +0.037     0         0       51.6% / 61.1%
trunk-first        -        trunk route   n/a       n/a       n/a        n/a       0       n/a / n/a
signoff-r3         115bbf6  sign-off      +0.505    0.00      +0.023     0         0       51.6% / 61.2%
release-1.0        ed01ba1  sign-off      +0.687    0.00      +0.028     0         0       51.6% / 61.4%
trunk-r1           -        route         n/a       n/a       n/a        0         0       51.6% / n/a
trunk-r2           f2f9cde  sign-off      +0.454    0.00      +0.028     0         4       51.6% / 61.5%
trunk-r3           55d069e  final         0.000     0.00      +0.017     0         n/a     51.6% / n/a
trunk-r4           e38e37b  sign-off      +0.711    0.00      +0.015     0         0       51.6% / 61.5%
release-1.1        066fc11  sign-off      +0.711    0.00      +0.015     0         0       51.6% / 61.5%
gate-tree-1        -        resize        n/a       n/a       n/a        n/a       n/a     n/a / n/a
gate-tree-4        -        resize        n/a       n/a       -0.002     n/a       n/a     n/a / n/a
gate-tree-5        -        trunk route   n/a       n/a       n/a        n/a       n/a     n/a / n/a
gate-tree-real     7713171  resize        +0.154    n/a       +0.015     n/a       n/a     52.0% / 61.4%
gate-tree-real     7713171  global route  -0.020    n/a       +0.021     0         n/a     52.0% / n/a
gate-r1            4f6af6a  route pass 1  n/a       n/a       n/a        0         6,457   52.0% / n/a
gate-r2            4f6af6a  route         n/a       n/a       n/a        0         0       52.0% / n/a
gate-r2            f5260d4  sign-off      +0.412    0.00      -0.032     0         2       52.0% / n/a
hold trial 1       -        hold stage    n/a       n/a       n/a        n/a       n/a     52.0% / n/a
hold trial 2       -        hold stage    +0.431    n/a       +0.041     n/a       0       52.0% / n/a
gate-r3            514eae0  sign-off      +0.388    0.00      +0.049     0         0       52.0% / 62.5%
release-1.2        136a697  sign-off      +0.388    0.00      +0.049     0         0       52.0% / 62.5%
eco-trial1         -        ECO           n/a       n/a       n/a        n/a       0       52.0% / n/a
eco-trial2         b05cbe4  ECO           0.000     0.00      +0.037     n/a       0       52.0% / n/a
eco-signoff        b05cbe4  sign-off      +0.387    0.00      +0.048     0         0       52.0% / 62.6%
release-1.3        9b0b5f8  sign-off      +0.387    0.00      +0.048     0         0       52.0% / 62.6%
hop-mend, ECO 1    b044391  sign-off      n/a       n/a       n/a        0         n/a     52.0% / 62.6%
hop-mend           928dea3  sign-off      +0.387    0.00      +0.048     0         0       52.0% / 62.6%
=================  =======  ============  ========  ========  =========  ========  ======  ==============

The utilization column gives the start figure on the synthesized netlist
and the figure of the run's database (standard cells without fill). In the
placement rows, hold is before the clock tree, at the SRAM inputs.
The first row is the ripple-carry synthesis that the second replaced; its
commit was not kept (the record first-placement.rst compares both). From
the clock-tree row on, timing counts the propagated tree, with placement
parasitics after resize and global-route parasitics after the global route.
The first route stopped after the router's first pass, so its DRC figure is
that pass's violation count and its timing was not extracted. The records
are clock-tree.rst, global-route.rst, first-route.rst,
groute-repair.rst, macro-diodes.rst, route.rst and signoff.rst. The two groute-repair rows are the stage without and with
the region adjustments, and their utilization was not measured.

The fences rows place each arm on its own (fences.rst), from uncommitted
states of the arm placement after commit 6314fc6, which is kept on branch
fence. Its commit 1395da6 gives try 2 with ``arm_fences`` set to 1 in
``flow/global.tcl``. Try 1 was stopped during global route, so its timing
is that of the resize stage. The global routes of tries 2 and 3 stopped
with overflow (GRT-0116), and no timing was taken on their parasitics.

The route row is timed by the flow's extraction at nominal RC, read back as
SPEF, with hold taken over both corners. The signoff row gives the sign-off
command's figures on the same layout: setup in mode func and hold in mode
shift, both at the slow corner, and its DRC column counts the markers of
the command's own router check. The gap-blockages row is the try of
route.rst with no cells in the slots and at most 30% in the upper portal,
whose floorplan change was not committed, and whose global route stopped
with overflow.

The route rebuilt row is the layout of run route made again from a clean
build at commit 831fa1c with the same thread counts; its router counts
equal those of run route after every pass. The changed RTL rows are tries 4
and 6 of changed-rtl-groute.rst, on the RTL after the second plan review:
try 4 with main's synthesis, and try 6 with the synthesis of 360fc4f and
Metal2 and Metal4 blocked at the portals' left edge (not committed), whose
antenna repair did not end. Their hold figure is the groute stage's worst
slack over both corners.

The floorplan rev. 1 row is the outline under every run above from
clock-tree on, taken at 9b8e3c5 and replaced by floorplan revision 2. Its
start figure is the derivation's, on the netlist before scan replacement.
Counted with the scan twins, the placement of run route started at about
61%. The record is floorplan-revision-1.rst.

The floorplan-r2 rows take the register-keeping synthesis through floorplan
revision 2 (floorplan-r2.rst). Their start utilization is measured after
scan replacement. The placement row's hold is before the clock tree, and
the global route row is the end of the groute stage after its second
repair and antenna repair, with no overflow in the route that followed the
redrawn region adjustments.

The route-r2 row is the detailed route of run floorplan-r2's global route,
timed by the flow's extraction, and the signoff-r2a row the sign-off command
on the same layout, whose DRC column counts the KLayout deck's markers on
the GDS (route-r2.rst).

The signoff-r2 row is ``make signoff`` from a clean checkout at 9fa6fe8
(signoff-r2.rst): setup is the sign-off command's worst slack in mode func
at the slow corner, hold its worst over both modes and corners, and the
utilization's second figure is the routed database's, without fill.

The trunk-first row routes only the 708 trunk nets of run signoff-r2's
global-routed database on guides of their own (rule1-trunk-first.rst). Its
DRC column is the router's count after its third pass. The trial and its
variants give rule 1 figures only, and no timing was taken.

The signoff-r3 row is ``make signoff`` from a clean checkout at 115bbf6
(signoff-r3.rst), with the 35% repair margin at the global route, and the
release-1.0 row the same at ed01ba1, with the Metal5 capacitance estimate
fitted to the extraction (release-1.0.rst). Both are read as the
signoff-r2 row.

The trunk-r1 and trunk-r2 rows are the first runs with the trunk stage,
which draws every trunk net before the detailed route
(rule1-trunk-stage.rst), in the working build folder from the groute stage
on. Trunk-r1 used a first form of the stage that was not committed and was
read at the route stage only. Trunk-r2 went on through the eco stage and
``signoff run --record``. Its DRC column counts the sign-off DRC markers,
all four in the trunk wiring, and the same three Metal4 and one Metal5
spots failed the routing check. The capacitance miss of release-1.0 is
closed in it (macro-output-load.rst).

The trunk-r3 row is the flow at 55d069e with the SRAM output buffers,
from the groute stage on, with the flow's own timing of the final stage
and ``signoff run --only parasitics,electrical,routing`` (section 7 of
rule1-trunk-stage.rst). Its sign-off was not run in full.

The trunk-r4 row is the flow at e38e37b built from synthesis in an empty
build folder, with the clock multiplexer's one-sided pair, the Via4 pad
patches and the trunk wires drawn again in the eco stage, followed by
``signoff run --record -j 8`` and the own checks (section 8 of
rule1-trunk-stage.rst). It ended SIGNOFF PASS with rule 1 at 0, and
runs/signoff.csv holds its figures.

The release-1.1 row is ``make signoff`` and ``make handoff`` at 066fc11 from
a clean checkout with an empty build folder (release-1.1.rst). It ended
SIGNOFF PASS with every own check passing and all 14 hand-off views read
back, and its final database is byte for byte that of run trunk-r4.

The gate-tree rows are the trials of the clock tree with unit gates
(unit-gates-tree.rst). Runs 1 to 5 used a provisional RTL copy and are not
at a commit; run 5's first trunk stage was stopped after nine minutes of
two nets ripping each other up. gate-tree-real is the committed RTL and
flow.

The gate-r rows are the routed layouts with unit gates (gate-route.rst).
Gate-r1 died with the session at 80% of the router's second pass. Gate-r2
is 4f6af6a with the eco stage's name fix f5260d4; its sign-off failed on
hold at 12 SRAM data inputs and on two Metal1 pads below the minimum area
(the DRC column). The hold trials ran the hold stage on gate-r2's
databases in a scratch folder: the first stopped on wires that extraction
had rewritten (DRT-1010), and the second gives the stage's own extraction
after it. Gate-r3 is the flow at 514eae0 from the route stage on; its
figures are those of ``signoff run --record --only`` with nine classes
(bench, size, placement, routing, power, slack, constrained, exceptions,
sdc), whose record runs/signoff.csv holds, and the DRC column is the
router's. Its power figure is 4.463 mW.

The release-1.2 row is ``make signoff`` and ``make handoff`` at 136a697
from a clean checkout beside the locked limits, with an empty build folder
(release-1.2.rst). It ended SIGNOFF PASS with every own check passing and
all 14 hand-off views read back, with gate-r3's router counts, cell
counts and sign-off figures. Its power figure is 4.463 mW against 21.02 mW
in release 1.1.

The eco-trial rows are the release 1.3 ECO stage on release 1.2's final
database as run release-1.2 rebuilt it (eco-trial.rst). Eco-trial1, a
draft of the stage, wrote a netlist that could not be read and gave no
timing. Eco-trial2's timing is the stage's own extraction (no setup miss,
the WNS column's 0.000, and the final stage's hold of release 1.2), and
its frozen figures are 32 cells added and 86 nets rerouted.

The eco-signoff row is ``signoff run --record`` on that database
with signoff/meersburg_se_eco1.toml: SIGNOFF PASS with 30 classes, power
4.463 mW, and every own check on the ECO database passing. Its figures are
the ECO configuration's rows of runs/signoff.csv.

The release-1.3 row is ``make signoff`` and ``make handoff`` at 9b0b5f8
from a clean checkout beside the locked limits, with an empty build folder
(release-1.3.rst). It rebuilt release 1.2's final database byte for byte
(SIGNOFF PASS with 30 classes on signoff/meersburg_se.toml) and made an
ECO database byte for byte eco-trial2's, which ended SIGNOFF PASS with 31
classes on signoff/meersburg_se_eco1.toml, with 32 cells added, 86 nets
rerouted and every own check on both databases passing. All 14 hand-off
views of the ECO database read back. The row gives the ECO database's
figures.

The hop-mend rows lay out the hop sequencing mends (BUSY falls when the
coefficient unit is done, ``c_place`` resets to 32) in the ECO on release
1.2's database, which ``make gds`` had rebuilt byte for byte
(hop-mend.rst). The ECO's first sign-off run, at b044391, failed its rtl
check on 72 configuration port registers, because the RTL and the ECO's
gate differed on the unused codes 6 and 7 of ``hop_state``, and was
stopped. At 928dea3, with the RTL written as the gate's function and the
same ECO database (35 cells added, 94 nets rerouted), it ended SIGNOFF
PASS with 31 classes, release 1.2's run SIGNOFF PASS with 30, and every
own check on both databases passed. The block is not signed off, because
the placed size of 56,021 standard cells misses the requirements' about
32,000.
