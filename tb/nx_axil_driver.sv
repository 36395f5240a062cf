module nx_axil_driver (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        enable,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT_EDGES = 256;

  int accesses = 0;
  bit timed_out = 0;
  bit busy = 0;
  int errors = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit write_waiting = 0;
  bit read_waiting = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  // inputs change a little after the edge, because driving them at the edge
  // itself races the design's flops in simulators that run clocked logic last
  localparam realtime SETTLE = 0.1ns;

  task automatic align();
    if (aclk !== 1'b1) begin
      @(posedge aclk);
    end
    #(SETTLE);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    bit address_done = 0;
    bit data_done = 0;
    response = 2'bxx;
    completed = 0;
    busy = 1;
    align();
    if (!aresetn) begin
      busy = 0;
      return;
    end
    awaddr = address;
    awvalid = 1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1;
    bready = 1;
    write_waiting = 1;
    for (int edge_count = 0; ; edge_count++) begin
      @(posedge aclk);
      if (!aresetn) begin
        break;
      end
      if (edge_count == TIMEOUT_EDGES) begin
        errors++;
        timed_out = 1;
        $display("ERROR axi: no response to the write of %h after %0d aclk cycles", address, TIMEOUT_EDGES);
        break;
      end
      if (bvalid) begin
        if (!(address_done && data_done)) begin
          errors++;
          $display("ERROR axi: write response before address and data were taken");
        end
        response = bresp;
        completed = 1;
        break;
      end
      if (!address_done && awready) begin
        address_done = 1;
      end
      if (!data_done && wready) begin
        data_done = 1;
      end
      #(SETTLE);
      awvalid = !address_done;
      wvalid = !data_done;
    end
    #(SETTLE);
    write_waiting = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    busy = 0;
    if (completed) begin
      accesses++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    bit address_done = 0;
    data = 'x;
    response = 2'bxx;
    completed = 0;
    busy = 1;
    align();
    if (!aresetn) begin
      busy = 0;
      return;
    end
    araddr = address;
    arvalid = 1;
    rready = 1;
    read_waiting = 1;
    for (int edge_count = 0; ; edge_count++) begin
      @(posedge aclk);
      if (!aresetn) begin
        break;
      end
      if (edge_count == TIMEOUT_EDGES) begin
        errors++;
        timed_out = 1;
        $display("ERROR axi: no response to the read of %h after %0d aclk cycles", address, TIMEOUT_EDGES);
        break;
      end
      if (rvalid) begin
        if (!address_done) begin
          errors++;
          $display("ERROR axi: read response before the address was taken");
        end
        data = rdata;
        response = rresp;
        completed = 1;
        break;
      end
      if (!address_done && arready) begin
        address_done = 1;
      end
      #(SETTLE);
      arvalid = !address_done;
    end
    #(SETTLE);
    read_waiting = 0;
    arvalid = 0;
    rready = 0;
    busy = 0;
    if (completed) begin
      accesses++;
    end
  endtask

  // the synchronizer takes two edges, so readies are judged from the fourth
  // edge of a reset on, and stray responses from the fourth edge after it
  always @(posedge aclk) begin
    low_edges = aresetn ? 0 : low_edges + 1;
    high_edges = aresetn ? high_edges + 1 : 0;
    if (enable && low_edges >= 4 && (awready || wready || arready)) begin
      errors++;
      $display("ERROR axi: ready high in aclk edge %0d of an AXI reset", low_edges);
    end
    if (enable && high_edges >= 4 && bvalid && !write_waiting) begin
      errors++;
      $display("ERROR axi: write response with no write outstanding");
    end
    if (enable && high_edges >= 4 && rvalid && !read_waiting) begin
      errors++;
      $display("ERROR axi: read response with no read outstanding");
    end
  end

endmodule
