=====================
vlane design review
=====================

The plan was reviewed against the requirements before design work, from three
sides: ordinary operation (O), limits, errors and mode changes (E), and budgets
(B). A second reading of the plan added the cases marked R, the first
whole sign-off of the routed block the cases marked L, and the review of the
job for release 2.0 (power and area recovery) the cases marked P. Each row gives the
failing case, its severity, the change that answers it (or why there is none),
and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A load return taking a slot, a busy macro or the load interlock delays a
       full FMA's later groups, and a dependent instruction timed from the
       handshake reads the old value in threads 16 to 31.
     - serious
     - ``iss_ready`` is high only in the cycle in which the last slot of the
       held instruction is decided, so every delay also delays the next
       handshake. The scoreboard rule counts from that cycle (interface,
       Issue timing).
     - bench run ``test=latency``; bench run ``test=memrate``
   * - O2
     - Load returns taking dispatch slots make a stream of full FMAs take nine
       cycles or more each.
     - moderate
     - Returns write through idle write ports; a beat that has waited 16 cycles
       forces one empty slot.
     - bench run ``test=memrate``
   * - O3
     - The lane's sparse cycle count differs from the requirement's bound.
     - moderate
     - A row read of a pair counts as one source read, so the count is never
       below the bound. Half-active pairs can take more groups than
       ceil(active / P), listed as a known limitation.
     - bench run ``test=masks``
   * - O4
     - Choosing P by the nearer cell count could pick P = 2 and halve
       throughput.
     - moderate
     - None to the rule; the choice and both counts are recorded.
     - trial synthesis record
   * - E1
     - Long back-pressure on ``mem_a_ready`` with a fixed-latency pipe
       overflows the memory queue.
     - serious
     - A memory group takes a queue credit when it is decided and waits while
       none is free.
     - bench run ``test=mem``
   * - E2
     - A core reset in mid-traffic lets an old load return or an unpaired
       store address corrupt state after the reset.
     - serious
     - A store's address and data share one queue entry; the memory unit drops
       the lane's outstanding loads and unpaired store beats at a core reset;
       the lane drops returns to free entries.
     - bench run ``test=reset``
   * - E3
     - Ready outputs accept transfers that the reset then clears.
     - moderate
     - Ready registers sample the reset directly and stay low until the last
       reset stage has released the logic behind them.
     - bench run ``test=reset``
   * - E4
     - An instruction with no active thread never returns its mask, and the
       issue unit waits for ever.
     - moderate
     - Such an instruction takes one empty slot; a branch or vote returns an
       all-zero mask at the normal latency. Reset sets every stack top to all
       threads.
     - bench run ``test=branch``
   * - B1
     - The memory strip cannot hold the queues, and the outline counted flops
       as average cells.
     - serious
     - The outline is derived with flops counted apart and recomputed from the
       first synthesis.
     - trial placement record
   * - B2
     - The pipe band under the macros is 78 to 88% dense while the bank
       channels are 20%.
     - serious
     - Four vertical slices; each pipe starts in its slice's channel and
       continues under the macros.
     - trial placement record
   * - B3
     - Operand selection in the bank channels overloads the routing.
     - serious
     - No selection in the channels; each macro's 64 operand bits leave once
       and all select levels sit beside the pipes.
     - trial placement record
   * - B4
     - Channels between macros are too short for well taps.
     - moderate
     - Columns face each other across one 23 um channel per slice, slices meet
       back to back, and the stack macro sits beside the west strip.
     - floorplan check
   * - B5
     - Hold buffers on the macro inputs are missing from the budgets.
     - minor
     - About 4,000 hold buffers are in the cell table and the write budget.
     - trial placement record
   * - R1
     - No pop of the reconvergence stack is defined. A join accepted as an
       ordinary instruction lets the warp's next instruction run with the
       inner mask.
     - serious
     - JOIN is defined (interface, Reconvergence stack). It returns the new
       top mask, so the branch rule holds the warp until the top is in place.
       The taken side runs first.
     - bench run ``test=branch``
   * - R2
     - A load with no active thread allocates a load-table entry that is never
       released, and the lane hangs.
     - serious
     - A load or store with no active thread sends no beat, takes no credit and
       allocates no entry.
     - bench run ``test=branch``
   * - R3
     - Twelve memory-queue credits cannot sustain one memory group per cycle:
       the credit loop is longer than twelve cycles.
     - moderate
     - The queue has 16 entries, which covers the 15-cycle credit loop.
     - bench run ``test=memrate``
   * - R4
     - A core reset between a store's data and address handshakes leaves data
       in the memory unit that pairs with the next store.
     - serious
     - The reset contract makes the memory unit drop unpaired store data as
       well as addresses.
     - bench run ``test=reset``
   * - R5
     - The AXI port accepts writes while the control registers are in core
       reset, and the write is lost or the bus hangs.
     - serious
     - The AXI ready outputs are low while the core is in reset, and a transfer
       caught by a core reset is answered with SLVERR.
     - bench run ``test=reset``
   * - R6
     - Ready outputs taken from the first reset stage rise before the last
       stage has released the logic behind them.
     - serious
     - Ready registers are cleared from the raw reset and rise only after the
       last stage has released.
     - bench run ``test=reset``
   * - L1
     - ``scan_en`` reaches the clock gates' SE pins 20 to 40 ps after their
       setup in ``func``: a clock gate sits about 85 ps early on the clock tree,
       and repair had sized most gates to the DC kind, whose SE setup is about
       90 ps.
     - serious
     - The clock gates take ``scan_en`` from the branch of the macro enables,
       the DC kind is barred, and the bank write gates are ``ICGx5``.
     - sign-off slack, full pass 2 (runs, First full pass)
   * - L2
     - The macros draw their current only through the via stacks of the macro
       band, which stood on a third of the M5 straps with one cut, and the
       static drop reached 6.1% at the macros.
     - serious
     - Every M5 strap takes a stack of two cuts at each M8 strap, and more M5
       straps stand over each macro.
     - sign-off ir, full passes 2 and 3
   * - L3
     - Paths between ``clk`` and ``axi_clk`` were read as 411 unlisted clock
       domain crossings.
     - moderate
     - The sign-off configuration declares the two clocks related, as the
       specification makes them (Clocks).
     - sign-off crossings, full pass 2
   * - L4
     - Bits 31 to 25 of ``iss_data`` reach no cell.
     - minor
     - They are reserved (interface, Issue format) and listed as unread inputs
       with that reason.
     - sign-off structure, full pass 2
   * - L5
     - Via-stack pads on M6 beside bank 3's pin strip took the tracks of the
       pins' wires, and detailed routing stopped at 4 to 184 violations.
     - moderate
     - No stack stands within 1 um of a macro's pin strip.
     - router violations and sign-off routing, full pass 2
   * - P1
     - Release 2.0's bench, coverage and mutants and its heavier flow, on top of
       release 1.0's checks and the benches of releases 1.1 and 1.2, take CI
       past 60 minutes.
     - serious
     - ``make check`` runs release 2.0's function checks and layout in place of
       release 1.0's, whose RTL and layout are locked and signed off, and the
       benches of releases 1.1 and 1.2 alone.
     - CI's run of ``make check`` on commit 375e845, 40.6 min in all, and the
       parts as timed by ``.ci/run`` on a clean checkout of commit cb9d164
       (runs, Release 2.0: power and area, Run time)
   * - P2
     - A gating mutant that the locked bench does not catch cannot get a better
       test in the bench.
     - serious
     - A survivor gets an assertion in release 2.0's RTL patch or a case in a
       bench file of its own, outside the locked bench.
     - the gating mutant table (runs, Release 2.0: power and area, Gating proof
       and mutants)
   * - P3
     - A cluster balanced for release 1.2's clock insertion delays clocks
       release 2.0's flops at other times, which eats input budget and output
       hold.
     - serious
     - Pins, pin order and outline stay, and the hand-off gives both clocks'
       insertion delays at every corner, which the cluster must balance again;
       ``axi_clk`` stays balanced to ``clk``.
     - the integration notes, Release 2.0, with both clocks' insertion delays
       at each corner from ``make r2-step-check-insertion`` in release 2.0's
       record run, with its hand-off set and check
   * - P4
     - Registers whose load depends on ``mem_a_ready`` or ``mem_w_ready``
       (340 ps into the cycle) cannot be gated by that condition.
     - serious
     - They are gated by a registered condition that covers every load, with
       the exact load kept in the data multiplexer (covering gates), and their
       gates' enable slack is read at SS.
     - the specification, Clock gating in release 2.0; the gate table
       ``tests/gating/gates.tsv``; sign-off's slack check of runs r2g and r2h and
       of the record run,
       which found no gate enable short of setup at SS
   * - P5
     - Slack spent on threshold swaps and downsizing removes the spare field's
       reach.
     - serious
     - Release 2.0 keeps the share of flop data inputs with 102 ps of setup slack
       at SS that the specification's reach rests on, and derives its own reach
       from its final slack.
     - ``make r2-step-slack-share`` in release 2.0's record run (84.5%, 15,187
       of 17,983, against release 1.2's 83.8%); the specification, Spare
       cells
   * - S1
     - A gate copy cannot drive a whole 64-pin leaf within the transition
       limit, and gated flops land late against the 33.9 ps window.
     - serious
     - A copy drives one leaf cluster of up to 40 pins (about 13 flops on
       average), sized by its load; the tree is balanced at the flops' clock
       pins with the copies' delay counted.
     - ``make r21-step-gate-arrivals`` (gated and ungated flops within 10.4
       and 25.8 ps of the mean at SS, less at TT and FF) and the clock report
       (62.4 ps at worst at SS), in release 2.1's record run
   * - S2
     - The gate proof never reads the copies, and no check covers their test
       enables.
     - serious
     - Sign-off's equivalence check proves the final netlist with the copies;
       a netlist check traces every gate's test enable to ``scan_en`` through
       buffers and an even number of inverters, and the scan shift runs once
       with every functional enable held low.
     - sign-off equiv (6 of 6) in release 2.1's record run; ``make
       r21-step-check-test-enable`` (1,410 gates) and its bad case with one
       copy's test enable tied low; ``make r21-step-check-scan-gates-closed``
       and its bad case
   * - S3
     - A +10 ps setup goal equal to the flow's repair margin is missed by the
       timers' gap.
     - serious
     - The ECO stage repairs to the goal plus the gap measured in release
       2.1's own run (15 ps, ``eco_setup_margin`` in ``flow21/settings.tcl``).
     - run r21c (margin 12 ps: sign-off +8.8 ps, goals failed) and the record
       run r21d (margin 15 ps: sign-off's setup and goals, runs, Release 2.1:
       clock tree rebuilt, Setup margin)
   * - S4
     - The spare field's slack share sits below the specification's figure,
       and nothing fails on it.
     - serious
     - The slack-share step fails below release 2.0's share (84.45%, 15,187 of
       17,983), with a bad case of slower cells.
     - ``make r21-step-slack-share-bar`` and ``make r21-step-slack-share-bad``
       in release 2.1's record run
   * - S5
     - A ``scan_en`` tree built after repair brings back the ECO's routing
       hazard.
     - serious
     - The trees are built at placement and again for the copies at the clock
       tree, kept dont_touch from the clock-tree stage's repair on, and the
       ECO stage keeps every ``scan_en`` net and the cells on it.
     - the ECO's list of rerouted nets (``reports/7_eco_rerouted.txt``) and its
       count of those on ``scan_en`` (0) in release 2.1's record run
