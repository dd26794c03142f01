===============================
Release 2.1: clock tree rebuilt
===============================

Release 2.1 is a new layout of release 2.0's netlist. Its RTL, bench and
synthesized netlist are release 2.0's, and its ports, pins, pin order and
outline are release 2.0's, which sign-off's frozen check holds against
release 2.0's final layout. The clock tree is built again around the clock
gates, the gates' test enables and the macros' enables take ``scan_en`` from
buffer trees of their own, and the flow repairs setup with a margin before
its ECO stage (the specification, Clock tree in release 2.1). Releases 1.0 to
2.0 are built as before. Release 2.1 is built in ``build/vlane_2_1`` by its
own flow (``flow21/``), which runs release 2.0's scripts for the floorplan,
the power grid, scan and fill (``flow21/release.mk``).

The release 2.0 figures are from its record run (runs, Release 2.0: power and
area). The release 2.1 figures are from its record run, flow run r21d, made
from a clean checkout of commit b33424d into an empty build folder: ``make
r21-layout r20-views THREADS=8``, then sign-off with ``--record`` (``signoff
run signoff/vlane_2_1.toml -D build=build/vlane_2_1 --record``, the command
that ``make r21-step-signoff-run`` runs) beside the project's own steps
(``make r21-step-signoff-own``): ``SIGNOFF PASS vlane_2_1: 29 passed`` (antenna,
rebuilt, levels, faults and record not applicable; the record check wrote 19
figures to ``runs/signoff.csv``), with the frozen check passing against
release 2.0's final layout and every goal met, and the own steps passed 34
of 34, the insertion check as an open item. The clock figures at each
corner are from the own steps ``make r21-step-gate-arrivals``, the clock
report and ``make r21-step-check-insertion``, and from ``make
r21-step-scan-en-arrival`` and ``make r21-step-clock-wire`` on the same
layout. Run r21c, the same layout up to global routing with the ECO stage's
setup margin at 12 ps, had the first record run, on commit 5d29f61 (below).
Earlier runs are named where their figures are used (runs, Runs).

What changed, with its cause and gain
=====================================

Gates at the leaves
-------------------

In release 2.0 each gate had a tree of its own below it, three or four
levels for a gate whose flops spread along a memory-queue row, so the gates
sat 23 to 106 ps before the flops' mean at SS and their test enables and
enables had that much less time. Release 2.1 has the tree builder copy each
gate by the leaf clusters of its registers (``tools/clock_tree.tcl``), so
that a copy drives one cluster's flops in the place of a leaf buffer. On
release 2.0's placement, with a 50 ps aim at the register clock pins, the
builder made 1,201 copies and put every flop, gated or not, 7 or 8 levels from
the root and within 15 ps of one another on the estimate. Twelve gates were left above one or two buffers of their own;
each gives its buffers up to the gate and 21 copies in all, placed at the
registers and hung on the tree net whose arrival is a copy's delay before the
mean (``flow21/gate_copies.tcl``), and six gates and copies that the builder
hung more than 20 ps early move to a later net within 40 um. In flow run r21a,
before that second step, ``scan_en`` missed these early gates by up to 47 ps
at global routing.

.. list-table:: Clock arrival at SS against the flops' mean (ps), min / mean / max
   :header-rows: 1

   * - sinks
     - release 2.0
     - release 2.1
   * - clock gates and copies
     - -106.4 / -67.4 / -23.3 (187 gates)
     - -63.7 / -30.0 / -9.4 (1,402)
   * - gated flops
     - -27.1 / -0.0 / +31.5 (15,382)
     - -10.4 / -0.8 / +25.8
   * - ungated flops
     - -18.7 / +0.0 / +23.6 (2,494)
     - -12.2 / +4.7 / +20.2

The earliest gates of release 2.1 are the eight bank write gates, which sit
about 64 ps before the mean because each drives a buffer at each macro's write
clock pin, as in release 2.0; they take ``scan_en`` from the macros' short
branch.

.. list-table:: Gated and ungated flops at TT and FF against the flops' mean (ps), min / max
   :header-rows: 1

   * - corner, flops
     - release 2.0
     - release 2.1
   * - TT, gated
     - -20.5 / +27.2
     - -8.0 / +21.2
   * - TT, ungated
     - -14.8 / +25.5
     - -9.1 / +16.4
   * - FF, gated
     - -16.7 / +24.3
     - -7.3 / +18.4
   * - FF, ungated
     - -13.2 / +26.6
     - -7.6 / +14.3
   * - TT, clock gates
     - -79.2 / -17.6
     - -47.0 / -4.6
   * - FF, clock gates
     - -64.2 / -14.6
     - -38.3 / -2.1

Every flop is within sign-off's 33.9 ps of the mean at SS, TT and FF
(``make r21-step-gate-arrivals``), and sign-off's clocks check, which judges
the port registers' window, passed.

Leaves
------

The tree builder was run alone on one placement of release 2.1 with the
leaf cluster's size and span changed, and its mean arrival of the flops at
SS read on the placement estimate: 64 pins within 30 um gave 261.2 ps, 40
pins 251.5 ps, 32 pins 307.4 ps, 24 pins 259.4 ps, 40 pins within 20 um
254.0 ps, 64 pins within 50 um 282.5 ps, and a 60 ps or 45 ps slew aim with
40 pins 287.0 and 279.1 ps. Release 2.1 keeps 40 pins within 30 um, one level
shallower than 64 on that placement.

Sizing on the global routes
---------------------------

Release 2.0's one slow tree net (``clknet_4_1__f_clk``, 97.0 ps at SS) ran
214 um around banks 4 and 5 where placement's estimate went straight, and its
driver had been sized on the estimate. Release 2.1 sizes every tree driver
again on the global routes: a driver of a tree pin over 60 ps moves up a size
and the touched nets are routed again before the next round. In r21c and
r21d, which share the layout up to the ECO stage, three drivers moved up, and
the clock report found no tree pin over the limit on the final layout.

.. list-table:: Clock-path transition on the final layout (ps, worst tree pin, the project's clock report)
   :header-rows: 1

   * - corner
     - release 2.0
     - release 2.1
   * - SS
     - 97.0 (8 pins over 75)
     - 62.4 (none over)
   * - TT
     - 88.7 (2 pins over)
     - 56.0 (none over)
   * - FF
     - 87.3 (2 pins over)
     - 55.2 (none over)

The ten tree nets whose routed wire most exceeds the estimate that the tree
was sized on, a rectilinear spanning tree over the placed cells of each net at
the clock-tree stage (``scripts/clock_wire.py``), are below. A spanning tree
over-counts a net with many pins, so nets routed shorter than it do not show.

.. list-table:: Tree nets, routed against estimated wire (um)
   :header-rows: 1

   * - release 2.0 net (loads)
     - estimate, routed
     - release 2.1 net (loads)
     - estimate, routed
   * - ``clknet_0__019196_`` (6)
     - 117.9, 155.8
     - ``clknet_3_3_0_clk`` (3)
     - 127.0, 166.7
   * - ``clknet_4_1__f_clk`` (16)
     - 176.6, 213.8
     - ``clknet_leaf_180_clk`` (35)
     - 25.2, 33.2
   * - ``clknet_0__019203_`` (5)
     - 108.5, 128.7
     - ``clknet_leaf_211_clk`` (33)
     - 25.3, 32.2
   * - ``clknet_0__019202_`` (6)
     - 117.4, 134.1
     - ``clknet_leaf_148_clk`` (28)
     - 30.7, 35.9
   * - ``clknet_leaf_0__019252_`` (54)
     - 49.9, 59.6
     - ``clknet_leaf_184_clk`` (26)
     - 24.6, 29.5
   * - ``clknet_0__019128_`` (32)
     - 57.6, 66.6
     - ``clknet_leaf_195_clk`` (30)
     - 47.3, 51.5
   * - ``clknet_leaf_2__019253_`` (52)
     - 45.5, 54.5
     - ``clknet_clone_7_u_mem_g_address_row_1__u_gate_u_cell`` (18)
     - 37.3, 41.2
   * - ``clknet_0__019126_`` (32)
     - 66.6, 75.3
     - ``clknet_clone_8_u_vrf_g_bank_3__u_bank_g_macro_0__u_read_gate_u_cell`` (9)
     - 27.4, 31.2
   * - ``clknet_leaf_2__019196_`` (10)
     - 26.0, 34.1
     - ``clknet_leaf_191_clk`` (35)
     - 30.6, 34.1
   * - ``clknet_leaf_0__019287_`` (29)
     - 66.3, 74.2
     - ``clknet_leaf_4_axi_clk`` (13)
     - 9.9, 13.3

The tree's routed wire fell from 41,168 um (1,326 nets) to 29,212 um (1,738
nets). ``clknet_3_3_0_clk`` runs 40 um longer than its estimate, as
``clknet_4_1__f_clk`` did, and its ``BUFx24`` drives it within the limit.

.. list-table:: Clock tree cells by size (final layout)
   :header-rows: 1

   * - cell
     - release 2.0
     - release 2.1
   * - ``BUFx4`` (pads and ``axi_clk`` delay)
     - 184
     - 5
   * - ``BUFx12f``
     - 842
     - 245
   * - ``BUFx16f``
     - 13
     - 37
   * - ``BUFx24``
     - 98
     - 41
   * - ``ICGx1``
     - 4
     - 1
   * - ``ICGx2`` (LVT, SLVT)
     - 6, 35
     - 141, 456
   * - ``ICGx3``
     - 14, 32
     - 204, 405
   * - ``ICGx4``
     - 9, 39
     - 22, 144
   * - ``ICGx5``
     - 16, 34
     - 11, 26

The test enables' own tree
--------------------------

In release 2.0 the place stage gave the gates' test enables and the macro
enables a branch of their own, and the placer's and the router's repair then
merged it into the scan flops' tree, so ``scan_en`` reached the gates through
ten inverters, and the ECO stage patched six gates with chains of buffers
from the port. The timing-driven placement's buffer removal took the branch
drivers out first of all; in release 2.1 the branch drivers and the port's net
are kept from the start, and the trees below them are built by place at
placement and again for the gate copies after the tree builder, which had
buffered the copies' test enables itself (``flow21/scan_en_tree.tcl``). The
clock-tree stage's repair sizes them; from then on every buffer and net of
them is dont_touch. The ECO stage keeps every ``scan_en`` net and the cells on
it, and the flops keep their sizes there, so it routes none of them again: in
r21d it routed 3,545 nets again, none on ``scan_en``
(``reports/7_eco_rerouted.txt``). In r21b, before the flops kept their sizes,
two leaf nets of the flops' ``scan_en`` tree were routed again.

.. list-table:: ``scan_en`` at SS in ``func``: late arrival (ps from the clock edge) and worst setup slack
   :header-rows: 1

   * - pins
     - release 2.0
     - release 2.1
   * - clock gates' SE, ``clk``
     - 695.7 to 793.9, mean 753.5 (187); +4.9 ps
     - 733.2 to 801.5, mean 762.5 (1,402); +27.0 ps
   * - clock gates' SE, ``axi_clk``
     - 1,365.2 to 1,397.5 (2); +115.1 ps
     - 1,418.0 to 1,420.3 (8); +99.6 ps
   * - macros' read and write enables
     - 764.1 to 839.1, mean 806.6 (34); +4.9 ps
     - 782.2 to 839.3, mean 812.6 (34); +23.1 ps

``scan_en`` now arrives at the gates about 9 ps later on average, through
three levels and the repair's inverters, but the gates sit 37 ps later on the
clock tree, and the worst slack into a test enable rose from +4.9 to +27.0
ps.

Setup margin
------------

The repairs after the tree and on the global routes aim at 15 ps, because the
ECO stage can no longer touch ``scan_en``'s trees, and the ECO stage repairs
setup at SS to 12 ps, the goal of 10 ps and the 1.9 ps by which the flow's
timer read release 2.0's final layout better than sign-off (``eco_setup_margin``
in ``flow21/settings.tcl``, which releases 1.0 to 2.0 do not read). The gap
was taken as 1.9 ps, release 2.0's, in r21c, whose ECO aimed at 12 ps: the
flow's timer read +13.5 ps at SS on sign-off's extraction and sign-off +8.8
ps, into the memory channel's ``lr_candidate_valid`` from ``mem_r_valid``, so
its record run ended ``SIGNOFF FAIL vlane_2_1: 28 passed; failed: goals``.
With the gap measured there, 4.7 ps, the margin is 15 ps in r21d, and
sign-off read +14.3 ps against the flow's +16.2 ps.

Hold
----

Hold is repaired once, in the ECO stage, now to 10 ps: in r21a a repair to 6
ps ended at +2.8 ps at FF once the new buffers were routed. A delay cell in
front of a macro's write-mask pins reached 370 ps against the 320 ps slew
limit after routing in r21b; the ECO stage now repairs slew once more after
hold, repairs hold again, and gives a delay cell whose loads see more than
250 ps on the estimate a ``BUFx4`` to drive them (three in r21c).

.. list-table:: Hold buffers by the pins their chains end at (``make r21-step-check-hold-buffers``)
   :header-rows: 1

   * - end
     - release 2.0
     - release 2.1
   * - flop D pins
     - 851
     - 679
   * - flop SI pins
     - 469
     - 758
   * - macro inputs
     - 223
     - 270
   * - clock gates' ENA and SE
     - 5
     - 1
   * - output ports
     - 0
     - 1
   * - other
     - 154
     - 255
   * - several kinds
     - 11
     - 19
   * - all (the aim: at most 2,000)
     - 1,713
     - 1,983

Before and after
================

.. list-table:: Power at the sign-off workload (mW at TT), area and wire
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power (the goal: at most 155)
     - 144.2
     - 147.5
   * - macros (estimate, unchanged)
     - 107.4
     - 107.4
   * - standard cells
     - 36.8
     - 40.1
   * - flip-flops
     - 17.30 (18,139)
     - 17.90 (18,139)
   * - clock tree buffers
     - 8.60 (1,137)
     - 8.09 (328)
   * - clock gates
     - 0.74 (189)
     - 4.35 (1,410)
   * - hold buffers
     - 0.08 (1,713)
     - 0.11 (1,983)
   * - repair buffers, ``scan_en`` trees included
     - 3.29 (5,618)
     - 2.93 (6,491)
   * - other logic
     - 6.75 (53,329)
     - 6.76 (53,500)
   * - standard-cell area, um2 (the goal: at most 14,000)
     - 13,607.8 (81,305 cells)
     - 13,808.9 (81,851 cells)
   * - routed wire, um
     - 734,785
     - 719,708
   * - worst setup slack at SS, ``func`` (the goal: at least +10 ps)
     - +3.0 ps (``scan_en`` into bank 4's read gate of macro 1)
     - +14.3 ps (``mem_r_valid`` into ``lr_candidate_valid``); +103.5 at TT,
       +150.1 at FF; +2.6 ns in ``shift``
   * - worst hold slack
     - +6.1 ps at FF
     - +9.6 ps at FF, +15.8 at TT, +24.8 at SS
   * - SLVT share of standard cells
     - 3.0%
     - 4.9%
   * - leakage of the standard cells, TT and SS at 100 C
     - 0.143 and 1.256 mW
     - 0.193 and 1.546 mW
   * - static IR drop
     - 1.20%
     - 1.20% (8.4 mV)
   * - share of flop data inputs with 102 ps of setup slack at SS
     - 84.45% (15,187 of 17,983)
     - 85.30% (15,339 of 17,983)

The table by group is written by ``make power-table POWER_RELEASE=2.1`` from
sign-off's per-instance power of the record run and its final DEF. The copies
cost 3.6 mW in the gates and save 0.5 mW in the tree's buffers, and the
flip-flops draw 0.6 mW more.

Insertion
=========

The mean insertion delay of ``clk`` at the flops is 263.4 ps at SS against
the aim of 210 ps and release 2.0's 258.1 ps; ``make r21-step-check-insertion``
fails and ``signoff/pending`` carries the figure. What now limits it is the
register tree above the leaves: six levels of ``BUFx12f`` to ``BUFx24`` from
the west pin across the 212 um core, 30 to 60 ps each on the long upper
wires, with a gate copy or a leaf buffer as the seventh level. The gated
branches no longer add levels, so the delay is that of an ungated tree of the
same flops, and the trees measured with other leaves (Leaves, above) were not
shallower. The clock report gives the arrivals of both clocks at each corner
(midway between early and late, ps); skew is the spread of the flops' and
macros' arrivals, and the timer's skew also counts the clock gates.

.. list-table:: Clock insertion delay and skew, release 2.0 / release 2.1 (ps)
   :header-rows: 1

   * - clock, corner
     - flops min
     - flops mean
     - flops max
     - flop skew
     - macros mean
     - timer skew
   * - ``clk``, SS
     - 231.0 / 251.2
     - 258.1 / 263.4
     - 289.6 / 289.1
     - 58.6 / 38.0
     - 252.7 / 280.7
     - 158.1 / 117.6
   * - ``clk``, TT
     - 176.4 / 193.8
     - 196.8 / 203.0
     - 224.0 / 224.1
     - 47.7 / 30.3
     - 193.2 / 215.5
     - 124.7 / 92.2
   * - ``clk``, FF
     - 145.9 / 161.4
     - 162.7 / 168.9
     - 189.3 / 187.3
     - 43.4 / 25.9
     - 160.0 / 178.5
     - 105.4 / 78.2
   * - ``axi_clk``, SS
     - 263.9 / 262.3
     - 266.1 / 264.8
     - 268.3 / 266.5
     - 4.4 / 4.2
     -
     - 75.6 / 59.7
   * - ``axi_clk``, TT
     - 195.4 / 194.8
     - 197.6 / 196.8
     - 199.0 / 198.5
     - 3.5 / 3.7
     -
     - 61.9 / 50.5
   * - ``axi_clk``, FF
     - 155.8 / 156.1
     - 158.0 / 158.0
     - 159.1 / 159.9
     - 3.2 / 3.7
     -
     - 54.1 / 45.6

The macros hang on the tree net that brings them nearest the mean, as in
release 2.0; with the flops now within a narrower window the hang leaves them
about 17 ps after the flops' mean at SS.

Worst paths
===========

At SS the thinnest setup paths in sign-off are the west and south inputs:
``mem_r_valid`` into the memory channel's ``lr_candidate_valid`` (+14.3 ps),
``iss_valid`` into a warp's mask register (+16.7 ps) and ``mem_a_ready`` into
``store_lead`` (+17.1 ps). The input's delay is 340 ps after the reference
register's clock, which arrives 285 ps into the cycle, and the capturing flop
is clocked at 255 ps, on a leaf 8 ps before the flops' mean; the hold repair's
delay cell after the port's buffer takes 27 ps of it. ``scan_en`` into the
gates' test enables is no longer among them (+27.0 ps).

At FF the thinnest hold paths end at the register-file macros' write inputs
(+9.6 ps, from a pipe's integer result and from the write-back unit's half and
select registers), on the 10 ps to which hold was repaired; at SS and TT the
worst are +24.8 and +15.8 ps.

Pictures
========

``runs/vlane_2_1.png`` is the routed layout of r21c and
``runs/vlane_2_1_units.png`` its cells by unit, both drawn by ``make
r21-step-record-pictures``.

What failed or was not checked
==============================

- Run r21c's record run ended ``SIGNOFF FAIL vlane_2_1: 28 passed; failed:
  goals``, setup +8.8 ps at SS against the goal of +10 ps; its own steps
  passed 33 of 34, and the clock report's bad case failed: release 2.0's case,
  the ``axi_clk`` root cut to ``BUFx2``, stayed within the limit on release
  2.1's lighter ``axi_clk`` tree. Release 2.1's case cuts the ``clk`` tree
  buffer with the most clock pins (37 pins over the limit, 124.0 ps).
- The project's proof of the routed netlist against the RTL (``make
  r21-step-equiv``) ends with no answer (exit 2) on release 2.1 and is on
  ``signoff/pending``. As release 2.0 set it up, the equivalence checker found
  no partner for 12,194 registers, those behind the gate copies (935 s). With
  its setting that lets paired registers take copies of clock gates it found
  none for 12,290 (the 1,800 s budget spent). With each copy folded into its
  gate by ``scripts/fold_gate_copies.py``, which first checks that the copy
  takes its clock, enable and test enable from the gate's nets through
  buffers and pairs of inverters (1,221 copies folded), 1,796 points stayed
  open at the macros' read addresses when the budget was spent. Sign-off's
  equivalence check proves the final netlist with its copies against the
  synthesized netlist (6 of 6 items), and ``make check`` runs the proof as
  ``r21-step-check-equiv``, which reports it open.
- The mean insertion delay of ``clk`` is 263.4 ps at SS against the 210 ps aim
  (Insertion, above), on the pending list.
- The copies cost clock power: the gates and copies draw 4.35 mW and the tree
  buffers 8.09 mW at TT, 12.44 mW in all against release 2.0's 9.34 mW, and
  the SLVT copies raise the standard cells' leakage at TT from 0.143 to 0.193
  mW (``make r21-step-leakage``).
- Hold is repaired to 10 ps to leave the flow's 6 ps after routing, which
  takes 1,983 hold buffers against the aim of 2,000; the scan inputs take 758
  of them, since more hops of the chains now join flops under different
  copies.
- No threshold swap or downsizing was made, and the repair buffers were not
  cut at their causes.
- The tree trials (Leaves) and the ECO with a 15 ps margin were first run on
  their own outside the flow's build folder; r21d is the flow's run of the
  committed settings, and its final DEF equals that ECO trial's.
- ``.ci/run`` was not run on this machine for release 2.1 as a whole; its parts
  were run one by one (Run time).

Run time
========

On this machine with ``THREADS=8`` and other runs beside it, release 2.1's
flow from a clean checkout took 19 minutes: synthesis 1, floorplan to
placement 1, the clock tree 4, global and detailed routing 9, extraction 2,
the ECO stage, fill, extraction and GDS 3. The tree builder alone takes
about 11 s. Sign-off with ``-j 8`` took 2,770 s (46 minutes), and the project's own
steps about 30 minutes beside it.

``make check`` runs release 2.1's function checks (about 6 minutes), the extra
bench's runs and its bad case (about 3 minutes each, most of it building the
bench), the benches of releases 1.1 and 1.2 (about 3 minutes together),
release 2.1's flow (about 20 minutes) and its checks and bad cases, the
project's netlist proof among them (about 17 minutes, open), in about 70
minutes by these parts, over the 60 minutes within which the gate proof was
to join them. The gate proof of release 2.0's RTL (``make equiv-gating``, about
13 minutes) therefore stays out of CI and runs on its own; release 2.1's RTL is
release 2.0's, so its result stands.
