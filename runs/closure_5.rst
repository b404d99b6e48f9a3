Top sign-off on the build of top_route_3, and the ECO stage with new cells
=========================================================================

Sign-off of the build of top_route_3
------------------------------------

``signoff run signoff/knoll_smem.toml -j 11 --record`` on the top built from the inputs of commit c0f6850 (the
build that ``closure_4.rst`` describes) took 78 minutes and gave SIGNOFF FAIL with 24 checks passing, DRC (0
outside the stock block's markers), LVS, routing, gatesim (24 of 25 items), ir and the bench among them::

    SIGNOFF FAIL knoll_smem (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical

Gatesim and ir failed only on their rows in ``signoff/pending``, under which nothing failed any more, and setup and
the capacitance row likewise: those four rows are removed. What fails:

===================================  =====================================================================
Item                                 Figure (run top_route_3, sign-off)
===================================  =====================================================================
hold/func/FF                         -14.6 ps, 640 endpoints, 2.84 ns in all: ``u_rsp_xbar/g_west[0].payload_q[34]``
                                     to ``u_port_out_lcl0/g_store[5].payload_q[34]``
hold/shift/SS                        -19.5 ps, 30 endpoints: ``axi_bready`` to ``u_csr.bvalid_q``
output_hold/shift/FF                 -12.5 ps, 24 endpoints: ``u_csr.arready_q`` to ``axi_arready``
electrical slew (all modes, corners) 27 pins over 320 ps at SS, worst ``u_req_xbar/_06379_/B`` 355.9 ps
clocks port_skew core_clk SS, TT     75.0 ps and 64.4 ps (limit 62.5), ``u_port_out_lcl2/write_ptr_q[1]`` late
clocks slew TT                       202 ps (limit 60) at ``u_port_out_lcl0/write_ptr_q[1]/CLK``, 21 pins over
===================================  =====================================================================

Passing figures of the same run: setup +12.6 ps (func SS), drop 1.68% (limit 2.1%; the M7 straps every 10.8 um of
``flow/knoll_smem/pdn.tcl`` took it from 4.23% on the build of top_route_2), 0 DRC, power 296.5 mW at full load
(estimate: SRAM powers of the specification), 1,490,155 um of wire.

The failing hold path at FF is a matter of the top's own tree: its launch clock reaches
``u_rsp_xbar/g_west[0]`` at 426.4 ps and its capture clock ``u_port_out_lcl0/g_store[5]`` at 539.1 ps, through
``clkbuf_1_0_2_clk`` (66.8 fF) and ``delaybuf_16_core_clk`` (65 ps at FF). The hold stage had left it at
+10.2 ps on global-route parasitics; detailed routing took 25 ps of that.

The output hold in the shift mode comes from the control clock: in that mode the AXI outputs count from the core
clock's mean (442.9 ps at FF), and ``u_csr.arready_q`` is clocked at 376.3 ps, behind the control gate's delay
chain of 17 BUFx4 cells that ``clock_trunk.tcl`` balanced at the slow corner, where such a cell takes about 37 ps
against 15.5 ps at FF.

Flow sessions against sign-off
------------------------------

A session of the flow's own kind (``read_db`` of the routed database, ``read_spef`` of the flow's extraction, the
route stage's constraints, slow corner) read -51.0 ps of setup at ``u_req_xbar/g_column[7].payload_q[113]``, where
sign-off read +55.9 ps on the same build. Sign-off reads the layout flat: it writes the DEF of the flat nets, reads
it into a database of its own, takes the clock tree's escaped slashes out of the names, gives the cut layers via
resistances (those of the platform's ``setRC.tcl``, in ohms) and extracts that. The flow's database keeps the
modules of the hierarchical synthesis.

The same session with the SPEF's names taken flat ('|' as divider) on the hierarchical database read +56.1 ps at
that endpoint and +12.58 ps as the worst setup, sign-off's figures, but left about 1,000 clock-net references
unfound, so that agreement is not taken as the cause. A session on the flattened database with via resistances
and its own extraction (the ECO stage below) read sign-off's worst hold at FF (-14.63 against -14.635 ps) and its
slews to 0.1 ps, and still -51.0 ps at the same setup endpoint. The setup difference of review finding R-3 on the
top is therefore open: hold and slew, which the ECO repairs, agree with sign-off on the flat reading, setup on the
crossbar's column paths does not, and the ECO's hold repair, which keeps setup, is the more cautious for it.

ECO stage with new cells
=========================================================================

Sign-off of the build of top_route_3
------------------------------------

``signoff run signoff/knoll_smem.toml -j 11 --record`` on the top built from the inputs of commit c0f6850 (the
build that ``closure_4.rst`` describes) took 78 minutes and gave SIGNOFF FAIL with 24 checks passing, DRC (0
outside the stock block's markers), LVS, routing, gatesim (24 of 25 items), ir and the bench among them::

    SIGNOFF FAIL knoll_smem (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical

Gatesim and ir failed only on their rows in ``signoff/pending``, under which nothing failed any more, and setup and
the capacitance row likewise: those four rows are removed. What fails:

===================================  =====================================================================
Item                                 Figure (run top_route_3, sign-off)
===================================  =====================================================================
hold/func/FF                         -14.6 ps, 640 endpoints, 2.84 ns in all: ``u_rsp_xbar/g_west[0].payload_q[34]``
                                     to ``u_port_out_lcl0/g_store[5].payload_q[34]``
hold/shift/SS                        -19.5 ps, 30 endpoints: ``axi_bready`` to ``u_csr.bvalid_q``
output_hold/shift/FF                 -12.5 ps, 24 endpoints: ``u_csr.arready_q`` to ``axi_arready``
electrical slew (all modes, corners) 27 pins over 320 ps at SS, worst ``u_req_xbar/_06379_/B`` 355.9 ps
clocks port_skew core_clk SS, TT     75.0 ps and 64.4 ps (limit 62.5), ``u_port_out_lcl2/write_ptr_q[1]`` late
clocks slew TT                       202 ps (limit 60) at ``u_port_out_lcl0/write_ptr_q[1]/CLK``, 21 pins over
===================================  =====================================================================

Passing figures of the same run: setup +12.6 ps (func SS), drop 1.68% (limit 2.1%; the M7 straps every 10.8 um of
``flow/knoll_smem/pdn.tcl`` took it from 4.23% on the build of top_route_2), 0 DRC, power 296.5 mW at full load
(estimate: SRAM powers of the specification), 1,490,155 um of wire.

The failing hold path at FF is a matter of the top's own tree: its launch clock reaches
``u_rsp_xbar/g_west[0]`` at 426.4 ps and its capture clock ``u_port_out_lcl0/g_store[5]`` at 539.1 ps, through
``clkbuf_1_0_2_clk`` (66.8 fF) and ``delaybuf_16_core_clk`` (65 ps at FF). The hold stage had left it at
+10.2 ps on global-route parasitics; detailed routing took 25 ps of that.

The output hold in the shift mode comes from the control clock: in that mode the AXI outputs count from the core
clock's mean (442.9 ps at FF), and ``u_csr.arready_q`` is clocked at 376.3 ps, behind the control gate's delay
chain of 17 BUFx4 cells that ``clock_trunk.tcl`` balanced at the slow corner, where such a cell takes about 37 ps
against 15.5 ps at FF.

Flow sessions against sign-off
------------------------------

A session of the flow's own kind (``read_db`` of the routed database, ``read_spef`` of the flow's extraction, the
flow's constraints, slow corner) read -51.0 ps of setup at ``u_req_xbar/g_column[7].payload_q[113]``, where
sign-off read +55.9 ps on the same build. The same session with the SPEF's names taken flat read +56.1 ps; its data
path agreed with the first to a picosecond, and its launch clock was 114 ps earlier. Sign-off reads the layout flat: it writes the DEF of the flat nets, reads it into a database of its own,
takes the clock tree's escaped slashes out of the names, gives the cut layers via resistances (those of the
platform's ``setRC.tcl``, in ohms) and extracts that. The flow's database keeps the modules of the hierarchical
synthesis, and its SPEF names carry the escaped slashes, so a reading by module paths does not meet the names of
the flat nets everywhere; the flow's extraction also has no via resistance, since the technology LEF gives none.
This is the difference of review finding R-3 on the top, and it also stands behind the flow's final report
(-13.98 ps) and behind the Vt swaps of the previous ECO stage, which were chosen on those readings.


ECO stage with new cells
------------------------

The top's ECO stage now adds cells on the routed database (``scripts/eco_route.tcl``, ``scripts/eco_clock.tcl``),
in sessions of 8 threads and a detailed route of 14, from the route stage's ``5_3_fillcell.odb``:

1. ``flatten``, ``extract``: the flat database and its parasitics as above (2,040 names with escaped slashes
   renamed, 8 via resistances set). The first repair session on them read hold -14.63 ps at FF, where sign-off
   read -14.635 ps, and the slews of sign-off to the tenth of a picosecond (355.9 ps at ``u_req_xbar/_06379_/B``).
2. ``shift``: the shift mode's constraints, both corners, ``scan_en`` freed so that the clock gates pass the clock,
   and hold repaired only at the ports (93 endpoints, 177 buffers, worst +25.1 ps in the session against a margin
   of 25 ps, which covers the session's mean clock arrival, 15.7 ps earlier than sign-off's).
3. ``func``: the route stage's constraints, both corners, then the clock fixes, slew repair and hold repair:

   - root gates ``ICGx1`` to ``ICGx3``: worst slew at the partition clock pins 121.9 ps to 45.3 ps (slow corner);
   - 19 registers over 68 ps of clock slew at the slow corner moved to the nearest other leaf of their tree (the
     two far sinks of ``clknet_leaf_14_clk_regs`` at 205 ps, 17 of the request crossbar's gated bus trees at 69 to
     97 ps);
   - port registers of the core clock (2,331, as sign-off counts them): ``u_port_out_lcl2/write_ptr_q[1]``, late
     by 64.1 ps behind the leaf-split buffer ``clock_leaf_4``, moved to ``clknet_leaf_1_clk_regs``; 194 registers
     early by more than 40 ps (``u_rsp_xbar/credit_q[6]``, ``[7]`` and ``[11]`` at -87 ps, most of
     ``u_port_out_rmt/head_q`` at about -60 ps) got a clock buffer (BUFx2) of their own. The session then read
     63.6 ps of port register skew (credit registers at -63.6 ps, with their new wires estimated): one buffer did
     not bring the credit registers inside the limit here, and sign-off decides. A delay at the root of the remote
     output queue's gated tree would have served its 170 head registers with one cell; that is for a later build;
   - slew repair at a 5% margin: 109 nets, 2 buffers and resized drivers;
   - hold repair at a 10 ps margin: 1,835 endpoints, 1,465 buffers, worst +10.0 ps in the session (new and changed
     nets estimated from placement).

   Each session removes the wires of the nets whose pins changed or moved (3,174 in this session) and routes them
   globally again, and the detailed router keeps the other wires.
4. ``route``: detailed route at 14 threads, fill, supply connection.

The Vt swaps of ``flow/eco/slew_vt.tcl`` stay the partition's ECO: the top's had been chosen on the hierarchical
reading, and sign-off's setup at SS on the build of top_route_3 had +12.6 ps.

Three first attempts of this stage were stopped and rerun, and their results are not used: the functional session
stopped on ``EST-0104`` (the clock edits lay outside the resizer's incremental parasitics; every net is now
estimated again and the extraction read over the estimates after them); with the flow's own constraint file in
place of the route stage's, the session lacked the clock-tree stage's exceptions between the two clocks and read
-254.6 ps of hold into the control registers; and a shift session with every input in read 1,777 endpoints under
its margin through the reset ports' scan bypass. The functional session with the flow's own constraint file had
gone on to its detailed route, which ran for 12 minutes beside the route of the run that counts before it was
stopped; it wrote nothing that the later stages read.

Detailed route of the ECO
-------------------------

The route session's first pass took 32 minutes at 14 threads and ended with 4,590 violations (the full route of
this build: 29,038 after 43 minutes), the second 30 minutes with 779, at a peak of 25.3 GB. The third pass then
stopped at once::

    [ERROR DRT-1231] Pin u_port_out_lcl0/g_store\[1\].payload_q\[76\]$_DFF_P_/D does not have access point

The pin is on a net that no repair touched: its register abuts cells that the repairs added or moved, whose new
shapes took the access point that the router had kept for it. The stage wrote no database, so the top's
``6_final`` of this landing is still the build of top_route_3 that sign-off judged above, and the misses of
``signoff/pending`` stand for it. Each repair session now also routes again the signal nets of the cells that abut
a new, resized or moved cell (four sites either side in its row), marked for the incremental global route by
taking one sink pin off and on again. In the rerun of the whole stage, the shift session so added 162 nets and
the functional session 2,350 (5,524 nets' wires removed in all there), its repairs otherwise as before. Its detailed route went past the point where the first one stopped, with passes
ending at 3,878, 643, 609, 575 and 573 violations (about 15 to 35 minutes each at 14 threads): after the third
pass it barely converged, and it was still running when this landing was made, so it has no result here. Where
those last 573 violations lie (the session's marker reports ``eco_route_drc.rpt``, placed as
``scripts/route_violations.py`` places the flow's) is the first thing to read before the stage runs again.
