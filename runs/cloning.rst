========================
Cloning before and after
========================

Five groups of the lane's broadcast and write-back registers were cloned from
placed timing in the trial placement, because each drove loads across the
macro field from one place. This record builds the RTL with those clones
merged back through the same flow to a routed, extracted layout, and compares
it with the release layout. Every slack here is setup slack at SS (0.63 V,
100 C) with 5% OCV, 20 ps of uncertainty and propagated clocks, on the
finished layout's SPEF from sign-off's extractor and rules
(``final.spef``), as ``scripts/stage_slack.tcl`` reads it.

Clone map
=========

.. list-table::
   :header-rows: 1
   :widths: 12 26 31 31

   * - group
     - reason
     - registers without the clones
     - registers with the clones
   * - crossbar select
     - one 5-bit thread index drove about 500 select inputs of the crossbar
     - ``thread`` of cycles 1 to 3 in each pipe, binary (60)
     - one-hot ``select_a``, ``select_b`` and ``select_c`` in each pipe (384)
   * - write decision
     - one register fed the write controls of all 16 macros
     - ``u_wb.slot[9]`` and ``u_wb.op[9]`` (7)
     - ``u_wb.write_slot``, one per slice (4)
   * - write target
     - the thread index went to 32 comparators across the die
     - ``thread[8]`` and ``valid[8]`` of each pipe (24)
     - one-hot ``u_wb.write_target``, 32 for each pipe (128)
   * - warp field
     - decode and fan-out of the per-warp selects
     - ``u_issue.hold_warp`` (3)
     - one-hot ``u_issue.hold_warp_copy``, 4 x 8 (32)
   * - active mask
     - AND of two distant registers in front of the per-warp precompute
     - ``u_csr.ten`` and ``u_rstack.top_mask`` (512)
     - ``u_select.g_warp[*].mask``, loaded from their next-state values (256)

Without the clones, each group is the register that its clones copy or
decode, as the RTL had it before the trial placement. The warp field is the
exception. That RTL already carried three binary copies of ``hold_warp``, and
here every per-warp select reads ``hold_warp`` itself. The reset tree's copies
in ``vl_reset`` and the per-slice broadcast registers ``cl_*`` are not in the
clone map and are the same in both designs. The broadcast registers and the
group register ``grp_*`` are reported beside the groups for reference.

The design without the clones
=============================

``runs/cloning/unclone.patch`` merges the groups in eight files of ``rtl/``.
In ``vl_csr`` and ``vl_rstack`` it only exports the thread-enable and
stack-top registers in place of their next-state values, because the active
mask is their AND again. ``make unclone-rtl`` copies the sources that
``design.json`` lists to ``build/unclone/rtl`` and applies the patch without
fuzz, so that a change to the released sources near a clone stops the build.
``make unclone`` runs every stage to the finished layout in ``build/unclone``.
``make cloning-report`` reports that layout and the one with the clones
(``CLONED``, ``build/vlane`` by default), and writes the tables of the next
section into ``runs/cloning/tables.rst``. It fails when the clone groups of
one layout are found in both forms, and ``make cloning-report-bad`` shows that
it does. The released RTL is never patched.

The patched RTL must behave exactly as the released one at the ports, cycle
for cycle. ``make unclone-bench`` ran the testbench on it through sign-off's
bench check, from a copy of the sign-off configuration that names the patched
sources. With the testbench of commit 6e85c00, which probes the latency of
every register-writing operation, all 15 items passed with the released RTL's
figures (8 cycles for a full instruction, write-back latency 10 at minimum and
maximum). A lockstep
simulation of the released and the patched RTL side by side, under random
stimulus at every functional input with resets, compared every output in every cycle
over 200,000 cycles for each of three seeds and found no difference. With one
crossbar select and one write target taken from the wrong cycle in the
patched copy, it reported differences within 1,000 cycles. That harness was
run outside the repository and is not kept.

Layouts
=======

.. list-table::
   :header-rows: 1
   :widths: 22 28 32 18

   * - layout
     - RTL
     - flow
     - build
   * - without the clones
     - the released RTL with the patch
     - commit 4c895f1, four threads
     - ``build/unclone``
   * - with the clones
     - the released RTL
     - commit 4c895f1, eight threads; the closure sign-off run, whose layout
       is the release layout
     - the closure run's build

The flow of both is that of the closure (clock-path limit, gate moves, scan
chains stitched by leaf, ECO setup margin of 10 ps). The layout without the
clones was built with four threads beside the sign-off run, the release
layout with eight, which also places the same netlist differently.

.. list-table:: Flow figures (ps, um2)
   :header-rows: 1

   * - figure
     - without the clones
     - with the clones
   * - registers, synthesized cells
     - 17,200, 79,707
     - 18,004, 80,237
   * - setup WNS, TNS after the clock tree, before repair
     - −117.5, −14,387
     - −49.9, −11,485
   * - setup WNS after the clock tree and its repair
     - +2.0
     - +0.3
   * - setup WNS on the routed layout, before the ECO stage
     - +7.5
     - +6.6
   * - cells changed by the ECO stage
     - 876
     - 770
   * - setup WNS, TNS of the finished layout
     - +11.0, 0
     - +10.7, 0
   * - worst hold at FF
     - +9.4
     - +9.4
   * - placed cells, cell area
     - 92,589, 14,206
     - 91,980, 14,383

Slack, fan-out and worst paths
==============================

The slack table gives each FMA stage's worst path into the data inputs of its
registers, and each group's worst path out of its registers. A group's loads
are counted on its registers' output nets (scan inputs left out), and again as
the logic reached through buffers and inverters. The path rows give the
start, the three slowest cells and the end of each worst path, with the time
of arrival, the cell delay and the fan-out of the cell's output.

.. include:: cloning/tables.rst

What cloning bought
===================

.. list-table:: Worst slack by layout (ps)
   :header-rows: 1

   * - item
     - without the clones
     - with the clones
   * - F1 / F2 / F3
     - 46.1 / 30.0 / 33.9
     - 46.1 / 13.5 / 37.7
   * - F4 / F5 / F6
     - 42.2 / 63.6 / 60.3
     - 48.1 / 52.0 / 69.6
   * - crossbar select
     - 48.3
     - 37.2
   * - write decision
     - 72.0
     - 205.9
   * - write target
     - 67.0
     - 341.1
   * - warp field
     - 27.4
     - 31.1
   * - active mask
     - 19.5
     - 17.1
   * - broadcast
     - 23.4
     - 79.0
   * - group register
     - 212.3
     - 127.7

The FMA stages are the same logic in both layouts, yet a stage's worst slack
moves by up to 17 ps between them (F2 30.0 against 13.5 ps), so a difference
in a group's slack smaller than that says nothing about cloning.

The write decision and write target gained 130 and 270 ps from their clones.
Without the clones, the write decision is an AND of ``slot[9]`` and
``op[9]`` whose output reaches all 128 pipe write selects, and the thread
index of cycle 8 feeds 32 comparators. With them, each path is a register,
one gate and the OR tree into the write controls. Both groups met with more
than 65 ps without the clones as well.

The three groups near the limit show no gain beyond the spread. The warp field
reads 27.4 ps without its clones and 31.1 ps with them, the active mask 19.5
against 17.1 ps. The crossbar select is better without its clones (48.3 ps
against 37.2 ps). Cloning spread the loads over more registers but did not
cut them: the one-hot crossbar selects reach 14,410 loads in all, against 580
for the binary thread indices, whose select is decoded inside the multiplexer
tree. The broadcast registers ``cl_*``, the same in both designs, read 23.4 ps
without the clones and 79.0 ps with them.

What the clones bought on the routed layout is less repair. Right after the
clock tree, before repair, the layout without the clones stood at −117.5 ps
and −14.4 ns of TNS, the one with them at −49.9 ps and −11.5 ns. Repair and
the ECO stage then brought both to the same finished slack (+11.0 against
+10.7 ps). The clones cost 804 registers and 530 synthesized cells, and the
finished layout with them has 177 um2 more cell area (1.2%). The trial
placement measured its gains at placement, before repair, where the crossbar
select went from −20 to +39 ps.

Not run or not judged
=====================

- Sign-off was not run on the layout without the clones. Its figures are the
  flow's own timing on the same extraction that sign-off uses.
- Each design was laid out once, and with a different thread count, so the
  spread between layouts is judged from the FMA stages alone. Several
  placements of each would be needed to resolve differences of 20 ps in a
  group.
- Hold and the fast corner were not compared by group.
- The loads are followed through buffers and inverters only. Where a group
  broadcasts after a gate, as the write decision does without its clones,
  the loads of that gate are not counted.
- ``make cloning-report CLONED=LAYOUT`` renews the generated tables
  (``runs/cloning/tables.rst``); the flow figures and the table of worst
  slack above are typed from those reports and the stage summaries.
