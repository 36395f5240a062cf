module nx_axil_slave (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_busy,
  input  logic        core_in_reset
);

  logic       read_held;
  logic       write_address_held;
  logic       write_data_held;
  logic       strobe_full;
  logic [9:0] read_address;
  logic [9:0] write_address;
  logic       synced;
  logic       read_error;
  logic       write_error;

  logic       read_held_next;
  logic       write_address_held_next;
  logic       write_data_held_next;
  logic       request_next;
  logic       rvalid_next;
  logic       bvalid_next;
  logic       synced_next;
  logic       core_idle;
  logic       start;
  logic       start_read;
  logic       start_write;
  logic       finish;
  logic       refuse;
  logic       busy_next;

  // a new request waits until the core has dropped its acknowledge and is idle
  assign core_idle = ~core_busy & ~acknowledge;
  assign start = synced & core_idle & ~request & ~s_axil_rvalid & ~s_axil_bvalid;
  assign start_read = start & read_held;
  assign start_write = start & ~read_held & write_address_held & write_data_held;
  assign finish = request & (acknowledge | core_in_reset);
  assign refuse = core_in_reset | (start_write & ~strobe_full);

  always_comb begin
    read_held_next = (read_held & ~start_read) | (s_axil_arvalid & s_axil_arready);
    write_address_held_next = (write_address_held & ~start_write) | (s_axil_awvalid & s_axil_awready);
    write_data_held_next = (write_data_held & ~start_write) | (s_axil_wvalid & s_axil_wready);
    request_next = (request & ~finish) | ((start_read | start_write) & ~refuse);
    rvalid_next = (s_axil_rvalid & ~s_axil_rready) | (finish & ~request_write) | (start_read & refuse);
    bvalid_next = (s_axil_bvalid & ~s_axil_bready) | (finish & request_write) | (start_write & refuse);
    synced_next = synced | core_idle;
    busy_next = request_next | rvalid_next | bvalid_next | read_held_next | ~synced_next;
  end

  // handshake and channel state
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      read_held <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      request <= 1'b0;
      synced <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      read_held <= read_held_next;
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      request <= request_next;
      synced <= synced_next;
      s_axil_arready <= ~busy_next & ~write_address_held_next & ~write_data_held_next;
      s_axil_awready <= ~busy_next & ~write_address_held_next;
      s_axil_wready <= ~busy_next & ~write_data_held_next;
      s_axil_rvalid <= rvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  // held addresses and data
  always_ff @(posedge aclk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
    if (s_axil_awvalid & s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      request_write_data <= s_axil_wdata;
      strobe_full <= &s_axil_wstrb;
    end
    if (start_read) begin
      request_write <= 1'b0;
      request_address <= read_address;
    end else if (start_write) begin
      request_write <= 1'b1;
      request_address <= write_address;
    end
  end

  // responses, SLVERR or OKAY
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      s_axil_rdata <= '0;
      read_error <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (finish & ~request_write) begin
        s_axil_rdata <= core_in_reset ? '0 : response_data;
        read_error <= core_in_reset;
      end else if (start_read & refuse) begin
        s_axil_rdata <= '0;
        read_error <= 1'b1;
      end
      if (finish & request_write) begin
        write_error <= core_in_reset;
      end else if (start_write & refuse) begin
        write_error <= 1'b1;
      end
    end
  end

  assign s_axil_rresp = {read_error, 1'b0};
  assign s_axil_bresp = {write_error, 1'b0};

endmodule
