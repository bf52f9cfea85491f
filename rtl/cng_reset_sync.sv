module cng_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  assign rst = stage2_q;

endmodule
