// Huacho-RIE raster rotation and imposition engine
module rie_top #(
  parameter int MERGE_SOURCES = 3
) (
  // Clocks, resets and scan
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Band input stream
  input  logic [63:0] s_band_tdata,
  input  logic [7:0]  s_band_tkeep,
  input  logic        s_band_tuser,
  input  logic        s_band_tlast,
  input  logic        s_band_tvalid,
  output logic        s_band_tready,

  // Sheet output stream
  output logic [63:0] m_sheet_tdata,
  output logic [7:0]  m_sheet_tkeep,
  output logic        m_sheet_tlast,
  output logic        m_sheet_tvalid,
  input  logic        m_sheet_tready,

  // AXI4 master, write address
  output logic [3:0]  m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0]  m_axi_awlen,
  output logic [2:0]  m_axi_awsize,
  output logic [1:0]  m_axi_awburst,
  output logic        m_axi_awvalid,
  input  logic        m_axi_awready,

  // AXI4 master, write data
  output logic [63:0] m_axi_wdata,
  output logic [7:0]  m_axi_wstrb,
  output logic        m_axi_wlast,
  output logic        m_axi_wvalid,
  input  logic        m_axi_wready,

  // AXI4 master, write response
  input  logic [3:0]  m_axi_bid,
  input  logic [1:0]  m_axi_bresp,
  input  logic        m_axi_bvalid,
  output logic        m_axi_bready,

  // AXI4 master, read address
  output logic [3:0]  m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arsize,
  output logic [1:0]  m_axi_arburst,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,

  // AXI4 master, read data
  input  logic [3:0]  m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Reset synchronizers
  logic core_rst_n;
  logic fabric_rst_n;

  rie_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rie_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_n_in  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Band input to decoder and configuration
  logic        port_enable;
  logic        data_valid;
  logic        data_ready;
  logic [63:0] data_bytes;
  logic [7:0]  data_keep;
  logic        data_last;
  logic        cfg_head;
  logic        cfg_valid;
  logic        cfg_ready;
  logic [63:0] cfg_data;
  logic        cfg_last;

  // Job parameters and control
  logic        job_abort;
  logic        rot_start;
  logic        rot_active;
  logic [10:0] tile_width_m1;
  logic [11:0] band_height_m1;
  logic        coding;
  logic [31:0] seg_base;
  logic [31:0] seg_stride;
  logic [31:0] dir_addr;
  logic        rot_input_error;
  logic        rot_framing_error;
  logic        rot_drained;
  logic [23:0] seg_words_total;
  logic [2:0]  read_latency_max;
  logic        mcfg_valid;
  logic [4:0]  mcfg_index;
  logic [63:0] mcfg_data;
  logic        merge_start;
  logic        merge_done;
  logic [23:0] merge_lines;
  logic        merge_read_error;
  logic        st_valid;
  logic        st_ready;
  logic [31:0] st_addr;
  logic [63:0] st_data;
  logic        writes_idle;
  logic        axi_error;

  // Pixel words
  logic        issue_ok;
  logic        pw_valid;
  logic [1:0]  pw_kind;
  logic [7:0]  pw_group;
  logic [15:0] pw_pixels;
  logic [7:0]  pw_mask;
  logic        pw_first;
  logic        pw_last;

  // Lane codes
  logic         lc_valid;
  logic [1:0]   lc_kind;
  logic [7:0]   lc_group;
  logic         lc_first;
  logic         lc_last;
  logic [127:0] lc_codes;
  logic [7:0]   lc_code_valid;

  // Compacted words
  logic        cs_valid;
  logic [7:0]  cs_group;
  logic [1:0]  cs_count;
  logic [63:0] cs_word0;
  logic [63:0] cs_word1;
  logic [13:0] cs_wc0;
  logic        cs_end;
  logic [13:0] cs_length;
  logic        cs_last;

  // Staging to drain
  logic        chunk_valid;
  logic        chunk_ready;
  logic [7:0]  chunk_group;
  logic        chunk_bank;
  logic [11:0] chunk_index;
  logic [2:0]  chunk_beats;
  logic        rd_req;
  logic [7:0]  rd_group;
  logic        rd_bank;
  logic [1:0]  rd_word;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        dir_valid;
  logic [13:0] dir_length;
  logic        dir_last;
  logic        dir_ready;
  logic [1:0]  bank_hold;

  // Core side of the AXI4 FIFOs
  logic        fabric_lost;
  logic        aw_valid;
  logic        aw_ready;
  logic [31:0] aw_addr;
  logic [7:0]  aw_len;
  logic        w_valid;
  logic        w_ready;
  logic [63:0] w_data;
  logic [7:0]  w_strb;
  logic        w_last;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        ar_valid;
  logic        ar_ready;
  logic [31:0] ar_addr;
  logic [7:0]  ar_len;
  logic [3:0]  ar_id;
  logic        r_valid;
  logic [63:0] r_data;
  logic [1:0]  r_resp;
  logic        r_last;
  logic [3:0]  r_id;

  // Merge intermediate writes
  logic         mw_valid;
  logic         mw_ready;
  logic [31:0]  mw_addr;
  logic [2:0]   mw_beats;
  logic [255:0] mw_data;

  // Merged runs and coded bytes
  logic        run_valid;
  logic        run_ready;
  logic [1:0]  run_level;
  logic [15:0] run_length;
  logic        run_line_end;
  logic        pk_valid;
  logic        pk_ready;
  logic [7:0]  pk_byte;
  logic        pk_line_end;

  rie_band_in u_band_in (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_band_tdata  (s_band_tdata),
    .s_band_tkeep  (s_band_tkeep),
    .s_band_tuser  (s_band_tuser),
    .s_band_tlast  (s_band_tlast),
    .s_band_tvalid (s_band_tvalid),
    .s_band_tready (s_band_tready),
    .port_enable   (port_enable),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .data_bytes    (data_bytes),
    .data_keep     (data_keep),
    .data_last     (data_last),
    .cfg_head      (cfg_head),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last)
  );

  rie_config #(
    .MERGE_SOURCES (MERGE_SOURCES)
  ) u_config (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .fifo_enable       (port_enable),
    .fabric_lost       (fabric_lost),
    .job_abort         (job_abort),
    .rot_start         (rot_start),
    .rot_active        (rot_active),
    .tile_width_m1     (tile_width_m1),
    .band_height_m1    (band_height_m1),
    .coding            (coding),
    .seg_base          (seg_base),
    .seg_stride        (seg_stride),
    .dir_addr          (dir_addr),
    .rot_input_error   (rot_input_error),
    .rot_framing_error (rot_framing_error),
    .rot_drained       (rot_drained),
    .seg_words_total   (seg_words_total),
    .read_latency_max  (read_latency_max),
    .mcfg_valid        (mcfg_valid),
    .mcfg_index        (mcfg_index),
    .mcfg_data         (mcfg_data),
    .merge_start       (merge_start),
    .merge_done        (merge_done),
    .merge_lines       (merge_lines),
    .merge_read_error  (merge_read_error),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_addr           (st_addr),
    .st_data           (st_data),
    .writes_idle       (writes_idle),
    .axi_error         (axi_error)
  );

  rie_band_decoder u_decoder (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .data_valid        (data_valid),
    .data_ready        (data_ready),
    .data_bytes        (data_bytes),
    .data_keep         (data_keep),
    .data_last         (data_last),
    .cfg_head          (cfg_head),
    .job_abort         (job_abort),
    .rot_start         (rot_start),
    .rot_active        (rot_active),
    .tile_width_m1     (tile_width_m1),
    .band_height_m1    (band_height_m1),
    .coding            (coding),
    .rot_input_error   (rot_input_error),
    .rot_framing_error (rot_framing_error),
    .issue_ok          (issue_ok),
    .pw_valid          (pw_valid),
    .pw_kind           (pw_kind),
    .pw_group          (pw_group),
    .pw_pixels         (pw_pixels),
    .pw_mask           (pw_mask),
    .pw_first          (pw_first),
    .pw_last           (pw_last)
  );

  rie_lane_array u_lanes (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pw_valid      (pw_valid),
    .pw_kind       (pw_kind),
    .pw_group      (pw_group),
    .pw_pixels     (pw_pixels),
    .pw_mask       (pw_mask),
    .pw_first      (pw_first),
    .pw_last       (pw_last),
    .lc_valid      (lc_valid),
    .lc_kind       (lc_kind),
    .lc_group      (lc_group),
    .lc_first      (lc_first),
    .lc_last       (lc_last),
    .lc_codes      (lc_codes),
    .lc_code_valid (lc_code_valid)
  );

  rie_compactor u_compactor (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rot_start     (rot_start),
    .lc_valid      (lc_valid),
    .lc_kind       (lc_kind),
    .lc_group      (lc_group),
    .lc_first      (lc_first),
    .lc_last       (lc_last),
    .lc_codes      (lc_codes),
    .lc_code_valid (lc_code_valid),
    .cs_valid      (cs_valid),
    .cs_group      (cs_group),
    .cs_count      (cs_count),
    .cs_word0      (cs_word0),
    .cs_word1      (cs_word1),
    .cs_wc0        (cs_wc0),
    .cs_end        (cs_end),
    .cs_length     (cs_length),
    .cs_last       (cs_last)
  );

  rie_staging u_staging (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .rot_start     (rot_start),
    .job_abort     (job_abort),
    .pw_valid      (pw_valid),
    .issue_ok      (issue_ok),
    .cs_valid      (cs_valid),
    .cs_group      (cs_group),
    .cs_count      (cs_count),
    .cs_word0      (cs_word0),
    .cs_word1      (cs_word1),
    .cs_wc0        (cs_wc0),
    .cs_end        (cs_end),
    .cs_length     (cs_length),
    .cs_last       (cs_last),
    .chunk_valid   (chunk_valid),
    .chunk_ready   (chunk_ready),
    .chunk_group   (chunk_group),
    .chunk_bank    (chunk_bank),
    .chunk_index   (chunk_index),
    .chunk_beats   (chunk_beats),
    .rd_req        (rd_req),
    .rd_group      (rd_group),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .dir_valid     (dir_valid),
    .dir_length    (dir_length),
    .dir_last      (dir_last),
    .dir_ready     (dir_ready),
    .bank_hold     (bank_hold)
  );

  rie_drain u_drain (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rot_start        (rot_start),
    .merge_start      (merge_start),
    .job_abort        (job_abort),
    .fabric_lost      (fabric_lost),
    .seg_base         (seg_base),
    .seg_stride       (seg_stride),
    .dir_addr         (dir_addr),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_group      (chunk_group),
    .chunk_bank       (chunk_bank),
    .chunk_index      (chunk_index),
    .chunk_beats      (chunk_beats),
    .rd_req           (rd_req),
    .rd_group         (rd_group),
    .rd_bank          (rd_bank),
    .rd_word          (rd_word),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .dir_valid        (dir_valid),
    .dir_length       (dir_length),
    .dir_last         (dir_last),
    .dir_ready        (dir_ready),
    .bank_hold        (bank_hold),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .mw_valid         (mw_valid),
    .mw_ready         (mw_ready),
    .mw_addr          (mw_addr),
    .mw_beats         (mw_beats),
    .mw_data          (mw_data),
    .aw_valid         (aw_valid),
    .aw_ready         (aw_ready),
    .aw_addr          (aw_addr),
    .aw_len           (aw_len),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .w_strb           (w_strb),
    .w_last           (w_last),
    .b_valid          (b_valid),
    .b_resp           (b_resp),
    .writes_idle      (writes_idle),
    .axi_error        (axi_error),
    .rot_drained      (rot_drained),
    .seg_words_total  (seg_words_total),
    .read_latency_max (read_latency_max)
  );

  rie_axi_master u_axi (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .clk_fabric    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .fifo_enable   (port_enable),
    .fabric_lost   (fabric_lost),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_resp        (b_resp),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_id         (ar_id),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .r_id          (r_id),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  rie_merge #(
    .MERGE_SOURCES (MERGE_SOURCES)
  ) u_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .job_abort        (job_abort),
    .mcfg_valid       (mcfg_valid),
    .mcfg_index       (mcfg_index),
    .mcfg_data        (mcfg_data),
    .merge_start      (merge_start),
    .merge_done       (merge_done),
    .merge_lines      (merge_lines),
    .merge_read_error (merge_read_error),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .ar_id            (ar_id),
    .r_valid          (r_valid),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .r_id             (r_id),
    .mw_valid         (mw_valid),
    .mw_ready         (mw_ready),
    .mw_addr          (mw_addr),
    .mw_beats         (mw_beats),
    .mw_data          (mw_data),
    .run_valid        (run_valid),
    .run_ready        (run_ready),
    .run_level        (run_level),
    .run_length       (run_length),
    .run_line_end     (run_line_end)
  );

  rie_packbits_encoder u_packbits (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .job_abort    (job_abort),
    .run_valid    (run_valid),
    .run_ready    (run_ready),
    .run_level    (run_level),
    .run_length   (run_length),
    .run_line_end (run_line_end),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_byte      (pk_byte),
    .pk_line_end  (pk_line_end)
  );

  rie_sheet_out u_sheet_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .port_enable    (port_enable),
    .job_abort      (job_abort),
    .pk_valid       (pk_valid),
    .pk_ready       (pk_ready),
    .pk_byte        (pk_byte),
    .pk_line_end    (pk_line_end),
    .m_sheet_tdata  (m_sheet_tdata),
    .m_sheet_tkeep  (m_sheet_tkeep),
    .m_sheet_tlast  (m_sheet_tlast),
    .m_sheet_tvalid (m_sheet_tvalid),
    .m_sheet_tready (m_sheet_tready)
  );

endmodule
