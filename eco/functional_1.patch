diff -ruN released/constraints/dqm_func.sdc src/constraints/dqm_func.sdc
--- released/constraints/dqm_func.sdc
+++ src/constraints/dqm_func.sdc
@@ -202,7 +202,7 @@
 # synchronized request is high, at least two clk_port edges after they
 # settled.
 set held_request  [get_cells {u_apb_regs.hold_index* u_apb_regs.hold_write*}]
-set port_side     [get_cells {u_apb_regs.port_rdata* u_apb_regs.lane_err_clear*}]
+set port_side     [get_cells {u_apb_regs.port_rdata* u_apb_regs.lane_err_clear* u_apb_regs.flits_*}]
 
 # held APB request into the clk_port registers
 set_max_delay 1111 -ignore_clock_latency -from $held_request -to $port_side
diff -ruN released/rtl/top/dqm_apb_regs.sv src/rtl/top/dqm_apb_regs.sv
--- released/rtl/top/dqm_apb_regs.sv
+++ src/rtl/top/dqm_apb_regs.sv
@@ -44,7 +44,7 @@
   localparam logic [3:0]  WORD_FREE     = 4'd6;
   localparam logic [3:0]  WORD_FLITS    = 4'd7;
 
-  localparam logic [31:0] ID_VALUE      = 32'h4451_4D01;
+  localparam logic [31:0] ID_VALUE      = 32'h4451_4D02;
 
   // handshake wires
   logic       request;
@@ -280,9 +280,14 @@
   logic [15:0] flits_high;
   logic        flits_low_full;
   logic [31:0] flits;
+  logic        flits_clear;
+
+  // A write of FLITS acts through the count's reset term, so that it adds
+  // no flop and wins over a flit transferred in the same cycle.
+  assign flits_clear = perform && hold_write && (hold_index == WORD_FLITS);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || flits_clear) begin
       flits_low      <= '0;
       flits_high     <= '0;
       flits_low_full <= 1'b0;
diff -ruN released/tb/dqm_link.sv src/tb/dqm_link.sv
--- released/tb/dqm_link.sv
+++ src/tb/dqm_link.sv
@@ -60,6 +60,7 @@
     int           lane;
 
     link_flits++;
+    model.flit_out(port_cycle);
     if (trace)
       $display("%0.3f flit fmt %h valid since cycle %0d, credits REQ %0d RSP %0d DATA %0d", $realtime, flit_fmt,
                present_cycle, link_given[CLS_REQ] - link_used[CLS_REQ], link_given[CLS_RSP] - link_used[CLS_RSP],
@@ -120,6 +121,8 @@
   // Ready for this cycle
   // --------------------------------------------------------------------------
   function automatic bit next_ready();
+    if (link_pause)
+      return 1'b0;
     case (ready_mode)
       READY_RANDOM: return int'($urandom_range(99)) < ready_pct;
       READY_STRETCH: begin
@@ -172,6 +175,7 @@
       held       = 0;
       data_left  = 0;
       link_flits = 0;
+      model.flits_reset();
       foreach (link_given[c]) begin
         link_given[c] = 0;
         link_used[c]  = 0;
diff -ruN released/tb/dqm_ref_model.sv src/tb/dqm_ref_model.sv
--- released/tb/dqm_ref_model.sv
+++ src/tb/dqm_ref_model.sv
@@ -44,6 +44,12 @@
     int   watch_id;
     int   watch_latency;
 
+    // FLITS: cycles of the flits since the last port reset, and the span
+    // of the access in which the last clear landed
+    int   flit_cycle [$];
+    int   clear_first;
+    int   clear_last;
+
     function new();
       lost           = 0;
       dropped        = 0;
@@ -53,6 +59,8 @@
       last_latency   = 0;
       watch_id       = 0;
       watch_latency  = -1;
+      clear_first    = -1;
+      clear_last     = -1;
       foreach (captured[c]) begin
         captured[c]    = 0;
         delivered[c]   = 0;
@@ -231,6 +239,57 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // FLITS
+    // ------------------------------------------------------------------------
+    // A flit is counted in the cycle in which the link layer takes it. A
+    // clear in cycle c keeps only the flits of later cycles, so the flit of
+    // cycle c itself is lost, and a read in cycle r returns the flits of the
+    // cycles before r.
+    function void flit_out(int cycle);
+      flit_cycle.push_back(cycle);
+    endfunction
+
+    function void flits_reset();
+      flit_cycle.delete();
+      clear_first = -1;
+      clear_last  = -1;
+    endfunction
+
+    function bit flit_in(int cycle);
+      foreach (flit_cycle[i])
+        if (flit_cycle[i] == cycle)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function int flits_read(int clear, int read);
+      int count;
+      count = 0;
+      foreach (flit_cycle[i])
+        if (flit_cycle[i] > clear && flit_cycle[i] < read)
+          count++;
+      return count;
+    endfunction
+
+    // The bench sees only the span of the access, so a clear is placed
+    // exactly when no flit falls after the first cycle of that span. A flit
+    // of the access's last cycle can be logged after the access returns,
+    // so the span is checked again at every read of the count.
+    function void flits_clear(int first, int last);
+      clear_first = first;
+      clear_last  = last;
+      while (flit_cycle.size() > 0 && flit_cycle[0] <= first)
+        void'(flit_cycle.pop_front());
+    endfunction
+
+    function int flits_now();
+      if (flits_read(clear_first, clear_last + 1) != 0)
+        bench_error($sformatf("%0d flits were taken inside the FLITS clear of cycles %0d to %0d, so the count is not known",
+                              flits_read(clear_first, clear_last + 1), clear_first, clear_last));
+      return flits_read(clear_last, 32'h7FFF_FFFF);
+    endfunction
+
+    // ------------------------------------------------------------------------
     // End of run
     // ------------------------------------------------------------------------
     function void final_check();
diff -ruN released/tb/dqm_tb.sv src/tb/dqm_tb.sv
--- released/tb/dqm_tb.sv
+++ src/tb/dqm_tb.sv
@@ -486,7 +486,7 @@
       free_value = {16'h0000, 8'(POOL_LINES - pool_lines), 8'(POOL_HDR - pool_hdr)};
       u_apb.expect_read(REG_FREE, free_value, "FREE");
       u_apb.expect_read(REG_LINK_CREDIT, link_credit_value(), "LINK_CREDIT");
-      u_apb.expect_read(REG_FLITS, link_flits, "FLITS");
+      u_apb.expect_read(REG_FLITS, model.flits_now(), "FLITS");
       u_apb.expect_read(REG_LANE_INIT, 32'h0, "LANE_INIT");
       u_apb.expect_read(REG_STATUS, 32'h0, "STATUS");
       for (int l = 0; l < LANES; l++)
@@ -1854,6 +1854,63 @@
       bench_error($sformatf("%s took %0d wait states, expected none", name, waits));
   endtask
 
+  // An access with its span in clk_port cycles, from the pclk edge that
+  // ends its setup phase to its end
+  task automatic timed_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                output logic [31:0] rdata, output int first, output int last);
+    bit error;
+    int waits;
+    bit abandoned;
+    fork
+      u_apb.transfer(write, addr, wdata, rdata, error, waits, abandoned);
+      begin
+        wait (psel === 1'b1);
+        @(posedge pclk);
+        first = port_cycle;
+      end
+    join
+    last = port_cycle;
+    if (abandoned || error)
+      bench_error($sformatf("%s of %h ends with pslverr %0d", write ? "write" : "read", addr, error));
+  endtask
+
+  task automatic clear_flits(logic [31:0] value);
+    logic [31:0] unused;
+    int          first;
+    int          last;
+    timed_transfer(1'b1, REG_FLITS, value, unused, first, last);
+    model.flits_clear(first, last);
+  endtask
+
+  // A clear and then a read of FLITS with a flit taken in every cycle. Both
+  // pass the same handshake, so the read lands as many cycles after the
+  // clear as its setup phase ends after the clear's. Every cycle of the
+  // clear's span then holds a flit, and every landing in it predicts the
+  // same read. A flit counted in the clear's own cycle would add one.
+  task automatic clear_flits_in_traffic();
+    logic [31:0] unused;
+    logic [31:0] data;
+    int          clear_first;
+    int          clear_last;
+    int          read_first;
+    int          read_last;
+    int          expected;
+
+    timed_transfer(1'b1, REG_FLITS, 32'h0000_0001, unused, clear_first, clear_last);
+    timed_transfer(1'b0, REG_FLITS, 32'h0, data, read_first, read_last);
+    expected = model.flits_read(clear_first, read_first);
+    for (int k = 0; k <= clear_last - clear_first; k++) begin
+      if (!model.flit_in(clear_first + k) || model.flits_read(clear_first + k, read_first + k) != expected) begin
+        bench_error($sformatf("no flit in cycle %0d of the FLITS clear, so the clear is not known to meet one", clear_first + k));
+        break;
+      end
+    end
+    if (data != expected)
+      bench_error($sformatf("FLITS reads %0d after a clear that met a flit, expected the %0d flits after the clear's cycle",
+                            data, expected));
+    $display("registers: FLITS read %0d, %0d cycles after a clear that met a flit", data, read_first - clear_first);
+  endtask
+
   task automatic test_registers();
     logic [43:0] idle_values [13];
     logic [11:0] unmapped [6];
@@ -1866,7 +1923,7 @@
     unmapped        = '{12'h00C, 12'h040, 12'h07C, 12'h100, 12'h800, 12'hFFC};
 
     // values once idle after reset
-    $readmemh("tests/cases/registers_idle.hex", idle_values);
+    $readmemh({CASES, "/registers_idle.hex"}, idle_values);
     foreach (idle_values[i]) begin
       if (idle_values[i][43:32] < REG_LANE_INIT)
         expect_fast_read(idle_values[i][43:32], idle_values[i][31:0], $sformatf("register %h", idle_values[i][43:32]));
@@ -1889,7 +1946,6 @@
     u_apb.write(REG_LANE_INIT, 32'hFFFF_FFFF, error);
     u_apb.write(REG_LINK_CREDIT, 32'hFFFF_FFFF, error);
     u_apb.write(REG_FREE, 32'hFFFF_FFFF, error);
-    u_apb.write(REG_FLITS, 32'hFFFF_FFFF, error);
     expect_fast_read(REG_ID, ID_VALUE, "ID after a write");
     expect_fast_read(REG_STATUS, 32'h0, "STATUS after a write");
     idle_audit(1'b1);
@@ -1917,6 +1973,30 @@
     u_apb.expect_read(REG_LANE_ERR + 12'h4, 32'h0, "LANE_ERR 1 after clear");
     u_apb.expect_read(REG_LANE_ERR + 12'h18, lane_err_value(6), "LANE_ERR 6 after lane 1 clear");
 
+    // FLITS clear, idle and in mid-traffic
+    clear_flits(32'h0);
+    u_apb.expect_read(REG_FLITS, 32'h0, "FLITS after an idle clear");
+    for (int l = 0; l < LANES; l++)
+      for (int k = 0; k < 80; k++)
+        send_dat(l, pick_line(l, 0));
+    cycles(300);
+    clear_flits_in_traffic();
+
+    // The link layer takes no flit during this clear, so the count read
+    // once idle is exactly the flits that it took after the clear. The
+    // pause lasts two cycles past the access, since a flit of its last
+    // cycle would follow a clear that landed earlier in it.
+    link_pause = 1'b1;
+    cycles(2);
+    clear_flits(32'hFFFF_FFFF);
+    cycles(2);
+    link_pause = 1'b0;
+    wait_drain(3000);
+    $display("registers: %0d flits taken after a clear in mid-traffic", model.flits_now());
+    if (model.flits_now() == 0)
+      bench_error("no flit was taken after the clear in mid-traffic");
+    idle_audit(1'b1);
+
     // clk_port registers answer pslverr while the clk_port logic is in reset
     step();
     assert_port_reset();
@@ -1927,6 +2007,7 @@
     expect_fast_read(REG_SCRATCH, 32'h1234_5678, "SCRATCH in port reset");
     u_apb.expect_error(1'b0, REG_LANE_INIT, "LANE_INIT in port reset");
     u_apb.expect_error(1'b0, REG_FLITS, "FLITS in port reset");
+    u_apb.expect_error(1'b1, REG_FLITS, "FLITS clear in port reset");
     u_apb.expect_error(1'b1, REG_LANE_ERR + 12'h18, "LANE_ERR write in port reset");
     step();
     release_port_reset();
diff -ruN released/tb/dqm_tb_pkg.sv src/tb/dqm_tb_pkg.sv
--- released/tb/dqm_tb_pkg.sv
+++ src/tb/dqm_tb_pkg.sv
@@ -53,7 +53,15 @@
   localparam logic [11:0] REG_FREE        = 12'h018;
   localparam logic [11:0] REG_FLITS       = 12'h01C;
   localparam logic [11:0] REG_LANE_ERR    = 12'h020;
-  localparam logic [31:0] ID_VALUE        = 32'h44514D01;
+  localparam logic [31:0] ID_VALUE        = 32'h44514D02;
+
+  // Test inputs are read from the project's root, or from the folder of a
+  // patched copy that the build names.
+`ifdef DQM_CASES
+  localparam string CASES = `DQM_CASES;
+`else
+  localparam string CASES = "tests/cases";
+`endif
 
   // --------------------------------------------------------------------------
   // Message as queued in a tile
@@ -135,6 +143,7 @@
   bit   link_noise  = 0;
   int   ready_mode  = READY_ALWAYS;
   int   ready_pct   = 100;
+  bit   link_pause  = 0;
   int   link_given  [3];
   int   link_used   [3];
   int   link_flits  = 0;
diff -ruN released/tests/cases/registers_idle.hex src/tests/cases/registers_idle.hex
--- released/tests/cases/registers_idle.hex
+++ src/tests/cases/registers_idle.hex
@@ -2,7 +2,7 @@
 // registers_idle.hex : register values once idle after reset
 // ============================================================================
 // address_value, from the register map of the interface specification
-000_44514D01
+000_44514D02
 004_00000000
 008_00000000
 010_00000000
