--- a/tb/hog_tb.sv
+++ b/tb/hog_tb.sv
@@ -128,4 +128,5 @@
   string  test_name = "";
   string  case_root = "tests/cases";
+  string  eco_case_root = "build/eco/cases";
   int     seed = 1;
   real    clk_period = 8.333;
@@ -217,7 +218,7 @@
   endfunction
 
-  function automatic void load_case(int slot, string name);
+  function automatic void load_case(int slot, string name, string root = "");
     string folder;
-    folder = {case_root, "/", name};
+    folder = {(root == "") ? case_root : root, "/", name};
     case_name[slot] = name;
     case_beats[slot] = 0;
@@ -679,8 +680,10 @@
 
   // ENGINE CONTROL
+  logic [1:0] template_off = 2'b00;  // CTRL.TEMPLATE_OFF written with ENABLE
+
   task automatic enable_engine();
     quiet_expected = 0;
     input_closed = 0;
-    write_expect(ADDR_CTRL, 1, "CTRL");
+    write_expect(ADDR_CTRL, {29'd0, template_off, 1'b1}, "CTRL");
   endtask
 
@@ -693,5 +696,5 @@
     logic [31:0] status;
     longint start;
-    write_expect(ADDR_CTRL, 0, "CTRL");
+    write_expect(ADDR_CTRL, {29'd0, template_off, 1'b0}, "CTRL");
     @(posedge clk);
     input_closed = 1;
@@ -939,5 +942,9 @@
     end
     write_expect(ADDR_CTRL, 32'hFFFF_FFFE, "CTRL");
-    read_expect(ADDR_CTRL, 0, "CTRL");
+    read_expect(ADDR_CTRL, 32'h6, "CTRL");
+    for (int value = 3; value >= 0; value--) begin
+      write_expect(ADDR_CTRL, 32'hFFFF_FFF8 | 32'(value << 1), "CTRL");
+      read_expect(ADDR_CTRL, 32'(value << 1), "CTRL");
+    end
 
     // weights, each half its own value
@@ -963,4 +970,8 @@
     read_expect(ADDR_CTRL, 1, "CTRL");
     read_expect(ADDR_STATUS, 32'h1, "STATUS");
+    write_expect(ADDR_CTRL, 32'h7, "CTRL");
+    read_expect(ADDR_CTRL, 32'h7, "CTRL");
+    write_expect(ADDR_CTRL, 32'h1, "CTRL");
+    read_expect(ADDR_CTRL, 1, "CTRL");
     for (int i = 0; i < PARAMS; i++) begin
       expect_error(1, PARAM_ADDRESS[i], HSIZE_WORD, "parameter write while BUSY");
@@ -1173,4 +1184,12 @@
     check_reset_values();
 
+    // TEMPLATE_OFF cleared by rst_n
+    write_expect(ADDR_CTRL, 32'h6, "CTRL");
+    read_expect(ADDR_CTRL, 32'h6, "CTRL");
+    @(negedge clk);
+    pulse_core_reset();
+    repeat (FIRST_SERVED_CYCLE) @(negedge hclk);
+    check_reset_values();
+
     // rst_n at every hclk offset of an access
     for (int offset = 0; offset <= 12; offset++) begin
@@ -1246,4 +1265,19 @@
     enable_engine();
     run_case(0);
+    drain_engine(200_000);
+    run_template_off(1, 2'b10);
+  endtask
+
+  // The same frame with CTRL.TEMPLATE_OFF set from the enable on, against the model's records for that value.
+  task automatic run_template_off(int slot, logic [1:0] value);
+    load_case(slot, $sformatf("oct2_single_off%0d", value), eco_case_root);
+    program_case(slot);
+    template_off = value;
+    enable_engine();
+    read_expect(ADDR_CTRL, {29'd0, value, 1'b1}, "CTRL");
+    run_case(slot);
+    drain_engine(200_000);
+    read_expect(ADDR_CTRL, {29'd0, value, 1'b0}, "CTRL");
+    template_off = 2'b00;
   endtask
 
@@ -1254,4 +1288,14 @@
     reset_and_settle();
     check_reset_values();
+
+    // TEMPLATE_OFF kept through hresetn alone
+    write_expect(ADDR_CTRL, 32'h4, "CTRL");
+    @(negedge hclk);
+    hresetn <= 1'b0;
+    repeat (10) @(negedge hclk);
+    hresetn <= 1'b1;
+    read_expect(ADDR_CTRL, 32'h4, "CTRL");
+    write_expect(ADDR_CTRL, 32'h0, "CTRL");
+
     for (int half = 0; half < WEIGHT_HALVES; half++)
       weight_shadow[half] = $urandom;
@@ -1436,4 +1480,6 @@
     enable_engine();
     run_case(0);
+    drain_engine(200_000);
+    run_template_off(1, 2'b01);
   endtask
 
@@ -1532,4 +1578,46 @@
     wait_records();
     check_case_end(case_status[0], frame + 1);
+    template_off_while_waiting();
+  endtask
+
+  // A record offered with det_ready low stays offered and unchanged when its template is turned off, and the
+  // records formed after the write lose that template.
+  task automatic template_off_while_waiting();
+    int          frame;
+    logic [63:0] waiting;
+    logic [63:0] kept [$];
+    longint      matched_before;
+    ready_mode = READY_LOW;
+    read_frame(frame);
+    matched_before = records_matched;
+    queue_records(0, frame);
+    queue_beats(0, 0, case_beats[0] - 1);
+    wait (det_valid);
+    repeat ($urandom_range(50)) @(posedge clk);
+    waiting = det_data;
+    check(expect_queue.size() > 0 && det_valid === 1'b1 && waiting === expect_queue[0],
+          $sformatf("first record %016h offered, expected %016h", waiting, expect_queue[0]));
+
+    template_off = 2'b01 << waiting[REC_TEMPLATE];
+    write_expect(ADDR_CTRL, {29'd0, template_off, 1'b1}, "CTRL");
+    kept = '{expect_queue[0]};
+    for (int i = 1; i < expect_queue.size(); i++)
+      if (expect_queue[i][REC_TEMPLATE] != waiting[REC_TEMPLATE])
+        kept.push_back(expect_queue[i]);
+    check(kept.size() < expect_queue.size(), "no later record of the template turned off");
+    expect_queue = kept;
+    repeat (2000) @(posedge clk);
+    check(det_valid === 1'b1 && det_data === waiting,
+          $sformatf("record %016h withdrawn or changed after TEMPLATE_OFF %0d was written", waiting, template_off));
+
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    wait_beats_taken();
+    wait_records();
+    check_case_end(case_status[0], frame + 1);
+    check(records_matched - matched_before == kept.size(),
+          $sformatf("%0d of %0d records matched with TEMPLATE_OFF %0d", records_matched - matched_before,
+                    kept.size(), template_off));
+    template_off = 2'b00;
   endtask
 
@@ -1558,4 +1646,5 @@
   int hog_min_waits = AHB_TIMEOUT;
   int hog_max_waits = 0;
+  logic [31:0] ctrl_shadow = 0;
 
   function automatic logic [12:0] tracked_address();
@@ -1646,4 +1735,6 @@
       if (address == PARAM_ADDRESS[i])
         return param_shadow[i];
+    if (address == ADDR_CTRL)
+      return ctrl_shadow;
     return (address == ADDR_ID) ? ID_VALUE : 32'h0;
   endfunction
@@ -1667,4 +1758,6 @@
     end else if (op.address >= ADDR_WEIGHTS) begin
       weight_shadow[(op.address - ADDR_WEIGHTS) >> 2] = op.wdata;
+    end else if (op.address == ADDR_CTRL) begin
+      ctrl_shadow = op.wdata & 32'h6;
     end else begin
       for (int i = 0; i < PARAMS; i++)
@@ -1766,5 +1859,5 @@
       read_expect(weight_address(tracked_half[i]), weight_shadow[tracked_half[i]],
                   $sformatf("weight half %0d", tracked_half[i]));
-    read_expect(ADDR_CTRL, 0, "CTRL");
+    read_expect(ADDR_CTRL, ctrl_shadow, "CTRL");
     read_expect(ADDR_STATUS, 0, "STATUS");
     read_expect(ADDR_FRAME, 0, "FRAME");
@@ -1908,4 +2001,5 @@
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("cases=%s", case_root));
+    void'($value$plusargs("eco_cases=%s", eco_case_root));
     void'($urandom(seed));
     hclk_phase = 0.1 + $urandom_range(9800) / 1000.0;
