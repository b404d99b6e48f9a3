The ECO's swaps session timed anew, and the hand-off views of top_route_6
==========================================================================

Swaps session
-------------

The swaps session of the top's ECO (``scripts/eco_top.tcl``) read setup
-1,697.4 ps after its swaps on the build of top_route_6, where a session of
its own on the same swapped layout read +7.83 ps (``closure_9.rst``). Three
sessions were run outside ``make`` on the flat database and parasitics of that
build (``5_4_eco_flat.odb``, ``eco_top.spef``), each with its swaps written to
a file of its own and nothing applied, at 4 threads:

===  ===================================================  ======================  ===========================
Run  Script                                               Swaps                   Summary after the swaps
===  ===================================================  ======================  ===========================
t1   as at commit 47066aa, with the summary printed       340 (145 setup, 221     incremental: setup -1,697.4
     again after ``sta::delays_invalid``                  hold)                   ps; timed anew: +7.83 ps
t2   timed anew (``sta::delays_invalid``) after the slew  340, byte-identical to  setup +7.83 ps, hold
     swaps and after each round                           the recorded list       -215.3 ps (below)
t3   as t2, with each round's guard slacks read before    342 (147 setup, 232     setup -40.9 ps at
     the round's first swap                               hold)                   ``u_csr.ue_count_q[12]``
===  ===================================================  ======================  ===========================

The timing anew after the swaps gives the fresh session's reading, so the
error lies in the incremental update, on the paths whose input and output
delays count from a reference register. In t3, with the guard slacks read once before each round, the hold rounds
swapped 232 cells (221 in t2) and setup fell to -40.9 ps on a control clock
path. The likely cause, not traced path by path, is that a guard read before
the round does not see the swaps already made on the same path in that round.
The committed script therefore still reads each guard slack incrementally,
after the round's earlier swaps. Those readings can still be wrong on paths
to and from the ports; the next round and sign-off read them anew.

The script of t2 was committed (7e84b65). Its swaps equal those that the ECO
stage of top_route_6 applied, so the ECO and final stages were recorded with
``RESTAMP=1`` without running, and t2's log stands as the build's swaps log.
The hold figure of -215.3 ps is that of the flow's constraints, which time the
scan paths into the control registers in the functional mode
(``closure_9.rst``); sign-off read hold +2.5 ps on this layout.

Hand-off views
--------------

``make views`` on the final databases of top_route_6 and the partition, with
the parasitics of their whole sign-off runs, wrote 18 files for each level in
11 minutes: GDS, LEF, netlist, the timing model at SS, TT and FF (one session
a corner, written without the port driver), the SPEF of each corner, and the
constraints of both modes as sign-off read them and resolved for each corner.
The mean clock arrivals that the resolved constraints count from::

    smem_bank   core_clk  slow 262.9 ps  typical 196.7 ps  fast 160.4 ps
    knoll_smem  core_clk  slow 725.2 ps  typical 555.4 ps  fast 461.3 ps
    knoll_smem  ctrl_clk  slow 669.8 ps  typical 477.4 ps  fast 368.2 ps

Since commit 47d1e5e the model sessions also print the earliest and latest rising
arrival at the clock pins, which each folder's README lists, because the
models' clock-tree path figures are not these arrivals (the top's slow model
gives 406.8 to 852.3 ps and its typical one 486.0 to 663.0 ps)::

    smem_bank   registers  slow 200.7 to 287.2 ps  typical 151.9 to 224.5 ps  fast 124.7 to 190.5 ps
    knoll_smem  registers  slow 606.5 to 894.9 ps  typical 439.0 to 696.1 ps  fast 338.8 to 586.8 ps
    knoll_smem  partition  slow 386.5 to 509.6 ps  typical 311.7 to 419.1 ps  fast 271.9 to 370.6 ps
                clock pins

The views were written again with that change, with the same mean arrivals.
``make views-bad`` now also fails on the missing clock pin arrivals of each corner.

The kit has one extraction rule set, so the three SPEF files of a level are
equal (checked by checksum on the partition's). ``make views-bad`` (the
partition with an empty parasitics folder) failed as it must, naming the three
missing SPEF inputs and every view that needs them.

Not run here: release 1.0 from one ``make signoff`` on a clean checkout.

Flat timing inside the partitions
---------------------------------

``make flat-timing`` checked only the paths across the partition pins. The
paths inside each partition copy, where the copy's clock pin sees the top's
tree, slew and common path that its own sign-off does not, went unchecked. The
check now also takes the worst path to every endpoint of a copy that starts in
the same copy, and fails on a negative slack. On top_route_6 (both levels'
final netlists, sign-off's parasitics), the run's summary lines::

    flat func slow: setup into 13.1 out 79.7 inside 15.2, hold into 82.7 out 19.8 inside 31.0 ps: PASS
    flat func fast: setup into 463.0 out 501.1 inside 535.7, hold into 3.2 out 5.6 inside 3.0 ps: PASS
    flat shift slow: setup into 5044.2 out 8829.7 inside 8765.2, hold into 81.3 out 19.8 inside 31.0 ps: PASS
    flat shift fast: setup into 5805.0 out 9251.1 inside 9285.7, hold into 3.2 out 5.6 inside 3.0 ps: PASS

The worst hold inside at FF is +3.03 ps, from ``u_bank1/u_queue/entry[816]``
to ``u_bank1/u_pipe/p1_data[11]``, the partition's own sign-off figure
(+3.0 ps): placed in the top, the copies lose no hold. ``make
flat-timing-bad`` gained a case with a hold uncertainty of 60 ps on the core
clock (``tests/cases/flat_hold_spoil.sed``), which the check rejected with
``FAIL: 36880 hold endpoints have negative slack on paths inside the
partitions`` (and 38 on paths out of them); the two earlier cases were
rejected as before.
