===========
Release 1.1
===========

The release run is ``make signoff-eco THREADS=8`` from a clean checkout of the
release commit into an empty build folder, without ``--record``, so that
sign-off's record check compares the ECO's layout with the committed
``runs/signoff.csv`` rows of the ECO's record run (record ECO 1.1). The one
make call builds release 1.0's layout from the committed files, the patched
copy and the ECO stages on release 1.0's final database, the whole sign-off
of ``signoff/vlane_eco.toml``, and the project's own steps on the ECO's
layout, ``handoff`` among them. Nothing is changed in the checkout during a
run.

First run, commit c51c50b
=========================

The first release commit, c51c50b, gave SIGNOFF PASS, but 20 of its 22 own
steps. The abstract comparison and its bad case read release 1.0's
abstract, which only release 1.0's own steps write, and ``make signoff-eco``
built release 1.0's layout alone::

    FAIL: cannot read the first abstract: couldn't open "build/vlane/views/vlane.lef": no such file or directory
    FAIL: the abstracts were not compared
    signoff: 20 passed, 2 failed

The record run had found that abstract in its build folder, left there by the
release 1.0 run. ``make signoff-eco`` now builds release 1.0's views with its
layout, and ``make eco-step-compare-abstract`` asks for them. On the first
run's build, with the views made, the comparison passed (684 pins, 722 pin
shapes and 2,923 obstructions equal). The run took 1 h 30 min on 8 threads:
release 1.0's flow to GDS 22 minutes, the patched synthesis and the ECO
stages to the ECO's GDS, extraction and report 6 minutes, sign-off 30
minutes and the own steps 26 minutes. Its sign-off verdict and figures were
those of the release run below, and it is not the release run.

Release run, commit b4af17a
===========================

The release commit b4af17a holds the fix of bb31bc1 and the README of
c51c50b. Its run took 1 h 57 min on 8 threads: release 1.0's flow to GDS 28
minutes, release 1.0's views, the patched synthesis and the ECO stages to the
ECO's GDS, extraction and report 9 minutes, sign-off 48 minutes and the own
steps 32 minutes.

Verdict
=======

::

    SIGNOFF PASS vlane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 22 passed, 0 failed

The record check passed (21 of 21 items), every recorded figure equal to the
record run's, and the frozen check passed against the release 1.0 layout
that this run had just built. Release 1.0's flow gave its release figures
again (setup +10.7 ps at SS in the flow's report, 91,980 placed cells), and
the ECO stages gave the record run's layout: 257 changed registers, 1,906
cells added with the 331 leaf buffers, 1,429 removed, 864 spare and tie
cells, 2,382 nets routed with no violation, -33.6 ps before the repair and
+10.1 ps after it in the flow's report.

Sign-off checks
===============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 119 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  design       14 of 14 items passed, 259 s
    PASS  bench        16 of 16 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  equiv        6 of 6 items passed, 727 s
    PASS  rtl          6 of 6 items passed, 741 s
    PASS  frozen       7 of 7 items passed, 758 s
    PASS  crossings    2 of 2 items passed, 767 s
    PASS  parasitics   3 of 3 items passed, 885 s
    PASS  electrical   13 of 13 items passed, 885 s
    PASS  slack        36 of 36 items passed, 916 s
    PASS  corners      11 of 11 items passed, 922 s
    PASS  lvs          7 of 7 items passed, 1029 s
    PASS  macros       11 of 11 items passed, 1103 s
    PASS  power        4 of 4 items passed, 2501 s
    PASS  routing      6 of 6 items passed, 2529 s
    PASS  gatesim      24 of 24 items passed, 2612 s
    PASS  exceptions   3 of 3 items passed, 2659 s
    PASS  constrained  19 of 19 items passed, 2661 s
    PASS  clocks       16 of 16 items passed, 2661 s
    PASS  sdc          21 of 21 items passed, 2668 s
    PASS  drc          3 of 3 items passed, 2691 s
    PASS  mutants      2 of 2 items passed, 2803 s
    PASS  ir           2 of 2 items passed, 2826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 run
   * - setup slack, ``func``, SS, TT, FF
     - +11.7, +101.8, +149.0 ps
   * - setup slack, ``shift``, SS
     - +2.61 ns
   * - hold slack, ``func`` and ``shift``, FF
     - +9.4 ps
   * - cells added, removed, resized, moved
     - 2,834, 1,429, 0, 0
   * - nets rerouted
     - 4,149
   * - synthesized cells of the patched RTL
     - 78,463
   * - standard-cell area
     - 14,541 um2
   * - wire length
     - 737,140 um
   * - power at the sign-off workload
     - 165.4 mW
   * - static drop
     - 1.20% (8.4 mV)

Own steps
=========

Every own step passed on the ECO's layout, in this order:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-flow``, ``check-floorplan``, ``check-vt``, each with its bad case
     - passed; setup +10.1 ps at SS and hold +9.4 ps at FF in the flow's
       report, 0 router violations, SLVT on 2.8% of 93,219 standard cells
   * - ``stage-slack``, ``clock-report``, ``clock-report-bad``
     - passed; clock-path transition 60.9 ps at SS
   * - ``check-scan``, ``check-scan-bad``
     - passed; 8 chains shift, the spare flops left out
   * - ``check-xprop``, ``check-xprop-bad``
     - passed; ID read as 0x564C0104, 10 control outputs known in all 64
       cycles after the resets
   * - ``check-views``, ``check-views-bad``
     - passed
   * - ``handoff``, ``check-handoff``, ``check-handoff-bad``
     - passed; the six modes and corners of the hand-off constraints equal
       to the committed ones (setup +11.732 ps ``func`` slow, hold +9.416 ps
       fast), 0.000 ps port difference, manifest of 60 files
   * - ``check-spares``, ``check-spares-bad``
     - passed
   * - ``compare-abstract``, ``compare-abstract-bad``
     - passed; 684 pins, 722 pin shapes and 2,923 obstructions equal to
       release 1.0's abstract
