Port budgets in the ECO, and build top_route_6
==============================================

Cause
-----

The one miss of top_route_5 was a setup path at SS, -2.6 ps, from the input
``rmt_req_valid`` to ``u_port_in_rmt.g_entry[0].u_gate.u_icg/ENA``
(``closure_8.rst``). The ECO's swaps session read the route stage's
constraints, which the flow wrote before routing with each port budget counted
from the register then nearest the mean clock arrival. Sign-off chooses that
register on the routed, extracted layout. The ECO therefore timed the port
paths against another clock arrival, and its setup swaps did not reach that
path.

Fix
---

The swaps session (``scripts/eco_top.tcl``, commit 47066aa) now reads the
extracted parasitics first and the flow's constraints after them, so that each
port budget counts from the register nearest the routed mean arrival. The
functional waiver of hold from the two reset ports is set again after the
flow's constraints, which time it for the shift mode. The hold guard of the
setup swaps is 10 ps (was 20 ps), since the cells of that path had 18.0 ps of
hold slack.

Before the top's run, the session was tried on the routed partition (outside
``make``, nothing applied): it read hold +3.03 ps, as sign-off does on
bank_route_4, and setup -5.97 ps on scan enable paths into ``u_queue``, which
the partition's flow constraints leave free for setup. The order of reading
worked.

Rebuild on a new machine
------------------------

This machine started without the build folder, so both levels were built
again from the committed files at 8 threads (12 for the partition's detailed
route, 14 for the top's).

- The partition came out as bank_route_4 (206,779 um of wire). Its whole
  ``signoff run --record`` gave ``SIGNOFF PASS smem_bank: 28 passed``, and
  every recorded figure was the same (``signoff.csv`` unchanged).
- The top came out as top_route_5 up to the ECO. The hold stage's clock
  session left the port registers within 48.2 ps of their mean, the common
  repair stopped at its bound after 6,077 buffers and the second repair added
  1,497. The stage's report read setup -1.44 ps and hold +11.67 ps at global
  route. Detailed routing was clean after the same passes (37,481 and then
  9,538 violations after the first two) in 1 h 28 min at 14 threads, at a peak
  of 29.0 GB, with 1,498,599 um of wire.

Build top_route_6
-----------------

The ECO on that routed top, as the session printed it::

    eco_top.tcl: before the swaps
    worst slack min -224.2284
    worst slack max -10.1514
    eco_top.tcl: max round 1: 49 endpoints under 10.0 ps, 146 cells of L R
    eco_top.tcl: _6209_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL (max path, min slack 28.6 ps)
    eco_top.tcl: _6208_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL (max path, min slack 18.0 ps)
    eco_top.tcl: hold37175 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL (max path, min slack 11.2 ps)
    eco_top.tcl: input827 kept, min slack 6.4 ps
    eco_top.tcl: max round 2: 4 endpoints under 10.0 ps, 1 cells of L R
    eco_top.tcl: min round 1: 211 endpoints under 3.0 ps, 187 cells of L SL
    eco_top.tcl: 0 swaps for slew, 145 for setup, 221 for hold, 340 cells in all

The hold figure before the swaps is that of the flow's constraints, which time
the scan paths into the control registers and ``scan_out`` in the functional
mode. The session's summary after the swaps read setup -1,697.4 ps. A session
of its own on the same flat layout with the 340 swaps made before the
constraints were read (outside ``make``) read +7.83 ps, on the
``rmt_rsp_ready`` budget that the flow's constraints make 40 ps tighter than
the specification's. The summary after the swaps is therefore not a reading of
the layout: the incremental update after a swap does not follow the input
delays that count from a reference register, and the hold rounds after the
setup rounds worked on that reading. The swaps were applied as chosen.

Sign-off of top_route_6
-----------------------

``signoff run signoff/knoll_smem.toml -j 14 --record`` on the final database,
with the setup row removed from ``signoff/pending``::

    PASS  slack        30 of 30 items passed, 337 s

The run ended ``SIGNOFF PASS knoll_smem: 29 passed`` (DRC in 2,446 s, LVS,
routing, grid, clocks 13 of 13, electrical 13 of 13, gatesim 24 of 24 and ir
among them). Recorded figures: setup +16.3 ps (func, SS, at
``u_req_xbar/g_bus[1].u_gate.u_icg/ENA``), hold +2.5 ps (shift, FF, at
``u_port_in_lcl0.g_entry[0].payload_q[7]`` from ``lcl0_req_addr[7]``; func
FF +3.0 ps), power 298.3 mW (estimate), wire 1,498,599 um. Static drop VDD
1.58% and VSS 1.64% (limit 2.1%, estimate). The partition's run on the same
machine passed too, so both levels are signed off on these databases.

==================  ==================================  ==================================
Figure              top_route_5                         top_route_6
==================  ==================================  ==================================
Setup, SS, func     -2.6 ps, 1 endpoint                 +16.3 ps
Hold, FF, func      +3.0 ps                             +3.0 ps
Hold, FF, shift     met                                 +2.5 ps
ECO swaps           414                                 340
==================  ==================================  ==================================

Power and drop at 1.25 times full load
--------------------------------------

``make power`` and ``make ir-125`` (method in ``power_flat_2.rst``) on the
final databases of top_route_6 and the partition, with the typical-corner
parasitics of each level's whole sign-off run above. Every register, clock
gate, SRAM pin and port was matched by name in each workload. Figures are
estimates, since the SRAMs are taken at the specification's powers::

    idle / full load, standard-cell power: 2.98% (limit 15%) pass
    one_port / full load, standard-cell power: 31.44% (limit 40%) pass
    rail        top  worst copy  top at copy  copy own       sum     sum  limit 3%
    VDD    14.20 mV     u_bank3     10.56 mV   2.61 mV  16.81 mV   2.40%  pass
    VSS    13.60 mV     u_bank4     10.53 mV   2.61 mV  16.21 mV   2.32%  pass

===========================  ===================  ===================
Figure                       top_route_4          top_route_6
===========================  ===================  ===================
Standard cells, full load    169.32 mW            169.58 mW
One port / full load         31.42%               31.44%
Idle / full load             2.87%                2.98%
Drop at 1.25 times, VDD      2.17%                2.40%
Drop at 1.25 times, VSS      2.06%                2.32%
===========================  ===================  ===================

``make power-bad`` and ``make ir-125-bad`` rejected their spoiled inputs for
the reasons expected (a missing partition SPEF, a missing activity file,
missing cell powers, and cell powers without ``u_bank3``). The drop map is
``knoll_smem_ir_125.png``. ``make xcheck`` passed (100 cycles after reset
checked).

Own checks
----------

``make flat-timing`` on top_route_6 passed in both modes at both corners
(functional mode at SS setup into +13.1 ps, out +79.7 ps, hold into +82.7 ps,
out +19.8 ps; at FF hold into +3.2 ps, out +5.6 ps). ``make size-figures``: 16.6% SLVT over all levels (45,219 of 271,791
cells, limit 32%). ``make scan-sim-top``: SCAN PASS,
8 chains of 6,672 to 6,681 flops (1,264 or 1,265 in the top's own segments),
and 497 of 5,411 flops differ in the capture test with partition 0's root gate
held. ``make clocks`` (the flow's extraction) at SS gave the figures of
top_route_5: top registers 691.1 to 905.7 ps (mean 756.9 ps), port registers
within 55.9 ps of their mean, partitions' registers 717.5 to 788.1 ps.
``make views`` did not run on this build.

Next
----

- The swaps session is to time anew after each round of swaps, since its
  incremental reading after a swap is wrong where input delays count from a
  reference register.
- The flow's final report is to read the port budgets as sign-off does.
