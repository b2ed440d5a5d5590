// Reset synchronizer: asserted asynchronously, released on the second clock edge.
module asc_reset_sync (
  input  wire clk,
  input  wire arst_n,
  input  wire test_mode,
  output wire rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shifts with the raw reset so that the chain flops are controllable
  assign rst_n = test_mode ? arst_n : stage2;

endmodule
