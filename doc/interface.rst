Shortite-RTU interface
======================

Shortite-RTU takes a coding unit (CU) of original samples with two
predictions, then a stream of GPM and CIIP candidates for that CU, and returns
one transform-domain cost per candidate. This note gives everything that can be
seen at the ports and through the registers, and it is the reference for the
testbench. Timing is counted in rising edges of ``core_clk`` unless a port is
on ``apb_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 889 ps (800 ps in the 1.25 GHz grade)
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1
     -
     - active-low resets, asserted asynchronously, released by a synchronizer in the block
   * - ``cu_valid``, ``cu_start``, ``cu_last``
     - in
     - 1
     - core
     - CU load beat qualifiers
   * - ``cu_data``
     - in
     - 240
     - core
     - one word of 8 co-located samples (below)
   * - ``cu_size``
     - in
     - 4
     - core
     - bits 3:2 log2(width) - 3, bits 1:0 log2(height) - 3
   * - ``cu_ready``
     - out
     - 1
     - core
     - a beat is taken on an edge where ``cu_valid`` and ``cu_ready`` are both high
   * - ``cand_valid``
     - in
     - 1
     - core
     - candidate qualifier
   * - ``cand_desc``
     - in
     - 16
     - core
     - candidate descriptor (below)
   * - ``cand_ready``
     - out
     - 1
     - core
     - a candidate is taken on an edge where ``cand_valid`` and ``cand_ready`` are both high
   * - ``cost_valid``
     - out
     - 1
     - core
     - high for one cycle per cost
   * - ``cost_tag``
     - out
     - 7
     - core
     - tag of the candidate, held until the next cost
   * - ``cost_value``
     - out
     - 26
     - core
     - sum of absolute coefficients, held until the next cost
   * - ``pass_in_valid``, ``pass_in_data``
     - in
     - 1, 256
     - core
     - pass-through bus from the west edge
   * - ``pass_out_valid``, ``pass_out_data``
     - out
     - 1, 256
     - core
     - the same bus at the east edge, exactly two cycles later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - APB
     - write data, byte strobes, protection (not used)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB
     - read data, end of access, error
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - scan chains, shift mode only

Every output is driven from a register. ``cu_ready``, ``cand_ready`` and
``cost_valid`` pass through one AND gate with the synchronized core reset, and
``apb_pready`` with the synchronized APB reset, so they are low from the moment
their reset is asserted.

Data formats
------------

A ``cu_data`` word holds 8 horizontally adjacent samples of one row:

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 79:0
     - original samples, sample i at bits 10i+9:10i, sample 0 leftmost
   * - 159:80
     - prediction A (inter prediction), same order
   * - 239:160
     - prediction B (second GPM prediction, or the intra prediction for CIIP)

Samples are unsigned 10-bit. CU width W and height H are 8, 16 or 32. A size
field of 3 in either dimension is treated as 32 and flagged in ERROR.

.. list-table::
   :header-rows: 1

   * - ``cand_desc`` bits
     - Field
   * - 15:10
     - GPM partition index (``merge_gpm_partition_idx``, 0 to 63)
   * - 9
     - CIIP flag, 1 selects CIIP and the partition index is ignored
   * - 8:7
     - CIIP weight wt, 0 to 3
   * - 6:0
     - tag, returned with the cost

Cost
----

For each candidate the block forms, per sample, the blend and the residual

- GPM: blend = (A*w + B*(8-w) + 4) >> 3, with w the luma weight wValue of
  ITU-T H.266 clause 8.5.7.2 for the partition index at (x, y) of a W x H CU.
- CIIP: blend = (wt*B + (4-wt)*A + 2) >> 2. A weight of 0 gives the inter
  prediction and sets ERROR bit 4.
- residual = original - blend, 11-bit signed.

Each 8x8 tile of residuals r is transformed as y = clip16((M_row r + 8) >> 4)
along rows, then c = (M_col y + 256) >> 9 along columns. M is the 8-point
DST-VII matrix of ITU-T H.266 clause 8.7.4.5 in a direction whose CU side is
16 or less and the 8-point DCT-II matrix of the same clause otherwise. clip16
limits to [-32768, 32767], and the shifts are arithmetic. The cost is the sum
of ``|c|`` over every coefficient of the CU. Because ``|c|`` is at most 2^15 and a CU
has at most 1024 coefficients, 26 bits hold it without saturation. The
reference model in model/rtu_model.py gives the exact figures.

CU load
-------

The block holds two CUs, one on each side of a ping-pong buffer. Loads
alternate between sides, starting with side 0 after a core reset. Beats arrive
in raster order, so beat n is word n of the CU, and word n of a W x H CU holds
row y = n div (W/8) at columns 8(n mod (W/8)) to 8(n mod (W/8)) + 7.

- A beat taken while no load is in progress starts a load, and its
  ``cu_size`` sets the CU size. ERROR bit 1 is set if its ``cu_start`` is 0.
- A beat with ``cu_start`` during a load restarts the load at word 0 of the
  same side with the new size, and sets ERROR bit 2.
- A beat that starts or restarts a load with a size field of 3 sets ERROR
  bit 3, even if a later restart brings a legal size. ``cu_size`` on other
  beats is ignored.
- The beat with ``cu_last`` ends the load, whatever its count. A beat may carry
  both ``cu_start`` and ``cu_last``. ERROR bit 0 is set when the count is not
  W*H/8.
- Beats past 128 in one load wrap to word 0.
- When the last beat is taken, the loaded CU becomes the current CU.

``cu_ready`` is low while the SRAM bank that the next beat would write is still
needed by a candidate. Each side has two banks, words 0 to 63 and words 64 to
127. A bank is needed from the acceptance of a candidate bound to that side
until that candidate's sweep makes its last read in the bank. A beat can be
taken on the edge at which the SRAM takes that last read, and its write
reaches the SRAM one edge later. Only a 32x32
CU uses the second bank. A 32x32 load can therefore follow a 32x32 sweep of the
same side one bank behind.

``cu_ready`` is also low while CTRL.enable is 0 and during a core reset.

Candidates
----------

``cand_ready`` is low until the first load after a core reset has completed,
while the eight-entry queue is full, while CTRL.enable is 0, and during a core
reset.

A candidate binds, when it is taken, to the current CU, and it keeps that CU's
size for its whole sweep. A candidate taken on the same edge as a load's last
beat binds to the CU that was current before that edge.

The sender must follow this rule:

- a CU's candidates are sent only after its last beat has been taken, and
- the last beat of the next CU is sent only after the last candidate of this
  CU has been taken.

Earlier beats of the next CU may overlap this CU's candidates, because the
binding changes only on a last beat. A sender that breaks the rule gets the
binding above, which is deterministic.

A candidate bound to a CU whose load set ERROR bits 0 to 3 has an undefined
cost, since words of that side may never have been written. Its
``cost_valid`` pulse and its tag follow the normal order and timing.

Sweep and cost timing
---------------------

The sweep reads one word per cycle, tile by tile in raster tile order and
rows top to bottom within a tile, W*H/8 reads per candidate. Reads of
successive candidates follow with no idle cycle, across sides and sizes.

- A candidate taken at edge a by an idle block (empty queue, no sweep running)
  has its first read at edge a + 2, where a read is the edge at which the SRAM
  takes the address.
- Otherwise its first read is at the edge after the previous candidate's last
  read. With LANES = 4 the next candidate's first read is two edges after the
  previous candidate's last read.
- The cost register is loaded at edge L + 15, where L is the candidate's last
  read, and ``cost_valid`` is high in the cycle after that edge. The
  specification's limit is 29. The block built with LANES = 4 reads every
  second cycle and loads the cost at L + 24. In the 1.25 GHz grade the cost
  register is loaded at L + 17 (L + 26 with LANES = 4).
- Costs leave in the order in which candidates were taken. There is no
  back-pressure on the cost port.

One 32x32 candidate per CU is sustained at 128 cycles per candidate when the
next CU's beats overlap the current candidate, as the sender rule allows,
because the 32x32 load follows the sweep one bank behind. A CU that fits in
one bank can only be loaded after the last read of that side, and its
candidate's first read follows two cycles after its last beat. Such a load is
hidden when the sweep work queued for the other side takes at least the load's
beat count plus two cycles. With one candidate per CU, 16x16 CUs therefore
take 32 and 33 cycles per candidate in turn and 8x8 CUs 8 and 9, and a 128-beat load
behind a single 8x8 candidate cannot be hidden at all. Two or more candidates
per CU hide the load of the smaller shapes.

Pass-through bus
----------------

``pass_out_valid`` equals ``pass_in_valid`` two cycles earlier, and
``pass_out_data`` is the ``pass_in_data`` of that beat. Each data stage loads
only with its valid, so ``pass_out_data`` holds the last beat while
``pass_out_valid`` is low. The bus has no reset and keeps flowing through a
core reset. After power-up its valid bits are defined two cycles after
``pass_in_valid`` is.

Registers
---------

APB offsets are byte addresses. Every register is 32 bits, and writes honour
``apb_pstrb``. An access to any other offset, or with ``apb_paddr[1:0]`` not
0, completes with ``apb_pslverr`` = 1, read data 0 and no effect. A write to a
read-only register is ignored without an error. Bits that the table does not
name read 0 and ignore writes. ``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x52540100
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x3
     - bit 0 enable, bit 1 count enable
   * - 0x008
     - STATUS
     - RO
     - 0x0
     - - bits 3:0, queue level: candidates taken and not yet started by the sweep, 0 to 8
       - bits 4 and 5, side 0 and side 1 loaded: set by the last beat of a load into the side, cleared by the first beat of the next load into it and by a core reset
       - bit 6, load in progress
       - bit 7, current side: the side of the last completed load, 0 after a core reset
       - bit 8, sweep busy: set at the edge at which the sweep takes a candidate from the queue (one edge before its first read), cleared at the edge of the last read of a candidate with none queued behind it (one edge later with LANES = 4)
   * - 0x00C
     - ERROR
     - W1C
     - 0x0
     - bit 0 load beat count, 1 missing start, 2 start inside a load, 3 size code 3, 4 CIIP weight 0
   * - 0x010
     - CUS_LOADED
     - RO
     - 0
     - loads completed (last beats taken)
   * - 0x014
     - COSTS_SENT
     - RO
     - 0
     - ``cost_valid`` pulses
   * - 0x018
     - LOAD_STALLS
     - RO
     - 0
     - cycles with ``cu_valid`` high and ``cu_ready`` low
   * - 0x01C
     - SWEEP_IDLE
     - RO
     - 0
     - cycles in which a candidate waits in the queue and the sweep holds no word (one per candidate taken by an idle block; with LANES = 4 the second cycle of a word is not idle)
   * - 0x020
     - COUNTER_CLEAR
     - WO
     - 0
     - writing 1 to bit 0 clears all four counters, reads 0

- With CTRL.enable at 0 both ready outputs are low, and work already taken
  completes with its costs.
- The counters are 32 bits wide, wrap, and count only while CTRL.count_enable
  is 1. COUNTER_CLEAR acts even while counting is disabled.
- ERROR bits are set at the ``core_clk`` edge after the beat or candidate
  that causes them is taken. A bit that is set by an event in the same cycle
  as a write of 1 clears it stays set.

An APB access takes several ``apb_clk`` cycles, because each request crosses
to the core domain and back through two-stage synchronizers. The block takes
the access at the end of its setup phase and raises the request to the core
one ``apb_clk`` cycle later, once the acknowledge of the previous access has
fallen. ``apb_pready`` is high for one cycle in the access phase to end the
access. A write returns the register's previous value on ``apb_prdata``, and
an access that ends with an error returns 0.

Resets
------

At power-up both resets must be asserted together, with both clocks running,
and ``apb_rst_n`` must stay low across at least three rising ``apb_clk``
edges before either reset is released. Until then the handshake registers
of both sides hold unknown values, and a core reset released earlier can
carry out a request that the APB side has not yet cleared. After power-up a
reset pulse of any width that its synchronizer's flops register has the
outcomes below.

Core reset alone (``core_rst_n`` low, ``apb_rst_n`` high):

- The queue, both sides' loaded state, the sweep and the pipeline are
  cleared. ``cu_ready``, ``cand_ready`` and ``cost_valid`` are low.
  ``cost_tag`` and ``cost_value`` may change at the first ``core_clk`` edge
  after ``core_rst_n`` falls, also when it has risen again by then, and are 0
  from the next edge until the first cost after the reset.
- SRAM contents are kept, but no side is marked loaded, so candidates are
  refused until a new load completes.
- CTRL, ERROR and the counters return to their reset values. Cycles before
  ``cu_ready`` first rises after a core reset may or may not be counted in
  LOAD_STALLS.
- Every APB access that the APB side sees during the core reset completes
  with ``apb_pslverr`` = 1, read data 0 and no effect, and so may one that it
  sees shortly after. This holds for a reset pulse of any width. An access
  that the APB side takes 10 or more ``apb_clk`` cycles after the later of
  ``core_rst_n`` and ``apb_rst_n`` rising completes normally. The APB side
  sees an access at the ``apb_clk`` edge where it takes it, the first one
  with ``apb_psel`` high after its own reset has ended. An access that was
  already in progress when the reset arrived may complete with or without an
  error. Its effect, if it had one,
  is overwritten by the reset, since every register is in the core domain.
- The pass-through bus is not reset and loses no beat.

APB reset alone (``apb_rst_n`` low, ``core_rst_n`` high):

- The APB side returns to idle, and an access in progress is abandoned. A
  write that the APB side took before ``apb_rst_n`` fell may or may not take
  effect. An access offered while ``apb_rst_n`` is low has none, unless
  ``apb_psel`` is still high when the APB side leaves reset, at the fourth
  ``apb_clk`` edge after ``apb_rst_n`` rises, and the access is taken there.
- ``apb_pready`` stays low until the core side has dropped its acknowledge,
  so the next access completes normally.
- The core keeps running, and no core register changes.
- The APB side's copy of the core reset flag is not reset by the APB reset. It
  follows the core's flag, so an APB reset alone never makes an access fail.
- These outcomes hold when the ``apb_clk`` period is at least twice the
  ``core_clk`` period, as it is at 5 ns and 889 ps (800 ps in the grade).

Both resets, in any order:

- The two resets may be asserted in any order and at any spacing, and may
  overlap. Every outcome above holds for each of them. In particular, a core
  reset that starts while an APB reset is asserted, or at any time after it
  ends (in the same ``apb_clk`` cycle too), behaves as a core reset alone.
- The APB side's echo of the core reset flag stays low for at least four
  ``apb_clk`` cycles each time it falls, also when an APB reset forces it
  low. A rise of the echo therefore comes from a flag sample taken after the
  core has acted on the last high echo, and always answers the flag that is
  up. This holds when the clock ratio above holds.
- Release 1.1, the layout before ECO 1, lacks the hold. It needs the rule
  that no core reset starts within five ``apb_clk`` periods after
  ``apb_rst_n`` rises. Outside the rule, one access can end with
  ``apb_pslverr`` = 1 and still take effect.

After either reset ends, the first transfer on every port of that domain
works. The CU and candidate ports take their first transfer as soon as
``cu_ready`` and ``cand_ready`` rise. ``cu_ready`` rises at the fourth
``core_clk`` edge after ``core_rst_n`` rises, because the release passes
through the synchronizer and the reset registers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Candidate taken on the same edge as a load's last beat
     - binds to the CU that was current before the edge
   * - Load and sweep on one side
     - a beat is refused until its bank is free, so a load never writes a word that a taken candidate still has to read, and reads and writes never meet on one SRAM
   * - Load into a side while an earlier candidate of that side still sweeps
     - allowed one bank behind; the running sweep keeps its own CU size
   * - ERROR set by an event and cleared by a write in one cycle
     - the bit stays set
   * - COUNTER_CLEAR and a counted event in one cycle
     - the counter is cleared
   * - APB access during a core reset
     - completes with ``apb_pslverr`` = 1, no effect
   * - APB reset during an access
     - the access is abandoned; a write that the APB side took before the reset may or may not take effect
   * - Core reset at any time after an APB reset, or during it
     - as a core reset alone (release 1.1 needs five ``apb_clk`` periods between them)
   * - CTRL.enable cleared while work is queued
     - no new beat or candidate is taken, taken work completes
   * - CTRL.enable written while beats or candidates are offered
     - the new value holds before the write's access ends; a transfer offered during the access may or may not be taken
   * - CTRL.count_enable cleared and a counted event in one cycle
     - the event is counted
