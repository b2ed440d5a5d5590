// Lookup crossbar between the four requesters and the sixteen offset banks.
module asc_xbar (
  input  wire         clk,
  input  wire         rst_n,

  // requester r at [r*W +: W]
  input  wire [3:0]   xreq_valid,
  input  wire [3:0]   xreq_write,
  input  wire [3:0]   xreq_leaf,
  input  wire [47:0]  xreq_index,
  input  wire [223:0] xreq_data,
  input  wire [23:0]  xreq_tag,
  output wire [3:0]   xreq_credit,
  output reg  [3:0]   xrsp_valid,
  output reg  [3:0]   xrsp_write,
  output reg  [3:0]   xrsp_uncorrectable,
  output reg  [23:0]  xrsp_tag,
  output reg  [111:0] xrsp_data,

  // bank b at [b*W +: W], banks 4s to 4s+3 in slice s
  output reg  [15:0]  bank_req_valid,
  output reg  [15:0]  bank_req_write,
  output reg  [15:0]  bank_req_leaf,
  output reg  [127:0] bank_req_row,
  output reg  [895:0] bank_req_data,
  output reg  [31:0]  bank_req_source,
  output reg  [95:0]  bank_req_tag,
  input  wire [15:0]  bank_rsp_valid,
  input  wire [15:0]  bank_rsp_write,
  input  wire [15:0]  bank_rsp_uncorrectable,
  input  wire [447:0] bank_rsp_data,
  input  wire [31:0]  bank_rsp_source,
  input  wire [95:0]  bank_rsp_tag
);

  localparam ENTRY    = 76;
  localparam RESPONSE = 36;

  wire [4*ENTRY-1:0]     head_entry;
  wire [63:0]            head_banks;            // requester r, bank b at [16r+b]
  wire [63:0]            grant_by_requester;    // requester r, bank b at [16r+b]
  reg  [63:0]            response_route;        // bank b, requester r at [4b+r]
  reg  [16*RESPONSE-1:0] response_entry;        // {write, uncorrectable, tag, data}

  genvar requester;
  genvar bank;

  // EDGE 1: INGRESS QUEUES
  generate
    for (requester = 0; requester < 4; requester = requester + 1) begin : g_queue
      wire pop = |grant_by_requester[16*requester +: 16];

      asc_ingress_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (xreq_valid[requester]),
        .push_entry ({xreq_write[requester],
                      xreq_leaf[requester],
                      xreq_index[12*requester +: 12],
                      xreq_data[56*requester +: 56],
                      xreq_tag[6*requester +: 6]}),
        .pop        (pop),
        .head_banks (head_banks[16*requester +: 16]),
        .head_entry (head_entry[ENTRY*requester +: ENTRY]),
        .credit     (xreq_credit[requester])
      );
    end
  endgenerate

  // EDGE 2: ARBITERS AND BANK REQUEST REGISTERS
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      wire [3:0]       request;
      wire [3:0]       grant;
      wire [ENTRY-1:0] selected;

      for (requester = 0; requester < 4; requester = requester + 1) begin : g_request
        assign request[requester] = head_banks[16*requester + bank];
        assign grant_by_requester[16*requester + bank] = grant[requester];
      end

      asc_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .grant   (grant)
      );

      assign selected = ({ENTRY{grant[0]}} & head_entry[0*ENTRY +: ENTRY])
                      | ({ENTRY{grant[1]}} & head_entry[1*ENTRY +: ENTRY])
                      | ({ENTRY{grant[2]}} & head_entry[2*ENTRY +: ENTRY])
                      | ({ENTRY{grant[3]}} & head_entry[3*ENTRY +: ENTRY]);

      always @(posedge clk) begin
        if (!rst_n) begin
          bank_req_valid[bank]            <= 1'b0;
          bank_req_write[bank]            <= 1'b0;
          bank_req_leaf[bank]             <= 1'b0;
          bank_req_row[8*bank +: 8]       <= 8'd0;
          bank_req_data[56*bank +: 56]    <= 56'd0;
          bank_req_source[2*bank +: 2]    <= 2'd0;
          bank_req_tag[6*bank +: 6]       <= 6'd0;
        end else begin
          bank_req_valid[bank]            <= |grant;
          bank_req_write[bank]            <= selected[75];
          bank_req_leaf[bank]             <= selected[74];
          bank_req_row[8*bank +: 8]       <= selected[73:66];
          bank_req_data[56*bank +: 56]    <= selected[61:6];
          bank_req_source[2*bank +: 2]    <= {grant[3] | grant[2], grant[3] | grant[1]};
          bank_req_tag[6*bank +: 6]       <= selected[5:0];
        end
      end
    end
  endgenerate

  // EDGE 7: RESPONSE CAPTURE
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_response
      wire [1:0] source = bank_rsp_source[2*bank +: 2];

      always @(posedge clk) begin
        if (!rst_n) begin
          response_route[4*bank +: 4]               <= 4'b0000;
          response_entry[RESPONSE*bank +: RESPONSE] <= {RESPONSE{1'b0}};
        end else begin
          response_route[4*bank + 0]                <= bank_rsp_valid[bank] & (source == 2'd0);
          response_route[4*bank + 1]                <= bank_rsp_valid[bank] & (source == 2'd1);
          response_route[4*bank + 2]                <= bank_rsp_valid[bank] & (source == 2'd2);
          response_route[4*bank + 3]                <= bank_rsp_valid[bank] & (source == 2'd3);
          response_entry[RESPONSE*bank +: RESPONSE] <= {bank_rsp_write[bank],
                                                        bank_rsp_uncorrectable[bank],
                                                        bank_rsp_tag[6*bank +: 6],
                                                        bank_rsp_data[28*bank +: 28]};
        end
      end
    end
  endgenerate

  // EDGE 8: RETURN BY SOURCE
  // Every requester is granted at most once a cycle and every bank has the
  // same latency, so at most one route bit per requester is set and an OR
  // of the banks is enough.
  generate
    for (requester = 0; requester < 4; requester = requester + 1) begin : g_return
      reg [RESPONSE-1:0] routed;
      reg                hit;
      integer            source_bank;

      always @(*) begin
        routed = {RESPONSE{1'b0}};
        hit    = 1'b0;
        for (source_bank = 0; source_bank < 16; source_bank = source_bank + 1) begin
          routed = routed | ({RESPONSE{response_route[4*source_bank + requester]}}
                             & response_entry[RESPONSE*source_bank +: RESPONSE]);
          hit    = hit | response_route[4*source_bank + requester];
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          xrsp_valid[requester]          <= 1'b0;
          xrsp_write[requester]          <= 1'b0;
          xrsp_uncorrectable[requester]  <= 1'b0;
          xrsp_tag[6*requester +: 6]     <= 6'd0;
          xrsp_data[28*requester +: 28]  <= 28'd0;
        end else begin
          xrsp_valid[requester]          <= hit;
          xrsp_write[requester]          <= routed[35];
          xrsp_uncorrectable[requester]  <= routed[34];
          xrsp_tag[6*requester +: 6]     <= routed[33:28];
          xrsp_data[28*requester +: 28]  <= routed[27:0];
        end
      end
    end
  endgenerate

endmodule
