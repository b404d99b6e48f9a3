# Knoll-SMEM

Knoll-SMEM is the shared memory of one GPU cluster: 64 KiB in eight banks behind four requester ports (three local compute units and one remote port), with a SECDED code and a poison bit on every 32-bit word and atomic operations executed inside the banks. It is built in ASAP7 at 800 MHz as one top level, `knoll_smem`, and one hardened partition, `smem_bank`, which the top places eight times. The specification is `doc/plan.rst`, the ports, registers and ordering rules are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![smem_bank routed: data SRAMs at the west and east edges, check SRAMs below the logic, M5 supply straps](runs/smem_bank_routed.png)

![knoll_smem routed: eight partitions along the spine, the top's logic in its west part (build of top_route_4, runs/closure_7.rst)](runs/knoll_smem_routed.png)

## Status

Not signed off as a whole. RTL freeze is declared at commit 5eac391: later RTL changes name their reason (a report, a review finding or a failing test) in the commit message.

The partition `smem_bank` is signed off: its whole `signoff run --record`, on its rebuild from synthesis with the freeze's outline and the inputs of the commit that records it (row `bank_route_4`), gave SIGNOFF PASS with 28 checks (DRC, LVS, gatesim 22 of 22, electrical and IR among them; figures in `runs/signoff.csv`, record in `runs/closure_4.rst`). Rebuilt from synthesis on this machine with the inputs of commit 6289fb9 (the partition's own inputs unchanged), it came out the same (206,779 um of wire), and a whole `signoff run --record` on it gave SIGNOFF PASS with 28 checks and the same figures (`runs/closure_7.rst`).

The top `knoll_smem` is not signed off. Its present build (row `top_route_4`, `runs/closure_7.rst`) is a rebuild from synthesis with the flow of commits 6289fb9 and 9ede761: every repair that needs new cells is made before detailed routing, in the hold stage at global route (`scripts/hold_repair.tcl`: the clock fixes of `scripts/clock_fixes.tcl`, slew repair at a 40% margin, hold in both modes, and a setup session after them), the partitions' root gates are ICGx3 from placement, and the ECO after routing only swaps cells for twins of another threshold voltage (`scripts/eco_top.tcl`, 771 swaps), so that the flow's route stands. Its whole `signoff run --record` gave SIGNOFF FAIL with 26 checks passing (DRC, LVS, routing, grid, ir at 1.44% and 1.53%, gatesim 24 of 24, the bench among them); `slack` and `clocks` failed, `electrical` is open. Setup (+1.1 ps at sign-off; the flow's final report read +15.7 ps), output hold, port register skew and clock slew now pass (`clocks` failed only because its pending rows had nothing left under them), where the build of `top_eco_2` missed them all; what stays open is hold at FF, -10.8 ps on 157 endpoints (`u_rsp_xbar/g_west[3]` to `u_port_out_rmt/g_store[2]`), and one pin over the slew limit (`_5331_/A`, 0.382 ns at SS, at the end of a 182 um net without a repeater). Both stand in `signoff/pending` with their figures. After this build's clock session, a fix for the clock tree's leaf splits was added to `scripts/clock_fixes.tcl` (feed buffers that put the long wire to a split buffer on the clock layers; tried on a trial top only): the committed flow therefore differs from this build in its hold stage, and no sign-off has yet read a build with that fix.

Partition figures come from the build of `bank_route_4` and its recorded run, which the rebuild of `top_route_4`'s session repeated; top figures from the build of `top_route_4` (inputs of commit 9ede761, without the leaf-split feeds) where a row names it, otherwise from `top_eco_2`, `top_route_3`, `top_route_2` or `top_route_1` as the row says; bench, coverage and mutant figures from the partition's recorded run and, for the top, from the whole run of `top_route_4`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports on four banks | 51.2 GB/s | 51.20 GB/s | bench `test=stream` |
| Setup at SS, partition | 1.25 ns | +12.4 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Hold at FF, partition | met | +3.0 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Setup at SS, top | 1.25 ns | +1.1 ps (sign-off of `top_route_4`, met in both modes at every corner; the flow's final report read +15.7 ps); -122.2 ps on the build of `top_eco_2` | `runs/signoff.csv`, `runs/closure_7.rst` |
| Hold at FF, top | met | build of `top_route_4`, sign-off: -10.8 ps at FF on 157 of 22,261 endpoints (`u_rsp_xbar/g_west[3].payload_q[65]` to `u_port_out_rmt/g_store[2].payload_q[65]`), both modes; output hold met. Build of `top_eco_2`: -55.4 ps on 2,688; `top_route_3`: -14.6 ps on 640 | `runs/signoff.csv`, `runs/closure_7.rst` |
| Top clock tree (slow) | partitions balanced to the top's registers | build of `top_route_1`: at the clock tree stage (estimated wires) partition registers -12 to +17 ps from the top's mean of 841 ps; its routed clock report put the east column 234 ps early, but that report had no wire on the trunk's nets (named as instances, so not annotated); with the names fixed in a copy, the routed partition pins lay within -33 to +19 ps of the estimate. Rebuild (commit c8d4a66, balanced trunk): at the clock tree stage the eight partitions' registers at 821.7 to 826.5 ps, the top's at 837.1 ps; routed (`make clocks`, flow extraction) top registers 729.8 to 935.2 ps (mean 837.1), port registers up to 56.1 ps from the mean (limit 62.5), the east half's partitions at 821.2 to 823.1 ps and the west half's at 902.7 to 905.4 ps: the trunk's west branch came out 82 ps slower than the east one; fast corner: top mean 514.9 ps, port registers up to 62.9 ps from it, west partitions 104 ps after it; build of `top_route_4` (`make clocks`, sign-off parasitics): top registers 689.0 to 920.6 ps (mean 751.6), port registers within 60.3 ps of their mean (sign-off `clocks` met), partitions' registers at 718.7 to 789.8 ps, banks 0, 1, 4 and 5 about 55 ps after 2, 3, 6 and 7 | `runs/top_route_1.rst`, `runs/top_route_2.rst`, `runs/closure_7.rst` |
| Partition clock tree | port registers within 5% of the period | port register skew 23.9 ps (SS) | sign-off `clocks`, `bank_route_4` |
| Flat timing across the hierarchy | met at the partition boundaries | build of `top_route_4`, both levels' final netlists with the sign-off parasitics of each (`make flat-timing`): slow corner met in both modes (setup into +33.5 ps, out +85.8 ps, hold into +90.1 ps, out +22.3 ps); fast corner hold into -0.5 ps (2 endpoints), out -16.4 ps (4, `u_err_collect.valid_q[7]` worst): FAIL | `make flat-timing`, `runs/closure_7.rst` |
| Spine routing with the keep-out | no overflow | 0 overflow at global route (16.1% of tracks); detailed route clean in 8 passes (`top_route_1`); build of `top_route_2`: 0 overflow (16.11%), detailed route clean in 16 passes | `runs/top_route_1.rst`, `runs/top_route_2.rst` |
| Partition cells | about 23,000 | 23,643 (synthesis), 26,029 placed and routed | `runs/signoff.csv` (`bank_route_4`) |
| Top cells | about 18,000 | 36,931 (synthesis, sign-off `size`); 52,190 routed (build of `top_route_2`) with scan, clock trunk and repair buffers; planned size corrected | `runs/bank_synthesis_lanes.rst`, `make size-figures` |
| SLVT share | at most 32% | 19.2% partition (routed); 16.8% over all levels (45,417 of 270,704 cells, build of `top_route_4`; `make size-figures`) | `runs/bank_route_2.rst`, `runs/closure_7.rst` |
| Partition utilization at start | 52% | 52% with scan flops (56% routed) | `runs/bank_route_2.rst` |
| Idle standard-cell power | at most 15% of full load | 2.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| One local port | at most 40% of full load | 29.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| Static IR drop, partition | 0.3% at full load | 0.213% VDD, 0.189% VSS (sign-off, SRAM powers of the specification, estimate) | sign-off `ir`, `bank_route_4` |
| Static IR drop, top | 2.1% at full load | VDD 1.44%, VSS 1.53% (sign-off on the build of `top_route_4`; estimate: the SRAM powers of the specification); 4.23% on the build of `top_route_2`, before the M7 straps every 10.8 um | `runs/signoff.csv`, `runs/closure_7.rst` |
| SRAM enables only on access or scrub cycles | checked in simulation | bench bounds on the models' enable counts | bench `test=workload`, `one_port`, `idle` |
| Same-word atomic every cycle, response within 6 cycles | 6 cycles in the partition | 6 cycles (11 from port head to response) | bench `test=latency` |
| Coverage, lines and branches | 90% | 97.4% and 95.8% (partition, recorded run of `bank_route_4`); 98.0% and 96.6% (top, `--only design,bench,coverage,mutants`) | sign-off `coverage` |
| Mutants | survivors get better tests | partition 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit | partition: 8 chains of 676 or 677 flops, pass, DR-11 capture shown (17 of 41 flops differ); top (build of `top_route_4`): 8 chains, every bit checked, pass; DR-11 capture with partition 0's root gate held low: 497 of 5,411 flops behind it differ | `make scan-sim-bank`, `make scan-sim-top` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks, `bank_route_4`, and again on its rebuild at commit 6289fb9); top, build of `top_route_4`: whole run SIGNOFF FAIL (26 checks pass, DRC, LVS, routing, ir and gatesim among them); misses in `signoff/pending`: hold at FF (-10.8 ps, 157 endpoints) and electrical slew (1 pin, 0.382 ns) | `runs/signoff.csv`, `runs/closure_7.rst` |
| Power at full load, all levels | reported | 297.9 mW (sign-off `power`, build of `top_route_4`: workload activity of the bench, each partition with the 30.71 mW of its own run, SRAM powers of the specification; estimate) | `runs/signoff.csv` |

One partition mutant survives: `u_pipe.p4_valid` stuck at 1 in the update of `evt_psn_grp` (`rtl/smem_bank_pipe.sv:528`) changes that pin only while `evt_psn_valid` is low, whose value the specification does not define and the top's poison tracker never reads, so no test at the top's ports can see it. Coverage leaves the two-lane paths of the execute unit and issue logic uncovered (unreachable at four lanes) and the saturation of the error collector (more than 31 events in one control cycle, where at most 16 can arrive); no exclusions are configured.

Since commit c8d4a66 the top's flow is laid out against the routed partition's views (`BANK_VIEWS = final`), the same that sign-off reads, so that abstract, timing and clock latency are sign-off's. The build of `top_route_1` used the clock-tree stage's views, whose abstract left free a 1.1 um strip along the partition's outer edge that the routed one obstructs; `make abstract-match` found no top shape there, and checks the same for every build.

The open items, in order:

1. The top's misses of `signoff/pending` on the build of `top_route_4`: hold at FF (-10.8 ps on 157 endpoints into `u_port_out_rmt`, which the ECO's Vt swaps could not reach: no LVT or SLVT cell was left on their data paths that setup allowed) and one slew pin (`_5331_/A`, a 182 um net without a repeater, not yet traced); flat timing at the fast corner (hold out of the partitions -16.4 ps on 4 endpoints, into -0.5 ps on 2). Then a build with the leaf-split feeds of `scripts/clock_fixes.tcl`, committed after this build and tried only on a trial top, and its whole sign-off.
2. Clock balance at the top: the port registers are within the limit (60.3 ps at SS, `make clocks`), but the partitions' registers stand at 718.7 to 789.8 ps against the top's mean of 751.6 ps, banks 0, 1, 4 and 5 about 55 ps after banks 2, 3, 6 and 7, because the routed trunk's west half detours around the west spine's wiring on M6 and M7; the clock tree stage balanced them within 2.4 ps on estimated wires.
3. Detailed routing of the top: 1 h 16 min at 14 threads on this machine for `top_route_4` (peak 28.2 GB), with 37,029 violations after the first pass, most in the west 300 um of the spine where the top's logic is packed (`runs/closure_4.rst`); the top's cells are to be spread along the spine.
4. Power of the three workloads and the drop at 1.25 times on the routed top (`make power`, `make ir-125`): the scripts ran only on the top after its clock tree (`runs/power_flat_2.rst`, estimates: idle 3.1%, one port 31.4%, drop 2.64% VDD).
5. The flow's timing against sign-off at the top: a session on the hierarchical database read setup -51.0 ps at a request-crossbar column register where sign-off read +55.9 ps; on the layout flattened as sign-off reads it, hold and slews agree with sign-off and that setup path does not (`runs/closure_5.rst`). On the build of `top_route_4` the flow's final report read setup +15.7 ps and sign-off +1.1 ps; the ECO's session on the flattened and extracted layout read hold as sign-off does to within about 1 ps (-11.6 against -10.8 ps).
6. Hand-off views of both levels from the signed-off databases, the integration notes' figures, and release 1.0 from one `make signoff` on a clean checkout.

Two `make` runs that share a level's stages must not run side by side: the stage check writes its `.want` file in place, and one run can read the other's half-written file and start the stage again. This happened once, on the partition's placement; the runs were stopped, the overwritten intermediate databases (global placement without I/O and I/O placement) are products of unchanged inputs, and every recorded stage checked unchanged afterwards.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, ASAP7 platform), Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11, GNU make and ImageMagick (for the top's picture).

## Use

| Command | What it does |
|---|---|
| `make check` | The test command of CI (`.ci/run` calls it): reference-model self-test, four-state power-on check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff run --early` on the placed partition and the synthesized top |
| `make bank-final`, `make top-final` | A level from synthesis to GDS (stages `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final`); a stage is redone only when the content of its inputs changes. Run one `make` at a time on a level's stages. The top has a `-hold` stage after global route, which makes every repair that needs new cells before detailed routing (`scripts/hold_repair.tcl`: the clock fixes of `scripts/clock_fixes.tcl`, slew, hold in both modes); its `-eco` stage swaps cells for twins of another threshold voltage, chosen on the flattened and extracted routed layout (`scripts/eco_top.tcl`), so that the routing stands; the partition's swaps cells to SLVT (`flow/eco/slew_vt.tcl`) |
| `make bank-abstract`, `make bank-views` | The partition's LEF and Liberty views, one corner per session, written without the port driver: for the top's flow from the stage that `BANK_VIEWS` names (`final`, the routed partition, by default; `cts` or `place` to start the top early), and from the routed partition (in `final/`) for sign-off, flat timing and the top's GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks (clock report, scan shift simulation, flat timing, size figures) |
| `make abstract-match`, `make abstract-match-bad` | The top's layout against the routed partition's abstract, and the same check on a spoiled abstract, which it must reject |
| `make clocks`, `make scan-sim-bank`, `make scan-sim-top`, `make flat-timing`, `make size-figures` | The project's own checks on the final databases, each also run by `make signoff` |
| `make top-ir-early` | Static drop of the top grid on its floorplan with uniform loads (estimate) |
| `make top-congestion` | Global route of the placed top, its congestion map and pictures |
| `make top-picture` | `runs/knoll_smem_routed.png` from the flow's final routing image (ImageMagick) |
| `make power`, `make power-bad` | Flat power of the full-load, one-port and idle workloads on both levels' final netlists with sign-off's typical parasitics and RTL activity set by name (about 20 minutes), and the same on a missing SPEF and a missing activity file, which it must reject |
| `make ir-125`, `make ir-125-bad` | Static drop at 1.25 times full load, the top's worst plus the worst partition copy's own, against 3%, with the top's drop map; and the same on missing cell powers and on cell powers without one partition copy |
| `make cases` | Rewrites `tests/cases/*.hex` from `model/smem_ref.py` |

`build/` holds every product and is not committed.
