======================================================
Run record: top route 7, the first recorded top sign-off
======================================================

1. Run
======

``make top_route NUM_CORES=8`` ran the post-route stages of commit 44f687e
on route 6's detailed route (run record "top route 5", section 8), and
``make top_final NUM_CORES=8`` wrote its final database and GDS. Sign-off
judged the result in run dqm.signoff_2 (signoff 1.6d, ``-j 6``, with the
lane report of dqm_lane.signoff_4, ``--record``), the first run of the top
that ``runs/signoff.csv`` records.

2. Clock stage
==============

The routed skew of clk_port read 90.5 ps at SS and 88.5 ps at FF, over the
stage's 90 ps threshold, so the stage took four delay cells out of late
leaves and picked every cluster's tap again (apb 3, packer 6, queue 3,
row 6 of 12), which changed 11 clock nets. It reported the slowest clock
pin at 93.3 ps at SS on ``clknet_4_1__leaf_clkroot_packer_regs``, and nine
leaf nets over 50 ps.

3. ECO rounds and the route of the whole top
============================================

The functional round, with both corners loaded, met setup after one Vt
swap, buffered three nets for slew (seven buffers) and put in 43 hold
buffers. The shift round began at -130.8 ps on ``u_queue_mgr.q_tag[0][5]``
and put in 95 hold buffers, which brought every endpoint to 10 ps. The
top was then routed again from a new global route, with 45,765 signal
wires removed, as the following excerpt of the router's passes shows.

::

   25006. 4373. 3634. 235. 23. 14. 14. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1. 0.
   [INFO DRT-0267] cpu time = 07:54:12, elapsed time = 01:05:11, memory = 23129.46 (MB), peak = 26270.01 (MB)

The route converged in 19 passes and 65 minutes at 8 threads. Timed again
on its extraction, shift hold read -10.1 ps on four scan inputs, the worst
``u_queue_mgr.q_tail[2][13]``.

4. Sign-off
===========

Run dqm.signoff_2 passed 25 checks, among them routing, DRC, LVS, IR drop
(1.071% on VDD, 1.105% on VSS), power (135.7 mW), equivalence with the
synthesized netlist, the bench, coverage (98.8% of lines, 98.1% of
branches), mutants (96.7% and 100%), the gate simulations, crossings,
levels, the port buffers and the port skew. The following table lists the
rest.

==========  ======  ==================================================================
Check       Result  Items
==========  ======  ==================================================================
slack       open    setup func SS -68.3 ps on 8 endpoints
                    (``u_write_merge.u_stage[7].grant_hdr`` to ``wr_line[132]``);
                    hold shift FF -10.1 ps on 4 endpoints; hold func FF +0.2 ps
clocks      open    clock pin slew 79.8 ps at TT at ``u_flit_packer.flit_fire/CLK``,
                    9 of 5,434 pins over 60 ps
electrical  open    slew over Liberty's 320 ps on 20 pins at SS (465 ps at
                    ``clkmux_queue/B2``), 3 at TT, 1 at FF
rtl         fail    1,879 registers unmatched, 57 differ (``u_queue_mgr.q_head[1]``,
                    ``q_head[2]``, ``q_tag[2][0]``), 43 undecided, and 64 macro inputs
                    differ (``u_data_buf7`` read address)
record      fail    the pending row for the record stood after the run recorded it
==========  ======  ==================================================================

5. Diagnosis
============

Setup, shift hold and slew were all met, within the rounds' margins, on
the extraction that the ECO rounds read, and all three moved in the route
of the whole top that follows them.

* Shift hold. scan_clk reaches the cluster muxes through three BUFx16f
  repeaters that repair put on signal nets. In the new route the net ahead
  of the queue cluster's mux came out 19 ps slower at FF (``wire18572``
  41.8 to 60.7 ps), and the capture clock of ``u_queue_mgr.q_tag[0][5]``
  went from 328.3 to 350.6 ps while its launch clock moved 3.6 ps. The
  clk_port arrival of the same flop moved 1.1 ps.
* Setup. The write grant's fan-out to the 512 merge registers runs across
  the register file row, and its new wires cost 68 ps at SS.
* Slew. The muxes' select nets and 17 other nets came out over the limit
  again.
* Clock pin slew. The leaf buffers of the packer's few ungated flops stand
  at the tree builder's H-tree points, 60 to 80 um from their flops, and
  single flops hang on leaves up to 90 um away (``u_queue_mgr.free_map[59]``,
  92.5 um). On route 6, timed at TT on the clock stage's extraction, the
  packer's leaf read 90.4 ps and every other leaf net under 54 ps.
* rtl. The synthesized netlist is that of dqm.route5_noeco, whose rtl check
  proved 5,512 of 5,512 registers, and equiv proves this run's routed
  netlist equal to it register by register. The cause of the unmatched
  and differing points has not been found.

A session with both corners loaded reads a worst setup slack of -203.5 ps
on the clock stage's database, on the tx_credit outputs against tx_fclk:
with several corners, each generated tx_fclk takes its latency from both.
Alone at SS the same database reads -7.6 ps, on ``wr_line[104]``, which
the functional round repaired. This explains the -652.6 ps that earlier
clock stages printed.

6. Fixes that followed
======================

* The clock stage moves leaf buffers to the middle of their sinks and far
  sinks to nearer leaves (run record "top route 8").
* A last ECO stage on the routed top repairs slew, setup and both modes'
  hold and routes only the changed nets over the kept wires. Neither of
  the ECO rounds, nor it, reads an extraction into a session that routes
  or writes the database, because the extraction drops the router's patch
  shapes. A first trial of the incremental route on this run's database
  stood at 92 markers at 30% of its first pass, where earlier incremental
  routes had started at 11,401 and 350,000.
