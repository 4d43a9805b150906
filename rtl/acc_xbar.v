module acc_xbar #(
  parameter PE_COUNT = 5
) (
  input clk,
  input rst_n,
  input scan_en,
  input [PE_COUNT-1:0] sum_valid,
  input [PE_COUNT*10-1:0] sum_addr,
  input [PE_COUNT-1:0] sum_first,
  input [PE_COUNT*26-1:0] sum_real,
  input [PE_COUNT*26-1:0] sum_imag,
  input read_valid,
  input [9:0] read_addr,
  output reg hold,
  output reg [1:0] page_busy,
  output [3:0] bank_read,
  output [4*8-1:0] bank_read_addr,
  input [4*32-1:0] bank_read_real,
  input [4*32-1:0] bank_read_imag,
  output [3:0] bank_write,
  output [4*8-1:0] bank_write_addr,
  output [4*32-1:0] bank_write_real,
  output [4*32-1:0] bank_write_imag
);

  // skid entry: {first, bank, word, real, imag}
  // Three entries an element keep the hold cycles of a 16-column slot small while the Gram
  // port reads at one request a cycle. A fourth entry saves only about 20 cycles a slot.
  localparam WIDTH = 63;
  localparam DEPTH = 3;
  localparam [1:0] LAST = DEPTH - 1;

  wire [PE_COUNT-1:0] head_valid;
  wire [PE_COUNT*WIDTH-1:0] head;
  wire [PE_COUNT-1:0] full;
  wire [PE_COUNT*2-1:0] queued_page;
  reg [PE_COUNT-1:0] grant;
  wire [3:0] accept;

  // idle gate, opened by a sum from any element
  wire [PE_COUNT-1:0] skid_busy;
  wire [3:0] stage_busy;
  wire unit_active = (|skid_busy) | (|stage_busy) | hold | (|page_busy) | (|sum_valid);
  wire unit_clock;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_en(scan_en),
    .gclk(unit_clock)
  );

  // skid buffers, one per element
  genvar e;
  genvar k;
  generate
    for (e = 0; e < PE_COUNT; e = e + 1) begin : skid
      wire [9:0] addr = sum_addr[10*e +: 10];
      wire [1:0] bank = addr[5:4] + addr[7:6] + addr[1:0];
      wire [WIDTH-1:0] entry_in = {sum_first[e], bank, addr[9:2], sum_real[26*e +: 26], sum_imag[26*e +: 26]};
      wire push = sum_valid[e] & !hold;
      wire pop = grant[e];
      reg [1:0] write_ptr;
      reg [1:0] read_ptr;
      reg [DEPTH-1:0] occupied;
      wire [DEPTH*WIDTH-1:0] entries;
      wire [DEPTH-1:0] page_bits;

      for (k = 0; k < DEPTH; k = k + 1) begin : slot
        wire [WIDTH-1:0] entry;

        gated_register #(
          .WIDTH(WIDTH)
        ) u_entry (
          .clk(clk),
          .enable(push & (write_ptr == k)),
          .scan_en(scan_en),
          .d(entry_in),
          .q(entry)
        );

        always @(posedge unit_clock or negedge rst_n) begin
          if (!rst_n) begin
            occupied[k] <= 1'b0;
          end else if (push & (write_ptr == k)) begin
            occupied[k] <= 1'b1;
          end else if (pop & (read_ptr == k)) begin
            occupied[k] <= 1'b0;
          end
        end

        assign entries[WIDTH*k +: WIDTH] = entry;
        assign page_bits[k] = entry[WIDTH-4];
      end

      always @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
          write_ptr <= 2'd0;
          read_ptr <= 2'd0;
        end else begin
          if (push) begin
            write_ptr <= (write_ptr == LAST) ? 2'd0 : write_ptr + 2'd1;
          end
          if (pop) begin
            read_ptr <= (read_ptr == LAST) ? 2'd0 : read_ptr + 2'd1;
          end
        end
      end

      assign head_valid[e] = occupied[read_ptr];
      assign head[WIDTH*e +: WIDTH] = entries[WIDTH*read_ptr +: WIDTH];
      assign full[e] = &occupied;
      assign skid_busy[e] = |occupied;
      assign queued_page[2*e] = |(occupied & ~page_bits);
      assign queued_page[2*e+1] = |(occupied & page_bits);
    end
  endgenerate

  // bank arbitration, highest element first
  // elements further down the chain carry older broadcast words
  integer a;
  integer b;

  always @(*) begin
    for (a = 0; a < PE_COUNT; a = a + 1) begin
      grant[a] = head_valid[a] & accept[head[WIDTH*a+WIDTH-2 -: 2]];
      for (b = a + 1; b < PE_COUNT; b = b + 1) begin
        if (head_valid[b] & (head[WIDTH*b+WIDTH-2 -: 2] == head[WIDTH*a+WIDTH-2 -: 2])) begin
          grant[a] = 1'b0;
        end
      end
    end
  end

  // Gram read request, taken by its bank ahead of any sum
  wire [1:0] read_bank = read_addr[5:4] + read_addr[7:6] + read_addr[1:0];

  // read-modify-write pipelines
  wire [7:0] bank_busy_page;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : bank
      reg [PE_COUNT-1:0] take;
      reg [WIDTH-1:0] chosen;
      integer c;

      always @(*) begin
        chosen = {WIDTH{1'b0}};
        for (c = 0; c < PE_COUNT; c = c + 1) begin
          take[c] = grant[c] & (head[WIDTH*c+WIDTH-2 -: 2] == n);
          if (take[c]) begin
            chosen = chosen | head[WIDTH*c +: WIDTH];
          end
        end
      end

      wire hit = read_valid & (read_bank == n);
      reg queue_valid;
      reg fetch_valid;
      reg add_valid;
      reg recent_valid;
      reg older_valid;
      wire queue_first;
      wire [7:0] queue_word;
      wire [51:0] queue_sum;
      wire queue_go = queue_valid & (queue_first | !hit);
      wire queue_load = |take;

      assign accept[n] = !queue_valid | queue_go;

      always @(posedge unit_clock or negedge rst_n) begin
        if (!rst_n) begin
          queue_valid <= 1'b0;
          fetch_valid <= 1'b0;
          add_valid <= 1'b0;
          recent_valid <= 1'b0;
          older_valid <= 1'b0;
        end else begin
          if (accept[n]) begin
            queue_valid <= queue_load;
          end
          fetch_valid <= queue_go;
          add_valid <= fetch_valid;
          recent_valid <= add_valid;
          older_valid <= recent_valid;
        end
      end

      // request register
      gated_register #(
        .WIDTH(61)
      ) u_queue (
        .clk(clk),
        .enable(queue_load),
        .scan_en(scan_en),
        .d({chosen[WIDTH-1], chosen[WIDTH-4:0]}),
        .q({queue_first, queue_word, queue_sum})
      );

      // a first sum needs no read, so it can go on while a Gram read holds the port
      assign bank_read[n] = hit | (queue_valid & !queue_first);
      assign bank_read_addr[8*n +: 8] = hit ? read_addr[9:2] : queue_word;

      // fetch stage, while the macro reads the old value
      wire [60:0] fetch;

      gated_register #(
        .WIDTH(61)
      ) u_fetch (
        .clk(clk),
        .enable(queue_go),
        .scan_en(scan_en),
        .d({queue_first, queue_word, queue_sum}),
        .q(fetch)
      );

      // add stage, with the old value registered beside the bank
      wire add_first;
      wire [7:0] add_word;
      wire [25:0] add_real;
      wire [25:0] add_imag;

      gated_register #(
        .WIDTH(61)
      ) u_add (
        .clk(clk),
        .enable(fetch_valid),
        .scan_en(scan_en),
        .d(fetch),
        .q({add_first, add_word, add_real, add_imag})
      );

      // values written one and two cycles ago, for an entry the macro has not yet returned
      wire [7:0] recent_word;
      wire [30:0] recent_real;
      wire [30:0] recent_imag;
      wire [7:0] older_word;
      wire [30:0] older_real;
      wire [30:0] older_imag;
      wire recent_hit = recent_valid & (recent_word == add_word);
      wire older_hit = older_valid & (older_word == add_word);
      reg [30:0] old_real;
      reg [30:0] old_imag;

      always @(*) begin
        if (add_first) begin
          old_real = 31'd0;
          old_imag = 31'd0;
        end else if (recent_hit) begin
          old_real = recent_real;
          old_imag = recent_imag;
        end else if (older_hit) begin
          old_real = older_real;
          old_imag = older_imag;
        end else begin
          old_real = bank_read_real[32*n +: 31];
          old_imag = bank_read_imag[32*n +: 31];
        end
      end

      wire [30:0] new_real = old_real + {{5{add_real[25]}}, add_real};
      wire [30:0] new_imag = old_imag + {{5{add_imag[25]}}, add_imag};

      assign bank_write[n] = add_valid;
      assign stage_busy[n] = queue_valid | fetch_valid | add_valid | recent_valid | older_valid;
      assign bank_write_addr[8*n +: 8] = add_word;
      assign bank_write_real[32*n +: 32] = {new_real[30], new_real};
      assign bank_write_imag[32*n +: 32] = {new_imag[30], new_imag};

      gated_register #(
        .WIDTH(70)
      ) u_recent (
        .clk(clk),
        .enable(add_valid),
        .scan_en(scan_en),
        .d({add_word, new_real, new_imag}),
        .q({recent_word, recent_real, recent_imag})
      );

      gated_register #(
        .WIDTH(70)
      ) u_older (
        .clk(clk),
        .enable(recent_valid),
        .scan_en(scan_en),
        .d({recent_word, recent_real, recent_imag}),
        .q({older_word, older_real, older_imag})
      );

      assign bank_busy_page[2*n] = (queue_valid & !queue_word[7]) | (fetch_valid & !fetch[59]) | (add_valid & !add_word[7]);
      assign bank_busy_page[2*n+1] = (queue_valid & queue_word[7]) | (fetch_valid & fetch[59]) | (add_valid & add_word[7]);
    end
  endgenerate

  // chain hold and page drain
  // An element pushes at most every second moving cycle, so a hold raised one cycle after a
  // buffer fills still stops the chain before that buffer overflows.
  integer d;
  reg [1:0] busy_next;

  always @(*) begin
    busy_next = 2'b00;
    for (d = 0; d < PE_COUNT; d = d + 1) begin
      busy_next = busy_next | queued_page[2*d +: 2];
    end
    for (d = 0; d < 4; d = d + 1) begin
      busy_next = busy_next | bank_busy_page[2*d +: 2];
    end
  end

  always @(posedge unit_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      page_busy <= 2'b00;
    end else begin
      hold <= |full;
      page_busy <= busy_next;
    end
  end

endmodule
