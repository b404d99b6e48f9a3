Hold margins where routing takes hold, and the slew pin's repeater
==================================================================

This record continues ``closure_7.rst``. Its build, top_route_4, left two misses
at sign-off: hold at FF, -10.8 ps on 157 endpoints, and one pin over the slew
limit, ``_5331_/A`` at 0.382 ns. Both were traced on that build's databases.

The slew pin
------------

Net ``_2937_`` (``u_err_collect``) runs from ``_5330_`` (OA211x2, SLVT) at
x = 311.8 um to ``_5331_`` at x = 129.5 um. The hold stage's reports give its
history: the ``both`` session's slew repair (at a 40% margin) left no violation
on it, and the ``setup`` session's report was the first to list it::

    hold_setup.log   _5331_/A    320.00  699.23 -379.23 (VIOLATED)
    hold_setup.log   [INFO RSZ-0059] Removed 2 buffers.

The setup repair removes buffers as its first move (``UnbufferMove``), and it
removed two. One of them was this net's repeater, since the net met the limit
after the ``both`` session and missed it after this one. The path through
``_5331_`` then met setup by 4.5 ps at global route (``u_err_collect.valid_q[6]``
to ``log_entry[4]``), with the 182 um wire unbuffered. No later repair adds buffers, and the ECO only
swaps threshold voltages. The setup session now runs ``repair_timing -setup``
with ``-skip_buffer_removal`` (commit d2a7680).

Hold at FF into ``u_port_out_rmt``
----------------------------------

Of the 157 endpoints, 154 end in ``u_port_out_rmt/g_store[0..2]`` and start in
``u_rsp_xbar/g_west[3]``; one runs from ``u_csr`` into ``u_bank5/cfg_inj_en``,
one from ``u_bank7/evt_err_valid`` into ``u_err_collect``, and one within
``u_rsp_xbar``. The worst path at global route (hold stage's final database,
FF) and at sign-off:

========================================  =================  =============
Point                                     Global route (ps)  Sign-off (ps)
========================================  =================  =============
launch clock at ``g_west[3]`` register    416.4              386.6
capture clock at ``g_store[2]`` register  502.9              496.8
data path, clock to D                     84.6               86.8
slack                                     +11.4              -10.8
========================================  =================  =============

The routed clock is faster than the estimate on both branches, but the launch
branch runs through two long-wire repeaters (``u_rsp_xbar/max_length34189``,
``wire34188``) and more wire than the capture branch, so it gained 30 ps where
the capture branch gained 6. The hold stage repaired to 10 ps on global-route
parasitics, and 24 ps of that was lost in routing. The capture branch goes
through ``clock_leaf_16``, a leaf split 63.7 um from its driver, which the
feed buffers of commit d5756e9 now drive.

Flat timing on the same build read the paths out of the partitions into
``u_err_collect.valid_q[7]`` and ``u_clk_rst.bank_clk_en_q[3]`` at -16.4 and
-7.5 ps, and the control clock's paths into ``u_bank4`` and ``u_bank5`` at
-0.5 ps.

Fix, first attempt (build top_grt_5, stopped)
---------------------------------------------

The hold stage's ``both`` session took a list of registers (``u_port_out_rmt``,
``u_err_collect``, ``u_clk_rst``: 1,358 clock pins) whose clock pins get the
hold uncertainty of the core clock plus 25 ps, so that its repair goes to 35 ps
there; the ``fast`` session's margin went from 10 to 20 ps. A count on
top_route_4's hold-stage database put about 600 endpoints of ``u_port_out_rmt``
under 35 ps.

The uncertainty of a clock pin counts for every check of the register, so it
also raised the margin of the scan inputs (``SI``), whose paths from the
previous flop of the chain are short. The session found 6,218 endpoints under
the margin (4,179 on top_route_4), spent its buffer bound of 10% on them, and
stopped::

    [INFO RSZ-0046] Found 6218 endpoints with hold violations.
    final |       0 |    6078 |            0 |    +0.4% | -26.299 | -3320.036 | u_port_out_rmt/g_store[1].payload_q[97]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

After the session the partitions' inputs were left short, with the common
uncertainty: ``u_bank5/req_data[52]`` at -26.1 ps, total -4.15 ns at global
route. The build was stopped two minutes into detailed routing.

Fix, second attempt (build top_route_5)
---------------------------------------

The extra margin is now a second repair in the ``both`` session, after the
repair at the common margin, with the scan inputs of the listed registers set
false for hold for that repair only; the uncertainty and the exception are taken
back before the session's report (commit 76efbf5).

The clock session of both builds, with the feeds: 25 leaf splits got a feed
buffer, among them ``clock_leaf_30`` (438.4 ps of input slew, 90.5 um) and
``clock_leaf_16``; port register skew 48.2 ps from the mean of 804.5 ps on
global-route parasitics (49.3 ps on top_route_4); worst register clock slew
64.1 ps at the slow corner; root gates ICGx3 at 46.9 ps.

Hold stage of top_route_5 (global-route parasitics; slow and fast corners
loaded unless the session names one; hold and setup in ps):

=======  ====================  =====================  ===========================================
Session  Hold before, after    Setup before, after    Repairs
=======  ====================  =====================  ===========================================
clock    -34.17, -45.19 (SS)   -0.08, +0.95 (SS)      25 feed buffers, 15 registers to another
                                                      leaf, 182 clock buffers; port register
                                                      skew 48.2 ps
both     -51.32, -1.44         +0.95, -60.33          slew: 1,463 pins, 1,690 buffers; hold at
                                                      10 ps: 4,536 endpoints, 6,077 buffers, then
                                                      the bound of 10% at -7.5 ps; hold at 35 ps
                                                      on the listed registers: 1,131 endpoints,
                                                      1,497 buffers
fast     -81.35, +20.02 (FF)   n/a                    228 endpoints, 414 buffers
slow     +11.67 (SS)           -60.33                 none
shift    -30.60, +23.96        n/a                    40 endpoints at the ports, 174 buffers
setup    -1.44, -1.44          -60.33, +0.01          24 cells resized, 2 buffers, none removed
report   +11.67 (SS)           -1.44 (SS)             report only
=======  ====================  =====================  ===========================================

The common repair found more to do than on top_route_4 (4,536 endpoints at
-51.3 ps against 4,179 at -96.0 ps): the feeds move the leaf splits' registers,
and the paths from ``u_rsp_xbar`` into ``u_port_out_lcl0`` were now the worst
(-51.3 ps, ``g_store[0].payload_q[71]``). It reached its bound of 10% of the
instances with ``u_port_out_lcl0`` at -7.5 ps and 0.92 ns in all; the second
repair, whose bound counts anew, took those too, since they were under its
common margin. It spent about 1,500 of its 4,600 iterations on
``u_bank5/req_data[52]`` at -26.2 ps while buffers went to other endpoints. The
report session lists no cell pin over the slew limit; ``_5331_/A`` is gone. It
still lists output ports of the response buses (``lcl1_rsp_data[34]`` at
618.9 ps), as on top_route_4, where sign-off counted none of them. The setup
paths into ``u_port_out_rmt/head_q`` read -1.44 ps at the slow corner with the
flow's constraints, where the extra hold margin left them.

Build top_route_5
-----------------

The top's rebuild from the hold stage with the inputs of commit 76efbf5 (the
stages before it unchanged from top_route_4, the partition that of
bank_route_4), at 8 threads and 14 for detailed routing.

Detailed route: clean after twelve passes (37,481; 9,538; 7,777; 711; 57; 25;
18; 18; 1; 1; 1; 0 violations) in 1 h 39 min at a peak of 29.0 GB, with
nothing beside it (top_route_4: nine passes, 1 h 16 min, 28.2 GB).

ECO on the flattened, extracted layout: before the swaps setup -10.15 ps and
hold -16.99 ps on its reading; no driver near the slew limit; 105 cells to
SLVT for setup (19 endpoints under 10 ps, none after one round); 309 cells
one step slower for hold (454 endpoints under 3 ps, then 317 with no LVT or
SLVT cell left on their data paths that setup allowed). After the swaps it
read setup +16.31 ps and hold -13.39 ps (``u_port_in_lcl0.g_entry[0]
.payload_q[182]``, from the input ``lcl0_req_tag[2]``), 0.72 ns in all. The
flow's final report read setup and hold met.

Sign-off of top_route_5
-----------------------

``signoff run signoff/knoll_smem.toml -j 12 --record`` on the final database,
with the hold row of ``signoff/pending`` in place (its figure was the ECO's
reading) and the slew row removed. The run's lines for the checks that
changed::

    PASS  electrical   13 of 13 items passed, 372 s
    FAIL  slack        29 of 31 items passed, 376 s
            fail setup/func/SS: -0.002578 ns (at least 0), rmt_req_valid to u_port_in_rmt.g_entry[0].u_gate.u_icg/ENA; 1 of 22265 endpoints miss, by 0.002578 ns in all
            fail pending/hold/*: nothing fails under the pending row knoll_smem:slack:hold/*: remove the row
    PASS  clocks       13 of 13 items passed, 1020 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  gatesim      24 of 24 items passed, 792 s

The run ended ``SIGNOFF FAIL knoll_smem (not signed off): 28 passed; failed: slack``, with DRC (2,702 s), LVS, routing and the rest passing. Static drop VDD 1.584% and VSS 1.6426% (limit 2.1%). Recorded figures: setup -2.6 ps, hold +3.0 ps, power 298.3 mW (estimate), wire 1,498,599 um. Hold passes at every corner in both modes, and the slew pin is gone. Sign-off
reads hold met at ``u_port_in_lcl0.g_entry[0].payload_q[182]``, where the
ECO's session read -13.4 ps and the flow's final report -9.9 ps on the same
layout. Both time the ports with the constraints that the flow wrote before
routing, in which each port budget counts from a register fixed then
(``u_scrub_timer.tick_load[5]`` for the core clock at global route); sign-off
chooses the register nearest the mean arrival on the routed, extracted layout
(``u_port_out_rmt/g_store[1].payload_q[114]`` at 774.8 ps at SS). The same
difference hid the one setup miss from the ECO: its swaps chose cells for
paths under 10 ps by their reading, and the path from ``rmt_req_valid``
(input delay 680 ps, two hold buffers, ``_6208_`` AND2x2 and ``_6209_``
AND3x1, both RVT) to the clock-gate enable was not among them.

=================  ===============================  ===============================
Figure             top_route_4                      top_route_5
=================  ===============================  ===============================
Setup, SS          +1.1 ps                          -2.6 ps, 1 endpoint
Hold, FF           -10.8 ps, 157 endpoints          met
Slew pins          1 (``_5331_/A``, 0.382 ns)       none
Flat timing, FF    hold -16.4 ps out, -0.5 ps into  hold +5.6 ps out, +3.2 ps into
Detailed route     9 passes, 1 h 16 min             12 passes, 1 h 39 min
Hold buffers       1,011 in the both session        7,574 in the both session
SLVT share         16.8%                            16.6%
=================  ===============================  ===============================

Own checks on the same build: ``make flat-timing`` PASS in both modes at both
corners (functional mode at SS setup into +13.1 ps, out +79.7 ps, hold into
+82.7 ps, out +19.7 ps; at FF hold into +3.2 ps, out +5.6 ps); ``make
scan-sim-top`` PASS (8 chains of 6,672 to 6,681 flops; 497 of 5,411 flops
differ in the capture test); ``make size-figures`` 16.6% SLVT (45,227 of
271,791 cells); ``make clocks`` (the flow's extraction) at SS top registers
691.1 to 905.7 ps, mean 756.9 ps, port registers within 55.9 ps of their mean,
partitions' registers 717.0 to 788.1 ps, banks 0, 1, 4 and 5 about 55 to 70 ps
after banks 2, 3, 6 and 7; at FF the report places the control clock's AXI
registers 87.5 ps from the core clock's port-register mean, a mix of the two
clocks that sign-off's ``clocks`` check does not make (it passed).

Next
----

- The ECO is to read the port budgets as sign-off does: its constraints read
  after the extracted parasitics, so that each budget counts from the register
  nearest the routed mean. A trial of the swaps session on this build's
  flattened layout (outside ``make``, nothing applied), with the flow's
  constraints read after the parasitics, found the path: four of its cells
  (``_6208_``, ``hold37175``, ``input827``, ``hold37174``) stood under 10 ps of
  setup and were kept by the hold guard, their hold slack being 18.0 ps against
  the guard of 20 ps. Those constraints also time the reset ports for hold
  (-224.2 ps before the swaps), which the functional mode waives, so the trial's
  other figures are not comparable. The ECO needs the functional constraints
  read that way, and a hold guard that lets the 2.6 ps be taken from a path
  with 18 ps of hold slack.
- The hold stage's common repair stopped at its buffer bound (10%); the bound
  or the order of the repairs is to be set so that it ends on its own.
- The flow's final report is to read the port budgets the same way, so that it
  predicts sign-off.

With the hold row removed and the setup row in ``signoff/pending``, ``signoff
run --only slack`` on the same database (its own output folder) read the same
figures and gave ``slack`` open: ``SIGNOFF PARTIAL knoll_smem (not signed off):
0 passed; open: slack``. A run with ``--only`` is no sign-off.
