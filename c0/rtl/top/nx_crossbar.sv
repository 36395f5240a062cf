module nx_crossbar
  import nx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [PRODUCERS-1:0][RECORD_WIDTH-1:0] head_data,
  input  logic [SLICES-1:0][PRODUCERS-1:0]      grant,
  input  logic [SLICES-1:0]                     send,
  output logic [SLICES-1:0]                     rec_valid,
  output logic [SLICES-1:0][RECORD_WIDTH-1:0]   rec_data
);

  logic [SLICES-1:0]                    link_clock;
  logic [SLICES-1:0][RECORD_WIDTH-1:0]  selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
    end else begin
      rec_valid <= send;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic [RECORD_WIDTH-1:0] held;

    // a barrier marker has no grant and selects all zeros
    always_comb begin
      selected[s] = '0;
      for (int p = 0; p < PRODUCERS; p++) begin
        selected[s] = selected[s] | (head_data[p] & {RECORD_WIDTH{grant[s][p]}});
      end
    end

    // the link wires hold their value between records
    nx_clock_gate u_gate (
      .clk(clk),
      .enable(send[s]),
      .test_enable(scan_en),
      .gated_clk(link_clock[s])
    );

    always_ff @(posedge link_clock[s]) begin
      held <= selected[s];
    end

    assign rec_data[s] = held;
  end

endmodule
