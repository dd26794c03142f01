===========
ECO 1.2
===========

Release 1.2 adds STATUS bit 25 (SAT), set while any event counter holds
0xFFFFFFFF and cleared by software, and moves the ID's revision to 2 (vlane
interface, Control and status registers). It is made the way a block is
changed once its base masks are cut: on release 1.1's final database, in
metal and via layers alone, by moving pins of 15 of release 1.1's spare cells
from their clusters' tie nets to signal nets, and three input pins of release
1.1's read-data logic to other nets. No cell is added, removed, moved or
resized, and the fill is as it was. Releases 1.0 and 1.1 are built and
signed off as before, and release 1.2 is built on top of them by make, in
``build/vlane_eco_1_2`` (``eco/eco_1_2.mk``, ``eco/stages_1_2.mk``).

The figures below are from the record run, ``make signoff-eco-1-2 THREADS=8
SIGNOFF_ARGS=--record`` on the working tree of commit 269c66a, whose build
folder held the layouts of releases 1.0 and 1.1 from their earlier record
runs; their stages were not run again, since their inputs were unchanged.

The change
==========

``eco/rtl_1_2.patch`` changes ``rtl/vl_csr.sv`` after release 1.1's patch:
the SAT register and its set and clear, STATUS bit 25 in the read
multiplexer, ``REVISION`` 2, and two assertions. ``write_exact`` holds that a
counter has exactly the written bytes in the cycle after a write, and
``sat_set_wins`` that a counter at all ones leaves SAT set in the next
cycle. ``eco/bench_1_2.patch`` changes the model, the bench and the
four-state gate-level bench. ``make eco-1-2-src`` copies the released
sources into ``build/vlane_eco_1_2/src`` and applies release 1.1's and then
release 1.2's patches without fuzz. The copy is synthesized with the release
settings into ``build/vlane_eco_1_2/1_synth.v``, sign-off's
``files.synth``; none of its cells enters the layout.

In terms of release 1.1's netlist, SAT's next state is

    ``next = ~rst & (top | (sat & ~clear))``

where ``top`` is any counter at all ones and ``clear`` a STATUS write with
byte strobe 3 and data bit 25. The read data of bit 25 gains ``sat`` on a
STATUS read, bit 9 gains the ID read, and bit 8 loses it.

How the nets were found and proved
==================================

The nets were found by reading release 1.1's final netlist
(``build/vlane_eco/8_final.v``) with a short script that evaluates the cells
from their Liberty functions. For each counter, every net in the fan-out of
its 32 flip-flops was evaluated on the all-ones value, the 32 values with one
zero bit and 300 random values, and kept if it was the AND or the NAND of the
bits it reads. Release 1.1's netlist holds a single all-ones net only for
counters 4 and 7 (the incrementer's last carry term); for the other six two
or three partial terms cover the 32 bits. For the control nets, every net
whose cone reads only ``op_valid``, ``core_up``, ``op_write``, ``op_word``,
``op_wstrb[3]``, ``op_wdata[25]`` and ``core_rst[3]`` was evaluated on all
65,536 values of those registers and kept if it was a product of them. The
read multiplexer's nets of bits 25, 9 and 8 were found by tracing back from
the D pins of ``ack_rdata[25]``, ``[9]`` and ``[8]``: each bit is an AO32 or
OAI22 that selects between the held value and an AND5 tree of products of
the words' selects and data, so the tree's output is the bit's read value,
low when set.

Each net was then proved equal to its RTL expression by equivalence, not by
simulation. ``eco/fix_1_2_nets.sv`` gives the 26 expressions over release
1.1's registers, ``scripts/fix_cones.py`` writes the netlist's cone of each
net down to the registers as a module with the same ports (483 cells, 291
register outputs), and the two are compared combinationally (``make
eco-1-2-step-fix-nets``)::

    fix_cones: 26 nets, 483 cells, 291 register outputs
    EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, ...

With one bit left out of counter 2's upper term, the same proof fails
(``make eco-1-2-step-fix-nets-bad``: NOT-EQUIVALENT). The one net not in the
table is ``eco_net_1491``, which bit 8's AND5 reads a second time in place
of the ID factor ``eco_net_512``; that rewire rests on x AND x = x and on
``eco_net_512`` being the ID factor, which the table proves. The sign-off's
equivalence and RTL checks then prove the whole rewired netlist equal to
release 1.2's RTL.

.. list-table:: Nets of release 1.1 that the fix reads
   :header-rows: 1

   * - net
     - RTL expression
   * - ``eco_net_324``, ``eco_net_328``
     - AND of counter 0's bits 7:0, 31:8
   * - ``eco_net_289``, ``eco_net_286``, ``eco_net_283``
     - AND of counter 1's bits 7:0, AND of 23:16, NAND of 31:24 and 15:8
   * - ``eco_net_341``, ``eco_net_345``
     - NAND of counter 2's bits 7:0, 31:8
   * - ``eco_net_590``, ``eco_net_908``
     - NAND of counter 3's bits 7:0, 31:8
   * - ``eco_net_584``
     - NAND of counter 4's 32 bits
   * - ``eco_net_306``, ``eco_net_314``
     - AND of counter 5's bits 7:0, 31:8
   * - ``eco_net_297``, ``eco_net_299``, ``eco_net_294``
     - AND of counter 6's bits 7:0, AND of 23:16, NAND of 31:24 and 15:8
   * - ``eco_net_1422``
     - NAND of counter 7's 32 bits
   * - ``net7215``
     - STATUS write: ``op_valid & core_up & op_write & (op_word == 1)``
   * - ``_001634_``, ``_001660_``
     - ``~op_wstrb[3]``, ``~op_wdata[25]``
   * - ``_029410_``, ``eco_tap_net_36``
     - ``core_rst[3]``, ``~core_rst[3]`` (the core reset of ``u_csr``)
   * - ``_048258_``, ``_048385_``
     - ``~(~op_write & (op_word == 1))``, the same for word 0 (ID)
   * - ``_070904_``, ``_061871_``
     - ``~(~op_write & read value)`` of bits 25 and 9 in release 1.1
   * - ``eco_net_512``
     - bit 8's ID factor, ``~(~op_write & (op_word == 0))``

The fix
=======

``eco/fix_1_2.txt`` gives each used spare with its cluster, cell and the net
on each pin, and each moved pin of a release 1.1 cell. The gates compute the
counters' tops in pairs, join them, and fold the core reset into the idle and
clear terms, so that one OAI21 gives the next state:
``sat_idle = ~top | rst``, ``sat_clear = clear | rst`` and
``sat_next = ~((~sat | sat_clear) & sat_idle)``. The flip-flop holds SAT and
its QN gives ``sat_n``.

.. list-table:: Spares used
   :header-rows: 1

   * - cluster
     - spare
     - cell
     - pins
   * - 45
     - ``spare_45_aoi22_0``
     - AOI22x1
     - A1 ``eco_net_324``, A2 ``eco_net_328``, B1 ``eco_net_306``, B2
       ``eco_net_314``, Y ``sat_top05_n``
   * - 36
     - ``spare_36_oai22_0``
     - OAI22x1
     - A1 ``eco_net_345``, A2 ``eco_net_341``, B1 ``eco_net_908``, B2
       ``eco_net_590``, Y ``sat_top23``
   * - 45
     - ``spare_45_nand2_0``
     - NAND2x1
     - A ``eco_net_289``, B ``eco_net_286``, Y ``sat_low1_n``
   * - 45
     - ``spare_45_nand2_1``
     - NAND2x1
     - A ``eco_net_297``, B ``eco_net_299``, Y ``sat_low6_n``
   * - 45
     - ``spare_45_oai22_0``
     - OAI22x1
     - A1 ``sat_low1_n``, A2 ``eco_net_283``, B1 ``sat_low6_n``, B2
       ``eco_net_294``, Y ``sat_top16``
   * - 36
     - ``spare_36_nand2_0``
     - NAND2x1
     - A ``eco_net_584``, B ``eco_net_1422``, Y ``sat_top47``
   * - 36
     - ``spare_36_nor2_0``
     - NOR2x1
     - A ``sat_top23``, B ``sat_top16``, Y ``sat_top1236_n``
   * - 36
     - ``spare_36_nand2_1``
     - NAND2x1
     - A ``sat_top05_n``, B ``sat_top1236_n``, Y ``sat_top012356``
   * - 36
     - ``spare_36_aoi22_0``
     - AOI22x1
     - A1 ``sat_top012356``, A2 ``eco_tap_net_36``, B1 ``sat_top47``, B2
       ``eco_tap_net_36``, Y ``sat_idle``
   * - 45
     - ``spare_45_nor2_0``
     - NOR2x1
     - A ``_001634_``, B ``_001660_``, Y ``sat_clear_bits``
   * - 36
     - ``spare_36_mux_0``
     - AO22x2
     - A1 ``net7215``, A2 ``sat_clear_bits``, B1 and B2 ``_029410_``, Y
       ``sat_clear``
   * - 45
     - ``spare_45_oai21_0``
     - OAI21x1
     - A1 ``sat_n``, A2 ``sat_clear``, B ``sat_idle``, Y ``sat_next``
   * - 45
     - ``spare_45_flop_0``
     - SDFHx2
     - CLK ``clknet_leaf_62_clk``, D ``sat_next``, SE and SI
       ``spare_45_low``, QN ``sat_n``
   * - 36
     - ``spare_36_oai21_0``
     - OAI21x1
     - A1 ``_048258_``, A2 ``sat_n``, B ``_070904_``, Y ``sat_read``
   * - 27
     - ``spare_27_mux_0``
     - AO22x2
     - A1 and B1 ``_061871_``, A2 and B2 ``_048385_``, Y ``id_read_bit9``

.. list-table:: Pins of release 1.1 cells moved
   :header-rows: 1

   * - cell
     - pin
     - release 1.1
     - release 1.2
   * - ``_133247_`` (AO32x1, D of ``ack_rdata[25]``)
     - A1
     - ``_070905_``
     - ``sat_read``
   * - ``_132139_`` (OAI22x1, D of ``ack_rdata[9]``)
     - A2
     - ``_061871_``
     - ``id_read_bit9``
   * - ``eco_cell_1564`` (AND5x1, bit 8's read tree)
     - E
     - ``eco_net_512``
     - ``eco_net_1491``, its input D

The AO22 of cluster 27 has both pairs on the same nets, which makes it an
AND2 without a tie input, since a used spare keeps no pin on a tie net. Two
cells of release 1.1, the inverter ``_133246_`` and ``eco_cell_512``, keep
their inputs and now drive no load.

The SAT register's leaf, ``clknet_leaf_62_clk``, has 50 pins with the new
sink, and its worst transition, at the slow corner, went from 36.5 to 37.1
ps, within the specification's 75 ps. ``make clock-report`` reads 60.9, 55.2
and 54.6 ps at SS, TT and FF over every pin of the trees, as in release 1.1.

The clusters were chosen by distance within the field's 32 um reach: cluster
36 lies in the middle of the counters' incrementers and the read
multiplexer, cluster 45 on the counters 1, 5 and 6 side and beside the
clk leaf ``clknet_leaf_62_clk``, whose buffer stands 0.5 um from the
flip-flop, and cluster 27 beside bit 9's gate. The reset is ``core_rst[3]``,
the third stage of the core reset tree and the register that the RTL's
``u_csr`` reads, taken from the nearby nets ``_029410_`` and
``eco_tap_net_36``. SE and SI stay on ``spare_45_low``, so SAT is outside
the scan chains and loads D in the shift mode too.

A first choice of spares put the counters 2 and 3 gate in cluster 37 and the
flip-flop in cluster 36. The 19 um wire from cluster 37 loaded counter 2's
upper carry term (``eco_net_345``) and left its incrementer at -1.9 ps in
the flow's report; with the gate in cluster 36, 6 um away, and the flip-flop
and its OAI21 in cluster 45, the same path has +5.1 ps.

The layout stages
=================

Each step is a make stage on release 1.1's rebuilt ``8_final.odb`` that saves
its database:

- ``10_1_fix`` (``flow/fix_apply.tcl``) reads the fix file, stops on a line
  it cannot read, a spare outside its cluster, a wrong cell or a rewired pin
  that is not on its release 1.1 net, moves each pin (dont_touch is lifted
  for the move and set again), and proves that every cell of release 1.1,
  fill and taps included, has its master, place, orientation and status
  (385,049 cells). It lists the 47 nets whose pins changed.
- ``10_2_route`` (``flow/fix_route.tcl``) routes only those nets in an
  incremental session, with every cell fixed: the router trims a net's wires
  to the pins that left it and adds the branches to new pins, so the clock
  leaf and every other net keep the wires that still serve. 0 router
  violations, no net without a wire.
- ``8_final`` writes the final DEF and netlist; the fill is not touched.
  Then extraction, the final report and the GDS as for release 1.1.

The stages took 30 s to the routed database and about 5 minutes to the GDS
on 8 threads.

Layers and masks
================

A fix in M2 to M4 was the aim: the branches are short (6 to 27 um), and the
fewer layers, the fewer masks to recut. Three attempts to hold the router to
them failed:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - detailed router's top layer set to M4
     - it routes every net that has wire above M4 anew (11,834 nets);
       stopped
   * - global guides of the fix's nets limited to M2-M4
     - the detailed router still put branches on M5 to M7
   * - capacity of M5 to M7 cut to zero for the incremental global route
     - the same layers as the attempt before

The layout tool has no per-net layer range that spares the routed layout,
so the fix was routed with the layout's own range and the layers it changed
were counted, from the DEF of release 1.1 against release 1.2's:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes removed
     - shapes added
     - nets
   * - M1
     - 50
     - 63
     - 48
   * - M2
     - 91
     - 182
     - 50
   * - M3
     - 42
     - 157
     - 46
   * - M4
     - 8
     - 154
     - 36
   * - M5
     - 0
     - 140
     - 28
   * - M6
     - 0
     - 68
     - 20
   * - M7
     - 0
     - 15
     - 14

Vias change on V1 to V6. The fix changes 13 masks, M1 to M7 and V1 to V6,
and leaves M8, M9, V7 and V8 (and the base layers) as they are; the frozen
table of ``signoff/vlane_eco_1_2.toml`` holds those four layers. None of the
new M7 wire is on a reserved M7 track (the floorplan check passes). The M2
to M4 aim stays open.

Targets
=======

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only fix
   * - ``nets_rerouted``
     - 94
     - the 47 nets whose pins the fix moves, and as many again for the
       router's moves of their neighbours

The frozen table keeps ports, pins, pin order, outline, placement, base
layers and clock tree, and the layers M8, M9, V7 and V8. Its one exception is
``spare_45_flop_0``, the SAT register, a new sink of ``clknet_leaf_62_clk``.

Sign-off
========

The record run ended::

    SIGNOFF PASS vlane_eco_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the fix's 19 recorded figures to ``runs/signoff.csv`` under the
name ``vlane_eco_1_2``. The frozen check passed against release 1.1's final
layout, with the one exception that the configuration lists::

    PASS  frozen       12 of 12 items passed, 685 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        10 of 10 items passed, 0 s

Its figures: 0 cells added, 0 removed, 0 resized, 0 moved and 50 nets
rerouted (the fix's 47 and 3 neighbours), within the ceiling of 94. The
base layers and the layers M8, M9, V7 and V8 are those of release 1.1. The
design, bench, coverage, mutants, gate simulation, equivalence and RTL checks
ran on the release 1.2 copy, and the equivalence and RTL checks are the
fix's proof: they find the rewired netlist equal to release 1.2's
synthesized netlist and to its RTL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16, 12 runs, ``+test=sat`` among them
   * - coverage
     - 100% lines, 99.2% branches
   * - mutants
     - 28 of 30 caught (93.3%), the two survivors of release 1.0, which
       ``make proofs`` shows equivalent
   * - gatesim
     - 24 of 24, on the rewired netlist
   * - equiv, rtl
     - 6 of 6 each, ``scan_en`` at 0
   * - size
     - 80,027 cells in the reference netlist, which the layout does not
       contain
   * - slack
     - 36 of 36; ``func`` setup +5.3 ps SS, +102.1 ps TT, +149.2 ps FF; hold
       +9.4 ps FF; ``shift`` setup +2.61 ns SS
   * - routing, DRC, LVS
     - passed, 0 router violations, 0 DRC violations
   * - IR, power
     - 1.20% (8.4 mV); 165.4 mW at the workload

Every other check passed as for release 1.1: lock (release 1.0's ``rtl/``
and release 1.1's patch), size, placement, structure, grid, macros,
crossings, corners, parasitics, electrical, clocks, constrained, exceptions
and SDC.

The project's own steps of the record run passed 25 of 25: the flow's final
figures, floorplan and SLVT checks, the stage slack, the clock report at
every corner, scan shift and four-state reset on the rewired netlist, the
views, the hand-off set and its check, release 1.1's spare check reading the
fix file, the abstract comparison with release 1.1's, the fix's two spare
bad cases and the proof of the nets that the fix reads, each check with its
bad case failing as it must. The hand-off check reads each standalone SDC
with the hand-off netlist and parasitics::

    mode   corner      setup comm. setup hand-off     hold comm.  hold hand-off  ports  port diff
    func   slow              5.284          5.284         24.680         24.680    682      0.000
    func   fast            149.187        149.187          9.416          9.416    682      0.000
    shift  slow           2611.123       2611.123         24.680         24.680    682      0.000
    PASS: hand-off in build/vlane_eco_1_2/handoff: 6 modes and corners within 0.5 ps, manifest of 74 files

The hand-off set of release 1.2 (``make eco-1-2-step-handoff``) has the GDS,
abstract, netlist, Liberty at SS, TT and FF, SPEF, the six standalone SDCs,
and the settings of every stage with the fix's own files (74 files in the
manifest). Its abstract is byte for byte release 1.1's.

Timing before and after
=======================

Sign-off's worst paths, release 1.1 (its record run) against release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, ``func``, SS
     - +11.7 ps, ``scan_en`` into bank 1's first macro
     - +5.3 ps, ``counter[78]`` to ``counter[95]``
   * - setup, ``func``, TT and FF
     - +101.8 ps, +149.0 ps
     - +102.1 ps, +149.2 ps
   * - hold, ``func`` and ``shift``, FF
     - +9.4 ps
     - +9.4 ps, the same path
   * - ``scan_en`` into bank 1's first macro, SS
     - +11.7 ps
     - +12.9 ps

The taps load the counters' carry terms, which lie on the incrementers'
own paths. Slack at the counters' last bit at SS, from the flow's report on
the sign-off extraction of each layout:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.1
     - release 1.2
     - tapped net and its wire capacitance, 1.1 and 1.2
   * - ``counter[95]`` (counter 2)
     - +19.2 ps
     - +5.1 ps
     - ``eco_net_345``, 1.55 and 2.51 fF
   * - ``counter[125]`` (counter 3)
     - +16.2 ps
     - +8.0 ps
     - ``eco_net_908``, 2.53 and 2.65 fF
   * - ``counter[189]`` (counter 5)
     - +20.2 ps
     - +8.1 ps
     - ``eco_net_306``, 0.78 and 1.58 fF
   * - ``counter[255]`` (counter 7)
     - +29.0 ps
     - +11.2 ps
     - ``eco_net_1422``, 0.96 and 2.39 fF
   * - ``counter[63]`` (counter 1)
     - +52.7 ps
     - +28.5 ps
     - ``eco_net_289``, 0.47 and 2.91 fF

The new paths (``make eco-1-2-step-fix-paths``), SAT's data input at SS::

    u_csr.counter[19]/QN ... eco_cell_328/Y (INVx1)   600.8
    spare_45_aoi22_0/Y (AOI22x1)                        651.1
    spare_36_nand2_1/Y (NAND2x1)                        687.4
    spare_36_aoi22_0/Y (AOI22x1)                        718.1
    spare_45_oai21_0/Y (OAI21x1)                        737.6
    spare_45_flop_0/D                        slack     151.7 ps

and its read path into ``ack_rdata[25]``, worst through ``sat_read`` at SS
(from ``op_word[0]`` through the STATUS select) and from SAT at FF::

    _133245_/Y (AND5x1)             758.4     spare_45_flop_0/QN     193.5
    spare_36_oai21_0/Y (OAI21x1)    784.2     spare_36_oai21_0/Y     204.9
    _133247_/Y (AO32x1)             822.3     _133247_/Y             219.0
    setup slack, SS               +75.9 ps    hold slack, FF       +46.4 ps

Hold of SAT's own loop at FF is +33.9 ps, and SAT to ``ack_rdata[25]`` has
+463.1 ps of setup slack at SS. No spare buffer or inverter was needed as
delay.

The scan_en path
================

In release 1.1, ``scan_en`` into bank 1's first macro lost 1.4 ps against
release 1.0 (+13.1 to +11.7 ps) although the ECO left its cells, pins and
wires as they were. ``make compare-scan-en`` times the path on each layout's
DEF and extraction at SS with the ``func`` constraints, as sign-off does
(``scripts/path_compare``), and compares it stage by stage. It gives exactly
the sign-off figures (+13.0710, +11.7318 and +12.8960 ps).

Of the 1.34 ps between releases 1.0 and 1.1, 0.80 ps are at the launch. The
input delay of ``scan_en`` is set against the register whose clock arrival,
midway between early and late, is nearest the mean of all register sinks.
The ECO's wires changed the clock nets' coupling slightly, which moved that
mean from 262.4996 to 262.5124 ps, and the reference moved from
``g_pipe[3].u_pipe.u_fma.u_f1.top_sum_q[4]`` (late arrival 282.67 ps) to
``u_vrf.g_bank[4].u_bank.operand[109]`` (283.47 ps). The other 0.55 ps are in
the data path: three nets of the ``scan_en`` tree (``net9814``, ``net10749``
and ``net3041``) gained 0.13 to 0.28 fF of coupling from cone and tap nets
that the ECO routed beside them. The capture clock did not move.

Release 1.2 moves the path again, by +1.16 ps to +12.9 ps, and for the same
first reason: the new clock sink moved the mean to 262.5153 ps, and the
reference is now ``u_vrf.g_bank[7].u_bank.operand[77]`` (late arrival 282.27
ps), 1.20 ps earlier. The data path lost 0.03 ps, from the rerouted
``eco_net_345`` beside ``net3041`` (+0.04 fF). Since a shift of a few
femtoseconds in the mean can change the reference register, the port
budgets on ``clk`` move by up to about a picosecond after any change of the
layout, even far from the ports.

Spare field
===========

The fix uses 15 of the 810 spares, in three of the 54 clusters (27, 36 and
45). The spare check (``make eco-1-2-step-check-spares``, with the fix file)
finds each used spare with every pin on the net that the file gives and none
on a tie net but the flip-flop's SE and SI, every other spare tied and open,
and counts the field left:

.. list-table::
   :header-rows: 1

   * - kind
     - left
     - used
   * - ``nand2``
     - 104 of 108
     - 4
   * - ``nor2``
     - 106 of 108
     - 2
   * - ``oai21``, ``aoi22``, ``oai22``, ``mux``
     - 52 of 54 each
     - 2 each
   * - ``flop``
     - 107 of 108
     - 1
   * - ``inv``, ``buf``, ``aoi21``, ``xor2``
     - all
     - 0

Cluster 36 keeps 8 of its 15 spares, cluster 45 8 and cluster 27 14; the
other 51 clusters are whole. The check's reach figures are taken over the
whole field, used spares included. Its two new bad cases fail as they must:
a used spare with a pin put back on its tie net (``no pin of a used spare is
on a tie net``) and an unused spare with an input on a signal net (``every
spare input is on its cluster's tie net, but those that the fix uses``).
Release 1.1's bad case fails on the release 1.2 layout as on its own.

.. image:: eco_1_2_spares.png
   :width: 640

The picture is release 1.2's final layout of the record run, drawn by ``make
eco-1-2-step-spare-picture-1-2``: the region of the three clusters used,
with the used spares in red and labelled with their output nets, the spares
left in blue, the three rewired cells boxed, and the wires of the fix's nets
coloured by layer; the whole block with the region is at the right. The
wires drawn are the whole of each net that the fix names, old branches
included, so their lengths (M2 73 um, M3 136, M4 141, M5 208, M6 52, M7 172)
are not the fix's own.

Tests
=====

The release 1.2 bench runs release 1.0's eleven runs and ``+test=sat``,
which first runs release 1.1's saturation test and then checks SAT: each
counter counted to 0xFFFFFFFE (SAT stays 0) and on to the top (SAT 1), with
CNT_CYCLE loaded near the top and left to count; every counter written with
each value that has a single zero bit (SAT stays 0) and with all ones (SAT
1); a clear with byte strobe 3, without it, with data bit 25 at 0 under it
and with bit 25 written to other words; a clear while a counter stays at the
top (SAT stays 1), and a clear after that counter is rewritten (SAT 0); a
core reset (SAT 0) and an AXI reset (SAT kept), each with and without a
counter at the top; and ID 0x564C0204. Release 1.1's saturation test and the
four-state gate-level bench expect the new ID. The sign-off's design check
allows 12 runs, so release 1.1's run is folded into ``+test=sat`` instead of
running on its own.

CNT_BUSY gets a write in its counting cycles: sparse FMAs make it count every
third cycle, and a write of all ones must read back exactly 0xFFFFFFFF. A
byte write onto the top is checked against the model within the cycles
between the write's acceptance and its response, and the stream is started
six times, one cycle later each time, so that every one of those 8 cycles is
a counting cycle in one of the passes; with one pass that check failed with
11 errors.

In Verilator (the sign-off's bench check, and ``make bench-eco-1-2``) the 12
runs pass, 16 of 16 items. In the simulator, in four states, every run
prints ``BENCH PASS`` and exits 0. ``+test=sat`` fails on release 1.1's RTL
with 75 errors (5 on the ID, 70 on SAT never set).

Mutants: 37 hand-made mutants of the changed lines of ``vl_csr.sv`` were run
with ``+test=sat`` in the simulator. 35 were caught by the bench: the set
term without each counter, without bit 31 or bit 0, with AND for OR; the
clear decoded at words 0 and 2, on any write and on reads; strobe 2 or none,
data bits 24 and 26 or none or inverted; reset to 1 or none; SAT read at bit
26, swapped with busy, or as 0; revisions 1, 3, 6 and 130; the release 1.1
survivor (a write plus the count of its cycle), now seen by an all-ones
CNT_BUSY write read back as 0x4 (20 errors) and by ``write_exact``; and
three wrong masks in ``write_exact``, seen by the assertion alone. Two
survived the bench: the clear winning over the set, and no set in a write's
cycle. Neither can be seen at the ports, since no read lands in the cycle
after a write and a counter still at the top sets SAT again at the next
edge. ``sat_set_wins`` was added to the patched RTL for them, and both now
fail it (the simulator exits 1 on the assertion). The mutants were run in the
simulator only, not in Verilator.

Sign-off's gate simulation runs the bench on the rewired netlist (24 of 24),
and the project's four-state check (``make eco-1-2-step-check-xprop``) runs
the reset from unknowns on it and reads ID 0x564C0204 with no control output
unknown::

    ID read as 564c0204
    PASS: 10 control outputs known in all 64 cycles after the resets

The scan check traces the eight chains on the rewired netlist and shifts a
pattern through each, with the spares left out of the chains as in release
1.1; both checks fail on their bad cases.

What failed or was not checked
==============================

- The aim of M2 to M4 was not reached: the fix changes 13 masks (M1 to M7,
  V1 to V6), after three attempts (Layers and masks).
- The taps cost the counters' incrementers 8 to 18 ps of setup slack, and
  the block's worst setup path is now +5.3 ps (counter 2), against +11.7 ps
  in release 1.1. Every path meets 678 ps at SS, so nothing is pending.
- The wires of the fix's branches run up to M7 and are longer than the
  distances between the pins (the picture shows the whole nets); the layout
  tool was not asked for shorter ones.
- SAT is outside the scan chains, so a scan test neither loads nor observes
  it.
- The two SAT priority mutants are seen by ``sat_set_wins`` alone, and the
  hand-made mutants ran in the simulator, not in Verilator. SAT's one-cycle
  timing after a counter reaches the top is checked only as closely as an
  AXI read allows.
- The spare check's reach figures are taken over the whole field, used
  spares included, not over the field left.
- ``eco_net_1491`` is not in the table of proved nets; the bit 8 rewire rests
  on the sign-off's equivalence of the whole netlist.
- The two cells of release 1.1 that the fix leaves without a load
  (``_133246_``, ``eco_cell_512``) stay in the layout, since no cell may be
  removed; they switch with their inputs and add their share of power.
- Releases 1.0 and 1.1 were not signed off again. Of what their ``make
  signoff`` and ``make signoff-eco`` read, the diff from release 1.1's
  release commit changes the Makefile (an include and a branch for release
  1.2, and ``make check``'s list), ``scripts/check_spares.tcl`` (reads a fix
  file only when one is named), and the specification and the interface,
  which sign-off's design check reads; ``runs/signoff.csv`` gains release
  1.2's rows only. Their design checks were run again (14 of 14 each), and
  release 1.1's spare check passes and fails its bad case on its own layout
  as before. Their RTL, patches, benches, constraints, flow, configurations
  and record rows are unchanged.

Run time
========

On 8 threads the fix's stages take about five minutes from release 1.1's
database to the GDS: the pin moves and the routing of the 47 nets about 10 s
each, the extraction two minutes. The record run's sign-off took 46 minutes
(2,720 s to its last check, the IR drop), and the project's own steps 26
minutes, most of it in the hand-off set (9 minutes), its check (4) and the
clock report and its bad case (8).
