===========
Release 1.0
===========

The release run is ``make signoff THREADS=8`` from a clean checkout of the
release commit 21cb5b2 into an empty build folder, without ``--record``, so
that sign-off's record check compared the release layout with the committed
``runs/signoff.csv`` of the closure sign-off run (record Closure, section
Sign-off). The same ``make signoff`` then ran the project's own steps on the
same build, ``make handoff`` among them. Nothing was changed in the checkout
during the run. It took 1 h 45 min on 8 threads: the flow to GDS 29 minutes,
sign-off 46 minutes and the own steps 28 minutes.

Verdict
=======

::

    SIGNOFF PASS vlane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 18 passed, 0 failed

The lock check, not applicable in the closure run, passed here (2 of 2),
and the record check found each of the 19 recorded figures equal to
``runs/signoff.csv``. The flow reproduced the closure run: the same flow
WNS (+10.7 ps), the same placed cells (91,980), the same sign-off figures to
the last digit given, and a README picture and unit picture byte for byte
equal to the committed ones when drawn again from this build.

Sign-off checks
===============

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 91 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  crossings    2 of 2 items passed, 463 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  lvs          7 of 7 items passed, 785 s
    PASS  rtl          6 of 6 items passed, 817 s
    PASS  electrical   13 of 13 items passed, 822 s
    PASS  parasitics   3 of 3 items passed, 831 s
    PASS  slack        36 of 36 items passed, 843 s
    PASS  corners      11 of 11 items passed, 843 s
    PASS  coverage     3 of 3 items passed, 974 s
    PASS  bench        15 of 15 items passed, 1094 s
    PASS  power        4 of 4 items passed, 1902 s
    PASS  macros       11 of 11 items passed, 1940 s
    PASS  routing      6 of 6 items passed, 2469 s
    PASS  exceptions   3 of 3 items passed, 2505 s
    PASS  clocks       16 of 16 items passed, 2508 s
    PASS  constrained  19 of 19 items passed, 2508 s
    PASS  sdc          21 of 21 items passed, 2509 s
    PASS  ir           2 of 2 items passed, 2628 s
    PASS  drc          3 of 3 items passed, 2637 s
    PASS  gatesim      22 of 22 items passed, 2648 s
    PASS  mutants      2 of 2 items passed, 2755 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

Lines of the reports that the README's figures come from::

    setup/func/SS    0.013071 ns (at least 0), scan_en to u_vrf.g_bank[1].u_bank.g_macro[0].u_sram.u_macro/ren_in
    setup/func/TT    0.10182 ns (at least 0), mem_r_thread[3] to u_mem.return_tag[7]$_DFFE_PP_/D
    setup/func/FF    0.14919 ns (at least 0), mem_r_thread[3] to u_mem.return_tag[7]$_DFFE_PP_/D
    hold/func/FF     0.009416 ns (at least 0), u_vrf.g_bank[7].u_bank.operand[64]$_DFF_P_/QN to u_vrf.g_bank[7].u_bank.operand[66]$_DFF_P_/SI
    setup/shift/SS   2.6133 ns (at least 0), iss_valid to u_issue.hold_imm[11]$_DFFE_PP_/D
    hold/shift/FF    0.009416 ns (at least 0), (the same scan hop in bank 7)
    port_skew/func/SS/clk  0.017453 ns (at most 0.0339); 0 of 17849 port registers over
    slew/func/TT     34.58 ps (at most 60), u_vrf.g_bank[5].u_bank.operand[115]$_DFF_P_/CLK; 0 of 18004 pins over
    drop/VDD         1.0326 % (at most 2), 7.23 mV at u_rstack.u_sram.u_macro (27.296, 119.568)
    drop/VSS         1.2034 % (at most 2), 8.42 mV at u_rstack.u_sram.u_macro (27.296, 119.568)
    total            165.4 mW on the run test=workload, mode func, corner TT (macros 107.5 mW)
    cells            80064 cells (at most 2.4e+05), buffers and ties aside; synth_cells 80220
    placement        placed_cells 91980, cell_area_um2 14382.8, die 214.272 x 134.73 um, utilisation 68.4%
    routing          0 of 94430 signal nets open; 0 violations; 0 shorts; 0 nets above M7
    goals            bench_min_writeback_latency_min 10 (at least 10); die_area_um2 28869 (at most 28869)
    mutants          survivors: u_wb.slot[8] stuck at 1; g_pipe[2].u_pipe.u_fma.u_f2.both_zero stuck at 0

Own steps
=========

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - check-flow, and its bad case
     - passed: flow WNS +10.7 ps at SS, hold +9.4 ps FF and +24.7 ps SS, 0
       router violations, 0 unrouted nets, 0 unread constraint lines; the bad
       case failed on a setup figure of -1.0 ps
   * - check-floorplan, and its bad case
     - passed, 0 failed; the bad case failed 26 items
   * - check-vt, and its bad case
     - SLVT on 2.9% of 91,868 standard cells; the bad case read 34.9%
   * - stage-slack
     - F1 to F6 worst +46.1, +13.5, +37.7, +48.1, +52.0, +69.6 ps; crossbar
       select +37.2, write decision +205.9, write target +341.1, warp field
       +31.1, active mask +17.1 ps: equal to the committed cloning record
   * - clock-report, and its bad case
     - insertion of ``clk`` at the registers 262.5 / 201.6 / 167.4 ps (SS / TT
       / FF), skew 25.7 / 23.7 / 23.5 ps; clock-tree slew 60.9 / 55.2 / 54.6
       ps on ``clk`` and 25.0 / 18.2 / 14.9 ps on ``axi_clk``, none over 75
       ps; the bad case failed on 12 ``axi_clk`` pins at 86.7 ps
   * - check-scan, and its bad case
     - 8 chains traced and shifted at 5.0 ns; the swapped chains failed
   * - check-xprop, and its bad case
     - 10 control outputs known in all 64 cycles after the resets; the bad
       case failed on ``msk_valid``
   * - check-views, and its bad case
     - 3 corners, 682 ports, 1,116 M7 tracks open; the bad case failed 16
       items
   * - handoff
     - the set below
   * - check-handoff, and its bad case
     - the table below; the bad case failed on an unknown port and an
       untimed input

Each hand-off constraint file, read in a fresh timer session with the
hand-off netlist and SPEF, gave the worst slack of the committed constraints
(ps)::

    mode   corner      setup comm. setup hand-off     hold comm.  hold hand-off  ports  port diff
    func   slow             13.071         13.071         24.680         24.680    682      0.000
    func   typical         101.816        101.816         14.755         14.755    682      0.000
    func   fast            149.191        149.191          9.416          9.416    682      0.000
    shift  slow           2613.262       2613.262         24.680         24.680    682      0.000
    shift  typical        2722.227       2722.227         14.755         14.755    682      0.000
    shift  fast           2773.009       2773.009          9.416          9.416    682      0.000

Hand-off set
============

``make handoff`` wrote 43 files with a SHA-256 manifest (``SHA256SUMS``):
the views, 28 settings files (the constraints, ``design.json``, the settings
and script of every flow stage, the tool make include and synthesis script,
the sign-off configuration and limits) and ``versions.txt``, which gives the
source commit (21cb5b2), the version of each tool (as in ``tools/``), of the
sign-off command (1.6d) and of OpenROAD (26Q2), and the kit's files with
their checksums.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256 (first 16 digits)
   * - ``vlane.gds``
     - 159,243,222
     - 1f26220ff6dabacd
   * - ``vlane.lef``
     - 228,335
     - bb279542c04153f6
   * - ``vlane.v``
     - 12,475,354
     - 8d4e87b77761b737
   * - ``vlane.spef``
     - 192,249,006
     - 3657cee8c9ac40c4
   * - ``vlane_slow.lib``
     - 1,841,724
     - c420ccfc3391b58c
   * - ``vlane_typical.lib``
     - 1,870,994
     - 4783fb1ac3652ef5
   * - ``vlane_fast.lib``
     - 1,842,161
     - 34d6a161dd5bc70e
   * - ``vlane_func_slow.sdc``
     - 302,359
     - adb733918ff56328
   * - ``vlane_func_typical.sdc``
     - 271,634
     - 656eb19fb9257d9f
   * - ``vlane_func_fast.sdc``
     - 282,449
     - 66069b1400122c63
   * - ``vlane_shift_slow.sdc``
     - 288,181
     - e5de021535bcc30d
   * - ``vlane_shift_typical.sdc``
     - 272,414
     - 40c9bb4799602dea
   * - ``vlane_shift_fast.sdc``
     - 279,751
     - 954b8d0deb50f634

The README's figures were compared one by one with this run's reports and
own steps (setup and hold per mode, clock-path slew, SLVT share, IR drop,
routing, cell counts and areas, outline, power, latency and issue figures);
each is equal.

Open
====

The release goes out with the items that the README lists under Release,
each with its figure and cause. This run added none.
