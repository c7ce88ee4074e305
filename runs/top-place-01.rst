Top placement, first full-size runs
===================================

``make top-place`` on commit ``db5f380`` (six scan chains for the top's own
flops), 8 threads, with the tile's views written from its placed database
(``runs/tile-place-01.rst``). An earlier run with four top chains had shown
2,637 flops a chain, over the scan plan's 2,500, which is why the top has
38 scan ports.

Synthesis of the top with the tile as a black box gave 46,584 cells of its
own (the first synthesis, of an earlier RTL, counted 50,359). The estimate was 19,800,
and the specification's planned size was corrected (Sizes and floorplan).

=========================  =================================
Figure                     Value
=========================  =================================
die                        475.52 x 432.27 um (1.10 : 1)
channels                   11.88 um
west strip, south strip    67.28 um, 24.03 um
setup WNS, SS, flow SDC    +15.5 ps
setup TNS                  0
hold WNS (before repair)   -15.2 ps
instances                  69,661 (16 tiles, taps included)
utilization                67.2% with the tiles
scan                       six chains of 1,755 to 1,758 flops
floorplan check            pass
=========================  =================================

Timing is at the slow corner with ideal clocks, placement parasitics, 5%
derates and 35 ps of setup uncertainty, and the tile read through its
placed-database Liberty view. The worst paths in the run with four chains
were ``rst_n`` to ``op_ready``, and ``rst_n`` to the drain valid flop on the
east edge (-53 ps while ``rst_n`` sat on the west edge). Moving ``rst_n`` to
the middle of the south edge closed the second.

The picture (``top-place-01.png``, one colour a unit) showed a fault that the
figures did not: the placer spread checksum lane 1 (orange) along the
channels between the tiles, where the row and column trunks must run, and
left most of the west strip empty. The next run puts soft placement
blockages over the channels and the edge space north and east of the array
(``flow/floorplan_top.tcl``), so that only repair buffers can go there.

Not run: clock tree, routing, hold repair.
