module job_intake (
  input clk,
  input rst_n,
  input job_valid,
  output job_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input [31:0] job_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input job_last,
  output job_err,
  input est_valid,
  output est_ready,
  input [23:0] est_data,
  input [3:0] est_tag,
  input est_last,
  input scan_en,
  output slot_pending,
  output [4:0] slot_columns,
  output [15:0] slot_scramble,
  output [3:0] slot_tag,
  output [16*11-1:0] col_desc,
  output [32*24-1:0] taps,
  input slot_start,
  input conv_done
);

  function [15:0] leaf_span;
    input [2:0] log2q;
    input [3:0] index;
    begin
      case (log2q)
        3'd0: leaf_span = 16'hffff;
        3'd1: leaf_span = 16'h00ff << {index[0], 3'b000};
        3'd2: leaf_span = 16'h000f << {index[1:0], 2'b00};
        3'd3: leaf_span = 16'h0003 << {index[2:0], 1'b0};
        3'd4: leaf_span = 16'h0001 << index;
        default: leaf_span = 16'h0000;
      endcase
    end
  endfunction

  reg job_ready_q;
  reg job_err_q;
  reg job_open;
  reg [2:0] word_index;
  reg end_check;
  wire [63:0] word_leaves;
  wire [3:0] word_illegal;
  reg [3:0] word_present;
  reg length_fault;
  reg [15:0] leaves_taken;
  reg job_bad;
  reg job_decided;
  reg job_rejected;
  reg slot_running;

  reg est_ready_q;
  reg [5:0] est_count;
  reg set_full;
  reg [3:0] set_tag;

  reg [3:0] expand_code;
  reg [3:0] expand_symbol;
  reg [4:0] expand_column;
  reg expanded;

  wire [3:0] job_tag;
  wire [4:0] code_count;
  wire [15:0] scramble;

  wire [111:0] code_store;

  // job framing
  wire job_fire = job_valid & job_ready_q;
  wire header_word = job_data[31];
  wire job_begin = job_fire & header_word & ~job_open;
  wire code_word = job_fire & job_open;
  wire job_end = job_fire & job_last & (job_open | header_word);

  gated_register #(.WIDTH(25)) header (
    .clk(clk),
    .enable(job_begin),
    .scan_en(scan_en),
    .d({job_data[27:24], job_data[20:16], job_data[15:0]}),
    .q({job_tag, code_count, scramble})
  );

  // code words, four codes of seven bits each
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : code_group
      gated_register #(.WIDTH(28)) codes (
        .clk(clk),
        .enable(code_word & (word_index == group)),
        .scan_en(scan_en),
        .d({job_data[30:24], job_data[22:16], job_data[14:8], job_data[6:0]}),
        .q(code_store[28*group +: 28])
      );
    end
  endgenerate

  // code decode, in the cycle that the word arrives
  wire [63:0] leaves_next;
  wire [3:0] illegal_next;
  wire [3:0] present_next;

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : code_decode
      localparam [1:0] BYTE = slot;
      wire [6:0] entry = job_data[8*slot +: 7];
      wire [2:0] log2q = entry[6:4];
      wire [3:0] index = entry[3:0];

      assign present_next[slot] = code_word & ~word_index[2] & ({1'b0, word_index[1:0], BYTE} < code_count);
      assign leaves_next[16*slot +: 16] = leaf_span(log2q, index);
      assign illegal_next[slot] = (log2q > 3'd4) | ((index >> log2q) != 4'd0);
    end
  endgenerate

  // Only the job's last word is judged, and that is a code word or a header with job_last. The
  // header alone is always short, so its count is not needed from the port.
  wire [2:0] words_wanted = code_count[4:2] + {2'b00, |code_count[1:0]};
  wire count_fault = (code_count == 5'd0) | (code_count > 5'd16);
  wire length_next = job_begin | count_fault | (word_index + 3'd1 != words_wanted);

  // code checks, one word a cycle behind the port
  wire [16*5-1:0] taken_chain;
  wire [3:0] code_fault;

  assign taken_chain[15:0] = leaves_taken;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : code_check
      wire present = word_present[slot];
      wire [15:0] span = present ? word_leaves[16*slot +: 16] : 16'h0000;
      wire [15:0] earlier = taken_chain[16*slot +: 16];

      assign taken_chain[16*(slot+1) +: 16] = earlier | span;
      assign code_fault[slot] = present & (word_illegal[slot] | (|(earlier & span)));
    end
  endgenerate

  wire word_fault = |code_fault;
  wire job_fault = job_bad | word_fault | length_fault;

  // pairing of the finished job with the complete set, in the cycle after either ends
  wire [3:0] tag_gap = job_tag - set_tag;
  wire same_tag = tag_gap == 4'd0;
  wire set_newer = tag_gap[3] & (tag_gap != 4'd8);
  wire set_older = ~same_tag & ~set_newer;
  wire job_known = job_decided | end_check;
  wire job_refused = job_decided ? job_rejected : job_fault;
  wire pair = job_known & set_full & ~slot_running;
  wire skip = pair & ~job_refused & set_newer;
  wire free_job = pair & (skip | (job_refused & ~set_older));
  wire drop_set = pair & (set_older | (job_refused & same_tag));
  wire release_job = free_job | conv_done;
  wire release_set = drop_set | conv_done;
  wire reject_now = (end_check & job_fault) | skip;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready_q <= 1'b0;
      job_err_q <= 1'b0;
      job_open <= 1'b0;
      word_index <= 3'd0;
      end_check <= 1'b0;
      word_present <= 4'd0;
      length_fault <= 1'b0;
      leaves_taken <= 16'h0000;
      job_bad <= 1'b0;
      job_decided <= 1'b0;
      job_rejected <= 1'b0;
      slot_running <= 1'b0;
    end else begin
      job_ready_q <= ~(job_end | (job_known & ~release_job));
      job_err_q <= reject_now;
      end_check <= job_end;
      word_present <= present_next;
      length_fault <= length_next;
      slot_running <= slot_start | (slot_running & ~conv_done);

      if (job_fire) begin
        job_open <= (job_open | header_word) & ~job_last;
      end

      if (job_begin) begin
        word_index <= 3'd0;
      end else if (code_word & ~word_index[2]) begin
        word_index <= word_index + 3'd1;
      end

      if (job_begin) begin
        leaves_taken <= 16'h0000;
        job_bad <= 1'b0;
      end else begin
        leaves_taken <= taken_chain[16*4 +: 16];
        job_bad <= job_bad | (code_word & header_word) | word_fault;
      end

      job_decided <= job_known & ~release_job;
      if (end_check) begin
        job_rejected <= job_fault;
      end
    end
  end

  // check registers, read only where word_present marks a code word
  gated_register #(.WIDTH(68)) check (
    .clk(clk),
    .enable(code_word),
    .scan_en(scan_en),
    .d({leaves_next, illegal_next}),
    .q({word_leaves, word_illegal})
  );

  // column table, filled one column a cycle once the job is accepted
  wire expanding = job_decided & ~job_rejected & ~expanded;
  wire [6:0] expand_entry = code_store[7*expand_code +: 7];
  wire [2:0] expand_log2q = expand_entry[6:4];
  wire symbol_last = expand_symbol == (4'hf >> expand_log2q);
  wire code_last = {1'b0, expand_code} == code_count - 5'd1;

  // column table gate, opened by the header transfer
  wire table_clock;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(expanding | job_begin),
    .test_en(scan_en),
    .gclk(table_clock)
  );

  always @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      expand_code <= 4'd0;
      expand_symbol <= 4'd0;
      expand_column <= 5'd0;
      expanded <= 1'b0;
    end else if (job_begin) begin
      expand_code <= 4'd0;
      expand_symbol <= 4'd0;
      expand_column <= 5'd0;
      expanded <= 1'b0;
    end else if (expanding) begin
      expand_column <= expand_column + 5'd1;
      if (symbol_last) begin
        expand_symbol <= 4'd0;
        expand_code <= expand_code + 4'd1;
        expanded <= code_last;
      end else begin
        expand_symbol <= expand_symbol + 4'd1;
      end
    end
  end

  genvar column;
  generate
    for (column = 0; column < 16; column = column + 1) begin : column_entry
      gated_register #(.WIDTH(11)) descriptor (
        .clk(clk),
        .enable(expanding & (expand_column == column)),
        .scan_en(scan_en),
        .d({expand_entry, expand_symbol}),
        .q(col_desc[11*column +: 11])
      );
    end
  endgenerate

  // estimate sets
  wire est_fire = est_valid & est_ready_q;
  wire set_end = est_fire & est_last & (est_count == 6'd31);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_ready_q <= 1'b0;
      est_count <= 6'd0;
      set_full <= 1'b0;
    end else begin
      est_ready_q <= ~(set_end | (set_full & ~release_set));
      set_full <= set_end | (set_full & ~release_set);
      if (est_fire) begin
        est_count <= est_last ? 6'd0 : est_count + {5'd0, ~est_count[5]};
      end
    end
  end

  always @(posedge clk) begin
    if (est_fire & (est_count == 6'd0)) begin
      set_tag <= est_tag;
    end
  end

  // tap store, written in place
  genvar tap;
  generate
    for (tap = 0; tap < 32; tap = tap + 1) begin : tap_entry
      gated_register #(.WIDTH(24)) estimate (
        .clk(clk),
        .enable(est_fire & (est_count == tap)),
        .scan_en(scan_en),
        .d(est_data),
        .q(taps[24*tap +: 24])
      );
    end
  endgenerate

  assign job_ready = job_ready_q;
  assign job_err = job_err_q;
  assign est_ready = est_ready_q;
  assign slot_pending = job_decided & ~job_rejected & expanded & set_full & same_tag & ~slot_running;
  assign slot_columns = expand_column;
  assign slot_scramble = scramble;
  assign slot_tag = job_tag;

endmodule
