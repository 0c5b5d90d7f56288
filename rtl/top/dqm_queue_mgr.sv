// ============================================================================
// dqm_queue_mgr.sv : header queues, free list and message credits
// ============================================================================

module dqm_queue_mgr
  import dqm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // write requests from the lanes
  input  logic [LANES-1:0]               hdr_valid,
  input  logic [LANES-1:0]               hdr_rsp_valid,
  output logic [LANES-1:0]               sel_hdr,
  output logic [LANES-1:0]               sel_rsp,
  output logic [LANES-1:0]               sel_hdr_next,
  output logic [LANES-1:0]               sel_rsp_next,

  // merged header at the macro row
  input  logic                           wr_valid,
  input  logic [1:0]                     wr_class,
  input  logic [TAG_BITS-1:0]            wr_tag,
  input  logic                           wr_blocked,
  input  logic [LANE_BITS-1:0]           wr_lane,
  output logic [PTR_BITS-1:0]            wr_entry,

  // ordering
  input  logic [LANES-1:0]               unblock_valid,
  input  logic [LANES*ORDER_ENTRIES-1:0] unblock_tags,
  output logic [LANES-1:0]               retire_valid,
  output logic [LANES*TAG_BITS-1:0]      retire_tag,

  // message credits
  output logic [LANES-1:0]               grant_req,
  output logic [LANES-1:0]               grant_rsp,
  output logic [LANES-1:0]               grant_dat,
  input  logic [FLIT_SLOTS-1:0]           release_valid,
  input  logic [FLIT_SLOTS*LANE_BITS-1:0] release_lane,
  input  logic [FLIT_SLOTS*2-1:0]         release_class,
  output logic [7:0]                     free_hdr,
  output logic [7:0]                     free_lines,

  // queue heads and arbiter grant
  output logic [LANES-1:0]               ready_req,
  output logic [LANES-1:0]               ready_rsp,
  output logic [LANES-1:0]               ready_dat,
  output logic [LANES*PTR_BITS-1:0]      head_req,
  output logic [LANES*PTR_BITS-1:0]      head_rsp,
  output logic [LANES*PTR_BITS-1:0]      head_dat,
  input  logic [LANES-1:0]               send_req,
  input  logic [LANES-1:0]               send_rsp,
  input  logic [LANES-1:0]               send_dat,
  input  logic [1:0]                     send_class,
  input  logic                           send_valid,
  input  logic [PTR_BITS-1:0]            send_entry,

  // line read by the packer
  input  logic                           line_read,
  input  logic [PTR_BITS-1:0]            line_read_entry
);

  localparam int QUEUES      = 3 * LANES;
  localparam int COUNT_BITS  = 4;
  localparam int POOL_BITS   = 8;
  localparam int POOL_HDR    = HDR_ENTRIES - 3 * LANES * RESERVED_HDR;
  localparam int POOL_LINES  = LINE_ENTRIES - LANES * RESERVED_LINES;

  localparam logic [COUNT_BITS-1:0] RESERVED_HDR_COUNT  = COUNT_BITS'(RESERVED_HDR);
  localparam logic [COUNT_BITS-1:0] RESERVED_LINE_COUNT = COUNT_BITS'(RESERVED_LINES);
  localparam logic [POOL_BITS-1:0]  POOL_HDR_COUNT      = POOL_BITS'(POOL_HDR);
  localparam logic [POOL_BITS-1:0]  POOL_LINE_COUNT     = POOL_BITS'(POOL_LINES);

  // Queue q holds class q / LANES of lane q % LANES, in CLASS_* order.
  function automatic logic [COUNT_BITS-1:0] class_cap(int queue);
    if (queue / LANES == int'(CLASS_RSP))
      return COUNT_BITS'(CAP_RSP);
    else if (queue / LANES == int'(CLASS_DAT))
      return COUNT_BITS'(CAP_DAT);
    else
      return COUNT_BITS'(CAP_REQ);
  endfunction

  // ==========================================================================
  // Write arbitration
  // ==========================================================================

  // A channel granted in the last cycle still shows the offer it is handing
  // over, so it sits out one cycle.
  logic [LANES-1:0] rsp_request;
  logic [LANES-1:0] hdr_request;
  logic [LANES-1:0] rsp_pick;
  logic [LANES-1:0] hdr_pick;
  logic             any_rsp_request;

  assign rsp_request     = hdr_rsp_valid & ~sel_rsp;
  assign hdr_request     = hdr_valid & ~sel_hdr;
  assign any_rsp_request = |rsp_request;

  dqm_round_robin #(
    .WIDTH (LANES)
  ) u_write_rsp_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (rsp_request),
    .advance (any_rsp_request),
    .pick    (rsp_pick)
  );

  dqm_round_robin #(
    .WIDTH (LANES)
  ) u_write_hdr_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (hdr_request),
    .advance ((|hdr_request) && !any_rsp_request),
    .pick    (hdr_pick)
  );

  // Each merge stage registers its own copy of the grant from this next
  // state. Keep stops synthesis from merging this register into a copy.
  assign sel_rsp_next = rsp_pick;
  assign sel_hdr_next = any_rsp_request ? '0 : hdr_pick;

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_rsp <= '0;
      sel_hdr <= '0;
    end else begin
      sel_rsp <= sel_rsp_next;
      sel_hdr <= sel_hdr_next;
    end
  end

  // ==========================================================================
  // Free list
  // ==========================================================================

  // The next free entry is picked a cycle ahead, so the store address comes
  // straight from a flop. The search runs over groups of eight entries and
  // then within the first group, to keep it inside one cycle.
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = HDR_ENTRIES / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BIT_BITS   = $clog2(GROUP_SIZE);

  logic [HDR_ENTRIES-1:0] free_map;
  logic [HDR_ENTRIES-1:0] first_free;
  logic [HDR_ENTRIES-1:0] freed;
  logic [PTR_BITS-1:0]    first_index;
  logic                   alloc_valid;
  logic                   alloc_take;

  logic [GROUPS-1:0]     group_free;
  logic [GROUPS-1:0]     group_below;
  logic [GROUPS-1:0]     first_group;
  logic [GROUP_SIZE-1:0] group_map;
  logic [GROUP_SIZE-1:0] bit_below;
  logic [GROUP_SIZE-1:0] first_bit;
  logic [GROUP_BITS-1:0] group_index;
  logic [BIT_BITS-1:0]   bit_index;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_free
    assign group_free[group] = |free_map[GROUP_SIZE*group +: GROUP_SIZE];
  end

  always_comb begin
    group_below = {group_free[GROUPS-2:0], 1'b0};
    for (int level = 0; level < $clog2(GROUPS); level++) begin
      group_below = group_below | (group_below << (1 << level));
    end
  end

  assign first_group = group_free & ~group_below;

  always_comb begin
    group_map   = '0;
    group_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_map   = group_map | ({GROUP_SIZE{first_group[group]}} & free_map[GROUP_SIZE*group +: GROUP_SIZE]);
      group_index = group_index | ({GROUP_BITS{first_group[group]}} & GROUP_BITS'(group));
    end
  end

  always_comb begin
    bit_below = {group_map[GROUP_SIZE-2:0], 1'b0};
    for (int level = 0; level < $clog2(GROUP_SIZE); level++) begin
      bit_below = bit_below | (bit_below << (1 << level));
    end
  end

  assign first_bit = group_map & ~bit_below;

  always_comb begin
    bit_index = '0;
    for (int position = 0; position < GROUP_SIZE; position++) begin
      bit_index = bit_index | ({BIT_BITS{first_bit[position]}} & BIT_BITS'(position));
    end
  end

  assign first_index = {group_index, bit_index};

  for (genvar group = 0; group < GROUPS; group++) begin : g_first_free
    assign first_free[GROUP_SIZE*group +: GROUP_SIZE] = {GROUP_SIZE{first_group[group]}} & first_bit;
  end

  // Requests and responses free their entry at the header read, data
  // messages at the line read. Both frees are registered first, because the
  // line read comes late in the packer's cycle.
  logic                hdr_free_valid;
  logic                line_free_valid;
  logic [PTR_BITS-1:0] hdr_free_entry;
  logic [PTR_BITS-1:0] line_free_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_free_valid  <= 1'b0;
      line_free_valid <= 1'b0;
    end else begin
      hdr_free_valid  <= send_valid && (send_class != CLASS_DAT);
      line_free_valid <= line_read;
    end
  end

  always_ff @(posedge clk) begin
    hdr_free_entry  <= send_entry;
    line_free_entry <= line_read_entry;
  end

  assign freed = ({HDR_ENTRIES{hdr_free_valid}} & (HDR_ENTRIES'(1) << hdr_free_entry))
               | ({HDR_ENTRIES{line_free_valid}} & (HDR_ENTRIES'(1) << line_free_entry));

  assign alloc_take = !alloc_valid || wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map    <= '1;
      alloc_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~({HDR_ENTRIES{alloc_take}} & first_free)) | freed;
      if (alloc_take)
        alloc_valid <= |free_map;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take)
      wr_entry <= first_index;
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  // The 24 queues are linked lists over the 128 entries. Each entry holds the
  // link to the entry behind it and that entry's fields, so a pop finds its
  // new head in one read. The read has a cycle of its own after the grant
  // cycle, so a queue sits out the two cycles after each grant.
  localparam int LOW_BITS  = 4;
  localparam int HIGH_BITS = PTR_BITS - LOW_BITS;

  logic [QUEUES-1:0]   push;
  logic [QUEUES-1:0]   pop;
  logic [QUEUES-1:0]   single;
  logic [QUEUES-1:0]   append;
  logic [QUEUES-1:0]   q_valid;
  logic [PTR_BITS-1:0] q_head [QUEUES];
  logic [PTR_BITS-1:0] q_tail [QUEUES];
  logic [TAG_BITS-1:0] q_tag [QUEUES];
  logic [QUEUES-1:0]   q_blocked;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue_flags
    assign push[queue]   = wr_valid && (wr_class == 2'(queue / LANES)) && (wr_lane == LANE_BITS'(queue % LANES));
    assign single[queue] = q_head[queue] == q_tail[queue];
    assign append[queue] = push[queue] && q_valid[queue] && !(pop[queue] && single[queue]);
  end

  // pop stage, with the sent entry predecoded for the link read
  logic [(1 << HIGH_BITS)-1:0] pop_high;
  logic [(1 << LOW_BITS)-1:0]  pop_low;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pop <= '0;
    else
      pop <= {send_dat, send_rsp, send_req};
  end

  always_ff @(posedge clk) begin
    pop_high <= (1 << HIGH_BITS)'(1) << send_entry[PTR_BITS-1:LOW_BITS];
    pop_low  <= (1 << LOW_BITS)'(1) << send_entry[LOW_BITS-1:0];
  end

  // link entries
  logic [PTR_BITS-1:0]    link_entry [HDR_ENTRIES];
  logic [TAG_BITS-1:0]    link_tag [HDR_ENTRIES];
  logic [HDR_ENTRIES-1:0] link_blocked;
  logic [PTR_BITS-1:0]    append_at;
  logic [HDR_ENTRIES-1:0] link_write;

  always_comb begin
    append_at = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      append_at = append_at | ({PTR_BITS{append[queue]}} & q_tail[queue]);
    end
  end

  assign link_write = {HDR_ENTRIES{|append}} & (HDR_ENTRIES'(1) << append_at);

  // Each entry's link is written once per use, so it sits behind its own
  // clock gate rather than a hold multiplexer.
  for (genvar entry = 0; entry < HDR_ENTRIES; entry++) begin : g_link
    logic                link_clk;
    logic [PTR_BITS-1:0] behind;
    logic [TAG_BITS-1:0] tag;
    logic                blocked;

    dqm_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (link_write[entry]),
      .test_enable (test_enable),
      .gclk        (link_clk)
    );

    always_ff @(posedge link_clk) begin
      behind  <= wr_entry;
      tag     <= wr_tag;
      blocked <= wr_blocked;
    end

    assign link_entry[entry]   = behind;
    assign link_tag[entry]     = tag;
    assign link_blocked[entry] = blocked;
  end

  // link read of the popped head
  logic [PTR_BITS-1:0] behind_entry;
  logic [TAG_BITS-1:0] behind_tag;
  logic                behind_blocked;

  always_comb begin
    behind_entry   = '0;
    behind_tag     = '0;
    behind_blocked = 1'b0;
    for (int entry = 0; entry < HDR_ENTRIES; entry++) begin
      logic hit;
      hit            = pop_high[entry >> LOW_BITS] && pop_low[entry % (1 << LOW_BITS)];
      behind_entry   = behind_entry | ({PTR_BITS{hit}} & link_entry[entry]);
      behind_tag     = behind_tag | ({TAG_BITS{hit}} & link_tag[entry]);
      behind_blocked = behind_blocked | (hit && link_blocked[entry]);
    end
  end

  // Head, tail and tag are registers of each queue's own rather than entries
  // of an array, because synthesis packs an array of registers into wide
  // words whose names lose the queue index.
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic                restart;
    logic [PTR_BITS-1:0] head;
    logic [PTR_BITS-1:0] tail;
    logic [TAG_BITS-1:0] tag;

    assign restart = push[queue] && (!q_valid[queue] || (pop[queue] && single[queue]));

    always_ff @(posedge clk) begin
      if (!rst_n)
        q_valid[queue] <= 1'b0;
      else if (restart)
        q_valid[queue] <= 1'b1;
      else if (pop[queue] && single[queue])
        q_valid[queue] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (restart) begin
        head             <= wr_entry;
        tag              <= wr_tag;
        q_blocked[queue] <= wr_blocked;
      end else if (pop[queue]) begin
        head             <= behind_entry;
        tag              <= behind_tag;
        q_blocked[queue] <= behind_blocked;
      end
    end

    always_ff @(posedge clk) begin
      if (push[queue])
        tail <= wr_entry;
    end

    assign q_head[queue] = head;
    assign q_tail[queue] = tail;
    assign q_tag[queue]  = tag;
  end

  // The arbiter sends the popped head's entry along with the grant.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_heads
    assign head_req[PTR_BITS*lane +: PTR_BITS] = q_head[int'(CLASS_REQ)*LANES + lane];
    assign head_rsp[PTR_BITS*lane +: PTR_BITS] = q_head[int'(CLASS_RSP)*LANES + lane];
    assign head_dat[PTR_BITS*lane +: PTR_BITS] = q_head[int'(CLASS_DAT)*LANES + lane];
  end

  // ==========================================================================
  // Ordering
  // ==========================================================================

  // A blocked head may leave once its lane has released its tag. The released
  // bit is cleared when the tag's retire goes out.
  logic [LANES-1:0]         retire_next;
  logic [TAG_BITS-1:0]      retire_tag_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_order
    localparam int REQ_QUEUE = int'(CLASS_REQ) * LANES + lane;
    localparam int DAT_QUEUE = int'(CLASS_DAT) * LANES + lane;
    localparam int RSP_QUEUE = int'(CLASS_RSP) * LANES + lane;

    logic [ORDER_ENTRIES-1:0] released;
    logic [ORDER_ENTRIES-1:0] set_bits;
    logic [ORDER_ENTRIES-1:0] clear_bits;
    logic                     req_released;
    logic                     dat_released;

    assign set_bits   = {ORDER_ENTRIES{unblock_valid[lane]}} & unblock_tags[ORDER_ENTRIES*lane +: ORDER_ENTRIES];
    assign clear_bits = {ORDER_ENTRIES{retire_next[lane]}} & (ORDER_ENTRIES'(1) << retire_tag_next[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        released <= '0;
      else
        released <= (released & ~clear_bits) | set_bits;
    end

    assign req_released = |(released & (ORDER_ENTRIES'(1) << q_tag[REQ_QUEUE]));
    assign dat_released = |(released & (ORDER_ENTRIES'(1) << q_tag[DAT_QUEUE]));

    // a queue in its pop stage still shows the old head
    assign ready_req[lane] = q_valid[REQ_QUEUE] && !pop[REQ_QUEUE] && (!q_blocked[REQ_QUEUE] || req_released);
    assign ready_dat[lane] = q_valid[DAT_QUEUE] && !pop[DAT_QUEUE] && (!q_blocked[DAT_QUEUE] || dat_released);
    assign ready_rsp[lane] = q_valid[RSP_QUEUE] && !pop[RSP_QUEUE];

    // retire of a request or data message sent north
    assign retire_next[lane]     = send_req[lane] || send_dat[lane];
    assign retire_tag_next[lane] = send_dat[lane] ? q_tag[DAT_QUEUE] : q_tag[REQ_QUEUE];

    always_ff @(posedge clk) begin
      if (!rst_n)
        retire_valid[lane] <= 1'b0;
      else
        retire_valid[lane] <= retire_next[lane];
    end

    always_ff @(posedge clk) begin
      if (retire_next[lane])
        retire_tag[TAG_BITS*lane +: TAG_BITS] <= retire_tag_next[lane];
    end
  end

  // ==========================================================================
  // Message credits
  // ==========================================================================

  // count[q] holds the credits of queue q that are with the lane, its tile or
  // a message still in the block. It falls when the message is transferred
  // at the north pins. Each count is a register in g_credit, as the heads
  // are in g_queue.
  logic [COUNT_BITS-1:0] count [QUEUES];
  logic [2:0]            released_count [QUEUES];
  logic [QUEUES-1:0]     reserve_want;
  logic [QUEUES-1:0]     pool_want;
  logic [QUEUES-1:0]     give;

  // Pool use is summed over two pipeline stages, so it lags the counts by two
  // cycles. Usage now is at most that sum plus the pool grants of the last two
  // cycles, one a cycle at most, so the pool is never overdrawn.
  logic [POOL_BITS-1:0] pool_hdr_used;
  logic [POOL_BITS-1:0] pool_line_used;
  logic [1:0]           hdr_recent;
  logic [1:0]           line_recent;
  logic                 hdr_pool_open;
  logic                 line_pool_open;

  assign hdr_pool_open  = (pool_hdr_used + POOL_BITS'(hdr_recent[0]) + POOL_BITS'(hdr_recent[1])) < POOL_HDR_COUNT;
  assign line_pool_open = (pool_line_used + POOL_BITS'(line_recent[0]) + POOL_BITS'(line_recent[1])) < POOL_LINE_COUNT;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_credit
    localparam int  LANE     = queue % LANES;
    localparam bit  IS_DATA  = (queue / LANES) == int'(CLASS_DAT);

    logic [COUNT_BITS-1:0] credits;
    logic                  needs_hdr;
    logic                  needs_line;

    always_comb begin
      released_count[queue] = '0;
      for (int slot = 0; slot < FLIT_SLOTS; slot++) begin
        if (release_valid[slot]
            && (release_lane[LANE_BITS*slot +: LANE_BITS] == LANE_BITS'(LANE))
            && (release_class[2*slot +: 2] == 2'(queue / LANES)))
          released_count[queue] = released_count[queue] + 3'd1;
      end
    end

    assign needs_hdr  = count[queue] >= RESERVED_HDR_COUNT;
    assign needs_line = IS_DATA && (count[queue] >= RESERVED_LINE_COUNT);

    assign reserve_want[queue] = !needs_hdr && !needs_line;
    assign pool_want[queue]    = (count[queue] < class_cap(queue))
                              && (needs_hdr || needs_line)
                              && (!needs_hdr || hdr_pool_open)
                              && (!needs_line || line_pool_open);

    always_ff @(posedge clk) begin
      if (!rst_n)
        credits <= '0;
      else
        credits <= credits + COUNT_BITS'(give[queue]) - COUNT_BITS'(released_count[queue]);
    end

    assign count[queue] = credits;
  end

  // One pool credit a cycle. Requests and data of a lane take pool credits in
  // turn: a class may take one only while it holds no more pool credits than
  // the other class, or the other class is at its cap. Tiles park unused
  // credits, so without this one class would end up holding the pool.
  // Responses take pool credits last.
  logic [2*LANES-1:0] pool_other;
  logic [2*LANES-1:0] pool_pick_other;
  logic [LANES-1:0]   pool_pick_rsp;
  logic               any_pool_other;
  logic               any_pool_rsp;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pool_turn
    localparam int REQ_QUEUE = int'(CLASS_REQ) * LANES + lane;
    localparam int DAT_QUEUE = int'(CLASS_DAT) * LANES + lane;

    logic req_turn;
    logic dat_turn;

    assign req_turn = (count[REQ_QUEUE] <= count[DAT_QUEUE])
                   || (count[DAT_QUEUE] < RESERVED_HDR_COUNT)
                   || (count[DAT_QUEUE] >= class_cap(DAT_QUEUE));
    assign dat_turn = (count[DAT_QUEUE] <= count[REQ_QUEUE])
                   || (count[REQ_QUEUE] < RESERVED_HDR_COUNT)
                   || (count[REQ_QUEUE] >= class_cap(REQ_QUEUE));

    assign pool_other[2*lane]   = pool_want[REQ_QUEUE] && req_turn;
    assign pool_other[2*lane+1] = pool_want[DAT_QUEUE] && dat_turn;
  end

  assign any_pool_other = |pool_other;
  assign any_pool_rsp   = |pool_want[int'(CLASS_RSP)*LANES +: LANES];

  dqm_round_robin #(
    .WIDTH (2 * LANES)
  ) u_pool_other_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pool_other),
    .advance (any_pool_other),
    .pick    (pool_pick_other)
  );

  dqm_round_robin #(
    .WIDTH (LANES)
  ) u_pool_rsp_order (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (pool_want[int'(CLASS_RSP)*LANES +: LANES]),
    .advance (any_pool_rsp && !any_pool_other),
    .pick    (pool_pick_rsp)
  );

  logic [LANES-1:0] pool_give_req;
  logic [LANES-1:0] pool_give_rsp;
  logic [LANES-1:0] pool_give_dat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pool_give
    assign pool_give_req[lane] = pool_pick_other[2*lane];
    assign pool_give_dat[lane] = pool_pick_other[2*lane+1];
  end

  assign pool_give_rsp = any_pool_other ? '0 : pool_pick_rsp;

  assign give = {reserve_want[int'(CLASS_DAT)*LANES +: LANES] | pool_give_dat,
                 reserve_want[int'(CLASS_RSP)*LANES +: LANES] | pool_give_rsp,
                 reserve_want[int'(CLASS_REQ)*LANES +: LANES] | pool_give_req};

  // pool entries taken by this cycle's grant
  logic pool_hdr_taken;
  logic pool_line_taken;

  always_comb begin
    pool_hdr_taken  = (|pool_give_req) || (|pool_give_rsp);
    pool_line_taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pool_give_dat[lane] && (count[int'(CLASS_DAT)*LANES + lane] >= RESERVED_HDR_COUNT))
        pool_hdr_taken = 1'b1;
      if (pool_give_dat[lane] && (count[int'(CLASS_DAT)*LANES + lane] >= RESERVED_LINE_COUNT))
        pool_line_taken = 1'b1;
    end
  end

  // pool use by lane, then summed by pairs of lanes
  logic [POOL_BITS-1:0] lane_hdr_use [LANES];
  logic [POOL_BITS-1:0] lane_line_use [LANES];
  logic [POOL_BITS-1:0] lane_hdr_held [LANES];
  logic [POOL_BITS-1:0] lane_line_held [LANES];
  logic [POOL_BITS-1:0] hdr_use_sum;
  logic [POOL_BITS-1:0] line_use_sum;

  function automatic logic [POOL_BITS-1:0] above_share(logic [COUNT_BITS-1:0] held, logic [COUNT_BITS-1:0] share);
    return (held > share) ? POOL_BITS'(held - share) : '0;
  endfunction

  // A lane's use above its shares is at most three counts for headers and
  // one for lines, so the held registers keep only those bits. Wider ones
  // held constant zeros, which synthesis merged into one flop per lane.
  localparam int HDR_HELD_BITS  = COUNT_BITS + 2;
  localparam int LINE_HELD_BITS = COUNT_BITS;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_use
    logic [HDR_HELD_BITS-1:0]  hdr_held;
    logic [LINE_HELD_BITS-1:0] line_held;

    assign lane_hdr_use[lane] = above_share(count[int'(CLASS_REQ)*LANES + lane], RESERVED_HDR_COUNT)
                              + above_share(count[int'(CLASS_RSP)*LANES + lane], RESERVED_HDR_COUNT)
                              + above_share(count[int'(CLASS_DAT)*LANES + lane], RESERVED_HDR_COUNT);
    assign lane_line_use[lane] = above_share(count[int'(CLASS_DAT)*LANES + lane], RESERVED_LINE_COUNT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hdr_held  <= '0;
        line_held <= '0;
      end else begin
        hdr_held  <= lane_hdr_use[lane][HDR_HELD_BITS-1:0];
        line_held <= lane_line_use[lane][LINE_HELD_BITS-1:0];
      end
    end

    assign lane_hdr_held[lane]  = POOL_BITS'(hdr_held);
    assign lane_line_held[lane] = POOL_BITS'(line_held);
  end

  always_comb begin
    logic [POOL_BITS-1:0] hdr_level [LANES];
    logic [POOL_BITS-1:0] line_level [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      hdr_level[lane]  = lane_hdr_held[lane];
      line_level[lane] = lane_line_held[lane];
    end
    for (int level = 1; level <= $clog2(LANES); level++) begin
      for (int index = 0; index < LANES / 2; index++) begin
        if (index < (LANES >> level)) begin
          hdr_level[index]  = hdr_level[2*index] + hdr_level[2*index+1];
          line_level[index] = line_level[2*index] + line_level[2*index+1];
        end
      end
    end
    hdr_use_sum  = hdr_level[0];
    line_use_sum = line_level[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_req         <= '0;
      grant_rsp         <= '0;
      grant_dat         <= '0;
      pool_hdr_used     <= '0;
      pool_line_used    <= '0;
      hdr_recent        <= '0;
      line_recent       <= '0;
    end else begin
      grant_req         <= give[int'(CLASS_REQ)*LANES +: LANES];
      grant_rsp         <= give[int'(CLASS_RSP)*LANES +: LANES];
      grant_dat         <= give[int'(CLASS_DAT)*LANES +: LANES];
      pool_hdr_used     <= hdr_use_sum;
      pool_line_used    <= line_use_sum;
      hdr_recent        <= {hdr_recent[0], pool_hdr_taken};
      line_recent       <= {line_recent[0], pool_line_taken};
    end
  end

  assign free_hdr   = POOL_HDR_COUNT - pool_hdr_used;
  assign free_lines = POOL_LINE_COUNT - pool_line_used;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A random start leaves rst_n at random for up to three edges before the
  // port reset reaches it, so the checks wait until rst_n has been high for
  // four edges in a row.
  entry_ready : assert property (
    @(posedge clk) disable iff (!rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3)) !wr_valid || alloc_valid
  );

  pop_of_empty : assert property (
    @(posedge clk) disable iff (!rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3)) (pop & ~q_valid) == '0
  );

  send_during_pop : assert property (
    @(posedge clk) disable iff (!rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3)) ({send_dat, send_rsp, send_req} & pop) == '0
  );


endmodule
