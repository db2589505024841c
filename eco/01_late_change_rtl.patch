--- a/rtl/tru_lod_decision.sv
+++ b/rtl/tru_lod_decision.sv
@@ -22,14 +22,16 @@
 
   logic [3:0] missing;
   logic [4:0] ceiling [4];
-  logic [4:0] largest;
-  logic [4:0] last_step;
+  logic [3:0] beyond;
+  logic [3:0] remaining;
+  logic [3:0] above;
+  logic [3:0] coarsest;
+  logic [3:0] largest;
+  logic [3:0] last_step;
   logic [3:0] req_step;
   logic [3:0] step;
-  logic [4:0] largest_below;
   logic [4:0] limit;
   logic       above_step;
-  logic       capped;
   logic       exhausted;
 
   assign missing = active & ~resident;
@@ -41,51 +43,78 @@
     end
   end
 
-  // take the coarsest level among the missing lanes
+  // The descriptor arrives late from its SRAM, so each compare against it
+  // is made per lane, and the lanes are ranked against each other without
+  // it. max_lod then only selects among results that are ready.
+  assign limit = {1'b0, max_lod};
+  assign last_step = last_lod + 4'd1;
+  assign req_step = req_level + 4'd1;
+  assign step = first ? req_step : last_step;
+  assign exhausted = first ? (req_level >= max_lod) : (last_lod >= max_lod);
+
+  // compare each lane against max_lod and previous + 1
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      beyond[lane] = missing[lane] && (ceiling[lane] > limit);
+      above[lane] = (ceiling[lane][3:0] > step);
+    end
+  end
+
+  // A lane past max_lod can never become resident, so it ends now and
+  // leaves the reissue to the other missing lanes.
+  assign remaining = missing & ~beyond;
+
+  // Rank the remaining lanes, ties to the lower lane. A remaining level is
+  // at most max_lod, so its low four bits are compared, here and against
+  // previous + 1.
   always_comb begin
-    largest = '0;
     for (int lane = 0; lane < 4; lane++) begin
-      if (missing[lane] && ceiling[lane] > largest) begin
-        largest = ceiling[lane];
+      coarsest[lane] = remaining[lane];
+      for (int other = 0; other < 4; other++) begin
+        if (other < lane && remaining[other] && (ceiling[other][3:0] >= ceiling[lane][3:0])) begin
+          coarsest[lane] = 1'b0;
+        end
+        if (other > lane && remaining[other] && !(ceiling[lane][3:0] >= ceiling[other][3:0])) begin
+          coarsest[lane] = 1'b0;
+        end
       end
     end
   end
 
-  // The descriptor arrives late from its SRAM, so the compares against it
-  // run in parallel. previous + 1 never exceeds max_lod when the quad is
-  // reissued, so only the largest clamp level needs capping.
-  assign limit = {1'b0, max_lod};
-  assign last_step = {1'b0, last_lod} + 5'd1;
-  assign req_step = req_level + 4'd1;
-  assign largest_below = largest - 5'd1;
-  assign step = first ? req_step : last_step[3:0];
-  assign above_step = first ? ((largest != 5'd0) && (largest_below > {1'b0, req_level})) : (largest > last_step);
-  assign capped = (largest >= limit);
-  assign exhausted = first ? (req_level >= max_lod) : (last_lod >= max_lod);
+  // take the coarsest level among the remaining lanes
+  always_comb begin
+    largest = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      largest = largest | ({4{coarsest[lane]}} & ceiling[lane][3:0]);
+    end
+  end
+
+  // Pick max(largest, previous + 1) without a cap at max_lod: when the quad
+  // is reissued, previous + 1 and every remaining level are at or below it.
+  assign above_step = |(remaining & above);
 
-  // pick min(max(largest, previous + 1), max_lod)
   always_comb begin
-    if (capped) begin
-      lod = max_lod;
-    end else if (above_step) begin
-      lod = largest[3:0];
+    if (above_step) begin
+      lod = largest;
     end else begin
       lod = step;
     end
   end
 
   // decide for the whole quad
-  assign reissue = (|missing) && reissue_enable && !exhausted && (count != 2'(MAX_REISSUES));
-  assign mask = missing;
+  assign reissue = (|remaining) && reissue_enable && !exhausted && (count != 2'(MAX_REISSUES));
+  assign mask = remaining;
   assign number = count + 2'd1;
 
   // code the lanes that end with this return
-  assign resolve = (active & resident) | (reissue ? 4'b0000 : missing);
+  assign resolve = (active & resident) | (reissue ? beyond : missing);
 
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       if (active[lane] && resident[lane]) begin
         codes[2*lane +: 2] = first ? CODE_RESIDENT : CODE_FALLBACK;
+      end else if (beyond[lane]) begin
+        codes[2*lane +: 2] = CODE_SPARE;
       end else begin
         codes[2*lane +: 2] = CODE_ZERO;
       end
