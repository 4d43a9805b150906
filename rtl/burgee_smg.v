module burgee_smg #(
  parameter PE_COUNT = 5
) (
  input clk,
  input rst_n,
  input job_valid,
  output job_ready,
  input [31:0] job_data,
  input job_last,
  output job_err,
  input est_valid,
  output est_ready,
  input [23:0] est_data,
  input [3:0] est_tag,
  input est_last,
  output resp_valid,
  input resp_ready,
  output [23:0] resp_data,
  output resp_last,
  output [3:0] resp_tag,
  input gram_req,
  input [9:0] gram_addr,
  output gram_ack,
  output [63:0] gram_data,
  output gram_valid,
  output gram_page,
  output [3:0] gram_tag,
  input gram_release,
  input ring_clk,
  input ring_rst_n,
  input ring_en,
  input ring_upd,
  input [7:0] ring_din,
  output [7:0] ring_dout,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = 8'd0;

  wire core_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // configuration
  wire [2:0] cfg_shift;

  cfg_ring u_cfg_ring (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_en(ring_en),
    .ring_upd(ring_upd),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .job_err(job_err),
    .cfg_shift(cfg_shift)
  );

  // job intake and convolver
  wire slot_pending;
  wire [4:0] slot_columns;
  wire [15:0] slot_scramble;
  wire [3:0] slot_tag;
  wire [16*11-1:0] col_desc;
  wire [32*24-1:0] taps;
  wire slot_start;
  wire slot_page;
  wire conv_busy;
  wire conv_done;
  wire [8:0] conv_progress;
  wire mem_we;
  wire mem_ant;
  wire [8:0] mem_addr;
  wire [23:0] mem_wdata;

  job_intake u_job_intake (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .scan_en(scan_en),
    .slot_pending(slot_pending),
    .slot_columns(slot_columns),
    .slot_scramble(slot_scramble),
    .slot_tag(slot_tag),
    .col_desc(col_desc),
    .taps(taps),
    .slot_start(slot_start),
    .conv_done(conv_done)
  );

  convolver u_convolver (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_start(slot_start),
    .cfg_shift(cfg_shift),
    .slot_columns(slot_columns),
    .slot_scramble(slot_scramble),
    .slot_tag(slot_tag),
    .col_desc(col_desc),
    .taps(taps),
    .conv_busy(conv_busy),
    .conv_done(conv_done),
    .resp_valid(resp_valid),
    .resp_ready(resp_ready),
    .resp_data(resp_data),
    .resp_last(resp_last),
    .resp_tag(resp_tag),
    .mem_we(mem_we),
    .mem_ant(mem_ant),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .conv_progress(conv_progress)
  );

  // response memories, one per antenna
  wire [1:0] resp_rw_select;
  wire [1:0] resp_rw_write;
  wire [8:0] resp_rw_addr;
  wire [23:0] resp_rw_wdata;
  wire [1:0] resp_rw_load;
  wire [47:0] resp_rw_rdata;
  wire [1:0] resp_r_select;
  wire [8:0] resp_r_addr;
  wire [1:0] resp_r_load;
  wire [47:0] resp_r_rdata;

  genvar a;
  generate
    for (a = 0; a < 2; a = a + 1) begin : resp
      sram_resp u_resp (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .rw_select(resp_rw_select[a]),
        .rw_write(resp_rw_write[a]),
        .rw_addr(resp_rw_addr),
        .rw_wdata(resp_rw_wdata),
        .rw_load(resp_rw_load[a]),
        .rw_rdata(resp_rw_rdata[24*a +: 24]),
        .r_select(resp_r_select[a]),
        .r_addr(resp_r_addr),
        .r_load(resp_r_load[a]),
        .r_rdata(resp_r_rdata[24*a +: 24])
      );
    end
  endgenerate

  // sequencer
  wire hold;
  wire [1:0] page_free;
  wire [1:0] page_busy;
  wire slot_done;
  wire done_page;
  wire [PE_COUNT:0] chain_valid;
  wire [PE_COUNT:0] chain_ant;
  wire [24*(PE_COUNT+1)-1:0] chain_data;
  wire [4*(PE_COUNT+1)-1:0] chain_column;
  wire [PE_COUNT:0] chain_first;
  wire [PE_COUNT:0] chain_lag;
  wire [PE_COUNT:0] chain_page;
  wire [4*(PE_COUNT+1)-1:0] chain_base;
  wire [3*(PE_COUNT+1)-1:0] chain_rows;
  wire [PE_COUNT:0] ahead_valid;
  wire [PE_COUNT:0] ahead_ant;
  wire [3*(PE_COUNT+1)-1:0] ahead_index;
  wire [24*(PE_COUNT+1)-1:0] ahead_data;

  gram_seq #(
    .PE_COUNT(PE_COUNT)
  ) u_gram_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .slot_pending(slot_pending),
    .slot_columns(slot_columns),
    .page_free(page_free),
    .page_busy(page_busy),
    .slot_start(slot_start),
    .slot_page(slot_page),
    .slot_done(slot_done),
    .done_page(done_page),
    .conv_busy(conv_busy),
    .conv_progress(conv_progress),
    .mem_we(mem_we),
    .mem_ant(mem_ant),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .resp_rw_select(resp_rw_select),
    .resp_rw_write(resp_rw_write),
    .resp_rw_addr(resp_rw_addr),
    .resp_rw_wdata(resp_rw_wdata),
    .resp_rw_load(resp_rw_load),
    .resp_rw_rdata(resp_rw_rdata),
    .resp_r_select(resp_r_select),
    .resp_r_addr(resp_r_addr),
    .resp_r_load(resp_r_load),
    .resp_r_rdata(resp_r_rdata),
    .bcast_valid(chain_valid[0]),
    .bcast_ant(chain_ant[0]),
    .bcast_data(chain_data[23:0]),
    .bcast_column(chain_column[3:0]),
    .bcast_first(chain_first[0]),
    .bcast_lag(chain_lag[0]),
    .bcast_page(chain_page[0]),
    .bcast_base(chain_base[3:0]),
    .bcast_rows(chain_rows[2:0]),
    .ahead_valid(ahead_valid[0]),
    .ahead_ant(ahead_ant[0]),
    .ahead_index(ahead_index[2:0]),
    .ahead_data(ahead_data[23:0])
  );

  // element chain
  wire [PE_COUNT-1:0] sum_valid;
  wire [10*PE_COUNT-1:0] sum_addr;
  wire [PE_COUNT-1:0] sum_first;
  wire [26*PE_COUNT-1:0] sum_real;
  wire [26*PE_COUNT-1:0] sum_imag;

  genvar e;
  generate
    for (e = 0; e < PE_COUNT; e = e + 1) begin : chain
      gram_pe #(
        .INDEX(e)
      ) u_pe (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .hold(hold),
        .in_valid(chain_valid[e]),
        .in_ant(chain_ant[e]),
        .in_data(chain_data[24*e +: 24]),
        .in_column(chain_column[4*e +: 4]),
        .in_first(chain_first[e]),
        .in_lag(chain_lag[e]),
        .in_page(chain_page[e]),
        .in_base(chain_base[4*e +: 4]),
        .in_rows(chain_rows[3*e +: 3]),
        .ahead_in_valid(ahead_valid[e]),
        .ahead_in_ant(ahead_ant[e]),
        .ahead_in_index(ahead_index[3*e +: 3]),
        .ahead_in_data(ahead_data[24*e +: 24]),
        .out_valid(chain_valid[e+1]),
        .out_ant(chain_ant[e+1]),
        .out_data(chain_data[24*(e+1) +: 24]),
        .out_column(chain_column[4*(e+1) +: 4]),
        .out_first(chain_first[e+1]),
        .out_lag(chain_lag[e+1]),
        .out_page(chain_page[e+1]),
        .out_base(chain_base[4*(e+1) +: 4]),
        .out_rows(chain_rows[3*(e+1) +: 3]),
        .ahead_out_valid(ahead_valid[e+1]),
        .ahead_out_ant(ahead_ant[e+1]),
        .ahead_out_index(ahead_index[3*(e+1) +: 3]),
        .ahead_out_data(ahead_data[24*(e+1) +: 24]),
        .sum_valid(sum_valid[e]),
        .sum_addr(sum_addr[10*e +: 10]),
        .sum_first(sum_first[e]),
        .sum_real(sum_real[26*e +: 26]),
        .sum_imag(sum_imag[26*e +: 26])
      );
    end
  endgenerate

  // accumulation and Gram banks
  wire read_valid;
  wire [9:0] read_addr;
  wire [3:0] bank_read;
  wire [4*8-1:0] bank_read_addr;
  wire [4*32-1:0] bank_read_real;
  wire [4*32-1:0] bank_read_imag;
  wire [3:0] bank_write;
  wire [4*8-1:0] bank_write_addr;
  wire [4*32-1:0] bank_write_real;
  wire [4*32-1:0] bank_write_imag;

  acc_xbar #(
    .PE_COUNT(PE_COUNT)
  ) u_acc_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_addr(sum_addr),
    .sum_first(sum_first),
    .sum_real(sum_real),
    .sum_imag(sum_imag),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .hold(hold),
    .page_busy(page_busy),
    .bank_read(bank_read),
    .bank_read_addr(bank_read_addr),
    .bank_read_real(bank_read_real),
    .bank_read_imag(bank_read_imag),
    .bank_write(bank_write),
    .bank_write_addr(bank_write_addr),
    .bank_write_real(bank_write_real),
    .bank_write_imag(bank_write_imag)
  );

  // each bank is a real and an imaginary macro on one address
  wire [8*32-1:0] gram_write_data;
  wire [8*32-1:0] gram_read_data;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : gram_sram
      sram_gram u_gram (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .write(bank_write[m/2]),
        .write_addr(bank_write_addr[8*(m/2) +: 8]),
        .write_data(gram_write_data[32*m +: 32]),
        .read(bank_read[m/2]),
        .read_addr(bank_read_addr[8*(m/2) +: 8]),
        .read_data(gram_read_data[32*m +: 32])
      );

      if (m % 2 == 0) begin : real_part
        assign gram_write_data[32*m +: 32] = bank_write_real[32*(m/2) +: 32];
        assign bank_read_real[32*(m/2) +: 32] = gram_read_data[32*m +: 32];
      end else begin : imag_part
        assign gram_write_data[32*m +: 32] = bank_write_imag[32*(m/2) +: 32];
        assign bank_read_imag[32*(m/2) +: 32] = gram_read_data[32*m +: 32];
      end
    end
  endgenerate

  // Gram read port and page control
  gram_port u_gram_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gram_req(gram_req),
    .gram_addr(gram_addr),
    .gram_ack(gram_ack),
    .gram_data(gram_data),
    .gram_valid(gram_valid),
    .gram_page(gram_page),
    .gram_tag(gram_tag),
    .gram_release(gram_release),
    .slot_start(slot_start),
    .slot_page(slot_page),
    .slot_tag(slot_tag),
    .slot_done(slot_done),
    .done_page(done_page),
    .page_free(page_free),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .bank_read_real(bank_read_real),
    .bank_read_imag(bank_read_imag)
  );

endmodule
