Tile placement, first full-size run
===================================

``make tile-place tile-abstract`` on commit ``a717ca4`` (the tile's RTL is
unchanged since ``ada03df``), 4 threads. This run fixed the tile's size and showed that the RTL meets the
period at placement, so no RTL change was made for the tile.

Synthesis
---------

ORFS synthesis at the slow corner (``CORNER = WC``, LVT first, then RVT and
SLVT, no adder map, ``-noabc``, hierarchical) gave 30,444 cells, 3,731 um2,
3,502 flops and 29 clock gates. The plan's estimate was 26,600 cells and
about 2,800 um2, so the planned size was corrected in the specification
(Sizes and floorplan) instead of changing the number of tile columns.

Floorplan and placement
-----------------------

The floorplan stage sized the core from that area::

    [INFO FLW-0002] core 86.940 um square, die 89.100 um

Scan swap and stitching gave two chains of 1,751 flops. After global
placement, repair and detailed placement:

=========================  ==============  ============
Figure                     Flow SDC        Sign-off func
=========================  ==============  ============
setup WNS, SS              +11.3 ps        +101.4 ps
setup TNS, SS              0               0
hold WNS                   -0.4 ps         --
cells (with taps)          30,897
cell area                  3,944.8 um2
utilization (placed)       52.2%
SLVT share                 30.3%
=========================  ==============  ============

The timing is with ideal clocks, placement parasitics, 5% derates and 35 ps
of setup uncertainty. The flow SDC leaves ``scan_en`` free, and its worst
paths are ``scan_en`` to the SE pins of the checkpoint bank, through the
enable buffer tree. In the func mode (``scan_en`` held 0) the worst path runs
from a lane's read-row register through the register file's read mux into
the first stage of the FP32 add (``u_add/sticky_q``), with 101 ps to spare.

Not run: clock tree, routing, hold repair at FF. Hold at -0.4 ps is before
any hold repair.
