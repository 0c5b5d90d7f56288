// ============================================================================
// dqm_apb_regs.sv : APB3 register block with clk_port handshake
// ============================================================================

module dqm_apb_regs
  import dqm_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  // A transfer starts on psel alone, so penable is not needed. A setup phase
  // lost to the release of the APB reset still gets its access phase answered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  lane_init,
  input  logic [7:0]  link_credit_req,
  input  logic [7:0]  link_credit_rsp,
  input  logic [7:0]  link_credit_dat,
  input  logic [7:0]  free_hdr,
  input  logic [7:0]  free_lines,
  input  logic        flit_fire,
  input  logic [63:0] lane_err_short,
  input  logic [63:0] lane_err_orphan,
  input  logic [63:0] lane_err_kind,
  output logic [7:0]  lane_err_clear
);

  // word addresses, paddr[11:2]
  localparam logic [9:0]  WORD_ID       = 10'd0;
  localparam logic [9:0]  WORD_STATUS   = 10'd1;
  localparam logic [9:0]  WORD_SCRATCH  = 10'd2;
  localparam logic [3:0]  WORD_INIT     = 4'd4;
  localparam logic [3:0]  WORD_CREDIT   = 4'd5;
  localparam logic [3:0]  WORD_FREE     = 4'd6;
  localparam logic [3:0]  WORD_FLITS    = 4'd7;

  localparam logic [31:0] ID_VALUE      = 32'h4451_4D01;

  // handshake wires
  logic       request;
  logic       port_ack;
  logic [3:0] hold_index;
  logic       hold_write;
  logic [31:0] port_rdata;

  // ==========================================================================
  // APB side, pclk
  // ==========================================================================

  // reset and synchronizers
  logic preset_sync_n;
  logic ack_sync;
  logic port_running_sync;
  logic port_in_reset;

  dqm_reset_sync #(
    .STAGES (2)
  ) u_preset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (preset_sync_n)
  );

  // These two synchronizers are never reset, so that they go on tracking the
  // clk_port side through an APB reset.
  dqm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (port_ack),
    .q     (ack_sync)
  );

  dqm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_port_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (port_running_sync)
  );

  assign port_in_reset = ~port_running_sync;

  // address decode
  logic [9:0] word;
  logic       word_local;
  logic       word_port;

  assign word       = paddr[11:2];
  assign word_local = (word == WORD_ID) || (word == WORD_STATUS) || (word == WORD_SCRATCH);
  assign word_port  = (word[9:4] == 6'd0) && (word[3:2] != 2'd0);

  // pclk registers
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  always_comb begin
    case (word[1:0])
      2'd0:    local_rdata = ID_VALUE;
      2'd1:    local_rdata = {31'd0, port_in_reset};
      default: local_rdata = scratch;
    endcase
  end

  // transfer control
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_DRAIN,
    APB_WAIT
  } apb_state_t;

  // The state keeps its own two-bit code through synthesis, so that its flops
  // carry the names of the RTL instead of a one-hot recoding.
  (* fsm_encoding = "none" *)
  apb_state_t apb_state;
  apb_state_t apb_state_next;
  logic       start;
  logic       raise_request;
  logic       finish_local;
  logic       finish_port;
  logic       finish_error;

  assign start = psel && !pready && (apb_state == APB_IDLE);

  always_comb begin
    apb_state_next = apb_state;
    raise_request  = 1'b0;
    finish_local   = 1'b0;
    finish_port    = 1'b0;
    finish_error   = 1'b0;

    case (apb_state)
      APB_IDLE: begin
        if (start && !word_port) begin
          finish_local = word_local;
          finish_error = !word_local;
        end else if (start && port_in_reset) begin
          finish_error = 1'b1;
        end else if (start && ack_sync) begin
          apb_state_next = APB_DRAIN;
        end else if (start) begin
          raise_request  = 1'b1;
          apb_state_next = APB_WAIT;
        end
      end

      // acknowledge of an earlier handshake still high
      APB_DRAIN: begin
        if (port_in_reset) begin
          finish_error   = 1'b1;
          apb_state_next = APB_IDLE;
        end else if (!ack_sync) begin
          raise_request  = 1'b1;
          apb_state_next = APB_WAIT;
        end
      end

      // A port reset ends the access with an error even when the acknowledge
      // is seen in the same cycle, because the reset may have cut the access.
      APB_WAIT: begin
        if (port_in_reset) begin
          finish_error   = 1'b1;
          apb_state_next = APB_IDLE;
        end else if (ack_sync) begin
          finish_port    = 1'b1;
          apb_state_next = APB_IDLE;
        end
      end

      default: begin
        apb_state_next = APB_IDLE;
      end
    endcase
  end

  // state and APB outputs
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      apb_state <= apb_state_next;
      pready    <= finish_local || finish_port || finish_error;
      pslverr   <= finish_error;

      if (raise_request) begin
        request <= 1'b1;
      end else if (finish_port || finish_error) begin
        request <= 1'b0;
      end

      if (finish_local && !pwrite) begin
        prdata <= local_rdata;
      end else if (finish_port && !hold_write) begin
        prdata <= port_rdata;
      end else begin
        prdata <= '0;
      end
    end
  end

  // scratch register
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      scratch <= '0;
    end else if (finish_local && pwrite && (word == WORD_SCRATCH)) begin
      scratch <= pwdata;
    end
  end

  // Address and direction stay unchanged from the rise of the request until
  // the next one, so the clk_port side reads them as qualified data. They
  // take no reset to avoid a change under a handshake that an APB reset cut.
  always_ff @(posedge pclk) begin
    if (raise_request) begin
      hold_index <= word[3:0];
      hold_write <= pwrite;
    end
  end

  // ==========================================================================
  // Register side, clk_port
  // ==========================================================================

  // request synchronizer
  logic request_sync;

  dqm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // After a port reset a request that is already high is ignored until it has
  // been seen low, so a write cut by the reset is never performed late.
  logic armed;
  logic perform;

  assign perform = request_sync && armed && !port_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      port_ack <= 1'b0;
    end else if (!request_sync) begin
      armed    <= 1'b1;
      port_ack <= 1'b0;
    end else if (perform) begin
      port_ack <= 1'b1;
    end
  end

  // flit counter
  // The count is split in two halves to halve the carry chain. A flag that
  // the low half is all ones is kept beside it, so both halves step at the
  // same edge and a read never sees a half-carried count.
  logic [15:0] flits_low;
  logic [15:0] flits_high;
  logic        flits_low_full;
  logic [31:0] flits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flits_low      <= '0;
      flits_high     <= '0;
      flits_low_full <= 1'b0;
    end else if (flit_fire) begin
      flits_low      <= flits_low + 16'd1;
      flits_low_full <= (flits_low == 16'hFFFE);
      if (flits_low_full) begin
        flits_high <= flits_high + 16'd1;
      end
    end
  end

  assign flits = {flits_high, flits_low};

  // read data
  logic [31:0] port_read;
  logic [5:0]  error_bit;

  assign error_bit = {hold_index[2:0], 3'd0};

  always_comb begin
    case (hold_index)
      WORD_INIT:   port_read = {24'd0, lane_init};
      WORD_CREDIT: port_read = {8'd0, link_credit_dat, link_credit_rsp, link_credit_req};
      WORD_FREE:   port_read = {16'd0, free_lines, free_hdr};
      WORD_FLITS:  port_read = flits;
      default:     port_read = {8'd0, lane_err_kind[error_bit +: 8], lane_err_orphan[error_bit +: 8], lane_err_short[error_bit +: 8]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      port_rdata <= port_read;
    end
  end

  // error count clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_err_clear <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_err_clear[i] <= perform && hold_write && (hold_index == 4'(LANES + i));
      end
    end
  end

endmodule
