// Offset bank: request register, SEC-DED encode, SRAM, read register, correction and response register.
module asc_bank_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [1:0]  inject_mode,
  input  wire        req_valid,
  input  wire        req_write,
  input  wire        req_leaf,
  input  wire [7:0]  req_row,
  input  wire [55:0] req_data,
  input  wire [1:0]  req_source,
  input  wire [5:0]  req_tag,
  output reg         rsp_valid,
  output reg         rsp_write,
  output reg         rsp_uncorrectable,
  output reg  [27:0] rsp_data,
  output reg  [1:0]  rsp_source,
  output reg  [5:0]  rsp_tag
);

  // REQUEST REGISTER (EDGE 3)
  reg        request_valid;
  reg        request_write;
  reg        request_leaf;
  reg [7:0]  request_row;
  reg [55:0] request_data;
  reg [1:0]  request_source;
  reg [5:0]  request_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always @(posedge clk) begin
    request_write <= req_write;
    request_leaf <= req_leaf;
    request_row <= req_row;
    request_data <= req_data;
    request_source <= req_source;
    request_tag <= req_tag;
  end

  // ENCODE AND ERROR INJECTION
  wire [63:0] code;

  asc_secded_encode u_encode (
    .data (request_data),
    .code (code)
  );

  wire inject_one = request_leaf & (inject_mode == 2'd1);
  wire inject_two = request_leaf & (inject_mode == 2'd2);
  wire [63:0] stored = code ^ {62'd0, inject_two, inject_one | inject_two};

  // SRAM (EDGE 4)
  wire [63:0] read_data;

  asc_ram_256x64 u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (request_valid),
    .write       (request_write),
    .address     (request_row),
    .write_data  (stored),
    .read_data   (read_data)
  );

  reg       memory_valid;
  reg       memory_write;
  reg       memory_leaf;
  reg [1:0] memory_source;
  reg [5:0] memory_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= request_valid;
    end
  end

  always @(posedge clk) begin
    memory_write <= request_write;
    memory_leaf <= request_leaf;
    memory_source <= request_source;
    memory_tag <= request_tag;
  end

  // READ REGISTER (EDGE 5)
  reg        read_valid;
  reg        read_write;
  reg        read_leaf;
  reg [1:0]  read_source;
  reg [5:0]  read_tag;
  reg [63:0] read_code;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= memory_valid;
    end
  end

  always @(posedge clk) begin
    read_write <= memory_write;
    read_leaf <= memory_leaf;
    read_source <= memory_source;
    read_tag <= memory_tag;
    if (memory_valid & ~memory_write) begin
      read_code <= read_data;
    end
  end

  // CORRECTION AND RESPONSE REGISTER (EDGE 6)
  wire [55:0] corrected;
  wire        uncorrectable;

  asc_secded_decode u_decode (
    .code          (read_code),
    .data          (corrected),
    .uncorrectable (uncorrectable)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_valid;
    end
  end

  // The response fields are read only with rsp_valid, and the data and
  // uncorrectable flag of a write response are never used.
  always @(posedge clk) begin
    rsp_write <= read_write;
    rsp_uncorrectable <= uncorrectable;
    rsp_source <= read_source;
    rsp_tag <= read_tag;
    rsp_data <= read_leaf ? corrected[55:28] : corrected[27:0];
  end

endmodule
