Blairmore-GEMM integration notes
================================

``gemm_top`` is a hard block on ASAP7 that holds 16 copies of the hardened
tile ``gemm_tile`` in a 4 x 4 array, with the operand port, the checksum
lanes, the comparator and the recompute sequencer around them. It has one
clock, ``clk``, and talks to the accelerator core through three valid/ready
ports: the operand stream in, the result drain out and the check status out.
What the ports do is specified in *Blairmore-GEMM interface*, and the design
in *Blairmore-GEMM specification*.

Hand-off
--------

``make handoff`` writes each level into ``build/handoff/LEVEL/`` from its
final database and its sign-off run (``make handoff-tile`` and ``make
handoff-top`` write one level). ``build/handoff/MANIFEST`` lists every file
with its size and SHA-256.

============================================  ==============================================
File                                          Content
============================================  ==============================================
``LEVEL.gds``                                 layout, the top's with the tiles' layout in it
``LEVEL.lef``                                 abstract: outline, pins, used layers blocked
``LEVEL_slow.lib``                            timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``                         timing model at TT (0.70 V, 25 C), for power
``LEVEL_fast.lib``                            timing model at FF (0.77 V, 0 C)
``LEVEL.v``                                   final netlist, fillers, decaps and taps included
``LEVEL_slow.spef``, ``LEVEL_typical.spef``   parasitics that sign-off extracted at SS, TT
and ``LEVEL_fast.spef``                       and FF
``LEVEL_func.sdc``                            constraints in operation
``LEVEL_shift.sdc``                           constraints in scan shift
============================================  ==============================================

The LEF and Liberty files are also committed in ``views/LEVEL/`` of the
repository. Sign-off checks that they equal the ones built from the layout
that it judged, and ``make views`` refreshes them.

Each Liberty file was written in a session with one corner loaded and no
driving cell on the ports, so its arcs start at the pins. The libraries are
named after level and corner (``gemm_top_slow``), so several corners can be
loaded together. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics. Their header names ``|`` as the hierarchy
divider, and OpenSTA reads them with the netlist as they stand.

Each SDC file is the sign-off SDC with its mode set, and reads without the
sign-off tools. The port budgets count from the mean clock arrival at the
block's registers, which sign-off finds on the layout with a helper of its
own. The hand-off file instead names the one register whose clock arrives
nearest that mean at SS, TT and FF together (within 0.22 ps on
``tile-route-02``), and its header gives the mean at each corner. Port
paths timed with these files can differ from sign-off by a few ps, because
sign-off picks its register for each corner alone and registers differ in
the spread between early and late arrival. On
``tile-route-02`` the worst input hold at SS read 2.9 ps more and the worst
output setup in shift 3.3 ps less than in its sign-off run, and every other
worst slack agreed within 0.2 ps.

The kit's flop libraries give the clock gate's ``CLK`` to ``GCLK`` arcs a
``when`` condition. With ``scan_en`` held at 1, OpenSTA then leaves every
register behind a clock gate without a clock (1,664 of the tile's 3,502
registers on ``tile-route-02``). Sign-off and the project's flat timing
read the flop libraries with that condition removed, and a timing run of
the shift mode must do the same.

Floorplan and pins
------------------

The block is 1.1 times as wide as it is tall, and the LEF gives its
outline. The tile array fills the east part. The operand port, the router
and the checksum lanes sit in a strip along the west edge, and the
comparator, the drain collector and the drain and status registers in a
strip along the south edge. Signals route on M1 to M7 inside, and M8 and M9
carry the supply. The LEF blocks M1 to M9 over the whole block, so no wiring
of the core crosses it.

Every pin lies on the die edge, on a routing track of its layer. The west
pins are spread evenly over the core's height, and the east pins stand
0.48 um apart from the south end up.

==============================================  =====  =====  ===================================================
Ports                                           Side   Layer  Order
==============================================  =====  =====  ===================================================
``op_data`` bytes 0 to 7                        west   M4     from the south end, byte ``n`` of both halves
                                                              together: ``op_data[128+8n+7]`` up to
                                                              ``op_data[128+8n]``, then ``op_data[8n+7]`` up to
                                                              ``op_data[8n]``
``scan_en``, ``rst_n``, ``clk``                 west   M4     in the middle, south to north
``op_data[271:256]``                            west   M4     bit 271 to bit 256, south to north
``op_last``, ``op_kind``, ``op_ready``,         west   M4     south to north, ``op_kind[1]`` first
``op_valid``
``op_data`` bytes 8 to 15                       west   M4     as bytes 0 to 7, byte 15 at the north end
``drain_data``, ``drain_ready``,                east   M4     from the south end: ``drain_data[127]`` up to
``drain_valid``                                               ``drain_data[0]``, then ready and valid
``status_data``, ``status_ready``,              east   M4     above the drain: ``status_data[23]`` up to
``status_valid``                                              ``status_data[0]``, then ready and valid
``scan_in``, ``scan_out`` 0 to 31               south  M5     under the tile column of each chain (see Scan):
                                                              chain ``8r + 2c`` at 2r + 1 um from tile column
                                                              ``c``'s west end, chain ``8r + 2c + 1`` at
                                                              2r + 2 um from its east end, ``scan_out`` about
                                                              0.5 um east of its ``scan_in``
``scan_in``, ``scan_out`` 32 to 37              south  M5     spread evenly from west to east, each at least
                                                              2.5 um clear of the tile chains' ports
``VDD``, ``VSS``                                above  M9     straps (see Power)
==============================================  =====  =====  ===================================================

Port budgets
------------

The budgets split the 1.176 ns period between the core and the block. They
count from the mean arrival of ``clk`` at the block's registers, not from
the ``clk`` pin. For an input, the core's share is the latest time after
that edge at which the signal may settle at the pin. For an output, it is
the time that the core needs from the pin to its own register, setup
included. Inputs may change from that edge on (a minimum input delay of
0), and outputs hold their value until it (a minimum output delay of 0).

=====================================================  ===  ===========  ============
Ports                                                  Dir  Core's side  Block's side
=====================================================  ===  ===========  ============
``op_valid``, ``op_kind``, ``op_last``, ``op_data``    in   765 ps       411 ps
``op_ready``                                           out  765 ps       411 ps
``drain_ready``                                        in   530 ps       646 ps
``drain_valid``, ``drain_data``                        out  530 ps       646 ps
``status_ready``                                       in   765 ps       411 ps
``status_valid``, ``status_data``                      out  590 ps       586 ps
``rst_n``, ``scan_en``, ``scan_in``                    in   765 ps       411 ps
``scan_out``                                           out  765 ps       411 ps
=====================================================  ===  ===========  ============

In scan shift every port gets 4 ns of the 10 ns period on each side. Both
sides are timed with 35 ps of setup and 8 ps of hold uncertainty and 5% OCV
derates. The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input
and 5 fF on each output, and sign-off holds every pin to 320 ps of slew, so
the core's drivers must be at least that strong and its loads no larger.

For example, the core's scratchpad drives ``op_data`` straight from its bank
muxes. A beat must settle at the west pins within 765 ps of the clock edge
at the block's registers, and the block's pin flops take it at the next
edge. ``op_ready`` leaves a flop beside its pin, and the core has 765 ps
from the pin to its own registers.

Clock
-----

``clk`` runs at 850 MHz (1.176 ns) in operation and at 100 MHz (10 ns) in
scan shift, and it is the block's only clock. Its pin is in the middle of
the west edge, beside ``rst_n`` and ``scan_en``.

Inside, the top's own registers and clock gates hang on one tree, balanced
at its leaves. The 16 tiles' clock pins hang on an H-tree of their own in
the channels (a buffer in the middle of the array, one for each half, one
for each 2 x 2 group of tiles and one beside each tile's pin). That tree is
delayed so that each tile pin leads the top's registers by the tile's own
insertion delay, which puts the tiles' registers at the same mean arrival
as the top's. The core sees none of this, only the ``clk`` pin and the
block's insertion delay, which is the mean arrival at its registers.

Because the budgets count from that mean, the core's clock tree must reach
the block's ``clk`` pin earlier than the core's own registers that face the
block, by the block's insertion delay, so that both sides act on the same
edge. Most tree builders take this as an insertion delay on the macro's
clock pin. The Liberty views reference every arc to the ``clk`` pin with the
insertion delay inside, so timing of the core with a built tree needs no
extra latency for the block. The header of each hand-off SDC gives the mean
arrival at SS, TT and FF.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and it is timed like
any other input. It goes only to a flop beside its pin. A copy of that flop
in each region of the top, and the tiles' input registers after it, carry
it on, so the reset takes hold in three stages. The cycles of a reset are
the clock cycles at whose end ``rst_n`` is sampled low, counted from 1.

=============================  ==============================================
Cycle                          At the ports
=============================  ==============================================
1 and 2 of the reset           a transfer can still happen, and is lost
3 of the reset on              ``op_ready``, ``drain_valid`` and
                               ``status_valid`` low
9th edge with ``rst_n`` high   ``op_ready`` high for the first time after
                               that edge
=============================  ==============================================

``rst_n`` must stay low for at least 4 cycles. After it rises, the block
clears C, every checkpoint and the expected sums, and the configuration
returns to its reset values (E4M3 for both operands, no swap, shift 0, a
replay limit of 1). A beat offered before ``op_ready`` first rises waits for
it. The rules are in *Blairmore-GEMM interface*, Reset, and the pipeline in
*Blairmore-GEMM specification*, Reset.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``. Its grid ends
in M9 straps, which are its supply pins, and it expects the chip's bumps
directly above it.

=========  =====================================  =========  ========
Layer      Use                                    Width      Pitch
=========  =====================================  =========  ========
M1, M2     cell rails                             0.018 um   one row
M5, M6     straps in the strips and channels      0.12 um,   5.4 um
                                                  0.288 um
M7         straps over the whole block            0.544 um   10.8 um
M8, M9     straps, on M9 also the supply pins     1.6 um     21.6 um
=========  =====================================  =========  ========

Each tile's M6 straps are its own supply pins, and the top's M7 straps
reach them. The pitch is that of one rail's straps, and the other rail's
straps run between them.

=========================  =================================================
Bumps                      Plan
=========================  =================================================
grid                       43.2 um in both directions, two M9 strap pitches
rails                      VDD and VSS in a checkerboard, VDD at the
                           south-west bump
first row                  21.6 um above the south edge
pad                        16 um, on an M9 strap of its own rail
sign-off feed              three points 7.2 um apart along that strap
=========================  =================================================

``make power-sources`` derives the feed points from the routed grid, and
the top's sign-off configuration holds them. The static IR drop limit is 3%
of each rail, shared as 2.2% in the top and 0.8% in the tiles. Sign-off
feeds the grid from ideal sources at the bumps, so any drop in the package
and the bumps themselves comes on top of the block's own.

Scan
----

Every flop is a scan flop, except a plain register at each end of every
tile chain, which is a stage of that chain in both modes. Every clock gate
has its test enable on ``scan_en``, so the whole block shifts.

===========  ============================================================  ==========
Chains       Content                                                       Flops
===========  ============================================================  ==========
0 to 31      tile ``(r, c)`` holds chains ``8r + 2c`` and ``8r + 2c + 1``  1,753
             (``r`` counts tile rows from the north, ``c`` tile columns
             from the west), each with a plain register of the top at
             either end, next to its ports
32 to 37     the top's own scan flops, cut by location                     about 1,760
===========  ============================================================  ==========

A tile chain holds 1,751 flops in the tile (``tile-route-02``) and the two
registers at the top's edge.

To shift, hold ``scan_en`` at 1 and run ``clk`` at 10 ns. ``scan_in`` must
settle within 4 ns of each edge at the block's registers, and ``scan_out``
gives the core 4 ns. After edge ``n``, a chain of ``L`` flops shows on
``scan_out`` the bit that ``scan_in`` held at edge ``n - L + 1``. A chain
can invert, so the test program takes each chain's polarity from the
netlist. ``make scan-shift-top`` traces every chain of the final netlists
and shifts random data through all 38 in simulation.

Sign-off holds ``scan_en`` constant in each mode. The flow times its
changes with a setup of eight cycles at 1.176 ns (9.4 ns) and an ordinary
hold check. So ``scan_en`` may change until 765 ps after an edge, like any
other input, and every flop sees the new value from the next edge of the
10 ns shift clock, or from the eighth edge at 850 MHz. A capture edge must
therefore come at least 9.4 ns after ``scan_en`` falls, and capture at
850 MHz straight after the last shift (launch on shift) is not supported.

Configuration and check
-----------------------

The core configures the block with configuration packets on the operand
stream (``op_kind`` 1) between microbatches. A packet loads the operand
formats, the half swap, the comparator shift and the replay limit, and it
can ask for a drain of C and a clear. Operand beats (``op_kind`` 0) come in
microbatches that end with ``op_last``.

After the last beat of a microbatch, ``op_ready`` stays low for the check,
at most 64 cycles. The block then sends one status word. When ``fail`` is
not zero and ``forced`` is clear, the block drops every beat until the core
sends a restore beat (``op_kind`` 2) with the failing mask, and the core then
replays the microbatch. The core must resend whatever it sent after the failed
microbatch's last beat. A microbatch that still fails after the configured
number of replays is committed as it stands and flagged ``forced``.

The packet and status formats, the protocol errors and the outcome of each
collision are in *Blairmore-GEMM interface*, sections Operand stream, Check
status and Ordering and collisions. The recovery rules are in
*Blairmore-GEMM specification*, Check and replay.

Power figures and known limitations
-----------------------------------

Sign-off measures power at TT and 850 MHz with extracted parasitics, with
each tile on the tile bench's sustained workload, a beat in 64% of its
cycles, where a tile uses 9.35 mW (``tile-power-01``), and the top's own
cells on the top bench's workload, 13.97 mW. The whole block uses
163.53 mW (``top-route-09``), 149.56 mW of it in the 16 tiles. The static
IR drop at that power is 1.62% on VDD and 1.41% on VSS at the top, and
0.19% in a tile, against 3% a rail.

The block is not signed off yet. The tile passes its sign-off
(``tile-power-01``), and ``top-route-09``, whose views are committed,
passes the top's, but ``make signoff`` from a clean checkout does not yet
rebuild that top: the clean build gives the same cells, places and
connections up to global routing and another detailed route. Hold inside the block is
small at FF on ``top-route-09``: sign-off's worst there is +3.0 ps, and
flat timing's +1.5 ps, on paths between the block's own registers, and
every input path meets hold at every corner. What stands open is listed
in *Blairmore-GEMM release 1.0*, Since the release, and in
``signoff/pending``.

The ``when`` condition of the kit's clock gates, described under Hand-off,
affects every timing run of the shift mode. Scan capture at 850 MHz
straight after a shift is not supported (see Scan).
