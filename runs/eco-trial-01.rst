ECO stage trials
================

The ECO stage (``make tile-eco``, ``make top-eco``) was run once on each
level's routed database, with 4 threads, on a machine shared with other
flow runs. The scripts were those committed with this record, except for
three later changes. The input's figures are now taken without fill, and a
database with nothing to repair passes through. Both were run on the
routed tile with a 5 ps hold target, which wrote the input again with its
fill in 1.5 minutes. One failed route can now also name several pins,
which no run has tested. The tile
took ``tile-route-01``'s detailed route, and the top ``top-route-02``'s
with the tile views that it was built with.

The stage extracts the routed input in a session of its own and reads the
result at both corners. It then repairs slew, setup and hold, where the
nets that the resizer changes are estimated from placement and every other
net keeps its extraction. New and resized cells are legalized around the
others, which are locked, and only the nets on those cells or with changed
pins lose their wires. The detailed route runs in a session of its own, so
that after DRT-1231 it can start again from the edited database with the
named net unrouted as well.

Tile
----

The routed tile meets its hold target, so the trial raised it from 10 to
25 ps to make the repair do some work. This gave far more than a real
round would:

.. code-block:: text

   eco: before, setup 90.9 ps, hold 6.9 ps, 0 slew violations
   [INFO RSZ-0032] Inserted 67 hold buffers.
   eco: 3701 instances new or changed, 0 removed, 7331 nets to route

The resizer's own line undercounts. The database holds 3,701 new
``BUFx2_ASAP7_75t_R`` hold buffers and no resized or removed cell, and the
stage's count is taken from the database. The first route stopped in its
third pass on a net that the ECO had not touched, a scan enable leaf:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/u_dot/product_exponent_q\[6\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0072] ECO detailed route: g_lane\[1\].u_lane/u_dot/product_exponent_q\[6\]$_DFF_P_/SE has no access point, net scan_enable_0_153_out is routed again
   eco: detailed route in 2 attempts, 0 violations

The message does not stop the router at once (it went on to 20% of that
pass). A separate ``pin_access`` on the edited database found a preferred access
point for every pin, that one included, so the fault lies in the router's
rip-up of a net that it took over with its wires. The second route went
2,676, 536, 487, 11 and 0 violations over five passes.

=============================  ==================  ==================
Figure                         12_route            13_eco
=============================  ==================  ==================
setup WNS, SS                  +90.9 ps            +76.3 ps
hold WNS, FF                   +6.9 ps             +21.9 ps
slew violations                0                   0
cells without fill             33,539              37,240
cell area with taps            4,195.7 um2         4,465.5 um2
router violations              0                   0
=============================  ==================  ==================

Hold came out 3 ps short of the 25 ps that repair reached on its estimates,
since the new nets were estimated from placement. The stage took 96
minutes: 4 for extraction, repair and legalization, 37 for the route that
stopped, 53 for the second (7 of them pin access) and 1 for the final
extraction. The final stage read ``13_eco.odb`` with ``TILE_FINAL_FROM``
and reported the same slack, with no slew, capacitance or fanout violation.

Top
---

.. code-block:: text

   eco: before, setup -66.4 ps, hold -47.4 ps, 33 slew violations
   [INFO RSZ-0038] Inserted 84 buffers in 91 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 2101 instances new or changed, 15 removed, 4052 nets to route

Repair added 2,012 hold buffers, 84 slew buffers and 2 setup buffers,
resized 3 cells and removed 15 buffers, all in about 7 minutes. On its
estimates setup ended at -26.4 ps (``scan_out[9]``, a structural miss on a
tile scan chain) and hold at +7.6 ps. Pin access took 8
minutes and track assignment 1. The router then works through the whole
die in every pass, and after 9 minutes it stood at 10% of the first pass,
with 698 violations and 23.5 GB. The run was stopped there, so the top's
13_eco database, its timing after routing and its router result are not
known. Since every pass covers the whole die, ``make top-eco`` should be
given the threads and memory of a full top route.

Not run
-------

No sign-off run was made on either result, nor GDS, DRC or LVS. The tile
trial's hold target is not the flow's, so its 13_eco is not a candidate
for the hand-off.
