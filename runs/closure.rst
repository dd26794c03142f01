=======
Closure
=======

The first full pass signed off (full pass 4, commit 32dcf37) with thin
margins and several weaknesses of the layout. This record gives, for each,
the cause found, the fix and the figures before and after. "Before" is the
full pass 4 layout. "After" is run 2 of the closure, whose flow is that of
commit 62fa682, and the closure sign-off run of the section Sign-off
reproduced it. Unless a line says otherwise, slacks are at SS on the
parasitics of sign-off's own extractor (section Correlation), with the full
20 ps of setup uncertainty and 5% OCV. The bench items (latency check,
surviving mutants, uncovered branches) are in the record Bench closure.

Pipe 0
======

On the full pass 4 layout F4 and the crossbar select of pipe 0 were 30 to
60 ps worse than in the other pipes. The worst F4 path of pipe 0 ended in
five hold buffers (about 120 ps at SS) on ``u_f4.total[72]``::

    710.5  _123439_/A        INVx1_ASAP7_75t_L     (58.6,128.0)
    763.8  hold12076/A       BUFx2_ASAP7_75t_L     (56.9,128.2)
    ...
    880.8  g_pipe[0].u_pipe.u_fma.u_f4.total[72]$_DFF_P_/D

The hold buffers were there because the clock gate of pipe 0's F4 (and F5)
hung on a late branch of the tree. Its registers came 14 ps after F3's at SS
and 16 ps at FF, and with 5% OCV on clock paths that part at the first level
of the tree, the F3 to F4 hold check at FF saw the capture clock 42 ps after
the launch clock. The tree builder balances gated branches only coarsely.

The crossbar select of pipe 0 collects the operands of the far banks (5 and
6, near x = 155 um) in AND-OR trees near the middle of the block and then
runs about 70 um west to pipe 0's operand registers, from a single AND5x1.
Pipe 3, at the other end, has the same distance but its operand registers
lie 40 um from its trees.

Fix. After the tree is built, each pipe and FMA clock gate moves to the tree
net within 30 um whose arrival brings its registers closest to the
registers' mean arrival (11 of 64 gates moved, 7 tree buffers left idle were
removed). The ECO stage now repairs setup to 10 ps on sign-off's extraction,
which took the crossbar's far-bank paths with it.

.. list-table:: Worst setup slack per pipe (ps)
   :header-rows: 1

   * - item
     - layout
     - pipe 0
     - pipe 1
     - pipe 2
     - pipe 3
   * - F2
     - before
     - 24.2
     - 49.6
     - 22.8
     - 39.6
   * - F2
     - after
     - 13.5
     - 39.2
     - 18.7
     - 32.8
   * - F4
     - before
     - 14.5
     - 48.2
     - 59.5
     - 62.0
   * - F4
     - after
     - 52.2
     - 48.1
     - 54.6
     - 65.8
   * - crossbar select
     - before
     - 22.8
     - 77.6
     - 32.5
     - 36.9
   * - crossbar select
     - after
     - 43.0
     - 59.6
     - 37.2
     - 46.4

F4 and the crossbar select of pipe 0 now lie within the range of the other
pipes. F2 of pipe 0 is the lowest F2 (13.5 ps against 18.7 to 39.2), about
5 ps under pipe 2, and was not pursued.

Correlation
===========

On the full pass 4 layout the flow read +3.3 ps and sign-off +14.1 ps. Both
timers named the same worst path (``u_vrf.g_bank[3].u_bank.operand[106]`` to
``g_pipe[0].u_pipe.multiplier[10]``). Timed in the flow's own timer on
sign-off's SPEF, the layout read +13.7 ps, so nearly all of the difference
came from the extraction. The path's stages were each a few percent slower
on the flow's SPEF::

    stage                       flow SPEF   sign-off SPEF
    operand[106] CLK->QN          135.2         130.7
    rebuffer3929                   82.6          81.0
    _118326_ (AND5x1)              50.0          48.6
    rebuffer15494                  64.5          64.8
    data arrival                  879.5         870.2

Over the 32,583 nets above 0.5 fF, the router's own extraction gave a median
of 1.10 times sign-off's wire capacitance (1.07 on the 3,339 nets above
10 fF) and 0.98 times its resistance. The two extractors use the same rules
file and via resistances, so the difference lies in the engines. Derates,
port references, libraries and fill were the same in both.

Fix. The routed and final layouts are extracted from their DEF by the open
extractor with the kit's rules and the platform's via resistances
(``scripts/extract.tcl``). On the full pass 4 layout its SPEF equals
sign-off's byte for byte after the date line. The ECO stage decides on it,
and the final report times the layout on it. What remains between the two
timers on one SPEF is 0.4 ps (+13.7 against +14.1). The router's own
extraction still serves the route and ECO stages' first looks.

The extraction ran with ``-allow_connection_faults``. Without the option the
full pass 4 layout extracted with no fault, so the option was removed; a
fault now stops the stage.

Hold repair and cell growth
===========================

.. list-table:: Placed cells by kind, taps and fill left out
   :header-rows: 1

   * - kind
     - before
     - after
   * - synthesized cells as kept by repair
     - 79,708
     - 79,471
   * - clock tree
     - 841
     - 846
   * - scan_en tree and branch
     - 1,160
     - 1,165
   * - port buffers
     - 672
     - 672
   * - repair buffers
     - 5,529
     - 5,782
   * - hold buffers
     - 7,611
     - 3,932
   * - ties
     - 112
     - 112
   * - total (with the 17 macros)
     - 95,650
     - 91,997

.. list-table:: Hold buffers by the pin that their chain ends on
   :header-rows: 1

   * - endpoint
     - before
     - after
   * - scan input (SI) of a flop
     - 4,485
     - 595
   * - data input (D) of a flop
     - 1,820
     - 1,928
   * - register-file macro inputs
     - 668
     - 749
   * - inputs of other logic
     - 1,053
     - 1,244

Most of the hold buffers sat at scan inputs. The chains were stitched by
location before the clock tree existed, so most hops joined flops on
different leaves, whose clock paths part near the root. At FF each such hop
had to cover the clock skew, about 10 ps of OCV on the part of the tree that
the two flops do not share, 8 ps of uncertainty and the 6 ps margin. After
the tree is built each chain is now stitched again leaf by leaf, so that
17,187 of 17,996 hops join flops behind one leaf buffer. The chains keep
their flops, ends and ports.

Per stage, hold repair added 4,012 buffers after the tree, 2,064 on global
routes and 1,515 in the ECO stage before, and 1,812, 1,408 and 722 after.
The ECO stage adds buffers whenever it runs a round, because the earlier
repairs leave many endpoints just at the 6 ps margin and the routed
parasitics take some of them under it. The round ran this time for 27 slew
and load misses and the 10 ps setup margin. The data-input and macro
buffers come from OCV on clock paths that part early and from the macros'
hold needs (the fake register files ask about 50 ps at every corner), and
were left as they are. No hold or setup margin was given away.

Margin
======

.. list-table:: Worst setup and hold of the final layout (ps)
   :header-rows: 1

   * - layout
     - setup SS
     - hold FF
     - hold SS
   * - full pass 4 (router's extraction)
     - +3.3
     - +9.0
     - +23.1
   * - full pass 4 (sign-off's extraction)
     - +13.7
     - +8.7
     - +22.6
   * - closure run 1 (clock-path limit, gate moves, scan restitch)
     - +2.5
     - +9.1
     - +24.9
   * - closure run 2 (idle tree buffers removed, ECO setup margin 10 ps)
     - +10.7
     - +9.4
     - +24.7

Setup stayed positive after every change with the full uncertainty, 5% OCV
and the specification's port budgets. Run 1's worst paths were ``scan_en``
into the macro write enables (+2.5 ps): the write gates now hang one buffer
earlier, and repair had moved an enable gate onto the flop tree of
``scan_en``. The ECO margin took them to 10 ps and more.

Clock transition
================

The constraints set no transition limit on clock paths, so the tree was
built to no slew figure. The specification now derives a limit of 75 ps at
every corner, and both modes set it (``set_max_transition -clock_path``). The
tree is built to it (the tree builder takes the constraint as its slew aim),
and ``make clock-report`` reads the slew at every pin of both trees at SS,
TT and FF in each mode and fails where one is over.

On the full pass 4 layout the bank write gates and their macros' write
clock pins were over: 149 ps at the gate output and 114 ps at the macro pin
at SS (99 and 78 ps at TT). A write gate drove both macro pins of its bank,
34 um apart. Each of these pins now has its own buffer, and the gate's own
load is two buffer inputs.

.. list-table:: Worst clock-tree slew after, both modes alike (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk`` (19,680 tree pins)
     - 60.9
     - 55.2
     - 54.6
   * - ``axi_clk`` (196 tree pins)
     - 25.0
     - 18.2
     - 14.9

.. list-table:: Insertion delay after, midway between early and late (ps)
   :header-rows: 1

   * - clock
     - corner
     - flops min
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

The mean insertion delay at SS rose from 251.7 to 262.5 ps, since the tree
now aims at the slew limit.

Layout pictures
===============

The README's picture now shows the placed cells, the labelled macros and the
pins, without the routing (``make doc-picture``). The picture
``vlane_units.png`` in this folder colours the placed cells by the unit whose
registers they feed (``make unit-picture``). Both are drawn from the closure
sign-off run's layout. The closure changed nothing before the clock tree
but the constraints' clock-path limit, and the placement looks as in full
pass 4. The unit picture shows
pipe 0 in the channel of slice 0 as planned, pipe 2 in the channel of slice
3, pipe 1 and pipe 3 under the macro band in the middle and east rather than
each under its own slice, the register-file logic in the channels of slices 1
and 2, and the memory unit (18,575 cells by this count) in a band along the
whole south edge, taller than the plan's strip. These departures from the
floorplan were not acted on.

Sign-off
========

The closure sign-off run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
from a clean checkout of commit 4c895f1 into an empty build folder. Its flow
reproduced run 2 exactly (flow WNS +10.7 ps, 91,980 placed cells), and it
wrote ``runs/signoff.csv``::

    SIGNOFF PASS vlane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    signoff: 16 passed, 0 failed

.. list-table:: Sign-off figures (ps unless given)
   :header-rows: 1

   * - figure
     - full pass 4
     - closure run
   * - setup, ``func`` SS
     - +14.1
     - +13.1 (``scan_en`` to a macro read enable)
   * - setup, ``func`` TT, FF
     - not recorded
     - +101.8, +149.2
   * - hold, ``func`` FF
     - +8.5
     - +9.4 (a scan hop in bank 7)
   * - hold, ``shift`` FF
     - +6.4
     - +9.4
   * - port skew
     - 23.6
     - 17.5
   * - clock-pin slew at TT (sign-off's clocks check)
     - not recorded
     - 34.6
   * - static IR drop
     - 1.20% (8.4 mV)
     - 1.20% (8.4 mV)
   * - power at the workload (TT)
     - 164.8 mW
     - 165.4 mW, 107.5 mW of it in the macros (an estimate)
   * - cell area, placed cells
     - 14,646 um2, 95,633
     - 14,383 um2, 91,980
   * - SLVT share
     - 3.0%
     - 2.9%

The flow's final report read +10.7 ps at SS on the same SPEF, 2.4 ps under
sign-off's +13.1 ps, on another worst path. The lock check was not
applicable in this run, because the checkout sat outside the folder that
holds the lock; the limits file is the locked one (commit e896e9b), and the
lock check runs in CI and in the release run. The project's own steps were
those of commit 4c895f1, before the hand-off constraints and their check were
added.

Open and left alone
===================

- F2 of pipe 0 is the lowest F2 (+13.5 ps against +18.7 to +39.2 ps).
- The ECO stage still adds hold buffers whenever it runs a round (722 here).
- The memory unit and pipes 1 and 3 lie away from the floorplan's plan.
- The worst setup paths are ``scan_en`` into the macro enables. They pass
  through repair buffers, and in closure run 1 one enable gate that repair
  had rebuilt took ``scan_en`` from the flops' tree rather than from the
  enables' own branch.
