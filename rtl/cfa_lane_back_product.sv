// Lane back-product

module cfa_lane_back_product #(
  parameter int COIL_LIMIT = 12,
  parameter int QUEUE_DEPTH = 2,
  parameter int COUNT_WIDTH = $clog2(COIL_LIMIT + 1)
) (
  input  logic                   clk,
  input  logic                   core_reset_n,
  input  logic                   alloc_start,
  input  logic                   store_enable,
  input  logic [COUNT_WIDTH-1:0] store_index,
  input  logic [7:0]             store_coil,
  input  logic [COUNT_WIDTH-1:0] coil_total,
  input  logic                   y_valid,
  input  logic [149:0]           y_mant,
  output logic                   read_request,
  output logic [7:0]             read_address,
  output logic                   product_ahead,
  output logic                   product_valid,
  output logic signed [24:0]     mantissa_even,
  output logic signed [24:0]     mantissa_odd,
  input  logic signed [36:0]     even_low,
  input  logic signed [35:0]     even_high,
  input  logic signed [36:0]     odd_low,
  input  logic signed [35:0]     odd_high,
  input  logic                   bp_take,
  output logic                   bp_valid,
  output logic [50:0]            bp_acc,
  output logic [7:0]             bp_coil
);

  localparam int INDEX_WIDTH = $clog2(COIL_LIMIT);
  localparam int QUEUE_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int PLACE_WIDTH = $clog2(QUEUE_DEPTH);

  logic [7:0]             coil_store [COIL_LIMIT];
  logic [149:0]           mantissa;

  logic                   running;
  logic                   issue_busy;
  logic [1:0]             issue_word;
  logic [COUNT_WIDTH-1:0] issued_count;
  logic [COUNT_WIDTH-1:0] pushed_count;
  logic [7:0]             read_base;
  logic [QUEUE_WIDTH-1:0] reserved;
  logic                   start_coil;
  logic [1:0]             word_now;

  logic                   read_valid_1;
  logic [1:0]             read_word_1;
  logic                   read_valid_2;
  logic [1:0]             read_word_2;
  logic                   sum_valid_3;
  logic [1:0]             sum_word_3;

  logic signed [50:0]     running_sum;
  logic signed [50:0]     coil_sum;

  logic [QUEUE_WIDTH-1:0] queue_count;
  logic [QUEUE_WIDTH-1:0] queue_next;
  logic [50:0]            queue_acc [QUEUE_DEPTH];
  logic [7:0]             queue_coil [QUEUE_DEPTH];
  logic [PLACE_WIDTH-1:0] read_place;
  logic [PLACE_WIDTH-1:0] write_place;
  logic                   push;
  logic                   pop;
  logic [7:0]             push_coil;

  // Store coil numbers in arrival order
  always_ff @(posedge clk) begin
    if (store_enable) begin
      coil_store[store_index[INDEX_WIDTH-1:0]] <= store_coil;
    end
  end

  // Capture the mantissas of y
  always_ff @(posedge clk) begin
    if (y_valid) begin
      mantissa <= y_mant;
    end
  end

  // Issue three reads a coil while a queue place is free for its result
  assign start_coil = running && !issue_busy && (issued_count < coil_total)
                      && (reserved < QUEUE_WIDTH'(QUEUE_DEPTH));
  assign word_now = issue_busy ? issue_word : 2'd0;
  assign read_request = start_coil || issue_busy;
  assign read_address = read_base + {6'd0, word_now};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      issue_busy <= 1'b0;
      issue_word <= 2'd0;
      issued_count <= '0;
      read_base <= 8'd0;
    end else if (alloc_start) begin
      running <= 1'b0;
      issue_busy <= 1'b0;
      issue_word <= 2'd0;
      issued_count <= '0;
      read_base <= 8'd0;
    end else if (y_valid) begin
      running <= 1'b1;
      issued_count <= '0;
      read_base <= 8'd0;
    end else if (start_coil) begin
      issue_busy <= 1'b1;
      issue_word <= 2'd1;
      issued_count <= issued_count + 1'b1;
    end else if (issue_busy) begin
      issue_word <= issue_word + 2'd1;
      if (issue_word == 2'd2) begin
        issue_busy <= 1'b0;
        read_base <= read_base + 8'd3;
      end
    end
  end

  // Track reads through the memory and the two multiplier stages
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      sum_valid_3 <= 1'b0;
    end else begin
      read_valid_1 <= read_request;
      read_valid_2 <= read_valid_1;
      sum_valid_3 <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_word_1 <= word_now;
    read_word_2 <= read_word_1;
    sum_word_3 <= read_word_2;
  end

  // Pick the mantissas of entries 2w and 2w+1 while the memory reads
  always_ff @(posedge clk) begin
    case (read_word_1)
      2'd0:    {mantissa_odd, mantissa_even} <= mantissa[49:0];
      2'd1:    {mantissa_odd, mantissa_even} <= mantissa[99:50];
      default: {mantissa_odd, mantissa_even} <= mantissa[149:100];
    endcase
  end

  // The lane's Gram multipliers form the products while the memory data is held
  assign product_ahead = read_valid_1;
  assign product_valid = read_valid_2;

  // Sum the partial products into the coil's dot product
  assign coil_sum = ((sum_word_3 == 2'd0) ? 51'sd0 : running_sum)
                    + 51'(even_low) + (51'(even_high) <<< 13)
                    + 51'(odd_low) + (51'(odd_high) <<< 13);

  always_ff @(posedge clk) begin
    if (sum_valid_3) begin
      running_sum <= coil_sum;
    end
  end

  // Queue results in coil order in a ring, so that a take moves only the read place
  // bp_valid is a register of its own, because it crosses to the output unit and back as bp_take.
  assign push = sum_valid_3 && (sum_word_3 == 2'd2);
  assign pop = bp_take && bp_valid;
  assign queue_next = queue_count + QUEUE_WIDTH'(push) - QUEUE_WIDTH'(pop);
  // Read zero past the last place, which a lane never reaches
  assign push_coil = (32'(pushed_count) < COIL_LIMIT) ? coil_store[pushed_count[INDEX_WIDTH-1:0]] : 8'd0;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queue_count <= '0;
      bp_valid <= 1'b0;
      reserved <= '0;
      pushed_count <= '0;
      read_place <= '0;
      write_place <= '0;
    end else if (alloc_start) begin
      queue_count <= '0;
      bp_valid <= 1'b0;
      reserved <= '0;
      pushed_count <= '0;
      read_place <= '0;
      write_place <= '0;
    end else begin
      queue_count <= queue_next;
      bp_valid <= (queue_next != '0);
      reserved <= reserved + QUEUE_WIDTH'(start_coil) - QUEUE_WIDTH'(pop);
      if (y_valid) begin
        pushed_count <= '0;
      end else if (push) begin
        pushed_count <= pushed_count + 1'b1;
      end
      if (push) begin
        write_place <= (32'(write_place) == QUEUE_DEPTH - 1) ? '0 : write_place + 1'b1;
      end
      if (pop) begin
        read_place <= (32'(read_place) == QUEUE_DEPTH - 1) ? '0 : read_place + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (push && (32'(write_place) == place)) begin
        queue_acc[place] <= coil_sum;
        queue_coil[place] <= push_coil;
      end
    end
  end

  // Present the head of the queue
  always_comb begin
    bp_acc = '0;
    bp_coil = '0;
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (32'(read_place) == place) begin
        bp_acc = queue_acc[place];
        bp_coil = queue_coil[place];
      end
    end
  end

endmodule
