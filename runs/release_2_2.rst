=====================================
Release 2.2: two repairs as an ECO
=====================================

Release 2.2 repairs two faults of the lane's behaviour that releases 1.0 to
2.1 all carry, and restores the proof of the routed netlist as a gate of
``make check``. The RTL change is ``eco/rtl_2_2.patch`` on release 2.0's
sources, the bench change ``eco/bench_2_2.patch``, and the layout a
functional ECO on release 2.1's final layout (``flow22/eco.tcl``).

The repairs
===========

The forced-slot mark. ``vl_mem`` marked the oldest load-return beat as served
when ``force_ack`` arrived and cleared the mark only with a pop. ``vl_select``
raises ``force_ack`` one cycle after the forced slot's decision, and can still
decide a forced slot in the cycle after the beat's pop. A beat popped in the
cycle of the decision or in the cycle before it therefore left the mark on the
next beat, or on the empty buffer, and that beat never raised its own
request: under a long dispatch stream it was written only once the stream
ended. The acknowledgement now counts only while the oldest beat's wait count
stands at 16, which it does from the request to the beat's pop, so a late
acknowledgement is ignored. No register is added.

The AXI response valids. ``vl_axi`` cleared ``s_axi_bvalid`` and
``s_axi_rvalid`` with ``axi_rst``, which ``vl_reset`` registers from
``axi_rst_n``, so both stayed high for one ``axi_clk`` cycle after the first
edge that sampled ``axi_rst_n`` low. The two registers now also clear on
``axi_rst_n`` as sampled, as the ready registers already did.

The bench's checks
==================

Sign-off's bench allows twelve runs, and release 2.0's configuration already
has twelve, so the checks sit in existing runs. The memory run
(``+test=mem +seed=3``) loads two beats of warp 1 under a stream of ADDs of
warp 0 that write the beats' macros in every cycle, with the first beat
released so that an undefined operation's empty slot writes it in the cycle
of its forced slot's decision. It then reads CNT_BEAT under the stream, finds
the stream's empty slots from the handshakes, and expects CNT_EMPTY = 3. Every
run checks ``bvalid`` and ``rvalid`` in each ``axi_clk`` cycle that begins at
an edge sampling ``axi_rst_n`` low, and the AXI run resets with a write and a
read response waiting.

.. list-table:: The bench on each RTL (``signoff run --only bench``)
   :header-rows: 1

   * - RTL
     - result
   * - release 2.0
     - FAIL, 13 of 16 items; the mem, axi and reset runs end ``BENCH FAIL``,
       for example ``CNT_BEAT reads 1 at edge 28995 under the stream, not 2``
       and ``bvalid 1 and rvalid 1 in the axi_clk cycle from edge 1539, which
       sampled axi_rst_n low``
   * - release 2.2
     - PASS, 16 of 16 items, the twelve runs together 4.6 s

On release 2.2's RTL, sign-off's lock, design, bench, coverage and mutants
checks pass (``make check-function-2-2``): lines 100%, branches 98.9%, 28 of
30 mutants and 20 of 20 in control logic caught, the two survivors those
proved equivalent in the record Bench closure.

New layouts tried first
=======================

Release 2.2's RTL was first laid out anew with release 2.1's flow. Its netlist
differs from release 2.0's in about 350 cells after synthesis, and the
layout came out with less setup margin on ``scan_en``, whose trees the ECO
stage keeps as they are:

.. list-table:: Trial layouts of release 2.2's RTL (SS, ps)
   :header-rows: 1

   * - run
     - change
     - result
   * - r22a
     - release 2.1's flow as it is
     - flow -3.6 setup (``scan_en`` into a flop's SE behind an early gate
       copy), +4.7 hold at FF; sign-off ``--only slack``: -8.4 setup on 38
       ends, +7.9 hold
   * - r22b
     - a BUFx24 at the ``scan_en`` pin, to take the port net's 65 um off the
       cluster's driver
     - worse on placement's estimate: after the tree the gates' SE -46.2 and
       the flops' -51.7 against -30.1 and -30.6; stopped in detailed routing
   * - r22d
     - the kept branches left out of the repair on the global routes
     - the repair's hold pass put a 154 ps delay cell on a macro read enable
       that it could no longer see (-80.6 at global route); stopped
   * - r22e
     - the flops' ``scan_en`` leaves as BUFx12f
     - -0.8 into flop SE pins before the ECO stage, which keeps them; stopped
   * - r22f
     - gates hung lower from 10 ps early
     - no gate was that early; the same layout as r22a; stopped

The faults touch four registers, and release 2.1's layout is signed off with
+14.3 ps of setup at SS, so the release is made as an ECO on that layout in
place of a new one.

The ECO
=======

``flow22/eco.tcl`` reads release 2.1's final database and sign-off's
parasitics of it, and finds the cells by the registers' names:

- The AO21 whose input takes ``force_ack``'s QN and whose output reaches only
  ``u_mem.granted`` and ``u_mem.force_req`` takes the OR of the QNs of
  ``force_ack`` and ``wait_count[4]`` instead (``eco_forced_slot_mark``,
  OR2x2), since the flops hold the complements.
- The D inputs of ``s_axi_bvalid`` and ``s_axi_rvalid`` each pass an AND2x2
  with ``axi_rst_n`` behind its port buffer (``eco_s_axi_bvalid_reset``,
  ``eco_s_axi_rvalid_reset``). In the first ECO run these paths missed hold
  at FF by 6.4 ps, so ``axi_rst_n`` reaches them through one HB2xp67 delay
  cell (``eco_axi_rst_n_delay``), which gives them +13.4 ps at FF on the
  router's extraction and leaves over 250 ps of setup.

The fill is taken out, the four cells are placed beside their loads with
every other cell locked, the fill is put back, and only the nine nets on the
new cells' pins lose their wires and are routed again
(``reports/7_eco_rerouted.txt``), none of them on ``scan_en``. The router
left no violation.

The proof of the routed netlist in make check
=============================================

Release 2.1's ``check-equiv`` passed whenever ``make equiv`` failed and the
pending list held a row for it, whatever the failure: a fault verdict, a
crash or time-out of the checker, a stop before it. The ``own_pending`` macro
of the Makefile did the same for every own check with a row. Each row now
comes with the log of its check and the pattern of the FAIL lines that it
records, and only a failure whose FAIL lines all match stays open; any other
failure stands. ``check-equiv`` writes the checker's end to a line of its own,
its exit status and verdict line, or a stop before the checker, and only the
checker's no-answer end with exit 2 matches release 2.2's row.
``check-equiv-bad`` copies the routed netlist with the output buffer of
``s_axi_rvalid`` made an inverter and runs the same step on it in a folder of
its own, with the row in place: on release 2.2's netlist the checker ended in
its fault verdict with exit 1 after about five minutes, the step failed, and
the bad case passed.

Sign-off
========

The record run is ``make signoff-2-2 THREADS=8 SIGNOFF_ARGS=--record`` from a
clean checkout of commit ad4295d into an empty build folder. It built release
2.1's layout and views, whose final DEF equals release 2.1's record run's
(SHA-256 without the header lines 32cf235c9e0aebe2), and release 2.2's ECO on
it (a6889effbd3c999f, as in the build of the ECO's development run), then ran
the whole sign-off and the project's 34 own steps.

::

    PASS  frozen       6 of 6 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  slack        36 of 36 items passed, 460 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS vlane_2_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 34 passed, 0 failed

.. list-table:: Release 2.1 and release 2.2 (record runs)
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup at SS, ``func`` (worst path)
     - +14.3 ps (``mem_r_valid`` to ``u_mem.lr_candidate_valid``)
     - +14.3 ps (the same path)
   * - hold at FF, TT, SS
     - +9.6, +15.8, +24.8 ps
     - +9.6, +15.8, +24.8 ps
   * - placed cells, cell area
     - 81,851, 13,808.9 um2
     - 81,855, 13,809.2 um2
   * - power at the sign-off workload
     - 147.5 mW
     - 147.5 mW
   * - hold buffers (``check-hold-buffers``)
     - 1,983
     - 1,984 (the ECO's delay cell)
   * - clock-path transition at SS, TT, FF
     - 62.4, 56.0, 55.2 ps
     - 62.4, 56.0, 55.3 ps
   * - mean insertion of ``clk`` at SS, TT, FF
     - 263.4, 203.0, 168.9 ps
     - 263.4, 203.0, 168.9 ps
   * - leakage of the standard cells at TT
     - 0.193 mW
     - 0.194 mW
   * - slack share at 102 ps (bar 84.45%)
     - 85.30%
     - 85.30%

The wire length is 719,716 um, the IR drop 1.20% and the SLVT share 4.9%.
The insertion check fails against the 210 ps aim and stays open on the
pending list with release 2.1's figure, since the ECO keeps the tree.

Release run
===========

The release run is ``make signoff-2-2 THREADS=8`` from a clean checkout of
commit 3ef0057, whose README names release 2.2, into an empty build folder,
without ``--record``, so that sign-off's record check compares the layout
with the record run's rows of ``runs/signoff.csv``. It took 3,883 s, rebuilt
the same final DEFs (release 2.1 32cf235c9e0aebe2, release 2.2
a6889effbd3c999f), and left the checkout unchanged.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vlane_2_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 34 passed, 0 failed

What failed or was not checked
==============================

- The trial layouts r22a to r22f (above) missed setup on ``scan_en``; none was
  carried on to sign-off but r22a's slack run.
- The first ECO run missed hold at FF on the two new AXI paths by 6.4 ps on
  sign-off's extraction; the delay cell on ``axi_rst_n`` mended it.
- The project's proof of the routed netlist against the RTL ends with no
  answer (exit 2, 927 s): the equivalence checker finds no partner for 12,194
  registers, those behind the gate copies of release 2.1's tree, and 10,860
  compared points differ with registers paired by name. Release 2.1's three
  attempts (release 2.1 record, What failed or was not checked) apply to the
  same tree. On release 2.2's netlist the job with ``rst_n`` and
  ``axi_rst_n`` named as resets and held for four cycles, as the checker's
  answer proposed, ended the same way when its search had used its share of
  the budget (1,402 s). The proof is on the pending list; sign-off's
  equivalence check proves the ECO's netlist against release 2.2's
  synthesized netlist, and ``make check`` fails the step on any other end.
- The bench's forced-slot check writes the first beat in the cycle of its
  forced slot's decision; the case of a beat written in the cycle after it,
  which the repair covers too, is not run.
- The repairs ran on the P = 4 configuration only; a parameter override for P
  = 2 is outside sign-off's bench, and the new check's scenario is written for
  four pipes.
- ``.ci/run`` ran once from a clean checkout of commit 6534e5b with an empty
  environment: ``check: 30 passed, 0 failed`` in 3,551 s (59 minutes), of
  which ``r22-layout`` 930 s, ``r22-step-check-equiv`` 960 s (open, as
  above), ``check-function-2-2`` 287 s, ``r21-step-check-early`` 271 s,
  ``r22-step-check-equiv-bad`` 238 s, and the extra bench's runs and bad case
  185 and 187 s.

Run time
========

The record run took 3,953 s (66 minutes) with ``THREADS=8``: release 2.1's
flow, views and the ECO about 14 minutes, sign-off about 28 minutes (its
slowest check, mutants, 1,642 s), and the own steps the rest.
