===========
ECO 1.1
===========

Release 1.1 is a functional ECO on release 1.0's final database. The event
counters stop at 0xFFFFFFFF instead of wrapping, ID reads 0x564C0104, and the
three RTL assertions that failed in the simulator's four-state runs before
the reset was known are held off until it is (vlane interface, Control
registers). The layout gains a field of spare cells for later metal-only
fixes (vlane specification, Spare cells). ``rtl/``, the testbench, the
constraints and the flow of release 1.0 are unchanged, so ``make`` still
rebuilds release 1.0's database, and the ECO runs on that database as a
sequence of make stages in ``build/vlane_eco`` (``eco/stages.mk``).

The sign-off figures below are from the ECO's record run, ``make signoff-eco
THREADS=8 SIGNOFF_ARGS=--record`` on a checkout of commit a3d83f3, whose build
folder held release 1.0's layout as the release run had made it (runs,
Release 1.0) and the ECO's first layout. Release 1.0's stages were not run
again there, since their inputs were unchanged.

The change
==========

``eco/rtl.patch`` changes three RTL files, and ``eco/bench.patch`` the
reference model and the testbench. ``make eco-src`` copies the released
sources into ``build/vlane_eco/src`` and applies both without fuzz.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``vl_csr.sv``
     - ID gets the revision byte (bits 15:8 = 1). Each counter adds the
       inverse of the AND of its bits, so it adds one below 0xFFFFFFFF and
       nothing at it. The write and the increment keep their priority and
       their enable.
   * - ``vl_select.sv``, ``vl_rstack.sv``
     - ``credit_bound``, ``credit_flags`` and ``depth_bound`` are disabled
       while the reset is 1 or unknown (``rst !== 1'b0``)
   * - model, ``vlane_tb_tests.svh``
     - ID with the revision, saturating counters, and the test
       ``saturation``
   * - ``vlane_tb.sv``
     - the latency probe of the load's address beat samples at the falling
       edge (see Tests)
   * - ``vlane_xprop_tb.sv``
     - the four-state run fails unless ID reads 0x564C0104

The counter keeps its enable, so synthesis maps the saturation into the data
input of each counter bit and adds no clock gate.

How the changed cones were found
================================

The patched copy is synthesized with the release settings
(``1_synth.v``, 78,480 cells against release 1.0's 80,237). Synthesis is a
global optimization, so the two netlists differ in gates far from the change,
and a structural comparison of the two would name most of the design. The
changed registers were found by equivalence instead: release 1.0's netlist
against the patched one, with registers paired by name and a search that
sweeps every compare point once (``make eco-step-changed``). It found 257
compare points that differ, the data inputs of the 256 counter bits and of
``u_csr.ack_rdata[8]``, the read data's bit 8, which carries the revision
bit, and proved the other 38,828 equal, with no point left undecided.

``scripts/eco_cones.py`` then takes the fan-in cone of each changed register
from the patched netlist, back to register, macro and clock gate outputs and
input ports. The cones hold 1,575 cells and 1,575 inner nets, and reach 331
leaves (330 register outputs and the port ``iss_valid``), which keep their
names in the routed layout.

The layout change
=================

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``9_1_cones``
     - ``flow/eco_cones.tcl``
     - disconnects the changed registers' D pins, adds the cone cells and a
       buffer on each leaf, removes the cells left without a load back to
       the registers, removes the fill, spreads the new cells with every
       start cell fixed, legalizes them, places the spare field, and checks
       that no start cell moved
   * - ``9_2_route``
     - ``flow/eco_route.tcl``
     - routes the nets of every new or rewired pin again, the rest of the
       wiring kept
   * - ``9_2_route_rc``
     - ``scripts/extract.tcl``
     - sign-off's extractor and rules on the routed DEF
   * - ``9_3_repair``
     - ``flow/eco_repair.tcl``
     - repairs slew, load, setup to 10 ps and hold on the extraction, with
       the start cells kept as they are, and routes the repaired nets
   * - ``8_final``
     - ``flow/eco_finish.tcl``
     - fill and supply connections
   * - ``final.spef``, report, GDS
     - as in release 1.0
     - extraction, final timing report and GDS merge

Two attempts came first. With the new cells only legalized, 1,168 of them
moved more than 12 rows and sat in a few 10 um squares beside the counters;
global routing left an overflow of 779 and detailed routing still had 3,700
violations after 30 minutes, so that run was stopped. Spreading them with the
global placer, with every start cell fixed, put them where the removed cells
had been, and the changed nets routed with no violation in two minutes. The
second layout met that, but read -80.3 ps at SS before repair, because the
new cones hung directly on the leaves of the start layout: the byte strobes'
nets each took about 60 new loads and slowed the thread-enable paths that
already ran from them. A buffer on each leaf keeps the leaf's start paths
to one more load. The third layout read -33.6 ps before repair, on the new
counter write decode alone, and the repair to 0 ps left +2.9 ps on a new
counter carry path, so the repair margin was set to the release's 10 ps.

.. list-table:: Patch size
   :header-rows: 1

   * - figure
     - value
   * - registers with a new cone
     - 257
   * - cells added
     - 2,834: 1,575 cone cells, 331 leaf buffers, 864 spare and tie cells,
       64 repair buffers
   * - cells removed
     - 1,429: 1,400 synthesized gates and 29 repair buffers of the old cones
   * - cells resized
     - 0
   * - cells of the start layout moved
     - 0
   * - nets routed by the ECO stages
     - 2,382 in ``9_2_route``, 169 in ``9_3_repair``
   * - nets rerouted, sign-off's count
     - 4,149
   * - router violations
     - 0
   * - run time of the ECO stages
     - about 18 minutes on 8 threads, synthesis and both extractions included

Sign-off counts 4,149 rerouted nets against the 2,551 that the ECO stages
routed, since it also counts nets whose wires the detailed router moved to
make room for the new ones.

Targets
=======

The ECO's own goals in ``signoff/vlane_eco.toml`` come from the patch's size:

.. list-table::
   :header-rows: 1

   * - goal
     - bound
     - reason
   * - ``cells_moved``, ``cells_resized``
     - 0
     - no cell of the start layout may move or change
   * - ``cells_added``
     - 2,960
     - the cones and leaf buffers (1,906), the spare field (864) and 10% of
       the cones for repair (190)
   * - ``cells_removed``
     - 1,429
     - exactly the cells of the old cones that nothing else reads
   * - ``nets_rerouted``
     - 5,102
     - twice the 2,551 nets that the ECO stages route, for the router's own
       moves around them

The frozen table keeps ports, pins, pin order, outline, clock tree and
placement. It excepts the 108 spare flip-flops, which the clock tree check
counts as added flops but which stay unclocked until a fix uses them, and by
name the 1,429 removed cells, which ``scripts/eco_except.py`` writes into
the configuration from the ECO stage's list (``make
eco-step-frozen-except``).

Sign-off
========

The record run ended::

    SIGNOFF PASS vlane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the ECO's 19 recorded figures to ``runs/signoff.csv`` under the
name ``vlane_eco``. The frozen check passed, with the two exceptions that the
configuration lists::

    PASS  frozen       7 of 7 items passed, 722 s
            note: clock_tree: frozen.except allows 108 changes
            note: placement: frozen.except allows 1429 changes
    PASS  goals        10 of 10 items passed, 0 s

Its figures: 2,834 cells added, 1,429 removed, 0 resized, 0 moved and 4,149
nets rerouted, each within its goal. The design, bench, coverage, mutants,
gate simulation, equivalence and RTL checks ran on the patched copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 16 of 16, 12 runs, ``+test=saturation`` among them
   * - coverage
     - 100% of lines, 99.18% of branches (the three branches of release 1.0,
       proved unreachable in the record Bench closure)
   * - mutants
     - 28 of 30 caught, 20 of 20 in control logic; the two survivors are
       release 1.0's, proved equivalent in the record Bench closure
   * - gatesim
     - 24 of 24
   * - equiv
     - the final netlist equal to the patched netlist, 6 of 6
   * - rtl
     - the final netlist equal to the patched RTL, 6 of 6

Every other check passed as for release 1.0: lock, size, structure,
placement, grid, crossings, electrical, parasitics, slack (36 of 36), corners,
LVS, macros, routing, exceptions, clocks, constrained, SDC, power, DRC and IR.

Timing before and after
=======================

.. list-table:: Sign-off slack (ps), release 1.0 (runs, Release 1.0) and the ECO's record run
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, ``func``, SS
     - +13.1
     - +11.7
   * - setup, ``func``, TT and FF
     - +101.8, +149.2
     - +101.8, +149.0
   * - setup, ``shift``, SS
     - +2.6 ns
     - +2.61 ns
   * - hold, ``func`` and ``shift``, FF
     - +9.4
     - +9.4
   * - port skew
     - 17.5
     - 17.4
   * - static drop, worst of VDD and VSS
     - 1.20%
     - 1.20% (8.4 mV)
   * - power at the sign-off workload
     - 165.4 mW
     - 165.4 mW
   * - wire length
     - 733,489 um
     - 737,140 um

The worst setup path is release 1.0's, ``scan_en`` into the enables of bank 1's
first macro, 1.4 ps thinner than in release 1.0, and the worst hold path is
also one of release 1.0's. The thinnest new path, a counter's write decode,
has 16.1 ps::

    setup, func, SS (ps)
    +11.7  scan_en                          u_vrf.g_bank[1].u_bank.g_macro[0].u_sram.u_macro
    +12.5  mem_r_thread[3]                  u_mem.return_tag[7]$_DFFE_PP_
    +14.0  g_pipe[0].u_pipe.addend[29]      g_pipe[0].u_pipe.u_fma.u_f2.addend_sticky
    +16.1  u_csr.op_word[2]                 u_csr.counter[182]
    hold, func, FF (ps)
    +9.4   u_vrf.g_bank[7].u_bank.operand[64]  u_vrf.g_bank[7].u_bank.operand[66]

The flow's own final report on the same extraction reads +10.1 ps at SS and
+9.4 ps at FF. The ECO's cones read -33.6 ps at SS before the repair stage,
all on the new write decode of the counters, and 155 slew or load misses on
the new nets.

Spare cells
===========

.. image:: eco_1_1_spares.png
   :width: 640

The picture is the ECO's final layout drawn by ``make eco-step-spare-picture``:
the 54 clusters of the spare field ringed, the cells that the ECO added in
their own colour and release 1.0's cells grey. The field holds 810 spares and
54 tie cells in a 9 x 6 grid, each cluster with two NAND2, two NOR2, two
inverters, a buffer, AOI21, OAI21, AOI22, OAI22, XOR2, an AO22 as the mux and
two scan flip-flops, all inputs on the cluster's tie-low net and all outputs
open, dont_touch. ``make eco-step-check-spares`` finds every spare in the final
layout with its inputs tied and its outputs free, the counts and the spread
of the specification, and fails on a bad field (``check-spares-bad``).

Tests
=====

The patched bench runs every test of release 1.0 and the new run
``+test=saturation``. It reads ID, loads each of the eight counters just below
0xFFFFFFFF over AXI4-Lite and counts it past the top with stimulus for its
own event, checks that a saturated counter stays at 0xFFFFFFFF, writes a
saturated counter with byte strobes, loads each counter one below every value
with a single zero bit and counts past it, and writes all ones in cycles in
which the counter counts. On release 1.0's RTL the run fails with 69 errors,
and ``+test=axi`` fails on the ID.

Checks of release 1.0 that changed: every ID read now expects 0x564C0104,
the model's counters saturate (no release 1.0 test reached the top; the
highest value written is 0x70000006), and the latency probe of the load's
address beat samples at the falling edge instead of a quarter period after
the rising one. That delay ran as zero in the simulator's four-state runs,
so the committed bench read 11 cycles there and failed ``+test=latency`` on
release 1.0's RTL as well. The check still asks for exactly 10 cycles.

In the simulator, in four states, all 12 runs print ``BENCH PASS`` and exit 0
on the patched RTL, so release 1.0's open item of exit code 1 is closed.

Mutants: sign-off's draw put none on the counter or ID lines, so 40 mutants
of those lines were run by hand against ``+test=saturation``; 39 were caught.
The one that survives lets a write and a saturating increment of the same
cycle both act. It differs from the RTL by one count in the write's own
cycle, which the ports cannot show, since the interface leaves the AXI
latency open. So the half of the rule that says the increment is lost is not
checked exactly. CNT_BUSY has no write-while-counting case, since no stimulus
makes it count in every cycle.

Not checked
===========

- Sign-off's mutant draw put no mutant on the changed counter and ID lines,
  so those lines were mutated by hand (Tests); one mutant there survives.
- CNT_BUSY has no case of a write in a cycle in which it counts.
- The spares are not simulated and not timed: their inputs are tied and their
  outputs open, and the spare flops have no clock, which the flow's final
  report counts apart (``spare_unclocked_pins 108``). The spare check covers
  their connections, counts and spread, not their use in a fix.
- The ECO's bench runs in ``make signoff-eco`` only. CI runs release 1.0's
  checks as before; it already takes about 49 minutes, over the 30 minutes it
  aims at, most of it in the flow's clock-tree stage.
- The record run took release 1.0's layout from the build of the release 1.0
  run, since none of its inputs had changed; the release 1.1 run rebuilds it
  from a clean checkout.
- Release 1.0's ``make signoff`` was not run again. Of what it reads, the
  Makefile (the ECO's include, the name of the sign-off configuration and
  the scan benches as variables with release 1.0's values), the floorplan
  check and the scan trace changed; the two scripts leave out cells named
  ``spare_*``, of which release 1.0 has none. Its floorplan and scan checks
  were run again on release 1.0's layout and passed, each failing on its bad
  case. Its configuration, limits, RTL, bench, constraints, flow and record
  rows are unchanged.

- The record run's own steps passed 21 of 22. ``check-scan`` failed there,
  because the scan trace counted the 108 spare flops as flops on no chain::

      FAIL: 108 of 18112 scan flops are on no chain

  Commit ae412cb leaves cells of the spare field out of the trace, as the
  floorplan check does, and runs the ECO's netlist simulations on its
  patched benches. On the same layout the scan check then passed (8 chains
  shifted) and failed on its bad case, and the four-state run read ID
  0x564C0104 and passed. The release 1.1 run makes all of them again.

Own steps
=========

The record run's other own steps on the ECO's layout, in order:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``check-flow``, ``check-floorplan``, ``check-vt``, each with its bad case
     - passed; setup +10.1 ps at SS, hold +9.4 ps at FF, 0 router
       violations, 0 unrouted nets, no line of ``check_setup`` but the spare
       flops' clock pins; SLVT on 2.8% of 93,219 standard cells
   * - ``stage-slack``, ``clock-report``, ``clock-report-bad``
     - passed; clock-path transition 60.9, 55.2 and 54.6 ps at SS, TT and FF,
       mean insertion of ``clk`` 262.5 ps at SS, as in release 1.0
   * - ``check-xprop``, ``check-xprop-bad``, ``check-scan-bad``
     - passed
   * - ``check-views``, ``check-views-bad``
     - passed
   * - ``handoff``, ``check-handoff``, ``check-handoff-bad``
     - passed; every mode and corner of the hand-off constraints equal to
       the committed ones, 0.000 ps port difference, manifest of 60 files
   * - ``check-spares``, ``check-spares-bad``
     - passed; 54 clusters, 810 spares and 54 tie cells, every input tied
       and every output open
   * - ``compare-abstract``, ``compare-abstract-bad``
     - passed; 684 pins, 722 pin shapes and 2,923 obstructions equal to
       release 1.0's abstract, and the two LEF files byte for byte equal

The record run took 1 h 17 min on 8 threads: the final report and picture of
the ECO's layout 3 minutes, sign-off 49 minutes and the own steps 27 minutes.
