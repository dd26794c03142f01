===========================
Release 2.0: power and area
===========================

Release 2.0 is a new layout of release 1.2's function, every mask new, with
clock gates added to the RTL where registers hold their value. Its ports,
pins, pin order and outline are release 1.2's, and the ID, the registers'
behaviour, the fixed latency of 10 and the full issue in 8 cycles are
unchanged. Releases 1.0, 1.1 and 1.2 are built as before. Release 2.0 is
built in ``build/vlane_2_0`` by its own flow (``flow2/``) from release 1.2's
sources with ``eco/rtl_2_0.patch`` applied (``flow2/release.mk``).

The release 1.2 figures are from its record run (runs, ECO 1.2; sign-off's
per-instance power of that run). Release 2.0 has no record run yet. Its
figures are from the development run r2h, a full build of release 2.0's flow
with ``make r2-step-final THREADS=8`` and ``make r2-step-gds``, followed by
``signoff run signoff/vlane_2_0.toml --only slack,clocks,electrical,power,goals``
on a copy of its final files; the earlier run r2g had the whole sign-off but
for an earlier clock tree: ``SIGNOFF FAIL vlane_2_0: 28 passed``, failed
clocks (the port skew) and record (no rows yet), with setup +21.3 ps, hold
+5.6 ps, IR drop 1.20%, 144.3 mW and 13,610.8 um2 (goals passed). r2h's ECO stage had no ``scan_en``
buffers for the clock gates; the flow as committed gives them to the gates
whose test enable misses setup (run r2i and its repeat r2n), which changes
the ECO's cells and nets; its layout (r2n, the same as r2i) had sign-off's
slack and electrical checks only: setup -3.0 ps at SS on nine gates' test
enables, electrical passed. The tables by group are written by
``scripts/power_table.py`` (``make power-table`` and ``make power-table
POWER_RELEASE=1.2``) from sign-off's ``power/instances.tsv`` and the final
DEF; the script stops on a cell that is in one and not the other, and its
sums equal sign-off's power figures within 0.01 mW (``make power-table-bad``
drops one cell and must fail).

Where the power was
===================

Sign-off's power of release 1.2 at the sign-off workload (TT) was 165.4 mW:
107.5 mW in the macros (87.8 from their Liberty and 19.7 that the
configuration adds as an estimate) and 57.9 mW in the standard cells.

.. list-table:: Release 1.2 by group, from its sign-off power (mW at TT)
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - power
   * - flip-flops
     - 18,112
     - 6,626.6
     - 32.43
   * - clock tree buffers
     - 846
     - 208.1
     - 14.88
   * - clock gates
     - 72
     - 21.8
     - 0.26
   * - hold buffers
     - 3,993
     - 319.9
     - 0.30
   * - repair buffers (5,100 ``rebuffer``, 381 output, 291 input, 83 slew)
     - 5,855
     - 480.0
     - 3.23
   * - ``scan_en`` tree buffers
     - 1,165
     - 171.0
     - 0.00
   * - other logic
     - 63,342
     - 6,713.5
     - 6.79
   * - standard cells
     - 93,385
     - 14,540.9
     - 57.90

11,925 flops of release 1.2 were clocked every cycle, 6,080 sat behind the
pipes' stage gates (only those behind stages 5 to 9 idled in the FMA-heavy
workload) and 107 were unclocked spares. The memory unit's 5,349 flops drew
9.8 mW with the unit barely used. The job's grouping counts only the
``rebuffer`` cells as repair buffers (5,100) and leaves the 1,540 port, slew
and ``scan_en`` buffers to other logic; the table above gives them their own
rows.

What changed, with its cause and gain
=====================================

Clock gating
------------

Cause: registers that hold their value for most cycles were clocked every
cycle. ``eco/rtl_2_0.patch`` adds 117 gates, each a ``vl_clock_gate`` with its
test enable on ``scan_en``, by the load conditions that already existed
(exact, 51 gates), by a registered condition that covers every load where the
load reads a late input such as ``mem_a_ready`` (covering, 46), or, for
registers loaded every edge from a source that changes only on an enable, by
that source's enable (held, 53 counted over the gate table's rows). The
specification lists them by unit (Clock gating in release 2.0) and
``tests/gating/gates.tsv`` gate by gate. Synthesis went from 80,044 to 71,003
cells (4,415 fewer ``AO32x1`` load multiplexers), 15,461 of 18,031 flops are
gated, and the flops clocked at an edge of the workload fell from 15,950 to
7,358 on average (counted in the simulator). Flip-flop power fell from 32.4
to 17.3 mW and the memory unit's from 9.8 to 0.92 mW.

No gate enable reads an input port, and the covering gates of the memory
channel registers leave ``mem_a_ready`` and ``mem_w_ready`` on the data input
only. At synthesis (ideal clocks, no wires) every enable had at least 252 ps
of setup slack at SS, and on the routed layouts sign-off's slack check found
no gate enable (ENA) among the misses: r2g passed, and r2h's three misses are
test enables (SE).
The gates' test enables are the thinnest paths of release 2.0: 189 gates
hang on the branch of ``scan_en`` that the gates and the macro enables share,
which repair built into a chain of ten inverters, and the gates sit about 100
ps early on the tree. The ECO stage gives each gate whose ``scan_en`` input
misses setup two buffers of its own from the port (9 gates in r2i and r2n,
whose layouts are the same); three other gates' test enables then missed by
up to 1.5 ps on the flow's timer (Worst paths).

Floorplan
---------

Trial placements of release 1.0's netlist with the plan's slices as
inclusive regions (``region_units`` in ``flow2/settings.tcl``) lengthened the
wires and missed setup at placement (the specification, Floorplan): 913,520
um of wire and -314.5 ps with the memory unit south and pipe k under slice k,
667,537 um and -96.4 ps with the memory region alone, against 610,343 um and
+14.2 ps as built; with pipe k over the whole slice the placer stopped
(GPL-0301). Each pipe reads all eight banks and writes all sixteen macros,
so the plan was redrawn from the data flow and release 2.0 places the units
by their connections. ``runs/vlane_2_0_units.png`` shows where they went.
Release 2.0's routed wire is 733,806 um against release 1.2's 737,560 um.

.. image:: vlane_2_0_units.png
   :width: 640

Clock tree
----------

Cause: release 1.0's tree was built with five sizes of buffer and a skew
limit of 10 ps, which the tree builder met by adding levels (depth 7 to 9,
846 buffers, 504 of them ``BUFx12f`` leaves at 11.2 mW). Release 2.0 builds
with ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, leaves of up to 64 clock pins
within 30 um and a skew limit of 25 ps (the specification, Clock tree in
release 2.0), then sets each gated branch against the mean. Clock tree power
fell from 14.9 to 8.6 (with the gates 9.3, sign-off's clock power) mW with 1,137 (184 of them ``BUFx4`` pads ahead of gates and leaves) buffers.

The aim of 210 ps of mean insertion at SS was missed; the check
(``make r2-step-check-insertion``) fails and ``signoff/pending`` lists it.

.. list-table:: Attempts at the insertion aim (mean arrival of clk at the flops at SS, ps)
   :header-rows: 1

   * - attempt
     - cause addressed
     - result
   * - three buffer sizes, skew limit 25 to 30 ps, on release 1.0's placed netlist
     - levels added for a 10 ps skew limit and small buffers
     - 235 at placement (272 as built in release 1.0); on release 2.0's
       netlist 254, since every gate needs a tree of its own below it
   * - a trunk buffer at the core's centre, the tree builder below it
       (``-clk_nets``)
     - the far corner 280 um from the pin
     - the flops right under the trunk at 170 to 182 ps below it, but the
       branches behind the gates unbalanced (up to 423 ps) and 158 clock pins
       over the limit; not taken further
   * - gated branches moved, padded and lifted toward the mean (r2g, r2h)
     - gates left 30 to 40 ps late or early by the tree builder
     - 258.1 ps at SS, within 33.9 ps of the mean for every flop, as the
       port budgets need

.. list-table:: Mean insertion delay at the flops (ps), from make clock-report and make r2-step-check-insertion
   :header-rows: 1

   * - clock, corner
     - release 1.2
     - release 2.0
   * - ``clk`` at SS, TT, FF
     - 262.5, 201.6, 167.4
     - 258.1, 196.8, 162.7
   * - ``axi_clk`` at SS, TT, FF
     - 266.4, 196.9, 156.0
     - 266.2, 197.6, 158.0
   * - flop arrivals of ``clk`` at SS, furthest from the mean
     - within 33.9
     - -27.1 and +31.5, every flop within 33.9 (sign-off clocks passed)

Hold and repair
---------------

Cause: releases 1.0 to 1.2 repaired hold after the tree on the placement
estimate and again on the global routes, each time 6 ps past zero and with
the layout tool keeping slack in hand at ends that met the margin; the ECO
then padded 722 more ends at the margin. Release 2.0 repairs hold once, in
the ECO stage on sign-off's extraction of the routed layout, with
``-hold_missed_only`` and the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
and stitches each scan chain leaf by leaf in falling clock arrival. Trial
r2a, which repaired hold on the global routes, had 2,582 hold buffers, and
r2b, which added the chain order, 2,790 on the global routes; r2g, the first
with hold in the ECO alone, had 1,782.

.. list-table:: Hold buffers by the pins that their chains end at
   :header-rows: 1

   * - end pins
     - release 1.2
     - release 2.0
   * - flop D pins
     - 1,970
     - 870
   * - flop SI pins
     - 617
     - 468
   * - macro inputs
     - 614
     - 223
   * - clock gate ENA and SE
     - 0
     - 6
   * - output ports
     - 3
     - 0
   * - other logic
     - 773
     - 152
   * - several kinds
     - 16
     - 13
   * - all (the check's limit is 2,000)
     - 3,993
     - 1,732

.. list-table:: Repair buffers by name prefix (inferred from the names)
   :header-rows: 1

   * - prefix, made by
     - release 1.2
     - release 2.0
   * - ``rebuffer``, setup repair
     - 5,100
     - 4,892
   * - ``output``, port buffers
     - 381
     - 381
   * - ``input``, port buffers
     - 291
     - 258
   * - ``load_slew``, slew repair
     - 83
     - 83
   * - all
     - 5,855
     - 5,614

The repair buffers were read by name: ``rebuffer`` cells come from setup
repair, ``input`` and ``output`` from ``buffer_ports``, ``load_slew`` from
``repair_design``. Their count moved little, because the place stage's setup
margin of 30 ps and the port buffers were kept; the ``scan_en`` tree (1,171
buffers of 24 loads each) was left as it was. Cutting them further was not
tried.

Threshold and size
------------------

No cell was swapped to RVT and no cell was sized down after routing. At TT
the standard cells leak 0.143 mW (release 1.2: 0.144), and at the slow,
hot corner (SS, 100 C) 1.254 mW (release 1.2: 1.273), by ``make leakage``
from the libraries of each corner. SLVT is 2.9% of the standard cells
(release 1.2: 2.8%). The share of flop data inputs with at least 102 ps of
setup slack at SS is 84.5% (15,194 of 17,983) (``make r2-step-slack-share``; release 1.2:
83.8%, release 1.0: 86.0%, the specification's figure), so the spare
field's reach of 32 um rests on release 2.0's own slack as it did on release
1.0's.

Spare field
-----------

The place stage puts the field of release 1.1 (54 clusters of 15 spares and
a tie cell each, on the same grid) into the sites left after legalization,
before the clock tree; the spare check and its bad case pass on the final
layout (``make r2-step-check-spares``).

Before and after
================

.. list-table:: Power at the sign-off workload (mW at TT), area and wire
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - power (the goal: at most 155)
     - 165.4
     - 144.2
   * - macros (estimate, unchanged)
     - 107.5
     - 107.4
   * - standard cells
     - 57.9
     - 36.8
   * - flip-flops
     - 32.43 (18,112)
     - 17.30 (18,139)
   * - clock tree buffers
     - 14.88 (846)
     - 8.60 (1,137)
   * - clock gates
     - 0.26 (72)
     - 0.74 (189)
   * - hold buffers
     - 0.30 (3,993)
     - 0.08 (1,732)
   * - repair buffers
     - 3.23 (5,855)
     - 3.28 (5,614)
   * - other logic
     - 6.79 (63,342)
     - 6.75 (53,329)
   * - standard-cell area, um2 (the goal: at most 14,000)
     - 14,540.9 (93,385 cells)
     - 13,606.8 (81,311 cells)
   * - routed wire, um
     - 737,560
     - 733,806
   * - worst setup slack at SS, ``func``
     - +5.3 ps
     - -5.9 ps (``scan_en`` into bank 3's write gate); +88.8 at TT, +136.1
       at FF
   * - worst hold slack, FF
     - +9.4 ps
     - +6.1 ps

Worst paths
===========

At SS the thinnest paths are ``scan_en`` into the clock gates' test
enables. In r2h three end at bank 3's write gate and its neighbours, -5.9 ps
at worst: the port's input delay is 270 ps after the flops' mean arrival,
the gate's clock arrives about 100 ps before it, and ``scan_en`` reaches the
gate through the port's trunk and ten repair inverters (218 ps). The next
paths, from the banks' operand registers through the crossbar into the pipes'
operand registers, have about 8 ps. At FF the thinnest hold paths are the
memory unit's address rows (+6.1 ps), on the margin to which hold was
repaired.

The ECO stage's remedy, two buffers of its own from the port for each gate
whose test enable misses setup, was tried three ways. Gates under 0 ps (9
gates, r2i and r2n): the ECO routed clean, and other gates' test enables
then missed, by 0.6 to 1.5 ps on the flow's timer and by up to 3.0 ps (nine
ends, 12.9 ps in all) at sign-off. Gates under 6 ps (23 gates, r2j and r2l) and under 3 ps (14
gates, r2m): the ECO's detailed routing left 41 to 1,014 violations beside
the pin strips of banks 3 and 4, where the rerouted branches of ``scan_en``
pass, after four calls, and the extraction stopped on the shorts. The flow as
committed keeps the first way. The cause is not fully traced. Repair merges
the gates' own ``scan_en`` branch into the flops' ``scan_en`` tree, since
both carry the same signal, so the dedicated branch that release 1.0 gave
the gates and macro enables drives a trunk buffer of the flops' tree in the
final netlists of r2g and r2h (in release 1.0 it still drives its own
repair buffers). Yet r2g, whose clock tree delayed early gates but not early
leaves, met setup at sign-off (+21.3 ps) and failed only the port skew (364
flops up to 41 ps before the mean at SS), while r2h, which also delays the
early leaves and passed the port skew, misses on the gates' test enables.
``signoff/pending`` lists the setup miss.

Gating proof and mutants
========================

``make equiv-gating`` proves release 2.0's RTL equal to release 1.2's with each
added gate modelled as the load enable that it replaces (the checker's
``clock_gates: as_enables``, ``tools/gating/job.yaml``), registers paired by
name, ``scan_en`` at 0 and the macros compared at their pins. The exact and
covering gates are proved register by register against release 1.2's
reference, on a copy of release 2.0 whose held gates are tied open
(``tests/gating/open_gates.py``). The held gates, whose registers release 1.2
loaded at every edge, are proved on a formal model of release 2.0's netlist in
generic gates (``tests/gating/held_model.py``, ``held_formal.sv``,
``held.sby``): from the end of a reset of at least four edges, a flop behind a
held gate has its data input equal to its value at every edge at which the
gate is closed. Run on the committed patch with ``THREADS=4``: every step
passed (enables equal; the five held gate texts proved, by property-directed
reachability or by k-induction), about 13 minutes. ``make equiv-gating-bad``
weakens the holding register's gate and a warp's mask gate
(``tests/cases/gating_weak_enable.patch``, ``gating_weak_held.patch``) and
expects both proofs to fail; it failed on both when it was run (about 8
minutes, one thread). The proof leaves out the shift mode, clock glitches,
the macros' contents and the state before the first reset.

``make gating-mutants`` makes three hand mutants of each of the 24 new gate
texts (enable stuck at 1, stuck at 0, taken one cycle late; copies in a
generate loop are mutated together) and runs sign-off's bench check on each.
The bench caught 53 of 72. Of the 19 survivors, 15 are stuck-on mutants of
covering and held gates, whose flops keep their exact load in the data
input; ``make equiv-gating-on`` proved each equal to release 1.2 (5 min 24 s;
two of them, ``u_sticky_gate`` and ``u_response_gate``, are listed as exact
in the gate table but keep their value on the data input). The other four
change a register's timing and
are caught by the assertions of an extra bench of its own,
``tests/gating/vl_gating_checks.sv`` bound into the selector, the control
registers and the AXI front end (``tests/gating/extra_bench.toml``, runs
``+test=masks``, ``+test=axi`` and ``+test=reset +seed=5``), whose bad case is ``make gating-checks-bad``
(the group gate taken one cycle late). The
mutant runs and the extra bench were run before the patch's last comment
change, outside CI, not in the final build folder; sign-off's bench check
does not run the extra bench, so these four are caught only there.

What failed or was not checked
==============================

- Setup at SS is missed on ``scan_en`` into the clock gates' test enables:
  -5.9 ps in r2h, -3.0 ps on nine ends with the ECO remedy as committed
  (r2n). The pending list holds it.
- The insertion aim (210 ps at SS) was missed after three attempts; the
  pending list holds it with its best figure.
- Release 2.0 has no whole sign-off of the committed flow, no record run
  with ``--record``, no hand-off set and no release run from a clean
  checkout. The own steps of ``make signoff-2-0`` (scan shift, four-state
  reset, views, hand-off and its check, the abstract comparison, the spare
  check) were not run on release 2.0's layout; the hold-buffer, insertion,
  slack-share, leakage and SLVT checks were run on r2h.
- Four gating mutants (the group gate late, the fresh gate and the control
  registers' request gate stuck on, the AXI read data gate late) are caught
  only by the extra bench's assertions, which sign-off's bench check does not
  run; the same assertions were not added to the RTL patch. The held proof
  of the group gates rests on k-induction alone (Gating proof and mutants).
- No threshold swap or downsizing was made, so the leakage fell only by the
  removed cells.
- The repair buffers were not cut at their causes; the port buffers and the
  place stage's setup margin were kept.
- The trial runs of the floorplan regions were placements of release 1.0's
  netlist, not of release 2.0's.

Run time
========

On this machine with ``THREADS=8`` and other runs beside it: synthesis 3 min,
floorplan to placement 5 min, clock tree 8 to 10 min, global and detailed
routing 10 to 25 min (two calls in r2h), ECO 6 to 25 min, fill, extraction,
report and GDS 5 min. The partial sign-off of r2h took 34 min, most of it in
the clocks check (2,039 s); r2g's whole sign-off took about 47 min.

CI, as ``make check`` now runs it, was not timed here. Its parts as measured
in this work: release 2.0's function checks 9 min (``make
check-function-2-0`` with ``THREADS=3``), the two benches of releases 1.1 and
1.2 about 2.5 min each (release 1.2 record), release 2.0's flow to GDS about
45 to 60 min with ``THREADS=8``, sign-off's early check 12.6 min with
``THREADS=2``. That is over the 60-minute aim.
