// AXI4-Lite master for the testbench

module cfa_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int LOST = -1;

  // Order of the address and data phases
  localparam int TOGETHER      = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST    = 2;

  // Largest random wait before bready or rready, 0 for always ready
  int response_delay = 0;

  // Reset epochs end every access that a reset cuts off
  int epoch = 0;
  int write_next = 0;
  int write_served = 0;
  int read_next = 0;
  int read_served = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  // Drop every request while the AXI reset is low
  always @(negedge aresetn) begin
    epoch++;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
    write_next   = 0;
    write_served = 0;
    read_next    = 0;
    read_served  = 0;
    write_busy   = 0;
    read_busy    = 0;
  end

  // Step to the quarter period after the next rising edge, clear of every clock edge
  task automatic drive_point();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic random_wait(int limit);
    int cycles;
    cycles = limit > 0 ? $urandom_range(0, limit) : 0;
    repeat (cycles) drive_point();
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output int response);
    int  my_epoch;
    int  ticket;
    bit  address_done;
    bit  data_done;
    int  gap;

    my_epoch = epoch;
    wait (!write_busy || epoch != my_epoch);
    if (epoch != my_epoch || !aresetn) begin
      response = LOST;
      return;
    end
    write_busy = 1;
    address_done = 0;
    data_done = 0;
    gap = $urandom_range(1, 3);

    // Address and data phases in the requested order
    drive_point();
    if (order != DATA_FIRST) begin
      awvalid = 1'b1;
      awaddr  = address;
    end
    if (order != ADDRESS_FIRST) begin
      wvalid = 1'b1;
      wdata  = data;
      wstrb  = strobe;
    end
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (epoch != my_epoch) begin
        response = LOST;
        return;
      end
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      @(negedge clk);
      if (address_done) awvalid = 1'b0;
      if (data_done) wvalid = 1'b0;
      if (gap > 0) gap--;
      if (gap == 0 && !address_done && !awvalid) begin
        awvalid = 1'b1;
        awaddr  = address;
      end
      if (gap == 0 && !data_done && !wvalid) begin
        wvalid = 1'b1;
        wdata  = data;
        wstrb  = strobe;
      end
    end
    ticket = write_next;
    write_next++;
    write_busy = 0;

    // Responses come back in order
    wait (write_served == ticket || epoch != my_epoch);
    if (epoch != my_epoch) begin
      response = LOST;
      return;
    end
    random_wait(response_delay);
    if (epoch != my_epoch) begin
      response = LOST;
      return;
    end
    bready = 1'b1;
    do begin
      @(posedge aclk);
      if (epoch != my_epoch) begin
        response = LOST;
        return;
      end
    end while (!bvalid);
    response = int'(bresp);
    @(negedge clk);
    bready = 1'b0;
    write_served++;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output int response);
    int my_epoch;
    int ticket;

    my_epoch = epoch;
    data = '0;
    wait (!read_busy || epoch != my_epoch);
    if (epoch != my_epoch || !aresetn) begin
      response = LOST;
      return;
    end
    read_busy = 1;

    // Address phase
    drive_point();
    arvalid = 1'b1;
    araddr  = address;
    do begin
      @(posedge aclk);
      if (epoch != my_epoch) begin
        response = LOST;
        return;
      end
    end while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    ticket = read_next;
    read_next++;
    read_busy = 0;

    // Data phase
    wait (read_served == ticket || epoch != my_epoch);
    if (epoch != my_epoch) begin
      response = LOST;
      return;
    end
    random_wait(response_delay);
    if (epoch != my_epoch) begin
      response = LOST;
      return;
    end
    rready = 1'b1;
    do begin
      @(posedge aclk);
      if (epoch != my_epoch) begin
        response = LOST;
        return;
      end
    end while (!rvalid);
    data = rdata;
    response = int'(rresp);
    @(negedge clk);
    rready = 1'b0;
    read_served++;
  endtask

endmodule
