// functional view of the kit's clock gate: a latch open while CLK is low
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
