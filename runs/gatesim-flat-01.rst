Gate-level run of the whole block
=================================

``make gatesim-flat`` on the final netlists of ``top-route-02`` and
``tile-route-01``, both built from the RTL frozen at commit ``db5f380``,
with the top testbench of that commit (``GATESIM_TB``) and 3 jobs.
Sign-off's own gate-level check keeps the tiles as RTL inside the top's
netlist. This run puts the tile's final netlist in all 16 places, so both
levels' gates meet the reference model's cases together.

The model
---------

The top has 69,506 cells of its own and each tile 32,409, which makes
588,050 cells with 16 tiles. The 270,915 fillers, taps and decaps of the
top and the 39,144 of the tile have no pins and are left out. The cells
come from the kit's Verilog models with their timing removed. The kit
writes each flop and latch as a UDP, which Verilator does not read, so
each becomes a state variable. The only latch in these netlists is the one
inside the clock gates, open while the clock is low. The bench holds
``scan_en`` at 0.

Verilator builds the tile as a model of its own and places it 16 times.
The whole netlist was first built as one model. The trial builds below ran
beside the routing flow (load average 10 to 15), so their times are rough.

==========================  ================  ==================
Trial build                 one model         tile as own model
==========================  ================  ==================
Verilator                   791 s, 5.8 GB     199 s, 1.8 GB
C++ at -O1, 3 jobs          183 s             129 s
``test=workload``           4.5 s             2.4 s
==========================  ================  ==================

Verilator's DFG optimizer made the second build 335 s long instead of
199 s, so it is switched off. Icarus was not tried, because the scan
shift check on the same netlists already takes 34 minutes in Icarus for
1,822 cycles, and the bench runs below take about 130,000.

Runs
----

Every run of the top testbench, among them the workload, mismatch and
replay, repeated mismatches, special values, microbatches of 4n + 1 beats
(``odd_lengths``), backpressure, and drain with clear, from five start
states: every flop and latch at 0, every one at 1, and three random states
(Verilator seeds 1 to 3). The datapath flops have no reset, so the random
starts leave them in random states until the cases write them. The bench
compares every drain beat and every status word with the model's cases.
The counts below are those of complete cases and are the same from every
start. The reset runs also compare the transfers of the cases that they
cut short, which are not counted.

===================================================================  =====  ===========  ============  ========
Run                                                                  Cases  Drain beats  Status words  Time (s)
===================================================================  =====  ===========  ============  ========
``test=workload``                                                    1      64           10            1
``test=formats +passes=6``                                           6      768          36            3 to 4
``test=mismatch +passes=4``                                          4      768          52            4 to 5
``test=repeated +passes=4``                                          4      512          64            4 to 6
``test=special +passes=12``                                          12     18,432       648           59 to 64
``test=drain_clear +passes=4``                                       4      1,536        32            4 to 5
``test=odd_lengths +case=odd_lengths,basic +passes=3``               6      384          63            5 to 6
``test=protocol +case=protocol,stale_mask +passes=3``                6      768          69            6
``test=backpressure +case=mismatch,drain_clear,protocol +passes=2``  6      1,280        74            9 to 10
``test=backpressure +case=special,...,odd_lengths +seed=2``          6      2,112        104           12 to 14
``test=reset +case=drain_clear +passes=2``                           4      1,536        32            5 to 6
``test=reset +case=mismatch +seed=2 +passes=2``                      4      768          52            6
===================================================================  =====  ===========  ============  ========

All 60 runs pass, with 315 complete cases, 144,640 drain beats and 6,180
status words. The bench's figures on the gates are those of its RTL runs
under sign-off: 256 MACs a cycle in the workload, a longest check of 53
cycles in the workload and 56 in the other runs, and ``op_ready`` at most
9 cycles after reset.

.. code-block:: text

   gatesim-flat: verilated in 190 s
   gatesim-flat: compiled in 107 s
   gatesim: 60 runs, 0 failed, 315 complete cases with 144640 drain beats and 6180 status words, 622 s of runs in 209 s on 3 jobs
   gatesim-flat: PASS

The whole target took 511 s, and Verilator peaked at 1.8 GB.

A broken netlist
----------------

The header of ``checks/gatesim.mk`` turns the first XOR gate of lane 0's
adder in the tile netlist (``\g_lane[0].u_lane/u_add/_2567_``) into an
XNOR. All 60 runs fail within half a second, at the first check, since
lane 0 of every tile now adds wrong sums and the comparator flags tile
columns that the case leaves clean:

.. code-block:: text

   BENCH FAIL status word 0: got f00005, expected f00000 (cycle 136, case workload)
   BENCH FAIL status word 1: got a50008, expected a10000 (cycle 143, case mismatch)
   gatesim: 60 runs, 60 failed, 0 complete cases with 0 drain beats and 0 status words, 11 s of runs in 4 s on 3 jobs
   gatesim-flat: FAIL

The testbench after the reset change
------------------------------------

The testbench in the working tree has since changed for the registered
reset and the scan edge registers. It was built once, with the broken tile
netlist above, and every run stopped at cycle 3 on its new check of the
tile chains:

.. code-block:: text

   BENCH FAIL scan_out[31:0] is ffffffff with the tile chains tied low (cycle 3, case workload)

That check holds only where the tiles are RTL, whose ``scan_out`` is tied
low. Here each tile chain ends in a flop of the tile netlist, which takes
functional data in func mode, so the check stops this run on any tile
netlist. It needs a plusarg that leaves it out, which ``GATESIM_PLUSARGS``
can then pass. The bench's new reset timing checks were not reached.

Not checked
-----------

- The model has two states, so an X that reaches an output is not seen.
  The random starts stand in for it here, and ``make reset-x`` checks X
  after reset on the RTL.
- Cells have no delay and no SDF is read. Timing is sign-off's.
- Scan mode is left to ``make scan-shift-top``.
- Netlists of the RTL now in ``rtl/`` have not been run.

The build alone takes about 5 minutes, so no short form fits in 3 minutes
and the target stays out of ``make ci``. One run
(``GATESIM_RUNS=test=workload GATESIM_STARTS=random1``) adds 2 s to the
build.

On top-route-03
---------------

The same target on the final netlists of ``top-route-03`` (registered reset
and scan edge registers) and ``tile-route-02``, with the bench's
``+tile_netlist``: 60 runs, 0 failed, 315 complete cases with 144,640 drain
beats and 8,130 status words compared, in 846 s on 2 jobs.
