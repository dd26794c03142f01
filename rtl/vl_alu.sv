module vl_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  input  logic [4:0]  shift,
  input  logic [11:0] func,
  output logic [31:0] result,
  output logic        condition
);

  // one-hot function bits
  localparam int ADD = 0;
  localparam int SUB = 1;
  localparam int AND = 2;
  localparam int OR = 3;
  localparam int XOR = 4;
  localparam int SLL = 5;
  localparam int SRL = 6;
  localparam int SRA = 7;
  localparam int SLT = 8;
  localparam int SLTU = 9;
  localparam int SEQ = 10;
  localparam int NEZ = 11;

  logic [32:0] sum;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] shift_in;
  logic [31:0] shift_out;
  logic [31:0] a_reversed;
  logic [31:0] shift_out_reversed;

  for (genvar i = 0; i < 32; i++) begin : g_reverse
    assign a_reversed[i] = a[31 - i];
    assign shift_out_reversed[i] = shift_out[31 - i];
  end

  // adder, also the comparisons; b comes inverted for SUB, SLT and SLTU
  assign sum = {1'b0, a} + {1'b0, b} + {32'd0, subtract};
  assign less_unsigned = ~sum[32];
  assign less_signed = (a[31] != b[31]) ? sum[31] : a[31];

  // one right shifter, bit-reversed for SLL
  assign shift_in = func[SLL] ? a_reversed : a;
  assign shift_out = 32'(signed'({func[SRA] & a[31], shift_in}) >>> shift);

  // comparisons leave on their own bit, which the pipe merges a cycle later
  assign result = ({32{func[ADD] | func[SUB]}} & sum[31:0])
                | ({32{func[AND]}} & (a & b))
                | ({32{func[OR]}} & (a | b))
                | ({32{func[XOR]}} & (a ^ b))
                | ({32{func[SLL]}} & shift_out_reversed)
                | ({32{func[SRL] | func[SRA]}} & shift_out);

  assign condition = (func[SLT] & less_signed)
                   | (func[SLTU] & less_unsigned)
                   | (func[SEQ] & (a == b))
                   | (func[NEZ] & (a != 32'd0));

endmodule
