Top to detailed route, first pass
=================================

``make top-route`` took ``knoll_smem`` from the RTL of commit 5eac391 (RTL freeze) with the flow of commits
2d537f3 and 3fff689 through synthesis, floorplan, placement with scan, the clock tree with its trunk, global and
detailed routing, on an empty build folder, against the views of the partition's clock-tree stage
(``BANK_VIEWS = cts``, ``runs/bank_route_2.rst``). Synthesis, floorplan and placement ran at 8 threads beside
the partition's global and detailed routes, the clock tree and global route at 3 threads, detailed routing at
the pinned 12. Figures are the flow's own, at the slow corner for setup and the fast one for hold.

=========================  ==========
Stage                      Time
=========================  ==========
Synthesis                  5 min
Floorplan, grid            3 min
Global placement           8 min
Resizing, legalization     7 min
Repair after placement     3 min
Clock tree, trunk, repair  12 min
Global route and repair    31 min
Detailed route (12 thr.)   186 min
=========================  ==========

Placement
---------

The placement density target is now 0.40 (was the platform's 0.60). The placer still keeps the top's logic in the
west 300 um of the spine, next to the ports, but spreads it: over 25 um squares of the spine, standard-cell area
is at most 38% of the square, where the previous placement showed clusters at the target of 0.60
(``knoll_smem_placed.png``). Placement met setup with ideal clocks and estimated wires; HPWL 1.31 m.

Clock tree
----------

``clock_trunk.tcl`` measured the partitions against the top's registers with the clock-tree view's insertion
delay (267.6 ps slow), and put nine delay buffers (34.3 ps each) ahead of the top's tree::

    clock_trunk.tcl: u_clk_rst.g_bank\[0\].u_root_gate.u_icg      registers behind at   858.3 ps, top registers at   841.4 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[1\].u_root_gate.u_icg      registers behind at   851.0 ps, top registers at   841.4 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[2\].u_root_gate.u_icg      registers behind at   844.9 ps, top registers at   841.4 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[3\].u_root_gate.u_icg      registers behind at   829.8 ps, top registers at   841.4 ps
    clock_trunk.tcl: u_clk_rst.u_ctrl_gate.u_icg                  registers behind at   826.0 ps, top registers at   841.4 ps

(banks 4 to 7 within 1.2 ps of banks 0 to 3). The routed partition's view differs from the clock-tree view by
0.3 ps (slow) and 2.6 ps (fast) in insertion delay. The tree's repair left setup at -31.4 ps on two endpoints
(``u_port_out_rmt/u_head_gate.u_icg/ENA``) and placed 5,797 hold buffers.

Global route
------------

No overflow (M2 36.0%, M3 14.9%, M4 34.6%, M5 7.2%, M6 12.8%, M7 0.2% of the tracks). Repair left setup at
-57.5 ps on seven endpoints, all clock-gate enables of ``u_port_out_rmt`` from ``rmt_rsp_ready``, and hold at
-26.2 ps (``u_psn_trk/grp_q[2]``, from partition 0's ``evt_psn_grp``) after hold repair reached its bound of 1%
of the instances (567 buffers). The enable path, read on the global-route database with estimated wires::

    rmt_rsp_ready (in)                  external delay 680 ps after the registers' mean clock (842 ps)
    input828 BUFx6f                      28.1 ps
    u_port_out_rmt/_5593_ AO21x2         22.6 ps
    u_port_out_rmt/_5618_ OA21x2         60.1 ps, 23.7 fF, 48 ps of wire to the gate, 192 ps slew at ENA
    u_head_gate ICGx1 ENA setup          98.4 ps, its clock pin at 627.6 ps (214 ps ahead of the mean)

The gate sits with the 168 registers that it clocks, away from the logic of its enable, and its clock pin leads
them by the depth of their subtree, which the port budget, counted from the registers' mean, does not see.

Detailed route
--------------

The detailed route reached no violation in its eighth pass (27,722; 6,301; 5,376; 347; 41; 19; 19; 0) after
3 hours 6 minutes at 12 threads and 28.7 GB, sharing the machine with the partition's detailed route for its
first 30 minutes and with the partition's sign-off runs (4 jobs) for most of the rest. Wire length 1,454,592 um, 669,301
vias. The first two passes took about 55 and 65 minutes; from the third on, the open violations fell quickly.

ECO and final stage
-------------------

The ECO stage (``flow/eco/slew_vt.tcl``, commit 7c25fe9 with ports skipped) extracted the routed top and found
the spine's long nets far over the slew limit: it swapped the drivers of 805 nets over 95% of 320 ps to SLVT,
and with that limit on every pin 701 pins remain over it, up to 1,980 ps at ``u_bank3/scan_mode`` and 1,638 ps
at ``u_bank7/req_data[40]``. Neither the top's constraints nor the partition's timing view give the partition pins
a slew limit, so the flow's repair never buffered these nets; seven drivers had no faster twin
(partitions' scan outputs and cells already SLVT), and eleven of the pins are the top's ports. The flow's final report, with its own extraction and
the flow constraints, gives -78.8 ps (TNS -156.7 ps); its drop analysis (top cells only, partitions as
macros without power, its default source) 4.21% VDD and 3.92% VSS, not sign-off's.

``make abstract-match`` on the final DEF: pins and size of the two abstracts equal, and no shape of the top's
own lies in the strip that the routed abstract adds, in any of the eight copies. ``make abstract-match-bad``
(flow abstract spoiled to free the band of the M3 pins) was rejected with 1,816 top shapes on M3.

``make size-figures``: the top has 51,091 cells besides fill and taps (the partition 25,888); over all levels
258,195 cells, 50,073 of them SLVT (19.4%).

The routed netlist has nets named as instances (``clock_column_14`` and the other trunk buffers, whose output
nets ``clock_trunk.tcl`` named after them). Yosys and Verilator refuse it, so sign-off's rtl, structure,
crossings, equiv, power and ir checks stopped with an error and ``make scan-sim-top`` could not build.
``clock_trunk.tcl`` now names those nets ``*_net``; this build predates that.

Sign-off, partial
-----------------

``signoff run signoff/knoll_smem.toml -j 12 --record --only`` with every check but drc, gatesim and the
function checks, on this build with the routed partition's views; verdict SIGNOFF FAIL, 11 checks pass, 12 figures
recorded in ``runs/signoff.csv``::

    PASS  lock, size, placement, grid, corners, lvs, exceptions, constrained, sdc, routing, levels
    ERROR rtl, structure, crossings, equiv, power, ir     Yosys refuses the netlist: net and instance clock_column_14
    FAIL  parasitics   80 of 52,956 loaded nets without parasitics, the trunk's clock_delay_* nets
    FAIL  electrical   14 pins over 0.32 ns at SS, worst _4505_/A 0.490 ns, scan_mode 0.481 ns
    FAIL  slack        setup func SS -561 ps (41 endpoints, core clock into the control clock, u_err_collect to
                       u_csr), TT -23 ps; hold func -85 ps SS to -77 ps FF (u_bank2/evt_err_src into
                       u_err_collect), shift -115 ps from rst_n into the core reset synchronizer
    FAIL  macros       lef/smem_bank: the abstract that the layout was made with differs from the routed one on
                       11 layers (the 1.1 um strip)
    FAIL  clocks       clock slew at TT 249 ps (limit 60) at u_req_xbar/g_bus[3].bank_q[2]/CLK, 32 pins over

The setup miss lies on the path that ``cts_post.tcl`` takes out of the flow's timing (setup from the core clock
into the control clock, whose two-corner latency the flow reads too pessimistically), so the flow never saw it.
A separate run of design, bench, coverage and mutants on the top passed (lines 98.0%, branches 96.6%, mutants
30 of 30 and 20 of 20 in control logic).

Clock report, routed
--------------------

``make clocks`` (``scripts/clock_report.tcl`` on the final database with the flow's SPEF, slow corner, the
partition's own mean insertion of 284.5 ps from its routed report added at each partition pin)::

    registers                   10113  min   726.8  mean   788.2  max   855.3 ps
    registers on port paths      2417  min   730.3  mean   784.6  max   815.6 ps
    port register skew            57.9 ps from the mean
    u_bank0                      552.3 ps at the pin,   836.8 ps at its registers
    u_bank1                      473.4 ps at the pin,   757.9 ps at its registers
    u_bank2                      397.2 ps at the pin,   681.7 ps at its registers
    u_bank3                      318.5 ps at the pin,   603.0 ps at its registers
    (u_bank4 to u_bank7 within 2 ps of u_bank0 to u_bank3)

At the fast corner (partition mean 173.2 ps): top registers 441.5 to 554.4 ps (mean 479.3), port registers up to
46.0 ps from the mean, partition registers 369.0 ps (east) to 479.4 ps (west).

At the clock tree stage the trunk had the partitions' registers within -12 to +17 ps of the top's mean; routed,
the columns step by about 78 ps from west to east, the east column 234 ps ahead of the west. The trunk's delay
chains were sized on estimated wires; the routed trunk to the east is much faster than that estimate.
