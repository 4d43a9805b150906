module sram_resp (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input rw_select,
  input rw_write,
  input [8:0] rw_addr,
  input [23:0] rw_wdata,
  input rw_load,
  output [23:0] rw_rdata,
  input r_select,
  input [8:0] r_addr,
  input r_load,
  output [23:0] r_rdata
);

  wire [31:0] rw_dout;
  wire [31:0] r_dout;

  // chip selects, and every macro is deselected in test mode
  wire rw_active = rw_select & !test_mode;
  wire r_active = r_select & !test_mode;

  // The read-write clock runs one edge past each selected cycle, so that the macro registers the
  // deselect. A read of a word just written would otherwise return unknown data. The flop is set
  // in reset to keep that clock running through a reset, as it was before gating.
  reg rw_trailing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_trailing <= 1'b1;
    end else begin
      rw_trailing <= rw_active;
    end
  end

  wire rw_clock;
  wire r_clock;

  clock_gate u_rw_gate (
    .clk(clk),
    .enable(rw_active | rw_trailing),
    .test_en(scan_en),
    .gclk(rw_clock)
  );

  // the read gate opens on the request before test mode deselects the port, as in sram_gram
  clock_gate u_r_gate (
    .clk(clk),
    .enable(r_select),
    .test_en(scan_en),
    .gclk(r_clock)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(rw_clock),
    .csb0(!rw_active),
    .web0(!rw_write),
    .wmask0(4'b1111),
    .addr0(rw_addr),
    .din0({8'd0, rw_wdata}),
    .dout0(rw_dout),
    .clk1(r_clock),
    .csb1(!r_active),
    .addr1(r_addr),
    .dout1(r_dout)
  );

  // read data arrives after the falling edge and is registered at the next rising edge
  gated_register #(
    .WIDTH(24)
  ) u_rw_data (
    .clk(clk),
    .enable(rw_load),
    .scan_en(scan_en),
    .d(rw_dout[23:0]),
    .q(rw_rdata)
  );

  gated_register #(
    .WIDTH(24)
  ) u_r_data (
    .clk(clk),
    .enable(r_load),
    .scan_en(scan_en),
    .d(r_dout[23:0]),
    .q(r_rdata)
  );

endmodule
