module fma_window (
  input  logic        clk,
  input  logic [6:1]  stage_enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        neg_product,
  input  logic [31:0] c,
  input  logic        neg_addend
);

  logic [31:0] result;

  vl_fma u_fma (
    .clk          (clk),
    .scan_en      (1'b0),
    .stage_enable (stage_enable),
    .a            (a),
    .b            (b),
    .neg_product  (neg_product),
    .c            (c),
    .neg_addend   (neg_addend),
    .result       (result)
  );

  // the rounding stage's window[77] arm: a leading one above the anticipated position
  always_comb begin
    assert (!u_fma.f5_window[77]);
  end

endmodule
