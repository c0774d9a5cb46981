// Stands in for a ddc_mac_lane of the mutant copy. Its outputs are free, and
// the miter ties them to the written copy's lane and asserts that both lanes
// see the same inputs. A lane's outputs depend only on its earlier inputs and
// on rst_n, so this holds exactly as long as the assertion does, and the
// solver never has to compare two copies of the multipliers.
module mac_lane_mirror (
  input         clk,
  input         rst_n,
  input         tap_valid,
  input         tap_first,
  input         tap_last,
  input         tap_written,
  input  [31:0] sample,
  input  [15:0] coef,
  output        acc_done,
  output [55:0] acc_out
);

  assign acc_done = $anyseq;
  assign acc_out = $anyseq;

endmodule
