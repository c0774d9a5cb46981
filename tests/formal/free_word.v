module free_word #(
  parameter WIDTH = 32
) (
  output [WIDTH-1:0] value
);

  assign value = $anyseq;

endmodule
