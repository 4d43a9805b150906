module convolver (
  input clk,
  input rst_n,
  input scan_en,
  input slot_start,
  input [2:0] cfg_shift,
  input [4:0] slot_columns,
  input [15:0] slot_scramble,
  input [3:0] slot_tag,
  input [16*11-1:0] col_desc,
  input [32*24-1:0] taps,
  output conv_busy,
  output conv_done,
  output resp_valid,
  input resp_ready,
  output [23:0] resp_data,
  output resp_last,
  output [3:0] resp_tag,
  output mem_we,
  output mem_ant,
  output [8:0] mem_addr,
  output [23:0] mem_wdata,
  output [8:0] conv_progress
);

  function [4:0] ones;
    input [15:0] bits;
    integer position;
    begin
      ones = 5'd0;
      for (position = 0; position < 16; position = position + 1) begin
        ones = ones + {4'd0, bits[position]};
      end
    end
  endfunction

  function [16:0] widen;
    input [13:0] sum;
    begin
      widen = {{3{sum[13]}}, sum};
    end
  endfunction

  function [11:0] limit;
    input [16:0] value;
    begin
      if ((&value[16:11]) | ~(|value[16:11])) begin
        limit = value[11:0];
      end else begin
        limit = {value[16], {11{~value[16]}}};
      end
    end
  endfunction

  // a word's place in the response order, {chip, column, antenna}
  function [9:0] next_word;
    input [9:0] position;
    input [4:0] last_column;
    begin
      if (~position[0]) begin
        next_word = position | 10'd1;
      end else if ({1'b0, position[4:1]} == last_column) begin
        next_word = {position[9:5] + 5'd1, 5'd0};
      end else begin
        next_word = {position[9:5], position[4:1] + 4'd1, 1'b0};
      end
    end
  endfunction

  reg busy;
  reg issuing;
  reg done_q;
  reg [2:0] shift;
  reg [3:0] tag;
  reg [9:0] issue_position;
  reg [9:0] write_position;
  reg [8:0] progress;
  reg stage1_valid;
  reg stage2_valid;
  reg stage3_valid;
  reg stage4_valid;
  reg out_valid;
  reg skid_valid;
  reg out_last;
  reg [3:0] out_tag;

  // the pipeline moves only while the skid register is empty
  wire advance = ~skid_valid;
  wire issue = issuing & advance;
  wire write = stage4_valid & advance;
  wire [4:0] last_column = slot_columns - 5'd1;
  wire [9:0] last_word = {5'd30, last_column[3:0], 1'b1};
  wire write_last = write_position == last_word;

  // idle gate, opened by the sequencer's slot start
  wire unit_active = busy | done_q | out_valid | skid_valid | slot_start;
  wire unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_en(scan_en),
    .gclk(unit_clock)
  );

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      done_q <= 1'b0;
      shift <= 3'd4;
      tag <= 4'd0;
      issue_position <= 10'd0;
      write_position <= 10'd0;
      progress <= 9'd0;
    end else if (slot_start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      done_q <= 1'b0;
      shift <= cfg_shift;
      tag <= slot_tag;
      issue_position <= 10'd0;
      write_position <= 10'd0;
      progress <= 9'd0;
    end else begin
      done_q <= write & write_last;
      if (issue) begin
        issue_position <= next_word(issue_position, last_column);
        issuing <= issue_position != last_word;
      end
      if (write) begin
        write_position <= next_word(write_position, last_column);
        progress <= progress + {8'd0, write_position[0]};
        busy <= ~write_last;
      end
    end
  end

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issuing;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // stage 1: column descriptor
  wire [10:0] stage1_column;
  wire [4:0] stage1_chip;
  wire stage1_antenna;

  gated_register #(.WIDTH(17)) stage1 (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .d({col_desc[11*issue_position[4:1] +: 11], issue_position[9:5], issue_position[0]}),
    .q({stage1_column, stage1_chip, stage1_antenna})
  );

  // stage 2: chip phases, decoded to a one-hot tap pick per antenna and I/Q order
  wire [15:0] chip_zero;
  wire [31:0] chip_phase;
  wire [63:0] picks;
  wire [15:0] real_flips;
  wire [15:0] imag_flips;
  wire [63:0] stage2_pick;
  wire [15:0] stage2_real_flip;
  wire [15:0] stage2_imag_flip;

  code_gen chips (
    .chip(stage1_chip),
    .column(stage1_column),
    .scramble(slot_scramble),
    .chip_zero(chip_zero),
    .chip_phase(chip_phase)
  );

  genvar tap;
  generate
    for (tap = 0; tap < 16; tap = tap + 1) begin : tap_pick
      wire live = ~chip_zero[tap];
      wire swap = chip_phase[2*tap];
      wire half_turn = chip_phase[2*tap+1];

      assign picks[4*tap +: 4] = {4{live}} & {stage1_antenna & swap, stage1_antenna & ~swap, ~stage1_antenna & swap, ~stage1_antenna & ~swap};
      assign real_flips[tap] = live & (swap ^ half_turn);
      assign imag_flips[tap] = live & half_turn;
    end
  endgenerate

  gated_register #(.WIDTH(96)) stage2 (
    .clk(clk),
    .enable(advance & stage1_valid),
    .scan_en(scan_en),
    .d({picks, real_flips, imag_flips}),
    .q({stage2_pick, stage2_real_flip, stage2_imag_flip})
  );

  // stage 3: tap selection, negation and the 16-to-4 adders
  // negation is the one's complement here; the missing ones are counted and added in stage 4
  wire [16*12-1:0] real_terms;
  wire [16*12-1:0] imag_terms;
  wire [4*14-1:0] real_sums;
  wire [4*14-1:0] imag_sums;

  generate
    for (tap = 0; tap < 16; tap = tap + 1) begin : tap_term
      wire [23:0] first = taps[24*tap +: 24];
      wire [23:0] second = taps[24*(16+tap) +: 24];
      wire [3:0] pick = stage2_pick[4*tap +: 4];
      wire [11:0] real_pick = ({12{pick[0]}} & first[23:12]) | ({12{pick[1]}} & first[11:0])
                            | ({12{pick[2]}} & second[23:12]) | ({12{pick[3]}} & second[11:0]);
      wire [11:0] imag_pick = ({12{pick[0]}} & first[11:0]) | ({12{pick[1]}} & first[23:12])
                            | ({12{pick[2]}} & second[11:0]) | ({12{pick[3]}} & second[23:12]);

      assign real_terms[12*tap +: 12] = real_pick ^ {12{stage2_real_flip[tap]}};
      assign imag_terms[12*tap +: 12] = imag_pick ^ {12{stage2_imag_flip[tap]}};
    end
  endgenerate

  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarter_sum
      wire [47:0] real_group = real_terms[48*quarter +: 48];
      wire [47:0] imag_group = imag_terms[48*quarter +: 48];

      assign real_sums[14*quarter +: 14] = {{2{real_group[11]}}, real_group[11:0]}
                                         + {{2{real_group[23]}}, real_group[23:12]}
                                         + {{2{real_group[35]}}, real_group[35:24]}
                                         + {{2{real_group[47]}}, real_group[47:36]};
      assign imag_sums[14*quarter +: 14] = {{2{imag_group[11]}}, imag_group[11:0]}
                                         + {{2{imag_group[23]}}, imag_group[23:12]}
                                         + {{2{imag_group[35]}}, imag_group[35:24]}
                                         + {{2{imag_group[47]}}, imag_group[47:36]};
    end
  endgenerate

  // half of the last step for round to nearest, ties up
  wire [6:0] round_half = (shift == 3'd0) ? 7'd0 : 7'd1 << (shift - 3'd1);
  wire [6:0] real_bias = {2'b00, ones(stage2_real_flip)} + round_half;
  wire [6:0] imag_bias = {2'b00, ones(stage2_imag_flip)} + round_half;
  wire [4*14-1:0] stage3_real;
  wire [4*14-1:0] stage3_imag;
  wire [6:0] stage3_real_bias;
  wire [6:0] stage3_imag_bias;

  gated_register #(.WIDTH(126)) stage3 (
    .clk(clk),
    .enable(advance & stage2_valid),
    .scan_en(scan_en),
    .d({real_sums, imag_sums, real_bias, imag_bias}),
    .q({stage3_real, stage3_imag, stage3_real_bias, stage3_imag_bias})
  );

  // stage 4: final add, shift and saturation
  wire signed [16:0] real_total = widen(stage3_real[13:0]) + widen(stage3_real[27:14])
                         + widen(stage3_real[41:28]) + widen(stage3_real[55:42])
                         + {10'd0, stage3_real_bias};
  wire signed [16:0] imag_total = widen(stage3_imag[13:0]) + widen(stage3_imag[27:14])
                         + widen(stage3_imag[41:28]) + widen(stage3_imag[55:42])
                         + {10'd0, stage3_imag_bias};
  wire [16:0] real_scaled = real_total >>> shift;
  wire [16:0] imag_scaled = imag_total >>> shift;
  wire [23:0] stage4_word;

  gated_register #(.WIDTH(24)) stage4 (
    .clk(clk),
    .enable(advance & stage3_valid),
    .scan_en(scan_en),
    .d({limit(real_scaled), limit(imag_scaled)}),
    .q(stage4_word)
  );

  // skid buffer ahead of the response port; the word enters it at its memory write
  // Each word carries its last mark and its frame's tag, because the next slot can start while
  // the last words of a frame still wait for resp_ready.
  wire out_load = (write | skid_valid) & (~out_valid | resp_ready);
  wire skid_load = write & out_valid & ~resp_ready;
  wire [23:0] out_word;
  wire [23:0] skid_word;
  wire skid_last;
  wire [3:0] skid_tag;

  gated_register #(.WIDTH(24)) out (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .d(skid_valid ? skid_word : stage4_word),
    .q(out_word)
  );

  gated_register #(.WIDTH(29)) skid (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .d({write_last, tag, stage4_word}),
    .q({skid_last, skid_tag, skid_word})
  );

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_last <= 1'b0;
      out_tag <= 4'd0;
    end else begin
      out_valid <= out_load | (out_valid & ~resp_ready);
      skid_valid <= skid_load | (skid_valid & ~resp_ready);
      if (out_load) begin
        out_last <= skid_valid ? skid_last : write_last;
        out_tag <= skid_valid ? skid_tag : tag;
      end
    end
  end

  assign conv_busy = busy;
  assign conv_done = done_q;
  assign resp_valid = out_valid;
  assign resp_data = out_word;
  assign resp_last = out_last;
  assign resp_tag = out_tag;
  assign mem_we = write;
  assign mem_ant = write_position[0];
  assign mem_addr = {write_position[4:1], write_position[9:5]};
  assign mem_wdata = stage4_word;
  assign conv_progress = progress;

endmodule
