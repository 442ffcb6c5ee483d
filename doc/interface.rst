Spurrite-CFA interface
======================

This document gives everything that is seen at the ports of ``spurrite_cfa``:
the pins, the command words, the registers, the coil tables and the current
words. The arithmetic behind the currents is in the specification
(the specification, Numeric definitions).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 160 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, 80 MHz, edges aligned with every second ``clk`` edge
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - north
     - AXI reset, active low
   * - ``cmd_in_valid``, ``cmd_in_data``
     - in
     - 1, 64
     - ``clk``
     - west
     - command bus from the instance to the west
   * - ``cmd_out_valid``, ``cmd_out_data``
     - out
     - 1, 64
     - ``clk``
     - east
     - the command bus delayed by one cycle, to the instance to the east
   * - ``cur_valid``, ``cur_ready``, ``cur_last``, ``cur_data``
     - out, in, out, out
     - 1, 1, 1, 64
     - ``clk``
     - south
     - current stream to the amplifier link
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``s_axi_aclk``
     - north
     - AXI4-Lite slave, 16-bit byte address, 32-bit data, ``wstrb``
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - 1, 1, 8
     -
     - south
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - south
     - chain outputs

In functional use ``scan_en`` and ``test_mode`` are held low.

Command bus
-----------

A word is transferred in every ``clk`` cycle in which ``cmd_in_valid`` is high.
There is no back-pressure. Every word, whatever its type or tag, is forwarded
unchanged on ``cmd_out_valid`` and ``cmd_out_data`` one cycle later, in reset too.

The decode sees each word in the cycle after the edge that samples it, and
the commit rules of the specification are judged in that cycle. A commit word
sampled at the edge of the last current transfer of a running allocation, or
one edge before it, is therefore dropped with ``OVERRUN``. One sampled at the
next edge after it meets no running allocation, so it is accepted if the
other rules hold.

.. list-table::
   :header-rows: 1

   * - type ``[63:60]``
     - word
     - payload
   * - 1
     - ``POS_X``
     - x, signed, 1 nm, in ``[31:0]``
   * - 2
     - ``POS_Y``
     - y, signed, 1 nm, in ``[31:0]``
   * - 3
     - ``POS_RZ``
     - rz, signed, 1 nrad, in ``[23:0]``
   * - 4
     - ``WRENCH_0``
     - Fx in ``[23:0]``, Fy in ``[47:24]``
   * - 5
     - ``WRENCH_1``
     - Fz in ``[23:0]``, Tx in ``[47:24]``
   * - 6
     - ``WRENCH_2``
     - Ty in ``[23:0]``, Tz in ``[47:24]``; the commit word

Wrench words carry the array tag in ``[57:56]``, and an instance decodes only
those whose tag equals its ``ARRAY`` field. Position words are decoded by every
instance whatever their tag. Other types, and bits not listed, are ignored.
Wrench components are signed 24-bit values in the units of the specification's
column of A (2^-16 N for forces, 2^-16 N times 2^20 nm for torques).

The received-word mask has one bit for each of ``POS_X``, ``POS_Y``, ``POS_RZ``,
``WRENCH_0`` and ``WRENCH_1``. The ``WRENCH_2`` word for this array is the commit
word, and the specification's commit rules decide whether it is accepted.

Current stream
--------------

``cur_data`` carries two coil entries a word, the first in ``[31:0]`` and the
second in ``[63:32]``, in active-index order. A word is transferred in a cycle
with ``cur_valid`` and ``cur_ready`` both high. Once ``cur_valid`` is high, it
stays high and ``cur_data`` and ``cur_last`` stay unchanged until the transfer,
unless a core reset abandons the allocation. ``cur_last`` marks the last word of
an allocation.

.. list-table::
   :header-rows: 1

   * - bits of an entry
     - field
   * - ``[15:0]``
     - current, signed, 2^-10 A
   * - ``[23:16]``
     - coil number (16 x row + column)
   * - ``[24]``
     - valid: the entry carries a coil
   * - ``[25]``
     - saturated: the current was clamped to the coil's limit
   * - ``[26]``
     - fault: the solver faulted, and the current is zero
   * - ``[27]``
     - empty: the allocation had no active coil
   * - ``[29:28]``
     - array number of the allocation
   * - ``[31:30]``
     - zero

With an odd number of active coils the second entry of the last word is all
zero. An allocation with no active coil sends one word whose first entry has
only the empty flag and the array number set, and whose second entry is zero.

Each allocation's frame, up to and including its ``cur_last`` word, replaces the
instance's previous set of coil currents. The amplifier link must drive to zero
every coil that is absent from the latest frame of every instance. This also
covers a fault frame and an empty frame. A core reset ends a frame without
``cur_last``, so the amplifier link must discard an unfinished frame when the
instance's ``rst_n`` is asserted, for example by taking the same reset.

Registers
---------

The register file lives in the core domain and is reached through the AXI4-Lite
slave. Addresses are byte addresses; accesses are 32-bit, and ``wstrb`` selects
the bytes written. Address bits 1:0 are ignored. An address that is not listed
answers ``SLVERR``. A write to a read-only register is ignored and a read of a
write-only register returns 0, both with ``OKAY``. While the core is in reset,
every access except a read of ``ID`` answers ``SLVERR`` with no effect (the
specification, Core reset alone, gives the edges). A read samples the registers
in the ``clk`` cycle that starts at the ``s_axi_aclk`` edge at which its address
is taken. A read taken at the same edge as a write to any address other than
``TABLE_COMMIT`` and ``TABLE_FETCH`` samples in the next cycle, after the write
is performed. A read taken at the edge at which a table fetch is performed, or
at either of the two ``clk`` edges after it, samples in the third cycle after
the fetch's edge, when the fetched words are staged.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x43464131
     - identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` ENABLE, ``[9:8]`` ARRAY
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - ``[0]`` BUSY, ``[1]`` TABLE_PENDING, ``[8]`` OVERRUN, ``[9]`` INCOMPLETE,
       ``[10]`` FAULT, ``[11]`` SATURATED (added in release 1.2); writing 1
       clears bits 8 to 11
   * - 0x000C
     - ``ALLOC_COUNT``
     - RO
     - 0
     - ``[15:0]`` allocations completed, wrapping
   * - 0x0010
     - ``OFFSET_X``
     - RW
     - 0
     - array offset x, signed, 1 nm
   * - 0x0014
     - ``OFFSET_Y``
     - RW
     - 0
     - array offset y, signed, 1 nm
   * - 0x0018
     - ``FOOT_X``
     - RW
     - 0
     - ``[27:0]`` footprint half-width in x, 1 nm
   * - 0x001C
     - ``FOOT_Y``
     - RW
     - 0
     - ``[27:0]`` footprint half-width in y, 1 nm
   * - 0x0020
     - ``PHASE_GAIN``
     - RW
     - 0
     - ``[23:0]`` phase per nm, 2^-40 of a period
   * - 0x0024
     - ``PHASE_OFFSET``
     - RW
     - 0
     - ``[15:0]`` phase offset, 2^-16 of a period
   * - 0x0028
     - ``DAMPING``
     - RW
     - 0x54000000
     - lambda, FP32
   * - 0x002C
     - ``SAT_COUNT`` (added in release 1.2)
     - RO
     - 0
     - ``[5:0]`` saturated entries, ``[13:8]`` valid entries and ``[23:16]``
       the low byte of ``ALLOC_COUNT``, all of the last allocation counted
   * - 0x0030
     - ``TABLE_COIL``
     - RW
     - 0
     - ``[7:0]`` coil number for commit and fetch
   * - 0x0034
     - ``TABLE_COMMIT``
     - WO
     -
     - any write commits the staging register to coil ``TABLE_COIL``
   * - 0x0038
     - ``TABLE_FETCH``
     - WO
     -
     - any write loads the staging register from coil ``TABLE_COIL``
   * - 0x0040, 0x0044
     - ``STAGE_GEOMETRY0``, ``1``
     - RW
     - 0
     - geometry word, bits 31:0 and 63:32
   * - 0x0048 to 0x0064
     - ``STAGE_HARMONIC0`` to ``7``
     - RW
     - 0
     - harmonic memory m's word is {``STAGE_HARMONIC(2m+1)``, ``STAGE_HARMONIC(2m)``}
   * - 0x0068
     - ``STAGE_LIMITS``
     - RW
     - 0
     - limits word

Unused bits read as zero and ignore writes. ``DAMPING`` accepts only a finite,
positive value of at least 2^41 (0x54000000), the specification's floor. Any
other write answers ``SLVERR`` and leaves it unchanged. The check applies to the
value that ``DAMPING`` would hold after the write, with the bytes that ``wstrb``
leaves unwritten. The floor is about 2^-10 of the largest diagonal that 48 coils
can give (48 x 2^46).

``STATUS.BUSY`` is 1 while an allocation is running. ``TABLE_PENDING`` is 1
while a table commit or fetch waits for the allocation to end.

Status flags
~~~~~~~~~~~~

``OVERRUN``, ``INCOMPLETE``, ``FAULT`` and ``SATURATED`` are sticky. Each is set
by its event and stays set until you write 1 to its bit or the core is reset.

A commit word that is dropped with a flag raises ``OVERRUN`` or
``INCOMPLETE`` in the cycle after the one in which the decode sees it (Command
bus above), and the bit reads as 1 from the cycle after that. ``FAULT`` is raised
in the cycle after the solver ends with a fault, before the first current word
of that allocation is sent.

A write to a register takes effect in the ``clk`` cycle that starts at the
``s_axi_aclk`` edge at which its address and data have both been accepted. A
commit word that the decode sees in that cycle uses the old value, and one that
it sees in the next cycle uses the new. A write to ``STATUS`` clears its bits in
that cycle. Where the clear of a flag and the raise of the same flag fall in one
cycle, the raise wins and the bit stays set:

.. list-table::
   :header-rows: 1

   * - clear of a flag, against the cycle that raises it
     - the bit afterwards
   * - one cycle earlier
     - 1, because the raise comes after the clear
   * - in the same cycle
     - 1
   * - one cycle later, or any later cycle
     - 0

So a raise in the cycle of the clear, or later, always survives it.

Saturation report
~~~~~~~~~~~~~~~~~

``SAT_COUNT`` and ``SATURATED`` are added in release 1.2. ``SAT_COUNT``
describes the last allocation that ``ALLOC_COUNT`` has counted: the entries of
its frame with the saturated bit set, the entries with the valid bit set, and
the low eight bits of ``ALLOC_COUNT`` after that allocation was counted.
``ALLOC_COUNT`` counts an allocation in the ``clk`` cycle that starts at the
edge after the one at which its last current word is transferred. ``SAT_COUNT``
changes in the same ``clk`` cycle as ``ALLOC_COUNT``, so one read of
``SAT_COUNT`` names the allocation that its counts belong to, even when
allocations run back to back. A fault frame counts its valid entries and 0
saturated ones, and an empty frame counts 0 of both. ``SATURATED`` is raised in
the cycle in which ``ALLOC_COUNT`` counts an allocation with at least one
saturated entry, so it means that an allocation saturated since the last clear.
Its clear against its raise follows the table above. A core reset clears both,
and an allocation that the reset cut short is never counted. The AXI reset alone
leaves both as they are. No legal damping makes the solver fault (the
specification, Solver), so you can't produce the ``FAULT`` race from the ports.

Tables
------

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - geometry
     - ``[19:0]``
     - centre correction in x, signed, 1 nm
   * - 
     - ``[39:20]``
     - centre correction in y, signed, 1 nm
   * - 
     - ``[40]``
     - orient: 0 for a coil that pushes along x, 1 along y
   * - 
     - ``[41]``
     - present: 0 keeps the coil inactive
   * - 
     - ``[47:42]``
     - zero
   * - 
     - ``[63:48]``
     - force gain, unsigned Q1.15
   * - harmonic m
     - ``[16q+15:16q]``
     - coefficient ``c[4m+q]``, signed
   * - limits
     - ``[11:0]``
     - current limit, 2^-6 A
   * - 
     - ``[23:12]``
     - gain trim, signed, 2^-14
   * - 
     - ``[31:24]``
     - offset trim, signed, 2^-10 A

The coefficients are: ``c[0..11]`` the cos and sin terms of the propulsion and
levitation force for the first, third and fifth harmonic, ``c[12]`` the force's
height, ``c[13]`` the coil's phase trim, and ``c[14..15]`` the cross force.

Table commit and fetch
~~~~~~~~~~~~~~~~~~~~~~

A coil record is written by loading the eleven staging words and ``TABLE_COIL``
and then writing ``TABLE_COMMIT``. A fetch loads the staging words from the
memories. The write response of ``TABLE_COMMIT`` or ``TABLE_FETCH`` is sent once
the memories have been written or read. Both wait while an allocation is
running, so the response can be held for as long as the current stream is
stalled. A read of a staging word taken at the edge at which a table fetch is
performed, or at any later edge, returns the fetched word, unless a later write
has changed it.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write address before write data, or data before address
     - the slave waits for both; the order is free
   * - reads and writes, including a read and a write taken at the same edge
     - Reads and writes are performed in the order in which the slave takes
       them. A write is taken at the edge at which the later of its address and
       data is accepted, and a read and a write taken at the same edge are
       performed write first. The slave takes no further write address or data
       until the previous write response has been accepted, and no further read
       address until the previous read response has been accepted.
   * - a write to a register while an allocation runs
     - the register changes at once; the running allocation keeps its working
       copies, and the next allocation uses the new value
   * - a table commit while an allocation runs
     - the commit waits for the allocation to end; its response waits too
   * - a table commit when a commit word is accepted in the same cycle
     - the table is written in that cycle, and the allocation sees the new
       record
   * - a read or a write while a table commit or fetch waits
     - The slave takes no further write until the commit or fetch has ended and
       its response has been accepted. Reads taken meanwhile, at the waiting
       operation's own edge included, are performed at once, from the values
       before it.
   * - a commit word while an allocation runs
     - dropped, ``STATUS.OVERRUN`` set
   * - ``STATUS`` write of 1 in the cycle a flag is raised
     - the flag stays set (Status flags above)
   * - a read of ``SAT_COUNT`` or ``ALLOC_COUNT`` sampled in the ``clk`` cycle
       in which an allocation is counted (added in release 1.2)
     - the read returns both registers' values from before the count; the next
       read returns the new ones
   * - a ``STATUS`` write of 1 to bit 11 one cycle before, in or after the
       cycle in which ``SATURATED`` is raised (added in release 1.2)
     - 1, 1 and 0 afterwards, as for the other flags
   * - a core reset in the middle of a frame (added in release 1.2)
     - ``SAT_COUNT`` and ``SATURATED`` read 0 after it, and the cut frame is
       never counted
