module cng_hub_regs
  import cng_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        access,
  input  logic [11:0] address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [1:0]  access_status,
  output logic [31:0] access_data,
  input  logic        fb_transfer,
  output logic [31:0] tod_ns
);

  localparam logic [11:0] ADDRESS_INFO = 12'h000;
  localparam logic [11:0] ADDRESS_TOD_FRAC = 12'h001;
  localparam logic [11:0] ADDRESS_TOD_NS_LO = 12'h002;
  localparam logic [11:0] ADDRESS_TOD_NS_HI = 12'h003;
  localparam logic [11:0] ADDRESS_INC_FRAC = 12'h004;
  localparam logic [11:0] ADDRESS_INC_NS = 12'h005;
  localparam logic [11:0] ADDRESS_FB_LO = 12'h008;
  localparam logic [11:0] ADDRESS_FB_HI = 12'h009;

  logic        write_access;
  logic        read_access;
  logic        mapped;
  logic        read_only;
  logic [31:0] frac;
  logic [47:0] captured_ns;
  logic [39:0] increment;
  logic [31:0] fb_low;
  logic [31:0] fb_high;

  assign write_access = access & write;
  assign read_access = access & ~write;

  cng_tod u_tod (
    .clk                  (clk),
    .rst                  (rst),
    .write_data           (write_data),
    .write_frac           (write_access && address == ADDRESS_TOD_FRAC),
    .write_ns_low         (write_access && address == ADDRESS_TOD_NS_LO),
    .write_ns_high        (write_access && address == ADDRESS_TOD_NS_HI),
    .write_increment_frac (write_access && address == ADDRESS_INC_FRAC),
    .write_increment_ns   (write_access && address == ADDRESS_INC_NS),
    .read_frac            (read_access && address == ADDRESS_TOD_FRAC),
    .frac                 (frac),
    .captured_ns          (captured_ns),
    .increment            (increment),
    .tod_ns               (tod_ns)
  );

  cng_stat_counter u_fb_count (
    .clk       (clk),
    .rst       (rst),
    .count     (fb_transfer),
    .read_low  (read_access && address == ADDRESS_FB_LO),
    .low_word  (fb_low),
    .high_word (fb_high)
  );

  // read data and status
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    access_data = '0;
    case (address)
      ADDRESS_INFO: begin
        access_data = PARTITIONS;
        read_only = 1'b1;
      end
      ADDRESS_TOD_FRAC: begin
        access_data = frac;
      end
      ADDRESS_TOD_NS_LO: begin
        access_data = captured_ns[31:0];
      end
      ADDRESS_TOD_NS_HI: begin
        access_data = {16'h0000, captured_ns[47:32]};
      end
      ADDRESS_INC_FRAC: begin
        access_data = increment[31:0];
      end
      ADDRESS_INC_NS: begin
        access_data = {24'h000000, increment[39:32]};
      end
      ADDRESS_FB_LO: begin
        access_data = fb_low;
        read_only = 1'b1;
      end
      ADDRESS_FB_HI: begin
        access_data = fb_high;
        read_only = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_status = (mapped & ~(write & read_only)) ? STATUS_DONE : STATUS_REFUSED;

endmodule
