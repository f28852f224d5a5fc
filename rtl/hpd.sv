// Estevan-HPD top level
module hpd
  import hpd_pkg::*;
(
  input  logic         clk_sys,
  input  logic         clk_adc,
  input  logic         clk_reg,
  input  logic         clk_scan,
  input  logic         rst_sys_n,
  input  logic         rst_adc_n,
  input  logic         rst_reg_n,

  input  logic [143:0] link_in_data,
  output logic [143:0] link_out_data,

  input  logic [11:0]  adc_data,
  input  logic         adc_ovr,

  output logic         est_valid,
  output logic [47:0]  est_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_shot,
  input  logic         test_shot_sel,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks
  logic clk_sys_root;
  logic clk_adc_root;
  logic clk_reg_root;

  hpd_occ #(
    .SHOT_SELECT(1'b1)
  ) u_occ_sys (
    .clk          (clk_sys),
    .clk_scan     (clk_scan),
    .rst_pin_n    (rst_sys_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_shot    (test_shot),
    .test_shot_sel(test_shot_sel),
    .clk_out      (clk_sys_root)
  );

  hpd_occ #(
    .SHOT_SELECT(1'b0)
  ) u_occ_adc (
    .clk          (clk_adc),
    .clk_scan     (clk_scan),
    .rst_pin_n    (rst_adc_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_shot    (test_shot),
    .test_shot_sel(test_shot_sel),
    .clk_out      (clk_adc_root)
  );

  hpd_clock_mux u_mux_reg (
    .clk_a   (clk_reg),
    .clk_b   (clk_scan),
    .select_b(test_mode),
    .clk_out (clk_reg_root)
  );

  // resets
  logic rst_sys_sync_n;
  logic rst_adc_sync_n;
  logic rst_reg_sync_n;

  hpd_reset_sync u_rst_sys (
    .clk      (clk_sys_root),
    .rst_pin_n(rst_sys_n),
    .test_mode(test_mode),
    .rst_n    (rst_sys_sync_n)
  );

  hpd_reset_sync u_rst_adc (
    .clk      (clk_adc_root),
    .rst_pin_n(rst_adc_n),
    .test_mode(test_mode),
    .rst_n    (rst_adc_sync_n)
  );

  hpd_reset_sync u_rst_reg (
    .clk      (clk_reg_root),
    .rst_pin_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_n    (rst_reg_sync_n)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // link pass-through
  hpd_passthrough u_passthrough (
    .clk          (clk_sys_root),
    .rst_n        (rst_sys_sync_n),
    .link_in_data (link_in_data),
    .link_out_data(link_out_data)
  );

  // register port and bridges
  logic        xfer_we;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        sys_req;
  logic        sys_ack;
  logic [31:0] sys_rdata;
  logic        adc_req;
  logic        adc_ack;
  logic [31:0] adc_rdata;

  hpd_regport u_regport (
    .clk       (clk_reg_root),
    .rst_n     (rst_reg_sync_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xfer_we   (xfer_we),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .sys_req   (sys_req),
    .sys_ack   (sys_ack),
    .sys_rdata (sys_rdata),
    .adc_req   (adc_req),
    .adc_ack   (adc_ack),
    .adc_rdata (adc_rdata)
  );

  logic        sys_bus_req;
  logic        sys_bus_we;
  logic [7:0]  sys_bus_addr;
  logic [31:0] sys_bus_wdata;
  logic        sys_bus_ack;
  logic [31:0] sys_bus_rdata;

  hpd_bridge_target u_bridge_sys (
    .clk       (clk_sys_root),
    .rst_n     (rst_sys_sync_n),
    .req       (sys_req),
    .xfer_we   (xfer_we),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .ack       (sys_ack),
    .rdata     (sys_rdata),
    .bus_req   (sys_bus_req),
    .bus_we    (sys_bus_we),
    .bus_addr  (sys_bus_addr),
    .bus_wdata (sys_bus_wdata),
    .bus_ack   (sys_bus_ack),
    .bus_rdata (sys_bus_rdata)
  );

  logic        adc_bus_req;
  logic        adc_bus_we;
  logic [7:0]  adc_bus_addr;
  logic [31:0] adc_bus_wdata;
  logic        adc_bus_ack;
  logic [31:0] adc_bus_rdata;

  hpd_bridge_target u_bridge_adc (
    .clk       (clk_adc_root),
    .rst_n     (rst_adc_sync_n),
    .req       (adc_req),
    .xfer_we   (xfer_we),
    .xfer_addr (xfer_addr),
    .xfer_wdata(xfer_wdata),
    .ack       (adc_ack),
    .rdata     (adc_rdata),
    .bus_req   (adc_bus_req),
    .bus_we    (adc_bus_we),
    .bus_addr  (adc_bus_addr),
    .bus_wdata (adc_bus_wdata),
    .bus_ack   (adc_bus_ack),
    .bus_rdata (adc_bus_rdata)
  );

  // ADC capture
  logic                                nco_start;
  logic                                epoch_boundary;
  logic [HARMONICS-1:0][ADC_BITS-1:0]  sample_i;
  logic [HARMONICS-1:0][ADC_BITS-1:0]  sample_q;
  logic [HARMONICS-1:0]                sample_first;
  logic [HARMONICS-1:0]                sample_last;
  logic                                epoch_done;
  logic                                epoch_restart;
  logic                                epoch_ovr;
  logic                                ovr_event;

  hpd_adc_capture u_adc_capture (
    .clk           (clk_adc_root),
    .rst_n         (rst_adc_sync_n),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .nco_start     (nco_start),
    .epoch_boundary(epoch_boundary),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .epoch_done    (epoch_done),
    .epoch_restart (epoch_restart),
    .epoch_ovr     (epoch_ovr),
    .ovr_event     (ovr_event)
  );

  // clk_adc register bank
  logic [HARMONICS-1:0][31:0] nco_inc;
  logic [HARMONICS-1:0][31:0] nco_ofs;
  logic                       lost_event;

  hpd_adc_regs u_adc_regs (
    .clk           (clk_adc_root),
    .rst_n         (rst_adc_sync_n),
    .scan_en       (scan_en),
    .bus_req       (adc_bus_req),
    .bus_we        (adc_bus_we),
    .bus_addr      (adc_bus_addr),
    .bus_wdata     (adc_bus_wdata),
    .bus_ack       (adc_bus_ack),
    .bus_rdata     (adc_bus_rdata),
    .epoch_boundary(epoch_boundary),
    .nco_start     (nco_start),
    .nco_inc       (nco_inc),
    .nco_ofs       (nco_ofs),
    .ovr_event     (ovr_event),
    .lost_event    (lost_event),
    .epoch_done    (epoch_done)
  );

  // lanes
  logic [HARMONICS-1:0][DUMP_BITS-1:0] dump_i;
  logic [HARMONICS-1:0][DUMP_BITS-1:0] dump_q;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    logic signed [NCO_BITS-1:0] cosine;
    logic signed [NCO_BITS-1:0] sine;

    hpd_nco u_nco (
      .clk      (clk_adc_root),
      .rst_n    (rst_adc_sync_n),
      .start    (nco_start),
      .start_inc(nco_inc[k]),
      .start_ofs(nco_ofs[k]),
      .cosine   (cosine),
      .sine     (sine)
    );

    hpd_mixer u_mixer (
      .clk     (clk_adc_root),
      .rst_n   (rst_adc_sync_n),
      .sample_i(sample_i[k]),
      .sample_q(sample_q[k]),
      .first   (sample_first[k]),
      .last    (sample_last[k]),
      .cosine  (cosine),
      .sine    (sine),
      .dump_i  (dump_i[k]),
      .dump_q  (dump_q[k])
    );
  end

  // dump FIFO
  logic        dump_wr_enable;
  logic [7:0]  dump_wr_addr;
  logic [31:0] dump_wr_data_i;
  logic [31:0] dump_wr_data_q;
  logic [5:0]  dump_write_gray;
  logic [5:0]  dump_read_gray;
  logic        dump_restart_req;
  logic        dump_restart_ack;
  logic        dump_rd_enable;
  logic [7:0]  dump_rd_addr;
  logic [31:0] dump_rd_data_i;
  logic [31:0] dump_rd_data_q;

  // Each side of the FIFO takes the partner's raw reset pin into its own
  // synchronizer, which is how it learns that the FIFO must restart.
  hpd_dump_writer u_dump_writer (
    .clk          (clk_adc_root),
    .rst_n        (rst_adc_sync_n),
    .epoch_done   (epoch_done),
    .epoch_restart(epoch_restart),
    .epoch_ovr    (epoch_ovr),
    .dump_i       (dump_i),
    .dump_q       (dump_q),
    .wr_enable    (dump_wr_enable),
    .wr_addr      (dump_wr_addr),
    .wr_data_i    (dump_wr_data_i),
    .wr_data_q    (dump_wr_data_q),
    .sys_reset_n  (rst_sys_n),
    .write_gray   (dump_write_gray),
    .read_gray    (dump_read_gray),
    .restart_req  (dump_restart_req),
    .restart_ack  (dump_restart_ack),
    .lost_event   (lost_event)
  );

  hpd_sram_dump u_dump_i (
    .wr_clk (clk_adc_root),
    .wr_en  (dump_wr_enable),
    .wr_addr(dump_wr_addr),
    .wr_data(dump_wr_data_i),
    .rd_clk (clk_sys_root),
    .rd_en  (dump_rd_enable),
    .rd_addr(dump_rd_addr),
    .rd_data(dump_rd_data_i)
  );

  hpd_sram_dump u_dump_q (
    .wr_clk (clk_adc_root),
    .wr_en  (dump_wr_enable),
    .wr_addr(dump_wr_addr),
    .wr_data(dump_wr_data_q),
    .rd_clk (clk_sys_root),
    .rd_en  (dump_rd_enable),
    .rd_addr(dump_rd_addr),
    .rd_data(dump_rd_data_q)
  );

  // stream A, dump reader to section 1
  logic                   a_valid;
  logic                   a_ready;
  logic [LANE_BITS-1:0]   a_lane;
  logic                   a_first;
  logic                   a_last;
  logic [SAMPLE_BITS-1:0] a_i;
  logic [SAMPLE_BITS-1:0] a_q;
  logic                   a_restart;
  logic                   a_filling;
  logic                   a_lost;
  logic                   a_ovr;
  logic                   a_single;
  logic                   a_double;

  hpd_dump_reader u_dump_reader (
    .clk        (clk_sys_root),
    .rst_n      (rst_sys_sync_n),
    .adc_reset_n(rst_adc_n),
    .write_gray (dump_write_gray),
    .read_gray  (dump_read_gray),
    .restart_req(dump_restart_req),
    .restart_ack(dump_restart_ack),
    .rd_enable  (dump_rd_enable),
    .rd_addr    (dump_rd_addr),
    .rd_data_i  (dump_rd_data_i),
    .rd_data_q  (dump_rd_data_q),
    .out_valid  (a_valid),
    .out_ready  (a_ready),
    .out_lane   (a_lane),
    .out_first  (a_first),
    .out_last   (a_last),
    .out_i      (a_i),
    .out_q      (a_q),
    .out_restart(a_restart),
    .out_filling(a_filling),
    .out_lost   (a_lost),
    .out_ovr    (a_ovr),
    .out_single (a_single),
    .out_double (a_double)
  );

  // clk_sys register bank
  logic [4:0]                      ma1_length_m1;
  logic                            ma1_length_write;
  logic [4:0]                      ma2_length_m1;
  logic                            ma2_length_write;
  logic                            ma1_single_event;
  logic                            ma1_double_event;
  logic                            ma2_single_event;
  logic                            ma2_double_event;
  logic                            inj_arm;
  logic                            inj_section;
  logic [2:0]                      inj_lane;
  logic [5:0]                      inj_bit_a;
  logic [5:0]                      inj_bit_b;
  logic                            inj_two;
  logic                            ma1_inj_done;
  logic                            ma2_inj_done;
  logic [HARMONICS-1:0][5:0]       harm_m;
  logic [HARMONICS-1:0][24:0]      scale;
  logic [HARMONICS-1:0][15:0]      gain_t;
  logic [HARMONICS-1:0][15:0]      gain_r;
  logic                            hist_bus_req;
  logic                            hist_bus_we;
  logic [2:0]                      hist_bus_addr;
  logic [31:0]                     hist_bus_wdata;
  logic                            hist_bus_ack;
  logic [31:0]                     hist_bus_rdata;

  hpd_sys_regs u_sys_regs (
    .clk             (clk_sys_root),
    .rst_n           (rst_sys_sync_n),
    .scan_en         (scan_en),
    .bus_req         (sys_bus_req),
    .bus_we          (sys_bus_we),
    .bus_addr        (sys_bus_addr),
    .bus_wdata       (sys_bus_wdata),
    .bus_ack         (sys_bus_ack),
    .bus_rdata       (sys_bus_rdata),
    .ma1_length_m1   (ma1_length_m1),
    .ma1_length_write(ma1_length_write),
    .ma2_length_m1   (ma2_length_m1),
    .ma2_length_write(ma2_length_write),
    .ma1_single_event(ma1_single_event),
    .ma1_double_event(ma1_double_event),
    .ma2_single_event(ma2_single_event),
    .ma2_double_event(ma2_double_event),
    .inj_arm         (inj_arm),
    .inj_section     (inj_section),
    .inj_lane        (inj_lane),
    .inj_bit_a       (inj_bit_a),
    .inj_bit_b       (inj_bit_b),
    .inj_two         (inj_two),
    .ma1_inj_done    (ma1_inj_done),
    .ma2_inj_done    (ma2_inj_done),
    .harm_m          (harm_m),
    .scale           (scale),
    .gain_t          (gain_t),
    .gain_r          (gain_r),
    .est_valid       (est_valid),
    .hist_req        (hist_bus_req),
    .hist_we         (hist_bus_we),
    .hist_addr       (hist_bus_addr),
    .hist_wdata      (hist_bus_wdata),
    .hist_ack        (hist_bus_ack),
    .hist_rdata      (hist_bus_rdata)
  );

  // moving-average section 1
  logic                   b_valid;
  logic                   b_ready;
  logic [2:0]             b_lane;
  logic                   b_first;
  logic                   b_last;
  logic [SAMPLE_BITS-1:0] b_i;
  logic [SAMPLE_BITS-1:0] b_q;
  logic                   b_restart;
  logic                   b_filling;
  logic                   b_lost;
  logic                   b_ovr;
  logic                   b_single;
  logic                   b_double;
  logic                   ma1_mem_enable;
  logic                   ma1_mem_write;
  logic [7:0]             ma1_mem_addr;
  logic [47:0]            ma1_mem_wdata;
  logic [47:0]            ma1_mem_rdata;

  hpd_moving_average #(
    .SECTION(1)
  ) u_ma_sec1 (
    .clk         (clk_sys_root),
    .rst_n       (rst_sys_sync_n),
    .in_valid    (a_valid),
    .in_ready    (a_ready),
    .in_lane     (a_lane),
    .in_first    (a_first),
    .in_last     (a_last),
    .in_i        (a_i),
    .in_q        (a_q),
    .in_restart  (a_restart),
    .in_filling  (a_filling),
    .in_lost     (a_lost),
    .in_ovr      (a_ovr),
    .in_single   (a_single),
    .in_double   (a_double),
    .out_valid   (b_valid),
    .out_ready   (b_ready),
    .out_lane    (b_lane),
    .out_first   (b_first),
    .out_last    (b_last),
    .out_i       (b_i),
    .out_q       (b_q),
    .out_restart (b_restart),
    .out_filling (b_filling),
    .out_lost    (b_lost),
    .out_ovr     (b_ovr),
    .out_single  (b_single),
    .out_double  (b_double),
    .length_m1   (ma1_length_m1),
    .length_write(ma1_length_write),
    .inj_arm     (inj_arm),
    .inj_section (inj_section),
    .inj_lane    (inj_lane),
    .inj_bit_a   (inj_bit_a),
    .inj_bit_b   (inj_bit_b),
    .inj_two     (inj_two),
    .inj_done    (ma1_inj_done),
    .single_event(ma1_single_event),
    .double_event(ma1_double_event),
    .mem_enable  (ma1_mem_enable),
    .mem_write   (ma1_mem_write),
    .mem_addr    (ma1_mem_addr),
    .mem_wdata   (ma1_mem_wdata),
    .mem_rdata   (ma1_mem_rdata)
  );

  hpd_sram_ma u_ma1 (
    .clk   (clk_sys_root),
    .enable(ma1_mem_enable),
    .write (ma1_mem_write),
    .addr  (ma1_mem_addr),
    .wdata (ma1_mem_wdata),
    .rdata (ma1_mem_rdata)
  );

  // moving-average section 2
  logic                   c_valid;
  logic                   c_ready;
  logic [2:0]             c_lane;
  logic                   c_first;
  logic                   c_last;
  logic [SAMPLE_BITS-1:0] c_i;
  logic [SAMPLE_BITS-1:0] c_q;
  logic                   c_filling;
  logic                   c_lost;
  logic                   c_ovr;
  logic                   c_single;
  logic                   c_double;
  logic                   ma2_mem_enable;
  logic                   ma2_mem_write;
  logic [7:0]             ma2_mem_addr;
  logic [47:0]            ma2_mem_wdata;
  logic [47:0]            ma2_mem_rdata;

  hpd_moving_average #(
    .SECTION(2)
  ) u_ma_sec2 (
    .clk         (clk_sys_root),
    .rst_n       (rst_sys_sync_n),
    .in_valid    (b_valid),
    .in_ready    (b_ready),
    .in_lane     (b_lane),
    .in_first    (b_first),
    .in_last     (b_last),
    .in_i        (b_i),
    .in_q        (b_q),
    .in_restart  (b_restart),
    .in_filling  (b_filling),
    .in_lost     (b_lost),
    .in_ovr      (b_ovr),
    .in_single   (b_single),
    .in_double   (b_double),
    .out_valid   (c_valid),
    .out_ready   (c_ready),
    .out_lane    (c_lane),
    .out_first   (c_first),
    .out_last    (c_last),
    .out_i       (c_i),
    .out_q       (c_q),
    .out_restart (),
    .out_filling (c_filling),
    .out_lost    (c_lost),
    .out_ovr     (c_ovr),
    .out_single  (c_single),
    .out_double  (c_double),
    .length_m1   (ma2_length_m1),
    .length_write(ma2_length_write),
    .inj_arm     (inj_arm),
    .inj_section (inj_section),
    .inj_lane    (inj_lane),
    .inj_bit_a   (inj_bit_a),
    .inj_bit_b   (inj_bit_b),
    .inj_two     (inj_two),
    .inj_done    (ma2_inj_done),
    .single_event(ma2_single_event),
    .double_event(ma2_double_event),
    .mem_enable  (ma2_mem_enable),
    .mem_write   (ma2_mem_write),
    .mem_addr    (ma2_mem_addr),
    .mem_wdata   (ma2_mem_wdata),
    .mem_rdata   (ma2_mem_rdata)
  );

  hpd_sram_ma u_ma2 (
    .clk   (clk_sys_root),
    .enable(ma2_mem_enable),
    .write (ma2_mem_write),
    .addr  (ma2_mem_addr),
    .wdata (ma2_mem_wdata),
    .rdata (ma2_mem_rdata)
  );

  // CORDIC and combiner
  logic        rec_valid;
  logic [2:0]  rec_lane;
  logic [63:0] rec_data;
  logic        rec_epoch_start;
  logic        rec_epoch_done;

  hpd_combiner u_combiner (
    .clk            (clk_sys_root),
    .rst_n          (rst_sys_sync_n),
    .in_valid       (c_valid),
    .in_ready       (c_ready),
    .in_lane        (c_lane),
    .in_first       (c_first),
    .in_last        (c_last),
    .in_i           (c_i),
    .in_q           (c_q),
    .in_filling     (c_filling),
    .in_lost        (c_lost),
    .in_ovr         (c_ovr),
    .in_single      (c_single),
    .in_double      (c_double),
    .m              (harm_m),
    .scale          (scale),
    .gain_t         (gain_t),
    .gain_r         (gain_r),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .rec_valid      (rec_valid),
    .rec_lane       (rec_lane),
    .rec_data       (rec_data),
    .rec_epoch_start(rec_epoch_start),
    .rec_epoch_done (rec_epoch_done)
  );

  // history
  logic        hist0_enable;
  logic        hist0_write;
  logic [7:0]  hist0_addr;
  logic [63:0] hist0_wdata;
  logic [63:0] hist0_rdata;
  logic        hist1_enable;
  logic        hist1_write;
  logic [7:0]  hist1_addr;
  logic [63:0] hist1_wdata;
  logic [63:0] hist1_rdata;

  hpd_history u_history (
    .clk            (clk_sys_root),
    .rst_n          (rst_sys_sync_n),
    .rec_valid      (rec_valid),
    .rec_lane       (rec_lane),
    .rec_data       (rec_data),
    .rec_epoch_start(rec_epoch_start),
    .rec_epoch_done (rec_epoch_done),
    .mem0_enable    (hist0_enable),
    .mem0_write     (hist0_write),
    .mem0_addr      (hist0_addr),
    .mem0_wdata     (hist0_wdata),
    .mem0_rdata     (hist0_rdata),
    .mem1_enable    (hist1_enable),
    .mem1_write     (hist1_write),
    .mem1_addr      (hist1_addr),
    .mem1_wdata     (hist1_wdata),
    .mem1_rdata     (hist1_rdata),
    .bus_req        (hist_bus_req),
    .bus_we         (hist_bus_we),
    .bus_addr       (hist_bus_addr),
    .bus_wdata      (hist_bus_wdata),
    .bus_ack        (hist_bus_ack),
    .bus_rdata      (hist_bus_rdata)
  );

  hpd_sram_hist u_hist0 (
    .clk   (clk_sys_root),
    .enable(hist0_enable),
    .write (hist0_write),
    .addr  (hist0_addr),
    .wdata (hist0_wdata),
    .rdata (hist0_rdata)
  );

  hpd_sram_hist u_hist1 (
    .clk   (clk_sys_root),
    .enable(hist1_enable),
    .write (hist1_write),
    .addr  (hist1_addr),
    .wdata (hist1_wdata),
    .rdata (hist1_rdata)
  );

endmodule
