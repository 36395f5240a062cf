// models of the slice's two memory macros, read in place of their wrappers in rtl/common.
// A wire without a driver is a free input at every solver step, and a register without reset that
// only keeps its value is free at power-up and fixed after: the proof tool makes them so.

// bucket bank: of its 128 rows, one row, chosen freely at power-up and then fixed, keeps the cluster
// field (bits 60:58) of what is written to it, with free content at power-up; any other row reads
// back as the cluster of its half, {bank of the last write, upper half}, once the bank has been
// written, and as a free cluster before that; all other bits of a read word are free.
// Why this is sound: the bucket sorter writes cluster c to bank c / 2, half c % 2, so every word ever
// written to a half of a bank carries the cluster of that half. The proof asserts of every bucket read
// that the word names the cluster that was read. If some read of the design returned another cluster,
// take the first such read and the model whose kept row is that read's row: up to that read every word
// the model returns can be the design's word, and at that read the kept row returns the design's
// word, so the proof would fail there. A pass so shows that every read returns its cluster, and then
// every word the design reads is one that the model can return.
module nx_bucket_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] free_word;
  logic [2:0]  free_cluster;
  logic [6:0]  kept_row;
  logic [2:0]  kept_cluster;
  logic        written = 1'b0;
  logic [2:0]  last_cluster;
  logic [2:0]  read_cluster;

  always_ff @(posedge clk) begin
    kept_row <= kept_row;
  end

  // the macro registers its read, and a read of the row being written returns the old word
  always_ff @(posedge clk) begin
    if (read_enable) begin
      if (read_address == kept_row) begin
        read_cluster <= kept_cluster;
      end else if (written) begin
        read_cluster <= {last_cluster[2:1], read_address[6]};
      end else begin
        read_cluster <= free_cluster;
      end
    end
    if (write_enable) begin
      if (write_address == kept_row) begin
        kept_cluster <= write_data[60:58];
      end
      written <= 1'b1;
      last_cluster <= write_data[60:58];
    end
  end

  assign read_data = {free_word[63:61], read_cluster, free_word[57:0]};

endmodule

// list bank: every read word is free, which covers any content and any check bits
module nx_list_bank (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] free_word;

  assign read_data = free_word;

endmodule
