Spurrite-CFA specification
==========================

Spurrite-CFA turns one mover position and one target wrench into the coil
currents for one magnet array of a planar-motor wafer stage. The chip places
four copies of the macro ``spurrite_cfa`` in an abutted west-to-east row, one
for each magnet array of the mover. Each copy is one flat hard macro in IHP
SG13G2, closed at 160 MHz. At the chosen two lanes it holds eight SRAMs (ten
at four lanes).

This document is the design specification. It fixes the function bit for bit,
the units and their schedules, the clocks and resets, and the floorplan. The
ports, the command and output words, the registers and the tables are in the
interface document. The reference model and the testbench
are written from these two documents.

Allocation
----------

Software first loads the coil tables and the registers over AXI4-Lite and then
sets the enable bit. From then on, every servo sample arrives as command words
on the west bus. The position words are broadcast to every instance, and the
wrench words carry an array tag. The last wrench word tagged for this
instance's array is the commit word. An accepted commit starts one allocation,
which ends when the last current word has been transferred on the south
stream.

At an accepted commit, the instance copies the position, its wrench and every
allocation setting (array number, array offset, footprint, phase gain and
offset, damping) into working registers. The allocation uses only these copies,
so a register write or a new sample that arrives while it runs affects only
the next allocation. Pose and evaluation start at the accepted commit and
never earlier, so the columns and Gram sums of a running allocation are never
overwritten.

The steps are:

1. Pose computes sin and cos of rz, rotates the array offset into the stator
   frame, and finds the base of the 8 x 6 candidate window.
2. Selection issues the 48 candidates in order, reads each in-grid candidate's
   geometry and harmonic records, forms its offset in the array frame and
   tests it against the footprint. Active coils are numbered in issue order
   (active index 0, 1, 2 and so on) and dealt to lane ``index mod LANES``.
3. Each lane evaluates one coil every 7 cycles: phase, sin and cos of the
   first, third and fifth harmonic, harmonic correction, one 6-entry column of
   the force-current matrix A, its 21 Gram products, and stores the column.
4. The Gram reduction adds the lanes' partial sums and passes them to the
   solver, first column first.
5. The solver forms G + lambda I and the wrench in FP32, factors it as L D
   L-transpose with the wrench carried along, and back-substitutes to the six
   multipliers y.
6. Each lane forms every stored coil's current as the dot product of its column
   with y.
7. The output unit applies each coil's trims and limit from the limits memory
   and sends two coils a word on the south stream, in active-index order.

Commit rules
~~~~~~~~~~~~

A commit word is accepted when all of the following hold in the cycle that the
decode sees it: the enable bit is set, the received-word mask is complete, no
allocation is running, and the core is out of reset. Otherwise it is dropped:

* while the enable bit is clear, with no flag;
* while an allocation is running, with the sticky ``OVERRUN`` status bit;
* with an incomplete mask, with the sticky ``INCOMPLETE`` status bit.

Every commit word, accepted or dropped, clears the received-word mask. Where an
allocation is running and the mask is also incomplete, only ``OVERRUN`` is set.
While the enable bit is clear, a commit word is dropped with no flag, whatever
else holds. A word of any type other than the commit word sets its bit of the
mask and replaces the value held for it, so the last word of each type before
the commit counts. Wrench words tagged for another array are ignored by the
decode and never touch the mask.

An allocation is running from the cycle after its commit is accepted until the
second cycle after its last current word is transferred (``cur_valid`` and
``cur_ready`` both high with ``cur_last``). A commit that the decode sees in
that last transfer cycle or in the cycle after it is still an overrun.

Latency
~~~~~~~

The latency of an allocation is counted in ``clk`` cycles from the rising edge
that samples the commit word on ``cmd_in_data`` to the rising edge at which the
last current word is transferred. With four lanes, 48 active coils and
``cur_ready`` held high it must not exceed 320 cycles. The bound holds for every
allocation with ``cur_ready`` held high, whatever its number of active coils.
The evaluation and back-product steps scale with the lane count, so the same
allocation takes about 430 cycles at two lanes. The testbench workload measures
it with the commit word right after the position words.

.. list-table:: Latency budget at four lanes and 48 active coils
   :header-rows: 1

   * - step
     - cycles
   * - commit word to pose ready
     - 17
   * - evaluation: 12 coils a lane at 7 cycles plus 26 of fill
     - 110
   * - Gram reduction ahead of the solver's first step
     - 5
   * - solver, from the first Gram beat to y
     - 122
   * - back-product and output: 48 coils at one a cycle plus 9
     - 57
   * - total
     - 311

Numeric definitions
-------------------

Every step ahead of the solver is integer arithmetic in two's complement. The
results of the macro equal the reference model's bit for bit. The notation is:

* ``a >>> s`` is the arithmetic right shift, which rounds toward minus
  infinity.
* ``rnd(a, s)`` is ``(a + 2^(s-1)) >>> s``, which rounds half up.
* ``sat(a, n)`` clamps ``a`` to the n-bit signed range.
* ``a[h:l]`` is a bit field; ``signed(...)`` reads it as two's complement.

Every intermediate value is held exactly; the widths given are sufficient for
every input in range.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``P``
     - 2^23 nm
     - coil pitch of the stator grid (16 x 16 coils)
   * - ``K_NRAD``
     - 70369
     - nrad to rad x 2^32, with a shift of 14
   * - ``K_SIXTH``
     - 10923
     - 1/6 with a shift of 16
   * - ``A1``, ``A3``, ``A5``
     - 102913, -42082, 4710
     - polynomial for sin over a quarter turn, Q2.16
   * - ``DAMPING_FLOOR``
     - 2^41 (FP32 0x54000000)
     - least damping that the register accepts

Pose
~~~~

The working copies are ``x``, ``y`` (32 bits, 1 nm), ``rz`` (24 bits, 1 nrad),
``ox``, ``oy`` (array offset, 32 bits, 1 nm)::

  t   = (rz * K_NRAD) >>> 14            rz in rad, times 2^32
  t2  = (t * t) >>> 32
  t3  = (t2 * t) >>> 32
  sn  = t - ((t3 * K_SIXTH) >>> 16)     sin(rz) times 2^32
  cm  = -(t2 >>> 1)                     (cos(rz) - 1) times 2^32
  px  = x + ox + ((ox * cm - oy * sn) >>> 32)
  py  = y + oy + ((ox * sn + oy * cm) >>> 32)
  bc  = (px >>> 23) - 4
  br  = (py >>> 23) - 3

``px`` and ``py`` are the array origin in the stator frame, held in 35 bits.
``bc`` and ``br`` are the first column and row of the window.

Candidates and the active test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate ``k`` (0 to 47) lies at column ``c = bc + (k mod 8)`` and row
``r = br + (k div 8)``. It is in the grid when both lie in 0 to 15, and its coil
number is then ``n = 16 r + c``. A candidate outside the grid is inactive and its
memories are not read. For an in-grid candidate, with its geometry word ``g``::

  dxc    = signed(g[19:0])
  dyc    = signed(g[39:20])
  orient = g[40]
  present = g[41]
  gain   = g[63:48]                     unsigned, Q1.15
  ex     = c * P + 2^22 + dxc - px
  ey     = r * P + 2^22 + dyc - py
  ax     = ex + ((ex * cm + ey * sn) >>> 32)
  ay     = ey + ((ey * cm - ex * sn) >>> 32)

The coil is active when ``present`` is 1, ``-FOOT_X < ax < FOOT_X`` and
``-FOOT_Y < ay < FOOT_Y``. ``ax`` and ``ay`` are the coil's offset in the array
frame; for an in-grid candidate they fit in 28 bits.

Phase and harmonics
~~~~~~~~~~~~~~~~~~~

The coefficient ``c[j]`` (j = 0 to 15) is ``signed(h_m[16 q + 15 : 16 q])`` with
``m = j div 4`` and ``q = j mod 4``, where ``h_m`` is the coil's word in harmonic
memory ``m``::

  u      = orient ? ay : ax
  theta  = (((u * PHASE_GAIN) >>> 24) + PHASE_OFFSET + c[13]) mod 2^16
  th1    = theta
  th3    = 3 theta mod 2^16
  th5    = 5 theta mod 2^16

``PHASE_GAIN`` is unsigned (24 bits), ``PHASE_OFFSET`` 16 bits, and ``theta`` is the
phase as a fraction of one magnet period, 2^16 to a period.

For each ``th`` of th1, th3 and th5, sin and cos in Q1.16 come from one fixed
polynomial over a quarter turn::

  S(v):  v2 = (v * v) >>> 16
         p3 = A3 + ((A5 * v2) >>> 16)
         p1 = A1 + ((p3 * v2) >>> 16)
         S  = (p1 * v) >>> 16

  quad = th[15:14]
  v    = th[13:0] * 4                   0 to 65532
  w    = 65536 - v                      4 to 65536

.. list-table::
   :header-rows: 1

   * - quad
     - sin
     - cos
   * - 0
     - S(v)
     - S(w)
   * - 1
     - S(w)
     - -S(v)
   * - 2
     - -S(v)
     - -S(w)
   * - 3
     - -S(w)
     - S(v)

Write ``cos1, sin1, cos3, sin3, cos5, sin5`` for the six results (18-bit
signed, at most 65541 in magnitude).

Column of A
~~~~~~~~~~~

::

  fp_raw = c[0]*cos1 + c[1]*sin1 + c[4]*cos3 + c[5]*sin3 + c[8]*cos5 + c[9]*sin5
  fz_raw = c[2]*cos1 + c[3]*sin1 + c[6]*cos3 + c[7]*sin3 + c[10]*cos5 + c[11]*sin5
  fq_raw = c[14]*cos1 + c[15]*sin1
  fp = sat(((fp_raw >>> 10) * gain) >>> 15, 24)
  fz = sat(((fz_raw >>> 10) * gain) >>> 15, 24)
  fq = sat(((fq_raw >>> 10) * gain) >>> 15, 24)

``fp`` is the propulsion force along the coil's phase axis, ``fq`` the small
in-plane force across it, and ``fz`` the levitation force. A coil with
``orient`` 0 has ``Fx = fp`` and ``Fy = fq``; one with ``orient`` 1 has
``Fx = fq`` and ``Fy = fp``. Always ``Fz = fz``. With ``hz = c[12]``
(the force's height below the array origin, 2^10 nm units),
``lx = ax >>> 10`` and ``ly = ay >>> 10``::

  Tx = sat((ly * Fz - hz * Fy) >>> 10, 24)
  Ty = sat((hz * Fx - lx * Fz) >>> 10, 24)
  Tz = sat((lx * Fy - ly * Fx) >>> 10, 24)

The column is ``a = (Fx, Fy, Fz, Tx, Ty, Tz)``, entries 0 to 5, each 24-bit
signed. Forces are in units of 2^-16 N/A, and torques in 2^-16 N/A times
2^20 nm. The wrench uses the same units, so the currents come out in amperes
without scaling.

Gram sums
~~~~~~~~~

``G(i,j)`` for ``0 <= i <= j <= 5`` is the exact sum of ``a_i * a_j`` over every
active coil of the allocation, in 54-bit signed integers. The 21 sums are
passed to the solver in seven beats of three, in this order:

.. list-table::
   :header-rows: 1

   * - beat
     - entries
   * - 0
     - G(0,0), G(0,1), G(0,2)
   * - 1
     - G(0,3), G(0,4), G(0,5)
   * - 2
     - G(1,1), G(1,2), G(1,3)
   * - 3
     - G(1,4), G(1,5), G(2,2)
   * - 4
     - G(2,3), G(2,4), G(2,5)
   * - 5
     - G(3,3), G(3,4), G(3,5)
   * - 6
     - G(4,4), G(4,5), G(5,5)

FP32 arithmetic
~~~~~~~~~~~~~~~

The solver uses IEEE 754 binary32 with these operations and no others:

* ``cvt(a)``: an integer to FP32, rounded to nearest even;
* ``fma(a, b, c)``: ``a * b + c`` with one rounding, to nearest even;
* ``mul(a, b)``: ``a * b`` rounded to nearest even (``fma(a, b, 0)``);
* ``recip(d)``: ``1 / d`` rounded to nearest even;
* ``neg(a)``: the sign bit inverted, exact.

Denormals are flushed to zero. An input with a zero exponent field reads as
zero. A result whose magnitude after rounding to 24 significant bits is below
2^-126 becomes zero. A result beyond the largest finite value is an infinity.
The sign of a zero result, and the bits of a NaN, are not specified, because
no output depends on them.

Solver
~~~~~~

The working damping is ``lambda`` (FP32, at least ``DAMPING_FLOOR``). The
wrench ``w`` is six 24-bit signed words in the order Fx, Fy, Fz, Tx, Ty, Tz.
The solver keeps an upper-triangular working array ``S(i,j)``, ``i <= j <= 5``,
and a right-hand column ``S(i,6)``::

  S(i,j) = cvt(G(i,j))                  i < j
  S(i,i) = fma(cvt(G(i,i)), 1.0, lambda)
  S(i,6) = cvt(w_i)

  for k = 0 to 5:
    d_k = S(k,k)
    r_k = recip(d_k)
    for i = k+1 to 5:
      q_i  = mul(S(k,i), S(k,i))
      l_ik = mul(S(k,i), r_k)
    z_k = mul(S(k,6), r_k)
    for i = k+1 to 5:
      S(i,i) = fma(neg(q_i), r_k, S(i,i))
      for j = i+1 to 5:
        S(i,j) = fma(neg(l_ik), S(k,j), S(i,j))
      S(i,6) = fma(neg(l_ik), S(k,6), S(i,6))

  y_5 = z_5
  for i = 4 down to 0:
    acc = z_i
    for j = 5 down to i+1:
      acc = fma(neg(l_ji), y_j, acc)
    y_i = acc

The diagonal update uses ``q_i * r_k`` rather than ``l_ik * S(k,i)``, so the
next pivot needs only one multiply-add after the reciprocal. Every update of
one ``S`` entry happens in the order of ``k``, and the back substitution takes
the terms in the order given, so the result is fixed regardless of the
schedule.

The allocation faults when any pivot ``d_k`` is not finite or is below
``lambda / 2``, or when any ``y_i`` is not finite. Every exact pivot of
G + lambda I is at least lambda, so a computed pivot below half of it means that
roundoff has taken over. A faulted allocation sends a current of zero with the
fault flag for every active coil and sets the sticky ``FAULT`` status bit.

No legal damping can make an allocation fault, so the fault path is a guard
that you can't reach from the ports. The bound runs as follows.

* Every column entry is at most 2^23 in magnitude, so with 48 active coils
  every Gram sum is at most 48 x 2^46 = 1.5 x 2^51 in magnitude. The largest
  diagonal entry of G + lambda I is then ``M = 1.5 x 2^51 + lambda``.
* Each FP32 operation has a relative error of at most ``u = 2^-24``. A pivot
  or an off-diagonal entry passes through fewer than 20 roundings: the
  conversion, the damping, and at most three for each of the five earlier
  elimination steps (the square or the multiplier, the reciprocal and the
  multiply-add).
* By the usual backward-error argument for an LDL-transpose factorization,
  the computed pivots are the exact pivots of G + lambda I + E, where E is
  symmetric and every ``|E(i,j)|`` is at most ``20 u M`` to first order in u.
  The largest eigenvalue of E in magnitude is at most 6 times that,
  ``120 u M``, which is below ``2^-17 M``.
* Every pivot of a positive definite matrix is at least its smallest
  eigenvalue, which for G + lambda I + E is at least ``lambda - 2^-17 M``.

At the floor, lambda = 2^41 and M is below 2^51.6, so the error term is below
2^34.6 and every computed pivot is at least 2^41 - 2^34.6 = 0.988 lambda. The
fault threshold is lambda / 2, so the smallest pivot clears it by a factor of
1.97. A larger damping only widens the margin, because the bound
``lambda (1 - 2^-17) - 2^34.6`` stays above lambda / 2 for every lambda above
2^36. The multipliers stay finite too, since ``|y|`` is at most
``|w| / (0.988 lambda)``, below 2^-16 for a wrench of six 24-bit words. Near
the top of the FP32 range the reciprocal of a pivot flushes to zero, so y is
zero, which is also finite.

Block-floating y
~~~~~~~~~~~~~~~~

The solver passes y to the lanes as six 25-bit signed mantissas ``m_i`` with one
shared exponent ``E``. ``E`` is the largest biased exponent field among the
``y_i`` (0 when every ``y_i`` is zero). For a nonzero ``y_i`` with exponent field
``e_i`` and 24-bit significand ``f_i`` (hidden bit included), ``m_i`` is
``f_i / 2^(E - e_i)`` rounded to nearest even, with the sign of ``y_i``. A zero
``y_i`` gives ``m_i = 0``.

Currents
~~~~~~~~

For each active coil, with its column ``a`` and its limits word ``L``::

  acc   = a_0*m_0 + a_1*m_1 + a_2*m_2 + a_3*m_3 + a_4*m_4 + a_5*m_5
  s     = 140 - E
  i_q   = rnd(acc, s)            if s > 0
        = acc * 2^(-s)           if s <= 0
  i_c   = sat(i_q, 24)
  lim   = L[11:0]
  g     = signed(L[23:12])
  off   = signed(L[31:24])
  i_g   = rnd(i_c * (16384 + g), 14)
  i_t   = i_g + off
  limq  = min(16 * lim, 32767)
  cur   = min(max(i_t, -limq), limq)
  sat   = (cur != i_t)

``acc`` is exact (51 bits). ``cur`` is the coil current in units of 2^-10 A,
16-bit signed. ``sat`` is the saturated flag of the output entry. ``g`` trims the
amplifier gain by ``g / 2^14`` and ``off`` its offset by ``off`` LSB.

Units and schedules
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - AXI4-Lite slave and registers
     - ``u_axi``
     - AXI protocol on ``s_axi_aclk``, register file, staging register, table
       commit and fetch on ``clk``
   * - command
     - ``u_cmd``
     - west input register and east pass-through, decode, mask, commit rules,
       working copies, allocation state
   * - pose
     - ``u_pose``
     - sin and cos of rz, offset rotation, window base
   * - coil geometry and selection
     - ``u_select``
     - candidate issue, geometry and harmonic memories, array-frame offset,
       active test, dispatch to the lanes
   * - coil lane
     - ``u_lane[i]``
     - phase, polynomials, correction, column, Gram partials, lane memory,
       back-product
   * - Gram reduction
     - ``u_gram``
     - beat sequencing and the adder tree
   * - solver
     - ``u_solver``
     - FP32 multiply-add pipeline, reciprocal, working array, sequencer,
       block-floating y
   * - output
     - ``u_output``
     - limits memory, current shift, trims, saturation, packing, stream

``LANES`` is the top-level parameter, 2 to 5, and is set to 2. The first
synthesis at four lanes gave 249,116 cells, against a planned 105,000 and a
sign-off capacity of about 150,000 cells on this kit, because a lane came to
about 44,000 cells (the kit has no full-adder cell, so every multiplier is
built from simple gates). Two lanes give 159,075 cells, the count nearest the
plan, and stay within the range that the requirements accept. An allocation at
two lanes takes about 430 cycles, as the requirements foresee for two lanes.
The run records give both synthesis reports.

Dispatch link
~~~~~~~~~~~~~

Selection deals a coil to a lane only when that lane's input slot is free.
Active records wait for their lane in a queue of five inside selection, and a
candidate is issued only when the queue can take it, so no record is lost or
overwritten. Each lane has its own 96-bit link that carries one coil record in
four beats on consecutive cycles, with ``disp_valid`` high:

.. list-table::
   :header-rows: 1

   * - beat
     - bits
   * - 0
     - coil number [7:0], orient [8], gain [24:9], ax [52:25], ay [80:53]
   * - 1
     - harmonic words of memories 0 and 1, bits 0 to 95 of the 256-bit record
   * - 2
     - bits 96 to 191
   * - 3
     - bits 192 to 255 in [63:0]

The 256-bit record holds harmonic memory ``m``'s word in bits
``64 m + 63 : 64 m``. Bits of a beat that the table does not list are zero.

Beat 0 is sent in a cycle in which the lane's ``lane_ready`` is high. A lane
keeps ``lane_ready`` high until it sees beat 0 and must drop it no later than
the cycle after beat 3. Selection does not look at that lane's ``lane_ready``
from beat 1 until that cycle.

.. include:: lane_schedule.rst

.. include:: solver_schedule.rst

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 6.25 ns
     - everything except the AXI protocol logic
   * - AXI4-Lite
     - ``s_axi_aclk``
     - 12.5 ns
     - the AXI protocol logic and its side of the register interface

The chip divides ``s_axi_aclk`` from the same root as ``clk``, and its rising
edges line up with every second ``clk`` edge at the macro's pins. The two clocks
are timed together as synchronous, so transfers between them use a request and
acknowledge handshake with no synchronizer. Both trees are built as one
balanced structure, with insertion delay at most 3.0 ns to every flop and SRAM
clock pin and skew at most 0.6 ns across both clocks.

Each reset is synchronized in its own domain by a two-flop synchronizer, in
assertion as well as in release. Every flop of the domain is cleared from the
synchronized reset, so a clear always follows a clock edge. Most are cleared
asynchronously, and their release is timed by recovery and removal checks.
Payload flops have no reset. The write and read request flops, which the core
domain reads, and the core's activity flag, which gates the table memories'
enables, are cleared synchronously at a clock edge instead, so that a reset
reaches the other domain and the table enables only along timed paths. The core
domain takes a request only while the synchronized AXI reset is high, and the
synchronized core reset stops the requests from the edge at which it falls.
Paths from the other clear pins to SRAM inputs are timed by the project's
clear-path check. In ``test_mode`` the synchronizers pass the reset port
straight through.

The minimum length of each reset is 8 cycles of its own clock (8 ``clk`` cycles
for ``rst_n``, 8 ``s_axi_aclk`` cycles for ``s_axi_aresetn``). That covers the two
synchronizer stages, the clear of every pipeline, and one full handshake of the
register interface in the other clock.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted (from its second ``clk`` edge low until the second
edge after it is released):

* the running allocation, if any, is abandoned; ``cur_valid`` is low, and no
  further current word is sent;
* the decode drops every command word; the received-word mask and every
  register of the core domain return to their reset values, and the working
  copies are reloaded by the next accepted commit;
* the pass-through register keeps forwarding every command word east, because
  it has no reset;
* the AXI slave still completes every access.

An access taken at or after the second ``clk`` edge that samples ``rst_n`` low,
and before the edge that precedes the second edge after its release, answers
``SLVERR`` with no effect, and a read returns 0. A read of ``ID`` is answered
normally. An access taken at any other edge is performed, except that a table
commit or fetch that has not completed when the reset acts ends with
``SLVERR``. A write is taken at the edge at which it holds both its address and
its data (interface document, Ordering).

After the core reset the enable bit is clear, so no commit is accepted until
software has loaded the registers again. The table memories keep their
contents.

AXI reset alone
~~~~~~~~~~~~~~~

While ``s_axi_aresetn`` is asserted (from its second ``s_axi_aclk`` edge low until
the second edge after it is released), every AXI ready and valid output is low,
and no transfer is accepted. Allocations and the pass-through carry on with the
configuration that the core domain already holds. A register write that had
been handed to the core before the reset is applied whole or not at all; its
response is lost.

Both resets
~~~~~~~~~~~

Both together act as each alone. Their order of release does not matter.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``func``
     - ``clk`` 6.25 ns, ``s_axi_aclk`` 12.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` 25 ns, ``s_axi_aclk`` 25 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Every flop is a scan flop (``sg13g2_sdfrbp_1``). Eight chains run from
``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location after the first global
placement. No chain mixes the two clocks. Clock gates are the kit's
``sg13g2_slgcp_1``, behind a wrapper in the RTL or inferred at register enables,
with ``scan_en`` on the test enable of every one.

Clock gating and power
----------------------

Six gates of the RTL clock whole units (the command work registers, each lane's
Gram chain and product stage, and the solver). Release 1.1 also gates the
registers that load under an enable. Synthesis turns each enable that eight or
more bits share into ``sg13g2_slgcp_1`` gates, and gives none to registers
behind an RTL gate, so that no clock passes two gates. It splits each enable's
bits into gates of eight, the cells' fanout limit, and the layout joins the
gates of one enable into gates of up to 64 registers before placement, with a
tree of buffers behind each. Every gate's test enable is ``scan_en``. At least
85% of the flop and SRAM clock pins sit behind a gate.

A gate's clock pin runs ahead of its registers by the gate and its buffers.
Before layout that lead was taken as about 0.35 ns at the slow corner; the first layout
with these gates measured 0.36 to 0.93 ns (mean 0.55 ns) for the inferred
gates. An enable launched beside gated registers loses that lead and its 5%
derate, so synthesis stops unless every inferred gate's enable has 1.01 ns of
slack (1.05 x 0.93 + 0.03), and a late enable's registers keep their
multiplexer. Synthesis's least enable slack is 1.337 ns, so none does. The clock tree is built through the gates and
balanced at the register and SRAM clock pins. Insertion to every flop and SRAM
pin stays within 3.0 ns, and skew across both clocks within 0.6 ns, at the slow
corner with maximum RC and the fast corner with minimum RC.

Release 1.1 holds the workload's clock power, the power of the clock tree's
buffers and gates at the typical corner, at most 30.2 mW (a third below release
1.0's 45.4 mW), and the total below 144.9 mW. Before layout the expected power
was derived from release 1.0's whole sign-off run at commit 5f54af4 by ``make
gating-estimate``. The load fraction of an enabled register is the share of
workload cycles in which its enable is asserted, read from that run's activity
at the net that holds the register (12,816 of 12,949 enabled registers; the rest
take their group's value).

.. list-table:: Newly gated registers, as synthesized, and their load fraction
   :header-rows: 1

   * - unit
     - bits
     - gates of eight
     - load fraction
   * - ``u_pose``
     - 898
     - 120
     - 0.003
   * - ``u_select``
     - 2,118
     - 275
     - 0.043
   * - ``u_lane[0]``
     - 2,623
     - 341
     - 0.086
   * - ``u_lane[1]``
     - 2,623
     - 341
     - 0.085
   * - ``u_gram``
     - 486
     - 62
     - 0.010
   * - ``u_solver``
     - 76
     - 10
     - 0.033
   * - ``u_output``
     - 710
     - 96
     - 0.139
   * - total
     - 9,534
     - 1,245
     - 0.068

``u_axi``, ``u_cmd`` and the top gain no gate. The 697 bits that release 1.0
already gated, and the registers behind RTL gates, are not counted.

Release 1.0's 45.45 mW of clock power splits into 24.28 mW inside the tree's
buffers, 8.40 mW switching flop clock pins, 8.27 mW switching clock wires,
3.92 mW switching buffer inputs and 0.58 mW in gates, SRAM pins and what the
capacitances leave over. A newly gated bit takes its share of the full-rate leaf
power with it, 2.32 uW (1,571 leaf buffers over 11,182 flops). A gate costs
3.50 uW at the full rate, and 2.40 uW more in the cycles it is open, and the
buffers behind a gate run at its load fraction (43.0 uW a gate at the full rate
with an ``sg13g2_buf_16`` root, as release 1.0 built them):

::

  P_clock = 45.45 mW - 9,534 x 2.32 uW
            + sum over the new gates of (3.50 uW + (2.40 uW + 43.0 uW) x f)
          = 45.45 - 22.10 + 4.56 + 3.67 = 31.57 mW

So with gates of eight and trees built as in release 1.0, a third cannot be
reached on this workload, although only 6.8% of the gated bits' cycles load:
the gates and the buffers behind them cost nearly as much as they save. With
one ``sg13g2_buf_4`` behind each gate the estimate is 28.97 mW, and with every
gated bit idle 27.70 mW. That is why the layout joins each enable's gates into
gates of up to 64 registers (fewer gate pins at the full rate) and builds the
trees below the taps without ``sg13g2_buf_16``. The total is expected near
85 mW (69 to 101 mW, by how the flops' own clock power is taken), since the flops
behind closed gates no longer switch. Synthesis removed 21,118 cells against
release 1.0 (the hold multiplexers of the gated bits, less 1,245 gates); the
measured figures of the layout are in the run record "Release 1.1: clock gating
at the register enables".

Memories
--------

All SRAMs are the kit's single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macros on
``clk``, each behind a wrapper that ties the BIST port off and ``A_DLY`` to 1 and
registers the read data in capture flops placed at the macro's pins. A read
presented in cycle n returns data in cycle n+2.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
     - written by
     - read by
   * - geometry
     - 256x64
     - 1
     - each coil's centre correction, orientation and gain
     - table commit
     - selection, table fetch
   * - harmonic
     - 256x64
     - 4
     - each coil's 16 coefficients, 64 bits in each memory
     - table commit
     - selection, table fetch
   * - lane column
     - 256x48
     - LANES
     - the lane's stored columns, three words a coil
     - its lane
     - its lane
   * - limits
     - 256x32
     - 1
     - each coil's current limit and trims
     - table commit
     - output, table fetch

A table commit writes the staged record of one coil into the geometry, the four
harmonic and the limits memories in one cycle. It is performed in the first
cycle in which no allocation is running, so an allocation sees each coil's
record wholly old or wholly new. An allocation whose commit word is accepted in
that same cycle sees the new record. While the current stream is stalled the
allocation is still running, so a table commit waits, and its write response
waits with it.

Floorplan
---------

The die is 1.5 times taller than wide. Its area is set at RTL freeze so that
the synthesized cell area, scan flops included, plus the SRAM area fills 63% of
the core less the 250 x 250 um keep-out at the north-east corner. The keep-out
holds no cell, wire or power stripe on any layer, and the floorplan ends the
rows beside it 0.24 um short of it, since a cell's NWell reaches that far past
its outline (run record "Closure to sign-off"). Every pin stands where release
1.2 put it. The floorplan reads each pin's layer, shape and place from release
1.2's pin-placement view (``flow/pins_1.2.def``), which ``flow/pin_view.py``
wrote from release 1.2's LEF abstract, itself written from release 1.2's final
layout. The command pins sit on Metal3 at the same height on the west and east
edges, from 413.3 to 574.6 um.

Release 1.3 lays the macro out again on bands that follow the data flow at two
lanes, from north to south. Releases 1.0 to 1.2 used a floorplan planned for
four lanes, which put both lanes among seven rows of SRAMs and split each lane
into four or five clumps. Every unit now has one fenced region, sized from the
unit's synthesized cell area with scan flops at the mean density. Cells that
placement adds (clock, repair, port and spare cells) join the region in which
they stand before each legalization, since the legalizer keeps a cell of no
region out of every region. The top's own cells join the region of most of
their neighbours, except the two tie cells, which placement splits per pin.

.. list-table:: Bands, north to south (measured by the floorplan script)
   :header-rows: 1

   * - band
     - height (um)
     - contents
     - density
   * - north, west of the keep-out
     - 241.2
     - AXI slave, register file, staging register, reset synchronizers, clock
       entry
     - 21.0%
   * - tables
     - 325.1
     - geometry and harmonic 0 mirrored to face north, harmonic 1 and 2
       facing south, back to back; the capture boxes of all four; the column
       between them
     - capture boxes 15%
   * - selection
     - 446.0
     - selection and pose; harmonic 3 at the band's foot, facing them
     - 65.0%
   * - lanes
     - 1,258.1
     - lane 0 west and lane 1 east, each with its lane memory flush with its
       outer edge at the band's foot, facing north; Gram reduction between them
       over the solver
     - 64.6%, 64.0%, Gram 60.0%
   * - solver
     - 464.9
     - command decode at the west edge beside the command pins, solver
     - 60.1%, 65.0%
   * - output
     - 99.6
     - output unit along the current stream and scan pins; the limits memory
       stands on it, facing south
     - 59.8%
   * - total
     - 2,835.0
     -
     - mean 60.1%

Density is the synthesized cell area with scan flops over the region's room,
the room being the region less SRAMs, halos and the keep-out. The mean is the
2.500 mm2 of unit cells over 4.160 mm2 of room for units. The clock tree,
repair and the spare cells add about 13% to the cell area, which puts the
placed mean near 68%. The north band is far under the mean, outside the five
points that the other bands keep. Its height is set by the keep-out, since the
upper tables must clear the keep-out with their capture boxes. Pose was first
placed there to fill it (54.7%), but then 106 of the 823 nets that cross the
table band were pose's, and global routing overflowed at the column between the
tables (run record "Release 1.3: a floorplan that follows the data flow").
With pose in the selection band, beside selection, which takes its outputs,
global routing overflowed on half as many edges and its worst setup rose from
-4.19 to -2.01 ns, so routability is bought with an emptier north band.

.. list-table:: SRAM places (lower-left corner, um)
   :header-rows: 1

   * - memory
     - place
     - orientation
     - pins face
   * - geometry
     - 10.08, 2445.66
     - MX
     - north band
   * - harmonic 0
     - 1114.88, 2445.66
     - MX
     - north band
   * - harmonic 1
     - 10.08, 2317.14
     - R0
     - selection
   * - harmonic 2
     - 1114.88, 2317.14
     - R0
     - selection
   * - harmonic 3
     - 562.56, 1874.88
     - MX
     - selection
   * - lane 0 column
     - 10.08, 616.14
     - MX
     - lane 0
   * - lane 1 column
     - 1302.88, 616.14
     - MX
     - lane 1
   * - limits
     - 746.40, 113.40
     - R0
     - output unit

Every SRAM keeps a 40 um halo on each side that faces logic and none toward the
die edge that it is flush with. Its pin side opens onto a capture box, 40 um
deep, that holds only the wrapper's registers, so that every capture channel
opens onto logic along its whole length. The wrapper's gates belong to the
unit, because they also feed the unit's logic. The back-to-back tables leave a
gap of two rows (7.56 um) with no rows between them. The column between the
tables is 240 um wide between halos, 500 tracks each on Metal2 and Metal4, and
carries the clock trunk and the north-south wires. No SRAM touches the west or
east edge at the height of the command pins.

The limits memory is not flush with the south edge, as the plan placed it. The
current stream pins span the south edge from 281 to 1,670 um, and a centred memory
flush with that edge would stand between 15 of them and every site within
100 um. It stands on the output strip instead and faces it.

Placement puts each input port's buffer and each output port's buffer at its
pin. The floorplan check measures on the placed design that every unit's
region is one connected piece holding at least 95% of the unit's cells, that no
region holds another unit's SRAM, that each lane's pipeline from the sine stage
to the product lies on one side of its lane memory, that every input but the
clocks drives one buffer within 50 um of its pin, and that the first register
behind every functional data input and reset, and the last register or buffer
in front of every functional output, stands within 100 um of its pin.

Spare cells
~~~~~~~~~~~

Groups of 15 kit cells are placed after global placement for later metal-only
changes: two ``sg13g2_sdfrbp_1``, two each of ``sg13g2_inv_2``,
``sg13g2_nand2_2`` and ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_and2_1`` and
``sg13g2_buf_4``, and an ``sg13g2_antennanp``, since a metal-only change cannot
add a diode. Each group has its own ``sg13g2_tielo`` and ``sg13g2_tiehi``. Every
input is tied and every output is left open. A spare flop's clock is tied low
and its reset held inactive, so it is no sink of the clock tree, and it sits on
no scan chain. One group stands in each 150 x 150 um tile that is mostly logic,
and four more among the registers of each of the register file, the current
output unit, the command decode and selection's control: 219 groups, 3,723
cells and 0.064 mm2 in the layout of release 1.3 (the estimate below counted 205). The gates and ties are kept from every repair. Near each
group, one clock leaf buffer keeps at most six sinks, so that a later change
can clock a spare flop from it. The spare map (``views/spurrite_cfa_spares.txt``)
names every group with its place, its cells and its clock leaf.

.. list-table:: Outline at two lanes
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells, scan flops included
     - 169,959 cells, 2.676 mm2
   * - SRAMs (five 256x64, two 256x48, one 256x32)
     - 0.657 mm2
   * - core, 63% of it less the keep-out
     - 1889.28 x 2835.00 um (5.356 mm2)
   * - die, with a 10.08 um margin
     - 1909.44 x 2855.16 um

The outline is generated into the floorplan's settings by ``make outline``
from the synthesis report. The RTL is frozen at commit 129692e, and the outline
above, derived from that RTL's synthesis, is frozen with it and never grows.
The core area is the cell and SRAM area over 0.63, plus the keep-out, and the
core is 1.5 times taller than wide. The run records give the measured figures
of each placement.

Release 1.3 estimate
~~~~~~~~~~~~~~~~~~~~

This estimate was written from release 1.2's whole run and the new floorplan's
figures above, before release 1.3's first routed layout. The configuration's
goals are derived from it. The run record "Release 1.3: a floorplan that follows
the data flow" sets the measured figures beside it.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2
     - estimate
     - goal
   * - routed wire
     - 9.01 m
     - 8.3 m
     - 8.8 m at most
   * - setup buffers
     - 9,696
     - 6,800
     -
   * - hold cells
     - 7,310
     - 3,700
     -
   * - buffers with a placement cause
     - 1,805
     - 1,000
     -
   * - input buffers' distance to their pins
     - median 78 um, up to 299 um
     - within 50 um
     - 50 um (floorplan check)
   * - spare cells
     - none
     - 3,485 cells, 0.060 mm2
     -
   * - cell area
     - 2.833 mm2
     - 2.83 mm2
     - 2.893 mm2 at most
   * - clock power
     - 27.30 mW
     - 30.0 mW
     - 30.0 mW at most
   * - total power
     - 83.78 mW
     - 82 mW
     - 83.8 mW at most
   * - setup WNS, slow corner
     - +0.185 ns
     - +0.10 ns or more
     - +0.10 ns at least

Wire. Each lane is now one region instead of four or five clumps between SRAM
rows, and selection, the lanes, the Gram reduction and the solver follow one
another down the die. The dispatch links (about 400 wires), the Gram beats
(21 sums from each lane) and the lane-ready path to the selection head run
between neighbouring bands, about half as far as before. The AXI write paths to
the tables and the limits memory and the command word from the west pins still
cross the die. About 8% less wire is expected.

Setup buffers and placement causes. Three of release 1.2's four worst path
classes were set by distance (the selection rotation across 878 um, the lane's
sine-to-product path across the lane memory, lane ready to the selection head
across 1,556 um). With each unit in one piece, these repairs fall away, while
the long AXI and command paths keep theirs, so about 30% fewer setup buffers
and about half the buffers with a placement cause are expected.

Hold cells and the clock. Most of release 1.2's hold cells sit on paths from
ungated registers into gated ones, whose clocks arrive later by the gate and
its tree. The tree now delays each leaf buffer that clocks only ungated flops
up to the mean arrival of its branch's gated flops. With about 15% of the
18,027 flops ungated, that is about 350 leaves and, at 0.08 ns for each
``sg13g2_buf_2``, about 900 delay buffers. At about 3 uW each for a buffer and
its short wire switching at 160 MHz, the balancing costs about 2.7 mW of clock
power, so the clock power goal is release 1.2's 27.3 mW plus 2.7 mW. The tree
stage also repairs hold to 0.10 ns, the SRAM inputs' own margin, instead of
0.15 ns, and the repair passes on the extracted route take up the difference.
About half the hold cells are expected.

Area and power. The spare groups add 0.060 mm2 (205 groups of 290.3 um2). The
fewer setup and hold cells take back about 0.06 mm2 and the balancing adds
0.008 mm2, so the cell area stays near release 1.2's. The area goal is release
1.2's 2.833 mm2 plus the spare cells. Less wire and fewer hold cells lower the
data power by a little more than the balancing adds to the clock, so the total
is expected slightly under release 1.2's 83.8 mW, which stays the goal. The
setup goal is the repair margin of +0.10 ns, not release 1.2's result.

Saturation report (added in release 1.2)
----------------------------------------

Release 1.2 gives the register file a view of saturation: ``SAT_COUNT`` at
0x002C counts the saturated and the valid entries of the last allocation that
``ALLOC_COUNT`` has counted, with that count's low byte, and ``STATUS[11]``
SATURATED is a sticky flag (interface document, Registers and Status flags).

The output unit counts the frame's entries as it forms the stream words, two
entries at a time from its entry queue, and never from ``cur_ready``, which
arrives late from the south edge. Each word's counts are registered before
they are added, which keeps the entry multiplexers off the adders, and the last
word's counts reach the totals two cycles after its load, ahead of the earliest
``alloc_done``. The counts clear at ``alloc_start``. The
report registers stand beside the output unit and load from ``alloc_done``
registered once more, which is the cycle in which the register file counts the
allocation, so ``SAT_COUNT`` and ``ALLOC_COUNT`` change at the same edge. The
report keeps its own copy of the count's low byte, since both clear with the
core and count the same pulse. ``SATURATED`` is raised by a registered pulse from
the same place, as ``FAULT`` is. Only the report's register outputs cross the
die to the read multiplexer in the north band, which gives them a whole ``clk``
cycle for about 2.5 mm. No register of the ``s_axi_aclk`` domain changes, so no
crossing is added.

The change is made as a functional ECO on release 1.1's routed database, and
release 1.1's RTL, flow and testbench stay as they are. The RTL, the model and
the testbench change by one patch, which make applies to a copy of the sources.
That copy is synthesized by release 1.1's synthesis script and settings, with
one addition: the new registers keep their multiplexers, so the reference has
no clock gate that release 1.1's tree lacks. The ECO copies the data cones of
the new registers from the reference into the database (register names match,
gate and net names don't), taking a cone net from the start database wherever a
start net has the same function. The changed registers are rectified rather
than copied: each keeps release 1.1's data logic, and a patch gate joins the
change to it (``eco/rectify.txt``): the 20 read-data bits of ``SAT_COUNT`` take
"old data OR (read of 0x002C AND report bit)", bit 11 also takes ``SATURATED``
on a read of ``STATUS``, and the two error flags take "old data AND NOT (access
to 0x002C)", since 0x002C is now a listed address. The patch is checked against
the reference on 25 sets of random patterns when it is made, and the ECO's
netlist is proved equal to the reference and to the patched RTL. No start cell
is then left without a load, so none is removed. The new cells are placed on
free sites with every start cell locked, each patch gate at the register that
it patches. The new registers are scan flops on ungated ``clk`` leaves of the
tree that drive fewer than eight sinks, join the scan chains behind a register
of their own leaf, and take their reset and scan enable from the nearest buffer
of the tree that serves a register of their unit. Only the changed nets are
repaired and routed again, with every other wire held in place.

Estimate
~~~~~~~~

The estimate was made from the reference netlist and release 1.1's final
netlist by ``eco/cones.py``, before the ECO's first layout run, and bounds the
ECO's own sign-off goals. It was made with counts added straight from the entry
multiplexers and with every cone cell copied, the changed registers' cones
included. The ECO as built registers the word counts (four more registers),
takes a cone net from the start database wherever a start net has the same
function, and rectifies the changed registers instead of copying their cones,
so that it adds far fewer cells and removes none; the run record "Release 1.2:
saturation report by ECO" compares its figures with this estimate. The
estimate was not changed after the ECO's runs.

.. list-table:: ECO estimate
   :header-rows: 1

   * - figure
     - estimate
     - bound
   * - registers added
     - 35 (counts 12, report 20, pulses 2, ``SATURATED`` 1)
     - 35
   * - registers changed
     - 22 (20 bits of ``read_data``, ``read_error``, ``write_error``)
     - 22
   * - cone cells copied
     - 717
     - 717
   * - repair buffers on the changed nets
     - about 150 (long nets to the north band, fanout of the shared decode)
     - 300
   * - cells added
     - 902
     - 1,100
   * - cells removed (old cones swept)
     - 343
     - 400
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 1,494 changed by the copy, clock and scan, and about 300 by the repairs
     - 2,200

The new paths are one ``clk`` cycle each. The longest runs from a report
register beside the output unit through about 2.5 mm of buffered wire and the
read multiplexer's five levels to ``read_data``: about 1.3 ns of wire and
buffers and 1.2 ns of logic against 6.25 ns less 0.19 ns of uncertainty, so
about +3 ns of setup slack at the slow corner. The count registers close a
two-entry adder within the output unit, about +4 ns. The new registers' clock
pins join leaves whose arrival lies within the tree's spread, so insertion and
skew stay at release 1.1's 2.840 and 0.494 ns at the slow corner, against limits
of 3.0 and 0.6 ns.
