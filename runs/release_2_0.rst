===========
Release 2.0
===========

The release run is ``make signoff-2-0 THREADS=8`` from a clean checkout of
the release commit 2a837c7 into an empty build folder, without
``--record``, so that sign-off's record check compares release 2.0's layout
with the committed ``runs/signoff.csv`` rows of its record run (runs,
Release 2.0: power and area). The one make call builds release 1.0's layout,
release 1.1's patched copy and ECO stages, release 1.2's patched copy, fix
stages and views, which the frozen check and the abstract comparison read,
and, beside them, release 2.0's patched copy and its flow from synthesis to
GDS; then the whole sign-off of ``signoff/vlane_2_0.toml`` and the project's
28 own steps on release 2.0's layout, ``handoff`` among them. Nothing was
changed in the checkout during the run.

Run time
========

The run took 1 h 16 min on this machine with ``THREADS=8`` (two builds of 8
threads side by side until the layouts were done): release 1.0's flow to
GDS 16 minutes, release 2.0's flow to GDS about 20 minutes beside it,
releases 1.1 and 1.2 and release 1.2's views done 23 minutes in; sign-off
1,807 s (30 minutes); the own steps 22 minutes.

Layouts
=======

The final DEFs, without their header comment lines, have the same SHA-256
as those of the record run's build and of the releases before:

.. list-table::
   :header-rows: 1

   * - layout
     - first 16 hex digits of SHA-256
     - same as
   * - release 1.0, ``build/vlane/final.def``
     - 24b4c08350170ed3
     - release 1.0 to 1.2 runs, record run of release 2.0
   * - release 1.1, ``build/vlane_eco/final.def``
     - a867ed85ebe9eaa9
     - release 1.1 and 1.2 runs, record run of release 2.0
   * - release 1.2, ``build/vlane_eco_1_2/final.def``
     - 61cb5ff4580402b2
     - release 1.2 run, record run of release 2.0
   * - release 2.0, ``build/vlane_2_0/final.def``
     - 956a9d205b2e9ca9
     - record run of release 2.0 (flow run r2r)

So the changes of release 2.0 left releases 1.0 to 1.2 as they were
(item: releases 1.0, 1.1 and 1.2 build the same final layouts).

Verdict
=======

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vlane_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 28 passed, 0 failed

The record check passed (21 of 21 items), every recorded figure equal to the
record run's: setup +2.985 ps at SS, hold +6.057 ps at FF, 144.19 mW,
13,608 um2 of cells, 734,785 um of wire, 70,986 synthesized cells, issue in 8
cycles and write-back latency 10. The frozen check passed against the release
1.2 layout that this run had just built (ports, pins, pin order and
outline). Of the own steps, the insertion check and the clock report failed
as before and passed as open items on ``signoff/pending`` (mean insertion
258.1 ps at SS against 210 ps; 8 clock-tree pins over 75 ps at SS, 97.0 ps
at worst); every other own check passed and each bad case failed as it must.
The hand-off set has 73 files and its check timed six modes and corners
within 0.5 ps of the committed constraints.
