=============
Bench closure
=============

The testbench was brought to the requirement's latency check, and the
survivors of the mutant check and the branches left uncovered by the
coverage check were each answered by a test or by a formal proof. The RTL
was not changed. The bench, coverage and mutant checks were run with
``signoff run signoff/vlane.toml --only bench`` (then ``coverage``, then
``mutants``) with ``-j 4``, once before and once after the change. The proofs
are run by ``tests/proofs/run.sh FOLDER``, which is not part of CI.

Latency check
=============

The probe of the latency run writes a register with one operation and then
sends a vote that reads it, with its decision 8 to 13 cycles after the
writer's. The first distance at which a thread sees the new value gives that
thread's latency. Before this change the run probed FMA, FNMS, FMUL, FADD,
FSUB, ADD, SLLI, LI, TID and LD, and the other runs probed FMA, FMS, FMUL,
FADD and SRAI. A latency other than 10 was already counted as a bench error,
but it raised no ``$error``. Twenty of the operations that write a register
were never probed. Six of them (AND, SEQ, ANDI, SLTI, SLTIU and SEQI) would
have written zero with the probe's operands, which the vote cannot tell from
the old value.

The latency run now probes each of the 31 operations that write a register
(0x00 to 0x0A, 0x10 to 0x1A, LI, TID and 0x20 to 0x26) and the address beat
of LD. Every probe enables all 32 threads, so its groups run in all four
pipes and read and write all eight banks, and every thread's latency is
checked on its own. The operands are taken from three fixed sets, the first
for which the reference model gives a nonzero result in every enabled thread.
A latency other than 10 is reported per operation and thread, and the run ends
with an ``$error`` after the ``FIGURE writeback_latency_min`` and ``_max``
lines.

The check was seen to fail with the plusarg that changes the expected
latency, on the bench built by sign-off::

    build/tbclose/bench_after/bench/obj/bench +test=latency +latency_expect=11 +period_ns=0.678

    error: cycle 471 (probe of ADD): ADD writes back 10 cycles after its operand read, not 11
    ...
    FIGURE writeback_latency_min 10
    FIGURE writeback_latency_max 10
    %Error: vlane_tb.sv:1187: Assertion failed in $unit.vl_bench.finish_run: 33 write-back latencies differ from 11 cycles (min 10, max 10)

.. list-table:: Latency in cycles from operand read to write-back
   :header-rows: 1

   * - operations
     - before
     - after
   * - ADD, SUB, AND, OR, XOR, SLL, SRL, SRA, SLT, SLTU, SEQ
     - ADD only, 10
     - each 10
   * - ADDI to SEQI
     - SLLI and SRAI only, 10
     - each 10
   * - LI, TID
     - 10
     - 10
   * - FMA, FMS, FNMA, FNMS
     - FMA, FMS and FNMS, 10
     - each 10
   * - FMUL, FADD, FSUB
     - 10
     - 10
   * - LD address beat
     - 10
     - 10
   * - ``bench_min_writeback_latency_min``, ``bench_max_writeback_latency_max``
     - 10, 10
     - 10, 10

The same run passes in the simulator (``BENCH PASS``, 15,037 cycles, as in
Verilator). The simulator's exit code is 1 there both before and after the
change, because three of the RTL's own concurrent assertions fail in the first
two cycles, while the reset is still unknown in four states.

Surviving mutants
=================

The mutant check caught 28 of 30 drawn mutants and 20 of 20 in control logic.
It left two survivors::

    note: survivor 2 (all): rtl/vl_wb.sv:111: u_wb.slot[8] stuck at 1 in 'slot[8] & (op[8][5:4] != 2'b11)', in the logic of u_wb.writes7
    note: survivor 25 (all): rtl/vl_fma_f2.sv:140: 'product_zero & addend_zero' stuck at 0, in the logic of g_pipe[2].u_pipe.u_fma.u_f2.both_zero

Both are equivalent, so no test can kill them. Each was proved with SBY on
the RTL as Yosys reads it (read_slang), from a start of zeros as the mutant
check defines it. The mutants are made from ``rtl/`` by ``run.sh``, which
replaces the one expression and checks that it matched exactly one line.

``writes7`` gates the pipes' register writes and the load-return scheduler's
view of them, and every use of it is also gated by the pipe's own valid bit
of cycle 7. A pipe holds a group only in a slot, so the valid bit implies
``slot[8]``. The proof has two parts. ``wb_slot_lane`` proves that a pipe's
valid bit of cycle 7 implies bit 8 of the write-back's slot line, on the
reset tree, the selector and the four pipes with every other input of theirs
free. ``wb_slot_miter`` assumes that relation and proves that the mutated
write-back gives the same outputs as the original on all inputs. It also
proves that its copy of the slot line equals the original's, and it carries
the equality of every other write-back register as a lemma.

``both_zero`` forces an exact zero when the product and the addend are both
zero. Without it the normal path gives the same result: the product's zero
selects the addend's exponent, which is zero, so the window and exponent are
zero and the sign is the product's, which is then the addend's. A zero
difference of two zeros is found by the exact-zero detection of F3 anyway.
``fma_both_zero`` proves the whole FMA with the mutated F2 equal to the
original at its result. It runs on abc pdr, because the FMA holds 76-bit
sums.

Each proof was seen to fail on a bad input. The miter without the assumption
fails at step 1, the lane property with ``slot[7]`` in place of ``slot[8]``
fails at step 14, and the FMA with ``both_zero`` stuck at 1 fails at step 5.

Uncovered branches
==================

The coverage check reached 363 of 366 branches::

    rtl/vl_axi.sv:128   vl_axi     else       end else if (core_up) begin
    rtl/vl_axi.sv:138   vl_axi     else       end else if (core_up) begin
    rtl/vl_fma_f6.sv:36 vl_fma_f6  cond_then  assign exponent = window[77] ? exponent_top + 9'd1 : ...

No legal input reaches any of them, and each is proved unreachable.

The two AXI arms would wait with a complete write or read held while the core
is not up and the core reset's first two cycles (``core_start``) have
passed. The AXI ready outputs are high only after an ``axi_clk`` edge that
saw ``core_up``, so ``core_up`` can only fall after the transfer was taken.
The edge at which ``rst_n`` is first sampled low clears ``core_up`` and raises
``core_start`` for two ``clk`` cycles, so one ``axi_clk`` edge sees
``core_start`` while the transfer is held, and the transfer is then doomed
and answered with SLVERR. ``axi_core_up`` proves this on ``vl_reset`` and
``vl_axi`` with both clocks, ``axi_clk`` rising with every second ``clk``
edge, every input driven from registers of its own clock, ``ack`` free, and
each reset held for its minimum length. Both arms are checked in every state
between the edges too. With the core reset's minimum relaxed to two cycles
the proof still passes. With one-cycle core resets allowed it fails at step
41, which shows the arms are reachable only by a reset shorter than the
specification's four cycles.

``window[77]`` would be a leading one above the position that F3 anticipates.
``fma_window`` proves that the F5 window never has bit 77 set, on the whole
FMA with free operands, both on abc pdr and by k-induction on smtbmc z3
(depth 8). A random search of 2.3 million operations in Verilator, many of
them subtractions with exact powers of two as results, also never set it.

Results and time
================

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - operations probed for latency
     - 11 of 31, and LD
     - 31 of 31, and LD
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (both survivors proved equivalent)
   * - branches covered
     - 363 of 366 (99.18%)
     - 363 of 366 (the other 3 proved unreachable)
   * - lines covered
     - 984 of 984
     - 984 of 984
   * - latency run, cycles
     - 4,741
     - 15,037
   * - eleven bench runs, both builds back to back
     - 5.0 s
     - 5.5 s
   * - bench check
     - 81 s (runs 5.2 s)
     - 96 s (runs 5.9 s)
   * - coverage check
     - 90 s
     - 120 s
   * - mutant check
     - 247 s
     - 241 s

The after runs were made while four layout runs of other work shared the
machine (load average 22 on 15 cores), so their wall times rose with runs
that did not change. Only the latency run changed. Run back to back under the
same load, the two bench builds take 5.0 s and 5.5 s for all eleven runs, so
the change adds about half a second to each pass of the bench. The five proofs take 2 min 15 s together (``wb_slot_lane`` 14 s,
``wb_slot_miter`` 91 s, ``fma_both_zero`` 17 s, ``fma_window`` 9 s on abc
pdr, ``axi_core_up`` under 1 s), and the k-induction of ``fma_window`` on z3
took 4 min 21 s.

What failed or went unchecked
=============================

The proofs use a model of the clock gate cell that passes the clock, as a
proof without multiclock steps every flip-flop on every cycle anyway. The
FMA's result is unchanged by this, because each stage loads all of its
registers at once from the stage before, so a gated pipeline only delays the
same compositions. A run of ``fma_both_zero`` with the cell's latch and
multiclock was stopped undecided after 19 minutes, and is not counted.

Sign-off still counts the two mutants as survivors and the three branches as
uncovered, because no exclusion was added to its configuration. Both checks
pass their bars as before. The latency check covers operations that write a
register; the mask return of BRA, JOIN and VOTE and the beats of ST are held
to cycle D + 13 by the bench's comparison with the reference model, not by
the probe.
