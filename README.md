# Knoll-SMEM

Knoll-SMEM is the shared memory of one GPU cluster: 64 KiB in eight banks behind four requester ports (three local compute units and one remote port), with a SECDED code and a poison bit on every 32-bit word and atomic operations executed inside the banks. It is built in ASAP7 at 800 MHz as one top level, `knoll_smem`, and one hardened partition, `smem_bank`, which the top places eight times. The specification is `doc/plan.rst`, the ports, registers and ordering rules are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![smem_bank routed: data SRAMs at the west and east edges, check SRAMs below the logic, M5 supply straps](runs/smem_bank_routed.png)

## Status

Not signed off. RTL freeze is declared at commit 5eac391: later RTL changes name their reason (a report, a review finding or a failing test) in the commit message. The partition `smem_bank` has a routed database, GDS, views and a complete, recorded `signoff run` (SIGNOFF FAIL, 25 checks pass; `signoff/pending` lists each miss with its figure). The top `knoll_smem` is placed with scan, its clock tree is built around a trunk for the partitions (`runs/top_cts_2.rst`), and its global route has no overflow; its detailed route was started and stopped at half of the first pass to land, so the top has no GDS, no sign-off run, no flat timing and no scan simulation yet. The partition's last fixes (the constant net of the execute unit and the `scan_out` port buffers) were tried as an ECO on the routed partition; its router left 407 violations, so the ECO is not part of the flow yet. Partition layout figures come from the build of commit 4c01b6f (RTL of 7fc9aea), its sign-off figures from the run recorded in `runs/signoff.csv`, top layout figures from c8ce7c8, and bench, coverage and mutant figures from the recorded run (RTL and testbench of fc16252); runs/ holds the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, four ports on four banks | 51.2 GB/s | 51.20 GB/s | bench `test=stream` |
| Setup at SS, partition | 1.25 ns | +26.6 ps (sign-off, routed) | `runs/bank_route_1.rst` |
| Hold at FF, partition | met | +4.6 ps (sign-off, routed) | `runs/bank_route_1.rst` |
| Setup at SS, top | 1.25 ns | -79.3 ps at global route (flow, seven clock-gate enables from the remote port), not signed off | `runs/top_cts_2.rst` |
| Top clock tree (slow, estimated wires) | partitions balanced to the top's registers | partition registers -15.4 to +4.1 ps from the top's mean of 798 ps; top registers 728 to 909 ps; port registers up to 68.4 ps from the mean (limit 62.5 ps) | `runs/top_cts_2.rst` |
| Partition clock tree (slow, fast) | port registers within 5% | insertion 282 and 171 ps mean; port register skew 19.4 and 14.3 ps | `runs/bank_route_1.rst` |
| Spine routing with the keep-out | no overflow | 0 overflow at global route (15.7% of tracks) | `runs/top_cts_2.rst` |
| Partition cells | about 23,000 | 23,512 (synthesis), 25,291 placed | `runs/bank_route_1.rst` |
| Top cells | about 18,000 | 37,342 (synthesis); planned size corrected | `runs/bank_synthesis_lanes.rst` |
| SLVT share | at most 32% | 19.6% partition (routed); over all levels not measured | `runs/bank_route_1.rst` |
| Partition utilization at start | 52% | 52.0% with scan flops (55.4% routed) | `runs/bank_scan_1.rst` |
| Idle standard-cell power | at most 15% of full load | 2.4% (estimate, placed netlists) | `runs/power_flat_1.rst` |
| One local port | at most 40% of full load | 29.4% (estimate, placed netlists) | `runs/power_flat_1.rst` |
| Static IR drop, partition | 0.3% at full load | 0.26% (sign-off, SRAM powers of the specification, estimate) | `runs/bank_route_1.rst` |
| Static IR drop, top | 2.1% at full load | 1.14% VDD, 1.19% VSS (early run, uniform loads, estimate); 1.43% and 1.49% at 1.25 times | `runs/top_ir_early_1.rst` |
| SRAM enables only on access or scrub cycles | checked in simulation | bench bounds on the models' enable counts | bench `test=workload`, `one_port`, `idle` |
| Same-word atomic every cycle, response within 6 cycles | 6 cycles in the partition | 6 cycles (11 from port head to response) | bench `test=latency` |
| Coverage, lines and branches | 90% | 98.8% and 97.5% (partition); 99.3% and 98.1% (top) | sign-off `coverage` |
| Mutants | survivors get better tests | partition 30 of 30, control 19 of 20; top 30 of 30, control 20 of 20 | sign-off `mutants` |
| Scan shift through every chain | every bit | partition: 8 chains of 676 or 677 flops, pass, DR-11 capture shown; top not run on a final netlist | `runs/bank_route_1.rst` |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL: 25 checks pass, electrical open (constant net, three `scan_out` ports without a buffer); gatesim open in the recorded run and passing 22 of 22 runs with the testbench fix of this landing (gatesim alone); top not run | `runs/signoff.csv`, `signoff/pending` |

One partition mutant survives: `u_pipe.p4_valid` stuck at 1 in the update of `evt_psn_grp` (`rtl/smem_bank_pipe.sv:528`) changes that pin only while `evt_psn_valid` is low, whose value the specification does not define and the top's poison tracker never reads, so no test at the top's ports can see it. Coverage leaves the two-lane paths of the execute unit and issue logic uncovered (unreachable at four lanes) and the saturation of the error collector (more than 31 events in one control cycle, where at most 16 can arrive); no exclusions are configured.

The open items, in order: an ECO of the partition's two electrical misses that routes clean, and its new views taken to the top; the top's detailed route (about two and a half hours at eight threads, most of it in the west half of the spine, where placement packs the top's logic), final stage and whole sign-off; flat timing, the top's scan simulation, the clock report and size figures on the final databases; the clock-gate enables of `u_port_out_rmt` from `rmt_rsp_ready` (-79 ps, the gate's clock pin is about 200 ps ahead of its registers); the spread of the stock tree over the top's registers (180 ps) and the port registers' 68 ps from the mean; the top grid's via stacks for M5.W.2 (in the floorplan of this landing, not yet checked by a top DRC run). The RTL run from a random power-on state (not a sign-off run, which starts RTL from zero) stops at the second edge on the partition's assertion at `rtl/smem_bank_pipe.sv:704`, which is armed by the partition's retimed reset before that reset is asserted; the top's assertions, which had the same fault, now wait for four reset cycles.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`, ASAP7 platform), Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3.11 and GNU make.

## Use

| Command | What it does |
|---|---|
| `make check` | The test command of CI (`.ci/run` calls it): reference-model self-test, four-state power-on check, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through placement with its checks, and `signoff run --early` on the placed partition and the synthesized top |
| `make bank-final`, `make top-final` | A level from synthesis to GDS (stages `-synth`, `-floorplan`, `-place`, `-cts`, `-grt`, `-route`, `-final`); a stage is redone only when the content of its inputs changes |
| `make bank-abstract`, `make bank-views` | The partition's LEF and Liberty views, one corner per session: from its clock-tree stage for the top's flow, and from the routed partition (in `final/`) for sign-off, flat timing and the top's GDS; `make bank-views-match` fails when the two abstracts differ |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the project's own checks (clock report, scan shift simulation, flat timing, size figures) |
| `make clocks`, `make scan-sim-bank`, `make scan-sim-top`, `make flat-timing`, `make size-figures` | The project's own checks on the final databases, each also run by `make signoff` |
| `make top-ir-early` | Static drop of the top grid on its floorplan with uniform loads (estimate) |
| `make top-congestion` | Global route of the placed top, its congestion map and pictures |
| `bash scripts/power_flat.sh` | Flat power of the full-load, one-port and idle workloads on the placed netlists (outside CI, about 25 minutes) |
| `make cases` | Rewrites `tests/cases/*.hex` from `model/smem_ref.py` |

`build/` holds every product and is not committed.
