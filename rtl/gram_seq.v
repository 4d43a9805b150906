module gram_seq #(
  parameter PE_COUNT = 5
) (
  input clk,
  input rst_n,
  input scan_en,
  input hold,
  input slot_pending,
  input [4:0] slot_columns,
  input [1:0] page_free,
  input [1:0] page_busy,
  output reg slot_start,
  output reg slot_page,
  output reg slot_done,
  output reg done_page,
  input conv_busy,
  input [8:0] conv_progress,
  input mem_we,
  input mem_ant,
  input [8:0] mem_addr,
  input [23:0] mem_wdata,
  output [1:0] resp_rw_select,
  output [1:0] resp_rw_write,
  output [8:0] resp_rw_addr,
  output [23:0] resp_rw_wdata,
  output [1:0] resp_rw_load,
  input [47:0] resp_rw_rdata,
  output [1:0] resp_r_select,
  output [8:0] resp_r_addr,
  output [1:0] resp_r_load,
  input [47:0] resp_r_rdata,
  output bcast_valid,
  output bcast_ant,
  output [23:0] bcast_data,
  output [3:0] bcast_column,
  output bcast_first,
  output bcast_lag,
  output bcast_page,
  output [3:0] bcast_base,
  output [2:0] bcast_rows,
  output ahead_valid,
  output ahead_ant,
  output [2:0] ahead_index,
  output [23:0] ahead_data
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LAUNCH = 3'd1;
  localparam [2:0] SWEEP = 3'd2;
  localparam [2:0] PRELOAD = 3'd3;
  localparam [2:0] FLUSH = 3'd4;

  localparam [4:0] GROUP = PE_COUNT[4:0];
  localparam [2:0] ROWS_FULL = PE_COUNT[2:0];

  // address, macro and read data stages ahead of the chain
  localparam [1:0] FRONT_DEPTH = 2'd3;

  // Moving cycles from the last issue until its sum is in a skid buffer and shows in
  // page_busy, with a cycle to spare.
  localparam [4:0] CHAIN_DEPTH = GROUP + 5'd9;

  wire advance = !hold;

  reg [2:0] state;
  reg page_next;
  reg [4:0] columns;
  reg lag;
  reg [3:0] base;
  reg [2:0] rows;
  reg [3:0] column;
  reg [4:0] chip;
  reg ant;
  reg [8:0] pair;
  reg trailing;
  reg [8:0] progress;
  reg conv_seen;
  reg [1:0] flush_count;
  reg finishing;
  reg finish_page;
  reg [4:0] finish_count;
  reg [1:0] write_pending;

  // pass geometry
  wire [3:0] last_column = columns[3:0] - 4'd1;
  wire [4:0] last_chip = lag ? 5'd14 : 5'd30;
  wire [4:0] next_base = {1'b0, base} + GROUP;
  wire more_groups = next_base < columns;
  wire [4:0] next_left = columns - next_base;
  wire [2:0] next_rows = (next_left > GROUP) ? ROWS_FULL : next_left[2:0];
  wire [2:0] first_rows = (columns > GROUP) ? ROWS_FULL : columns[2:0];

  // issue
  wire sweep = state == SWEEP;
  wire preload = state == PRELOAD;
  wire pair_ready = !trailing | (progress > pair);
  wire bcast_issue = advance & sweep & (ant | pair_ready);
  wire preload_issue = advance & preload & !conv_seen;
  wire step = bcast_issue | preload_issue;
  wire chip_end = ant & (column == last_column);
  wire pass_end = chip_end & (chip == last_chip);
  wire preload_end = ant & (column[2:0] == rows - 3'd1);
  wire row_ahead = lag & ({1'b0, column} < {2'b0, rows}) & (chip != 5'd14);
  wire ahead_issue = (bcast_issue & row_ahead) | preload_issue;
  wire [4:0] ahead_chip = preload ? 5'd16 : chip + 5'd17;
  wire [3:0] ahead_row = base + column;

  wire start = (state == IDLE) & slot_pending & !conv_busy & page_free[page_next];

  // idle gate, opened by the start condition or the convolver's busy
  wire unit_active = (state != IDLE) | slot_start | finishing | slot_done | conv_seen | (|write_pending)
                   | start | conv_busy;
  wire unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_en(scan_en),
    .gclk(unit_clock)
  );

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      progress <= 9'd0;
      conv_seen <= 1'b0;
    end else begin
      progress <= conv_progress;
      conv_seen <= conv_busy;
    end
  end

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      page_next <= 1'b0;
      slot_start <= 1'b0;
      slot_page <= 1'b0;
      columns <= 5'd0;
      lag <= 1'b0;
      base <= 4'd0;
      rows <= 3'd0;
      column <= 4'd0;
      chip <= 5'd0;
      ant <= 1'b0;
      pair <= 9'd0;
      trailing <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      slot_start <= start;

      case (state)
        IDLE: begin
          if (start) begin
            state <= LAUNCH;
            slot_page <= page_next;
            page_next <= !page_next;
            columns <= slot_columns;
          end
        end

        // the progress count is fresh once the convolver has taken the start
        LAUNCH: begin
          if (conv_seen) begin
            state <= SWEEP;
            lag <= 1'b0;
            base <= 4'd0;
            rows <= first_rows;
            column <= 4'd0;
            chip <= 5'd0;
            ant <= 1'b0;
            pair <= 9'd0;
            trailing <= 1'b1;
          end
        end

        SWEEP: begin
          if (step) begin
            ant <= !ant;
            if (ant) begin
              if (trailing) begin
                pair <= pair + 9'd1;
              end
              column <= column + 4'd1;
              if (chip_end) begin
                column <= lag ? 4'd0 : base;
                chip <= chip + 5'd1;
              end
              if (pass_end) begin
                chip <= 5'd0;
                trailing <= 1'b0;
                if (more_groups) begin
                  base <= next_base[3:0];
                  rows <= next_rows;
                end
                if (!lag & more_groups) begin
                  column <= next_base[3:0];
                end else if (!lag) begin
                  state <= PRELOAD;
                  lag <= 1'b1;
                  base <= 4'd0;
                  rows <= first_rows;
                  column <= 4'd0;
                end else if (more_groups) begin
                  state <= PRELOAD;
                  column <= 4'd0;
                end else begin
                  state <= FLUSH;
                  flush_count <= FRONT_DEPTH;
                end
              end
            end
          end
        end

        PRELOAD: begin
          if (step) begin
            ant <= !ant;
            if (ant) begin
              column <= column + 4'd1;
              if (preload_end) begin
                state <= SWEEP;
                column <= 4'd0;
              end
            end
          end
        end

        // The next slot may start once the response memories are no longer read. It also
        // waits for the previous slot to finish, because completion is tracked for one slot.
        FLUSH: begin
          if (advance & (flush_count != 2'd0)) begin
            flush_count <= flush_count - 2'd1;
          end
          if ((flush_count == 2'd0) & !finishing) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // slot completion
  wire finish_start = (state == FLUSH) & (flush_count == 2'd0) & !finishing;
  wire finish_end = finishing & (finish_count == 5'd0) & !page_busy[finish_page];

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      finish_page <= 1'b0;
      finish_count <= 5'd0;
      slot_done <= 1'b0;
      done_page <= 1'b0;
    end else begin
      slot_done <= finish_end;
      if (finish_end) begin
        done_page <= finish_page;
      end
      if (finish_start) begin
        finishing <= 1'b1;
        finish_page <= slot_page;
        finish_count <= CHAIN_DEPTH;
      end else if (finish_end) begin
        finishing <= 1'b0;
      end else if (advance & (finish_count != 5'd0)) begin
        finish_count <= finish_count - 5'd1;
      end
    end
  end

  // broadcast reads on the read ports
  resp_fetch #(
    .TAGS(14)
  ) u_bcast_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .issue(bcast_issue),
    .ant(ant),
    .word({column, chip}),
    .tags({column, chip == 5'd0, lag, slot_page, base, rows}),
    .select(resp_r_select),
    .addr(resp_r_addr),
    .load(resp_r_load),
    .out_valid(bcast_valid),
    .out_ant(bcast_ant),
    .out_tags({bcast_column, bcast_first, bcast_lag, bcast_page, bcast_base, bcast_rows})
  );

  assign bcast_data = bcast_ant ? resp_r_rdata[47:24] : resp_r_rdata[23:0];

  // read-ahead reads on the read-write ports
  wire [1:0] ahead_select;
  wire [8:0] ahead_addr;

  resp_fetch #(
    .TAGS(3)
  ) u_ahead_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .issue(ahead_issue),
    .ant(ant),
    .word({ahead_row, ahead_chip}),
    .tags(column[2:0]),
    .select(ahead_select),
    .addr(ahead_addr),
    .load(resp_rw_load),
    .out_valid(ahead_valid),
    .out_ant(ahead_ant),
    .out_tags(ahead_index)
  );

  assign ahead_data = ahead_ant ? resp_rw_rdata[47:24] : resp_rw_rdata[23:0];

  // convolver writes, registered beside the response memories
  // The convolver owns the read-write ports until its last write. The read-ahead starts only
  // after conv_busy falls, so the two never meet.
  wire [8:0] write_addr;

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 2'b00;
    end else begin
      write_pending[0] <= mem_we & !mem_ant;
      write_pending[1] <= mem_we & mem_ant;
    end
  end

  gated_register #(
    .WIDTH(33)
  ) u_write (
    .clk(clk),
    .enable(mem_we),
    .scan_en(scan_en),
    .d({mem_addr, mem_wdata}),
    .q({write_addr, resp_rw_wdata})
  );

  wire writing = |write_pending;

  assign resp_rw_select = writing ? write_pending : ahead_select;
  assign resp_rw_write = write_pending;
  assign resp_rw_addr = writing ? write_addr : ahead_addr;

endmodule
