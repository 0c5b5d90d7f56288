// ============================================================================
// dqm_tb.sv : self-checking top-level testbench
// ============================================================================

module dqm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dqm_pkg::*;
  import dqm_tb_pkg::*;
  import dqm_ref_model_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic                   clk_port;
  logic                   port_rst_n;
  logic [LANES-1:0]       rx_fclk;
  logic [64*LANES-1:0]    rx_data;
  logic [16*LANES-1:0]    rx_ctl;
  logic [LANES-1:0]       tx_fclk;
  logic [16*LANES-1:0]    tx_credit;
  logic [LINE_BITS-1:0]   flit_data;
  logic [11:0]            flit_fmt;
  logic                   flit_valid;
  logic                   flit_ready;
  logic [1:0]             lnk_crd_req;
  logic [1:0]             lnk_crd_rsp;
  logic [1:0]             lnk_crd_dat;
  logic                   lnk_init;
  logic                   pclk;
  logic                   presetn;
  logic                   psel;
  logic                   penable;
  logic                   pwrite;
  logic [11:0]            paddr;
  logic [31:0]            pwdata;
  logic [31:0]            prdata;
  logic                   pready;
  logic                   pslverr;
  logic                   scan_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [LANES-1:0]       scan_in;
  logic [LANES-1:0]       scan_out;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name;
  real   period_ns;
  int    period_ps;
  bit    config_done = 0;
  int    watchdog_cycles = 20000;
  bit    rx_run      [LANES];
  int    rx_shift_ps [LANES];
  int    rx_phase_ps [LANES];
  bit    apb_busy;
  bit    rsp_feed_on;
  bit    starve_on;
  bit    traffic_on;

  logic [ADDR_BITS-1:0] hot_line [LANES][8];

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 40;
    trace = $test$plusargs("trace");
    period_ps = int'(period_ns * 1000.0);

    // each tile clock has its own phase, and a period a few ps off so
    // that the phase walks, except where the latency sweep sets it
    for (int l = 0; l < LANES; l++) begin
      rx_run[l]           = 1'b1;
      rx_stopped[l]       = 1'b0;
      rx_shift_ps[l]      = 0;
      rx_phase_ps[l]      = int'($urandom_range(period_ps - 1, 0));
      rx_period_ps[l]     = period_ps + int'($urandom_range(6, 0)) - 3;
      rx_restart_cycle[l] = 0;
      if (test_name == "latency")
        rx_period_ps[l] = period_ps;
      idle_pct[l]     = 0;
      rsp_pick_pct[l] = 50;
      hold_data[l]    = 1'b0;
      for (int h = 0; h < 8; h++)
        hot_line[l][h] = ADDR_BITS'(random64());
    end

    // bench state that a gate simulation would otherwise start at random
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < CRD_KINDS; k++)
        tile_avail[l][k] = 0;
      tile_epoch[l]      = 0;
      tile_busy[l]       = 1'b0;
      tile_dhdr_cycle[l] = 0;
      tile_dhdr_count[l] = 0;
      tile_init_end[l]   = 0;
      tile_rsp_cycle[l]  = 0;
      tile_rsp_count[l]  = 0;
      tile_credit_stages[l] = (test_name == "reset_sweep" && l % 2 == 1) ? 1 : 4;
      tile_share_wait[l] = 0;
      exp_err_short[l]   = 0;
      exp_err_orphan[l]  = 0;
      exp_err_kind[l]    = 0;
    end
    for (int c = 0; c < 3; c++) begin
      link_given[c] = 0;
      link_used[c]  = 0;
    end
    apb_busy    = 1'b0;
    rsp_feed_on = 1'b0;
    starve_on   = 1'b0;
    traffic_on  = 1'b0;
    config_done = 1'b1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // drive_clk rises a quarter period after clk_port. Every clk_port input
  // is driven there and every output is read there, clear of both edges.
  logic drive_clk;

  initial begin : port_clock
    int high;
    int low;
    clk_port  = 1'b0;
    drive_clk = 1'b0;
    wait (config_done);
    high = period_ps / 2;
    low  = period_ps - high;
    #(low / 1000.0);
    forever begin
      clk_port = 1'b1;
      port_cycle++;
      #((high / 2) / 1000.0);
      drive_clk = 1'b1;
      #((high - high / 2) / 1000.0);
      clk_port = 1'b0;
      #((low / 2) / 1000.0);
      drive_clk = 1'b0;
      #((low - low / 2) / 1000.0);
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    wait (config_done);
    #($urandom_range(9999, 0) / 1000.0);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  initial begin
    scan_clk  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic fclk;

    assign rx_fclk[i] = fclk;

    initial begin
      int high;
      int low;
      fclk = 1'b0;
      wait (config_done);
      #(rx_phase_ps[i] / 1000.0);
      forever begin
        if (!rx_run[i])
          wait (rx_run[i]);
        high = rx_period_ps[i] / 2;
        low  = rx_period_ps[i] - high + rx_shift_ps[i];
        rx_shift_ps[i] = 0;
        fclk = 1'b1;
        #(high / 1000.0);
        fclk = 1'b0;
        #(low / 1000.0);
      end
    end

    dqm_tile #(
      .LANE (i)
    ) u_tile (
      .rx_fclk   (rx_fclk[i]),
      .rx_data   (rx_data[64*i +: 64]),
      .rx_ctl    (rx_ctl[16*i +: 16]),
      .tx_fclk   (tx_fclk[i]),
      .tx_credit (tx_credit[16*i +: 16])
    );
  end

  // ==========================================================================
  // Design, link layer and APB master
  // ==========================================================================
  dqm dut (
    .clk_port    (clk_port),
    .port_rst_n  (port_rst_n),
    .rx_fclk     (rx_fclk),
    .rx_data     (rx_data),
    .rx_ctl      (rx_ctl),
    .tx_fclk     (tx_fclk),
    .tx_credit   (tx_credit),
    .flit_data   (flit_data),
    .flit_fmt    (flit_fmt),
    .flit_valid  (flit_valid),
    .flit_ready  (flit_ready),
    .lnk_crd_req (lnk_crd_req),
    .lnk_crd_rsp (lnk_crd_rsp),
    .lnk_crd_dat (lnk_crd_dat),
    .lnk_init    (lnk_init),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dqm_link u_link (
    .drive_clk   (drive_clk),
    .flit_data   (flit_data),
    .flit_fmt    (flit_fmt),
    .flit_valid  (flit_valid),
    .flit_ready  (flit_ready),
    .lnk_crd_req (lnk_crd_req),
    .lnk_crd_rsp (lnk_crd_rsp),
    .lnk_crd_dat (lnk_crd_dat),
    .lnk_init    (lnk_init)
  );

  dqm_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  always @(posedge clk_port) begin
    if (port_rst_n)
      port_low_cycles = 0;
    else
      port_low_cycles++;
  end

  always @(posedge drive_clk) begin
    if (bench_armed) begin
      if (port_low_cycles >= 6 && (lnk_init !== 1'b1 || flit_valid !== 1'b0))
        bench_error("lnk_init must be 1 and flit_valid 0 while port_rst_n is low");
      if (port_rst_n && lnk_init && port_cycle > port_release_cycle + INIT_TAIL_CYCLES + 8)
        bench_error("lnk_init is 1 with no port reset");
    end
    if (port_cycle >= watchdog_cycles) begin
      bench_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, port_cycle));
      finish_run();
    end
  end

  // tx_fclk is clk_port inverted, and tx_credit holds across its rising
  // edge. Both are read a quarter period either side of that edge.
  logic [16*LANES-1:0] credit_early;

  always @(posedge drive_clk) begin
    credit_early = tx_credit;
    if (bench_armed && tx_fclk !== '0)
      bench_error($sformatf("tx_fclk is %b while clk_port is high", tx_fclk));
  end

  always @(negedge drive_clk) begin
    if (bench_armed) begin
      if (tx_fclk !== '1)
        bench_error($sformatf("tx_fclk is %b while clk_port is low", tx_fclk));
      if (tx_credit !== credit_early)
        bench_error("tx_credit changed away from the tx_fclk falling edge");
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // A step ends just after the drive point, so that the link model and the
  // tiles have acted on the cycle before the test changes a knob.
  task automatic step();
    @(posedge drive_clk);
    #0.001;
  endtask

  task automatic cycles(int count);
    repeat (count)
      step();
  endtask

  task automatic assert_port_reset();
    port_rst_n        = 1'b0;
    port_reset_active = 1'b1;
  endtask

  task automatic release_port_reset();
    port_rst_n         = 1'b1;
    port_reset_active  = 1'b0;
    port_release_cycle = port_cycle;
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++)
      if (tile_busy[l] || queued_beats(l) > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // every running lane has ended its initialize code and lnk_init is 0
  task automatic wait_port_ready(int limit);
    int  start;
    bit  ready;
    start = port_cycle;
    forever begin
      ready = !lnk_init && port_rst_n;
      for (int l = 0; l < LANES; l++)
        if (!rx_stopped[l] && tile_init_end[l] <= port_release_cycle)
          ready = 1'b0;
      if (ready)
        break;
      if (port_cycle - start > limit) begin
        bench_error($sformatf("lanes still send the initialize code %0d cycles after port_rst_n rose", limit));
        break;
      end
      step();
    end
  endtask

  task automatic wait_drain(int limit);
    int start;
    start = port_cycle;
    while (!(model.pending_total() == 0 && lanes_idle())) begin
      if (port_cycle - start > limit) begin
        bench_error($sformatf("traffic did not drain within %0d cycles, %0d messages pending",
                              limit, model.pending_total()));
        break;
      end
      step();
    end
  endtask

  // The link layer stops returning credits of a class, and filler
  // messages use up what the block still holds, so that its counter is 0.
  task automatic starve_link(int cls);
    int held;
    link_allow[cls] = 0;
    wait_drain(2000);
    held = link_given[cls] - link_used[cls];
    for (int k = 0; k < held; k++) begin
      if (cls == CLS_REQ)
        send_req(k % LANES, pick_line(k % LANES, 0));
      else if (cls == CLS_RSP)
        send_rsp(k % LANES);
      else
        send_dat(k % LANES, pick_line(k % LANES, 0));
    end
    wait_drain(2000);
    if (link_given[cls] != link_used[cls])
      bench_error($sformatf("the block still holds %0d link credits of class %0d", link_given[cls] - link_used[cls], cls));
  endtask

  task automatic clear_queues();
    for (int l = 0; l < LANES; l++) begin
      main_queue[l].delete();
      rsp_queue[l].delete();
    end
  endtask

  task automatic finish_run();
    model.report();
    $display("link: %0d flits, %0d DATA messages split across flits", link_flits, link_spills);
    $display("apb: %0d accesses, at most %0d wait states", u_apb.accesses, u_apb.worst_wait);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  function automatic logic [ADDR_BITS-1:0] pick_line(int lane, int hot_pct);
    if (int'($urandom_range(99)) < hot_pct)
      return hot_line[lane][$urandom_range(7)];
    return ADDR_BITS'(random64());
  endfunction

  function automatic void fill_mixed(int lane, int count, int req_pct, int rsp_pct, int hot_pct);
    int draw;
    for (int k = 0; k < count; k++) begin
      draw = int'($urandom_range(99));
      if (draw < req_pct)
        send_req(lane, pick_line(lane, hot_pct));
      else if (draw < req_pct + rsp_pct)
        send_rsp(lane);
      else
        send_dat(lane, pick_line(lane, hot_pct));
    end
  endfunction

  // ==========================================================================
  // Register audit
  // ==========================================================================
  function automatic logic [7:0] saturate(int count);
    return (count > 255) ? 8'd255 : 8'(count);
  endfunction

  function automatic logic [31:0] lane_err_value(int lane);
    return {8'h00, saturate(exp_err_kind[lane]), saturate(exp_err_orphan[lane]), saturate(exp_err_short[lane])};
  endfunction

  function automatic logic [31:0] link_credit_value();
    return {8'h00, 8'(link_given[CLS_DAT] - link_used[CLS_DAT]), 8'(link_given[CLS_RSP] - link_used[CLS_RSP]),
            8'(link_given[CLS_REQ] - link_used[CLS_REQ])};
  endfunction

  // With the block empty, each tile holds its full beat credits, at least
  // its reserved share of each class and at most the cap. The caps beyond
  // the reserved shares add up to more than the shared pool, so the pool
  // must be empty once the grants have settled.
  task automatic idle_audit(bit with_registers);
    int          pool_hdr;
    int          pool_lines;
    int          held;
    logic [31:0] free_value;

    cycles(60);
    pool_hdr   = 0;
    pool_lines = 0;
    for (int l = 0; l < LANES; l++) begin
      if (trace)
        $display("idle: lane %0d holds REQ %0d RSP %0d DATA %0d message credits", l,
                 tile_avail[l][CRD_REQ_MSG], tile_avail[l][CRD_RSP_MSG], tile_avail[l][CRD_DAT_MSG]);
      if (tile_avail[l][CRD_REQ_BEAT] != REQ_FIFO_DEPTH || tile_avail[l][CRD_RSP_BEAT] != RSP_FIFO_DEPTH)
        bench_error($sformatf("lane %0d tile holds %0d request and %0d response beat credits when idle", l,
                              tile_avail[l][CRD_REQ_BEAT], tile_avail[l][CRD_RSP_BEAT]));
      for (int k = CRD_REQ_MSG; k <= CRD_DAT_MSG; k++) begin
        held = tile_avail[l][k];
        if (held < RESERVED_HDR || held > CRD_FULL[k])
          bench_error($sformatf("lane %0d tile holds %0d message credits of kind %0d when idle", l, held, k));
        if (held > RESERVED_HDR)
          pool_hdr += held - RESERVED_HDR;
        if (k == CRD_DAT_MSG && held > RESERVED_LINES)
          pool_lines += held - RESERVED_LINES;
      end
    end
    if (pool_hdr != POOL_HDR)
      bench_error($sformatf("tiles hold %0d pool credits when idle, expected the whole pool of %0d", pool_hdr, POOL_HDR));

    if (with_registers) begin
      free_value = {16'h0000, 8'(POOL_LINES - pool_lines), 8'(POOL_HDR - pool_hdr)};
      u_apb.expect_read(REG_FREE, free_value, "FREE");
      u_apb.expect_read(REG_LINK_CREDIT, link_credit_value(), "LINK_CREDIT");
      u_apb.expect_read(REG_FLITS, link_flits, "FLITS");
      u_apb.expect_read(REG_LANE_INIT, 32'h0, "LANE_INIT");
      u_apb.expect_read(REG_STATUS, 32'h0, "STATUS");
      for (int l = 0; l < LANES; l++)
        u_apb.expect_read(REG_LANE_ERR + 12'(4 * l), lane_err_value(l), $sformatf("LANE_ERR %0d", l));
    end
  endtask

  // Pool credits reach a lane's REQ and DATA classes in turn, so with no
  // traffic since reset their pool shares differ by at most one unless a
  // class is at its cap.
  task automatic check_pool_split();
    int req_pool;
    int dat_pool;
    for (int l = 0; l < LANES; l++) begin
      req_pool = tile_avail[l][CRD_REQ_MSG] - RESERVED_HDR;
      dat_pool = tile_avail[l][CRD_DAT_MSG] - RESERVED_HDR;
      if ((tile_avail[l][CRD_REQ_MSG] < CAP_REQ && dat_pool > req_pool + 1) ||
          (tile_avail[l][CRD_DAT_MSG] < CAP_DAT && req_pool > dat_pool + 1))
        bench_error($sformatf("lane %0d pool credits are not split between classes: REQ %0d DATA %0d", l,
                              req_pool, dat_pool));
    end
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================
  initial begin : main
    port_rst_n = 1'b0;
    presetn    = 1'b0;
    port_reset_active = 1'b1;
    wait (config_done);

    case (test_name)
      "registers":    link_full = '{5, 17, 255};
      "backpressure": link_full = '{6, 4, 6};
      "reset_sweep":  link_full = '{3, 3, 3};
      default: ;
    endcase

    // power-up reset, both at their minimum lengths in reset_sweep and
    // longer elsewhere
    if (test_name == "reset_sweep") begin
      fork
        begin
          cycles(8);
          bench_armed = 1'b1;
          cycles(PORT_RESET_MIN - 8);
          release_port_reset();
        end
        begin
          repeat (APB_RESET_MIN)
            @(posedge pclk);
          #1.0;
          presetn = 1'b1;
        end
      join
    end else begin
      cycles(8);
      bench_armed = 1'b1;
      cycles(16);
      release_port_reset();
      repeat (6)
        @(posedge pclk);
      #1.0;
      presetn = 1'b1;
    end
    wait_port_ready(200);
    cycles(100);
    if (test_name == "smoke" || test_name == "registers")
      check_pool_split();

    case (test_name)
      "smoke":        test_smoke();
      "workload":     test_workload();
      "latency":      test_latency();
      "ordering":     test_ordering();
      "responses":    test_responses();
      "backpressure": test_backpressure();
      "port_reset":   test_port_reset();
      "apb_reset":    test_apb_reset();
      "reset_sweep":  test_reset_sweep();
      "errors":       test_errors();
      "registers":    test_registers();
      default:        bench_error($sformatf("no test named %s", test_name));
    endcase

    model.final_check();
    finish_run();
  end

  // ==========================================================================
  // smoke
  // ==========================================================================
  task automatic test_smoke();
    watchdog_cycles = 12000;
    ready_mode      = READY_RANDOM;
    ready_pct       = 85;
    link_random     = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      idle_pct[l] = 10;
      send_req(l, hot_line[l][0]);
      send_rsp(l);
      send_dat(l, hot_line[l][0]);
      fill_mixed(l, 100, 30, 20, 40);
    end
    wait_drain(8000);
    for (int c = 0; c < 3; c++)
      if (model.delivered[c] < LANES)
        bench_error($sformatf("only %0d messages of class %0d left", model.delivered[c], c));
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================
  task automatic test_workload();
    int    warmup;
    int    window;
    real   percent;
    watchdog_cycles    = 10000;
    warmup             = 300;
    window             = 2000;
    model.rsp_bound_on = 1'b1;

    // DATA back to back, one message in sixteen a REQ or an RSP
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 300; k++) begin
        if (k % 16 != 15)
          send_dat(l, ADDR_BITS'(random64()));
        else if ((k / 16 + l) % 2 == 0)
          send_req(l, ADDR_BITS'(random64()));
        else
          send_rsp(l);
      end
    end

    cycles(warmup);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    window_on = 1'b1;
    cycles(window);
    window_on = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    for (int l = 0; l < LANES; l++)
      if (main_queue[l].size() == 0)
        bench_error($sformatf("lane %0d ran out of traffic inside the measurement window", l));

    percent = 100.0 * window_full / window_cycles;
    $display("workload: %0d of %0d cycles transferred a full flit", window_full, window_cycles);
    $display("FIGURE full_flit_pct %0.2f", percent);

    clear_queues();
    wait_drain(2000);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // latency
  // ==========================================================================
  // One message at a time, each class on each lane, with every tile clock
  // stepped a sixteenth of a period between sweeps.
  task automatic wait_for_credit(int lane, int kind);
    int start;
    start = port_cycle;
    while (tile_avail[lane][kind] == 0 || tile_avail[lane][CRD_REQ_BEAT] != REQ_FIFO_DEPTH ||
           tile_avail[lane][CRD_RSP_BEAT] != RSP_FIFO_DEPTH) begin
      if (port_cycle - start > 200) begin
        bench_error($sformatf("lane %0d tile gets no credit of kind %0d", lane, kind));
        break;
      end
      step();
    end
  endtask

  task automatic test_latency();
    int steps;
    int worst;
    int step_worst [3];
    int latency;

    watchdog_cycles    = 12000;
    steps              = 16;
    worst              = 0;
    model.rsp_bound_on = 1'b1;

    for (int s = 0; s < steps; s++) begin
      for (int l = 0; l < LANES; l++)
        rx_shift_ps[l] = period_ps / steps;
      cycles(4);
      step_worst = '{0, 0, 0};
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) begin
          wait_for_credit(l, (c == CLS_REQ) ? CRD_REQ_MSG : (c == CLS_RSP) ? CRD_RSP_MSG : CRD_DAT_MSG);
          cycles(2);
          if (c == CLS_REQ)
            send_req(l, ADDR_BITS'(random64()));
          else if (c == CLS_RSP)
            send_rsp(l);
          else
            send_dat(l, ADDR_BITS'(random64()));
          cycles(2);
          wait_drain(100);
          latency = model.last_latency;
          if (latency > step_worst[c])
            step_worst[c] = latency;
          if (latency > worst)
            worst = latency;
        end
      end
      $display("latency: phase step %0d, worst REQ %0d RSP %0d DATA %0d cycles", s,
               step_worst[CLS_REQ], step_worst[CLS_RSP], step_worst[CLS_DAT]);
    end
    if (model.delivered_total() != steps * LANES * 3)
      bench_error($sformatf("latency sweep measured %0d messages, expected %0d", model.delivered_total(), steps * LANES * 3));
    $display("FIGURE uncontended_latency_cycles %0d", worst);
  endtask

  // ==========================================================================
  // ordering
  // ==========================================================================
  // Each DATA message waits for exactly one REQ, and the last REQ waits for
  // the DATA message in the twenty-first tracker entry. The lane gathers the
  // 22 credits from the shared pool while the other lanes send DATA messages
  // that leave. Nothing of the lane leaves before the REQ link credits
  // return, so tags follow arrival order, and the DATA messages follow the
  // order of their REQs, so each reaches the head of its queue while its
  // REQ is still held. Ahead of each message two short DATA messages on a
  // line of their own end each other, so drops are seen at tags 0 to 21.
  localparam int WAIT_PATTERN = 21;
  localparam int WAIT_LINE [WAIT_PATTERN] = '{0, 1, 2, 3, 4, 0, 1, 2, 4, 5, 6, 7, 8, 9, 5, 6, 7, 8, 3, 0, 9};
  localparam bit WAIT_DATA [WAIT_PATTERN] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};

  localparam int PAIR_BLOCK = 6;

  function automatic void send_class(int lane, int cls, logic [ADDR_BITS-1:0] line);
    if (cls == CLS_REQ)
      send_req(lane, line);
    else
      send_dat(lane, line);
  endfunction

  task automatic order_single_waits(int lane, output logic [ADDR_BITS-1:0] short_line);
    logic [ADDR_BITS-1:0] lines [10];
    int                   start;
    int                   held;

    foreach (lines[k])
      lines[k] = ADDR_BITS'(random64());
    short_line = ADDR_BITS'(random64());
    for (int k = 0; k < WAIT_PATTERN; k++) begin
      send_short(lane, short_line, k % 8);
      send_short(lane, short_line, (k + 3) % 8);
      if (WAIT_DATA[k])
        send_dat(lane, lines[WAIT_LINE[k]]);
      else
        send_req(lane, lines[WAIT_LINE[k]]);
    end

    start = port_cycle;
    while (main_queue[lane].size() > 0 && port_cycle - start < 2500)
      step();

    // a gap, so that the last REQ is looked up as soon as it is popped
    cycles(20);
    send_req(lane, lines[9]);
    cycles(30);
    held = model.pending_lane_class(lane, CLS_REQ) + model.pending_lane_class(lane, CLS_DAT);
    $display("ordering: lane %0d holds %0d messages that each wait for one other", lane, held);
  endtask

  // REQ A waits for a link credit and DHDR B on its line stops after three
  // data beats. A leaves and releases B while B is assembling, then REQ C on
  // the same line ends B short and DATA D, which takes B's tag, arrives
  // behind C. D must wait for C, although B's release came first. Filler
  // REQs between A and B move B's tag.
  //
  // An idle lane may hold no more than its reserved REQ share, and the
  // credit that A frees may go to another lane, so A, the fillers and C
  // must all fit in the REQ credits that the tile already holds.
  task automatic order_release_then_drop(int lane);
    logic [ADDR_BITS-1:0] line;
    int                   fillers;
    int                   start;

    fillers = lane % 6;
    if (fillers > tile_avail[lane][CRD_REQ_MSG] - 2)
      fillers = tile_avail[lane][CRD_REQ_MSG] - 2;

    line = ADDR_BITS'(random64());
    send_req(lane, line);
    for (int k = 0; k < fillers; k++)
      send_req(lane, pick_line(lane, 0));
    send_short(lane, line, 3);
    start = port_cycle;
    while (main_queue[lane].size() > 0 && port_cycle - start < 500)
      step();
    if (main_queue[lane].size() > 0)
      bench_error($sformatf("lane %0d tile could not send a release followed by a drop", lane));
    cycles(40);

    link_allow[CLS_REQ] = 1;
    cycles(40);
    if (model.pending_lane_class(lane, CLS_REQ) != fillers)
      bench_error($sformatf("lane %0d REQ did not leave on the one REQ link credit", lane));
    send_req(lane, line);
    send_dat(lane, line);
    cycles(80);
  endtask

  // Tag reuse after a release, one lane at a time. With one class starved
  // the lane sends a blocker of that class on each of twelve lines, then a
  // waiter of the other class on each line in the same order. Nothing of
  // the lane leaves meanwhile and the tracker gives out its lowest free
  // tag, so the waiters hold tags 12 to 23. The blockers then leave one at
  // a time, so each waiter stands at the head of its queue with its own
  // blocker held, and is granted as soon as that blocker leaves. The next
  // round gives the same tags to waiters of the other class, which must
  // not leave on a release left over from the round before.
  //
  // The lane needs all 20 of its pool credits above the reserved shares.
  // Pool credits alternate between REQ and DATA, so the other lanes hold
  // only about half of theirs in the starved class and their fillers free
  // enough entries for the lane. Two lanes at a time could fall one short.
  localparam int REUSE_LINES    = CAP_REQ;
  localparam int REUSE_GAP      = 16;
  localparam int REUSE_MIN_WAIT = 4;

  int reuse_wait [REUSE_LINES];
  int reuse_least;

  task automatic order_tag_reuse(int lane, int waiter);
    logic [ADDR_BITS-1:0] lines [REUSE_LINES];
    int                   blocker;
    int                   start;
    int                   held;
    int                   waiters_left;

    blocker = (waiter == CLS_REQ) ? CLS_DAT : CLS_REQ;
    starve_link(blocker);

    // blockers then waiters on the lane, fillers of the waiters' class elsewhere
    for (int l = 0; l < LANES; l++) begin
      idle_pct[l] = 0;
      if (l != lane) begin
        for (int k = 0; k < 400; k++)
          send_class(l, waiter, pick_line(l, 0));
      end
    end
    foreach (lines[k]) begin
      lines[k] = ADDR_BITS'(random64());
      send_class(lane, blocker, lines[k]);
    end
    foreach (lines[k])
      send_class(lane, waiter, lines[k]);

    start = port_cycle;
    while (main_queue[lane].size() > 0 && port_cycle - start < 2500)
      step();
    cycles(30);
    clear_queues();
    held = model.pending_lane_class(lane, CLS_REQ) + model.pending_lane_class(lane, CLS_DAT);
    if (held != 2 * REUSE_LINES)
      bench_error($sformatf("lane %0d holds %0d REQ and DATA messages for tag reuse, not %0d", lane, held, 2 * REUSE_LINES));

    // blockers one at a time, timing each waiter at the head of its queue
    foreach (reuse_wait[k])
      reuse_wait[k] = 0;
    start = port_cycle;
    while (model.pending_lane_class(lane, blocker) > 0 && port_cycle - start < 1000) begin
      repeat (REUSE_GAP) begin
        step();
        waiters_left = model.pending_lane_class(lane, waiter);
        if (waiters_left > 0 && model.pending_lane_class(lane, blocker) >= waiters_left)
          reuse_wait[REUSE_LINES - waiters_left]++;
      end
      link_allow[blocker] = 1;
    end
    link_allow[blocker] = -1;
    wait_drain(2000);

    foreach (reuse_wait[k]) begin
      if (reuse_wait[k] < reuse_least)
        reuse_least = reuse_wait[k];
      if (reuse_wait[k] < REUSE_MIN_WAIT)
        bench_error($sformatf("lane %0d waiter %0d of class %0d stood %0d cycles at its queue head with its blocker held",
                              lane, k, waiter, reuse_wait[k]));
    end
  endtask

  task automatic test_ordering();
    logic [ADDR_BITS-1:0] line;
    int                   starved;
    int                   deepest;
    int                   most_held;
    int                   held;
    int                   lane;
    int                   count;
    int                   first;
    int                   start;
    logic [ADDR_BITS-1:0] short_lines [2];
    logic [ADDR_BITS-1:0] pair_lines [PAIR_BLOCK];
    int                   waiter;

    watchdog_cycles = 45000;
    most_held       = 0;

    // read, write and read on one line, with no DATA link credits, so that
    // later reads wait behind the write and tags are reused
    for (int round = 0; round < 3; round++) begin
      starve_link(CLS_DAT);
      for (int l = 0; l < LANES; l++) begin
        idle_pct[l] = 5;
        for (int k = 0; k < 6; k++) begin
          line = hot_line[l][k % 2];
          send_req(l, line);
          send_dat(l, line);
          send_req(l, line);
          send_req(l, pick_line(l, 0));
        end
      end
      cycles(300);
      link_allow[CLS_DAT] = -1;
      wait_drain(3000);
    end

    // Alternate REQ and DATA on one line up to both caps, with the class of
    // the first message starved, so that every message waits on the one
    // before it and each release passes down the whole chain. A few other
    // REQs first move the tags that the chain takes.
    for (int round = 0; round < 4; round++) begin
      starved = (round % 2 == 0) ? CLS_DAT : CLS_REQ;
      starve_link(starved);
      for (int l = 0; l < LANES; l++) begin
        line = hot_line[l][round];
        for (int k = 0; k < (l + round) % 4; k++)
          send_req(l, pick_line(l, 0));
        for (int k = 0; k < CAP_REQ; k++) begin
          if (starved == CLS_DAT) begin
            send_req(l, line);
            send_dat(l, line);
          end else begin
            send_dat(l, line);
            send_req(l, line);
          end
        end
      end
      cycles(200);
      link_allow[starved] = -1;
      wait_drain(3000);
    end

    // As many messages on one line as the lane holds credits for: a REQ,
    // half the DATA credits, a second REQ and the other half, with one
    // class starved and its credits then returned one at a time. Every DATA
    // waits on the REQ before it and the second REQ on the DATA before it.
    for (int round = 0; round < 4; round++) begin
      starved = (round % 2 == 0) ? CLS_REQ : CLS_DAT;
      starve_link(starved);
      for (int l = 0; l < LANES; l++) begin
        line = hot_line[l][4 + round];
        for (int k = 0; k < (l + round) % 3; k++)
          send_req(l, pick_line(l, 0));
        held = tile_avail[l][CRD_DAT_MSG];
        if (starved == CLS_DAT)
          send_dat(l, line);
        send_req(l, line);
        for (int k = 0; k < held / 2; k++)
          send_dat(l, line);
        send_req(l, line);
        for (int k = held / 2; k < held - (starved == CLS_DAT ? 1 : 0); k++)
          send_dat(l, line);
      end
      cycles(250);
      for (int l = 0; l < LANES; l++) begin
        deepest = model.pending_lane_class(l, CLS_REQ) + model.pending_lane_class(l, CLS_DAT);
        if (deepest > most_held)
          most_held = deepest;
      end
      for (int k = 0; k < 2 * LANES; k++) begin
        link_allow[starved] = 1;
        cycles(12);
      end
      link_allow[starved] = -1;
      wait_drain(3000);
    end

    // A deep chain on two lanes at a time. Such a lane gathers more credits
    // from the shared pool only while the other lanes send REQs that leave
    // and so hand their entries back, and every entry it gets stays with
    // its waiting messages.
    for (int pair = 0; pair < LANES / 2; pair++) begin
      starve_link(CLS_DAT);
      for (int l = 0; l < LANES; l++) begin
        if (l % (LANES / 2) == pair) begin
          line = hot_line[l][pair];
          for (int k = 0; k < CAP_REQ; k++) begin
            send_req(l, line);
            send_dat(l, line);
          end
        end else begin
          for (int k = 0; k < 150; k++)
            send_req(l, pick_line(l, 0));
        end
      end
      start = port_cycle;
      while (port_cycle - start < 1000 &&
             (main_queue[pair].size() > 0 || main_queue[pair + LANES / 2].size() > 0))
        step();
      cycles(20);
      for (int l = pair; l < LANES; l += LANES / 2) begin
        deepest = model.pending_lane_class(l, CLS_REQ) + model.pending_lane_class(l, CLS_DAT);
        $display("ordering: lane %0d holds %0d REQ and DATA messages on one line", l, deepest);
        if (deepest > most_held)
          most_held = deepest;
      end
      clear_queues();
      link_allow[CLS_DAT] = -1;
      wait_drain(3000);
    end
    $display("ordering: at most %0d REQ and DATA messages of one lane were in the block at once", most_held);

    // single waits, two lanes at a time, with no REQ link credits, twice on
    // each lane so that every tag that waited once waits again
    for (int round = 0; round < LANES; round++) begin
      int pair;
      pair = round % (LANES / 2);
      starve_link(CLS_REQ);
      for (int l = 0; l < LANES; l++) begin
        idle_pct[l] = 0;
        if (l % (LANES / 2) != pair)
          for (int k = 0; k < 120; k++)
            send_dat(l, pick_line(l, 0));
      end
      fork
        order_single_waits(pair, short_lines[0]);
        order_single_waits(pair + LANES / 2, short_lines[1]);
      join
      clear_queues();

      // REQ link credits one at a time at first, so that each DATA message
      // reaches the head of its queue with its REQ still held, then all at
      // once, so that the last two REQs of a lane leave back to back
      for (int k = 0; k < 12; k++) begin
        link_allow[CLS_REQ] = 1;
        cycles(12);
      end
      link_allow[CLS_REQ] = -1;
      wait_drain(3000);

      // no dropped message is left behind for a REQ on its line to wait for
      send_req(pair, short_lines[0]);
      send_req(pair + LANES / 2, short_lines[1]);
      wait_drain(200);
    end

    // release of a DATA message that is then dropped short, one lane at a
    // time so that the single REQ link credit goes to its REQ A
    for (int l = 0; l < LANES; l++) begin
      starve_link(CLS_REQ);
      order_release_then_drop(l);
      link_allow[CLS_REQ] = -1;
      wait_drain(1000);
    end

    // REQ R on line A waits for a link credit, DATA D on line A arrives
    // behind it, and R is granted at each offset around D's last beat
    for (int l = 0; l < LANES; l++)
      idle_pct[l] = 0;
    starve_link(CLS_REQ);
    cycles(40);
    for (int offset = -4; offset <= 10; offset++) begin
      lane = (offset + 4) % LANES;
      line = ADDR_BITS'(random64());
      wait_for_credit(lane, CRD_REQ_MSG);
      wait_for_credit(lane, CRD_DAT_MSG);
      send_req(lane, line);
      cycles(24);
      count = tile_dhdr_count[lane];
      send_dat(lane, line);
      start = port_cycle;
      while (tile_dhdr_count[lane] == count && port_cycle - start < 100)
        step();
      first = tile_dhdr_cycle[lane];
      while (port_cycle < first + 8 + offset)
        step();
      link_allow[CLS_REQ] = 1;
      wait_drain(300);
    end
    link_allow[CLS_REQ] = -1;

    // Single waits between each tag of a low block and each tag of the
    // block above it, on every lane at once. The blockers' class is starved
    // and the waiters' class may leave, so a waiter released early leaves
    // ahead of its blocker. Waiter tags come back round after round, so a
    // release that reaches the top twice shows as well.
    start = port_cycle;
    for (int size = 1; size <= PAIR_BLOCK; size++) begin
      for (int shift = 0; shift < size; shift++) begin
        starved = ((size + shift) % 2 == 0) ? CLS_REQ : CLS_DAT;
        waiter  = (starved == CLS_REQ) ? CLS_DAT : CLS_REQ;
        starve_link(starved);
        for (int l = 0; l < LANES; l++) begin
          idle_pct[l] = 0;
          foreach (pair_lines[k])
            pair_lines[k] = ADDR_BITS'(random64());
          for (int k = 0; k < size; k++)
            send_class(l, starved, pair_lines[k]);
          for (int k = 0; k < size; k++)
            send_class(l, waiter, pair_lines[(k + shift + l) % size]);
        end
        cycles(150);
        link_allow[starved] = -1;
        wait_drain(2000);
      end
    end
    $display("ordering: single waits between tag blocks took %0d cycles", port_cycle - start);

    // tags 12 to 23 of every lane released, then given to new waiters
    start       = port_cycle;
    reuse_least = watchdog_cycles;
    for (int l = 0; l < LANES; l++) begin
      order_tag_reuse(l, CLS_DAT);
      order_tag_reuse(l, CLS_REQ);
    end
    $display("ordering: tag reuse took %0d cycles, every waiter at least %0d cycles at its queue head with its blocker held",
             port_cycle - start, reuse_least);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // responses
  // ==========================================================================
  task automatic feed_responses(int spacing, int first_lane, int last_lane);
    int lane;
    lane = first_lane;
    while (rsp_feed_on) begin
      send_rsp(lane);
      lane = (lane == last_lane) ? first_lane : lane + 1;
      cycles(spacing);
    end
  endtask

  task automatic test_responses();
    logic [ADDR_BITS-1:0] line;
    int                   id;

    watchdog_cycles    = 12000;
    model.rsp_bound_on = 1'b1;

    // every lane saturating requests, with a response now and then
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < 150; k++)
        send_req(l, ADDR_BITS'(random64()));
    rsp_feed_on = 1'b1;
    fork
      feed_responses(23, 0, LANES - 1);
    join_none
    cycles(300);

    // no REQ link credits while responses go on
    link_allow[CLS_REQ] = 0;
    cycles(300);
    link_allow[CLS_REQ] = -1;
    cycles(200);
    rsp_feed_on = 1'b0;
    wait_drain(3000);
    if (model.rsp_checked < 20)
      bench_error($sformatf("only %0d responses were measured against the bound", model.rsp_checked));

    // lane 0 stops in the middle of a DATA message with no DATA link
    // credits while lanes 1 to 7 send responses, then sends a response
    starve_link(CLS_DAT);
    line = ADDR_BITS'(random64());
    hold_data[0] = 1'b1;
    send_dat(0, line);
    main_queue[0][main_queue[0].size() - 1].hold_after = 3;
    rsp_feed_on = 1'b1;
    fork
      feed_responses(3, 1, LANES - 1);
    join_none
    cycles(60);
    id             = next_msg_id;
    model.watch_id = id;
    send_rsp(0);
    cycles(60);
    if (model.watch_latency < 0)
      bench_error("lane 0 response stuck behind its unfinished DATA message");
    else if (model.watch_latency > RSP_BOUND)
      bench_error($sformatf("lane 0 response took %0d cycles beside an unfinished DATA message, bound %0d",
                            model.watch_latency, RSP_BOUND));
    $display("responses: lane 0 response beside an unfinished DATA message took %0d cycles", model.watch_latency);
    rsp_feed_on = 1'b0;
    hold_data[0] = 1'b0;
    link_allow[CLS_DAT] = -1;
    wait_drain(2000);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================
  task automatic starve_class(int cls);
    while (starve_on) begin
      link_allow[cls] = 0;
      cycles(int'($urandom_range(200, 20)));
      link_allow[cls] = -1;
      cycles(int'($urandom_range(150, 20)));
    end
    link_allow[cls] = -1;
  endtask

  task automatic test_backpressure();
    int requests;
    int writes;
    int lines_used;

    watchdog_cycles = 16000;
    ready_mode      = READY_STRETCH;
    link_random     = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      idle_pct[l] = 10;
      fill_mixed(l, 90, 30, 20, 40);
    end
    starve_on = 1'b1;
    fork
      starve_class(CLS_REQ);
      starve_class(CLS_RSP);
      starve_class(CLS_DAT);
    join_none
    while (!lanes_idle() && port_cycle < 12000)
      step();
    starve_on  = 1'b0;
    ready_mode = READY_ALWAYS;
    cycles(210);
    wait_drain(2000);
    idle_audit(1'b1);

    // Every class starved while every tile spends every credit it holds,
    // one more message of each class waiting behind, so that every header
    // entry of the store holds a message.
    link_random = 1'b0;
    for (int c = 0; c < 3; c++)
      starve_link(c);

    // the fillers' credits come back to some tile, so let them settle
    cycles(60);
    for (int l = 0; l < LANES; l++) begin
      idle_pct[l] = 0;
      requests    = tile_avail[l][CRD_REQ_MSG];
      writes      = tile_avail[l][CRD_DAT_MSG];
      while (requests > 0 || writes > 0) begin
        if (requests > 0)
          send_req(l, pick_line(l, 0));
        if (writes > 0)
          send_dat(l, pick_line(l, 0));
        requests--;
        writes--;
      end
      for (int k = 0; k < tile_avail[l][CRD_RSP_MSG]; k++)
        send_rsp(l);
      send_req(l, pick_line(l, 0));
      send_dat(l, pick_line(l, 0));
      send_rsp(l);
    end
    cycles(400);
    lines_used = 0;
    for (int l = 0; l < LANES; l++)
      if (model.pending_lane_class(l, CLS_DAT) > RESERVED_LINES)
        lines_used += model.pending_lane_class(l, CLS_DAT) - RESERVED_LINES;
    $display("backpressure: %0d messages held in the block with no link credits", model.pending_total());
    if (model.pending_total() != HDR_ENTRIES)
      bench_error($sformatf("%0d messages in the block with every credit spent, expected %0d",
                            model.pending_total(), HDR_ENTRIES));
    u_apb.expect_read(REG_FREE, {16'h0, 8'(POOL_LINES - lines_used), 8'h00}, "FREE with the store full");
    for (int c = 0; c < 3; c++)
      link_allow[c] = -1;
    wait_drain(3000);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // port_reset
  // ==========================================================================
  task automatic apb_in_flight(int round);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    apb_busy = 1'b1;
    if (round % 4 == 0)
      u_apb.transfer(1'b1, REG_LANE_ERR + 12'(4 * (round % LANES)), 32'h0, data, error, waits, abandoned);
    else
      u_apb.transfer(1'b0, REG_LINK_CREDIT, 32'h0, data, error, waits, abandoned);
    if (abandoned)
      bench_error("APB access abandoned across a port reset");
    apb_busy = 1'b0;
  endtask

  task automatic test_port_reset();
    int          lane;
    int          count;
    int          start;
    int          stop;
    int          epoch;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;

    watchdog_cycles = 16000;
    ready_mode      = READY_RANDOM;
    ready_pct       = 90;
    link_noise      = 1'b1;
    apb_busy        = 1'b0;
    u_apb.expect_write(REG_SCRATCH, 32'h5CA1AB1E, "SCRATCH");

    for (int round = 0; round < 12; round++) begin
      for (int l = 0; l < LANES; l++) begin
        idle_pct[l] = 5;
        if (queued_beats(l) < 10)
          fill_mixed(l, 12, 30, 20, 40);
      end
      cycles(40 + int'($urandom_range(80)));

      // line the reset up with a DATA header on one lane
      lane  = round % LANES;
      count = tile_dhdr_count[lane];
      start = port_cycle;
      while (tile_dhdr_count[lane] == count && port_cycle - start < 200)
        step();
      cycles(round % 9);

      // and, every other time, with a step of an APB handshake
      if (round % 2 == 0) begin
        fork
          apb_in_flight(round);
        join_none
        cycles((round / 2) * 7);
      end

      // reset at its minimum length, with one tile clock stopped across it
      stop  = (round % 4 == 3) ? (round + 1) % LANES : -1;
      epoch = (stop >= 0) ? tile_epoch[stop] : 0;
      assert_port_reset();
      for (int c = 0; c < PORT_RESET_MIN; c++) begin
        step();
        if (stop >= 0 && !rx_stopped[stop] && tile_epoch[stop] != epoch) begin
          rx_run[stop]     = 1'b0;
          rx_stopped[stop] = 1'b1;
        end
      end
      if (stop >= 0 && !rx_stopped[stop])
        bench_error($sformatf("lane %0d tile saw no initialize code during the port reset", stop));
      release_port_reset();

      // an access at once, which may still find the clk_port logic in reset
      if (round % 2 == 1) begin
        u_apb.transfer(1'b0, REG_LANE_INIT, 32'h0, data, error, waits, abandoned);
        if (!error && data[31:8] != 24'h0)
          bench_error($sformatf("LANE_INIT reads %h just after a port reset", data));
      end

      // the stopped lane goes on sending the initialize code
      if (stop >= 0) begin
        start = port_cycle;
        while ((lnk_init || apb_busy) && port_cycle - start < 200)
          step();
        cycles(40);
        u_apb.expect_read(REG_LANE_INIT, 32'(1) << stop, "LANE_INIT with one tile clock stopped");
        cycles(int'($urandom_range(40, 10)));
        rx_restart_cycle[stop] = port_cycle;
        rx_stopped[stop]       = 1'b0;
        rx_run[stop]           = 1'b1;
      end

      wait_port_ready(300);
      while (apb_busy)
        step();
      u_apb.expect_read(REG_LANE_INIT, 32'h0, "LANE_INIT after a port reset");
    end

    clear_queues();
    wait_drain(3000);
    idle_audit(1'b1);
    u_apb.expect_read(REG_SCRATCH, 32'h5CA1AB1E, "SCRATCH after port resets");
    $display("port_reset: %0d messages lost to resets, lnk_init fell %0d cycles after the last release",
             model.lost, link_init_fall_cycle - port_release_cycle);
    for (int l = 0; l < LANES; l++)
      $display("port_reset: lane %0d reached its reserved share at most %0d cycles after the initialize code",
               l, tile_share_wait[l]);
  endtask

  // ==========================================================================
  // apb_reset
  // ==========================================================================
  task automatic keep_traffic();
    while (traffic_on) begin
      for (int l = 0; l < LANES; l++)
        if (queued_beats(l) < 6)
          fill_mixed(l, 8, 30, 20, 40);
      cycles(50);
    end
  endtask

  task automatic apb_cut(int round);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    apb_busy = 1'b1;
    case (round % 4)
      0:       u_apb.transfer(1'b0, REG_LANE_ERR, 32'h0, data, error, waits, abandoned);
      1:       u_apb.transfer(1'b1, REG_SCRATCH, 32'hDEAD_BEEF, data, error, waits, abandoned);
      2:       u_apb.transfer(1'b0, REG_ID, 32'h0, data, error, waits, abandoned);
      default: u_apb.transfer(1'b1, REG_LANE_ERR + 12'h4, 32'h0, data, error, waits, abandoned);
    endcase
    if (!abandoned && !error && round % 4 == 2 && data != ID_VALUE)
      bench_error($sformatf("ID reads %h across an APB reset", data));
    apb_busy = 1'b0;
  endtask

  // presetn asserted just after a pclk edge and held for its minimum
  task automatic apb_reset_pulse();
    presetn = 1'b0;
    repeat (APB_RESET_MIN)
      @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    int          delivered_before;
    logic [31:0] value;

    watchdog_cycles = 12000;
    for (int l = 0; l < LANES; l++)
      idle_pct[l] = 10;
    traffic_on = 1'b1;
    apb_busy   = 1'b0;
    fork
      keep_traffic();
    join_none
    cycles(100);

    // presetn alone, at each pclk cycle of a transfer
    for (int round = 0; round < 12; round++) begin
      delivered_before = model.delivered_total();
      fork
        apb_cut(round);
      join_none
      repeat (1 + round % 6)
        @(posedge pclk);
      #1.0;
      apb_reset_pulse();
      while (apb_busy)
        step();

      // first access once the release has passed the synchronizer
      @(posedge pclk);
      if (round % 2 == 0) begin
        u_apb.expect_read(REG_SCRATCH, 32'h0, "SCRATCH at once after presetn");
      end else begin
        u_apb.expect_read(REG_LANE_ERR, 32'h0, "LANE_ERR 0 at once after presetn");
      end
      value = $urandom();
      u_apb.expect_write(REG_SCRATCH, value, "SCRATCH");
      u_apb.expect_read(REG_SCRATCH, value, "SCRATCH");
      u_apb.expect_read(REG_ID, ID_VALUE, "ID");
      if (model.delivered_total() == delivered_before)
        bench_error("no message left while presetn was asserted");
    end

    // both resets together
    @(posedge pclk);
    #1.0;
    assert_port_reset();
    apb_reset_pulse();
    release_port_reset();
    @(posedge pclk);
    u_apb.expect_read(REG_SCRATCH, 32'h0, "SCRATCH at once after both resets");
    wait_port_ready(300);
    u_apb.expect_read(REG_STATUS, 32'h0, "STATUS after both resets");
    cycles(200);

    traffic_on = 1'b0;
    cycles(60);
    clear_queues();
    wait_drain(3000);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // reset_sweep
  // ==========================================================================
  // The clk_port reset takes effect 4 edges after port_rst_n falls, after
  // its synchronizer and distribution stages.
  localparam int RESET_LANDING     = 4;
  localparam int FIFO_OFFSETS      = 20;
  localparam int FIFO_EARLIEST     = -6;
  localparam int HANDSHAKE_OFFSETS = 45;
  localparam int BOTH_ROUNDS       = 8;
  localparam int BOTH_SKEW [BOTH_ROUNDS] = '{-32, -20, -8, -1, 0, 3, 8, 14};

  bit cut_abandoned;
  bit cut_error;

  task automatic port_pulse();
    assert_port_reset();
    cycles(PORT_RESET_MIN);
    release_port_reset();
  endtask

  // presetn asserted at any phase of pclk and held for its minimum
  task automatic apb_pulse();
    presetn = 1'b0;
    repeat (APB_RESET_MIN)
      @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  function automatic void clear_error_counts();
    for (int l = 0; l < LANES; l++) begin
      exp_err_short[l]  = 0;
      exp_err_orphan[l] = 0;
      exp_err_kind[l]   = 0;
    end
  endfunction

  task automatic feed_lanes(int quiet);
    for (int l = 0; l < LANES; l++)
      if (l != quiet && queued_beats(l) < 10)
        fill_mixed(l, 12, 30, 20, 40);
  endtask

  // an APB transfer that a reset may cut
  task automatic apb_cut_transfer(bit write, logic [11:0] addr);
    logic [31:0] data;
    int          waits;
    apb_busy = 1'b1;
    u_apb.transfer(write, addr, 32'h0, data, cut_error, waits, cut_abandoned);
    apb_busy = 1'b0;
  endtask

  task automatic test_reset_sweep();
    int          lane;
    int          offset;
    bit          use_rsp;
    int          count;
    int          start;
    int          reset_cycle;
    int          capture_cycle;
    int          landing_min [2];
    int          landing_max [2];
    int          after_release;
    int          error_lane;
    int          delivered_before;
    int          lost_before;
    int          skew;
    logic [31:0] data;
    logic [31:0] expected;
    bit          error;
    int          waits;
    bit          abandoned;

    watchdog_cycles = 30000;
    apb_busy        = 1'b0;
    landing_min     = '{1000, 1000};
    landing_max     = '{-1000, -1000};
    after_release   = 0;
    for (int l = 0; l < LANES; l++)
      idle_pct[l] = 5;

    // port_rst_n in each cycle of a beat's transfer into clk_port. A quiet
    // lane sends one DATA message or one response at a known cycle while the
    // other lanes carry traffic, and the reset is asserted from 6 cycles
    // before that send to 13 cycles after it.
    for (int round = 0; round < 2 * FIFO_OFFSETS; round++) begin
      lane    = round % LANES;
      offset  = round / 2 + FIFO_EARLIEST;
      use_rsp = round % 2 == 1;
      feed_lanes(lane);
      idle_pct[lane] = 0;
      start = port_cycle;
      while ((queued_beats(lane) > 0 || tile_busy[lane]) && port_cycle - start < 1000)
        step();
      wait_for_credit(lane, use_rsp ? CRD_RSP_MSG : CRD_DAT_MSG);
      count = use_rsp ? tile_rsp_count[lane] : tile_dhdr_count[lane];

      fork
        begin
          if (offset > 0)
            cycles(offset);
          reset_cycle = port_cycle;
          port_pulse();
        end
        begin
          if (offset < 0)
            cycles(-offset);
          if (use_rsp)
            send_rsp(lane);
          else
            send_dat(lane, pick_line(lane, 0));
        end
      join

      // where the reset landed against the capture of the header
      capture_cycle = use_rsp ? tile_rsp_cycle[lane] : tile_dhdr_cycle[lane];
      if ((use_rsp ? tile_rsp_count[lane] : tile_dhdr_count[lane]) == count || capture_cycle > port_release_cycle) begin
        after_release++;
      end else begin
        if (reset_cycle + RESET_LANDING - capture_cycle < landing_min[use_rsp])
          landing_min[use_rsp] = reset_cycle + RESET_LANDING - capture_cycle;
        if (reset_cycle + RESET_LANDING - capture_cycle > landing_max[use_rsp])
          landing_max[use_rsp] = reset_cycle + RESET_LANDING - capture_cycle;
      end

      // a clk_port register at once after the release
      if (round % 3 == 0) begin
        u_apb.transfer(1'b0, REG_LANE_INIT, 32'h0, data, error, waits, abandoned);
        if (abandoned || (!error && data[31:8] != 24'h0))
          bench_error($sformatf("LANE_INIT reads %h just after a port reset", data));
      end

      wait_port_ready(300);
      idle_pct[lane] = 5;
      clear_error_counts();
      for (int l = 0; l < LANES; l++)
        rx_shift_ps[l] = (period_ps * 5) / 16;
    end
    $display("reset_sweep: port_rst_n landed %0d to %0d cycles after a DHDR capture, %0d to %0d after a response capture",
             landing_min[0], landing_max[0], landing_min[1], landing_max[1]);
    $display("reset_sweep: %0d of %0d lined-up headers were sent after the release", after_release, 2 * FIFO_OFFSETS);
    if (landing_min[0] > 0 || landing_min[1] > 0 || landing_max[0] < 12 || landing_max[1] < 12)
      bench_error("the port resets did not cover every cycle of a FIFO transfer");

    // port_rst_n in each clk_port cycle of an APB access to a clk_port
    // register, from its setup phase on
    for (int round = 0; round < HANDSHAKE_OFFSETS; round++) begin
      feed_lanes(-1);
      cycles(20 + int'($urandom_range(20)));
      fork
        apb_in_flight(round);
      join_none
      wait (psel === 1'b1);
      step();
      cycles(round);
      port_pulse();
      start = port_cycle;
      while (apb_busy && port_cycle - start < 200)
        step();
      if (apb_busy)
        bench_error("APB access to a clk_port register hangs across a port reset");
      wait_port_ready(300);
      clear_error_counts();
    end

    // presetn in each clk_port cycle of an APB access that clears the error
    // counts of a quiet lane, or held in reset with an access of its own
    error_lane = 3;
    for (int round = 0; round < HANDSHAKE_OFFSETS; round++) begin
      feed_lanes(error_lane);
      if (round % 2 == 1 || round % 8 == 0) begin
        send_raw(error_lane, KIND_DATA);
        send_raw(error_lane, 3'(5 + round % 3));
      end
      u_apb.expect_write(REG_SCRATCH, $urandom() | 32'h1, "SCRATCH");
      cycles(40);
      delivered_before = model.delivered_total();
      lost_before      = model.lost;

      if (round % 2 == 0) begin
        fork
          apb_cut_transfer(1'b1, REG_LANE_ERR + 12'(4 * error_lane));
        join_none
        wait (psel === 1'b1);
        step();
        cycles(round);
        apb_pulse();
      end else begin
        cycles(int'($urandom_range(8)));
        fork
          apb_pulse();
          u_apb.access_in_reset(1'b1, (round % 4 == 1) ? REG_LANE_ERR + 12'(4 * error_lane) : REG_SCRATCH,
                                32'hFFFF_FFFF);
        join
      end
      if (apb_busy)
        bench_error("APB access still running at the presetn release");

      // first access allowed after the release, to a clk_port register
      @(posedge pclk);
      u_apb.transfer(1'b0, REG_LANE_ERR + 12'(4 * error_lane), 32'h0, data, error, waits, abandoned);
      expected = lane_err_value(error_lane);
      if (abandoned || error)
        bench_error("LANE_ERR read in the first cycle after presetn fails");
      else if (round % 2 == 1 && data != expected)
        bench_error($sformatf("LANE_ERR %0d reads %h after an access held in reset, expected %h", error_lane,
                              data, expected));
      else if (round % 2 == 0 && !cut_abandoned && !cut_error && data != 32'h0)
        bench_error($sformatf("LANE_ERR %0d reads %h after a clear that ended before presetn", error_lane, data));
      else if (round % 2 == 0 && data != 32'h0 && data != expected)
        bench_error($sformatf("LANE_ERR %0d reads %h after a clear cut by presetn, expected %h or 0", error_lane,
                              data, expected));
      if (data == 32'h0) begin
        exp_err_orphan[error_lane] = 0;
        exp_err_kind[error_lane]   = 0;
      end
      if (expected == 32'h0 && round % 2 == 1)
        bench_error("no error counts for the access held in reset to clear");

      u_apb.expect_read(REG_SCRATCH, 32'h0, "SCRATCH after presetn");
      if (model.lost != lost_before)
        bench_error($sformatf("%0d messages lost to an APB reset", model.lost - lost_before));
      if (model.delivered_total() == delivered_before)
        bench_error("no message left across an APB reset");
    end

    // both resets at their minimum lengths, presetn starting at several
    // offsets from port_rst_n, with an APB access in flight every other time
    for (int round = 0; round < BOTH_ROUNDS; round++) begin
      feed_lanes(-1);
      cycles(30 + int'($urandom_range(30)));
      u_apb.expect_write(REG_SCRATCH, 32'h600D_0000 | 32'(round), "SCRATCH");
      if (round % 2 == 0) begin
        fork
          apb_cut_transfer(1'b0, REG_LINK_CREDIT);
        join_none
        wait (psel === 1'b1);
        step();
      end
      skew = BOTH_SKEW[round];
      fork
        begin
          if (skew < 0)
            cycles(-skew);
          port_pulse();
        end
        begin
          if (skew > 0)
            cycles(skew);
          apb_pulse();
          if (apb_busy)
            bench_error("APB access still running at the presetn release");
          @(posedge pclk);
          u_apb.transfer(1'b0, REG_SCRATCH, 32'h0, data, error, waits, abandoned);
          if (abandoned || error || data != 32'h0)
            bench_error($sformatf("SCRATCH reads %h (pslverr %0d) in the first cycle after both resets", data, error));
        end
      join
      wait_port_ready(300);
      clear_error_counts();
      u_apb.expect_read(REG_STATUS, 32'h0, "STATUS after both resets");
      u_apb.expect_read(REG_LANE_INIT, 32'h0, "LANE_INIT after both resets");
    end

    clear_queues();
    wait_drain(3000);
    idle_audit(1'b1);
    $display("reset_sweep: %0d messages lost to port resets", model.lost);
  endtask

  // ==========================================================================
  // errors
  // ==========================================================================
  task automatic test_errors();
    int bad;
    int saturating;
    int start;

    watchdog_cycles    = 16000;
    model.rsp_bound_on = 1'b1;
    bad                = 2;
    saturating         = 5;
    for (int l = 0; l < LANES; l++) begin
      idle_pct[l] = 5;
      if (l != bad && l < saturating)
        fill_mixed(l, 60, 30, 20, 40);
    end

    // short messages, each ended by the next header, then orphan beats and
    // unknown kinds between whole messages
    for (int k = 0; k < 40; k++) begin
      send_short(bad, pick_line(bad, 50), k % 8);
      if (k % 2 == 0)
        send_req(bad, pick_line(bad, 50));
      else
        send_dat(bad, pick_line(bad, 50));
      if (k % 3 == 0) begin
        send_raw(bad, KIND_DATA);
        send_raw(bad, 3'(5 + k % 3));
      end
      if (k % 5 == 0)
        send_rsp(bad);
    end

    // enough of each error to saturate the counts, on three more lanes
    for (int k = 0; k < 300; k++)
      send_raw(saturating, KIND_DATA);
    fill_mixed(saturating, 10, 30, 20, 40);
    for (int k = 0; k < 270; k++)
      send_raw(saturating + 1, 3'(5 + k % 3));
    fill_mixed(saturating + 1, 10, 30, 20, 40);
    for (int k = 0; k < 260; k++)
      send_short(saturating + 2, pick_line(saturating + 2, 50), 0);
    fill_mixed(saturating + 2, 10, 100, 0, 0);

    wait_drain(6000);

    // the lane that took the errors must still carry full traffic
    idle_pct[bad] = 0;
    for (int k = 0; k < 40; k++)
      send_dat(bad, pick_line(bad, 0));
    for (int k = 0; k < 10; k++)
      send_req(bad, pick_line(bad, 0));
    start = port_cycle;
    wait_drain(1000);
    $display("errors: lane %0d sent 40 DATA and 10 REQ messages in %0d cycles after its errors", bad, port_cycle - start);

    idle_audit(1'b1);

    // a write clears the counts of its own lane only
    u_apb.expect_write(REG_LANE_ERR + 12'(4 * bad), 32'h0, "LANE_ERR clear");
    exp_err_short[bad]  = 0;
    exp_err_orphan[bad] = 0;
    exp_err_kind[bad]   = 0;
    u_apb.expect_read(REG_LANE_ERR + 12'(4 * bad), 32'h0, "LANE_ERR after clear");
    for (int l = saturating; l < LANES; l++)
      u_apb.expect_read(REG_LANE_ERR + 12'(4 * l), lane_err_value(l), $sformatf("LANE_ERR %0d saturated", l));

    // a few errors of each kind on every lane, a different count on each
    for (int l = 0; l < LANES; l++) begin
      u_apb.expect_write(REG_LANE_ERR + 12'(4 * l), 32'hFFFF_FFFF, "LANE_ERR clear");
      exp_err_short[l]  = 0;
      exp_err_orphan[l] = 0;
      exp_err_kind[l]   = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k <= l; k++) begin
        send_raw(l, KIND_DATA);
        send_req(l, pick_line(l, 0));
      end
      send_dat_unknown(l, pick_line(l, 0), l % 8);
      for (int k = 0; k < LANES - l; k++)
        send_raw(l, 3'(5 + (k + l) % 3));
      for (int k = 0; k < 1 + l % 3; k++)
        send_short(l, pick_line(l, 0), (k + l) % 8);
      send_dat(l, pick_line(l, 0));
    end
    wait_drain(2000);
    idle_audit(1'b1);
  endtask

  // ==========================================================================
  // registers
  // ==========================================================================
  task automatic expect_fast_read(logic [11:0] addr, logic [31:0] value, string name);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          abandoned;
    u_apb.transfer(1'b0, addr, 32'h0, data, error, waits, abandoned);
    if (abandoned || error || data !== value)
      bench_error($sformatf("%s reads %h (pslverr %0d), expected %h", name, data, error, value));
    if (waits != 0)
      bench_error($sformatf("%s took %0d wait states, expected none", name, waits));
  endtask

  task automatic test_registers();
    logic [43:0] idle_values [13];
    logic [11:0] unmapped [6];
    int          epochs [LANES];
    logic [31:0] data;
    bit          error;
    int          start;

    watchdog_cycles = 16000;
    unmapped        = '{12'h00C, 12'h040, 12'h07C, 12'h100, 12'h800, 12'hFFC};

    // values once idle after reset
    $readmemh("tests/cases/registers_idle.hex", idle_values);
    foreach (idle_values[i]) begin
      if (idle_values[i][43:32] < REG_LANE_INIT)
        expect_fast_read(idle_values[i][43:32], idle_values[i][31:0], $sformatf("register %h", idle_values[i][43:32]));
      else
        u_apb.expect_read(idle_values[i][43:32], idle_values[i][31:0], $sformatf("register %h", idle_values[i][43:32]));
    end
    expect_fast_read(REG_ID | 12'h3, ID_VALUE, "ID with paddr[1:0] set");
    u_apb.expect_read(REG_LINK_CREDIT, 32'h00FF_1105, "LINK_CREDIT");
    idle_audit(1'b1);

    // SCRATCH
    u_apb.expect_write(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    expect_fast_read(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    u_apb.expect_write(REG_SCRATCH | 12'h3, 32'h1234_5678, "SCRATCH with paddr[1:0] set");
    expect_fast_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH");

    // read-only registers ignore writes
    u_apb.write(REG_ID, 32'hFFFF_FFFF, error);
    u_apb.write(REG_STATUS, 32'hFFFF_FFFF, error);
    u_apb.write(REG_LANE_INIT, 32'hFFFF_FFFF, error);
    u_apb.write(REG_LINK_CREDIT, 32'hFFFF_FFFF, error);
    u_apb.write(REG_FREE, 32'hFFFF_FFFF, error);
    u_apb.write(REG_FLITS, 32'hFFFF_FFFF, error);
    expect_fast_read(REG_ID, ID_VALUE, "ID after a write");
    expect_fast_read(REG_STATUS, 32'h0, "STATUS after a write");
    idle_audit(1'b1);

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_apb.expect_error(1'b0, unmapped[i], "unmapped read");
      u_apb.expect_error(1'b1, unmapped[i], "unmapped write");
    end
    expect_fast_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH after unmapped writes");

    // counts after traffic, and a clear of one lane
    for (int l = 0; l < LANES; l++)
      fill_mixed(l, 12, 30, 20, 40);
    repeat (3)
      send_raw(1, KIND_DATA);
    send_req(1, pick_line(1, 0));
    send_raw(6, 3'd7);
    send_raw(6, 3'd5);
    send_req(6, pick_line(6, 0));
    wait_drain(2000);
    idle_audit(1'b1);
    u_apb.expect_write(REG_LANE_ERR + 12'h4, 32'h1, "LANE_ERR 1 clear");
    exp_err_orphan[1] = 0;
    u_apb.expect_read(REG_LANE_ERR + 12'h4, 32'h0, "LANE_ERR 1 after clear");
    u_apb.expect_read(REG_LANE_ERR + 12'h18, lane_err_value(6), "LANE_ERR 6 after lane 1 clear");

    // clk_port registers answer pslverr while the clk_port logic is in reset
    step();
    assert_port_reset();
    repeat (6)
      @(posedge pclk);
    expect_fast_read(REG_STATUS, 32'h1, "STATUS in port reset");
    expect_fast_read(REG_ID, ID_VALUE, "ID in port reset");
    expect_fast_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH in port reset");
    u_apb.expect_error(1'b0, REG_LANE_INIT, "LANE_INIT in port reset");
    u_apb.expect_error(1'b0, REG_FLITS, "FLITS in port reset");
    u_apb.expect_error(1'b1, REG_LANE_ERR + 12'h18, "LANE_ERR write in port reset");
    step();
    release_port_reset();

    // STATUS follows the release within its synchronizer
    start = port_cycle;
    forever begin
      u_apb.read(REG_STATUS, data, error);
      if (data == 32'h0 || port_cycle - start > 300)
        break;
    end
    if (data != 32'h0)
      bench_error("STATUS stays 1 after the port reset");
    wait_port_ready(300);
    exp_err_kind[6] = 0;
    u_apb.expect_read(REG_FLITS, 32'h0, "FLITS after port reset");
    idle_audit(1'b1);

    // With every tile clock stopped across a port reset, every lane keeps
    // sending the initialize code, so LANE_INIT shows its reset value.
    step();
    for (int l = 0; l < LANES; l++)
      epochs[l] = tile_epoch[l];
    assert_port_reset();
    start = port_cycle;
    while (port_cycle - start < PORT_RESET_MIN) begin
      step();
      for (int l = 0; l < LANES; l++) begin
        if (!rx_stopped[l] && tile_epoch[l] != epochs[l]) begin
          rx_run[l]     = 1'b0;
          rx_stopped[l] = 1'b1;
        end
      end
    end
    for (int l = 0; l < LANES; l++)
      if (!rx_stopped[l])
        bench_error($sformatf("lane %0d tile saw no initialize code during the port reset", l));
    release_port_reset();
    cycles(40);
    u_apb.expect_read(REG_LANE_INIT, 32'h0000_00FF, "LANE_INIT with every tile clock stopped");
    expect_fast_read(REG_STATUS, 32'h0, "STATUS with every tile clock stopped");
    for (int l = 0; l < LANES; l++) begin
      rx_restart_cycle[l] = port_cycle;
      rx_stopped[l]       = 1'b0;
      rx_run[l]           = 1'b1;
      cycles(3);
    end
    wait_port_ready(300);
    u_apb.expect_read(REG_LANE_INIT, 32'h0, "LANE_INIT after the tile clocks restart");
    for (int l = 0; l < LANES; l++)
      fill_mixed(l, 6, 30, 20, 40);
    wait_drain(2000);
    idle_audit(1'b1);

    // In test mode every clock comes from scan_clk, so tx_fclk follows
    // scan_clk and no longer clk_port. The models stand aside meanwhile,
    // and both resets then bring the block back.
    bench_armed = 1'b0;
    test_mode   = 1'b1;
    cycles(2);
    for (int k = 0; k < 8; k++) begin
      scan_clk = ~scan_clk;
      for (int c = 0; c < 4; c++) begin
        #1.25;
        if (tx_fclk !== {LANES{~scan_clk}})
          bench_error($sformatf("tx_fclk is %b in test mode with scan_clk at %b", tx_fclk, scan_clk));
      end
    end
    test_mode = 1'b0;
    step();
    assert_port_reset();
    presetn = 1'b0;
    cycles(8);
    bench_armed = 1'b1;
    cycles(PORT_RESET_MIN);
    release_port_reset();
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    wait_port_ready(300);
    for (int l = 0; l < LANES; l++) begin
      exp_err_short[l]  = 0;
      exp_err_orphan[l] = 0;
      exp_err_kind[l]   = 0;
    end
    cycles(20);
    idle_audit(1'b1);
    expect_fast_read(REG_SCRATCH, 32'h0, "SCRATCH after test mode and both resets");
  endtask

endmodule
