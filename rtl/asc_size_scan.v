// Pass-one size scan: running node and leaf byte sums and one table write per slot.
module asc_size_scan (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start_one,
  input  wire        pass_two,
  input  wire        decode_valid,
  input  wire [11:0] decode_index,
  input  wire        decode_live,
  input  wire [6:0]  decode_node_bytes,
  input  wire [5:0]  decode_leaf_bytes,
  output reg         write_valid,
  output reg  [11:0] write_index,
  output reg  [55:0] write_data,
  output reg  [27:0] node_total,
  output reg  [27:0] leaf_total,
  output wire        idle
);

  wire take = decode_valid & ~pass_two;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      node_total <= 28'd0;
      leaf_total <= 28'd0;
    end else if (start_one) begin
      write_valid <= 1'b0;
      node_total <= 28'd0;
      leaf_total <= 28'd0;
    end else begin
      write_valid <= take;
      if (take & decode_live) begin
        node_total <= node_total + {21'd0, decode_node_bytes};
        leaf_total <= leaf_total + {22'd0, decode_leaf_bytes};
      end
    end
  end

  // An empty slot stores the dead marker
  always @(posedge clk) begin
    if (take) begin
      write_index <= decode_index;
      write_data <= decode_live ? {leaf_total, node_total} : {56{1'b1}};
    end
  end

  assign idle = ~write_valid;

endmodule
