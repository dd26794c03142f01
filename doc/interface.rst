=====================
vlane interface
=====================

This document gives what is seen at the ports and in the registers of
``vlane``, the vector lane. It is complete enough to verify the lane from its
ports. Cycle numbers refer to ``clk``. A transfer on a valid/ready channel
completes at a rising edge of its clock at which both valid and ready are high.
"Cycle c" is the clock period that ends with edge c+1, and a handshake "in cycle
c" completes at the end of that cycle.

Ports
=====

Every port is registered inside the lane. No logic lies between a pin and its
first or last register except the channel's own handshake. North and east carry
no pins.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.475 GHz
   * - ``axi_clk``
     - in
     - 1
     - west
     - AXI4-Lite clock, ``clk`` divided by two in the cluster, rising with every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``iss_valid``, ``iss_ready``
     - in, out
     - 1, 1
     - west
     - issue channel handshake
   * - ``iss_data``
     - in
     - 64
     - west
     - one decoded vector operation (see Issue format)
   * - ``msk_valid``
     - out
     - 1
     - west
     - mask return strobe, one cycle per result, no ready
   * - ``msk_warp``
     - out
     - 3
     - west
     - warp of the returned mask
   * - ``msk_mask``
     - out
     - 32
     - west
     - returned mask, bit t for thread t
   * - ``msk_vote``
     - out
     - 1
     - west
     - 1 for a vote result, 0 for a branch or join result
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - see below
     - west
     - AXI4-Lite slave on ``axi_clk``: ``awaddr[11:0]``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bresp[1:0]``, ``araddr[11:0]``, ``rdata[31:0]``, ``rresp[1:0]`` and the ten valid and ready signals
   * - ``mem_a_valid``, ``mem_a_ready``
     - out, in
     - 1, 1
     - south
     - memory address channel handshake
   * - ``mem_a_addr``
     - out
     - 128
     - south
     - four 32-bit addresses, slot k in bits 32k+31:32k
   * - ``mem_a_warp``, ``mem_a_reg``
     - out
     - 3, 4
     - south
     - warp and ``rd`` field of the instruction
   * - ``mem_a_store``
     - out
     - 1
     - south
     - 1 for a store beat, 0 for a load beat
   * - ``mem_a_entry``
     - out
     - 3
     - south
     - load-table entry of a load, 0 for a store
   * - ``mem_a_thread``, ``mem_a_slot_valid``
     - out
     - 20, 4
     - south
     - thread index of slot k in bits 5k+4:5k, and slot k valid in bit k
   * - ``mem_w_valid``, ``mem_w_ready``
     - out, in
     - 1, 1
     - south
     - store data channel handshake
   * - ``mem_w_data``
     - out
     - 128
     - south
     - four 32-bit store data words, slot k in bits 32k+31:32k
   * - ``mem_r_valid``, ``mem_r_ready``
     - in, out
     - 1, 1
     - south
     - load return channel handshake
   * - ``mem_r_data``
     - in
     - 128
     - south
     - four 32-bit load data words, slot k in bits 32k+31:32k
   * - ``mem_r_entry``
     - in
     - 3
     - south
     - load-table entry, copied from the load's address beat
   * - ``mem_r_thread``, ``mem_r_slot_valid``
     - in
     - 20, 4
     - south
     - thread index and valid bit of each slot
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable; low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - west
     - scan chains; chain 7 holds the ``axi_clk`` registers

The port budgets are the specification's: 270 ps for the issue channel, the
mask return, ``rst_n`` and the scan ports, 340 ps for the memory channels, both
on ``clk``, and 610 ps on ``axi_clk`` for AXI4-Lite and ``axi_rst_n``. The
external driver is ``BUFx4_ASAP7_75t_R`` with loads of 4 fF on the west edge
and 8 fF on the south edge.

Issue format
============

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``op``
     - operation code
   * - 8:6
     - ``warp``
     - warp 0 to 7
   * - 12:9
     - ``rd``
     - destination register
   * - 16:13
     - ``ra``
     - source register A
   * - 20:17
     - ``rb``
     - source register B
   * - 24:21
     - ``rc``
     - source register C
   * - 31:25
     - reserved
     - ignored by the lane; the issue unit sends zero
   * - 63:32
     - ``imm``
     - 32-bit immediate, branch token or join token

Each warp has 16 registers of 32 bits per thread. The sources of an operation
are read in the order A, B, C, one per cycle, so an operation with n sources
keeps each register-file macro that it reads busy for n cycles.

.. list-table:: Operations
   :header-rows: 1

   * - ``op``
     - name
     - sources
     - result in ``rd`` of each active thread
   * - 0x00
     - ADD
     - ra, rb
     - ra + rb (modulo 2^32)
   * - 0x01
     - SUB
     - ra, rb
     - ra − rb
   * - 0x02
     - AND
     - ra, rb
     - ra & rb
   * - 0x03
     - OR
     - ra, rb
     - ra | rb
   * - 0x04
     - XOR
     - ra, rb
     - ra ^ rb
   * - 0x05
     - SLL
     - ra, rb
     - ra shifted left by rb[4:0]
   * - 0x06
     - SRL
     - ra, rb
     - ra shifted right by rb[4:0], zeros in
   * - 0x07
     - SRA
     - ra, rb
     - ra shifted right by rb[4:0], sign in
   * - 0x08
     - SLT
     - ra, rb
     - 1 if ra < rb as signed numbers, else 0
   * - 0x09
     - SLTU
     - ra, rb
     - 1 if ra < rb as unsigned numbers, else 0
   * - 0x0A
     - SEQ
     - ra, rb
     - 1 if ra = rb, else 0
   * - 0x10 to 0x1A
     - ADDI to SEQI
     - ra
     - as 0x00 to 0x0A with ``imm`` in place of rb
   * - 0x1C
     - LI
     - none
     - ``imm``
   * - 0x1D
     - TID
     - none
     - thread index + ``imm``
   * - 0x20
     - FMA
     - ra, rb, rc
     - ra × rb + rc
   * - 0x21
     - FMS
     - ra, rb, rc
     - ra × rb − rc
   * - 0x22
     - FNMA
     - ra, rb, rc
     - −(ra × rb) + rc
   * - 0x23
     - FNMS
     - ra, rb, rc
     - −(ra × rb) − rc
   * - 0x24
     - FMUL
     - ra, rb
     - ra × rb
   * - 0x25
     - FADD
     - ra, rb
     - ra + rb
   * - 0x26
     - FSUB
     - ra, rb
     - ra − rb
   * - 0x30
     - LD
     - ra
     - memory word at ra + ``imm``, written when the load returns
   * - 0x31
     - ST
     - ra, rb
     - none; stores rb at ra + ``imm``
   * - 0x38
     - BRA
     - ra
     - none; branch on ra ≠ 0, mask returned
   * - 0x39
     - JOIN
     - none
     - none; pops the reconvergence stack, mask returned
   * - 0x3A
     - VOTE
     - ra
     - none; mask of threads with ra ≠ 0 returned
   * - others
     - none
     - none
     - none; the instruction takes one empty slot

Floating-point operations are IEEE 754 binary32 fused multiply-adds with a
single rounding, to nearest even. Subnormal inputs and results are kept. Every
NaN result, from a NaN input or an invalid operation, is 0x7FC00000. FMUL is
computed as ra × rb + (−0) and FADD as ra × 1.0 + rb, so both round once and
keep the sign of zero as IEEE 754 gives it. No exception flags are kept.

Active threads
==============

The active mask of an instruction is the top entry of its warp's reconvergence
stack AND its warp's thread enable register. The lane takes the mask in the
cycle in which it decides the instruction's first group. A thread enable write
that completes in an earlier cycle is seen by the instruction, and one that
completes later is not. A write to TEN[w] waits in the core domain while an
instruction of warp w is held waiting for its first decision, and in the cycle
of an issue handshake, so that the lane can compute ``iss_ready`` one cycle
ahead. The AXI response of that write comes correspondingly later.

An instruction with no active thread takes one empty slot, reads nothing and
writes nothing. A BRA or VOTE with no active thread returns an all-zero mask at
the normal latency. An LD or ST with no active thread sends no memory beat,
takes no memory-queue credit and allocates no load-table entry.

Issue timing and the scoreboard contract
========================================

``iss_ready`` is a register output. It is high in a cycle exactly when one of
these holds:

* the holding register is empty and no instruction was accepted in the cycle
  before, or
* the lane decides the last slot of the instruction in the holding register in
  that cycle.

An instruction accepted at the end of cycle c is decided no earlier than cycle
c + 1, and ``iss_ready`` is low in cycle c + 1. Every delay of an accepted
instruction (a busy macro, a memory-queue credit, the load interlock, an empty
slot forced by a waiting load return) therefore delays the next handshake. The
dispatch rule and its cycle counts are in the specification's section on
dispatch.

Results are written at a fixed latency. An operation writes its register at
the end of cycle D + 12, where D is the cycle in which its group was decided,
and returns its mask in cycle D + 13. The register-file macros return the old
contents to a read during a write of the same row.

The issue unit's scoreboard keeps three rules:

#. **Register dependency.** Let R be the first cycle after the handshake of
   instruction I1 in which ``iss_ready`` is high. An instruction I2 of the same
   warp that reads or writes a register written by I1 may be accepted in cycle
   R + 10 or later. The rule is exact when I1's last slot is decided in cycle
   R, so I2 accepted in cycle R + 9 can read the old value in the threads of
   I1's last group. When I1 has one slot that was decided in the cycle after its
   handshake, R is one cycle later than that decision and the rule holds with one
   cycle of margin.
#. **Branch rule.** After a BRA, JOIN or VOTE of a warp, the issue unit sends
   no instruction of that warp until ``msk_valid`` has returned that
   instruction's mask. The warp's next instruction may be accepted in the
   cycle in which ``msk_valid`` is high.
#. **Loads.** The lane holds an instruction in its holding register while a
   load of the same warp to any register that the instruction reads or writes is
   outstanding, and while the load table is full for a new load. The issue unit
   needs no rule of its own for loads.

Mask return
===========

``msk_valid`` is high for one cycle for each BRA, JOIN and VOTE, in cycle
D + 13 of its last group, where D is that group's decision cycle. It has no
ready and cannot be refused. ``msk_warp`` gives the warp.

* BRA returns the taken mask: the active threads whose ra is not zero.
* VOTE returns the same mask with ``msk_vote`` high. It does not change the
  stack.
* JOIN returns the warp's new top mask after the pop (the popped entry's mask,
  not masked by the thread enables), or the unchanged top mask at depth 0.

Reconvergence stack
===================

Each warp has a top mask in flip-flops and up to eight further entries in the
stack macro. An entry is a 32-bit thread mask and a 32-bit token. After a core
reset every warp has depth 0 and a top mask of all ones.

* BRA with a taken mask T and active mask A. When T is zero or equal to A the
  branch is uniform and the stack is unchanged. Otherwise the branch diverges:
  the lane pushes the outer entry (the old top mask, token ``imm``) and then the
  else entry (A AND NOT T, token ``imm``), sets the top mask to T, and adds 2
  to the depth. The taken side therefore runs first. A diverging BRA at depth 7
  or 8 sets the warp's overflow bit in STATUS, leaves the stack unchanged and
  still returns its taken mask.
* JOIN at depth 0 sets the warp's underflow bit and leaves the stack unchanged.
  Otherwise it pops the last pushed entry into the top and subtracts 1 from the
  depth. If ``imm`` differs from the popped entry's token, the warp's token
  mismatch bit is set; the pop takes place all the same.

DEPTH changes in the cycle in which the mask is returned, by 2 at once for a
diverging BRA.

A divergent region is therefore run as: BRA, the taken side, JOIN, the else
side, JOIN. A JOIN returns its mask, so the branch rule also holds the warp's
next instruction until the new top is in place.

Memory channels
===============

Each memory group of an LD or ST sends one address beat on ``mem_a``, and each
ST group also one data beat on ``mem_w``, in cycle D + 13 of the group at the
earliest. Slot k carries the thread that pipe k executes. Unused slots have
their valid bit low and carry zero. The address of a thread is ra + ``imm``
(modulo 2^32). Beats leave in the order of their groups on both channels, and a
store's address and data beats are sent independently, so the data beat may be
accepted before or after its address beat. A load's address beat is sent only
after the data beats of all older stores have been accepted.

The memory unit returns each load beat on ``mem_r`` with the beat's
``mem_a_entry``, threads and slot valid bits. It may return beats in any order,
may split or merge slots between beats, and may hold ``mem_r_valid`` low for
any time. It may return a slot again only before the last slot of the same load
has been returned. The lane writes a returned slot to register ``rd`` of the
entry's warp when the entry is outstanding and that thread of it has not yet
been written. Every other slot is accepted and dropped. An entry is released
when its last outstanding thread is written.

Load returns use no dispatch slot. The lane writes a beat through the
register-file write ports in a cycle in which no result writes the same macros.
A beat that has waited 16 cycles makes the lane leave one dispatch slot empty,
which frees every write port 13 cycles later.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register-file row in one cycle
     - the read returns the old contents
   * - a load return and a result on one macro in one cycle
     - the result is written; the return waits
   * - two loads of one warp to one register
     - the second waits in the holding register until the first is released
   * - a store and a load to one address
     - the lane sends them in issue order; the order in which memory performs
       them is the memory unit's
   * - a thread enable write while that warp's instruction is in flight
     - an instruction whose first group was decided before the write completed
       keeps its mask; the write waits while an instruction of that warp is
       held before its first decision
   * - a counter read in a cycle in which the counter counts
     - the read returns the value before that cycle's increment
   * - a counter write in a cycle in which the counter counts
     - the written value is kept and the increment is lost, also when the
       counter holds 0xFFFFFFFF
   * - an event of a counter that holds 0xFFFFFFFF
     - the counter keeps 0xFFFFFFFF (release 1.0 wraps to 0)
   * - an AXI write and read accepted in the same ``axi_clk`` cycle
     - the write is performed first, so the read returns the new value

Core reset and the memory channels
----------------------------------

A core reset abandons every memory transfer in flight. The cluster's reset
controller must make the memory unit drop, for this lane, every outstanding
load and every store address or store data beat that has not been paired, so
that no beat of those loads reaches the lane after the reset. After the reset
the lane accepts and drops a load return whose entry is free.

Control and status registers
============================

The registers are reached through AXI4-Lite at ``axi_clk``. Addresses are byte
addresses, and only aligned 32-bit accesses are defined. ``wstrb`` selects the
bytes written. Reads and writes of addresses not listed, and unaligned
accesses, return OKAY, read zero and change nothing. A STATUS bit that is set
in the cycle of a write that clears it stays set.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x564C0204
     - bits 31:16 0x564C, bits 15:8 the revision, bits 7:0 ``PIPES``. The
       revision is 2 in release 1.2, 1 in release 1.1 (0x564C0104) and 0 in
       release 1.0 (0x564C0004).
   * - 0x004
     - STATUS
     - RO, W1C
     - 0
     - flags and busy, given in the STATUS table below
   * - 0x010 + 4w
     - TEN[w]
     - RW
     - 0xFFFFFFFF
     - thread enables of warp w
   * - 0x040
     - DEPTH
     - RO
     - 0
     - stack depth of warp w in bits 4w+3:4w
   * - 0x080
     - CNT_INSTR
     - RW
     - 0
     - instructions accepted
   * - 0x084
     - CNT_GROUP
     - RW
     - 0
     - groups decided that read or write at least one thread
   * - 0x088
     - CNT_EMPTY
     - RW
     - 0
     - empty slots decided
   * - 0x08C
     - CNT_BUSY
     - RW
     - 0
     - cycles in which a started instruction's next group waited for a busy
       macro
   * - 0x090
     - CNT_CREDIT
     - RW
     - 0
     - cycles in which a memory group waited for a queue credit
   * - 0x094
     - CNT_HOLD
     - RW
     - 0
     - cycles in which the holding register waited on the load interlock or a
       full load table
   * - 0x098
     - CNT_BEAT
     - RW
     - 0
     - load-return beats that write at least one thread
   * - 0x09C
     - CNT_CYCLE
     - RW
     - 0
     - ``clk`` cycles

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - access
     - reset
     - content
   * - 7:0
     - W1C
     - 0
     - stack overflow of warp w in bit w
   * - 15:8
     - W1C
     - 0
     - stack underflow of warp w in bit 8 + w
   * - 23:16
     - W1C
     - 0
     - join token mismatch of warp w in bit 16 + w
   * - 24
     - RO
     - 0
     - busy
   * - 25
     - W1C
     - 0
     - SAT, a counter has held 0xFFFFFFFF. From release 1.2. In releases
       1.0 and 1.1 the bit reads 0 and writes to it are ignored.
   * - 31:26
     - RO
     - 0
     - reserved, read as 0

Each counter adds one for each event and stops at 0xFFFFFFFF, which it keeps
until it is written. A write loads the bytes that ``wstrb`` selects, whatever
the count, as for the other registers. CNT_CYCLE reaches 0xFFFFFFFF after
2^32 cycles (2.9 s at 1.475 GHz), so a profile longer than that reads as
saturated. In release 1.0 the counters wrap from 0xFFFFFFFF to 0 instead.

SAT is set at the end of every cycle in which one of the eight counters holds
0xFFFFFFFF, whether the counter counted up to that value or was written with
it. A counter that first holds 0xFFFFFFFF in cycle c makes SAT read 1 from
cycle c + 1, and one read of STATUS then shows that a profile overran. Writing
1 to bit 25 with ``wstrb[3]`` high clears SAT. By the rule for STATUS bits
above, SAT stays 1 when a counter still holds 0xFFFFFFFF in the cycle of that
write, so software rewrites the counter before it clears SAT.

Busy is high while the holding register, the pipes, the memory queue or the
load-return buffer hold anything, or a load is outstanding. The control
registers live in the core domain. A core reset clears them, and an AXI reset
leaves them as they are.

AXI4-Lite behaviour
-------------------

The slave accepts one transfer at a time. AW and W may arrive in either order or
together. ``bresp`` and ``rresp`` are OKAY (0) except as given under Resets. The
latency from a request to its response is not fixed, and a master must not
count on it.

Resets
======

Both resets are synchronous to their own clock and active low. The edges below
are counted on ``clk``. E0 is the first edge at which ``rst_n`` is sampled low,
and R0 the first edge at which it is sampled high again.

.. list-table:: Core reset
   :header-rows: 1

   * - item
     - edges
   * - ``iss_ready`` and ``mem_r_ready`` low
     - from E0 (an instruction taken at E0 is abandoned, while a load-return
       beat taken at E0 may still be written)
   * - ``msk_valid``, ``mem_a_valid`` and ``mem_w_valid`` low
     - from E0 + 3
   * - lane state cleared
     - at E0 + 3
   * - register-file writes of results and load-return beats
     - may still take place up to E0 + 3 and none after it. The rest of the
       register file keeps its contents.
   * - ``iss_ready`` and ``mem_r_ready`` high again
     - from R0 + 3, so the first transfer completes at R0 + 4
   * - AXI ready outputs low
     - from the first ``axi_clk`` edge at or after E0 + 1, until the first
       ``axi_clk`` edge at or after R0 + 4
   * - ``CNT_CYCLE`` held at 0
     - from E0 + 3, and it counts every ``clk`` edge again from R0 + 3
   * - minimum length
     - 4 ``clk`` cycles

An AXI transfer that was accepted and has not been performed in the core
domain when the core reset reaches it is answered with SLVERR (2), with zero
read data.

.. list-table:: AXI reset
   :header-rows: 1

   * - item
     - edges
   * - AXI ready outputs, ``bvalid`` and ``rvalid`` low
     - from the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low
   * - AXI front end cleared
     - at the next ``axi_clk`` edge
   * - AXI ready outputs high again
     - from the ``axi_clk`` edge after the first at which ``axi_rst_n`` is
       sampled high, while the core is out of reset
   * - minimum length
     - 2 ``axi_clk`` cycles

An AXI reset drops a half-done AXI transfer. A register write already passed to
the core domain is still performed. The control registers keep their values.
