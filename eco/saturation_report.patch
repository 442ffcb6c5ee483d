diff -ruN base/model/cfa_model_pkg.sv work/model/cfa_model_pkg.sv
--- base/model/cfa_model_pkg.sv
+++ work/model/cfa_model_pkg.sv
@@ -609,6 +609,29 @@
     return words;
   endfunction
 
+  // SAT_COUNT once ALLOC_COUNT has counted the frame, alloc_count being the count after it
+  function automatic logic [31:0] saturation_count(current_words_t words, logic [15:0] alloc_count);
+    logic [5:0] valid;
+    logic [5:0] saturated;
+    valid = '0;
+    saturated = '0;
+    foreach (words[i]) begin
+      for (int half = 0; half < 2; half++) begin
+        valid = valid + 6'(words[i].data[32 * half + 24]);
+        saturated = saturated + 6'(words[i].data[32 * half + 25]);
+      end
+    end
+    return {8'd0, alloc_count[7:0], 2'd0, valid, 2'd0, saturated};
+  endfunction
+
+  // STATUS.SATURATED is raised by a frame with a saturated entry
+  function automatic logic frame_saturated(current_words_t words);
+    foreach (words[i]) begin
+      if (words[i].data[25] || words[i].data[57]) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic current_words_t expected_words(const ref coil_table_t coils, input settings_t settings,
                                                     input sample_t sample);
     /*verilator no_inline_task*/
diff -ruN base/rtl/cfa_axi.sv work/rtl/cfa_axi.sv
--- base/rtl/cfa_axi.sv
+++ work/rtl/cfa_axi.sv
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
--- base/rtl/cfa_output.sv
+++ work/rtl/cfa_output.sv
@@ -26,6 +26,8 @@
   output logic [63:0]           cur_data,
   output logic                  alloc_done,
   output logic                  flag_fault,
+  output logic                  flag_saturated,
+  output logic [19:0]           sat_count,
   output logic [31:0]           tbl_limits_rdata
 );
 
@@ -433,6 +435,33 @@
     end
   end
 
+  // Count the frame's valid and saturated entries as its words are formed, never from cur_ready. Each word's
+  // counts are registered before they are added, which keeps the entry multiplexers off the adders. The last
+  // word's counts are in the totals two cycles after its load, ahead of the earliest alloc_done.
+  logic [1:0] word_valid;
+  logic [1:0] word_saturated;
+  logic [5:0] frame_valid;
+  logic [5:0] frame_saturated;
+
+  always_ff @(posedge clk or negedge core_reset_n) begin
+    if (!core_reset_n) begin
+      word_valid      <= '0;
+      word_saturated  <= '0;
+      frame_valid     <= '0;
+      frame_saturated <= '0;
+    end else if (alloc_start) begin
+      word_valid      <= '0;
+      word_saturated  <= '0;
+      frame_valid     <= '0;
+      frame_saturated <= '0;
+    end else begin
+      word_valid      <= 2'(consumed);
+      word_saturated  <= 2'(first[24] & (consumed != '0)) + ((consumed == COUNT_BITS'(2)) ? 2'(second[24]) : 2'd0);
+      frame_valid     <= frame_valid + 6'(word_valid);
+      frame_saturated <= frame_saturated + 6'(word_saturated);
+    end
+  end
+
   // Register the end of the allocation, one cycle after the last transfer
   always_ff @(posedge clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
@@ -442,4 +471,32 @@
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
--- base/rtl/spurrite_cfa.sv
+++ work/rtl/spurrite_cfa.sv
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
 
diff -ruN base/tb/run.sh work/tb/run.sh
--- base/tb/run.sh
+++ work/tb/run.sh
@@ -18,6 +18,7 @@
   "+test=review"
   "+test=precision"
   "+test=races"
+  "+test=saturation"
 )
 if [ -n "${RUNS:-}" ]; then
   IFS=',' read -r -a runs <<< "$RUNS"
diff -ruN base/tb/spurrite_cfa_tb.sv work/tb/spurrite_cfa_tb.sv
--- base/tb/spurrite_cfa_tb.sv
+++ work/tb/spurrite_cfa_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [15:0] REG_PHASE_GAIN   = 16'h0020;
   localparam logic [15:0] REG_PHASE_OFFSET = 16'h0024;
   localparam logic [15:0] REG_DAMPING      = 16'h0028;
+  localparam logic [15:0] REG_SAT_COUNT    = 16'h002c;
   localparam logic [15:0] REG_TABLE_COIL   = 16'h0030;
   localparam logic [15:0] REG_TABLE_COMMIT = 16'h0034;
   localparam logic [15:0] REG_TABLE_FETCH  = 16'h0038;
@@ -177,7 +178,18 @@
   bit          flag_overrun = 0;
   bit          flag_incomplete = 0;
   bit          flag_fault = 0;
+  bit          flag_saturated = 0;
+  logic [31:0] sat_count = '0;
   int          completed = 0;
+
+  // SAT_COUNT and SATURATED of a finished allocation, due two edges after its last transfer
+  bit          count_due = 0;
+  int          count_cycle = 0;
+  logic [31:0] count_value;
+  bit          count_raise;
+  int          counted_allocations = 0;
+  int          status_writes_open = 0;
+  bit          status_write_seen = 0;
   int          allocations = 0;
   int          max_latency = 0;
   int          active_histogram [49];
@@ -207,6 +219,9 @@
     flag_overrun      = 0;
     flag_incomplete   = 0;
     flag_fault        = 0;
+    flag_saturated    = 0;
+    sat_count         = '0;
+    count_due         = 0;
     completed         = 0;
   endfunction
 
@@ -236,6 +251,7 @@
     expected_allocation allocation;
     current_word_t      seen;
     current_word_t      want;
+    current_words_t     frame;
     bit                 primary_match;
     bit                 alternative_match;
     int                 latency;
@@ -284,10 +300,20 @@
       running = 0;
       end_cycle = cycle;
       completed++;
+
+      // Judge the report by the candidate that the stream followed
+      frame = allocation.alternative_viable && !allocation.primary_viable ? allocation.alternative : allocation.primary;
+      count_value = saturation_count(frame, 16'(completed));
+      count_raise = frame_saturated(frame);
+      count_cycle = cycle + 2;
+      count_due = 1;
     end
   endfunction
 
+  int core_resets = 0;
+
   task automatic flush_core();
+    core_resets++;
     pending.delete();
     running = 0;
     stream_held = 0;
@@ -300,6 +326,15 @@
   always @(posedge clk) begin
     cycle++;
 
+    // Count the allocation in the register mirror
+    if (count_due && cycle == count_cycle) begin
+      sat_count = count_value;
+      if (count_raise) flag_saturated = 1;
+      status_write_seen = status_writes_open > 0;
+      count_due = 0;
+      counted_allocations++;
+    end
+
     // Pass-through, also in reset
     if (cycle > 2) begin
       if (cmd_out_valid !== pass_valid || (pass_valid && cmd_out_data !== pass_data)) begin
@@ -522,10 +557,15 @@
     bus_next_id     = (bus_next_id + 1) % 64;
     bus_done[request.id] = 0;
     if (address == REG_CONTROL) control_writes++;
+    if (address == REG_STATUS) begin
+      status_writes_open++;
+      status_write_seen = 1;
+    end
     write_requests.push_back(request);
     while (!bus_done[request.id]) @(negedge clk);
     response = bus_response[request.id];
     if (address == REG_CONTROL) control_writes--;
+    if (address == REG_STATUS) status_writes_open--;
   endtask
 
   task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output int response);
@@ -588,6 +628,7 @@
       REG_PHASE_GAIN:   return {8'd0, regs.phase_gain};
       REG_PHASE_OFFSET: return {16'd0, regs.phase_offset};
       REG_DAMPING:      return regs.damping;
+      REG_SAT_COUNT:    return sat_count;
       REG_TABLE_COIL:   return {24'd0, table_coil};
       default: begin
         if (address >= REG_STAGE && address <= REG_STAGE + 16'h28) return staging[(address - REG_STAGE) / 4];
@@ -597,7 +638,7 @@
   endfunction
 
   function automatic bit register_listed(logic [15:0] address);
-    if (address <= REG_DAMPING && address[1:0] == 2'd0) return 1;
+    if (address <= REG_SAT_COUNT && address[1:0] == 2'd0) return 1;
     if (address >= REG_TABLE_COIL && address <= REG_TABLE_FETCH && address[1:0] == 2'd0) return 1;
     if (address >= REG_STAGE && address <= REG_STAGE + 16'h28 && address[1:0] == 2'd0) return 1;
     return 0;
@@ -625,6 +666,7 @@
         if (cleared[8]) flag_overrun = 0;
         if (cleared[9]) flag_incomplete = 0;
         if (cleared[10]) flag_fault = 0;
+        if (cleared[11]) flag_saturated = 0;
       end
       REG_OFFSET_X:     regs.offset_x = merged;
       REG_OFFSET_Y:     regs.offset_y = merged;
@@ -672,13 +714,69 @@
     logic [31:0] data;
     int          response;
     bus_read(REG_STATUS, data, response);
-    if (response != OKAY || data[0] !== busy || data[10:8] !== {flag_fault, flag_incomplete, flag_overrun} ||
-        data[31:11] !== 0 || data[7:2] !== 0) begin
-      fail($sformatf("STATUS %08x response %0d, expected busy %0d fault %0d incomplete %0d overrun %0d",
-                     data, response, busy, flag_fault, flag_incomplete, flag_overrun));
+    if (response != OKAY || data[0] !== busy || data[11:8] !== {flag_saturated, flag_fault, flag_incomplete, flag_overrun} ||
+        data[31:12] !== 0 || data[7:2] !== 0) begin
+      fail($sformatf("STATUS %08x response %0d, expected busy %0d saturated %0d fault %0d incomplete %0d overrun %0d",
+                     data, response, busy, flag_saturated, flag_fault, flag_incomplete, flag_overrun));
     end
   endtask
 
+  // Read SAT_COUNT and STATUS.SATURATED after every counted allocation. A read that meets a change or a
+  // reset may return the value on either side of it, and SATURATED is not judged when a STATUS write was
+  // open since the raise, because the mirror follows a clear only at its response.
+  int report_reads = 0;
+  int reports_checked = 0;
+  int reports_cut = 0;
+  int reports_missed = 0;
+  int flags_checked = 0;
+  bit monitor_busy = 0;
+
+  initial begin
+    logic [31:0] data;
+    int          response;
+    logic [31:0] previous;
+    bit          flag_before;
+    int          resets_before;
+    forever begin
+      wait (counted_allocations != report_reads);
+      monitor_busy = 1;
+      @(negedge clk);
+      if (counted_allocations - report_reads > 1) reports_missed += counted_allocations - report_reads - 1;
+      report_reads = counted_allocations;
+
+      // SAT_COUNT, read again after an AXI reset cuts the read off
+      do begin
+        wait (s_axi_aresetn === 1'b1);
+        resets_before = core_resets;
+        previous = sat_count;
+        bus_read(REG_SAT_COUNT, data, response);
+      end while (response == LOST);
+      if (core_resets != resets_before) begin
+        reports_cut++;
+        if (!(response == SLVERR && data === 32'd0) && !(response == OKAY && (data === previous || data === 32'd0))) begin
+          fail($sformatf("SAT_COUNT %08x response %0d across a core reset, expected %08x or 0", data, response, previous));
+        end
+      end else if (response != OKAY || (data !== previous && data !== sat_count)) begin
+        fail($sformatf("SAT_COUNT %08x response %0d after allocation %0d, expected %08x", data, response,
+                       completed, sat_count));
+      end else begin
+        reports_checked++;
+      end
+
+      // SATURATED
+      resets_before = core_resets;
+      flag_before = flag_saturated;
+      bus_read(REG_STATUS, data, response);
+      if (response == OKAY && core_resets == resets_before && !status_write_seen && status_writes_open == 0) begin
+        if (data[11] !== flag_before && data[11] !== flag_saturated) begin
+          fail($sformatf("STATUS %08x after allocation %0d, expected SATURATED %0d", data, completed, flag_saturated));
+        end
+        flags_checked++;
+      end
+      monitor_busy = 0;
+    end
+  end
+
   // Table loading
   function automatic coil_record_t random_record(int coil, bit present, int style);
     /*verilator no_inline_task*/
@@ -959,6 +1057,11 @@
     drain_commands();
     while (pending.size() > 0 && cycle - start < 40000) @(negedge clk);
     if (pending.size() > 0) fail($sformatf("%0d allocations never completed", pending.size()));
+    wait_cycles(3);
+    while ((counted_allocations != report_reads || monitor_busy) && cycle - start < 40000) @(negedge clk);
+    $display("run %s: SAT_COUNT read after %0d of %0d counted allocations, %0d more across a core reset, SATURATED judged %0d times",
+             test_name, reports_checked, counted_allocations, reports_cut, flags_checked);
+    if (reports_missed > 0) fail($sformatf("bench: %0d counted allocations had no SAT_COUNT read of their own", reports_missed));
     $display("run %s: %0d allocations, %0d completed since the last core reset, %0d cycles", test_name,
              allocations, completed, cycle);
     for (int n = 0; n <= 48; n++) begin
@@ -1296,6 +1399,7 @@
     check_status(0);
     check_register(REG_ALLOC_COUNT, 32'd0);
     check_register(REG_DAMPING, DAMPING_FLOOR);
+    check_register(REG_SAT_COUNT, 32'd0);
     for (logic [15:0] a = REG_OFFSET_X; a <= REG_PHASE_OFFSET; a += 4) check_register(a, 32'd0);
     check_register(REG_TABLE_COIL, 32'd0);
     for (int i = 0; i < 11; i++) check_register(REG_STAGE + 16'(4 * i), 32'd0);
@@ -1314,8 +1418,20 @@
       end
     end
 
+    // Write each CONTROL field alone, whatever the random strobes above gave
+    write_register(REG_CONTROL, 32'h0000_0200, 4'b0010);
+    check_register(REG_CONTROL, register_value(REG_CONTROL));
+    write_register(REG_CONTROL, 32'h0000_0100, 4'b0001);
+    check_register(REG_CONTROL, register_value(REG_CONTROL));
+
+    $display("traffic: writes to the read-only SAT_COUNT");
+    for (int i = 0; i < 3; i++) begin
+      write_register(REG_SAT_COUNT, $urandom, i == 0 ? 4'hf : 4'($urandom_range(1, 15)));
+      check_register(REG_SAT_COUNT, register_value(REG_SAT_COUNT));
+    end
+
     $display("traffic: addresses that are not listed");
-    unlisted = '{16'h002c, 16'h003c, 16'h006c, 16'h0070, 16'h0100, 16'h4000, 16'h8000, 16'hfffc};
+    unlisted = '{16'h003c, 16'h006c, 16'h0070, 16'h0100, 16'h4000, 16'h8000, 16'hfffc};
     foreach (unlisted[i]) begin
       bus_write(unlisted[i], $urandom, 4'hf, random_order(), write_response);
       if (write_response != SLVERR) fail($sformatf("write %04x: response %0d, expected SLVERR", unlisted[i], write_response));
@@ -1593,6 +1709,7 @@
     check_register(REG_CONTROL, 32'd0);
     check_status(0);
     check_register(REG_ALLOC_COUNT, 32'd0);
+    check_register(REG_SAT_COUNT, 32'd0);
     check_register(REG_OFFSET_X, 32'd0);
     check_register(REG_FOOT_Y, 32'd0);
     check_register(REG_DAMPING, DAMPING_FLOOR);
@@ -1858,6 +1975,7 @@
       write_across_reset(REG_OFFSET_X, 32'd0, value, "both resets during a write");
       check_register(REG_CONTROL, 32'd0);
       check_register(REG_ALLOC_COUNT, 32'd0);
+      check_register(REG_SAT_COUNT, 32'd0);
       check_register(REG_DAMPING, DAMPING_FLOOR);
       configure(settings);
       run_sample(sample, settings.array_number);
@@ -2010,9 +2128,16 @@
     end
   end
 
+  realtime read_accept_time = 0.0;
+  bit      read_watch = 0;
+
   always @(posedge s_axi_aclk) begin
     if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_accept_time = $realtime;
     if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_accept_time = $realtime;
+    if (read_watch && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+      read_accept_time = $realtime;
+      read_watch = 0;
+    end
   end
 
   // Count clk edges from one sampled event to another
@@ -2195,6 +2320,379 @@
     race_status_clear(settings);
   endtask
 
+  // Coil records with limits of 0 to 0.125 A, which clamp most currents of a large wrench. The offset trim
+  // is cleared, so that a zero wrench gives zero currents and clamps no entry even at a limit of 0.
+  task automatic load_low_limits(int first_column, int last_column, int first_row, int last_row);
+    coil_record_t record;
+    for (int row = first_row; row <= last_row; row++) begin
+      for (int column = first_column; column <= last_column; column++) begin
+        record = random_record(16 * row + column, 1, 0);
+        record.limits[11:0] = 12'($urandom_range(0, 8));
+        record.limits[31:24] = '0;
+        load_coil(16 * row + column, record);
+      end
+    end
+  endtask
+
+  function automatic int saturated_entries(settings_t settings, sample_t sample);
+    allocation_t result;
+    logic [31:0] report;
+    result = evaluate(tables, settings, sample);
+    report = saturation_count(pack_words(result, settings), 16'd0);
+    return int'(report[5:0]);
+  endfunction
+
+  // Sample whose frame has from low to high saturated entries, from wrenches of random scale. A zero
+  // wrench clamps none.
+  function automatic sample_t saturating_sample(settings_t settings, int low, int high);
+    sample_t sample;
+    sample_t best_sample;
+    int      best;
+    int      saturated;
+    int      scale;
+    best = -1;
+    for (int k = 0; k < (low > 16 ? 400 : 40); k++) begin
+      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
+      if (high == 0) return sample;
+      scale = $urandom_range(low > 16 ? 23 : 1, 24);
+      foreach (sample.wrench[j]) sample.wrench[j] = 24'($signed($urandom) >>> (32 - scale));
+      saturated = saturated_entries(settings, sample);
+      if (saturated >= low && saturated <= high) return sample;
+      if (saturated > best) begin
+        best = saturated;
+        best_sample = sample;
+      end
+    end
+    if (low == 0 || best < 1) fail($sformatf("bench: no sample with %0d to %0d saturated entries", low, high));
+    return best_sample;
+  endfunction
+
+  // Run a sample and hold its last word; return at an aclk edge with the word still held
+  task automatic hold_last_word(settings_t settings, sample_t sample);
+    hold_last = 1;
+    run_sample(sample, settings.array_number);
+    while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
+    repeat (3) @(posedge clk);
+    @(posedge s_axi_aclk);
+    #1;
+  endtask
+
+  task automatic release_last_word(int delay);
+    repeat (delay) @(posedge clk);
+    #1;
+    hold_last = 0;
+  endtask
+
+  // The count, and so the raise of SATURATED, falls in the cycle after the one that starts at the last
+  // transfer. Offsets are taken from that cycle, as the interface's table of flag races takes them.
+  function automatic int count_offset(realtime access_time);
+    return edges_between(last_transfer_time, access_time) - 1;
+  endfunction
+
+  // Clear SATURATED in the cycles around its raise
+  task automatic saturation_clear_race(settings_t settings);
+    sample_t     sample;
+    int          response;
+    logic [31:0] data;
+    int          offset;
+    bit          kept;
+    bit          seen [3];
+
+    $display("saturation: STATUS clear in the cycles around the raise of SATURATED");
+    foreach (seen[i]) seen[i] = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      sample = saturating_sample(settings, 1, 48);
+      write_register(REG_STATUS, 32'h0000_0800);
+      hold_last_word(settings, sample);
+      fork
+        bus_write(REG_STATUS, 32'h0000_0800, 4'hf, TOGETHER, response);
+        release_last_word(delay);
+      join
+      if (response != OKAY) fail($sformatf("STATUS clear beside the raise: response %0d", response));
+      wait_idle();
+      bus_read(REG_STATUS, data, response);
+      kept = data[11];
+      offset = count_offset(address_accept_time > data_accept_time ? address_accept_time : data_accept_time);
+      if (offset >= -1 && offset <= 1) begin
+        seen[offset + 1] = 1;
+        $display("saturation: clear %0s the raise: SATURATED %0s",
+                 offset < 0 ? "one cycle before" : offset == 0 ? "in the cycle of" : "one cycle after",
+                 kept ? "set" : "clear");
+      end
+      if (response != OKAY || kept != (offset <= 0)) begin
+        fail($sformatf("SATURATED: clear %0d cycles from the raise left it %0s, expected %0s", offset,
+                       kept ? "set" : "clear", offset <= 0 ? "set" : "clear"));
+      end
+      flag_saturated = kept;
+      check_status(0);
+    end
+    foreach (seen[i]) begin
+      if (!seen[i]) fail($sformatf("bench: no trial put the SATURATED clear %0d cycles from the raise", i - 1));
+    end
+  endtask
+
+  // Read SAT_COUNT or ALLOC_COUNT in the cycles around the count. The interface document names no cycle in
+  // which a read samples a register, so each read may return the old or the new value, whole. The outcome
+  // must not turn back as the read moves later, and both registers must turn at the same offset, since
+  // both change with the count.
+  task automatic saturation_read_race(settings_t settings);
+    sample_t     sample;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    int          response;
+    int          offset;
+    bit          turned [int];
+    int          first_new [2];
+    string       name;
+
+    $display("saturation: SAT_COUNT and ALLOC_COUNT read in the cycles around the count");
+    for (int register = 0; register < 2; register++) begin
+      address = register == 0 ? REG_SAT_COUNT : REG_ALLOC_COUNT;
+      name = register == 0 ? "SAT_COUNT" : "ALLOC_COUNT";
+      turned.delete();
+      for (int delay = 0; delay < 8; delay++) begin
+        sample = saturating_sample(settings, $urandom_range(0, 24), 48);
+        old_value = register_value(address);
+        hold_last_word(settings, sample);
+        read_watch = 1;
+        fork
+          bus_read(address, data, response);
+          release_last_word(delay);
+        join
+        wait_idle();
+        offset = count_offset(read_accept_time);
+        if (response != OKAY || (data !== old_value && data !== register_value(address))) begin
+          fail($sformatf("%s read %0d cycles from the count: %08x response %0d, expected the old %08x or the new %08x",
+                         name, offset, data, response, old_value, register_value(address)));
+        end
+        turned[offset] = data === register_value(address);
+      end
+
+      // Judge the sweep
+      first_new[register] = 99;
+      foreach (turned[o]) begin
+        if (turned[o] && o < first_new[register]) first_new[register] = o;
+      end
+      foreach (turned[o]) begin
+        if (!turned[o] && o > first_new[register]) fail($sformatf("%s read %0d cycles from the count returned the old value", name, o));
+      end
+      for (int o = -1; o <= 1; o++) begin
+        if (!turned.exists(o)) begin
+          fail($sformatf("bench: no %s read was accepted %0d cycles from the count", name, o));
+        end else begin
+          $display("saturation: %s read accepted %0s the count: %0s value", name,
+                   o < 0 ? "one cycle before" : o == 0 ? "in the cycle of" : "one cycle after", turned[o] ? "new" : "old");
+        end
+      end
+    end
+    if (first_new[0] != first_new[1]) begin
+      fail($sformatf("SAT_COUNT turns %0d cycles from the count, ALLOC_COUNT %0d", first_new[0], first_new[1]));
+    end
+  endtask
+
+  // Commit each next sample at the edge after the last transfer, the first edge at which it is accepted
+  task automatic saturation_back_to_back(settings_t settings, int count);
+    sample_t sample;
+    sample_t next;
+
+    $display("saturation: %0d allocations back to back", count);
+    sample = saturating_sample(settings, 0, 48);
+    hold_last = 1;
+    run_sample(sample, settings.array_number);
+    for (int n = 0; n < count; n++) begin
+      write_register(REG_FOOT_X, $urandom_range(32'(PITCH / 2), 32'(5 * PITCH)));
+      write_register(REG_FOOT_Y, $urandom_range(32'(PITCH / 2), 32'(4 * PITCH)));
+      if ($urandom_range(0, 3) == 0) next = saturating_sample(regs, 0, 0);
+      else next = saturating_sample(regs, 0, 48);
+      if (n % 16 == 5) write_register(REG_STATUS, 32'h0000_0800);
+      queue_position(next);
+      queue_wrench_head(next, settings.array_number);
+      drain_commands();
+      while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
+      repeat (3) @(posedge clk);
+      #1;
+      hold_last = 0;
+      @(posedge clk);
+      #1;
+      hold_last = n < count - 1;
+      queue_commit(next, settings.array_number);
+      drain_commands();
+      if (!running) fail($sformatf("back to back: commit %0d was not accepted", n));
+      if (n % 40 == 39) $display("saturation: %0d allocations back to back sent", n + 1);
+    end
+    hold_last = 0;
+    wait_idle();
+    write_register(REG_FOOT_X, 32'(settings.foot_x));
+    write_register(REG_FOOT_Y, 32'(settings.foot_y));
+    check_register(REG_ALLOC_COUNT, 32'(completed));
+    check_register(REG_SAT_COUNT, sat_count);
+    check_status(0);
+  endtask
+
+  // SAT_COUNT, STATUS.SATURATED and their reset, race and stream cases
+  task automatic test_saturation();
+    settings_t    settings;
+    sample_t      sample;
+    allocation_t  result;
+    current_words_t words;
+    logic [31:0]  report;
+    logic [31:0]  data;
+    logic [31:0]  previous;
+    int           response;
+    int           count;
+    settings_t    fault_settings;
+
+    command_noise = 1;
+    settings = standard_settings(2'($urandom));
+    settings.offset_x = '0;
+    settings.offset_y = '0;
+    $display("saturation: loading coils of columns 3 to 12, rows 4 to 11 with low limits");
+    load_low_limits(3, 12, 4, 11);
+    configure(settings);
+
+    $display("saturation: frames without, with some and with most entries clamped");
+    run_sample(saturating_sample(settings, 0, 0), settings.array_number);
+    wait_idle();
+    check_register(REG_SAT_COUNT, {8'd0, 8'd1, 2'd0, 6'd48, 8'd0});
+    check_status(0);
+    run_sample(saturating_sample(settings, 1, 8), settings.array_number);
+    wait_idle();
+    check_register(REG_SAT_COUNT, sat_count);
+    check_status(0);
+    if (!flag_saturated) fail("bench: the frame with saturated entries did not raise SATURATED in the mirror");
+    run_sample(saturating_sample(settings, 32, 48), settings.array_number);
+    wait_idle();
+    if (sat_count[5:0] < 6'd32) fail("bench: no frame with 32 or more saturated entries");
+    check_register(REG_SAT_COUNT, sat_count);
+
+    $display("saturation: SAT_COUNT ignores writes, and only bit 11 clears SATURATED");
+    write_register(REG_SAT_COUNT, 32'hffff_ffff);
+    write_register(REG_SAT_COUNT, 32'h0000_0000, 4'($urandom_range(1, 15)));
+    check_register(REG_SAT_COUNT, sat_count);
+    command_queue.push_back(wrench_word(WRENCH_2, settings.array_number, 24'($urandom), 24'($urandom)));
+    drain_commands();
+    wait_cycles(4);
+    check_status(0);
+    write_register(REG_STATUS, 32'h0000_0700);
+    check_status(0);
+    write_register(REG_STATUS, 32'h0000_0800, 4'b1101);
+    check_status(0);
+    write_register(REG_STATUS, 32'h0000_0800);
+    check_status(0);
+    run_sample(saturating_sample(settings, 0, 0), settings.array_number);
+    wait_idle();
+    check_register(REG_SAT_COUNT, sat_count);
+    check_status(0);
+
+    $display("saturation: empty frame after a saturated one");
+    run_sample(saturating_sample(settings, 1, 48), settings.array_number);
+    write_register(REG_STATUS, 32'h0000_0800);
+    wait_idle();
+    check_status(0);
+    write_register(REG_STATUS, 32'h0000_0800);
+    write_register(REG_FOOT_X, 32'd0);
+    sample = saturating_sample(regs, 0, 0);
+    choose_wrench(regs, sample, 64);
+    if (active_count(regs, sample) != 0) fail("bench: the empty frame has active coils");
+    run_sample(sample, settings.array_number);
+    wait_idle();
+    check_register(REG_SAT_COUNT, {8'd0, 8'(completed), 16'd0});
+    check_status(0);
+    write_register(REG_FOOT_X, 32'(settings.foot_x));
+
+    // No legal damping makes the solver fault (interface document, Status flags) and DAMPING refuses every
+    // other value, so no fault frame can be made at the ports, and the bench forces no internal signal.
+    // Check instead that the model counts no saturated entry in its own fault frame, from a negative damping.
+    $display("saturation: fault frame, in the model alone");
+    write_register(REG_DAMPING, 32'hd400_0000);
+    check_register(REG_DAMPING, regs.damping);
+    fault_settings = regs;
+    fault_settings.damping = 32'hff7f_ffff;
+    sample = saturating_sample(regs, 1, 48);
+    result = evaluate(tables, fault_settings, sample);
+    words = pack_words(result, fault_settings);
+    report = saturation_count(words, 16'd7);
+    if (!result.fault || report !== {8'd0, 8'd7, 2'd0, 6'(result.active_count), 8'd0} || frame_saturated(words)) begin
+      fail($sformatf("bench: model fault frame of %0d coils reports %08x, fault %0d", result.active_count, report,
+                     result.fault));
+    end
+
+    $display("saturation: stream stalled in the middle of a frame");
+    for (int i = 0; i < 3; i++) begin
+      previous = sat_count;
+      ready_percent = 100;
+      run_sample(saturating_sample(settings, 4, 48), settings.array_number);
+      while (pending.size() == 0 || pending[0].index < 1 + 4 * i) @(negedge clk);
+      ready_percent = 0;
+      wait_cycles(40 + 60 * i);
+      check_register(REG_SAT_COUNT, previous);
+      ready_percent = i == 2 ? 30 : 100;
+      wait_idle();
+      check_register(REG_SAT_COUNT, sat_count);
+      check_status(0);
+    end
+    ready_percent = 100;
+
+    saturation_clear_race(settings);
+    saturation_read_race(settings);
+
+    if (!$value$plusargs("allocations=%d", count)) count = 240;
+    saturation_back_to_back(settings, count);
+    if (completed >= 256) $display("saturation: ALLOC_COUNT at %0d, SAT_COUNT[23:16] at %0d", completed, sat_count[23:16]);
+
+    $display("saturation: AXI reset alone in the middle of a frame");
+    ready_percent = 30;
+    run_sample(saturating_sample(settings, 1, 48), settings.array_number);
+    while (pending.size() == 0 || pending[0].index < 2) @(negedge clk);
+    previous = sat_count;
+    fork
+      bus_read(REG_SAT_COUNT, data, response);
+      begin
+        wait_cycles(2);
+        axi_reset(8);
+      end
+    join
+    if (response != LOST && (response != OKAY || data !== previous)) begin
+      fail($sformatf("SAT_COUNT read cut by the AXI reset: %08x response %0d", data, response));
+    end
+    bus_read(REG_SAT_COUNT, data, response);
+    if (response != OKAY || (data !== previous && data !== sat_count)) begin
+      fail($sformatf("SAT_COUNT in the first cycle after the AXI reset: %08x response %0d, expected %08x", data,
+                     response, previous));
+    end
+    wait_idle();
+    ready_percent = 100;
+    check_register(REG_SAT_COUNT, sat_count);
+    check_register(REG_ALLOC_COUNT, 32'(completed));
+    check_status(0);
+
+    $display("saturation: core reset in the middle of a frame");
+    for (int i = 0; i < 2; i++) begin
+      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
+      wait_idle();
+      if (!flag_saturated || sat_count == 0) fail("bench: nothing to clear before the core reset");
+      ready_percent = 50;
+      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
+      while (pending.size() == 0 || pending[0].index < 1 + i) @(negedge clk);
+      core_reset(8);
+      ready_percent = 100;
+      bus_read(REG_SAT_COUNT, data, response);
+      if (data !== 32'd0 || (response != OKAY && response != SLVERR)) begin
+        fail($sformatf("SAT_COUNT in the first cycle after the core reset: %08x response %0d", data, response));
+      end
+      wait_cycles(3);
+      check_core_registers_reset();
+      configure(settings);
+      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
+      wait_idle();
+      if (sat_count[23:16] != 8'd1) fail("bench: the first allocation after the core reset is not number 1");
+      check_register(REG_SAT_COUNT, sat_count);
+      check_status(0);
+    end
+    check_register(REG_ALLOC_COUNT, 32'(completed));
+  endtask
+
   // Watchdog and run selection
   initial begin
     int     seed;
@@ -2225,6 +2723,7 @@
       "review":   test_review();
       "precision": test_precision();
       "races":    test_races();
+      "saturation": test_saturation();
       default:    fail($sformatf("unknown run %s", test_name));
     endcase
     finish_run();
