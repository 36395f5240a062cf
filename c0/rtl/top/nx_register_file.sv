module nx_register_file
  import nx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                request,
  input  logic                                request_write,
  input  logic [9:0]                          request_address,
  input  logic [31:0]                         request_write_data,
  output logic                                acknowledge,
  output logic [31:0]                         response_data,
  output logic                                core_busy,
  input  logic [PRODUCERS-1:0]                markers_taken,
  input  logic [PRODUCERS-1:0]                record_accepted,
  input  logic                                record_seen,
  input  logic                                step_done,
  input  logic                                barrier_waiting,
  input  logic                                step_skipped,
  output logic [SLICES-1:0]                   reg_valid,
  output logic                                reg_write,
  output logic [2:0]                          reg_address,
  output logic [31:0]                         reg_write_data,
  input  logic [SLICES-1:0]                   reg_ready,
  input  logic [SLICES-1:0][31:0]             reg_read_data
);

  // word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] SPARE_ADDRESS = 10'h003;
  localparam logic [3:0] WINDOW_PAGE = 4'h1;

  localparam logic [15:0] ID_CODE = 16'h4E58;
  localparam logic [3:0] REVISION = 4'd2;

  logic                     armed;
  logic                     start;
  logic                     window;
  logic [SLICES-1:0]        window_select;
  logic [31:0]              local_data;
  logic [SLICES-1:0]        answer_ready;
  logic [SLICES-1:0][31:0]  answer_data;
  logic                     answered;
  logic [31:0]              window_data;
  logic                     spare_read;
  logic [7:0]               skipped_count;
  logic                     skipped_flag;
  logic [PRODUCERS-1:0]     status_markers;
  logic                     status_record;

  // answers from the far slices land in a register first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_ready <= '0;
    end else begin
      answer_ready <= reg_ready;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= reg_read_data;
  end

  // decode
  assign start = request & armed & ~core_busy;
  assign window = request_address[9:6] == WINDOW_PAGE;
  assign window_select = SLICES'(1) << request_address[5:3];

  // STATUS from the state of one cycle. The ports flag a record in the cycle after its handshake, as they flag a
  // marker, and the barrier keeps the flag from the cycle after that. In the cycle of step_done the barrier has
  // closed the step while the ports clear their marker flags at its end.
  assign status_markers = markers_taken & ~{PRODUCERS{step_done}};
  assign status_record = record_seen | (|record_accepted);

  always_comb begin
    case (request_address)
      ID_ADDRESS: local_data = {ID_CODE, 8'(SLICES), REVISION, 4'(LANES)};
      STATUS_ADDRESS: local_data = {22'd0, barrier_waiting, status_record, status_markers};
      SPARE_ADDRESS: local_data = {23'd0, skipped_flag, skipped_count};
      default: local_data = '0;
    endcase
  end

  assign answered = |(reg_valid & answer_ready);

  always_comb begin
    window_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      window_data = window_data | (answer_data[s] & {32{reg_valid[s]}});
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // the request is watched through the reset, so one raised in the first cycle after it is served
      armed <= ~request;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= '0;
    end else begin
      armed <= armed | ~request;
      if (start) begin
        core_busy <= 1'b1;
        acknowledge <= ~window;
        reg_valid <= window ? window_select : '0;
      end else if (answered) begin
        acknowledge <= 1'b1;
        reg_valid <= '0;
      end else if (acknowledge & ~request) begin
        acknowledge <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  // skipped-step count, cleared in the cycle that serves its read, whose data it loads below
  assign spare_read = start & ~request_write & (request_address == SPARE_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_count <= '0;
    end else if (spare_read) begin
      skipped_count <= {7'd0, step_skipped};
    end else if (step_skipped & ~&skipped_count) begin
      skipped_count <= skipped_count + 1'b1;
    end
  end

  // saturation flag, set by a skipped step at a full count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped_flag <= 1'b0;
    end else if (spare_read) begin
      skipped_flag <= 1'b0;
    end else if (step_skipped & &skipped_count) begin
      skipped_flag <= 1'b1;
    end
  end

  // load the payload while the core is idle to keep the request off these enables
  always_ff @(posedge clk) begin
    if (~core_busy & window) begin
      reg_write <= request_write;
      reg_address <= request_address[2:0];
      reg_write_data <= request_write_data;
    end
    if (~core_busy) begin
      response_data <= local_data;
    end else if (answered) begin
      response_data <= window_data;
    end
  end

endmodule
