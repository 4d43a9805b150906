module cfg_ring (
  input clk,
  input rst_n,
  input ring_clk,
  input ring_rst_n,
  input test_mode,
  input ring_en,
  input ring_upd,
  input [7:0] ring_din,
  output [7:0] ring_dout,
  input job_err,
  output [2:0] cfg_shift
);

  wire ring_clock;

  wire ring_live_n;

  clock_mux ring_clock_select (
    .clk0(ring_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(ring_clock)
  );

  reset_sync ring_reset_sync (
    .clk(ring_clock),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_live_n)
  );

  // ring domain
  reg [7:0] ring0;
  reg [7:0] ring1;
  reg cfg_written;
  reg [2:0] cfg_update;
  reg update_toggle;
  reg [7:0] status;
  reg status_seen;
  reg status_toggle;
  reg [7:0] snapshot;
  wire status_toggle_ring;

  sync_cell status_sync (
    .clk(ring_clock),
    .rst_n(ring_live_n),
    .d(status_toggle),
    .q(status_toggle_ring)
  );

  // the core writes the snapshot only after status_seen has returned the previous toggle
  wire status_new = status_toggle_ring ^ status_seen;
  wire [7:0] status_now = status_new ? snapshot : status;

  // CFG is cfg_update once cfg_written is set, and the default, 4, before the first update
  // after a ring reset
  always @(posedge ring_clock or negedge ring_live_n) begin
    if (!ring_live_n) begin
      ring0 <= 8'h00;
      ring1 <= 8'h04;
      cfg_written <= 1'b0;
      update_toggle <= 1'b0;
      status <= 8'h04;
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_toggle_ring;
      status <= status_now;
      if (ring_en) begin
        ring1 <= ring0;
        ring0 <= ring_din;
      end else if (ring_upd) begin
        cfg_written <= 1'b1;
        update_toggle <= ~update_toggle;
      end else begin
        ring1 <= status_now;
      end
    end
  end

  // The core reads this copy, which no ring reset clears, so that a ring reset cannot move it
  // while the core samples it. It is written only outside the ring reset.
  always @(posedge ring_clock) begin
    if (ring_live_n && !ring_en && ring_upd) begin
      cfg_update <= ring0[2:0];
    end
  end

  // core domain: no register here has an asynchronous reset, so each changes only at a clk
  // edge. Both resets, the ring's toggles and flag, and job_err, which the core reset clears
  // asynchronously, enter through two-stage synchronizers.
  wire core_up;
  wire ring_up;
  wire update_toggle_core;
  wire cfg_written_core;
  wire status_taken;
  wire reject_seen;

  sync_cell core_reset_seen (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(core_up)
  );

  sync_cell ring_reset_seen (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_live_n),
    .q(ring_up)
  );

  sync_cell update_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(update_toggle),
    .q(update_toggle_core)
  );

  sync_cell written_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(cfg_written),
    .q(cfg_written_core)
  );

  sync_cell status_return (
    .clk(clk),
    .rst_n(1'b1),
    .d(status_seen),
    .q(status_taken)
  );

  sync_cell reject_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(job_err),
    .q(reject_seen)
  );

  reg armed;
  reg update_seen;
  reg ring_seen;
  reg [2:0] cfg_core;
  reg [4:0] reject_total;
  reg [7:0] status_latest;
  reg status_waiting;

  // captures: the core reset's end, each update, the ring reset's start and its end
  wire startup = core_up & ~armed;
  wire update_seen_now = armed & (update_toggle_core ^ update_seen);
  wire ring_stop = armed & ~ring_up & ring_seen;
  wire ring_restart = armed & ring_up & ~ring_seen;
  wire capture = startup | update_seen_now | ring_stop | ring_restart;

  // The ring reset's start and end take the default, whatever the update count. An update
  // takes cfg_update, and the core reset's end takes CFG as the ring holds it.
  reg [2:0] cfg_next;

  always @(*) begin
    if (!ring_up) begin
      cfg_next = 3'd4;
    end else if (update_seen_now) begin
      cfg_next = cfg_update;
    end else if (ring_restart || !cfg_written_core) begin
      cfg_next = 3'd4;
    end else begin
      cfg_next = cfg_update;
    end
  end

  wire [7:0] status_next = {reject_total, cfg_next};

  // status return: one snapshot crosses at a time, and a capture during a return waits for it
  wire status_busy = status_toggle ^ status_taken;
  wire status_send = core_up & ring_up & ~status_busy & (capture | status_waiting);

  // cleared while the core sees its reset
  always @(posedge clk) begin
    if (!core_up) begin
      armed <= 1'b0;
      update_seen <= 1'b0;
      ring_seen <= 1'b0;
      cfg_core <= 3'd4;
      reject_total <= 5'd0;
      status_latest <= 8'h04;
      status_waiting <= 1'b0;
    end else begin
      armed <= 1'b1;
      update_seen <= update_toggle_core;
      ring_seen <= ring_up;
      reject_total <= reject_total + {4'd0, reject_seen & ~&reject_total};
      if (capture) begin
        cfg_core <= cfg_next;
        status_latest <= status_next;
      end
      status_waiting <= ~status_send & (status_waiting | capture);
    end
  end

  // cleared while the core sees the ring reset, so that a core reset lets a return finish
  always @(posedge clk) begin
    if (!ring_up) begin
      snapshot <= 8'h04;
      status_toggle <= 1'b0;
    end else if (status_send) begin
      snapshot <= capture ? status_next : status_latest;
      status_toggle <= ~status_toggle;
    end
  end

  assign ring_dout = ring1;
  assign cfg_shift = cfg_core;

endmodule
