// Round-robin grant of one offset bank among the four requesters.
module asc_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] request,
  output wire [3:0] grant
);

  // The rotating priority is kept as six pairwise bits, so a grant is two
  // gate levels deep. The request comes from the far end of the spine and
  // the grant returns there in the same cycle to pop the queue.
  reg [5:0] wins;             // lower index wins the pair 01, 02, 03, 12, 13, 23

  // GRANT
  assign grant[0] = request[0] & (~request[1] |  wins[0]) & (~request[2] |  wins[1]) & (~request[3] |  wins[2]);
  assign grant[1] = request[1] & (~request[0] | ~wins[0]) & (~request[2] |  wins[3]) & (~request[3] |  wins[4]);
  assign grant[2] = request[2] & (~request[0] | ~wins[1]) & (~request[1] | ~wins[3]) & (~request[3] |  wins[5]);
  assign grant[3] = request[3] & (~request[0] | ~wins[2]) & (~request[1] | ~wins[4]) & (~request[2] | ~wins[5]);

  // ROTATION
  // After a grant the order starts at the next requester and ends at the one granted.
  always @(posedge clk) begin
    if (!rst_n) begin
      wins <= 6'b111111;
    end else if (|request) begin
      wins[0] <= grant[1] | grant[2] | grant[3];
      wins[1] <= grant[2] | grant[3];
      wins[2] <= grant[3];
      wins[3] <= grant[0] | grant[2] | grant[3];
      wins[4] <= grant[0] | grant[3];
      wins[5] <= grant[0] | grant[1] | grant[3];
    end
  end

endmodule
