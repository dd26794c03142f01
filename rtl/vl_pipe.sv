module vl_pipe (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              issue_valid,
  input  logic [4:0]        issue_thread,
  input  logic [5:0]        issue_op,
  input  logic [31:0]       issue_imm,
  input  logic [31:0][31:0] operand,

  output logic [9:7]        late_valid,
  output logic [9:7][4:0]   late_thread,
  output logic              late_condition,
  output logic [31:0]       result,
  output logic [31:0]       store_data
);

  localparam logic [31:0] ONE = 32'h3f800000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  // index is the cycle in which the register is read
  logic [9:0]        valid;
  logic [9:0][4:0]   thread;
  logic [5:0]        op0;
  logic [5:0]        op1;
  logic [5:0]        op2;
  logic [31:0]       imm0;
  logic [31:0]       imm1;
  logic [31:0]       imm2;
  logic [9:0]        stage_clk;
  logic [9:3]        float_op;
  logic [31:0]       select_a;
  logic [31:0]       select_b;
  logic [31:0]       select_c;

  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_c;
  logic [31:0] source_a;
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [31:0] source_b;
  logic [11:0] func;
  logic        subtract;
  logic [4:0]  shift;
  logic        neg_product;
  logic        neg_addend_early;
  logic        addend_from_b;
  logic        addend_minus_zero;
  logic [31:0] addend;
  logic        neg_addend;
  logic [31:0] alu_result;
  logic        alu_condition;
  logic        condition4;
  logic [31:0] fma_result;
  logic [31:0] integer4;
  logic [31:0] integer5;
  logic [31:0] integer6;
  logic [31:0] integer7;
  logic [31:0] integer8;
  logic [31:0] integer9;
  logic [31:0] store4;
  logic [31:0] store5;
  logic [31:0] store6;
  logic [31:0] store7;
  logic [31:0] store8;
  logic [31:0] store9;

  // operation classes, decoded in cycle 2
  logic        op_li;
  logic        op_tid;
  logic        op_fadd;
  logic        op_fmul;
  logic        op_immediate;
  logic        op_float;
  logic [11:0] op_func;
  logic        op_subtract;

  assign op_li = (op2 == 6'h1c);
  assign op_tid = (op2 == 6'h1d);
  assign op_fadd = (op2 == 6'h25) | (op2 == 6'h26);
  assign op_fmul = (op2 == 6'h24);
  assign op_immediate = (op2[5:4] == 2'b01) | (op2 == 6'h30) | (op2 == 6'h31);
  assign op_float = (op2[5:4] == 2'b10);

  // alu function, one-hot: op[3:0] for the register and immediate forms, ADD for LI, TID and addresses,
  // NEZ (bit 11) for BRA and VOTE
  always_comb begin
    op_func = 12'd0;
    if (op2[5]) begin
      op_func[op2[3] ? 11 : 0] = 1'b1;
    end else if (op2[3:0] > 4'ha) begin
      op_func[0] = 1'b1;
    end else begin
      op_func[op2[3:0]] = 1'b1;
    end
  end

  assign op_subtract = op_func[1] | op_func[8] | op_func[9];

  // stage clocks, enabled by the group entering the stage
  for (genvar c = 0; c < 10; c++) begin : g_stage
    logic enable;

    if (c == 0) begin : g_issue
      assign enable = issue_valid;
    end else if (c < 5) begin : g_front
      assign enable = valid[c - 1];
    end else begin : g_integer
      assign enable = valid[c - 1] & ~float_op[c - 1];
    end

    vl_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[c])
    );
  end

  // group control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 10'd0;
    end else begin
      valid <= {valid[8:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    thread <= {thread[8:0], issue_thread};
    float_op[3] <= op_float;
    float_op[9:4] <= float_op[8:3];
  end

  // crossbar selects, decoded one cycle ahead of the crossbar
  always_ff @(posedge clk) begin
    select_a <= 32'd1 << thread[0];
    select_b <= 32'd1 << thread[1];
    select_c <= 32'd1 << thread[2];
  end

  always_ff @(posedge stage_clk[0]) begin
    op0 <= issue_op;
    imm0 <= issue_imm;
  end

  always_ff @(posedge stage_clk[1]) begin
    op1 <= op0;
    imm1 <= imm0;
  end

  // operand A, held one cycle
  always_ff @(posedge stage_clk[2]) begin
    op2 <= op1;
    imm2 <= imm1;
    source_a <= word_a;
  end

  // operand B and substitutions
  // The integer unit has its own operand registers, apart from the heavy load of the multiplier inputs.
  always_ff @(posedge stage_clk[3]) begin
    alu_a <= op_li ? 32'd0 : (op_tid ? {27'd0, thread[2]} : source_a);
    alu_b <= (op_immediate ? imm2 : word_b) ^ {32{op_subtract}};
    subtract <= op_subtract;
    shift <= op_immediate ? imm2[4:0] : word_b[4:0];
    multiplicand <= source_a;
    multiplier <= op_fadd ? ONE : word_b;
    source_b <= word_b;
    func <= op_func;
    neg_product <= (op2 == 6'h22) | (op2 == 6'h23);
    neg_addend_early <= (op2 == 6'h21) | (op2 == 6'h23) | (op2 == 6'h26);
    addend_from_b <= op_fadd;
    addend_minus_zero <= op_fmul;
  end

  vl_xbar u_xbar (
    .operand  (operand),
    .select_a (select_a),
    .select_b (select_b),
    .select_c (select_c),
    .word_a   (word_a),
    .word_b   (word_b),
    .word_c   (word_c)
  );

  // integer unit in cycle 3
  vl_alu u_alu (
    .a         (alu_a),
    .b         (alu_b),
    .subtract  (subtract),
    .shift     (shift),
    .func      (func),
    .result    (alu_result),
    .condition (alu_condition)
  );

  // operand C into the addend input
  always_ff @(posedge stage_clk[4]) begin
    addend <= addend_minus_zero ? MINUS_ZERO : (addend_from_b ? source_b : word_c);
    neg_addend <= neg_addend_early;
    integer4 <= alu_result;
    condition4 <= alu_condition;
    store4 <= source_b;
  end

  vl_fma u_fma (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_enable (valid[8:3] & float_op[8:3]),
    .a            (multiplicand),
    .b            (multiplier),
    .neg_product  (neg_product),
    .c            (addend),
    .neg_addend   (neg_addend),
    .result       (fma_result)
  );

  // integer result and store data delayed to cycle 9
  always_ff @(posedge stage_clk[5]) begin
    integer5 <= {integer4[31:1], integer4[0] | condition4};
    store5 <= store4;
  end

  always_ff @(posedge stage_clk[6]) begin
    integer6 <= integer5;
    store6 <= store5;
  end

  always_ff @(posedge stage_clk[7]) begin
    integer7 <= integer6;
    store7 <= store6;
  end

  always_ff @(posedge stage_clk[8]) begin
    integer8 <= integer7;
    store8 <= store7;
  end

  always_ff @(posedge stage_clk[9]) begin
    integer9 <= integer8;
    store9 <= store8;
  end

  assign late_valid = valid[9:7];
  assign late_thread = thread[9:7];
  assign late_condition = integer8[0];
  assign result = float_op[9] ? fma_result : integer9;
  assign store_data = store9;

endmodule
