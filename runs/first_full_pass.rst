===============
First full pass
===============

The full-size lane was taken through scan insertion, placement, the clock
trees, routing, the ECO stage, fill and the GDS merge, and each finished
layout was judged by a whole sign-off run (``signoff run
signoff/vlane.toml``: both modes, SS, TT and FF). Four such runs were made.
Full pass 1 used the routing-closure grid of the previous route; the later
passes follow the fixes below. Full passes 3 and 4 were made by ``make
signoff`` from a clean build folder, full pass 4 from commit 32dcf37.
Between them, flow runs that stopped at routing or were judged only for
static drop are listed in the table of runs.

.. list-table::
   :header-rows: 1

   * - figure
     - full pass 1
     - full pass 2
     - full pass 3
     - full pass 4
   * - flow's setup WNS, TNS at SS after routing (ps)
     - −23.1, −23.1
     - +4.3, 0
     - +5.8, 0 (after the ECO stage; −9.1 before it)
     - +3.3, 0 (after the ECO stage; −3.8 before it)
   * - sign-off setup slack, ``func`` at SS (ps)
     - −5.0 (1 of 56,490 endpoints)
     - +16.5
     - +10.6
     - +14.1
   * - sign-off hold slack, worst corner (ps)
     - +5.3 (FF)
     - +4.6 (FF)
     - +8.0 (FF)
     - +6.4 (worst of all modes and corners)
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - sign-off DRC and LVS
     - pass
     - pass
     - pass
     - pass
   * - static drop VDD, VSS
     - 6.10%, 5.95%
     - 2.57%, 3.31%
     - 1.20% (worst net)
     - 1.20% (worst net, 8.4 mV)
   * - power at the workload (mW)
     - 165.9
     - 163.9
     - 164.2
     - 164.8
   * - placed cells, cell area (um2)
     - 93,194, 14,517
     - 93,701, 14,469
     - 95,084, 14,592
     - 95,633, 14,646
   * - verdict
     - FAIL: structure, crossings, slack, ir, record
     - FAIL: ir
     - FAIL: electrical (4 pins at 0.333 ns against 0.32), clocks (port skew 55.8 ps against 33.9)
     - PASS (28 checks; record written, not compared)

Findings and fixes
==================

Full pass 1 failed five checks.

- ``structure``: bits 31 to 25 of ``iss_data`` reach no cell. They are the
  reserved field of the issue word, and the configuration now lists them as
  unread inputs with that reason.
- ``crossings``: 411 paths between ``axi_clk`` and ``clk`` were read as
  unlisted crossings. The two clocks keep a fixed phase (``axi_clk`` is
  ``clk`` divided by two in the cluster), so the configuration declares them
  related, and the paths stay timed at one core period.
- ``slack``: one endpoint missed setup by 5.0 ps at SS, from
  ``g_pipe[0].u_pipe.select_b[23]`` into ``g_pipe[0].u_pipe.alu_b[12]``. The
  flow read the same path at −23.1 ps. It passed in the next layouts without
  a change aimed at it.
- ``ir``: 6.1% of static drop on VDD at the macros of banks 4 and 6, and 5.95%
  on VSS. The macros draw their current only through the via stacks of the
  macro band, where the M6 straps are left out for routing. Those stacks stood
  on a third of the M5 straps (the others held no unreserved M7 track) and had
  one cut a layer over the macros. Sign-off's power counts each macro at its
  Liberty power plus the specification's 1.2 mW (0.5 mW for the stack macro),
  about 6 to 8 mW a macro at the workload, so each macro draws about 9 mA.
- ``record``: no ``runs/signoff.csv`` existed yet.

The grid of full pass 1 came from route 2, which took the M6 straps out of
the macro band and reached 0 router violations, but missed setup by 19.6 ps
on paths from ``scan_en`` to clock gates' SE pins, which sign-off times in
``func``. The gates sit about 85 ps early on the clock tree, and repair had
sized 54 of the 72 to the DC kind, whose SE setup is about 90 ps against 50
for the plain cells. The clock gates now take ``scan_en`` from the
macro-enable branch, the DC kind is barred from repair, and the bank write
gates are ``ICGx5``. A hand-built branch (exp1), a star of repeater chains
from a root beside the port kept from repair, was tried first and dropped:
its chains of 30 ps stages reached the far clock gates later than repair's
own buffering, and the clock tree stage read −73.1 ps. The plain gates on the
old grid (exp2) then stopped detailed routing at 184 violations, all at bank
3's pin strip.

For full pass 2 the M5 straps were placed at a pitch of 14 times three M7
tracks, each 24 nm short of an unreserved M7 track, so that every strap takes
a stack, and every band stack got two cuts a layer. The first layout with
this grid (flow run exp3) stopped at 4 router violations, all M6 shorts at
the pin strip of bank 3's lower macro, where the new stacks' M6 pads took
the tracks on which the pins' wires leave. With no stack within 1 um of a
macro's pin strip, the next layout routed clean.

Full pass 2 passed every check but ``ir``: 2.57% on VDD at the stack macro
and 3.31% on VSS at bank 7's upper macro, the one at the east edge, whose
nearest VSS strap on M9 lies 1 um west of it. For full pass 3 each macro
carries three more M5 straps between each pair of the core's, on the same
class of M7 track and joined to its M4 pins; the band stacks then number
3,503, from 1,797. A first version of these straps measured the core's straps
from the new ones and shorted VDD to VSS at the joint between the macros of
a column (flow run exp6, 15 router violations); a second left stack pads at
the east end of the M8 straps shorter than the M8 minimum step (exp7, 52
violations on VDD, though its drop-only sign-off run read 1.21%). Both were
mended in the grid script before full pass 3.
A layout with one more strap a macro (exp5) was not judged: its drop-only
run stopped in the netlist reader on the enable-branch driver, which was
named like its net and is now ``scan_en_branch_N``.

Full pass 3 passed ``ir`` at 1.20% and failed two other checks.

- ``electrical``: four inputs of one net read 0.333 ns of slew against the
  0.32 ns limit at SS. The flow read them at 0.36 ns after routing, and the
  ECO stage, which then repaired timing only, left them. It now counts slew
  and load misses, runs a round when there are any, and repairs them 10%
  inside their limits; on that layout the round left none.
- ``clocks``: 858 of the 17,849 registers on port paths lay more than 5% of
  the period (33.9 ps) from the flops' mean clock arrival, the worst
  ``g_pipe[2].u_pipe.valid[7]`` 55.8 ps late at SS. Every flop counts,
  because ``scan_en`` reaches each one. Its leaf buffer hung at the end of a
  branch that crossed the macro band from x = 65 to 155 um. The tree had been
  built to a 30 ps skew target, and the spread after the tree was 247 to 300
  ps. Rebuilt from the same placement, a 10 ps target gave 256 to 285 ps;
  clustering the sinks gave 249 to 282, balancing levels changed nothing, and
  all three together gave 289 to 329. The tree is now built to 10 ps.

The ECO stage
=============

The ECO stage repairs on the routed database's own extraction where setup
or hold misses, and reroutes only the nets of changed cells. In full pass 2
it had nothing to do. It was exercised once with a setup margin of 10 ps on a
copy of that layout: 1,739 cells changed or added (1,485 of them hold buffers
to the flow's 6 ps hold margin), 3,395 nets routed again in 31 s with no
violation left, setup +4.3 to +12.5 ps and hold at FF +5.0 to +8.5 ps. In
flow run exp7 it mended a routed miss of −2.0 ps to +7.9 ps, and in full
pass 4 one of −3.8 ps and 9 slew misses to +3.3 ps and none.

Own checks on the final layout
==============================

``make signoff`` ran the project's own checks on full pass 4 after the
sign-off run, and all 13 steps passed. The floorplan check passed every
item, with 69.4% placed utilization, the 1,116 reserved M7 tracks obstructed
and free of block metal, and 8 chains holding all 18,004 scan flops; its bad
case failed 26 items. SLVT was 3.0% of 95,521 standard cells (35.0% on the
bad case, which failed). The scan shift simulation passed through the
routed netlist's 8 chains (2,549 and 2,550 flops on chains 0 to 6, 155 on
chain 7) and failed on swapped chains. The four-state check found the 10
control outputs known in all 64 cycles after the resets, and failed on a
register without reset. The views check passed and failed on swapped
corners and a dropped port.

First figures of the stage and clone-group report (setup slack at SS, ps):

.. list-table::
   :header-rows: 1

   * - item
     - registers
     - worst
     - pipe 0
     - pipe 1
     - pipe 2
     - pipe 3
   * - F1
     - 808
     - 58.3
     - 71.6
     - 58.3
     - 61.8
     - 67.6
   * - F2
     - 740
     - 16.9
     - 20.6
     - 45.9
     - 16.9
     - 34.3
   * - F3
     - 856
     - 46.0
     - 46.0
     - 56.0
     - 46.6
     - 58.7
   * - F4
     - 396
     - 9.0
     - 9.0
     - 41.6
     - 54.1
     - 56.0
   * - F5
     - 168
     - 55.2
     - 73.4
     - 55.2
     - 69.7
     - 79.5
   * - F6
     - 128
     - 63.1
     - 63.1
     - 69.1
     - 82.4
     - 67.6
   * - crossbar select
     - 384
     - 7.3
     - 7.3
     - 66.1
     - 23.8
     - 26.9
   * - write decision
     - 4
     - 196.4
     -
     -
     -
     -
   * - write target
     - 128
     - 333.8
     -
     -
     -
     -
   * - warp field
     - 32
     - 32.5
     -
     -
     -
     -
   * - active mask
     - 256
     - 11.0
     -
     -
     -
     -
   * - broadcast
     - 284
     - 79.4
     -
     -
     -
     -
   * - group register
     - 161
     - 134.6
     -
     -
     -
     -

The clone map is the one of the trial placement record. Clock insertion
delay from the clock report, midway between early and late arrival (ps):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - sinks
     - min
     - mean
     - max
     - spread
   * - ``clk``, SS
     - 17,849 flops
     - 242.8
     - 251.7
     - 275.9
     - 33.1
   * - ``clk``, SS
     - 34 macro clock pins
     - 232.4
     - 257.3
     - 267.8
     - 35.4
   * - ``clk``, FF
     - 17,849 flops
     - 145.9
     - 156.0
     - 172.1
     - 26.2
   * - ``clk``, FF
     - 34 macro clock pins
     - 147.8
     - 158.8
     - 171.4
     - 23.6
   * - ``axi_clk``, SS
     - 155 flops
     - 244.0
     - 244.9
     - 245.5
     - 1.5
   * - ``axi_clk``, FF
     - 155 flops
     - 142.1
     - 143.3
     - 144.0
     - 1.9

Sign-off read a port skew of 23.6 ps (limit 33.9) and a clock skew of 31.1
ps in the same run.

Not run or not judged
=====================

- The clock report measures insertion and skew at SS and FF, the flow's two
  corners, not at TT, which only sign-off times. The constraints set no
  transition limit on clock paths, so the report has none to check; sign-off
  holds clock-pin slew to 60 ps at TT.
- Every static-drop figure rests on the macros' power, which is the fake
  register files' Liberty power plus the specification's figures, an
  estimate.
- The flow's timing of the ``shift`` mode rests on sign-off alone.
