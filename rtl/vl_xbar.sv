module vl_xbar (
  input  logic [31:0][31:0] operand,
  input  logic [4:0]        thread_a,
  input  logic [4:0]        thread_b,
  input  logic [4:0]        thread_c,
  output logic [31:0]       word_a,
  output logic [31:0]       word_b,
  output logic [31:0]       word_c
);

  assign word_a = operand[thread_a];
  assign word_b = operand[thread_b];
  assign word_c = operand[thread_c];

endmodule
