// ============================================================================
// dqm_flit_packer.sv : slot placement and north flit register
// ============================================================================

module dqm_flit_packer
  import dqm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  // message granted in the last cycle, its header read in this one
  input  logic                             send_valid,
  input  logic [1:0]                       send_class,
  input  logic [PTR_BITS-1:0]              send_entry,
  output logic                             room,

  // header store read data, one cycle after send_valid
  input  logic [HDR_FIELD_BITS-1:0]        hdr_rd_data,

  // data buffer read
  output logic                             line_rd_en,
  output logic [PTR_BITS-1:0]              line_rd_addr,
  input  logic [LINE_BITS-1:0]             line_rd_data,

  // north
  output logic [FLIT_SLOTS*SLOT_BITS-1:0]  flit_data,
  output logic [FLIT_SLOTS*FMT_BITS-1:0]   flit_fmt,
  output logic                             flit_valid,
  input  logic                             flit_ready,
  output logic                             flit_fire,
  output logic                             lnk_init,

  // message credits of transferred flits
  output logic [FLIT_SLOTS-1:0]            release_valid,
  output logic [FLIT_SLOTS*LANE_BITS-1:0]  release_lane,
  output logic [FLIT_SLOTS*2-1:0]          release_class
);

  localparam int CANDIDATES       = 2;
  localparam int WAIT_LIMIT       = 4;
  localparam int QUEUE_DEPTH      = WAIT_LIMIT + CANDIDATES;
  localparam int INDEX_BITS       = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS       = $clog2(QUEUE_DEPTH + 1);
  localparam int LINK_INIT_CYCLES = 16;
  localparam int DATA_SLOTS       = LINE_BITS / SLOT_BITS;
  localparam int SPILL_BITS       = 3;

  // ==========================================================================
  // North initialize
  // ==========================================================================
  logic [$clog2(LINK_INIT_CYCLES)-1:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_init   <= 1'b1;
      init_count <= '0;
    end else if (lnk_init) begin
      init_count <= init_count + 1'b1;
      if (init_count == '1)
        lnk_init <= 1'b0;
    end
  end

  // ==========================================================================
  // Header queue
  // ==========================================================================

  // A granted message takes the next entry for its header beat as its header
  // read is issued, and the entry is free again once its flit is loaded. At
  // most two messages are placed in one flit, so the entries cover the
  // waiting limit and one plan. The class, line and entry of the waiting
  // messages move in a short shift queue, so the first candidates come
  // straight from flops.
  logic [INDEX_BITS-1:0]     write_index;
  logic [COUNT_BITS-1:0]     waiting;
  logic [COUNT_BITS-1:0]     planned;
  logic [1:0]                queued_class [WAIT_LIMIT];
  logic [PTR_BITS-1:0]       queued_line [WAIT_LIMIT];
  logic [INDEX_BITS-1:0]     queued_index [WAIT_LIMIT];
  logic [HDR_FIELD_BITS-1:0] entry_beat [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]    fresh;

  // The arbiter decides two edges before the entry is taken, so it counts the
  // grant in flight as well.
  assign room = (waiting + COUNT_BITS'(send_valid)) < COUNT_BITS'(WAIT_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      fresh       <= '0;
    end else begin
      if (send_valid)
        write_index <= (write_index == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_index + 1'b1;
      fresh <= {QUEUE_DEPTH{send_valid}} & (QUEUE_DEPTH'(1) << write_index);
    end
  end

  // The store's read data is only held until the next read, so every header
  // is copied into its entry in the cycle it arrives.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_beat
    logic                      beat_clk;
    logic [HDR_FIELD_BITS-1:0] beat;

    dqm_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (fresh[entry]),
      .test_enable (test_enable),
      .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= hdr_rd_data;
    end

    assign entry_beat[entry] = beat;
  end

  // ==========================================================================
  // Slot placement
  // ==========================================================================

  // Candidates in grant order: the waiting entries, then the message whose
  // header is being read now.
  logic [CANDIDATES-1:0]   candidate;
  logic [CANDIDATES-1:0]   candidate_data;
  logic [1:0]              candidate_class [CANDIDATES];
  logic [PTR_BITS-1:0]     candidate_line [CANDIDATES];
  logic [INDEX_BITS-1:0]   candidate_index [CANDIDATES];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      if (COUNT_BITS'(i) < waiting) begin
        candidate[i]       = 1'b1;
        candidate_class[i] = queued_class[i];
        candidate_line[i]  = queued_line[i];
        candidate_index[i] = queued_index[i];
      end else begin
        candidate[i]       = send_valid && (COUNT_BITS'(i) == waiting);
        candidate_class[i] = send_class;
        candidate_line[i]  = send_entry;
        candidate_index[i] = write_index;
      end
      candidate_data[i] = candidate_class[i] == CLASS_DAT;
    end
  end

  // A message takes the next slot after the spill of the last line. A data
  // header fills the flit with its line, so nothing is placed behind it.
  logic [SPILL_BITS-1:0] spill;
  logic [CANDIDATES-1:0] place;
  logic                  data_placed;
  logic [1:0]            header_slot;
  logic [PTR_BITS-1:0]   data_line;
  logic [COUNT_BITS-1:0] placed_count;

  always_comb begin
    logic data_ahead;
    data_ahead   = 1'b0;
    data_placed  = 1'b0;
    header_slot  = '0;
    placed_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      place[i] = candidate[i] && !data_ahead && ((int'(spill) + i) < FLIT_SLOTS);
      if (place[i]) begin
        placed_count = placed_count + 1'b1;
      end
      if (place[i] && candidate_data[i]) begin
        data_placed = 1'b1;
        header_slot = 2'(int'(spill) + i);
      end
      data_ahead = data_ahead || (place[i] && candidate_data[i]);
    end
  end

  // The read address is the first data candidate's line whether or not it
  // fits, which keeps the placement out of the macro address path.
  always_comb begin
    logic found;
    found     = 1'b0;
    data_line = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (candidate[i] && candidate_data[i] && !found) begin
        data_line = candidate_line[i];
      end
      found = found || (candidate[i] && candidate_data[i]);
    end
  end

  // next plan, one-hot source selects for each slot
  logic [FMT_BITS-1:0]    next_fmt [FLIT_SLOTS];
  logic [QUEUE_DEPTH-1:0] next_header [FLIT_SLOTS];
  logic [DATA_SLOTS-1:0]  next_old [FLIT_SLOTS];
  logic [DATA_SLOTS-1:0]  next_new [FLIT_SLOTS];
  logic [SPILL_BITS-1:0]  next_spill;

  always_comb begin
    for (int k = 0; k < FLIT_SLOTS; k++) begin
      next_fmt[k]    = FMT_EMPTY;
      next_header[k] = '0;
      next_old[k]    = '0;
      next_new[k]    = '0;

      // spill of the line in the line register
      for (int j = 0; j < DATA_SLOTS; j++) begin
        if ((k < int'(spill)) && (j == DATA_SLOTS - int'(spill) + k)) begin
          next_fmt[k]    = FMT_DATA;
          next_old[k][j] = 1'b1;
        end
      end

      // headers
      for (int i = 0; i < CANDIDATES; i++) begin
        if (place[i] && (int'(spill) + i == k)) begin
          next_header[k][candidate_index[i]] = 1'b1;
          case (candidate_class[i])
            CLASS_RSP: next_fmt[k] = FMT_RSP;
            CLASS_DAT: next_fmt[k] = FMT_DHDR;
            default:   next_fmt[k] = FMT_REQ;
          endcase
        end
      end

      // head of the new line
      for (int j = 0; j < DATA_SLOTS; j++) begin
        if (data_placed && (int'(header_slot) + 1 + j == k)) begin
          next_fmt[k]    = FMT_DATA;
          next_new[k][j] = 1'b1;
        end
      end
    end
    next_spill = data_placed ? SPILL_BITS'(int'(header_slot) + 1) : '0;
  end

  // ==========================================================================
  // Plan register and line read
  // ==========================================================================

  // The plan, the line read and the line register all wait while the link
  // layer holds the flit, so the read data is still there when it moves.
  logic                   advance;
  logic [FMT_BITS-1:0]    plan_fmt [FLIT_SLOTS];
  logic [QUEUE_DEPTH-1:0] plan_header [FLIT_SLOTS];
  logic [DATA_SLOTS-1:0]  plan_old [FLIT_SLOTS];
  logic [DATA_SLOTS-1:0]  plan_new [FLIT_SLOTS];
  logic                   plan_line;

  assign advance = !flit_valid || flit_ready;

  assign line_rd_en   = data_placed && advance;
  assign line_rd_addr = data_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill      <= '0;
      planned    <= '0;
      plan_line  <= 1'b0;
    end else if (advance) begin
      spill      <= next_spill;
      planned    <= placed_count;
      plan_line  <= data_placed;
    end
  end

  // Each slot's plan is a register of its own rather than an array entry,
  // so that synthesis keeps the slot index in its name.
  for (genvar k = 0; k < FLIT_SLOTS; k++) begin : g_plan
    logic [FMT_BITS-1:0]    fmt;
    logic [QUEUE_DEPTH-1:0] header;
    logic [DATA_SLOTS-1:0]  old_part;
    logic [DATA_SLOTS-1:0]  new_part;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fmt      <= FMT_EMPTY;
        header   <= '0;
        old_part <= '0;
        new_part <= '0;
      end else if (advance) begin
        fmt      <= next_fmt[k];
        header   <= next_header[k];
        old_part <= next_old[k];
        new_part <= next_new[k];
      end
    end

    assign plan_fmt[k]    = fmt;
    assign plan_header[k] = header;
    assign plan_old[k]    = old_part;
    assign plan_new[k]    = new_part;
  end

  // The waiting list, with the arriving message behind it, moves up by the
  // number of messages placed.
  logic [COUNT_BITS-1:0] taken;

  assign taken = advance ? placed_count : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= '0;
    else
      waiting <= waiting + COUNT_BITS'(send_valid) - taken;
  end

  for (genvar k = 0; k < WAIT_LIMIT; k++) begin : g_queued
    logic [1:0]            msg_class;
    logic [PTR_BITS-1:0]   line;
    logic [INDEX_BITS-1:0] index;

    always_ff @(posedge clk) begin
      for (int shift = 0; shift < CANDIDATES + 1; shift++) begin
        if (int'(taken) == shift) begin
          if (k + shift < int'(waiting)) begin
            msg_class <= queued_class[(k + shift) % WAIT_LIMIT];
            line      <= queued_line[(k + shift) % WAIT_LIMIT];
            index     <= queued_index[(k + shift) % WAIT_LIMIT];
          end else begin
            msg_class <= send_class;
            line      <= send_entry;
            index     <= write_index;
          end
        end
      end
    end

    assign queued_class[k] = msg_class;
    assign queued_line[k]  = line;
    assign queued_index[k] = index;
  end

  // line register for the spill
  logic                 line_clk;
  logic [LINE_BITS-1:0] line_held;

  dqm_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (plan_line && advance),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_held <= line_rd_data;
  end

  // ==========================================================================
  // Flit assembly
  // ==========================================================================
  logic [FLIT_SLOTS*SLOT_BITS-1:0] assembled;
  logic                            plan_any;

  always_comb begin
    for (int k = 0; k < FLIT_SLOTS; k++) begin
      logic [HDR_FIELD_BITS-1:0] header;
      logic [SLOT_BITS-1:0]      line_part;
      logic                      from_store;

      // a header read in the last cycle is still on the store's outputs
      from_store = |(plan_header[k] & fresh);
      header     = {HDR_FIELD_BITS{from_store}} & hdr_rd_data;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        header = header | ({HDR_FIELD_BITS{plan_header[k][e] && !fresh[e]}} & entry_beat[e]);
      end

      line_part = '0;
      for (int j = 0; j < DATA_SLOTS; j++) begin
        line_part = line_part
                  | ({SLOT_BITS{plan_old[k][j]}} & line_held[SLOT_BITS*j +: SLOT_BITS])
                  | ({SLOT_BITS{plan_new[k][j]}} & line_rd_data[SLOT_BITS*j +: SLOT_BITS]);
      end

      assembled[SLOT_BITS*k +: SLOT_BITS] = SLOT_BITS'(header) | line_part;
    end
  end

  always_comb begin
    plan_any = 1'b0;
    for (int k = 0; k < FLIT_SLOTS; k++) begin
      plan_any = plan_any || (plan_fmt[k] != FMT_EMPTY);
    end
  end

  // ==========================================================================
  // Flit register
  // ==========================================================================
  logic flit_clk;

  dqm_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gclk        (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_data <= assembled;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
      flit_fmt   <= '0;
    end else if (advance) begin
      flit_valid <= plan_any;
      for (int k = 0; k < FLIT_SLOTS; k++) begin
        flit_fmt[FMT_BITS*k +: FMT_BITS] <= plan_fmt[k];
      end
    end
  end

  // transfers, counted one cycle late
  logic transfer;

  assign transfer = flit_valid && flit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_fire <= 1'b0;
    else
      flit_fire <= transfer;
  end

  // ==========================================================================
  // Credit release
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= '0;
    else
      for (int k = 0; k < FLIT_SLOTS; k++) begin
        release_valid[k] <= transfer
                         && (flit_fmt[FMT_BITS*k +: FMT_BITS] != FMT_EMPTY)
                         && (flit_fmt[FMT_BITS*k +: FMT_BITS] != FMT_DATA);
      end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FLIT_SLOTS; k++) begin
      release_lane[LANE_BITS*k +: LANE_BITS] <= flit_data[SLOT_BITS*k + BEAT_BITS +: LANE_BITS];
      case (flit_fmt[FMT_BITS*k +: FMT_BITS])
        FMT_RSP:  release_class[2*k +: 2] <= CLASS_RSP;
        FMT_DHDR: release_class[2*k +: 2] <= CLASS_DAT;
        default:  release_class[2*k +: 2] <= CLASS_REQ;
      endcase
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A random start leaves rst_n at random for up to three edges before the
  // port reset reaches it, so the check waits until rst_n has been high for
  // four edges in a row.
  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !$past(rst_n, 1) || !$past(rst_n, 2) || !$past(rst_n, 3)) !send_valid || ((waiting + planned) < COUNT_BITS'(QUEUE_DEPTH))
  );

endmodule
