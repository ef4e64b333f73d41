--- a/rtl/biu_drain.sv
+++ b/rtl/biu_drain.sv
@@ -130,11 +130,13 @@
   logic [37:0]                     issued_line2;
   logic                            issued_single;
   logic [2:0]                      second_cause;
-  logic                            second_ready;
+  logic [ENTRIES-1:0][ENTRIES-1:0] next_hit;
+  logic [ENTRIES-1:0][ENTRIES-1:0] issue_hit;
+  logic [ENTRIES-1:0]              partner_ready;
+  logic [ENTRIES-1:0]              pair_ok;
   logic [SLOTS-1:0]                slot_free;
   logic [SLOTS-1:0]                slot_free_prefix;
   logic                            single;
-  logic                            pairable;
   logic                            pair;
   logic                            lower_ready;
   logic                            upper_ready;
@@ -266,12 +268,33 @@
     end
     second_attr = '0;
     second_cause = '0;
-    second_ready = 1'b0;
     for (int e = 0; e < ENTRIES; e++) begin
       second_attr = second_attr | (second[e] ? ent_attr[e] : 3'd0);
       second_cause = second_cause | (second[e] ? ent_cause[e] : 3'd0);
-      second_ready = second_ready || (second[e] && (ent_ready[e]
-                     || (ent_pair_ready[e] && ent_issue_index[e] == first_index)));
+    end
+  end
+
+  // Pair decision for each entry as if it were the oldest, from registers
+  // only, so that it runs beside the age compare and the oldest one-hot
+  // then picks one entry's decision. A select needs a ready entry, and ready
+  // entries are live and ordered by age, so the oldest is one-hot whenever
+  // the decision is used. next_hit[f][g]: entry f links to entry g.
+  // issue_hit[g][f]: entry g issues behind entry f.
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
     end
   end
 
@@ -284,8 +307,7 @@
   end
 
   assign single = (oldest & ent_single) != '0;
-  assign pairable = ctl_pair_en && !single && (oldest & ent_page_end) == '0;
-  assign pair = pairable && second_ready && (credits_q >= 4'd4);
+  assign pair = (oldest & pair_ok) != '0;
 
   // A lower line's link to the line allocated in the last cycle is written
   // only at the end of this one. When both lines are ready now, the lower
@@ -307,7 +329,7 @@
   // Two credits cover any burst but a pair, which asks for four itself, so
   // the select does not wait for the pair decision.
   assign select = can_select && !link_hold && (ent_ready != '0) && (credits_q >= 4'd2);
-  assign drain_select = (select ? oldest : '0) | ((select && pair) ? second : '0);
+  assign drain_select = select ? (oldest | (pair ? second : '0)) : '0;
 
   // lowest free slot
   always_comb begin
