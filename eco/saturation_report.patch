diff -ruN base/rtl/cfa_axi.sv work/rtl/cfa_axi.sv
--- base/rtl/cfa_axi.sv	2026-12-23 20:53:12.891881146 +0000
+++ work/rtl/cfa_axi.sv	2026-12-23 20:53:21.349133023 +0000
@@ -33,7 +33,9 @@
   input  logic         flag_overrun,
   input  logic         flag_incomplete,
   input  logic         flag_fault,
+  input  logic         flag_saturated,
   input  logic         alloc_done,
+  input  logic [19:0]  sat_count,
 
   output logic         cfg_enable,
   output logic [1:0]   cfg_array,
@@ -70,6 +72,7 @@
   localparam logic [4:0] INDEX_PHASE_GAIN   = 5'd8;
   localparam logic [4:0] INDEX_PHASE_OFFSET = 5'd9;
   localparam logic [4:0] INDEX_DAMPING      = 5'd10;
+  localparam logic [4:0] INDEX_SAT_COUNT    = 5'd11;
   localparam logic [4:0] INDEX_TABLE_COIL   = 5'd12;
   localparam logic [4:0] INDEX_TABLE_COMMIT = 5'd13;
   localparam logic [4:0] INDEX_TABLE_FETCH  = 5'd14;
@@ -132,6 +135,7 @@
   logic        status_overrun;
   logic        status_incomplete;
   logic        status_fault;
+  logic        status_saturated;
   logic        table_pending;
   logic [15:0] alloc_count;
   logic [31:0] offset_x;
@@ -146,7 +150,7 @@
 
   // Decode the listed addresses
   function automatic logic listed(input logic [4:0] index, input logic outside);
-    return !outside && (index <= INDEX_DAMPING || (index >= INDEX_TABLE_COIL && index <= INDEX_TABLE_FETCH) ||
+    return !outside && (index <= INDEX_SAT_COUNT || (index >= INDEX_TABLE_COIL && index <= INDEX_TABLE_FETCH) ||
                         (index[4] && index[3:0] < 4'(STAGE_WORDS)));
   endfunction
 
@@ -293,7 +297,7 @@
       case (ar_index)
         INDEX_ID:           read_value = ID_VALUE;
         INDEX_CONTROL:      read_value = {22'd0, control_array, 7'd0, control_enable};
-        INDEX_STATUS:       read_value = {21'd0, status_fault, status_incomplete, status_overrun, 6'd0, table_pending, busy};
+        INDEX_STATUS:       read_value = {20'd0, status_saturated, status_fault, status_incomplete, status_overrun, 6'd0, table_pending, busy};
         INDEX_ALLOC_COUNT:  read_value = {16'd0, alloc_count};
         INDEX_OFFSET_X:     read_value = offset_x;
         INDEX_OFFSET_Y:     read_value = offset_y;
@@ -302,6 +306,7 @@
         INDEX_PHASE_GAIN:   read_value = {8'd0, phase_gain};
         INDEX_PHASE_OFFSET: read_value = {16'd0, phase_offset};
         INDEX_DAMPING:      read_value = damping_value;
+        INDEX_SAT_COUNT:    read_value = {8'd0, sat_count[19:12], 2'd0, sat_count[11:6], 2'd0, sat_count[5:0]};
         INDEX_TABLE_COIL:   read_value = {24'd0, table_coil};
         default:            read_value = '0;
       endcase
@@ -406,6 +411,7 @@
       status_overrun <= 1'b0;
       status_incomplete <= 1'b0;
       status_fault <= 1'b0;
+      status_saturated <= 1'b0;
       alloc_done_seen <= 1'b0;
       alloc_count <= '0;
     end else begin
@@ -413,6 +419,7 @@
       status_overrun <= flag_overrun || (status_overrun && !(status_clear && write_data[8]));
       status_incomplete <= flag_incomplete || (status_incomplete && !(status_clear && write_data[9]));
       status_fault <= flag_fault || (status_fault && !(status_clear && write_data[10]));
+      status_saturated <= flag_saturated || (status_saturated && !(status_clear && write_data[11]));
       if (alloc_done_seen) begin
         alloc_count <= alloc_count + 16'd1;
       end
diff -ruN base/rtl/cfa_output.sv work/rtl/cfa_output.sv
--- base/rtl/cfa_output.sv	2026-12-23 20:53:12.892845044 +0000
+++ work/rtl/cfa_output.sv	2026-12-23 20:53:21.349396678 +0000
@@ -26,6 +26,8 @@
   output logic [63:0]           cur_data,
   output logic                  alloc_done,
   output logic                  flag_fault,
+  output logic                  flag_saturated,
+  output logic [19:0]           sat_count,
   output logic [31:0]           tbl_limits_rdata
 );
 
@@ -433,7 +435,27 @@
     end
   end
 
-  // Register the end of the allocation, one cycle after the last transfer
+  // Count the frame's valid and saturated entries as its words are formed, never from cur_ready
+  logic [5:0] frame_valid;
+  logic [5:0] frame_saturated;
+  logic [1:0] word_saturated;
+
+  assign word_saturated = 2'(first[24]) + ((consumed == COUNT_BITS'(2)) ? 2'(second[24]) : 2'd0);
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      frame_valid     <= '0;
+      frame_saturated <= '0;
+    end else if (alloc_start) begin
+      frame_valid     <= '0;
+      frame_saturated <= '0;
+    end else if (consumed != '0) begin
+      frame_valid     <= frame_valid + 6'(consumed);
+      frame_saturated <= frame_saturated + 6'(word_saturated);
+    end
+  end
+
+
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       alloc_done <= 1'b0;
@@ -442,4 +464,32 @@
     end
   end
 
+  // Load the saturation report in the cycle in which the register file counts the allocation, from
+  // alloc_done registered once more as the register file takes it. The allocation number follows
+  // ALLOC_COUNT's low byte, since both clear with the core and count the same pulse.
+  logic       count_pulse;
+  logic [5:0] report_saturated;
+  logic [5:0] report_valid;
+  logic [7:0] report_number;
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      count_pulse      <= 1'b0;
+      flag_saturated   <= 1'b0;
+      report_saturated <= '0;
+      report_valid     <= '0;
+      report_number    <= '0;
+    end else begin
+      count_pulse    <= alloc_done;
+      flag_saturated <= alloc_done & (frame_saturated != '0);
+      if (count_pulse) begin
+        report_saturated <= frame_saturated;
+        report_valid     <= frame_valid;
+        report_number    <= report_number + 8'd1;
+      end
+    end
+  end
+
+  assign sat_count = {report_number, report_valid, report_saturated};
+
 endmodule
diff -ruN base/rtl/spurrite_cfa.sv work/rtl/spurrite_cfa.sv
--- base/rtl/spurrite_cfa.sv	2026-12-23 20:53:12.893454878 +0000
+++ work/rtl/spurrite_cfa.sv	2026-12-23 20:53:21.348713516 +0000
@@ -83,6 +83,8 @@
   logic           flag_overrun;
   logic           flag_incomplete;
   logic           flag_fault;
+  logic           flag_saturated;
+  logic [19:0]    sat_count;
 
   logic [31:0]    work_x;
   logic [31:0]    work_y;
@@ -171,7 +173,9 @@
     .flag_overrun       (flag_overrun),
     .flag_incomplete    (flag_incomplete),
     .flag_fault         (flag_fault),
+    .flag_saturated     (flag_saturated),
     .alloc_done         (alloc_done),
+    .sat_count          (sat_count),
     .cfg_enable         (cfg_enable),
     .cfg_array          (cfg_array),
     .cfg_offset_x       (cfg_offset_x),
@@ -369,6 +373,8 @@
     .cur_data         (cur_data),
     .alloc_done       (alloc_done),
     .flag_fault       (flag_fault),
+    .flag_saturated   (flag_saturated),
+    .sat_count        (sat_count),
     .tbl_limits_rdata (tbl_limits_rdata)
   );
 
