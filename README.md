# Knoll-SMEM

Knoll-SMEM is the shared memory of one GPU cluster: 64 KiB in eight banks behind four requester ports (three local compute units and one remote port), with a SECDED code and a poison bit on every 32-bit word and atomic operations executed inside the banks. It is built in ASAP7 at 800 MHz as one top level, `knoll_smem`, and one hardened partition, `smem_bank`, which the top places eight times. The specification is `doc/plan.rst`, the ports, registers and ordering rules are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![smem_bank routed: data SRAMs at the west and east edges, check SRAMs below the logic, M5 supply straps](runs/smem_bank_routed.png)

![knoll_smem routed: eight partitions along the spine, the top's logic in its west part (build of top_route_3, runs/closure_4.rst)](runs/knoll_smem_routed.png)

## Status

Not signed off as a whole. RTL freeze is declared at commit 5eac391: later RTL changes name their reason (a report, a review finding or a failing test) in the commit message.

The partition `smem_bank` is signed off: its whole `signoff run --record`, on its rebuild from synthesis with the freeze's outline and the inputs of the commit that records it (row `bank_route_4`), gave SIGNOFF PASS with 28 checks (DRC, LVS, gatesim 22 of 22, electrical and IR among them; figures in `runs/signoff.csv`, record in `runs/closure_4.rst`).

The top `knoll_smem` is not signed off. Its present build (row `top_eco_2`, `runs/closure_6.rst`) is the rebuild of commit c0f6850 (`top_route_3`, `runs/closure_4.rst`) with the ECO stage of commit c366d32 and its supply rules: the ECO adds hold, slew and clock cells on the layout as sign-off reads it (flat, with via resistances and its own extraction), and since an incremental route of the touched nets stopped twice with DRT-1231 and left 3,274 nets open, it now removes every wire and routes every net again (global route without overflow, detailed route clean after eight passes, 2 h 17 min at 14 threads, peak 30.4 GB). Its whole `signoff run --record` gave SIGNOFF FAIL with 26 checks passing, DRC, LVS, routing, grid, ir (drop 1.68%, limit 2.1%), gatesim (24 of 24) and the bench among them. The ECO's clock fixes worked (clock slew at TT on 1 pin at 75.5 ps, from 21 pins at 202 ps; port register skew 63.7 ps at SS, from 75.0, limit 62.5), but the full route undid what rests on wires: setup -122.2 ps at SS on 91 endpoints and 439 pins over the slew limit (up to 0.658 ns), because long request-crossbar select nets went onto M2 and M3, and hold -55.4 ps at FF on 2,688 endpoints, because the clock nets were routed anew after the hold and clock repairs had been chosen on the old route. Every miss stands in `signoff/pending` with its figure. The build of `top_route_3` remains the best so far (setup +12.6 ps, hold -14.6 ps at FF on 640 endpoints, 27 slew pins; `runs/closure_5.rst`), but the committed flow no longer builds it. The next closure run puts the repairs that need new cells before detailed routing, in the flow's own stages, and keeps the post-route ECO to changes that keep the routing.

Partition figures come from the build of `bank_route_4` and its recorded run; top figures from the build of `top_eco_2` (commit c366d32 with the supply rules of the commit that records it) where a row names it, otherwise from `top_route_3` (inputs of commit c0f6850), `top_route_2` or `top_route_1` as the row says; bench, coverage and mutant figures from the partition's recorded run and, for the top, from a run of those checks alone on the RTL of the freeze (the rebuild's whole run passed them again).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports on four banks | 51.2 GB/s | 51.20 GB/s | bench `test=stream` |
| Setup at SS, partition | 1.25 ns | +12.4 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Hold at FF, partition | met | +3.0 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Setup at SS, top | 1.25 ns | -122.2 ps on 91 endpoints (sign-off, func SS, build of `top_eco_2`: request-crossbar select nets routed on M2 and M3); +12.6 ps on the build of `top_route_3`; shift mode met | `runs/signoff.csv`, `runs/closure_6.rst` |
| Hold at FF, top | met | build of `top_eco_2`, sign-off: -55.4 ps at FF on 2,688 endpoints (`u_rsp_xbar/g_west[0].payload_q` to `u_port_out_lcl0/g_store[2].payload_q`), -51.3 ps at SS on 260; shift FF output hold -9.8 ps on 36 AXI outputs. Build of `top_route_3`: -14.6 ps at FF on 640 endpoints | `runs/signoff.csv`, `runs/closure_6.rst` |
| Top clock tree (slow) | partitions balanced to the top's registers | build of `top_route_1`: at the clock tree stage (estimated wires) partition registers -12 to +17 ps from the top's mean of 841 ps; its routed clock report put the east column 234 ps early, but that report had no wire on the trunk's nets (named as instances, so not annotated); with the names fixed in a copy, the routed partition pins lay within -33 to +19 ps of the estimate. Rebuild (commit c8d4a66, balanced trunk): at the clock tree stage the eight partitions' registers at 821.7 to 826.5 ps, the top's at 837.1 ps; routed (`make clocks`, flow extraction) top registers 729.8 to 935.2 ps (mean 837.1), port registers up to 56.1 ps from the mean (limit 62.5), the east half's partitions at 821.2 to 823.1 ps and the west half's at 902.7 to 905.4 ps: the trunk's west branch came out 82 ps slower than the east one; fast corner: top mean 514.9 ps, port registers up to 62.9 ps from it, west partitions 104 ps after it | `runs/top_route_1.rst`, `runs/top_route_2.rst` |
| Partition clock tree | port registers within 5% of the period | port register skew 23.9 ps (SS) | sign-off `clocks`, `bank_route_4` |
| Flat timing across the hierarchy | met at the partition boundaries | build of `top_eco_2`, both levels' final netlists with the sign-off parasitics of each (`make flat-timing`): slow corner setup into the partitions +22.4 ps, out +51.0 ps, hold into +85.4 ps, out -37.3 ps (28 endpoints); fast corner hold into -0.1 ps (1 endpoint), out -5.5 ps (4): FAIL (into the partitions -121.9 ps on the build of `top_route_2`) | `make flat-timing`, `runs/closure_6.rst` |
| Spine routing with the keep-out | no overflow | 0 overflow at global route (16.1% of tracks); detailed route clean in 8 passes (`top_route_1`); build of `top_route_2`: 0 overflow (16.11%), detailed route clean in 16 passes | `runs/top_route_1.rst`, `runs/top_route_2.rst` |
| Partition cells | about 23,000 | 23,643 (synthesis), 26,029 placed and routed | `runs/signoff.csv` (`bank_route_4`) |
| Top cells | about 18,000 | 36,931 (synthesis, sign-off `size`); 52,190 routed (build of `top_route_2`) with scan, clock trunk and repair buffers; planned size corrected | `runs/bank_synthesis_lanes.rst`, `make size-figures` |
| SLVT share | at most 32% | 19.2% partition (routed); 16.8% over all levels (44,961 of 267,039 cells, build of `top_eco_2`; `make size-figures`) | `runs/bank_route_2.rst`, `runs/closure_6.rst` |
| Partition utilization at start | 52% | 52% with scan flops (56% routed) | `runs/bank_route_2.rst` |
| Idle standard-cell power | at most 15% of full load | 2.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| One local port | at most 40% of full load | 29.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| Static IR drop, partition | 0.3% at full load | 0.213% VDD, 0.189% VSS (sign-off, SRAM powers of the specification, estimate) | sign-off `ir`, `bank_route_4` |
| Static IR drop, top | 2.1% at full load | 1.68% (11.8 mV; sign-off on the build of `top_eco_2`, as on `top_route_3`; estimate: the SRAM powers of the specification); 4.23% on the build of `top_route_2`, before the M7 straps every 10.8 um | `runs/signoff.csv`, `runs/closure_6.rst` |
| SRAM enables only on access or scrub cycles | checked in simulation | bench bounds on the models' enable counts | bench `test=workload`, `one_port`, `idle` |
| Same-word atomic every cycle, response within 6 cycles | 6 cycles in the partition | 6 cycles (11 from port head to response) | bench `test=latency` |
| Coverage, lines and branches | 90% | 97.4% and 95.8% (partition, recorded run of `bank_route_4`); 98.0% and 96.6% (top, `--only design,bench,coverage,mutants`) | sign-off `coverage` |
| Mutants | survivors get better tests | partition 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit | partition: 8 chains of 676 or 677 flops, pass, DR-11 capture shown (17 of 41 flops differ); top (build of `top_eco_2`): 8 chains of 6,672 to 6,681 flops (the top's own segment of 1,264 or 1,265 and eight partition segments each), every bit checked, pass; DR-11 capture with partition 0's root gate held low: 497 of 5,411 flops behind it differ | `make scan-sim-bank`, `make scan-sim-top` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks, `bank_route_4`); top, build of `top_eco_2`: whole run SIGNOFF FAIL, 26 checks pass (DRC, LVS, routing, grid, ir, gatesim and bench among them); misses in `signoff/pending`: setup, hold, output hold, electrical slew (439 pins), clock slew (1 pin at TT) and port register skew (63.7 ps at SS) | `runs/signoff.csv`, `runs/closure_6.rst` |
| Power at full load, all levels | reported | 296.6 mW (sign-off `power`, build of `top_eco_2`: workload activity of the bench, each partition with the 30.71 mW of its own run, SRAM powers of the specification; estimate) | `runs/signoff.csv` |

One partition mutant survives: `u_pipe.p4_valid` stuck at 1 in the update of `evt_psn_grp` (`rtl/smem_bank_pipe.sv:528`) changes that pin only while `evt_psn_valid` is low, whose value the specification does not define and the top's poison tracker never reads, so no test at the top's ports can see it. Coverage leaves the two-lane paths of the execute unit and issue logic uncovered (unreachable at four lanes) and the saturation of the error collector (more than 31 events in one control cycle, where at most 16 can arrive); no exclusions are configured.

Since commit c8d4a66 the top's flow is laid out against the routed partition's views (`BANK_VIEWS = final`), the same that sign-off reads, so that abstract, timing and clock latency are sign-off's. The build of `top_route_1` used the clock-tree stage's views, whose abstract left free a 1.1 um strip along the partition's outer edge that the routed one obstructs; `make abstract-match` found no top shape there, and checks the same for every build.

The open items, in order:

1. The top's misses of `signoff/pending` (setup, hold, output hold, slew, clock slew, port register skew): the ECO stage's full route (`runs/closure_6.rst`) rerouted the clock and the long select nets and so undid the repairs that had been chosen on the old route. The repairs that need new cells (hold, slew, the clock fixes of `scripts/eco_clock.tcl`) are to move before detailed routing, into the flow's hold and clock tree stages, with the post-route ECO kept to Vt swaps and to buffers whose nets alone can be routed, and clock wires kept; then the final stage, a whole sign-off and the project's own checks on the result.
2. Port register skew and clock balance at the top (build of `top_eco_2`, `make clocks` at SS: partition registers at 723.1 to 762.9 ps against the top's mean of 825.8 ps, banks 0, 1, 4 and 5 about 38 ps after banks 2, 3, 6 and 7): the partitions' clocks are balanced at the clock tree stage on estimated wires, and the routed trunk put banks 0, 1, 4 and 5 about 50 ps after banks 2, 3, 6 and 7 at the slow corner (`make clocks` on the build of `top_route_3`), because the trunk's west half detours around the west spine's wiring on M6 and M7; the ECO stage corrects single registers only. The top's own tree spreads its registers over 243 ps at the slow corner.
3. Detailed routing of the top: the first pass ends with about 29,000 violations and the route takes two to three hours at 14 threads (2 h 2 min in the ECO's full route of `top_eco_2`, 28,699 after its first pass); 95% of the second pass's violations lie in the west 300 um of the spine, where the top's logic is packed, and none at a partition pin (`runs/closure_4.rst`), so the top's cells are to be spread along the spine in the next build.
4. Power of the three workloads and the drop at 1.25 times on the routed top (`make power`, `make ir-125`): the scripts ran only on the top after its clock tree (`runs/power_flat_2.rst`, estimates: idle 3.1%, one port 31.4%, drop 2.64% VDD).
5. The flow's timing against sign-off at the top: a session on the hierarchical database read setup -51.0 ps at a request-crossbar column register where sign-off read +55.9 ps; on the layout flattened as sign-off reads it, hold and slews agree with sign-off and that setup path does not (`runs/closure_5.rst`).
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
