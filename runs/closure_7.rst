Repairs before detailed routing: the hold stage takes the clock fixes, and the ECO only swaps cells
====================================================================================================

This record continues ``closure_6.rst``, whose run (top_eco_2) showed that an ECO which adds cells after routing
must route every net again, and that this route undid the hold and slew repairs that rested on the old wires.
The flow now makes every repair that needs new cells before detailed routing, and the ECO after it swaps cells for
twins of another threshold voltage, which share footprint and pins, so that the routing stands (commit 6289fb9).

Changes
-------

- Root gates. The eight partition root gates are sized to ICGx3 at placement (``flow/knoll_smem/root_gates.tcl``),
  the size that the ECO of top_eco_2 chose on extracted wires (slew under 55 ps at the slow corner) and with which
  that build's sign-off read clock slew over the limit on one pin only. The trunk is then balanced with the gates
  that clock the partitions.
- Hold stage (``scripts/hold_repair.tcl``), sessions in this order:

  ============  =========  ===========================================================================
  Session       Corners    What it does
  ============  =========  ===========================================================================
  ``clock``     slow       the clock fixes that were the ECO's (``scripts/clock_fixes.tcl``): root gates
                           one size up while their slew is over 55 ps; registers whose clock slew is
                           over 68 ps move to the nearest other leaf of their tree; port registers late
                           by more than 40 ps behind a leaf split move to the nearest leaf, those early by
                           more than 40 ps get a clock buffer of their own
  ``both``      both       slew and capacitance repair at 40% and 30% margins, then hold at 10 ps
  ``fast``      fast       hold from and into the control clock, 10 ps
  ``slow``      slow       the same at the slow corner, 10 ps
  ``shift``     both       the shift mode's constraints: hold at the AXI ports only, 25 ps
  ``report``    slow       report only
  ============  =========  ===========================================================================

- ECO (``scripts/eco_top.tcl``): the ``flatten`` and ``extract`` sessions as before (the layout as sign-off reads
  it, flat and with via resistances); a ``swaps`` session that chooses, on that reading with the route stage's
  constraints, SLVT twins for the drivers of pins within 5% of the slew limit, SLVT twins for the LVT and RVT cells
  of paths under 10 ps of setup slack (unless a cell's hold slack is under 20 ps), and the next slower twin (SLVT to
  LVT, LVT to RVT) for the SLVT and LVT cells of the data paths under 3 ps of hold slack (unless a cell's setup
  slack is under 30 ps), up to three rounds each; and an ``apply`` session that makes those swaps on the routed
  database, which keeps its names. The former route step, its end check and the incremental-route machinery are
  gone with it.

Rebuild of the partition
------------------------

This machine started without the build folder, so both levels were built again from the committed files. The
partition's rebuild is the build of bank_route_4 again: its detailed route ended with 206,779 um of wire, as
recorded, after 39 minutes at 12 threads (91 minutes on the machine of bank_route_4).

Trials
------

Swap session on the routed partition (flattened and extracted as for the top, outside ``make``): it read setup
+12.41 ps and hold +3.03 ps, sign-off's +12.4 and +3.0 ps on bank_route_4, and chose one swap for slew (a pin at
304.1 ps, within 5% of 320). A copy with the targets raised to 30 ps of setup and 15 ps of hold, to exercise the
rounds, found 1,083 hold endpoints under 15 ps and left 132 after its first round and 42 after its second, with
1,452 swaps; nothing of that copy was applied.

Hold stage on a trial top (built from synthesis against the partition's clock-tree views at 3 threads, in a build
folder of its own; its figures are not the design's):

- ``clock``: the root gates read 56.9 ps of slew as ICGx3 on global-route parasitics and went to ICGx4 (45.6 ps).
  Port register skew went from 99.0 ps (``u_port_out_lcl0/write_ptr_q[1]`` and ``[2]`` behind leaf split
  ``clock_leaf_9``) to 56.9 ps: the two moved to ``clknet_leaf_17_clk_regs``, and 319 registers early by 40 to
  53 ps, most of them ``u_port_in_rmt`` payload registers, got a clock buffer each. The worst register clock slew
  after it was 52.4 ps at the slow corner. Registers late by 40 to 60 ps on leaves without a split
  (``u_port_in_lcl0`` to ``lcl2`` control registers at +55.7 to +56.9 ps) are left.
- ``both``: slew repair at the 40% margin found 1,396 pins and put 1,633 buffers on 1,376 nets. Hold margins of
  35 ps and 15 ps left 16,557 and 6,837 endpoints to repair, at about 25 endpoints a minute, which at 15 ps would
  have taken over four hours; the margin stays at 10 ps, as on the build of top_route_3, and the ECO's hold swaps
  are to take what routing takes.
- ``fast`` (92 endpoints, -85.9 to +9.0 ps), ``slow`` (2 endpoints, -40.7 to +22.8 ps) and ``shift`` (72
  endpoints, -23.0 to +24.2 ps) ran clean on the clock session's database.
- Clock leaf splits. A query of the real build's clock session database (below) found the split buffers of
  ``clock_leaves.tcl`` 55 to 147 um from their leaf's driver, on leaf nets that the global router lays on the signal
  layers: ``clknet_4_2_0_u_req_xbar/g_bus[0].u_gate.gclk`` ran from its driver at (134, 168) um down to y = 90 um
  and back on M2 and M3 to ``clock_leaf_30`` at (212, 155) um, with 442.1 ps of slew at that buffer's input and
  146.9 ps of wire delay to the registers behind it (global-route parasitics, slow corner), and 15 more split inputs
  were over 68 ps. A feed buffer beside the leaf's driver for every split more than 50 um away makes that wire a net
  between buffers, which the router lays on M6 and M7 with the tree above the leaves. On the trial top, feeds
  chosen by slew alone took the worst split input from 338.8 to 76.0 ps but raised another split of a fed leaf to
  89.7 ps; chosen by distance as well (31 feeds), the worst split input was 74.4 ps. The port register fix then
  had to follow a late register through its split's feed to the leaf (without that, port register skew was
  91.8 ps); with it, 53.5 ps. This fix was made after the build below had passed its clock session, and that
  build does not have it.

Build top_route_4
-----------------

The top's rebuild from synthesis against the routed partition's views, with the scripts of commit 6289fb9 and the
setup session of commit 9ede761 (8 threads up to the hold stage, 14 for detailed routing).

Clock tree stage (slow corner, estimated wires): the partitions' registers at 743.4 to 745.8 ps against the top's
registers at 745.7 ps (772.8 ps on top_route_3, with ICGx1 root gates); the control clock's registers at 719.9 ps.
Global route: 0 overflow, 16.93% of the tracks; the flow's hold repair after it stopped at its bound of 1%.

Hold stage (global-route parasitics):

==========  =========================  ==========================  ==========================================
Session     Hold before, after         Setup before, after         Repairs
==========  =========================  ==========================  ==========================================
clock       -34.17 ps                  -0.08, +0.25 ps             root gates kept as ICGx3 (46.9 ps); 15
                                                                   registers to another leaf (up to 108.3 ps
                                                                   of clock slew), 1 port register off a
                                                                   split, 182 clock buffers; port register
                                                                   skew 67.1 to 49.3 ps
both        -95.97, -20.79 ps          +0.25, -60.33 ps            slew: 1,463 pins, 1,690 buffers on 1,446
                                                                   nets; hold: 4,179 endpoints under 10 ps
fast        -81.35, +8.63 ps           n/a                         115 endpoints
slow        +11.67, +11.67 ps          -60.33 ps                   none
shift       -30.60, +25.28 ps          n/a                         45 endpoints at the ports
setup       -20.78, -20.78 ps          -60.33, -0.44 ps            31 cells resized, 2 buffers removed, 1 added
==========  =========================  ==========================  ==========================================

The hold left at -20.8 ps is ``u_req_xbar/g_bus[0].bank_q[0]``, whose capture clock comes through
``clock_leaf_30`` (above); the hold repair spent about 1,500 of its 4,700 iterations on endpoints that it could not
better. The both session took about 50 minutes, at about 40 endpoints a minute.

The setup loss of the both session is the slew repair's: ``load_slew34172`` and the buffers after it on
``u_port_in_lcl2.read_ptr_q`` to ``u_req_xbar/g_bus[0].u_gate.u_icg/ENA``. The first detailed route was stopped
after three minutes, the setup session added (commit 9ede761) and run on the shift session's database with the
stage's command, and the stage's inputs recorded; detailed routing then started again.

The report session (slow corner) still lists 35 pins over the slew limit, most of them output ports of the local
response buses (``lcl1_rsp_data[34]`` at 618.9 ps) and ``_5331_/A`` at 700.6 ps, on global-route parasitics.

Detailed route (14 threads, nothing beside it): clean after nine passes (37,029; 9,630; 7,922; 800; 88; 25; 12;
12; 0 violations) in 1 h 16 min at a peak of 28.2 GB (top_route_3: 29,038 after the first pass, eight passes,
2 h 49 min on the machine of that build).

ECO (``scripts/eco_top.tcl`` on the flattened, extracted layout): before the swaps setup -33.6 ps and hold
-19.1 ps on that reading; 2 drivers swapped for slew, 320 cells to SLVT for setup (60 endpoints under 10 ps, none
after one round) and 450 cells one step slower for hold (657 endpoints under 3 ps, then 367 and 366: no LVT or
SLVT cell was left on their data paths that setup allowed); hold after -11.6 ps. The session's
``report_worst_slack -max`` then printed -1,662.4 ps while its path reports of every group showed no failing setup
path (core clock +15.7 ps); that figure was not traced, and the flow's final report on the applied database read
setup +15.70 ps. 771 swaps were applied to the routed database. The session's slew loop reads cell pins only and
so does not see the output ports, which it listed at up to 586.6 ps (``lcl1_rsp_data[34]``, whose port buffer
stands 158 um from its port); sign-off did not count those ports over the limit.

Sign-off of top_route_4
-----------------------

``signoff run signoff/knoll_smem.toml -j 12 --record``, started on the final database, with the pending rows of
commit f111496 (the run flagged four of them as having nothing under them: setup, output hold, port skew and clock
slew):

- PASS: lock, size, placement, structure, crossings, design, equiv, rtl, bench, coverage, grid, parasitics,
  corners, macros, gatesim (24 of 24), power, mutants, lvs, exceptions, constrained, sdc, ir (VDD 1.44%, VSS
  1.53%, limit 2.1%), routing.
- ``clocks``: every figure met; it failed only on the pending rows for port skew and clock slew, which had
  nothing under them (``make clocks``, own report at SS: port registers 60.3 ps from their mean, worst
  ``u_port_in_lcl0.ready_q``).
- ``slack``: setup met in both modes at every corner (worst +1.1 ps at SS); output hold met; hold at FF -10.8 ps
  (``u_rsp_xbar/g_west[3].payload_q[65]`` to ``u_port_out_rmt/g_store[2].payload_q[65]``), 157 of 22,261
  endpoints, 0.65 ns in all, in both modes (top_eco_2: -55.4 ps on 2,688; top_route_3: -14.6 ps on 640).
- ``electrical``: one pin over the slew limit, ``_5331_/A`` at 0.382 ns at SS, 0.347 at TT, 0.331 at FF, in both
  modes (top_eco_2: 439 pins; top_route_3: 27). Its net ``_2937_`` runs 182 um from ``_5330_`` (OA211x2, SLVT)
  at x = 311.8 um to ``_5331_`` at x = 129.5 um without a repeater; why neither repair buffered it was not traced.
- ``drc``: PASS (2,280 s, the longest check). The run ended ``SIGNOFF FAIL knoll_smem (not signed off): 26 passed;
  failed: slack, clocks; open: electrical``. Recorded figures: setup +1.1 ps (the flow's final report read +15.7 ps
  on the same database), hold -10.8 ps, power 297.9 mW (estimate: SRAM powers of the specification), wire
  1,496,390 um; ``core_area_um2`` reads 200,153 um2 now that sign-off reads the routed database with its modules
  (71,650 um2 from the flat DEF's database of top_eco_2).

Own checks on the same build: ``make clocks`` (above; at SS the partitions' registers at 718.7 to 789.8 ps against
the top's mean of 751.6 ps, banks 0, 1, 4 and 5 about 55 ps after banks 2, 3, 6 and 7, as on earlier builds);
``make scan-sim-top`` PASS (497 of 5,411 flops differ in the capture test); ``make size-figures`` 16.8% SLVT
(45,417 of 270,704 cells); ``make abstract-match`` and ``abstract-match-bad`` pass; ``make flat-timing`` FAIL:
slow corner met in both modes (setup into +33.5 ps, out +85.8 ps, hold into +90.1 ps, out +22.3 ps), fast corner
hold into -0.5 ps (``u_bank5/u_pipe/inject_enable``, ``u_bank4/u_pipe/inject_mask[27]``) and out -16.4 ps on
4 endpoints (``u_err_collect.valid_q[7]`` worst, ``u_clk_rst.bank_clk_en_q[3]`` at -7.5 ps). The partition's
clock report, shift simulation and spoiled-netlist check passed on its rebuild.

Next
----

- Hold at FF: the 157 endpoints (and the flat check's six) need delay that the ECO's swaps cannot give; the hold
  stage's functional margin of 10 ps left them at about -11 ps after routing. A larger margin for the paths into
  ``u_port_out_*`` only, or hold buffers whose nets alone are routed after the flow's route, are the candidates.
- The one slew pin: trace why ``_2937_`` was not buffered (a case-analysis constant of the flow's constraints is
  the first suspect) and buffer it in the hold stage.
- The leaf-split feeds committed after this build need a build and a sign-off of their own.

With ``signoff/pending`` brought to this build (the four rows with nothing under them removed, the hold and slew rows
given this build's figures), ``signoff run --only slack,electrical,clocks`` on the same database gave ``clocks``
PASS (13 of 13) and ``slack`` and ``electrical`` open under their rows; a run with ``--only`` is no sign-off.
