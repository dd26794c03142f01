====================
vlane integration
====================

``vlane`` is delivered as one hardened block that the cluster places eight
times, 128 times in the chip. This document gives what the cluster needs to
place, power, clock, route and time it. The ports and their behaviour are in
the interface document (vlane interface), and the design behind them in the
specification (vlane specification).

The sections up to Estimates describe release 1.0. Release 1.1, a functional
ECO on the release 1.0 layout, and release 1.2, a metal-only fix on the
release 1.1 layout, keep them except where their own sections below say
otherwise.

Hand-off views
==============

``make handoff`` builds every view from the committed sources into
``build/vlane/handoff``, where ``SHA256SUMS`` holds the checksum of every file,
those under ``settings/`` included. ``make check-views`` and ``make
check-handoff`` check the set. The figures below are from the release run
(runs, Release 1.0).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``vlane.gds``
     - merged GDS, the register-file macros as empty cells of their LEF
       outline
   * - abstract
     - ``vlane.lef``
     - 214.272 x 134.730 um; 682 signal pins on M4 (west) and M5 (south);
       VDD and VSS on M9; M1 to M8 covered, with a window at each pin and the
       reserved M7 tracks open
   * - slow timing model
     - ``vlane_slow.lib``
     - SS, 0.63 V, 100 C
   * - typical timing model
     - ``vlane_typical.lib``
     - TT, 0.70 V, 25 C
   * - fast timing model
     - ``vlane_fast.lib``
     - FF, 0.77 V, 0 C
   * - netlist
     - ``vlane.v``
     - the routed netlist without tap and filler cells
   * - parasitics
     - ``vlane.spef``
     - the routed block's extraction, the kit's one set of rules
   * - constraints
     - ``vlane_MODE_CORNER.sdc``
     - the block's constraints as signed off, for the modes ``func`` and
       ``shift`` at the slow, typical and fast corner, in ps and fF
   * - settings
     - ``settings/``
     - the constraints, the settings and scripts of every flow stage and
       the sign-off configuration that built the block
   * - versions
     - ``versions.txt``
     - source revision, tool versions, and checksums of the kit files

Each timing model is written in a session with only its corner loaded, so
the fast model carries the fast clock-to-output. The models are written
without the driving cells of the block's constraints, so that no port driver
is counted twice when the cluster times them. The register-file macros have
only a typical view, used at every corner, so every figure of a model that
passes through a macro is an estimate.

.. list-table:: Model figures (ps), clock-to-output at no clock slew and the specification's load
   :header-rows: 1

   * - corner
     - ``clk`` to ``msk_valid``
     - ``clk`` to ``iss_ready``
     - ``iss_valid`` setup
     - ``iss_valid`` hold
   * - slow
     - 416.9
     - 382.1
     - 87.0
     - 156.5
   * - typical
     - 308.9
     - 285.6
     - 42.5
     - 124.7
   * - fast
     - 247.7
     - 231.3
     - 28.1
     - 108.8

Bits 31 to 25 of ``iss_data`` reach no cell and have no arcs.

The committed constraints count every port delay from the mean clock arrival
at the block's flops, which sign-off finds on the routed block and gives as a
``-reference_pin`` on the flop nearest that mean. Each hand-off constraint
file names that flop as it is found with only its own corner loaded. The
nearest flop differs between corners, and with one flop for all corners some
port slacks moved by up to 0.9 ps, so every corner has its own file. The files
need neither the flow nor the sign-off scripts.

Timed with the hand-off netlist and parasitics, the kit's Liberty of the
corner (the LVT and SLVT cell views, the RVT buffer views for the port
drivers, and the register-file views), on-chip variation, and recovery,
removal and clock-gating checks enabled, the hand-off constraints give the
worst slacks below. ``make check-handoff`` compares these, and the slack of
every port, with the committed constraints on the same netlist and
parasitics, and fails on a difference of more than 0.5 ps or on any warning
while the constraints are read.

.. list-table:: Worst slack (ps) with the hand-off constraints
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - 13.1
     - 24.7
   * - ``func``
     - typical
     - 101.8
     - 14.8
   * - ``func``
     - fast
     - 149.2
     - 9.4
   * - ``shift``
     - slow
     - 2613.3
     - 24.7
   * - ``shift``
     - typical
     - 2722.2
     - 14.8
   * - ``shift``
     - fast
     - 2773.0
     - 9.4

Placement and abutment
======================

The block is 214.272 um wide and 134.730 um high (28,869 um2), with a core
inset of 1.08 um on every side. Its signal pins lie on two edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - issue, mask return, resets, clocks, scan and AXI4-Lite (230 pins)
     - M4
   * - south
     - the memory channels, slot k of each bus under slice k (452 pins)
     - M5
   * - north, east
     - none
     -

North and east carry no pin, so a neighbour can abut there. The
register-file macros stand flush with the north edge, and the east macro
column flush with the east edge, inside the core inset.

Routing over the block
======================

.. list-table::
   :header-rows: 1

   * - layer
     - over the block
   * - M1 to M6, M8
     - the block's own; covered in the abstract
   * - M7
     - every third track (1,116 tracks, at x = 0.016 + 0.192 k um) free of
       block metal from edge to edge and open in the abstract; the other
       tracks are the block's
   * - M9
     - the block's VDD and VSS straps; the cluster's grid joins them

The reserved M7 tracks carry no block wire, pad or via. In trials in a
scratch top, the stock global router did not use these tracks across a
block whose M6 is fully covered, while the detailed router crossed the block
on every open track with no violation when route guides were given. The
cluster must therefore give guides or pre-route its buses over the block.

Supplies
========

VDD and VSS are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um,
which the cluster's bumps or upper grid must feed. The block's static drop
was judged with every M9 strap as an ideal source over its whole length.

.. list-table:: Static drop of the block alone
   :header-rows: 1

   * - figure
     - value
   * - the specification's limit for the chip
     - 2% of 0.7 V
   * - the block's worst drop, VDD or VSS
     - 1.20% (8.4 mV, on VSS; VDD 1.03%)
   * - left for the cluster's grid from the bumps to the M9 straps
     - 0.80% (5.6 mV)

The drop rests on the macros' estimated power (power of the sign-off
workload, 165.4 mW at TT, of which 107.5 mW in the macros).

Clocks
======

``clk`` and ``axi_clk`` enter on the west edge. ``axi_clk`` must be ``clk``
divided by two and rise with every second ``clk`` edge, since paths between
the two are timed at one core period. Both trees are built inside the block,
balanced to each other, with the register-file macros' clock pins on the
register tree. The cluster's tree must balance against the insertion delays
below, measured from the block's clock pin to its flops on the release
layout, midway between early and late arrival.

.. list-table:: Clock insertion delay to the flops (ps)
   :header-rows: 1

   * - clock
     - corner
     - min
     - mean
     - max
   * - ``clk``
     - SS
     - 256.0
     - 262.5
     - 281.9
   * - ``clk``
     - TT
     - 193.4
     - 201.6
     - 217.0
   * - ``clk``
     - FF
     - 158.4
     - 167.4
     - 181.9
   * - ``axi_clk``
     - SS
     - 265.2
     - 266.4
     - 267.4
   * - ``axi_clk``
     - TT
     - 195.7
     - 196.8
     - 197.9
   * - ``axi_clk``
     - FF
     - 154.8
     - 156.0
     - 157.2

The block was built and timed with each clock pin driven by a
``BUFx4_ASAP7_75t_R`` (about 19 ps of transition at the pin at SS). Inside,
every clock path is held to 75 ps of transition at every corner; the worst
on the release layout is 60.9 ps at SS, 55.2 ps at TT and 54.6 ps at FF.

Port timing
===========

Every port delay is counted from the mean clock arrival at the block's
flops, so the cluster's budget is the time left outside the block between
its own launch or capture flop and the block's pin, with the block's
insertion delay balanced out. The minimum delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (ps)
     - load
   * - issue and mask return
     - ``iss_*``, ``msk_*``
     - ``clk``
     - 270
     - 4 fF
   * - core reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]``
     - ``clk``
     - 270
     - 4 fF
   * - memory channels
     - ``mem_*``
     - ``clk``
     - 340
     - 8 fF
   * - AXI4-Lite and its reset
     - ``s_axi_*``, ``axi_rst_n``
     - ``axi_clk``
     - 610
     - 4 fF

Inputs are driven by a ``BUFx4_ASAP7_75t_R``. Hold inside the block was
repaired to 6 ps past zero, which is left for the difference between the
block's timing alone and flat timing in the cluster. The hand-off constraints
carry these figures with the reference flop of each corner resolved.

Resets
======

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
   * - ``rst_n``
     - ``clk``
     - 4 cycles
     - the core; the lane's state is cleared at the third edge after
       ``rst_n`` is first sampled low
   * - ``axi_rst_n``
     - ``axi_clk``
     - 2 cycles
     - the AXI4-Lite front end

No port accepts a transfer while the logic behind it is in reset. What a
reset of one domain alone does is given in the specification (Resets).

Test
====

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
hold the ``clk`` registers and chain 7 the ``axi_clk`` registers. Chains 0 to 6 hold 2,549 or 2,550 flops, chain 7 holds 155.
Chains 0 and 7 invert from input to output, the others do not.
In ``shift`` both clocks run at 5 ns with ``scan_en`` high. ``scan_en`` must be
low in functional operation. Its own timing in ``func`` is that of the issue
ports.

Estimates
=========

The register-file macros have only a typical timing view and an estimated
power, and their layout is an empty cell of their LEF outline. Every figure
that passes through a macro is therefore an estimate: the slow and fast
timing models' arcs into and out of the macros (timed on the typical view
with a 10% derate), the block's power and its static drop. The GDS holds
no layout inside the macros.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed layout of release 1.0. It
changes the event counters and the ID register, and adds a field of spare
cells. The outline, the pins, the abstract and the port constraints are those
of release 1.0. The ECO's layout is built in ``build/vlane_eco``, and ``make
eco-step-handoff`` gathers its hand-off set, with the files listed in
Hand-off views, in ``build/vlane_eco/handoff``. ``make signoff-eco`` rebuilds
release 1.0's layout, the ECO on it and the ECO's sign-off.

Function
--------

.. list-table::
   :header-rows: 1

   * - behaviour
     - release 1.0
     - release 1.1
   * - ID (0x000)
     - 0x564C0004
     - 0x564C0104
   * - an event of a counter that holds 0xFFFFFFFF
     - the counter wraps to 0
     - the counter keeps 0xFFFFFFFF

Bits 15:8 of ID hold the revision, 0 in release 1.0 and 1 in release 1.1, so
that software can tell the two apart. Bits 31:16 (0x564C) and bits 7:0
(``PIPES`` = 4) are unchanged. The eight event counters, CNT_INSTR to
CNT_CYCLE, saturate at 0xFFFFFFFF and keep that value until they are
written. A write still loads the written value, and a read or a write in a
cycle in which the counter counts behaves as in release 1.0 (vlane interface,
Requests that meet on one resource).

Views
-----

The ECO changes logic inside the block, so the timing models, the netlist,
the parasitics and the GDS are new, and the cluster must take all of them
from the release 1.1 set. The pins and the abstract are those of release
1.0. ``make eco-step-compare-abstract`` compares the two abstracts as the
cluster reads them (the macro's class, size, origin and site, every pin's
direction, use and port shapes, and every obstruction) and found no
difference in 684 pins, 722 pin shapes and 2,923 obstructions.

.. list-table:: Model figures of release 1.1 (ps), as in Hand-off views
   :header-rows: 1

   * - corner
     - ``clk`` to ``msk_valid``
     - ``clk`` to ``iss_ready``
     - ``iss_valid`` setup
     - ``iss_valid`` hold
   * - slow
     - 417.0
     - 386.0
     - 87.3
     - 154.9
   * - typical
     - 308.9
     - 288.5
     - 42.5
     - 122.9
   * - fast
     - 247.8
     - 233.5
     - 28.2
     - 108.0

The model figures are read from the views that ``make eco-step-views``
writes from the ECO's final layout. The block figures of release 1.1 are
from the ECO's record run (runs, ECO 1.1), its sign-off and its clock
report.

.. list-table:: Block figures
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - standard cells
     - 91,980
     - 93,385
   * - standard-cell area
     - 14,383 um2
     - 14,541 um2
   * - worst setup slack, ``func``, slow
     - 13.1 ps
     - 11.7 ps
   * - worst hold slack, ``func`` and ``shift``, fast
     - 9.4 ps
     - 9.4 ps
   * - worst setup slack, ``func``, typical and fast
     - 101.8 ps, 149.2 ps
     - 101.8 ps, 149.0 ps
   * - worst setup slack, ``shift``, slow
     - 2.6 ns
     - 2.61 ns
   * - mean clock insertion delay, ``clk`` and ``axi_clk`` at SS
     - 262.5 ps, 266.4 ps
     - 262.5 ps, 266.4 ps
   * - worst clock-path transition at SS
     - 60.9 ps
     - 60.9 ps
   * - static drop, worst of VDD and VSS
     - 1.20%
     - 1.20%
   * - power at the sign-off workload
     - 165.4 mW
     - 165.4 mW

The cell counts are those of each release's final layout report. Release
1.1 removes 1,429 cells of the changed logic and adds 1,906 cells in its
place, 64 repair buffers and the 864 cells of the spare field.

Spare cells
-----------

The spare field serves later metal-only fixes (vlane specification, Spare
cells). It has 54 clusters, one in each square of a 9 x 6 grid of 23.57 x
22.10 um over the core, each placed as near the centre of its square as the
free sites allow. The weakest spare drives 32 um of wire in 5% of the cycle
at SS, and no point of the core is farther than 22.8 um (Manhattan) from a
cluster's centre. Every cluster holds the cells below, 810 spare cells and 54 tie cells
in all, on 119 um2. ``runs/eco_1_1_spares.png`` shows the field on the ECO
layout.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - in the field
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 108
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 108
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 108
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 54
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 54 each
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - 54 each
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 54
   * - ``mux``
     - ``AO22x2_ASAP7_75t_L``
     - 1
     - 54
   * - ``flop``
     - ``SDFHx2_ASAP7_75t_L``
     - 2
     - 108
   * - tie cell
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 54

Every input of a spare, a flip-flop's CLK, D, SE and SI included, is on its
cluster's tie net, which the tie cell holds low, and every output is open.
An unused spare therefore never switches. Spares, tie cells and tie nets are
dont_touch and are named ``spare_<cluster>_<kind>_<copy>``,
``spare_<cluster>_tie_low`` and ``spare_<cluster>_low``. The hand-off
netlist contains them, so a netlist check in the cluster finds 810 cells with
open outputs, which are intended.

A later fix uses a spare by moving its pins from the tie net to the nets of
the fix in metal alone, so that the base layers stay those of release 1.1. A spare flip-flop takes its clock from the
nearest leaf net of its domain's tree. It has no reset pin, so a register
that must be cleared gets its reset through a gate of the same cluster in
its D logic. Its SE and SI stay on the tie net, so the new register is
outside the scan chains. Such a fix keeps the outline and the pins and comes
with new timing models, netlist, parasitics and GDS.

Release 1.2
===========

Release 1.2 is a metal-only fix on the routed layout of release 1.1. It adds
STATUS bit 25 (SAT) and moves the ID's revision to 2, with 15 spare cells of
release 1.1 rewired in metal and via layers. No cell is added, removed,
moved or resized, and the fill is unchanged, so the base layers are those
of release 1.1. The outline, the pins and the abstract are unchanged. The
fix is built in ``build/vlane_eco_1_2``, ``make eco-1-2-step-handoff``
gathers its hand-off set there, and ``make signoff-eco-1-2`` rebuilds
releases 1.0 and 1.1, the fix and its sign-off.

Function
--------

.. list-table::
   :header-rows: 1

   * - behaviour
     - release 1.0
     - release 1.1
     - release 1.2
   * - ID (0x000)
     - 0x564C0004
     - 0x564C0104
     - 0x564C0204
   * - STATUS bit 25
     - reads 0
     - reads 0
     - SAT, set while a counter holds 0xFFFFFFFF, write 1 to clear

SAT is set at every ``clk`` edge at which one of the eight event counters
holds 0xFFFFFFFF and reads 1 from the next cycle. Writing 1 to bit 25 with
byte strobe 3 clears it, but a counter that still holds 0xFFFFFFFF sets it
again, so software rewrites the counter and then clears SAT. A core reset
clears SAT, and an AXI reset leaves it (vlane interface, Control and status
registers).

Masks and views
---------------

The fix changes 13 masks: M1 to M7 and the vias V1 to V6. M8, M9, V7, V8 and
every base layer are those of release 1.1, and no wire of the fix lies on a
reserved M7 track. The timing models, the netlist, the parasitics and the
GDS are new, and the cluster must take all of them from the release 1.2 set.
``make eco-1-2-step-compare-abstract`` found the abstract equal to release
1.1's, with no difference in 684 pins, 722 pin shapes and 2,923
obstructions; the two files are byte for byte the same.

.. list-table:: Model figures of release 1.2 (ps), as in Hand-off views
   :header-rows: 1

   * - corner
     - ``clk`` to ``msk_valid``
     - ``clk`` to ``iss_ready``
     - ``iss_valid`` setup
     - ``iss_valid`` hold
   * - slow
     - 417.0
     - 385.9
     - 87.3
     - 155.4
   * - typical
     - 308.9
     - 288.5
     - 42.5
     - 123.5
   * - fast
     - 247.8
     - 233.5
     - 28.3
     - 108.2

The model figures are read from the views that ``make eco-1-2-step-views``
writes from the fix's final layout; they move by at most 0.6 ps against
release 1.1, because the new clock sink shifts the mean clock arrival that
the port budgets refer to. The block figures are from the fix's record run
(runs, ECO 1.2).

.. list-table:: Block figures
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - standard cells, standard-cell area
     - 93,385, 14,541 um2
     - the same cells
   * - worst setup slack, ``func``, slow
     - 11.7 ps
     - 5.3 ps, an event counter's incrementer
   * - worst hold slack, ``func`` and ``shift``, fast
     - 9.4 ps
     - 9.4 ps
   * - worst setup slack, ``func``, typical and fast
     - 101.8 ps, 149.0 ps
     - 102.1 ps, 149.2 ps
   * - worst setup slack, ``shift``, slow
     - 2.61 ns
     - 2.61 ns
   * - mean clock insertion delay, ``clk`` and ``axi_clk`` at SS
     - 262.5 ps, 266.4 ps
     - 262.5 ps, 266.4 ps
   * - worst clock-path transition at SS
     - 60.9 ps
     - 60.9 ps
   * - static drop, worst of VDD and VSS
     - 1.20%
     - 1.20%
   * - power at the sign-off workload
     - 165.4 mW
     - 165.4 mW

Spare field left
----------------

The fix uses 15 spares in clusters 27, 36 and 45: four NAND2, two NOR2, two
each of OAI21, AOI22, OAI22 and AO22, and one flip-flop, which holds SAT.
795 spares are left, 51 clusters whole. The SAT register is clocked from
``clknet_leaf_62_clk`` and is outside the scan chains, so a scan pattern
neither loads nor observes it, and it loads its D input in the shift mode
too. The hand-off netlist shows the two release 1.1 cells that the fix left
without a load (``_133246_`` and ``eco_cell_512``) and the 795 spares with
open outputs.

Release 2.0
===========

Release 2.0 is a new layout of release 1.2's function, every mask new, with
clock gates added to the RTL where registers hold their value (vlane
specification, Clock gating in release 2.0). The ports, the pins, the pin
order and the outline are those of release 1.2, and sign-off's frozen check
holds them against release 1.2's final layout, so the cluster's routing to
the lane does not change. The ID stays 0x564C0204 and every register behaves
as in release 1.2 from the end of a reset, so software cannot tell the two
releases apart by the ID or by any register. The layout is built in
``build/vlane_2_0``; ``make r2-step-handoff`` gathers its hand-off set there,
and ``make signoff-2-0`` rebuilds releases 1.0 to 1.2 and release 2.0, then
release 2.0's sign-off and the project's own checks, the hand-off set and
its check among them. Release 2.0 is signed off (README, Release); its
record run made the hand-off set (73 files), and the hand-off check timed
its netlist, parasitics and constraints in both modes at the three corners
to within 0.5 ps of the committed constraints (every port within 0.000 ps).
The clock-path transition of one tree net inside the lane is over the
specification's 75 ps (97.0 ps at SS at eight leaf-buffer inputs), which
sign-off's clocks check does not see and the README lists as open; it is
internal to the lane and changes no port timing.

What changes for the cluster
----------------------------

The clock insertion delays of both clocks change at every corner, so the
cluster's tree must be balanced again against release 2.0's views before a
cluster with release 2.0 lanes is timed; a tree balanced for release 1.2
would clock release 2.0's flops at other times than the port budgets assume.
``axi_clk`` is still balanced to ``clk`` inside the lane. The figures below
are from release 2.0's record run (``make r2-step-check-insertion`` and the
clock report on its final layout), from which the timing views of its
hand-off set were written.

.. list-table:: Mean clock insertion delay at the flops (ps)
   :header-rows: 1

   * - clock, corner
     - release 1.2
     - release 2.0
   * - ``clk``, SS
     - 262.5
     - 258.1
   * - ``clk``, TT
     - 201.6
     - 196.8
   * - ``clk``, FF
     - 167.4
     - 162.7
   * - ``axi_clk``, SS
     - 266.4
     - 266.1
   * - ``axi_clk``, TT
     - 196.9
     - 197.6
   * - ``axi_clk``, FF
     - 156.0
     - 158.0

The timing models, the netlist, the parasitics, the constraints of both modes
and the GDS are new, and the cluster must take all of them from the release
2.0 set. The abstract keeps release 1.2's pins in name, direction, use and
shape, and ``make r2-step-compare-abstract`` compares them and lists the new
obstructions by layer.

Power
-----

At the sign-off workload release 2.0 draws 144.2 mW against release 1.2's
165.4 mW (record runs of both), 107.4 mW of it in the macros, whose figure is an estimate.
The standard cells draw 36.8 mW against 57.9 mW, most of the saving in the
flip-flops (17.3 against 32.4 mW) and the clock tree (8.6 against 14.9 mW).

Release 2.1
===========

Release 2.1 is a new layout of release 2.0's netlist, every mask new, with the
clock tree built again around the clock gates and the gates' test enables on a
``scan_en`` tree of their own (vlane specification, Clock tree in release
2.1). The ports, the pins, the pin order and the outline are release 2.0's,
and sign-off's frozen check holds them against release 2.0's final layout, so
the cluster's routing to the lane does not change. The RTL, the ID
(0x564C0204) and the behaviour of every register are release 2.0's, so
software cannot tell release 2.1 from release 2.0 or 1.2. The layout is built
in ``build/vlane_2_1``; ``make r21-step-handoff`` gathers its hand-off set
there, and ``make signoff-2-1`` builds releases 2.0 and 2.1, then release
2.1's sign-off and the project's own checks, the hand-off set and its check
among them. Release 2.1's record run ended ``SIGNOFF PASS vlane_2_1``. No
release commit or release run of it was made, and release 2.2, an ECO on its
layout, takes its place (Release 2.2).

What changes for the cluster
----------------------------

The clock insertion delays change again at every corner, so the cluster's
tree must be balanced against release 2.1's views before a cluster with
release 2.1 lanes is timed. ``axi_clk`` is still balanced to ``clk`` inside the
lane. The figures are from release 2.1's record run (``make
r21-step-check-insertion`` on its final layout), from whose layout the timing
views of the hand-off set are written.

.. list-table:: Mean clock insertion delay at the flops (ps)
   :header-rows: 1

   * - clock, corner
     - release 2.0
     - release 2.1
   * - ``clk``, SS
     - 258.1
     - 263.4
   * - ``clk``, TT
     - 196.8
     - 203.0
   * - ``clk``, FF
     - 162.7
     - 168.9
   * - ``axi_clk``, SS
     - 266.1
     - 264.8
   * - ``axi_clk``, TT
     - 197.6
     - 196.8
   * - ``axi_clk``, FF
     - 158.0
     - 158.0

The timing models, the netlist, the parasitics, the constraints of both modes
and the GDS are new, and the cluster must take all of them from the release
2.1 set. The abstract keeps release 2.0's pins in name, direction, use and
shape (``make r21-step-compare-abstract``).

Power
-----

At the sign-off workload release 2.1 draws 147.5 mW against release 2.0's
144.2 mW (record runs of both), 107.4 mW of it in the macros, whose figure is
an estimate. The standard cells draw 40.1 mW against 36.8 mW: the clock gates
and their copies 4.4 mW and the tree's buffers 8.1 mW, against 0.7 and 8.6
mW. Release 2.1's record run made the hand-off set and its check passed.

Release 2.2
===========

Release 2.2 repairs two faults of the lane's behaviour that every earlier
release carries, as a functional ECO on release 2.1's final layout: a
load-return beat written in or just before the cycle of its forced slot's
decision left the next beat without a forced slot, so that beat waited for
the dispatch stream to end, and ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed
high for one ``axi_clk`` cycle into an AXI reset. Both now behave as the
vlane interface and specification state (Memory channels, AXI reset; Load
returns). The cluster should take release 2.2.

The ECO adds four cells to release 2.1's layout and routes nine nets again;
no cell of release 2.1 moves, changes size or is removed, and sign-off's
frozen check holds the ports, pins, pin order, outline, placement and clock
tree against release 2.1's final layout. The ID stays 0x564C0204, so
software cannot tell release 2.2 from release 2.1 by the ID; only the two
repaired behaviours differ. The layout is built in ``build/vlane_2_2``;
``make r22-step-handoff`` gathers its hand-off set there, and ``make
signoff-2-2`` builds release 2.1's layout, the ECO, then release 2.2's
sign-off and the project's own checks, the hand-off set and its check among
them.

What changes for the cluster
----------------------------

The clock tree is release 2.1's, so the insertion delays of both clocks are
those of the Release 2.1 table, and a cluster tree balanced for release 2.1
holds for release 2.2. The timing models, the netlist, the parasitics, the
constraints of both modes and the GDS are new and must be taken from the
release 2.2 set, since the ECO's cells change the arcs from ``axi_rst_n`` to
the response valids. The abstract keeps release 2.1's pins in name,
direction, use and shape (``make r22-step-compare-abstract``).

Release 2.2's record run ended ``SIGNOFF PASS vlane_2_2`` and made the
hand-off set, and its check passed. At the sign-off workload it draws 147.5
mW, as release 2.1 does, 107.4 mW of it in the macros, whose figure is an
estimate.
