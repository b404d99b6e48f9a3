# Knoll-SMEM

Knoll-SMEM is the shared memory of one GPU cluster: 64 KiB in eight banks behind four requester ports (three local compute units and one remote port), with a SECDED code and a poison bit on every 32-bit word and atomic operations executed inside the banks. It is built in ASAP7 at 800 MHz as one top level, `knoll_smem`, and one hardened partition, `smem_bank`, which the top places eight times. The specification is `doc/plan.rst`, the ports, registers and ordering rules are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![smem_bank routed: data SRAMs at the west and east edges, check SRAMs below the logic, M5 supply straps](runs/smem_bank_routed.png)

![knoll_smem routed: eight partitions along the spine, the top's logic in its west part (layout of top_route_5 and top_route_6, runs/closure_8.rst)](runs/knoll_smem_routed.png)

## Status

Both levels pass sign-off on the build of `top_route_6` (below); release 1.0 from one `make signoff` on a clean checkout has not run. RTL freeze is declared at commit 5eac391: later RTL changes name their reason (a report, a review finding or a failing test) in the commit message.

The partition `smem_bank` is signed off: its whole `signoff run --record`, on its rebuild from synthesis with the freeze's outline and the inputs of the commit that records it (row `bank_route_4`), gave SIGNOFF PASS with 28 checks (DRC, LVS, gatesim 22 of 22, electrical and IR among them; figures in `runs/signoff.csv`, record in `runs/closure_4.rst`). Rebuilt from synthesis on this machine with the inputs of commit 6289fb9 (the partition's own inputs unchanged), it came out the same (206,779 um of wire), and a whole `signoff run --record` on it gave SIGNOFF PASS with 28 checks and the same figures (`runs/closure_7.rst`).

The top `knoll_smem` passes sign-off: on the build of `top_route_6` (`runs/closure_9.rst`), a rebuild of both levels from synthesis on this machine with the inputs of commit 47066aa, its whole `signoff run --record` gave SIGNOFF PASS with 29 checks (DRC, LVS, routing, grid, clocks, electrical, ir, gatesim 24 of 24 and slack among them), and the partition's whole run on the same rebuild gave SIGNOFF PASS with 28 checks and the figures of `bank_route_4`. The layout up to detailed routing is that of `top_route_5` (the same 1,498,599 um of wire). Every repair that needs new cells is made before detailed routing (`scripts/hold_repair.tcl`), and the ECO after routing only swaps cells for twins of another threshold voltage (`scripts/eco_top.tcl`). The ECO now reads the flow's constraints after the extracted parasitics, so that each port budget counts from the register nearest the routed mean clock arrival, as in sign-off; it took the path from `rmt_req_valid` that missed setup by 2.6 ps on `top_route_5` to +16.3 ps worst setup at SS. Since commit 7e84b65 the ECO's swaps session times the design anew after each round of swaps, since its incremental update misread the paths whose port delays count from a reference register; on the layout of `top_route_6` it chose the same 340 swaps, so that build stands for the present inputs (`runs/closure_10.rst`). `make views` wrote the hand-off views of both levels from the signed-off final databases of `top_route_6` and the partition, with sign-off's parasitics (`runs/closure_10.rst`). `signoff/pending` is empty.

Partition figures come from the build of `bank_route_4` and its recorded run, which the rebuilds repeated; top figures from the build of `top_route_6` (inputs of commit 47066aa, which the inputs of commit 7e84b65 and later reproduce) where a row names it, otherwise from `top_route_5` (commit 76efbf5), `top_route_4` (commit 9ede761) or earlier builds as the row says; the power and drop at 1.25 times full load from `make power` and `make ir-125` on the final databases of `top_route_6` and the partition (`runs/closure_9.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports on four banks | 51.2 GB/s | 51.20 GB/s | bench `test=stream` |
| Setup at SS, partition | 1.25 ns | +12.4 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Hold at FF, partition | met | +3.0 ps (sign-off, routed) | `runs/signoff.csv`, `runs/closure_4.rst` |
| Setup at SS, top | 1.25 ns | +16.3 ps (sign-off of `top_route_6`, `u_req_xbar/g_bus[1].u_gate.u_icg/ENA`); `top_route_5`: -2.6 ps on 1 of 22,265 endpoints (`rmt_req_valid` to `u_port_in_rmt.g_entry[0].u_gate.u_icg/ENA`) | `runs/signoff.csv`, `runs/closure_9.rst` |
| Hold at FF, top | met | +2.5 ps (sign-off of `top_route_6`, shift mode; functional +3.0 ps), output hold included; build of `top_route_4`: -10.8 ps on 157 of 22,261 endpoints | `runs/signoff.csv`, `runs/closure_9.rst` |
| Top clock tree (slow) | partitions balanced to the top's registers | builds of `top_route_5` and `top_route_6`, the same figures (`make clocks`, the flow's extraction): top registers 691.1 to 905.7 ps (mean 756.9), port registers within 55.9 ps of their mean at SS (sign-off `clocks` met), partitions' registers at 717.0 to 788.1 ps, banks 0, 1, 4 and 5 about 55 to 70 ps after banks 2, 3, 6 and 7; at FF the report puts the control clock's AXI registers 87.5 ps from the core clock's port-register mean, which sign-off times against the control clock's own mean. Earlier builds: `runs/top_route_1.rst`, `runs/top_route_2.rst`, `runs/closure_7.rst` | `make clocks`, `runs/closure_8.rst` |
| Partition clock tree | port registers within 5% of the period | port register skew 23.9 ps (SS) | sign-off `clocks`, `bank_route_4` |
| Flat timing across the hierarchy | met at the partition boundaries | build of `top_route_6`, both levels' final netlists with the sign-off parasitics of each (`make flat-timing`): PASS in both modes at both corners; functional mode at SS setup into +13.1 ps, out +79.7 ps, hold into +82.7 ps, out +19.8 ps; at FF hold into +3.2 ps, out +5.6 ps (build of `top_route_4`: -0.5 and -16.4 ps). Since commit 2f21b98 the paths inside the partition copies are checked too: setup +15.2 ps at SS and hold +3.0 ps at FF, the partition's own sign-off figure | `make flat-timing`, `runs/closure_9.rst`, `runs/closure_10.rst` |
| Spine routing with the keep-out | no overflow | 0 overflow at global route (16.1% of tracks); detailed route clean in 8 passes (`top_route_1`); build of `top_route_2`: 0 overflow (16.11%), detailed route clean in 16 passes; build of `top_route_5`: detailed route clean in 12 passes (1 h 39 min at 14 threads, 29.0 GB) | `runs/closure_8.rst`, `runs/top_route_1.rst`, `runs/top_route_2.rst` |
| Partition cells | about 23,000 | 23,643 (synthesis), 26,029 placed and routed | `runs/signoff.csv` (`bank_route_4`) |
| Top cells | about 18,000 | 36,931 (synthesis, sign-off `size`); 52,190 routed (build of `top_route_2`) with scan, clock trunk and repair buffers; planned size corrected | `runs/bank_synthesis_lanes.rst`, `make size-figures` |
| SLVT share | at most 32% | 19.2% partition (routed); 16.6% over all levels (45,219 of 271,791 cells, build of `top_route_6`; `make size-figures`) | `runs/bank_route_2.rst`, `runs/closure_9.rst` |
| Partition utilization at start | 52% | 52% with scan flops (56% routed) | `runs/bank_route_2.rst` |
| Idle standard-cell power | at most 15% of full load | 2.98% (5.05 of 169.58 mW; clock tree and gates 65.9% of idle, 98.8% of register clock pins gated), final netlists of `top_route_6` and the partition with sign-off parasitics (estimate: typical-only SRAM view) | `make power`, `runs/closure_9.rst` |
| One local port | at most 40% of full load | 31.44% (53.31 of 169.58 mW), the same run (estimate) | `make power`, `runs/closure_9.rst` |
| Static IR drop, partition | 0.3% at full load | 0.213% VDD, 0.189% VSS (sign-off, SRAM powers of the specification, estimate) | sign-off `ir`, `bank_route_4` |
| Static IR drop, top | 2.1% at full load | VDD 1.58%, VSS 1.64% (sign-off `ir` on the build of `top_route_6`; VDD 1.44% and VSS 1.53% on `top_route_4`; estimate: the SRAM powers of the specification); 4.23% on the build of `top_route_2`, before the M7 straps every 10.8 um | `runs/signoff.csv`, `runs/closure_9.rst` |
| Static IR drop, both levels at 1.25 times full load | 3% per rail | VDD 2.40%, VSS 2.32% (top 14.20 and 13.60 mV plus 2.61 mV of the worst partition copy; final databases of `top_route_6` and the partition, SRAM powers of the specification, estimate); map `runs/knoll_smem_ir_125.png` | `make ir-125`, `runs/closure_9.rst` |
| SRAM enables only on access or scrub cycles | checked in simulation | bench bounds on the models' enable counts | bench `test=workload`, `one_port`, `idle` |
| Same-word atomic every cycle, response within 6 cycles | 6 cycles in the partition | 6 cycles (11 from port head to response) | bench `test=latency` |
| Coverage, lines and branches | 90% | 97.4% and 95.8% (partition, recorded run of `bank_route_4`); 98.0% and 96.6% (top, `--only design,bench,coverage,mutants`) | sign-off `coverage` |
| Mutants | survivors get better tests | partition 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit | partition: 8 chains of 676 or 677 flops, pass, DR-11 capture shown (17 of 41 flops differ); top (builds of `top_route_5` and `top_route_6`): 8 chains of 6,672 to 6,681 flops (1,264 or 1,265 in the top's own segments), every bit checked, pass; DR-11 capture with partition 0's root gate held low: 497 of 5,411 flops behind it differ | `make scan-sim-bank`, `make scan-sim-top` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks, `bank_route_4`, and again on its rebuilds at commits 6289fb9 and 47066aa); top PASS (29 checks, build of `top_route_6`, whole run); release 1.0 from a clean `make signoff` not run | `runs/signoff.csv`, `runs/closure_9.rst` |
| Power at full load, all levels | reported | 298.3 mW (sign-off `power`, build of `top_route_6`: workload activity of the bench, each partition with the 30.71 mW of its own run, SRAM powers of the specification; estimate); 223.9 mW by `make power` on the final netlists of `top_route_6` (standard cells 169.6 mW, SRAMs 54.3 mW; estimate) | `runs/signoff.csv`, `runs/closure_9.rst` |

One partition mutant survives: `u_pipe.p4_valid` stuck at 1 in the update of `evt_psn_grp` (`rtl/smem_bank_pipe.sv:528`) changes that pin only while `evt_psn_valid` is low, whose value the specification does not define and the top's poison tracker never reads, so no test at the top's ports can see it. Coverage leaves the two-lane paths of the execute unit and issue logic uncovered (unreachable at four lanes) and the saturation of the error collector (more than 31 events in one control cycle, where at most 16 can arrive); no exclusions are configured.

Since commit c8d4a66 the top's flow is laid out against the routed partition's views (`BANK_VIEWS = final`), the same that sign-off reads, so that abstract, timing and clock latency are sign-off's. The build of `top_route_1` used the clock-tree stage's views, whose abstract left free a 1.1 um strip along the partition's outer edge that the routed one obstructs; `make abstract-match` found no top shape there, and checks the same for every build.

The open items, in order:

1. The ECO's swaps session still reads each guard slack within a round incrementally, after the round's earlier swaps, and those readings can be wrong on paths to and from the ports; the session times the design anew after each round, and reading the guards once before a round let setup fall to -40.9 ps (`runs/closure_10.rst`).
2. The hold stage's common repair stopped at its buffer bound of 10% on `top_route_5` (6,077 buffers, `u_port_out_lcl0` left at -7.5 ps on global-route parasitics, which the second repair then took); the bound or the order of the repairs is to be set so that the common repair ends on its own.
3. Clock balance at the top: the partitions' registers are about 55 ps apart between banks 0, 1, 4 and 5 and banks 2, 3, 6 and 7 at SS (`make clocks` on `top_route_4`), because the routed trunk's west half detours around the west spine's wiring on M6 and M7.
4. Detailed routing of the top: 1 h 28 min at 14 threads on this machine for `top_route_6` (peak 29.0 GB), with 37,481 violations after the first pass, most in the west 300 um of the spine where the top's logic is packed (`runs/closure_4.rst`).
5. The flow's timing against sign-off at the top: its final report still times the ports against the reference register fixed before routing (`runs/closure_8.rst`, `runs/closure_5.rst`). The ECO's summary after the swaps reads the routed layout with the routed reference register: setup +7.83 ps on `top_route_6`, under the flow's response-ready budgets, which are 40 ps tighter than the specification's, against sign-off's +16.3 ps (`runs/closure_10.rst`).
6. Release 1.0 from one `make signoff` on a clean checkout has not run. Estimated from its stages' times measured on this machine, it takes about 6.5 hours: both levels to GDS about 4.6 hours (partition 1 hour; top synthesis to global route 35 minutes, hold stage 75, detailed route 88, ECO and final 18), the two sign-off runs about 1 hour, and the own checks about 1 hour.

Two `make` runs that share a level's stages must not run side by side: the stage check writes its `.want` file in place, and one run can read the other's half-written file and start the stage again. This happened once, on the partition's placement; the runs were stopped, the overwritten intermediate databases (global placement without I/O and I/O placement) are products of unchanged inputs, and every recorded stage checked unchanged afterwards.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, ASAP7 platform), Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11, GNU make and ImageMagick (for the top's picture).

## Use

| Command | What it does |
|---|---|
| `make check` | The test command of CI (`.ci/run` calls it): reference-model self-test, four-state power-on check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff run --early` on the placed partition and the synthesized top |
| `make bank-final`, `make top-final` | A level from synthesis to GDS (stages `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final`); a stage is redone only when the content of its inputs changes. Run one `make` at a time on a level's stages. The top has a `-hold` stage after global route, which makes every repair that needs new cells before detailed routing (`scripts/hold_repair.tcl`: the clock fixes of `scripts/clock_fixes.tcl`, slew, hold in both modes); its `-eco` stage swaps cells for twins of another threshold voltage, chosen on the flattened and extracted routed layout (`scripts/eco_top.tcl`), so that the routing stands; the partition's swaps cells to SLVT (`flow/eco/slew_vt.tcl`) |
| `make bank-abstract`, `make bank-views` | The partition's LEF and Liberty views, one corner per session, written without the port driver: for the top's flow from the stage that `BANK_VIEWS` names (`final`, the routed partition, by default; `cts` or `place` to start the top early), and from the routed partition (in `final/`) for sign-off, flat timing and the top's GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks (abstract match, clock report, scan shift simulation, flat timing, size figures, hand-off views, power of the three workloads, the drop at 1.25 times full load, and the four-state power-on simulation), each check that has a spoiled-input case with that case too |
| `make abstract-match`, `make abstract-match-bad` | The top's layout against the routed partition's abstract, and the same check on a spoiled abstract, which it must reject |
| `make clocks`, `make scan-sim-bank`, `make scan-sim-top`, `make flat-timing`, `make size-figures` | The project's own checks on the final databases, each also run by `make signoff` |
| `make views`, `make views-bad` | The hand-off views of both levels in `build/views` (GDS, LEF, netlist, timing model and SPEF at SS, TT and FF, constraints as signed off and resolved per corner, clock pin arrivals), from the final databases and the parasitics of the sign-off run on the same database, which must have run; and the partition without parasitics, which it must reject (about 11 minutes) |
| `make xcheck` | The four-state power-on simulation of the RTL in Icarus (no control output unknown after reset), also run by `make check` and `make signoff` |
| `make top-ir-early` | Static drop of the top grid on its floorplan with uniform loads (estimate) |
| `make top-congestion` | Global route of the placed top, its congestion map and pictures |
| `make top-picture` | `runs/knoll_smem_routed.png` from the flow's final routing image (ImageMagick) |
| `make power`, `make power-bad` | Flat power of the full-load, one-port and idle workloads on both levels' final netlists with sign-off's typical parasitics and RTL activity set by name (about 20 minutes), and the same on a missing SPEF and a missing activity file, which it must reject; run by `make signoff` after the sign-off command, whose parasitics they read |
| `make ir-125`, `make ir-125-bad` | Static drop at 1.25 times full load, the top's worst plus the worst partition copy's own, against 3%, with the top's drop map; and the same on missing cell powers and on cell powers without one partition copy |
| `make cases` | Rewrites `tests/cases/*.hex` from `model/smem_ref.py` |

`build/` holds every product and is not committed.
