# Knoll-SMEM

Knoll-SMEM is the shared memory of one GPU cluster: 64 KiB in eight banks behind four requester ports (three local compute units and one remote port), with a SECDED code and a poison bit on every 32-bit word and atomic operations executed inside the banks. It is built in ASAP7 at 800 MHz as one top level, `knoll_smem`, and one hardened partition, `smem_bank`, which the top places eight times. The specification is `doc/plan.rst`, the ports, registers and ordering rules are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![smem_bank routed: data SRAMs at the west and east edges, check SRAMs below the logic, M5 supply straps](runs/smem_bank_routed.png)

## Status

Not signed off as a whole. RTL freeze is declared at commit 5eac391: later RTL changes name their reason (a report, a review finding or a failing test) in the commit message.

The partition `smem_bank` is signed off: its whole `signoff run` on the build of commit 7c25fe9 gave SIGNOFF PASS (27 checks, DRC, LVS, gatesim, electrical and IR among them; figures in `runs/signoff.csv`, build in `runs/bank_route_2.rst`). The top `knoll_smem` is routed with no violation left by the router and has a final database and GDS (build of commits 3fff689 and 7c25fe9); its sign-off run of this landing left out drc and gatesim, passed 11 checks and failed 11 (below and in `signoff/pending`), six of them because Yosys refuses this build's netlist. Partition figures come from the build of commit 7c25fe9 and its recorded run; top figures from the build of commits 3fff689 (through detailed route) and 7c25fe9 (ECO and final stage); bench, coverage and mutant figures from the partition's recorded run and, for the top, from a run of those checks alone on the RTL of the freeze.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports on four banks | 51.2 GB/s | 51.20 GB/s | bench `test=stream` |
| Setup at SS, partition | 1.25 ns | +6.9 ps (sign-off, routed) | `runs/signoff.csv` |
| Hold at FF, partition | met | +4.2 ps (sign-off, routed) | `runs/signoff.csv` |
| Setup at SS, top | 1.25 ns | flow: -78.8 ps after the final stage (flow constraints, flow extraction), -57.5 ps at global route on the remote port's clock-gate enables; sign-off: -561 ps at SS on 41 endpoints from the core clock into the control clock (`u_err_collect` to `u_csr`), which the flow leaves to sign-off; -23 ps at TT | `runs/top_route_1.rst` |
| Hold at FF, top | met | flow: -26.2 ps at global route after hold repair reached its bound; sign-off: -85 ps (SS) to -77 ps (FF) from `u_bank2/evt_err_src` into `u_err_collect`, 48 to 355 endpoints; shift mode -115 ps from `rst_n` | `runs/top_route_1.rst` |
| Top clock tree (slow) | partitions balanced to the top's registers | at the clock tree stage (flow, estimated wires) partition registers -12 to +17 ps from the top's mean of 841 ps; routed (`make clocks`, flow extraction) top registers 727 to 855 ps (mean 788), port registers up to 57.9 ps from the mean (limit 62.5), partition registers 603 ps (east column) to 837 ps (west column), -185 to +49 ps from the mean: the trunk's balance, made on estimated wires, does not hold after routing | `runs/top_route_1.rst` |
| Partition clock tree | port registers within 5% of the period | port register skew 28.1 ps (SS), 22.3 (TT), 19.0 (FF) | sign-off `clocks` |
| Spine routing with the keep-out | no overflow | 0 overflow at global route (16.1% of tracks); detailed route clean in 8 passes | `runs/top_route_1.rst` |
| Partition cells | about 23,000 | 23,512 (synthesis), 25,888 routed | `runs/bank_route_2.rst` |
| Top cells | about 18,000 | 36,931 (synthesis, sign-off `size`); 51,091 routed with scan, clock trunk and repair buffers; planned size corrected | `runs/bank_synthesis_lanes.rst`, `runs/top_route_1.rst` |
| SLVT share | at most 32% | 19.2% partition (routed); 19.4% over all levels (50,073 of 258,195 cells, routed; `make size-figures`) | `runs/bank_route_2.rst` |
| Partition utilization at start | 52% | 52% with scan flops (56% routed) | `runs/bank_route_2.rst` |
| Idle standard-cell power | at most 15% of full load | 2.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| One local port | at most 40% of full load | 29.4% (estimate, placed netlists of an earlier build) | `runs/power_flat_1.rst` |
| Static IR drop, partition | 0.3% at full load | 0.18% VDD, 0.19% VSS (sign-off, SRAM powers of the specification, estimate) | sign-off `ir` |
| Static IR drop, top | 2.1% at full load | 1.14% VDD, 1.19% VSS (early run, uniform loads, estimate); 1.43% and 1.49% at 1.25 times; sign-off's drop on the routed top could not run on this build's netlist | `runs/top_ir_early_1.rst` |
| SRAM enables only on access or scrub cycles | checked in simulation | bench bounds on the models' enable counts | bench `test=workload`, `one_port`, `idle` |
| Same-word atomic every cycle, response within 6 cycles | 6 cycles in the partition | 6 cycles (11 from port head to response) | bench `test=latency` |
| Coverage, lines and branches | 90% | 98.8% and 97.5% (partition, recorded run); 98.0% and 96.6% (top, `--only design,bench,coverage,mutants`) | sign-off `coverage` |
| Mutants | survivors get better tests | partition 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit | partition: 8 chains of 676 or 677 flops, pass, DR-11 capture shown (17 of 41 flops differ); top: not run, the routed netlist has nets named as instances, which Verilator refuses | `make scan-sim-bank`, `make scan-sim-top` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (27 checks); top: partial run (`--only`, without drc and gatesim): SIGNOFF FAIL, 11 checks pass (lvs, routing, grid, placement, sdc, constrained, exceptions, levels among them), misses listed in `signoff/pending` | `runs/signoff.csv`, `signoff/pending` |

One partition mutant survives: `u_pipe.p4_valid` stuck at 1 in the update of `evt_psn_grp` (`rtl/smem_bank_pipe.sv:528`) changes that pin only while `evt_psn_valid` is low, whose value the specification does not define and the top's poison tracker never reads, so no test at the top's ports can see it. Coverage leaves the two-lane paths of the execute unit and issue logic uncovered (unreachable at four lanes) and the saturation of the error collector (more than 31 events in one control cycle, where at most 16 can arrive); no exclusions are configured.

The top is laid out against the partition's clock-tree views and signed off against its routed views (`make bank-views`). The two abstracts have the same size and pins; the routed one also obstructs a strip 1.1 um deep along the partition's outer edge, and `make abstract-match` checks that the top has no shape of its own there. The next build should write the flow's abstract with obstructions over the whole outline, so that the two are equal by construction (that changes the top's inputs, so it waits for a top rebuild).

The open items, in order:

1. Slew on the spine's long nets. Neither the partition's timing view nor the top's constraints give the partition pins a slew limit, so the flow placed no repeaters on the nets into the far partitions. With a 320 ps limit on every pin, the ECO stage found 805 nets over 95% of it and, after swapping their drivers to SLVT, 701 pins still over, up to 2 ns at `u_bank3/scan_mode` and on the request buses of `u_bank3` and `u_bank7`. Sign-off takes its limits from Liberty and the SDC, which set none at the partition pins, and finds 14 pins over (worst 0.49 ns at `_4505_/A`, 0.48 ns at the port `scan_mode`); at the partition pins the partition's timing tables are read far outside their range. The fix is a slew limit in the top's flow constraints, so that repair places repeaters, and a rebuild of the top from its clock tree.
2. Names: the clock trunk named each buffer's output net after the buffer, which Verilog forbids, so Yosys and Verilator refuse the routed netlist (`clock_column_14` and others). Sign-off's rtl, structure, crossings, equiv, power and ir checks and the top's scan shift simulation could not run on this build. `clock_trunk.tcl` now names the nets `*_net`; the top's floorplan and later stages must be rebuilt for it.
3. The top's sign-off: DRC and gatesim were left out of the top's run of this landing (its DRC runs window by window over the whole die, thirteen times the partition's area, and was left for a run of its own); design, bench, coverage and mutants ran at the top in a run of their own and passed. Flat timing needs the top's sign-off parasitics and was not run.
4. The partitions' clock after routing: the east column's partitions get their clock 234 ps before the west column's (pin arrivals 318 and 552 ps at the slow corner), where the trunk had balanced them on estimated wires; the trunk's delays need the routed wires' figures (or a trunk routed on known layers).
5. Top timing at sign-off: setup from the core clock into the control clock (-561 ps, left to sign-off by the flow's exception for its two-corner sessions, so never repaired), hold into the error collector from the partitions (-85 ps) and from `rst_n` in shift mode (-115 ps), and the clock-gate enables of `u_port_out_rmt` from `rmt_rsp_ready` (-57.5 ps at global route, the gate's clock pin about 214 ps ahead of its registers).
6. The flow's abstract for the top should cover the partition's whole outline, so that it equals the routed one by construction: sign-off's `macros` check fails on exactly that difference (`lef/smem_bank`, 11 layers).
7. The RTL run from a random power-on state (not a sign-off run, which starts RTL from zero) stops at the second edge on the partition's assertion at `rtl/smem_bank_pipe.sv:704`, which is armed by the partition's retimed reset before that reset is asserted.

Two `make` runs that share a level's stages must not run side by side: the stage check writes its `.want` file in place, and one run can read the other's half-written file and start the stage again. This happened once in this landing's session, on the partition's placement; the runs were stopped, the overwritten intermediate databases (global placement without I/O and I/O placement) are products of unchanged inputs, and every recorded stage checked unchanged afterwards.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, ASAP7 platform), Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command of CI (`.ci/run` calls it): reference-model self-test, four-state power-on check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff run --early` on the placed partition and the synthesized top |
| `make bank-final`, `make top-final` | A level from synthesis to GDS (stages `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-eco`, `-final`); a stage is redone only when the content of its inputs changes. Run one `make` at a time on a level's stages |
| `make bank-abstract`, `make bank-views` | The partition's LEF and Liberty views, one corner per session: from its clock-tree stage for the top's flow, and from the routed partition (in `final/`) for sign-off, flat timing and the top's GDS; `make bank-views-match` fails when the two abstracts differ |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks (clock report, scan shift simulation, flat timing, size figures) |
| `make abstract-match`, `make abstract-match-bad` | The top's layout against the routed partition's abstract, and the same check on a spoiled abstract, which it must reject |
| `make clocks`, `make scan-sim-bank`, `make scan-sim-top`, `make flat-timing`, `make size-figures` | The project's own checks on the final databases, each also run by `make signoff` |
| `make top-ir-early` | Static drop of the top grid on its floorplan with uniform loads (estimate) |
| `make top-congestion` | Global route of the placed top, its congestion map and pictures |
| `bash scripts/power_flat.sh` | Flat power of the full-load, one-port and idle workloads on the placed netlists (outside CI, about 25 minutes) |
| `make cases` | Rewrites `tests/cases/*.hex` from `model/smem_ref.py` |

`build/` holds every product and is not committed.
