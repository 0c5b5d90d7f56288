=============================
erwinia-dqm integration notes
=============================

1. Design
=========

erwinia-dqm is the device-to-host credit and queue manager of one x16 CXL
port, built in ASAP7 for 900 MHz at the SS corner. It is handed off as one
hard block, the top level ``dqm``, which contains eight copies of the
hardened lane partition ``dqm_lane`` and ten ``fakeregfile_128x64``
register files. The block's function, ports and registers are given in the
interface specification, and its floorplan and clocking in the
specification. These notes give what chip integration needs to place, time,
power and test the block.

The hand-off is release 1.1 (section 10), and both of its levels are
signed off. Every figure below names the run that made it. The lane's figures come from its sign-off
run dqm_lane.signoff_4 (SIGNOFF PASS), which release 1.1 repeated to the
last digit, unless another run is named. The top's figures in sections 2
to 9 come from its sign-off run dqm.signoff_7, of route 8 with the last ECO
stage of commit dba8333 (run record "top route 8, clock nets and wide
pieces in the last ECO"), and from the project's own scripts on that run's
extraction, unless another run is named. Release 1.1's own figures, where
they differ, are given in section 10 and in its run record.

2. Instantiation
================

2.1 Block
---------

The block is instantiated as module ``dqm`` with no parameter. Its ports
are those of the interface specification, section 2, and the view files of
section 9 carry the same names, one pin per bit. The block's outline and
supplies are listed in the following table.

=====================  ==================================================
Item                   Value
=====================  ==================================================
Outline                455.60 x 184.76 um, rectangle, origin at 0, 0
Routing layers         M1 to M7 used inside the block
Supply pins            VDD and VSS straps on M7
Signal pins            South and north on M5, west on M4, 0.2 um long
Hard blocks inside     ``u_lane0`` to ``u_lane7`` (``dqm_lane``),
                       ten ``fakeregfile_128x64``
=====================  ==================================================

The lane partition is not instantiated by integration. Its own views are
handed off as well, because the top's views rest on them. Its outline is
49.68 x 99.36 um, it routes on M1 to M5 and has its supply straps on M5.

2.2 Top pin order
-----------------

The top's pins are placed by ``flow/dqm/pins.tcl`` from the table
``flow/dqm/pins.txt``. Within a segment the pins are spread evenly over
every n-th track of the segment's layer, in the order of the table. A bus
is placed lowest bit first unless a range is given, and every pin is
0.2 um long. The top has 534 pins on the north edge, 103 on the west edge
and 784 on the south edge.

The north edge carries the link layer's ports over the register file row
(x = 154.68 to 300.92 um), with ``clk_port`` at its middle, where the
clock trunk starts. Its segments are given in the following table from
west to east.

=======  =====  ======  ===================  ==============================================
Segment  Layer  Tracks  Span, x in um        Ports in order
=======  =====  ======  ===================  ==============================================
West     M5     2       154.68 to 227.20     ``lnk_crd_req``, ``lnk_crd_rsp``,
                                             ``lnk_crd_dat``, ``lnk_init``, ``flit_ready``,
                                             ``flit_data[0]`` to ``flit_data[255]``
Middle   M5     1       227.20 to 228.40     ``clk_port`` (x = 227.68)
East     M5     2       228.40 to 300.92     ``flit_data[256]`` to ``flit_data[511]``,
                                             ``flit_fmt``, ``flit_valid``
=======  =====  ======  ===================  ==============================================

The west edge carries the APB group at the west end of the top strip, with
the resets and test ports below it, as given in the following table from
north to south. The segment runs from 2 um below the north edge
(y = 182.76 um) to 2 um above the lane row (y = 105.68 um).

=======  =====  ======  ==============================================================
Segment  Layer  Tracks  Ports in order
=======  =====  ======  ==============================================================
Strip    M4     4       ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
                        ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``,
                        ``port_rst_n``, ``test_mode``, ``scan_en``, ``scan_clk``,
                        ``scan_in``, ``scan_out``
=======  =====  ======  ==============================================================

On the south edge every port stands straight below the lane partition pin
that it feeds, on the same M5 track, so the order of each lane's bits is
that of the lane's south edge (section 2.3). The lane instances stand from
west to east, lane 0 first, at the x origins given in the following table.
A lane pin at x in the lane's own coordinates stands at x plus the lane's
origin.

=====  ===========  =====================  =====================
Lane   Origin, um   ``rx_fclk[i]``, x um   ``tx_fclk[i]``, x um
=====  ===========  =====================  =====================
0      1.152        21.084                 43.932
1      58.752       78.684                 101.532
2      116.496      136.428                159.276
3      174.096      194.028                216.876
4      231.840      251.772                274.620
5      289.584      309.516                332.364
6      347.184      367.116                389.964
7      404.928      424.860                447.708
=====  ===========  =====================  =====================

The channels between the lanes are 7.92 or 8.06 um wide, and the lane row
stands 4.32 um above the south edge, where the top's port buffers sit.

2.3 Lane pin order
------------------

The lane partition's pins are placed by ``flow/dqm_lane/pins.tcl`` from
the table ``flow/dqm_lane/pins.txt``. The lane has 752 pins on its north
edge and 98 on its south edge, and none on the sides.

The north edge faces the top's merge chain. Its row segment takes every
second track of M3 and of M5, merged in order of x, and is split in half
around a middle segment of clock, reset and test pins, which take every
second M5 track at the middle of the edge (x = 23.84 to 25.84 um). The
order from west to east is given in the following table. The first 373
pins of the row, up to ``line_data[281]``, stand west of the middle
segment and the other 374 east of it.

=======  ========  ======  ===================================================================
Segment  Layers    Tracks  Ports in order
=======  ========  ======  ===================================================================
Row      M3, M5    2       ``hdr_valid``, ``hdr_ready``, ``hdr_beat``, ``hdr_class``,
(west)                     ``hdr_tag``, ``hdr_blocked``, ``line_valid``, ``line_data[0]`` to
                           ``line_data[281]``
Middle   M5        2       ``scan_clk``, ``test_mode``, ``clk_port``, ``rst_sync_n``,
                           ``scan_en``
Row      M3, M5    2       ``line_data[282]`` to ``line_data[511]``, ``hdr_rsp_valid``,
(east)                     ``hdr_rsp_ready``, ``hdr_rsp_beat``, ``unblock_valid``,
                           ``unblock_tags``, ``retire_valid``, ``retire_tag``,
                           ``grant_req``, ``grant_rsp``, ``grant_dat``, ``cfg_err_clear``,
                           ``sts_err_short``, ``sts_err_orphan``, ``sts_err_kind``,
                           ``sts_init``, ``scan_in``, ``scan_out``
=======  ========  ======  ===================================================================

The south edge carries the tile's ports, all on every second M5 track, as
given in the following table from west to east. Each forwarded clock stands
in the middle of its bus, so that it is equally far from the capture or
launch flops of the bus.

=========  ======  ===================  ===========================================================
Segment    Layer   Span, x in um        Ports in order
=========  ======  ===================  ===========================================================
Receive    M5      5.96 to 19.27        ``rx_data[0]`` to ``rx_data[39]``
rx_fclk    M5      19.93                ``rx_fclk``
Receive    M5      20.47 to 33.78       ``rx_data[40]`` to ``rx_data[63]``, ``rx_ctl[0]`` to
                                        ``rx_ctl[15]``
Credit     M5      38.25 to 42.12       ``tx_credit[0]`` to ``tx_credit[7]``
tx_fclk    M5      42.78                ``tx_fclk``
Credit     M5      43.32 to 47.20       ``tx_credit[8]`` to ``tx_credit[15]``
=========  ======  ===================  ===========================================================

3. Clocks
=========

3.1 Clocks at the ports
-----------------------

The block's clocks are listed in the following table. Every clock enters
at a port of the top, except ``tx_fclk``, which the block forwards.

============  ============  =========  =================================================
Clock         Port          Period     Use
============  ============  =========  =================================================
clk_port      North middle  1.111 ns   Main clock of every level and the register files
rx_fclk i     South         1.111 ns   Capture flops and FIFO write side of lane i, any
                                       phase to clk_port and to the other lanes
tx_fclk i     South         1.111 ns   Output, clk_port inverted at the lane's pins,
                                       reference of ``tx_credit``
pclk          West          10 ns      APB register block
scan_clk      West          10 ns      Every flop in scan shift only
============  ============  =========  =================================================

The setup uncertainty is 33 ps and the hold uncertainty 8 ps. On
``rx_fclk`` the tile's 30 ps of jitter is added, giving 63 ps and 38 ps.

3.2 clk_port insertion
----------------------

The north budgets count from the mean clk_port arrival at the registers, so
the link layer must match that arrival. The mean arrival that sign-off
measured at each level, from which that level's port budgets count, is
given in the following table. The top's figure counts its own port
registers.

=======================================  ========  ========  ========  ===================
Mean clk_port arrival at the registers   SS        TT        FF        Run
=======================================  ========  ========  ========  ===================
Lane, from its own clk_port pin          183.1 ps  138.6 ps  115.4 ps  dqm_lane.signoff_4
Top, from the top's clk_port pin         374.4 ps  283.5 ps  234.4 ps  dqm.signoff_7
=======================================  ========  ========  ========  ===================

The insertion and skew measured at each level are given in the following
table, from the project's clock script on sign-off's parasitics of the
routed databases.

==============================  ========  ========  ====================================
Figure                          SS        FF        Run
==============================  ========  ========  ====================================
Lane clk_port insertion, alone  207.8 ps  133.9 ps  dqm_lane.signoff_4
Lane clk_port skew, alone       23.7 ps   20.2 ps   dqm_lane.signoff_4
Lane rx_fclk insertion, alone   135.9 ps  88.8 ps   dqm_lane.signoff_4
clk_port insertion, top pin     437.6 ps  301.2 ps  dqm.signoff_7
to the latest sink
clk_port skew over lanes and    99.0 ps   89.0 ps   dqm.signoff_7
top, 31,612 sinks
clk_port insertion and skew,    464.8 ps  309.3 ps  run record "top clock distribution",
rebuilt top, global route       74.0 ps   66.3 ps   run 1, estimates
rx_fclk insertion from the top  137.0 to  89.6 to   dqm.signoff_7
pins, eight lanes               137.4 ps  90.9 ps
clk_port pin to the tx_fclk     559.1 to  359.8 to  views of dqm.signoff_7 (section 9)
pins, falling edge, 1.44 fF     575.0 ps  374.5 ps
==============================  ========  ========  ====================================

The limits are 600 ps of clk_port insertion and 100 ps of skew across the
lanes and the top, and 150 ps of rx_fclk insertion in each lane. The
tx_fclk delay is read from the top's timing view, whose arc from
``clk_port`` to each ``tx_fclk`` pin is the mean of the early and late
arrivals. The target of the rebuilt top is 500 ps and 80 ps at SS and FF.

4. Port budgets
===============

The port budgets of the top in each mode are given in the following table.
In func the receive and credit budgets count from the forwarded clock's
edge at the block's pin, and every other budget from the mean clk_port or
pclk arrival at the registers (section 3.2). In shift every budget counts
from the mean scan_clk arrival at the registers, which was 411.9 ps at SS,
317.7 ps at TT and 264.3 ps at FF in dqm.signoff_7. Every input is driven
by a BUFx4 and every output drives 4 fF in the constraints.

=========  ====================================  ================================  ==========================
Interface  Ports                                 func                              shift, on scan_clk
=========  ====================================  ================================  ==========================
Receive    ``rx_data``, ``rx_ctl``               Valid from 250 ps before to       Input delay 4 ns max,
                                                 250 ps after the rx_fclk i        0 ns min
                                                 rising edge (input delay
                                                 861 ps max, 250 ps min)
Credit     ``tx_credit``                         Changes within 70 ps either       Output delay 4 ns max,
                                                 side of the tx_fclk i falling     4 ns min
                                                 edge, setup and hold on that
                                                 same edge
Credit     ``tx_fclk``                           clk_port inverted through the     scan_clk inverted
clock                                            lane                              through the lane
North      ``flit_data``, ``flit_fmt``,          Output delay 440 ps max, 0 ps     Output delay 4 ns max,
out        ``flit_valid``, ``lnk_init``          min, from the mean clk_port       4 ns min
                                                 arrival
North in   ``flit_ready``, ``lnk_crd_req``,      Input delay 500 ps max, 0 ps      Input delay 4 ns max,
           ``lnk_crd_rsp``, ``lnk_crd_dat``      min, from the mean clk_port       0 ns min
                                                 arrival
APB in     ``psel``, ``penable``, ``pwrite``,    Input delay 5 ns max, 0 ns min,   Input delay 4 ns max,
           ``paddr``, ``pwdata``                 from the mean pclk arrival        0 ns min
APB out    ``prdata``, ``pready``, ``pslverr``   Output delay 5 ns max, 0 ns       Output delay 4 ns max,
                                                 min, from the mean pclk arrival   4 ns min
Scan       ``scan_in``, ``scan_en``              Input delay 100 ps max, 0 ps      ``scan_in`` input delay
                                                 min, on clk_port (held by         4 ns max, 0 ns min,
                                                 ``scan_en`` low)                  ``scan_en`` held at 1
Scan       ``scan_out``                          Output delay 100 ps max, 0 ps     Output delay 4 ns max,
                                                 min, on clk_port                  4 ns min
Test       ``test_mode``                         Held at 0                         Held at 1
Resets     ``port_rst_n``, ``presetn``           Asynchronous, 1,111 ps to the     Held at 1
                                                 synchronizer
=========  ====================================  ================================  ==========================

The shift budgets follow from the tester's timing, which section 7.2
gives. The lane partition keeps the same receive and credit budgets at its
own pins. Toward the top its outputs leave 700 ps of the cycle to the top
and its inputs arrive 400 ps after the mean clk_port arrival. In shift every
lane port has 4 ns outside the lane, with a minimum delay of 0 at its
inputs and its outputs, which is stricter than the top's output budget.

5. Timing exceptions
====================

Every timing exception of the constraints (``constraints/*.sdc``) and
every crossing entry of the sign-off configurations (``signoff/*.toml``)
is given in the following table, with its reason. A bound of one period is
a ``set_max_delay -ignore_clock_latency`` of 1,111 ps with a
``set_false_path -hold`` on the same paths, so it acts on the data path
alone. A crossing entry without a mode applies in both modes, and in shift
it has nothing to judge, since every flop is then on scan_clk.

=====  =====  ======================================  ===========================  ================  ==========================================
Mode   Level  From and to                             Constraint                   Sign-off entry    Reason
=====  =====  ======================================  ===========================  ================  ==========================================
func   top    ``port_rst_n`` to                       One period, no removal       reset, 2 stages   Asserted asynchronously at the clk_port
              ``u_port_reset_sync.stage_q``           check                                          reset synchronizer and released through
                                                                                                     its two stages
func   top    ``presetn`` to                          One period, no removal       reset, 2 stages   Same, at the pclk reset synchronizer
              ``u_apb_regs.u_preset_sync.stage_q``    check
func   top    Top reset flop ``rst_n`` to             One period to the rx_fclk    other             Asserted asynchronously at each lane's
              ``u_lane*.rst_sync_n``                  clocks, no removal check                       receive reset synchronizer, which
                                                                                                     releases it through two rx_fclk stages
both   top    ``u_apb_regs.request`` to               One period, no hold check    synchroniser,     APB request, held until the access ends,
              ``u_apb_regs.u_request_sync``           (func)                       2 stages          taken into clk_port by a two-flop
                                                                                                     synchronizer that samples at any phase
both   top    ``u_apb_regs.port_ack`` to              One period, no hold check    synchroniser,     clk_port acknowledge, held until the
              ``u_apb_regs.u_ack_sync``               (func)                       2 stages          synchronized request falls, taken into
                                                                                                     pclk by a two-flop synchronizer
both   top    Top reset flop ``rst_n`` to             One period, no hold check    synchroniser,     clk_port reset state, taken into pclk for
              ``u_apb_regs.u_port_reset_sync``        (func)                       2 stages          ``STATUS`` and for the error response of
                                                                                                     the clk_port registers
both   top    ``u_apb_regs.hold_index`` and           One period, no hold check    qualified         Held from the rise of the request until
              ``hold_write`` to ``port_rdata``        (func)                                         the next, read only while the
              and ``lane_err_clear``                                                                 synchronized request is high, at least
                                                                                                     two clk_port edges after they settled
both   top    ``u_apb_regs.port_rdata`` to            One period, no hold check    qualified         Held from the access until the next,
              ``u_apb_regs.prdata``                   (func)                                         taken only once the acknowledge has
                                                                                                     passed its two-flop synchronizer
func   top    Lane ``tx_credit`` to the               Multicycle 0 for setup and   --                Launched by the clk_port edge that makes
              ``tx_credit`` ports                     -1 for hold                                    the tx_fclk falling edge, so setup and
                                                                                                     hold are both checked on that edge
func   top    ``scan_in`` to ``u_lane*.scan_in``      None                         other             ``scan_en`` holds every chain, so the
                                                                                                     first flop of each lane's chain (on
                                                                                                     rx_fclk) never samples ``scan_in``. The
                                                                                                     scan ports have a nominal budget on
                                                                                                     clk_port.
both   top    ``u_lane*.hdr_class[0]``                None, the lane's view has    static            ``hdr_class`` takes only the codes 0 and
                                                      no arc to the pin                              2, so bit 0 is tied low in each lane
shift  top    Every path to the D pin of an           False path                   --                ``scan_en`` high deselects D inside the
              SDFH scan flop                                                                         cell, but the library times D whatever
                                                                                                     SE holds. SI, the lockup latches, the
                                                                                                     macros and the ports keep every check.
both   lane   ``u_rx.u_req_fifo`` and                 One period, no hold check    synchroniser      Gray write pointers, which change one bit
              ``u_rx.u_rsp_fifo`` ``write_gray``      (func)                                         at a time, taken into clk_port by
              (or ``write_ptr``) to                                                                  two-flop synchronizers that sample at any
              ``u_write_ptr_sync``                                                                   phase
both   lane   FIFO words (``gen_entry*word_q``)       One period, no hold check    qualified         A word is read behind the clock gate of
              to the read registers                   (func)                                         the read register, which the synchronized
              (``read_data``)                                                                        pointer enables at least two clk_port
                                                                                                     edges after its write. It is held long
                                                                                                     after that.
both   lane   ``u_rx_reset_sync.stage_q`` to          One period, no hold check    synchroniser      The release of the receive reset only
              ``u_credit_tx.u_rx_release_sync``       (func)                                         ends the initialize code, through a
                                                                                                     two-flop synchronizer
func   lane   ``rst_sync_n`` to                       One period, no removal       reset             Clears the rx_fclk flops asynchronously,
              ``u_rx_reset_sync.stage_q``             check                                          and the release is taken through two
                                                                                                     rx_fclk stages
func   lane   ``rst_sync_n`` to the clk_port          None                         other             A synchronous reset, launched from the
              flops                                                                                  top's clk_port reset flop and timed with
                                                                                                     the north input budget of 400 ps
func   lane   Every register to the SI pin of         No hold check                --                ``scan_en`` is low, so no flop samples
              every scan flop                                                                        its scan input. Paths from ``scan_in``
                                                                                                     keep their hold check.
func   lane   ``tx_credit`` flops to the              Multicycle 0 for setup and   --                Same as at the top
              ``tx_credit`` ports                     -1 for hold
shift  lane   ``rst_sync_n``                          None, 4 ns budget            other             In test mode the receive reset
                                                                                                     synchronizer is bypassed, so that the
                                                                                                     tester drives the reset straight. It is
                                                                                                     held inactive through shift.
=====  =====  ======================================  ===========================  ================  ==========================================

The modes are also set by case analysis, as given in the following table.
The flow leaves ``scan_en`` free in func (``TOP_SCAN_EN_FREE`` and
``LANE_SCAN_EN_FREE``), so that the scan enable gets its buffer tree and
the scan paths get hold repair, while sign-off holds it at 0.

=====  =====  ===========================================================================
Mode   Level  Held by case analysis
=====  =====  ===========================================================================
func   top    ``test_mode`` and ``scan_en`` at 0, and bits 1 to 3, 6 and 14 of each
              lane's ``tx_credit`` at 0 at the lane pins, since the credit word's format
              fixes them (the interface specification, section 5.1)
func   lane   ``test_mode``, ``scan_en`` and ``scan_clk`` at 0
shift  top    ``test_mode`` and ``scan_en`` at 1, ``clk_port``, ``rx_fclk`` and ``pclk`` at
              0, ``port_rst_n`` and ``presetn`` at 1, and the same ``tx_credit`` bits at 0
shift  lane   ``test_mode`` and ``scan_en`` at 1, ``clk_port`` and ``rx_fclk`` at 0
=====  =====  ===========================================================================

6. Resets
=========

The block has two resets, both active low and asserted asynchronously. The
minimum lengths are given in the following table. They are derived in the
specification, section 7.2.

==============  ===============================  ===========================================
Reset           Minimum low time                 Resets
==============  ===============================  ===========================================
``port_rst_n``  16 clk_port cycles, clk_port     The clk_port logic of the top and every
                running                          lane, and every lane's rx_fclk logic
``presetn``     4 pclk cycles, pclk running      The APB side of the register block
==============  ===============================  ===========================================

Both resets use synchronous reset behind their synchronizers, so
``clk_port`` and ``pclk`` must run for the whole minimum length, with
``test_mode`` and ``scan_en`` at 0. The rx_fclk logic of a lane is reset
even while its tile's clock is stopped. ``port_rst_n`` reaches the clk_port
logic at the third or fourth clk_port rising edge after it falls. A reset
of one domain alone leaves the other running, as the interface
specification, section 12, states. After ``port_rst_n`` is released the
block leaves reset as follows.

#. The release passes the two synchronizer stages and the two distribution
   stages, so every level leaves reset in the same clk_port cycle.
#. ``lnk_init`` stays at 1 for 16 more cycles, while the link credit
   counters stay at 0 and ``flit_valid`` at 0. The link layer then returns
   its full credits.
#. Each lane sends the initialize code on ``tx_credit`` until its rx_fclk
   reset release has been seen in clk_port, and for 16 cycles more. The
   next word returns 16 request and 4 response beat credits, and message
   credits follow as the top grants them.
#. A tile may send its first beat on the credits received after the
   initialize code. An APB access is accepted in the first pclk cycle after
   the ``presetn`` release has passed its synchronizer (2 pclk cycles).

7. Test
=======

7.1 Shift procedure
-------------------

The block is full scan with eight chains, shifted by ``scan_clk`` at
100 MHz. During shift the inputs in the following table must be held.

================================  =========  ==========================================
Input                             Value      Reason
================================  =========  ==========================================
``test_mode``                     1          scan_clk at every clock root, reset
                                             synchronizers bypassed
``scan_en``                       1          Scan inputs selected, every clock gate on
``port_rst_n``, ``presetn``       1          They reach only the reset synchronizer
                                             flops, which are off the chains
``clk_port``, ``rx_fclk``,        0          Blocked by the clock muxes, held low in
``pclk``                                     the shift constraints
================================  =========  ==========================================

Only shift is constrained, so a capture cycle is not timed by the block's
constraints.

7.2 Tester timing
-----------------

In shift the tester drives every input between 0 and 4 ns after the
scan_clk rising edge and strobes every output 6 ns after that edge. The
shift constraints carry this as given in the following table. The strobe
falls 4 ns before the next rising edge, so every output has an output delay
of 4 ns for both setup and hold (``-max 4000`` and ``-min 4000``), and an
output launched at the next edge always changes after the strobe. The
delays count from the mean scan_clk arrival at the registers (section 4).

=======  =======================================  ===========  ===========
Ports    Tester                                   Delay, max   Delay, min
=======  =======================================  ===========  ===========
Inputs   Driven 0 to 4 ns after the rising edge   4 ns         0 ns
Outputs  Strobed 6 ns after the rising edge       4 ns         4 ns
=======  =======================================  ===========  ===========

Read with these delays on the routed top of dqm.signoff_1 (run
dqm.shift_check1), the output hold in shift passes by 3.742 ns at SS and
3.795 ns at FF, and the output setup by 5.263 ns at SS.

7.3 Chains
----------

Chain k runs from ``scan_in[k]`` through lane k's chain, a lockup latch,
one eighth of the top's flops and a buffer to ``scan_out[k]``. The latch is
a DHLx1 beside the segment's first flop, on that flop's leaf, on chains 1
to 7, and a DLLx1 at the clk_port root on chain 0 (the specification, section
7.3). A lane's chain holds 4,961 flops, its
1,680 rx_fclk flops first, then its own lockup latch and its 3,281 clk_port
flops. The 79 pclk flops lead chain 0 and are left through a second latch
on the pclk root, so that every chain ends on a clk_port flop. The lengths
in dqm.signoff_1 are given in the following table, from the run record
"top scan, clock tree and routing"; the rebuilt top's chains hold 5,638
or 5,639 flops (run dqm.signoff_7's netlist, scan shift simulation). The flops are inverting scan flops, so
``scan_out[k]`` gives ``scan_in[k]`` inverted or as sent after as many
shifts as the chain is long.

=====  ==========  =========  ============  ======  ==================
Chain  Lane flops  Top flops  Top latches   Length  scan_out
=====  ==========  =========  ============  ======  ==================
0      4,961       676        2             5,637   inverted
1      4,961       675        1             5,636   as sent
2      4,961       676        1             5,637   inverted
3      4,961       676        1             5,637   inverted
4      4,961       675        1             5,636   as sent
5      4,961       676        1             5,637   inverted
6      4,961       675        1             5,636   as sent
7      4,961       676        1             5,637   inverted
=====  ==========  =========  ============  ======  ==================

The flops with asynchronous reset are left off the chains: 16 in each lane
and the four of the top's two reset synchronizers. The scan shift
simulation (``make check_scan_shift``) shifted every chain of the routed
netlists of lane route 2 and dqm.signoff_1, and again of the lane's final
netlist and the top of dqm.signoff_7 (5,703 or 5,704 bits each), and no
bit differed in any chain.

8. Power and IR drop
====================

Power is measured by sign-off on the testbench's workload run, with every
lane sending DATA messages back to back, at the typical corner (0.7 V) in
the functional mode. The results are given in the following table. The top
figure covers the top's own cells and the register files, and leaves the
lanes out.

=====================  =====  ======  ========  ==========  =================================
Level                  Mode   Corner  Total     Of which    Run
=====================  =====  ======  ========  ==========  =================================
Lane, each             func   TT      4.88 mW   clock       dqm_lane.signoff_4
                                                1.42 mW
Top, own cells and     func   TT      96.6 mW   register    dqm.signoff_7
register files                                  files
                                                80.4 mW
Block, sum             func   TT      135.7 mW  --          dqm.signoff_7, the lanes at
                                                            4.882 mW each
=====================  =====  ======  ========  ==========  =================================

The register file power comes from its typical-only model and is an
estimate. Power in the shift mode, and at the SS and FF corners, has not
been measured.

The static IR drop limit of 3% is shared as 1.5% for each level, because
the drops add at the lanes' cells. The measured drops are given in the
following table. The top's analysis counts 3 mW for each register file,
an estimate.

==============  ======  =====================================  ==================================
Level           Share   Worst drop                             Run
==============  ======  =====================================  ==================================
Lane partition  1.5%    0.39% (2.7 mV)                         dqm_lane.signoff_4
Top             1.5%    1.070% on VDD, 1.099% on VSS (7.69     dqm.signoff_7
                        mV), at the data buffers' clock
                        buffers
Top, new grid   1.5%    0.44% on VDD, 0.42% on VSS (3.08 and   run record "top floorplan, taps
                        2.95 mV), both at the feed points of   and power grid", the flow's static
                        ``u_lane7``                            analysis of the placed top
==============  ======  =====================================  ==================================

The lanes' current enters the top's grid at their M5 supply pins, so the
top's drop at those feed points adds to the lane's own. On the new grid
that sum is at most 0.44% + 0.39% = 0.83% of the supply. The figures of the
new grid were estimates of the placed top; the row "Top" is sign-off's ir check on the routed top.

9. Views
========

``make views`` writes the hand-off views of each level into
``build/views/LEVEL/`` (``dqm_lane`` and ``dqm``), and ``make signoff`` runs
it after both levels' sign-off runs. The rules are in ``flow/views.mk``.
They take the GDS and the database of each level's final stage
(``6_final``) and the parasitics of each level's sign-off run, and never
send a level back into its flow. Each source can be set on make's command
line (``VIEWS``, ``VIEWS_LANE_RESULTS``, ``VIEWS_TOP_RESULTS``,
``VIEWS_LANE_VIEWS``, ``VIEWS_LANE_SIGNOFF`` and ``VIEWS_TOP_SIGNOFF``). The
files of each level are listed in the following table.

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
``LEVEL.gds``                      Routed GDS. The top's holds the eight lanes.
``LEVEL.lef``                      Abstract with pins, obstructions and supply pins as routed
``LEVEL_slow.lib``,                Timing views at SS, TT and FF, each written in its own
``LEVEL_typ.lib``,                 session from the routed database and its parasitics, with
``LEVEL_fast.lib``                 no driving cell on the inputs. ``tx_fclk`` has a
                                   combinational arc from ``clk_port``.
``LEVEL.v``                        Routed netlist without taps, fill and decaps
``LEVEL_physical.v``               Routed netlist with every cell and the supply connections
``LEVEL_SS.spef``,                 Parasitics that sign-off extracted at each corner
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_func.sdc``,                Constraints of each mode with every exception and its
``LEVEL_shift.sdc``                reason. The register that the port budgets count from is
                                   named in the file.
=================================  ===========================================================

The lane's LEF and timing views are those that its flow writes with
``make lane_abstract``. The top's are written by ``flow/views/timing_view.tcl``,
which gives the lane's views the same content, and which rewrites the
forwarded clocks' edge arcs from ``write_timing_model`` as combinational
arcs. The SDC files are the project's constraints with the reference register
that the sign-off command picks written in, so they read without it.

Each level's LEF and timing views are then read back in a fresh OpenROAD
session, which writes ``build/views/LEVEL_readback.rpt``. The LEF's signal pins, the pins of each timing view and the pins
of an instance in a stand-in parent must match the RTL ports bit for bit
in name and direction, the LEF must have supply pins, and every bit must
have a timing arc. Bits without an arc by design are named in
``flow/views.mk``: the constant credit bits, ``hdr_class[0]``, the APB
inputs that the slave does not read (``penable``, ``paddr[1:0]``) and the
test inputs that the functional views hold. ``make views`` fails on any
mismatch, and it also reads the lane's views once damaged by
``tests/cases/view_damage.tcl`` (a LEF pin renamed, a Liberty output turned
into an input) and fails unless that read fails on both.

The views of the hand-off are those of release 1.1, built by ``make
signoff`` on a clean checkout of commit 7d80958 from its own sign-off runs
(signoff.dqm_lane and signoff.dqm). They read back with 10 of 10 items at
each level, and the damaged lane view failed 4 of its 10.

10. Release and open items
==========================

Release 1.1 is the hand-off (run record "release 1.1"). It was made from
commit 7d80958 by ``make signoff NUM_CORES=8`` on a clean checkout with an
empty ``build/``. Its results are given in the following table.

=====================  ========================================================================
Item                   Result
=====================  ========================================================================
Lane                   SIGNOFF PASS, 28 checks (signoff.dqm_lane), and with the release
                       bars (dqm_lane.release_1_1)
Top                    SIGNOFF PASS, 30 checks (signoff.dqm), and with the release bars
                       (dqm.release_1_1)
Own scripts            All pass, in the same ``make signoff``
Views                  Built and read back, 10 of 10 items at each level
=====================  ========================================================================

The top's worst setup slack is 0.0 ps in functional mode, where the scan
lockup latches borrow, and its worst register-to-register setup slack in
flat timing is +27.1 ps at SS. Its hold slack is +8.1 ps at SS and +10.1 ps
at FF in functional mode, and +27.0 and +10.1 ps in shift mode. The worst
signal slew is 263.6 ps at SS, the static IR drop 1.09% on the workload's
137.1 mW, and the cell area 5,541.0 um2 of the top's own cells
(signoff.dqm). The clk_port figures over the lanes and the top are 415.4
ps of insertion with 52.4 ps of skew at SS and 282.6 ps with 53.2 ps at FF
over 31,587 sinks, with no clock tree pin over 93.0 ps at SS (own script).
The rx_fclk insertion from the top's pins and the TX window at its pins
are given per lane in the run record's per-lane report.

``signoff/pending`` lists what is open, and is empty for release 1.1.
A second build of the same flow whose route moved the layout also passes
sign-off, but reads 355.2 ps of slew at SS at the ``test_mode`` input of
lane 3's clock mux, inside the lane, over Liberty's 320 ps (run record
"release 1.1", section 2). The release reads 287.5 ps at the worst such
pin. The lane's view gives its input pins no slew limit, and the lane's
own wire adds to the slew that a parent delivers at its ``test_mode``
pin (18.2 fF of pin load in the view), so only flat timing shows such a
pin.
Functional ECO 1 is made on release 1.1's routed top (section 11 of the
specification, run record "functional ECO 1") and is not part of this
hand-off. Its run of commit 0e2b155 on release 1.1's databases is SIGNOFF
PASS (dqm_eco1.signoff_1, and dqm_eco1.release_1 with the release bars),
with 50 cells added and none of the released
ones moved, and it will be handed off as release 1.2 once one ``make
signoff`` from a clean checkout has built and judged both. That run, of
commit 8d7c128, had not ended when these notes were last written (run
record "release 1.2").
