Top clock trunk
===============

``make top-cts`` and ``make top-grt`` at commit fc16252, on the placement of the same commit and the partition
views of the routed partition (build of 4c01b6f). Figures are the flow's own, at the slow corner with estimated
or global-route parasitics.

Cause
-----

The stock tree builder took the partitions' clock pins as sinks behind their root gates. With their insertion
delay it put up to 860 ps of delay buffers ahead of the top's registers and left 513 ps of skew; without it,
370 ps (``top_cts_1.rst``). It also hung the control-clock gate 340 ps later than the core clock's registers.

Fix
---

``cts_pre.tcl`` takes the eight root gates and the control-clock gate off the clock net, so the tree builder
clocks the top's registers alone. ``clock_trunk.tcl`` then adds a driver at the clock port, one repeater at each
column on the spine's centre line, a column buffer and a tap buffer beside each gate, and feeds the control-clock
gate from the port driver. It measures the registers behind each gate against the mean of the top's registers,
the partition's by its pin arrival plus the insertion delay of its slow view (261.3 ps), and adds delay buffers:
seven (33.4 ps each) ahead of the top's tree, since the eastern column is 213 ps late, and chains ahead of the
earlier taps in two rounds::

    clock_trunk.tcl: partition insertion delay 261.3 ps, top registers at 552.9 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[3\].u_root_gate.u_icg       -213.3 ps early
    clock_trunk.tcl: u_clk_rst.u_ctrl_gate.u_icg                    341.6 ps early
    clock_trunk.tcl: 7 delay buffers ahead of the tree, 33.4 ps each, top registers at 786.4 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[3\].u_root_gate.u_icg      registers behind at   801.4 ps, top registers at   797.3 ps
    clock_trunk.tcl: u_clk_rst.g_bank\[2\].u_root_gate.u_icg      registers behind at   782.2 ps, top registers at   797.3 ps
    clock_trunk.tcl: u_clk_rst.u_ctrl_gate.u_icg                  registers behind at   791.5 ps, top registers at   797.3 ps

The flow's session holds both corners, and there the control clock's early latency up to its gate is taken from
the fast corner, so that hold from it and setup into it read up to 360 ps pessimistic at the slow corner (the
previous run spent most of its 8,785 hold buffers there). The flow leaves those two checks to sign-off.

Result
------

==================================  ==================  ==================
Top, slow corner (flow)             Stock tree          Trunk
==================================  ==================  ==================
Partition registers to top mean     up to 513 ps        -15.4 to +4.1 ps
Top registers, min / mean / max     n/a                 728 / 798 / 909 ps
Port-path registers from the mean   n/a                 68.4 ps
Setup after the tree's repair       711, WNS -221.7     8, WNS -109.6
Hold buffers after the tree         8,785 (stopped)     4,451 (met at 10 ps)
Setup after global route's repair   541, WNS -147.7     7, WNS -79.3, TNS -507.5
Hold after global route's repair    stopped             3 endpoints, -35.3 ps
Global route overflow               0                   0 (16.2% of tracks)
Design area                         n/a                 130,809 um2, 65%
==================================  ==================  ==================

The remaining setup misses are clock-gate enables from the remote port (``rmt_rsp_ready`` to the head and store
gates of ``u_port_out_rmt``). A gate's clock pin is about 200 ps ahead of the registers behind it, while the port
budget counts from the registers' mean, and the enable net reaches the gate with 372 ps of slew.

The stock tree itself spreads the top's registers over 180 ps (728 to 909 ps), and the registers on port paths
lie up to 68.4 ps from the mean, over the 62.5 ps that sign-off allows. Both are open.

Hold repair after global routing stalled: from about 370 buffers on, each pass added one buffer and left two
scan-path endpoints (``u_rsp_xbar/note_port_q[8]`` SI) 35 ps short. The run was stopped, and the repair is now
bounded to 1% of the instances (``grt_repair.tcl``).

Detailed route
--------------

``make top-route`` started from this global route with eight threads. Pin access took 10 minutes, and the first
pass of the router had covered half of the die after 32 minutes with 13,220 violations open, the densest part
(the west half of the spine, where the placer put the top's logic) taking 14 minutes for a tenth of the work.
The run was stopped there so that the session could land. At this pace a full detailed route of the top takes
about two and a half hours at eight threads, and it starts from the saved global route.

The picture of the placement (``knoll_smem_placed.png``, from ``make top-congestion`` at this commit) shows the
cause: timing-driven placement packs the top's logic into the west half of the spine, next to the ports, and
leaves the east half nearly empty. Global route sees no overflow there (M2 38% and M4 33% of the tracks over
the die), but the detailed router spends most of its time in that half.
