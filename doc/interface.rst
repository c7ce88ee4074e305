Blairmore-GEMM interface
========================

``gemm_top`` has one clock, ``clk`` (850 MHz), and a synchronous active-low
reset, ``rst_n``. It talks to the core through three valid/ready ports: the
operand stream in, the result drain out and the check status out. A transfer
happens on a rising edge of ``clk`` at which both valid and ready are high.
The core may lower ``op_valid`` or change the beat before it is taken, since
the block acts only on transfers. Every port is registered next to its pin,
and the ready outputs come straight from flops.

Ports
-----

=================  ====  =====  =====================================================
Port               Dir   Width  Use
=================  ====  =====  =====================================================
``clk``            in    1      core clock
``rst_n``          in    1      reset, active low, synchronous to ``clk``
``op_valid``       in    1      operand stream valid
``op_ready``       out   1      operand stream ready
``op_kind``        in    2      beat kind (see below)
``op_last``        in    1      last operand beat of a microbatch
``op_data``        in    272    beat payload
``drain_valid``    out   1      result drain valid
``drain_ready``    in    1      result drain ready
``drain_data``     out   128    four FP32 results
``status_valid``   out   1      check status valid
``status_ready``   in    1      check status ready
``status_data``    out   24     one status word a check
``scan_en``        in    1      scan shift enable, 0 in functional operation
``scan_in``        in    38     scan chain inputs
``scan_out``       out   38     scan chain outputs
=================  ====  =====  =====================================================

Chains 0 to 31 run through the tiles, two each: tile row ``r`` and tile column
``c`` hold chains ``8r + 2c`` and ``8r + 2c + 1``. Each of them passes a
register of the top next to its ``scan_in`` pin and another next to its
``scan_out`` pin, which take their input in both modes, so a tile chain shifts
through two flops more than the tile holds. Chains 32 to 37 hold the top's
own scan flops, about 1,760 a chain.

Operand stream
--------------

Beat kinds
~~~~~~~~~~

===========  ======================  ===================================================
``op_kind``  Beat                    Payload
===========  ======================  ===================================================
0            operand beat            one k step of A and B, and its checksum
1            configuration packet    settings and commands
2            restore beat            tile-column mask of the restore
3            reserved                taken, dropped and reported as a protocol error
===========  ======================  ===================================================

``op_last`` is read only on an operand beat.

Operand beat
~~~~~~~~~~~~

=============  ===============================================================
Bits           Field
=============  ===============================================================
[127:0]        half 0: sixteen FP8 values, value ``n`` in bits [8n+7:8n]
[255:128]      half 1: sixteen FP8 values, value ``n`` in bits [128+8n+7:128+8n]
[271:256]      BF16 checksum of the row values of this beat
=============  ===============================================================

With ``swap`` clear, half 0 gives the row operands (``A[i][k]``, value ``i``
for output row ``i``) and half 1 gives the column operands (``B[k][j]``, value
``j`` for output column ``j``). With ``swap`` set the halves trade places.
The row values take the row format and the column values the column format.
The checksum is the sum of the sixteen row values, rounded once to BF16 with
round to nearest even. The core computes it; the block only uses it.

A microbatch is a run of operand beats that ends with the beat that has
``op_last`` set. A microbatch of one beat is allowed. Beats inside a
microbatch are taken at one a cycle, so a source that never idles gives
256 MACs a cycle.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=========  ================  =======  ==================================================
Bits       Field             Reset    Meaning
=========  ================  =======  ==================================================
[0]        ``load``          --       write the settings in bits [10:1]
[1]        ``row_format``    0        row operands: 0 E4M3, 1 E5M2
[2]        ``col_format``    0        column operands: 0 E4M3, 1 E5M2
[3]        ``swap``          0        exchange the halves of ``op_data``
[8:4]      ``shift``         0        comparator shift, two's complement, -16 to 15
[10:9]     ``replay_limit``  1        replays of one microbatch before a forced commit
[16]       ``drain``         --       send C on the drain port
[17]       ``clear``         --       zero C, the checkpoints and the expected sums
=========  ================  =======  ==================================================

Other bits are ignored. A packet that has several of ``load``, ``drain`` and
``clear`` set acts in that order, so a packet with ``drain`` and ``clear``
sends C and then clears it. A packet with ``drain`` or ``clear`` holds back
the beats after it until the last drain beat has been taken and the clear has
reached every tile. One beat may be taken in the cycle after the packet, and
it then waits in the port.

Restore beat
~~~~~~~~~~~~

======  ==========================================================
Bits    Field
======  ==========================================================
[3:0]   tile-column mask, as reported in the last mismatch status
======  ==========================================================

Other bits are ignored.

Result drain
------------

A drain sends the 16 x 16 FP32 results of C in 64 beats. Beat ``n`` carries
output row ``i = n / 4`` and tile column ``c = n mod 4``.

==============  =====================
Bits            Value
==============  =====================
[31:0]          ``C[i][4c]``
[63:32]         ``C[i][4c + 1]``
[95:64]         ``C[i][4c + 2]``
[127:96]        ``C[i][4c + 3]``
==============  =====================

``drain_ready`` may fall at any time and for any number of cycles. Every beat
leaves exactly once and in order. With ``drain_ready`` held high a drain runs
at one beat a cycle after its first beat.

Check status
------------

One status word is sent for each check, that is, for each microbatch and for
each of its replays.

=========  ==================  ============================================================
Bits       Field               Meaning
=========  ==================  ============================================================
[3:0]      ``fail``            tile columns with at least one mismatching output column
[7:4]      ``not_finite``      tile columns in which a non-finite pair passed,
                               failing or not
[15:8]     ``microbatch``      microbatches ended before the checked one since the last
                               clear, modulo 256, the same in all its replays
[17:16]    ``replay``          0 for the first check of a microbatch, n for its n-th replay
[18]       ``forced``          the failing columns were committed at the replay limit
[19]       ``protocol_error``  a protocol error was seen since the last status word
[23:20]    ``judged``          tile columns that this check judged
=========  ==================  ============================================================

A check passes when ``fail`` is zero. A microbatch ends at a check that
passes or that is forced, and the next microbatch then takes the next number.
The status port holds one word. A check whose word finds the port still full
waits for it, so ``status_ready`` low delays the end of the next check but
loses no word.

Protocol errors
~~~~~~~~~~~~~~~

Each of these sets ``protocol_error`` in the next status word, and the beat
has no other effect:

- a configuration packet between the first and the last beat of a microbatch
- a configuration packet between a restore beat and the last beat of its
  replay
- a restore beat outside recovery
- a beat of kind 3 outside recovery

A restore beat in recovery whose mask differs from the kept mask also sets
``protocol_error``, and the restore then uses the kept mask. Beats dropped in
recovery are not errors, whatever their kind, because the core sent them
before it saw the failing word. A pending ``protocol_error`` survives a clear,
but not a reset, and goes into the next status word.

Ordering and collisions
-----------------------

========================================  =================================================================
Requests that meet                        Outcome
========================================  =================================================================
beat offered in the cycle after a last    not taken; ``op_ready`` falls in that cycle and stays low for the
beat was taken                            whole check
packet inside a microbatch                taken, dropped, protocol error; the microbatch goes on
packet between a restore and the end of   taken, dropped, protocol error; a drain there would mix
its replay                                committed and restored columns, and a clear would leave the
                                          replay mask set
drain or clear during a check             cannot happen, because ``op_ready`` is low during a check
any beat in recovery                      taken and dropped until a restore beat (packets included)
restore with a stale mask                 kept mask restored, protocol error
drain or status backpressure in a check   the drain cannot run during a check; a full status port delays the
                                          end of the check until its word is taken
drain with clear                          every drain beat carries C from before the clear
reset during any transfer                 the transfer is lost; the block restarts as after any reset
========================================  =================================================================

Check cycles
------------

After the last beat of a microbatch is taken, ``op_ready`` is low until the
check has judged every output column and its commit or recovery has reached
every tile. The check time is the number of cycles from the transfer of the
last beat to the next transfer, less one, with the outputs always ready and a
source that never idles. It is at most 64.

Port latencies
--------------

These figures hold with every ready held high. ``drain_valid`` rises 16
cycles after the transfer of the drain packet. Outside reset, ``op_ready`` is
low only in these cases:

==================================  ==========================================================
Case                                ``op_ready``
==================================  ==========================================================
start after a reset                 low until the clear has run (see Reset)
check                               low from the cycle after the last beat's transfer until
                                    the check ends (see Check cycles)
packet with ``drain``               high in the cycle after the packet, then low until 5
                                    cycles after the transfer of the last drain beat, or 6
                                    when the packet also clears
packet with ``clear`` alone         high in the cycle after the packet, then low until 5
                                    cycles after its transfer
last beat dropped in recovery       low in the one cycle after its transfer
==================================  ==========================================================

When a beat waits in the port after a packet with ``drain`` or ``clear``,
``op_ready`` rises one cycle later than the table gives.

Reset
-----

``rst_n`` is registered at its pin. A cycle of a reset is a clock cycle at
whose end ``rst_n`` is sampled low, and the cycles of a reset are counted
from 1. ``op_ready``, ``drain_valid`` and ``status_valid`` are low from the
third cycle of a reset on. In the first two cycles they can still be high,
and a transfer there is lost like any transfer that a reset interrupts.

``rst_n`` must be held low for at least 4 cycles. After it rises, the block
clears C, every checkpoint and the expected sums, and ``op_ready`` first
rises exactly 9 cycles later, within the bound of 24 cycles: it is high after
the ninth rising edge of ``clk`` at which ``rst_n`` is sampled high. No port
offers or takes a transfer from the third cycle of a reset until then, and a
beat offered in the first cycle after reset waits for it.
