=============================================
Trial placement: long paths at the slow corner
=============================================

Placement at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates,
5% OCV, 10% on the macros and 20 ps of setup uncertainty, ideal clocks. The
outline is the specification's 214.272 x 134.730 um die. The first placement
of the full RTL reached a worst slack of −101.8 ps over 869 endpoints; the
requirement for the trial netlist was −34 ps (5% of the period) or better.

Causes and fixes
================

scan_en into the macros' read and write enables (−102 ps). Synthesis shared
the scan_en buffers across banks and hung the macro enables at the leaves of
the five-level scan_en tree. The placement stage now gives every gate within
three gates of a macro enable a branch of its own, driven from the port, and
opens the tree's trunk to repair. These paths went to +16 to +27 ps.

Per-warp first group (−75 ps). The per-warp precompute of the selector counted
32 threads in five full-adder levels behind an AND of two distant registers
(thread enables in ``vl_csr``, stack top in ``vl_rstack``). It now uses the
saturating pair count that the selector already has, on a copy of the active
mask beside it that loads the next-state values of both, so no cycle moves.

Crossbar select into the pipe operand registers (−20 ps before repair). One
5-bit thread index drove about 500 select inputs. Each pipe now registers
one-hot selects for A, B and C a cycle early, and the crossbar is an AND-OR.

FMA F2 (+4 ps against +89 ps in F3). The shift-by-64 level of the alignment
and the far-addend fill moved from F2 to F3; no stage was added.

.. list-table:: FMA stage slack after repair (ps)
   :header-rows: 1

   * - stage
     - F1
     - F2
     - F3
     - F4
     - F5
     - F6
   * - before
     - 61
     - 4
     - 89
     - 51
     - 71
     - 87
   * - after
     - 63
     - 14
     - 42
     - 57
     - 61
     - 68

The load-return buffer enabled its whole array on ``mem_r_valid`` (−40 ps
before repair); only a handshake now moves its count.

Clone map
=========

Worst slack of each group's start registers, before and after cloning, on the
same flow (placement run 11 against run 0).

.. list-table::
   :header-rows: 1

   * - group
     - reason
     - registers
     - slack before repair (ps)
     - slack after repair (ps)
   * - crossbar select, ``u_pipe.thread`` to one-hot ``select_a/b/c``
     - select fan-out into the operand registers
     - 60 to 384
     - −20.0 to +38.7
     - +20.0 to +71.5
   * - write decision, ``u_wb.slot[9]`` and ``op[9]`` to ``u_wb.write_slot``, one per slice
     - one register fed the write controls of all 16 macros
     - 7 to 4
     - +51.5 to +261.6
     - +108.7 to +263.7
   * - write target, pipe ``thread[8]`` to one-hot ``u_wb.write_target``
     - thread index sent to 32 comparators across the die
     - 24 to 128
     - +52.9 to +403.9
     - +108.7 to +404.9
   * - warp field, ``u_issue.hold_warp_copy``, 3 x 3 bits to 4 x 8 one-hot
     - decode and fan-out of the per-warp selects
     - 9 to 32
     - −22.1 to −31.2
     - +18.4 to +35.9
   * - active mask, ``ten`` and ``top_mask`` to ``u_select.g_warp[*].mask``
     - AND of two distant registers in front of the precompute
     - 512 to 256
     - −57.9 to −12.5
     - +0.5 to +15.7

The group register ``grp_*`` and the per-slice broadcast registers ``cl_*``
had 230 ps or more of slack and were not cloned further. The slack of each
group on the routed database is in the routing record.

Result
======

Placement run 11 (commit 8061cd6's RTL and flow): worst slack +13.8 ps, no
failing endpoint, 87,055 cells, 67% utilization, SLVT on 2.6% of the cells,
worst hold +8.3 ps at SS with ideal clocks. The bench passed after every RTL
change, and the placed netlist was proved equal to the RTL. The fast corner
was not timed at placement.

Left open: the selector's successor-group decision (``rest_fits``) is −31 ps
before repair and +18 ps after.
