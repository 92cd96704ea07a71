diff -ru a/rtl/axil_registers.sv b/rtl/axil_registers.sv
--- a/rtl/axil_registers.sv	2026-12-24 21:17:53.104789618 +0000
+++ b/rtl/axil_registers.sv	2026-12-24 21:17:53.469756092 +0000
@@ -46,7 +46,10 @@
     output logic [CONN_BITS-1:0] counter_conn,
     output logic                 counter_word,
     input  logic                 counter_valid,
-    input  logic [31:0]          counter_data
+    input  logic [31:0]          counter_data,
+
+    // Record filter
+    output logic                 filter_enable
 );
 
     // ------------------------------------------------------------------------
@@ -132,7 +135,8 @@
         .counter_conn    (counter_conn),
         .counter_word    (counter_word),
         .counter_valid   (counter_valid),
-        .counter_data    (counter_data)
+        .counter_data    (counter_data),
+        .filter_enable   (filter_enable)
     );
 
 endmodule
diff -ru a/rtl/axil_slave.sv b/rtl/axil_slave.sv
--- a/rtl/axil_slave.sv	2026-12-24 21:17:53.105651113 +0000
+++ b/rtl/axil_slave.sv	2026-12-24 21:17:53.468269365 +0000
@@ -47,7 +47,8 @@
     // Map
     // ------------------------------------------------------------------------
 
-    localparam logic [31:0] ID_VALUE = 32'h4350_5601;
+    // Release 1.1, revision 2
+    localparam logic [31:0] ID_VALUE = 32'h4350_5602;
 
     localparam logic [1:0] OKAY   = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
@@ -63,7 +64,7 @@
     function automatic target_t decode(input logic [15:0] address);
         if (address[15:2] == 14'd0) begin
             return TARGET_ID;
-        end else if ((address[15:2] >= 14'd1) & (address[15:2] <= 14'd4)) begin
+        end else if ((address[15:2] >= 14'd1) & (address[15:2] <= 14'd5)) begin
             return TARGET_CORE;
         end else if ((address[15:12] == 4'h1) | (address[15:12] == 4'h2)) begin
             return TARGET_CORE;
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv	2026-12-24 21:17:53.107435730 +0000
+++ b/rtl/core_registers.sv	2026-12-24 21:17:53.469383784 +0000
@@ -38,7 +38,10 @@
     output logic [CONN_BITS-1:0] counter_conn,
     output logic                 counter_word,
     input  logic                 counter_valid,
-    input  logic [31:0]          counter_data
+    input  logic [31:0]          counter_data,
+
+    // Record filter
+    output logic                 filter_enable
 );
 
     localparam logic [1:0] OKAY   = 2'b00;
@@ -49,6 +52,7 @@
     localparam logic [13:0] WORD_STATUS   = 14'd2;
     localparam logic [13:0] WORD_RECORDS  = 14'd3;
     localparam logic [13:0] WORD_SEGMENTS = 14'd4;
+    localparam logic [13:0] WORD_FILTER   = 14'd5;
 
     function automatic logic is_counter(input logic [15:0] address);
         return (address[15:12] == 4'h1) | (address[15:12] == 4'h2);
@@ -133,6 +137,8 @@
                 read_value = records;
             end else if (read_word == WORD_SEGMENTS) begin
                 read_value = segments;
+            end else if (read_word == WORD_FILTER) begin
+                read_value = {31'd0, filter_enable};
             end else if (is_counter(read_address)) begin
                 read_code = SLVERR;
             end else begin
@@ -203,7 +209,7 @@
     assign clear_request = write_take & (write_address[15:2] == WORD_CONTROL) & write_strobe[0] & write_data[0];
 
     always_comb begin
-        if ((write_address[15:2] >= WORD_CONTROL) & (write_address[15:2] <= WORD_SEGMENTS)) begin
+        if ((write_address[15:2] >= WORD_CONTROL) & (write_address[15:2] <= WORD_FILTER)) begin
             write_code = OKAY;
         end else if (is_counter(write_address)) begin
             write_code = clearing ? SLVERR : OKAY;
@@ -235,4 +241,15 @@
 
     assign write_ack = write_acked;
 
+    // FILTER.ENABLE takes the held write data in the cycle that the write is
+    // taken, which comes before the write's acknowledge and so before its B
+    // handshake. Only a core reset clears it.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            filter_enable <= 1'b0;
+        end else if (write_take & (write_address[15:2] == WORD_FILTER) & write_strobe[0]) begin
+            filter_enable <= write_data[0];
+        end
+    end
+
 endmodule
diff -ru a/rtl/payload_verifier.sv b/rtl/payload_verifier.sv
--- a/rtl/payload_verifier.sv	2026-12-24 21:17:53.108981979 +0000
+++ b/rtl/payload_verifier.sv	2026-12-24 21:17:53.470079118 +0000
@@ -223,13 +223,22 @@
     // ------------------------------------------------------------------------
 
     logic                   event_stop;
+    logic                   filter_enable;
+    logic                   record_clean;
+    logic                   record_sent;
+
+    // A clean record (class in order, flags MAGIC to PATTERN clear) is
+    // dropped while FILTER.ENABLE is set. It is still built, numbered and
+    // counted in RECORDS; it takes no queue entry.
+    assign record_clean = (record[90:88] == 3'd0) & (record[99:91] == 9'd0);
+    assign record_sent  = record_valid & ~(filter_enable & record_clean);
 
     event_queue u_events (
         .clk          (clk),
         .rst          (core_rst),
         .port_rst     (core_port_rst),
         .scan_en      (scan_en),
-        .record_valid (record_valid),
+        .record_valid (record_sent),
         .record       (record),
         .evt_data     (evt_data),
         .evt_valid    (evt_valid),
@@ -300,7 +309,8 @@
         .counter_conn    (counter_conn),
         .counter_word    (counter_word),
         .counter_valid   (counter_valid),
-        .counter_data    (counter_data)
+        .counter_data    (counter_data),
+        .filter_enable   (filter_enable)
     );
 
     // ------------------------------------------------------------------------
