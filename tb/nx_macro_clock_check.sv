module nx_macro_clock_check (
  input logic clk,
  input logic enable,
  input logic write,
  input logic gate_enable,
  input logic macro_clock
);

  localparam int PRINTED_ERRORS = 5;

  string path;
  int cycle = 0;
  longint checked = 0;
  longint writes = 0;
  longint edges = 0;
  int errors = 0;

  realtime rise_time = 0;
  realtime edge_time = 0;
  longint edges_before = 0;
  bit enabled = 0;
  bit written = 0;
  bit opened = 0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR %s at clk edge %0d: %s", path, cycle, message);
    end
  endfunction

  // the enable as the macro samples it, before the edge's own updates
  always @(posedge clk) begin
    cycle++;
    rise_time = $realtime;
    enabled = enable === 1'b1;
    written = enabled && write === 1'b1;
    opened = gate_enable === 1'b1;
  end

  always @(posedge macro_clock) begin
    if (macro_clock === 1'b1) begin
      edges++;
      edge_time = $realtime;
      if (clk !== 1'b1) begin
        fail("macro clock edge while clk is low");
      end
    end
  end

  // every macro edge lies in a high phase of clk, so the edges since the last fall belong to this one
  always @(negedge clk) begin
    longint count;

    count = edges - edges_before;
    edges_before = edges;
    if (count > 1) begin
      fail($sformatf("%0d macro clock edges in one clk cycle", count));
    end
    if (count == 1 && edge_time != rise_time) begin
      fail($sformatf("macro clock edge %0.3f ns away from the clk edge", edge_time - rise_time));
    end
    if (enabled) begin
      checked++;
      if (written) begin
        writes++;
      end
      if (count == 0) begin
        fail($sformatf("enable high at the clk edge and no macro clock edge%s", written ? " (a write)" : ""));
      end
    end
    if (!opened && count > 0) begin
      fail("macro clock edge with the gate's enable not high at the clk edge");
    end
  end

  final begin
    $display("macro clock check %s: %0d enabled edges checked, %0d of them writes, %0d macro edges, %0d errors",
             path, checked, writes, edges, errors);
    if (errors > 0) begin
      $error("macro clock check %s: %0d errors", path, errors);
    end
  end

endmodule

// a bucket port's gate takes the port's own enable; a list bank's gate takes the slice's clock enable,
// which is high a cycle early for every walking lane and so wider than the select
bind nx_bucket_bank nx_macro_clock_check u_read_clock_check (
  .clk(clk),
  .enable(u_regfile.ren_in),
  .write(1'b0),
  .gate_enable(read_enable),
  .macro_clock(u_regfile.rclk)
);

bind nx_bucket_bank nx_macro_clock_check u_write_clock_check (
  .clk(clk),
  .enable(u_regfile.wen_in),
  .write(u_regfile.wen_in),
  .gate_enable(write_enable),
  .macro_clock(u_regfile.wclk)
);

bind nx_list_bank nx_macro_clock_check u_list_clock_check (
  .clk(clk),
  .enable(u_ram.ce_in),
  .write(u_ram.we_in),
  .gate_enable(clock_enable),
  .macro_clock(u_ram.clk)
);
