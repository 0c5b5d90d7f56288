=====================================
erwinia-dqm interface and registers
=====================================

1. Overview
===========

The block is the device-to-host side of one x16 CXL port. Eight tiles send
requests (REQ), responses (RSP) and write messages (DATA) on eight lanes at the
south edge. The block stores them, keeps their order, spends link credits on
them, and sends one 512-bit flit per clk_port cycle at the north edge. An APB3
slave at the west edge holds the registers.

This document gives everything that is seen at the top-level ports, at the
ports of the lane partition ``dqm_lane`` and in the registers. Sizes that are
parameters are given at their setting (``ORDER_ENTRIES`` = 24). A tile, the
link layer and an APB master that follow these rules get the outcome stated
here, and a bench written from this document can check the block without
reading the RTL.

2. Top-level ports
==================

The top-level ports of ``dqm`` are listed in the following table. Lane i uses
bits 64i+63 to 64i of ``rx_data``, bits 16i+15 to 16i of ``rx_ctl`` and
``tx_credit``, and bit i of ``rx_fclk`` and ``tx_fclk``.

================  ====  =====  ===========  ==========================================
Port              Dir   Width  Clock        Function
================  ====  =====  ===========  ==========================================
clk_port          in    1      --           Main clock, 900 MHz
port_rst_n        in    1      async        Reset of clk_port and rx_fclk logic, low
rx_fclk           in    8      --           Forwarded clock of each lane, 900 MHz
rx_data           in    512    rx_fclk      Beat payload, 64 bits a lane
rx_ctl            in    128    rx_fclk      Beat control, 16 bits a lane
tx_fclk           out   8      --           Forwarded credit clock, inverted clk_port
tx_credit         out   128    tx_fclk      Credit return, 16 bits a lane
flit_data         out   512    clk_port     Flit payload, four 128-bit slots
flit_fmt          out   12     clk_port     Slot formats, 3 bits a slot
flit_valid        out   1      clk_port     Flit offered
flit_ready        in    1      clk_port     Link layer takes the flit
lnk_crd_req       in    2      clk_port     REQ link credits returned this cycle
lnk_crd_rsp       in    2      clk_port     RSP link credits returned this cycle
lnk_crd_dat       in    2      clk_port     DATA link credits returned this cycle
lnk_init          out   1      clk_port     North initialize request
pclk              in    1      --           APB clock, 100 MHz
presetn           in    1      async        APB reset, low
psel              in    1      pclk         APB3
penable           in    1      pclk         APB3
pwrite            in    1      pclk         APB3
paddr             in    12     pclk         APB3, byte address
pwdata            in    32     pclk         APB3
prdata            out   32     pclk         APB3
pready            out   1      pclk         APB3
pslverr           out   1      pclk         APB3
scan_clk          in    1      --           Scan shift clock, 100 MHz
scan_en           in    1      static       Scan shift enable
test_mode         in    1      static       Test mode, clocks from scan_clk
scan_in           in    8      scan_clk     Scan chain inputs
scan_out          out   8      scan_clk     Scan chain outputs
================  ====  =====  ===========  ==========================================

In functional operation ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is
ignored and ``scan_clk`` may run or stop. ``scan_out`` carries no functional
information.

3. Clocks and resets
====================

3.1 Clocks
----------

``clk_port`` clocks all storage, the arbiter and the flit outputs. Each
``rx_fclk`` clocks the capture flops and the FIFO write side of its lane.
``tx_fclk`` i is ``clk_port`` inverted at the lane's pins, so ``tx_credit``
changes at its falling edge and is sampled by the tile at its rising edge.
``pclk`` clocks the APB side of the register block. Each ``rx_fclk`` runs at
900 MHz and ``pclk`` at 100 MHz within the tolerance of their sources, with
any phase and drift against ``clk_port`` and each other.

3.2 Resets
----------

``port_rst_n`` resets the clk_port logic of the top and of every lane, and the
rx_fclk logic of every lane. ``presetn`` resets the pclk logic. Both are
asserted asynchronously and released synchronously inside the block. The
minimum lengths are given in the following table.

===========  ================================================  ==============================================
Reset        Minimum low time                                  Clears
===========  ================================================  ==============================================
port_rst_n   16 clk_port cycles, with clk_port running         Synchronizer (2), distribution (2), every
                                                               clk_port pipeline stage, and both sides of the
                                                               lane FIFOs (rx_fclk side asynchronously)
presetn      4 pclk cycles, with pclk running                  Synchronizer (2), APB state and handshake
                                                               request
===========  ================================================  ==============================================

No port accepts a transfer while the logic behind it is in reset. The first
transfer after a reset is accepted as follows: a tile beat once the lane has
returned credits after the initialize code, a flit transfer and a link credit
once ``lnk_init`` has fallen, and an APB access in the first pclk cycle after
the ``presetn`` release has passed its synchronizer (2 pclk cycles). An access
to a clk_port register whose setup phase ends while ``STATUS[0]`` reads 1 ends
with ``pslverr`` = 1, so after ``port_rst_n`` such an access is accepted once
``STATUS[0]`` reads 0. What a reset does to traffic in progress is given in
section 12.

4. Lane receive interface
=========================

4.1 Beats
---------

Each lane carries one 80-bit beat per ``rx_fclk`` rising edge, source
synchronous and center aligned: every bit is stable from 250 ps before to
250 ps after the edge at the pins. ``rx_ctl[2:0]`` gives the beat's kind, as
listed in the following table.

=========  ======  ==============  ====================================  =================
rx_ctl     Kind    FIFO            rx_data                               Message credit
[2:0]
=========  ======  ==============  ====================================  =================
0          IDLE    none            ignored                               none
1          REQ     request         [45:0] line address, [63:46] fields   one REQ
2          RSP     response        [63:0] fields                         one RSP
3          DHDR    request         [45:0] line address, [63:46] fields   one DATA
4          DATA    request         [63:0] data                           none
5 to 7     --      request         ignored, beat dropped                 none
=========  ======  ==============  ====================================  =================

``rx_ctl[15:3]`` holds message fields that the block carries unchanged into the
flit. They are not interpreted.

A REQ or an RSP is one beat. A DATA message is one DHDR beat followed by eight
DATA beats, data beat b holding bits 64b+63 to 64b of the 64-byte line. Idle
beats and RSP beats may come between a DHDR and its last DATA beat. No REQ or
DHDR may. A DATA message is sent whole: a tile that runs out of beat credits
part-way waits with idle beats, and may send responses meanwhile.

4.2 Tile credit rules
---------------------

A tile sends a beat only when it holds the credits given in the table of
section 4.1: one beat credit of the beat's FIFO, and for REQ, RSP and DHDR also
one message credit of the message's class. The request FIFO holds 16 beats and
the response FIFO 4. Beat credits return when the lane pops the beat, message
credits when the top has reserved a store entry for the lane (and a data line,
for DATA). The credits of a message that the lane drops return as given in
section 8.

The tile's credit turnaround, from a ``tx_fclk`` rising edge at which a credit
is sampled to the ``rx_fclk`` edge of a beat that uses it, is at most 6 cycles.
The tile must keep ``rx_fclk`` running while it holds any credit. While the
lane sends the initialize code the tile clears every credit it holds and
abandons any message that it has partly sent. Only credits received after the
initialize code may be used.

5. Credit return interface
==========================

5.1 Word format
---------------

``tx_credit`` carries one 16-bit word per ``clk_port`` cycle, launched on
``clk_port`` and sent with ``tx_fclk``. Every bit changes within 70 ps either
side of the ``tx_fclk`` falling edge at the pins. The fields are given in the
following table, each a count of credits returned in that cycle.

==========  =============  ========  =============================================
Bits        Field          Values    Meaning
==========  =============  ========  =============================================
[4:0]       req_beats      0, 1, 16  Request FIFO beat credits
[7:5]       rsp_beats      0, 1, 4   Response FIFO beat credits
[9:8]       req_msg        0 to 3    REQ message credits
[11:10]     rsp_msg        0 to 3    RSP message credits
[13:12]     dat_msg        0 to 3    DATA message credits
[14]        --             0         Reserved
[15]        init           0, 1      Initialize code
==========  =============  ========  =============================================

A beat field carries the full count (16 or 4) only in the first word after
the initialize code, and 0 or 1 in every other word, since the lane pops at
most one beat of each FIFO per cycle. Bits 1 to 3 and 6 are therefore always
0, as is the reserved bit 14.

5.2 Initialize code
-------------------

The initialize code is the word ``16'h8000``. A lane sends it while the
clk_port logic is in reset, then until the release of its rx_fclk reset has
been seen back in clk_port, then for 16 more cycles. A lane whose tile clock
is stopped therefore sends the code until the clock runs. The next word
returns the full beat credits (16 request, 4 response) and the message credits
granted while the code was sent, at most 3 of a class in one word. Further
message credits follow as the top grants them.

5.3 Message credit grants
-------------------------

The top keeps, for each lane and class, the number of message credits that
are held by the lane and its tile or by messages whose header slot has not
yet been transferred. A message's credit comes back to the top when its slot
is transferred at the north pins, and for a DATA message when its DHDR slot
is transferred. The top grants a lane a credit of a class while that number
is below the class's cap (REQ 12, DATA 12, RSP 4) and an entry can be
reserved. The first two credits of each class for each lane (and two data
lines for each lane) come from a reserved share, the rest from a shared pool
of 80 header entries and 112 data lines. The REQ and DATA caps add up to
``ORDER_ENTRIES``, so a lane never holds more REQ and DATA messages than its
ordering tracker has entries.

The order in which lanes receive pool credits is free. A lane below its
reserved share of a class has each missing credit on ``tx_credit`` within 8
clk_port cycles of the north transfer of the slot that returned it, and after
a port reset its whole reserved share within 8 cycles after the initialize
code. Within a lane, a class takes a pool credit only while its count is at
most that of the other class, or the other class is below its reserved share
or at its cap. Responses take a pool credit only in a cycle in which no REQ
or DATA class takes one, so while a REQ or DATA class of any lane is below
its cap and can take a pool credit, no RSP class is granted a credit beyond
its reserved 2.

6. North interface
==================

6.1 Flits
---------

A flit is transferred at a ``clk_port`` rising edge where ``flit_valid`` and
``flit_ready`` are both 1. While ``flit_valid`` is 1 and ``flit_ready`` is 0,
``flit_data``, ``flit_fmt`` and ``flit_valid`` hold. Slot k is
``flit_data[128k+127:128k]`` and its format is ``flit_fmt[3k+2:3k]``, slot 0
being first in the message order. The slot formats are listed in the following
table.

==========  =======  ==========================================================
flit_fmt    Format   Slot contents
==========  =======  ==========================================================
0           EMPTY    All zero
1           REQ      [63:0] rx_data, [79:64] rx_ctl, [82:80] lane, rest zero
2           RSP      Same layout as REQ
3           DHDR     Same layout as REQ
4           DATA     128 bits of the line: slot j of a message holds line bits
                     128j+127 to 128j
5 to 7      --       Never sent
==========  =======  ==========================================================

A DHDR slot is followed at once by the four DATA slots of its line. When they
do not fit in the same flit they continue in the first slots of the next flit
transferred. No other slot, empty or not, comes between them. Empty slots may
stand anywhere else, and a flit may be sent before it is full.

6.2 Link credits
----------------

The block holds one link credit counter for each class (REQ, RSP, DATA), 8 bits
each. ``lnk_crd_req``, ``lnk_crd_rsp`` and ``lnk_crd_dat`` add 0 to 3 credits in
each cycle. A message of a class is granted only while that class's counter is
non-zero, and the counter is decremented in the cycle of the grant. A DATA
message uses one DATA credit for its header and four data slots. The link
layer never holds the counter above 255.

6.3 North initialize
--------------------

``lnk_init`` is 1 while the clk_port logic is in reset and for 16 cycles after.
While it is 1 the credit counters are 0, ``lnk_crd_*`` are ignored and
``flit_valid`` is 0. On ``lnk_init`` the link layer abandons any DATA message
whose slots it has partly received, and takes back every credit the block
held. After ``lnk_init`` falls, it returns its full credits.

7. Ordering and shared resources
================================

Where messages meet on one address or resource, the outcome is given in the
following table. Where it says the order is free, a checker must accept every
order.

====================================  ============================================================
Meeting                               Outcome
====================================  ============================================================
REQ after REQ, one lane               Leave in arrival order
DATA after DATA, one lane             Leave in arrival order
RSP after RSP, one lane               Leave in arrival order
REQ and DATA, one lane, same line     Leave in arrival order (arrival of a DATA is its DHDR)
REQ and DATA, one lane, other line    Order free
RSP against REQ or DATA               Order free. A response is never held behind a request.
RSP between a DHDR and its DATA       The RSP is taken and may leave before the DATA message,
beats, one lane                       which is not affected (section 4.1).
REQ or DHDR before the last DATA      The unfinished DATA message is dropped (section 8), and
beat, one lane                        the new message is taken.
Messages of different lanes           Order free, also on one line
DHDR and its four DATA slots          The DATA slots follow the DHDR at once, with no other
                                      slot between them, also across flits (section 6.1).
Header and line write ports           One header and one line per cycle. Responses are written
                                      first, lanes in rotation. Order among lanes free.
Shared pool                           Order among lanes free. Reserved shares are never used
                                      by another lane or class.
Header read port, arbiter             One message granted per cycle. Order among eligible
                                      queue heads free, responses before others, every head
                                      granted while its class has link credits.
Beat credits of the two FIFOs         Independent. A request beat never waits for a response
                                      beat credit, nor the reverse.
Message credits of one class, one     Granted under the caps and reserved shares of section 5.3
lane
Message credits, different lanes      Order free
Pool credits of REQ and DATA, one     Taken under the rule of section 5.3
lane
Link credits of one class             One grant per credit. Order among lanes free.
Link credits of different classes     Independent counters. Of the link credits, a message
                                      needs only one of its own class, so a response never
                                      waits for a REQ or DATA credit.
Link credit return and grant in one   Both count. The counter holds the credits returned less
cycle                                 the messages granted.
APB access against traffic            An APB access never stalls or changes traffic.
APB read of a clk_port register       The value is taken in one clk_port cycle between the
                                      setup phase and the end of the access. The cycle is free,
                                      so a count that changes meanwhile may be read at any value
                                      that it held in that span.
LANE_ERR i clear and an error of      The clear wins, and that error is not counted. An error
lane i in the same clk_port cycle     in any later cycle is counted. The cycle of an error is
                                      given in section 8.
FLITS clear and a flit transferred    As given in section 9.1 (revision 2 only)
in the same clk_port cycle
port_rst_n or presetn against         As given in section 12
traffic
====================================  ============================================================

The line address is ``rx_data[45:0]`` of the REQ or DHDR beat. Two messages
meet on a line when these bits are equal.

8. Errors
=========

The lane drops malformed messages and counts them. Other lanes are not
affected. The cases are listed in the following table.

=======================================  =====================================  =====================================
Case                                     Action                                 Credits returned to the tile
=======================================  =====================================  =====================================
REQ or DHDR before the eighth DATA beat  The unfinished DATA message is         Its beat credits as popped, and its
of a DATA message                        dropped whole. The new beat is taken.  DATA message credit
                                         Counted as short.
DATA beat outside a DATA message         Beat dropped. Counted as orphan.       Its beat credit
Kind 5 to 7                              Beat dropped. Counted as unknown.      Its request beat credit
=======================================  =====================================  =====================================

An unknown kind inside a DATA message is dropped alone, and the message goes
on. A dropped DATA message leaves nothing behind: its ordering tag is
released and any message that it blocked is released. After a port reset the lane drops
DATA beats until the first header, counting them as orphans.

The lane counts an error, and starts to return the credits of a dropped
message, in the clk_port cycle in which it pops the beat that shows the error
from the request FIFO. While that FIFO is backed up this can be many cycles
after the beat's capture, so an error sent before a ``LANE_ERR`` clear can be
counted after it.

9. Registers
============

The registers are reached over APB3 at byte addresses, ``paddr[1:0]`` being
ignored. The slave starts an access in its setup phase on ``psel`` and does
not read ``penable``. Registers marked pclk answer with no wait state. Registers marked
clk_port are reached through a handshake into clk_port, with at most 8 wait
states, and an access to them while the clk_port logic is in reset ends with
``pslverr`` = 1, with no effect. An access to a clk_port register that follows
another one with no idle pclk cycle between them takes one more wait state,
while the handshake of the earlier access ends. An access to an unmapped
address ends with ``pslverr`` = 1. Writes to read-only registers are ignored
and end with ``pslverr`` = 0. Bits that the tables do not list read as 0. The
map of the released design, revision 1 of the interface, is given in the
following table.

=========  ============  ======  ============  =========  ===========================================
Address    Name          Access  Reset         Domain     Fields
=========  ============  ======  ============  =========  ===========================================
0x000      ID            RO      0x44514D01    pclk       Block identifier
0x004      STATUS        RO      0x00000001    pclk       [0] clk_port logic in reset
0x008      SCRATCH       RW      0x00000000    pclk       [31:0] free for software
0x010      LANE_INIT     RO      0x000000FF    clk_port   [7:0] lane i sends the initialize code
0x014      LINK_CREDIT   RO      0x00000000    clk_port   [7:0] REQ, [15:8] RSP, [23:16] DATA counters
0x018      FREE          RO      0x00007050    clk_port   [7:0] free shared header entries,
                                                          [15:8] free shared data lines
0x01C      FLITS         RO      0x00000000    clk_port   [31:0] flits transferred, wrapping
0x020+4i   LANE_ERR i    RO/W    0x00000000    clk_port   [7:0] short, [15:8] orphan, [23:16] unknown,
                                                          each saturating at 255. A write of any
                                                          value clears the three counts of lane i.
=========  ============  ======  ============  =========  ===========================================

``STATUS[0]`` is synchronized into pclk and may lag the reset by 3 pclk cycles.
``presetn`` does not set ``STATUS[0]``, which always follows the reset state of
the clk_port logic.
``FREE`` counts the shared pool only. It reads its reset value until the
first pool credit is granted, which follows a port reset within a few cycles.

9.1 Revision 2 (functional ECO 1)
---------------------------------

Revision 2 of the interface is made by functional ECO 1. It changes ``ID`` and
``FLITS`` only, as given in the following table, and every other register,
port, clock and mode stays as in revision 1. Software tells the two revisions
apart by ``ID``.

=========  ============  ======  ============  =========  ===========================================
Address    Name          Access  Reset         Domain     Fields
=========  ============  ======  ============  =========  ===========================================
0x000      ID            RO      0x44514D02    pclk       Block identifier
0x01C      FLITS         RO/W    0x00000000    clk_port   [31:0] flits transferred since the last
                                                          clear or port reset, wrapping. A write of
                                                          any value clears the count.
=========  ============  ======  ============  =========  ===========================================

A write of ``FLITS`` passes the clk_port handshake like a ``LANE_ERR`` clear,
with the same wait states and the same error response while the clk_port
logic is in reset. The clear acts in the clk_port cycle in which the write is
performed. A flit transferred in that same cycle is not counted, and
a flit transferred in any later cycle is.

The first read after a clear returns the number of flits transferred after
the clear's cycle and before the cycle in which the read takes its value. It
is 0 when no flit was transferred in between, and never includes a flit from
before the clear. A read and a clear are performed at the same point of
their handshakes, and one that follows another clk_port access with no idle
pclk cycle is performed one pclk cycle later (section 9). Take a flit
transferred in every cycle, and a clear and a read neither of which directly
follows a clk_port access. The read then returns n - 1, where n is the number
of clk_port rising edges between the pclk edges that end the two setup
phases.

10. Lane partition ports
========================

The ports of the lane partition ``dqm_lane`` are listed in the following
table. The south ports are those of one lane, with the timing of sections 4
and 5 at the partition's own pins. The scan ports are those of one chain,
and every other port is on ``clk_port``.

=================  ====  =====  ==============================================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================================
clk_port           in    1      Main clock
rst_sync_n         in    1      clk_port reset, synchronized at the top, low
rx_fclk            in    1      Forwarded clock
rx_data            in    64     Beat payload
rx_ctl             in    16     Beat control
tx_fclk            out   1      Forwarded credit clock
tx_credit          out   16     Credit return word
hdr_valid          out   1      A REQ or DATA header is offered
hdr_ready          in    1      The offered header, and its line, are taken
hdr_beat           out   80     {rx_ctl, rx_data} of the header beat
hdr_class          out   2      0 REQ, 2 DATA
hdr_tag            out   5      Ordering tag, 0 to ORDER_ENTRIES-1
hdr_blocked        out   1      Blocked by an older message on the same line
line_valid         out   1      The offered header is a DHDR and line_data holds its line
line_data          out   512    Data beat b in bits 64b+63 to 64b
hdr_rsp_valid      out   1      A response is offered
hdr_rsp_ready      in    1      The offered response is taken
hdr_rsp_beat       out   80     {rx_ctl, rx_data} of the response
unblock_valid      out   1      unblock_tags is valid
unblock_tags       out   24     Tags released this cycle, one bit a tag
retire_valid       in    1      A REQ or DATA message of this lane was granted to the north
retire_tag         in    5      Its tag
grant_req          in    1      One REQ message credit for the tile
grant_rsp          in    1      One RSP message credit for the tile
grant_dat          in    1      One DATA message credit for the tile
cfg_err_clear      in    1      Clears the error counts
sts_err_short      out   8      Short DATA messages, saturating
sts_err_orphan     out   8      Orphan DATA beats, saturating
sts_err_kind       out   8      Unknown kinds, saturating
sts_init           out   1      The lane sends the initialize code
scan_clk           in    1      Scan shift clock
scan_en            in    1      Scan shift enable
test_mode          in    1      Test mode
scan_in            in    1      Scan chain input
scan_out           out   1      Scan chain output
=================  ====  =====  ==============================================================

The partition rules are these.

* An offer holds its fields stable until it is taken. ``hdr_ready`` and
  ``hdr_rsp_ready`` are 1 only in a cycle in which the matching valid is 1, and
  a transfer takes place in that cycle. ``line_valid`` is 1 exactly when the
  offered header is a DHDR.
* Each lane takes a tag from its ordering tracker for every REQ and DHDR. A
  new message is compared with every valid entry of the other class (REQ
  against DATA) on the line address, and ``hdr_blocked`` is 1 if any matches.
  It is then blocked by the youngest match.
* ``retire_valid`` with a tag frees the tag's tracker entry, and releases every
  entry blocked by it. Released tags are sent on ``unblock_tags`` in a later
  cycle. A tag is given out again only after its retire. A dropped DATA
  message frees its tag the same way, without a retire.
* A DATA message whose blocker retires while its line is still being
  assembled takes the release in the tracker alone, and its header is offered
  with ``hdr_blocked`` as the tracker holds it in the offer cycle. An unblock
  is sent only for a header already offered, or for one whose last data beat
  is at the head of the request FIFO, since that message can no longer be
  dropped. Such an unblock reaches the top within 3 cycles, before the header
  can be granted (at least 4 cycles after its offer).
* An unblock may reach the top before, with or after the header that it
  releases. The top keeps a released bit for each lane and tag, set by an
  unblock and cleared when the tag's retire is sent. A header is eligible for
  the arbiter when its ``hdr_blocked`` is 0 or its released bit is 1.
* Each grant is one message credit, which the lane passes on to the tile in
  ``tx_credit``. Grants that arrive while the lane sends the initialize code
  are kept and sent after it.

11. Latency and throughput
==========================

A REQ or RSP beat, or the last DATA beat of a message, captured at an
``rx_fclk`` edge, is in a flit presented at the north pins (``flit_valid`` = 1)
within 14 ``clk_port`` cycles of that edge, whatever the phase of ``rx_fclk``,
when the block holds no other message, the class has a link credit and
``flit_ready`` is 1. For a DATA message the bound applies to its last data
slot.

A response captured while no other response is in the block is presented at
the north pins within 20 ``clk_port`` cycles whatever the request traffic,
with RSP link credits and ``flit_ready`` at 1.

With all eight lanes sending DATA messages back to back, one message in sixteen
being a REQ or an RSP, link credits returned at once and ``flit_ready`` at 1,
at least 99% of ``clk_port`` cycles transfer a flit of four non-empty slots.

12. Resets in traffic
=====================

Either reset may be asserted at any time, in any cycle of a transfer. The
outcome of each reset alone is given in the following table. Both together
have both outcomes, and the two domains leave reset independently.

==============  ==========================================================================
Reset           Outcome
==============  ==========================================================================
``port_rst_n``  The reset reaches the clk_port logic at the third or fourth
alone           ``clk_port`` rising edge after ``port_rst_n`` falls. From that edge
                ``flit_valid`` is 0, ``lnk_init`` is 1 and every lane sends the
                initialize code on ``tx_credit`` (section 5.2). A flit transferred
                before ``lnk_init`` rises has left the block. Every other message in
                the block is lost, including a DATA message whose slots were partly
                transferred, which the link layer abandons on ``lnk_init``
                (section 6.3). Beats at the lane pins are dropped, and credits that
                a tile held before the initialize code are void. An APB access to a
                clk_port register ends with ``pslverr`` = 1 while the reset lasts.
                One that is in flight when the reset arrives ends with its data or
                with ``pslverr`` = 1, and the order is free. The pclk logic and
                ``SCRATCH`` keep their state.
``presetn``     An APB transfer in progress is abandoned and gets no ``pready``. A
alone           write to a clk_port register that was in flight takes effect or
                not, and the order is free. ``SCRATCH`` is cleared. Traffic at the
                lane and north ports goes on unchanged, and no message or credit
                is lost.
==============  ==========================================================================

A message captured at the lane pins before a port reset never leaves at
the north pins after it. The error counts of every lane are cleared by a
port reset (section 9).
