Blairmore-GEMM specification
============================

Blairmore-GEMM computes a 16 x 16 FP32 block C as a sum of FP8 outer products
A x B for the backward pass of a training accelerator. One operand beat
carries one k step: sixteen values of A (one per output row), sixteen values
of B (one per output column) and a BF16 checksum of the A values. Each output
column carries an ABFT checksum, so a corrupted accumulation is caught at the
end of each microbatch, and that microbatch is replayed from the last
checkpoint.

The block is built on ASAP7 at 850 MHz (1.176 ns) as two levels. The tile,
``gemm_tile``, is a hardened logic-only block that owns a 4 x 4 part of C.
The top, ``gemm_top``, places 16 tiles in four tile rows and four tile
columns (``TILE_COLUMNS`` = 4) and holds the operand port, the checksum
checker and the control. Tile ``(r, c)`` owns output rows ``4r`` to ``4r+3``
and output columns ``4c`` to ``4c+3``. The ports and beat formats are given in
the interface document (*Blairmore-GEMM interface*).

Arithmetic
----------

The model in ``model/`` implements every rule of this section bit for bit,
and the RTL must match it.

Operand formats
~~~~~~~~~~~~~~~

====================  ============  ============  =========================
Item                  E4M3          E5M2          BF16 (checksum)
====================  ============  ============  =========================
exponent bias         7             15            127
normal exponent       -6 to 8       -14 to 15     -126 to 127
subnormals            exact         exact         read as zero of its sign
infinity              none          exp 31, m 0   exp 255, m 0
NaN                   S.1111.111    exp 31, m≠0   exp 255, m≠0
largest finite        448           57344         about 3.4e38
====================  ============  ============  =========================

Each FP8 value is decoded to a sign, an unbiased exponent ``E`` and a
four-bit significand ``M`` with three fraction bits (E5M2 gets a zero
appended), so its value is ``M / 8 * 2^E``. A subnormal takes ``E = 1 - bias``
and a zero hidden bit. A BF16 value has an eight-bit significand with seven
fraction bits.

Dot products
~~~~~~~~~~~~

A lane adds a four-term dot product into one FP32 entry, and a checksum lane
an eight-term one. Each product is exact. Its exponent is the sum of the two
operands' ``E``, and its integer significand ``P`` is the product of the two
significands, so a product of two FP8 values is ``P * 2^(E - 6)`` and a BF16
by FP8 product is ``P * 2^(E - 10)``.

Let ``emax`` be the largest exponent among the products whose ``P`` is not
zero. Every product is placed in a window whose bits weigh ``2^(emax + 1)``
down to ``2^(emax - 22)``, 24 bits. Bits below the window are dropped from
the magnitude (truncation toward zero), and the signed terms are then summed
exactly. For FP8 by FP8 the term of a product is
``floor(P * 2^(E - emax + 16))`` with its sign, and for BF16 by FP8 it is
``floor(P * 2^(E - emax + 12))``. The dot product is ``S = T * 2^(emax - 22)``
where ``T`` is the sum of the terms. A dot product with every ``P`` zero is +0.

Example: products 1.0 (``P`` = 64, ``E`` = 0) and ``2^-30`` give ``emax`` = 0,
so the second term is dropped and S = 1.0.

FP32 addition
~~~~~~~~~~~~~

Every FP32 addition in the block (the lane's accumulate, the column sums and
the checksum lanes' accumulate) rounds the exact sum once:

1. The exact sum is rounded to a 24-bit significand with round to nearest
   even, with no bound on the exponent.
2. A rounded magnitude below ``2^-126`` becomes a zero with the sign of the
   exact sum (flush of subnormal results).
3. A rounded magnitude of ``2^128`` or more becomes an infinity of that sign.
4. An exact sum of zero is +0, except that ``-0 + -0`` is -0. So adding a
   zero dot product turns an entry of -0 into +0.

No FP32 subnormal ever reaches an adder, since every stored value has passed
through these rules.

Special values
~~~~~~~~~~~~~~

- A product is NaN if an operand is NaN or if it is infinity times zero, and
  otherwise infinite if an operand is infinite, with the sign of the product.
- A dot product is NaN if a product is NaN or if products of both infinite
  signs occur, and otherwise infinite if a product is infinite. Its finite
  products are then ignored.
- An addition is NaN if an input is NaN or if the inputs are infinities of
  opposite sign, and otherwise infinite if an input is infinite.
- Every NaN result is written as 0x7FC00000.

Accumulate
~~~~~~~~~~

A tile collects four beats of a microbatch into a group. Each group adds one
four-term dot product into each of its 16 entries,
``C[i][j] = C[i][j] + S``, where S is the dot product of
``A[i][k..k+3]`` and ``B[k..k+3][j]`` over the group's beats. A microbatch
whose length is not a multiple of four has its last group padded with zero
beats. Groups start again at the first beat of every microbatch and of every
replay.

Column sums
~~~~~~~~~~~

At the end of a microbatch each lane of tile ``(r, c)`` sums its column as
``L = (e0 + e1) + (e2 + e3)``, ``e0`` being the entry in the tile's first
row. It then adds the sum from the tile above, ``out = in + L``, and the
first tile row takes ``in`` = +0. So the actual sum of output column ``j`` is
``(((+0 + L0) + L1) + L2) + L3``, each addition under the FP32 rules.

Checksum lanes
~~~~~~~~~~~~~~

The expected sum of output column ``j`` is ``E[j] = E[j] + S``, where S is the
eight-term dot product of the beats' BF16 checksums with ``B[k][j]``. The
checksum lanes collect eight beats a group (a transpose buffer of two groups)
and pad a microbatch's last group with zero beats. Each lane serves eight
output columns, one a cycle, so each expected sum is revisited every eight
cycles.

Comparator
~~~~~~~~~~

The comparator judges each output column ``j`` by the actual sum ``a`` from
the column chain and the expected sum ``x``. It first compares classes:

=================  =====================  =====================================
Actual ``a``       Expected ``x``         Outcome
=================  =====================  =====================================
finite             finite                 judged by the bound below
finite             NaN or infinity        mismatch
NaN or infinity    finite                 mismatch
infinity           infinity, same sign    pass, not finite
infinity           infinity, other sign   mismatch
NaN                NaN or infinity        pass, not finite
infinity           NaN                    pass, not finite
=================  =====================  =====================================

A NaN passes against an infinity because an infinite column operand gives
NaN or infinity in the column depending on the signs of the rows, while the
checksum lane sees only their sum. For example a column operand of +inf with
rows 2, -1 and zeros gives entries +inf, -inf and NaN (their sum is NaN)
against an expected +inf.

A finite pair mismatches when ``|a - x| > 2^(e - 127 + shift)`` exactly,
where ``e`` is the larger of the two biased exponent fields (a zero has 0)
and ``shift`` is the configured value from -16 to 15. The bound is a bit
position relative to ``e``, so it never overflows. Two zeros always pass.

Check and replay
----------------

A microbatch is checked after its last beat. ``op_ready`` falls, the last
groups are padded and finished, the tiles send their column sums down, and
the comparator judges the columns. A tile column fails when any of its four
output columns mismatches.

Pass
  Every tile and the expected sums are committed: the checkpoint bank of
  each tile takes a copy of its entries, and the expected sums' copy takes
  the expected sums. The microbatch number advances.

Mismatch
  The tile columns that passed are committed with their expected sums. The
  failing mask is reported and kept, and the sequencer enters recovery.

Recovery
  Every beat is taken and dropped until a restore beat arrives, because the
  core may already offer the next microbatch's first beat when ``op_ready``
  rises, and that beat is taken before the core sees the failing word. The
  core treats every transfer after the last beat of a failed microbatch as
  lost. The restore beat copies the checkpoint back for
  the kept mask, tiles and expected sums alike. The restore is a bit-exact
  copy, so -0 stays -0.

Replay
  The next microbatch is the replay. Only the tile columns of the kept mask
  take its beats, only their expected sums are updated, and its check judges
  only them. Columns that pass are committed and drop out of the mask.

Forced commit
  A replay gives the same bits, so it cannot clear a mismatch that the data
  causes (a BF16 checksum that rounds away a small term against a cancelling
  column sum) or a permanent fault. When a check whose replay count is at
  least ``replay_limit`` still fails (the first check when the limit is 0), the failing tile columns
  are committed as they are and the word is marked ``forced``. The expected
  sum of every failing output column, and its copy, is loaded with the actual
  sum just compared, so later checks of that column see only new errors.
  The microbatch then ends.

  A tile column outside the replay's mask still takes ``ctl_end`` and is
  committed again, unchanged, when the replay passes.

Clear
  A clear zeroes every entry, every checkpoint bank, the expected sums and
  their copy, and the microbatch number. It acts as a commit of an empty
  product. The sequencer runs it after every reset, before ``op_ready`` first
  rises, and a drain with ``clear`` runs it after the last drain beat.

Drain
  The sequencer reads C from the tiles one beat at a time and sends it on
  the drain port. It issues a read only after reserving a place for its data
  in the drain buffer, so a stall of any length loses nothing.

Model check
~~~~~~~~~~~

The recovery protocol is model-checked in Murphi (``make model``) at two
tile columns, with microbatches of one and two beats, two microbatches
between clears and ``replay_limit`` from 0 to 3. The model holds the core,
the operand port, the sequencer, the tile columns and the status and drain
ports, with backpressure on both. A column's C and expected sums are held as
the part of the product that they contain, plus a flag for a corruption of
C. A fault can corrupt any column that took beats, in any check, replays
included, and a column can become stuck so that all its checks fail. When a
check fails, the core may already hold the next microbatch's first beat or a
drain packet on its valid, and it may answer with any restore mask and send
reserved beats, stray restore beats and packets inside a microbatch.

At each commit, the C and expected sums of a committed column must hold
exactly the microbatches ended so far. Each status word must carry the
microbatch number, replay count, judged mask, forced flag and protocol error
that the core expects, and a drain must return the committed product. The
model must not deadlock, a microbatch must end within ``replay_limit`` + 1
checks, and from any state the core must be able to reach a point where no
check or replay is outstanding. The run explores about 254,000 states in a
few seconds. Four deliberately broken sequencers (a restore that takes the
beat's mask, no replay limit, a clear that keeps the checkpoints, a dropped
beat that joins the replay) each fail with a trace.

A packet between a restore beat and the end of its replay is dropped and
reported as a protocol error. The model shows why it must be: a drain there
would return C in which the columns that passed hold the failed microbatch
and the restored ones do not, and a clear there would leave the replay mask
set, so the next product's first microbatch would reach only the failed
columns.

The model leaves out the arithmetic, ``not_finite``, faults in the checksum
lanes, reset, drains beat by beat and cycle timing. It uses two tile columns,
and its core sends no load or clear before the last status word has been
read. A forced column counts as correct afterwards, and only a double or
missing count of its microbatch is an error there.

False mismatches
~~~~~~~~~~~~~~~~

The table gives the share of fault-free checks that mismatch, from
``model/false_mismatch.py``: 50,000 microbatches of 64 beats, each checked
first after a clear, with every row and column value drawn from N(0, 1) and
rounded to the nearest E4M3 value.

=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Shift    -8      -7      -6      -5      -4      -3      -2      -1      0       1       2 to 15
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Rate     99.9%   96.0%   79.7%   54.0%   31.7%   17.0%   8.6%    3.9%    1.6%    0.39%   0
=======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The rate at shift 1 is good to about 14% of its value. At shift 2 and above
no finite pair can mismatch, because ``|a - x|`` is always below
``2^(e - 125)``, so the check finds faults only at shift 1 or below. The
reset value of 0 is a compromise that replays about one microbatch in 60
for data like this.

Entries never hold -0 or a flushed value. Every product of two FP8 values
is a multiple of ``2^-32``, so a nonzero entry is at least that large, and a
zero dot product is +0. Only the expected sums can flush or overflow.

Tile
----

======================  ======================================================
Unit                    Content
======================  ======================================================
``operand_buffer``      two groups of four beats of 32 row and 32 column bits
``mac_lane`` x 4        decode, products, alignment and sum, FP32 add
``acc_regfile``         16 entries of 32 bits, four read and four write ports
``checkpoint_bank``     a copy of the 16 entries as of the last commit
``tile_sequencer``      group schedule, column sums, drain requests, commands
======================  ======================================================

Lane ``p`` always serves output column ``p`` of the tile, so read and write
port ``p`` reach the four entries of column ``p``, and each entry is revisited
every four cycles. The accumulate loop has four register stages: the entry,
the lane's operand register, and two stages of the FP32 add. The read is one
cycle to the operand register, and the write-back lands at the end of the
fourth cycle, just before the entry is read again, so no bypass is needed.
Each entry is written from its lane, from its checkpoint copy (restore) or
with zero (clear), and its write select gates its clock.

Tile ports
~~~~~~~~~~

Every tile input goes straight into a flop and every output comes straight
from a flop, so a tile-to-tile or top-to-tile path crosses one channel.

=====================  ===  =====  ===============================================
Port                   Dir  Width  Use
=====================  ===  =====  ===============================================
``clk``, ``rst_n``     in   1      clock, the tile's reset from the top's pipeline
``row_data``           in   32     value ``r`` in bits [8r+7:8r], row ``4R+r``
``col_data``           in   32     value ``p`` in bits [8p+7:8p], column ``4C+p``
``ctl_beat``           in   1      the operand bits hold one beat for this tile
``ctl_end``            in   1      the microbatch has ended
``ctl_row_format``     in   1      row format, steady within a microbatch
``ctl_col_format``     in   1      column format, steady within a microbatch
``ctl_commit``         in   1      copy the entries to the checkpoint bank
``ctl_restore``        in   1      copy the checkpoint bank to the entries
``ctl_clear``          in   1      zero the entries and the checkpoint bank
``chain_in_*``         in   135    token from the tile above (valid, kind, tag, data)
``chain_out_*``        out  135    token to the tile below
``scan_en``            in   1      scan shift enable
``scan_in``            in   2      scan chain inputs
``scan_out``           out  2      scan chain outputs
=====================  ===  =====  ===============================================

``rst_n`` enters the tile's input register like every other input, so the
tile's outputs are idle from the second edge of its reset. ``ctl_end`` is a
one-cycle pulse at least one cycle after the last ``ctl_beat``. The commands are one-cycle pulses and only come while the tile
is idle. A tile column that does not take part in a replay gets no
``ctl_beat`` but does get ``ctl_end``.

Column chain
~~~~~~~~~~~~

=======  ==============  ==================================================
Kind     Token           Tile action
=======  ==============  ==================================================
0        column sum      hold it until the local sums are ready, then send
                         ``in + L`` for each lane
1        drain request   tag [3:2] hops, [1:0] entry row; at 0 hops send the
                         row as drain data, else pass it on with one hop less
2        drain data      pass it on
=======  ==============  ==================================================

Data bits [32p+31:32p] belong to lane ``p``. The top feeds the first tile row
a column-sum token of +0 after ``ctl_end``, and drain requests whose hop count
is the target's tile row, so every drain read returns after the same
latency. A column-sum token keeps its tag, a drain request that arrives with
0 hops leaves as drain data with its tag unchanged, and a token of kind 3 is
dropped.

============================================  ============================
Tile latency                                  Cycles
============================================  ============================
``ctl_end`` to the first row's column sums    20 to 26 (26 for a padded
                                              group behind a full one)
column-sum token, input to output             5, once the local sums are
                                              ready
drain token, input to output                  exactly 2
============================================  ============================

An arriving column-sum token waits in the chain input register until the
tile's own sums are ready. The formats of a group are taken from its first
beat, and a command acts at the end of the cycle in which it sits in the
tile's input register.

Top
---

=========================  ===================================================
Unit                       Content
=========================  ===================================================
``operand_port``           pin flops, two-entry skid buffer, ``op_ready`` flop
``operand_router``         beat decode, half swap, configuration registers
trunk registers            one stage on each row and column trunk
``checksum_lane`` x 2      eight-term BF16 by FP8 dot products, transpose buffer
``expected_sums``          16 FP32 expected sums and their copy
``tolerance_comparator``   class compare and bound, per output column
``recompute_sequencer``    check, commit, recovery, replay, clear, drain, status
``drain_collector``        chain bottoms to the drain port, drain buffer
=========================  ===================================================

An operand beat is in the tile's input register four cycles after the pin:
pin flops (1), router register (2), trunk register (3), tile input register
(4). The ready flop's next state also sees ``op_valid & op_ready & op_last``
at the pins through one gate, so nothing is taken in the cycle after the last
beat. A beat taken in the cycle after a drain or clear packet waits in the
skid register until the drain and clear are done.

With a source that never idles and the outputs always ready, the check
takes 53 cycles from the transfer of the last beat for a microbatch of 4n
beats, 56 for 4n + 1 and 55 for 4n + 2 (n at least 1), and 54 for 4n + 3
and for one to three beats, as measured by the bench's workload and
odd-length runs. A microbatch of eight beats is checked in these steps:

=======  =========================================================
Cycle    Event
=======  =========================================================
4        last beat in the tile input registers
42       column-sum token leaves the bottom tile (45 for 4n + 1)
44       through the two south-channel stages
45       actual sums captured in the collector
51       comparator result (one unit a tile column, four columns in
         turn)
52       commit, restore or recovery commands registered
54       commands in the tile input registers, ``op_ready`` high
=======  =========================================================

The status word leaves the sequencer at the check decision and reaches the
port three cycles later, in the cycle in which ``op_ready`` rises. The
sequencer holds one status credit, so a word that would find the port full
holds the check decision back.

The drain buffer has 16 entries, and with the drain register the sequencer
holds 17 credits. That is the whole credit loop: the sequencer register, the
trunk, eight cycles through four tiles, two south-channel stages, the buffer,
the drain register, and three cycles of credit return. With 16 credits a
drain of 64 beats takes 67 cycles, so 17 is the least for one beat a
cycle.

Reset
-----

The reset is synchronous, and every flop that uses it takes it from a
register. ``rst_n`` goes only to a pin flop. Each region of the top has its
own copy of that flop one stage later, so that no single net carries the
reset to the whole top, and the trunks hold the tiles' copies:

=====  ====================  ===================================================
Stage  Register              Resets
=====  ====================  ===================================================
1      ``pin_rst_n``         the ``op_ready``, ``drain_valid`` and ``status_valid``
                             flops, with their region's copy
2      ``port_rst_n``        operand port and router
2      ``lane_rst_n``        one for each checksum lane
2      ``check_rst_n``       comparator and sequencer
2      ``drain_rst_n``       drain collector
2      ``status_rst_n``      status port
2      ``tile_rst_n``        one for each tile column in the trunks: the trunk's
                             control registers and the tiles' ``rst_n``
3      tile input register   the tile
=====  ====================  ===================================================

The cycles of a reset are the clock cycles at whose end ``rst_n`` is sampled
low, counted from 1. The pin flop is low from cycle 2 on, so the three port
flops that take it are low from cycle 3 on, one cycle ahead of the logic
behind them. A transfer in the first two cycles of a reset still happens at
the pins and is lost, like any transfer that a reset interrupts.

Only control state is reset, and the datapath and entries are zeroed by the
clear that follows. ``rst_n`` must stay low for at least four cycles. A reset
of n cycles holds the three stages low in cycles 2 to n + 1, 3 to n + 2 and
4 to n + 3, so with four cycles every stage is in reset in cycles 4 and 5,
and no token or command in flight survives. The sequencer waits four cycles
after its copy rises, one more than the tiles need, and then runs the clear.
``op_ready`` first rises nine cycles after ``rst_n`` rises, after every tile
has left reset and the clear has reached it.

Clocking and test
-----------------

There is one clock, so nothing crosses a clock domain. Clock gates are the
kit's ICG behind the ``clock_gate`` wrapper, with the test enable on
``scan_en``. Every flop is a scan flop, except a plain register at each end of
every tile chain at the top's edge (64 in all). Those registers are stages of
the tile chains in both modes, so a tile chain at the top's ports is two
flops longer than in the tile, and the top's ports see a register instead of
a tile's clock latency. Chains are stitched by location after
placement, at most about 2,500 flops each. Sign-off has two modes: ``func``
(1.176 ns, ``scan_en`` held 0) and ``shift`` (10 ns, ``scan_en`` held 1). The
flow itself times one SDC at 1.176 ns with ``scan_en`` free, because with it
held the scan-in hold checks drop out and the gated branches go untimed, so
the shift paths would get no hold repair.

Clock plan
----------

The clock enters on the west edge at the middle of the die. At the top it
feeds three kinds of sink: about 10,600 flops of the top's own, about 115
clock gates with the registers behind them, and the 16 tiles' clock pins.
Each kind gets its own treatment, because the tree builder balances them
poorly against each other. With the tiles on its tree it clocked the top's
gated registers 500 to 860 ps down the tree against 507 ps at a tile pin
(``top-route-01``), and with the tiles on a tree of their own it still
spread the top's registers from 538 to 670 ps at SS (``top-route-02``).

==========================  ==================================================
Part                        Plan
==========================  ==================================================
root                        the ``clk`` pin, west edge, middle
top registers and gates     the tree builder, BUFx4 to BUFx12 (LVT), clusters
                            of 20 flops within 40 um, wires estimated on M5
clock gates                 placed by the placer beside their registers,
                            since the gate's output net pulls it there
gated and free branches     balanced at the leaves after the tree: a leaf
                            whose registers arrive early gets BUFx4 delay
                            stages ahead of its driver until its mean lies
                            within 8 ps of the 95th percentile of all
                            register arrivals
weak leaves                 a leaf driver whose registers see more than 45 ps
                            of slew at SS is upsized before balancing
tiles                       an H-tree of their own in the vertical channels
                            (a root, two halves, four 2 x 2 groups, a BUFx4
                            beside each clock pin), each buffer halfway
                            between the pins or buffers that it drives, so
                            that every tile pin lies at about the same wire
                            length from the root; delayed until the tile
                            pins lead the registers' mean by the tile's own
                            insertion delay (190 ps at SS)
edge registers              the plain registers at both ends of each tile
                            chain are fixed in the south strip beside their
                            ports, among the top's own registers
port registers              on leaves like every other register, so they sit
                            at the mean that the port budgets count from
wires                       clock nets route on M4 to M7
scan chains                 reordered after the tree so that each chain
                            visits its flops leaf by leaf
==========================  ==================================================

The targets are a spread of the top's register arrivals under 60 ps at SS,
the tiles' registers at the top's mean within a few ps, and hold repair of
a few thousand buffers. The spread matters for hold, not setup. Two
registers in different gated branches that are one short path apart need a
hold buffer for every 15 ps or so by which the capture side is late, and
at FF that is what hold repair paid for. Balancing adds delay to the early
leaves only, so insertion grows by about the lower half of the old spread.

The scan chains are stitched by location before the tree exists, so a
chain used to change leaf at almost every flop, and in shift each of those
hops is a clock-to-output into SI with the two leaves' skew against it.
Over half of the top's hold buffers sat on those paths. After the tree,
each chain keeps its flops and its ends but visits them leaf by leaf, in
the order in which the chain first reached each leaf, so that only the
hops between leaves still see skew (``flow/scan_restitch.tcl``). The same
step runs in the tile.

Sizes and floorplan
-------------------

Synthesis corrects the plan's estimates. The tile
comes to 30,444 cells (3,731 um2, 3,502 flops and 29 clock gates) against an
estimate of 26,600. The top's own logic comes to 50,972 cells against 19,800,
because the two checksum lanes (about 12,300 cells each, most of it the
eight-term dot product and the transpose buffer), the drain buffer and
collector (7,600) and the comparator (7,600) are larger than planned. So the
whole block is about 16 x 30,400 + 51,000 = 538,000 cells, not 445,000. The
tile stays under the specification's planned 53,200 cells. The top's own
cells exceed its planned 39,600 by 29%, within the factor of 1.5 that
sign-off allows a synthesized netlist. The architecture keeps four tile columns, since no
area limit calls for three.

The tile is square. Its core is sized from the synthesized area so that the
routed tile sits at 58% (cells and taps over the core): the scan swap adds
0.073 um2 a flop, placement, the clock tree and repair add about 2% more,
and a tap stands every 25 um of row. With 3,731 um2 and 3,502 flops that
gives a scan netlist of 3,987 um2, a routed estimate of 4,066 um2 and a core
of 84.51 um, or 313 rows, with a die of 86.67 um inside a ring of 1.08 um.
The placed tile sits at 55% and grows to its target through the tree and
routing. Operands, control and the chain input enter on the north edge, and
the chain output leaves on the south edge. The tile
routes on M1 to M6 and has its supply pins on M6.

The top is 1.1 times as wide as it is tall. Its 4 x 4 tile array sits in
the east part with channels of at most 12 um, the operand port, router and
checksum lanes fill a west strip, and the comparator, collector and the
drain and status registers a south strip. With 86.67 um tiles and 11.88 um
channels (44 rows) the array is 382.32 um square. One channel's width is
kept north and east of it, a south strip of 24.03 um below it and a ring of
2.16 um around the core, which gives a die 422.55 um tall. At 1.1 times that
height on the 54 nm site grid the die is 464.83 um wide, which leaves a west
strip of 66.31 um. Each tile's x is then snapped to the top's 48 nm M5 track
pitch, because the tile's pins sit on the M5 tracks of its own origin, so
the channels between tile columns measure 11.874 to 11.922 um. The
channels and edge spaces carry soft placement blockages, so that only trunk
and repair buffers stand there. ``rst_n`` enters on the west edge beside
``clk``, since only its pin flop takes it. Operand pins are on the west edge,
drain and status pins on the east edge. Signals route on M1 to M7, and power
on M8 and M9 reaches the tiles' M6 supply through M7.

The block is fed from the die's bump array above it. The bumps stand on a
43.2 um grid (two M9 strap pitches) in both directions, with VDD and VSS in
a checkerboard, so that each rail has 55 bumps over the block and its
nearest bumps of the same rail are 61 um apart. Each bump has a 16 um pad
that lands on the M9 strap of its own rail, and sign-off feeds the grid at
three points 7.2 um apart along that strap.

Budgets
-------

==========================  ===========================================
Budget                      Value
==========================  ===========================================
period, uncertainty         1.176 ns, 35 ps setup, 8 ps hold, 5% OCV
operand stream              765 ps outside, 411 ps left inside
drain                       530 ps outside, 646 ps inside
status                      590 ps out, 586 ps inside
static IR drop              3% a rail: 0.8% in the tile, 2.2% at the top
SLVT                        at most 35% of cells at each level
==========================  ===========================================
