Top placement with plain channels
=================================

``make top-place`` on commit ``659aa69``, 8 threads, with soft placement
blockages over the channels and the edge space north and east of the tile
array. This is the top's placed database that the README shows.

In ``top-place-01`` the placer had spread checksum lane 1 along the channels
between the tiles, where the trunks must run. With the blockages both
checksum lanes sit in the west strip beside the operand port and router,
and the comparator and drain collector fill the south strip. Only trunk and
repair buffers stand in the channels (``top-place-02.png``).

=========================  ==============  ==============
Figure                     top-place-01    top-place-02
=========================  ==============  ==============
setup WNS, SS, flow SDC    +15.5 ps        +12.1 ps
setup TNS                  0               0
hold WNS (before repair)   -15.2 ps        -14.9 ps
instances                  69,661          69,894
top's own cell area        8,507.7 um2     8,555.3 um2
utilization, tiles in      67.2%           67.2%
global placement overflow  not recorded    0.193 at the last iteration
floorplan check            pass            pass
=========================  ==============  ==============

The worst slack moved from +15.5 to +12.1 ps and stays met, and the
channels are now free for the trunks and, later, for routing. Timing
is with ideal clocks, placement parasitics, 5% derates, 35 ps of setup
uncertainty and the tile's placed-database Liberty view.

Not run: clock tree, routing, hold repair, sign-off timing in func and shift
on this database.
