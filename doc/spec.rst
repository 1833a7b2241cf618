Shortite-RTU specification
==========================

Shortite-RTU is the GPM and CIIP residual transform and cost unit of one VVC
encoder pipe. Mode decision loads a coding unit (CU) of original samples with
two predictions, then sends geometric-partition (GPM) and combined inter-intra
(CIIP) candidates for it. For each candidate the block blends the predictions,
forms the residual, runs the 8-point row and column transforms over every 8x8
tile and returns the sum of absolute coefficients with the candidate's tag.
The ports, registers and every outcome seen at them are given in the interface
note (Shortite-RTU interface). This note covers how the block is built.

The block is hardened flat in ASAP7 at 889 ps (1.125 GHz) at the SS corner
(0.63 V, 100 C) with four fakeram7_64x256 SRAMs. The level is ``rtu``, the
clocks are ``core_clk`` and ``apb_clk``, and the modes are ``func`` and
``shift``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_load``
     - ``rtu_load``
     - load handshake, size capture, write addressing, side selection, bank counts
   * - ``u_buffer``
     - ``rtu_cu_buffer``
     - four ``rtu_sram`` wrappers, write data and address registers, read data (R) registers
   * - ``u_queue``
     - ``rtu_cand_queue``
     - eight-entry candidate queue, each entry with its side and a copy of the CU size
   * - ``u_sweep``
     - ``rtu_sweep``
     - read sequencer: tile order, word position, kernel selects, tile phase, tile flags
   * - ``u_weight``
     - ``rtu_gpm_weight``
     - per-lane GPM weight (ITU-T H.266 clause 8.5.7.2)
   * - ``u_blend``
     - ``rtu_blend``
     - side select, GPM or CIIP blend, residual
   * - ``u_row``
     - ``rtu_row_pass``
     - row transform, round shift 4, clip to 16 bits
   * - ``u_transpose``
     - ``rtu_transpose``
     - 8x8 x 16-bit transpose buffer in flops
   * - ``u_col``
     - ``rtu_col_pass``
     - column transform, round shift 9, absolute value
   * - ``u_cost``
     - ``rtu_cost``
     - sum, 26-bit accumulator, cost register
   * - ``u_pass``
     - ``rtu_pass``
     - pass-through bus, two register stages
   * - ``u_apb``
     - ``rtu_apb``
     - APB4 slave in the ``apb_clk`` domain
   * - ``u_regs``
     - ``rtu_regs``
     - control, status, error and counter registers in the core domain
   * - ``u_core_reset``, ``u_apb_reset``
     - ``rtu_reset_sync``
     - reset synchronizers

The SRAMs, the clock gates (``rtu_clock_gate`` around ICGx1_ASAP7_75t_L) and
the synchronizers (``rtu_sync``, ``rtu_reset_sync``) are only used through
their wrappers.

The parameter ``LANES`` sets how many samples pass through the blend and both
transform passes per cycle. It is 8, which gives the specification's 8 samples
per cycle. The only other legal value is 4, at which a word is consumed over
two cycles and the throughput halves.

CU buffer and candidate binding
-------------------------------

Each side of the ping-pong buffer holds one CU in two SRAMs. Words 0 to 63 lie
in bank 0 and words 64 to 127 in bank 1. A word is one tile row of 8
horizontally adjacent samples, stored at index y*(W/8) + x/8, so a 32x32 CU
fills 128 words and only that shape uses bank 1. Each SRAM word holds the 240
bits of one load beat, and its top 16 bits are written as zero.

- The size is taken on the first beat of a load into the side's size register.
  A candidate copies the size of the side it binds to into its queue entry, and
  the sweep, the weights, the kernel selects and the bank release use that
  copy. A later load into the same side therefore cannot change a sweep that is
  still running.
- Each bank of a side has a count of the bound candidates that still have to
  read it. A candidate increments bank 0 of its side when it is taken, and bank
  1 as well for a 32x32 CU. The sweep decrements a bank's count on its last
  read of that bank. A load may write a bank only when its count is zero.
- Both banks of a side are free once a load has reached word 64. A load may
  start on a side only when every candidate of that side has finished its
  bank 0 reads, and the sweep then reads one word each cycle, so the last
  bank 1 read comes before the load reaches word 64. This is proved by
  k-induction over the load unit, the candidate queue and the sweep with
  LANES = 8 (``make prove-load-mutant``, in CI), which explains a mutant of
  the load's ready logic that survives every testbench run (Design review,
  V3). The LANES = 4 build is not covered.
- Loads only write the side that is not current, and a candidate only binds to
  the current side, so sweep reads and load writes never meet on one SRAM.

With one 32x32 candidate per CU the next load follows the sweep a bank behind.
The sweep leaves bank 0 after its 64th read, the load fills bank 0 while the
sweep reads bank 1, and the candidate of the next CU is taken before the
running sweep ends. The sender rule of the interface note, which restricts
only the next CU's last beat, makes this possible. The stricter rule of
holding the next CU's first beat back until the last candidate was taken would
have cost one idle cycle per CU (129 cycles per candidate).

Pipeline
--------

Edges are counted from the edge at which the SRAM takes a candidate's last
read address (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Logic in the stage before it
   * - -1
     - SRAM address, chip enable
     - sweep next-state, address and bank select
   * - 0
     - read bundle
     - SRAM access, 218 ps
   * - 1
     - R (read data, one per side), weights
     - bank select into R; per-lane GPM weight
   * - 2
     - B (residuals)
     - side select, blend, residual
   * - 3
     - row stage 1
     - products and compression
   * - 4
     - transpose buffer
     - final add, round, clip
   * - 5 to 12
     - column stage 1
     - column select from the buffer, multiples of each element by 1, 9, 15 and 17
   * - 6 to 13
     - column stage 2
     - product terms and carry-save compression
   * - 14
     - column stage 3
     - final add, round, absolute value
   * - 15
     - cost register
     - sum of 8 and 26-bit accumulate

- A candidate taken at edge a by an idle block has its first read at edge a + 2.
  The queue entry is written at a, the sweep loads it and the SRAM address
  registers at a + 1, and the SRAM takes the address at a + 2.
- The latency from the last read to the cost register is 15 cycles, against
  the specification's limit of 29. The column pass was cut over three stages
  as a whole pass: the column select with the multiples of each element, then
  the product terms and their compression, then the final add and the absolute
  value.
- With LANES = 4 the latency is 24 cycles. Each row takes two cycles and each
  column of the last tile two cycles, which adds one cycle in the row pass and
  eight in the column read.
- The transpose alternates direction per tile. Tile t is written in rows and
  read in columns, and tile t+1 is written in columns into the places that were
  just read. Column k of a tile is read in the same cycle as row k of the next
  tile is written, so one 64-entry buffer sustains back-to-back tiles. The
  sweep toggles the tile phase bit on every tile it issues.
- There is no register between the column select and the column products,
  because a register there would hold only the 16:1 select and make a stage of
  about 35% of the period.
- The cost register is loaded from the accumulator's adder on the candidate's
  last column, never copied from the accumulator a cycle later, since that copy
  stage would be empty.
- Partition index, kernel selects and tile phase travel with the data in their
  own pipeline registers, one copy per pass. The flow clones any register that
  drives more than 24 sinks after placement. A register's own next-state logic
  (a counter's increment, for one) stays on the original flop, so that no
  state loop runs only through copies. Sign-off's rtl check could not pair
  the copies of ``u_queue/read_pointer`` when its next state was read only from
  them.

Stage balance
-------------

No stage from R to the cost register may use less than 533 ps at SS, which
is 60% of the period. That floor is the specification's target, and it is the
only figure on which the stage table fails. A stage uses the time of its
longest path on ideal clocks without derates, the capturing flop's setup
included, because the budget counts skew and OCV apart.

About 775 ps is the planning figure for the upper end of a stage. It is the
period less the setup uncertainty (27 ps), about 60 ps of OCV at 5%, and about
30 ps of skew. Once the tree is built, setup at sign-off with propagated
clocks and OCV holds the upper end, so the stage table reports each stage's
setup slack and marks a stage over 775 ps, and neither fails it.

The window is narrow, because one more register in a full stage gives two
stages under 60%. A stage under the floor or over the planning figure is
therefore fixed by moving the cut between it and its neighbours, or by
re-cutting a whole pass over one more or one fewer stage, never by splitting
or merging one stage alone or by padding.

Arithmetic
----------

- Residuals are 11-bit signed (original 0 to 1023 minus a blend 0 to 1023).
- The matrices have 8-bit signed entries. The largest row sum of absolute
  entries is 512 (the DCT-II DC row), so a row result is at most
  1023 * 512 = 523776 before the shift and 32736 after it. The 16-bit clip of
  the row pass is therefore never active for legal inputs, and it is kept
  because the transform definition includes it.
- After the column shift ``|c|`` is at most 32736, and 1024 coefficients sum to
  less than 2^25, so the 26-bit cost never saturates.

Clocks and crossings
--------------------

The core logic runs on ``core_clk``. The ``apb_clk`` domain holds only the APB
slave and its half of the handshake, and every configuration bit lives in the
core domain, so no configuration bit crosses.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``request``
     - APB to core
     - level, two-stage synchronizer
   * - request address, data, strobes, direction
     - APB to core
     - held stable while the request is up, used only under the synchronized request
   * - ``acknowledge``
     - core to APB
     - level, two-stage synchronizer
   * - read data, error
     - core to APB
     - held stable while the acknowledge is up, loaded only under the synchronized acknowledge
   * - ``reset_flag``
     - core to APB
     - level, two-stage synchronizer
   * - ``reset_echo``
     - APB to core
     - level, two-stage synchronizer
   * - ``core_rst_n``, ``apb_rst_n``
     - pins
     - reset synchronizers

The handshake is four-phase. The APB side raises the request with its fields
held, the core side performs the access once and raises the acknowledge, the
APB side ends the access and drops the request, and the core side drops the
acknowledge.

A core reset sets ``reset_flag``, and the flag and ``reset_echo`` form a
four-phase handshake of their own. The core side raises the flag only while
the synchronized echo is low and drops it only while the echo is high and the
synchronized request is low, and the APB side echoes the flag that it sees. A
core reset that comes while the echo of the previous flag is still high is
held as pending, and the flag rises once the echo has fallen. Raising it at
once would let the APB side miss the short low between the two flags, and the
core side could then not tell whether a high echo answered the old flag or the
new one. The core side accepts no request while the flag is set or a reset is
pending, so an access that the APB side starts in that time waits for the flag
and then ends with an error. The APB side completes every access with an
error while it sees the flag. Because the flag outlives the reset, a core
reset pulse of any width and spacing is seen by the APB side, and a request
raised before the reset is never carried out after it. A first form of the
pending rule dropped the flag until a stale echo fell, and it still let one
access end with an error and take effect, which the testbench caught
(Design review, C1).

An APB reset forces the echo low, because the echo must start low after
power-up, when neither side's state is known. The APB side's flag
synchronizer is not reset, so right after a short APB reset it can still hold
samples of a flag that the core side has dropped in the meantime. The echo
therefore stays low for at least four ``apb_clk`` cycles once it has fallen
(three history registers of the echo, ``echo_delay``). Any later rise then
comes from a flag sample taken at least two ``apb_clk`` periods after the
fall, by which time the core side has acted on the last high echo: it drops
its flag at most three ``core_clk`` periods after the echo that it last saw
high, and two ``apb_clk`` periods cover that at any clock ratio of two or
more. A rise of the echo therefore always answers the flag that is up, and
the two resets may come in any order and at any spacing. After a genuine
fall the echo stays low for three cycles anyway, so the hold costs at most
one ``apb_clk`` cycle on a second core reset and nothing on a first access
after power-up. Release 1.1 lacks the hold (ECO 1 adds it), and needs five
``apb_clk`` periods between the end of an APB reset and the start of a core
reset.

The interface note's bound of 10 ``apb_clk`` cycles, after which accesses
complete normally once both resets have ended (Shortite-RTU interface,
Resets), is derived here. T is the ``apb_clk`` period, the ratio is that of
T to the ``core_clk`` period, and each synchronizer takes up to two periods
of its clock and a setup window. The longest chain is a short second core
reset that arrives in the cycle before the core side drops its flag, so that
it is held pending while the echo is still high, and ends just before that
edge:

- the APB side sees the flag fall and drops the echo within 3T and one core
  period of the release,
- the pending flag rises and crosses to the APB side before the echo's hold
  ends, so the echo rises exactly 4T after its fall,
- the high echo crosses to the core side, the flag falls, and the fall
  crosses back within 3T at a ratio below 3, and within 2T above,
- an access taken in the last ``apb_clk`` cycle before the APB side sees that
  fall still ends with an error.

The last access that can fail is therefore taken at most 9T plus one core
period after the release, 9.5T at a ratio of 2, and 8T plus one core period
from a ratio of 3 (8.2T at 5 ns and 889 ps). A chain that ends with the APB
reset is shorter, because the echo then rises by the sixth ``apb_clk`` edge
after ``apb_rst_n`` rises.

The crossings are bounded in the SDC with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, not with clock groups.

Resets
------

Each domain has an ``rtu_reset_sync`` with asynchronous assertion and a
two-stage synchronous release. Its output drives the AND gates on the ready
outputs and one plain reset register in each unit, which carries the
synchronous reset to that unit's control registers. The flow clones those
registers so that none drives more than 24 sinks. The synchronizer flops are
never cloned. Datapath registers that carry no control state have no reset,
except the cost register, which is reset so that ``cost_tag`` and
``cost_value`` are 0 when the core leaves reset. In
``scan_mode`` the synchronizer is bypassed, so the reset pin reaches the
logic directly and the two synchronizer flops can stay off the chains.

The pass-through bus has no reset at all. It belongs to the top level and
cannot refuse a beat, so it keeps flowing through a core reset.

Scan and clock gating
---------------------

The block has full scan on 12 chains with lengths within 5% of each other.
ASAP7 scan flops (SDFH) have no asynchronous reset and give QN only, so the
flow swaps the flops after synthesis and stitches the chains by location after
global placement, and each chain inverts. The few ``apb_clk`` flops sit at the
head of one chain behind a lockup latch. Only the reset synchronizer flops and
the spare flops stay off the chains. In ``shift`` mode both clock ports run at
100 MHz in phase from the tester and are timed as one synchronous pair.

The flow buffers the ports before the chains exist, so stitching then puts a
BUFx4 beside the pin of every scan port that it connects: the 12 ``scan_in``
ports, the 12 ``scan_out`` ports and ``scan_en``, 25 in all. Without them the
first floorplan left ``scan_en`` and three chain ends meeting logic at the
port.

Every register bank with a load enable sits behind an ``rtu_clock_gate``
(enable from the bank's load condition, test enable from ``scan_en``). That
covers the transpose entries, the pipeline stages gated by their valid, the
queue entries, the registers, the counters, the write data and the
pass-through data stages.

Clock tree
----------

The tree builder runs from the placed design with the stock settings, with
steps of our own before and after it. On the first floorplan the worst setup
path, from the row pass into the transpose buffer, was launched 370 ps after
the edge (late-derated) and captured 319 ps after it (early-derated), because
the gated branches stood at different latencies. The tree thus took 51 ps
from a full stage. The steps below hold the gated branches to the registers
on the ungated tree instead.

- Before the tree, each clock gate is moved to the centre of the registers
  that it drives. Global placement pulls a gate towards its enable logic, up
  to 42 um from its registers, and the branch below it then needs an extra
  level.
- After the tree, every register hung directly on an upper-level buffer,
  beside the buffers that it drives, is moved to the nearest leaf below it.
  On the first floorplan ``u_pass/pass_out_valid`` hung on a BUFx24 of the
  third level, with 62.8 ps of clock-pin slew at TT against 60 ps.
- Each gated branch whose registers are more than 8 ps early against the
  mean of the registers on the ungated tree, at SS, then gets delay buffers
  (BUFx4) ahead of its gate. The tree is timed again after each round, and
  the next round uses the delay that a buffer was measured to add (about
  25 ps). A late branch is left as it is, because moving its gate up the tree
  made it later still in a trial, through the longer wire and the upper
  buffer's new load. This OpenROAD ignores the tree builder's
  ``-balance_levels`` (CTS-0132), so it is not used.
- Useful skew follows. A gated branch whose registers miss setup on their
  incoming paths while their outgoing paths have room gets one more delay
  buffer, and one in the opposite case gives back a buffer of the balance
  step. A move is made only where it raises the worse of the two slacks by
  at least 2 ps, on branches that miss setup, for up to four rounds. The
  registers on a port path must stay within 5% of the period (44.45 ps) of
  the mean arrival at every corner, and this counts the first and last flop
  of each scan chain, since scan_in and scan_out have budgets from the mean
  too. A branch with such registers therefore moves only while they stay
  within 25 ps of the mean at SS and FF after the move, which leaves 19 ps
  for what routing changes in the tree. (On commit dddda46, which counted
  only the functional ports, the first flop of scan chain 10 ended 49.1 ps
  after the mean in sign-off, run record "Committed flow routed".) On the second floorplan's tree the row pass into the transpose
  buffer missed by 21.2 ps after repair, while the transpose entries' own
  outgoing paths had 3 to 94 ps (run record "Useful skew").
- After the tree's timing repair, an endpoint still under zero hold, with
  setup slack of at least 2.5 times the miss plus 5 ps, gets a BUFx2 or an
  HB1 delay cell ahead of its pin. The repair leaves such misses where the
  driver's own setup slack bars a buffer, as on a scan hop from a
  setup-critical flop into a branch that useful skew made later.
- The ECO drives every register or gate clock pin that lies more than 60 um
  from its tree cell through a buffer of its own half-way. On the second
  floorplan ``u_pass/pass_out_valid`` lay 81 um from its leaf buffer, on a
  leaf net, with 63.2 ps of clock-pin slew at TT.

In the sign-off of the routed second floorplan (run record "Second
floorplan", Detailed route and sign-off) the path from the row pass into the
transpose buffer lost 45 ps to the clock. The two branches part at the root buffer, so
the 5% derate applies to about 280 ps of launch and 260 ps of capture
latency (27 ps), and the launching register sits 19 ps later than the
capturing one. Balancing alone cannot recover the derate, hence the useful
skew step.

The SRAM clock pins are taken off the tree before it is built and hung on the
ungated ``core_clk`` tree after it, each through a buffer of its own at the
pin, clocked ahead of the registers' mean. The offset follows from the macro's
hold:

- The fakeram inputs need 50 ps of hold at every corner, and the hold
  uncertainty adds 8 ps, so an SRAM must be clocked at least 58 ps ahead of
  the registers that drive it. We take 60 ps.
- The offset is made of buffer and wire delay, which shrinks at FF. A 60 ps
  offset set at SS would be about 34 ps at FF, so the offset is set at FF.
  At least 60 ps there is about 110 ps at SS.
- The flow aims at 75 ps at FF and accepts 60 to 110 ps. The upper end bounds
  the setup time that the address and write data paths give up. These paths
  are short, and the read path into R gains the offset.

Repair margins
--------------

- Hold is repaired to 10 ps above the 8 ps hold uncertainty at both corners.
  That covers the 4 to 6 ps by which a block's hold reads worse in flat timing
  at the top than alone. The first full pass used 15 ps, which padded nearly
  every scan hop (3,808 hold cells on its routed database, most of them between
  one flop's QN and the next one's SI). The ECO stage repairs whatever hold the
  routed database's extraction still misses.
- The ECO repairs setup to a margin of 5 ps and hold wherever it is under
  the 10 ps margin, since routing the changed nets moves their slack. On the
  second floorplan its setup repair reached -13.0 ps on its estimates and
  -21.8 ps once the changed nets were routed (run record "ECO on the second
  floorplan").
- The ECO's detailed route keeps every wire that the ECO left alone, apart
  from those of every signal net with a pin within 0.3 um of a cell that the
  ECO placed or moved (flow/eco_neighbours.tcl). That rests on the
  assumption, not shown, that such a cell takes the access that the route
  stage chose for a pin beside it. When the route stops with DRT-1231 (a
  pin with no access point, on a net that the ECO did not touch), the named
  pins' nets lose their wires and the route runs again, twice at most.
  After that the ECO destroys the wires of every net and routes them all
  again along their guides, at about the cost of the route stage, and a
  stop after that ends the stage. On commit dddda46 the route stopped three
  times on three nets when only each net's wires were destroyed (run record
  "Committed flow routed").
- The threshold swap after the ECO (flow/swap.tcl) repairs setup at SS to
  a margin of 2 ps on the routed parasitics, by swapping cells between
  RVT, LVT and SLVT alone, which keeps every footprint and wire: cells of
  the data path one flavour faster, and clock cells at or below a clock
  gate with no port path register one flavour faster on the launching
  branch or slower on the capturing one. Hold may not fall below the
  lower of its value before the swap and the 10 ps margin at SS, TT or FF.
  On release 1.0's 7_eco five swaps (two clock buffers of the row pass's
  gated branch and three data cells) took setup at SS from -6.4 to
  +2.1 ps with hold unchanged (run record "Threshold swap on the routed
  database").
- Global route reserves 45% of M2, 35% of M3, 25% of M4 and 15% of M5 to
  M7 (layer adjustments), where placement keeps the platform's flat 25%.
  Every cell pin is reached from M2, and the detailed router's first pass
  put 59% of its violations on M2 while M5 to M7 were lightly used. In a
  trial global route's M2 demand fell by 23% and setup did not worsen
  (run record "Committed flow routed", Global route trials); no route has
  been run with it yet.
- Slew and capacitance are repaired with a margin of 20% from placement on.
  Sign-off's extraction read slews up to 9% above the flow's estimate on the
  first floorplan (347 ps against the 320 ps limit at the inputs of the
  pass-through bus's second stage).

Size
----

The first synthesis of the full RTL (commit 4d7c1b4, LANES = 8) gave 48,196
cells: 48,192 standard cells of 6,196 um2 and the four SRAMs. The column pass
(17,688 cells), the row pass (12,592) and the transpose buffer (5,405) are
most of it, and 4,904 of the cells are flops. Later RTL (commit e5bcd84) gives
47,424 cells in synthesis and 52,045 placed, with scan flops, clones, repair
buffers and taps. A unit-level synthesis of the four transform units with the
flow's script gives 28,919 cells at LANES = 4 against 35,414 at LANES = 8, so
the block at LANES = 4 would have at most about 41,000 cells. LANES = 8 is the
value nearest the estimate of 50,000, and it is the one built.

Floorplan
---------

The core is a rectangle of 1.6:1 width to height, sized at 54% starting
utilization from the first synthesis:

- The first synthesis gave 6,196 um2 of standard cells, and 6,553 um2 once
  the flops are swapped for scan flops. The four SRAMs take
  4 x 33.25 x 46.8 um = 6,224 um2, so cells and SRAMs take 12,777 um2.
- At 54% that needs 23,661 um2 of core, which is 194.6 x 121.6 um at 1.6:1.
- We round up to whole sites (0.054 um) and rows (0.27 um), with a row count
  of 4 modulo 8 so that a macro flush with the core's top edge has its pins on
  the M4 tracks. That gives 452 rows and 3616 sites, a core of
  195.264 x 122.04 um (23,830 um2, 1.6:1 exactly, 53.6%).
- The die adds 1.08 um on every side and is 197.424 x 124.2 um.

Taps, repair and cloning bring placement to 56%.

- The SRAMs stand in two stacks of two, flush with the top of the core. Side 0
  is at the west edge, flipped (MY) so its pins face east, and side 1 is at the
  east edge, unflipped, with pins facing west. Bank 0 of each stack is on top,
  and bank 1 stands below it with a channel of 2.16 um between them.
- Each stack's pin edge faces a column of its own logic: read data, write data
  and address registers, and a strip for the hold buffers that the macro inputs
  may need.
- The blend and both passes lie between the columns and flow from north (CU
  load and candidate pins, queue, sweep) to south (cost, APB, test pins).
- The pass-through bus runs in a band along the south edge on M4 and M6, with
  its pins in the lowest part of the west and east edges. Its first register
  stage is fenced under the west stack and its second under the east stack,
  which keeps the bus off the tracks of the transform adder trees.

The channel between the two macros of a stack is the sum of their halos,
2 x 1.08 um. On the first floorplan the macros abutted, and the M4 wire of a
read data pin next to the shared edge had no room beside the pins and
obstruction of the other macro. The router left two M4 spacing violations
there (y = 76.344 um), one in each stack. With both halos kept whole, no row enters
the channel and the pin wires of both macros have 2.16 um to leave in. The
channel is 45 M4 pitches of 0.048 um, so the pins of bank 1 stay on the M4
tracks. A stack is then 2 x 46.8 + 2.16 = 95.76 um tall, which leaves 26.28 um
of core under it for the pass-through stages and the logic of the south edge.

RTL freeze
----------

The RTL is frozen at commit 12f72e2, the last change to rtl/, and with it the
outline: a die of 197.424 x 124.2 um and a core of 195.264 x 122.04 um at
1.08 um from each die edge, 1.6:1 at 53.6% starting utilization. The first
pass through the clock tree and global route called for no change to the
RTL. Five of the seven stages from R to the cost register run over the
planning figure of 775 ps (see Stage balance), which shows as the setup miss
at SS, and that miss is left open rather than fixed by re-cutting a pass after
the freeze.
From here on an RTL change needs a reason from a report, a review or a
failing test, and the floorplan check holds every build to the outline.

Power
-----

Rails are on M1 and M2 and straps on M5 and M6 as the standard-cell grid, with
M7, M8 and M9 for distribution. M8 and M9 carry power only, and signals route
on M2 to M7. The SRAMs' M4 supply pins are crossed by M5 straps in a macro
grid. The supply pins of the block are the M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal, on the row edges
     - 0.018
     -
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 0.072
     - 2.7
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.608
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.0
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 6.0

The M6 to M7 vias are arrays at a 0.078 um cut pitch and the M8 to M9 vias at
0.114 um. The tool's default V6 arrays stand 34 nm apart where the rules want
45 nm, and its default V8 arrays break the GDS wire check.

On the first floorplan M7 was 0.544 um wide and M8 and M9 were 1.6 um straps
on a 21.6 um pitch. That grid gave a static drop of 2.99% on VDD and 3.60% on
VSS against the limit of 2%, and about 70% of the resistive loss lay in M8 and
M9 (run record "Second build from an empty folder, ECO and make signoff",
section "IR drop, where it comes from").

Strap widths
~~~~~~~~~~~~

We sized M8 and M9 from that drop. The figures below are an estimate, and the
sign-off IR run on the second floorplan decides.

- The workload draws 51.7 mW, which is 74 mA per rail at the typical corner's
  0.7 V. The 2% limit is 14 mV. Spread over the bumps, each of the 8 VDD bumps
  carries about 9.2 mA and each of the 6 VSS bumps about 12.3 mA.
- A rail's straps on one layer act as a sheet of the layer's sheet resistance
  times pitch over width. Sign-off's IR analysis takes 0.401 ohm/sq for M7 to
  M9, so the old straps gave 0.401 x 21.6 / 1.6 = 5.4 ohm/sq, and a 16 um pad
  landed on a single strap.
- On VSS, the grid below M8 gave about 30% of 3.60%, or 1.1%. To bring VSS
  under 2%, M8 and M9 must give at most 0.9% where they gave 2.5%, so their
  sheet must fall at least 2.7 times.
- M8 allows straps up to 2.0 um wide (MAXWIDTH), and straps of 1 um or wider
  over 1.8 um of parallel run need 1.0 um of spacing. The densest grid is
  therefore 2.0 um straps, 1.0 um apart, on a 6.0 um pitch for a VDD and VSS
  pair. Each rail covers a third of the layer, and its sheet is
  0.401 x 6.0 / 2.0 = 1.2 ohm/sq, 4.5 times lower. M9 gets the same straps.
- A pad now covers two or three whole straps of its rail instead of one.
- The V8 cuts take 6.3 ohm each in the analysis. Where two 2 um straps cross,
  about 17 x 17 cuts at the 0.114 um pitch give about 0.02 ohm, under 0.1 mV
  for a bump's current shared over the crossings under its pad.
- Scaling the M8 and M9 share of the drop by 4.5, and the M7 share by
  0.544 / 0.608 for the wider M7, gives about 1.3% on VDD and 1.6% on VSS.
  This takes each layer's share of the loss as its share of the drop, which is
  only a guide.

Bump model
~~~~~~~~~~

The static IR drop is judged with sources standing in for the chip's bump
array. The bumps stand on a 50 um pitch for each rail, VDD at
(25 + 50i, 25 + 50j) um from the die's origin and VSS offset from them by
25 um in both directions. That gives 8 VDD and 6 VSS bumps over the die. Each
bump has a 16 um pad, which feeds every M9 strap of its rail that lies wholly
under it (two or three straps) at five points 4 um apart along the strap.
scripts/bump_sources.tcl prints the source lists of the sign-off
configuration from the floorplan's straps, and stops if a pad covers no
strap of its rail.

The fakeram Liberty gives about 3.0 mW for each SRAM clocked every cycle
(1.345 pJ on each edge), which is more than the 2.0 mW at full read rate that
the specification assumes, so nothing is added for the macros and the drop
figure is conservative. The limit is 2% per rail.

Spare cells
-----------

A metal-only change after release needs cells in the base layers. Once global
placement has settled and the chains are stitched, the flow places a group of
spare cells at the centre of each cell of a 10 x 8 grid over the core. The 24
grid points that fall inside an SRAM or its halo get none, which leaves 56
groups. Every group holds the cells below, all LVT, 11 cells a group and 616
in all, about 1% of the block's cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Instance names
   * - TIELOx1_ASAP7_75t_L
     - 1
     - ``spare_R_C_tie``
   * - INVx2_ASAP7_75t_L
     - 2
     - ``spare_R_C_inv_0``, ``spare_R_C_inv_1``
   * - NAND2x1_ASAP7_75t_L
     - 2
     - ``spare_R_C_nand_0``, ``spare_R_C_nand_1``
   * - NOR2x1_ASAP7_75t_L
     - 2
     - ``spare_R_C_nor_0``, ``spare_R_C_nor_1``
   * - AOI22x1_ASAP7_75t_L
     - 1
     - ``spare_R_C_aoi``
   * - OAI21x1_ASAP7_75t_L
     - 1
     - ``spare_R_C_oai``
   * - BUFx4_ASAP7_75t_L
     - 1
     - ``spare_R_C_buf``
   * - DFFHQNx1_ASAP7_75t_L
     - 1
     - ``spare_R_C_flop``

R and C are the grid row (0 to 7, from the south) and column (0 to 9, from
the west). Every input of a group, the flop's clock included, is held low by
the group's tie cell on net ``spare_R_C_low``, and the outputs are open. The
gates and the tie are dont_touch, so that repair leaves them alone. The flop
is left free, because a dont_touch flop stops the tree builder (ODB-0370).
With its clock tied low the tree never sees it, and it stays off the chains.
global_connect passes over dont_touch cells, so the end of placement ties
every open supply pin with those cells released and marked again, and stops
on any pin left open.

ECO 1 (flow/eco1.tcl, 9_eco1) uses the three groups nearest the echo
register, in the south-west corner of the core:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - ``spare_0_1``
     - flop, inv_0, inv_1, nor_0, nor_1, aoi
     - ``echo_delay[0]`` and the echo register's new next state
   * - ``spare_1_1``
     - flop, inv_0
     - ``echo_delay[1]``, and the inverse of the old next state (``u_apb/_007_``)
   * - ``spare_0_0``
     - flop
     - ``echo_delay[2]``

The three flops now hang on the ``apb_clk`` leaf net
``clknet_1_0__leaf_apb_clk_regs`` and stay off the scan chains. After ECO 1,
53 groups are whole, and 53 spare flops, 109 inverters, 112 NAND2, 110
NOR2, 55 AOI22, 56 OAI21 and 56 buffers are free.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core_clk stage
     - 889 ps = 27 uncertainty + about 85 flop + about 60 OCV + about 30 skew + about 690 logic and wire
   * - SRAM read into R
     - 218 ps access (240 ps with the 10% derate on the typical-only view), wire and the 2:1 bank select
   * - CU load input
     - 889 - 355 - 27 - setup leaves about 480 ps to the write data register
   * - candidate input, cost output
     - about 390 ps on the block side
   * - pass-through
     - about 420 ps from the west pin to stage 1, one cycle across, about 400 ps from stage 2 to the east pin
   * - latency
     - 15 of 29 cycles (24 with LANES = 4)
   * - SRAM clock offset
     - 60 to 110 ps ahead of the registers' mean at FF, for 50 ps of macro hold and 8 ps of uncertainty
   * - hold repair
     - 10 ps above the 8 ps uncertainty, for the 4 to 6 ps lost in flat timing at the top
   * - slew and capacitance repair
     - 20% margin, for the up to 9% that sign-off's extraction reads above the flow's estimate
   * - static IR drop
     - 2% per rail, about 1.3% (VDD) and 1.6% (VSS) estimated for the rebuilt grid

1.25 GHz grade
--------------

The 1.25 GHz grade is the next revision of the block for the faster encoder
pipe. It runs ``core_clk`` at 800 ps at SS, with the same die, pins, pin
order, macro places, grid and clock structure as the release, so that it
drops into the same place at the top. It is built from its own source set
(``rtl_1250/`` over ``rtl/``, with ECO 1) in a work folder of its own
(``make ... GRADE=1250``), and it is signed off at 800 ps only. Its stages
are balanced against the 480 ps floor of the 800 ps period, so it does not
replace the release at 889 ps.

What changes for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Release
     - Grade
   * - ``core_clk`` at SS
     - 889 ps
     - 800 ps, with the same uncertainties (27 ps setup, 8 ps hold)
   * - CU load input and ``cu_ready``
     - 355 ps
     - 319 ps
   * - candidate input, ``cand_ready``, cost output
     - 445 ps
     - 400 ps
   * - pass-through input and output
     - 400 ps
     - 360 ps
   * - latency from the last read to the cost register
     - 15 cycles
     - 17 cycles (26 with LANES = 4)
   * - ``apb_clk``, APB budgets, scan shift
     - 5 ns, 2.0 ns, 10 ns
     - unchanged

The port budgets keep the release's fraction of the period. Throughput stays
at 128 cycles per 32x32 candidate, which is 9.77 M candidates per second at
1.25 GHz. The pass-through bus keeps its latency of exactly two cycles.

Stage window at 800 ps
~~~~~~~~~~~~~~~~~~~~~~

The floor is 480 ps (60% of 800). The planning figure for the upper end of a
stage is about 685 ps, derived as for the release:

- 800 ps less the setup uncertainty of 27 ps.
- About 40 ps of OCV. The 5% late derate on about 685 ps of data path is
  34 ps, and the derates on the unshared part of the launch and capture
  clock paths add about 6 ps.
- About 48 ps of skew, the spread of the release's ``core_clk`` registers
  after the tree was balanced (45.9 ps at global route, run record "Second
  floorplan").

The release's RTL, placed and timed at 800 ps (stage table of the release's
``3_place.odb`` with the grade's constraints), uses 824, 824, 827, 813, 817,
738 and 714 ps in its seven stages, 5.56 ns in all. Every stage is over
685 ps, and the column pass with the cost alone uses 3.08 ns over four
stages. Eight stages would average 707 ps with one more flop's overhead
each, which no cut brings under the ceiling. The grade therefore uses nine
stages, the row side (blend and row pass) over four and the column pass with
the cost over five.

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

Edges are counted as for the release. The planned delay of each stage was
the release's logic in it, from the placed release at 800 ps, with about
100 ps of flop overhead for each stage. The cuts below are the ones built,
after the review of the plan (Design review, G6 to G8).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Logic in the stage before it
     - Planned (ps)
   * - -1
     - SRAM address, chip enable
     - sweep next-state, address and bank select
     - no floor
   * - 0
     - read bundle; shape term and position codes in the weight unit
     - SRAM access; partition and size table lookup from the sweep's candidate registers
     - no floor
   * - 1
     - R (read data, one per side), blend source selects
     - bank select into R; per-lane weight, decoded with the side into one-hot selects of the three blend rows and the extra term
     - no floor
   * - 2
     - B1: low residual bits, both upper halves, carry
     - blend rows, three levels of carry-save compression with the original, low 7-bit add and the upper add for either carry
     - 640
   * - 3
     - row stage 1: eight carry-save vectors a row
     - upper half select, multiples by 9, 15 and 17 in carry-select blocks, term select, two levels of compression
     - 645
   * - 4
     - row stage 2: two vectors, low 9 bits of the sum, carry
     - four levels of compression, add of the low 9 bits
     - 645
   * - 5
     - transpose buffer
     - upper 11-bit add with the carry, write select
     - 645
   * - 6 to 13
     - column stage 1: the column and its multiples
     - one-hot column read (a select copy for every 4 bits of an element), multiples with prefix carries
     - 635
   * - 7 to 14
     - column stage 2: four carry-save vectors a lane
     - term select and compression to four vectors
     - 635
   * - 15
     - column stage 3: two vectors, low 14 bits of the rounded and negated sums, the rounded sum's sign for either low carry
     - last two levels of compression, low adds with kept prefix carries
     - 635
   * - 16
     - column stage 4: carry-save sums of four absolute values
     - upper 11-bit adds, absolute value, first 4:2 level of the sum of 8
     - 635
   * - 17
     - cost register
     - 4:2 level, 3:2 with the accumulator, 26-bit prefix add
     - 635

- The partition and size table lookup (1,024 entries of 12 bits) moves one
  stage ahead of the weights. The candidate registers of the sweep are stable
  for a whole candidate from the edge after it starts, so the lookup is
  registered with the read bundle and the weight stage keeps only the adds and
  the clip. In the release the two together missed 800 ps by 78 ps.
- Partition index, kernel selects and tile phase still travel with the data,
  one copy per pass. Where one register drove a select across every lane,
  the select is decoded a stage earlier: the blend's side and weight into
  one-hot source selects of 10 loads each, and the transpose read's column
  index into one-hot selects with a copy for every 4 bits of each element. The
  buffer tree of a single register took 100 to 290 ps of the release's
  stages. Synthesis merges flops with equal inputs even under a keep
  attribute, so copies differ in their inputs or in their clock gate.
- Synthesis ends with ABC on each module, and ABC rebuilds a hand-written
  adder structure as a ripple wherever it can. The prefix carries of the
  column pass and the cost are therefore kept level by level. Lowering ABC's
  target from 800 ps to 680 ps gave the same placed stage table, and 450
  and 300 ps the same cells by type, so the target stays at the period.
- R stays one register per side at the macros' pin edge, loaded with the
  2:1 bank select only. At 800 ps the SRAM stage keeps more than 30 ps of
  placed slack, and nothing else is added to it.
- The cost accumulator stays a one-cycle loop of the 26-bit add, and the cost
  register is still loaded from the adder on the candidate's last column. The
  sum of the eight absolute values is reduced to two vectors in the stage
  before, so the loop holds one 3:2 level and the add. Useful skew cannot
  shorten this loop, and the cost register drives the ``cost_value`` port,
  so it can take at most 21 ps of skew. The release's cost stage (714 ps at
  800 ps) would still have used 693 ps with it (Design review, G7).
- The input paths behind ``cand_valid`` (the queue's accept into the bank
  counts) had only 2 ps of placed slack at 400 ps of input delay. The bank
  counts compute both next values from registers, and the accept selects
  between them, with no change of any ready or binding at the ports.
- The stage table of the grade reports the floor of 480 ps and the planning
  figure of 685 ps.

Placement before the tree must show setup at SS of at least +20 ps (ideal
clocks, with scan flops, clock gates, OCV and uncertainty), because the
release lost about 17 ps from placement to route, and every stage of the
placed stage table must be at or under the planning figure of 685 ps. The
second bar is the stricter one: +20 ps of ideal-clock slack still admits a
stage of 717 ps, because the slack does not yet count skew. A stage that
misses either is re-cut in the RTL before the tree is built.

Registers at the ports must stay within 40 ps (5% of 800) of the mean
arrival of their clock. The tree's useful skew moves the branches of port
registers only within 25 ps of the mean, and the release's arrivals drifted
by up to 19 ps from the tree to the routed database, so a port register can
end up to 44 ps out. The clock scripts are the release's and stay as they
are, because the release's stages read them, so the 25 ps window is kept.
Sign-off's port skew check on the routed grade judges the 40 ps. The second
route's 6_final had its farthest port register 35.2 ps from the mean at SS
(run record "Grade routes"), so no branch had to move after routing.

The first route of the grade lost 31 ps of setup from global route to the
routed database, mostly on weak drivers of the long nets between the
transpose buffer and the column pass. The repair after global route
therefore aims 20 ps above zero for the grade (flow/pre_grt_1250.tcl). The
second route then gained 6 ps over global route instead.

Size and power of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two new stages add registers on the widest buses of the datapath: about
450 flops for the residuals in their new form and the row multiples, about
300 for the column pass, and copies of the selects, so about 800 scan flops
(about 290 um2) and their clock gates. The release placed at 56% and ended at
59% of the core after the tree and repair, so the grade is expected near 61%
placed and 64% routed in the same core.

The fakeram Liberty's 1.345 pJ on each clock edge gives 3.36 mW for each SRAM
clocked every cycle at 1.25 GHz, which covers the 2.22 mW that the
specification's 2.0 mW at 1.125 GHz scales to. The IR drop analysis of the
grade uses the Liberty's figure, as the release's does, with the workload's
activity at 800 ps.

The release's static drop was 1.27% (VDD) and 1.26% (VSS) in release 1.2's
sign-off run (run record "ECO 1").
Scaled by the clock alone it becomes about 1.41% and 1.40%, and the new
registers and their clock gates add about a tenth of the power of the
release's flops, so we expect about 1.5% on both rails against the limit of
2%. The grid is the release's, and its M8 and M9 are already at their
densest legal pitch, so a drop over 1.8% would be answered by wider M7
straps.
Measured at sign-off on the grade's 8_swap (commit 119d1e4, run record
"Grade routes"): 1.35% on VDD and 1.41% on VSS, with the SRAMs at their
Liberty's energy (14.1 mW for the four in the workload at 800 ps), so the
M7 straps stay as they are.
