// Load conditions of the wider register groups, as the RTL of release 2.1 writes them.

// CHANNELS
bind ktp_chan_recv ktp_load_monitor #(.REGISTER("entry")) u_load_entry (.clk(clk), .load(push));
bind ktp_chan_recv ktp_load_monitor #(.REGISTER("capture_data")) u_load_capture_data (.clk(clk), .load(1'b1));
bind ktp_chan_send ktp_load_monitor #(.REGISTER("out_data")) u_load_out_data (.clk(clk), .load(send_valid && ready_seen));
bind ktp_engine_outbox ktp_load_monitor #(.REGISTER("hold_data")) u_load_hold_data (.clk(clk), .load(load));

// SRAM WRAPPERS
bind ktp_sram_2p512x32 ktp_load_monitor #(.REGISTER("read_address_q")) u_load_read_address_q (.clk(clk), .load(read_enable));
bind ktp_sram_2p512x32 ktp_load_monitor #(.REGISTER("write_address_q")) u_load_write_address_q (.clk(clk), .load(write_enable));
bind ktp_sram_1p512x64 ktp_load_monitor #(.REGISTER("address_q")) u_load_address_q (.clk(clk), .load(request));
bind ktp_sram_1p512x64 ktp_load_monitor #(.REGISTER("write_data_q")) u_load_write_data_q (.clk(clk), .load(request && write));
bind ktp_sram_1p256x32 ktp_load_monitor #(.REGISTER("address_q")) u_load_address_q (.clk(clk), .load(request));
bind ktp_sram_1p256x32 ktp_load_monitor #(.REGISTER("write_data_q")) u_load_write_data_q (.clk(clk), .load(request && write));

// GATED WORKING REGISTERS
// Each of the 32 registers loads at the edges where its own clock gate is enabled.
bind ktp_clock_gate ktp_load_monitor #(.REGISTER("value")) u_load_value (.clk(clk), .load(enable));

// ENGINE
bind ktp_engine ktp_load_monitor #(.REGISTER("frame_tag")) u_load_frame_tag (.clk(clk), .load(frame_start));
bind ktp_engine_constants ktp_load_monitor #(.REGISTER("value"), .COPIES(6)) u_load_value (.clk(clk),
  .load({write_enable && write_index == 4'd5, write_enable && write_index == 4'd4, write_enable && write_index == 4'd3,
         write_enable && write_index == 4'd2, write_enable && write_index == 4'd1, frame_start}));

// THREAD STATE
// The branches of the thread's update give these loads; frame_start reaches thread 0 alone.
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_0 (.clk(clk),
  .load(frame_start || (g_thread[0].take_first || g_thread[0].take_next) || g_thread[0].branch_hit
        || (!(g_thread[0].retire_hit && retire_end) && !(g_thread[0].retire_hit || g_thread[0].load_hit) && g_thread[0].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_0 (.clk(clk),
  .load(!frame_start && (g_thread[0].take_first || g_thread[0].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_0 (.clk(clk),
  .load((!frame_start && (g_thread[0].take_first || g_thread[0].take_next)) || (g_thread[0].effect_hit && effect_outcome[3]) || (g_thread[0].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_0 (.clk(clk),
  .load((!frame_start && (g_thread[0].take_first || g_thread[0].take_next)) || (g_thread[0].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_0 (.clk(clk),
  .load(g_thread[0].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_0 (.clk(clk),
  .load(g_thread[0].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_1 (.clk(clk),
  .load(1'b0 || (g_thread[1].take_first || g_thread[1].take_next) || g_thread[1].branch_hit
        || (!(g_thread[1].retire_hit && retire_end) && !(g_thread[1].retire_hit || g_thread[1].load_hit) && g_thread[1].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_1 (.clk(clk),
  .load(!1'b0 && (g_thread[1].take_first || g_thread[1].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_1 (.clk(clk),
  .load((!1'b0 && (g_thread[1].take_first || g_thread[1].take_next)) || (g_thread[1].effect_hit && effect_outcome[3]) || (g_thread[1].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_1 (.clk(clk),
  .load((!1'b0 && (g_thread[1].take_first || g_thread[1].take_next)) || (g_thread[1].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_1 (.clk(clk),
  .load(g_thread[1].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_1 (.clk(clk),
  .load(g_thread[1].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_2 (.clk(clk),
  .load(1'b0 || (g_thread[2].take_first || g_thread[2].take_next) || g_thread[2].branch_hit
        || (!(g_thread[2].retire_hit && retire_end) && !(g_thread[2].retire_hit || g_thread[2].load_hit) && g_thread[2].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_2 (.clk(clk),
  .load(!1'b0 && (g_thread[2].take_first || g_thread[2].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_2 (.clk(clk),
  .load((!1'b0 && (g_thread[2].take_first || g_thread[2].take_next)) || (g_thread[2].effect_hit && effect_outcome[3]) || (g_thread[2].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_2 (.clk(clk),
  .load((!1'b0 && (g_thread[2].take_first || g_thread[2].take_next)) || (g_thread[2].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_2 (.clk(clk),
  .load(g_thread[2].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_2 (.clk(clk),
  .load(g_thread[2].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_3 (.clk(clk),
  .load(1'b0 || (g_thread[3].take_first || g_thread[3].take_next) || g_thread[3].branch_hit
        || (!(g_thread[3].retire_hit && retire_end) && !(g_thread[3].retire_hit || g_thread[3].load_hit) && g_thread[3].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_3 (.clk(clk),
  .load(!1'b0 && (g_thread[3].take_first || g_thread[3].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_3 (.clk(clk),
  .load((!1'b0 && (g_thread[3].take_first || g_thread[3].take_next)) || (g_thread[3].effect_hit && effect_outcome[3]) || (g_thread[3].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_3 (.clk(clk),
  .load((!1'b0 && (g_thread[3].take_first || g_thread[3].take_next)) || (g_thread[3].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_3 (.clk(clk),
  .load(g_thread[3].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_3 (.clk(clk),
  .load(g_thread[3].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_4 (.clk(clk),
  .load(1'b0 || (g_thread[4].take_first || g_thread[4].take_next) || g_thread[4].branch_hit
        || (!(g_thread[4].retire_hit && retire_end) && !(g_thread[4].retire_hit || g_thread[4].load_hit) && g_thread[4].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_4 (.clk(clk),
  .load(!1'b0 && (g_thread[4].take_first || g_thread[4].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_4 (.clk(clk),
  .load((!1'b0 && (g_thread[4].take_first || g_thread[4].take_next)) || (g_thread[4].effect_hit && effect_outcome[3]) || (g_thread[4].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_4 (.clk(clk),
  .load((!1'b0 && (g_thread[4].take_first || g_thread[4].take_next)) || (g_thread[4].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_4 (.clk(clk),
  .load(g_thread[4].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_4 (.clk(clk),
  .load(g_thread[4].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_5 (.clk(clk),
  .load(1'b0 || (g_thread[5].take_first || g_thread[5].take_next) || g_thread[5].branch_hit
        || (!(g_thread[5].retire_hit && retire_end) && !(g_thread[5].retire_hit || g_thread[5].load_hit) && g_thread[5].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_5 (.clk(clk),
  .load(!1'b0 && (g_thread[5].take_first || g_thread[5].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_5 (.clk(clk),
  .load((!1'b0 && (g_thread[5].take_first || g_thread[5].take_next)) || (g_thread[5].effect_hit && effect_outcome[3]) || (g_thread[5].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_5 (.clk(clk),
  .load((!1'b0 && (g_thread[5].take_first || g_thread[5].take_next)) || (g_thread[5].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_5 (.clk(clk),
  .load(g_thread[5].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_5 (.clk(clk),
  .load(g_thread[5].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_6 (.clk(clk),
  .load(1'b0 || (g_thread[6].take_first || g_thread[6].take_next) || g_thread[6].branch_hit
        || (!(g_thread[6].retire_hit && retire_end) && !(g_thread[6].retire_hit || g_thread[6].load_hit) && g_thread[6].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_6 (.clk(clk),
  .load(!1'b0 && (g_thread[6].take_first || g_thread[6].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_6 (.clk(clk),
  .load((!1'b0 && (g_thread[6].take_first || g_thread[6].take_next)) || (g_thread[6].effect_hit && effect_outcome[3]) || (g_thread[6].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_6 (.clk(clk),
  .load((!1'b0 && (g_thread[6].take_first || g_thread[6].take_next)) || (g_thread[6].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_6 (.clk(clk),
  .load(g_thread[6].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_6 (.clk(clk),
  .load(g_thread[6].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_pc")) u_load_thread_pc_7 (.clk(clk),
  .load(1'b0 || (g_thread[7].take_first || g_thread[7].take_next) || g_thread[7].branch_hit
        || (!(g_thread[7].retire_hit && retire_end) && !(g_thread[7].retire_hit || g_thread[7].load_hit) && g_thread[7].accept_hit)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_track")) u_load_thread_track_7 (.clk(clk),
  .load(!1'b0 && (g_thread[7].take_first || g_thread[7].take_next)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_outcome")) u_load_thread_outcome_7 (.clk(clk),
  .load((!1'b0 && (g_thread[7].take_first || g_thread[7].take_next)) || (g_thread[7].effect_hit && effect_outcome[3]) || (g_thread[7].branch_hit && branch_outcome[3])));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_status")) u_load_thread_status_7 (.clk(clk),
  .load((!1'b0 && (g_thread[7].take_first || g_thread[7].take_next)) || (g_thread[7].load_hit && load_fetch)));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("thread_register")) u_load_thread_register_7 (.clk(clk),
  .load(g_thread[7].accept_hit && accept_load));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("fetch_class")) u_load_fetch_class_7 (.clk(clk),
  .load(g_thread[7].load_hit && load_fetch));
bind ktp_engine_threads ktp_load_monitor #(.REGISTER("track_class"), .COPIES(32)) u_load_track_class (.clk(clk),
  .load({g_track[31].activate, g_track[30].activate, g_track[29].activate, g_track[28].activate, g_track[27].activate, g_track[26].activate, g_track[25].activate, g_track[24].activate, g_track[23].activate, g_track[22].activate, g_track[21].activate, g_track[20].activate, g_track[19].activate, g_track[18].activate, g_track[17].activate, g_track[16].activate, g_track[15].activate, g_track[14].activate, g_track[13].activate, g_track[12].activate, g_track[11].activate, g_track[10].activate, g_track[9].activate, g_track[8].activate, g_track[7].activate, g_track[6].activate, g_track[5].activate, g_track[4].activate, g_track[3].activate, g_track[2].activate, g_track[1].activate, g_track[0].activate}));

// DISTRIBUTOR
// A header clears the 128 presence bits of its half, and each measurement sets one.
bind ktp_dist ktp_load_monitor #(.REGISTER("present"), .COPIES(256)) u_load_present (.clk(clk),
  .load({{128{accept_header && next_parity}} | ({128{set_present && open_parity}} & (128'd1 << head_track)),
         {128{accept_header && !next_parity}} | ({128{set_present && !open_parity}} & (128'd1 << head_track))}));
bind ktp_dist ktp_load_monitor #(.REGISTER("capture_word")) u_load_capture_word (.clk(clk), .load(meas_ready_q));
bind ktp_dist ktp_load_monitor #(.REGISTER("skid_word")) u_load_skid_word (.clk(clk), .load(meas_ready_q && !skid_valid));
bind ktp_dist ktp_load_monitor #(.REGISTER("pending_tag")) u_load_pending_tag (.clk(clk), .load(accept_header));
bind ktp_dist ktp_load_monitor #(.REGISTER("pending_dt")) u_load_pending_dt (.clk(clk), .load(accept_header));
bind ktp_dist ktp_load_monitor #(.REGISTER("asc_innov_data")) u_load_asc_innov_data (.clk(clk), .load(innov_load));
bind ktp_dist ktp_load_monitor #(.REGISTER("innov_skid_data")) u_load_innov_skid_data (.clk(clk), .load(!innov_skid_valid));

// COLLECTOR
bind ktp_collect ktp_load_monitor #(.REGISTER("slot"), .COPIES(4)) u_load_slot (.clk(clk),
  .load({take_beat && slot_index == 2'd3, take_beat && slot_index == 2'd2, take_beat && slot_index == 2'd1,
         take_beat && slot_index == 2'd0}));
bind ktp_collect ktp_load_monitor #(.REGISTER("obj_data")) u_load_obj_data (.clk(clk), .load(obj_load));
bind ktp_collect ktp_load_monitor #(.REGISTER("report_left_tag")) u_load_report_left_tag (.clk(clk), .load(obj_valid && obj_ready));
bind ktp_collect ktp_load_monitor #(.REGISTER("reports_in"), .COPIES(4)) u_load_reports_in (.clk(clk), .load(rpt_valid & rpt_last));
bind ktp_collect ktp_load_monitor #(.REGISTER("reports_out"), .COPIES(4)) u_load_reports_out (.clk(clk),
  .load({4{obj_taken}} & (4'd1 << obj_taken_engine)));

// DIVIDER
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("exponent")) u_load_exponent (.clk(clk), .load(start));
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("divisor_fraction")) u_load_divisor_fraction (.clk(clk), .load(start));
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("divisor_triple")) u_load_divisor_triple (.clk(clk), .load(start));
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("remainder")) u_load_remainder (.clk(clk), .load(start || running));
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("root")) u_load_root (.clk(clk), .load(start || running));
bind ktp_divsqrt ktp_load_monitor #(.REGISTER("radicand_tail")) u_load_radicand_tail (.clk(clk), .load(start || running));

// REGISTERS
bind ktp_regs ktp_load_monitor #(.REGISTER("frame_count")) u_load_frame_count (.clk(clk), .load(frame_finished != 2'b00));
bind ktp_regs ktp_load_monitor #(.REGISTER("frame_tag"), .COPIES(2)) u_load_frame_tag (.clk(clk), .load(frame_start));
bind ktp_regs ktp_load_monitor #(.REGISTER("timer"), .COPIES(2)) u_load_timer (.clk(clk),
  .load(frame_start | (~timer_stop & timer_running & {timer[1] != 16'hFFFF, timer[0] != 16'hFFFF})));
bind ktp_regs ktp_load_monitor #(.REGISTER("report_time"), .COPIES(2)) u_load_report_time (.clk(clk),
  .load(~frame_start & ~timer_stop & timer_running
        & {report_left && report_left_tag == frame_tag[1], report_left && report_left_tag == frame_tag[0]}));
bind ktp_regs ktp_load_monitor #(.REGISTER("cycles_last")) u_load_cycles_last (.clk(clk), .load(timer_stop != 2'b00));
bind ktp_regs ktp_load_monitor #(.REGISTER("cycles_worst")) u_load_cycles_worst (.clk(clk), .load(above_worst != 2'b00));
