// Exclusive prefix of the four slices' node and leaf totals, loaded while the sequencer scans.
module asc_total_scan (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,
  input  wire [111:0] node_total,   // slice s at [28s +: 28]
  input  wire [111:0] leaf_total,
  output wire [111:0] node_base,
  output wire [111:0] leaf_base,
  output reg  [27:0]  node_sum,
  output reg  [27:0]  leaf_sum
);

  reg [27:0] node_base1;
  reg [27:0] node_base2;
  reg [27:0] node_third;
  reg [27:0] node_upper;       // slices 2 and 3
  reg [27:0] node_base3;
  reg [27:0] leaf_base1;
  reg [27:0] leaf_base2;
  reg [27:0] leaf_third;
  reg [27:0] leaf_upper;
  reg [27:0] leaf_base3;

  // STAGE 1: PAIRS
  always @(posedge clk) begin
    if (!rst_n) begin
      node_base1 <= 28'd0;
      node_base2 <= 28'd0;
      node_third <= 28'd0;
      node_upper <= 28'd0;
      leaf_base1 <= 28'd0;
      leaf_base2 <= 28'd0;
      leaf_third <= 28'd0;
      leaf_upper <= 28'd0;
    end else if (enable) begin
      node_base1 <= node_total[27:0];
      node_base2 <= node_total[27:0] + node_total[55:28];
      node_third <= node_total[83:56];
      node_upper <= node_total[83:56] + node_total[111:84];
      leaf_base1 <= leaf_total[27:0];
      leaf_base2 <= leaf_total[27:0] + leaf_total[55:28];
      leaf_third <= leaf_total[83:56];
      leaf_upper <= leaf_total[83:56] + leaf_total[111:84];
    end
  end

  // STAGE 2: THIRD BASE AND GRAND TOTALS
  always @(posedge clk) begin
    if (!rst_n) begin
      node_base3 <= 28'd0;
      node_sum   <= 28'd0;
      leaf_base3 <= 28'd0;
      leaf_sum   <= 28'd0;
    end else if (enable) begin
      node_base3 <= node_base2 + node_third;
      node_sum   <= node_base2 + node_upper;
      leaf_base3 <= leaf_base2 + leaf_third;
      leaf_sum   <= leaf_base2 + leaf_upper;
    end
  end

  assign node_base = {node_base3, node_base2, node_base1, 28'd0};
  assign leaf_base = {leaf_base3, leaf_base2, leaf_base1, 28'd0};

endmodule
