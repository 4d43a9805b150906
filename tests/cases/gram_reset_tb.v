`timescale 1ns/1ps

module gram_reset_tb;

  reg clk;
  reg rst_n;
  reg scan_en;
  reg test_mode;
  reg write;
  reg [7:0] write_addr;
  reg [31:0] write_data;
  reg read;
  reg [7:0] read_addr;
  wire [31:0] read_data;
  integer failures;

  sram_gram dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .write(write),
    .write_addr(write_addr),
    .write_data(write_data),
    .read(read),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  always #6.51 clk = !clk;

  // inputs change 1 ns after the rising edge, as from the core's flops
  task step;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  // write a word, then cut the write with a reset or with test mode in the next cycle
  task write_then_cut;
    input use_reset;
    input [31:0] value;
    begin
      write = 1'b1;
      write_addr = 8'd37;
      write_data = value;
      step;
      write = 1'b0;
      write_addr = 8'd0;
      if (use_reset) begin
        rst_n = 1'b0;
      end else begin
        test_mode = 1'b1;
      end
      step;
      step;
      step;
      rst_n = 1'b1;
      test_mode = 1'b0;
      step;
      step;
    end
  endtask

  // read the word back, with no write to the bank in between
  task read_back;
    input [31:0] value;
    input [8*12-1:0] label;
    begin
      read = 1'b1;
      read_addr = 8'd37;
      step;
      read = 1'b0;
      step;
      step;
      if (read_data !== value) begin
        $display("gram_reset: after %0s read %h, expected %h", label, read_data, value);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    write = 1'b0;
    write_addr = 8'd0;
    write_data = 32'd0;
    read = 1'b0;
    read_addr = 8'd0;
    failures = 0;
    step;
    step;
    rst_n = 1'b1;
    step;
    step;

    write_then_cut(1'b1, 32'h1234_5678);
    read_back(32'h1234_5678, "core reset");
    write_then_cut(1'b0, 32'h0bad_cafe);
    read_back(32'h0bad_cafe, "test mode");

    if (failures == 0) begin
      $display("gram_reset PASSED");
    end else begin
      $display("gram_reset FAILED");
    end
    $finish;
  end

endmodule
