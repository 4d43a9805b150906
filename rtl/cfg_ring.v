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
  input [4:0] reject_count,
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
  reg [2:0] cfg;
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

  always @(posedge ring_clock or negedge ring_live_n) begin
    if (!ring_live_n) begin
      ring0 <= 8'h00;
      ring1 <= 8'h04;
      cfg <= 3'd4;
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
        cfg <= ring0[2:0];
        update_toggle <= ~update_toggle;
      end else begin
        ring1 <= status_now;
      end
    end
  end

  // An update's capture reads this copy of CFG, which has no reset, so that a ring reset at the
  // capture edge cannot move it. The core takes the default itself once it sees the ring reset.
  always @(posedge ring_clock) begin
    if (!ring_en && ring_upd) begin
      cfg_update <= ring0[2:0];
    end
  end

  // core domain
  reg [1:0] wake;
  reg armed;
  reg update_seen;
  reg ring_seen;
  reg [2:0] cfg_core;
  reg [7:0] status_latest;
  reg status_waiting;
  wire update_toggle_core;
  wire status_taken;

  // the ring reset, released on clk, is also data to the core, which takes the default when it
  // falls and when it rises
  /* verilator lint_off SYNCASYNCNET */
  wire ring_live_core;
  /* verilator lint_on SYNCASYNCNET */

  sync_cell update_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(update_toggle_core)
  );

  // The status return is reset by the ring reset alone, so that a core reset cannot cut a return
  // short while the ring samples the snapshot.
  reset_sync ring_reset_core (
    .clk(clk),
    .rst_n_in(ring_live_n),
    .test_mode(test_mode),
    .rst_n_out(ring_live_core)
  );

  sync_cell status_return (
    .clk(clk),
    .rst_n(ring_live_core),
    .d(status_seen),
    .q(status_taken)
  );

  // captures: core reset end once both synchronizers have filled, each update, ring reset both ways
  wire startup = wake[1] & ~armed;
  wire update_seen_now = armed & (update_toggle_core ^ update_seen);
  wire ring_stop = armed & ~ring_live_core & ring_seen;
  wire ring_restart = armed & ring_live_core & ~ring_seen;
  wire capture = startup | update_seen_now | ring_stop | ring_restart;

  // A ring reset start takes the default whatever the update count, since the toggle it clears
  // shows as an update only when it was 1. A ring reset end takes the default rather than sampling
  // CFG, which may move on the next ring edge. Only the capture at the core reset's end reads CFG
  // unqualified, and a later capture replaces its value before any slot can start.
  reg [2:0] cfg_next;

  always @(*) begin
    if (!ring_live_core || (ring_restart && !update_seen_now)) begin
      cfg_next = 3'd4;
    end else if (update_seen_now) begin
      cfg_next = cfg_update;
    end else begin
      cfg_next = cfg;
    end
  end

  wire [7:0] status_next = {reject_count, cfg_next};

  // status return: one snapshot crosses at a time, and a capture during a return waits for it
  wire status_busy = status_toggle ^ status_taken;
  wire status_send = ring_live_core & ~status_busy & (capture | status_waiting);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 2'b00;
      armed <= 1'b0;
      update_seen <= 1'b0;
      ring_seen <= 1'b0;
      cfg_core <= 3'd4;
      status_latest <= 8'h04;
      status_waiting <= 1'b0;
    end else begin
      wake <= {wake[0], 1'b1};
      armed <= armed | wake[1];
      update_seen <= update_toggle_core;
      ring_seen <= ring_live_core;
      if (capture) begin
        cfg_core <= cfg_next;
        status_latest <= status_next;
      end
      status_waiting <= ~status_send & (status_waiting | capture);
    end
  end

  always @(posedge clk or negedge ring_live_core) begin
    if (!ring_live_core) begin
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
