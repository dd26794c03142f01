===========
Release 1.2
===========

The release run is ``make signoff-eco-1-2 THREADS=8`` from a clean checkout
of the release commit into an empty build folder, without
``--record``, so that sign-off's record check compares the fix's layout with
the committed ``runs/signoff.csv`` rows of the fix's record run (record ECO
1.2). The one make call builds release 1.0's layout from the committed
files, release 1.1's patched copy, ECO stages and views on it, release 1.2's
patched copy, its reference synthesis and the fix's stages on release 1.1's
final database, the whole sign-off of ``signoff/vlane_eco_1_2.toml``, and the
project's own steps on the fix's layout, ``handoff`` among them. Nothing is
changed in the checkout during a run.

First run, commit e90faae
=========================

The first release commit, e90faae, gave SIGNOFF PASS (30 passed, record 21
of 21), but 23 of its 25 own steps. The proof of the fix's nets and its bad
case read release 1.1's netlist without taps and fill
(``build/vlane_eco/8_final.v``), which only release 1.1's own steps write,
and ``make signoff-eco-1-2`` built release 1.1's layout and views alone::

    make[3]: *** No rule to make target 'build/vlane_eco/8_final.v', needed by 'fix-nets'.  Stop.
    signoff: 23 passed, 2 failed

The record run had found that netlist in its build folder, left there by
release 1.1's own steps. ``make signoff-eco-1-2`` builds it since 15e877c.
On the first run's build, with the netlist made, the proof passed (26 nets,
EQUIVALENT) and its bad case failed as it must. The run took 1 h 54 min on
8 threads: release 1.0's flow to GDS 24 minutes, release 1.1's synthesis,
ECO stages and views 8 minutes, release 1.2's synthesis and fix stages to
the report and picture 4 minutes, sign-off 48 minutes and the own steps 30
minutes. The final DEFs of releases 1.0, 1.1 and 1.2 and release 1.2's
reference netlist were the same as in the record run's build, but for their
header lines. It is not the release run.

Release run, commit caabfec
===========================

The release commit caabfec holds the fix of 15e877c and the README of
e90faae. Its run took 1 h 54 min on 8 threads: release 1.0's flow to GDS 32
minutes, release 1.1's synthesis, ECO stages, views and netlist 10 minutes,
release 1.2's synthesis and fix stages to the report and picture 5 minutes,
sign-off 42 minutes and the own steps 25 minutes. The final DEFs of releases 1.0,
1.1 and 1.2 and release 1.2's reference netlist are the same as in the record
run's build, but for their header lines.

Verdict
=======

::

    SIGNOFF PASS vlane_eco_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 25 passed, 0 failed

The record check passed (21 of 21 items), every recorded figure equal to the
record run's, and the frozen check passed against the release 1.1 layout that
this run had just built, with the new clock sink as its one exception.

Sign-off checks
===============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 123 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  structure    7 of 7 items passed, 156 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  design       14 of 14 items passed, 282 s
    PASS  bench        16 of 16 items passed, 343 s
    PASS  crossings    2 of 2 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 587 s
    PASS  coverage     3 of 3 items passed, 660 s
    PASS  frozen       12 of 12 items passed, 681 s
    PASS  parasitics   3 of 3 items passed, 796 s
    PASS  electrical   13 of 13 items passed, 797 s
    PASS  slack        36 of 36 items passed, 824 s
    PASS  corners      11 of 11 items passed, 833 s
    PASS  lvs          7 of 7 items passed, 920 s
    PASS  rtl          6 of 6 items passed, 1011 s
    PASS  macros       11 of 11 items passed, 1150 s
    PASS  routing      6 of 6 items passed, 1594 s
    PASS  exceptions   3 of 3 items passed, 2191 s
    PASS  constrained  19 of 19 items passed, 2194 s
    PASS  clocks       16 of 16 items passed, 2194 s
    PASS  sdc          21 of 21 items passed, 2195 s
    PASS  gatesim      24 of 24 items passed, 2305 s
    PASS  drc          3 of 3 items passed, 2353 s
    PASS  mutants      2 of 2 items passed, 2454 s
    PASS  power        4 of 4 items passed, 2584 s
    PASS  ir           2 of 2 items passed, 2883 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 run
   * - setup slack, ``func``, SS, TT, FF
     - +5.3, +102.1, +149.2 ps
   * - setup slack, ``shift``, SS
     - +2.61 ns
   * - hold slack, ``func`` and ``shift``, FF
     - +9.4 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 50
   * - synthesized cells of the release 1.2 reference
     - 80,027
   * - standard-cell area
     - 14,541 um2
   * - wire length
     - 737,560 um
   * - power at the sign-off workload
     - 165.4 mW
   * - static drop
     - 1.20% (8.4 mV)

Own steps
=========

Every own step passed on the fix's layout, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-flow``, ``check-floorplan``, ``check-vt``, each with its bad case
     - passed; setup +5.1 ps at SS and hold +9.4 ps at FF in the flow's
       report, 0 router violations, SLVT on 2.8% of 93,219 standard cells
   * - ``stage-slack``, ``clock-report``, ``clock-report-bad``
     - passed; clock-path transition 60.9 ps at SS
   * - ``check-scan``, ``check-scan-bad``
     - passed; 8 chains shift, the spares left out
   * - ``check-xprop``, ``check-xprop-bad``
     - passed; ID read as 0x564C0204, 10 control outputs known in all 64
       cycles after the resets
   * - ``check-views``, ``check-views-bad``
     - passed
   * - ``handoff``, ``check-handoff``, ``check-handoff-bad``
     - passed; the six modes and corners of the hand-off constraints equal
       to the committed ones (setup +5.284 ps ``func`` slow, hold +9.416 ps
       fast), 0.000 ps port difference, manifest of 74 files
   * - ``check-spares``, ``check-spares-bad``
     - passed; the fix file read, 15 spares used in 3 clusters, 795 left
   * - ``compare-abstract``, ``compare-abstract-bad``
     - passed; the abstract equal to release 1.1's
   * - ``check-spares-fix-bad``
     - passed; both faults refused
   * - ``fix-nets``, ``fix-nets-bad``
     - passed; 26 nets equal to their RTL expressions, the wrong one refused
