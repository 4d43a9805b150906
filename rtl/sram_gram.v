module sram_gram (
  input clk,
  input rst_n,
  input scan_en,
  input test_mode,
  input write,
  input [7:0] write_addr,
  input [31:0] write_data,
  input read,
  input [7:0] read_addr,
  output [31:0] read_data
);

  wire [31:0] dout;

  // chip selects, and test mode deselects both ports
  wire write_select = write & !test_mode;
  wire read_select = read & !test_mode;

  // The write clock runs one edge past each write, so that the macro registers the deselect. A
  // read of the written word would otherwise meet the stored write and return unknown data. The
  // flop is set in reset to keep that clock running through a reset, as it was before gating.
  reg write_trailing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_trailing <= 1'b1;
    end else begin
      write_trailing <= write_select;
    end
  end

  wire write_clock;
  wire read_clock;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_select | write_trailing),
    .test_en(scan_en),
    .gclk(write_clock)
  );

  // The read gate opens on the read request before test mode deselects the port. With
  // test_mode held at 1 by case analysis its enable would be constant 0, and timing would see
  // no clock at the read pin in the scan modes, leaving the read registers unconstrained.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_en(scan_en),
    .gclk(read_clock)
  );

  // the read-write port only writes
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(write_clock),
    .csb0(!write_select),
    .web0(1'b0),
    .wmask0(4'b1111),
    .addr0(write_addr),
    .din0(write_data),
    .dout0(),
    .clk1(read_clock),
    .csb1(!read_select),
    .addr1(read_addr),
    .dout1(dout)
  );

  // read data arrives after the falling edge and is registered at the next rising edge
  reg read_taken;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_select;
    end
  end

  gated_register #(
    .WIDTH(32)
  ) u_data (
    .clk(clk),
    .enable(read_taken),
    .scan_en(scan_en),
    .d(dout),
    .q(read_data)
  );

endmodule
