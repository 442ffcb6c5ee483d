// AXI4-Lite slave and registers

module cfa_axi (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         s_axi_aclk,
  input  logic         axi_reset_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  // Every access is 32 bits wide, so address bits 1:0 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         busy,
  input  logic         flag_overrun,
  input  logic         flag_incomplete,
  input  logic         flag_fault,
  input  logic         flag_saturated,
  input  logic         alloc_done,
  input  logic [19:0]  sat_count,

  output logic         cfg_enable,
  output logic [1:0]   cfg_array,
  output logic [31:0]  cfg_offset_x,
  output logic [31:0]  cfg_offset_y,
  output logic [27:0]  cfg_foot_x,
  output logic [27:0]  cfg_foot_y,
  output logic [23:0]  cfg_phase_gain,
  output logic [15:0]  cfg_phase_offset,
  output logic [31:0]  cfg_damping,

  output logic         tbl_write,
  output logic         tbl_fetch,
  output logic [7:0]   tbl_coil,
  output logic [63:0]  tbl_geometry,
  output logic [255:0] tbl_harmonic,
  output logic [31:0]  tbl_limits,
  input  logic [63:0]  tbl_geometry_rdata,
  input  logic [255:0] tbl_harmonic_rdata,
  input  logic [31:0]  tbl_limits_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h43464131;
  localparam logic [31:0] DAMPING_RESET = 32'h54000000;

  localparam logic [4:0] INDEX_ID           = 5'd0;
  localparam logic [4:0] INDEX_CONTROL      = 5'd1;
  localparam logic [4:0] INDEX_STATUS       = 5'd2;
  localparam logic [4:0] INDEX_ALLOC_COUNT  = 5'd3;
  localparam logic [4:0] INDEX_OFFSET_X     = 5'd4;
  localparam logic [4:0] INDEX_OFFSET_Y     = 5'd5;
  localparam logic [4:0] INDEX_FOOT_X       = 5'd6;
  localparam logic [4:0] INDEX_FOOT_Y       = 5'd7;
  localparam logic [4:0] INDEX_PHASE_GAIN   = 5'd8;
  localparam logic [4:0] INDEX_PHASE_OFFSET = 5'd9;
  localparam logic [4:0] INDEX_DAMPING      = 5'd10;
  localparam logic [4:0] INDEX_SAT_COUNT    = 5'd11;
  localparam logic [4:0] INDEX_TABLE_COIL   = 5'd12;
  localparam logic [4:0] INDEX_TABLE_COMMIT = 5'd13;
  localparam logic [4:0] INDEX_TABLE_FETCH  = 5'd14;

  localparam int STAGE_WORDS = 11;

  // AXI side state
  logic        running;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_issue;
  logic        read_issue;
  logic        write_finish;
  logic        read_finish;
  logic        local_id_read;

  // Requests to the core and their payload
  logic        write_request;
  logic        read_request;
  logic        write_live;
  logic        read_live;
  logic [4:0]  aw_index;
  logic        aw_outside;
  logic [4:0]  ar_index;
  logic        ar_outside;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Core side handshake
  logic        core_active;
  logic        write_ack;
  logic        read_ack;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_data;

  // Core side decode
  logic        write_pending;
  logic        read_pending;
  logic        table_request;
  logic        register_write_access;
  logic        register_write;
  logic        read_access;
  logic        write_stage;
  logic        read_stage;
  logic        write_refused;
  logic [31:0] byte_mask;
  logic [31:0] damping_value;
  logic [31:0] damping_merged;
  logic        damping_valid;
  logic [31:0] read_value;
  logic        status_clear;
  logic [1:0]  fetch_wait;

  // Registers
  logic        control_enable;
  logic [1:0]  control_array;
  logic        status_overrun;
  logic        status_incomplete;
  logic        status_fault;
  logic        status_saturated;
  logic        table_pending;
  logic [15:0] alloc_count;
  logic [31:0] offset_x;
  logic [31:0] offset_y;
  logic [27:0] foot_x;
  logic [27:0] foot_y;
  logic [23:0] phase_gain;
  logic [15:0] phase_offset;
  logic [31:0] damping_delta;
  logic [7:0]  table_coil;
  logic [31:0] stage [STAGE_WORDS];

  // Decode the listed addresses
  function automatic logic listed(input logic [4:0] index, input logic outside);
    return !outside && (index <= INDEX_SAT_COUNT || (index >= INDEX_TABLE_COIL && index <= INDEX_TABLE_FETCH) ||
                        (index[4] && index[3:0] < 4'(STAGE_WORDS)));
  endfunction

  // Hold each channel until its response is taken
  assign s_axi_awready = running && !aw_held;
  assign s_axi_wready = running && !w_held;
  assign s_axi_arready = running && !ar_held;
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  // Issue a write once address and data are in, and a read once its address is in
  assign write_issue = !write_request && !s_axi_bvalid && !write_ack && (aw_held || aw_take) && (w_held || w_take);
  assign read_issue = !read_request && !s_axi_rvalid && !read_ack && (ar_held || ar_take);

  // End a request at its acknowledge, or answer it here while the core is in reset
  assign write_finish = write_request && (write_ack || !core_reset_n);
  assign read_finish = read_request && (read_ack || !core_reset_n);
  assign local_id_read = !ar_outside && ar_index == INDEX_ID;

  always_ff @(posedge s_axi_aclk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      running <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
    end else begin
      running <= 1'b1;

      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end

      if (write_finish) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= {write_ack ? write_error : 1'b1, 1'b0};
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end

      if (read_finish) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= {read_ack ? read_error : !local_id_read, 1'b0};
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        ar_held <= 1'b0;
      end
    end
  end

  // The requests cross into the core domain, so their reset clear comes at a clock edge: the core sees it
  // as a timed data path and never a clear-to-output transition.
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_reset_n) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (write_issue) begin
        write_request <= 1'b1;
      end
      if (write_finish) begin
        write_request <= 1'b0;
      end
      if (read_issue) begin
        read_request <= 1'b1;
      end
      if (read_finish) begin
        read_request <= 1'b0;
      end
    end
  end

  // The core side takes the requests only while the AXI domain is out of reset, so a request held one
  // edge into the reset does nothing the asynchronous clear would not have prevented
  assign write_live = write_request && axi_reset_n;
  assign read_live = read_request && axi_reset_n;

  // Capture address, data and read data
  always_ff @(posedge s_axi_aclk) begin
    if (aw_take) begin
      aw_index <= s_axi_awaddr[6:2];
      aw_outside <= |s_axi_awaddr[15:7];
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_index <= s_axi_araddr[6:2];
      ar_outside <= |s_axi_araddr[15:7];
    end
    if (read_finish) begin
      if (read_ack) begin
        s_axi_rdata <= read_data;
      end else if (local_id_read) begin
        s_axi_rdata <= ID_VALUE;
      end else begin
        s_axi_rdata <= '0;
      end
    end
  end

  // Mark the core out of reset. The flag gates the table enables, so it is cleared at a clock edge, and
  // the synchronized reset itself stops the requests from the edge at which it falls.
  always_ff @(posedge clk) begin
    core_active <= core_reset_n;
  end

  // Decode the requests on the core side
  assign write_pending = write_live && !write_ack && core_active && core_reset_n;
  assign read_pending = read_live && !read_ack && core_active && core_reset_n;
  assign table_request = !aw_outside && (aw_index == INDEX_TABLE_COMMIT || aw_index == INDEX_TABLE_FETCH);
  assign register_write_access = write_pending && !table_request;
  assign register_write = register_write_access && !write_refused;
  assign write_stage = aw_index[4] && aw_index[3:0] < 4'(STAGE_WORDS);
  assign read_stage = ar_index[4] && ar_index[3:0] < 4'(STAGE_WORDS);

  // Hold a read behind a register write that arrived with it, and behind a performed table fetch until its
  // words are staged, so that it returns the written or fetched value
  assign read_access = read_pending && !register_write_access && !tbl_fetch && fetch_wait == 2'b00;

  // Perform table commit and fetch in the first cycle without an allocation
  // Reads go on while they wait, which is what lets software see TABLE_PENDING.
  assign tbl_write = write_pending && table_request && aw_index == INDEX_TABLE_COMMIT && !busy;
  assign tbl_fetch = write_pending && table_request && aw_index == INDEX_TABLE_FETCH && !busy && fetch_wait == 2'b00;
  assign table_pending = write_live && !write_ack && table_request && busy;

  // Merge the written bytes
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Hold DAMPING as its difference from the reset value, because the kit's scan flop can clear but not set
  assign damping_value = damping_delta ^ DAMPING_RESET;
  assign damping_merged = (damping_value & ~byte_mask) | (write_data & byte_mask);

  // Accept a finite damping of at least the floor, exponent field 0xA8 to 0xFE with the sign clear
  assign damping_valid = damping_merged[31:23] >= 9'h0A8 && damping_merged[31:23] <= 9'h0FE;
  assign write_refused = !listed(aw_index, aw_outside) || (aw_index == INDEX_DAMPING && !damping_valid);

  // Select the read value
  always_comb begin
    read_value = '0;
    if (read_stage) begin
      read_value = stage[ar_index[3:0]];
    end else begin
      case (ar_index)
        INDEX_ID:           read_value = ID_VALUE;
        INDEX_CONTROL:      read_value = {22'd0, control_array, 7'd0, control_enable};
        INDEX_STATUS:       read_value = {20'd0, status_saturated, status_fault, status_incomplete, status_overrun, 6'd0, table_pending, busy};
        INDEX_ALLOC_COUNT:  read_value = {16'd0, alloc_count};
        INDEX_OFFSET_X:     read_value = offset_x;
        INDEX_OFFSET_Y:     read_value = offset_y;
        INDEX_FOOT_X:       read_value = {4'd0, foot_x};
        INDEX_FOOT_Y:       read_value = {4'd0, foot_y};
        INDEX_PHASE_GAIN:   read_value = {8'd0, phase_gain};
        INDEX_PHASE_OFFSET: read_value = {16'd0, phase_offset};
        INDEX_DAMPING:      read_value = damping_value;
        INDEX_SAT_COUNT:    read_value = {8'd0, sat_count[19:12], 2'd0, sat_count[11:6], 2'd0, sat_count[5:0]};
        INDEX_TABLE_COIL:   read_value = {24'd0, table_coil};
        default:            read_value = '0;
      endcase
    end
    if (ar_outside) begin
      read_value = '0;
    end
  end

  // Track a fetch until its read data arrives
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fetch_wait <= 2'b00;
    end else begin
      fetch_wait <= {fetch_wait[0], tbl_fetch};
    end
  end

  // Acknowledge until the request drops
  // The acknowledges have no reset, so a core reset right after an access can't hide its completion from the
  // AXI side. Each clears one cycle after its request falls, which the AXI reset also forces.
  always_ff @(posedge clk) begin
    write_ack <= write_live && (write_ack || register_write_access || tbl_write || fetch_wait[1]);
    read_ack <= read_live && (read_ack || read_access);
  end

  always_ff @(posedge clk) begin
    if (register_write_access) begin
      write_error <= write_refused;
    end else if (tbl_write || fetch_wait[1]) begin
      write_error <= 1'b0;
    end
    if (read_access) begin
      read_error <= !listed(ar_index, ar_outside);
      read_data <= read_value;
    end
  end

  // Write the control registers
  assign status_clear = register_write && aw_index == INDEX_STATUS && write_strobe[1];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      control_enable <= 1'b0;
      control_array <= 2'd0;
      offset_x <= '0;
      offset_y <= '0;
      foot_x <= '0;
      foot_y <= '0;
      phase_gain <= '0;
      phase_offset <= '0;
      damping_delta <= '0;
      table_coil <= '0;
    end else if (register_write) begin
      case (aw_index)
        INDEX_CONTROL: begin
          if (write_strobe[0]) begin
            control_enable <= write_data[0];
          end
          if (write_strobe[1]) begin
            control_array <= write_data[9:8];
          end
        end
        INDEX_OFFSET_X: begin
          offset_x <= (offset_x & ~byte_mask) | (write_data & byte_mask);
        end
        INDEX_OFFSET_Y: begin
          offset_y <= (offset_y & ~byte_mask) | (write_data & byte_mask);
        end
        INDEX_FOOT_X: begin
          foot_x <= (foot_x & ~byte_mask[27:0]) | (write_data[27:0] & byte_mask[27:0]);
        end
        INDEX_FOOT_Y: begin
          foot_y <= (foot_y & ~byte_mask[27:0]) | (write_data[27:0] & byte_mask[27:0]);
        end
        INDEX_PHASE_GAIN: begin
          phase_gain <= (phase_gain & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
        end
        INDEX_PHASE_OFFSET: begin
          phase_offset <= (phase_offset & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
        end
        INDEX_DAMPING: begin
          damping_delta <= damping_merged ^ DAMPING_RESET;
        end
        INDEX_TABLE_COIL: begin
          if (write_strobe[0]) begin
            table_coil <= write_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Keep the status flags, a new flag winning over its clear. The count takes alloc_done a cycle
  // late, because the pulse crosses the macro from the output unit.
  logic alloc_done_seen;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_overrun <= 1'b0;
      status_incomplete <= 1'b0;
      status_fault <= 1'b0;
      status_saturated <= 1'b0;
      alloc_done_seen <= 1'b0;
      alloc_count <= '0;
    end else begin
      alloc_done_seen <= alloc_done;
      status_overrun <= flag_overrun || (status_overrun && !(status_clear && write_data[8]));
      status_incomplete <= flag_incomplete || (status_incomplete && !(status_clear && write_data[9]));
      status_fault <= flag_fault || (status_fault && !(status_clear && write_data[10]));
      status_saturated <= flag_saturated || (status_saturated && !(status_clear && write_data[11]));
      if (alloc_done_seen) begin
        alloc_count <= alloc_count + 16'd1;
      end
    end
  end

  // Load the staging words from AXI or from a fetch
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      for (int word = 0; word < STAGE_WORDS; word++) begin
        stage[word] <= '0;
      end
    end else if (fetch_wait[1]) begin
      stage[0] <= tbl_geometry_rdata[31:0];
      stage[1] <= tbl_geometry_rdata[63:32];
      for (int word = 0; word < 8; word++) begin
        stage[2 + word] <= tbl_harmonic_rdata[32 * word +: 32];
      end
      stage[10] <= tbl_limits_rdata;
    end else if (register_write && write_stage) begin
      stage[aw_index[3:0]] <= (stage[aw_index[3:0]] & ~byte_mask) | (write_data & byte_mask);
    end
  end

  // Drive the settings and the staged record
  assign cfg_enable = control_enable;
  assign cfg_array = control_array;
  assign cfg_offset_x = offset_x;
  assign cfg_offset_y = offset_y;
  assign cfg_foot_x = foot_x;
  assign cfg_foot_y = foot_y;
  assign cfg_phase_gain = phase_gain;
  assign cfg_phase_offset = phase_offset;
  assign cfg_damping = damping_value;
  assign tbl_coil = table_coil;
  assign tbl_geometry = {stage[1], stage[0]};
  assign tbl_harmonic = {stage[9], stage[8], stage[7], stage[6], stage[5], stage[4], stage[3], stage[2]};
  assign tbl_limits = stage[10];

endmodule
