Release 1.1 reference model: FILTER register (ENABLE, cleared by a core reset
only), the rule that drops clean records, and ID revision 2 (0x43505602).

diff -ru a/model/pv_ref_pkg.sv b/model/pv_ref_pkg.sv
--- a/model/pv_ref_pkg.sv	2026-12-24 22:06:13.536914566 +0000
+++ b/model/pv_ref_pkg.sv	2026-12-24 22:06:22.969128528 +0000
@@ -21,6 +21,10 @@
     localparam int          SWEEP_CYCLES = 256;
     localparam int          CLEAR_LIMIT  = 322;
 
+    // A FILTER write holds the old value for records whose last beat came
+    // this many cycles or more before the later of its AW and W handshakes
+    localparam int          FILTER_OLD_BOUND = 16;
+
     localparam logic [2:0]  CLASS_IN_ORDER  = 3'd0;
     localparam logic [2:0]  CLASS_GAP       = 3'd1;
     localparam logic [2:0]  CLASS_DUPLICATE = 3'd2;
@@ -42,9 +46,10 @@
     localparam logic [15:0] ADDR_STATUS   = 16'h0008;
     localparam logic [15:0] ADDR_RECORDS  = 16'h000C;
     localparam logic [15:0] ADDR_SEGMENTS = 16'h0010;
+    localparam logic [15:0] ADDR_FILTER   = 16'h0014;
     localparam logic [15:0] ADDR_COUNT    = 16'h1000;
     localparam logic [15:0] ADDR_COUNT_END = 16'h3000;
-    localparam logic [31:0] ID_VALUE      = 32'h43505601;
+    localparam logic [31:0] ID_VALUE      = 32'h43505602;
 
     localparam logic [1:0]  RESP_OKAY   = 2'b00;
     localparam logic [1:0]  RESP_SLVERR = 2'b10;
@@ -78,6 +83,20 @@
                r.err_seq | r.err_offset | r.err_crc | r.err_pattern;
     endfunction
 
+    // Framed, in order and unflagged: the records that FILTER.ENABLE drops
+    function automatic bit record_clean(record_t r);
+        return r.kind == CLASS_IN_ORDER && !record_flagged(r);
+    endfunction
+
+    function automatic bit record_dropped(record_t r, bit enable);
+        return enable && record_clean(r);
+    endfunction
+
+    // FILTER.ENABLE after a write, which takes bit 0 under wstrb[0] only
+    function automatic bit filter_written(bit enable, logic [31:0] data, logic [3:0] strobe);
+        return strobe[0] ? data[0] : enable;
+    endfunction
+
     function automatic string record_text(record_t r);
         string flags = "";
         if (r.err_magic)   flags = {flags, " MAGIC"};
@@ -222,6 +241,7 @@
         int          counters        [CONNECTIONS][4];
         bit          resync        = 1;
         logic [15:0] record_number = 0;
+        bit          filter_enable = 0;
 
         function new();
             core_reset();
@@ -239,10 +259,24 @@
             end
         endfunction
 
+        // A clear leaves FILTER as it is
         function void core_reset();
             clear();
             resync        = 1;
             record_number = 16'd0;
+            filter_enable = 0;
+        endfunction
+
+        function void write_filter(logic [31:0] data, logic [3:0] strobe);
+            filter_enable = filter_written(filter_enable, data, strobe);
+        endfunction
+
+        function logic [31:0] filter_word();
+            return {31'd0, filter_enable};
+        endfunction
+
+        function bit drops(record_t r);
+            return record_dropped(r, filter_enable);
         endfunction
 
         function bit seen(logic [9:0] connection);
