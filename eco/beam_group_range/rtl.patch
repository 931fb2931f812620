# ============================================================================
# rtl.patch : BEAM_GROUP bit 3 and its term in the legal-set check
# ============================================================================

--- a/rtl/bpe_ahb.sv
+++ b/rtl/bpe_ahb.sv
@@ -63,6 +63,11 @@
   bpe_cfg_t    cfg_next;
   bpe_cfg_t    cfg_reset;
 
+  // Bit 3 of BEAM_GROUP stays out of the configuration set, because APPLY
+  // refuses every set with it high.
+  logic        beam_group_high;
+  logic        beam_group_high_next;
+
   logic        transfer;
   logic [3:0]  index;
   logic        mapped;
@@ -100,7 +105,8 @@
   // cfg_next carries a write in its data phase, so the APPLY checks and
   // reads in the following address phase already see the new value.
   always_comb begin
-    cfg_next = cfg;
+    cfg_next             = cfg;
+    beam_group_high_next = beam_group_high;
     if (write_phase) begin
       case (write_index)
         ADDR_CTRL: begin
@@ -108,7 +114,8 @@
           cfg_next.head   = ahb_wdata[1];
         end
         ADDR_BEAM_GROUP: begin
-          cfg_next.beam_group = ahb_wdata[2:0];
+          cfg_next.beam_group  = ahb_wdata[2:0];
+          beam_group_high_next = ahb_wdata[3];
         end
         ADDR_SCRAMBLE: begin
           cfg_next.n_id   = ahb_wdata[15:0];
@@ -143,9 +150,11 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      cfg <= cfg_reset;
+      cfg             <= cfg_reset;
+      beam_group_high <= 1'b0;
     end else begin
-      cfg <= cfg_next;
+      cfg             <= cfg_next;
+      beam_group_high <= beam_group_high_next;
     end
   end
 
@@ -163,6 +172,7 @@
                    & (cfg_next.prb_count != 9'd0)
                    & (prb_end <= 10'(PRBS))
                    & (cfg_next.crb_offset <= 12'(MAX_CRB_OFFSET))
+                   & ~beam_group_high_next
                    & (cfg_next.beam_group <= 3'(MAX_GROUP));
 
   // An APPLY in its data phase counts as pending, which refuses a second
@@ -237,6 +247,7 @@
       end
       ADDR_BEAM_GROUP: begin
         read_value[2:0] = cfg_next.beam_group;
+        read_value[3]   = beam_group_high_next;
       end
       ADDR_SCRAMBLE: begin
         read_value[15:0] = cfg_next.n_id;
