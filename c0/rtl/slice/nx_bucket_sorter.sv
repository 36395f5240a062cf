module nx_bucket_sorter
  import nx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [RECORD_WIDTH-1:0] write_record,
  output logic                    write_accept,
  input  logic [PORTS-1:0]        read_select,
  output logic [RECORD_WIDTH-1:0] read_record,
  output logic [PORTS-1:0]        bucket_ready
);

  localparam int BANKS = PORTS / 2;
  localparam int DEPTH = 64;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0]  head [PORTS];
  logic [INDEX_WIDTH-1:0]  tail [PORTS];
  logic [INDEX_WIDTH:0]    fill [PORTS];
  logic [2:0]              write_cluster;
  logic [RECORD_WIDTH-1:0] bank_data [BANKS];
  logic [1:0]              read_bank_next;
  logic [1:0]              read_bank;

  // write side
  assign write_cluster = record_port(write_record);
  assign write_accept = write_valid & !fill[write_cluster][INDEX_WIDTH];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic                   read_upper;
    logic [INDEX_WIDTH-1:0] read_row;

    assign read_upper = read_select[2*k+1];
    assign read_row = read_upper ? head[2*k+1] : head[2*k];

    // cluster 2k in rows 0 to 63, cluster 2k+1 in rows 64 to 127
    nx_bucket_bank u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(write_accept && write_cluster[2:1] == 2'(k)),
      .write_address({write_cluster[0], tail[write_cluster]}),
      .write_data(write_record),
      .read_enable(read_select[2*k] | read_select[2*k+1]),
      .read_address({read_upper, read_row}),
      .read_data(bank_data[k])
    );
  end

  // read side
  always_comb begin
    read_bank_next = '0;
    for (int c = 0; c < PORTS; c++) begin
      if (read_select[c]) begin
        read_bank_next = 2'(c / 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_select != '0) begin
      read_bank <= read_bank_next;
    end
  end

  assign read_record = bank_data[read_bank];

  // bucket pointers
  for (genvar c = 0; c < PORTS; c++) begin : g_cluster
    logic written;

    assign written = write_accept && write_cluster == 3'(c);
    assign bucket_ready[c] = fill[c] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[c] <= '0;
        tail[c] <= '0;
        fill[c] <= '0;
      end else begin
        if (written) begin
          tail[c] <= tail[c] + 1'b1;
        end
        if (read_select[c]) begin
          head[c] <= head[c] + 1'b1;
        end
        if (written && !read_select[c]) begin
          fill[c] <= fill[c] + 1'b1;
        end else if (read_select[c] && !written) begin
          fill[c] <= fill[c] - 1'b1;
        end
      end
    end
  end

endmodule
