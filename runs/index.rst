=========
Run table
=========

Every flow run that decided something is listed below, newest last. Timing
is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup
uncertainty, hold at the fast corner. Area is the standard-cell area over the
L's free area.

=================  =======  ===========  ========  ========  =========  ========  =====  ==============
Run                Commit   Stage        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Utilization
=================  =======  ===========  ========  ========  =========  ========  =====  ==============
first-placement    -        placement    -1.932    -82.86    -0.652     n/a       n/a    56.0% / 70.4%
first-placement    bce4033  placement    -0.287    -7.06     -0.663     n/a       n/a    55.0% / 70.5%
=================  =======  ===========  ========  ========  =========  ========  =====  ==============

The utilization column gives the start figure on the synthesized netlist
and the placed figure. Hold is before the clock tree, at the SRAM inputs.
The first row is the ripple-carry synthesis that the second replaced; its
commit was not kept (the record first-placement.rst compares both).
