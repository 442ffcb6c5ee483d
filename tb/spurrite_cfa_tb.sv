// Spurrite-CFA top-level testbench

module spurrite_cfa_tb;
  import cfa_model_pkg::*;
  import cfa_expected_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0004;
  localparam logic [15:0] REG_STATUS       = 16'h0008;
  localparam logic [15:0] REG_ALLOC_COUNT  = 16'h000c;
  localparam logic [15:0] REG_OFFSET_X     = 16'h0010;
  localparam logic [15:0] REG_OFFSET_Y     = 16'h0014;
  localparam logic [15:0] REG_FOOT_X       = 16'h0018;
  localparam logic [15:0] REG_FOOT_Y       = 16'h001c;
  localparam logic [15:0] REG_PHASE_GAIN   = 16'h0020;
  localparam logic [15:0] REG_PHASE_OFFSET = 16'h0024;
  localparam logic [15:0] REG_DAMPING      = 16'h0028;
  localparam logic [15:0] REG_SAT_COUNT    = 16'h002c;
  localparam logic [15:0] REG_TABLE_COIL   = 16'h0030;
  localparam logic [15:0] REG_TABLE_COMMIT = 16'h0034;
  localparam logic [15:0] REG_TABLE_FETCH  = 16'h0038;
  localparam logic [15:0] REG_STAGE        = 16'h0040;
  localparam logic [31:0] ID_VALUE         = 32'h4346_4131;

  localparam int OKAY   = 0;
  localparam int SLVERR = 2;
  localparam int LOST   = -1;

  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  // Command word types
  localparam logic [3:0] POS_X    = 4'd1;
  localparam logic [3:0] POS_Y    = 4'd2;
  localparam logic [3:0] POS_RZ   = 4'd3;
  localparam logic [3:0] WRENCH_0 = 4'd4;
  localparam logic [3:0] WRENCH_1 = 4'd5;
  localparam logic [3:0] WRENCH_2 = 4'd6;

  localparam longint PITCH = 64'sd8388608;

  // Clocks
  real  period_ns = 6.25;
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Design under test
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        cmd_in_valid = 1'b0;
  logic [63:0] cmd_in_data = '0;
  logic        cmd_out_valid;
  logic [63:0] cmd_out_data;
  logic        cur_valid;
  logic        cur_ready = 1'b1;
  logic        cur_last;
  logic [63:0] cur_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  spurrite_cfa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_data   (cmd_in_data),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_data  (cmd_out_data),
    .cur_valid     (cur_valid),
    .cur_ready     (cur_ready),
    .cur_last      (cur_last),
    .cur_data      (cur_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  cfa_axi_master axi (
    .clk     (clk),
    .aclk    (s_axi_aclk),
    .aresetn (s_axi_aresetn),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // Verdict
  int errors = 0;
  string test_name = "workload";

  // Report a mismatch; the simulator stops at the first $error unless its error limit is raised
  function automatic void fail(string message);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL %0t %s", $time, message);
      $error("%s", message);
    end
  endfunction

  // Mirror of the tables, the registers and the command decode
  coil_table_t tables;
  bit          loaded [256];
  settings_t   regs;
  bit          enable = 0;
  logic [31:0] staging [11];
  logic [7:0]  table_coil = '0;
  bit          table_in_flight = 0;
  int          table_in_flight_coil = 0;
  coil_record_t table_in_flight_record;

  logic [4:0]  mask = '0;
  sample_t     held;
  bit          running = 0;
  int          end_cycle = 0;
  bit          flag_overrun = 0;
  bit          flag_incomplete = 0;
  bit          flag_fault = 0;
  bit          flag_saturated = 0;
  logic [31:0] sat_count = '0;
  int          completed = 0;

  // SAT_COUNT and SATURATED of a finished allocation, due two edges after its last transfer
  bit          count_due = 0;
  int          count_cycle = 0;
  logic [31:0] count_value;
  bit          count_raise;
  int          counted_allocations = 0;
  int          status_writes_open = 0;
  bit          status_write_seen = 0;
  int          allocations = 0;
  int          max_latency = 0;
  int          active_histogram [49];

  expected_allocation pending [$];

  // Clock edge counters
  int cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 100;
  int axi_low_edges = 0;
  bit judging = 0;

  function automatic void reset_registers();
    regs.array_number = 2'd0;
    regs.offset_x     = '0;
    regs.offset_y     = '0;
    regs.foot_x       = '0;
    regs.foot_y       = '0;
    regs.phase_gain   = '0;
    regs.phase_offset = '0;
    regs.damping      = DAMPING_FLOOR;
    enable            = 0;
    table_coil        = '0;
    foreach (staging[i]) staging[i] = '0;
    mask              = '0;
    flag_overrun      = 0;
    flag_incomplete   = 0;
    flag_fault        = 0;
    flag_saturated    = 0;
    sat_count         = '0;
    count_due         = 0;
    completed         = 0;
  endfunction

  initial begin
    reset_registers();
    foreach (loaded[i]) loaded[i] = 0;
    foreach (active_histogram[i]) active_histogram[i] = 0;
    held.x = '0;
    held.y = '0;
    held.rz = '0;
    foreach (held.wrench[i]) held.wrench[i] = '0;
  end

  // Current stream monitor
  bit          stream_held = 0;
  logic [63:0] stream_held_data;
  logic        stream_held_last;

  function automatic string entry_text(logic [31:0] entry);
    /*verilator no_inline_task*/
    return $sformatf("coil %0d cur %0d valid %0d sat %0d fault %0d empty %0d array %0d top %0d",
                     entry[23:16], $signed(entry[15:0]), entry[24], entry[25], entry[26], entry[27],
                     entry[29:28], entry[31:30]);
  endfunction

  function automatic void check_word(logic last, logic [63:0] data);
    expected_allocation allocation;
    current_word_t      seen;
    current_word_t      want;
    current_words_t     frame;
    bit                 primary_match;
    bit                 alternative_match;
    int                 latency;

    if (pending.size() == 0) begin
      fail($sformatf("unexpected current word %016x last %0d", data, last));
      return;
    end
    allocation = pending[0];
    seen.last = last;
    seen.data = data;
    if (!allocation.started) begin
      allocation.started = 1;
      allocation.alternative_viable = allocation.has_alternative;
    end

    // Compare with every candidate that is still viable
    primary_match = allocation.primary_viable && allocation.index < allocation.primary.size() &&
                    allocation.primary[allocation.index] == seen;
    alternative_match = allocation.alternative_viable && allocation.index < allocation.alternative.size() &&
                        allocation.alternative[allocation.index] == seen;
    if (!primary_match && !alternative_match) begin
      if (allocation.index < allocation.primary.size()) want = allocation.primary[allocation.index];
      else want = '0;
      $display("  expected [31:0] %s", entry_text(want.data[31:0]));
      $display("  seen     [31:0] %s", entry_text(data[31:0]));
      $display("  expected [63:32] %s", entry_text(want.data[63:32]));
      $display("  seen     [63:32] %s", entry_text(data[63:32]));
      fail($sformatf("allocation %0d word %0d: expected %016x last %0d, seen %016x last %0d",
                     allocation.number, allocation.index, want.data, want.last, data, last));
    end
    // Keep comparing word by word after a mismatch
    if (primary_match || alternative_match) begin
      allocation.primary_viable = primary_match;
      allocation.alternative_viable = alternative_match;
    end
    allocation.index++;

    // Close the allocation at its last word
    if (last) begin
      if (primary_match || alternative_match) begin
        latency = cycle - allocation.commit_cycle;
        if (latency > max_latency && allocation.active_count == 48) max_latency = latency;
      end
      pending.pop_front();
      running = 0;
      end_cycle = cycle;
      completed++;

      // Judge the report by the candidate that the stream followed
      frame = allocation.alternative_viable && !allocation.primary_viable ? allocation.alternative : allocation.primary;
      count_value = saturation_count(frame, 16'(completed));
      count_raise = frame_saturated(frame);
      count_cycle = cycle + 2;
      count_due = 1;
    end
  endfunction

  int core_resets = 0;

  task automatic flush_core();
    core_resets++;
    pending.delete();
    running = 0;
    stream_held = 0;
    reset_registers();
  endtask

  logic        pass_valid = 1'b0;
  logic [63:0] pass_data = '0;

  always @(posedge clk) begin
    cycle++;

    // Count the allocation in the register mirror
    if (count_due && cycle == count_cycle) begin
      sat_count = count_value;
      if (count_raise) flag_saturated = 1;
      status_write_seen = status_writes_open > 0;
      count_due = 0;
      counted_allocations++;
    end

    // Pass-through, also in reset
    if (cycle > 2) begin
      if (cmd_out_valid !== pass_valid || (pass_valid && cmd_out_data !== pass_data)) begin
        fail($sformatf("pass-through: expected valid %0d data %016x, seen valid %0d data %016x",
                       pass_valid, pass_data, cmd_out_valid, cmd_out_data));
      end
    end
    pass_valid = cmd_in_valid;
    pass_data  = cmd_in_data;

    // Current stream
    if (judging) begin
      if (core_low_edges >= 2) begin
        if (cur_valid !== 1'b0) fail("cur_valid high during core reset");
      end else begin
        if ($isunknown(cur_valid)) fail("cur_valid unknown");
        if (stream_held && (cur_valid !== 1'b1 || cur_data !== stream_held_data || cur_last !== stream_held_last)) begin
          fail($sformatf("current word changed before its transfer: %016x last %0d to valid %0d %016x last %0d",
                         stream_held_data, stream_held_last, cur_valid, cur_data, cur_last));
        end
        if (cur_valid === 1'b1 && cur_ready === 1'b1) check_word(cur_last, cur_data);
      end
      stream_held      = cur_valid === 1'b1 && cur_ready !== 1'b1;
      stream_held_data = cur_data;
      stream_held_last = cur_last;
    end

    // Core reset acts from its second edge
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 2) flush_core();
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  end

  // AXI outputs stay low in AXI reset
  always @(posedge s_axi_aclk) begin
    if (judging && axi_low_edges >= 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
        fail("AXI ready or valid high during AXI reset");
      end
    end
    if (!s_axi_aresetn) axi_low_edges++;
    else axi_low_edges = 0;
  end

  // Command driver with its decode mirror
  logic [63:0] command_queue [$];
  bit          command_noise = 0;
  int          control_writes = 0;

  function automatic logic [63:0] position_word(logic [3:0] kind, logic [31:0] value);
    logic [63:0] word;
    word = {kind, 28'($urandom), value};
    return word;
  endfunction

  function automatic logic [63:0] wrench_word(logic [3:0] kind, logic [1:0] tag, logic [23:0] low, logic [23:0] high);
    logic [63:0] word;
    word = {kind, 2'($urandom), tag, 8'($urandom), high, low};
    return word;
  endfunction

  function automatic logic [63:0] noise_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    // Other types, or wrench words for other arrays
    if (word[63:60] >= 4'd1 && word[63:60] <= 4'd3) word[63:60] = 4'd0;
    if (word[63:60] >= 4'd4 && word[63:60] <= 4'd6 && word[57:56] == regs.array_number) word[57:56] = ~regs.array_number;
    // The array number may change under a CONTROL write, so no wrench noise goes out until its response
    if (word[63:60] >= 4'd4 && word[63:60] <= 4'd6 && control_writes > 0) word[63:60] = 4'd0;
    return word;
  endfunction

  function automatic bit core_ready_for_words();
    return rst_n && core_high_edges >= 3;
  endfunction

  // Smallest solver pivot over the damping of its allocation, against the fault threshold of one half
  real least_pivot_ratio = 1.0e9;

  // Multiply-adds whose remainder falls below bit 12 of the normalisation window
  int deep_cancellations = 0;

  function automatic real fp_value(logic [31:0] value);
    if (value[30:23] == 8'd0) return 0.0;
    return $bitstoreal({value[31], 11'(int'(value[30:23]) + 896), value[22:0], 29'd0});
  endfunction

  // Working copies and the expected words of an accepted commit
  function automatic void accept_commit(int sample_cycle);
    expected_allocation allocation;
    allocation_t        result;
    logic [31:0]        deep_y [6];
    int                 deep_matrix;
    int                 deep_wrench;

    allocation = new();
    allocation.number       = allocations;
    allocation.commit_cycle = sample_cycle;
    allocation.settings     = regs;
    allocation.sample       = held;
    check_loaded(regs, held);
    result = evaluate(tables, regs, held);
    allocation.active_count = result.active_count;
    allocation.primary      = pack_words(result, regs);
    if (table_in_flight) begin
      allocation.alternative = alternative_words(regs, held);
      allocation.has_alternative = allocation.alternative != allocation.primary;
    end
    if (result.fault) flag_fault = 1;
    solve_deep(result.gram, regs.damping, held.wrench, 0, deep_y, deep_matrix, deep_wrench);
    if (deep_y != result.y) fail($sformatf("bench: the counting copy of the solver differs from the model in allocation %0d",
                                           allocations));
    deep_cancellations += deep_matrix + deep_wrench;
    for (int k = 0; k < 6; k++) begin
      if (fp_value(result.pivot[k]) / fp_value(regs.damping) < least_pivot_ratio) begin
        least_pivot_ratio = fp_value(result.pivot[k]) / fp_value(regs.damping);
      end
    end
    active_histogram[result.active_count]++;
    pending.push_back(allocation);
    allocations++;
    running = 1;
  endfunction

  function automatic void decode_word(logic [63:0] word, int sample_cycle);
    logic [3:0] kind;
    kind = word[63:60];
    if (!core_ready_for_words()) return;
    if (kind >= 4'd4 && kind <= 4'd6 && word[57:56] != regs.array_number) return;
    case (kind)
      POS_X: begin held.x = word[31:0]; mask[0] = 1; end
      POS_Y: begin held.y = word[31:0]; mask[1] = 1; end
      POS_RZ: begin held.rz = word[23:0]; mask[2] = 1; end
      WRENCH_0: begin held.wrench[0] = word[23:0]; held.wrench[1] = word[47:24]; mask[3] = 1; end
      WRENCH_1: begin held.wrench[2] = word[23:0]; held.wrench[3] = word[47:24]; mask[4] = 1; end
      WRENCH_2: begin
        held.wrench[4] = word[23:0];
        held.wrench[5] = word[47:24];
        if (!enable) begin
        end else if (running) begin
          flag_overrun = 1;
        end else if (mask != 5'b11111) begin
          flag_incomplete = 1;
        end else begin
          accept_commit(sample_cycle);
        end
        mask = '0;
      end
      default: ;
    endcase
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (command_queue.size() > 0) begin
        cmd_in_valid = 1'b1;
        cmd_in_data  = command_queue.pop_front();
        decode_word(cmd_in_data, cycle + 1);
      end else if (command_noise && $urandom_range(0, 3) == 0) begin
        cmd_in_valid = 1'b1;
        cmd_in_data  = noise_word();
      end else begin
        cmd_in_valid = 1'b0;
        cmd_in_data  = {$urandom, $urandom};
      end
    end
  end

  task automatic drain_commands();
    wait (command_queue.size() == 0);
    @(negedge clk);
  endtask

  // Stream back-pressure, optionally holding back the last word of an allocation
  int ready_percent = 100;
  bit hold_last = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (hold_last && cur_valid === 1'b1 && cur_last === 1'b1) cur_ready = 1'b0;
      else if (ready_percent >= 100) cur_ready = 1'b1;
      else if (ready_percent <= 0) cur_ready = 1'b0;
      else cur_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // Bus requests, served by a few processes so that the master's tasks are built once
  typedef struct {
    int          id;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    bit          checked;
  } bus_request_t;

  bus_request_t write_requests [$];
  bus_request_t read_requests [$];
  int           bus_next_id = 0;
  int           bus_response [64];
  logic [31:0]  bus_read_data [64];
  bit           bus_done [64];

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output int response, input bit checked = 0);
    bus_request_t request;
    request.id      = bus_next_id;
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    request.order   = order;
    request.checked = checked;
    bus_next_id     = (bus_next_id + 1) % 64;
    bus_done[request.id] = 0;
    if (address == REG_CONTROL) control_writes++;
    if (address == REG_STATUS) begin
      status_writes_open++;
      status_write_seen = 1;
    end
    write_requests.push_back(request);
    while (!bus_done[request.id]) @(negedge clk);
    response = bus_response[request.id];
    if (address == REG_CONTROL) control_writes--;
    if (address == REG_STATUS) status_writes_open--;
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output int response);
    bus_request_t request;
    request.id      = bus_next_id;
    request.address = address;
    request.data    = '0;
    request.strobe  = '0;
    request.order   = 0;
    request.checked = 0;
    bus_next_id     = (bus_next_id + 1) % 64;
    bus_done[request.id] = 0;
    read_requests.push_back(request);
    while (!bus_done[request.id]) @(negedge clk);
    response = bus_response[request.id];
    data     = bus_read_data[request.id];
  endtask

  for (genvar server = 0; server < 2; server++) begin : g_bus_server
    initial begin
      bus_request_t request;
      int           response;
      logic [31:0]  data;
      forever begin
        while (write_requests.size() == 0 && read_requests.size() == 0) @(negedge clk);
        if (server == 0 && write_requests.size() > 0 || read_requests.size() == 0) begin
          request = write_requests.pop_front();
          axi.write(request.address, request.data, request.strobe, request.order, response);
          data = '0;
          if (request.checked) check_write(request, response);
        end else begin
          request = read_requests.pop_front();
          axi.read(request.address, data, response);
        end
        bus_response[request.id]  = response;
        bus_read_data[request.id] = data;
        bus_done[request.id]      = 1;
      end
    end
  end

  // Register access helpers
  function automatic int random_order();
    return $urandom_range(0, 2);
  endfunction

  function automatic bit damping_valid(logic [31:0] value);
    return !value[31] && value[30:23] != 8'hff && value >= DAMPING_FLOOR;
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    case (address)
      REG_ID:           return ID_VALUE;
      REG_CONTROL:      return {22'd0, regs.array_number, 7'd0, enable};
      REG_ALLOC_COUNT:  return {16'd0, 16'(completed)};
      REG_OFFSET_X:     return regs.offset_x;
      REG_OFFSET_Y:     return regs.offset_y;
      REG_FOOT_X:       return {4'd0, regs.foot_x};
      REG_FOOT_Y:       return {4'd0, regs.foot_y};
      REG_PHASE_GAIN:   return {8'd0, regs.phase_gain};
      REG_PHASE_OFFSET: return {16'd0, regs.phase_offset};
      REG_DAMPING:      return regs.damping;
      REG_SAT_COUNT:    return sat_count;
      REG_TABLE_COIL:   return {24'd0, table_coil};
      default: begin
        if (address >= REG_STAGE && address <= REG_STAGE + 16'h28) return staging[(address - REG_STAGE) / 4];
        return 32'd0;
      end
    endcase
  endfunction

  function automatic bit register_listed(logic [15:0] address);
    if (address <= REG_SAT_COUNT && address[1:0] == 2'd0) return 1;
    if (address >= REG_TABLE_COIL && address <= REG_TABLE_FETCH && address[1:0] == 2'd0) return 1;
    if (address >= REG_STAGE && address <= REG_STAGE + 16'h28 && address[1:0] == 2'd0) return 1;
    return 0;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++) result[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    return result;
  endfunction

  // Expected response of a write, applied to the mirror when it is OKAY
  function automatic int apply_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    if (!register_listed(address)) return SLVERR;
    merged = merge(register_value(address), data, strobe);
    case (address)
      REG_CONTROL: begin
        enable = merged[0];
        regs.array_number = merged[9:8];
      end
      REG_STATUS: begin
        logic [31:0] cleared;
        cleared = data & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        if (cleared[8]) flag_overrun = 0;
        if (cleared[9]) flag_incomplete = 0;
        if (cleared[10]) flag_fault = 0;
        if (cleared[11]) flag_saturated = 0;
      end
      REG_OFFSET_X:     regs.offset_x = merged;
      REG_OFFSET_Y:     regs.offset_y = merged;
      REG_FOOT_X:       regs.foot_x = merged[27:0];
      REG_FOOT_Y:       regs.foot_y = merged[27:0];
      REG_PHASE_GAIN:   regs.phase_gain = merged[23:0];
      REG_PHASE_OFFSET: regs.phase_offset = merged[15:0];
      REG_DAMPING: begin
        if (!damping_valid(merged)) return SLVERR;
        regs.damping = merged;
      end
      REG_TABLE_COIL:   table_coil = merged[7:0];
      default: begin
        if (address >= REG_STAGE) staging[(address - REG_STAGE) / 4] = merged;
      end
    endcase
    return OKAY;
  endfunction

  // Mirror a checked write once its response has come
  function automatic void check_write(bus_request_t request, int response);
    int expected;
    expected = apply_write(request.address, request.data, request.strobe);
    if (response != expected) begin
      fail($sformatf("write %04x data %08x strobe %x: response %0d, expected %0d", request.address,
                     request.data, request.strobe, response, expected));
    end
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int response;
    bus_write(address, data, strobe, random_order(), response, 1);
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    int          response;
    bus_read(address, data, response);
    if (response != OKAY || data !== expected) begin
      fail($sformatf("read %04x: data %08x response %0d, expected %08x OKAY", address, data, response, expected));
    end
  endtask

  task automatic check_status(bit busy);
    logic [31:0] data;
    int          response;
    bus_read(REG_STATUS, data, response);
    if (response != OKAY || data[0] !== busy || data[11:8] !== {flag_saturated, flag_fault, flag_incomplete, flag_overrun} ||
        data[31:12] !== 0 || data[7:2] !== 0) begin
      fail($sformatf("STATUS %08x response %0d, expected busy %0d saturated %0d fault %0d incomplete %0d overrun %0d",
                     data, response, busy, flag_saturated, flag_fault, flag_incomplete, flag_overrun));
    end
  endtask

  // Read SAT_COUNT and STATUS.SATURATED after every counted allocation. A read that meets a change or a
  // reset may return the value on either side of it, and SATURATED is not judged when a STATUS write was
  // open since the raise, because the mirror follows a clear only at its response.
  int report_reads = 0;
  int reports_checked = 0;
  int reports_cut = 0;
  int reports_missed = 0;
  int flags_checked = 0;
  bit monitor_busy = 0;

  initial begin
    logic [31:0] data;
    int          response;
    logic [31:0] previous;
    bit          flag_before;
    int          resets_before;
    forever begin
      wait (counted_allocations != report_reads);
      monitor_busy = 1;
      @(negedge clk);
      if (counted_allocations - report_reads > 1) reports_missed += counted_allocations - report_reads - 1;
      report_reads = counted_allocations;

      // SAT_COUNT, read again after an AXI reset cuts the read off
      do begin
        wait (s_axi_aresetn === 1'b1);
        resets_before = core_resets;
        previous = sat_count;
        bus_read(REG_SAT_COUNT, data, response);
      end while (response == LOST);
      if (core_resets != resets_before) begin
        reports_cut++;
        if (!(response == SLVERR && data === 32'd0) && !(response == OKAY && (data === previous || data === 32'd0))) begin
          fail($sformatf("SAT_COUNT %08x response %0d across a core reset, expected %08x or 0", data, response, previous));
        end
      end else if (response != OKAY || (data !== previous && data !== sat_count)) begin
        fail($sformatf("SAT_COUNT %08x response %0d after allocation %0d, expected %08x", data, response,
                       completed, sat_count));
      end else begin
        reports_checked++;
      end

      // SATURATED
      resets_before = core_resets;
      flag_before = flag_saturated;
      bus_read(REG_STATUS, data, response);
      if (response == OKAY && core_resets == resets_before && !status_write_seen && status_writes_open == 0) begin
        if (data[11] !== flag_before && data[11] !== flag_saturated) begin
          fail($sformatf("STATUS %08x after allocation %0d, expected SATURATED %0d", data, completed, flag_saturated));
        end
        flags_checked++;
      end
      monitor_busy = 0;
    end
  end

  // Table loading
  function automatic coil_record_t random_record(int coil, bit present, int style);
    /*verilator no_inline_task*/
    coil_record_t record;
    logic [15:0]  c [16];
    int           first;
    int           third;
    int           fifth;
    first = style == 1 ? 32767 : 3000;
    third = style == 1 ? 32767 : 600;
    fifth = style == 1 ? 32767 : 150;
    for (int j = 0; j < 16; j++) c[j] = 16'($urandom_range(0, 2 * first) - first);
    for (int j = 4; j < 8; j++) c[j] = 16'($urandom_range(0, 2 * third) - third);
    for (int j = 8; j < 12; j++) c[j] = 16'($urandom_range(0, 2 * fifth) - fifth);
    c[12] = 16'($urandom_range(0, style == 1 ? 65535 : 4000) - (style == 1 ? 32768 : 2000));
    c[13] = 16'($urandom);
    c[14] = 16'($urandom_range(0, 600) - 300);
    c[15] = 16'($urandom_range(0, 600) - 300);
    for (int m = 0; m < 4; m++) record.harmonic[m] = {c[4 * m + 3], c[4 * m + 2], c[4 * m + 1], c[4 * m]};
    record.geometry = '0;
    record.geometry[19:0]  = 20'($urandom_range(0, 32768) - 16384);
    record.geometry[39:20] = 20'($urandom_range(0, 32768) - 16384);
    record.geometry[40]    = ((coil % 16) + (coil / 16)) % 2 == 1;
    record.geometry[41]    = present;
    record.geometry[63:48] = style == 1 ? 16'($urandom) : 16'($urandom_range(28000, 37000));
    record.limits[11:0]    = 12'($urandom_range(200, 4095));
    record.limits[23:12]   = 12'($urandom_range(0, 1000) - 500);
    record.limits[31:24]   = 8'($urandom_range(0, 40) - 20);
    if (style == 1) record.limits = $urandom;
    return record;
  endfunction

  task automatic stage_record(coil_record_t record);
    logic [31:0] words [11];
    int          order [11];
    words[0] = record.geometry[31:0];
    words[1] = record.geometry[63:32];
    for (int m = 0; m < 4; m++) begin
      words[2 + 2 * m] = record.harmonic[m][31:0];
      words[3 + 2 * m] = record.harmonic[m][63:32];
    end
    words[10] = record.limits;
    foreach (order[i]) order[i] = i;
    order.shuffle();
    foreach (order[i]) write_register(REG_STAGE + 16'(4 * order[i]), words[order[i]]);
  endtask

  function automatic coil_record_t staged_record();
    coil_record_t record;
    record.geometry = {staging[1], staging[0]};
    for (int m = 0; m < 4; m++) record.harmonic[m] = {staging[3 + 2 * m], staging[2 + 2 * m]};
    record.limits = staging[10];
    return record;
  endfunction

  task automatic table_commit();
    int response;
    table_in_flight_record = staged_record();
    table_in_flight_coil   = int'(table_coil);
    table_in_flight        = 1;
    add_alternatives();
    bus_write(REG_TABLE_COMMIT, $urandom, 4'hf, random_order(), response);
    if (response == OKAY) begin
      tables[table_in_flight_coil] = table_in_flight_record;
      loaded[table_in_flight_coil] = 1;
    end else begin
      fail($sformatf("TABLE_COMMIT coil %0d: response %0d", table_in_flight_coil, response));
    end
    table_in_flight = 0;
  endtask

  // Words of an allocation that sees the record of the table commit in flight
  function automatic current_words_t alternative_words(settings_t settings, sample_t sample);
    coil_record_t   saved;
    current_words_t words;
    saved = tables[table_in_flight_coil];
    tables[table_in_flight_coil] = table_in_flight_record;
    words = expected_words(tables, settings, sample);
    tables[table_in_flight_coil] = saved;
    return words;
  endfunction

  // A commit word accepted just before a table commit may still see the new record
  function automatic void add_alternatives();
    foreach (pending[i]) begin
      if (!pending[i].started && !pending[i].has_alternative && cycle - pending[i].commit_cycle < 12) begin
        pending[i].alternative = alternative_words(pending[i].settings, pending[i].sample);
        pending[i].has_alternative = pending[i].alternative != pending[i].primary;
      end
    end
  endfunction

  task automatic load_coil(int coil, coil_record_t record);
    stage_record(record);
    write_register(REG_TABLE_COIL, 32'(coil));
    table_commit();
  endtask

  task automatic fetch_check(int coil, coil_record_t expected_a, coil_record_t expected_b, string label);
    int           response;
    logic [31:0]  data;
    coil_record_t seen;
    write_register(REG_TABLE_COIL, 32'(coil));
    bus_write(REG_TABLE_FETCH, $urandom, 4'hf, random_order(), response);
    if (response != OKAY) fail($sformatf("%s: TABLE_FETCH response %0d", label, response));
    for (int i = 0; i < 11; i++) begin
      bus_read(REG_STAGE + 16'(4 * i), data, response);
      if (response != OKAY) fail($sformatf("%s: staging read response %0d", label, response));
      staging[i] = data;
    end
    seen = staged_record();
    if (seen !== expected_a && seen !== expected_b) begin
      fail($sformatf("%s: coil %0d fetched %016x %016x %08x, expected geometry %016x or %016x",
                     label, coil, seen.geometry, seen.harmonic[0], seen.limits, expected_a.geometry,
                     expected_b.geometry));
    end
  endtask

  // Every in-grid candidate must have been loaded by this run
  function automatic void check_loaded(settings_t settings, sample_t sample);
    pose_t pose;
    int    coil;
    pose = compute_pose(settings, sample);
    for (int k = 0; k < CANDIDATES; k++) begin
      coil = candidate_coil(pose, k);
      if (coil >= 0 && !loaded[coil]) fail($sformatf("bench: coil %0d read before it was loaded", coil));
    end
  endfunction

  task automatic ensure_loaded(settings_t settings, sample_t sample, int style = 0, int absent_percent = 0);
    pose_t pose;
    int    coil;
    pose = compute_pose(settings, sample);
    for (int k = 0; k < CANDIDATES; k++) begin
      coil = candidate_coil(pose, k);
      if (coil >= 0 && !loaded[coil]) begin
        load_coil(coil, random_record(coil, $urandom_range(0, 99) >= absent_percent, style));
      end
    end
  endtask

  task automatic load_region(int first_column, int last_column, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      for (int column = first_column; column <= last_column; column++) begin
        if (!loaded[16 * row + column]) load_coil(16 * row + column, random_record(16 * row + column, 1, 0));
      end
    end
  endtask

  // Settings and samples
  function automatic settings_t standard_settings(logic [1:0] array_number);
    settings_t settings;
    settings.array_number = array_number;
    settings.offset_x     = 32'($urandom_range(0, 2000000) - 1000000);
    settings.offset_y     = 32'($urandom_range(0, 2000000) - 1000000);
    settings.foot_x       = 28'(5 * PITCH);
    settings.foot_y       = 28'(4 * PITCH);
    settings.phase_gain   = 24'($urandom_range(30000, 200000));
    settings.phase_offset = 16'($urandom);
    settings.damping      = DAMPING_FLOOR + 32'($urandom_range(0, 3 << 23));
    return settings;
  endfunction

  task automatic configure(settings_t settings, bit enable_bit = 1);
    write_register(REG_OFFSET_X, settings.offset_x);
    write_register(REG_OFFSET_Y, settings.offset_y);
    write_register(REG_FOOT_X, 32'(settings.foot_x));
    write_register(REG_FOOT_Y, 32'(settings.foot_y));
    write_register(REG_PHASE_GAIN, 32'(settings.phase_gain));
    write_register(REG_PHASE_OFFSET, 32'(settings.phase_offset));
    write_register(REG_DAMPING, settings.damping);
    write_register(REG_CONTROL, {22'd0, settings.array_number, 7'd0, enable_bit});
  endtask

  // Place the array origin so that px lies in [px_low, px_high) and likewise py
  function automatic sample_t sample_near(settings_t settings, longint px_low, longint px_high,
                                          longint py_low, longint py_high);
    sample_t sample;
    longint  px;
    longint  py;
    px = px_low + longint'($urandom_range(0, 32'(px_high - px_low - 1)));
    py = py_low + longint'($urandom_range(0, 32'(py_high - py_low - 1)));
    sample.rz = 24'($urandom);
    sample.x  = 32'(px - longint'($signed(settings.offset_x)));
    sample.y  = 32'(py - longint'($signed(settings.offset_y)));
    foreach (sample.wrench[i]) sample.wrench[i] = '0;
    return sample;
  endfunction

  // Wrench of a set of target currents, so that the solution is well inside the limits
  function automatic void choose_wrench(settings_t settings, inout sample_t sample, input int amperes = 12);
    allocation_t result;
    longint      total [6];
    longint      current;
    result = evaluate(tables, settings, sample);
    foreach (total[i]) total[i] = 0;
    for (int n = 0; n < result.active_count; n++) begin
      current = longint'($urandom_range(0, 2 * 1024 * amperes)) - 1024 * amperes;
      for (int i = 0; i < 6; i++) total[i] += (result.coils[n].column[i] * current) >>> 10;
    end
    for (int i = 0; i < 6; i++) begin
      if (result.active_count == 0) total[i] = longint'($urandom_range(0, 1 << 24)) - (1 << 23);
      sample.wrench[i] = 24'(sat(total[i], 24));
    end
  endfunction

  function automatic int active_count(settings_t settings, sample_t sample);
    allocation_t result;
    result = evaluate(tables, settings, sample);
    return result.active_count;
  endfunction

  // Command sequences
  task automatic queue_position(sample_t sample);
    command_queue.push_back(position_word(POS_X, sample.x));
    command_queue.push_back(position_word(POS_Y, sample.y));
    command_queue.push_back(position_word(POS_RZ, {8'($urandom), sample.rz}));
  endtask

  task automatic queue_wrench_head(sample_t sample, logic [1:0] tag);
    command_queue.push_back(wrench_word(WRENCH_0, tag, sample.wrench[0], sample.wrench[1]));
    command_queue.push_back(wrench_word(WRENCH_1, tag, sample.wrench[2], sample.wrench[3]));
  endtask

  task automatic queue_commit(sample_t sample, logic [1:0] tag);
    command_queue.push_back(wrench_word(WRENCH_2, tag, sample.wrench[4], sample.wrench[5]));
  endtask

  task automatic wait_idle(int margin = 4);
    int start;
    start = cycle;
    while (running || cycle - end_cycle < margin) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("allocation did not end");
        return;
      end
    end
  endtask

  // Send a whole sample once the previous allocation has ended, the commit right after the position
  task automatic run_sample(sample_t sample, logic [1:0] tag);
    queue_wrench_head(sample, tag);
    drain_commands();
    wait_idle();
    queue_position(sample);
    queue_commit(sample, tag);
    drain_commands();
  endtask

  task automatic bring_up();
    int core_cycles;
    int axi_cycles;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_cycles = $urandom_range(8, 12);
    axi_cycles  = $urandom_range(8, 10);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (axi_cycles) @(posedge s_axi_aclk);
        @(negedge clk);
        s_axi_aresetn = 1'b1;
      end
    join
    judging = 1;
    repeat (4) @(posedge s_axi_aclk);
    check_register(REG_ID, ID_VALUE);
  endtask

  task automatic finish_run();
    int start;
    start = cycle;
    drain_commands();
    while (pending.size() > 0 && cycle - start < 40000) @(negedge clk);
    if (pending.size() > 0) fail($sformatf("%0d allocations never completed", pending.size()));
    wait_cycles(3);
    while ((counted_allocations != report_reads || monitor_busy) && cycle - start < 40000) @(negedge clk);
    $display("run %s: SAT_COUNT read after %0d of %0d counted allocations, %0d more across a core reset, SATURATED judged %0d times",
             test_name, reports_checked, counted_allocations, reports_cut, flags_checked);
    if (reports_missed > 0) fail($sformatf("bench: %0d counted allocations had no SAT_COUNT read of their own", reports_missed));
    $display("run %s: %0d allocations, %0d completed since the last core reset, %0d cycles", test_name,
             allocations, completed, cycle);
    for (int n = 0; n <= 48; n++) begin
      if (active_histogram[n] > 0) $display("  %0d active coils: %0d allocations", n, active_histogram[n]);
    end
    if (allocations > 0) begin
      $display("run %s: smallest pivot %.8f of the damping", test_name, least_pivot_ratio);
      $display("run %s: %0d multiply-adds with a remainder under 2^11 of the product's last bit", test_name,
               deep_cancellations);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // Sustained workload of 48 active coils
  task automatic test_workload();
    settings_t settings;
    sample_t   sample;
    int        count;
    settings = standard_settings(2'($urandom));
    $display("workload: loading coils of columns 3 to 12, rows 4 to 11");
    load_region(3, 12, 4, 11);
    configure(settings);
    check_register(REG_CONTROL, {22'd0, settings.array_number, 7'd0, 1'b1});
    if (!$value$plusargs("allocations=%d", count)) count = 40;
    for (int n = 0; n < count; n++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      if (active_count(settings, sample) != 48) fail("bench: workload sample without 48 active coils");
      run_sample(sample, settings.array_number);
      if (n % 10 == 9) $display("workload: %0d allocations sent, largest latency %0d", n + 1, max_latency);
    end
    wait_idle();
    check_register(REG_ALLOC_COUNT, 32'(completed));
    check_status(0);
    $display("FIGURE alloc_cycles %0d", max_latency);
    // The 320-cycle bound holds at four lanes and is judged as a sign-off goal on this figure, so it stops no run here
    if (max_latency == 0) fail("no latency measured");
  endtask

  // Random samples, coil counts from 0 to 48, positions at the edges and extremes
  task automatic test_random();
    settings_t settings;
    sample_t   sample;
    int        count;
    int        choice;
    longint    low_x;
    longint    low_y;
    command_noise = 1;
    ready_percent = 70;
    settings = standard_settings(2'($urandom));
    configure(settings);
    if (!$value$plusargs("allocations=%d", count)) count = 120;
    for (int n = 0; n < count; n++) begin
      choice = $urandom_range(0, 9);

      // Footprint for a spread of coil counts
      settings.foot_x = 28'($urandom_range(0, 32'(6 * PITCH)));
      settings.foot_y = 28'($urandom_range(0, 32'(5 * PITCH)));
      if (choice < 2) begin
        settings.foot_x = 28'(5 * PITCH);
        settings.foot_y = 28'(4 * PITCH);
      end
      if (n % 7 == 3) begin
        settings.offset_x = 32'($urandom);
        settings.offset_y = 32'($urandom);
        write_register(REG_OFFSET_X, settings.offset_x);
        write_register(REG_OFFSET_Y, settings.offset_y);
      end
      write_register(REG_FOOT_X, 32'(settings.foot_x));
      write_register(REG_FOOT_Y, 32'(settings.foot_y));

      // Position inside, at the edges, or far outside
      if (choice < 4) begin
        sample = sample_near(settings, 1 * PITCH, 15 * PITCH, 1 * PITCH, 15 * PITCH);
      end else if (choice < 7) begin
        low_x = $urandom_range(0, 1) ? -4 * PITCH : 12 * PITCH;
        low_y = $urandom_range(0, 1) ? -3 * PITCH : 13 * PITCH;
        if ($urandom_range(0, 1)) low_x = 2 * PITCH;
        sample = sample_near(settings, low_x, low_x + 8 * PITCH, low_y, low_y + 6 * PITCH);
      end else begin
        sample = sample_near(settings, 0, 16 * PITCH, 0, 16 * PITCH);
        case ($urandom_range(0, 3))
          0: sample.x = $urandom_range(0, 1) ? 32'h7fff_ffff : 32'h8000_0000;
          1: sample.y = $urandom_range(0, 1) ? 32'h7fff_ffff : 32'h8000_0000;
          2: sample.rz = $urandom_range(0, 1) ? 24'h7f_ffff : 24'h80_0000;
          default: begin
            sample.x = 32'h8000_0000;
            sample.y = 32'h7fff_ffff;
            sample.rz = 24'h80_0000;
          end
        endcase
      end
      ensure_loaded(settings, sample, n % 5 == 4 ? 1 : 0, 15);
      choose_wrench(settings, sample, 30);
      run_sample(sample, settings.array_number);
      if (n % 10 == 9) $display("random: %0d allocations sent", n + 1);
    end
    wait_idle();
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Distance of the nearest current from its rounding point, in units of one current step
  function automatic real rounding_margin(settings_t settings, sample_t sample);
    allocation_t result;
    longint      sum;
    longint      fraction;
    longint      half;
    int          shift;
    real         margin;
    result = evaluate(tables, settings, sample);
    margin = 1.0;
    if (result.fault) return margin;
    shift = 140 - result.exponent;
    if (shift < 2 || shift > 60) return margin;
    half = 64'sd1 <<< (shift - 1);
    for (int n = 0; n < result.active_count; n++) begin
      sum = 0;
      for (int i = 0; i < 6; i++) sum += result.coils[n].column[i] * result.mantissa[i];
      fraction = sum & ((half <<< 1) - 1);
      if (real'(fraction > half ? fraction - half : half - fraction) / real'(half <<< 1) < margin) begin
        margin = real'(fraction > half ? fraction - half : half - fraction) / real'(half <<< 1);
      end
    end
    return margin;
  endfunction

  // Solves whose currents sit close to a rounding point, so that an error of one unit in the last place of
  // a reciprocal or a conversion changes a current. Each sample is the best of a set of random candidates.
  task automatic test_precision();
    settings_t    settings;
    sample_t      sample;
    sample_t      candidate;
    coil_record_t record;
    int           count;
    int           tries;
    int           coil;
    real          margin;
    real          best;
    real          worst;
    int           window [48];
    int           same_sign;
    bit           found;
    int           searched;
    settings = standard_settings(2'($urandom));
    $display("precision: loading coils of columns 3 to 12, rows 4 to 11 with the widest limit");
    for (int row = 4; row <= 11; row++) begin
      for (int column = 3; column <= 12; column++) begin
        coil = 16 * row + column;
        record = random_record(coil, 1, 0);
        record.geometry[63:48] = 16'($urandom_range(50000, 65535));
        record.limits[11:0] = 12'hfff;
        record.limits[31:12] = '0;
        load_coil(coil, record);
      end
    end
    configure(settings);
    if (!$value$plusargs("allocations=%d", count)) count = 100;
    if (!$value$plusargs("tries=%d", tries)) tries = 100;
    worst = 0.0;
    for (int n = 0; n < count; n++) begin

      // Sweep the damping near the floor
      settings.damping = DAMPING_FLOOR + 32'($urandom_range(0, 32'h00ff_ffff));
      write_register(REG_DAMPING, settings.damping);

      // Keep the candidate closest to a rounding point
      best = 2.0;
      for (int k = 0; k < tries; k++) begin
        candidate = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
        choose_wrench(settings, candidate, 10);

        // Clear or shrink some wrench components
        case (n % 4)
          1: candidate.wrench[1] = '0;
          2: candidate.wrench[4] = '0;
          3: begin
            candidate.wrench[1] = 24'($urandom_range(0, 14) - 7);
            candidate.wrench[4] = 24'($urandom_range(0, 14) - 7);
          end
          default: ;
        endcase
        margin = rounding_margin(settings, candidate);
        if (margin < best) begin
          best = margin;
          sample = candidate;
        end
      end
      if (best > worst) worst = best;
      run_sample(sample, settings.array_number);
      if (n % 20 == 19) $display("precision: %0d allocations sent, largest margin %.2e", n + 1, worst);
    end
    wait_idle();
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));

    // Fy and Fz of every coil saturate with opposite signs, so G(1,2) = 48 (2^23 - 1) (-2^23) lies exactly
    // halfway between two FP32 values. A phase gain of zero gives every coil the phase of its own trim. The
    // force height saturates Tx too, so Fy and Tx are collinear, and a random wrench then drives the solution
    // along that near-null direction, the one through which a change of the converted G(1,2) reaches the
    // currents.
    $display("precision: Gram sum at an exact tie of its conversion");
    searched = 0;
    for (int row = 4; row <= 11; row++) begin
      for (int column = 3; column <= 12; column++) load_coil(16 * row + column, saturated_record(16 * row + column));
    end
    settings.phase_gain = '0;
    settings.phase_offset = '0;
    settings.damping = DAMPING_FLOOR;
    configure(settings);
    if (!$value$plusargs("tie_allocations=%d", count)) count = 8;
    for (int n = 0; n < count; n++) begin
      found = 0;
      for (int k = 0; k < 8 * tries && !found; k++) begin
        sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
        foreach (sample.wrench[j]) sample.wrench[j] = 24'($urandom);
        found = tie_visible(settings, sample, 29'h0800_0000);
        searched++;
      end
      if (!found) fail("bench: no sample shows the rounding of G(1,2) at its tie");
      run_sample(sample, settings.array_number);
      if (n % 4 == 3) $display("precision: %0d allocations at the tie sent", n + 1);
    end
    wait_idle();

    // With n coils at Fy = Fz = -2^23 and 8 at Fy = -2^23, Fz = 2^23 - 1, G(1,2) = (n - 8) 2^46 + 2^26 is a
    // positive tie for n from 24 to 39, so an error that adds to it is seen as well. The window is held at
    // columns 3 to 10 and rows 4 to 9, and the coils of it that take neither part are absent.
    $display("precision: positive Gram sum at a tie, 32 to 47 coils");
    foreach (window[k]) window[k] = 16 * (4 + k / 8) + 3 + k % 8;
    window.shuffle();
    for (int n = 0; n < count; n++) begin
      found = 0;
      for (int k = 0; k < 8 * tries && !found; k++) begin

        // Draw the number of coils again when a table shows the tie in no sample
        if (k % tries == 0) begin
          same_sign = $urandom_range(24, 39);
          foreach (window[i]) begin
            record = tables[window[i]];
            for (int m = 0; m < 3; m++) begin
              record.harmonic[m][15:0] = 16'h8000;
              record.harmonic[m][47:32] = i < 8 ? 16'h7fff : 16'h8000;
            end
            record.harmonic[3][15:0] = 16'h7fff;
            record.geometry[41] = i < 8 + same_sign;
            if (tables[window[i]] != record) load_coil(window[i], record);
          end
        end
        sample = sample_near(settings, 7 * PITCH, 8 * PITCH, 7 * PITCH, 8 * PITCH);
        foreach (sample.wrench[j]) sample.wrench[j] = 24'($urandom);
        found = tie_visible(settings, sample, 29'h0400_0000);
        searched++;
      end
      if (!found) fail("bench: no sample shows the rounding of G(1,2) at its tie");
      run_sample(sample, settings.array_number);
      if (n % 4 == 3) $display("precision: %0d allocations at the positive tie sent", n + 1);
    end
    $display("precision: %0d samples tried for %0d allocations at a tie", searched, 2 * count);
    wait_idle();
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Record with Fy at 2^23 - 1 and Fz at -2^23 for a phase of zero, the widest limit and no trims
  function automatic coil_record_t saturated_record(int coil);
    coil_record_t record;
    record = random_record(coil, 1, 0);
    record.geometry[40] = 1'b1;
    record.geometry[63:48] = 16'hffff;
    for (int m = 0; m < 3; m++) begin
      record.harmonic[m][15:0] = 16'h7fff;
      record.harmonic[m][47:32] = 16'h8000;
    end
    record.harmonic[3][15:0] = 16'h8000;
    record.harmonic[3][31:16] = '0;
    record.limits = 32'h0000_0fff;
    return record;
  endfunction

  // Whether G(1,2) sits at a tie, its low 29 bits as given, and rounding it the other way would change a
  // current. One unit added to its magnitude moves it off the tie and away from the even neighbour.
  function automatic bit tie_visible(settings_t settings, sample_t sample, logic [28:0] low_bits);
    /*verilator no_inline_task*/
    allocation_t result;
    longint      gram [6][6];
    longint      magnitude;
    logic [31:0] pivot [6];
    logic [31:0] y [6];
    logic        fault;
    int          exponent;
    longint      mantissa [6];
    logic [16:0] current;
    result = evaluate(tables, settings, sample);
    magnitude = result.gram[1][2] < 0 ? -result.gram[1][2] : result.gram[1][2];
    if (low_bits[27] && !(magnitude >= (64'sd1 <<< 51) && magnitude < (64'sd1 <<< 52) && magnitude[28:0] == low_bits)) return 0;
    if (!low_bits[27] && !(magnitude >= (64'sd1 <<< 50) && magnitude < (64'sd1 <<< 51) && magnitude[27:0] == low_bits[27:0])) return 0;
    if (result.fault) return 0;
    gram = result.gram;
    gram[1][2] += result.gram[1][2] < 0 ? -1 : 1;
    solve_wrench(gram, settings.damping, sample.wrench, pivot, y, fault);
    if (fault) return 0;
    block_float(y, exponent, mantissa);
    for (int n = 0; n < result.active_count; n++) begin
      current = coil_current(result.coils[n].column, mantissa, exponent, tables[result.coils[n].coil].limits);
      if (current != {result.entry[n][25], result.entry[n][15:0]}) return 1;
    end
    return 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Register file, strobes, error responses and ordering
  task automatic test_registers();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int          write_response;
    int          read_response;
    logic [15:0] writable [$];
    logic [15:0] unlisted [$];
    logic [31:0] bad_damping [$];
    logic [31:0] good_damping [$];

    $display("traffic: reset values");
    check_register(REG_CONTROL, 32'd0);
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'd0);
    check_register(REG_DAMPING, DAMPING_FLOOR);
    check_register(REG_SAT_COUNT, 32'd0);
    for (logic [15:0] a = REG_OFFSET_X; a <= REG_PHASE_OFFSET; a += 4) check_register(a, 32'd0);
    check_register(REG_TABLE_COIL, 32'd0);
    for (int i = 0; i < 11; i++) check_register(REG_STAGE + 16'(4 * i), 32'd0);

    $display("traffic: writes, strobes and unused bits");
    writable = '{REG_CONTROL, REG_OFFSET_X, REG_OFFSET_Y, REG_FOOT_X, REG_FOOT_Y, REG_PHASE_GAIN,
                 REG_PHASE_OFFSET, REG_TABLE_COIL};
    for (int i = 0; i < 11; i++) writable.push_back(REG_STAGE + 16'(4 * i));
    for (int pass = 0; pass < 3; pass++) begin
      writable.shuffle();
      foreach (writable[i]) begin
        value = $urandom;
        if (writable[i] == REG_CONTROL) value[0] = 1'b0;
        write_register(writable[i], value, pass == 0 ? 4'hf : 4'($urandom_range(1, 15)));
        check_register(writable[i], register_value(writable[i]));
      end
    end

    // Write each CONTROL field alone, whatever the random strobes above gave
    write_register(REG_CONTROL, 32'h0000_0200, 4'b0010);
    check_register(REG_CONTROL, register_value(REG_CONTROL));
    write_register(REG_CONTROL, 32'h0000_0100, 4'b0001);
    check_register(REG_CONTROL, register_value(REG_CONTROL));

    $display("traffic: writes to the read-only SAT_COUNT");
    for (int i = 0; i < 3; i++) begin
      write_register(REG_SAT_COUNT, $urandom, i == 0 ? 4'hf : 4'($urandom_range(1, 15)));
      check_register(REG_SAT_COUNT, register_value(REG_SAT_COUNT));
    end

    $display("traffic: addresses that are not listed");
    unlisted = '{16'h003c, 16'h006c, 16'h0070, 16'h0100, 16'h4000, 16'h8000, 16'hfffc};
    foreach (unlisted[i]) begin
      bus_write(unlisted[i], $urandom, 4'hf, random_order(), write_response);
      if (write_response != SLVERR) fail($sformatf("write %04x: response %0d, expected SLVERR", unlisted[i], write_response));
      bus_read(unlisted[i], data, read_response);
      if (read_response != SLVERR) fail($sformatf("read %04x: response %0d, expected SLVERR", unlisted[i], read_response));
    end

    $display("traffic: damping floor");
    bad_damping = '{32'h53ff_ffff, 32'h0000_0000, 32'h8000_0000, 32'hd400_0000, 32'h7f80_0000, 32'h7fc0_0000,
                    32'hff80_0000, 32'h0000_0001, 32'h3f80_0000, 32'h5380_0000};
    good_damping = '{32'h5400_0000, 32'h5400_0001, 32'h6000_0000, 32'h7f7f_ffff, 32'h5480_0000};
    foreach (bad_damping[i]) begin
      write_register(REG_DAMPING, bad_damping[i]);
      check_register(REG_DAMPING, regs.damping);
      write_register(REG_DAMPING, good_damping[i % good_damping.size()]);
      check_register(REG_DAMPING, regs.damping);
    end
    write_register(REG_DAMPING, 32'h5400_0000);
    write_register(REG_DAMPING, 32'h5300_0000, 4'b1000);
    write_register(REG_DAMPING, 32'h0000_00ff, 4'b0001);
    check_register(REG_DAMPING, regs.damping);

    $display("traffic: read and write in the same cycle");
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      fork
        bus_write(REG_OFFSET_Y, value, 4'hf, TOGETHER, write_response);
        bus_read(REG_OFFSET_Y, data, read_response);
      join
      void'(apply_write(REG_OFFSET_Y, value, 4'hf));
      if (write_response != OKAY || read_response != OKAY || data !== value) begin
        fail($sformatf("read beside a write of OFFSET_Y: read %08x, written %08x", data, value));
      end
    end

    $display("traffic: address before data, data before address, slow responses");
    axi.response_delay = 4;
    for (int i = 0; i < 6; i++) begin
      value = $urandom;
      bus_write(REG_OFFSET_X, value, 4'hf, i % 3, write_response);
      void'(apply_write(REG_OFFSET_X, value, 4'hf));
      if (write_response != OKAY) fail("OFFSET_X write refused");
      check_register(REG_OFFSET_X, value);
    end
    axi.response_delay = 0;
    check_register(REG_ID, ID_VALUE);
  endtask

  // Table commits and fetches against running allocations
  task automatic test_tables(settings_t settings);
    sample_t      sample;
    coil_record_t old_record;
    coil_record_t new_record;
    int           coil;
    int           stage_response;
    int           commit_done;
    int           stage_done;
    logic [31:0]  data;
    int           response;
    pose_t        pose;

    $display("traffic: table commit while the stream is stalled");
    sample = sample_near(settings, 8 * PITCH, 9 * PITCH, 8 * PITCH, 9 * PITCH);
    choose_wrench(settings, sample);
    pose = compute_pose(settings, sample);
    coil = candidate_coil(pose, 20);
    old_record = tables[coil];
    new_record = random_record(coil, 1, 0);
    stage_record(new_record);
    write_register(REG_TABLE_COIL, 32'(coil));
    ready_percent = 0;
    run_sample(sample, settings.array_number);
    wait_cycles(300);
    commit_done = 0;
    stage_done = 0;
    fork
      begin
        table_commit();
        commit_done = cycle;
      end
      begin
        wait_cycles(40);
        bus_read(REG_STATUS, data, response);
        if (response != OKAY || data[1:0] !== 2'b11) fail($sformatf("STATUS %08x response %0d while a table commit waits", data, response));
        bus_write(REG_STAGE, 32'h1234_5678, 4'hf, TOGETHER, stage_response);
        stage_done = cycle;
      end
      begin
        wait_cycles(200);
        if (commit_done != 0) fail("table commit ended while the allocation was still running");
        ready_percent = 100;
      end
    join
    void'(apply_write(REG_STAGE, 32'h1234_5678, 4'hf));
    if (stage_response != OKAY || stage_done < commit_done) begin
      fail($sformatf("staging write ended at %0d, before the table commit at %0d", stage_done, commit_done));
    end
    wait_idle();
    run_sample(sample, settings.array_number);
    wait_idle();
    fetch_check(coil, new_record, new_record, "fetch after a stalled commit");

    $display("traffic: table fetch while an allocation runs");
    ready_percent = 30;
    run_sample(sample, settings.array_number);
    wait_cycles(20);
    fetch_check(coil, new_record, new_record, "fetch during an allocation");
    wait_idle();

    $display("traffic: table commits racing commit words");
    ready_percent = 100;
    for (int i = 0; i < 16; i++) begin
      coil = candidate_coil(pose, $urandom_range(0, 47));
      new_record = random_record(coil, 1, 0);
      new_record.geometry = tables[coil].geometry;
      stage_record(new_record);
      write_register(REG_TABLE_COIL, 32'(coil));
      queue_wrench_head(sample, settings.array_number);
      drain_commands();
      wait_idle();
      fork
        table_commit();
        begin
          wait_cycles($urandom_range(0, 12));
          queue_position(sample);
          queue_commit(sample, settings.array_number);
          drain_commands();
        end
      join
    end
    wait_idle();
  endtask

  // Stream, commit rules and solver corners
  task automatic test_commit_rules(settings_t settings);
    sample_t sample;
    sample_t other;

    $display("traffic: back-pressure on the stream");
    ready_percent = 40;
    for (int i = 0; i < 4; i++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      run_sample(sample, settings.array_number);
    end
    wait_idle();
    ready_percent = 100;

    $display("traffic: overrun");
    sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
    choose_wrench(settings, sample);
    run_sample(sample, settings.array_number);
    other = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
    choose_wrench(settings, other);
    wait_cycles(30);
    queue_position(other);
    queue_wrench_head(other, settings.array_number);
    queue_commit(other, settings.array_number);
    drain_commands();
    wait_idle();
    check_status(0);
    write_register(REG_STATUS, 32'h0000_0100);
    check_status(0);

    $display("traffic: incomplete sample and a disabled instance");
    command_queue.push_back(position_word(POS_X, sample.x));
    command_queue.push_back(position_word(POS_RZ, {8'd0, sample.rz}));
    queue_wrench_head(sample, settings.array_number);
    queue_commit(sample, settings.array_number);
    drain_commands();
    wait_cycles(10);
    check_status(0);
    write_register(REG_CONTROL, {22'd0, settings.array_number, 8'd0});
    queue_position(sample);
    queue_wrench_head(sample, settings.array_number);
    queue_commit(sample, settings.array_number);
    drain_commands();
    wait_cycles(400);
    check_status(0);
    write_register(REG_STATUS, 32'hffff_ffff);
    write_register(REG_CONTROL, {22'd0, settings.array_number, 8'd1});
    run_sample(sample, settings.array_number);
    wait_idle();

    $display("traffic: few coils at the least damping");
    write_register(REG_DAMPING, DAMPING_FLOOR);
    for (int i = 0; i < 10; i++) begin
      write_register(REG_FOOT_X, 32'($urandom_range(32'(PITCH / 2), 32'(2 * PITCH))));
      write_register(REG_FOOT_Y, 32'($urandom_range(32'(PITCH / 2), 32'(2 * PITCH))));
      sample = sample_near(regs, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(regs, sample, 40);
      if (i % 2 == 1) foreach (sample.wrench[j]) sample.wrench[j] = 24'($urandom);
      run_sample(sample, settings.array_number);
    end
    wait_idle();

    $display("traffic: large damping, reciprocals at the underflow threshold");
    write_register(REG_FOOT_X, 32'(settings.foot_x));
    write_register(REG_FOOT_Y, 32'(settings.foot_y));
    foreach (sample.wrench[j]) sample.wrench[j] = 24'($urandom);
    for (int i = 0; i < 5; i++) begin
      case (i)
        0: write_register(REG_DAMPING, 32'h7f7f_ffff);
        1: write_register(REG_DAMPING, 32'h7e80_0000);
        2: write_register(REG_DAMPING, 32'h7e80_0001);
        3: write_register(REG_DAMPING, 32'h7e7f_ffff);
        default: write_register(REG_DAMPING, 32'h5c00_0000);
      endcase
      run_sample(sample, settings.array_number);
    end
    wait_idle();

    // A large damping and a single wrench component leave the other multipliers many binades below
    $display("traffic: multipliers more than 25 binades apart");
    write_register(REG_DAMPING, 32'h6380_0000);
    for (int i = 0; i < 6; i++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      foreach (sample.wrench[j]) sample.wrench[j] = '0;
      sample.wrench[i] = i % 2 == 0 ? 24'h7f_ffff : 24'h80_0000;
      if (multiplier_spread(regs, sample) <= 25) fail("bench: multipliers of the sample lie within 25 binades");
      run_sample(sample, settings.array_number);
    end
    wait_idle();
    write_register(REG_DAMPING, settings.damping);
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Largest exponent distance from the shared exponent to a nonzero multiplier
  function automatic int multiplier_spread(settings_t settings, sample_t sample);
    allocation_t result;
    int          largest;
    int          spread;
    result = evaluate(tables, settings, sample);
    largest = 0;
    spread = 0;
    foreach (result.y[i]) if (int'(result.y[i][30:23]) > largest) largest = int'(result.y[i][30:23]);
    foreach (result.y[i]) begin
      if (result.y[i][30:23] != 0 && largest - int'(result.y[i][30:23]) > spread) spread = largest - int'(result.y[i][30:23]);
    end
    return spread;
  endfunction

  task automatic test_traffic();
    settings_t settings;
    command_noise = 1;
    test_registers();
    settings = standard_settings(2'($urandom));
    settings.offset_x = '0;
    settings.offset_y = '0;
    load_region(3, 12, 4, 11);
    configure(settings);
    test_commit_rules(settings);
    test_tables(settings);
  endtask

  // Resets
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (cycles) @(posedge s_axi_aclk);
    @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic check_core_registers_reset();
    check_register(REG_CONTROL, 32'd0);
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'd0);
    check_register(REG_SAT_COUNT, 32'd0);
    check_register(REG_OFFSET_X, 32'd0);
    check_register(REG_FOOT_Y, 32'd0);
    check_register(REG_DAMPING, DAMPING_FLOOR);
    check_register(REG_STAGE + 16'h28, 32'd0);
  endtask

  // Write that a reset may cut off; the register then holds the old or the new value whole
  task automatic write_across_reset(logic [15:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                    string label);
    logic [31:0] data;
    int          response;
    bus_read(address, data, response);
    if (response != OKAY) fail($sformatf("%s: read %04x response %0d", label, address, response));
    if (data !== old_value && data !== new_value) begin
      fail($sformatf("%s: %04x holds %08x, neither the old %08x nor the new %08x", label, address, data,
                     old_value, new_value));
    end
    if (data === new_value) void'(apply_write(address, new_value, 4'hf));
  endtask

  bit loader_done = 0;

  task automatic test_resets();
    settings_t    settings;
    sample_t      sample;
    coil_record_t old_record;
    coil_record_t new_record;
    int           coil;
    int           response;
    logic [31:0]  value;
    logic [31:0]  data;
    pose_t        pose;
    logic [15:0]  reset_reads [$];

    command_noise = 1;
    settings = standard_settings(2'($urandom));
    load_region(3, 12, 4, 11);
    configure(settings);
    reset_reads = '{REG_CONTROL, REG_STATUS, REG_OFFSET_X, REG_DAMPING, REG_STAGE + 16'h28, 16'h002c};

    $display("resets: core reset during allocations");
    for (int i = 0; i < 8; i++) begin
      ready_percent = i % 2 == 0 ? 100 : 50;
      if (i >= 4) ready_percent = i == 7 ? 20 : 0;
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      run_sample(sample, settings.array_number);
      if (i >= 4) begin
        while (!cur_valid) @(negedge clk);
        wait_cycles($urandom_range(0, 20));
      end else begin
        wait_cycles($urandom_range(2, 330));
      end
      core_reset(8 + i % 2);
      ready_percent = 100;
      wait_cycles(3);
      if (i == 0) check_core_registers_reset();
      configure(settings);
      run_sample(sample, settings.array_number);
      wait_idle();
      check_register(REG_ALLOC_COUNT, 32'(completed));
    end
    ready_percent = 100;

    $display("resets: tables keep their contents through a core reset");
    pose = compute_pose(settings, sample);
    coil = candidate_coil(pose, 11);
    fetch_check(coil, tables[coil], tables[coil], "fetch after core reset");

    $display("resets: accesses while the core is in reset");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    bus_read(REG_ID, data, response);
    if (response != OKAY || data !== ID_VALUE) fail($sformatf("ID read in core reset: %08x response %0d", data, response));
    foreach (reset_reads[i]) begin
      bus_read(reset_reads[i], data, response);
      if (response != SLVERR || data !== 32'd0) begin
        fail($sformatf("read %04x in core reset: %08x response %0d, expected 0 SLVERR", reset_reads[i], data, response));
      end
    end
    value = $urandom | 32'h0101_0101;
    bus_write(REG_OFFSET_X, value, 4'hf, random_order(), response);
    if (response != SLVERR) fail($sformatf("OFFSET_X write in core reset: response %0d", response));
    bus_write(REG_TABLE_FETCH, $urandom, 4'hf, random_order(), response);
    if (response != SLVERR) fail($sformatf("TABLE_FETCH in core reset: response %0d", response));
    bus_read(REG_ID, data, response);
    if (response != OKAY || data !== ID_VALUE) fail($sformatf("ID read in core reset: %08x response %0d", data, response));
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);
    check_register(REG_OFFSET_X, 32'd0);
    check_register(REG_STAGE, 32'd0);
    configure(settings);

    $display("resets: accesses in the first cycle after a core reset");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    queue_position(sample);
    @(negedge clk);
    rst_n = 1'b1;
    value = $urandom | 32'h0101_0101;
    bus_write(REG_OFFSET_X, value, 4'hf, TOGETHER, response);
    $display("resets: write in the first cycle after the core reset answered %0d", response);
    if (response == OKAY) begin
      void'(apply_write(REG_OFFSET_X, value, 4'hf));
      check_register(REG_OFFSET_X, value);
    end else if (response == SLVERR) begin
      check_register(REG_OFFSET_X, 32'd0);
    end else begin
      fail($sformatf("write after core reset: response %0d", response));
    end
    configure(settings);

    // Position words at the reset boundary may or may not count, and the commit shows which
    held.x = sample.x;
    held.y = sample.y;
    held.rz = sample.rz;
    mask[2:0] = 3'b111;
    queue_wrench_head(sample, settings.array_number);
    queue_commit(sample, settings.array_number);
    drain_commands();
    wait_cycles(500);
    bus_read(REG_STATUS, data, response);
    if (data[9]) begin
      $display("resets: position words at the reset boundary were dropped, the commit was incomplete");
      if (pending.size() != 1 || pending[0].started) fail("incomplete commit also sent currents");
      pending.delete();
      running = 0;
      flag_incomplete = 1;
      write_register(REG_STATUS, 32'h0000_0200);
    end else begin
      $display("resets: position words at the reset boundary were taken, the commit was accepted");
      wait_idle();
    end
    check_status(0);

    $display("resets: AXI reset during table writes");
    for (int i = 0; i < 6; i++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      pose = compute_pose(settings, sample);
      coil = candidate_coil(pose, $urandom_range(0, 47));
      old_record = tables[coil];
      new_record = random_record(coil, 1, 0);
      new_record.geometry = old_record.geometry;
      run_sample(sample, settings.array_number);
      loader_done = 0;
      fork
        begin
          fork
            begin
              logic [31:0] words [11];
              int          loader_response;
              words[0] = new_record.geometry[31:0];
              words[1] = new_record.geometry[63:32];
              for (int m = 0; m < 4; m++) begin
                words[2 + 2 * m] = new_record.harmonic[m][31:0];
                words[3 + 2 * m] = new_record.harmonic[m][63:32];
              end
              words[10] = new_record.limits;
              loader_response = OKAY;
              for (int w = 0; w < 11 && loader_response == OKAY; w++) begin
                bus_write(REG_STAGE + 16'(4 * w), words[w], 4'hf, random_order(), loader_response);
              end
              if (loader_response == OKAY) bus_write(REG_TABLE_COIL, coil, 4'hf, random_order(), loader_response);
              if (loader_response == OKAY) begin
                table_in_flight_record = new_record;
                table_in_flight_coil = coil;
                table_in_flight = 1;
                bus_write(REG_TABLE_COMMIT, 0, 4'hf, random_order(), loader_response);
              end
              loader_done = 1;
            end
          join_none
          wait_cycles($urandom_range(20, 160));
          axi_reset(8 + i % 2);
        end
      join
      while (!loader_done) @(negedge clk);
      value = $urandom;
      bus_write(REG_PHASE_OFFSET, value, 4'hf, TOGETHER, response);
      if (response != OKAY) fail($sformatf("write in the first cycle after AXI reset: response %0d", response));
      void'(apply_write(REG_PHASE_OFFSET, value, 4'hf));
      check_register(REG_PHASE_OFFSET, register_value(REG_PHASE_OFFSET));
      wait_idle();
      table_in_flight = 0;
      fetch_check(coil, old_record, new_record, "fetch after AXI reset");
      tables[coil] = staged_record();
      write_register(REG_TABLE_COIL, 32'(coil));
      for (int w = 0; w < 11; w++) void'(apply_write(REG_STAGE + 16'(4 * w), staging[w], 4'hf));
      run_sample(sample, settings.array_number);
      wait_idle();
    end
    write_register(REG_PHASE_OFFSET, 32'(settings.phase_offset));

    $display("resets: core reset in each cycle of a register write");
    for (int delay = 0; delay < 16; delay++) begin
      configure(settings);
      value = 32'h5a5a_5a5a ^ 32'($urandom) | 32'h0101_0101;
      fork
        bus_write(REG_OFFSET_Y, value, 4'hf, TOGETHER, response);
        begin
          wait (s_axi_awvalid);
          wait_cycles(delay);
          core_reset(8);
        end
      join
      wait_cycles(3);
      reset_registers();
      write_across_reset(REG_OFFSET_Y, 32'd0, value, $sformatf("core reset %0d cycles into a write", delay));
      if (response == SLVERR) check_register(REG_OFFSET_Y, 32'd0);
    end

    $display("resets: core reset in each cycle of a table commit");
    configure(settings);
    for (int delay = 0; delay < 16; delay++) begin
      coil = candidate_coil(pose, delay);
      old_record = tables[coil];
      new_record = random_record(coil, 1, 0);
      stage_record(new_record);
      write_register(REG_TABLE_COIL, 32'(coil));
      fork
        bus_write(REG_TABLE_COMMIT, 0, 4'hf, TOGETHER, response);
        begin
          wait (s_axi_awvalid);
          wait_cycles(delay);
          core_reset(8);
        end
      join
      wait_cycles(3);
      fetch_check(coil, old_record, new_record, $sformatf("core reset %0d cycles into a table commit", delay));
      tables[coil] = staged_record();
      configure(settings);
    end

    $display("resets: both resets at their least length, from traffic");
    for (int i = 0; i < 6; i++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      run_sample(sample, settings.array_number);
      value = $urandom | 32'h0101_0101;
      loader_done = 0;
      fork
        begin
          int loader_response;
          bus_write(REG_OFFSET_X, value, 4'hf, random_order(), loader_response);
          loader_done = 1;
        end
      join_none
      wait_cycles($urandom_range(0, 200));
      fork
        core_reset(8);
        begin
          wait_cycles($urandom_range(0, 6));
          axi_reset(8);
        end
      join
      while (!loader_done) @(negedge clk);
      wait_cycles(4);
      reset_registers();
      write_across_reset(REG_OFFSET_X, 32'd0, value, "both resets during a write");
      check_register(REG_CONTROL, 32'd0);
      check_register(REG_ALLOC_COUNT, 32'd0);
      check_register(REG_SAT_COUNT, 32'd0);
      check_register(REG_DAMPING, DAMPING_FLOOR);
      configure(settings);
      run_sample(sample, settings.array_number);
      wait_idle();
    end
    check_status(0);

    // Bypass the reset synchronizers, as scan does, and keep working
    $display("resets: test mode passes both reset ports straight through");
    test_mode = 1'b1;
    wait_cycles(4);
    check_register(REG_ID, 32'h4346_4131);
    sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
    choose_wrench(settings, sample);
    run_sample(sample, settings.array_number);
    wait_idle();
    check_status(0);
    test_mode = 1'b0;
    wait_cycles(4);
  endtask

  // Cases from the second plan review
  task automatic test_review();
    settings_t settings;
    sample_t   sample;
    sample_t   next;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          response;

    settings = standard_settings(2'($urandom));
    load_region(3, 12, 4, 11);
    configure(settings);

    $display("review: next sample arriving during an allocation");
    for (int i = 0; i < 6; i++) begin
      ready_percent = i < 3 ? 100 : 60;
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      next = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, next);
      run_sample(sample, settings.array_number);
      wait_cycles($urandom_range(1, 280));
      queue_position(next);
      queue_wrench_head(next, settings.array_number);
      drain_commands();
      wait_idle();
      queue_commit(next, settings.array_number);
      drain_commands();
      wait_idle();
    end
    ready_percent = 100;
    check_status(0);

    $display("review: AXI reset in each cycle of a register write");
    for (int delay = 0; delay < 16; delay++) begin
      old_value = regs.offset_y;
      new_value = ~old_value;
      fork
        bus_write(REG_OFFSET_Y, new_value, 4'hf, TOGETHER, response);
        begin
          wait (s_axi_awvalid);
          wait_cycles(delay);
          axi_reset(8);
        end
      join
      wait_cycles(2);
      write_across_reset(REG_OFFSET_Y, old_value, new_value, $sformatf("AXI reset %0d cycles into a write", delay));
    end
    write_register(REG_OFFSET_Y, settings.offset_y);

    $display("review: damping and footprint written during a solve");
    for (int i = 0; i < 6; i++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, sample);
      if (i % 2 == 1) foreach (sample.wrench[j]) sample.wrench[j] = 24'($urandom);
      run_sample(sample, settings.array_number);
      wait_cycles($urandom_range(60, 200));
      write_register(REG_DAMPING, i % 2 == 0 ? 32'h5c00_0000 + $urandom_range(0, 1 << 22) : DAMPING_FLOOR);
      if (i == 4) write_register(REG_FOOT_X, 32'(PITCH));
      run_sample(sample, settings.array_number);
      wait_idle();
      write_register(REG_FOOT_X, 32'(settings.foot_x));
    end
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Commit words around the last transfer of an allocation. The decode sees a word in the cycle after the
  // edge that samples it, so a word sampled at the last transfer edge or before is an overrun.
  task automatic race_last_transfer(settings_t settings);
    sample_t first;
    sample_t second;

    $display("races: commit words around the last transfer");
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        first = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
        choose_wrench(settings, first);
        second = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
        choose_wrench(settings, second);
        if (pass == 1) settings.foot_x = 28'(PITCH);
        write_register(REG_FOOT_X, 32'(settings.foot_x));

        // Hold the last word back while the next sample arrives
        hold_last = 1;
        ready_percent = pass == 0 ? 100 : 50;
        run_sample(first, settings.array_number);
        queue_position(second);
        queue_wrench_head(second, settings.array_number);
        drain_commands();
        while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
        ready_percent = 100;
        repeat (3) @(posedge clk);
        #1;

        // Release the last word and send the commit word offset cycles from its transfer
        if (offset < 0) begin
          queue_commit(second, settings.array_number);
          repeat (-offset) @(posedge clk);
          #1;
          hold_last = 0;
        end else begin
          hold_last = 0;
          repeat (offset) @(posedge clk);
          #1;
          queue_commit(second, settings.array_number);
        end
        drain_commands();
        if (flag_overrun != (offset <= 0)) fail($sformatf("bench: commit word at offset %0d missed its cycle", offset));
        wait_idle();
        check_status(0);
        if (flag_overrun) write_register(REG_STATUS, 32'h0000_0100);
        check_register(REG_ALLOC_COUNT, 32'(completed));
      end
    end
    hold_last = 0;
  endtask

  // Port edges of the directed race checks
  realtime last_transfer_time = 0.0;
  realtime commit_sample_time = 0.0;
  realtime address_accept_time = 0.0;
  realtime data_accept_time = 0.0;

  always @(posedge clk) begin
    if (cur_valid === 1'b1 && cur_ready === 1'b1 && cur_last === 1'b1) last_transfer_time = $realtime;
    if (cmd_in_valid === 1'b1 && cmd_in_data[63:60] == WRENCH_2 && cmd_in_data[57:56] == regs.array_number) begin
      commit_sample_time = $realtime;
    end
  end

  realtime read_accept_time = 0.0;
  bit      read_watch = 0;

  always @(posedge s_axi_aclk) begin
    if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) address_accept_time = $realtime;
    if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) data_accept_time = $realtime;
    if (read_watch && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      read_accept_time = $realtime;
      read_watch = 0;
    end
  end

  // Count clk edges from one sampled event to another
  function automatic int edges_between(realtime from, realtime to);
    real span;
    span = (to - from) / period_ns;
    return span >= 0.0 ? $rtoi(span + 0.5) : -$rtoi(0.5 - span);
  endfunction

  // Commit words whose decode lands in the last transfer cycle, the cycle after it, and the one after that.
  // The decode holds a word in the cycle after the edge that samples it, so the commit word is sampled one
  // edge before the last transfer, at the same edge, and one edge after it.
  task automatic race_commit_at_last_transfer(settings_t settings);
    sample_t     first;
    sample_t     second;
    string       label [3];
    int          sample_offset;
    int          seen_offset;
    bit          overrun;
    int          count_before;
    logic [31:0] data;
    int          response;

    label[0] = "commit decoded in the last transfer cycle";
    label[1] = "commit decoded in the cycle after the last transfer";
    label[2] = "commit decoded two cycles after the last transfer";
    $display("races: commit words in the exact cycles of the last transfer");
    write_register(REG_FOOT_X, 32'(settings.foot_x));
    for (int check = 0; check < 3; check++) begin
      sample_offset = check - 1;
      first = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, first);
      second = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      choose_wrench(settings, second);
      count_before = completed;

      // Stall the last word and complete the next sample's mask behind it
      hold_last = 1;
      ready_percent = 100;
      run_sample(first, settings.array_number);
      queue_position(second);
      queue_wrench_head(second, settings.array_number);
      drain_commands();
      while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
      repeat (3) @(posedge clk);
      #1;

      // Release the last word for the next edge and place the commit word sample_offset edges from it
      if (sample_offset < 0) begin
        queue_commit(second, settings.array_number);
        @(posedge clk);
        #1;
        hold_last = 0;
      end else begin
        hold_last = 0;
        repeat (sample_offset) @(posedge clk);
        #1;
        queue_commit(second, settings.array_number);
      end
      drain_commands();
      @(posedge clk);
      #1;
      seen_offset = edges_between(last_transfer_time, commit_sample_time);
      assert (seen_offset == sample_offset)
        else fail($sformatf("%s: commit word sampled %0d edges from the last transfer, planned %0d", label[check],
                            seen_offset, sample_offset));

      // Read the outcome at the ports, then let the bench's own decode judge the stream
      overrun = check < 2;
      wait_cycles(6);
      bus_read(REG_STATUS, data, response);
      assert (response == OKAY && data[8] === overrun && data[0] === !overrun)
        else fail($sformatf("%s: STATUS %08x, expected OVERRUN %0d and BUSY %0d", label[check], data, overrun, !overrun));
      wait_idle();
      bus_read(REG_ALLOC_COUNT, data, response);
      assert (response == OKAY && data[15:0] === 16'(count_before + (overrun ? 1 : 2)))
        else fail($sformatf("%s: ALLOC_COUNT %0d after %0d, expected %0s", label[check], data[15:0], count_before,
                            overrun ? "one allocation (the commit dropped)" : "two allocations (the commit accepted)"));
      $display("races: %s: %0s", label[check], overrun ? "OVERRUN, dropped" : "accepted");
      check_status(0);
      if (flag_overrun) write_register(REG_STATUS, 32'h0000_0100);
      check_status(0);
    end
    hold_last = 0;
  endtask

  // Raise OVERRUN or INCOMPLETE with a lone commit word and clear it with a STATUS write near the same cycle.
  // The flag is raised in the cycle after the decode, and the clear acts in the clk cycle that starts at the
  // aclk edge that accepts its address and data. The offset is the clear's cycle less the raise's cycle.
  task automatic status_clear_trial(int flag_bit, int delay, output int offset, output bit kept);
    int          response;
    logic [31:0] data;

    bus_write(REG_STATUS, 32'h0000_0700, 4'hf, TOGETHER, response);
    bus_read(REG_STATUS, data, response);
    assert (data[flag_bit] === 1'b0) else fail($sformatf("STATUS %08x: bit %0d stayed set after its clear", data, flag_bit));
    @(posedge s_axi_aclk);
    #1;
    fork
      bus_write(REG_STATUS, 32'd1 << flag_bit, 4'hf, TOGETHER, response);
      begin
        repeat (delay) @(posedge clk);
        #1;
        command_queue.push_back(wrench_word(WRENCH_2, regs.array_number, 24'($urandom), 24'($urandom)));
      end
    join
    if (response != OKAY) fail($sformatf("STATUS clear beside a commit word: response %0d", response));
    drain_commands();
    wait_cycles(4);
    bus_read(REG_STATUS, data, response);
    kept = data[flag_bit];
    offset = edges_between(commit_sample_time, address_accept_time > data_accept_time ? address_accept_time
                                                                                        : data_accept_time) - 1;
  endtask

  // Sweep the commit word across the clear for one flag and hold every trial to the rule: the flag is left set
  // by a clear in its own cycle or earlier, and cleared by one a cycle later or more
  task automatic race_status_flag(int flag_bit, string flag_name);
    int offset;
    bit kept;
    bit seen [3];

    foreach (seen[i]) seen[i] = 0;
    for (int delay = 0; delay < 8; delay++) begin
      status_clear_trial(flag_bit, delay, offset, kept);
      if (offset >= -1 && offset <= 1) begin
        seen[offset + 1] = 1;
        $display("races: %s clear %0s the raise: flag %0s", flag_name,
                 offset < 0 ? "one cycle before" : offset == 0 ? "in the cycle of" : "one cycle after",
                 kept ? "set" : "clear");
      end
      assert (kept == (offset <= 0))
        else fail($sformatf("%s: clear %0d cycles from the raise left the flag %0s, expected %0s", flag_name, offset,
                            kept ? "set" : "clear", offset <= 0 ? "set" : "clear"));
    end
    foreach (seen[i]) begin
      assert (seen[i]) else fail($sformatf("bench: no %s trial put the clear %0d cycles from the raise", flag_name, i - 1));
    end

    // Bring the mirror back to the register
    if (flag_bit == 8) flag_overrun = 0;
    if (flag_bit == 9) flag_incomplete = 0;
    write_register(REG_STATUS, 32'h0000_0700);
  endtask

  task automatic race_status_clear(settings_t settings);
    sample_t sample;

    $display("races: STATUS clear in the cycle that raises INCOMPLETE");
    write_register(REG_CONTROL, {22'd0, settings.array_number, 8'd1});
    race_status_flag(9, "INCOMPLETE");
    check_status(0);

    // Stall an allocation so that every lone commit word meets a running one
    $display("races: STATUS clear in the cycle that raises OVERRUN");
    sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
    choose_wrench(settings, sample);
    ready_percent = 0;
    run_sample(sample, settings.array_number);
    wait_cycles(20);
    race_status_flag(8, "OVERRUN");
    check_status(1);
    ready_percent = 100;
    wait_idle();
    check_status(0);
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Requests that meet in one cycle
  task automatic test_races();
    settings_t settings;
    command_noise = 1;
    settings = standard_settings(2'($urandom));
    settings.offset_x = '0;
    settings.offset_y = '0;
    load_region(3, 12, 4, 11);
    configure(settings);
    race_last_transfer(settings);
    race_commit_at_last_transfer(settings);
    race_status_clear(settings);
  endtask

  // Coil records with limits of 0 to 0.125 A, which clamp most currents of a large wrench. The offset trim
  // is cleared, so that a zero wrench gives zero currents and clamps no entry even at a limit of 0.
  task automatic load_low_limits(int first_column, int last_column, int first_row, int last_row);
    coil_record_t record;
    for (int row = first_row; row <= last_row; row++) begin
      for (int column = first_column; column <= last_column; column++) begin
        record = random_record(16 * row + column, 1, 0);
        record.limits[11:0] = 12'($urandom_range(0, 8));
        record.limits[31:24] = '0;
        load_coil(16 * row + column, record);
      end
    end
  endtask

  function automatic int saturated_entries(settings_t settings, sample_t sample);
    allocation_t result;
    logic [31:0] report;
    result = evaluate(tables, settings, sample);
    report = saturation_count(pack_words(result, settings), 16'd0);
    return int'(report[5:0]);
  endfunction

  // Sample whose frame has from low to high saturated entries, from wrenches of random scale. A zero
  // wrench clamps none.
  function automatic sample_t saturating_sample(settings_t settings, int low, int high);
    sample_t sample;
    sample_t best_sample;
    int      best;
    int      saturated;
    int      scale;
    best = -1;
    for (int k = 0; k < (low > 16 ? 400 : 40); k++) begin
      sample = sample_near(settings, 7 * PITCH, 9 * PITCH, 7 * PITCH, 9 * PITCH);
      if (high == 0) return sample;
      scale = $urandom_range(low > 16 ? 23 : 1, 24);
      foreach (sample.wrench[j]) sample.wrench[j] = 24'($signed($urandom) >>> (32 - scale));
      saturated = saturated_entries(settings, sample);
      if (saturated >= low && saturated <= high) return sample;
      if (saturated > best) begin
        best = saturated;
        best_sample = sample;
      end
    end
    if (low == 0 || best < 1) fail($sformatf("bench: no sample with %0d to %0d saturated entries", low, high));
    return best_sample;
  endfunction

  // Run a sample and hold its last word; return at an aclk edge with the word still held
  task automatic hold_last_word(settings_t settings, sample_t sample);
    hold_last = 1;
    run_sample(sample, settings.array_number);
    while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
    repeat (3) @(posedge clk);
    @(posedge s_axi_aclk);
    #1;
  endtask

  task automatic release_last_word(int delay);
    repeat (delay) @(posedge clk);
    #1;
    hold_last = 0;
  endtask

  // The count, and so the raise of SATURATED, falls in the cycle after the one that starts at the last
  // transfer. Offsets are taken from that cycle, as the interface's table of flag races takes them.
  function automatic int count_offset(realtime access_time);
    return edges_between(last_transfer_time, access_time) - 1;
  endfunction

  // Clear SATURATED in the cycles around its raise
  task automatic saturation_clear_race(settings_t settings);
    sample_t     sample;
    int          response;
    logic [31:0] data;
    int          offset;
    bit          kept;
    bit          seen [3];

    $display("saturation: STATUS clear in the cycles around the raise of SATURATED");
    foreach (seen[i]) seen[i] = 0;
    for (int delay = 0; delay < 8; delay++) begin
      sample = saturating_sample(settings, 1, 48);
      write_register(REG_STATUS, 32'h0000_0800);
      hold_last_word(settings, sample);
      fork
        bus_write(REG_STATUS, 32'h0000_0800, 4'hf, TOGETHER, response);
        release_last_word(delay);
      join
      if (response != OKAY) fail($sformatf("STATUS clear beside the raise: response %0d", response));
      wait_idle();
      bus_read(REG_STATUS, data, response);
      kept = data[11];
      offset = count_offset(address_accept_time > data_accept_time ? address_accept_time : data_accept_time);
      if (offset >= -1 && offset <= 1) begin
        seen[offset + 1] = 1;
        $display("saturation: clear %0s the raise: SATURATED %0s",
                 offset < 0 ? "one cycle before" : offset == 0 ? "in the cycle of" : "one cycle after",
                 kept ? "set" : "clear");
      end
      if (response != OKAY || kept != (offset <= 0)) begin
        fail($sformatf("SATURATED: clear %0d cycles from the raise left it %0s, expected %0s", offset,
                       kept ? "set" : "clear", offset <= 0 ? "set" : "clear"));
      end
      flag_saturated = kept;
      check_status(0);
    end
    foreach (seen[i]) begin
      if (!seen[i]) fail($sformatf("bench: no trial put the SATURATED clear %0d cycles from the raise", i - 1));
    end
  endtask

  // Read SAT_COUNT or ALLOC_COUNT in the cycles around the count. The interface document names no cycle in
  // which a read samples a register, so each read may return the old or the new value, whole. The outcome
  // must not turn back as the read moves later, and both registers must turn at the same offset, since
  // both change with the count.
  task automatic saturation_read_race(settings_t settings);
    sample_t     sample;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    int          response;
    int          offset;
    bit          turned [int];
    int          first_new [2];
    string       name;

    $display("saturation: SAT_COUNT and ALLOC_COUNT read in the cycles around the count");
    for (int register = 0; register < 2; register++) begin
      address = register == 0 ? REG_SAT_COUNT : REG_ALLOC_COUNT;
      name = register == 0 ? "SAT_COUNT" : "ALLOC_COUNT";
      turned.delete();
      for (int delay = 0; delay < 8; delay++) begin
        sample = saturating_sample(settings, $urandom_range(0, 24), 48);
        old_value = register_value(address);
        hold_last_word(settings, sample);
        read_watch = 1;
        fork
          bus_read(address, data, response);
          release_last_word(delay);
        join
        wait_idle();
        offset = count_offset(read_accept_time);
        if (response != OKAY || (data !== old_value && data !== register_value(address))) begin
          fail($sformatf("%s read %0d cycles from the count: %08x response %0d, expected the old %08x or the new %08x",
                         name, offset, data, response, old_value, register_value(address)));
        end
        turned[offset] = data === register_value(address);
      end

      // Judge the sweep
      first_new[register] = 99;
      foreach (turned[o]) begin
        if (turned[o] && o < first_new[register]) first_new[register] = o;
      end
      foreach (turned[o]) begin
        if (!turned[o] && o > first_new[register]) fail($sformatf("%s read %0d cycles from the count returned the old value", name, o));
      end
      for (int o = -1; o <= 1; o++) begin
        if (!turned.exists(o)) begin
          fail($sformatf("bench: no %s read was accepted %0d cycles from the count", name, o));
        end else begin
          $display("saturation: %s read accepted %0s the count: %0s value", name,
                   o < 0 ? "one cycle before" : o == 0 ? "in the cycle of" : "one cycle after", turned[o] ? "new" : "old");
        end
      end
    end
    if (first_new[0] != first_new[1]) begin
      fail($sformatf("SAT_COUNT turns %0d cycles from the count, ALLOC_COUNT %0d", first_new[0], first_new[1]));
    end
  endtask

  // Commit each next sample at the edge after the last transfer, the first edge at which it is accepted
  task automatic saturation_back_to_back(settings_t settings, int count);
    sample_t sample;
    sample_t next;

    $display("saturation: %0d allocations back to back", count);
    sample = saturating_sample(settings, 0, 48);
    hold_last = 1;
    run_sample(sample, settings.array_number);
    for (int n = 0; n < count; n++) begin
      write_register(REG_FOOT_X, $urandom_range(32'(PITCH / 2), 32'(5 * PITCH)));
      write_register(REG_FOOT_Y, $urandom_range(32'(PITCH / 2), 32'(4 * PITCH)));
      if ($urandom_range(0, 3) == 0) next = saturating_sample(regs, 0, 0);
      else next = saturating_sample(regs, 0, 48);
      if (n % 16 == 5) write_register(REG_STATUS, 32'h0000_0800);
      queue_position(next);
      queue_wrench_head(next, settings.array_number);
      drain_commands();
      while (!(cur_valid === 1'b1 && cur_last === 1'b1)) @(posedge clk);
      repeat (3) @(posedge clk);
      #1;
      hold_last = 0;
      @(posedge clk);
      #1;
      hold_last = n < count - 1;
      queue_commit(next, settings.array_number);
      drain_commands();
      if (!running) fail($sformatf("back to back: commit %0d was not accepted", n));
      if (n % 40 == 39) $display("saturation: %0d allocations back to back sent", n + 1);
    end
    hold_last = 0;
    wait_idle();
    write_register(REG_FOOT_X, 32'(settings.foot_x));
    write_register(REG_FOOT_Y, 32'(settings.foot_y));
    check_register(REG_ALLOC_COUNT, 32'(completed));
    check_register(REG_SAT_COUNT, sat_count);
    check_status(0);
  endtask

  // SAT_COUNT, STATUS.SATURATED and their reset, race and stream cases
  task automatic test_saturation();
    settings_t    settings;
    sample_t      sample;
    allocation_t  result;
    current_words_t words;
    logic [31:0]  report;
    logic [31:0]  data;
    logic [31:0]  previous;
    int           response;
    int           count;
    settings_t    fault_settings;

    command_noise = 1;
    settings = standard_settings(2'($urandom));
    settings.offset_x = '0;
    settings.offset_y = '0;
    $display("saturation: loading coils of columns 3 to 12, rows 4 to 11 with low limits");
    load_low_limits(3, 12, 4, 11);
    configure(settings);

    $display("saturation: frames without, with some and with most entries clamped");
    run_sample(saturating_sample(settings, 0, 0), settings.array_number);
    wait_idle();
    check_register(REG_SAT_COUNT, {8'd0, 8'd1, 2'd0, 6'd48, 8'd0});
    check_status(0);
    run_sample(saturating_sample(settings, 1, 8), settings.array_number);
    wait_idle();
    check_register(REG_SAT_COUNT, sat_count);
    check_status(0);
    if (!flag_saturated) fail("bench: the frame with saturated entries did not raise SATURATED in the mirror");
    run_sample(saturating_sample(settings, 32, 48), settings.array_number);
    wait_idle();
    if (sat_count[5:0] < 6'd32) fail("bench: no frame with 32 or more saturated entries");
    check_register(REG_SAT_COUNT, sat_count);

    $display("saturation: SAT_COUNT ignores writes, and only bit 11 clears SATURATED");
    write_register(REG_SAT_COUNT, 32'hffff_ffff);
    write_register(REG_SAT_COUNT, 32'h0000_0000, 4'($urandom_range(1, 15)));
    check_register(REG_SAT_COUNT, sat_count);
    command_queue.push_back(wrench_word(WRENCH_2, settings.array_number, 24'($urandom), 24'($urandom)));
    drain_commands();
    wait_cycles(4);
    check_status(0);
    write_register(REG_STATUS, 32'h0000_0700);
    check_status(0);
    write_register(REG_STATUS, 32'h0000_0800, 4'b1101);
    check_status(0);
    write_register(REG_STATUS, 32'h0000_0800);
    check_status(0);
    run_sample(saturating_sample(settings, 0, 0), settings.array_number);
    wait_idle();
    check_register(REG_SAT_COUNT, sat_count);
    check_status(0);

    $display("saturation: empty frame after a saturated one");
    run_sample(saturating_sample(settings, 1, 48), settings.array_number);
    write_register(REG_STATUS, 32'h0000_0800);
    wait_idle();
    check_status(0);
    write_register(REG_STATUS, 32'h0000_0800);
    write_register(REG_FOOT_X, 32'd0);
    sample = saturating_sample(regs, 0, 0);
    choose_wrench(regs, sample, 64);
    if (active_count(regs, sample) != 0) fail("bench: the empty frame has active coils");
    run_sample(sample, settings.array_number);
    wait_idle();
    check_register(REG_SAT_COUNT, {8'd0, 8'(completed), 16'd0});
    check_status(0);
    write_register(REG_FOOT_X, 32'(settings.foot_x));

    // No legal damping makes the solver fault (interface document, Status flags) and DAMPING refuses every
    // other value, so no fault frame can be made at the ports, and the bench forces no internal signal.
    // Check instead that the model counts no saturated entry in its own fault frame, from a negative damping.
    $display("saturation: fault frame, in the model alone");
    write_register(REG_DAMPING, 32'hd400_0000);
    check_register(REG_DAMPING, regs.damping);
    fault_settings = regs;
    fault_settings.damping = 32'hff7f_ffff;
    sample = saturating_sample(regs, 1, 48);
    result = evaluate(tables, fault_settings, sample);
    words = pack_words(result, fault_settings);
    report = saturation_count(words, 16'd7);
    if (!result.fault || report !== {8'd0, 8'd7, 2'd0, 6'(result.active_count), 8'd0} || frame_saturated(words)) begin
      fail($sformatf("bench: model fault frame of %0d coils reports %08x, fault %0d", result.active_count, report,
                     result.fault));
    end

    $display("saturation: stream stalled in the middle of a frame");
    for (int i = 0; i < 3; i++) begin
      previous = sat_count;
      ready_percent = 100;
      run_sample(saturating_sample(settings, 4, 48), settings.array_number);
      while (pending.size() == 0 || pending[0].index < 1 + 4 * i) @(negedge clk);
      ready_percent = 0;
      wait_cycles(40 + 60 * i);
      check_register(REG_SAT_COUNT, previous);
      ready_percent = i == 2 ? 30 : 100;
      wait_idle();
      check_register(REG_SAT_COUNT, sat_count);
      check_status(0);
    end
    ready_percent = 100;

    saturation_clear_race(settings);
    saturation_read_race(settings);

    if (!$value$plusargs("allocations=%d", count)) count = 240;
    saturation_back_to_back(settings, count);
    if (completed >= 256) $display("saturation: ALLOC_COUNT at %0d, SAT_COUNT[23:16] at %0d", completed, sat_count[23:16]);

    $display("saturation: AXI reset alone in the middle of a frame");
    ready_percent = 30;
    run_sample(saturating_sample(settings, 1, 48), settings.array_number);
    while (pending.size() == 0 || pending[0].index < 2) @(negedge clk);
    previous = sat_count;
    fork
      bus_read(REG_SAT_COUNT, data, response);
      begin
        wait_cycles(2);
        axi_reset(8);
      end
    join
    if (response != LOST && (response != OKAY || data !== previous)) begin
      fail($sformatf("SAT_COUNT read cut by the AXI reset: %08x response %0d", data, response));
    end
    bus_read(REG_SAT_COUNT, data, response);
    if (response != OKAY || (data !== previous && data !== sat_count)) begin
      fail($sformatf("SAT_COUNT in the first cycle after the AXI reset: %08x response %0d, expected %08x", data,
                     response, previous));
    end
    wait_idle();
    ready_percent = 100;
    check_register(REG_SAT_COUNT, sat_count);
    check_register(REG_ALLOC_COUNT, 32'(completed));
    check_status(0);

    $display("saturation: core reset in the middle of a frame");
    for (int i = 0; i < 2; i++) begin
      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
      wait_idle();
      if (!flag_saturated || sat_count == 0) fail("bench: nothing to clear before the core reset");
      ready_percent = 50;
      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
      while (pending.size() == 0 || pending[0].index < 1 + i) @(negedge clk);
      core_reset(8);
      ready_percent = 100;
      bus_read(REG_SAT_COUNT, data, response);
      if (data !== 32'd0 || (response != OKAY && response != SLVERR)) begin
        fail($sformatf("SAT_COUNT in the first cycle after the core reset: %08x response %0d", data, response));
      end
      wait_cycles(3);
      check_core_registers_reset();
      configure(settings);
      run_sample(saturating_sample(settings, 1, 48), settings.array_number);
      wait_idle();
      if (sat_count[23:16] != 8'd1) fail("bench: the first allocation after the core reset is not number 1");
      check_register(REG_SAT_COUNT, sat_count);
      check_status(0);
    end
    check_register(REG_ALLOC_COUNT, 32'(completed));
  endtask

  // Staging-word reads taken with or after a table fetch (interface, Ordering; Table commit and fetch): the
  // fetch loads the staging words, so a read taken at the fetch's edge or while the words are on their way
  // returns the fetched word. A fetch that waits for an allocation lets reads go on meanwhile.
  task automatic fetch_read_case(int delay, logic [31:0] fetched, output int offset);
    int          write_response;
    int          read_response;
    logic [31:0] data;
    write_register(REG_STAGE, 32'hAAAA_AAAA);
    write_register(REG_TABLE_COIL, 32'd5);
    // Queue both requests clear of a falling clk edge, so that both bus servers start them together
    @(posedge clk);
    #1;
    fork
      bus_write(REG_TABLE_FETCH, 32'd0, 4'hf, TOGETHER, write_response);
      begin
        repeat (delay) @(posedge s_axi_aclk);
        read_watch = 1;
        bus_read(REG_STAGE, data, read_response);
      end
    join
    if (address_accept_time != data_accept_time) fail("bench: TABLE_FETCH address and data taken at different edges");
    offset = int'((read_accept_time - address_accept_time) / 12.5);
    if (write_response != OKAY || read_response != OKAY || data !== fetched) begin
      fail($sformatf("STAGE_GEOMETRY0 read taken %0d s_axi_aclk edges after a TABLE_FETCH: read %08x response %0d, fetch response %0d, expected %08x",
                     offset, data, read_response, write_response, fetched));
    end
    staging[0] = fetched;
    check_register(REG_STAGE, fetched);
  endtask

  task automatic test_ordering();
    coil_record_t record;
    settings_t    settings;
    sample_t      sample;
    int           offset;
    bit           seen [3];
    int           write_response;
    int           read_response;
    int           fetch_done;
    logic [31:0]  data;

    $display("ordering: staging read taken at the edge of a TABLE_FETCH and in the edges after it");
    record = random_record(5, 1, 0);
    record.geometry = 64'h1111_2222_3333_4444;
    load_coil(5, record);
    foreach (seen[i]) seen[i] = 0;
    for (int delay = 0; delay < 4; delay++) begin
      fetch_read_case(delay, 32'h3333_4444, offset);
      $display("ordering: read taken %0d edges after the fetch", offset);
      if (offset >= 0 && offset <= 2) seen[offset] = 1;
    end
    foreach (seen[i]) if (!seen[i]) fail($sformatf("bench: no staging read taken %0d edges after a TABLE_FETCH", i));

    $display("ordering: staging reads while a TABLE_FETCH waits for an allocation");
    settings = standard_settings(2'($urandom));
    settings.offset_x = '0;
    settings.offset_y = '0;
    load_region(3, 12, 4, 11);
    configure(settings);
    sample = sample_near(settings, 8 * PITCH, 9 * PITCH, 8 * PITCH, 9 * PITCH);
    choose_wrench(settings, sample);
    write_register(REG_STAGE, 32'hAAAA_AAAA);
    write_register(REG_TABLE_COIL, 32'd5);
    ready_percent = 0;
    run_sample(sample, settings.array_number);
    wait_cycles(300);
    fetch_done = 0;
    fork
      begin
        bus_write(REG_TABLE_FETCH, 32'd0, 4'hf, TOGETHER, write_response);
        fetch_done = cycle;
      end
      begin
        bus_read(REG_STAGE, data, read_response);
        if (read_response != OKAY || data !== 32'hAAAA_AAAA || fetch_done != 0) begin
          fail($sformatf("STAGE_GEOMETRY0 read beside a waiting TABLE_FETCH: read %08x response %0d, fetch ended %0d",
                         data, read_response, fetch_done));
        end
        wait_cycles(40);
        bus_read(REG_STAGE, data, read_response);
        if (read_response != OKAY || data !== 32'hAAAA_AAAA || fetch_done != 0) begin
          fail($sformatf("STAGE_GEOMETRY0 read while a TABLE_FETCH waits: read %08x response %0d, fetch ended %0d",
                         data, read_response, fetch_done));
        end
        wait_cycles(100);
        ready_percent = 100;
      end
    join
    if (write_response != OKAY) fail($sformatf("waiting TABLE_FETCH: response %0d", write_response));
    wait_idle();
    staging[0] = 32'h3333_4444;
    check_register(REG_STAGE, 32'h3333_4444);
  endtask

  // Watchdog and run selection
  initial begin
    int     seed;
    int     limit_us;
    process this_process;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    this_process = process::self();
    this_process.srandom(seed);
    void'($urandom(seed));
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 2000;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, limit_us));
        $display("BENCH FAIL watchdog");
        $error("watchdog");
        $finish;
      end
    join_none
    $display("run %s, seed %0d", test_name, seed);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "traffic":  test_traffic();
      "resets":   test_resets();
      "review":   test_review();
      "precision": test_precision();
      "races":    test_races();
      "saturation": test_saturation();
      "ordering": test_ordering();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
