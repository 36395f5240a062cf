module nx_record_input
  import nx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rec_valid,
  input  logic [RECORD_WIDTH-1:0] rec_data,
  output logic                    rec_credit,
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head_record,
  input  logic                    pop
);

  localparam int DEPTH = LINK_CREDITS;
  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic                    link_valid;
  logic [RECORD_WIDTH-1:0] link_data;

  logic [RECORD_WIDTH-1:0] entry [DEPTH];
  logic [INDEX_WIDTH-1:0]  write_index;
  logic [INDEX_WIDTH-1:0]  read_index;
  logic [INDEX_WIDTH:0]    fill;
  logic                    empty;
  logic                    push;
  logic                    pull;

  // link register at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= rec_data;
  end

  // an empty fifo passes the link register straight to its head
  assign empty = fill == '0;
  assign head_valid = empty ? link_valid : 1'b1;
  assign head_record = empty ? link_data : entry[read_index];
  assign push = link_valid & !(empty & pop);
  assign pull = pop & !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      rec_credit <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pull) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pull) begin
        fill <= fill + 1'b1;
      end else if (pull && !push) begin
        fill <= fill - 1'b1;
      end
      rec_credit <= pop;
    end
  end

  // storage, one gated clock per entry
  // a bypassed record is also written into the free entry, which keeps pop off the gate enable
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                    entry_clock;
    logic [RECORD_WIDTH-1:0] stored;

    nx_clock_gate u_entry_gate (
      .clk(clk),
      .enable(link_valid && write_index == INDEX_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= link_data;
    end

    assign entry[i] = stored;
  end

endmodule
