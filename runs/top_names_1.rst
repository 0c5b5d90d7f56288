================================================
Run record: top register names and the rtl check
================================================

1. Run
======

The top level ``dqm`` was synthesized and placed with ``make top_gpl``
(ORFS, NUM_CORES 4) on the sources of commit 76a032d, on the lane views of
lane ECO 2. The rtl check then ran alone on the placed database, with the
lane's sign-off report of run dqm_lane.signoff_4:

::

   signoff run signoff/dqm.toml --only rtl -D top_db=3_3_place_gp \
     -D lane_report=build/signoff/dqm_lane.signoff_4/report.json \
     -j 4 --out build/signoff/names.rtl_gpl

2. Cause
========

The rtl check passed on the synthesized top but failed on every database
from global placement on. On release 1.0's routed top (run dqm.rtl_retry2)
it left 1,872 of 5,120 registers and 64 macro inputs unproved, and 606
registers had no partner:

::

   registers  1872 of 5120 registers' next states differ from the RTL
   unmatched registers u_queue_mgr.g_link[0].behind[0]
   differs registers u_queue_mgr.q_head[1][0]
   undecided registers u_queue_mgr.q_tag[0][0]
   only in the final netlist: u_queue_mgr.count[0][16]
   only in the RTL: u_queue_mgr.count[23][2]

Synthesis packs an unpacked array of registers into wide memory words and
names each flop after its word and its bit in the word, so the queue
manager's credit count of queue 23, bit 2, became ``count[0][16]``. The
check pairs registers by name first and by their behaviour after that. The
pairing by behaviour held on the synthesized top and not on the placed one,
and every register whose next state reads an unpaired one (the link
entries, the round-robin pointers, the arbiter's grant) failed with it.

3. Fix
======

Each unpacked array written in an ``always_ff`` of the top is now one
vector register per entry in a generate loop, with the same reset, enable
and next state, as the lane's tracker has held its wait sets since lane
route 2. The array itself remains as the wires that read the registers.
Synthesis also recoded the APB state from two bits into three one-hot
flops, and ``fsm_encoding = "none"`` now keeps its own code. The renamed
registers are listed in the following table.

===============  ===============================  ================================
Module           Register before                  Register now
===============  ===============================  ================================
dqm_queue_mgr    ``q_head[q]``                    ``g_queue[q].head``
dqm_queue_mgr    ``q_tail[q]``                    ``g_queue[q].tail``
dqm_queue_mgr    ``q_tag[q]``                     ``g_queue[q].tag``
dqm_queue_mgr    ``released[l]``                  ``g_order[l].released``
dqm_queue_mgr    ``count[q]``                     ``g_credit[q].credits``
dqm_queue_mgr    ``lane_hdr_held[l]``             ``g_lane_use[l].hdr_held``
dqm_queue_mgr    ``lane_line_held[l]``            ``g_lane_use[l].line_held``
dqm_flit_packer  ``plan_fmt[k]``                  ``g_plan[k].fmt``
dqm_flit_packer  ``plan_header[k]``               ``g_plan[k].header``
dqm_flit_packer  ``plan_old[k]``                  ``g_plan[k].old_part``
dqm_flit_packer  ``plan_new[k]``                  ``g_plan[k].new_part``
dqm_flit_packer  ``queued_class[k]``              ``g_queued[k].msg_class``
dqm_flit_packer  ``queued_line[k]``               ``g_queued[k].line``
dqm_flit_packer  ``queued_index[k]``              ``g_queued[k].index``
dqm_apb_regs     ``apb_state``, 3 flops, one-hot  ``apb_state``, 2 flops, own code
===============  ===============================  ================================

No constraint, flow script, sign-off entry, testbench or document named
any of these registers, so nothing else was changed.

4. Results
==========

Every flop of the synthesized top now carries an RTL register name with its
bit index, and the rtl check passes on the placed top:

::

   PASS  rtl          6 of 6 items passed, 226 s
   registers  5511 of 5511 registers' next states proved equal to the RTL
   macros     2268 of 2268 macro inputs proved equal to the RTL

Its list of unproved points holds only the nine scan lockup latches, which
the RTL lacks. The function run (names.function) passes design, bench,
coverage and mutants, and ``make xprop`` passes. The figures before and
after the change are compared in the following table.

==============================================  ==================  ==================
Figure                                          Release 1.0         This run
==============================================  ==================  ==================
Flops of the synthesized top                    5,425               5,424
Flops without an RTL register name              925                 0
Synthesized cells, macros included              30,744              30,681
Synthesized area (um2), macros included         31,330.9            31,320.5
Standard-cell area at synthesis (um2)           4,079.0             4,068.6
Standard-cell area before global placement      4,897.8             4,884.2
rtl check, registers proved                     3,248 of 5,120      5,511 of 5,511
==============================================  ==================  ==================

The rtl figure of release 1.0 is that of its routed top, and the figure of
this run is that of the placed top.

5. Not checked
==============

The top was not taken past global placement here, so placed timing was
not read. The routed top of these sources was built later as run top clock
2 (run record "top clock trees by bisection, reproduction"), where the rtl
check passes on the placed top and finds 4 registers differing from the
tree stage on. The lane is unchanged, and its synthesized
netlist has no flop without an RTL register name (4,977 flops).
