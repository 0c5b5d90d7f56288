=========================
erwinia-dqm specification
=========================

1. Design
=========

erwinia-dqm is the device-to-host side of one x16 CXL port. Eight compute
tiles each send requests (REQ), responses (RSP) and write messages (DATA) on
one lane at the south edge. The block stores the messages, keeps their order,
spends link credits on them and packs them into one 512-bit flit per clk_port
cycle at the north edge, which is 64 B x 900 MHz = 57.6 GB/s. It is built in
ASAP7 for 900 MHz (1.111 ns) at the SS corner (0.63 V, 100 C).

The ports of both levels, the beat and credit formats, the ordering outcomes
and the registers are given in tables in the interface specification
(ports in sections 2 and 10, registers in section 9), and are referred to
here by its section numbers.

1.1 Levels
----------

The design has two levels, listed in the following table. The names of the
levels and instances are fixed because the sign-off limits use them.

==============  ========  ======================  =============  ======================  =====================
Level           Module    Instances               ORDER_ENTRIES  Cells                   Macros
==============  ========  ======================  =============  ======================  =====================
Top             dqm       1                       none           30,635 own              10 fakeregfile_128x64
                                                                 (synthesized)
Lane partition  dqm_lane  8 (u_lane0 to u_lane7)  24             15,506 each             none
                                                                 (synthesized)
==============  ========  ======================  =============  ======================  =====================

``ORDER_ENTRIES`` is the depth of the lane's ordering tracker. It may be set
from 8 to 24 and is set to the value that brings the lane nearest its
planned 26,000 cells. The first synthesis gave 12,605 cells at 16 entries,
so the setting is 24, and the lane then synthesizes to 15,506 cells (4,977
flops): the tracker 8,148, the capture flops and FIFOs 5,270, the line
assembler 2,477, the decoder 431 and the credit transmitter 234, from a
hierarchical synthesis. The lane's planned size is therefore corrected to
about 15,500 cells, and the block as placed holds about 8 x 16,100 lane
cells plus the top's own. The top synthesizes to about 30,600 cells of its
own, as the plan review counted, against the 18,000 first planned, and its
planned size is corrected to that count. Nothing is padded and no function
is cut to reach a count.

The sign-off limits hold two kinds of size figure, given in the following
table. The ``cells`` figures are ceilings, set at twice the requirements'
estimates of 26,000 and 18,000 cells, and sign-off allows a synthesized
netlist up to 1.5 times its ceiling. They bound the netlist and are not the
planned size, which is the count above: about 14,700 cells a lane as routed
and about 31,000 cells of the top's own. The outlines were fixed at RTL
freeze from the first synthesis (section 9) and stand as goals, on the die
area of both levels and on the lane's aspect, so that timing closure is
never bought with area.

==============  ============  ===================  ========  ===================================
Level           Figure        Limit                Kind      Outline or count
==============  ============  ===================  ========  ===================================
Lane partition  cells         52,000               Ceiling   14,681 routed (run lane.full2)
Lane partition  die_area_um2  at most 4,940        Goal      49.68 x 99.36 um = 4,936 um2
Lane partition  die_aspect    1.99 to 2.01         Goal      99.36 / 49.68 = 2.00 (height/width)
Top             cells         36,000               Ceiling   30,635 own (synthesized)
Top             die_area_um2  at most 84,200       Goal      455.60 x 184.76 um = 84,177 um2
==============  ============  ===================  ========  ===================================

1.2 Message flow
----------------

A tile sends one 80-bit beat per rx_fclk cycle. A REQ or an RSP is one beat,
and a DATA message is a header beat (DHDR) followed by eight data beats. The
receiver steers each beat by its kind at capture, into the request FIFO (REQ,
DHDR and data beats) or the response FIFO (RSP beats). The two FIFOs are
popped independently into clk_port. The lane checks and frames the messages,
gives each REQ and DATA an ordering tag, assembles the eight data beats of a
message into one 512-bit line and offers headers, lines and responses to the
top.

The top writes at most one header and one line per cycle into its stores and
links each message into the queue of its lane and class. The arbiter grants
one queue head per cycle, under link credits, ordering and slot room, and the
flit packer places the granted message in the next free slots. A DHDR is
followed at once by its four data slots, which may run into the next flit.
A REQ or DATA message returns its tag to its lane as a retire at its grant.
A REQ or RSP frees its header entry when the packer reads the header, and a
DATA message frees its entry and line when the packer reads the line. A
message's credit comes back to the top's count for its lane and class when
its header slot (for DATA the DHDR slot) is transferred at the north pins.

A response has its own FIFO, lane channel and queue, and is served first at
every port that it shares with requests. A tile may also send responses
between a DHDR and its data beats, so that a DATA message that is waiting for
request beat credits does not hold a response back.

2. Credits and throughput
=========================

2.1 Beat credits and FIFO depths
--------------------------------

A beat credit is returned when its beat is popped from the FIFO. The loop from
the capture of a beat to the capture of the beat that reuses its credit is
counted in the following table, in clk_port cycles at the worst synchronizer
phase.

===============================================================  =============
Step                                                             Ends at cycle
===============================================================  =============
Beat captured at the pins (rx_fclk)                              0
FIFO write and Gray pointer update (rx_fclk)                     1
Pointer synchronizer, two stages and up to one cycle of phase    3
FIFO read register, beat popped                                  4
Credit launched on clk_port                                      5
Credit sampled by the tile at the tx_fclk rising edge            5.5
Tile turnaround, at most 6 cycles                                11.5
Next beat on that credit captured                                12
===============================================================  =============

A lane that sends one beat per cycle therefore needs about 12 request beat
credits in the loop. The request FIFO of 16 beats keeps the lane at its full
beat rate with 4 beats of margin, which covers the phase of rx_fclk and a tile
at the end of its turnaround. Responses are single beats at a much lower rate.
The response FIFO of 4 beats allows one response every 3 cycles per lane over
the same loop, while the workload has at most one response in sixteen
messages.

2.2 Message credits
-------------------

A message credit stands for store space that the top has reserved for the
lane, and it is held from its grant until the message's header slot is
transferred at the north pins, which for a DATA message is its DHDR slot. The
DATA credit can come back before the data slots, because the message's entry
and line were freed when the packer read the line, and the data slots not yet
transferred wait in the packer's line register. The grant rules are given in the interface
specification, section 5.3. The caps are derived as follows.

* The REQ and DATA caps are ``ORDER_ENTRIES``/2 each (12 at the setting of
  24), so their sum is ``ORDER_ENTRIES``. A REQ or DATA message holds a tag
  from its decode until its retire, and its credit from its grant until its
  header slot is transferred. A new credit must pass the tile's turnaround
  and the lane's pipeline before its header is decoded, which takes much
  longer than the retire's path back to the lane. The tracker is therefore never full when a
  header arrives.
* The RSP cap of 4 matches the response FIFO. Responses need no tag.
  Responses take pool credits last (the interface specification, section
  5.3), so under request load each lane's RSP class holds only its reserved
  2 credits. The reserved share keeps every response moving within the
  response bound of 20 cycles.

Each lane has a reserved share of 2 entries per class, which is 2 x 3 x 8 = 48
of the 128 header entries, and 2 data lines, which is 16 of the 128 lines. The
shared pools hold the rest, 80 header entries and 112 lines. The reserved
shares let every lane send at least two messages of each class whatever the
other lanes hold, and keep a response from waiting for an entry that a request
holds.

A line is stored at the index of its header entry (section 5), so a free
entry always comes with a free line. The DATA cap bounds the lines in use at
8 x 12 = 96 of 128, and 12 is the largest cap that ``ORDER_ENTRIES`` allows,
so the line counts never limit a grant. The header entries can run out,
because the caps allow 8 x (12 + 12 + 4) = 224 messages against 128 entries,
and it is then the reserved shares that keep each lane and class moving. Note
that the DATA credits above the reserved shares can hold the whole pool
(8 x 10 = 80 entries), and a lane can then have no more REQ credits than its
reserved share until DATA messages leave.

2.3 DATA message-credit loop
----------------------------

The loop of one DATA message credit, from the transfer of the DHDR slot that
returns the credit to the transfer of the next DHDR sent on the same credit,
is estimated in the following table for an uncontended lane.

=========================================================  ===========
Step                                                       Cycles
=========================================================  ===========
Credit counted at the top, grant registered to the lane    3
Credit transmitter, launch on tx_credit, tile sampling     3
Tile turnaround                                            6
DHDR and eight data beats at the lane pins                 9
Last data beat to the DHDR slot at the north pins          11
Total                                                      about 32
=========================================================  ===========

At its full beat rate a lane sends one DATA message every 9 cycles, so about
32 / 9, or 4, messages per lane are in flight. The cap of 12 is three times
that, and the smallest cap of 4 (``ORDER_ENTRIES`` = 8) would just cover it.
The surplus lets the top hold a backlog of each lane's messages while the
north side is the bottleneck, which is what keeps the flits full.

2.4 North throughput
--------------------

The throughput target of the interface specification, section 11, is checked
against the workload in the following table. In that workload 15 messages in
16 are DATA messages of 5 slots and 9 beats, and the others are single-slot,
single-beat REQ or RSP messages.

=====================================================  ========================
Quantity                                               Value
=====================================================  ========================
Slots per message                                      (15 x 5 + 1) / 16 = 4.75
Beats per message                                      (15 x 9 + 1) / 16 = 8.5
Messages offered by eight lanes at 8 beats a cycle     8 / 8.5 = 0.94 a cycle
Messages that fill 4 slots a cycle                     4 / 4.75 = 0.84 a cycle
=====================================================  ========================

The lanes offer about 12% more than the north side can take, so the north side
is the bottleneck and the top's queues are never empty in steady state. Full
flits then depend on the packer having the next header in time. The arbiter
grants ahead into a queue in the packer that holds up to four granted
messages (six header beats), and the packer starts at most two messages in
one flit, so one flit can hold the spill of a line, a single-slot message and
the next DHDR. The two-entry queue of the plan gave 97.5% to 99.0% full flits
on the workload run, below the 99% target, and was deepened for that reason. The header
store's one read port and the write ports, one header and one line per cycle,
are used at 0.84 or less of a message per cycle.

3. Ordering
===========

Within a lane, each class leaves in arrival order because each lane and class
has one queue. The ordering tracker in the lane handles REQ against DATA on
the same line. It holds ``ORDER_ENTRIES`` entries of line address, class and
tag. A new REQ or DHDR is compared with every valid entry of the other class
and, if any matches, is offered with ``hdr_blocked`` set and is blocked by the
youngest match. A lookup in the same cycle as the retire of the matching tag
sees the retire through a bypass.

When the top retires a tag, the tracker frees its entry and releases every
entry blocked by it, and the released tags are sent to the top on
``unblock_tags``. A new header takes the lowest free tag. A tag is given out
again only after its retire, so a late unblock can never be taken for a
newer message of the same tag. The tracker
keeps, for each entry, the set of entries that it waits for, and releases the
entry when the last of them retires. Because each class leaves in arrival
order, that is the retire of the youngest match.

An unblock is sent only for a header that can no longer be dropped, which is
a header already offered to the top, or a DHDR whose last data beat is at the
head of the request FIFO. A DATA message whose blocker retires earlier, while
its line is still being assembled, is offered with ``hdr_blocked`` clear, so a
message that is later dropped short never leaves a released bit at the top.
A dropped DATA message frees its tag without a retire. It never has
dependants, because any later REQ or DHDR of the lane ends it first.

The top holds a blocked bit and a released bit for each lane and tag. The
unblock and the header travel on different channels and are written at
different stages, so an unblock can reach the top before, with or after the
header that it releases. The released bit is set by an unblock and cleared
when the tag's retire is sent, and a queue head is eligible when it is not
blocked or its released bit is set. Without the released bit, an unblock that
overtook its header would be lost, and the header and every later DATA
message of the lane would wait for a second unblock that never comes.

4. Units
========

4.1 Lane partition
------------------

The lane partition contains the units in the following table, in data-flow
order from the south pins.

===================  =====================  ==========================================================
Unit                 Module                 Function
===================  =====================  ==========================================================
Receiver             dqm_lane_rx            Capture flops at the pins on rx_fclk, steering by kind,
                                            request FIFO (16 x 80) and response FIFO (4 x 80) with
                                            Gray pointers and two-flop synchronizers into clk_port
Decoder              dqm_lane_decode        Checks the kind of every popped beat, frames DATA
                                            messages from the request FIFO while responses,
                                            including those sent between a DHDR and its data beats,
                                            pass from the response FIFO, drops malformed messages
Ordering tracker     dqm_order_tracker      Tags, same-line comparison, release on retire, unblock
                                            vector to the top (section 3)
Line assembler       dqm_line_asm           Eight beats to one 512-bit line, double-buffered. A DHDR
                                            is held with its line and both are offered together.
Credit transmitter   dqm_credit_tx          Beat and message credits and the initialize code on
                                            tx_credit, launched on clk_port and sent with tx_fclk.
                                            Grants that arrive during the initialize code are kept.
===================  =====================  ==========================================================

4.2 Top
-------

The top contains the units in the following table.

===================  =====================  ==========================================================
Unit                 Module                 Function
===================  =====================  ==========================================================
Write merge          dqm_write_merge        One chain per side with one AND-OR stage above each lane,
                                            which adds its lane's line and header, gated by its own
                                            copy of the one-hot write grant, onto the bus from the
                                            stage before.
                                            The two side buses meet in an OR and are registered at
                                            the macro row.
Queue manager        dqm_queue_mgr          Free list of the 128 entries, 24 linked queues
                                            (8 lanes x 3 classes), reserved shares and shared pool,
                                            message credit grants, blocked and released bits per lane
                                            and tag, write arbitration with responses first
Arbiter              dqm_arbiter            Link credit counters, eligibility of the queue heads
                                            (credit, ordering, slot room), grant and credit decrement
                                            in one cycle
Flit packer          dqm_flit_packer        Four-message grant queue, store and buffer reads, slot
                                            placement, spill of a line into the next flit, flit
                                            register at the north pins
Register block       dqm_apb_regs           APB3 slave on pclk, request and acknowledge handshake
                                            into clk_port for the registers held there
===================  =====================  ==========================================================

4.3 Wrappers
------------

Every cell that is instantiated by hand sits in a wrapper of its own:
``dqm_sram_128x64`` (around ``fakeregfile_128x64``), ``dqm_clock_gate``
(ICG), ``dqm_sync`` (synchronizer), ``dqm_reset_sync``, ``dqm_clock_mux``
(scan clock selection) and ``dqm_clock_forward`` (tx_fclk driver).

5. Memories
===========

All ten macros are ``fakeregfile_128x64``, a 1R1W register file of 128 words
of 64 bits, with its read and write clocks both on clk_port. It measures
8.36 x 33.6 um and has its pins on the left edge on M4. Its Liberty model is
typical only, so every macro path carries a 10% derate and its timing is an
estimate. The PDK's behavioural model does not match the macro's ports, so the
project has its own. The stores are organized as in the following table.

==============  ======  =====================================  ================================
Store           Macros  Organization                           Ports used per cycle
==============  ======  =====================================  ================================
Data buffer     8       128 lines of 512 bits. Macro k holds   One line written, one line read
                        bits 64k+63 to 64k of every line.
Header store    2       128 entries of 128 bits, the 80-bit    One entry written, one read
                        header beat and the packer's fields
==============  ======  =====================================  ================================

A DATA message's line is stored at the index of its header entry, so one free
list serves both stores, and the data buffer and header store share their
write address. A DHDR and its line are written in the same cycle. Queue links, tags, blocked
and released bits, line pointers and the fields of the queue heads are held in
flops, so the arbiter decides from flop state alone and a macro is read only
after the grant.

6. Pipeline and latency
=======================

The latency bounds are given in the interface specification, section 11. The
stages that meet the uncontended bound of 14 cycles are listed in the
following table, in clk_port cycles from the capturing rx_fclk edge at the
worst synchronizer phase. A response follows the request header column
through its own FIFO and channel.

=====  ====================================  ====================================
Cycle  Request header                        Last data beat
=====  ====================================  ====================================
0      Capture flops (rx_fclk)               Capture flops (rx_fclk)
1      FIFO write, Gray pointer update       FIFO write, Gray pointer update
       (rx_fclk)                             (rx_fclk)
2, 3   Pointer synchronizer, two stages and  Pointer synchronizer, two stages and
       up to one cycle of phase              up to one cycle of phase
4      FIFO read register                    FIFO read register
5      Decode and tracker lookup, lane       Line and its DHDR in the assembler's
       output register, write request        output register, write request
6      Write grant registered at each merge  Write grant registered at each merge
       stage                                 stage
7      Write merge, register at the macro    Write merge, register at the macro
       row                                   row
8      Header store write, queue link and    Data buffer and header store write,
       head update                           head update
9      Grant and credit decrement, store     Grant, store and buffer read
       read address
10     Packer slot register                  Packer slot register
11     Flit register at the north pins       Flit register, DHDR slot
12                                           Last data slot, when the message
                                             spills into the next flit
=====  ====================================  ====================================

The worst case is 12 cycles, which leaves 2 cycles of margin.

The arbiter's loop closes in one cycle: the eligibility of the next cycle
already counts the credit that a grant spends. The counter register itself is
written at the edge after the grant, so that its adder for returned credits
stays out of the loop, and ``LINK_CREDIT`` shows the counter after that edge.
The retire of a REQ or DATA message is sent to its lane at the grant, and the
message's credit returns to the lane's count when its header slot (for DATA
the DHDR slot) is transferred at the north pins. The write grant
is registered before the merge is selected because the select and the data
together would cross the strip twice in one cycle. The queue manager keeps the
grant register for its arbitration and the lanes' ready signals, and every
merge stage holds a copy of it with the same next state and reset, so the
select of each stage starts from a flop above its lane. Synthesis must keep
these copies apart, and a bench assertion checks that every copy equals the
queue manager's grant. The bound for a response
under request traffic is 20 cycles. It allows for the four granted messages
that can stand ahead of the response in the packer's queue, at most four DATA
messages of twenty slots, or five flits.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are named in the RTL, the constraints and the limits as in the
following table.

==============================================  ================================  ==========  ======================================
Clock                                           Source                            Period      Domain
==============================================  ================================  ==========  ======================================
clk_port                                        Port clk_port                     1.111 ns    Main clock of both levels and all ten
                                                                                              macros
rx_fclk (lane), rx_fclk_0 to rx_fclk_7 (top)    Port rx_fclk of each lane         1.111 ns,   Capture flops and FIFO write sides
                                                                                  any phase
tx_fclk (lane), tx_fclk_0 to tx_fclk_7 (top)    Generated from clk_port at the    1.111 ns,   Reference for tx_credit
                                                output port                       inverted
pclk                                            Port pclk                         10 ns       APB register block
scan_clk                                        Port scan_clk                     10 ns       Every flop, in scan shift only
==============================================  ================================  ==========  ======================================

The clock uncertainty is 33 ps for setup and 8 ps for hold. On rx_fclk the
tile's 30 ps of jitter is added, giving 63 ps and 38 ps. Every crossing goes
through a synchronizer or a FIFO behind a wrapper. The crossings are the FIFO
pointers (rx_fclk to clk_port and back), the FIFO words, which are qualified
by the synchronized pointer, the APB handshake (pclk to clk_port and back,
with its data qualified) and the resets.

7.2 Resets
----------

``port_rst_n`` is synchronized once for clk_port at the top, and reaches every
lane as ``rst_sync_n`` through the same number of flop stages as the top's own
logic, so both levels leave reset in the same cycle. ``presetn`` is
synchronized for pclk. clk_port and pclk flops use synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset, and their clocks must run
for the minimum reset length. In each lane the rx_fclk flops that hold state
(the FIFO write pointers and their synchronizers) take ``rst_sync_n`` with
asynchronous assertion and a release synchronized to rx_fclk, behind a scan
multiplexer. A lane whose tile clock is stopped is then still reset.

The last distribution stage (``rst_n``) is one flop for the top and all
eight lanes. It is placed at the middle of the lane row, with its inverter
and output buffer, so that its reset reaches lane 0, lane 7 and both ends
of the strip over about 230 um in one cycle. Placement had drawn it to its
synchronizer at the west end, and the flat path to lane 7 was then 53 ps
short of setup at SS (run dqm.signoff_8), while the top's timing through
the lane's view passed it.

The minimum lengths of the interface specification, section 3.2, are derived
as follows.

* ``port_rst_n``, 16 clk_port cycles. The reset passes 2 synchronizer stages
  and 2 distribution stages before it reaches every clk_port flop, and is then
  held for the deepest pipeline that must be cleared, the 12 stages from the
  capture flops to the last data slot (section 6). This empties any register
  that has no reset of its own and is cleared by the valid bits ahead of it.
* ``presetn``, 4 pclk cycles. The reset passes 2 synchronizer stages, then
  clears the APB state and the handshake request in one cycle, and is held
  one more cycle while the cleared request passes its 2-stage synchronizer
  into clk_port, which takes less than one pclk cycle.

The outcome at the ports of each reset alone is given in the interface
specification, section 12. Inside the block the two resets act as follows.

* ``port_rst_n`` alone clears every clk_port and rx_fclk flop that holds state.
  The free lists are full again, the queues and the tracker are empty, the
  blocked and released bits and the link credit counters are 0, and the
  top's count of each lane's message credits is 0. The pclk side of the
  register block keeps its state, and reports the reset in ``STATUS``.
* ``presetn`` alone clears the APB state and the handshake request. The
  clk_port side of the handshake sees the request fall. A write that was
  already passed to clk_port may take effect there or not, and the APB master
  sees no response to it.
* Both together have both effects, and the two domains leave reset
  independently.

After ``port_rst_n`` the credit state on both sides is rebuilt by an
initialize handshake. Each lane sends the initialize code on ``tx_credit``
while its clk_port logic is in reset, then until the release of its rx_fclk
reset has been seen back in clk_port, then for 16 more cycles (the interface
specification, section 5.2). A lane whose tile clock is stopped at the end of
reset therefore keeps sending the code until the clock runs, and never
returns credits while its FIFO write pointers are still in reset. The tile
must keep rx_fclk running while it holds credits. The tail of 16 cycles is
well above the tile's turnaround of 6 cycles, which gives a tile time to see
the code and clear its credits before new ones arrive, whatever the phase of
its clock.

The north side has the same handshake on ``lnk_init``, which is 1 during the
reset and for 16 cycles after (the interface specification, section 6.3).
A counter that was reset to 0 without it would leave the link layer believing
that the block still held its credits, and one reset to full would oversend.
On ``lnk_init`` the link layer abandons any partly received DATA message and
takes back every credit, and it returns its full credits after ``lnk_init``
falls.

7.3 Modes
---------

The block has two modes, ``func`` and ``shift``. In ``shift``, ``test_mode``
and ``scan_en`` are 1, ``dqm_clock_mux`` selects scan_clk at the root of every
clock, and every clock gate is forced on by its test enable. Scan is full
scan. Each lane partition has one chain (``scan_in`` to ``scan_out``), and the
top has eight chains, chain k being lane k's chain followed by one eighth of
the top's flops. A lockup latch is placed wherever a chain passes from an
earlier clock tree to a later one.

On chains 1 to 7 the latch is a DHLx1 between lane k's ``scan_out`` and the
segment's first top flop. It is clocked from that flop's leaf and placed
beside it, and is open while the clock is high, so it holds the lane's bit
through the low phase. The first flop then never takes a bit that the lane
launched at the same edge, whether the lane's tree or the top's is the later
one, by up to half a period. The segment is ordered from the lane's
``scan_out``, so the latch and the first flop stand near the lane. Chain 0
enters the pclk flops through a DLLx1 clocked at the clk_port root and
leaves them through a DLLx1 at the pclk root, since the pclk tree is not
balanced to clk_port. Until release 1.0 every latch stood at a root, and
chain 7 then ran from lane 7 up to the packer's root and back, 263 ps short
of setup at SS in functional mode (run dqm.signoff_8).

The test procedure holds ``port_rst_n`` and ``presetn`` high through shift,
and the shift constraints set both to 1. In shift the resets reach only the
asynchronous pins of the reset synchronizer flops, which are kept off the
chains, and D inputs that ``scan_en`` deselects, so their recovery and
removal checks against scan_clk would carry no meaning.

In shift only the scan path is exercised. ``scan_en`` high deselects the D
input of every scan flop, but the library times D whatever the scan enable
holds, so the shift constraints cut exactly the D pins of the scan flops.
The scan inputs, the lockup latches, the macro inputs and the ports keep
every check.

Shift runs at 100 MHz. The tester drives every input between 0 and 4 ns
after the scan_clk rising edge and strobes every output 6 ns after it. The
top's shift budgets follow from this, as given in the following table. The
strobe falls 4 ns before the next rising edge, so an output has a delay of
4 ns for both setup and hold, and an output launched at the next edge
always changes after the strobe. The budgets count from the mean scan_clk
arrival at the registers, like every port budget of the block that is not
source-synchronous.

=======  ======================================  ===========================  ===========================
Ports    Tester                                  Input or output delay, max   Input or output delay, min
=======  ======================================  ===========================  ===========================
Inputs   Driven 0 to 4 ns after the rising edge  4 ns (``-max 4000``)         0 ns (``-min 0``)
Outputs  Strobed 6 ns after the rising edge      4 ns (``-max 4000``)         4 ns (``-min 4000``)
=======  ======================================  ===========================  ===========================

The lane partition's shift budgets give every port 4 ns outside the lane
with a minimum delay of 0, which is stricter than the top's output budget.

8. Errors
=========

The lane drops malformed messages and returns their credits to the tile as
given in the interface specification, section 8. The top counts a DATA
message credit as held by the lane and its tile until the message's DHDR
slot is transferred at the north pins. A short DATA message that the lane
drops never reaches the top, so the lane gives its DATA message credit
straight back to the tile and the top's count stays correct. Without this,
every dropped message would leak one credit and the lane would stop after as
many errors as its DATA cap. A beat of an unknown kind carries no message
credit, so only its beat credit is returned. The counts of the three error kinds are held in the lane and read
through the LANE_ERR registers.

9. Floorplan
============

9.1 Lane partition
------------------

The partition is a rectangle one unit wide and two tall at 58% utilization,
sized from the first synthesis. Its outline follows from the cell count at an
average of about 0.16 um2 a cell, as estimated in the following table.

===================  ===============  ===============  =================
Cells                Cell area        Core at 58%      Outline
===================  ===============  ===============  =================
15,000 (estimate)    2,400 um2        4,140 um2        about 45 x 90 um
26,000 (estimate)    4,160 um2        7,170 um2        about 60 x 120 um
16,135 (placed)      2,806 um2        4,822 um2        49.68 x 99.36 um
===================  ===============  ===============  =================

The last row is measured on the placed lane with scan flops, at
``ORDER_ENTRIES`` = 24 (run record "lane synthesis and placement"). The outline is
computed in the floorplan script from the scan netlist's cell area, so it
follows the RTL.

The south edge carries the lane pins, with rx_fclk in the middle of the 80
receive pins and the credit-return group beside them. The capture flops stand
in a row behind the pins to hold each lane's capture skew. The FIFOs and the
decoder follow northward, then the tracker, and the line assembler's output
registers lie along the north edge under the line pins. The north edge has
about 740 signal pins (the interface specification, section 10). On a 45 um
edge, one layer at two tracks a pin takes about 625 pins on M3, so the pins
use M3 and M5. The partition routes on M1 to M5, with its supply pins on M5.

9.2 Top
-------

The eight partitions stand in one row along the top's south edge, with
channels of 8 um between them (10 um at most), which makes the row about 420
to 540 um wide. North of the row is the top's strip. The write merge stages
stand in the strip above each lane, so one line bus and one header bus run
along each side toward the middle. About 1,150 wires (the two line buses, the
header buses and the packer's read data) cross the strip at the macro row.
The strip was planned at about 60 um from that wire count and the macro
height of 33.6 um, and its height is set from the global-route congestion map
of the first top placements, which is given in the following table (two
congestion iterations, run record "top synthesis and placement").

===========  ==========================  ==================
Strip        Gap from lanes to the row   Overflow
===========  ==========================  ==================
60 um        5.4 um                      20,978
80 um        5.4 um                      5,751
80 um        20 um                       621
90 um        30 um                       13
===========  ==========================  ==================

With the row close to the lanes it covered the north pins of lanes 3 and 4
and the overflow piled up over the macros, so the strip is 80 um tall. The
90 um strip routed better but lost over 200 ps on the merge paths, before
the write grant was registered at each merge stage.

The top placed with a 20 um band under the row routed globally only with
10 to 25% of each layer reserved, and its detailed route did not converge
(7,518 violations after three passes, run record "top route 3"). The same
netlist was therefore routed globally with 50% of M2, 40% of M3 and 30% of
M4 to M7 reserved, as the detailed router needs, for two band heights in
the 80 um strip. The results are given in the following table.

===========  ========  ==============  =============  ====================
Band         Overflow  Of it on M4/M6  Hold buffers   Skew at the tree, SS
===========  ========  ==============  =============  ====================
20 um        9,442     8,553           3,547          75.6 ps
30 um        2,171     1,848           2,359          61.0 ps
===========  ========  ==============  =============  ====================

The macro row therefore stands above a 30 um band, which leaves 16.4 um
for the packer between the row and the north edge. The remaining overflow
lies on the horizontal layers between x = 175 and 275 um, on the merge
stage buses, the lanes' header buses and the register files' read data.

The top's global route reserves 25% of M2 to M5, which is the platform's
share, and 10% of M6. The detailed router left most of its markers on M2 to
M4, and the trunk runs along the band on M6 at double width. With 25% on M6
as well, the trunk's west branch detoured and lanes 0 to 3 received
clk_port 34 ps after lanes 4 to 7. The following table compares the three
reserves at global route on the 30 um band (run record "top route 4"). The
first two rows are on the tree with a delay chain ahead of each leaf, the
last on the tree with shared chains (section 10.1). The first and last
rows meet setup at SS in the functional mode after the stage's repair. The
second was not timed in that mode.

======================  ========  =====================  =====================
Reserve, M2/M3/M4/M6    Overflow  Hold buffers at route  clk_port skew, SS/FF
======================  ========  =====================  =====================
20/25/10/10%            0         0                      72.8 / 48.2 ps
25% on every layer      0         530                    130.0 / 101.7 ps
25/25/25/10%            0         212                    96.9 / 78.5 ps
======================  ========  =====================  =====================

The ten macros form one row near the middle of the strip. The data
buffer is four mirrored pairs whose pin edges face a shared channel, and the
header store is one more pair beside it. The queue manager and the arbiter are
placed next to the row, the packer north of it, and the flit registers under
the north pins, which occupy the middle of the north edge. The register block
is at the west end of the strip. The top routes on M1 to M7 and uses M6 and
M7 over the partitions.

The rows are cut 1.08 um around every partition and register file. Every row
segment holds a tap cell at each end and further taps 25 um apart, offset
between neighbouring rows, so that no site lies more than 25 um from a tap
along its row (the kit allows 30 um). The top uses the partition's own tap
cell, the RVT one, because the well check of the merged layout recognizes a
tap only by a master that the top's database holds. The floorplan check
fails on a row segment without a tap, on a site too far from one and on a
tap of another master.

Under each partition, 3.24 um of rows hold the top's port buffers of its
receive bits and rx_fclk, each within 0.25 um of the x of the partition pin
above it. Sign-off wants a buffer at every port that switches, so each
tx_credit bit passes one SLVT BUFx2 placed 1 um inside its port, and each
tx_fclk port two in a row. Each bit leaves the partition on the layer and
track of its top port, and every bit and its forwarded clock pass the same
cell and load, the forwarded clock one cell more. Read through the
partition's timing views, which derate its whole clock path, the window at
the top's pins had -4.2 ps of setup and +27.3 ps of hold at SS at global
route with no buffer; one cell of about 15 ps on the clock alone gave
+10.3 ps and +10.0 ps at SS and +27.0 ps and +30.2 ps at FF (run record
"top route 3", section 6). With the port buffers the window reads +11.1 ps
of setup and +5.7 ps of hold at SS, and +26.5 ps and +27.9 ps at FF, at
global route (run record "top route 5", section 6). Route 5 itself was
built with the bits unbuffered and one cell on each tx_fclk port, and
sign-off's port buffer check fails on its 88 switching tx_credit bits.

The queue manager's 128 link clock gates each clock one queue entry, whose
13 flops are spread bit by bit over the whole queue (about 54 x 35 um east of
the register file row). The gates are laid out as an even grid over that
area, in the order of their flops' middles, and are held in place, because
the tree builder otherwise moves every gate to the middle of its net, where
the gates and their buffers filled 98% of one 10 um square. Each link gate
drives its flops through one BUFx12f at their middle, which the flow puts in
ahead of the tree builder, and the builder leaves those nets alone. Its own
trees put three BUFx12f under each gate, 384 in all among the link flops,
where the detailed router of route 4 left 39% of its markers.

10. Clock tree and power
========================

10.1 Clock trees
----------------

The clock budgets are given in the following table.

=====================================================  ======  ========================================
Budget                                                 Limit   Derivation
=====================================================  ======  ========================================
clk_port insertion from the block pin                  600 ps  Target 500 ps at SS and FF
clk_port insertion of the top trunk to partition pins  270 ps  500 ps target less the partition's
                                                               230 ps, 242.8 ps at SS (global route)
clk_port insertion inside the partition                230 ps  209.9 ps at SS (lane route 2)
clk_port skew across partitions and top                100 ps  Target 80 ps at SS and FF
rx_fclk insertion, each lane                           150 ps
Capture skew, each lane at SS and FF                   80 ps   Spread of data arrival minus clock
                                                               arrival across the capture flops
=====================================================  ======  ========================================

The lanes' own clk_port trees are the longest branch of the distribution, so
the top's sinks are delayed to meet them and no lane is slowed. A trunk runs
from the clock pin at the middle of the north edge to the eight partition
pins as a symmetric binary tree of BUFx12f (SLVT). One buffer stands under
the pin, one at the middle of the lane row, one at the middle of each group
of four lanes, one at the middle of each pair and one driver above each
partition's clk_port pin. Each leg from the middle of the row to a group,
about 110 um, has a repeater halfway. The nodes stand in the band between
the lane row and the register file row, so every branch of a level has the
same length and the same buffer. The router still lays the two legs
differently: without the repeaters they read 173 and 145 ps of slew at SS on
route 8's extraction, and lanes 0 to 3 took their clock about 11 ps after
lanes 4 to 7. The global route stage therefore swaps the earlier side's
repeater for the weaker buffer that best evens out the two sides' mean lane
pin arrival at SS and FF. The trunk
nets have a non-default rule of double width and spacing on M6 and M7. They
are meant to be routed on M6 and M7 ahead of the signal nets, but the global
router's clock layer range binds every upper net of the tree, and held to M6
and M7 it did not converge over the queue manager's gated trees. The trunk
is therefore routed within M4 to M7 for now.

The top's clk_port sinks are grouped in four clusters, given in the following
table. Each cluster branches off the deepest trunk node within 120 um from
which it can still reach the lanes' mean arrival, so that it shares as much
clock path as it can with the lanes beside it. The branch is a BUFx12f at the
node, whose net runs to the cluster root. There a chain of twelve BUFx2
gives twelve tap points, one cell apart, and a copy of the scan clock mux
(``dqm_clock_mux``) takes one tap. Its output is the cluster root.

Below each root the tree is built by the flow's own script, by bisection.
The cluster's flops are cut at the median along the longer side of their
box until each group holds at most 16 flops within 24 um (half perimeter),
and each group gets a BUFx12f leaf at its middle. The leaves are then cut
into quarters, top down, with a BUFx12f at the middle of each node's
children, so every leaf lies at the same depth within one level and every
buffer drives at most four buffers near it. The cluster's clock gates form
a second tree of the same kind on the root, in groups of at most eight
gates within 24 um, and every gate with more than 16 flops gets a tree of
its own below it. The two tops stand beside the cluster mux. The tree
builder of the flow (an H-tree with sink clustering) served until release
1.0. It left the queue manager's flops up to ten levels and 284 ps below
the root at SS, and hung ten leaf buffers spread over 120 um on one net,
which reached 358 ps of slew at SS on a rebuild. It now builds only the
pclk tree.

BUFx2 delay cells bring every leaf's mean arrival within one cell of the
cluster's late leaves, first on placement estimates and again on the global
route's parasitics, where cells also come out of leaves that the route made
late. The delay that every leaf below a buffer or clock gate needs stands
once ahead of that input, so one chain serves a whole gated tree.

===========  ============================================  =====================  ======
Cluster      Units                                         Trunk node             Sinks
===========  ============================================  =====================  ======
``row``      Write merge, the ten register files           Under the pin          626
``queue``    Queue manager and arbiter                     Middle of the row      2,800
``packer``   Flit packer and flit registers                Under the pin          1,693
``apb``      clk_port side of the register block, resets   West group             229
===========  ============================================  =====================  ======

A sink placed more than 50 um nearer another cluster's middle than its own
joins that cluster. The tap of every cluster is picked so that the
cluster's sinks fall inside the window of the lanes' flops at SS and FF:
the tap with the least spread of the lanes and the cluster together in the
worse corner, and of those the least error of the cluster's mean. The tree
stage picks it on placement estimates and the global route stage on its
parasitics, after the delay cells. The post-route stage picks it again on
the extracted parasitics of the routed top only if the routed skew at SS or
FF is over 70 ps. The DLLx1 lockup latches of chain 0 are clocked by one
BUFx4 beside their root's mux, and each DHLx1 lockup latch of chains 1 to 7
by the leaf of its segment's first flop (section 7.3).

Each register file clock pin pair has a BUFx12f of its own beside its pins,
and the ten buffers hang under a bisection tree of their own on the row
cluster's root. The delay cells of the leaves then bring them to the row's
flops like any other leaf. Until release 1.0 each hung on the net above the
earliest flop leaf within 60 um, and a rebuild clocked them at 337.0 to
369.1 ps at SS, ahead of every flop of the top.

The tree has its own slew limit of 150 ps at SS, TT and FF, on every pin
that carries the clock (buffer, gate and mux inputs and outputs and the
clock pins of flops, latches and register files), well below Liberty's
320 ps. The select and enable pins of the tree's cells are held to
Liberty's limit. The clock script reads both over the flat design, lanes
included, at each corner.

The global router gives the nets that drive register clock pins the signal
layers, not the clock layers, so a leaf net's wire lies mostly on M2 and
M3, and sign-off allows 60 ps of slew at a clock pin at TT. On route 6 a
leaf of the flow's former tree builder, 60 to 80 um from its flops, read
90.4 ps at TT. The post-route clock stage therefore moves each leaf buffer
that stands more than 15 um from the middle of its sinks to that middle,
and moves a sink that is more than 30 um from its leaf buffer to the
nearest leaf under the same clock gate or cluster root if that leaf is at
least 15 um nearer. A rule of double width on the slow leaves and a split
of each slow leaf at global route were tried on route 5 and are not in the
flow (run record "top route 5").

After the clock stage the ECO mends slew and hold on the routed top from
its extraction, in two sessions, because the two modes' port budgets count
from reference pins that one session cannot replace. The functional round
repairs slew (with the case analysis on ``test_mode`` lifted, so that the
clock muxes' select nets are buffered), setup at SS and hold with both
corners loaded. The shift round repairs hold at SS and FF with the shift
constraints. The top is then routed again as a whole: every signal wire is
removed, the global route is made again and the detailed router lays every
net from it with the detailed route stage's arguments. The detailed router
did not converge over kept wires (route 5's clock stage went from 11,401 to
14,463 markers in four passes with 24 nets changed).

The route of the whole top moves timing again. On route 7 it left setup at
SS at -68.3 ps on the write grant's paths, shift hold at FF at -10.1 ps and
20 pins over the slew limit, all met before it. A last ECO stage repairs
slew, setup at SS and hold in both modes on that route's extraction, in
the same two sessions, and routes only the nets whose pins changed, over
the kept wires. No session that routes or writes the database reads an
extraction into itself, because the extraction drops the router's patch
shapes, which the router then takes for violations of the kept wires.

The last ECO stage first mends two clock nets, in a session of its own
that routes them over the kept wires before the two rounds extract the
top, so that the rounds time the new nets on their wires. A leaf net whose
slowest clock pin reads over 55 ps at SS on the stage's extraction
(sign-off's limit is 60 ps at TT, and SS reads about 4 ps above TT on
these nets) is split in two: its sinks are cut at the median along the
longer side of their box, the leaf buffer keeps one half, and a second
buffer of the same cell on the same input, placed beside it, takes the
other half, so that the clock gate's output net stays as short as it was.
(Buffers at the middles of their halves made the gate drive 15 um of wire
and its flops the top's latest sinks, run dqm.signoff_6.) On route 8 this
splits the leaves of five link clock gates, whose single BUFx12f drove 13
flops spread
over 30 to 40 um. And scan_clk reaches lanes 1 to 7 through
a chain of BUFx12f buffers, one above each lane's scan_clk pin in the order
of the lanes from the net's driver, each driving its lane's pin and the
next buffer. Placement had left one BUFx6f driving a net of about 350 um to
the seven pins, which reached lane 4's pin 361 ps after that buffer at FF,
while lane 0 takes scan_clk 14 ps after the top's input buffers.

After its route, the stage widens each short piece of wire whose width
across its routing direction is an even multiple of the layer's minimum
(the kit's rules M4.W.3 to M7.W.3, which read such a width wherever a
piece's two ends stand closer than 0.48 um on M4 and M5 or 0.64 um on M6
and M7). The clock trunk's rule doubles the width on M6 and M7, so a
short jog of the trunk between two vias breaks the rule. Each such piece
gets a patch one minimum width wider, an odd multiple, written into the
net's wire. The patch grows to whichever side leaves the LEF's spacing
for its width (72 nm beside a wire wider than the minimum on M4 to M7) to
every other net, supply wire and cell shape; where no side does, it is
not written and the stage fails.

The functional round repairs setup with every late delay derated by 0.5%,
lifted before the hold repair: sign-off's extraction reads the write
grant's paths a fraction of a picosecond slower than the flow's, which
left one of them at -0.14 ps (run dqm.signoff_6). After the stage, a
check extracts the routed top and fails on any net with a load that the
extraction leaves without parasitics or reaching part of its pins, since
the router reports its markers and not the pins it left unreached.

Each lane's rx_fclk tree is local and drives the capture flops and the FIFO
write sides, about 1,700 flops (80 capture flops, 1,600 FIFO bits and the
write pointers). The tx_fclk forwarding cell and the tx_credit launch flops
sit together at the south edge, so the data and the forwarded clock share
their clock path up to the last buffer and the TX window of the interface
specification, section 5.1, is held at SS and FF.

The skew of clk_port is the spread of the latest arrivals over every lane and
top sink. Its budget is given item by item in the following table, with the
figures of run record "top clock distribution", run 1, at global route, on
the flow's parasitics and the lane's timing views. The budget adds the items
as if they all fell on one side.

==============================================  ========  ============================  ==========================
Item                                            Budget    Figure, SS                    Figure, FF
==============================================  ========  ============================  ==========================
Lanes' own skew, each lane alone                23.5 ps   23.5 ps (lane route 2)        --
Trunk mismatch between partition pins           5 ps      4.2 ps                        3.8 ps
Each cluster's own skew                         20 ps     14.8 to 43.4 ps               11.3 to 43.8 ps
Centring error of a cluster on the lanes' mean  15 ps     +1.2 to +27.1 ps              -5.8 to -35.0 ps
Wire delay that does not scale from SS to FF    15 ps     Up to 49.1 ps, SS less FF     --
Total                                           78.5 ps   74.0 ps                       66.3 ps
==============================================  ========  ============================  ==========================

The measured total meets the 80 ps target at both corners, but three items
miss their budgets. The cluster trees keep up to 44 ps of their own skew,
and the trunk, routed on M4 and M5 at global route, has more wire that does
not scale than the budget allows, so the taps cannot centre a cluster at
both corners. These figures are estimates until the post-route stage and
sign-off's extraction have run.

The centring error is at most half a tap step when SS and FF agree. The wire
of the trunk and the branches scales less than the cells between SS and FF,
while the lane's tree is mostly cells, so a cluster centred at SS is early
against the lanes at FF. The tap is therefore picked for the least of the
two errors, and their difference is the last item. OCV is not part of the
skew figure, but every hold check carries it. A lane and a cluster share
their path from the pin to the cluster's trunk node, and the 5% derate acts
on the rest.

The lanes are no longer clocked later than the top, so the hold cells that
the arrival of a late lane once gave for free are budgeted where the lanes'
outputs reach the merge registers over a short distance, above lanes 3 and 4.
The register files are clocked with the flops that write them. Their inputs
need 55 ps of hold (50 ps, derated by 10% on a typical-only model), and each
takes one or two hold cells on the launch side. The top's scan chains are
ordered in each segment by the clock leaf that drives each flop, once the
tree is built, so that most scan connections stay under one leaf. The FF hold
slack of a scan flop into its neighbour under one leaf is at least 13.3 ps
(run record "top clock distribution"), so such a link needs no hold cell.

10.2 Power
----------

Power is reported at the typical corner, with a 0.7 V supply. The static IR
drop limit of 3% is shared between the levels, because their drops add, as
given in the following table.

===============  ======  ========  ======================================
Level            Share   Drop      Grid
===============  ======  ========  ======================================
Lane partition   1.5%    10.5 mV   M1 and M2 rails, M5 straps, fed at its
                                   M5 pins
Top              1.5%    10.5 mV   M6 and M7 straps over the whole die,
                                   joined to the partitions' M5 straps and
                                   to a grid and ring on each macro
Total            3%      21 mV
===============  ======  ========  ======================================

Each macro counts 3 mW for IR drop, an estimate, on top of the 5.0 mW that
its typical Liberty model gives, which is about 11.5 mA at 0.7 V for each
macro. The top's analysis carries each partition's own measured power on its
instance (4.88 mW in the partition's sign-off run lane.full2), and the drops
add at the partitions' M5 supply pins, so the top's drop there is reported
beside its worst node.

The top grid is given in the following table. Every M7 strap reaches both die
edges and is a supply pin.

=========  =========  ==========  ===============================================
Layer      Width um   Pitch um    Extent
=========  =========  ==========  ===============================================
M1, M2     0.018      0.54        Rails of every standard cell row
M5         0.12       5.4         The whole die outside the partitions
M6         0.288      5.4         The whole die
M7         0.544      10.8        The whole die, and a second set halfway
                                  between over the register file row
M5         0.12       2.7         Over each register file, and its ring
M6         0.288      2.7         Over each register file, and its ring
=========  =========  ==========  ===============================================

Each register file's ring lies 0.2 um outside it, inside its keep-out.

The first routed top (sign-off run dqm.signoff_1) had one M5 strap of the
die's grid over each register file, so the M5 to M6 vias above it carried the
whole macro current, and the drop reached 1.68% on VDD and 1.77% on VSS at
data buffer macro 5. Each macro now has its own straps and ring, and the
doubled M7 straps bring a feed within 2.7 um of every macro. A ring around
both macros of a pair would close over the pin channel between them, whose
rows the grid generator then cannot reach, so each macro carries its own
ring.

Sign-off's ir check needs a routed database, so the drops on the placed top
come from the flow's static analysis (analyze_power_grid), with sign-off's
layer resistances and supply pins, the macros at 8.0 mW, the partitions at
4.88 mW and the top's cells sharing 16.5 mW by area. They are given in the
following table (run record "top floorplan, taps and power grid") and are
estimates until that check runs on the routed top.

============================================  ============  ============
Node                                          VDD           VSS
============================================  ============  ============
Worst node, previous grid (data buffer 5)     12.3 mV       13.0 mV
Worst node, this grid                         3.08 mV       2.95 mV
Worst register file, this grid                2.75 mV       2.85 mV
Worst top cell, this grid                     1.45 mV       1.40 mV
Worst partition supply pins (u_lane7)         3.08 mV       2.95 mV
Share of the top                              10.5 mV       10.5 mV
============================================  ============  ============

With the partition's own 0.39% (2.73 mV, run lane.full2), a cell in a lane
sees at most about 5.8 mV, 0.83% of the supply, against the 3% limit.

The standard cells are RVT, LVT and SLVT, with SLVT at most 32% of the cells
of each level. The clock trees, the capture flops and the TX launch flops are
expected to need LVT or SLVT.

11. Verification and sign-off
=============================

11.1 Testbench
--------------

A transaction-level reference model in SystemVerilog comes before the RTL and
serves as the scoreboard of the top-level testbench. The testbench is written
from this specification and the interface specification by an engineer other
than the RTL's author, and is self-checking. The lane partition is tested
where it stands, inside the top. The tile model returns credits with the full
6-cycle turnaround through a real synchronizer, and the runs sweep the phase
of every rx_fclk against clk_port. In every run the scoreboard checks the
contents and order of every message against the interface specification,
section 7, that no message leaves without a link credit, and that every
credit is accounted for at the end. The runs are listed in the following
table.

========================  ==============================================  ==============================================
Run                       Stimulus                                        Checks
========================  ==============================================  ==============================================
``+test=smoke``           A few messages of each class on every lane      Slot contents and formats at the north pins
``+test=workload``        Every lane sends DATA messages back to back,    Prints ``FIGURE full_flit_pct`` over the
                          one message in sixteen a REQ or RSP, link       measurement window, at least 99. Gives the
                          credits returned at once, flit_ready at 1       activity for power.
``+test=latency``         Single messages on each lane, the rx_fclk       Prints ``FIGURE uncontended_latency_cycles``,
                          phase swept                                     at most 14
``+test=ordering``        Same-line REQ, DATA, REQ sequences with tag     Order of the interface specification,
                          reuse under zero DATA link credits, the         section 7, and no lane left hanging. In
                          retire swept across a blocked DHDR, chains of   the tag reuse case every waiter stands at
                          22 messages a lane in which each DATA waits     least 4 cycles at the head of its queue
                          on one REQ and short DATA messages are          with its own blocker held.
                          dropped at tags 0 to 21, twice on each lane,
                          a release followed by a drop (section 12.6),
                          single waits between each tag of a block
                          of 1 to 6 tags and each tag of the block above
                          it, with the blockers' class starved, and
                          tag reuse after a release on tags 12 to 23
                          of every lane
``+test=responses``       Every lane saturates requests with occasional   Response bound of 20 cycles
                          responses, some between a DHDR and its data
                          beats while the tile is out of beat credits
``+test=backpressure``    flit_ready and each class's link credits        Flit held while not ready, no grant without a
                          withheld at random, pools exhausted             credit, reserved share granted within 8 cycles
``+test=port_reset``      port_rst_n alone at its minimum length, 12      Initialize code and lnk_init, credits after
                          times in mid-traffic, lined up with a DHDR on   reset, an APB access at once after the
                          one lane and with an APB access, with one       release, recovery of a lane whose tile clock
                          tile clock stopped across every fourth reset    was stopped
``+test=apb_reset``       presetn alone at its minimum length in each     Traffic unchanged, an APB access in the first
                          pclk cycle of an APB transfer, then both        cycle allowed after the release
                          resets together
``+test=reset_sweep``     Both resets at their minimum lengths from a     The reset tests of the following table
                          random start state, then each reset in every
                          clk_port cycle of a FIFO transfer and of an
                          APB handshake, and both together
``+test=errors``          Short DATA messages, orphan beats and unknown   Error counts, credits returned, other lanes
                          kinds, 40 malformed messages on one lane, then  unaffected, the lane at full rate afterwards
                          full traffic on it
``+test=registers``       Every register, unmapped addresses, clk_port    Reset values, access types, pslverr,
                          registers during a port reset                   LANE_ERR clear
========================  ==============================================  ==============================================

A bench assertion active in every run checks that a granted response is placed
within one flit.

The tag reuse case of ``+test=ordering`` runs on one lane at a time, in two
rounds for each lane. With the blockers' class starved, the lane sends
twelve blockers and then twelve waiters of the other class, each waiter on
the line of its own blocker. Nothing of the lane leaves meanwhile and the
tracker gives out its lowest free tag, so the waiters hold tags 12 to 23. The
blockers are then let out one link credit every 16 cycles. Each waiter
reaches the head of its queue with its own blocker still held, and is
released and granted as soon as that blocker leaves. The second round gives
the same tags to waiters of the other class. A released bit that a late
unblock sets after the retire of the first round would let such a waiter
leave ahead of its blocker, which the scoreboard reports. The lane needs all
of its caps, 20 credits from the shared pool, and gets them because the
other lanes hold about half of their own pool credits in each class (the
interface specification, section 5.3). Two lanes at a time would need 40 of
the 80 pool credits, which the other lanes do not always leave free.

The reset tests are listed in the following table with the runs that hold
them. In every one of them the tiles, the link model and the scoreboard check
the initialize code on ``tx_credit`` during the reset and for 16 cycles after
the rx_fclk release, ``lnk_init`` and ``flit_valid`` at 0 during the reset,
full beat credits and every lane's reserved share within 8 cycles after the
code, that a message captured before a port reset never leaves after it, and
that every credit is accounted for at the end. The start of
``+test=reset_sweep`` takes random values in every flop and memory of the RTL
(``+verilator+rand+reset+2``), and gate simulation repeats every run from three
random starts and from all ones. Sign-off runs bench.lane_mut1,
bench.top_mut1, bench.top_mut2, bench.top_mut3 and bench.lane_bench3 passed
every run of the table.

=================================  ==================================================  ====================
Test                               What it checks                                      Run
=================================  ==================================================  ====================
port_rst_n alone in mid-traffic    Messages in the block lost, none left hanging,      ``port_reset``
                                   SCRATCH kept, the lanes back at full traffic
presetn alone in mid-traffic       No message lost and messages still leaving          ``apb_reset``,
                                   during the reset, SCRATCH cleared                   ``reset_sweep``
First access after port_rst_n      A tile beat at the first rx_fclk edge allowed       ``reset_sweep``,
                                   (the odd lanes' tiles use a credit one rx_fclk      ``port_reset``
                                   cycle after sampling it), link credits in the
                                   first cycle after ``lnk_init`` falls (the link
                                   model returns all of its 3 credits of each class
                                   then, so the traffic drains only if they are
                                   taken), an APB read of LANE_INIT at once after
                                   the release
First access after presetn         A read of LANE_ERR through the handshake, and of    ``reset_sweep``,
                                   SCRATCH, with the setup phase in the first pclk     ``apb_reset``
                                   cycle after the synchronizer
No access taken in reset           An APB write held while presetn is low gets no      ``reset_sweep``,
                                   pready and has no effect, link credits offered      ``port_reset``
                                   during ``lnk_init`` are ignored, beats sent on
                                   old credits are dropped
Each reset at its minimum length   port_rst_n for 16 clk_port cycles, presetn for 4    ``port_reset``,
                                   pclk cycles                                         ``apb_reset``,
                                                                                       ``reset_sweep``
Both at their minimum lengths      At power-up, and 8 times in mid-traffic with        ``reset_sweep``
                                   presetn starting from 32 clk_port cycles before
                                   to 14 after port_rst_n, an APB access in flight
                                   every other time
Random start state                 The power-up reset above, from random values in     ``reset_sweep``,
                                   the RTL, and resets at random points of random      ``port_reset``
                                   traffic
Each cycle of a FIFO transfer      port_rst_n asserted at each of 20 cycles from 6     ``reset_sweep``
                                   before to 13 after the send of a DATA message or
                                   a response on a quiet lane, so that the reset
                                   lands from 4 cycles before to 16 after the
                                   header's capture, with every rx_fclk moved by
                                   5/16 of a period each time
Each cycle of the APB handshake    port_rst_n at each of 45 clk_port cycles from the   ``reset_sweep``
with port_rst_n                    setup phase of an access to a clk_port register.
                                   The access ends, with pslverr or with data.
Each cycle of the APB handshake    presetn at each of 45 clk_port cycles from the      ``reset_sweep``
with presetn                       setup phase of a LANE_ERR clear. The clear takes
                                   effect or not, and nothing else changes.
Stopped tile clock                 A lane whose rx_fclk stops across the reset keeps   ``port_reset``,
                                   sending the initialize code and recovers when the   ``registers``
                                   clock runs again
=================================  ==================================================  ====================

The RTL's own assertions are disabled during reset and for the first three
edges after it. Gate simulation starts every flop at random, and the two
flops that distribute the synchronized clk_port reset hold random values for
up to three edges before the port reset reaches them. The register file
collision checks sit in the top module, because the wrapper has no reset.

11.2 Sign-off
-------------

Each level is signed off by the ``signoff`` command with its own
configuration, ``signoff/dqm.toml`` or ``signoff/dqm_lane.toml``, which
includes its limits. The project's own scripts measure what the command does
not: capture skew and TX pin skew of every lane at SS and FF, rx_fclk and
clk_port insertion and skew across the levels, flat timing across the
hierarchy, SLVT share, outline, utilization and channel widths, pin sides,
scan shift through every chain, and a four-state simulation in which no
control output is unknown after reset, run once with one rx_fclk held still.
``make signoff`` rebuilds every level from a clean checkout to GDS and runs
the command and these scripts. At NUM_CORES 8 it takes about five hours
(release 1.0). The flow pins its thread count (NUM_CORES) in every
session and walks objects by name or place, never by their handles, so a
rebuild at the same thread count repeats the top's databases. A rebuild
of release 1.0 on another machine did not, because the tree stage then
walked the clock gates by handle, and the margins of section 11.3 are
sized from what it moved.

The mutants that no run catches are listed in the following table, by their
numbers in runs bench.lane_mut1 (lane) and bench.top_mut3 (top), with the
reason why the ports cannot show them. The design is not changed to remove a
mutant.

================================================  =========  ===================================================
Mutant                                            Number     Reason
================================================  =========  ===================================================
``unblock_valid`` of the tracker stuck at 1       Lane 27    The tracker drives ``unblock_tags`` to 0 in every
                                                             cycle in which ``unblock_valid`` is 0, and the top
                                                             sets released bits from the tags alone, gated by
                                                             ``unblock_valid``, so no released bit changes.
Response FIFO popped into a full read register    Lane 97    The top gives a shared pool credit to a response
(``read_valid`` stuck at 0 in the pop term)                  only when each of the 16 REQ and DATA classes is at
                                                             its cap or below its reserved share. With the pool
                                                             open at most 7 can be at their caps (10 pool
                                                             entries each, against 80), and at most 4 below
                                                             their share, since a flit ends at most 4 messages
                                                             and a reserved credit is granted again in the next
                                                             cycle. A lane therefore holds at most its 2
                                                             reserved RSP credits, and at most 2 of its
                                                             responses are between the tile and the north pins.
                                                             A pop into a full read register needs a third one
                                                             behind the read register and the lane's response
                                                             output register.
``free_available`` stuck at 1 in the decoder      Lane 106   A tag is held only by a message that holds a REQ or
                                                             DATA credit, or for the few cycles between its
                                                             retire at the grant and the return of its credit,
                                                             which comes back as a new header no sooner than
                                                             about 10 cycles later (rule M6 of section 12.4).
                                                             The caps add up to ``ORDER_ENTRIES``, so a header
                                                             never waits at the decoder while every tracker
                                                             entry is valid. The assertion ``tracker_overflow``
                                                             checks this at every lookup of every run.
Test enable of the clock gate of request FIFO     Lane 11,   The test enable opens the gate in test mode only,
entry 0 stuck at 0, or ``test_mode`` stuck at 0   90         where the block is specified for scan shift alone,
in it                                                        and the RTL has no scan chain. A gate left closed
                                                             in shift is found by the scan shift simulation.
                                                             Run by hand on the routed netlist of run
                                                             lane.full2 with this gate's test enable tied low
                                                             (``tests/cases/scan_gate_damage.tcl``), it finds
                                                             2,544 of 5,025 bits differing at ``scan_out``.
``test_mode`` stuck at 0 in the rx_fclk clock     Top 6      The multiplexer then passes rx_fclk as well as
multiplexer of lane 4                                        scan_clk in test mode. This shows only in test mode
                                                             with a tile clock running, where the block is
                                                             specified for scan shift alone. The scan shift
                                                             simulation holds the functional clocks low, so it
                                                             does not show it either.
================================================  =========  ===================================================

Top mutant 90, ``release_now[20]`` of lane 4's tracker stuck at 0 in the
update of ``waiting``, survived run bench.top_mut2. The entry then keeps
waiting after its release and sends an unblock in every cycle until its
retire frees it, so a late unblock sets the released bit again after the
retire. The tag reuse case of ``+test=ordering`` gives tag 20 to a new waiter
whose blocker is held, which then leaves ahead of its blocker, and catches
the mutant in run bench.top_mut3, whose draw is the same as that of
bench.top_mut2, mutant for mutant.

11.3 Closure margins
--------------------

Each class of check is closed to a margin, not to zero, so that a rebuild
that moves the layout a little still passes. The margins are sized from
what a rebuild of release 1.0 on another machine of the same kind moved,
with the same sources and thread count: the latest clk_port sink by
13.1 ps at SS, flat hold at FF by 4.4 ps (from +6.4 to +2.0 ps), and one
pin's slew by at least 42 ps (from under 316.2 to 358.3 ps at SS). The
margins are given in the following table.

=====================  ====================  ==============================  ==========================
Class                  Limit                 Flow repairs to                 Margin against the move
=====================  ====================  ==============================  ==========================
Setup, SS and FF       0 ps                  +15 ps at the tree and global   15 ps against 13.1 ps
                                             route stages, every late delay
                                             1.5% longer in the ECO rounds
Hold at FF             0 ps                  +10 ps                          10 ps against 4.4 ps
Slew                   Liberty, 320 ps at    80% of Liberty's limit          64 ps against 42 ps
                       SS
Clock pin slew         60 ps at TT           55 ps at SS (about 51 ps at     9 ps
                                             TT)
clk_port tree slew     150 ps, SS, TT, FF    Built to it, measured by the    170 ps under Liberty
                                             clock script
clk_port skew          100 ps                80 ps target, taps picked       20 ps against 13.1 ps
                                             again after routing over 70 ps
=====================  ====================  ==============================  ==========================

The setup margin of the ECO rounds is a derate rather than a slack margin,
because the scan lockup latches borrow and read 0 ps of setup slack, which
a slack margin would have the repair chase. Sign-off's setup figure of the
top is that latch's, so the run records give the worst register-to-register
setup beside it (flat timing script).

11.4 Functional ECO 1
---------------------

Functional ECO 1 makes revision 2 of the interface (the interface
specification, section 9.1) on the released routed top. The released RTL,
constraints and scripts stay as they are, and the change is a patch that
make applies to a copy (the ECO's own document). The netlist change is
written by hand, as gates found by the RTL's register names: a write of
``FLITS`` is decoded from the terms of the ``LANE_ERR`` clears and gates the
D pin of each of the count's 33 registers, and two gates force bits 0 and 1
of the APB read register while an ``ID`` read ends. A resynthesized
register block would replace its 744 cells for a change of one decode and
two constant bits. Sign-off's equivalence check compares the result with
the patched RTL's own synthesis.

The new cells are legalized into the gaps of the fill with every released
cell locked, and the released cells and nets are held with dont_touch while
the new nets are repaired, so no released cell moves or changes its size.
The new paths must meet the flow's margins on placement estimates (15 ps of
setup, 10 ps of hold), or the stage stops. The incremental global route
starts before the first new net is made, because a net made earlier gets no
route guide and is routed in part only. Only the nets whose pins changed
lose their wires, and they are routed over the kept ones. The routed
database must then pass the open check of the top's flow. The ECO's targets
follow from the change and are given in the following table. They stand as
goals in its sign-off configuration.

=================  ======  ==========================================================
Figure             Target  Derivation
=================  ======  ==========================================================
Cells added        54      4 decode gates, 33 count gates and 9 ID gates, and up to 8
                           repair buffers on the new nets
Cells moved        0       Every released cell is locked while the new ones are placed
Cells resized      0       Every released cell is held with dont_touch
Nets rerouted      120     The 46 gates' outputs, up to 8 repair buffers' nets, the
                           12 register outputs and 12 port nets that the gates tap,
                           and the 35 gated registers' old D nets (113)
=================  ======  ==========================================================

The new paths between pclk and clk_port are the register index and
direction into the count's registers. They are read only while the
synchronized request is high, like the ``LANE_ERR`` clears, so the patched
constraints add the count's registers to that exception.

12. Protocol models
===================

The ordering and credit rules are checked in two Murphi models with rumur, at
the smallest size at which requests collide: two lanes and two line
addresses. ``make model`` generates, compiles and runs them into
``build/model/`` and fails on an error, a deadlock, a failed progress
property, or a listed case that is never reached. ``make model-flaws`` runs
each model once with one flaw switched on and fails unless every flaw is
found. Neither target runs in CI.

12.1 Message model
------------------

The message model (``model/dqm_messages.m``) follows every message, credit
and entry without timing, so each unit may act in any order. Lane 0 is
modelled in full: the tile with its beat and message credits, the request and
response FIFOs, the decoder with the short DATA drop, the ordering tracker,
the line assembler, the kept grants and the initialize code. Lane 1 is a
load lane whose REQ and RSP messages are written to the top as soon as they
are granted, so that it competes for the shared pool, the entries, the link
credits and the arbiter. The top holds the queues, the header entries and
data lines, the reserved shares and the pool, the blocked and released bits
and the link credit counters. The link layer may stop returning REQ and DATA
credits for good, and half of the start states allow one port reset at any
point. The model sizes are given in the following table.

====================================  =====  ========
Quantity                              Model  Design
====================================  =====  ========
Lanes                                 2      8
Line addresses                        2      2^46
Tags of a lane (ORDER_ENTRIES)        3      24
REQ, DATA and RSP caps                2/1/1  12/12/4
Reserved share per lane and class     1      2
Shared pool, header entries           1      80
Request and response FIFOs, beats     2/1    16/4
Data beats a line                     2      8
Link credits per class                1      255
====================================  =====  ========

12.2 Pipeline model
-------------------

The pipeline model (``model/dqm_pipeline.m``) follows the lane-to-top path
one clk_port cycle at a time, from the decode and tracker lookup (cycle 5 of
section 6) through the lane's output register, the registered write grant,
the write merge register, the header store write with its blocked bit, the
arbiter grant, the packer slot register and the flit register, and back
through the retire and unblock paths. Lane 0 sends REQ headers and DATA
messages, each DATA as a DHDR followed some cycles later by its last data
beat, and may end a DATA message short with a REQ. Lane 1 sends responses,
which are written and granted first. Link credits come back in any later
cycle, and flit_ready may be low in any cycle. The retire delay (from the
cycle in which the top sends the retire to the cycle in which the tracker
frees the tag) and the unblock delay (from the lane's unblock register to the
top's released bit) are each 1 or 2 cycles, and one run covers all four
combinations. The retire is sent at the grant, as the top does, and a second
run sends it from the flit register, as the interface specification,
section 10, states. A returned credit reaches the tile in the cycle after its
retire frees the tag, the shortest loop the design can have. The sizes are
those of the message model with a response cap of 1.

12.3 Checks and results
-----------------------

Both models check the properties in the following table.

==========================  ================================================================
Property                    Check
==========================  ================================================================
Ownership                   Every beat credit, message credit, header entry, data line, link
                            credit and tag is held by exactly one party. The shared pool
                            equals its size less the credits held beyond the reserved shares.
                            A blocked or released bit at the top belongs to a live tag.
Data                        The line that leaves holds the beats of its own DHDR, including
                            after a response between the DHDR and its data beats and after a
                            short DATA message (message model).
Order                       REQ and DATA messages of one lane on one line leave in arrival
                            order, and each class of a lane in its own order.
Unexpected messages         A retire of a free tag, a second unblock of a released tag, a
                            header written over a queued tag, a beat without FIFO room, a
                            credit beyond a cap, or a header while the tracker is full.
Progress                    From every state the block can drain when the tiles stop sending.
                            With REQ and DATA link credits withheld for good, every response
                            still leaves (message model).
Released bits               Every tracker entry waits for a live tag, and no release of a
                            header at the top is lost.
==========================  ================================================================

The runs of ``make model``, at 4 threads on a shared machine, are listed in
the following table. Every listed case (cover) was reached in each run, and
the whole target took about 6 minutes with compilation. The flaw runs take
under 3 minutes in all, since each stops at its first trace.

==================================  =========  ===========  ======  ==============
Run                                 States     Rules fired  Time    Result
==================================  =========  ===========  ======  ==============
Message model                       2,823,176  19,869,244   143 s   No error found
Pipeline, retire at the grant       377,360    2,069,387    138 s   No error found
Pipeline, retire at the flit        94,928     520,102      33 s    No error found
==================================  =========  ===========  ======  ==============

12.4 Rules the design relies on
-------------------------------

The models hold only under the rules in the following table, which the RTL
follows and the specification states.

====  =========================================================================
Rule  Statement
====  =========================================================================
M1    A tag is given out again only after its retire has freed it in the
      tracker, and a new tag is taken from the free entries at the start of
      the cycle.
M2    The tracker lookup leaves out a tag whose retire arrives in the same
      cycle, and the tag of a DATA message that the new header drops as short.
      Without either, the new message waits for a tag that is already free.
M3    The top keeps a released bit for each lane and tag, set by an unblock
      and cleared when the tag's retire is sent. An unblock reaches the top
      before its header even without contention, with both delays at 1.
M4    A DATA message that is still assembling takes a release in the tracker
      only, and its header is offered with ``hdr_blocked`` as the tracker
      holds it in the offer cycle. An unblock is sent only for a header
      already offered, or one whose last data beat is at the FIFO head.
      Otherwise a DATA message released and then dropped as short leaves a
      released bit for a free tag, and a later message on that tag leaves
      out of order.
M5    A release in a cycle in which the last data beat waits for a full output
      register sends an unblock, and the header is then offered with
      ``hdr_blocked`` clear. Its released bit is cleared only by its own
      retire, so the unblock must reach the top before the message can be
      granted. It does, since the unblock takes at most 3 cycles and the
      header at least 4 from the offer to the grant, but this is a timing
      rule. Offering ``hdr_blocked`` set when an unblock for the tag has been
      sent would remove it.
M6    A returned REQ or DATA credit cannot bring a new header to the tracker
      before the retire has freed its tag. The models allow the credit from
      the cycle after the tag is freed, and fail one cycle earlier with a
      full tracker. The design's loop is about 10 cycles against a retire
      path of at most 3.
M7    The retire may be sent at the grant or when the message leaves at the
      north pins, because the packer keeps the grant order.
M8    The write arbiter does not grant a lane in the cycle after a grant to
      it, because the lane's output register still holds the taken header.
M9    The FIFO write sides leave a port reset only after the tile has taken
      the initialize code and stopped sending on old credits. A beat sent on
      an old credit into a running FIFO would overfill it once the full
      credits are returned.
M10   A response never waits for a request: it has its own reserved share,
      FIFO, lane channel, queue and link credits.
====  =========================================================================

The tracker in the RTL waits for every older match of the other class rather
than for the youngest one. The models use the youngest match, which is
equivalent because each class leaves in arrival order.

12.5 What the models leave out
------------------------------

The models do not cover the following.

* Sizes beyond those of section 12.1, other lanes than one full lane and one
  load lane, and the data line pool, which is not used at a DATA cap of 1.
* In the message model, all timing (M5, M6 and M9 are assumed, not checked),
  orphan and unknown-kind beats, the width of the credit fields, a credit
  word on the wire at a reset (folded into the tile's old credits), a second
  reset, and a stopped tile clock.
* In the pipeline model, the capture flops, the FIFOs and the data beats
  (cycles 0 to 4), the packer's slot placement and the spill of a line, the
  queue manager's own stalls after a grant, resets, message credits beyond
  the tag loop, and crossing delays above 2 cycles.
* Fairness. The progress check asks that the block can drain, so an arbiter
  that starves a queue is not caught.

12.6 Counterexamples
--------------------

Each flaw of ``make model-flaws`` is found as listed in the following table.
The traces are the shortest that the checker finds, and each one is a case of
the testbench (section 11.1).

====================================  ========  ==================================  =============================================
Flaw                                  Model     Property that fails                 Trace
====================================  ========  ==================================  =============================================
Unblock of a DATA message while it    Both      Released bit of a free tag          REQ A on line X, then DHDR B on X waits for
is assembling (M4)                                                                  A. A leaves and releases B, and a REQ C on X
                                                                                    ends B short. B's unblock sets a released
                                                                                    bit that no retire clears. A later DATA on
                                                                                    B's tag, waiting for C, leaves before C.
Tag freed when its header is taken    Both      Tag held twice                      REQ A and REQ B on X take the same tag. With
(M1)                                                                                that check removed, DATA C on X, waiting for
                                                                                    B, is released by A's retire and leaves
                                                                                    before B.
No released bit (M3)                  Both      Release lost, no progress           REQ A on X is presented at the north pins in
                                                                                    the cycle of DHDR B on X. A's retire frees
                                                                                    B one cycle later and the unblock reaches
                                                                                    the top one cycle before B's header is
                                                                                    written, so B waits for good.
No lookup bypass of a retire (M2)     Pipeline  Entry waits for a free tag          DHDR B on X is looked up in the cycle in
                                                                                    which A's retire frees its tag.
No lookup bypass of a drop (M2)       Pipeline  Entry waits for a free tag          DHDR D on X, then REQ R on X in the next
                                                                                    cycle ends D short, and R waits for D.
Credit one cycle early (M6)           Pipeline  Header while the tracker is full    Three messages hold the three tags, and a
                                                                                    credit returns in the cycle of its retire.
====================================  ========  ==================================  =============================================

Writing the models also found the following in the design as first written
down, and each led to a rule above.

* Without timing, a credit can come back before its retire frees the tag,
  and the tracker is full at decode (M6).
* Without timing, an unblock sent for a DATA header that is offered unblocked
  can arrive after the message has left, and sets a released bit for a free
  tag (M5).
* A lookup that compares against the DATA message which the same header drops
  waits for good (M2). The RTL already leaves it out.
