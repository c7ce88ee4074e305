Runs
====

Each row is a run that decided something. Timing is at the slow corner with
5% derates and 35 ps of setup uncertainty, from the flow SDC unless noted.
Overflow and DRC apply to routed runs only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - tile-place-01
     - a717ca4
     - gemm_tile
     - detailed placement
     - +11.3
     - 0
     - -0.4
     - --
     - --
     - 3,944.8
   * - top-place-01
     - db5f380
     - gemm_top
     - detailed placement
     - +15.5
     - 0
     - -15.2
     - --
     - --
     - 8,507.7 (top's own cells)
   * - top-place-02
     - 659aa69
     - gemm_top
     - detailed placement
     - +12.1
     - 0
     - -14.9
     - --
     - --
     - 8,555.3 (top's own cells)
   * - top-cts-trial-01
     - 50915f3
     - gemm_top
     - clock tree (trial, dropped)
     - -5,262.2
     - -5,373,093
     - -4,290.3
     - --
     - --
     - 9,661.2 (top's own cells)
   * - tile-route-01
     - 50915f3
     - gemm_tile
     - GDS, sign-off PASS
     - +90.9 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 0
     - 0
     - 4,162.7
   * - top-route-01
     - 6a327c0
     - gemm_top
     - GDS; whole sign-off run (2469c19), FAIL on stale rows, else OPEN
     - -104.7 (sign-off, SS)
     - -716.9 (sign-off, SS)
     - -30.5 (sign-off, SS); -28.9 (FF)
     - 0
     - 21 router markers; DRC 4 (M5.AUX.3)
     - 9,657.3 (top's own cells, sign-off)
   * - top-cts-trial-02
     - 56d9d1d
     - gemm_top
     - clock tree, tiles' tree apart (trial, before repair)
     - -189.4
     - -706.6
     - -100.3
     - --
     - --
     - 8,985.8 (top's own cells)
   * - top-route-02
     - a26373c
     - gemm_top
     - GDS; whole sign-off run, FAIL on ir, else OPEN
     - -79.3 (sign-off, SS)
     - -435.7 (sign-off, SS)
     - -31.9 (sign-off, SS); -47.4 (FF)
     - 0
     - 0 router markers; DRC 0
     - 9,786.9 (top's own cells, sign-off)
   * - eco-trial-01 (tile)
     - 299a458
     - gemm_tile
     - ECO on tile-route-01, hold target 25 ps (trial)
     - +76.3
     - 0
     - +21.9 (FF)
     - --
     - 0 router markers
     - 4,465.5 (cells and taps, flow)
   * - eco-trial-01 (top)
     - 299a458
     - gemm_top
     - ECO on top-route-02, repair only (route stopped at 10% of pass 1)
     - -66.4 before repair (flow)
     - -297.2 before repair (flow)
     - -47.4 before repair (FF, flow)
     - --
     - --
     - --
   * - top-cts-trial-03
     - 32afd3d
     - gemm_top
     - clock tree trials on the placed 0.5 um halo database
     - -148.7 (flow, trial 2, scan_out[34])
     - -596.4 (flow)
     - +9.8 (FF, flow)
     - --
     - --
     - 9,670.6 (flow)
   * - tile-route-02
     - 04bed38
     - gemm_tile
     - GDS; whole sign-off run, SIGNOFF PASS
     - +63.8 (sign-off, SS)
     - 0
     - +12.3 (sign-off, SS); +6.3 (FF)
     - 0
     - 0 router markers; DRC 0
     - 4,040.0 (sign-off)
   * - top-route-03
     - 04bed38
     - gemm_top
     - GDS; whole sign-off run, open on the tile-chain edge registers
     - -12.6 (sign-off, SS)
     - -49.3 (sign-off, SS)
     - +5.0 (sign-off, SS); -18.9 (FF)
     - 0
     - 0 router markers
     - 66,270.9 (flow, with the tiles)
   * - top-route-04
     - d83280f
     - gemm_top
     - GDS; whole sign-off run, open on hold and port skew
     - +0.8 (sign-off, SS)
     - 0
     - -30.6 (sign-off, SS); -49.7 (FF)
     - 0
     - 0 router markers; DRC 0
     - 66,270.9 (flow, with the tiles)
   * - top-route-05
     - ad6cb3a
     - gemm_top
     - ECO on top-route-04's routed database; routed clean in its fourth attempt but left the ECO's 474 new nets without wires, so not a result
     - -2.1 (flow, SS and FF, open nets)
     - -2.3 (flow, open nets)
     - -7.8 (flow, open nets)
     - --
     - 0 router markers
     - 66,270.9 (flow, with the tiles)
   * - top-route-06
     - 7afa557
     - gemm_top
     - ECO on top-route-04's routed database, every net routed; whole sign-off run OPEN, 29 passed, hold open on 28 input paths
     - +2.9 (sign-off, SS)
     - 0
     - -5.3 (sign-off, SS); -11.8 (FF)
     - 0
     - 0 router markers; DRC 0
     - 9,930.9 (top's own cells, sign-off)
   * - top-route-07
     - 5ff0d2d (ECO), fb72db1 (route mend)
     - gemm_top
     - ECO on top-route-04's routed database with the port registers judged at FF, then the route mend of the ECO's 3 router violations on one clock net; whole sign-off run passes every check, DRC failing only on its stale pending row; flat timing misses func by 0.6 ps
     - +6.6 (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF); +6.3 (SS)
     - 0
     - 0 router markers after the mend (3 after the ECO); DRC 0
     - 9,932.8 (top's own cells, sign-off)
   * - top-route-08
     - 76e16ed
     - gemm_top
     - flat mend on top-route-07's mended database (65 threshold-voltage swaps, no wire moved); whole sign-off run SIGNOFF PASS, 30 checks; flat timing passes in both modes at SS and FF
     - +8.0 (sign-off, SS)
     - 0
     - +3.3 (sign-off, FF); +6.3 (SS)
     - 0
     - 0 router markers; DRC 0
     - 9,932.8 (top's own cells, sign-off)
   * - rebuild-01
     - 9204a32, d3796ed
     - both
     - make -k -j2 signoff on a clean clone with an empty build folder: the tile repeats tile-route-02 byte for byte and passes sign-off (28 checks) and its release run; the top does not repeat from its tree stage on (repair cells in other instance slots) and gives SIGNOFF FAIL on rebuilt alone (committed views are top-route-08's), 29 passed, record within 2%, release run the same; all project checks pass
     - +63.8 (tile); top +10.8 (sign-off, SS)
     - 0
     - +6.3 (tile, FF); top +2.4 (sign-off, FF)
     - 0
     - 0 (both); top DRC on 405 of 2,021 windows
     - 4,040.0 (tile); top 9,938.3 (sign-off)
   * - top-cts-repeat-01
     - 7b5ca0a
     - gemm_top
     - tree stage by hand on one placed database: two runs at 8 threads side by side differ in the slots of 8 repair cells, as in rebuild-01; two at 1 thread (one under make) write the same database; the repair stage at 8 threads repeats 4 times
     - -0.8 (flow, every run)
     - -2.2
     - +1.2 (flow, FF)
     - --
     - --
     - 10,074.1 (top's own cells, flow)
   * - tile-power-01
     - 7b5ca0a (layout), e3b5d60 (configuration)
     - gemm_tile
     - whole sign-off run of the rebuilt tile (views equal to tile-route-02's) with power and IR drop on the tile case workload, SIGNOFF PASS, 29 checks; 9.35 mW (5.50 on the short cases), IR drop 0.19% a rail
     - +63.8 (sign-off, SS)
     - 0
     - +12.3 (sign-off, SS); +6.3 (FF)
     - 0
     - 0 router markers; DRC 0
     - 4,040.0 (sign-off)
   * - top-route-09
     - f887bce (flow), 0101d8c (views)
     - gemm_top
     - make from an empty build folder, the tree, global route, hold mend and ECO repair on one thread; whole sign-off run SIGNOFF PASS, 30 checks, with each tile at its sustained-workload power (163.53 mW; IR drop 1.62% VDD, 1.41% VSS); flat timing passes in both modes at SS and FF with every register clocked
     - +11.9 (sign-off, SS)
     - 0
     - +3.0 (sign-off, FF); +6.6 (SS)
     - 0
     - 0 router markers; DRC 0
     - 9,930.9 (top's own cells, sign-off)
   * - rebuild-02
     - 1124439
     - both
     - make on a clean clone with an empty build folder, over sittings: the tile and the top to detailed placement repeat byte for byte; the top's tree, global route and hold mend repeat in placement, connections and route guides, with nets kept in other places of the net table; the detailed route diverged from its track assignment on, and was stopped
     - --
     - --
     - --
     - --
     - --
     - --
   * - top-cts-repeat-02
     - f887bce
     - gemm_top
     - the top's tree stage on one thread, nine runs on one placed database in two build folders: three different databases with the same DEF and log, nets in other places of the net table; the stage does not repeat in object order
     - --
     - --
     - --
     - --
     - --
     - --
   * - canonical-order-01
     - ee9dd16
     - gemm_top
     - the three tree databases of top-cts-repeat-02 and the two hold-mend databases of top-route-09 and rebuild-02, rebuilt from their DEF and sidecar: one database each; make's next tree stage wrote the same; a database with an untouchable net fails the step's check
     - --
     - --
     - --
     - --
     - --
     - --
   * - top-route-10
     - ee9dd16
     - gemm_top
     - make top-route on the content-order flow from top-route-09's placed database: tree 844283c4, hold mend 159daecb, detailed route 0 violations after seven passes (8d6765e8); stopped there, and its build folder went with the machine before the ECO ran
     - +1.2 (global route)
     - 0
     - -15.9 (global route)
     - 0
     - 0 router markers
     - 10,329.5 (top's own cells, global route)
   * - rebuild-03
     - ee9dd16
     - both
     - clean clone beside top-route-10: tile, top placement, tree, global route and hold mend byte for byte the same; stopped after the hold mend, and went with the machine
     - +1.2 (global route)
     - 0
     - -15.9 (global route)
     - 0
     - --
     - 10,329.5 (top's own cells, global route)
   * - rebuild-04
     - 5a0b516
     - both
     - clean build on a new machine: tile views equal the committed ones but for their header line, top tree 844283c4 again; the global route ran on, was not compared, and went with the machine
     - -0.8 (tree)
     - -2.2 (tree)
     - +1.2 (tree)
     - --
     - --
     - 10,074.1 (top's own cells, tree)
   * - top-route-11
     - ab56d5f
     - both
     - make from an empty build folder on the content-order flow: tile signed off again (SIGNOFF PASS, 29 passed), top tree 844283c4, hold mend 159daecb, detailed route 0 violations after seven passes, 8d6765e8, byte for byte top-route-10's; its ECO's route stopped twice on DRT-1231 at scan-enable pins of untouched flops, and the build was stopped in the third attempt, so it stopped after its detailed route
     - +1.2 (global route)
     - 0
     - -15.9 (global route)
     - 0
     - 0 router markers
     - 10,329.5 (top's own cells, global route)
   * - rebuild-05
     - dee8d29
     - both
     - clean clone beside top-route-11: tile, top placement, tree, global route and hold mend byte for byte the same; stopped two minutes into its detailed route so that top-route-11's ECO had the memory
     - +1.2 (global route)
     - 0
     - -15.9 (global route)
     - 0
     - --
     - 10,329.5 (top's own cells, global route)
   * - top-route-12
     - 6a6d254 (ECO e37fd88 and f222c2a, route mend d8a5b69)
     - both
     - make from an empty build folder on a new machine: tile final 60d46755 and SIGNOFF PASS, 29 passed; top byte for byte top-route-11's through its detailed route (8d6765e8); ECO route and route mend with every scan-pin net routed again from the start, one attempt each, no DRT-1231, 0 violations after the mend; first flat mend stopped on flat hold at FF (-0.37 ps from u_tile_3_1's chain_out_data[39]); ECO again with the tiles' early derate 0.89: final database d66c226d, flat timing passes (hold +2.9 ps at FF), gatesim-flat, targets, top-check and power-sources pass; top sign-off run not run
     - +3.1 (flat, SS)
     - 0
     - +2.9 (flat, FF)
     - 0
     - 0 router markers
     - 10,472.2 (top's own cells, second ECO)
   * - rebuild-06
     - 6a6d254, later pulled
     - both
     - clean clone beside top-route-12: tile final and top placement, tree, global route and hold mend byte for byte the same; tile SIGNOFF PASS, 28 passed; later stages in runs/rebuild-06.rst
     - +1.2 (global route)
     - 0
     - -15.9 (global route)
     - 0
     - --
     - 10,329.5 (top's own cells, global route)
