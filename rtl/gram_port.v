module gram_port (
  input clk,
  input rst_n,
  input scan_en,
  input gram_req,
  input [9:0] gram_addr,
  output reg gram_ack,
  output [63:0] gram_data,
  output reg gram_valid,
  output reg gram_page,
  output reg [3:0] gram_tag,
  input gram_release,
  input slot_start,
  input slot_page,
  input [3:0] slot_tag,
  input slot_done,
  input done_page,
  output [1:0] page_free,
  output reg read_valid,
  output [9:0] read_addr,
  input [4*32-1:0] bank_read_real,
  input [4*32-1:0] bank_read_imag
);

  localparam [1:0] FREE = 2'd0;
  localparam [1:0] WRITING = 2'd1;
  localparam [1:0] FINISHED = 2'd2;
  localparam [1:0] OFFERED = 2'd3;

  // read pipeline: request, bank read, bank data, port
  reg fetch_valid;
  reg data_valid;
  wire [1:0] fetch_bank;
  wire [1:0] data_bank;
  wire [1:0] read_bank = read_addr[5:4] + read_addr[7:6] + read_addr[1:0];

  // the request capture stays on the free clock, so a request is taken in any cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= gram_req;
    end
  end

  // data side gate, opened by a captured request
  wire data_active = fetch_valid | data_valid | gram_ack | read_valid;
  wire data_clock;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_active),
    .test_en(scan_en),
    .gclk(data_clock)
  );

  always @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
      gram_ack <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      data_valid <= fetch_valid;
      gram_ack <= data_valid;
    end
  end

  gated_register #(
    .WIDTH(10)
  ) u_request (
    .clk(clk),
    .enable(gram_req),
    .scan_en(scan_en),
    .d(gram_addr),
    .q(read_addr)
  );

  gated_register #(
    .WIDTH(2)
  ) u_fetch (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .d(read_bank),
    .q(fetch_bank)
  );

  gated_register #(
    .WIDTH(2)
  ) u_data (
    .clk(clk),
    .enable(fetch_valid),
    .scan_en(scan_en),
    .d(fetch_bank),
    .q(data_bank)
  );

  gated_register #(
    .WIDTH(64)
  ) u_result (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .d({bank_read_real[32*data_bank +: 32], bank_read_imag[32*data_bank +: 32]}),
    .q(gram_data)
  );

  // page control
  // Pages finish one at a time and the next slot needs a free page, so at most one page
  // waits to be offered.
  wire [1:0] finished;
  wire [2*4-1:0] page_tags;
  wire release_now = gram_valid & gram_release;
  wire offer = !gram_valid & (|finished);

  // The page gate stays open while a page is offered, because a release can come at any edge.
  wire page_active = gram_valid | (|finished) | slot_start | slot_done;
  wire page_clock;

  clock_gate u_page_gate (
    .clk(clk),
    .enable(page_active),
    .test_en(scan_en),
    .gclk(page_clock)
  );

  always @(posedge page_clock or negedge rst_n) begin
    if (!rst_n) begin
      gram_valid <= 1'b0;
      gram_page <= 1'b0;
      gram_tag <= 4'd0;
    end else if (release_now) begin
      gram_valid <= 1'b0;
    end else if (offer) begin
      gram_valid <= 1'b1;
      gram_page <= finished[1];
      gram_tag <= finished[1] ? page_tags[7:4] : page_tags[3:0];
    end
  end

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : page
      reg [1:0] state;
      reg [3:0] tag;

      always @(posedge page_clock or negedge rst_n) begin
        if (!rst_n) begin
          tag <= 4'd0;
        end else if (slot_start & (slot_page == p)) begin
          tag <= slot_tag;
        end
      end

      always @(posedge page_clock or negedge rst_n) begin
        if (!rst_n) begin
          state <= FREE;
        end else if (slot_start & (slot_page == p)) begin
          state <= WRITING;
        end else if (slot_done & (done_page == p)) begin
          state <= FINISHED;
        end else if (offer & (finished[1] == p)) begin
          state <= OFFERED;
        end else if (release_now & (gram_page == p)) begin
          state <= FREE;
        end
      end

      assign page_free[p] = state == FREE;
      assign finished[p] = state == FINISHED;
      assign page_tags[4*p +: 4] = tag;
    end
  endgenerate

endmodule
