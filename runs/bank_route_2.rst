Partition to GDS, second pass
=============================

``make bank-views`` took ``smem_bank`` from the RTL of commit 24891b8 (unchanged since the first pass) with the
flow of commits 2d537f3 to 7c25fe9 through every stage to GDS and both sets of views, on an empty build folder.
Non-route stages ran at 8 threads; detailed routing ran at the pinned 12, beside the top's synthesis,
placement, clock tree and the first pass of its detailed route.

What changed from the first pass (``bank_route_1.rst``)
-------------------------------------------------------

* ``flow/common/constants.tcl`` (floorplan): 65 inverters and buffers of tie-cell outputs behind kept module
  boundaries were replaced by tie cells, among them the lane select of the atomic unit (308 loads at 1.6 ns of
  slew in the first pass). The flow's tie repair then placed 217 TIELO and 307 TIEHI cells, one a load.
* ``flow/common/scan_stitch.tcl``: every ``scan_out`` port that its tie cell drove gets a ``BUFx2`` of the
  master the flow gave the other output ports. In this partition that was all eight.
* ``flow/eco/slew_vt.tcl`` (new stage ``eco`` between route and final): after extraction, the one net within
  5% of the slew limit, from the last flop of scan chain 4 to its port buffer (325.2 ps against 320, 22.8 fF),
  had its driver ``u_queue/entry[250]`` swapped from ``SDFHx1_ASAP7_75t_L`` to its SLVT twin; the worst slew
  is then 292.4 ps. The first form of the stage wrote the database after extraction, and sign-off's lvs group
  found six M2 wires of that database missing from the GDS; the swaps are now applied to a fresh read.

=========================  ==========  =========
Stage                      Time        Peak
=========================  ==========  =========
Synthesis                  2 min       0.7 GB
Floorplan, grid            2 min       0.8 GB
Placement and repair       10 min      1.2 GB
Clock tree and repair      4 min       1.1 GB
Global route and repair    8 min       1.7 GB
Detailed route (12 thr.)   87 min      15.3 GB
Fill, final report, GDS    6 min       1.7 GB
=========================  ==========  =========

Global route found no overflow (M2 35.7%, M3 32.6%, M4 34.8%, M5 5.3% of the tracks). Detailed routing
started with 12,810 violations and reached none in its ninth pass (12,810; 2,151; 1,513; 83; 14; 12; 11; 11;
0). Wire length 209,705 um. The final database has 25,888 cells besides fill and taps, 4,981 of them SLVT
(19.2%), at 56% of the core (flow's final report: 7,892 um2 of cells).

The flow's own final report (flow constraints, ``scan_en`` free) gives -20.9 ps, TNS -324.6 ps, all of it from
``scan_en`` to the clock gates' test enables, which the functional mode holds at 0 and the shift mode times at
10 ns; sign-off's timing is in ``runs/signoff.csv``.

Views
-----

The top's flow reads the views of the clock-tree stage, sign-off the routed ones (``final/``). Insertion delay
in the views (``max_clock_tree_path`` / ``min_clock_tree_path``)::

    slow, clock-tree stage   267.6 / 207.9 ps      slow, routed   267.3 / 203.9 ps
    fast, clock-tree stage   170.1 / 129.2 ps      fast, routed   172.7 / 127.1 ps

The two abstracts have equal size and pins. The routed one also obstructs a strip 1.1 um deep along the
partition's south edge, which faces the die's edge in every copy (its wires reach into the outline's margin
there); ``make abstract-match`` checks that the top has no shape of its own in that strip.
