Top clock tree with the tiles on a tree of their own
====================================================

Trials of the clock tree stage on the top's placed database of
``top-place-02`` (``9_place.odb`` as ``top-route-01`` used it), 3 threads,
with the routed tile's views. Only the tree was built (no timing repair),
and the figures are the flow's, with placement parasitics: setup at SS,
hold at FF.

Why
---

In ``top-route-01`` the tree builder put the 16 tiles and the top's 115
clock gates on one macro tree and balanced the 1,872 ungated registers
against it. The registers behind the gates then sat 500 to 860 ps down the
tree, the builder inserted 118 delay buffers, and sign-off failed the port
skew (72.4 ps against 58.8), the clock-pin slew at TT (145 ps against 60)
and hold at every corner.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 131 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1872 sinks.
   [INFO CTS-0036]  inserted 118 delay buffers

Trials
------

1. The tiles' clock pins on a net of their own behind one buffer, before
   the builder runs. The builder took that buffer for a clock gate, built
   an H-tree for the 16 tiles below it, and balanced everything else
   against that tree: 142 delay buffers, registers at 947 ps.

   .. code-block:: text

      [INFO CTS-0010]  Clock net "tile_clk" has 16 sinks.
      [INFO CTS-0036]  inserted 142 delay buffers
      [INFO FLW-0064] registers 947.2 ps (857.7 to 1013.4), tile pins 696.6 ps (645.1 to 749.2), tiles short by 60.6 ps

2. The tiles' pins off the clock net, the builder run on the registers
   and gates alone, then a second ``clock_tree_synthesis -clk_nets`` for
   the tiles' net. The second call stopped in characterisation:

   .. code-block:: text

      [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

3. As 2, with the tiles' tree built by script (``flow/clock_tree.tcl``): an
   H-tree in the channels (a root buffer at the middle of the array, one
   for each half, one for each 2 x 2 group and one beside each tile's clock
   pin), fed from the net that feeds the builder's root buffer, then delay
   buffers ahead of its root until the tile pins lead the registers' mean
   arrival by the tiles' own insertion delay (173 to 208 ps at SS in the
   view; 190 ps is used).

   .. code-block:: text

      [INFO CTS-0036]  inserted 36 delay buffers
      [INFO FLW-0064] registers 599.4 ps (533.0 to 656.4), tile pins 418.7 ps (407.3 to 430.2), tiles short by -9.3 ps

Figures
-------

==========================  ====================  ====================
Figure (before repair)      one tree              tiles' tree apart (3)
==========================  ====================  ====================
delay buffers               118                   36
setup WNS (ps)              -147.6                -189.4
setup TNS (ps)              -1,085.0              -706.6
hold WNS (ps)               -137.8                -100.3
instances                   72,127                72,040
==========================  ====================  ====================

The worst setup path of trial 3 is a tile's scan chain output to its
``scan_out`` port, which the tree does not change (see ``top-route-01``);
the worst hold paths are ``op_data`` into the operand port's pin
registers. Trial 3 became the top's clock tree stage (``cts(tile_tree)``),
and ``top-route-02`` is the first run with it.
