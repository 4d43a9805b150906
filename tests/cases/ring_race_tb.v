`timescale 1ns/1ps

module ring_race_tb;

  localparam real CLK_PERIOD = 13.02;
  localparam real RING_PERIOD = 52.08;
  localparam real STEP = 0.02;
  localparam int RING_PHASES = 651;
  localparam int CORE_OFFSETS = 3001;
  localparam int SHOWN = 5;
  localparam int SETUP_EDGES = 16;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_en;
  logic ring_upd;
  logic [7:0] ring_din;
  wire [7:0] ring_dout;
  wire [2:0] cfg_shift;

  cfg_ring dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
`ifdef REJECT_COUNT_PORT
    .reject_count(5'd0),
`else
    .job_err(1'b0),
`endif
    .cfg_shift(cfg_shift)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  // ring_clk rises 4.34 ns after clk. Its period is four clk cycles exactly, so that phase never
  // moves, and the sweeps move the resets instead.
  initial begin
    ring_clk = 1'b0;
    #(CLK_PERIOD / 2 + CLK_PERIOD / 3);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  // phase record
  logic phase_failed;
  string phase_note;
  real fall_time;

  task automatic note(input string what);
    if (!phase_failed) begin
      phase_failed = 1'b1;
      phase_note = what;
    end
  endtask

  function automatic string since_fall();
    return $sformatf("%0.2f ns after the fall", $realtime - fall_time);
  endfunction

  // RING1 at idle edges
  logic ring_watch;
  logic [7:0] ring_allowed [0:1];

  always @(posedge ring_clk) begin : ring_check
    logic idle;
    idle = ring_watch && !ring_en && !ring_upd;
    #(RING_PERIOD / 3);
    if (idle && ring_watch && ring_dout !== ring_allowed[0] && ring_dout !== ring_allowed[1]) begin
      note($sformatf("RING1 %h at an idle edge %s", ring_dout, since_fall()));
    end
  end

  // cfg_shift held at the default
  logic cfg_watch;

  always @(cfg_shift) begin
    if (cfg_watch && cfg_shift !== 3'd4) begin
      note($sformatf("cfg_shift %0d %s", cfg_shift, since_fall()));
    end
  end

  // inputs change 1 ns after the edge of their own clock
  task automatic ring_action(input logic shift, input logic update, input logic [7:0] data);
    ring_en = shift;
    ring_upd = update;
    ring_din = data;
    @(posedge ring_clk);
    #1;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ring_din = 8'h00;
  endtask

  task automatic ring_idle(input int edges);
    repeat (edges) ring_action(1'b0, 1'b0, 8'h00);
  endtask

  task automatic reset_both();
    @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    ring_idle(3);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    ring_idle(6);
  endtask

  // CFG 5, then CFG 3, shown in RING1
  task automatic load_three();
    int edges;
    ring_action(1'b1, 1'b0, 8'h05);
    ring_action(1'b0, 1'b1, 8'h00);
    ring_idle(7);
    ring_action(1'b1, 1'b0, 8'h03);
    ring_action(1'b0, 1'b1, 8'h00);
    edges = 0;
    while (edges < SETUP_EDGES && !(cfg_shift === 3'd3 && ring_dout === 8'h03)) begin
      ring_idle(1);
      edges = edges + 1;
    end
    if (edges == SETUP_EDGES) begin
      note($sformatf("setup ended with cfg_shift %0d and RING1 %h", cfg_shift, ring_dout));
    end
  endtask

  task automatic start_phase();
    phase_failed = 1'b0;
    phase_note = "";
    fall_time = 0.0;
    ring_watch = 1'b0;
    cfg_watch = 1'b0;
    reset_both();
    load_three();
  endtask

  // sweep 1: ring reset falling at each phase of clk
  int ring_failed;

  task automatic ring_reset_phase(input int phase);
    real offset;
    offset = phase * STEP;
    start_phase();

    @(posedge clk);
    #(offset);
    ring_rst_n = 1'b0;
    fall_time = $realtime;
    ring_allowed[0] = 8'h04;
    ring_allowed[1] = 8'h04;
    ring_watch = 1'b1;

    #(4 * CLK_PERIOD);
    if (cfg_shift !== 3'd4) begin
      note($sformatf("cfg_shift %0d four clk cycles after the fall", cfg_shift));
    end
    cfg_watch = 1'b1;
    #(26 * CLK_PERIOD);
    cfg_watch = 1'b0;
    ring_rst_n = 1'b1;

    // the ring's release, the capture and its return
    #(4 * CLK_PERIOD);
    ring_idle(8);
    #(RING_PERIOD / 2);
    if (cfg_shift !== 3'd4) begin
      note($sformatf("cfg_shift %0d after the ring reset's end", cfg_shift));
    end
    ring_watch = 1'b0;

    if (phase_failed) begin
      ring_failed = ring_failed + 1;
      if (ring_failed <= SHOWN) begin
        $display("ring_race ring_reset phase %0d (%0.2f ns after clk): %s", phase, offset,
                 phase_note);
      end
    end
  endtask

  // sweep 2: core reset near the return of an update's STATUS
  int core_failed;
  logic core_released;

  task automatic core_reset_offset(input int index);
    real offset;
    offset = index * STEP;
    start_phase();
    core_released = 1'b0;

    ring_action(1'b1, 1'b0, 8'h06);
    ring_en = 1'b0;
    ring_upd = 1'b1;
    @(posedge ring_clk);
    fall_time = $realtime + offset;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        #(4 * CLK_PERIOD);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
    join_none
    ring_allowed[0] = 8'h03;
    ring_allowed[1] = 8'h06;
    ring_watch = 1'b1;
    #1;
    ring_upd = 1'b0;

    // the capture at the core reset's end and its return, which may wait for an earlier one
    wait (core_released);
    #(4 * CLK_PERIOD);
    ring_idle(8);
    #(RING_PERIOD / 2);
    if (ring_dout !== 8'h06 || cfg_shift !== 3'd6) begin
      note($sformatf("ended with RING1 %h and cfg_shift %0d", ring_dout, cfg_shift));
    end
    ring_watch = 1'b0;

    if (phase_failed) begin
      core_failed = core_failed + 1;
      if (core_failed <= SHOWN) begin
        $display("ring_race core_reset offset %0d (%0.2f ns after the update edge): %s", index,
                 offset, phase_note);
      end
    end
  endtask

  // delays
  string sdf_file;
  real ring_delay;
  logic annotated;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_en = 1'b0;
    ring_upd = 1'b0;
    ring_din = 8'h00;
    ring_watch = 1'b0;
    cfg_watch = 1'b0;
    ring_failed = 0;
    core_failed = 0;
    ring_delay = 0.0;

    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end else begin
      sdf_file = "";
    end

    // ring_clk to ring_dout, with RING1 moving from 0x03 to 0xa5. An SDF that annotates nothing
    // leaves every path at zero delay, where neither sweep shows a race.
    start_phase();
    if (sdf_file != "") begin
      ring_action(1'b1, 1'b0, 8'ha5);
      ring_en = 1'b1;
      ring_din = 8'ha5;
      @(posedge ring_clk);
      ring_delay = $realtime;
      fork
        @(ring_dout);
        #(RING_PERIOD / 2);
      join_any
      disable fork;
      ring_delay = $realtime - ring_delay;
      #1;
      ring_en = 1'b0;
      $display("ring_race delays from %0s, ring_clk to ring_dout %0.3f ns", sdf_file, ring_delay);
    end else begin
      $display("ring_race without delays");
    end

    for (int phase = 0; phase < RING_PHASES; phase++) begin
      ring_reset_phase(phase);
    end
    $display("ring_race sweep ring_reset: %0d phases, %0d failed", RING_PHASES, ring_failed);

    for (int index = 0; index < CORE_OFFSETS; index++) begin
      core_reset_offset(index);
    end
    $display("ring_race sweep core_reset: %0d offsets, %0d failed", CORE_OFFSETS, core_failed);

    annotated = sdf_file == "" || (ring_delay > 0.0 && ring_delay < 5.0);
    if (ring_failed == 0 && core_failed == 0 && annotated) begin
      $display("ring_race PASSED");
    end else begin
      $display("ring_race FAILED");
    end
    $finish;
  end

endmodule
