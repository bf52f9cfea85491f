module cng_reg_handshake (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        req,
  output logic        ack,
  output logic        access,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_data,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_data
);

  logic req_seen;
  logic armed_q;
  logic ack_q;
  logic [1:0] status_q;
  logic [31:0] data_q;

  // the request synchronizer has no reset, because a request still high at
  // the end of the core reset must not be taken as a new one
  cng_sync u_req_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(req),
    .q(req_seen)
  );

  assign access = armed_q & req_seen & ~ack_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed_q <= 1'b1;
      end
      if (access) begin
        ack_q <= 1'b1;
      end else if (!req_seen) begin
        ack_q <= 1'b0;
      end
    end
  end

  // response held until the next access
  always_ff @(posedge core_clk) begin
    if (access) begin
      status_q <= access_status;
      data_q <= access_data;
    end
  end

  assign ack = ack_q;
  assign ack_status = status_q;
  assign ack_data = data_q;

endmodule
