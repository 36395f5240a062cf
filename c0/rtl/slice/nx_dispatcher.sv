module nx_dispatcher
  import nx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [PORTS-1:0]            bucket_ready,
  input  logic [LANES-1:0][PORTS-1:0] lane_held,
  input  logic [LANES-1:0]            lane_next_free,
  input  logic [LANES-1:0]            lane_idle,
  output logic [PORTS-1:0]            read_select,
  output logic [LANES-1:0]            lane_load,
  output logic                        busy
);

  logic [PORTS-1:0] loading_cluster;
  logic [PORTS-1:0] held;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] chosen_cluster;
  logic [LANES-1:0] open_lane;
  logic [LANES-1:0] idle_lane;
  logic [LANES-1:0] chosen_lane;
  logic             dispatch;

  // clusters in a lane or on their way into one
  always_comb begin
    held = loading_cluster;
    for (int l = 0; l < LANES; l++) begin
      held = held | lane_held[l];
    end
  end

  assign eligible = bucket_ready & ~held;
  assign open_lane = lane_next_free & ~lane_load;
  assign idle_lane = open_lane & lane_idle;

  // an idle lane first, then any lane with a free next-record register
  always_comb begin
    chosen_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (open_lane[l]) begin
        chosen_lane = LANES'(1) << l;
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (idle_lane[l]) begin
        chosen_lane = LANES'(1) << l;
      end
    end
  end

  nx_round_robin #(
    .N(PORTS)
  ) u_cluster_choice (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible),
    .advance(open_lane != '0),
    .grant(chosen_cluster)
  );

  assign dispatch = (eligible != '0) && (open_lane != '0);
  assign read_select = dispatch ? chosen_cluster : '0;

  // the bucket word arrives one cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load <= '0;
      loading_cluster <= '0;
    end else begin
      lane_load <= dispatch ? chosen_lane : '0;
      loading_cluster <= read_select;
    end
  end

  assign busy = lane_load != '0;

endmodule
