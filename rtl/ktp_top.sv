// Hefeia-KTP top level: four track engines around the shared divider, distributor, noise table, collector and APB slave.
module ktp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // associator
  input  logic         asc_meas_valid,
  output logic         asc_meas_ready,
  input  logic [127:0] asc_meas_data,
  output logic         asc_innov_valid,
  input  logic         asc_innov_ready,
  output logic [47:0]  asc_innov_data,

  // object list
  output logic         obj_valid,
  input  logic         obj_ready,
  output logic [255:0] obj_data,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic logic_rst_n;
  logic memory_enable;
  logic prst_n;

  ktp_reset_seq u_reset_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .logic_rst_n   (logic_rst_n),
    .memory_enable (memory_enable)
  );

  ktp_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (prst_n)
  );

  // CLOCK GATE TEST ENABLE
  // Every clock gate in the top's own units runs its clock through in scan shift
  // and in test mode.
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // ENGINE PORTS
  logic [3:0]       frm_valid;
  logic [3:0]       frm_ready;
  logic [3:0][15:0] frm_tag;
  logic [3:0][31:0] frm_dt;
  logic [3:0]       mreq_valid;
  logic [3:0]       mreq_ready;
  logic [3:0][3:0]  mreq_thread;
  logic [3:0][4:0]  mreq_track;
  logic [3:0]       mrsp_valid;
  logic [3:0]       mrsp_ready;
  logic [3:0][3:0]  mrsp_thread;
  logic [3:0][71:0] mrsp_data;
  logic [3:0]       preq_valid;
  logic [3:0]       preq_ready;
  logic [3:0][3:0]  preq_thread;
  logic [3:0][7:0]  preq_addr;
  logic [3:0]       prsp_valid;
  logic [3:0]       prsp_ready;
  logic [3:0][3:0]  prsp_thread;
  logic [3:0][31:0] prsp_data;
  logic [3:0]       dreq_valid;
  logic [3:0]       dreq_ready;
  logic [3:0][3:0]  dreq_thread;
  logic [3:0][64:0] dreq_data;
  logic [3:0]       drsp_valid;
  logic [3:0]       drsp_ready;
  logic [3:0][3:0]  drsp_thread;
  logic [3:0][31:0] drsp_data;
  logic [3:0]       inov_valid;
  logic [3:0]       inov_ready;
  logic [3:0][45:0] inov_data;
  logic [3:0]       rpt_valid;
  logic [3:0]       rpt_ready;
  logic [3:0][63:0] rpt_data;
  logic [3:0]       rpt_last;
  logic [3:0]       sts_busy;
  logic [3:0]       sts_done;

  // ENGINES
  ktp_engine u_engine0 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .frm_valid   (frm_valid[0]),
    .frm_ready   (frm_ready[0]),
    .frm_tag     (frm_tag[0]),
    .frm_dt      (frm_dt[0]),
    .mreq_valid  (mreq_valid[0]),
    .mreq_ready  (mreq_ready[0]),
    .mreq_thread (mreq_thread[0]),
    .mreq_track  (mreq_track[0]),
    .mrsp_valid  (mrsp_valid[0]),
    .mrsp_ready  (mrsp_ready[0]),
    .mrsp_thread (mrsp_thread[0]),
    .mrsp_data   (mrsp_data[0]),
    .preq_valid  (preq_valid[0]),
    .preq_ready  (preq_ready[0]),
    .preq_thread (preq_thread[0]),
    .preq_addr   (preq_addr[0]),
    .prsp_valid  (prsp_valid[0]),
    .prsp_ready  (prsp_ready[0]),
    .prsp_thread (prsp_thread[0]),
    .prsp_data   (prsp_data[0]),
    .dreq_valid  (dreq_valid[0]),
    .dreq_ready  (dreq_ready[0]),
    .dreq_thread (dreq_thread[0]),
    .dreq_data   (dreq_data[0]),
    .drsp_valid  (drsp_valid[0]),
    .drsp_ready  (drsp_ready[0]),
    .drsp_thread (drsp_thread[0]),
    .drsp_data   (drsp_data[0]),
    .inov_valid  (inov_valid[0]),
    .inov_ready  (inov_ready[0]),
    .inov_data   (inov_data[0]),
    .rpt_valid   (rpt_valid[0]),
    .rpt_ready   (rpt_ready[0]),
    .rpt_data    (rpt_data[0]),
    .rpt_last    (rpt_last[0]),
    .sts_busy    (sts_busy[0]),
    .sts_done    (sts_done[0])
  );

  ktp_engine u_engine1 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .frm_valid   (frm_valid[1]),
    .frm_ready   (frm_ready[1]),
    .frm_tag     (frm_tag[1]),
    .frm_dt      (frm_dt[1]),
    .mreq_valid  (mreq_valid[1]),
    .mreq_ready  (mreq_ready[1]),
    .mreq_thread (mreq_thread[1]),
    .mreq_track  (mreq_track[1]),
    .mrsp_valid  (mrsp_valid[1]),
    .mrsp_ready  (mrsp_ready[1]),
    .mrsp_thread (mrsp_thread[1]),
    .mrsp_data   (mrsp_data[1]),
    .preq_valid  (preq_valid[1]),
    .preq_ready  (preq_ready[1]),
    .preq_thread (preq_thread[1]),
    .preq_addr   (preq_addr[1]),
    .prsp_valid  (prsp_valid[1]),
    .prsp_ready  (prsp_ready[1]),
    .prsp_thread (prsp_thread[1]),
    .prsp_data   (prsp_data[1]),
    .dreq_valid  (dreq_valid[1]),
    .dreq_ready  (dreq_ready[1]),
    .dreq_thread (dreq_thread[1]),
    .dreq_data   (dreq_data[1]),
    .drsp_valid  (drsp_valid[1]),
    .drsp_ready  (drsp_ready[1]),
    .drsp_thread (drsp_thread[1]),
    .drsp_data   (drsp_data[1]),
    .inov_valid  (inov_valid[1]),
    .inov_ready  (inov_ready[1]),
    .inov_data   (inov_data[1]),
    .rpt_valid   (rpt_valid[1]),
    .rpt_ready   (rpt_ready[1]),
    .rpt_data    (rpt_data[1]),
    .rpt_last    (rpt_last[1]),
    .sts_busy    (sts_busy[1]),
    .sts_done    (sts_done[1])
  );

  ktp_engine u_engine2 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .frm_valid   (frm_valid[2]),
    .frm_ready   (frm_ready[2]),
    .frm_tag     (frm_tag[2]),
    .frm_dt      (frm_dt[2]),
    .mreq_valid  (mreq_valid[2]),
    .mreq_ready  (mreq_ready[2]),
    .mreq_thread (mreq_thread[2]),
    .mreq_track  (mreq_track[2]),
    .mrsp_valid  (mrsp_valid[2]),
    .mrsp_ready  (mrsp_ready[2]),
    .mrsp_thread (mrsp_thread[2]),
    .mrsp_data   (mrsp_data[2]),
    .preq_valid  (preq_valid[2]),
    .preq_ready  (preq_ready[2]),
    .preq_thread (preq_thread[2]),
    .preq_addr   (preq_addr[2]),
    .prsp_valid  (prsp_valid[2]),
    .prsp_ready  (prsp_ready[2]),
    .prsp_thread (prsp_thread[2]),
    .prsp_data   (prsp_data[2]),
    .dreq_valid  (dreq_valid[2]),
    .dreq_ready  (dreq_ready[2]),
    .dreq_thread (dreq_thread[2]),
    .dreq_data   (dreq_data[2]),
    .drsp_valid  (drsp_valid[2]),
    .drsp_ready  (drsp_ready[2]),
    .drsp_thread (drsp_thread[2]),
    .drsp_data   (drsp_data[2]),
    .inov_valid  (inov_valid[2]),
    .inov_ready  (inov_ready[2]),
    .inov_data   (inov_data[2]),
    .rpt_valid   (rpt_valid[2]),
    .rpt_ready   (rpt_ready[2]),
    .rpt_data    (rpt_data[2]),
    .rpt_last    (rpt_last[2]),
    .sts_busy    (sts_busy[2]),
    .sts_done    (sts_done[2])
  );

  ktp_engine u_engine3 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .frm_valid   (frm_valid[3]),
    .frm_ready   (frm_ready[3]),
    .frm_tag     (frm_tag[3]),
    .frm_dt      (frm_dt[3]),
    .mreq_valid  (mreq_valid[3]),
    .mreq_ready  (mreq_ready[3]),
    .mreq_thread (mreq_thread[3]),
    .mreq_track  (mreq_track[3]),
    .mrsp_valid  (mrsp_valid[3]),
    .mrsp_ready  (mrsp_ready[3]),
    .mrsp_thread (mrsp_thread[3]),
    .mrsp_data   (mrsp_data[3]),
    .preq_valid  (preq_valid[3]),
    .preq_ready  (preq_ready[3]),
    .preq_thread (preq_thread[3]),
    .preq_addr   (preq_addr[3]),
    .prsp_valid  (prsp_valid[3]),
    .prsp_ready  (prsp_ready[3]),
    .prsp_thread (prsp_thread[3]),
    .prsp_data   (prsp_data[3]),
    .dreq_valid  (dreq_valid[3]),
    .dreq_ready  (dreq_ready[3]),
    .dreq_thread (dreq_thread[3]),
    .dreq_data   (dreq_data[3]),
    .drsp_valid  (drsp_valid[3]),
    .drsp_ready  (drsp_ready[3]),
    .drsp_thread (drsp_thread[3]),
    .drsp_data   (drsp_data[3]),
    .inov_valid  (inov_valid[3]),
    .inov_ready  (inov_ready[3]),
    .inov_data   (inov_data[3]),
    .rpt_valid   (rpt_valid[3]),
    .rpt_ready   (rpt_ready[3]),
    .rpt_data    (rpt_data[3]),
    .rpt_last    (rpt_last[3]),
    .sts_busy    (sts_busy[3]),
    .sts_done    (sts_done[3])
  );

  // The top's own chains 16 to 19 are stitched by the flow.
  assign scan_out[19:16] = 4'd0;

  // DIVIDER
  logic [7:0] trip_max;

  ktp_divsqrt u_divsqrt (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .test_enable (test_enable),
    .dreq_valid  (dreq_valid),
    .dreq_ready  (dreq_ready),
    .dreq_thread (dreq_thread),
    .dreq_data   (dreq_data),
    .drsp_valid  (drsp_valid),
    .drsp_ready  (drsp_ready),
    .drsp_thread (drsp_thread),
    .drsp_data   (drsp_data),
    .trip_max    (trip_max)
  );

  // DISTRIBUTOR
  logic        hold;
  logic        idle;
  logic        header_held;
  logic [3:0]  done_event;
  logic [3:0]  engine_parity;
  logic [1:0]  frame_start;
  logic [15:0] start_tag;
  logic [1:0]  frame_finished;
  logic [1:0]  frame_waiting;
  logic        report_left;
  logic [15:0] report_left_tag;
  logic        error_trailer;
  logic        error_duplicate;
  logic        error_format;

  ktp_dist u_dist (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .test_enable     (test_enable),
    .memory_enable   (memory_enable),
    .asc_meas_valid  (asc_meas_valid),
    .asc_meas_ready  (asc_meas_ready),
    .asc_meas_data   (asc_meas_data),
    .asc_innov_valid (asc_innov_valid),
    .asc_innov_ready (asc_innov_ready),
    .asc_innov_data  (asc_innov_data),
    .frm_valid       (frm_valid),
    .frm_ready       (frm_ready),
    .frm_tag         (frm_tag),
    .frm_dt          (frm_dt),
    .mreq_valid      (mreq_valid),
    .mreq_ready      (mreq_ready),
    .mreq_thread     (mreq_thread),
    .mreq_track      (mreq_track),
    .mrsp_valid      (mrsp_valid),
    .mrsp_ready      (mrsp_ready),
    .mrsp_thread     (mrsp_thread),
    .mrsp_data       (mrsp_data),
    .inov_valid      (inov_valid),
    .inov_ready      (inov_ready),
    .inov_data       (inov_data),
    .sts_done        (sts_done),
    .hold            (hold),
    .idle            (idle),
    .header_held     (header_held),
    .done_event      (done_event),
    .engine_parity   (engine_parity),
    .frame_start     (frame_start),
    .start_tag       (start_tag),
    .frame_finished  (frame_finished),
    .error_trailer   (error_trailer),
    .error_duplicate (error_duplicate),
    .error_format    (error_format)
  );

  // NOISE TABLE
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;

  ktp_noise u_noise (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .test_enable      (test_enable),
    .memory_enable    (memory_enable),
    .preq_valid       (preq_valid),
    .preq_ready       (preq_ready),
    .preq_thread      (preq_thread),
    .preq_addr        (preq_addr),
    .prsp_valid       (prsp_valid),
    .prsp_ready       (prsp_ready),
    .prsp_thread      (prsp_thread),
    .prsp_data        (prsp_data),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // COLLECTOR
  ktp_collect u_collect (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .test_enable     (test_enable),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .rpt_last        (rpt_last),
    .obj_valid       (obj_valid),
    .obj_ready       (obj_ready),
    .obj_data        (obj_data),
    .done_event      (done_event),
    .done_parity     (engine_parity),
    .frame_waiting   (frame_waiting),
    .report_left     (report_left),
    .report_left_tag (report_left_tag)
  );

  // APB SLAVE AND BRIDGE
  logic        request;
  logic [8:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] bridge_read_data;
  logic        irq_level;
  logic        register_write;
  logic [3:0]  register_index;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;

  ktp_apb u_apb (
    .pclk               (pclk),
    .prst_n             (prst_n),
    .core_rst_n         (rst_n),
    .test_enable        (test_enable),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (bridge_read_data),
    .irq_level          (irq_level)
  );

  ktp_apb_bridge u_bridge (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .test_enable         (test_enable),
    .apb_rst_n           (prst_n),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_write_data  (request_write_data),
    .acknowledge         (acknowledge),
    .read_data           (bridge_read_data),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data)
  );

  ktp_regs u_regs (
    .clk                 (clk),
    .rst_n               (logic_rst_n),
    .test_enable         (test_enable),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .idle                (idle),
    .header_held         (header_held),
    .sts_busy            (sts_busy),
    .frame_start         (frame_start),
    .start_tag           (start_tag),
    .frame_finished      (frame_finished),
    .frame_waiting       (frame_waiting),
    .report_left         (report_left),
    .report_left_tag     (report_left_tag),
    .error_trailer       (error_trailer),
    .error_duplicate     (error_duplicate),
    .error_format        (error_format),
    .trip_max            (trip_max),
    .hold                (hold),
    .irq_level           (irq_level)
  );

endmodule
