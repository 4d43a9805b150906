module gram_pe #(
  parameter INDEX = 0
) (
  input clk,
  input rst_n,
  input scan_en,
  input hold,
  input in_valid,
  input in_ant,
  input [23:0] in_data,
  input [3:0] in_column,
  input in_first,
  input in_lag,
  input in_page,
  input [3:0] in_base,
  input [2:0] in_rows,
  input ahead_in_valid,
  input ahead_in_ant,
  input [2:0] ahead_in_index,
  input [23:0] ahead_in_data,
  output reg out_valid,
  output out_ant,
  output [23:0] out_data,
  output [3:0] out_column,
  output out_first,
  output out_lag,
  output out_page,
  output [3:0] out_base,
  output [2:0] out_rows,
  output reg ahead_out_valid,
  output ahead_out_ant,
  output [2:0] ahead_out_index,
  output [23:0] ahead_out_data,
  output reg sum_valid,
  output [9:0] sum_addr,
  output sum_first,
  output [25:0] sum_real,
  output [25:0] sum_imag
);

  localparam [3:0] ROW_OFFSET = INDEX;
  localparam [2:0] SLOT = INDEX;

  wire advance = !hold;
  reg mul_valid;
  wire mul_ant;
  wire emit;

  // idle gate, opened by a valid word from the previous element or the fetch
  wire unit_active = out_valid | ahead_out_valid | mul_valid | sum_valid | in_valid | ahead_in_valid;
  wire unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_en(scan_en),
    .gclk(unit_clock)
  );

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ahead_out_valid <= 1'b0;
      mul_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
      ahead_out_valid <= ahead_in_valid;
      mul_valid <= emit;
      sum_valid <= mul_valid & mul_ant;
    end
  end

  // broadcast and read-ahead registers, passed down the chain
  wire bcast_load = advance & in_valid;
  wire ahead_load = advance & ahead_in_valid;

  gated_register #(
    .WIDTH(39)
  ) u_bcast (
    .clk(clk),
    .enable(bcast_load),
    .scan_en(scan_en),
    .d({in_ant, in_data, in_column, in_first, in_lag, in_page, in_base, in_rows}),
    .q({out_ant, out_data, out_column, out_first, out_lag, out_page, out_base, out_rows})
  );

  gated_register #(
    .WIDTH(28)
  ) u_ahead (
    .clk(clk),
    .enable(ahead_load),
    .scan_en(scan_en),
    .d({ahead_in_ant, ahead_in_index, ahead_in_data}),
    .q({ahead_out_ant, ahead_out_index, ahead_out_data})
  );

  // row registers, one pair per antenna
  // Lag 0 takes the row chip from the broadcast as the sweep passes the own column. Lag 1
  // moves the read-ahead row in as the first column of each chip arrives.
  wire [3:0] in_row = in_base + ROW_OFFSET;
  wire row_capture = bcast_load & !in_lag & (in_column == in_row);
  wire row_transfer = bcast_load & in_lag & (in_column == 4'd0) & !in_ant;
  wire ahead_mine = ahead_load & (ahead_in_index == SLOT);
  wire [47:0] ahead_rows;
  wire [47:0] rows;

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : antenna
      gated_register #(
        .WIDTH(24)
      ) u_ahead_row (
        .clk(clk),
        .enable(ahead_mine & (ahead_in_ant == a)),
        .scan_en(scan_en),
        .d(ahead_in_data),
        .q(ahead_rows[24*a +: 24])
      );

      gated_register #(
        .WIDTH(24)
      ) u_row (
        .clk(clk),
        .enable((row_capture & (in_ant == a)) | row_transfer),
        .scan_en(scan_en),
        .d(in_lag ? ahead_rows[24*a +: 24] : in_data),
        .q(rows[24*a +: 24])
      );
    end
  endgenerate

  // entries of this element
  wire [3:0] row = out_base + ROW_OFFSET;
  wire active = SLOT < out_rows;

  assign emit = out_valid & active & (out_lag | (out_column >= row));

  // products
  wire [23:0] row_chip = out_ant ? rows[47:24] : rows[23:0];
  wire signed [11:0] x_real = row_chip[23:12];
  wire signed [11:0] x_imag = row_chip[11:0];
  wire signed [11:0] y_real = out_data[23:12];
  wire signed [11:0] y_imag = out_data[11:0];
  wire signed [23:0] product_rr = x_real * y_real;
  wire signed [23:0] product_ii = x_imag * y_imag;
  wire signed [23:0] product_ri = x_real * y_imag;
  wire signed [23:0] product_ir = x_imag * y_real;
  wire mul_first;
  wire [9:0] mul_addr;
  wire signed [23:0] mul_rr;
  wire signed [23:0] mul_ii;
  wire signed [23:0] mul_ri;
  wire signed [23:0] mul_ir;

  gated_register #(
    .WIDTH(108)
  ) u_mul (
    .clk(clk),
    .enable(advance & emit),
    .scan_en(scan_en),
    .d({out_ant, out_first, out_page, out_lag, row, out_column, product_rr, product_ii, product_ri, product_ir}),
    .q({mul_ant, mul_first, mul_addr, mul_rr, mul_ii, mul_ri, mul_ir})
  );

  // antenna terms
  wire signed [24:0] term_real = mul_rr + mul_ii;
  wire signed [24:0] term_imag = mul_ri - mul_ir;
  wire signed [24:0] ant0_real;
  wire signed [24:0] ant0_imag;

  gated_register #(
    .WIDTH(50)
  ) u_ant0 (
    .clk(clk),
    .enable(advance & mul_valid & !mul_ant),
    .scan_en(scan_en),
    .d({term_real, term_imag}),
    .q({ant0_real, ant0_imag})
  );

  // partial sum over both antennas
  wire [25:0] total_real = {ant0_real[24], ant0_real} + {term_real[24], term_real};
  wire [25:0] total_imag = {ant0_imag[24], ant0_imag} + {term_imag[24], term_imag};

  gated_register #(
    .WIDTH(63)
  ) u_sum (
    .clk(clk),
    .enable(advance & mul_valid & mul_ant),
    .scan_en(scan_en),
    .d({mul_addr, mul_first, total_real, total_imag}),
    .q({sum_addr, sum_first, sum_real, sum_imag})
  );

endmodule
