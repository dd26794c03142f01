module vl_vrf #(
  parameter int PIPES = 4,
  localparam int SLICE_PAIRS = 16 / PIPES,
  localparam int SLICE_BANKS = 8 / PIPES
) (
  input  logic                               clk,
  input  logic [PIPES-1:0]                   rst,
  input  logic                               scan_en,

  input  logic [PIPES-1:0][SLICE_PAIRS-1:0]  cl_read,
  input  logic [PIPES-1:0][6:0]              cl_row_a,
  input  logic [PIPES-1:0][6:0]              cl_row_b,
  input  logic [PIPES-1:0][6:0]              cl_row_c,
  input  logic [PIPES-1:0][1:0]              cl_nsrc,
  output logic [31:0][31:0]                  operand,

  input  logic [15:0]                        write_enable,
  input  logic [15:0][6:0]                   write_row,
  input  logic [15:0][1:0]                   write_half,
  input  logic [15:0][1:0][PIPES-1:0]        write_select,
  input  logic [PIPES-1:0][31:0]             result,
  input  logic [15:0][1:0][31:0]             beat_word
);

  // bank b holds pair b in macro 0 and pair b + 8 in macro 1
  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int SLICE = b / SLICE_BANKS;
    localparam int COLUMN = b % SLICE_BANKS;

    logic [1:0][63:0] bank_operand;

    vl_vrf_bank #(
      .PIPES (PIPES)
    ) u_bank (
      .clk          (clk),
      .rst          (rst[SLICE]),
      .scan_en      (scan_en),
      .read_start   ({cl_read[SLICE][COLUMN + SLICE_BANKS], cl_read[SLICE][COLUMN]}),
      .row_a        (cl_row_a[SLICE]),
      .row_b        (cl_row_b[SLICE]),
      .row_c        (cl_row_c[SLICE]),
      .source_count (cl_nsrc[SLICE]),
      .operand      (bank_operand),
      .write_enable ({write_enable[b + 8], write_enable[b]}),
      .write_row    ({write_row[b + 8], write_row[b]}),
      .write_half   ({write_half[b + 8], write_half[b]}),
      .write_select ({write_select[b + 8], write_select[b]}),
      .result       (result),
      .beat_word    ({beat_word[b + 8], beat_word[b]})
    );

    // threads b, b + 8, b + 16 and b + 24 in thread order
    assign operand[b] = bank_operand[0][31:0];
    assign operand[b + 8] = bank_operand[0][63:32];
    assign operand[b + 16] = bank_operand[1][31:0];
    assign operand[b + 24] = bank_operand[1][63:32];
  end

endmodule
