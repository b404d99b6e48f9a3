Top rebuilt with a balanced clock trunk
=======================================

``make top-final`` took ``knoll_smem`` from the RTL of the freeze (commit 5eac391) with the flow of commit c8d4a66
from synthesis on, against the routed partition's views (``BANK_VIEWS = final``, the build of
``runs/bank_route_2.rst``). Synthesis, floorplan and placement ran at 8 threads, detailed routing at 14. Figures
are the flow's own (slow corner for setup, fast for hold) unless marked otherwise. The picture
``knoll_smem_routed.png`` is the flow's final routing image, reduced by ``make top-picture``.

Why the flow changed
--------------------

The routed top of ``top_route_1`` was read again in OpenROAD with the flow's own extraction (``6_final.spef``):
the clock trunk's nets carried no wire at all (``report_net clock_trunk_14``: wire capacitance 0). The trunk had
named each buffer's output net after the buffer, so the SPEF's names for those nets were also instance names, and
the timer annotated nothing on them (sign-off's ``parasitics`` check had failed on 80 such nets). With the 88
such nets renamed ``*_net`` in both the database and the SPEF, the same session annotated them (wire capacitance
of ``clock_trunk_14_net`` 21.6 fF) and read at the slow corner::

                          estimated wires   extracted, names fixed   extracted, names as built
    u_bank0/clk               572.2 ps            556.6 ps                 533.9 ps
    u_bank1/clk               565.0 ps            584.0 ps                     -
    u_bank2/clk               559.0 ps            558.8 ps                     -
    u_bank3/clk               543.9 ps            511.0 ps                 300.2 ps
    top registers (mean)      841.4 ps            826.7 ps                     -

So the routed trunk of ``top_route_1`` held its balance within -33 to +19 ps of the estimate; the "east column
234 ps early" of its clock report and sign-off's hold misses into the error collector (-85 ps) came from the
unannotated wires. ``clock_trunk.tcl`` names the nets ``*_net`` since commit f24cf44.

The other changes of commit c8d4a66, each against a miss of ``top_route_1``:

- Balanced trunk: a run of BUFx24 repeaters from the clock port to the centre of the four partition columns, then
  two equal runs to the centres of the column pairs and on to each column, repeaters at most 100 um apart (91 um
  here). Every partition pin lies behind the same wire and the same seven repeaters, so any error of the wire
  estimate is common to all eight; the chain of ``top_route_1`` had one repeater a column (182 um) and an
  estimated slew of 150 ps at each repeater's input.
- Leaf repeaters (``clock_leaves.tcl``): leaf nets of the tree builder that reach a register more than 50 um from
  the driver give the registers beyond 30 um a buffer at their centre. Sign-off had read a clock slew of 249 ps at
  TT (limit 60) on 32 pins of such nets.
- ``set_max_transition 320`` on every pin in the flow constraints, so that repair also limits slew at the
  partition pins (up to 2 ns on the spine's nets before).
- The resets' hold into their synchronizers, waived in the functional constraints and timed by the shift mode
  (-115 ps at sign-off), is repaired by the flow (``unset_path_exceptions -hold``).
- Hold from the core clock into the control clock is left to sign-off: with both corners loaded the flow reads the
  control clock's latency up to its gate at the slow corner's value at the fast one, and had put 30 hold buffers
  into paths from ``u_err_collect`` to ``u_csr`` that sign-off then read 561 ps short of setup.
- The partition's views for the top's flow are the routed ones (``BANK_VIEWS = final``), so that the abstract and
  clock latency are those of sign-off (the clock-tree stage's abstract left a 1.1 um strip free).

Clock tree
----------

``clock_leaves.tcl`` split 19 leaf nets and put 50 registers behind new buffers. ``clock_trunk.tcl`` (slow corner,
estimated wires, the routed view's insertion delay of 267.3 ps)::

    before the delay buffers: top registers at 523.4 ps, partition registers 262.8 to 267.8 ps early
    9 delay buffers ahead of the top's tree (33.6 ps each), then
    partition registers at 821.7 (u_bank3, u_bank7) to 826.5 ps (u_bank0), top registers at 837.1 ps,
    control-clock registers at 827.7 ps

The eight partitions lie within 5 ps of each other (the old chain: within 29 ps, by delay chains of 1 to 10
buffers). The tree's repair placed 5,861 hold buffers and left setup at -30.1 ps on the clock-gate enable of
``u_port_out_rmt/u_head_gate`` (as in ``top_route_1``).

Global route
------------

No overflow (16.11% of the tracks), wire length 1,558,255 um. Repair left setup at -47.7 ps on seven endpoints,
the clock-gate enables of ``u_port_out_rmt`` from ``rmt_rsp_ready`` again. Hold repair on global-route
parasitics found 2,800 endpoints short (worst -66.4 ps, total -26.3 ns) and stopped at its bound of 1% of the
cells (578 buffers) at -20.9 ps, total -19.5 ns. A separate session on the same database read hold at the fast
corner with placement estimates at +9.5 ps (no endpoint short) and with global-route parasitics at -30.1 ps
(total -10.6 ns); under global-route parasitics the top's registers move later (mean 877.8 against 837.1 ps, both
corners' maximum) and the partition pins later and less even (592.6 to 633.5 ps against 554.3 to 559.2 ps). The
worst path there runs into a register behind the new leaf buffer ``clock_leaf_1``, which that estimate gives 88 ps
of delay and 38 ps of wire at the fast corner: the leaf split places one buffer for all far registers of a net,
also when they lie on both sides of the driver. Which estimate is nearer the routed wires is for sign-off's
extraction to tell.

Detailed route
--------------

The first detailed route (12 threads) ended its first pass with 28,607 violations (``top_route_1``: 27,722) and
was killed by the kernel's out-of-memory handler 70 minutes in (25.8 GB), when a test of a hold ECO ran beside it
(below). It was restarted from the global-route database at 14 threads with nothing beside it (commit 6f1a7fb):
the same 28,607 after the first pass, then 6,119; 5,417; 386; 46; 19; 19; 5; 3; 3; 3; 1; 1; 1; 1; 0, in 2 h 32 min
and 43.1 GB at its peak (41 GB in the stubborn-tile passes). Wire length 1,468,121 um, 681,586 vias.

ECO and final stage
-------------------

``slew_vt.tcl`` extracted the routed top and swapped 33 drivers to SLVT (``top_route_1``: 805), so the slew limit
at every pin did its work in the flow's repair. Still over 95% of 320 ps after the swaps (``eco.log``): the
partition pins ``scan_mode`` (558 to 1,312 ps) and the port ``scan_mode`` (458 ps), with ``_4505_/A`` on the same
net, 24 pins in ``u_rsp_xbar`` (352 to 439 ps) and some of the ``lcl0_rsp`` output ports (up to 376 ps).
``scan_mode`` is held at 0 by case analysis in the functional constraints that the flow works from, and the flow's
repair leaves such nets alone, as it does the port buffers of inputs under case analysis; the flow constraints
should free it as they free ``scan_en``.

The flow's final report (its own extraction, both corners in one session, flow constraints): setup -4.23 ps at
the slow corner on 2 endpoints (total -8.3 ps); hold -56.9 ps at the fast corner on 1,865 endpoints, the worst from
``u_rsp_xbar/bank_grant_valid[1]`` into the partition pin of ``u_bank1`` (the partition's hold requirement there
99.6 ps). Its drop analysis (top cells only, its default source) 4.21%, not sign-off's.

Clock report, routed
--------------------

``make clocks`` (``scripts/clock_report.tcl`` on the final database with the flow's SPEF, now annotated on every
trunk net; slow corner, the partition's mean register insertion from its own routed report added at each pin)::

    registers                   10113  min   729.8  mean   837.1  max   935.2 ps
    registers on port paths      2418  min   781.0  mean   844.2  max   875.5 ps
    port register skew            56.1 ps from the mean (limit 62.5)
    u_bank0, u_bank1, u_bank4, u_bank5   618.2 to 620.9 ps at the pin, 902.7 to 905.4 ps at the registers
    u_bank2, u_bank3, u_bank6, u_bank7   536.7 to 538.6 ps at the pin, 821.2 to 823.1 ps at the registers

At the fast corner (partition mean 173.2 ps): top registers 451.7 to 620.1 ps (mean 514.9), port registers up to
62.9 ps from the mean, the east half's partitions' registers at 551.7 to 552.8 ps and the west half's at 617.7 to
621.9 ps, 104 ps after the top's mean.

The columns of each half agree within 3 ps, but the west half's branch of the trunk came out 82 ps slower than
the east half's, where the clock tree stage had them within 5 ps and global-route parasitics 41 ps apart. The two
branches have the same length and repeaters in the same places (as placed: ``clock_trunk_0_*`` westward over the
root run's x positions, ``clock_trunk_1_*`` eastward); the west branch runs through the top's dense logic, and
its wires' layers are not fixed. The west partitions' registers are then 66 ps after the top's mean, which is the
side that the flow's hold misses into the partition pins point to.
Hold ECO tried on the routed top of ``top_route_1``
----------------------------------------------------

A script (kept outside the repository) repaired hold on the extracted wires of the old routed top: 388 buffers
took the fast-corner hold from -84.7 ps (520 endpoints, most of them the missing trunk wires above) to +5.0 ps,
with the other cells locked during legalization and only the 851 changed nets unrouted. The detailed router then
started from every net's guide: its first pass had not reached 10% after 19 minutes at 3 threads, and its memory
grew to 23 GB. An incremental route of that cost does not fit the top's ECO stage, so the stage still swaps Vt
only.

DRC of the old top's GDS, partial
---------------------------------

Sign-off's drc check ran on the GDS of ``top_route_1`` with ``--only drc -j 4`` and was stopped after 151 of its
424 windows (about two minutes a window and job). Its raw markers outside the rules that stock blocks break
(M4.W.5, V1.M2.EN.2, M2.A.1, M3.A.1, M3.W.1, GCUT.AUX.1, M2.S.2, M2.S.6) were read in the first 88 windows: all
269 lie on the edge of a window's 0.6 um context, where the window's cut leaves slivers of wires and via pads;
none touches its window, which sign-off's count requires, and re-running the deck on clips with 1.2 um of context
around each of 224 places found none of them. The partition's raw markers show the same. This run gives no
verdict; the top's DRC is for its whole sign-off run.

Own checks on the final databases
---------------------------------

- ``make scan-sim-top``: eight chains of 6,672 to 6,681 flops (the top's own segment of 1,264 or 1,265 flops and
  one segment of 676 or 677 in each partition), every bit checked in all chains, pass; capture with partition 0's
  root gate held low: 686 of the 5,411 flops behind it differ (DR-11). Bench built in 555 s.
- ``make size-figures``: 52,190 top cells besides fill and taps, 259,294 over all levels, 49,211 of them SLVT
  (19.0%, limit 32%).
- ``make abstract-match``: the routed partition's abstract equals the flow's.

Sign-off, whole run
-------------------

``signoff run signoff/knoll_smem.toml -j 11 --record`` on this build, 1 h 30 min, SIGNOFF FAIL with 17 checks
passing; its figures are in ``runs/signoff.csv`` (full-load power 286.4 mW over all levels, an estimate on the
specification's SRAM powers)::

    PASS  lock, size, design, placement, grid, bench, corners, coverage, mutants, lvs, exceptions, constrained, sdc,
          routing, drc (424 of the die's 2,117 windows; 267,072 markers in 17 rules that stock blocks break too)
    FAIL  rtl, equiv, crossings, parasitics, power, macros   only the rows of top_route_1 in signoff/pending,
                                                              which ask to be removed
    FAIL  structure    axi_bresp[0], axi_rresp[0] constant; axi_araddr[1:0], axi_awaddr[1:0] unread
    FAIL  electrical   slew 50 pins over 0.32 ns at SS (_4505_/A 0.461 ns, port scan_mode 0.458 ns);
                       capacitance _7714_/Y 24.4 fF (limit 23.04)
    FAIL  slack        setup func SS -16.7 ps on 3 endpoints (lcl2_rsp_ready to u_rsp_xbar/credit_q[7]);
                       hold func FF -109.7 ps on 1,330 endpoints (u_csr.inj_data_q[15] to u_bank4/cfg_inj_mask[15]),
                       31.6 ns in all; func SS -36.6 ps on 2; shift FF 1,375 endpoints
    FAIL  clocks       clock slew at TT 146 ps (limit 60) at u_clk_rst.bank_clk_en_q[7]/CLK, 19 of 10,113 pins
    FAIL  ir           VDD 4.23% at output1432 (2.6, 112.6 um), VSS 2.45% at (147.0, 162.5 um), limit 2.1%
    FAIL  gatesim      0 of 22: every run stops at the partition's RTL assertion smem_bank_queue.sv:106 from
                       the random starts

Against ``top_route_1``: rtl, equiv, crossings, power and parasitics now run and pass (the netlist has no net named
as an instance), setup from the core clock into the control clock is met (-561 ps before), the abstract check
passes, clock slew falls from 249 to 146 ps at TT, and the ECO stage swapped 33 drivers instead of 805. Hold is
worse: the west partitions are late (clock report above), and hold from the control registers into their
configuration pins is not repaired by the flow.

Flat timing
-----------

``make flat-timing`` read both levels' final netlists in ``sta`` with the parasitics that the sign-off run
extracted (the top's, and each partition copy's by ``-path``), one session per mode and corner::

    flat func slow:  setup into 25.1 out 21.0,   hold into 21.0 out 19.5 ps: PASS
    flat func fast:  setup into 486.8 out 351.1, hold into -121.9 out 23.0 ps: FAIL (882 endpoints)
    flat shift slow: setup into 4974.0 out 8771.0, hold into 21.0 out 19.5 ps: PASS
    flat shift fast: setup into 5769.1 out 9101.1, hold into -121.9 out 23.0 ps: FAIL (882 endpoints)

The worst hold path runs from ``u_csr.inj_chk_q[0]`` (control clock) to ``u_bank4/u_pipe/inject_mask[32]``, a west
partition: the same misses that sign-off's timing at the top reads through the partition's view. ``make
flat-timing-bad`` rejected both spoiled inputs for their reasons (a missing partition SPEF; a partition netlist with
a cut net: 8 load pins without a driver).
