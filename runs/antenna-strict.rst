===============================
Strict antenna check of the GDS
===============================

The sign-off command's antenna check reads the SRAM abstracts, which carry no
antenna values, so it cannot judge the nets at the SRAM pins. The kit's
KLayout deck reads the GDS but treats every net that reaches a diffusion on
any layer as protected, so a gate that is joined to a driver or diode only
through a higher metal passes. ``scripts/antenna_strict.sh`` runs a stricter
copy of that deck on the streamed layout (``make antenna-strict``, on
``build/flow/final.gds`` with top cell ``meersburg_se``).

1. What the check reads
=======================

The copy is made with sed from the kit's ``antenna.drc`` at every run and is
kept in the build folder only. Three substitutions change it:

* the per-layer ratio of a net is set to zero when a diffusion of more than
  0.16 um2 is joined at or below that layer, and is otherwise the layer's
  area over the gate area,
* the diode flag is always zero, so every net is judged against the Ant.b
  and Ant.d limits (200 and 20) and never against the Ant.e and Ant.f limits
  (20,000 and 500),
* the deck's script folder points at the kit, so that the rule values are
  read from ``sg13g2_tech_default.json``.

The script fails if any of the three edits is not found exactly once in the
copy, because a changed kit deck would otherwise give the lenient check
under the strict name. KLayout runs in deep mode with two threads.

Each marker is a gate polygon that carries the net's ratios as properties in
the report database (``[#sum_m1_m3] float: 497.1``, for example). For the
cumulative metal rules the script reads the ratio of the rule's own layer
(``m1_ratio`` for Metal1, ``sum_m1_m2`` to ``sum_m1_tm2`` above). A marker
with a ratio up to 220 is listed as a note and the run still passes. A
marker above 220, a metal marker whose ratio cannot be read, and every
marker of the other rules (Ant.a, Ant.c, Ant.d, Ant.g, Ant.h, Ant.i) count
as failures. Note that the via rule has a limit of 20, so the allowance of
220 is not applied to it.

Note that one net gives a marker for each of its gate polygons in each
cumulative rule from the first layer that breaks the limit upwards, so the
marker count is larger than the number of nets.

The run fails without a pass line when KLayout or python3 is missing, when
the GDS is missing, when KLayout exits with an error (a wrong top cell, for
example), when the deck does not end within ``ANTENNA_TIMEOUT`` (7,200 s by
default), and when the report cannot be parsed or lacks one of the deck's
rules.

2. Planted fault pair
=====================

``tests/cases/antenna_gds.py`` builds two small layouts at run time from the
kit's ``sg13g2_inv_1``. Pin A of the inverter (0.242 um2 of gate) is joined
through Via1 to a Metal2 wire of 300 um by 0.2 um, with a Metal3 wire of the
same size above it joined at the far end through Via2. In the second layout
an ``sg13g2_antennanp`` abuts the inverter on its left, and its pin is joined
to pin A on Metal1. ``make antenna-strict-fault`` runs the check on both.

The table below gives the results of the pair.

=====================  ================  ========================  =========
Layout                 Top cell          Markers                   Result
=====================  ================  ========================  =========
No diode               antenna_fault     12, ratio 248.8 to 497.1  FAIL
Diode on Metal1        antenna_diode     0                         PASS
=====================  ================  ========================  =========

The lines of the target's output were::

  Ant.b_Metal3          2   ratio 497.1 to 497.1
  ANTENNA FAIL: 12 markers
  Ant.b_Metal3          0
  ANTENNA PASS

The fault layout breaks Ant.b from Metal2 (248.8) upwards, two gate polygons
in each of six rules. Each deck run took 4 to 5 s.

Two more layouts were run once from scratch scripts that reuse the
generator, and are not part of the target. With the wire shortened to 126.5
um, the ratio was 210.1 from Metal3 upwards, and the check passed with 10
markers listed as notes. With the diode joined to the wire only through a
Metal2 pad and Metal3 (no Metal1 strap), the kit's deck gave no marker and
the strict copy gave 12 markers from Ant.b_Metal2 upwards. That is the case
the strict copy exists for. The failure paths were run as well. A missing
GDS, a PATH without KLayout, a timeout of 1 s, a wrong top cell and a kit
deck with a changed diode threshold each ended in ``ANTENNA FAIL`` with exit
status 1. A report cut short and a report that lacks Ant.i, given to the
script's report parser alone, did the same.

3. Routed layout
================

No ``build/flow/final.gds`` existed while this check was written, because
detailed routing had been started again and was in its first iteration, so
the check has not been run on the design. ``make antenna-strict`` ended
with::

  ANTENNA FAIL: no GDS build/flow/final.gds

4. Not checked
==============

The run time and memory on the full layout are unknown. The streamed GDS
holds the SRAM layouts, so gates and drivers inside the macros are part of
the nets, but whether the deck's diffusion counts the SRAM's output drivers
as protection at the right layer was not examined. The allowance of 220 is
applied to the cumulative metal ratio only. The markers carry no net name,
so a failing gate must be found from its coordinates.
