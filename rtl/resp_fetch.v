module resp_fetch #(
  parameter TAGS = 1
) (
  input clk,
  input rst_n,
  input scan_en,
  input hold,
  input issue,
  input ant,
  input [8:0] word,
  input [TAGS-1:0] tags,
  output [1:0] select,
  output [8:0] addr,
  output [1:0] load,
  output reg out_valid,
  output out_ant,
  output [TAGS-1:0] out_tags
);

  wire advance = !hold;
  reg addr_valid;
  reg macro_valid;
  wire addr_ant;
  wire [8:0] addr_word;
  wire [TAGS-1:0] addr_tags;
  wire macro_ant;
  wire [8:0] macro_word;
  wire [TAGS-1:0] macro_tags;

  // idle gate, opened by the sequencer's issue
  wire unit_active = addr_valid | macro_valid | out_valid | issue;
  wire unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_en(scan_en),
    .gclk(unit_clock)
  );

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      macro_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      addr_valid <= issue;
      macro_valid <= addr_valid;
      out_valid <= macro_valid;
    end
  end

  // address, then the address the macro took, then the word beside the macro
  gated_register #(
    .WIDTH(TAGS + 10)
  ) u_addr (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .d({ant, word, tags}),
    .q({addr_ant, addr_word, addr_tags})
  );

  gated_register #(
    .WIDTH(TAGS + 10)
  ) u_macro (
    .clk(clk),
    .enable(advance & addr_valid),
    .scan_en(scan_en),
    .d({addr_ant, addr_word, addr_tags}),
    .q({macro_ant, macro_word, macro_tags})
  );

  gated_register #(
    .WIDTH(TAGS + 1)
  ) u_data (
    .clk(clk),
    .enable(advance & macro_valid),
    .scan_en(scan_en),
    .d({macro_ant, macro_tags}),
    .q({out_ant, out_tags})
  );

  // During a hold the macro reads again the address it last took, because its read data
  // cannot wait in the macro and must be there when the chain moves on.
  wire pin_valid = hold ? macro_valid : addr_valid;
  wire pin_ant = hold ? macro_ant : addr_ant;

  assign select[0] = pin_valid & !pin_ant;
  assign select[1] = pin_valid & pin_ant;
  assign addr = hold ? macro_word : addr_word;
  assign load[0] = advance & macro_valid & !macro_ant;
  assign load[1] = advance & macro_valid & macro_ant;

endmodule
