Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. A second reading of the plan added
cases 12 to 14, and a reading of the layouts ``top-route-02`` and
``tile-route-01`` added cases 15 to 23. Each row gives the failing case, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
in ``design.json`` (``test=NAME``), and model checks as ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - Only control state is reset, so the first check after reset compares
       against unknown expected sums and checkpoints. After a drain with
       clear, a restore brings back the previous GEMM's C.
     - serious
     - A clear zeroes C, every checkpoint bank, the expected sums and their
       copy. It runs after reset before ``op_ready`` rises, and after the
       last read of a drain with clear.
     - ``test=drain_clear`` (a drain and a drain with clear before the
       first microbatch after reset, each 64 beats of zeros; mismatch in the
       first microbatch after reset and after a drain with clear);
       ``make model`` (clear then fault);
       ``make reset-x`` (four-state run after reset, then a microbatch and
       a drain with no unknown bit)
   * - 2
     - A mismatch that the data causes is replayed for ever: rows 256 and 1
       give a BF16 checksum of 256, a later row of -256 leaves an actual
       column sum of 1 against an expected 0.
     - serious
     - The sequencer counts replays of a microbatch and at the configured
       limit commits the failing columns and reports a forced commit. The
       specification gives the false-mismatch rate for each shift.
     - ``test=repeated``; ``make model`` (progress under a persistent
       mismatch); ``model/false_mismatch.py``
   * - 3
     - A NaN or infinity passes a plain bound: ``|NaN - x| > b`` is false,
       and the bound for an infinite sum overflows.
     - serious
     - Classes are compared first, and the bound is a bit position on
       integer exponents.
     - ``test=special``
   * - 4
     - A registered ``op_ready`` takes one more beat after the last, so the
       check time reads 1 and the beat can join the replay.
     - serious
     - The ready flop's next state sees the last beat's transfer at the pins.
       Beats in recovery are dropped until the restore beat.
     - bench assertion in every run (no transfer in the cycle after a last
       beat); ``test=mismatch``; ``FIGURE check_cycles`` in
       ``test=workload``
   * - 5
     - A restore with the old mask replays a column that has already been
       committed, which adds the microbatch to it twice.
     - moderate
     - The sequencer restores the mask it kept. Another mask is a protocol
       error.
     - ``test=protocol`` (stale mask); ``make model``
   * - 6
     - Restore and clear have no write path into the register file, and a
       restore through the lane turns -0 into +0.
     - minor
     - Each entry has a 2:1 multiplexer with zero gating, counted in the
       register file's area.
     - ``test=mismatch`` (an expected sum of -0 committed, restored and
       replayed; entries cannot hold -0, see the specification's False
       mismatches); tile bench ``test=commit``; ``make targets-tile``
       (register file 9.7% of the placed tile's cell area)
   * - 7
     - The tile outline leaves no room for the scan swap and growth.
     - moderate
     - The tile is sized from the synthesized area with the swap and growth,
       and 58% is judged on the routed tile.
     - floorplan check on the placed tile; ``make targets-tile`` and
       sign-off on the routed tile (55.5%, ``runs/tile-route-01.rst``)
   * - 8
     - A tile closed at +2 ps of hold reads negative in flat timing, and a
       view written with ``set_driving_cell`` is optimistic.
     - moderate
     - Hold is repaired about 10 ps beyond the uncertainty, views are
       written one corner a session without a driving cell.
     - ``make flat-timing`` (the top with every tile's netlist and SPEF,
       both modes at SS and FF); the tile's own sign-off gives +6.9 ps of
       hold at FF
   * - 9
     - Three tile columns would trade throughput for a cell estimate.
     - moderate
     - Four tile columns stay. The first synthesis corrects the planned
       size instead.
     - first synthesis cell counts in ``runs/``
   * - 10
     - Shift-mode hold gets no repair when the flow holds ``scan_en``.
     - moderate
     - The flow times one SDC with ``scan_en`` free. Sign-off's modes keep
       their case analysis.
     - ``signoff`` timing in ``shift`` at FF (tile: +6.9 ps,
       ``runs/tile-route-01.rst``); ``make scan-shift-tile`` (both tile
       chains shift, 1,751 flops each) and ``make scan-shift-top``
   * - 11
     - A ``drain_ready`` registered at its pin repeats a beat or halves the
       rate, and ``status_ready`` had no budget.
     - minor
     - ``drain_ready`` and ``status_ready`` drive their output registers'
       enables. ``status_ready`` has 765 ps.
     - ``test=backpressure``
   * - 12
     - A forced commit leaves the expected sum wrong, so a harmless
       data-caused mismatch fails every later check of that column, and a
       real fault during those replays is committed.
     - serious
     - A forced commit loads the failing columns' expected sums and copies
       with the actual sums just compared.
     - ``test=repeated`` (clean microbatch after the forced commit, then a
       real fault)
   * - 13
     - An infinite column operand with mixed-sign rows gives an actual NaN
       against an expected infinity, a pair the class rules left open.
     - moderate
     - The class table covers every pair. NaN against infinity passes and
       marks the column as not finite.
     - ``test=special``
   * - 14
     - When ``drain_ready`` falls, rows already read keep moving through the
       tile chains and the south channel, and nothing holds them.
     - serious
     - The drain collector has a buffer for the whole read-to-port latency,
       and the sequencer reserves a place before each read.
     - ``test=backpressure``; ``test=reset`` (reset inside a drain)
   * - 15
     - The routed tile sits at 55.5% on an 89.10 um square where the
       specification asks 58%, so every tile, and so the top, is larger than it
       needs to be.
     - moderate
     - The tile's growth estimate follows the routed tile (2% once the chains
       are ordered by leaf), so the core is 84.51 um. ``make targets`` holds
       the routed tile to 57 to 59%.
     - ``tile-route-02`` (die area goal); ``make targets-tile``
   * - 16
     - The top's registers spread from 538 to 670 ps at SS behind the clock
       gates, and hold repair added about 13,600 buffers.
     - serious
     - A clock plan (plan, Clock plan): leaves balanced to the 95th percentile
       of the arrivals after the tree, and scan chains reordered by clock leaf,
       since most hold buffers sat on shift paths.
     - ``top-cts-trial-03`` (spread and hold buffers on the placed ``top-
       route-02`` database); ``top-route-03``; ``top-route-04``, where the
       tree stage left 649.5 to 686.6 ps but the routed registers spread
       from 568 to 680 ps at SS and the tiles' tree came out 90 ps faster;
       the ECO of ``top-route-07`` set the tiles' lead and the late port
       registers' leaves on the routed parasitics, and ``top-route-08``,
       whose own sign-off run passed, has port skew 50.0 ps, a spread of 109.1 ps at SS
       and about 7,480 hold buffers (the spread and the buffer count miss
       the plan's aims: open)
   * - 17
     - ``rst_n`` enters at the middle of the south edge unregistered and
       reaches ``op_ready`` with -79.3 ps.
     - serious
     - ``rst_n`` goes only to a pin flop on the west edge, and each region has
       a registered copy. ``op_ready``, ``drain_valid`` and ``status_valid``
       are low from the third cycle of a reset.
     - ``test=reset`` and every run's opening reset; ``make reset-x``; ``top-
       route-03`` timing
   * - 18
     - The tile chains run from the top's scan pins straight through a tile, so
       in ``func`` the ports carry a tile's clock latency (``scan_out[11]``,
       -37.0 ps).
     - moderate
     - A plain register at each end of every tile chain at the top's edge, left
       plain by the scan swap. The chains' ports are on the south edge, and
       the registers are fixed beside them among the south strip's own
       registers.
     - ``make scan-shift-top`` (tile chains two flops longer); ``top-route-03``
       timing, where the registers in the array's corners were clocked late;
       ``top-route-04``, where setup passes and the edge registers still
       miss hold from the tiles' early clock; ``top-route-07``, whose ECO
       moved them onto earlier leaves judged at FF, and ``top-route-08``,
       where their paths pass at every corner, flat timing included
   * - 19
     - The operand port's pin registers sit earlier in the tree than the
       registers' mean (28 ``op_data`` endpoints, -37.2 ps), and port skew
       passes at 58.6 ps against 58.8.
     - moderate
     - The port registers are on balanced leaves like every other register, so
       they sit at the mean that the budgets count from.
     - ``top-route-03``: no ``op_data`` input misses; port skew fails only on
       the edge registers of case 18; ``top-route-08``: port skew 50.0 ps at
       SS, 35.4 ps at TT, 45.1 ps at FF, against 58.8
   * - 20
     - Static IR drop reads 8.56% on VDD against 2.2%, because the 1.08 um
       strap halo cut the M5 straps over the first row beside each tile.
     - serious
     - A 0.5 um halo, inside the rows' cut, keeps those straps.
     - ``top-route-03`` ir (0.96% VDD, 0.97% VSS), with drop maps of both
       rails; ``top-route-08`` (0.97% VDD, 0.85% VSS, maps in its record);
       ``top-route-09`` with each tile on its sustained workload (1.62%
       VDD, 1.41% VSS, maps in its record)
   * - 21
     - Eleven slew misses at SS (533 ps at an output buffer) and 70.7 ps of
       clock-pin slew at TT on six operand-port registers.
     - moderate
     - Repair limits top nets to 100 um, since routed nets detour round the
       tiles, and weak clock leaves are upsized before balancing.
     - ``top-route-03`` electrical (3 slews at 352 ps) and clocks (the
       operand port passes; the edge registers of case 18 miss);
       ``top-route-04`` electrical passes with 25% of the limits kept in
       repair and a second slew round after global routing
   * - 22
     - Flat timing read 26 ps worse than sign-off through the views and -6.1 ps
       of hold inside a tile at FF.
     - moderate
     - The hold miss was ``scan_in[2]`` straight into a tile chain, which case
       18 removes. Tile inputs now have a 20 ps hold budget, which the top's
       balanced tree delivers and flat timing checks.
     - ``make flat-timing`` on ``top-route-03``: setup agrees within 13 ps,
       but tile chain inputs miss hold by 12.3 ps at FF, where a tile's clock
       pin came 88 ps after its neighbour's. On ``top-route-04``, with the
       tiles' tree balanced, hold inside the tiles passes (+6.9 ps at FF,
       +22.6 ps at SS). On ``top-route-07`` flat timing missed func by
       -0.6 ps of hold at FF (tile outputs into the drain collector) and
       -0.3 ps of setup at SS (``scan_in[11]``), which the views met; the
       flat mend stage (``make top-flat-mend``) swaps top-level cells'
       threshold voltage on those paths from flat timing itself, with no
       wire moved (``runs/top-route-08.rst``)
   * - 23
     - The ECO stages don't work: the tile's stopped on DRT-1231 and the top's
       had never run.
     - moderate
     - ``make tile-eco`` and ``make top-eco`` repair on extracted parasitics
       and reroute only the nets they touched, again after a pin without
       access; at the top a clock step first sets the tiles' lead and the
       late port registers' leaves. Every net on a scan flop's scan input
       and scan enable is routed again from the first attempt, and the
       stage fails on connected nets without wires.
     - ``top-route-05`` ran ``make top-eco`` on ``top-route-04``: three
       attempts stopped on DRT-1231 at scan inputs, the fourth routed clean,
       but the 474 nets that the ECO created had no route guide and stayed
       unrouted, so it is no result (``runs/top-route-05.rst``). The stage
       now makes such nets anew inside a second incremental global route.
       ``top-route-06`` on the same database routed every net (0 violations,
       no connected net without wires), took hold from -49.7 to -11.8 ps at
       FF and port skew under its limit, and its whole sign-off run passes
       everything but hold on 28 input paths (``runs/top-route-06.rst``).
       The tile's ECO ran on ``tile-route-01`` (``runs/eco-trial-01.rst``).
       ``top-route-07`` ran ``make top-eco`` whole on the same database,
       with the SDC read after the parasitics and the port registers
       judged at FF too: sign-off's slack, clocks and electrical groups
       pass on its output (hold +0.9 ps at FF), but its route left 3
       violations on one clock net whose new load lay outside its guides
       (``runs/top-route-07.rst``). ``make top-route-mend`` made that net
       anew with guides to every pin and routed it again, with the net of
       a scan-enable pin on which its first route stopped (DRT-1231), to 0
       violations; its whole sign-off run passes every check, DRC 0 on its
       405 windows. The flat mend (``make top-flat-mend``) then mended
       flat timing's last misses without moving a wire, and
       ``top-route-08`` gives SIGNOFF PASS (``runs/top-route-08.rst``).
       Open: the ECO gives no net guides to a new pin by itself, and the
       top's ECO route took 1 h 52 min and 2 h 35 min, the mend's
       1 h 36 min
