========================
Knoll-SMEM Specification
========================

Knoll-SMEM is the shared memory of one GPU cluster. It holds 64 KiB in eight
banks, serves four requester ports, protects each 32-bit word with a SECDED
code and executes atomic operations inside the banks. It is built in ASAP7 at
800 MHz as one top level (``knoll_smem``) and one hardened partition
(``smem_bank``), which the top places eight times as ``u_bank0`` to
``u_bank7``. The top contains the port buffers, the request and response
crossbars, the poison tracker, the control registers and the clock and reset
control. Each partition is one bank with its request queue, two sub-banks of
SRAM, the read-correct-write pipeline and a scrubber.

What is seen at the ports and registers is specified in the Knoll-SMEM
interface. This document gives the structure, the timing and the physical plan
behind it. All sizes, areas and power figures in it are planned until a run
measures them.


Address map
===========

A request addresses one row of four 32-bit words (16 bytes). The global row
number ``addr[11:0]`` is split as follows.

====  ========  =============================================
Bits  Field     Use
====  ========  =============================================
2:0   bank      selects ``u_bank0`` to ``u_bank7``
3     sub-bank  selects one of the two SRAM pairs in the bank
11:4  SRAM row  address of the 256-row macros
====  ========  =============================================

Consecutive rows therefore rotate over the banks, and within a bank they
alternate between the sub-banks. The partition receives ``addr[11:3]`` as its
9-bit address, with the sub-bank in bit 0.


Top level
=========

The units of the top are listed west to east along the data flow. The top
ports are on the west edge, and the spine runs east from them between the two
rows of partitions. In port names ``<P>`` stands for a requester port prefix
(``lcl0``, ``lcl1``, ``lcl2`` or ``rmt``).

=====================  =============================================================================
Unit                   Content
=====================  =============================================================================
``smem_port_in`` (4)   Two-entry skid buffer per port. ``<P>_req_ready`` is a register output that
                       depends on the occupancy alone.
``smem_req_arb``       One round-robin arbiter per bank over the port heads that target that bank
                       and are eligible (see Flow control). A port is granted at most once per
                       cycle, because its head names one bank.
``smem_req_xbar``      The four granted port buses, registered after arbitration and broadcast east
                       along the spine. At each column a 4:1 select per bank loads a column register
                       next to the partition pins.
``smem_rsp_xbar``      The response arbiter at the west end and one westward bus per port. At each
                       column the bus takes the response of the bank that presents one for that
                       port, and it is registered once at the west end.
``smem_port_out`` (4)  Response buffer of seven entries per port. ``<P>_rsp_valid`` comes from a
                       register. Its clock gates open on a waiting or arriving response, and the
                       head register holds its value while the port stalls.
``smem_psn_trk``       Collects poison events from the banks and pulses ``bar_psn_flag[grp]``.
``smem_csr``           AXI4-Lite slave on ``ctrl_clk`` with the scrub interval, error status,
                       counters, error log and error injection.
``smem_scrub_timer``   Scrub tick generator in the ungated core domain.
``smem_clk_rst``       Control-clock gate, eight partition root gates and the reset synchronizers.
=====================  =============================================================================

Arbitration at the west end works only on registered state, and each signal
that crosses the spine is launched and captured by registers. No
combinational path crosses the spine in either direction.


Bank partition
==============

Each sub-bank has one ``fakeram_256x128`` for data and one ``fakeram7_256x32``
for the 28 check bits and 4 poison bits of its rows. Both macros of a sub-bank
are enabled together and only in cycles in which an access or a scrub uses the
sub-bank. The SRAMs, clock gates and synchronizers are instantiated behind the
wrappers ``smem_sram_data``, ``smem_sram_chk``, ``smem_clk_gate``,
``smem_sync`` and ``smem_rst_sync``.

Pipeline
--------

The stages below are numbered as seen at the partition pins. A request is in
P0 in cycle t0 and, without contention, in P1 in t0+1.

======  ============================================================================================
Stage   Work
======  ============================================================================================
P0      Input register. The request bypasses to P1 when the queue is empty and issue is allowed, and
        is written into the 9-entry request queue otherwise.
P1      Issue register. It drives the SRAM address, chip enable and write enable of its sub-bank.
        The operand words are decoded with their own check bits. A full write is written here. The
        response notification (``evt_note_valid``, ``evt_note_port``) is on the pins in this cycle.
P2      SRAM read data and syndromes.
P3      Correction of the four words, and merge of rows forwarded from older accesses to the same
        row in P5 to P8 (the newest wins).
P4      ``ATOMIC_LANES`` 32-bit ALUs. The result register feeds the ALU operands of the next cycle
        directly, which covers an access one cycle behind on the same row.
P5      Result register with the new and the old row. Fresh check bits are encoded for the new row,
        and the response is made.
P6      SRAM write of the whole row for partial writes, atomics, full writes carried from P1, and
        reads or scrubs that found an error.
P7, P8  The rows of the two accesses ahead, kept for forwarding.
======  ============================================================================================

Issue takes the oldest queued request first, then the request in P0, and then
a pending scrub. Requests to one bank are issued in the order in which they
arrive.

Hazards
-------

The hazard rules are applied when an access is about to enter P1, with the
older accesses then in P2 to P6.

* If an older access to the same row is in P2 to P6, the new access does not
  read the SRAM. It takes the row at P3 from P4 to P8, which together hold
  all accesses issued up to five cycles earlier. A full write in this case is
  carried to P6 and written there, so that the write-back of an older read of
  the same row cannot land over it.
* Otherwise the access reads the SRAM, or a full write writes it at P1. If the
  access in P5 writes the same sub-bank at P6 in the next cycle, the new
  access waits one cycle.

Each access carries its row, as it leaves it, from P5 down to P8, whether or
not it writes the SRAM. A younger access of the same row therefore always has
a source, even behind a read that found no error. Reserved opcodes do not
access the SRAM and are not matched by these rules. They leave the pipeline
after P5.

The read-to-write distance is five cycles, an odd number. A stream of atomics
over consecutive rows of one bank therefore writes one sub-bank while it reads
the other.

With ``ATOMIC_LANES`` at 2, an atomic whose mask has words in both halves of
the row stays in P4 for two cycles (words 0 and 1, then 2 and 3), and the next
issue is one cycle later. For CAS only ``mask[0]`` and ``mask[2]`` count. A
same-row access behind it waits one cycle at P3 and merges from P5, and it
does not see a half-updated row. The notification of such an atomic is sent
one cycle late, in its P2 cycle, so that each notification is on the pins
exactly four cycles before its response can be loaded from P5.

Responses
---------

At the end of P5 a response enters the response storage, which has 9 entries
shared by the four ports and keeps order per port only (a FIFO of entry
indices per port). A response grant from the top is captured in the grant
input register. In the cycle in which that register is valid, the bank loads
its response register with the oldest response held for the granted port,
taken from the storage or, when the storage holds none for that port, straight
from P5. Without contention the response register drives ``rsp_*`` in t0+6.

Scrubber and events
-------------------

Each ``cfg_scrub_tick`` makes one scrub pending, and a tick that arrives while
a scrub is pending is dropped. A pending scrub issues only in a cycle in which
no request issues. It reads the row named by a 9-bit counter (sub-bank in bit
0), and it writes the row back at P6 only when it found an error. Because P6
writes are made in issue order and a scrub in flight is forwarded like any
other access, a scrub cannot overwrite a newer write.

The poison event of a read or an atomic whose response carries a poison bit is
registered when the error is known and is on the pins no later than t0+5. The
error event of an access is registered once, at P4, and reports the worst
error found in the row read from the SRAM or in the request's operand words.

``evt_busy`` is the registered OR of the next-state valid bits of P0, the
queue, P1 to P8, the response storage, the grant input register, the response
register and the pending scrub. P6 to P8 are included because stale
forwarding copies must not survive a period with the clock stopped.


Latency and throughput
======================

The table traces one request without contention. Cycle a is the first cycle
in which the request is at the head of its skid buffer, one cycle after the
port accepted it.

========  ================================================
Cycle     Event
========  ================================================
a         Head of the skid buffer, request arbitration
a+1       Port bus register
a+2       Column register
a+3 (t0)  P0
a+4       P1, notification on the bank pins
a+5       West notification register, response arbitration
a+6       Grant register
a+7       Column grant register
a+8       Bank grant input register, request in P5
a+9       Response register on ``rsp_*`` (t0+6)
a+10      West response register of the port
a+11      ``<P>_rsp_valid``
========  ================================================

A request accepted in cycle c is answered in cycle c+12 at the earliest, and
its response leaves the partition six cycles after it arrives there. The
grant round trip fits inside the pipeline because the notification is sent at
P1 and the grant reaches the bank in the request's P5 cycle.

When the four ports stream to four different banks, each port moves one
16-byte row per cycle. The throughput is then 4 x 16 B x 800 MHz, which is
51.20 GB/s. This figure is planned until the streaming testbench run measures
it.


Flow control
============

Request side
------------

For each bank b and port p the west arbiter counts ``out[b][p]``, the requests
granted and not yet answered, from the request grant to the response grant. It
also keeps the bank total ``tot[b]``. A head request of port p is eligible for
bank b when both of these hold:

* ``out[b][p] < D``
* ``tot[b] + R < S``, where R is the number of other ports q with
  ``out[b][q] = 0``

The second condition reserves one slot of the bank for each port that has
none. With D = 6 and S = 9, a port that has reached its limit leaves one
slot for each of the other three.

Response side
-------------

The response arbiter counts ``pend[b][p]``, the responses notified and not yet
granted, including a notification that arrives in the current cycle. Each
cycle it forms a matching with at most one grant per bank and at most one per
port, and grants only where the port has a credit for its output buffer. Ports
take turns in a rotating priority, and each port chooses among its banks in
round-robin order. A grant decrements ``out[b][p]`` and ``pend[b][p]`` and
spends one credit of port p. The partition has one response register, and the
matching ensures that it is asked for one response per cycle.

Depths
------

Each credit loop is as deep as its round trip in cycles, so that a single
stream sustains one transfer per cycle.

*Port output buffer, C.* A response grant decided in cycle k reaches the grant
register in k+1, the column in k+2, the bank grant input register in k+3 and
the response register in k+4. It is in the west response register in k+5 and
in the output buffer in k+6. If the requester accepts it in k+6, the freed
entry returns its credit through a register, and the credit can be used by
the decision in k+7. The loop is seven cycles long, which gives C = 7 entries per port.

*Per bank and port, D.* A request granted in cycle a is in P1 in a+4, where its
notification is on the bank pins. The west end registers the notification in
a+5 and can grant the response in the same cycle, and the arbiter sees the
lower count in a+6. One request therefore holds its slot for six cycles, and a
port that streams to one bank needs D = 6.

*Bank capacity, S.* The bank must hold all requests that have been granted and
whose response has not been granted. One port may hold D of these, and each of
the other three ports keeps one reserved slot, which gives S = D + 3 = 9. In the worst
case all S requests wait in the queue (behind two-cycle atomics or sub-bank
conflicts) or all S responses wait in the storage for grants. The request
queue and the response storage both have S = 9 entries. The bank cannot run
out of response room, and the top does not send it more than it can hold.
The partition therefore has no request ready signal.

A requester that holds its ``rsp_ready`` low fills its output buffer, and its
responses then stay in the banks. It can hold at most D slots of any bank, and
the other ports keep S - D = 3 slots there. The bound that follows is given in
the Knoll-SMEM interface, Back-pressure.


Clocks
======

The core clock (port ``clk``, SDC clock ``core_clk``) has a period of 1.25 ns
and enters at the west edge on the spine. Setup is timed at SS (0.63 V,
100 °C) with OCV, and hold at SS and FF. Uncertainty is 35 ps for setup and 8
ps for hold.

The SRAM macros have only a typical timing view (clock to ``rd_out`` 0.218
ns). Their paths carry the 10% derate for such views, and their slack is an
estimate until a slow view exists.

Control clock
-------------

``ctrl_clk`` is made near the clock root by one ``smem_clk_gate`` on ``clk``,
enabled by the input ``ctrl_phase``. The cluster clock controller drives
``ctrl_phase`` high in each core cycle that ends with a control-clock edge, so
in functional mode ``ctrl_clk`` is ``core_clk`` divided by 2 (2.5 ns). The AXI
master runs on the same control clock, and ``ctrl_phase`` is its phase at the
boundary. Paths between the two domains are synchronous and are timed as
single-cycle paths of 1.25 ns. Core-rate error events are accumulated in the
core domain until the next core edge that is also a control edge, and none is
lost.

Partition root gates
--------------------

Each partition clock passes a root-level gate placed at the partition's
column. The gate is an ``smem_clk_gate`` with its test enable on ``scan_en``.
Its enable is a register at the column, in the ungated core domain, loaded
with the OR of the terms below.

============================  ======================================================================
Term                          Reason
============================  ======================================================================
Core reset window             The bank's synchronous reset needs clock edges. The window covers the
                              asserted reset and four cycles after its release.
Request for the bank          The value being loaded into the column request register and the value
                              it holds. The first gives the edge that loads P0 and the second the
                              edge after it, before ``evt_busy`` follows.
Response grant for the bank   The same two values of the column grant register.
Scrub tick for the bank       The same two values of the column scrub-tick register.
Injection armed for the bank  The bank must see the injection enable rise and fall.
``evt_busy``                  Work in the queue, the pipeline up to P8, the storage or the response
                              registers.
============================  ======================================================================

A request is known at the west end two cycles before it is in the column
register. The enable can therefore come from registers at the column, with a
short path to its gate. The column registers are balanced against the partition's
insertion delay, which is taken from the partition's timing view.

Top clock tree
--------------

The top's registers and stage gates are clocked by the tree builder's tree. The
eight root gates and the control-clock gate are not part of it: a driver at the
``clk`` port feeds a trunk of one repeater per column on the spine's centre
line, a column buffer, and a tap buffer beside each root gate, and the
control-clock gate has its own tap next to the port. Each partition's pin must
see the clock earlier than the top's registers by the partition's insertion
delay at the slow corner (``max_clock_tree_path`` of its slow view, 261 ps for
the present partition), and the control-clock gate earlier by the delay of its
own tree. The script measures both against the mean arrival at the top's
registers and places delay buffers ahead of the early taps and, where the
eastern column is still late, ahead of the top's tree. The registers behind
every gate then lie within 16 ps of the top's mean at the slow corner, at a
mean insertion delay of about 800 ps (estimated wires).

Stage gating
------------

Under the one-port workload each bank gets a request every eight cycles and
stays busy for about nine, so its root gate is open in nearly every cycle
(99.6% in the first flat power estimate). Root gating therefore saves power
only when the memory is idle. Every pipeline stage, queue entry and storage entry in the
partition, and each skid buffer entry, bus register, column register and
output buffer entry in the top, is therefore clocked through its own
``smem_clk_gate`` on its load enable. Valid bits have no stage gate, so that
they can clear.


Resets
======

``rst_n`` (core domain) and ``ctrl_rst_n`` (control domain) are active low and
asserted asynchronously. Each is synchronized for both assertion and release
by an ``smem_rst_sync`` (two flops, bypassed by ``scan_mode``) on its own
clock. The logic therefore enters and leaves reset on a clock edge, and both
macros of a sub-bank see the same last write enable. Functional registers have
a synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset.

The synchronized core reset drives each partition's ``rst_n`` directly. The
partition retimes it through one local flop and is therefore reset one cycle
after the top. Every ready output is held low while the synchronized reset of
its domain is asserted. A core reset alone empties the queues, pipelines,
buffers and counts, drops the requests in flight and keeps the SRAM contents
and the control registers. A control reset alone returns the control registers
to their reset values while traffic continues. The outcomes at the ports are
given in the Knoll-SMEM interface, Resets.


Test
====

The design is fully scanned. Each partition has 8 chains, and the top has 8
chains, each of which threads the partition chains of the same index in bank
order and then its own top segment::

   scan_in[i] -> u_bank0 ... u_bank7 -> top segment i -> scan_out[i]

The partition scan ports are present from the RTL on, with ``scan_out`` tied
low until the chains are stitched at layout. Synthesis maps to flops without
scan, and each flop is replaced by the scan flop of the same drive and
threshold voltage after the floorplan (``SDFHx*``, which has an inverting
output only, so data inverts at every flop of a chain). The chains are
stitched after global placement. Flops on one clock net are kept together and
ordered along serpentine bands of rows, so that a shift path crosses between
gated branches of the clock tree only where a run of flops ends, and each
level's flops are cut into 8 runs of equal length. A synchronizer's first
stage is always followed by its own second stage. Scan shift runs at 100 MHz
(``core_clk`` at 10 ns in mode ``shift``).

``scan_en`` selects shift and drives the test enable of every clock gate. In
capture the gate enables are therefore live and are tested. ``scan_mode``
only bypasses the reset synchronizers. In shift mode the control-clock gate is
held open by ``scan_en``, and the control-domain flops shift on each core
edge.


Floorplan
=========

Partition outline
-----------------

The partition outline is set for 52% starting utilization, counted as cells,
taps and macros over the core, with its height fixed by the 84 µm data SRAM.
The first synthesis (``ATOMIC_LANES`` = 4) gave 23,512 cells. Each flop counts
at the size of the scan flop that replaces it after the floorplan, which gives
a cell area of 3,873 µm² in place of the planned 3,620 µm².

====================  =================  ===========================================================
Quantity              Value              Basis
====================  =================  ===========================================================
Cell area             3,873 µm²          Synthesis, 23,512 cells, flops at scan flop size
Macro area            3,511 µm²          2 x 16.72 x 84 µm plus 2 x 8.36 x 42 µm
Core area at 52%      14,202 µm²         (cells + macros + taps) / 0.52
Core height           84.24 µm           312 rows of 0.27 µm, the height of the data SRAM
Core width            168.59 µm          Area over height, on the placement grid
Die                   172.91 x 88.56 µm  2.16 µm margin for the supply ring, aspect 2.0 to 1
====================  =================  ===========================================================

In the partition's frame the crossbar pins are on the north edge, which
faces the spine. The data SRAM of sub-bank 0 stands at the west core edge,
mirrored so that its pins face east, and that of sub-bank 1 at the east core
edge with its pins facing west. Each check SRAM stands on the far (south) edge
about 10 µm inward of its data SRAM, with its pins toward the centre. The gap
carries the data SRAM pins of the lower 42 µm (mostly ``rd_out``) up past the
check SRAM on M3 and M5. The queue, scheduler, ALUs and response storage sit
between the macros near the pin edge.

The partition has 457 signal pins (250 inputs including ``clk``, 207 outputs).
They are centred on the north edge and split between M3 and M5, with 0.384 µm
between pins on each layer, which spreads them over about 88 µm. Routing uses
M1 to M5.

Top outline
-----------

The north row holds ``u_bank0`` to ``u_bank3``, mirrored about x, and the
south row ``u_bank4`` to ``u_bank7``, west to east. Bank b is therefore in
column b mod 4. Adjacent partitions in a row are 9.826 µm apart, the 10 µm
channel rounded down to the placement grid. The spine lies between the two rows, and the pin edges of both rows face it. The top routes
signals on M1 to M7 and may cross the partitions on M6 and M7. M8 and M9 carry
power.

===========  =====================================================================
Item         Plan
===========  =====================================================================
Core width   4 x 172.91 + 3 x 9.826 = 721.12 µm
Core height  2 x 88.56 + 100.44 (spine) = 277.56 µm
Die          725.44 x 281.88 µm, with a 2.16 µm margin
South row    y 2.16 to 90.72 µm, columns at x = 2.16, 184.90, 367.63 and 550.37 µm
Spine        y 90.72 to 191.16 µm
North row    y 191.16 to 279.72 µm, same columns
Top ports    West edge, within the spine's height
===========  =====================================================================

The top has 1,604 signal ports. On M4 and M6 with two tracks between pins,
the 100.44 µm of west edge holds 1,046 plus 784, which is 1,830 pins.

Spine
-----

The spine height follows from the wires that run along it. The broadcast
request buses and the westward response buses pass all columns up to
column 3, and the point-to-point signals of each bank end at its column. The
count below is for the section just west of the column-3 taps and for the
busiest section, between columns 0 and 1. A request bus carries valid, bank,
row, opcode, mask, data, check bits, poison bits, tag and group (192 wires). A
response bus carries valid, data, check bits, poison bits, tag and status (169
wires). Each bank has 5 wires east (grant 3, scrub tick 1, injection enable 1)
and 25 west (notification 3, poison 6, error 15, injection done 1). Each scan
chain crosses each section four times, because it runs east along the north
row, back west to ``u_bank4``, east along the south row and back west to
``scan_out``.

====================================  ===========  ==============  =============
Group                                 Wires        Columns 0 to 1  Column-3 taps
====================================  ===========  ==============  =============
Request buses, east                   4 x 192      768             768
Response buses, west                  4 x 169      676             676
Injection word and mask, east         41           41              41
Reset, scan enable, scan mode, clock  4            4               4
Scan chain hops                       4 x 8        32              32
Bank signals, east                    5 per bank   30              10
Bank signals, west                    25 per bank  150             50
Total                                              1,701           1,581
====================================  ===========  ==============  =============

The spine routes along M4 (48 nm pitch, 20.8 tracks per µm) and M6 (64 nm
pitch, 15.6 tracks per µm), 36.5 tracks per µm together, of which about half
remain usable after the power vias. At 18.2 usable tracks per µm the busiest
section needs 93.3 µm and the column-3 taps 86.7 µm. The spine is made 100.44
µm high (372 rows), which leaves about 7% of the tracks for the local wiring
of the column selects.

Keep-out
--------

The 25 x 25 µm keep-out for the process and thermal monitor stands east of
the column-3 taps, where no bus runs, and is centred vertically in the spine.
With the partition pins over x 561.6 to 648.6 µm in column 3, it is placed at
x 655.32 to 680.32 µm and y 128.44 to 153.44 µm. It is a placement blockage and
a routing blockage on M1 to M7. It takes none of the spine's tracks.


Port budgets
============

Top-level ports
---------------

The top budgets are the specification's. Every top input except
``<P>_rsp_ready`` is captured by a register at the west edge, and each output
comes from one. ``<P>_rsp_ready`` decides in its own cycle whether the head of
the output buffer is taken, so it reaches the head register's load select, the
buffer's occupancy and the credit register directly. It never drives a
clock-gate enable, because a gate is clocked about 0.2 ns ahead of its
registers and would leave the remote port's 0.68 ns budget too little of the
cycle.

==================================  =====================  ===========  ============
Ports                               Clock                  Input delay  Output delay
==================================  =====================  ===========  ============
``lcl0_*``, ``lcl1_*``, ``lcl2_*``  ``core_clk``           0.50 ns      0.50 ns
``rmt_*``                           ``core_clk``           0.68 ns      0.68 ns
``bar_psn_flag``                    ``core_clk``                        0.56 ns
``ctrl_phase``                      ``core_clk``           0.50 ns
``axi_*``                           ``ctrl_clk``           1.25 ns      1.25 ns
All ports, mode ``shift``           ``core_clk`` at 10 ns  3.0 ns       3.0 ns
==================================  =====================  ===========  ============

Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Partition ports
---------------

Each partition input is captured by a register at the partition edge, and
each output comes from a register. On the top side each input is driven from
a register at the partition's column, and each output is captured at the west
end of the spine or, for ``evt_busy``, at the column. Port budgets count from
the mean clock arrival at the registers on either side.

=============================================================  =============  ==============
Ports                                                          Input delay    Output delay
=============================================================  =============  ==============
``req_*``, ``rsp_grant_*``, ``cfg_scrub_tick`` (column)        0.40 ns (32%)
``rst_n``, ``cfg_inj_*``, ``scan_*`` (west end)                0.80 ns (64%)
``rsp_*``, ``evt_*``                                                           0.80 ns (64%)
All ports, mode ``shift``                                      3.0 ns (30%)   3.0 ns (30%)
=============================================================  =============  ==============

The column inputs come from registers next to the partition pins, so their
part is a clock-to-output delay and a short wire, and 0.40 ns also covers the
residual skew between the ungated spine clock and the gated partition branch,
which the budgets do not see. The reset and the injection controls come from
the west end of the spine and get 0.80 ns. Each output crosses up to about
650 um of spine and the column selects before the west register, the longest
paths of the top, and gets 0.80 ns.

The partition keeps 1.25 - 0.80 - 0.035 = 0.415 ns for clock to output and an
output buffer, and at least the same for an input buffer and the setup of its
edge register. The minimum delays are 0 for all ports, so that hold is met
within each level, and flat timing across the hierarchy checks the joined
paths. In mode ``func`` ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis.


Power and IR drop
=================

Workloads
---------

=========  =========================================================================================
Workload   Traffic
=========  =========================================================================================
Full load  Each of the four ports issues a 4-word atomic add every cycle over consecutive rows, port
           p starting at row 1026p. The ports never meet on a bank or a row, and each atomic reads
           and writes the SRAM. Scrub runs at the reset rate.
One port   ``lcl0`` alone with the same stream. Scrub runs at the reset rate.
Idle       No requests. Scrub runs at the reset rate.
=========  =========================================================================================

Standard-cell power is total power less the macros. The ratios idle to full
load and one port to full load come from a flat power analysis of all levels,
because the sign-off power check counts each partition with the power of one
run. The analysis takes the final netlists of both levels at the typical
corner and the parasitics that sign-off extracts for each level, with every
partition copy annotated by its instance path. The activity comes from an RTL
simulation of each workload over its measurement window. It is set by name on
every register output, clock-gate enable and gated clock, SRAM pin and input
port of the netlists, since synthesis names each flop after its register, and
the power engine propagates it through the logic between them. The loads of
the SRAM read data take the read data's activity, because the engine does not
propagate through an SRAM. The share of pins annotated this way is reported
with each analysis. The SRAM enable activity of each macro is taken from the
same simulation.

The SRAMs are taken at the specification's powers rather than those of their
Liberty model: 5.0 mW enabled and 0.2 mW disabled for each
``fakeram_256x128``, and 1.5 mW and 0.1 mW for each ``fakeram7_256x32``,
weighted by the macro's enable activity in the window. SRAM power enters the
total and not the ratios. Every figure that rests on these powers, or on the
typical-only SRAM timing view, is an estimate.

============================  ==========================================================
Target                        Limit
============================  ==========================================================
Idle standard-cell power      15% of full load
One-port standard-cell power  40% of full load
SRAM enables                  High only in access or scrub cycles, checked in simulation
Static IR drop per rail       3% at 1.25 times full load
SLVT cells                    32% of cells
============================  ==========================================================

IR drop
-------

Static drop is proportional to current, so 3% at 1.25 times full load is 2.4%
at full load. The drops of the two levels add, and the allowance is split into
2.1% for the top and 0.3% for the partition. At the typical supply of 0.70 V
these are 14.7 mV and 2.1 mV.

The top takes most of the allowance because its mesh carries the current of
the whole die, from the bumps through M9 and M8 and down the M7 and M6 stacks
to the partitions' M5 pins and the spine rails. A partition's grid carries
only its own current, from the M5 straps that form its supply pins and run its
full height, through short lengths of cell rail. Its share is that drop with
margin, so that one partition grid serves every copy whatever the top's drop
at that copy. The sign-off drop check holds each level against its own share
at full load.

For the drop analysis each macro is taken as enabled, at 5.0 mW per
``fakeram_256x128`` and 1.5 mW per ``fakeram7_256x32``. That is 13.0 mW per
partition and 104 mW for the eight. Disabled macros draw 0.2 mW and 0.1 mW,
which gives 4.8 mW for all SRAMs at idle. These are the specification's
figures for an abstract SRAM model and are estimates.

The drop at 1.25 times full load is also computed across the hierarchy for
each rail. The top is fed at its bumps, at the points of its sign-off
configuration, and the partition over its M5 pins. Every SRAM draws 1.25
times its enabled power, and every standard cell 1.25 times its power in the
full-load window of the flat analysis. The partition copy with the largest
drop at its supply pins is then analysed alone with its own cell powers. The
top's worst drop plus that copy's own worst drop must not exceed 3% (21 mV).
The sum is larger than the drop at any one cell, because the top's worst drop
need not lie at that copy.

Grid
----

The supply is fed by bumps at 50 µm pitch, with VDD and VSS alternating (VDD
where column plus row is even). On the 725.44 x 281.88 µm die this is an array
of 14 by 5 bumps centred on the die, and each rail's bump serves about
5,000 µm². M8 and M9 carry a VDD and a VSS strap in turn every 3.125 µm, so
that each net has a strap every 6.25 µm. The straps are 1.6 µm wide and 1.5 µm
apart, and every 16 µm pad covers two straps of its net on each layer. The
drop analysis feeds each bump at the four crossings of its net's M8 and M9
straps under the pad. M6 and M7 are used for power only to reach the
partitions' supply pins and the spine rails. M6 straps cross the partitions
every 10.8 µm, with one extra VDD and VSS pair at each partition's middle
height. Inside the partition the grid is the cell rails and vertical M5
straps, which also pick up the SRAMs' M4
supply pins and form the partition's supply pins.


Size
====

The estimates are 23,000 cells per partition and 18,000 for the top. The flops
recounted from the structures above are listed below. The synthesis count
decides, and the planned sizes in this document are corrected when it is
known. Nothing is added or removed to meet an estimate.

===========================================================  =====
Partition structure                                          Flops
===========================================================  =====
Input registers (request, grant, configuration, reset)       238
Request queue, 9 entries of 190 bits with pointers           1,730
P1 to P4 stage registers                                     1,028
P5 result register (new and old row)                         300
P6 write register, P7 and P8 copies                          455
Response register                                            171
Response storage, 9 entries of 168 bits with per-port order  1,680
Events, scrub and injection                                  40
Total                                                        5,642
===========================================================  =====

======================================================  ======
Top structure                                           Flops
======================================================  ======
Skid buffers, 4 ports x 2 x 192                         1,536
Port bus registers, 4 x 192                             768
Column request registers, 8 x 191                       1,528
Arbitration state, notification and grant registers     370
West response registers, 4 x 169                        676
Output buffers, 4 x 7 x 168 with pointers               4,740
Event registers and poison flags                        208
Control registers and event transfer                    213
Scrub timer, injection and clock control                304
Total                                                   10,343
======================================================  ======

The first synthesis counted 23,512 cells (5,411 flops) for the partition at
four lanes, 2% above its estimate, and 21,834 at two lanes. Four lanes come
nearest the estimate and were kept. The top's own logic counted 37,342 cells
(10,113 flops), against the estimate of 18,000, mainly because each port's
output buffer holds seven responses. The planned size of the top is therefore
37,000 cells. The specification's cell limits (46,000 and 36,000) allow 1.5
times their value at synthesis.


Verification
============

This specification, the Knoll-SMEM interface and a Python reference model
come before the RTL. Two Murphi models are checked before the bank pipeline
RTL is written: one of the messages between ports, crossbars and banks, and
one of the bank pipeline from P1 to P8 with its forwarding, stalls and scrub,
at both lane counts. Their findings, and the choices made in writing them, are
recorded in this section when they have run.

The self-checking top-level testbench is written from this specification by
an author other than the RTL's. Each partition is tested where it stands in
the top. The runs are the following.

=========================  =========================================================================
Run                        Content
=========================  =========================================================================
stream                     Four ports streaming reads, full writes and mixes to different banks.
                           Prints ``FIGURE stream_gbps`` with two decimals.
full load, one port, idle  The three workloads, which give the activity for power
latency                    Single requests without contention
collisions                 Same-row operation pairs at issue distances 1 to 7 for every pair of
                           operations, scrub included, and two ports on one row or word
back-pressure              ``rsp_ready`` held low, then random, with each tag checked to return once
ready toggle               ``rsp_ready`` in fixed, random and stall patterns on every port, with
                           each response taken in the cycle that the output buffer's credit loop
                           gives
stalled ports              One and then two ports stalled while the others stream
errors                     Directed SECDED and atomic vectors, operand errors, injection and scrub
resets                     Each reset alone at random offsets in mid-traffic, and an access in the
                           first cycle after each reset ends
power-on                   Four-state simulation in which no control output is unknown after reset
scan shift                 Shift through every chain, and a capture with a gate enable forced low
=========================  =========================================================================
