--- a/ina_ref.sv
+++ b/ina_ref.sv
@@ -17,10 +17,10 @@
   } disp_t;
 
   typedef enum bit [1:0] {
-    OP_READ      = 2'd0,
-    OP_CLEAR     = 2'd1,
-    OP_CLEAR_ALL = 2'd2,
-    OP_RESERVED  = 2'd3
+    OP_READ           = 2'd0,
+    OP_CLEAR          = 2'd1,
+    OP_CLEAR_ALL      = 2'd2,
+    OP_CLEAR_COUNTERS = 2'd3
   } slot_op_t;
 
   typedef enum bit {
@@ -194,6 +194,10 @@
             counter[s] = '0;
           end
         end
+        OP_CLEAR_COUNTERS: begin
+          foreach (count[d])
+            count[d] = '0;
+        end
         default: ;
       endcase
     endfunction
@@ -202,6 +206,8 @@
     function bit relevant(request_t request, bit [23:0] hdr);
       if (request.kind == REQUEST_MASK)
         return int'(hdr[23:20]) == request.target;
+      if (request.op == OP_CLEAR_COUNTERS)
+        return 1'b0;
       if (request.op == OP_CLEAR_ALL)
         return 1'b1;
       return int'(hdr[19:13]) == request.target;
@@ -279,5 +285,53 @@
     endfunction
 
   endclass
+
+  // Disposition counts around a CLEAR_COUNTERS. The pipe counts a pass at
+  // edge n+3 of the edge n that takes it, and the clear edge drops every
+  // count up to and including its own, so the counters read after the clear
+  // are the passes counted at later edges. The clear edge itself is known
+  // only to lie in a window of pipe edges, and the counts name it.
+  class ina_counts;
+
+    longint count_edge [$];
+    disp_t  disp [$];
+
+    function void reset();
+      count_edge.delete();
+      disp.delete();
+    endfunction
+
+    // Passes are logged in the order taken, so their count edges ascend
+    function void count(longint edge_number, disp_t value);
+      count_edge.push_back(edge_number);
+      disp.push_back(value);
+    endfunction
+
+    // Counts of the logged passes counted after a clear at an edge
+    function void after(longint clear_edge, output bit [31:0] counts [4]);
+      foreach (counts[d])
+        counts[d] = '0;
+      for (int i = count_edge.size() - 1; i >= 0 && count_edge[i] > clear_edge; i--)
+        counts[disp[i]] = counts[disp[i]] + 32'd1;
+    endfunction
+
+    // First clear edge from first to last that gives all four values at
+    // once, or -1 if none does
+    function longint clear_edge(bit [31:0] values [4], longint first, longint last);
+      bit [31:0] counts [4];
+      bit        same;
+      for (longint edge_number = first; edge_number <= last; edge_number++) begin
+        after(edge_number, counts);
+        same = 1'b1;
+        foreach (counts[d])
+          if (counts[d] != values[d])
+            same = 1'b0;
+        if (same)
+          return edge_number;
+      end
+      return -1;
+    endfunction
+
+  endclass
 
 endpackage
