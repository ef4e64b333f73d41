--- a/rtl/biu_drain.sv
+++ b/rtl/biu_drain.sv
@@ -111,7 +111,6 @@
   logic [ENTRIES-1:0]              ent_page_end;
   logic [5:0]                      first_offset;
   logic [2:0]                      first_cause;
-  logic                            first_next_valid;
   logic [4:0]                      second_index;
   logic [ENTRIES-1:0]              second;
   logic [2:0]                      second_attr;
@@ -128,11 +127,14 @@
   logic [37:0]                     issued_line2;
   logic                            issued_single;
   logic [2:0]                      second_cause;
-  logic                            second_ready;
+  logic [ENTRIES-1:0][ENTRIES-1:0] next_hit;
+  logic [ENTRIES-1:0][ENTRIES-1:0] issue_hit;
+  logic [ENTRIES-1:0]              partner_ready;
+  logic [ENTRIES-1:0]              pair_ok;
+  logic [ENTRIES-1:0]              pair_second;
   logic [SLOTS-1:0]                slot_free;
   logic [SLOTS-1:0]                slot_free_prefix;
   logic                            single;
-  logic                            pairable;
   logic                            pair;
   logic                            select;
   logic [SLOTS-1:0]                slot_free_onehot;
@@ -229,27 +231,49 @@
     first_attr = '0;
     first_offset = '0;
     first_cause = '0;
-    first_next_valid = 1'b0;
     second_index = '0;
     for (int e = 0; e < ENTRIES; e++) begin
       first_index = first_index | (oldest[e] ? 5'(e) : 5'd0);
       first_attr = first_attr | (oldest[e] ? ent_attr[e] : 3'd0);
       first_offset = first_offset | (oldest[e] ? ent_offset[e] : 6'd0);
       first_cause = first_cause | (oldest[e] ? ent_cause[e] : 3'd0);
-      first_next_valid = first_next_valid | (oldest[e] && next_valid_q[e]);
       second_index = second_index | (oldest[e] ? next_index_q[e] : 5'd0);
     end
-    for (int e = 0; e < ENTRIES; e++) begin
-      second[e] = first_next_valid && second_index == 5'(e);
+  end
+
+  // Pair decision for each entry as if it were the oldest, from registers
+  // only, so that it runs beside the age compare. The oldest one-hot then
+  // picks one entry's decision and its linked entry. next_hit[f][g]: entry f
+  // links to entry g. issue_hit[g][f]: entry g issues behind entry f.
+  always_comb begin
+    for (int f = 0; f < ENTRIES; f++) begin
+      for (int g = 0; g < ENTRIES; g++) begin
+        next_hit[f][g] = next_valid_q[f] && next_index_q[f] == 5'(g);
+        issue_hit[g][f] = ent_issue_index[g] == 5'(f);
+      end
+    end
+    for (int f = 0; f < ENTRIES; f++) begin
+      partner_ready[f] = 1'b0;
+      for (int g = 0; g < ENTRIES; g++) begin
+        partner_ready[f] = partner_ready[f]
+                           || (next_hit[f][g] && (ent_ready[g] || (ent_pair_ready[g] && issue_hit[g][f])));
+      end
+      pair_ok[f] = ctl_pair_en && !ent_single[f] && !ent_page_end[f] && partner_ready[f]
+                   && credits_q >= 4'd4;
+    end
+    for (int g = 0; g < ENTRIES; g++) begin
+      second[g] = 1'b0;
+      pair_second[g] = 1'b0;
+      for (int f = 0; f < ENTRIES; f++) begin
+        second[g] = second[g] || (oldest[f] && next_hit[f][g]);
+        pair_second[g] = pair_second[g] || (oldest[f] && pair_ok[f] && next_hit[f][g]);
+      end
     end
     second_attr = '0;
     second_cause = '0;
-    second_ready = 1'b0;
     for (int e = 0; e < ENTRIES; e++) begin
       second_attr = second_attr | (second[e] ? ent_attr[e] : 3'd0);
       second_cause = second_cause | (second[e] ? ent_cause[e] : 3'd0);
-      second_ready = second_ready || (second[e] && (ent_ready[e]
-                     || (ent_pair_ready[e] && ent_issue_index[e] == first_index)));
     end
   end
 
@@ -262,13 +286,12 @@
   end
 
   assign single = (oldest & ent_single) != '0;
-  assign pairable = ctl_pair_en && !single && (oldest & ent_page_end) == '0;
-  assign pair = pairable && second_ready && (credits_q >= 4'd4);
+  assign pair = (oldest & pair_ok) != '0;
 
   // Two credits cover any burst but a pair, which asks for four itself, so
   // the select does not wait for the pair decision.
   assign select = can_select && (ent_ready != '0) && (credits_q >= 4'd2);
-  assign drain_select = (select ? oldest : '0) | ((select && pair) ? second : '0);
+  assign drain_select = select ? (oldest | pair_second) : '0;
 
   // lowest free slot
   always_comb begin
@@ -292,7 +315,7 @@
     end
     if (select) begin
       issued_first_q <= oldest;
-      issued_second_q <= pair ? second : '0;
+      issued_second_q <= pair_second;
       issued_pair_q <= pair;
       issued_slot_q <= slot_free_onehot;
     end
