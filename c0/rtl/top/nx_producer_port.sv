module nx_producer_port
  import nx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    prod_valid,
  input  logic [RECORD_WIDTH-1:0] prod_data,
  output logic                    prod_ready,
  input  logic                    step_done,
  input  logic                    granted,
  output logic [SLICES-1:0]       head_request,
  output logic                    head_marker,
  output logic [RECORD_WIDTH-1:0] head_data,
  output logic                    marker_taken,
  output logic                    record_accepted
);

  localparam int DEPTH = 4;

  logic                                handshake;
  logic                                incoming_marker;
  logic                                closed_next;
  logic                                pop;
  logic [DEPTH-1:0]                    write_select;
  logic [DEPTH-1:0]                    read_select;
  logic [DEPTH-1:0]                    occupied;
  logic [DEPTH-1:0]                    occupied_kept;
  logic                                room_idle;
  logic                                room_taken;
  logic [DEPTH-1:0]                    ripe;
  logic [DEPTH-1:0]                    head_select;
  logic [DEPTH-1:0]                    entry_clock;
  logic [DEPTH-1:0][RECORD_WIDTH-1:0]  entry;
  logic [DEPTH-1:0][SLICES-1:0]        entry_request;
  logic [DEPTH-1:0]                    entry_marker;

  assign handshake = prod_valid & prod_ready;
  assign incoming_marker = record_is_marker(prod_data);

  // record storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [RECORD_WIDTH-1:0] stored;

    nx_clock_gate u_gate (
      .clk(clk),
      .enable(handshake & write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      stored <= prod_data;
    end

    assign entry[i] = stored;

    // decode a cycle after the write to keep the input path a plain capture
    always_ff @(posedge clk) begin
      entry_marker[i] <= record_is_marker(entry[i]);
      entry_request[i] <= record_is_marker(entry[i]) ? '0 : SLICES'(1) << record_slice(entry[i]);
    end
  end

  // head of the buffer
  assign head_select = read_select & ripe;
  assign pop = granted | head_marker;

  always_comb begin
    head_request = '0;
    head_marker = 1'b0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_request = head_request | (entry_request[i] & {SLICES{head_select[i]}});
      head_marker = head_marker | (entry_marker[i] & head_select[i]);
      head_data = head_data | (entry[i] & {RECORD_WIDTH{read_select[i]}});
    end
  end

  // occupancy and ready, with the handshake as the last select to keep the input path short
  assign occupied_kept = occupied & ~(read_select & {DEPTH{pop}});
  assign room_idle = ~&occupied_kept;
  assign room_taken = ~&(occupied_kept | write_select);
  assign closed_next = (marker_taken | (handshake & incoming_marker)) & ~step_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      ripe <= '0;
      marker_taken <= 1'b0;
      prod_ready <= 1'b0;
      record_accepted <= 1'b0;
    end else begin
      if (handshake) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= occupied_kept | (write_select & {DEPTH{handshake}});
      ripe <= occupied_kept;
      marker_taken <= closed_next;
      prod_ready <= handshake ? room_taken & ~incoming_marker : room_idle & ~closed_next;
      record_accepted <= handshake & ~incoming_marker;
    end
  end

endmodule
