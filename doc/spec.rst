=======================
vlane specification
=======================

``vlane`` is the temporal-SIMD vector lane of the cluster. One lane executes
warp instructions for eight warps of 32 threads. An instruction is spread in
time over ``PIPES`` execution pipes (P = 4), so a fully active instruction is
dispatched as eight groups of four threads on eight consecutive cycles. The
lane is hardened once as a flat block and placed 128 times, eight per cluster.
What is seen at the ports and in the control registers is given in the
interface document (vlane interface); this document gives the design behind it.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``vlane``
     - top level, reset trees
   * - ``vl_issue``
     - holding register, decode, load table (8 entries) and its interlock
   * - ``vl_select``
     - slot decision, ``iss_ready``, macro busy counters, memory credits, group
       register and the cloned broadcast registers of each slice
   * - ``vl_vrf``, ``vl_vrf_bank``
     - eight banks of two ``vl_sram_128x64``, read sequencing, operand
       registers, write selects and masks
   * - ``vl_xbar``
     - operand crossbar: three 32:1 AND-OR selects of 32 bits for each pipe, with one-hot selects
   * - ``vl_pipe``
     - one pipe: operand registers, ``vl_fma``, ``vl_alu``, result delay and
       the control that travels with the group
   * - ``vl_fma``
     - binary32 fused multiply-add in six stages (``vl_fma_f1`` to
       ``vl_fma_f6``)
   * - ``vl_alu``
     - integer unit: add, compare, logic, shift, address formation
   * - ``vl_wb``
     - write-back routing to the 16 macros, branch and vote mask assembly,
       ``msk_*`` outputs
   * - ``vl_mem``
     - memory queue (16 entries) and load-return buffer (4 beats) with its
       write scheduler
   * - ``vl_rstack``
     - reconvergence stack: top entries in flip-flops, deeper entries in
       ``vl_sram_64x64``
   * - ``vl_csr``
     - control and status registers and event counters (``clk`` domain)
   * - ``vl_axi``
     - AXI4-Lite slave (``axi_clk`` domain)
   * - ``vl_sram_128x64``, ``vl_sram_64x64``, ``vl_clock_gate``
     - wrappers of ``fakeregfile_128x64``, ``fakeregfile_64x64`` and
       ``ICGx1_ASAP7_75t_L``

Register file
=============

Thread t of warp w lives in bank t mod 8. In that bank, macro 0 holds threads
0 to 15 and macro 1 threads 16 to 31. Row 16w + r holds register r, with the
lower thread of the pair (t, t + 8) in bits 31:0 and the upper one in bits
63:32. Each row is a pair of threads, and the 16 macros are the 16 pairs.
Pair p (0 to 15) is bank p mod 8, macro p div 8, and holds threads
(p mod 8) + 16 (p div 8) and that number plus 8.

A read of one row serves both threads of its pair and counts as one source
read in the requirement's bank rule. A write of one thread uses the write mask.
The macros return the old contents to a read during a write of the same row.
Read and write enables are held off while ``scan_en`` is high.

Dispatch
========

The selector decides at most one slot per cycle. A slot is a group, which
reads its sources and writes its results, or an empty slot, which does
neither. The rules below fix the cycle of every decision, and the reference
model follows them cycle by cycle.

Groups
------

When an instruction's first group is decided, its active mask M is taken (the
stack top of its warp AND its thread enables) and the pairs with an active
thread become its pending pairs. A group takes pending pairs in increasing pair
order, both threads of a pair at once, while its active threads number at most
P. It stops at the first pending pair that would take it over P. Within a
group, the active threads are numbered in pair order, lower thread first, and
thread k of the group runs in pipe k. Slot k of a memory beat belongs to pipe k.

An instruction whose active mask is empty, a JOIN, and an operation code that
is not defined each take one empty slot. A BRA takes one empty slot more,
decided after its last group (or after its single empty slot when no thread is
active), so that the stack macro can write the two entries of a divergent
branch on two cycles.

Decision
--------

In each cycle the selector looks at the instruction in the holding register
and decides its next slot, unless one of these holds:

#. a forced empty slot is pending (see Load returns) and the instruction could
   otherwise decide a slot: an empty slot is decided in its place. The forced
   slot never serves as the instruction's own empty slot, which is decided
   after it;
#. the first slot is not decided yet and the load interlock holds: a load of
   the same warp to a register that the instruction reads or writes by its
   operation code and fields, also when it has no active thread, is
   outstanding, or the instruction is an LD with active threads and all eight
   load-table entries are in use. JOIN and undefined codes never wait here;
#. a macro of the next group is busy;
#. the next group belongs to an LD or ST and no memory-queue credit is free.

A group with n sources makes its macros busy for the n − 1 cycles after its
decision. A group decided in cycle x therefore reads its macros at the starts
of cycles x + 3 to x + 2 + n, and a later group that uses one of them can be
decided in cycle x + n. Groups without sources (LI, TID) wait for busy macros
like any group but leave them free.

The event counters count a cycle in at most one of CNT_HOLD, CNT_BUSY and
CNT_CREDIT, in that order of precedence. CNT_BUSY counts only after the
instruction's first slot is decided. A cycle in which an instruction's first
group waits for a busy macro counts in none of the three. CNT_EMPTY counts an
instruction's own empty slots, BRA's trailing slot and forced slots. Each event
reaches its counter one cycle after the decision. A counter that holds
0xFFFFFFFF keeps that value when its event comes, and a write in the same cycle
as an event takes precedence over it. In release 1.0 the counters wrap to 0
instead. From release 1.2, STATUS bit 25 (SAT) records that a counter has held
0xFFFFFFFF, so that one read shows whether a profile overran (vlane interface,
Control and status registers).

The memory queue has 16 entries. A memory group takes one credit when it is
decided. The credit of an entry whose last handshake completes at the end of
cycle y can be taken again from cycle y + 2.

The load table takes the lowest free entry when an LD's first group is
decided, and the interlock sees the new entry from the next cycle. The entry is
released in the cycle after the write of its last outstanding thread, and the
interlock sees the release from the cycle after that.

Issue handshake
---------------

``iss_ready`` is a register output. It is high in cycle x exactly when one of
these holds:

* the holding register is empty in cycle x, or
* the selector decides the last slot of the instruction in the holding register
  in cycle x.

The lane computes this in cycle x − 1 from the state that cycle x will have.
No stall can occur after the prediction, because every condition of the
decision in cycle x (busy counters, free credits, a forced slot, the interlock,
the thread enables and stack top) is known at the end of cycle x − 1. After a
handshake in cycle x − 1, ``iss_ready`` is low in cycle x, because the new
instruction's slots are not known in time. An instruction accepted in cycle c
is decided from cycle c + 1.

Cycle counts
------------

With the holding register fed without gaps and no stall, an instruction with g
slots occupies the selector for max(g, 2) cycles, from its first decision to the
next instruction's first decision. A fully active instruction has eight groups
and takes eight cycles, and the next one finds its macros free.

A sparse instruction of n sources whose busiest macro was used by the previous
instruction's last group waits until that macro is free. Over a stream, the
spacing of instructions is therefore at least max(groups, n) for instructions
that use the same macros, which is never below the requirement's bound of the
busiest bank's reads at two per cycle. Whole-pair packing can take more
cycles than ceil(active / P) when pairs are half active: 24 threads in pairs of
2, 1, 2, 1 take eight groups, not six. This is a known limitation.

Pipeline
========

Cycle numbers below are counted from the group's read of source A, which takes
place at the start of cycle 0. The group is decided in cycle −3.

.. list-table::
   :header-rows: 1

   * - cycle
     - macros and crossbar
     - pipe
   * - −3
     - selector decides the group
     -
   * - −2
     - group register drives the broadcast to each slice
     -
   * - −1
     - cloned broadcast registers drive the read address of A
     -
   * - 0
     - read A; operand register loads A at the end
     -
   * - 1
     - read B; crossbar A
     -
   * - 2
     - read C; crossbar B
     - A held
   * - 3
     - crossbar C
     - F1, ALU
   * - 4
     -
     - F2
   * - 5
     -
     - F3
   * - 6
     -
     - F4
   * - 7
     -
     - F5
   * - 8
     -
     - F6
   * - 9
     - write data, mask and address to the macro; written at the end
     - result register output

Every operation writes its macro at the end of cycle 9, ten cycles after its
operand read. The integer unit computes in cycle 3 and its result is delayed to
cycle 9. Loads and stores enter the memory queue at the same point, and a
branch, join or vote result updates the stack and leaves on ``msk_*`` in cycle
10. In the decision's terms, a group decided in cycle D writes at the end of
cycle D + 12.

The FMA's six stages are balanced rather than padded. Each stage holds about
the same logic depth, and no stage was added for timing.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F1
     - unpack A and B, radix-4 Booth recoding, 13 partial-product rows reduced
       to six by 4:2 and 3:2 compressors, exponent sum, special operands
   * - F2
     - last two 4:2 levels, addend unpack, exponent difference, the lower
       levels of the 76-bit alignment shift, sticky bit from a trailing-zero
       count
   * - F3
     - the shift-by-64 level of the alignment and the fill of a far addend
       (complemented for a subtraction), 3:2 merge with the aligned addend (78
       bits, signed), leading-digit anticipation and the leading-zero count to
       16-bit groups, 8-bit conditional sums, exact-zero detection
   * - F4
     - block carries and sign, complement select, leading-zero count finished
       and limited at the smallest normal exponent
   * - F5
     - complement and normalization shift into a 27-bit window, sticky bit
   * - F6
     - one-bit correction of the leading-digit guess, rounding to nearest
       even, exponent, overflow, special cases, canonical NaN

The addend enters in F2, one cycle after the multiplicand, because its operand
is read one cycle later.

Load returns
============

The load-return buffer holds four beats, beats on their way to the macros
included. Outside a core reset, ``mem_r_ready`` is high in a cycle exactly when
fewer than four of the beats taken before that cycle are still to be written or
dropped after it. The buffer checks each beat's slots against the load table
one cycle ahead and drops the slots whose entry is free or whose thread was
already written. It then writes its oldest beat in a cycle in which no result
writes one of the beat's macros. A beat accepted at the end of cycle y is
written at the end of cycle y + 3 at the earliest, because two register stages
carry it from the south edge to the macros. Groups of LD, ST, BRA and VOTE and
empty slots write no register and never hold a beat back.

The oldest beat counts the cycles in which it waits, from the cycle after its
handshake, or from the cycle in which the beat before it is written, whichever
is later. After 16 such cycles it raises the forced-slot request, and the
selector takes the request one cycle later: a beat accepted at the end of cycle
y into an empty buffer and never written forces the empty slot in cycle y + 18
at the earliest. A request that the selector cannot take at once stands while
its beat waits. Whether a forced slot is still decided in the cycle in which
its beat is written is free. None is decided for it later, and a forced slot
never counts for the next beat. The selector decides a forced slot in place of
the next slot it would decide. The slot writes nothing, so the beat is written
when that slot reaches its write cycle. Each beat forces at most one slot.

Clocks
======

``clk`` is the core clock at 678 ps. ``axi_clk`` is ``clk`` divided by two in
the cluster and rises with every second ``clk`` edge. Both belong to one timing
family, so a path between them is timed at one core period, and none is
asynchronous. The two trees are balanced to each other. The AXI front end
passes each request to the control registers in registers that hold it for a
whole ``axi_clk`` period, and takes the answer back the same way.

Clock gates on bank writes and pipe stages are ``ICGx1_ASAP7_75t_L`` cells
behind ``vl_clock_gate``, with their test enable on ``scan_en``. The layout may
size them up to ``ICGx5`` but never to the DC kind, whose setup at SE and ENA
is about 90 ps against 50 for the plain cells. A bank's write gate sits between
its two macros, 34 um apart, and drives a buffer at each macro's write clock
pin. Each pipe and FMA gate hangs on the tree net near it that brings its
registers closest to the registers' mean arrival, because the tree builder
balances the branches behind gates only coarsely.

The transition on every clock path is limited to 75 ps in both modes
(``set_max_transition -clock_path``), and the tree is built to meet it at the
slow corner. Sign-off holds the clock pins to 60 ps at the typical corner. In
the kit's tables a buffer or clock gate gives about 1.5 times the typical
transition at the slow corner for the same load (``ICGx5`` into 46 fF: 114 ps
at SS, 74 ps at TT), so 75 ps at SS is about 50 ps at TT and leaves 10 ps for
the difference between the flow's and sign-off's parasitics. A clock gate
alone on a bank's two write clock pins reached 150 ps at SS, which is why each
pin has its own buffer.

Clock gating in release 2.0
===========================

Release 2.0 adds 117 clock gates to the 72 of release 1.2, so that a register
group is clocked only at the edges at which it can change. Every gate is an
``ICGx1_ASAP7_75t_L`` behind ``vl_clock_gate`` with its test enable on
``scan_en``, and each unit that holds one takes ``scan_en`` as a port. Ports,
register names, reset values, latency, throughput and the ID (0x564C0204) are
those of release 1.2, so software cannot tell the two releases apart. The
counts are those of release 2.0's synthesized netlist, in which a flop is
gated when a clock gate drives its clock pin.

.. list-table::
   :header-rows: 1

   * - unit
     - new gates
     - gated flops
     - ungated flops
     - groups and their enables
   * - ``vl_mem``
     - 40
     - 5,272
     - 77
     - each of the 15 address and 15 store-data rows on its write at the tail,
       each of the 4 load-return slots on ``mem_r_ready`` at the tail, each of
       the 4 return tags on its load or on a pop, the ``mem_a_*`` output
       register on a queued entry or an incoming beat, ``mem_w_data`` on a
       queued store or an incoming store beat
   * - ``vl_vrf_bank`` (8)
     - 16
     - 1,248
     - 48
     - each macro's operand register and read rows on a read start, in the
       cycle after a read and in reset
   * - ``vl_select``
     - 22
     - 1,376
     - 257
     - each warp's mask on a load of its stack top or thread enables, each
       warp's first-group registers one edge later and in reset, ``amask`` and
       ``none`` on ``fresh``, the group register's instruction fields in the
       cycle after a handshake and in reset, each slice's broadcast clones one
       edge later and in reset
   * - ``vl_csr``
     - 18
     - 583
     - 35
     - the request registers on ``take``, STATUS bits 23 to 0 on a write to
       STATUS, an event or reset, each warp's thread enables on a write to its
       register or reset, event counters 0 to 6 on a write, their event or
       reset, the read data on a pending request
   * - ``vl_issue``
     - 9
     - 401
     - 17
     - the holding register on ``iss_ready``, each load-table entry on a held
       load that would take it or on a write of its beat
   * - ``vl_rstack``
     - 9
     - 358
     - 62
     - each warp's top entry and depth on a branch or join result of the warp
       or reset, the else entry on a branch result
   * - ``vl_axi``
     - 2
     - 79
     - 75
     - the request registers on sending a request, ``s_axi_rdata`` on a
       pending request, a held read or reset (``axi_clk``)
   * - ``vl_wb``
     - 1
     - 64
     - 1,331
     - the branch and vote mask sums on a mask result, a branch or vote group
       or reset
   * - ``vl_pipe`` (4)
     - 0
     - 6,080
     - 652
     - release 1.2's 64 gates: stage registers on the group entering the stage
   * - ``vl_reset``
     - 0
     - 0
     - 16
     -
   * - all
     - 117
     - 15,461
     - 2,570
     - with the 8 bank write gates of release 1.2, which clock macros only

A register that already had a load enable is gated by it, and its load
multiplexer is removed (exact gating). Where the load condition reads a late
input, the gate takes a registered condition that covers every load, and the
exact load stays on the register's data input (covering gating). This is the
case for the memory output registers, whose loads depend on ``mem_a_ready`` and
``mem_w_ready`` (340 ps into the cycle), for the holding register, whose
handshake reads ``iss_valid``, and for the thread enables and control read
data, whose loads wait on the selector's hold of a warp that also follows
``iss_valid``. The stack top, the else entry and the load-table entries are
gated by a covering condition as well, because their exact loads pass through
the divergence test of the whole mask or through the selector's decision.

Some registers were loaded at every edge from a source that itself changes only
on an enable: the operand registers (a macro's read data holds while it does
not read), the selector's per-warp masks and first-group registers, the group
register's instruction fields and the broadcast clones (held gating). Their
gate opens at every edge at which the source may have changed and in reset, so
from the first reset edge on every such register holds the value that release
1.2 would load. Before the first reset, and after a scan shift until the next
reset, their contents may differ from release 1.2's, which no output shows
because the lane's state is undefined there in both releases.

Every gate's enable comes from registers through a few levels of logic, and
none reads an input port. A gate's clock arrives ahead of its flops' clocks
(about 85 ps at SS in release 1.0), so its enable must settle that much earlier
than a flop's data input. Synchronous resets are part of the enables, so every
register that was reset in release 1.2 is still reset. The gates, their
enables, their registers and their kind are listed in ``tests/gating/gates.tsv``,
from which the equivalence model and the gating mutants are made.

Clock tree in release 2.0
=========================

Release 2.0's tree of ``clk`` reaches 17,876 flops, 2,494 of them directly
and the rest through 179 clock gates, and the 34 macro clock pins. The design
below is made by ``flow2/cts.tcl`` with the settings of ``flow2/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - reason
   * - leaf
     - ``BUFx12f`` driving up to 64 clock pins within 30 um
     - 64 scan-flop clock pins (0.46 fF each) and 30 um of wire are about
       35 fF, which a ``BUFx12f`` drives at about 55 ps at SS, under the aim
       of 60 ps
   * - upper levels and root
     - ``BUFx16f`` and ``BUFx24``, root ``BUFx24`` beside the pin
     - a ``BUFx24`` drives four to eight ``BUFx24`` inputs (2.3 fF each) and
       their wires in about 30 ps at SS, so the 400 to 800 leaves need four
       or five levels above them
   * - layers
     - M4 to M7, estimated at M5's 19.3 ohm/um and 0.17 fF/um
     - the clock layers of the floorplan; the platform's default clock wire
       estimate (51 ohm/um) overstates them
   * - skew target
     - 25 ps in the tree builder
     - every flop is on a port path through ``scan_en``, and sign-off holds
       such registers within 33.9 ps of the flops' mean arrival; 9 ps are
       left for what routing adds
   * - clock pins on the placement estimate
     - at most 60 ps at SS
     - the limit is 75 ps, and the routed layout read up to 15 ps more in
       release 1.0; a driver of a clock pin over 60 ps moves up a size
       (``BUFx24``, ``ICGx5`` at most)
   * - gated branches
     - moved, delayed or lifted to within about 20 ps of the mean
     - the tree builder balances the branches behind gates only coarsely

After the tree builder, each gated branch is set against the flops' mean
arrival at SS. A gate whose registers come early moves to a nearby tree net
or takes ``BUFx4`` buffers ahead of its clock pin, one at a time, until it is
within half a buffer of a point 10 ps after the mean, and a gate whose
registers come late tries the nets up to two levels above its own. A move
that would take a net's clock pins over 75 ps on the estimate is not made.
The bank write gates and the macro clock pins hang on the tree net near them
that brings the macros nearest the mean, as in release 1.0, and ``axi_clk``
takes delay buffers at its root until its mean arrival is within half a
buffer of ``clk``'s. The repair that follows keeps every tree buffer, gate and
clock net as built (dont_touch).

The aim for the mean insertion delay of ``clk`` at SS was 210 ps, 20% below
release 1.0's 262.5 ps. The tree builder reaches about 235 ps at placement
with three sizes of buffer on release 1.0's netlist, but the gated branches
of release 2.0 each need a tree of their own below a gate, and a gate whose
flops are spread over a row of the memory queue needs three or four levels
below it. The release 2.0 record gives the insertion delays measured and the
three attempts.

Hold in release 2.0 is repaired once, on the routed layout's parasitics from
sign-off's extractor and rules, to 6 ps past zero at FF and SS, the margin
that the cluster's flat timing takes from the block. The kit's delay cells
``HB1xp67`` to ``HB4xp67`` serve beside the buffers, and an end that meets the
margin gets nothing more. Releases 1.0 to 1.2 repaired hold after the tree on
the placement estimate and again on the global routes, which padded short
paths that routing then lengthened. Each scan chain visits the leaves in
falling order of their clock arrival at SS, in steps of 10 ps, so that a hop
between leaves mostly goes to a flop clocked no later than the one that
launches it.

Clock tree in release 2.1
=========================

Release 2.1 builds the tree of release 2.0's netlist again so that no gated
branch is deeper or earlier than the rest. The tree builder copies each clock
gate by the leaf clusters of its registers, and each copy drives the
registers of one cluster directly, in the place of a leaf buffer. A gated
flop then sits behind the same number of levels as an ungated one, with the
copy's delay in the place of the leaf buffer's, and the tree is balanced at
the flops' clock pins with that delay counted. The design below is made by
``flow21/cts.tcl`` with the settings of ``flow21/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - item
     - choice
     - reason
   * - leaf cluster
     - up to 40 clock pins within 30 um, a ``BUFx12f`` to ``BUFx24`` or a
       gate copy driving it
     - a copy drives about 11 flops (1,410 gates and copies for 15,382
       gated flops), 6 to 15 fF with their wire, which an ``ICGx2`` to
       ``ICGx4`` drives with a 30 to 50 ps edge at SS; an ``ICGx5`` reaches
       the 75 ps limit at about 29 fF, less than a 64-pin leaf of about 35 fF
   * - gate copies
     - the tree builder's, hung on the leaf nets, each sized by its load;
       a gate left above a tree of its own is copied down to its registers
     - a copy keeps its gate's enable and test enable, so each register
       is clocked exactly as before
   * - register clock pins on the placement estimate
     - at most 50 ps at SS
     - the routed wire adds up to 15 ps, and the tree is sized again on the
       global routes
   * - every tree pin on the global routes
     - at most 60 ps at SS
     - the limit is 75 ps; a driver over 60 ps moves up a size
   * - skew target
     - 25 ps in the tree builder
     - sign-off holds the flops within 33.9 ps of their mean arrival

A gate whose registers the tree builder leaves behind one or two levels of
buffers of its own sits that much early on the tree, so its test enable and
enable must be set up before the other gates'. Such a gate gives its buffers
up: its registers are grouped by the buffers that drove them, and the gate
and a copy of it for each further group drive the groups directly, each
placed at its registers, hung on the tree net within 40 um whose arrival at
SS is a copy's delay before the flops' mean (31.5 ps, the median of the tree
builder's copies), and sized by its registers (``ICGx2`` for up to 8,
``ICGx3`` for 16, ``ICGx4`` for 24 and ``ICGx5`` above). The bank write gates
and the macro clock pins hang as in release 2.0, and ``axi_clk`` is balanced
to ``clk`` by buffers at its root.

The drivers of the tree are sized twice. After the tree builder, a driver of a
register clock pin over 50 ps on the placement estimate moves up a size. On
the global routes, whose clock wires go round the macros where the estimate
goes straight, every driver of a tree pin over 60 ps moves up a size, and the
nets that this touches are routed again before the next round. The repair
that follows keeps every tree buffer, gate and clock net as built.

The gates' test enables and the gates in front of the macro enables take
``scan_en`` from buffer trees of their own, which start at three branch
drivers beside the west pin: ``scan_en_branch_1`` (``BUFx24``) for the gates,
``scan_en_branch_2`` (``BUFx24``) for the macro enables and the bank write
gates, and ``scan_en_branch_0`` (``INVx8``) for the loads that take
``scan_en`` inverted. The macros have a branch of their own because their
enables and write gates are set up against the macros' clock, which a write
gate meets about 90 ps before the flops' mean. Each tree is split by place
from its loads up, leaves of 16 loads on a ``BUFx12f`` and 12 branches on a
``BUFx24`` above them, and a buffer whose loads see more than 45 ps on the
estimate moves up a size. The trees are built at placement, before the
placer's repair, which would otherwise join them to the scan flops' tree, and
again after the tree builder for the gate copies. The clock-tree stage's
repair sizes them for the gates' arrival, and from then on their cells and
nets, the branch drivers and the port's net are kept as built (dont_touch)
through routing and the ECO stage, which routes no ``scan_en`` net again.

Setup is repaired with a 15 ps margin after the tree and on the global routes,
because the ECO stage keeps both ``scan_en`` trees as they are. The ECO stage
repairs setup at SS to 15 ps, the goal of 10 ps and the 5 ps by which the
flow's timer read release 2.1's layout better than sign-off did (4.7 ps), and
hold once, to 10 ps, so that the flow's 6 ps are left once the new buffers
are routed.

Resets
======

Both resets are synchronous. Each enters a reset tree of registers that is
cloned toward its loads. The AXI tree has one stage and the core tree three, so the lane's state is
cleared at the third edge after ``rst_n`` is first sampled low. The registers
behind ``iss_ready`` and ``mem_r_ready`` sample ``rst_n`` directly and are also
held low until the third stage has released the logic behind them, so no port
accepts a transfer while that logic is in reset. The edges are given in the
interface document. The minimum length of ``rst_n`` is four ``clk`` cycles,
which covers the three stages and lets the AXI domain see the core reset at one
of its edges. The minimum length of ``axi_rst_n`` is two ``axi_clk`` cycles,
which covers its stage and the ready registers that sample it.

A core reset clears the selector, pipes, queues, load table, control registers
and counters, sets every warp's stack depth to zero and its top entry to all
threads active. It does not clear the SRAM contents. An AXI reset returns the
AXI front end to idle and drops a half-done transfer.

Scan
====

Full scan with eight chains, each within one clock domain. Chain 7 holds the
``axi_clk`` registers and chains 0 to 6 the ``clk`` registers, split into bands
by location. Once the clock tree is built, each chain is stitched again leaf
by leaf, so that most hops join flops behind one leaf buffer, whose clock paths
are common to the leaf and need no hold buffer at the scan input. No chain
ends on a synchronizer's first stage. In the ``shift`` mode
both clocks run at 5 ns from the tester with ``scan_en`` high. Every clock gate
passes the clock while ``scan_en`` is high, and the macros' enables are held
off.

``scan_en`` is timed in ``func`` like the other west inputs, 270 ps after the
flops' mean clock arrival. The scan flops take it through a buffer tree built
by location. The clock gates' SE pins and the gates in front of the macro
enables take it from a branch of their own that starts beside the port,
because a clock gate sits about 85 ps early on the clock tree and could not
meet its setup behind the flops' tree.

Floorplan
=========

The outline is derived from the first full synthesis at P = 4, with flops
counted at the size of a scan flop, because a scan flop (0.3645 um2) is about
five times the average gate.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - logic cells other than flops
     - 60,641
     - 6,593
   * - flops, at scan size
     - 16,765
     - 6,111
   * - hold buffers on macro inputs (estimate)
     - 4,000
     - 292
   * - 16 ``fakeregfile_128x64`` (8.36 x 33.6 um) and one ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 17
     - 4,728
   * - total
     -
     - 17,724

At the starting utilization of 63% the core is 28,133 um2. At 1.6:1 with the
long edges north and south, and rounded to the site grid, the core is 212.112
x 132.570 um, and the die, with a margin of 1.08 um on every side, is 214.272
x 134.730 um. The outline is fixed at RTL freeze.

The block is cut into four vertical slices, one for each pipe, beside a west
strip for control.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - macro band, 67.2 um high, flush with the north edge
     - in slice k, bank columns 2k and 2k + 1, each of two macros stacked
       (macro 0 north). Column 2k is mirrored (MY) so that its pins face east,
       and column 2k + 1 is R0 so that its pins face west. The two face each
       other across one channel, and neighbouring slices meet back to back.
       The east column is flush with the east edge.
   * - channel of slice k
     - the four macros' operand registers, read sequencers, write selects and
       hold buffers in its upper part, and the front of pipe k in its lower
       part. Each macro's 64 operand bits leave the channel once.
   * - band under the macros, slice k
     - pipe k with its three 32:1 selects and the result path to the write
       selects
   * - along the south edge
     - the memory queue and load-return buffer; slot k of each memory bus is
       pinned under pipe k
   * - west strip, 22 um
     - holding register, selector, load table, stack control, control
       registers, AXI front end and reset roots. The stack macro sits at the
       north edge between this strip and column 0, R0, with its pins facing
       west.

The macro band starts at 22 + 8.36 = 30.36 um from the core's west edge. Each
slice is then (212.112 − 30.36) / 4 = 45.44 um wide, and the channel between
facing columns is 45.44 − 2 x 8.36 = 28.72 um, so the rows beside the macros
stay longer than the 14 um below which they get no taps. The macros have a
halo of 1.08 um.

Signal routing uses M2 to M7. Every third M7 track over the whole block (1,116
of 3,348) is kept free for the cluster's buses by routing obstructions placed
by the floorplan script, and no block metal, power included, lies on those
tracks.

Release 2.0 keeps the outline, the macros and every pin of releases 1.0 to
1.2. Its floorplan script places the pins from a list written from release
1.0's floorplan (``flow2/pins.tcl``), so that the cluster's routing to the
lane is unchanged. The units are placed by their connections, as in release
1.0, and not in the slices above. Each pipe reads its operands from all eight
banks through its crossbar and writes its results to all sixteen macros, and
the memory unit takes its addresses from every pipe, so pipe k has no more
wire to slice k than to the others. Trial placements of release 1.0's netlist
with the slices as inclusive regions (the setting ``region_units`` of the
release 2.0 flow) gave these results at placement:

.. list-table::
   :header-rows: 1

   * - regions
     - wire length (um)
     - worst setup slack at SS (ps)
   * - none, as built
     - 610,343
     - +14.2
   * - memory unit along the south edge, pipe k under slice k and up the lower
       half of its channel
     - 913,520
     - -314.5
   * - memory unit along the south edge alone
     - 667,537
     - -96.4
   * - pipe k over the whole of slice k and its channel
     - placement stops: the other cells need 281% of what the regions leave
     -

The plan for release 2.0 therefore follows the data flow. The memory unit
fills the south band under its bus slots and the selector the west strip, as
the placer puts them. Pipes 0, 1 and 2 lie from west to east between the
channels and the memory band, and pipe 3 fills the east slice, its channel
and the band below it, where the crossbar and result wires put them. The
unit picture of the release 2.0 record shows where each unit is placed.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
   * - M5
     - vertical straps over core and macros, joined to the macros' M4 supply
       pins
     - 0.12, 2.688
   * - M6
     - horizontal straps below the macro band
     - 0.288, 5.4
   * - M7
     - short pads of the via stacks, on unreserved tracks only
     -
   * - M8
     - horizontal straps, over the M6 straps below the band
     - 0.288, 5.4
   * - M9
     - vertical straps, the block's supply pins
     - 1.6, 10.8

Below the macro band, M6 and M8 are joined by via stacks on every thirtieth
M7 track that is not reserved, with a cut pitch of 0.078 um. The M6 straps are
left out over the band (the rows of the register-file macros and the channels
between them), because wires that cross the macros from slice to slice have
only M6 there. Each M5 strap in the band meets every M8 strap of its net
through a stack of two cuts on each of V5, V6 and V7. The M5 pitch is three M7
tracks times 14, and each strap starts 24 nm short of an unreserved M7 track,
so that every strap holds a track for its stacks. Each macro carries three
more M5 straps of its own height between each pair of the core's, 0.768,
1.344 and 1.92 um from it, joined to its M4 supply pins, so that the macro's
current reaches a stack within a short run of M5. No stack stands within 1 um
of a macro's pin strip, where the pins' wires leave on M6, nor within 0.5 um
of an M8 strap's end. The M8 to M9 vias
have a cut pitch of 0.114 um.

The static drop is held within 2% of the supply on VDD and VSS at the sign-off
workload, with 1.2 mW on each register-file macro and 0.5 mW on the stack
macro. These macro figures are estimates on an abstract SRAM model, so every
drop figure that rests on them is an estimate.

Budgets
=======

The figures are at the slow corner (SS, 0.63 V, 100 C) with 20 ps of setup
uncertainty and 5% OCV (10% on the macros, which have only a typical view).

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - any register to register stage
     - about 520 ps of logic after a scan flop's 76 ps clock-to-output and
       25 ps setup
   * - macro read
     - clock-to-output 218 ps (240 derated) and about 30 ps of wire into the
       operand register
   * - crossbar
     - operand register, up to 150 um of operand bus, a 32-way AND-OR with a
       one-hot select registered a cycle early beside the pipe, into the pipe
       register
   * - FMA stage
     - about 520 ps of logic
   * - write
     - pipe result register, result bus, P + 1 : 1 selection, hold buffers and
       55 ps of macro setup
   * - broadcast
     - one cycle from the group register to the cloned registers of each
       slice
   * - issue, mask return, ``rst_n``
     - 270 ps outside the block, 388 ps inside, less the clock's arrival
   * - memory channels
     - 340 ps outside, 318 ps inside
   * - AXI4-Lite
     - 610 ps outside, 746 ps inside on ``axi_clk``

Spare cells
===========

Release 1.1 carries a field of spare cells for later metal-only fixes. The
ECO places it after its own cells are legalized and before fill, in free sites
only, and moves no cell of the release 1.0 layout. The field is a grid of
clusters. Each cluster holds the cells below and one ``TIELOx1_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - reach (um)
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 32
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 34
   * - ``inv``
     - ``INVx2_ASAP7_75t_L``
     - 2
     - 48
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 74
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - 32, 33
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - 34
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 51
   * - ``mux``
     - ``AO22x2_ASAP7_75t_L``
     - 1
     - 56
   * - ``flop``
     - ``SDFHx2_ASAP7_75t_L``
     - 2
     - 42

The content covers what a late logic fix needs. NAND2 and NOR2 add a missing
term, the inverters fix a polarity, AOI and OAI give an AND-OR term in one
stage, XOR2 serves a compare or parity bit, the buffer drives a moved load and
the flip-flops hold a new register bit or pipeline stage. NAND2, NOR2, the
inverter and the flip-flop come twice because a fix mostly needs two of them.
The kit has no multiplexer cell, so a mux is the AO22x2 with one of the
inverters on its select. The inverter and the flip-flop are x2 cells because
INVx1 and SDFHx1 reach only 30 and 27 um, and XOR2x2 has the smaller input of
the two XOR2 sizes (0.9 against 1.5 fF).

A spare's reach is the longest wire that it drives in 5% of the cycle at SS.
The wire costs the growth of the spare's delay with the wire's capacitance, in
the kit's LVT tables at SS with a 40 ps input slew, plus the wire's own Elmore
delay into a 0.6 fF pin (an INVx1 input), at the kit's signal-wire figures.
A spare at the end of its reach adds its wire, about as much again on its
input wire, and its own delay of 10 to 45 ps to a path, about 100 ps in all.
Of the register data inputs of release 1.0, 86% have at least 102 ps of
setup slack at SS. A 10% share would make the same fix cost 150 to 180 ps,
and only 63% have 150 ps. The weakest spares (NAND2x1 and AOI21x1) set the
field's reach at 32 um.

The core is cut into squares of at most 24 um, and each square that holds
rows gets one cluster, placed as near the square's centre as its free sites
allow. No point of the core lies farther than 22.8 um (Manhattan) from a
centre, which leaves the rest of the reach for a cluster's offset. A spare's
pins and obstructions keep their spacing from the routed wires over the free
sites, so a flip-flop, which has M2 inside, can sit several um from the centre.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cycle at SS, share of the spare's own wire
     - 678 ps, 5% (34 ps)
   * - wire resistance and capacitance
     - 32.3 ohm/um, 0.173 fF/um
   * - register data inputs of release 1.0 with 102 ps of slack or more
     - 15,446 of 17,956
   * - reach of the field
     - 32 um
   * - grid
     - 9 x 6 squares of 23.57 x 22.10 um
   * - clusters
     - 54
   * - spare cells
     - 810, and 54 tie cells (0.9% of the 91,980 cells of release 1.0)
   * - sites in rows, free in release 1.0
     - 22,624 um2, 8,109 um2
   * - area of the field
     - 119 um2
   * - farthest cell from its centre, on the release 1.0 layout
     - 14.1 um
   * - farthest point of the rows from a spare of one kind, on the same layout
     - 26.7 um

Every input of a spare, a flip-flop's CLK, D, SE and SI included, is on its
cluster's tie net, and every output is open, so an unused spare never
switches. Spares, tie cells and tie nets are dont_touch and placed FIRM in the
orientation of their row. They are named ``spare_<cluster>_<kind>_<copy>``,
``spare_<cluster>_tie_low`` and, for the net, ``spare_<cluster>_low``, so that
repair leaves them alone and the frozen comparison of sign-off can except them
by name.

A fix moves a spare's pins from the tie net to real nets in metal alone. A
spare flip-flop takes its clock from the nearest leaf net of its domain's
tree, ``clk`` in the core and ``axi_clk`` in the AXI front end, and from a net
behind a clock gate only when the new register belongs to that gate's group.
The added pin and wire must keep the leaf within the 75 ps clock-path
transition at SS. The flip-flop has no reset pin, and both resets are
synchronous, so a register that must be cleared gets its reset in its D
logic. Spare gates of that logic take the reset from a nearby net of the
last stage of its domain's reset tree (the third stage of the core tree, the
one stage of the AXI tree), so that the new register is
cleared on the same edge as the logic around it. SE and SI stay on the tie
net, so the register is left out of the scan chains and loads D in the shift
mode too.

Release 1.2 is such a fix, made in metal alone on the release 1.1 layout. It
adds the SAT bit of STATUS and changes the ID's revision, and no cell is
added, moved or resized. Spare gates take their pins off the tie nets and onto
signal nets to form the SAT logic and its read path, and a few input pins of
the existing read-data logic are moved to other nets. SAT is held in a spare
flip-flop that is clocked from the nearest ``clk`` leaf net and cleared
through the spare gates of its D logic. Its SE and SI stay on the tie net,
which keeps SAT out of the scan chains.

Release 2.0 carries the same field, placed by its own flow at placement
(``flow2/place.tcl``), after the cells are legalized and before the clock
tree, in the clusters and contents above, and checked by the same spare
check. Its reach rests on release 2.0's own share of flop data inputs with
102 ps of setup slack at SS (``make r2-step-slack-share``), which the release
2.0 record gives beside release 1.2's.

