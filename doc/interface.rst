====================
Knoll-SMEM Interface
====================

Knoll-SMEM is seen by its users as four requester ports, a barrier flag
output and an AXI4-Lite register port. Each requester port takes one request
per cycle for one 16-byte row and returns one response per request. Data is
held with a SECDED code and a poison bit on each 32-bit word. This document
specifies the behaviour at the ports and registers of both levels. The
structure behind it is given in the Knoll-SMEM specification.


Ports of knoll_smem
===================

In the tables below ``<P>`` stands for each of the requester port prefixes
``lcl0``, ``lcl1``, ``lcl2`` (local compute units) and ``rmt`` (remote port
from the cluster fabric). The port index p used elsewhere is 0 for ``lcl0``,
1 for ``lcl1``, 2 for ``lcl2`` and 3 for ``rmt``.

Clocks, resets and test
-----------------------

==============  ===  =====  ============  ==========================================================
Port            Dir  Width  Clock         Meaning
==============  ===  =====  ============  ==========================================================
``clk``         in   1                    Core clock, 800 MHz
``rst_n``       in   1      asynchronous  Core reset, active low
``ctrl_rst_n``  in   1      asynchronous  Control reset, active low
``ctrl_phase``  in   1      ``core_clk``  High in each core cycle that ends with a control-clock
                                          edge. It alternates in functional operation.
``scan_en``     in   1      ``core_clk``  Scan shift and test enable of all clock gates, low in
                                          functional operation
``scan_mode``   in   1      static        Bypasses the reset synchronizers, low in functional
                                          operation
``scan_in``     in   8      ``core_clk``  Scan chain inputs
``scan_out``    out  8      ``core_clk``  Scan chain outputs
==============  ===  =====  ============  ==========================================================

Requester ports
---------------

==================  ===  =====  ============  ======================================================
Port                Dir  Width  Clock         Meaning
==================  ===  =====  ============  ======================================================
``<P>_req_valid``   in   1      ``core_clk``  A request is presented
``<P>_req_ready``   out  1      ``core_clk``  The port can take a request
``<P>_req_addr``    in   12     ``core_clk``  Global row number
``<P>_req_op``      in   4      ``core_clk``  Opcode
``<P>_req_mask``    in   4      ``core_clk``  Word mask, bit w for word w
``<P>_req_data``    in   128    ``core_clk``  Operand words
``<P>_req_chk``     in   28     ``core_clk``  Check bits of the operand words, as made by the source
``<P>_req_psn``     in   4      ``core_clk``  Poison bits of the operand words, as set by the source
``<P>_req_tag``     in   6      ``core_clk``  Returned with the response
``<P>_req_grp``     in   5      ``core_clk``  Barrier group of the requester
``<P>_rsp_valid``   out  1      ``core_clk``  A response is presented
``<P>_rsp_ready``   in   1      ``core_clk``  The requester can take a response
``<P>_rsp_data``    out  128    ``core_clk``  Data words
``<P>_rsp_chk``     out  28     ``core_clk``  Check bits of the data words
``<P>_rsp_psn``     out  4      ``core_clk``  Poison bits of the data words
``<P>_rsp_tag``     out  6      ``core_clk``  Tag of the request
``<P>_rsp_status``  out  2      ``core_clk``  Status, see Status and poison
==================  ===  =====  ============  ======================================================

Barrier and register ports
--------------------------

================================  =======  =====  ============  ====================================
Port                              Dir      Width  Clock         Meaning
================================  =======  =====  ============  ====================================
``bar_psn_flag``                  out      32     ``core_clk``  Bit g pulses when a poisoned
                                                                response of barrier group g is found
``axi_awvalid``, ``axi_awready``  in, out  1, 1   ``ctrl_clk``  Write address handshake
``axi_awaddr``                    in       8      ``ctrl_clk``  Write byte address
``axi_wvalid``, ``axi_wready``    in, out  1, 1   ``ctrl_clk``  Write data handshake
``axi_wdata``                     in       32     ``ctrl_clk``  Write data
``axi_wstrb``                     in       4      ``ctrl_clk``  Byte strobes
``axi_bvalid``, ``axi_bready``    out, in  1, 1   ``ctrl_clk``  Write response handshake
``axi_bresp``                     out      2      ``ctrl_clk``  Write response (0 OKAY, 2 SLVERR)
``axi_arvalid``, ``axi_arready``  in, out  1, 1   ``ctrl_clk``  Read address handshake
``axi_araddr``                    in       8      ``ctrl_clk``  Read byte address
``axi_rvalid``, ``axi_rready``    out, in  1, 1   ``ctrl_clk``  Read data handshake
``axi_rdata``                     out      32     ``ctrl_clk``  Read data
``axi_rresp``                     out      2      ``ctrl_clk``  Read response (0 OKAY, 2 SLVERR)
================================  =======  =====  ============  ====================================

``ctrl_clk`` is ``clk`` divided by 2 inside the top. Its rising edges are the
core edges that end a cycle in which ``ctrl_phase`` is high. The AXI master
must run on the same control clock.


Ports of smem_bank
==================

All partition ports are on the core clock after the partition's root gate.
Each input is captured by a register at the partition edge, and each output
comes straight from a register.

======================================  ===  ==========  ===========================================
Port                                    Dir  Width       Meaning
======================================  ===  ==========  ===========================================
``clk``                                 in   1           Partition clock, after the root gate in the
                                                         top
``rst_n``                               in   1           Core reset, synchronized in the top, active
                                                         low. Retimed by one local flop and used as
                                                         a synchronous reset.
``req_valid``                           in   1           A request in this cycle. There is no ready,
                                                         because the top does not send more than the
                                                         bank can hold.
``req_addr``                            in   9           Bit 0 sub-bank, bits 8:1 SRAM row (global
                                                         ``addr[11:3]``)
``req_op``, ``req_mask``                in   4, 4        Opcode and word mask
``req_data``, ``req_chk``, ``req_psn``  in   128, 28, 4  Operand words with their check and poison
                                                         bits
``req_port``                            in   2           Requester port index
``req_tag``, ``req_grp``                in   6, 5        Tag and barrier group
``rsp_grant_valid``                     in   1           Send the oldest response held for
                                                         ``rsp_grant_port``
``rsp_grant_port``                      in   2           Port of the grant
``cfg_scrub_tick``                      in   1           One scrub read may be made
``cfg_inj_en``                          in   1           Error injection armed for this bank, held
                                                         until ``evt_inj_done`` has reached the top.
                                                         The injection goes to the first request
                                                         write that reaches the SRAM from the second
                                                         cycle after it rises, or to the P6 write
                                                         when a P1 and a P6 write fall in one cycle.
``cfg_inj_word``                        in   2           Word to corrupt
``cfg_inj_mask``                        in   39          Flip mask over check bits 6:0 (bits 38:32)
                                                         and data bits 31:0
``scan_en``, ``scan_mode``              in   1, 1        Test enable of all clock gates, reset
                                                         synchronizer bypass
``scan_in``                             in   8           Scan chain inputs, stitched at layout
``rsp_valid``, ``rsp_port``             out  1, 2        Response register valid for one cycle per
                                                         grant, and its port
``rsp_data``, ``rsp_chk``, ``rsp_psn``  out  128, 28, 4  Response words with check and poison bits
``rsp_tag``, ``rsp_status``             out  6, 2        Tag and status
``evt_note_valid``, ``evt_note_port``   out  1, 2        Response notification, one per request, on
                                                         the pins in the request's P1 cycle (P2 for
                                                         a 4-word atomic at two lanes)
``evt_busy``                            out  1           The bank holds work
``evt_psn_valid``, ``evt_psn_grp``      out  1, 5        Poison event and its barrier group
``evt_err_valid``                       out  1           An access found an ECC error, one pulse per
                                                         access
``evt_err_ue``                          out  1           1 uncorrectable, 0 corrected
``evt_err_src``                         out  2           0 request read of the SRAM row, 1 scrub, 2
                                                         request operand words
``evt_err_addr``                        out  9           Partition row address
``evt_err_word``                        out  2           Lowest word with the reported error
``evt_inj_done``                        out  1           Pulses once when an armed injection has
                                                         been applied
``scan_out``                            out  8           Scan chain outputs, tied low until stitched
======================================  ===  ==========  ===========================================


Requests and responses
======================

A request is transferred in a cycle in which ``<P>_req_valid`` and
``<P>_req_ready`` are both high. ``<P>_req_ready`` is a register output and
does not depend on ``<P>_req_valid``. Once a requester raises valid, it must
hold valid and the request unchanged until the transfer. Responses follow the
same rule in the other direction. Knoll-SMEM holds ``<P>_rsp_valid`` and the
response unchanged until the requester takes it, except that a core reset
withdraws it. ``<P>_rsp_ready`` is used in the cycle it is given, so a
requester that holds it high takes one response per cycle. Inside
Knoll-SMEM it ends on register data inputs only, within the input delay given
in the Knoll-SMEM specification, Port budgets.

Word w of a request or response occupies ``data[32w+31:32w]``,
``chk[7w+6:7w]`` and ``psn[w]``. The address is a global row number, with the
bank in bits 2:0, the sub-bank in bit 3 and the SRAM row in bits 11:4. The tag
is returned unchanged and need not be unique. The barrier group is used only
for the poison flag.

The response carries data, check bits, poison bits, tag and status. A write
response and a reserved-opcode response carry data 0, check bits 0 and poison
bits 0.


Opcodes
=======

The effect applies to the masked words, with o the old value of the word and d
the operand. Signed operations treat words as two's complement.

========  ========  ================================================================  ==============
Code      Name      Effect                                                            Response data
========  ========  ================================================================  ==============
0         READ      None. The mask is ignored.                                        Row
1         WRITE     o := d. Mask 1111 is a full write, any other mask a partial       None
                    write.
2         ADD       o := o + d modulo 2^32                                            Old row
3         SMIN      o := signed minimum of o and d                                    Old row
4         SMAX      o := signed maximum of o and d                                    Old row
5         UMIN      o := unsigned minimum of o and d                                  Old row
6         UMAX      o := unsigned maximum of o and d                                  Old row
7         AND       o := o AND d                                                      Old row
8         OR        o := o OR d                                                       Old row
9         XOR       o := o XOR d                                                      Old row
10        SWAP      o := d                                                            Old row
11        CAS       For pair k (words 2k and 2k+1), enabled by ``mask[2k]``: if       Old row
                    o[2k] equals d[2k], then o[2k] := d[2k+1]. Odd words do not
                    change, and ``mask[1]`` and ``mask[3]`` are ignored.
12 to 15  reserved  No memory access                                                  None, status 3
========  ========  ================================================================  ==============

A mask of 0000 changes no word. The old row returned by an atomic is the row
as corrected, before the operation. An atomic whose mask has words in both
halves of the row (words 0 or 1, and 2 or 3) is a 4-word atomic. For CAS only
``mask[0]`` and ``mask[2]`` count.


Error code
==========

Each 32-bit word has 7 check bits of a (39,32) SECDED code. The column of data
bit i is the i-th 7-bit value with exactly three ones, in increasing order.

===  ======  ===  ======  ===  ======  ===  ======
Bit  Column  Bit  Column  Bit  Column  Bit  Column
===  ======  ===  ======  ===  ======  ===  ======
0    0x07    8    0x1A    16   0x31    24   0x4A
1    0x0B    9    0x1C    17   0x32    25   0x4C
2    0x0D    10   0x23    18   0x34    26   0x51
3    0x0E    11   0x25    19   0x38    27   0x52
4    0x13    12   0x26    20   0x43    28   0x54
5    0x15    13   0x29    21   0x45    29   0x58
6    0x16    14   0x2A    22   0x46    30   0x61
7    0x19    15   0x2C    23   0x49    31   0x62
===  ======  ===  ======  ===  ======  ===  ======

Check bit j is the XOR of the data bits whose column has bit j set. The
check bits of a zero word are therefore zero. The syndrome s is the XOR of the check
bits computed from the data and the check bits received.

=================================  ===============================================
Syndrome                           Result
=================================  ===============================================
0                                  Clean
Equal to the column of data bit i  Data bit i is flipped, corrected
Exactly one bit set                A check bit is wrong, data unchanged, corrected
Any other value                    Uncorrectable
=================================  ===============================================

The poison bit is not covered by the code.


Status and poison
=================

Status
------

=====  =============  ===============================================
Value  Name           Meaning
=====  =============  ===============================================
0      ok             No error among the words counted
1      corrected      At least one corrected word, none uncorrectable
2      uncorrectable  At least one uncorrectable word
3      reserved       Reserved opcode, nothing done
=====  =============  ===============================================

The words counted are the four words of the row when this access read it from
the SRAM (READ, partial WRITE, atomics) and the masked operand words (WRITE
and atomics, and for CAS both words of each enabled pair). A row taken from an
older access still in the bank pipeline counts as clean, because that access
has already found and repaired its errors. Its words keep their poison, and an
uncorrectable word of a full write made at P1 is returned poisoned. A full
write made at P1 does not read the row.

Poison
------

A word counts as poisoned when its poison bit is set or it is uncorrectable.
The rules below give the poison bit of each word returned or stored.

=========================================  =========================================================
Word                                       Poison bit
=========================================  =========================================================
Response word of a READ or an atomic       Old word poisoned
Stored word of a full write made at P1     The source's poison bit, with data and check bits stored
                                           as received
Stored word of a full write carried to P6  Operand word poisoned, with corrected data and fresh
                                           check bits
Masked word of a partial WRITE or SWAP     Operand word poisoned
Masked word of codes 2 to 9 (ADD to XOR)   Old word or operand word poisoned
Even word of an enabled CAS pair           Old word or compare operand poisoned, or the new-value
                                           operand poisoned when the swap happens
Unmasked words and odd CAS words           Old word poisoned
=========================================  =========================================================

An atomic computes with the data of an uncorrectable word as read, or as
received for an operand word. Every word written by a read-correct-write gets
fresh check bits. An uncorrectable word is stored with its data as read, fresh
check bits and its poison bit set, so it is reported once as uncorrectable and
afterwards as poisoned. A READ that finds an error writes the row back in this
form, with corrected words corrected.

Note that a full write of a word with a bad operand is stored as received when
it is made at P1. A later read returns the same data and poison bit as after a
carried full write, but reports the operand's error again in its status and
error event.

Response check bits
-------------------

Each response word carries the check bits of the data it returns, computed
afresh, and ``rsp_chk`` word w always equals the code of ``rsp_data`` word w.
Corrected words are returned corrected. Uncorrectable words are returned with
the data as read and the poison bit set. The top passes data, check bits and
poison bits from the bank to the port unchanged.


Latency and ordering
====================

Without contention, a request transferred in cycle c has its response
presented on ``<P>_rsp_valid`` in cycle c+12. The response leaves its
partition six cycles after the request arrives there.

Requests to one bank are executed one at a time, in the order in which the
bank receives them. Each access sees the row as left by all accesses executed
before it in that bank, and no other access sees a partly updated row. The
requests of one port are granted in the order in which the port took them.
Responses of one port from one bank return in request order. Responses of one
port from different banks may return in any order, and the order between
ports at one bank is free.

Back-pressure
=============

``<P>_req_ready`` is low when the port holds two requests that it cannot pass
on. A head request waits when its bank has been granted to another port in
that cycle, or when it is not eligible under the slot rules of the Knoll-SMEM
specification, Flow control. A bank grants at most one request per cycle.

A requester that holds ``<P>_rsp_ready`` low fills its seven-entry output
buffer, and its further responses stay in the banks. The port can then hold
at most D = 6 of the S = 9 request slots of each bank, and its requests to a
bank wait once it holds 6 there. It does not stop the other ports at any
bank.

A port with no request outstanding at a bank is always eligible there,
whatever the other ports hold. At a bank where one stalled port holds 6 slots,
the other three ports keep S - D = 3 slots, one at least for each. A slot is
free again six cycles after its request was granted, when the owner takes its
responses. The other ports therefore receive, over a long stretch, at least
three requests in every six cycles together at that bank (half the bank's
rate) when all three use it, and a port that uses it alone at least one in six
(2.13 GB/s). These rates hold while no access at that bank waits for a
sub-bank or, at two lanes, behind a 4-word atomic (see Collisions). Banks at
which the stalled port holds nothing are not slowed by it. When the stalled
requester raises ``<P>_rsp_ready`` again, its responses are delivered in order
per bank, each once.


Poison flag
===========

A READ or an atomic whose response has any poison bit set raises a poison
event for the request's barrier group. ``bar_psn_flag[g]`` is high in each
cycle in which at least one such event of group g has reached the poison
tracker. The flag is high at least one cycle before the poisoned response is
presented on ``<P>_rsp_valid``. Several events of one group in one cycle give
one pulse, and the flag carries no count. Writes, scrubs and reserved opcodes
raise no poison event.


Control registers
=================

The registers are on ``ctrl_clk`` and are reset only by the control reset.
Offsets are byte addresses. Bits not listed read 0 and ignore writes.

======  ==============  =========  =====  ======  ==========  ======================================
Offset  Register        Field      Bits   Access  Reset       Meaning
======  ==============  =========  =====  ======  ==========  ======================================
0x00    ID              VALUE      31:0   RO      0x4B534D01  Identification
0x04    SCRUB_INTERVAL  INTERVAL   15:0   RW      0x0080      Core cycles between scrub ticks, 0
                                                              stops scrubbing
0x08    ERR_STATUS      CE         0      W1C     0           A corrected error was found
0x08    ERR_STATUS      UE         1      W1C     0           An uncorrectable error was found
0x08    ERR_STATUS      LOG_VALID  2      W1C     0           ERR_LOG holds an error. Clearing it
                                                              re-arms the log.
0x0C    ERR_CE_COUNT    COUNT      15:0   WC      0           Accesses with a corrected error,
                                                              saturating at 0xFFFF
0x10    ERR_UE_COUNT    COUNT      15:0   WC      0           Accesses with an uncorrectable error,
                                                              saturating at 0xFFFF
0x14    ERR_LOG         ROW        11:0   RO      0           Global row of the first logged error
0x14    ERR_LOG         WORD       13:12  RO      0           Word of that error
0x14    ERR_LOG         UE         14     RO      0           1 uncorrectable, 0 corrected
0x14    ERR_LOG         SOURCE     16:15  RO      0           0 request read, 1 scrub, 2 request
                                                              operand
0x18    INJ_CTRL        ARM        0      RW      0           Inject an error. Clears itself when
                                                              applied.
0x18    INJ_CTRL        BANK       3:1    RW      0           Bank to inject into
0x18    INJ_CTRL        WORD       5:4    RW      0           Word to corrupt
0x1C    INJ_DATA        MASK       31:0   RW      0           Flip mask over the data bits
0x20    INJ_CHK         MASK       6:0    RW      0           Flip mask over the check bits
======  ==============  =========  =====  ======  ==========  ======================================

RO registers ignore writes. W1C bits are cleared by writing 1. WC counters
are cleared by a write with any byte strobe set, whatever the data.

Each access that finds an error gives one error event, with the worse of the
errors it found in the row read from the SRAM and in its operand words. When
both are of the same kind, the row is reported. A corrected event sets CE and
increments ERR_CE_COUNT, and an uncorrectable event sets UE and increments
ERR_UE_COUNT. Events of several banks in one cycle are all counted. While
LOG_VALID is 0, the first event is logged and LOG_VALID is set. Of events in
the same core cycle the lowest bank is logged. The logged row is the partition
row address times 8 plus the bank number.

Events that arrive in the cycle of a clearing write are applied after the
clear. They set the status bit again, are counted from 0, and are logged if
LOG_VALID was cleared.


AXI4-Lite behaviour
===================

The slave decodes the 8-bit byte address and ignores bits 1:0. Offsets 0x00
to 0x20 are mapped and answer OKAY. Offsets 0x24 to 0xFC are unmapped and
answer SLVERR. A read of an unmapped offset returns 0, and a write changes
nothing.

A write updates only the byte lanes whose ``axi_wstrb`` bit is set, and a
write with no strobe set changes nothing. The write address and data can
arrive in either order or together. The slave takes one of each, performs the
write, and presents the write response within four control cycles of the later
of the two. It takes no further write address or data until that response has
been transferred. A read is answered within four control cycles of its
address, and no further read address is taken until the read data has been
transferred. One read and one write can be in progress at once. When they
address the same register, the read returns the value before or after the
write, and either order is allowed.


Scrubbing
=========

The scrub timer counts core cycles and gives a tick every SCRUB_INTERVAL
cycles to the next bank in turn (0 to 7). A new SCRUB_INTERVAL applies at
once. The next tick comes when the cycles counted since the last tick reach
the new value, or at once if they already have. A nonzero value written after
0 is counted from its write. At the reset value of 128 each bank gets a tick
every 1,024 cycles, and a bank's 512 rows are covered in 524,288 cycles
(655 us).

Each tick lets the bank make one scrub read in a cycle in which it issues no
request. A tick that arrives while a scrub is still pending is dropped. A
bank scrubs its rows in the order of the partition address, and bank b visits
global rows b, b+8, b+16 and so on. A scrub that finds an error writes the row
back, with corrected words corrected and uncorrectable words poisoned, and
gives an error event with source 1. A scrub gives no response and no poison
flag.


Error injection
===============

To inject an error, software writes INJ_DATA and INJ_CHK and then writes
INJ_CTRL with ARM set and the bank and word chosen. The next SRAM write in
that bank that a request causes, counted in the order in which writes reach
the SRAM, has the flip masks applied to the chosen word after its check bits
are final. The write of every request taken after the write response to
INJ_CTRL is counted, and a write already in the bank may or may not be. Such a
write is a full write made at P1, the P6 write of a partial write, an atomic
or a carried full write, or the write-back of a READ that found an error.
Scrub write-backs are not used. The poison bit is not changed. ARM reads 1
until the injection has been applied and then clears itself.

The flips are applied to the SRAM only. An access that takes the row from the
bank pipeline in the next few cycles sees it without them, and the first
access that reads the row from the SRAM finds the error. The status of the
injected write is not affected.

Writing ARM as 0 before the injection is applied cancels it. If BANK is
changed while ARM is set, the injection can be applied in the old bank, the
new bank or both. If ARM is still set after a core reset, the injection is
applied to the bank's next request write after the reset.


Collisions
==========

The table gives the outcome wherever requests can meet on one address or
resource.

=================================  =================================================================
Case                               Outcome
=================================  =================================================================
Same row from two ports at once    The bank's round-robin arbiter grants one of them, and the other
                                   follows in a later cycle. The order between the ports is free.
                                   Each access sees the whole row as left by the one before it.
Atomics on one word, two ports     They are executed one after the other in bank order, the second
                                   on the result of the first. Each response returns the value its
                                   atomic found. The order is free, and the final value is the
                                   result of both in that order.
Read behind a write, same row      The read returns the new row, taken from the pipeline or from the
                                   SRAM.
Full write behind an older access  The full write is written after the older access. An older read
                                   returns the row before the write, an older atomic's result is
                                   replaced, and the write-back of an older read that found an error
                                   does not land over the full write.
Scrub and write, same row          P6 writes are made in issue order. A scrub issued before the
                                   write writes back first, if at all. A scrub issued while the
                                   write is in the pipeline takes the row from it, finds no error
                                   and writes nothing. A scrub never overwrites a newer write.
Two reads of an erroneous row      The first that reads it from the SRAM reports the error and
                                   writes the row back. Later accesses take the repaired row from
                                   the pipeline or the SRAM and report it as clean.
Poison flag and response           ``bar_psn_flag[grp]`` is high at least one cycle before the
                                   response is presented, so the barrier controller has the flag
                                   before the requester can take the response and arrive at the
                                   barrier.
Poison events of one group         The flag is high in each cycle with at least one event of the
                                   group.
One port, responses in two banks   The port receives at most one response per cycle, and the other
                                   follows later. The order across banks is free, and the order per
                                   bank is kept.
One bank, responses for two ports  The bank sends one response per cycle, and the order between the
                                   ports is free.
Stalled requester                  The other ports are slowed at the banks it holds but are not
                                   stopped, within the bound given under Back-pressure.
Two accesses on one sub-bank       An access that would read or write the SRAM in the cycle of an
                                   older P6 write to the same sub-bank waits one cycle. Only timing
                                   is affected.
Same row behind a 4-word atomic    At two lanes the access waits one cycle and sees the whole
                                   updated row.
Error events of several banks      All are counted, and the lowest bank is logged.
Injection and scrub write-back     The injection waits for the next write caused by a request.
AXI read and write, one register   The read returns the value before or after the write.
=================================  =================================================================


Resets
======

Each reset input is synchronized on its own clock for assertion and release,
so it takes effect two cycles of that clock after the input changes. Each
reset must be held low for at least three cycles of its own clock (core cycles
for ``rst_n``, control cycles for ``ctrl_rst_n``). No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

While the synchronized core reset is asserted, ``<P>_req_ready``,
``<P>_rsp_valid`` and ``bar_psn_flag`` are low, and the partitions are reset
one cycle after the top. The reset has these effects:

* Requests taken before the reset took effect and not yet answered are
  dropped, and no response is given for them. A write or atomic among them
  may or may not have updated its row. Each row then holds the result of the
  requests to it up to some point in their bank order, and its data, check
  and poison bits always come from the same write.
* A response presented and not yet taken is withdrawn.
* Error and poison events in flight may be lost.
* The scrub timer restarts with bank 0, the scrub row counters return to 0
  and pending scrubs are dropped.
* The SRAM contents and all control registers are kept, and the AXI port
  keeps working.

``<P>_req_ready`` rises within four core cycles after ``rst_n`` rises. A
request taken in the first cycle in which it is high is served normally.

Control reset alone
-------------------

While the synchronized control reset is asserted, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. An
AXI transaction in progress is dropped without a response. The control
registers return to their reset values, so an injection that has not been
applied is cancelled and the scrub interval returns to 128 cycles. Error
events that arrive during the reset are neither counted nor logged. Requests,
responses and poison flags continue as before.

The AXI ready outputs rise within four control cycles after ``ctrl_rst_n``
rises. A transfer in the first cycle in which they are high is served
normally.
