// Four-entry lookup request queue of one requester, with the bank of its head entry decoded in a register.
module asc_ingress_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [75:0] push_entry,     // {write, leaf, index, data, tag}
  input  wire        pop,
  output reg  [15:0] head_banks,     // one-hot bank of the head entry, zero when empty
  output wire [75:0] head_entry,
  output reg         credit
);

  localparam WIDTH = 76;

  reg  [1:0]         read_pointer;
  reg  [1:0]         write_pointer;
  reg  [2:0]         count;
  reg  [4*WIDTH-1:0] entries;

  // HEAD
  // The pop of a grant only moves the pointers and the decoded head bank, so
  // the arbiter's late result never reaches the stored entries.
  wire [1:0]  second_pointer = read_pointer + 2'd1;
  wire [3:0]  second_bank    = entries[second_pointer*WIDTH + 62 +: 4];
  wire [15:0] second_banks   = 16'd1 << second_bank;
  wire [15:0] push_banks     = 16'd1 << push_entry[65:62];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      count         <= 3'd0;
      head_banks    <= 16'd0;
      credit        <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + {1'b0, pop};
      write_pointer <= write_pointer + {1'b0, push};
      count         <= count + {2'b00, push} - {2'b00, pop};
      credit        <= pop;
      if (pop) begin
        head_banks  <= (count >= 3'd2) ? second_banks : (push ? push_banks : 16'd0);
      end else if (count == 3'd0) begin
        head_banks  <= push ? push_banks : 16'd0;
      end
    end
  end

  assign head_entry = entries[read_pointer*WIDTH +: WIDTH];

  // ENTRIES
  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_entry
      localparam [1:0] POSITION = position;

      always @(posedge clk) begin
        if (!rst_n) begin
          entries[position*WIDTH +: WIDTH] <= {WIDTH{1'b0}};
        end else if (push && (write_pointer == POSITION)) begin
          entries[position*WIDTH +: WIDTH] <= push_entry;
        end
      end
    end
  endgenerate

endmodule
