// Functional model of the kit's 256 x 32 SRAM for the proofs, after the
// kit's behavioural model: a write with A_REN high also loads the written
// word into the read register (write-through), a write alone leaves it. The
// addressed word is free in every cycle, which covers every content the
// array can hold, and the miters give both copies the same word.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] stored;
  logic [31:0] read_word;

  free_word u_stored (
    .value(stored)
  );

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_WEN) begin
      if (A_REN) begin
        read_word <= (stored & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN & A_REN) begin
      read_word <= stored;
    end
  end

  assign A_DOUT = read_word;

  // the wrappers tie the BIST port off, which the model relies on
  always_comb begin
    assert (!A_BIST_EN);
  end

endmodule
