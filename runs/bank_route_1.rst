Partition to GDS, first pass
============================

``make bank-final`` (8 threads) took ``smem_bank`` from the RTL of commit
7fc9aea with the flow of commit 4c01b6f through scan insertion, placement,
clock tree, global and detailed routing, fill, the final report and GDS. The
machine ran the top's placement and the helpers' simulations beside it, so
the times are longer than on an idle machine.

=========================  ==========  =========
Stage                      Time        Memory
=========================  ==========  =========
Global placement           3 min       1.2 GB
Resizing, legalization     4 min       1.0 GB
Repair after placement     2 min       1.0 GB
Clock tree and repair      4 min       1.3 GB
Global route and repair    13 min      1.6 GB
Detailed route             111 min     16.2 GB
Fill, final report, GDS    10 min      1.7 GB
=========================  ==========  =========

Global route found no overflow (M2 34.9%, M3 32.4%, M4 35.0%, M5 5.5% of the
derated tracks). Detailed routing started with 12,357 violations, most of them
end-of-line keep-outs and shorts on M2 beside the cell pins, and took eight
iterations to reach none::

    [INFO DRT-0199]   Number of violations = 12357.
    [INFO DRT-0199]   Number of violations = 2078.
    [INFO DRT-0199]   Number of violations = 1780.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The routed netlist has 25,295 instances besides fill and taps, 4,970 of them
SLVT (19.6%). Wire length is 208,378 µm with 309,682 vias.

Timing in the flow's own final report is taken with the flow constraints, in
which ``scan_en`` is free. Its worst path (-45.2 ps, TNS -9,982 ps) runs from
``scan_en`` to the test enables of the clock gates, which the functional mode
holds at 0 and the shift mode times at 10 ns. Every other path meets, the
closest being the write of the check SRAM of sub-bank 1 at +1.8 ps. Sign-off
timing is in ``runs/signoff.csv``.

Clock tree, from ``scripts/clock_report.tcl`` on the routed database with its
SPEF, one corner per session::

    clock report at the slow corner, smem_bank
    registers                    5415  min   252.4  mean   282.0  max   300.4 ps
    registers on port paths       450  min   262.6  mean   275.6  max   292.4 ps
    port register skew            19.4 ps from the mean
    clock report at the fast corner, smem_bank
    registers                    5415  min   149.6  mean   171.4  max   191.0 ps
    registers on port paths       450  min   157.1  mean   167.6  max   180.1 ps
    port register skew            14.3 ps from the mean

The scan shift simulation on the routed netlist (``make scan-sim-bank``)
passed: eight chains of 676 or 677 flops, every bit of a flushed pattern
checked, with the four-state run in Icarus. In the DR-11 capture cycle with
the gate of P1 held low, 18 of the 41 flops behind that gate unload different
data than with the gate free.

Recorded sign-off run
---------------------

``signoff run signoff/smem_bank.toml --record -j 3`` on the same databases, with the RTL and testbench of commit
fc16252 (top assertions armed after four reset cycles), took 81 minutes beside the top's runs and wrote 26
figures to ``runs/signoff.csv``. Verdict SIGNOFF FAIL: 25 checks pass, DRC among them (4,654 s into the run),
electrical and gatesim stay open under their pending rows, and record failed only because its own pending row
was still listed (now removed). Electrical is unchanged (slew on the constant net, three ``scan_out`` ports
without a buffer). Gatesim passes 20 of 22 runs: the assertions no longer stop the runs, and test ``errors``
fails on both netlists at cycle 202. The bench's own scrub-interval tests (interval 0x34) had started a scrub of
bank 0 row 0, which was never written and holds random contents in the gate-level run, and the scrubber reported
it as uncorrectable (error status 0x6, one uncorrectable count); the RTL run passes because its memories start
at zero, which encodes clean. The bench now reads the power-on values before any scrub can run and accepts
only scrubber-reported errors before the first request (commit 66c6d7a); partition gatesim alone then passes 22
of 22 runs::

    OPEN  gatesim      20 of 22 items passed, 4698 s
            fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL 2 errors, after: ERROR cycle 202:
            error status: register 0x08 reads 0x00000006, expected 0x00000000

An ECO for the two electrical misses (constant nets to their own tie cells, a buffer at each such
``scan_out``) was run from the filled route of the partition. It added 522 cells and rerouted 529 nets, and
the router left 407 violations after about two and a half hours, so the ECO wrote no database, it is not in the
flow yet, and the partition of this landing has no ECO.
