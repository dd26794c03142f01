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
per-instance power of that run). The release 2.0 figures are from its record
run, ``make signoff-2-0 THREADS=8 SIGNOFF_ARGS=--record`` on commit 6cdeece
(flow run r2r, whose layout the build folder held): ``SIGNOFF PASS vlane_2_0:
29 passed`` (antenna, rebuilt, levels, faults and record not applicable; the
record check wrote 19 figures to ``runs/signoff.csv``), then the project's
own steps, of which the clock report (tree pins over the 75 ps slew limit)
failed and its bad case stopped on the kept tree; with that case mended and
the clock report's miss on the pending list, the own steps were run again on
the same layout and passed (Sign-off of release 2.0 below). Earlier
development runs are named where their figures are used: r2g had the whole
sign-off with an earlier clock tree (``SIGNOFF FAIL vlane_2_0: 28 passed``,
failed the port skew and record), r2h the committed tree without the ECO's
``scan_en`` chains (setup -5.9 ps), r2n the first chains (setup -3.0 ps). The tables by group are written by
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
no gate enable (ENA) among the misses: r2g and the record run passed, and
r2h's three misses were test enables (SE).
The gates' test enables are the thinnest paths of release 2.0: 189 gates
hang on the branch of ``scan_en`` that the gates and the macro enables share,
which repair built into a chain of ten inverters, and the gates sit about 100
ps early on the tree. The ECO stage takes the gates whose ``scan_en`` input
is within 3 ps of a miss off that branch (6 gates in r2r) onto chains of
their own from one buffer at the port (Worst paths); at sign-off the thinnest
test enable has +3.0 ps.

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
by their connections. ``runs/vlane_2_0_units.png`` shows where they went in the record run (r2r).
Release 2.0's routed wire is 734,785 um (record run) against release 1.2's
737,560 um.

.. image:: vlane_2_0_units.png
   :width: 640

The routed layout of the record run (r2r), drawn by ``make
r2-step-record-pictures``: the register-file macros in four slices along the
north edge, the stack macro (S) and the pins on the west and south edges.

.. image:: vlane_2_0.png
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

The 75 ps limit on the clock path's transition is also missed, on one tree
net: the project's clock report (``make r2-step-clock-report``) finds 8 tree
pins over it at SS (97.0 ps at worst), 2 at TT (88.7 ps) and 2 at FF (87.3
ps), all inputs of leaf buffers on ``clknet_4_1__f_clk``, whose 16 loads north
of banks 4 and 5 are reached by 214 um of wire around the macros. Sign-off's
clocks check passed (41.1 ps at the clock pins). The tree stage sizes each
driver for a 60 ps aim on placement's estimate, which routing exceeded here,
and repair keeps off the kept tree. Two ECO remedies were tried on r2n's
routed layout: a copy of the net's ``BUFx24`` driver on the same input taking
the 8 far pins (r2s) met the limit on both halves but slowed the net above to
92 ps, and the round's repair, which had no parasitics for the new nets, left
hold at -17.1 ps; a ``BUFx12f`` copy routed and extracted before the round
(r2t) left 3 misses after the split, and the round's routing then detoured
other nets (setup -45.7 ps, 10 slew misses). The flow as committed has
neither, and ``signoff/pending`` lists the miss.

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
     - 266.1, 197.6, 158.0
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
with hold in the ECO alone, had 1,782, and the record run (r2r) 1,713.

.. list-table:: Hold buffers by the pins that their chains end at
   :header-rows: 1

   * - end pins
     - release 1.2
     - release 2.0
   * - flop D pins
     - 1,970
     - 851
   * - flop SI pins
     - 617
     - 469
   * - macro inputs
     - 614
     - 223
   * - clock gate ENA and SE
     - 0
     - 5
   * - output ports
     - 3
     - 0
   * - other logic
     - 773
     - 154
   * - several kinds
     - 16
     - 11
   * - all (the check's limit is 2,000)
     - 3,993
     - 1,713

.. list-table:: Repair buffers by name prefix (inferred from the names)
   :header-rows: 1

   * - prefix, made by
     - release 1.2
     - release 2.0
   * - ``rebuffer``, setup repair
     - 5,100
     - 4,897
   * - ``output``, port buffers
     - 381
     - 381
   * - ``input``, port buffers
     - 291
     - 257
   * - ``load_slew``, slew repair
     - 83
     - 83
   * - all
     - 5,855
     - 5,618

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
hot corner (SS, 100 C) 1.256 mW (release 1.2: 1.273), by ``make leakage``
from the libraries of each corner. SLVT is 3.0% of the standard cells
(release 1.2: 2.8%). The share of flop data inputs with at least 102 ps of
setup slack at SS is 84.5% (15,187 of 17,983) (``make r2-step-slack-share``; release 1.2:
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
     - 0.08 (1,713)
   * - repair buffers
     - 3.23 (5,855)
     - 3.29 (5,618)
   * - other logic
     - 6.79 (63,342)
     - 6.75 (53,329)
   * - standard-cell area, um2 (the goal: at most 14,000)
     - 14,540.9 (93,385 cells)
     - 13,607.8 (81,305 cells)
   * - routed wire, um
     - 737,560
     - 734,785
   * - worst setup slack at SS, ``func``
     - +5.3 ps
     - +3.0 ps (``scan_en`` into bank 4's read gate of macro 1); +87.1 at TT,
       +135.0 at FF
   * - worst hold slack, FF
     - +9.4 ps
     - +6.1 ps

Worst paths
===========

At SS the thinnest paths were ``scan_en`` into the clock gates' test
enables. In r2h three ended at bank 3's write gate and its neighbours, -5.9
ps at worst: the port's input delay is 270 ps after the flops' mean arrival,
the gate's clock arrives about 100 to 130 ps before it, and ``scan_en``
reaches the gate through the port's trunk and ten repair inverters (218 ps).
So a gate's test enable has about 338 ps, less the time by which its clock comes before the mean,
for the whole way from the west edge, where the port is pinned, to the gate.
At FF the thinnest hold paths are the memory unit's address rows (+6.1 ps),
on the margin to which hold was repaired.

The ECO stage's remedy, buffers of the gates' own from the port, was tried
in seven ways; r2o to r2r ran the ECO stage alone on r2n's routed layout.

- Two buffers for each gate under 0 ps (9 gates, r2i and r2n): the ECO
  routed clean, and other gates' test enables then missed, by 1.5 ps on the
  flow's timer and by up to 3.0 ps (nine ends, 12.9 ps in all) at sign-off.
  The cause was found later: each gate's first buffer hung on the port net,
  whose load rose from 8.7 to 14.5 fF, which slowed every ``scan_en`` path by
  about 15 ps at the port; and each gate was chosen after the previous
  gate's edit, so the slowed port pulled further gates under 0 ps.
- Gates under 6 ps (23 gates, r2j and r2l) and under 3 ps (14 gates, r2m):
  the ECO's detailed routing left 41 to 1,014 violations beside the pin
  strips of banks 3 and 4, where the rerouted branches pass, after four
  calls, and the extraction stopped on the shorts.
- A tree of the gates' own for the 73 gates within 25 ps of a miss, halved
  across the gates' longer extent down to six gates a buffer (r2o): -31.6 ps
  on the flow's timer. Repair put an inverter pair into most of its levels
  (nine stages again to pipe 3) and a buffer at the port ahead of the flops'
  tree, which cost the macro enables 28 ps.
- A spine of buffers every 48 um from the port with a buffer for each 40 um
  square of gates (r2p, 73 gates, 19 buffers): -51.0 ps. Each spine stage
  drove 30 to 41 fF of wire and took 40 to 55 ps at SS, about 1 ps an um, so
  the east gates, 250 um from the port, came later than through the flops'
  tree.
- One buffer at the port feeding the gates' own pairs, gates still chosen
  one edit at a time (r2q, 7 gates): every gate test enable met by 5.6 ps or
  more, but the incremental global route sent a net of 17 bank write-data
  multiplexers around a detour of 201 um for 93 um, -39.9 ps on that path.
- As r2q, with the gates chosen before any edit and gates within 30 um of
  each other sharing a pair (r2r, 6 gates in 5 chains), which the flow now
  uses: the ECO routed clean, every gate's test enable met by 5.5 ps or more
  on the flow's timer, and the final report, on sign-off's extraction, has
  setup +4.9 ps at SS and hold +6.1 ps at FF.

Repair merges the gates' own ``scan_en`` branch of the place stage into the
flops' tree, since both carry the same signal, so the dedicated branch that
release 1.0 gave the gates and macro enables drives a trunk buffer of the
flops' tree in the final netlists (in release 1.0 it still drives its own
repair buffers); the ECO's chains are made after the last repair of that
branch.

Sign-off of release 2.0
=======================

The record run, ``make signoff-2-0 THREADS=8 SIGNOFF_ARGS=--record`` on
commit 6cdeece, found releases 1.0 to 1.2 and release 2.0 (flow run r2r)
built and ran the whole sign-off of ``signoff/vlane_2_0.toml``. Its lines, in
the order they ended (seconds from the start)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 279 s
    PASS  frozen       4 of 4 items passed, 480 s
    PASS  bench        16 of 16 items passed, 482 s
    PASS  equiv        6 of 6 items passed, 486 s
    PASS  grid         7 of 7 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  electrical   13 of 13 items passed, 661 s
    PASS  parasitics   3 of 3 items passed, 665 s
    PASS  slack        36 of 36 items passed, 670 s
    PASS  corners      11 of 11 items passed, 670 s
    PASS  crossings    2 of 2 items passed, 708 s
    PASS  coverage     3 of 3 items passed, 754 s
    PASS  rtl          6 of 6 items passed, 1033 s
    PASS  macros       11 of 11 items passed, 1138 s
    PASS  routing      6 of 6 items passed, 1377 s
    PASS  power        4 of 4 items passed, 1628 s
    PASS  exceptions   3 of 3 items passed, 1695 s
    PASS  constrained  19 of 19 items passed, 1696 s
    PASS  clocks       16 of 16 items passed, 1696 s
    PASS  sdc          21 of 21 items passed, 1697 s
    PASS  gatesim      24 of 24 items passed, 1739 s
    PASS  ir           2 of 2 items passed, 1854 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  mutants      2 of 2 items passed, 1936 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vlane_2_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +2.985 ps at SS (``func``), +87.1 ps at TT, +135.0 ps at
FF; hold +6.1 ps at FF, +8.6 ps at TT, +12.8 ps at SS; ``shift`` setup +2.6
ns; power 144.186 mW (107.429 mW in the macros, an estimate); cell area
13,607.8 um2; wire 734,785 um; IR drop 1.20% (8.4 mV); port skew 31.5 ps;
clock slew 41.1 ps at the clock pins; mutants 93.3% (control 100%); lines
100%, branches 98.9%; bench issue 8 cycles and write-back latency 10 in
every test.

Of the project's own steps that followed, the clock report failed (8 tree
pins over the 75 ps clock-path limit at SS, Clock tree) and its bad case
stopped with an error, since release 2.0 keeps its clock tree dont_touch and
the case resized a tree buffer without clearing it. The case now clears it,
the clock report's miss is on the pending list, and ``make
r2-step-signoff-own`` ran every own step again on the same layout: 28 of
28 passed, the insertion check and the clock report as open items. The
own steps' figures: flow check setup +4.9 ps and hold +6.1 ps on sign-off's
extraction; floorplan check 0 failed; SLVT 3.0%; stage slack +2.5 ps at SS;
eight scan chains traced and shifted through at 5.0 ns; four-state reset
with no unknown control output; views and hand-off (73 files), the hand-off
check with every mode and corner within 0.5 ps of the committed constraints
and every port within 0.000 ps; insertion 258.1 ps (open); hold buffers
1,713 against 2,000; spare check 0 failed; the abstract's 684 pins, 722 pin
shapes and 2,923 obstructions equal to release 1.2's; slack share 84.5%;
leakage 0.143 mW at TT and 1.256 mW at SS, 100 C. Each own check's bad case
failed as it must.

What failed or was not checked
==============================

- The insertion aim (210 ps at SS) was missed after three attempts; the
  pending list holds it with its best figure.
- The 75 ps clock-path transition is missed on one tree net (8 pins at SS,
  97.0 ps at worst); the project's clock report fails and the pending list
  holds it with two ECO attempts (Clock tree).
- Setup at SS passes by 3.0 ps on ``scan_en`` into a bank read gate that the
  ECO left on the flops' tree, and by 3.7 ps into the bank macros' enables.
  The ECO's incremental routing detoured single nets in two of the seven
  remedies tried (r2q, r2t), so a small change to the ECO's input can cost
  tens of ps elsewhere; the flow as committed (r2r) has no such detour.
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
report and GDS 5 min; an ECO stage alone on a routed layout 2 to 4 min. The
record run's sign-off took 1,936 s (32 min) with ``-j 8``, the clocks check
among the last to end; its own steps about 25 min, 7 of them in the
hand-off.

CI, as ``make check`` runs it (release 2.0's function checks, the benches of
releases 1.1 and 1.2, release 2.0's flow at full size to its GDS with its
checks and bad cases), passed on commit 375e845 in 2,435 s (40.6 min) by
CI's own count, within the 60-minute aim; CI keeps no log of a run that
passed. Its parts were timed on this machine by ``.ci/run`` on a clean
checkout of commit cb9d164 into an empty build folder, which passed
(``check: 20 passed, 0 failed``) in about 40 minutes and built the same
release 2.0 layout as the record run:

.. list-table:: Parts of make check, THREADS=8, seconds
   :header-rows: 1

   * - step
     - time
   * - release 2.0's function checks (lock, design, bench, coverage, mutants)
     - 319
   * - release 1.1's bench on its patched RTL
     - 98
   * - release 1.2's bench on its patched RTL
     - 97
   * - release 2.0's flow, synthesis to GDS
     - 1,408
   * - sign-off's early check on the placed layout
     - 270
   * - equivalence of the final netlist
     - 74
   * - the other 14 checks and bad cases (flow, floorplan, SLVT, scan, four-state
       reset, insertion and hold-buffer bad cases, spares)
     - 121
