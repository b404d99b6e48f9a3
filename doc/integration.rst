============================
Knoll-SMEM Integration Notes
============================

``knoll_smem`` is delivered as one hard block of 725.44 x 281.88 µm. It
holds the eight ``smem_bank`` partitions in two rows, with the crossbars and
the top's own logic in the spine between them. It has one clock input, two
asynchronous resets, 1,604 signal pins on its west edge and a supply mesh on
M8 and M9 that is fed by bumps above the block. The behaviour at the ports is
specified in the Knoll-SMEM interface, and the structure behind it in the
Knoll-SMEM specification.

Both levels pass sign-off on the build of run top_route_6 (commit 47066aa),
whose layout is that of run top_route_5 with other threshold voltages on 340
cells, and on the partition of run bank_route_4 built again with it. Unless a
row or paragraph names another run, the figures below come from the build of
run top_route_6 and its whole sign-off run; some still come from the build of
run top_route_4 (commit 9ede761), whose layout differs from top_route_6 in the
hold stage's buffers and what followed from them, and say so.
Partition figures come from run bank_route_4, whose sign-off passes, as does
that of its rebuild at commit 6289fb9.


Outline and layers
==================

Coordinates are given in the block's own frame, with the origin at the lower
left corner of the die.

=================  ========================================================================
Item               Value
=================  ========================================================================
Die                725.44 x 281.88 µm (204,486 µm²)
Core               2.16 µm inside the die on every side
North row          ``u_bank0`` to ``u_bank3`` west to east, y 191.16 to 279.72 µm
South row          ``u_bank4`` to ``u_bank7`` west to east, y 2.16 to 90.72 µm
Columns            Partitions of 172.91 x 88.56 µm on a pitch of 182.736 µm from x 2.16 µm
Spine              y 90.72 to 191.16 µm
Signal routing     M2 to M7 in the top, M2 to M5 inside the partitions
Supply             M8 and M9 mesh over the whole die, M7 across the core, M6 over the partitions
=================  ========================================================================

Every routing layer from M1 to M9 carries the block's own shapes, and the
abstract obstructs each of them over the whole outline. No chip wire may
therefore cross the block. The chip connects to it only at the west-edge pins
and through the bumps above the mesh.


Pins
====

All signal pins are on the west edge at x = 0, 0.2 µm deep, on every second
track of M4 and M6 inside the spine height (y 91.72 to 190.16 µm). The groups
follow from north to south, and within a group the pins are in dictionary
order of their names. Every requester and AXI input is captured by a register
near the west edge, and every requester, barrier and AXI output comes from
one.

====================================================  ====  ================
Group                                                 Pins  y (µm)
====================================================  ====  ================
``lcl0_*``                                            363   167.94 to 190.11
``lcl1_*``                                            363   145.66 to 167.93
``lcl2_*``                                            363   123.39 to 145.66
``rmt_*``                                             363   101.12 to 123.38
``bar_psn_flag``                                      32    99.17 to 101.11
``axi_*``                                             98    93.12 to 99.10
``clk``, ``rst_n``, ``ctrl_rst_n``, ``ctrl_phase``    4     92.93 to 93.09
``scan_*``                                            18    91.78 to 92.86
====================================================  ====  ================

The pin positions were read from the abstract of the build of run
top_route_2. The pin script places them again on every build from the same
rules.


Monitor keep-out
================

The process and thermal monitor goes into a 25 x 25 µm keep-out in the east
part of the spine, at x 689.302 to 714.302 µm and y 128.44 to 153.44 µm. The
keep-out is placed halfway between the last partition pin of column 3 (x
680.328 µm) and the core's east edge, where no bus runs, and is centred on
the core's height. The keep-out script places it by these rules on every
build.

The block has no cell, row or tap inside the keep-out and no wire of its own
on M1 to M7 there. This was read on the final DEF of the build of run
top_route_2 and has not been read again on a later build. The M8 and M9
supply straps cross it. The monitor's cells and its own wiring on M1 to M7
may use the whole keep-out, and its supply can be taken from the straps
above. Note that the abstract does not show the keep-out, because it
obstructs every layer over the whole outline. The block reserves no port or
routing channel for the monitor's signals.


Supply
======

Bumps
-----

The block expects its supply from bumps directly above it.

=============  ============================================================================
Item           Value
=============  ============================================================================
Pitch          50 µm in both directions
Array          14 columns by 5 rows centred on the die, the lower left bump at (37.72, 40.94) µm
Nets           VDD where column plus row is even, counted from 0 at the lower left bump,
               VSS elsewhere, 35 bumps each
Pads           16 µm, each over two straps of its own net on M8 and on M9
Voltage        0.70 V typical, 0.63 V at the slow corner
=============  ============================================================================

The drop analysis of sign-off feeds each bump at the four crossings of its
net's M8 and M9 straps under its pad. Its figures count from the bumps, so
drop in the package and the bumps comes on top of them.

Straps
------

=====  ===========  ====================================================================
Layer  Direction    Straps
=====  ===========  ====================================================================
M9     vertical     VDD and VSS in turn every 3.125 µm, 1.6 µm wide and 1.5 µm apart,
                    over the whole die
M8     horizontal   Same as M9
M7     vertical     Across the core, 0.544 µm wide, one of each net every 10.8 µm from
                    2.7 µm east of the core edge (one every 21.6 µm up to the build of
                    run top_route_2). They pick up the rails of the spine through
                    stacks of vias from M2.
M6     horizontal   Over the partitions, one of each net every 10.8 µm, and one VDD and
                    VSS pair across the middle of each partition
M5     vertical     The partition's own straps, which form its supply pins
=====  ===========  ====================================================================

The abstract gives VDD and VSS as the ends of the M8 and M9 straps at the die
edge. The straps themselves are the connection to the package.

IR drop
-------

The limit is 3% per rail at 1.25 times full load, which is 2.4% at full load.
The drops of the two levels add, so sign-off holds the top to 2.1% (14.7 mV at
0.70 V) and the partition to 0.3% (2.1 mV) at full load. The project's own
check (``make ir-125``) holds the sum of both levels at 1.25 times full load
to the 3% itself, by the method of the Knoll-SMEM specification, IR drop.
Every figure rests on the specification's SRAM powers (each SRAM enabled,
13.0 mW a partition) and is an estimate.

==============  =================  ============================================  ================================
Level           Limit              Static drop                                   Run
==============  =================  ============================================  ================================
``smem_bank``   0.3%, full load    VDD 0.213%, VSS 0.189%                        sign-off ``ir``, bank_route_4
``knoll_smem``  2.1%, full load    VDD 1.58%, VSS 1.64%                          sign-off ``ir``, top_route_6
Both levels     3% at 1.25 times   VDD 2.40% (16.81 mV), VSS 2.32% (16.21 mV)    ``make ir-125``, top_route_6 and
                full load                                                        bank_route_4 (closure_9)
``knoll_smem``  2.1%, full load    VDD 4.23%, VSS 2.45%, with one M7 strap of    sign-off ``ir``, top_route_2
                                   each net every 21.6 µm
==============  =================  ============================================  ================================

At 1.25 times full load the top's worst drop is 14.20 mV on VDD and 13.60 mV
on VSS. The partition copy whose supply pins see the most drop (``u_bank3``
on VDD, ``u_bank4`` on VSS) adds 2.61 mV of its own on each rail. The map of
the top's drop at that load is ``runs/knoll_smem_ir_125.png``. The drop is
highest in the west 300 µm of the spine, where the top's logic is packed.


Clocks
======

============  ==============================================================  =======  =====
Clock         Source                                                          Period   Mode
============  ==============================================================  =======  =====
``core_clk``  Port ``clk``                                                    1.25 ns  func
``ctrl_clk``  Output of ``u_clk_rst.u_ctrl_gate``, a clock gate on ``clk``    2.5 ns   func
              enabled by ``ctrl_phase``
``core_clk``  Port ``clk``, scan shift                                        10 ns    shift
============  ==============================================================  =======  =====

Both clocks have an uncertainty of 35 ps for setup and 8 ps for hold, and
every path carries 5% early and late derates (10% on the SRAMs, which have a
typical view only). The rising edges of ``ctrl_clk`` are the core edges that
end a cycle in which ``ctrl_phase`` is high. Paths between the two clocks are
synchronous and are timed as single-cycle paths of 1.25 ns.

The cluster clock controller must drive ``ctrl_phase`` high in each core
cycle that ends with a control-clock edge, so that it alternates in
functional operation. It is timed on ``core_clk`` like a local port (0.50 ns
input delay, 0 minimum). The AXI master must run on the same control clock,
and ``ctrl_phase`` is that clock's phase at the boundary. In shift mode
``scan_en`` holds the control-clock gate open, and the control flops take
every core edge.

Insertion delay
---------------

Port budgets count from the mean clock arrival at the top's registers, so the
registers outside the block must be clocked at that time. The registers on
port paths must lie within 62.5 ps (5% of the period) of the mean at every
corner.

========  =========================  ===============  ===============  ===============
Corner    Top registers              Port registers,  Mean that the    Mean on
          (clock report)             largest offset   budgets count    ``ctrl_clk``
                                     from the mean    from
========  =========================  ===============  ===============  ===============
slow      691.1 to 905.7 ps,         55.9 ps          725.2 ps         669.8 ps
          mean 756.9 ps
typical   not run                    not run          555.4 ps         477.4 ps
fast      388.8 to 591.7 ps,         87.5 ps (see     461.3 ps         368.2 ps
          mean 477.1 ps              below)
========  =========================  ===============  ===============  ===============

The clock report (``make clocks``) takes every register and adds the
partition's own mean insertion at each partition pin, with the flow's
extraction. It covers the slow and fast corners; the figures above are of the
build of run top_route_6, whose clock tree is that of top_route_5. At the fast
corner the report puts the control clock's AXI registers 87.5 ps from the
core clock's port-register mean, where sign-off times them against the control
clock's own mean; sign-off's ``clocks`` check met its port register skew limit
on this build. On the build of run top_route_4 the slow-corner figures were
689.0 to 920.6 ps (mean 751.6 ps) with 60.3 ps of port register skew. The means that the budgets count from are
measured by the constraints themselves on sign-off's extraction, midway
between the early and late arrival (``scripts/views.sh``). On the build of run
top_route_6, ``make views`` measured them at 725.2 ps (slow), 555.4 ps
(typical) and 461.3 ps (fast) for ``core_clk``, and 669.8, 477.4 and 368.2 ps
for ``ctrl_clk``.

The timing models also give the insertion delay at ``clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``. For the rising edge the
top's models of the build of run top_route_6 give 406.8 to 852.3 ps at the
slow corner, 486.0 to 663.0 ps at typical and 401.5 to 558.9 ps at the fast
corner. The typical minimum lies above the slow one. The model sessions of
``make views`` read the rising arrival at the top's own registers from 606.5
to 894.9 ps (slow), 439.0 to 696.1 ps (typical) and 338.8 to 586.8 ps (fast),
and at the partition clock pins from 386.5 to 509.6 ps, 311.7 to 419.1 ps and
271.9 to 370.6 ps, so neither minimum is the least arrival at a clock pin. How the model derives it is not
traced (see Open items); the minima must not be used for balancing, and the
mean arrivals above are the figures to balance against. On the build of run
top_route_2 the fast model gave 417.0 to 422.8 ps, a spread of 6 ps, where the
clock pins of the top's registers and partitions spanned 330.1 to 615.2 ps;
the models of top_route_6 do not show that narrow spread.

At the slow corner the partitions' registers lie at 718.7 to 789.8 ps against
the top's mean of 751.6 ps, and banks 0, 1, 4 and 5 are clocked about 55 ps
after banks 2, 3, 6 and 7. The clock tree stage had put the partitions'
registers at 743.4 to 745.8 ps and the top's at 745.7 ps on estimated wires,
so the difference arises in routing. On the build of run
top_route_2 the west half's partitions were clocked 82 ps after the east
half's. Since commit f88a379 the trunk's nets are routed on M6 and M7 under a
rule of twice the spacing, and the tree above the leaves starts at M6.

The partition's own model gives 211.3 to 273.5 ps at the slow corner, 159.9
to 213.8 ps at typical and 131.2 to 181.4 ps at the fast corner (``make
views`` on the signed-off build of run bank_route_4; its mean clock arrivals
there are 262.9, 196.7 and 160.4 ps, and its registers' clock pins see 200.7
to 287.2 ps, 151.9 to 224.5 ps and 124.7 to 190.5 ps). On the signed-off build of run
bank_route_4 its registers on port paths lie within 21.2 ps (SS) and 16.1 ps
(FF) of its mean of 286.3 and 173.7 ps (``make bank-clocks``), and sign-off's
``clocks`` check reads 23.9 ps.


Resets
======

Both resets are active low and may be asserted and released at any point in
a cycle. Each must be held low for at least three cycles of its own clock
(core cycles for ``rst_n``, control cycles for ``ctrl_rst_n``). Each is
synchronized for assertion and release by two flops on its own clock,
so it takes effect two cycles of that clock after the input changes. No port
accepts a transfer while the logic behind it is in reset.

==============  =======  ============================================  ==========================================
Port            Domain   Alone it                                      After release
==============  =======  ============================================  ==========================================
``rst_n``       core     drops the requests in flight without a        ``<P>_req_ready`` rises within four core
                         response, withdraws the responses presented,  cycles, and a request in its first high
                         restarts the scrub timer and row counters     cycle is served normally
                         and resets the partitions one cycle after
                         the top. The SRAM contents, the control
                         registers and the AXI port are kept.
``ctrl_rst_n``  control  returns the control registers to their reset  The AXI ready outputs rise within four
                         values (scrub interval 128, an injection not  control cycles, and a transfer in their
                         yet applied cancelled) and drops an AXI       first high cycle is served normally
                         transaction without a response. Requests,
                         responses and poison flags go on.
==============  =======  ============================================  ==========================================

The outcomes at each port are given in the Knoll-SMEM interface, Resets. In
func mode an assertion has no hold requirement (see Port budgets for its
bound). In shift mode ``scan_mode`` bypasses the synchronizers, and both
resets drive the registers directly and are timed like every other port.


Port budgets
============

Sign-off checks the top against the budgets below, the specification's. Each
input delay and output delay counts from the mean clock arrival at the top's
registers. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with
10 fF, and every minimum delay is 0.

===================================  ============  ===========  ============
Ports                                Clock         Input delay  Output delay
===================================  ============  ===========  ============
``lcl0_*``, ``lcl1_*``, ``lcl2_*``   ``core_clk``  0.50 ns      0.50 ns
``rmt_*``                            ``core_clk``  0.68 ns      0.68 ns
``bar_psn_flag``                     ``core_clk``               0.56 ns
``ctrl_phase``                       ``core_clk``  0.50 ns
``scan_en``, ``scan_mode``,          ``core_clk``  0.50 ns      0.50 ns
``scan_in``, ``scan_out``
``axi_*``                            ``ctrl_clk``  1.25 ns      1.25 ns
All ports, mode ``shift``            ``core_clk``  3.0 ns       3.0 ns
===================================  ============  ===========  ============

In func mode ``scan_en`` and ``scan_mode`` are held at 0, and the path from
``rst_n`` and ``ctrl_rst_n`` to the first stage of each synchronizer is held
within 1.25 ns without regard to clock latency.


Scan
====

The block is fully scanned with 8 chains. Chain i runs from ``scan_in[i]``
through the partition segments of the same index in ``u_bank0`` to
``u_bank7`` and then through the top's own segment i to ``scan_out[i]``.
Shift runs at 100 MHz (``core_clk`` at 10 ns).

=================  ==============================================================================
Port               Use
=================  ==============================================================================
``scan_en``        Selects shift, and drives the test enable of every clock gate, the
                   control-clock gate and the partition root gates included. It is low in
                   functional operation. In capture the gate enables are live, so they are tested.
``scan_mode``      Static. Bypasses the reset synchronizers and does nothing else. It is low in
                   functional operation and high in shift mode.
``scan_in[7:0]``   Chain inputs
``scan_out[7:0]``  Chain outputs
=================  ==============================================================================

Every scan flop is an ``SDFHx*`` cell, whose only output is inverting, so the
data inverts at every flop of a chain.

=================================  ============================================  ===================================
Item                               Figure                                        Run
=================================  ============================================  ===================================
Shift of every chain, every bit    pass, 8 chains                                ``make scan-sim-top``, top_route_6
Capture with partition 0's root    497 of the 5,411 flops behind it differ       ``make scan-sim-top``, top_route_6
gate held low
Chain length                       6,672 to 6,681 flops                          ``make scan-sim-top``, top_route_6
Top segment                        1,264 or 1,265 flops                          ``make scan-sim-top``, top_route_6
Partition segment                  676 or 677 flops in each of the eight         ``make scan-sim-top``, top_route_2,
                                   partitions                                    and ``make scan-sim-bank``,
                                                                                 bank_route_1
=================================  ============================================  ===================================


Power
=====

The three workloads are defined in the Knoll-SMEM specification, Workloads,
together with the method of the flat analysis. The figures below come from
``make power`` on the final netlists of the build of run top_route_6 and of
the partition's rebuild of run bank_route_4 (``closure_9.rst``), at the typical
corner with the parasitics of each level's own whole sign-off run and the
activity of an RTL simulation of each workload. Standard-cell power is the
total less the SRAMs. Every figure is an estimate, because the SRAMs are taken
at the specification's powers and their timing view, which sets the
transitions of the cells around them, is typical only.

==========  =========  ==========  =========  =======  =======  =================================
Workload    Top cells  Partitions  All cells  SRAMs    Total    Run
            (mW)       (mW)        (mW)       (mW)     (mW)
==========  =========  ==========  =========  =======  =======  =================================
Full load   65.58      104.00      169.58     54.27    223.85   top_route_6
One port    20.89      32.42       53.31      17.20    70.51    top_route_6
Idle        4.06       0.99        5.05       4.85     9.90     top_route_6
Full load                                              298.3    sign-off ``power``, top_route_6
==========  =========  ==========  =========  =======  =======  =================================

SRAM power is weighted by each macro's enable activity in the window (49.87%
of cycles at full load, 12.50% with one port, 0.05% in idle). The eight
partition copies lie within 0.6% of each other. The sign-off ``power`` check
counts each partition at the figure of its own run (30.71 mW), so its total
is not comparable with the flat analysis and gives no ratio.

==============================  ==========  ========  ============
Standard-cell power             Limit       Figure    Run
==============================  ==========  ========  ============
Idle against full load          15%         2.98%     top_route_6
One port against full load      40%         31.44%    top_route_6
==============================  ==========  ========  ============

In idle the clock tree and clock gates take 3.33 mW (65.9%) of the 5.05 mW of
standard-cell power, most of it in the top's ungated tree, and leakage takes
1.05 mW (20.8%). The eight partition root gates are open in 1.13 to 1.20% of
idle cycles, for the scrub at its reset rate. Of the 53,401 register clock
pins, 98.8% are gated in idle,
and 615 are clocked every cycle. On the build of run top_route_4 (run
power_flat_3) the figures were 169.32 mW at full load, 2.87% in idle and
31.42% with one port.


Hand-off views
==============

``make views`` writes one folder per level under ``build/views``, each with a
short README, in 18 sessions of one corner each (11 minutes for both levels
on the build of run top_route_6, on 15 cores). Its
prerequisites are both levels' final stages. It takes the parasitics of the
last sign-off run on the same database, so it must run after ``signoff run``
at both levels. It refuses them when sign-off's report records another
database, and fails when any view is missing or empty. ``make signoff`` runs
it after those runs, together with ``make views-bad``, which shows that a
level without its parasitics is refused.

=============================  =====================================================================
File                           Content
=============================  =====================================================================
``LEVEL.gds``                  Layout. The top's GDS contains the partitions' layout.
``LEVEL.lef``                  Abstract, with every layer obstructed over the outline
``LEVEL.v``                    Final netlist. The top instantiates ``smem_bank`` eight times.
``LEVEL_CORNER.lib``           Timing model at the slow, typical and fast corners, func mode
``LEVEL_CORNER.spef``          Sign-off's extraction, SS, TT and FF
``LEVEL.MODE.sdc``             Constraints of the func and shift modes, as sign-off read them
``LEVEL_MODE_CORNER.sdc``      The same constraints resolved for one corner
=============================  =====================================================================

Each timing model is written in a session of one corner with that corner's
SPEF, with propagated clocks and without the port driver, so that the
analysis that reads the model counts the driver once. The top's model times
the partitions by the partition's models of the same corner. The partition's
views that the top's flow and sign-off read (``make bank-views``) are written
from the flow constraints, which leave ``scan_en`` free, and differ from the
handed-over models only in the arcs of ``scan_en``. The kit has one
extraction rule set, so the three SPEF files of a level hold the same values.
Paths through the SRAMs rest on their typical-only view, so their timing at
the slow and fast corners is an estimate.

The ports on ``ctrl_clk`` (``axi_*``) and ``ctrl_rst_n`` have no arcs in the
top's model. ``ctrl_clk`` is generated inside the block, and the model relates
arcs to clock ports only. These ports must be timed with the netlists and
SPEF against their budgets. ``scan_en`` and ``scan_mode`` have no arcs either,
because the func mode holds them at 0.

The constraints as signed off source the installed sign-off's port-budget
procedures, which are not handed over. Their ``at_mean_arrival CLOCK`` returns
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the register
whose arrival lies nearest the mean arrival of the registers on CLOCK. The
resolved files need no procedure. Each is written by ``write_sdc`` in a
session of its corner with the level's netlist and SPEF, and names the pin
that the procedure chose there. On the build of run top_route_2 these
sessions read the worst slacks of that build's sign-off run (setup -16.7 ps at
the slow corner and hold -109.7 ps at the fast corner, func mode). On the
signed-off build of run top_route_6 they read setup +16.31 ps at the slow
corner and hold +3.03 ps at the fast corner in the func mode, as sign-off did.


Open items
==========

Each figure is from the build of run top_route_6 (commit 47066aa) and its
whole sign-off run unless the row names another run. Sign-off passes on that
build, and so do flat timing at both corners and the power and drop targets.

==================================  =========================================================  ======================
Item                                Figure                                                     State
==================================  =========================================================  ======================
Clock balance of the partitions     Banks 0, 1, 4 and 5 about 55 to 70 ps after banks 2, 3,    open
                                    6 and 7 at the slow corner (``make clocks``)
Minimum clock-tree path of the      486.0 ps at typical against 406.8 ps at the slow corner    open
top's models                        (rising edge); neither is the least arrival at a clock
                                    pin in a session of that corner; not traced
AXI timing in the top's model       No arcs on ``axi_*`` and ``ctrl_rst_n``                    open
Monitor signals                     No port or channel reserved through the block              open
==================================  =========================================================  ======================
