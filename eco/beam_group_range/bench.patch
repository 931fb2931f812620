# ============================================================================
# bench.patch : BEAM_GROUP as a 4-bit field in the testbench
# ============================================================================

--- a/tb/bpe_tb_tests.svh
+++ b/tb/bpe_tb_tests.svh
@@ -370,7 +370,7 @@
 
     address     = '{ADDR_CTRL, ADDR_BEAM_GROUP, ADDR_SCRAMBLE, ADDR_CRB_OFFSET, ADDR_PRB_RANGE, ADDR_PORT_MASK,
                     ADDR_DMRS_LAST, ADDR_SHIFTS, ADDR_WEST_TIMEOUT};
-    writable    = '{32'h3, 32'h7, 32'h1FFFF, 32'hFFF, 32'h01FF01FF, 32'hFF, 32'hF, 32'hF77, 32'h3FF};
+    writable    = '{32'h3, 32'hF, 32'h1FFFF, 32'hFFF, 32'h01FF01FF, 32'hFF, 32'hF, 32'hF77, 32'h3FF};
     reset_value = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h01110000, 32'hF, 32'h3, 32'h854, 32'h40};
 
     for (int i = 0; i < 9; i++)
@@ -564,13 +564,12 @@
       bus_write(address[i], restore[i]);
     end
 
-    // Groups against BEAM_GROUP <= 32 / BEAMS - 1. A write of 8 keeps only
-    // bits 2:0, so group 8 cannot be set and group 0 is applied instead.
+    // Groups against BEAM_GROUP <= 32 / BEAMS - 1
     groups     = '{4, 7, 8};
     last_group = STREAM_BEAMS / beams - 1;
     held       = 0;
     foreach (groups[i]) begin
-      group   = groups[i] % 8;
+      group   = groups[i] % 16;
       refused = group > last_group;
       bus_write(ADDR_BEAM_GROUP, groups[i]);
       bus_expect(ADDR_BEAM_GROUP, group, '1, $sformatf("BEAM_GROUP after a write of %0d", groups[i]));
@@ -740,6 +739,62 @@
     end
   endtask
 
+  // BEAM_GROUP over its four bits
+  task automatic check_group_range();
+    int last_group;
+    int group;
+    bit refused;
+    bit held;
+
+    last_group = STREAM_BEAMS / beams - 1;
+    held       = 0;
+    wait_not_pending(40, "before the group range");
+    bus_expect(ADDR_APPLY, 32'h0, '1, "HELD before the group range");
+
+    // Each value written, read back and applied
+    for (int value = 0; value <= 16; value++) begin
+      group   = value % 16;
+      refused = (group + 1) * beams > STREAM_BEAMS;
+      bus_write(ADDR_BEAM_GROUP, value);
+      bus_expect(ADDR_BEAM_GROUP, group, '1, $sformatf("BEAM_GROUP after a write of %0d", value));
+      apply(refused);
+      if (!refused) begin
+        void'(queue_symbol(data_symbol(8'(241 + value % 2), 64)));
+        wait_not_pending(40, $sformatf("group %0d", group));
+        held = 1;
+      end
+      bus_expect(ADDR_APPLY, {30'd0, held, 1'b0}, '1,
+                 $sformatf("PENDING and HELD after an APPLY of %0d at %0d beams", value, beams));
+    end
+
+    // APPLY and reads in the data phase of a write
+    ahb_list.delete();
+    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd0));
+    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd8 + last_group));
+    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
+    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
+    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, last_group));
+    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
+    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, 32'd8));
+    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
+    ahb_list.push_back(ahb_word(1, ADDR_BEAM_GROUP, last_group));
+    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
+    ahb_list.push_back(ahb_word(0, ADDR_APPLY));
+    ahb_run();
+    check(ahb_error[2], $sformatf("APPLY behind a write of %0d answered OKAY", 8 + last_group));
+    check(!ahb_error[9], $sformatf("APPLY behind a write of %0d over %0d answered ERROR", last_group, 8 + last_group));
+    foreach (ahb_error[i])
+      if (i != 2 && i != 9)
+        check(!ahb_error[i], $sformatf("back-to-back BEAM_GROUP transfer %0d answered ERROR", i));
+    check(ahb_data[3] == 8 + last_group, $sformatf("BEAM_GROUP after a refused APPLY reads 0x%08h", ahb_data[3]));
+    check(ahb_data[5] == last_group, $sformatf("read behind a write of %0d gives 0x%08h", last_group, ahb_data[5]));
+    check(ahb_data[7] == 32'd8, $sformatf("read behind a write of 8 gives 0x%08h", ahb_data[7]));
+    check(ahb_data[10][1:0] == 2'b11, $sformatf("APPLY reads 0x%08h after an accepted APPLY", ahb_data[10]));
+    void'(queue_symbol(data_symbol(8'd240, 64)));
+    wait_not_pending(40, "group behind a write");
+    bus_write(ADDR_BEAM_GROUP, 32'd0);
+  endtask
+
   task automatic test_ahb();
     load_case("ahb");
     check_register_map();
@@ -750,6 +805,7 @@
     check_apply_races();
     check_errors(plans.size() - 1);
     check_report_errors("ahb");
+    check_group_range();
   endtask
 
   // ==========================================================================
@@ -846,6 +902,53 @@
     wait_stream_idle();
   endtask
 
+  // Fabric reset clears BEAM_GROUP, so APPLY in the first cycle takes group 0
+  task automatic group_after_fabric_reset(logic [7:0] slot, string what);
+    ahb_list.delete();
+    ahb_list.push_back(ahb_word(0, ADDR_BEAM_GROUP));
+    ahb_list.push_back(ahb_word(1, ADDR_APPLY, 32'h1));
+    ahb_list.push_back(ahb_word(0, ADDR_APPLY));
+    ahb_start_now = 1;
+    ahb_run();
+    check(ahb_data[0] == 32'h0, $sformatf("%0s: BEAM_GROUP reads 0x%08h", what, ahb_data[0]));
+    check(!ahb_error[0] && !ahb_error[1] && !ahb_error[2], $sformatf("%0s: APPLY of group 0 refused", what));
+    check(ahb_data[2][1:0] == 2'b11, $sformatf("%0s: APPLY reads 0x%08h", what, ahb_data[2]));
+    void'(queue_symbol(data_symbol(slot, 64)));
+    wait_not_pending(40, what);
+    bus_expect(ADDR_APPLY, 32'h2, '1, what);
+  endtask
+
+  task automatic check_group_resets();
+    int illegal;
+
+    illegal = 8 + STREAM_BEAMS / beams - 1;
+    wait_not_pending(40, "before the group resets");
+
+    // Fabric reset between the write and APPLY
+    bus_write(ADDR_BEAM_GROUP, illegal);
+    fabric_reset(2);
+    group_after_fabric_reset(8'd243, "fabric reset between the write and APPLY");
+
+    // Fabric reset in the first cycle after the write
+    bus_write(ADDR_BEAM_GROUP, illegal);
+    hresetn = 1'b0;
+    wait_hclk(2);
+    hresetn = 1'b1;
+    group_after_fabric_reset(8'd244, "fabric reset in the first cycle after the write");
+
+    // Compute reset between the write and APPLY, the held set taken again first
+    bus_write(ADDR_BEAM_GROUP, illegal);
+    compute_reset(16);
+    bus_expect(ADDR_BEAM_GROUP, illegal, '1, "BEAM_GROUP after a compute reset");
+    wait_pending(40, "held set requested again after a compute reset");
+    void'(queue_symbol(data_symbol(8'd245, 64)));
+    wait_not_pending(40, "held set taken after a compute reset");
+    apply(1);
+    bus_expect(ADDR_APPLY, 32'h2, '1, "PENDING and HELD after a refused APPLY behind a compute reset");
+    bus_expect(ADDR_BEAM_GROUP, illegal, '1, "BEAM_GROUP after a refused APPLY");
+    bus_write(ADDR_BEAM_GROUP, 32'd0);
+  endtask
+
   task automatic test_resets();
     int span;
     int last_sample;
@@ -985,6 +1088,8 @@
     wait_clk(4);
     scan_mode = 1'b0;
     wait_stream_idle();
+
+    check_group_resets();
   endtask
 
   // ==========================================================================
@@ -1070,6 +1175,18 @@
       head_plan(plan);
     end
     check_report_errors("config");
+
+    // Group of set 0 written 16 higher, then its lanes measured
+    write_set(0);
+    bus_write(ADDR_BEAM_GROUP, 32'd16 + sets[0].beam_group);
+    bus_expect(ADDR_BEAM_GROUP, sets[0].beam_group, '1, "BEAM_GROUP after a write of 16 more");
+    apply();
+    queue_plan(0, first_id, dmrs_id);
+    wait_symbol_end(dmrs_id);
+    expect_head(0, count_tag[dmrs_id], ready);
+    wait_stream_idle();
+    wait_status();
+    check_list_status(0);
   endtask
 
   // ==========================================================================
