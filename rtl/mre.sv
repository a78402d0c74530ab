module mre #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        cin_valid,
  output logic        cin_ready,
  // bits 63..32 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cin_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  cin_camera,
  output logic        mout_valid,
  input  logic        mout_ready,
  output logic [63:0] mout_data,
  output logic        mout_last,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  // protection attributes are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  input  logic        frame_sync,
  output logic        irq
);

  // clocks and resets
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;

  // frame control
  logic        frame_start;
  logic        sync_event;
  logic        write_half_next;
  logic        busy;
  logic        rd_half;
  logic        wr_half;
  logic [63:0] write_counts;
  logic [63:0] frame_counts;
  logic [31:0] frame_number;
  logic [31:0] frame_count;
  logic        frame_done;

  // bank port a
  logic         ingest_wr_req;
  logic [1:0]   ingest_wr_bank;
  logic [8:0]   ingest_wr_addr;
  logic [31:0]  ingest_wr_data;
  logic         ingest_wr_ack;
  logic         line_fetch_req;
  logic [2:0]   line_fetch_camera;
  logic [6:0]   line_fetch_index;
  logic         line_fetch_ack;
  logic         line_fetch_valid;
  logic         tri_fetch_req;
  logic [2:0]   tri_fetch_camera;
  logic [6:0]   tri_fetch_index;
  logic         tri_fetch_ack;
  logic         tri_fetch_valid;
  logic [31:0]  fetch_data;
  logic [3:0]   bank_a_req;
  logic         bank_a_we;
  logic [8:0]   bank_a_addr;
  logic [31:0]  bank_a_wdata;
  logic [127:0] bank_a_rdata;

  // bank port b
  logic [3:0]   bank_b_ren;
  logic [35:0]  bank_b_addr;
  logic [127:0] bank_b_data;

  // calibration
  logic        line_cal_req;
  logic [8:0]  line_cal_addr;
  logic        line_cal_ack;
  logic        line_cal_valid;
  logic        tri_cal_req;
  logic [8:0]  tri_cal_addr;
  logic        tri_cal_ack;
  logic        tri_cal_valid;
  logic        apb_cal_req;
  logic        apb_cal_we;
  logic [8:0]  apb_cal_addr;
  logic [31:0] apb_cal_wdata;
  logic [3:0]  apb_cal_strb;
  logic        apb_cal_ack;
  logic        apb_cal_valid;
  logic [31:0] cal_rdata;

  // search results
  logic                  srch_res_valid;
  logic [LANES-1:0]      srch_res_match;
  logic [LANES*32-1:0]   srch_res_dist;
  logic [LANES*7-1:0]    srch_res_index;
  logic [2:0]            srch_res_camera;
  logic                  srch_res_line_end;
  logic                  srch_src_end;
  logic [2:0]            srch_src_camera;
  logic [6:0]            srch_src_index;
  logic                  srch_cam_end;
  logic                  srch_search_end;
  logic                  srch_cam_go;

  // group table
  logic        gtab_wr_valid;
  logic [7:0]  gtab_wr_addr;
  logic [63:0] gtab_wr_data;
  logic        gtab_rd_req;
  logic [7:0]  gtab_rd_addr;
  logic        gtab_rd_ack;
  logic        gtab_rd_valid;
  logic [63:0] gtab_rd_data;
  logic [8:0]  group_count;
  logic        search_done;

  // releases
  logic       release_valid;
  logic [2:0] release_camera;
  logic [6:0] release_index;
  logic [8:0] tri_done_count;

  // point list
  logic        plist_wr_valid;
  logic [7:0]  plist_wr_addr;
  logic [63:0] plist_wr_data;
  logic        plist_rd_req;
  logic [7:0]  plist_rd_addr;
  logic        plist_rd_ack;
  logic        plist_rd_valid;
  logic [63:0] plist_rd_data;
  logic [8:0]  point_count;
  logic        tri_done;

  // marker beats
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;

  // register crossing
  logic        apb_req;
  logic [9:0]  apb_req_addr;
  logic        apb_req_write;
  logic [31:0] apb_req_wdata;
  logic [3:0]  apb_req_strb;
  logic        apb_ack;
  logic [31:0] apb_resp_rdata;
  logic        apb_resp_error;

  // configuration and events
  logic        cfg_enable;
  logic [15:0] cfg_dist_threshold;
  logic [29:0] cfg_line_floor;
  logic [11:0] cfg_error_limit;
  logic [31:0] cfg_w_floor;
  logic [31:0] cfg_det_floor;
  logic [17:0] cfg_xmin;
  logic [17:0] cfg_xmax;
  logic [17:0] cfg_ymin;
  logic [17:0] cfg_ymax;
  logic [17:0] cfg_zmin;
  logic [17:0] cfg_zmax;
  logic [20:0] cfg_track_gate;
  logic [3:0]  cfg_miss_limit;
  logic        evt_overrun;
  logic        evt_beat_drop;
  logic        evt_group_drop;
  logic        evt_tri_drop;
  logic        evt_untracked;

  assign scan_out = 8'd0;

  // clock selection for scan shift
  mre_clock_mux u_core_clock_mux (
    .clk      (clk),
    .test_clk (test_clk),
    .test_mode(test_mode),
    .clk_out  (core_clk)
  );

  mre_clock_mux u_apb_clock_mux (
    .clk      (pclk),
    .test_clk (test_clk),
    .test_mode(test_mode),
    .clk_out  (apb_clk)
  );

  // reset synchronizers
  mre_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  mre_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n    (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
  );

  // core reset as seen by the apb domain
  mre_reset_sync u_apb_core_reset (
    .clk      (apb_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_core_rst_n)
  );

  mre_ctrl u_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .frame_sync     (frame_sync),
    .cfg_enable     (cfg_enable),
    .write_counts   (write_counts),
    .frame_done     (frame_done),
    .sync_event     (sync_event),
    .write_half_next(write_half_next),
    .frame_start    (frame_start),
    .busy           (busy),
    .rd_half        (rd_half),
    .wr_half        (wr_half),
    .frame_counts   (frame_counts),
    .frame_number   (frame_number),
    .frame_count    (frame_count),
    .evt_overrun    (evt_overrun)
  );

  mre_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cin_valid     (cin_valid),
    .cin_ready     (cin_ready),
    .cin_data      (cin_data[31:0]),
    .cin_camera    (cin_camera),
    .write_clear   (sync_event),
    .write_half    (write_half_next),
    .write_counts  (write_counts),
    .ingest_wr_req (ingest_wr_req),
    .ingest_wr_bank(ingest_wr_bank),
    .ingest_wr_addr(ingest_wr_addr),
    .ingest_wr_data(ingest_wr_data),
    .ingest_wr_ack (ingest_wr_ack),
    .evt_beat_drop (evt_beat_drop)
  );

  mre_fetch u_fetch (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .rd_half          (rd_half),
    .line_fetch_req   (line_fetch_req),
    .line_fetch_camera(line_fetch_camera),
    .line_fetch_index (line_fetch_index),
    .line_fetch_ack   (line_fetch_ack),
    .line_fetch_valid (line_fetch_valid),
    .tri_fetch_req    (tri_fetch_req),
    .tri_fetch_camera (tri_fetch_camera),
    .tri_fetch_index  (tri_fetch_index),
    .tri_fetch_ack    (tri_fetch_ack),
    .tri_fetch_valid  (tri_fetch_valid),
    .fetch_data       (fetch_data),
    .ingest_wr_req    (ingest_wr_req),
    .ingest_wr_bank   (ingest_wr_bank),
    .ingest_wr_addr   (ingest_wr_addr),
    .ingest_wr_data   (ingest_wr_data),
    .ingest_wr_ack    (ingest_wr_ack),
    .bank_a_req       (bank_a_req),
    .bank_a_we        (bank_a_we),
    .bank_a_addr      (bank_a_addr),
    .bank_a_wdata     (bank_a_wdata),
    .bank_a_rdata     (bank_a_rdata)
  );

  // centroid banks
  mre_bank u_bank0 (
    .clk    (core_clk),
    .a_req  (bank_a_req[0]),
    .a_we   (bank_a_we),
    .a_addr (bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata[31:0]),
    .b_req  (bank_b_ren[0]),
    .b_addr (bank_b_addr[8:0]),
    .b_rdata(bank_b_data[31:0])
  );

  mre_bank u_bank1 (
    .clk    (core_clk),
    .a_req  (bank_a_req[1]),
    .a_we   (bank_a_we),
    .a_addr (bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata[63:32]),
    .b_req  (bank_b_ren[1]),
    .b_addr (bank_b_addr[17:9]),
    .b_rdata(bank_b_data[63:32])
  );

  mre_bank u_bank2 (
    .clk    (core_clk),
    .a_req  (bank_a_req[2]),
    .a_we   (bank_a_we),
    .a_addr (bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata[95:64]),
    .b_req  (bank_b_ren[2]),
    .b_addr (bank_b_addr[26:18]),
    .b_rdata(bank_b_data[95:64])
  );

  mre_bank u_bank3 (
    .clk    (core_clk),
    .a_req  (bank_a_req[3]),
    .a_we   (bank_a_we),
    .a_addr (bank_a_addr),
    .a_wdata(bank_a_wdata),
    .a_rdata(bank_a_rdata[127:96]),
    .b_req  (bank_b_ren[3]),
    .b_addr (bank_b_addr[35:27]),
    .b_rdata(bank_b_data[127:96])
  );

  mre_line #(
    .LANES(LANES)
  ) u_line (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_counts      (frame_counts),
    .rd_half           (rd_half),
    .cfg_dist_threshold(cfg_dist_threshold),
    .cfg_line_floor    (cfg_line_floor),
    .line_fetch_req    (line_fetch_req),
    .line_fetch_camera (line_fetch_camera),
    .line_fetch_index  (line_fetch_index),
    .line_fetch_ack    (line_fetch_ack),
    .line_fetch_valid  (line_fetch_valid),
    .fetch_data        (fetch_data),
    .line_cal_req      (line_cal_req),
    .line_cal_addr     (line_cal_addr),
    .line_cal_ack      (line_cal_ack),
    .line_cal_valid    (line_cal_valid),
    .cal_rdata         (cal_rdata),
    .bank_b_ren        (bank_b_ren),
    .bank_b_addr       (bank_b_addr),
    .bank_b_data       (bank_b_data),
    .srch_res_valid    (srch_res_valid),
    .srch_res_match    (srch_res_match),
    .srch_res_dist     (srch_res_dist),
    .srch_res_index    (srch_res_index),
    .srch_res_camera   (srch_res_camera),
    .srch_res_line_end (srch_res_line_end),
    .srch_src_end      (srch_src_end),
    .srch_src_camera   (srch_src_camera),
    .srch_src_index    (srch_src_index),
    .srch_cam_end      (srch_cam_end),
    .srch_search_end   (srch_search_end),
    .srch_cam_go       (srch_cam_go)
  );

  mre_group #(
    .LANES(LANES)
  ) u_group (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .srch_res_valid   (srch_res_valid),
    .srch_res_match   (srch_res_match),
    .srch_res_dist    (srch_res_dist),
    .srch_res_index   (srch_res_index),
    .srch_res_camera  (srch_res_camera),
    .srch_res_line_end(srch_res_line_end),
    .srch_src_end     (srch_src_end),
    .srch_src_camera  (srch_src_camera),
    .srch_src_index   (srch_src_index),
    .srch_cam_end     (srch_cam_end),
    .srch_search_end  (srch_search_end),
    .srch_cam_go      (srch_cam_go),
    .gtab_wr_valid    (gtab_wr_valid),
    .gtab_wr_addr     (gtab_wr_addr),
    .gtab_wr_data     (gtab_wr_data),
    .group_count      (group_count),
    .search_done      (search_done),
    .release_valid    (release_valid),
    .release_camera   (release_camera),
    .release_index    (release_index),
    .tri_done_count   (tri_done_count),
    .evt_group_drop   (evt_group_drop)
  );

  mre_table u_group_table (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .wr_valid(gtab_wr_valid),
    .wr_addr (gtab_wr_addr),
    .wr_data (gtab_wr_data),
    .rd_req  (gtab_rd_req),
    .rd_addr (gtab_rd_addr),
    .rd_ack  (gtab_rd_ack),
    .rd_valid(gtab_rd_valid),
    .rd_data (gtab_rd_data)
  );

  mre_tri u_tri (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .cfg_error_limit(cfg_error_limit),
    .cfg_w_floor    (cfg_w_floor),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_xmin       (cfg_xmin),
    .cfg_xmax       (cfg_xmax),
    .cfg_ymin       (cfg_ymin),
    .cfg_ymax       (cfg_ymax),
    .cfg_zmin       (cfg_zmin),
    .cfg_zmax       (cfg_zmax),
    .group_count    (group_count),
    .search_done    (search_done),
    .gtab_rd_req    (gtab_rd_req),
    .gtab_rd_addr   (gtab_rd_addr),
    .gtab_rd_ack    (gtab_rd_ack),
    .gtab_rd_valid  (gtab_rd_valid),
    .gtab_rd_data   (gtab_rd_data),
    .tri_fetch_req  (tri_fetch_req),
    .tri_fetch_camera(tri_fetch_camera),
    .tri_fetch_index(tri_fetch_index),
    .tri_fetch_ack  (tri_fetch_ack),
    .tri_fetch_valid(tri_fetch_valid),
    .fetch_data     (fetch_data),
    .tri_cal_req    (tri_cal_req),
    .tri_cal_addr   (tri_cal_addr),
    .tri_cal_ack    (tri_cal_ack),
    .tri_cal_valid  (tri_cal_valid),
    .cal_rdata      (cal_rdata),
    .release_valid  (release_valid),
    .release_camera (release_camera),
    .release_index  (release_index),
    .tri_done_count (tri_done_count),
    .plist_wr_valid (plist_wr_valid),
    .plist_wr_addr  (plist_wr_addr),
    .plist_wr_data  (plist_wr_data),
    .point_count    (point_count),
    .tri_done       (tri_done),
    .evt_tri_drop   (evt_tri_drop)
  );

  mre_table u_point_list (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .wr_valid(plist_wr_valid),
    .wr_addr (plist_wr_addr),
    .wr_data (plist_wr_data),
    .rd_req  (plist_rd_req),
    .rd_addr (plist_rd_addr),
    .rd_ack  (plist_rd_ack),
    .rd_valid(plist_rd_valid),
    .rd_data (plist_rd_data)
  );

  mre_track u_track (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_number  (frame_number),
    .cfg_track_gate(cfg_track_gate),
    .cfg_miss_limit(cfg_miss_limit),
    .point_count   (point_count),
    .tri_done      (tri_done),
    .plist_rd_req  (plist_rd_req),
    .plist_rd_addr (plist_rd_addr),
    .plist_rd_ack  (plist_rd_ack),
    .plist_rd_valid(plist_rd_valid),
    .plist_rd_data (plist_rd_data),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .evt_untracked (evt_untracked)
  );

  mre_out u_out (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data (beat_data),
    .beat_last (beat_last),
    .mout_valid(mout_valid),
    .mout_ready(mout_ready),
    .mout_data (mout_data),
    .mout_last (mout_last),
    .frame_done(frame_done)
  );

  mre_cal u_cal (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .line_cal_req  (line_cal_req),
    .line_cal_addr (line_cal_addr),
    .line_cal_ack  (line_cal_ack),
    .line_cal_valid(line_cal_valid),
    .tri_cal_req   (tri_cal_req),
    .tri_cal_addr  (tri_cal_addr),
    .tri_cal_ack   (tri_cal_ack),
    .tri_cal_valid (tri_cal_valid),
    .apb_cal_req   (apb_cal_req),
    .apb_cal_we    (apb_cal_we),
    .apb_cal_addr  (apb_cal_addr),
    .apb_cal_wdata (apb_cal_wdata),
    .apb_cal_strb  (apb_cal_strb),
    .apb_cal_ack   (apb_cal_ack),
    .apb_cal_valid (apb_cal_valid),
    .cal_rdata     (cal_rdata)
  );

  // apb side
  mre_apb u_apb (
    .pclk      (apb_clk),
    .rst_n     (apb_rst_n),
    .core_rst_n(apb_core_rst_n),
    .apb_addr  (apb_addr),
    .apb_sel   (apb_sel),
    .apb_enable(apb_enable),
    .apb_write (apb_write),
    .apb_wdata (apb_wdata),
    .apb_strb  (apb_strb),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr(apb_slverr),
    .req       (apb_req),
    .req_addr  (apb_req_addr),
    .req_write (apb_req_write),
    .req_wdata (apb_req_wdata),
    .req_strb  (apb_req_strb),
    .ack       (apb_ack),
    .resp_rdata(apb_resp_rdata),
    .resp_error(apb_resp_error)
  );

  // core side registers
  mre_apb_core #(
    .LANES(LANES)
  ) u_registers (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .req               (apb_req),
    .req_addr          (apb_req_addr),
    .req_write         (apb_req_write),
    .req_wdata         (apb_req_wdata),
    .req_strb          (apb_req_strb),
    .ack               (apb_ack),
    .resp_rdata        (apb_resp_rdata),
    .resp_error        (apb_resp_error),
    .apb_cal_req       (apb_cal_req),
    .apb_cal_we        (apb_cal_we),
    .apb_cal_addr      (apb_cal_addr),
    .apb_cal_wdata     (apb_cal_wdata),
    .apb_cal_strb      (apb_cal_strb),
    .apb_cal_ack       (apb_cal_ack),
    .apb_cal_valid     (apb_cal_valid),
    .cal_rdata         (cal_rdata),
    .busy              (busy),
    .wr_half           (wr_half),
    .frame_count       (frame_count),
    .frame_done        (frame_done),
    .evt_overrun       (evt_overrun),
    .evt_beat_drop     (evt_beat_drop),
    .evt_group_drop    (evt_group_drop),
    .evt_tri_drop      (evt_tri_drop),
    .evt_untracked     (evt_untracked),
    .cfg_enable        (cfg_enable),
    .cfg_dist_threshold(cfg_dist_threshold),
    .cfg_line_floor    (cfg_line_floor),
    .cfg_error_limit   (cfg_error_limit),
    .cfg_w_floor       (cfg_w_floor),
    .cfg_det_floor     (cfg_det_floor),
    .cfg_xmin          (cfg_xmin),
    .cfg_xmax          (cfg_xmax),
    .cfg_ymin          (cfg_ymin),
    .cfg_ymax          (cfg_ymax),
    .cfg_zmin          (cfg_zmin),
    .cfg_zmax          (cfg_zmax),
    .cfg_track_gate    (cfg_track_gate),
    .cfg_miss_limit    (cfg_miss_limit),
    .irq               (irq)
  );

endmodule
