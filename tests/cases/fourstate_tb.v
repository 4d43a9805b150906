`timescale 1ns/1ps

module fourstate_tb;

  parameter real CORE_PERIOD = 13.02;
  parameter real RING_PERIOD = 52.08;
  parameter real RING_OFFSET = 13.3;
  parameter integer RESET_CYCLES = 16;
  parameter integer WINDOW_CYCLES = 200;
  parameter integer MAX_REPORTS = 20;

  reg clk;
  reg rst_n;
  reg job_valid;
  wire job_ready;
  reg [31:0] job_data;
  reg job_last;
  wire job_err;
  reg est_valid;
  wire est_ready;
  reg [23:0] est_data;
  reg [3:0] est_tag;
  reg est_last;
  wire resp_valid;
  reg resp_ready;
  wire [23:0] resp_data;
  wire resp_last;
  wire [3:0] resp_tag;
  reg gram_req;
  reg [9:0] gram_addr;
  wire gram_ack;
  wire [63:0] gram_data;
  wire gram_valid;
  wire gram_page;
  wire [3:0] gram_tag;
  reg gram_release;
  reg ring_clk;
  reg ring_rst_n;
  reg ring_en;
  reg ring_upd;
  reg [7:0] ring_din;
  wire [7:0] ring_dout;
  reg test_mode;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  burgee_smg dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .job_last(job_last),
    .job_err(job_err),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_tag(est_tag),
    .est_last(est_last),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .resp_last(resp_last),
    .resp_tag(resp_tag),
    .gram_req(gram_req),
    .gram_addr(gram_addr),
    .gram_ack(gram_ack),
    .gram_data(gram_data),
    .gram_valid(gram_valid),
    .gram_page(gram_page),
    .gram_tag(gram_tag),
    .gram_release(gram_release),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  reg checking;
  integer unknowns;
  integer samples;
  integer reported;
  integer core_cycles;
  integer ring_cycles;
  reg [15:0] seen;

  task report_unknown;
    input [8*10-1:0] name;
    input [7:0] value;
    input integer width;
    input integer bit_index;
    begin
      unknowns = unknowns + 1;
      seen[bit_index] = 1'b1;
      if (reported < MAX_REPORTS) begin
        reported = reported + 1;
        if (width == 1)
          $display("unknown %0s = %b at %0.2f ns, core cycle %0d after reset", name, value[0], $realtime, core_cycles);
        else
          $display("unknown %0s = %b at %0.2f ns, core cycle %0d after reset", name, value, $realtime, core_cycles);
      end
    end
  endtask

  // control outputs, sampled away from the edges of their own clock
  always @(negedge clk) begin
    if (checking) begin
      core_cycles = core_cycles + 1;
      samples = samples + 11;
      if (job_ready !== 1'b0 && job_ready !== 1'b1) report_unknown("job_ready", job_ready, 1, 0);
      if (job_err !== 1'b0 && job_err !== 1'b1) report_unknown("job_err", job_err, 1, 1);
      if (est_ready !== 1'b0 && est_ready !== 1'b1) report_unknown("est_ready", est_ready, 1, 2);
      if (resp_valid !== 1'b0 && resp_valid !== 1'b1) report_unknown("resp_valid", resp_valid, 1, 3);
      if (gram_ack !== 1'b0 && gram_ack !== 1'b1) report_unknown("gram_ack", gram_ack, 1, 4);
      if (gram_valid !== 1'b0 && gram_valid !== 1'b1) report_unknown("gram_valid", gram_valid, 1, 5);
      if (gram_page !== 1'b0 && gram_page !== 1'b1) report_unknown("gram_page", gram_page, 1, 6);
      if (^scan_out === 1'bx) report_unknown("scan_out", scan_out, 8, 7);
      if (resp_last !== 1'b0 && resp_last !== 1'b1) report_unknown("resp_last", resp_last, 1, 9);
      if (^resp_tag === 1'bx) report_unknown("resp_tag", resp_tag, 4, 10);
      if (^gram_tag === 1'bx) report_unknown("gram_tag", gram_tag, 4, 11);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles = ring_cycles + 1;
      samples = samples + 1;
      if (^ring_dout === 1'bx) report_unknown("ring_dout", ring_dout, 8, 8);
    end
  end

  // stimulus
  initial begin
    checking = 1'b0;
    unknowns = 0;
    samples = 0;
    reported = 0;
    core_cycles = 0;
    ring_cycles = 0;
    seen = 16'd0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    job_valid = 1'b0;
    job_data = 32'd0;
    job_last = 1'b0;
    est_valid = 1'b0;
    est_data = 24'd0;
    est_tag = 4'd0;
    est_last = 1'b0;
    resp_ready = 1'b1;
    gram_req = 1'b0;
    gram_addr = 10'd0;
    gram_release = 1'b0;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ring_din = 8'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    wait (core_cycles == WINDOW_CYCLES);
    checking = 1'b0;
    $display("fourstate: %0d core cycles and %0d ring cycles after reset, %0d samples, %0d unknown",
      core_cycles, ring_cycles, samples, unknowns);
    if (core_cycles != WINDOW_CYCLES || ring_cycles < WINDOW_CYCLES / 5 || samples == 0) begin
      $display("fourstate FAILED: the window was not covered");
      $fatal(1);
    end
    if (unknowns != 0) begin
      $display("fourstate FAILED: unknown control outputs:%0s%0s%0s%0s%0s%0s%0s%0s%0s%0s%0s%0s",
        seen[0] ? " job_ready" : "", seen[1] ? " job_err" : "", seen[2] ? " est_ready" : "",
        seen[3] ? " resp_valid" : "", seen[4] ? " gram_ack" : "", seen[5] ? " gram_valid" : "",
        seen[6] ? " gram_page" : "", seen[7] ? " scan_out" : "", seen[8] ? " ring_dout" : "",
        seen[9] ? " resp_last" : "", seen[10] ? " resp_tag" : "", seen[11] ? " gram_tag" : "");
      $fatal(1);
    end
    $display("fourstate PASSED: every control output known in every sampled cycle");
    $finish;
  end

  initial begin
    #((RESET_CYCLES + WINDOW_CYCLES + 50) * CORE_PERIOD * 2);
    $display("fourstate FAILED: time-out");
    $fatal(1);
  end

endmodule
