Runs
====

One row per run that reached a stage. Slacks are at the slow corner with
35 ps uncertainty and 5% derates; hold at the fast corner. Placement-stage
figures use ideal clocks and estimated wires, and the SRAM views are
typical-only, so they are estimates.

================  ==========  =======  ==========================  ========  ======  ========  ========  =====  ===============================
Run               Level       Commit   Stage reached               WNS (ps)  TNS     Hold      Overflow  DRC    Area
================  ==========  =======  ==========================  ========  ======  ========  ========  =====  ===============================
bank_synthesis    smem_bank   24891b8  synthesis, 4 and 2 lanes    n/a       n/a     n/a       n/a       n/a    23,512 and 21,834 cells
bank_place_1      smem_bank   24891b8  placement and repair        0 (+244)  0       +0.2 ps   n/a       n/a    core 159.57 x 84.24 um, 52.0%
top_place_1       knoll_smem  2c06f7c  placement, global route     0 (+47)   0       n/a       0         n/a    see top_place_1.rst
bank_scan_1       smem_bank   4c01b6f  scan, clock tree            +0.8      n/a     +10 ps    n/a       n/a    hold buffers 5,024 to 1,170
bank_route_1      smem_bank   4c01b6f  GDS, whole sign-off         +26.6     0       +4.6 ps   0         0      core 168.59 x 84.24 um, 55.4%
top_cts_1         knoll_smem  5eafe3f  clock tree, global route    -147.7    -9,433  -239 ps   0         n/a    stopped before detailed route
top_cts_2         knoll_smem  c8ce7c8  clock trunk, global route   -79.3     -507.5  -35.3 ps  0         n/a    detailed route stopped at 50%
bank_route_2      smem_bank   7c25fe9  GDS, whole sign-off (PASS)  +6.9      0       +4.2 ps   0         0      core 168.59 x 84.24 um, 56%
top_route_1       knoll_smem  7c25fe9  GDS, partial sign-off       -78.8     -156.7  -26.2 ps  0         n/a    die 725.44 x 281.88 um
top_route_2       knoll_smem  c8d4a66  GDS, whole sign-off         -16.7     -28.8   -110 ps   0         0      die 725.44 x 281.88 um
bank_route_3      smem_bank   3e610ea  GDS, whole sign-off (FAIL)  -5.5      -5.5    +6.3 ps   0         0      core 167.40 x 84.24 um
top_grt_3         knoll_smem  3e610ea  hold stage at global route  +0.18     n/a     +10.1 ps  0         n/a    against the bank of bank_route_3
bank_route_4      smem_bank   65e4e1b  GDS, whole sign-off (PASS)  +12.4     0       +3.0 ps   0         0      core 168.59 x 84.24 um, 55.2%
top_route_3       knoll_smem  c0f6850  GDS, whole sign-off         +12.6     0       -14.6 ps  0         0      die 725.44 x 281.88 um
top_eco_1         knoll_smem  18694cf  ECO reroute, stopped        n/a       n/a     +10.0 ps  n/a       n/a    DRT-1231 in the reroute's third pass
top_eco_2         knoll_smem  c366d32  ECO full route, sign-off    -122.2    -5,013  -55.4 ps  0         0      route clean in 8 passes, 2 h 17 min
bank_route_4 (r)  smem_bank   6289fb9  rebuild, whole sign-off     +12.4     0       +3.0 ps   0         0      same as bank_route_4 (PASS)
top_route_4       knoll_smem  9ede761  GDS, whole sign-off         +1.1      0       -10.8 ps  0         0      repairs before detailed route
top_grt_5         knoll_smem  d2a7680  hold stage, stopped         +0.30     n/a     -26.1 ps  0         n/a    hold repair at its buffer bound
top_route_5       knoll_smem  76efbf5  GDS, whole sign-off         -2.6      -2.6    +3.0 ps   0         0      hold, slew and flat timing met
bank_route_4 (r)  smem_bank   47066aa  rebuild, whole sign-off     +12.4     0       +3.0 ps   0         0      same as bank_route_4 (PASS)
top_route_6       knoll_smem  47066aa  GDS, whole sign-off (PASS)  +16.3     0       +2.5 ps   0         0      layout of top_route_5, 340 Vt swaps
top_swaps_t2      knoll_smem  7e84b65  ECO swaps session only      +7.83     0       n/a       n/a       n/a    swaps equal top_route_6's
================  ==========  =======  ==========================  ========  ======  ========  ========  =====  ===============================

The value in parentheses is the worst setup slack. Slacks of bank_route_1 and
bank_route_2 are sign-off's (slow corner for setup, fast for hold, extracted
parasitics); the others are the flow's own (top_route_1: setup from the flow's
final report, hold from global route; top_route_2: sign-off's, whole run). Records:
``bank_synthesis_lanes.rst``, ``bank_place_1.rst``, ``top_place_1.rst``,
``bank_scan_1.rst``, ``bank_route_1.rst``, ``top_cts_1.rst``, ``top_cts_2.rst``, ``bank_route_2.rst``,
``top_route_1.rst``, ``top_route_2.rst``, ``closure_3.rst`` (bank_route_3 and top_grt_3), ``closure_4.rst`` (bank_route_4 and top_route_3 to its GDS), ``closure_5.rst`` (sign-off of top_route_3, whose row now holds sign-off's slacks, and the ECO stage with new cells), ``closure_6.rst`` (top_eco_1: the ECO's detailed route, its open nets and the reroute step; hold is the functional session's own; top_eco_2: the ECO's full route, the supply connection and its whole sign-off, whose slacks the row holds), ``closure_7.rst`` (the repairs moved before detailed routing, the Vt-swap ECO, the rebuild of the partition on a new machine and top_route_4 with its whole sign-off, whose slacks the row holds), ``closure_8.rst`` (the causes of top_route_4's two misses, the stopped hold stage of top_grt_5, whose row holds global-route figures, and top_route_5), ``closure_9.rst`` (the ECO's port budgets, the rebuild of both levels on a new machine and top_route_6 with its whole sign-off, power and drop at 1.25 times full load), ``closure_10.rst`` (the swaps session timed anew after each round, whose row holds the session's own reading of the swapped layout, and the hand-off views of top_route_6), the early drop
run of the top grid in ``top_ir_early_1.rst``, and the flat power estimates of
the three workloads in ``power_flat_1.rst``, ``power_flat_2.rst`` (method from RTL activity, top before routing) and ``power_flat_3.rst`` (final databases of top_route_4, with the drop at 1.25 times full load).
