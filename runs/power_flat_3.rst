Flat power and drop at 1.25 times full load on the routed top
=============================================================

``make power`` and ``make ir-125`` (method in ``power_flat_2.rst``), run for the
first time on the final databases of both levels: the top of build
top_route_4 (``closure_7.rst``, inputs of commit 9ede761) and the partition's
rebuild of bank_route_4, each with the typical-corner parasitics of its own
whole ``signoff run`` (``parasitics/TT.spef``, read by instance path for each
of the eight partition copies). Both ran on this machine with nothing beside
them but the top's hold stage: ``make power`` in about 10 minutes (the RTL
bench built in 1 minute), ``make ir-125`` in about 7 minutes.

Matching and annotation, as the script printed them::

    full load: RTL run BENCH PASS, window 1316.2 to 3816.2 ns (2000 cycles); matched by name:
      flop 53401 of 53401, clock gate 762 of 762, sram 5440 of 5440, port 843 of 843
    one port: RTL run BENCH PASS, window 1316.2 to 3816.2 ns (2000 cycles), the same matches
    idle: RTL run BENCH PASS, window 16.2 to 20496.2 ns (16384 cycles), the same matches
    Parasitics: 3155 drivers without any, 0 partly annotated
    full load: 59603 of 965758 pins (6.17%) from the simulation
        898297 propagated: propagated by the power engine through the cell functions

The 3,155 drivers without parasitics were listed in a separate ``sta`` session
with the same netlists and SPEF files (``report_parasitic_annotation
-report_unannotated``): 3,151 are outputs of the clock tree's dummy loads
(``clkload*/Y``, 543 at the top and 2,608 in the eight partition copies), whose
outputs drive no net, and four are the unused input ports ``axi_araddr[1:0]``
and ``axi_awaddr[1:0]``. No driver of a connected net is without parasitics.

Standard-cell power at the typical corner (mW)
----------------------------------------------

=========  =====  ======  =====  =========  ======  =======
Workload   Level  Total   Clock  Registers  Logic   Leakage
=========  =====  ======  =====  =========  ======  =======
full load  top     65.32  10.71       9.93   44.68    0.155
full load  parts  104.00  23.06      21.97   58.98    0.651
full load  all    169.32  33.77      31.90  103.65    0.807
one port   top     20.78   4.86       3.07   12.84    0.195
one port   parts   32.42  11.99       6.44   13.99    0.669
one port   all     53.20  16.85       9.51   26.83    0.864
idle       top      3.87   2.90       0.76    0.21    0.207
idle       parts    0.99   0.22       0.15    0.62    0.853
idle       all      4.86   3.12       0.90    0.83    1.060
=========  =====  ======  =====  =========  ======  =======

Parts are the eight partition copies together. Clock is the clock tree's buffers and inverters with the clock gates (10.61 and
0.10 mW at the top at full load, 22.82 and 0.24 mW in the partitions); leakage
is also counted in the columns before it. The eight partition copies are within
0.6% of each other (12.96 to 13.04 mW at full load, 4.03 to 4.07 mW with one
port, 0.12 mW in idle).

Ratios against full load, standard cells only:

- idle: 2.87% (limit 15%), pass;
- one local port: 31.42% (limit 40%), pass.

SRAMs at the specification's powers (5 mW enabled and 0.2 mW disabled for each
256x128, 1.5 and 0.1 mW for each 256x32) by the enable activity of each window:
54.27 mW at full load (49.87% of cycles enabled), 17.20 mW with one port
(12.50%), 4.85 mW in idle (0.05%). Totals, standard cells and SRAMs: 223.60 mW
at full load (top 65.32, partitions 158.28), 70.40 mW with one port, 9.71 mW in
idle. Every total that includes the SRAMs is an estimate, and so are all
figures of this record in that the SRAMs' timing view, which sets the
transitions of the cells around them, is typical only.

Idle: the top's ungated clock tree is most of the idle power. Of 4.86 mW, the
clock tree and clock gates take 3.13 mW (64.3%) and leakage 1.06 mW (21.8%).
The eight partition root gates (``u_clk_rst.g_bank[*].u_root_gate``) are open
in 1.13 to 1.20% of idle cycles (the reset scrub), and every stage gate of the
top (60) and of the partition (39) in at most 1%; the control clock's gate is
open half the time. Of the 53,401 register clock pins, 51,516 are clocked in at
most 1% of idle cycles, 1,270 in some cycles and 615 every cycle: 98.8% are
gated.

Against ``power_flat_2.rst`` (the same method on the top after its clock tree,
without routing): a partition copy 13.0 mW at full load in both, idle
standard-cell power 4.86 against 5.0 mW, idle 2.87% of full load against 3.1%,
one port 31.42% against 31.4%.

Static drop at 1.25 times full load
-----------------------------------

``make ir-125`` with the full-load cell powers above and every SRAM enabled,
all at 1.25 times; the top is fed at the bumps of its sign-off configuration,
each partition copy alone over its M5 pins::

    rail        top  worst copy  top at copy  copy own       sum     sum  limit 3%
    VDD    12.60 mV     u_bank3     10.56 mV   2.61 mV  15.21 mV   2.17%  pass
    VSS    11.80 mV     u_bank4     10.52 mV   2.61 mV  14.41 mV   2.06%  pass

The sum is the top's worst drop plus the own drop of the copy whose supply pins
see the most drop at the top, against 3% of 0.70 V. The map of the top's drop
is ``knoll_smem_ir_125.png`` (VDD above, VSS below, scale 0 to 12.60 mV): the
drop is highest in the west 300 um of the spine, where the top's logic is
packed, and the partitions are drawn with the drop at their supply pins. These
figures are estimates, since the SRAMs are taken at the specification's
powers. On the top before routing (``power_flat_2.rst``) the same script read
2.64% on VDD and 2.00% on VSS.

Not checked: the build that follows top_route_4 (its hold stage adds buffers,
which this run does not have). The limits of the method listed in
``power_flat_2.rst`` stand: glitches are not counted, and the gates on the SRAM
read data see no input transition.
