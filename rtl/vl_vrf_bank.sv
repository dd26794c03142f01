module vl_vrf_bank #(
  parameter int PIPES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [1:0]                       read_start,
  input  logic [6:0]                       row_a,
  input  logic [6:0]                       row_b,
  input  logic [6:0]                       row_c,
  input  logic [1:0]                       source_count,
  output logic [1:0][63:0]                 operand,

  input  logic [1:0]                       write_enable,
  input  logic [1:0][6:0]                  write_row,
  input  logic [1:0][1:0]                  write_half,
  input  logic [1:0][1:0][PIPES-1:0]       write_select,
  input  logic [PIPES-1:0][31:0]           result,
  input  logic [1:0][1:0][31:0]            beat_word
);

  logic write_clk;

  // write clock of both macros
  vl_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (|write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [1:0]  remaining;
    logic [6:0]  next_row;
    logic [6:0]  last_row;
    logic        read_enable;
    logic [6:0]  read_row;
    logic [63:0] read_data;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    // read sequence: A from the clone, then B and C
    assign read_enable = read_start[m] | (remaining != 2'd0);
    assign read_row = read_start[m] ? row_a : next_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        remaining <= 2'd0;
      end else if (read_start[m]) begin
        remaining <= source_count - 2'd1;
      end else if (remaining != 2'd0) begin
        remaining <= remaining - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (read_start[m]) begin
        next_row <= row_b;
        last_row <= row_c;
      end else begin
        next_row <= last_row;
      end
    end

    always_ff @(posedge clk) begin
      operand[m] <= read_data;
    end

    // write select per row half
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [31:0] selected;

      always_comb begin
        selected = beat_word[m][h];
        for (int k = 0; k < PIPES; k++) begin
          selected = selected | ({32{write_select[m][h][k]}} & result[k]);
        end
      end

      assign write_data[32*h +: 32] = selected;
      assign write_mask[32*h +: 32] = {32{write_half[m][h]}};
    end

    vl_sram_128x64 u_sram (
      .clk          (clk),
      .write_clk    (write_clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (read_data),
      .write_enable (write_enable[m]),
      .write_row    (write_row[m]),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

endmodule
