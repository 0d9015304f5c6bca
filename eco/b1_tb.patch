B1 testbench against A0: ID, the flag in the STATUS checks, the clamp in the bench's model,
and the clamp and flag runs inside the saturation run.
Made with git diff against A0; make b1-rtl applies it with patch -p1.

diff --git a/tb/ferrol_mme_tb.sv b/tb/ferrol_mme_tb.sv
index ab0ed5c..7c76fc7 100644
--- a/tb/ferrol_mme_tb.sv
+++ b/tb/ferrol_mme_tb.sv
@@ -44,11 +44,12 @@ module ferrol_mme_tb;
   localparam logic [15:0] REG_SATSEL1 = 16'd5;
   localparam logic [15:0] REG_STEPS = 16'd6;
   localparam logic [15:0] REG_ID = 16'd7;
-  localparam logic [31:0] ID_VALUE = 32'h4D4D_0A00;
+  localparam logic [31:0] ID_VALUE = 32'h4D4D_0B01;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h01;
   localparam logic [31:0] STATUS_ROUTER_RESET = 32'h02;
   localparam logic [31:0] STATUS_PAGE_PENDING = 32'h04;
   localparam logic [31:0] STATUS_ACTIVE_PAGE = 32'h08;
+  localparam logic [31:0] STATUS_OVERFLOW = 32'h10;
   localparam logic [31:0] STATUS_BUSY = 32'h20;
 
   // Load files
@@ -194,6 +195,7 @@ module ferrol_mme_tb;
   // Vectors of the case
   logic [80:0] flits [MAX_FLITS];
   logic [80:0] expected [MAX_FLITS];
+  logic [32:0] overflow_after [MAX_FLITS];
   logic [32:0] readback [256];
   logic [32:0] events [MAX_EVENTS];
   logic [32:0] count_line [1];
@@ -260,11 +262,16 @@ module ferrol_mme_tb;
     $readmemh({case_path, ".flits.hex"}, flits);
     $readmemh({case_path, ".expect.hex"}, expected);
     $readmemh({case_path, ".readback.hex"}, readback);
+    foreach (overflow_after[index])
+      overflow_after[index] = NO_WORD;
+    $readmemh({case_path, ".overflow.hex"}, overflow_after);
     for (int index = 0; index < flit_count; index++) begin
       if (flits[index][80])
         fatal($sformatf("%s.flits.hex has fewer than %0d flits", case_path, flit_count));
       if (expected[index][80])
         fatal($sformatf("%s.expect.hex has fewer than %0d flits", case_path, flit_count));
+      if (overflow_after[index][32])
+        fatal($sformatf("%s.overflow.hex has fewer than %0d lines", case_path, flit_count));
     end
     if (flit_count < MAX_FLITS && (!flits[flit_count][80] || !expected[flit_count][80]))
       fatal($sformatf("%s has more flits than its count of %0d", case_path, flit_count));
@@ -323,6 +330,7 @@ module ferrol_mme_tb;
   bit rtr_gaps = 1'b0;
   logic [31:0] gap_random = 32'h1234_5679;
   bit run_expected = 1'b0;
+  bit overflow_expected = 1'b0;
   logic [31:0] data_words [7];
   logic [31:0] reg_written [8] = '{default: 32'h0};
 
@@ -360,6 +368,8 @@ module ferrol_mme_tb;
       rtr_put(data_words[n]);
       if (target == TARGET_REGS && address + 16'(n) == REG_CTRL && data_words[n][0])
         run_expected = 1'b1;
+      if (target == TARGET_REGS && address + 16'(n) == REG_STATUS && data_words[n][4])
+        overflow_expected = 1'b0;
     end
   endtask
 
@@ -877,6 +887,7 @@ module ferrol_mme_tb;
     #1;
     rst_core_n = 1'b0;
     run_expected = 1'b0;
+    overflow_expected = 1'b0;
     reg_written = '{default: 32'h0};
     in_count = 0;
     out_count = 0;
@@ -897,6 +908,7 @@ module ferrol_mme_tb;
     #1;
     rst_core_n = 1'b0;
     run_expected = 1'b0;
+    overflow_expected = 1'b0;
     reg_written = '{default: 32'h0};
     in_count = 0;
     out_count = 0;
@@ -1010,9 +1022,10 @@ module ferrol_mme_tb;
         pending = 1'b0;
       end
     end
+    overflow_expected |= overflow_after[flit_count - 1][0];
     rtr_read(TARGET_REGS, REG_STATUS, 6);
     check_value("STATUS after the case", packet[1], (page ? STATUS_ACTIVE_PAGE : 32'h0) |
-                (pending ? STATUS_PAGE_PENDING : 32'h0));
+                (pending ? STATUS_PAGE_PENDING : 32'h0) | overflow_bit());
     check_value("PAGE after the case", packet[2], 32'h0);
     check_value("KIND after the case", packet[3], reg_written[REG_KIND] & 32'hFFFF);
     check_value("SATSEL0 after the case", packet[4], reg_written[REG_SATSEL0]);
@@ -1138,6 +1151,11 @@ module ferrol_mme_tb;
   logic [31:0] model_words [16];
   logic [79:0] model_flit;
   longint model_te_new;
+  bit model_overflow;
+
+  function automatic logic [31:0] overflow_bit();
+    return overflow_expected ? STATUS_OVERFLOW : 32'h0;
+  endfunction
 
   // Work out one machine step from the shadow memories and the registers written
   function automatic void model_step(input logic [79:0] flit, input bit page);
@@ -1211,6 +1229,7 @@ module ferrol_mme_tb;
     op_result = '{default: 0};
     st_result = '{default: 0};
     delivered = '{default: 1'b0};
+    model_overflow = 1'b0;
     for (int slot = 0; slot < 16; slot++) begin
       for (int lane = 0; lane < lanes; lane++) begin
         word = known_word(4'(1 + lane), {7'h00, page, machine, 4'(slot)});
@@ -1224,8 +1243,12 @@ module ferrol_mme_tb;
         else
           base = 0;
         accumulators[lane][word[8]] = sat(base + value, 48);
+        if (accumulators[lane][word[8]] != base + value)
+          model_overflow = 1'b1;
         if (word[6]) begin
           op_result[word[3:0]] = sat(rnd(accumulators[lane][word[8]], 13), 27);
+          if (op_result[word[3:0]] != rnd(accumulators[lane][word[8]], 13))
+            model_overflow = 1'b1;
           st_result[word[3:0]] = sat(rnd(accumulators[lane][word[8]], 8), 32);
           delivered[word[3:0]] = 1'b1;
         end
@@ -1248,7 +1271,7 @@ module ferrol_mme_tb;
     squared = shortop_of(op_result[7]) * shortop_of(op_result[7]) +
               shortop_of(op_result[8]) * shortop_of(op_result[8]);
     segment = squared >>> 25;
-    fraction = segment > 31 ? (squared >>> 15) - 31 * 1024 : (squared >>> 15) & 1023;
+    fraction = segment > 31 ? 1023 : (squared >>> 15) & 1023;
     if (segment > 31)
       segment = 31;
     word = known_word(TARGET_SATCURVE, 16'({satsel[2:0], 5'(segment)}));
@@ -1288,6 +1311,7 @@ module ferrol_mme_tb;
   endfunction
 
   logic [31:0] block [16];
+  int free_flit = 0;
 
   task automatic rtr_write_block(input logic [3:0] target, input logic [15:0] address, input int count);
     for (int first = 0; first < count; first += 7) begin
@@ -1327,8 +1351,10 @@ module ferrol_mme_tb;
     localparam int MACHINES = 4;
     logic [79:0] flit;
     int first;
+    bit saturated;
     $display("directed machines");
     first = flit_count;
+    saturated = 1'b0;
 
     // Make the machines synchronous, with curve 0 and saturation on
     rtr_write_reg(REG_KIND, reg_written[REG_KIND] & 32'hFFF0);
@@ -1381,6 +1407,7 @@ module ferrol_mme_tb;
 
       // Work out the step
       model_step(flit, 1'b1);
+      saturated |= model_overflow;
       flits[first + machine] = {1'b0, flit};
       expected[first + machine] = {1'b0, model_flit};
       $display("  machine %0d: voltages %s, injection %s, omega %08h", machine, flit_text(flit),
@@ -1393,13 +1420,201 @@ module ferrol_mme_tb;
     request_page_switch(first);
     offer_flits(first, first + MACHINES, 1'b0);
     wait_injections(first + MACHINES);
+    free_flit = first + MACHINES;
+    overflow_expected |= saturated;
     wait_idle();
-    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE);
+    check_reg(REG_STATUS, STATUS_ACTIVE_PAGE | overflow_bit());
     foreach (readback[index])
       image[index] = readback[index];
     check_range(TARGET_STATE, 256, "state readback");
   endtask
 
+  // Offer one flit with zero voltages and wait for its injection flit, which carries no current
+  task automatic run_quiet_flit(input int machine);
+    flits[free_flit] = {5'h0, 4'(machine), 72'h0};
+    expected[free_flit] = {5'h0, 4'(machine), 72'h0};
+    offer_flits(free_flit, free_flit + 1, 1'b0);
+    free_flit++;
+    wait_injections(in_count);
+    wait_idle();
+  endtask
+
+  task automatic check_status(input string what, input logic [31:0] want);
+    rtr_read(TARGET_REGS, REG_STATUS, 1);
+    check_value({"STATUS ", what}, packet[1], want);
+  endtask
+
+  // Hold the end of the last curve segment beyond it. Machine 8 + c runs on curve c with its squared flux
+  // at the last fraction step below 4 pu^2, at 4 pu^2 and at its largest, and each gives the held value
+  // of segment 31. Curves 0 to 5 are those of the case, and curves 6 and 7 have the steepest slopes.
+  task automatic run_clamp();
+    localparam int CURVES = 8;
+    localparam int POINTS = 3;
+    int flux_a [POINTS] = '{32767, 32768, 131071};
+    int flux_b [POINTS] = '{182, 0, 131071};
+    string point_name [POINTS] = '{"below 4 pu^2", "at 4 pu^2", "beyond 4 pu^2"};
+    logic [31:0] held [CURVES];
+    logic [31:0] word;
+    logic [79:0] flit;
+    int machine;
+    int first;
+    bit saturated;
+    $display("saturation clamp");
+
+    // Write the steep curves and the micro-code of machines 8 to 15 on page 1
+    for (int curve = 6; curve < CURVES; curve++) begin
+      block = '{default: curve == 6 ? {18'(20000), 14'(8191)} : {18'(60000), 14'(-8192)}};
+      rtr_write_block(TARGET_SATCURVE, 16'(32 * curve), 16);
+      rtr_write_block(TARGET_SATCURVE, 16'(32 * curve + 16), 16);
+    end
+    for (int curve = 0; curve < CURVES; curve++) begin
+      word = known_word(TARGET_SATCURVE, 16'({3'(curve), 5'd31}));
+      held[curve] = 32'(sat(longint'(signed'(word[31:14])) + rnd(longint'(signed'(word[13:0])) * 1023, 10), 18) * 16384);
+      $display("  curve %0d: segment 31 value %0d slope %0d, held factor %08h", curve, signed'(word[31:14]),
+               signed'(word[13:0]), held[curve]);
+      for (int lane = 0; lane < lanes; lane++) begin
+        block = '{default: 32'h0};
+        if (lane == 2)
+          block[7] = slot_word(8192, 0, 1'b0, 1'b0, 1'b1, 1'b1, 7);
+        if (lane == 4)
+          block[7] = slot_word(8192, 0, 1'b1, 1'b0, 1'b1, 1'b1, 8);
+        rtr_write_block(4'(1 + lane), {7'h01, 4'(8 + curve), 4'h0}, 16);
+      end
+    end
+    rtr_write_reg(REG_KIND, reg_written[REG_KIND] & 32'h00FF);
+    rtr_write_reg(REG_SATSEL1, 32'hFEDC_BA98);
+    rtr_write_reg(REG_CTRL, 32'h3);
+
+    for (int point = 0; point < POINTS; point++) begin
+      $display("  flux %s", point_name[point]);
+
+      // Let the automatic packets carry the flag that the case set, then clear it
+      if (point == 1)
+        rtr_write_reg(REG_STATUS, STATUS_OVERFLOW);
+
+      // Work out each machine's step from its fluxes
+      first = free_flit;
+      saturated = 1'b0;
+      for (int curve = 0; curve < CURVES; curve++) begin
+        machine = 8 + curve;
+        block = '{default: 32'h0};
+        block[0] = 32'h2468_ACE0 * 32'(machine);
+        block[1] = 32'h1000_0000;
+        block[2] = 32'(flux_a[point]) << 14;
+        block[3] = 32'(flux_b[point]) << 14;
+        rtr_write_block(TARGET_STATE, {8'h00, 4'(machine), 4'h0}, 16);
+        flit = {4'h0, 4'(machine), 72'h0};
+        model_step(flit, 1'b1);
+        saturated |= model_overflow;
+        if (model_words[10] != held[curve])
+          fail($sformatf("the bench's model gives curve %0d the factor %08h %s, not the held %08h", curve,
+                         model_words[10], point_name[point], held[curve]));
+        flits[first + curve] = {1'b0, flit};
+        expected[first + curve] = {1'b0, model_flit};
+        for (int w = 0; w < 16; w++)
+          readback[16 * machine + w] = {1'b0, model_words[w]};
+      end
+      offer_flits(first, first + CURVES, 1'b0);
+      free_flit = first + CURVES;
+      wait_injections(in_count);
+      overflow_expected |= saturated;
+      rtr_take_monitor("machine 15 of a clamp round");
+      check_value($sformatf("STATUS in the monitor packet %s", point_name[point]), monitor_status,
+                  STATUS_ACTIVE_PAGE | overflow_bit());
+
+      // Read the factors back, then every state word
+      wait_idle();
+      for (int curve = 0; curve < CURVES; curve++) begin
+        rtr_read(TARGET_STATE, {8'h00, 4'(8 + curve), 4'd10}, 1);
+        check_value($sformatf("ksat of curve %0d %s", curve, point_name[point]), packet[1], held[curve]);
+      end
+      foreach (readback[index])
+        image[index] = readback[index];
+      check_range(TARGET_STATE, 256, "state readback");
+    end
+    rtr_write_reg(REG_CTRL, 32'h1);
+  endtask
+
+  // Set the flag from each lane: a rounding clamp on machine 4, and an adder clamp that a sum opened on
+  // machine 5 reaches on machine 6. Machine 7 saturates nothing. Then carry the flag through both resets.
+  task automatic run_overflow();
+    localparam logic [31:0] FULL_SCALE = 32'h8000_0000;
+    int opening [11] = '{0, 1, 2, 3, 4, 5, 6, 7, 11, 12, 13};
+    int closing [8] = '{0, 1, 5, 6, 7, 11, 12, 13};
+    $display("overflow flag");
+    check_status("before the flag runs", STATUS_ACTIVE_PAGE | overflow_bit());
+    rtr_write_reg(REG_STATUS, STATUS_OVERFLOW);
+
+    // Hold every operand of machines 4 to 7 at -8 pu, with speed and factor at full scale
+    rtr_write_reg(REG_KIND, reg_written[REG_KIND] & 32'hFF0F);
+    for (int machine = 4; machine < 8; machine++) begin
+      block = '{default: 32'h0};
+      block[1] = 32'h7FFF_FFFF;
+      for (int w = 2; w < 8; w++)
+        block[w] = FULL_SCALE;
+      block[10] = 32'h7FFF_FFFF;
+      block[11] = FULL_SCALE;
+      block[13] = FULL_SCALE;
+      rtr_write_block(TARGET_STATE, {8'h00, 4'(machine), 4'h0}, 16);
+      block = '{default: 32'h0};
+      for (int lane = 0; lane < lanes; lane++)
+        rtr_write_block(4'(1 + lane), {7'h01, 4'(machine), 4'h0}, 16);
+    end
+
+    for (int lane = 0; lane < lanes; lane++) begin
+      $display("  lane %0d", lane);
+
+      // Move the sums of machines 4 to 6 to this lane
+      for (int machine = 4; machine < 7; machine++) begin
+        block = '{default: 32'h0};
+        if (lane > 0)
+          rtr_write_block(4'(lane), {7'h01, 4'(machine), 4'h0}, 16);
+        case (machine)
+          4: block[0] = slot_word(-131072, 0, 1'b0, 1'b1, 1'b1, 1'b1, 11);
+          5: foreach (opening[n])
+               block[opening[n]] = slot_word(-131072, 0, 1'b0, 1'b0, n == 0, 1'b0, 11);
+          default: foreach (closing[n])
+               block[closing[n]] = slot_word(-131072, 0, 1'b0, 1'b0, 1'b0, 1'b0, 11);
+        endcase
+        rtr_write_block(4'(1 + lane), {7'h01, 4'(machine), 4'h0}, 16);
+      end
+
+      // Rounding clamp, then a clear that a write of 0 to bit 4 does not give
+      run_quiet_flit(4);
+      check_status($sformatf("after a rounding clamp in lane %0d", lane), STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+      rtr_write_reg(REG_STATUS, ~STATUS_OVERFLOW);
+      check_status($sformatf("after writing 0 to bit 4 (lane %0d)", lane), STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+      rtr_write_reg(REG_STATUS, STATUS_OVERFLOW);
+      check_status($sformatf("after clearing the flag (lane %0d)", lane), STATUS_ACTIVE_PAGE);
+
+      // Adder clamp on the second machine of the sum, held through a quiet machine
+      run_quiet_flit(5);
+      check_status($sformatf("after 11 extreme products in lane %0d", lane), STATUS_ACTIVE_PAGE);
+      run_quiet_flit(6);
+      check_status($sformatf("after an adder clamp in lane %0d", lane), STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+      run_quiet_flit(7);
+      check_status($sformatf("after a quiet machine (lane %0d)", lane), STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+      rtr_monitor();
+      check_value($sformatf("STATUS in a MONITOR reply (lane %0d)", lane), monitor_status,
+                  STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+      if (lane < lanes - 1)
+        rtr_write_reg(REG_STATUS, STATUS_OVERFLOW);
+    end
+
+    // A router reset keeps the flag, and a core reset clears it
+    $display("  router reset and core reset with the flag set");
+    pulse_router_reset(4);
+    rtr_monitor();
+    check_value("STATUS after a router reset", monitor_status,
+                STATUS_ROUTER_RESET | STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+    rtr_write_reg(REG_STATUS, STATUS_ROUTER_RESET);
+    check_status("after clearing router_reset", STATUS_ACTIVE_PAGE | STATUS_OVERFLOW);
+    pulse_core_reset(5);
+    check_reset_values("after a core reset with the overflow flag set");
+    rtr_monitor();
+    check_value("STATUS in a MONITOR reply after the core reset", monitor_status, STATUS_CORE_RESET);
+  endtask
+
   // Runs
   task automatic run_model_case(input string name, input bit measure);
     read_case(name, 1'b1, 1'b0);
@@ -1414,7 +1629,8 @@ module ferrol_mme_tb;
       for (int step = 1; step <= step_count; step++) begin
         rtr_take_monitor($sformatf("machine 15 of step %0d", step - 1));
         check_value($sformatf("STATUS in the monitor packet of step %0d", step - 1), monitor_status,
-                    step < step_count ? STATUS_BUSY : 32'h0);
+                    (step < step_count ? STATUS_BUSY : 32'h0) |
+                    (overflow_expected || overflow_after[step * flits_per_step - 1][0] ? STATUS_OVERFLOW : 32'h0));
         check_value($sformatf("STEPS in the monitor packet of step %0d", step - 1), monitor_steps, 32'(step));
         check_value($sformatf("CTRL in the monitor packet of step %0d", step - 1), monitor_ctrl, 32'h3);
       end
@@ -2477,6 +2693,8 @@ module ferrol_mme_tb;
       "saturation": begin
         run_model_case("saturation", 1'b0);
         run_directed();
+        run_clamp();
+        run_overflow();
       end
       "steady": run_model_case("steady", 1'b0);
       "microcode": run_model_case("microcode", 1'b0);
