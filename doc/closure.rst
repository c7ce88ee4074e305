Blairmore-GEMM closure
======================

The tile ``gemm_tile`` meets 850 MHz (1.176 ns) on ``tile-route-02``, the
routed tile that sign-off passed. Its timing is set by the accumulate loop
between the register file and the four lanes, which the requirements name
as the tile's known risk. At the top the known risk is the operand stream,
whose 256 bits arrive with 35% of a period left and must reach all 16
tiles. Every tile figure here is from ``tile-route-02``, except the power
and IR drop, which come from ``tile-power-01``, a sign-off run of the same
layout on the tile's sustained workload. The top that
sign-off passed is ``top-route-09``, built by ``make`` in one build with
the top's repairing stages on one thread, with each tile counted at its
sustained-workload power. Its sign-off figures (slack, clocks, IR drop,
power) are given where they are named; the tables of paths, tree arrivals
and area by unit come from the project's own OpenSTA sessions on
``top-route-04``, an earlier build of the same floorplan and RTL, and were
not made again on ``top-route-09``.

Tile
----

Register-file loop
~~~~~~~~~~~~~~~~~~

Lane ``p`` serves output column ``p``, so its read and write ports reach the
four entries of that column, and each entry comes round again every four
cycles. The loop has four register stages, one cycle each, and no timing
exception covers any of them:

=====  ==============================  =============================================
Cycle  Captured in                     Work in the cycle
=====  ==============================  =============================================
1      the lane's operand register     read of the entry through the lane's row
       (``fp_add`` stage 1:            selects, merge into the augend, magnitude
       ``larger_q``, ``smaller_q``,    order and alignment
       ``sticky_q`` and flags)
2      ``total_q``, ``count_q``        add or subtract, leading-zero count
3      ``sum``                         normalize, round, flush and overflow
4      the entry                       write-back through one AND-OR gate, on the
                                       entry's gated clock
=====  ==============================  =============================================

The entry written at the end of cycle 4 is read in cycle 5, its next turn,
so no bypass is needed.

The requirements expected the write side to set the tile's timing, with the
lanes' normalize and round landing on four write ports whose selects reach
all 512 bits. The RTL keeps those apart:

- Normalize and round have a cycle of their own, which ends in the lane's
  ``sum`` register, so the write cycle carries only that register to the
  entry.
- A row's write select does not touch the data. ``write_row[r]`` drives the
  enables of that row's four clock gates, and each gate clocks the 32 flops
  of one entry. The select flop reaches five endpoints, four of them gate
  enables, and the fan-out to the bits rides on the gated clock nets, which
  the tree builder balances like any other.
- The data into an entry passes one AND-OR gate whose source selects
  (``from_lane``, ``from_checkpoint``) only change on a restore or a clear.
  Those selects do reach every bit (``write_checkpoint`` 529 endpoints,
  ``checkpoint_zero`` 1,045), but their commands only come while the tile
  is idle. They are still timed in one cycle.
- On the read side each lane keeps its own registered copy of its four row
  selects (``read_row``, 16 flops in all). Each copy reaches the 108
  operand and addend register inputs of its own lane and one scan input.
  The read is a one-hot AND-OR of the four entries of the lane's column.

The cost of this lands on the read side. The entry reaches the adder
unregistered, and stage 1 orders and aligns the two operands in the same
cycle, so that stage holds the tile's worst path at SS. The table gives the
worst path of each segment on ``tile-route-02`` in func, setup at each
corner and hold at FF, where hold is tightest (slack in ps):

=====================================  ========  ========  ========  ===========
Segment (launch to capture)            SS        TT        FF        hold, FF
=====================================  ========  ========  ========  ===========
row select to operand register         +63.8     +379.8    +553.5    +91.9
entry to operand register              +83.9     +391.8    +562.2    +59.3
addend to operand register             +108.1    +403.2    +562.3    +37.1
operand register to stage 2            +157.2    +438.8    +593.0    +13.7
stage 2 to ``sum`` (normalize, round)  +272.3    +512.6    +629.1    +26.8
``sum`` to entry                       +799.8    +908.8    +971.6    +27.4
``write_row`` to entry clock gates     +779.5    +891.3    +950.1    +105.7
restore and clear selects to entries   +364.7    +590.9    +700.7    +81.8
=====================================  ========  ========  ========  ===========

The worst path of the tile at SS on ``tile-route-02`` runs from lane 1's
row select into its operand register. The project's OpenSTA session and sign-off report it
alike (clock tree and most of stage 1 left out):

.. code-block:: text

   Fanout  Cap  Slew  Delay   Time   Description
                             228.4 ^ g_lane[1].u_lane/read_row[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2  3.1  50.4   80.5  308.8 ^ g_lane[1].u_lane/read_row[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        9  6.5  75.4   55.2  364.0 v g_lane[1].u_lane/_607_/Y (INVx1_ASAP7_75t_R)
        1  0.6  18.0   60.3  424.3 v u_regfile/_3544_/Y (AO22x1_ASAP7_75t_R)
        4  4.3  30.4   42.6  466.9 v u_regfile/_3545_/Y (AO221x2_ASAP7_75t_SL)
       10  9.2  81.9   63.5  530.4 v g_lane[1].u_lane/_554_/Y (AO221x1_ASAP7_75t_SL)
       20 17.2 115.5   70.6 1025.7 ^ g_lane[1].u_lane/u_add/_2800_/Y (NAND2x2_ASAP7_75t_SL)
       23 16.4  36.6   48.5 1137.0 v g_lane[1].u_lane/u_add/place578/Y (BUFx6f_ASAP7_75t_L)
        1  0.8  17.3   34.2 1273.0 v g_lane[1].u_lane/u_add/_3500_/Y (OR4x1_ASAP7_75t_SL)
                            1273.1   data arrival time
                            1336.8   data required time
                              63.8   slack (MET)

Of the 1,044.7 ps from the clock pin to the data pin, the select flop, its
inverter and the read AND-OR take 238.5 ps, the merge into the augend
63.5 ps, and stage 1 the other 742.7 ps over 17 cells. The launch clock
arrives 32.9 ps after the capture clock on the derated edges, and
reconvergence pessimism removal gives 17.6 ps of that back.

``make targets-tile`` counts as the loop the registers that lie on a cycle
through the register file (512 entries and 896 lane registers), and finds
+83.9 ps. The row selects are not on that cycle, since their next state
comes from the sequencer, but they feed the same stage, and their +63.8 ps
is the tile's worst setup at SS. At TT and FF the tile's worst setup is on
the chain outputs (+209.9 and +239.5 ps) and the next worst on inputs
(+219.7 and +243.4 ps), away from the loop. The loop's tightest hold is
+13.7 ps at FF (lane 2, ``infinite_q`` to ``infinite_2q``), and the tile's
is +6.3 ps at FF on a scan path.

The requirements ask for the register file's area share and its worst port
and loop slack. On ``tile-route-02``, at SS in func:

====================================  ==========================================
Figure                                Value
====================================  ==========================================
area share                            9.4% (2,510 cells, 379.7 of 4,040.0 um2
                                      of cells), limit 30%
worst write port                      +364.7 ps, ``write_checkpoint`` to
                                      ``g_row[2].g_lane[3].entry[13]``
worst write from a lane               +799.8 ps
worst read port                       +83.9 ps, ``g_row[0].g_lane[2].entry[24]``
                                      to lane 2's ``smaller_q[2]``
worst loop path                       +83.9 ps (the same path)
worst path into the loop's stage 1    +63.8 ps, from lane 1's ``read_row[0]``
====================================  ==========================================

Clock tree
~~~~~~~~~~

The tile has one clock pin, ``clk``, on its north edge. Of its 3,502
registers, 1,838 run free and 1,664 sit behind 29 clock gates: 16 for the
register file's entries (32 flops each), four for the checkpoint bank (128
each), eight for the operand buffer's slots (64 each) and one for the chain
input register (128). The tree builder made one tree for the gates and one
for the free registers from the same root, and a small tree behind each
gate. The registers' tree clusters up to 20 flops within 40 um on a leaf.
In the routed tile that comes to 361 clock buffers (BUFx12 and BUFx8, LVT),
one delay buffer at the head of the registers' tree and 164 dummy loads
that even out leaf nets, 526 cells and 96.5 um2 in all.

The worst path above shows the usual depth: six buffers from the pin to a
free register, and three, the gate and two more to a register-file entry.
Sign-off measures the insertion as the mean of every register's clock
arrival, each taken midway between its early and late arrival. The project's OpenSTA session
finds the same at every corner on ``tile-route-02`` (ps):

======  ==========  ================  ========  =======================
Corner  Mean        Least to most     Spread    5th to 95th percentile
======  ==========  ================  ========  =======================
SS      212.7       200.4 to 231.6    31.2      205.5 to 228.4
TT      155.2       145.2 to 168.8    23.6      150.2 to 165.9
FF      123.5       114.6 to 134.3    19.7      119.4 to 131.2
======  ==========  ================  ========  =======================

The spread by unit shows where the ends lie (ps, ``tile-route-02``):

========================  =========  ===================  ===================
Unit                      Registers  SS, mean (range)     FF, mean (range)
========================  =========  ===================  ===================
lanes                     1,540      209.4 (203.5-218.5)  122.7 (118.6-129.2)
register file             512        213.9 (206.2-231.6)  123.0 (118.5-134.3)
operand buffer            576        212.1 (205.8-216.2)  122.1 (119.4-125.3)
checkpoint bank           512        225.5 (217.3-230.1)  129.5 (124.8-132.6)
chain registers           256        207.5 (200.4-213.5)  120.6 (114.6-125.4)
sequencer                 106        210.1 (205.8-213.4)  123.5 (120.4-125.4)
========================  =========  ===================  ===================

The checkpoint bank sits about 13 ps late at SS. Its data comes straight
from the entries, so the late clock shows in the hold of the commit copy,
+11.1 ps at FF, while its setup has +547.6 ps at SS. The clock gates' own
clock pins sit at 124.1 ps on average at SS (84.7 to 147.1 ps).

The port budgets count from the mean, so the registers at the pins must sit
near it. The 342 port registers (207 behind inputs, 135 in front of
outputs, scan ports included) lie within 12.4 ps of the mean at SS
(``chain_data_q[67]``, 200.4 ps), 10.0 ps at TT and 8.9 ps at FF. Sign-off
allows 58.8 ps (5% of the period) and reads the same 12.4 ps. The output
registers alone lie within 4.0 ps at SS. The tile's Liberty view at SS,
which is what the top sees of this tree, gives the clock pin a tree path
of 172.3 to 213.9 ps on the rising edge.

The worst clock-pin slew is 35.9 ps at TT against sign-off's 60 ps, at lane
1's ``smaller_q[19]``, and 44.7 ps at SS and 32.4 ps at FF, also at lane
1's operand register. The SDC sets no slew limit of its own on clock paths.

Hold repair inserted 402 buffers at the clock tree stage, where 317
endpoints missed by up to 12.7 ps before repair, and 14 more at global
routing. The routed tile holds 416 (BUFx2, RVT, 30.3 um2):

====================================================  =======
Where the hold buffers sit                            Buffers
====================================================  =======
on input ports, for the 20 ps minimum input delay     186
into scan inputs (``SI``)                             145
into data inputs (``D``)                              67
driving another hold buffer                           18
====================================================  =======

``tile-route-01`` needed about 2,000, before the scan chains were ordered by
clock leaf after the tree.

Static IR drop
~~~~~~~~~~~~~~

The tile's grid has rails on M1 and M2, and straps on M5 (0.12 um) and M6
(0.288 um) every 5.4 um, and its M6 straps are its supply pins. The
specification gives each rail 3%, of which the tile has 0.8% and the top
2.2%, since the drops of the two levels add. Sign-off solves each rail with
every instance's TT power on the tile's sustained workload (9.35 mW in all,
described under Power) at 0.7 V, fed at the M6 pins. On ``tile-power-01``,
the sign-off run of ``tile-route-02``'s layout on that workload:

=====  ==========  ======  =====  ==========  =========================
Rail   Worst drop  Share   Limit  Mean drop   Worst node (x, y)
=====  ==========  ======  =====  ==========  =========================
VDD    1.32 mV     0.19%   0.8%   0.28 mV     34.0 um, 1.9 um
VSS    1.34 mV     0.19%   0.8%   0.28 mV     34.0 um, 1.6 um
=====  ==========  ======  =====  ==========  =========================

Both worst nodes are in the bottom rows, below the lowest M6 strap, where a
leaf clock buffer (``clkbuf_leaf_87_clk_regs``), ``chain_out_data``
registers and their output buffers stand together at the south edge. The
maps use the same colour scale as every other run, from no drop to 3% of
0.7 V, with the worst node boxed.

.. figure:: ../runs/tile-power-01-ir-VDD.png
   :width: 45%

   Static IR drop on VDD, ``tile-power-01``

.. figure:: ../runs/tile-power-01-ir-VSS.png
   :width: 45%

   Static IR drop on VSS, ``tile-power-01``

Power
~~~~~

Sign-off takes the activity from the tile bench's sustained workload
(``+test=workload``, the tile case ``workload``). It streams ten
microbatches of 64 beats with a beat in every cycle, checks and commits
each one and ends with a drain, so the lanes take a beat in 64% of the
run's 1,004 cycles (1,181.9 ns at 850 MHz). In the top's own workload a
tile takes a beat in about 46% of the cycles. Sign-off reads the power at
TT with the extracted parasitics, and leaves glitches out. On
``tile-power-01`` the tile uses 9.35 mW (11.05 nJ over the run):

==============  ========  =====
Group           mW        Share
==============  ========  =====
clock network   1.457     15.6%
sequential      3.294     35.2%
combinational   4.597     49.2%
==============  ========  =====

The same total splits into 5.745 mW internal, 3.489 mW switching and
0.113 mW leakage (1.2%). Leakage is part of each group above, not a group
of its own. Summed by unit from sign-off's power of each instance:

===============================  ========  =====
Unit                             mW        Share
===============================  ========  =====
lanes                            5.714     61.1%
clock tree (without the gates)   1.432     15.3%
chain registers, drain mux       0.578     6.2%
register file                    0.503     5.4%
operand buffer                   0.433     4.6%
repair buffers                   0.224     2.4%
sequencer                        0.184     2.0%
port buffers                     0.152     1.6%
hold buffers                     0.074     0.8%
checkpoint bank                  0.052     0.6%
scan enable buffers              0.001     0.0%
===============================  ========  =====

The register file costs little for its 9.4% of the cell area because at
most one row of four entries is clocked in a cycle of accumulation, and
the checkpoint bank's clocks stand still outside a commit. Of the chain
unit's 0.578 mW, the 128 output flops, which run free, take 0.211 mW, the
128 input flops 0.203 mW and the drain and output multiplexers 0.163 mW.

SLVT cells are 9,065 of the 30,719 cells (29.5%, limit 35%), and they carry
97.6 of the 113.2 uW of leakage. The lanes hold 6,927 of them (31.8% of
the lanes' cells), and the register file 760 (30.3%). Leakage in the kit's
Liberty depends on each cell's input state, so it follows the workload.

Area
~~~~

The tile is 86.67 um square (7,511.7 um2, goal at most 7,680), with a core
of 84.51 um (7,141.9 um2). Its cells and taps cover 4,072.0 um2 of the core,
57.0%, inside the band of 57% to 59% around the specification's 58%. Cell
area by unit on the routed ``tile-route-02``, taps and fill left out:

============================  ======  ========  =====
Unit                          Cells   um2       Share
============================  ======  ========  =====
lanes (4)                     21,812  2,654.1   65.7%
register file                 2,510   379.7     9.4%
operand buffer                1,608   289.1     7.2%
checkpoint bank               1,554   271.4     6.7%
chain registers, drain mux    1,031   181.9     4.5%
sequencer                     367     61.8      1.5%
clock tree (without gates)    526     96.5      2.4%
hold buffers                  416     30.3      0.7%
scan enable buffers           272     27.8      0.7%
port buffers                  346     25.2      0.6%
repair buffers                277     22.2      0.5%
total                         30,719  4,040.0   100%
============================  ======  ========  =====

The taps and end caps add 1,098 cells and 32.0 um2. Each unit holds its own
clock gates. Within the lanes, the four FP32 adders take 1,143.3 um2 and the
four dot products 1,136.7 um2, the FP8 decoders 85.4 um2, and the addend,
augend and select registers with their multiplexers 288.7 um2. The
synthesized tile was 3,731.3 um2, the scan netlist 3,986.6 um2, and routing
left it at 4,040.0 um2.

Top
---

The tables below come from ``top-route-04`` (flow at commit
``d83280f``), whose whole sign-off run passes setup at every corner and
misses hold and port skew, as ``runs/top-route-04.rst`` says. The ECO
stages added since set the tiles' lead and the port registers' leaves on
the routed parasitics and repair hold, and the text after each table gives
what sign-off read on ``top-route-09``, a later build of the same
floorplan and RTL with those stages, whose own sign-off run passed.

``top-route-06`` is the top's ECO on that routed database: it set the
tiles' lead and moved 32 late port registers onto new leaves on the
extracted parasitics, and added 786 hold buffers. Its whole sign-off run
passes setup, the clocks check with port skew, IR drop, DRC and LVS, and
misses hold only on input paths into pin registers (-11.8 ps at FF), as
``runs/top-route-06.rst`` says.

``top-route-07`` is the ECO again on the same database, with the SDC read
after the extracted parasitics and the port registers judged at FF as well
as SS: the clock step moved 73 port registers onto 14 new leaves, and
repair took 12 hold buffers out for setup and added 521 for hold. The
route mend then routed its last three router violations away. On the
mended final database sign-off's slack, clocks, electrical, LVS and
routing groups pass: setup
+6.6 ps at SS, hold +6.3 ps at SS, +3.8 ps at TT and +0.9 ps at FF, every
input path into a pin register met at every corner; port skew
was 50.1 ps at SS before the mend
(``runs/top-route-07.rst``). Its whole sign-off run then passed every
check but DRC, which failed only on a pending row that nothing failed
under any more.

``top-route-08`` is ``top-route-07``'s mended database after the flat mend
stage, which swapped 65 top-level cells between threshold-voltage flavours,
no wire moved, where flat timing with every tile's netlist and parasitics
missed or nearly missed what the views met (``runs/top-route-08.rst``).
Its whole sign-off run gave SIGNOFF PASS, with each tile at 5.50 mW.

``top-route-09`` is the top built again by ``make`` from an empty build
folder, with the flow that runs the tree, global route, hold mend and the
ECO's repair on one thread, through the same stages: placement, tree,
global and detailed route, the ECO, the route mend and a flat mend of 14
threshold-voltage swaps (``runs/top-route-09.rst``). Its whole sign-off
run, with each tile at the 9.35 mW of its sustained workload, gives
SIGNOFF PASS: setup +11.9 ps at SS, +117.5 ps at TT and +176.0 ps at FF,
hold +6.6 ps at SS, +4.6 ps at TT and +3.0 ps at FF, in func and shift;
port skew 50.6 ps at SS, 35.5 ps at TT and 46.4 ps at FF against
58.8 ps; the registers' mean arrival 630.1 ps at SS, 491.0 ps at TT and
413.0 ps at FF, spread over 110.8 ps at SS; clock-pin slew 56.9 ps at TT.
Flat timing, with every register clocked and no endpoint unconstrained,
passes in both modes at SS and FF: setup +4.9 ps at SS, hold +6.6 ps at
SS and +1.5 ps at FF, inside the tiles +22.6 ps at SS and +6.9 ps at FF,
the same in shift as in func.

``top-route-12`` is the top on the content-order flow, built by ``make``
from an empty build folder (``runs/top-route-12.rst``). Its ECO routed
in one attempt, with every net on a scan flop's scan input and scan
enable routed again from the start, and its route mend left 0
violations; its flat mend then stopped on flat hold at FF, -0.37 ps from
``u_tile_3_1``'s ``chain_out_data[39]`` into the drain collector's first
stage, where the views read +9.31 ps. The tile's views carry one
clock-to-output table a pin, the late one (``write_timing_model`` writes
no early table), and at FF the early arrival at each of the tile's 137
outputs lies 3.7 to 4.7% under it. The ECO therefore repairs hold with
the tiles' early cell derate at 0.89 in place of the SDC's 0.95 (commit
``f222c2a``); sign-off's SDC, and so sign-off's own reading of the
views, is unchanged. With that ECO the top reached its final database:
flat timing passes in both modes, with setup +3.1 ps at SS and hold
+2.9 ps at FF and +9.1 ps at SS, inside the tiles +22.6 ps at SS and
+7.0 ps at FF. Its sign-off run at the top has not run.

Operand fan-out
~~~~~~~~~~~~~~~

An operand beat passes the pin flops, the router register and a trunk
register before it lands in a tile's input register, four stages from the
west edge to every tile (``make targets-top``: the farthest tile,
``u_tile_0_3``, is 561.3 um from the port). The worst path of each stage
in func on ``top-route-04`` (slack in ps):

=====================================  ========  ========  ========  =======
Stage                                  SS setup  TT setup  FF setup  FF hold
=====================================  ========  ========  ========  =======
``op_data`` port to pin flop           +15.5     +136.2    +197.9    -37.0
pin flop to router register            +685.0    +810.3    +882.5    +7.2
router register to trunk register      +810.5    +915.0    +974.9    +0.8
trunk register to tile pin             +33.0     +285.5    +431.9    +64.5
=====================================  ========  ========  ========  =======

The trunk stage carries the distance. Its worst path at SS runs from
``u_operand_trunk/g_column[3].column_data[22]`` to ``u_tile_0_3``'s
``col_data[22]`` through 15 buffers, 821.4 ps from clock pin to tile pin,
the longest net 97.2 um, since repair holds every net of the top to
100 um. The tile captures 193 ps later than its pin in the view, which
gives the stage its room. The middle stages are short and have most of a
period to spare.

The port stage is the tight one. The core's side has 765 ps after the
registers' mean, which leaves 411 ps inside, less 35 ps of setup
uncertainty and the flop's setup. The worst ``op_data`` input at SS,
``op_data[152]``, takes 211.7 ps from the pin to its flop's D through 7
hold buffers and has +15.5 ps. The same inputs need hold at FF, where the
input counts from a reference register near the mean with no common clock
path to credit, so the 5% derates count in full on both sides. The pin
flops themselves sit up to 56 ps before the mean at SS (575.3 to 630.2 ps
against 631.4 ps), which makes setup harder and hold easier, and
``op_data[21]`` misses hold by 37.0 ps at FF with 2 hold buffers. At
global routing the inputs under the hold margin had only 6.5 to 30.8 ps
of setup, so the hold mend stage left them alone. Routed, they have more:
the project's OpenSTA sessions on sign-off's parasitics of ``top-route-04`` give
the 5 ``op_data`` inputs that miss hold at FF at least 258.8 ps of setup
at FF, and the operand inputs that miss hold at SS (``op_kind``,
``op_last``, ``op_valid`` and 3 ``op_data`` bits) at least 176.9 ps of
setup at SS. So hold buffers fit on the routed
top. The top's ECO (``top-route-06``) added hold buffers on its own view of
these paths, which counted the input budgets from a register chosen
before the extracted parasitics were read, about 20 ps from sign-off's,
so 18 operand inputs still miss hold at FF, by up to 11.4 ps. The ECO of
``top-route-07`` reads the SDC again after the parasitics, and sign-off's
slack group then met hold on every operand input at every corner.

Clock tree
~~~~~~~~~~

The top's tree has three parts: the tree builder's tree for the 10,614
registers and 115 clock gates, balanced at the leaves after the tree, an
H-tree of the project's own for the 16 tile clock pins, delayed until the
pins lead the registers' mean by the tile's insertion, and nothing else on
the clock (*Blairmore-GEMM specification*, Clock plan). Routed, it holds
4,416 clock buffers and inverters and 623 dummy loads. The project's OpenSTA
sessions, one corner each, on the final database and SPEF of
``top-route-04`` (ps):

======  ======  ==============  ==============  ==============  ============
Corner  Mean    Least to most   5th to 95th     Tile pins       Lead on mean
======  ======  ==============  ==============  ==============  ============
SS      631.4   568.1 to 680.5  583.1 to 658.3  381.9 to 427.9  232.2
TT      492.2   453.9 to 548.8  465.7 to 515.1  297.8 to 340.9  178.0
FF      414.1   386.6 to 476.9  397.7 to 434.2  251.9 to 292.1  146.9
======  ======  ==============  ==============  ==============  ============

The tile's own insertion in its view is 193.1 ps at SS, 143.7 ps at TT and
115.6 ps at FF, so the tile pins lead by 31 to 39 ps too much. After the
tree stage, on placement parasitics, the registers arrived at 649.5 to
686.6 ps and the tile pins at 485.3 to 490.4 ps (a lead of 179 ps).
Routing sped the tiles' tree, whose buffers drive wires of about 100 um,
by about 90 ps, and the registers' by about 35 ps, and opened the
registers' spread from 37 to 112 ps. That is the top's hold problem.

The 520 port registers lie within 56.1 ps of the mean at SS, 56.5 ps at
TT and 62.8 ps at FF, where five edge registers behind ``scan_in`` pass
the 58.8 ps that sign-off allows. The worst clock-pin slew is 55.9 ps at
TT, on a drain collector register, against 60 ps. On ``top-route-09``,
whose own sign-off run passed, after the ECO's clock step moved 72 port
registers onto 14 new leaves, sign-off reads port skew of 50.6 ps at SS, 35.5 ps at TT
and 46.4 ps at FF, the registers' arrivals spread over 110.8 ps at SS
(aimed at under 60 ps), and clock-pin slew of 56.9 ps at TT. Its final
database holds 5,658 hold buffers, above the few thousand that the clock
plan aimed at; its stages' logs report 6,875 inserted (5,206 at the tree
stage, 727 at global routing and 942 in the ECO) and 375 buffers removed
by repair, and where the rest went was not traced. On ``top-route-04``,
whose routed top held 6,975 hold buffers (509.4 um2), 2,032 of their
strings end in other logic, 2,025 at a flop's D pin, 1,496 at a scan input and
1,108 at an input port's buffer.

Static IR drop
~~~~~~~~~~~~~~

Sign-off solves each rail of the top with the TT power of each of its own
instances on the top bench's workload, and of each tile at the power of
the tile's own sign-off run, fed at the 165 bump points that
``signoff/gemm_top.toml`` lists. On ``top-route-09`` each tile counts at
the 9.35 mW of ``tile-power-01``, the tile bench's sustained workload. The
worst drop is 11.34 mV on VDD (1.62%) and 9.85 mV on VSS (1.41%), against
the top's 2.2%, both over ``u_tile_2_1`` at (210.4, 169.4) um,. With the tile's own 0.19% each rail
stays under 1.9% of its 3%.

On ``top-route-08``, with each tile at 5.50 mW from three short tile
cases, the worst drop was 6.80 mV on VDD (0.97%) and 5.92 mV on VSS
(0.85%), at a long-wire clock buffer in the vertical channel between tile
columns 1 and 2. The tiles' currents grew 1.70 times between the two runs
and the drop 1.67 times on VDD, within the bound that a resistive grid
gives (no node's drop grows more than the largest ratio of the currents).

.. figure:: ../runs/top-route-09-ir-VDD.png
   :width: 45%

   Static IR drop on VDD, ``top-route-09``

.. figure:: ../runs/top-route-09-ir-VSS.png
   :width: 45%

   Static IR drop on VSS, ``top-route-09``

Power and area
~~~~~~~~~~~~~~

Sign-off reads the power of the top's own cells at TT on the top bench's
workload (1,642.9 ns at 850 MHz) with the extracted parasitics, and counts
each tile at the power of the tile's own sign-off run, on the tile bench's
sustained workload. On ``top-route-09`` the top uses 163.53 mW. Its tiles
count at the 9.35 mW of ``tile-power-01``, 149.56 mW in all, and the top's
own cells take 13.97 mW:

===============================  =======  =====
Group                            mW       Share
===============================  =======  =====
16 tiles                         149.562  91.5%
clock network, top               3.990    2.4%
sequential, top                  3.644    2.2%
combinational, top               6.333    3.9%
===============================  =======  =====

The top's own 13.97 mW splits into 8.23 mW internal, 5.52 mW switching and
0.21 mW leakage, which is part of each group above. The workload's energy
is 268.7 nJ. ``top-route-08`` gave 101.89 mW with each tile at 5.50 mW,
its power on three short tile cases.

The die is 464.832 x 422.550 um (196,414.8 um2, goal at most 200,500),
1.1001 to 1, with channels of 11.874 to 11.922 um. The 16 tiles take
120,187.0 um2, 62.4% of the core, and the top's own 67,308 cells
9,830.0 um2. Cell area by unit on the routed ``top-route-04``, taps, fill
and decap left out:

==========================================  ======  =======  =====  =====
Unit                                        Cells   um2      Share  SLVT
==========================================  ======  =======  =====  =====
checksum lanes (2)                          25,364  3,878.0  39.5%  28.0%
drain collector                             7,306   1,700.8  17.3%  12.6%
tolerance comparator                        7,482   869.3    8.8%   21.7%
expected sums                               3,632   506.0    5.1%   47.8%
operand port                                1,666   279.4    2.8%   16.8%
operand router                              1,170   174.1    1.8%   44.5%
operand trunk                               595     130.4    1.3%   4.2%
recompute sequencer                         454     67.8     0.7%   19.8%
scan edge registers                         128     23.8     0.2%   50.0%
status port                                 111     22.7     0.2%   5.4%
reset pipeline                              14      3.1      0.0%   50.0%
clock tree                                  5,022   720.8    7.3%   4.0%
hold buffers                                6,975   509.4    5.2%   1.5%
repair buffers                              5,839   829.9    8.4%   1.0%
port buffers                                485     35.4     0.4%   0.6%
scan enable buffers                         546     56.2     0.6%   0.0%
ties at tile pins                           512     22.4     0.2%   0.0%
other                                       7       0.4      0.0%   14.3%
total                                       67,308  9,830.0  100%   18.9%
==========================================  ======  =======  =====  =====

SLVT cells are 18.9% of the top's own cells (limit 35%). The top's
utilization, its own cells, taps and tiles over the core, is 67.8%.

What was run
------------

The tile's figures come from four sources, all on ``tile-route-02``
(commit ``04bed38``, the database that sign-off read):

- ``signoff run signoff/gemm_tile.toml -j 4 --record``, which gave SIGNOFF
  PASS, for the slacks of each corner and the clock figures.
- ``make targets-tile``, for the utilization, the SLVT share and the
  register file's share, port and loop slacks.
- The project's own OpenSTA sessions on ``build/flow/gemm_tile/final.odb`` with
  ``final.spef``, one corner a session, in func with
  ``constraints/gemm_tile.sdc``, ``::clock_tree_built`` set, propagated
  clocks and on-chip variation. The kit's Liberty files were read as the
  flow lists them, which in func clock all 3,502 registers. The sessions
  timed the loop segment by segment with ``report_checks`` from the
  launching registers to the data pins or gate enables of the capturing
  ones, and read each register's clock arrival as the SDC's helper does. Their worst setup and hold at each corner, mean
  arrivals, port skew and worst clock-pin slew agree with sign-off to
  0.1 ps.
- Cells grouped by module and instance name on the routed database, for the
  area by unit.

The power, the IR drop, the power by unit (the same groups over
sign-off's power of each instance) and the SLVT cells' share of the
leakage come from ``tile-power-01``: ``make signoff-tile`` on the rebuilt
tile, whose views equal ``tile-route-02``'s, with the flow at commit
``7b5ca0a`` and the sign-off configuration at ``e3b5d60``. It gave SIGNOFF
PASS.

The shift mode was not timed again here, and its sign-off figures are in
the run record of ``tile-route-02``.

The top's sign-off figures (slack, clocks, IR drop, power) come from the
whole sign-off run of ``top-route-09`` (commit ``0101d8c``, ``signoff run
signoff/gemm_top.toml -j 6 --record``), flat timing from ``make
flat-timing`` on it, those of ``top-route-08`` from its own whole run
(commit ``76e16ed``), and the tables from ``top-route-04``
(commit ``d83280f``): its whole sign-off run, ``make targets-top``, and the project's own OpenSTA sessions on
``build/flow/gemm_top/final.odb`` and ``final.spef``, one corner a
session, in func, with the tile's Liberty view of that corner for each
tile. Their mean register arrivals and port skew at FF agree with
sign-off's. The area by unit groups the cells of the routed database by
instance name, as for the tile. The top's power was not split by unit.
