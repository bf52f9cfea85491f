module cng_sram_clear (
  input  logic       clk,
  input  logic       rst,
  output logic [6:0] row
);

  // free-running while in reset, so it needs no reset of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= row + 7'd1;
    end
  end

endmodule
