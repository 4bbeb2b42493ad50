// Clock gate enables of release 3.0, each counted for every register group that its gate clocks.

// Each monitor reads the enable input of the gates by hierarchical name, so it counts exactly the
// edges at which the gates pass the clock. The test enable is low throughout the workload.

// CHANNELS
bind ktp_chan_recv ktp_load_monitor #(.REGISTERS("capture_data")) u_load_capture (.clk(clk),
  .load(u_capture_gate.enable));
bind ktp_chan_recv ktp_load_monitor #(.REGISTERS("g_entry[*].value"), .COPIES(4)) u_load_entry (.clk(clk),
  .load({g_entry[3].u_gate.enable, g_entry[2].u_gate.enable, g_entry[1].u_gate.enable, g_entry[0].u_gate.enable}));
bind ktp_chan_send ktp_load_monitor #(.REGISTERS("out_data")) u_load_data (.clk(clk), .load(u_gate.enable));
bind ktp_engine_outbox ktp_load_monitor #(.REGISTERS("hold_data")) u_load_hold (.clk(clk), .load(u_hold_gate.enable));

// SRAM WRAPPERS
bind ktp_sram_2p512x32 ktp_load_monitor #(.REGISTERS("read_address_q")) u_load_read_address (.clk(clk),
  .load(u_read_address_gate.enable));
bind ktp_sram_2p512x32 ktp_load_monitor #(.REGISTERS("write_address_q")) u_load_write_address (.clk(clk),
  .load(u_write_address_gate.enable));
bind ktp_sram_2p512x32 ktp_load_monitor #(.REGISTERS("read_data")) u_load_read_data (.clk(clk),
  .load(u_read_data_gate.enable));
bind ktp_sram_1p512x64 ktp_load_monitor #(.REGISTERS("address_q")) u_load_address (.clk(clk),
  .load(u_address_gate.enable));
bind ktp_sram_1p512x64 ktp_load_monitor #(.REGISTERS("write_data_q")) u_load_write_data (.clk(clk),
  .load(u_write_data_gate.enable));
bind ktp_sram_1p512x64 ktp_load_monitor #(.REGISTERS("read_data")) u_load_read_data (.clk(clk),
  .load(u_read_data_gate.enable));
bind ktp_sram_1p256x32 ktp_load_monitor #(.REGISTERS("address_q")) u_load_address (.clk(clk),
  .load(u_address_gate.enable));
bind ktp_sram_1p256x32 ktp_load_monitor #(.REGISTERS("write_data_q")) u_load_write_data (.clk(clk),
  .load(u_write_data_gate.enable));
bind ktp_sram_1p256x32 ktp_load_monitor #(.REGISTERS("read_data")) u_load_read_data (.clk(clk),
  .load(u_read_data_gate.enable));

// ENGINE
bind ktp_engine ktp_load_monitor #(.REGISTERS("frame_tag")) u_load_frame (.clk(clk), .load(u_frame_gate.enable));
bind ktp_engine ktp_load_monitor #(.REGISTERS("pick_pc pick_thread pick_track")) u_load_pick (.clk(clk),
  .load(u_pick_gate.enable));
bind ktp_engine ktp_load_monitor #(
  .REGISTERS("issue_pc issue_scratch_base issue_thread issue_track issue_track_base issue_word")
) u_load_issue (.clk(clk), .load(u_issue_gate.enable));
bind ktp_engine ktp_load_monitor #(.REGISTERS("s0")) u_load_s0 (.clk(clk), .load(g_stage_gate[0].u_gate.enable));
bind ktp_engine ktp_load_monitor #(.REGISTERS("s1")) u_load_s1 (.clk(clk), .load(g_stage_gate[1].u_gate.enable));
bind ktp_engine ktp_load_monitor #(.REGISTERS("s2")) u_load_s2 (.clk(clk), .load(g_stage_gate[2].u_gate.enable));
bind ktp_engine ktp_load_monitor #(.REGISTERS("late"), .COPIES(4)) u_load_late (.clk(clk),
  .load({g_stage_gate[6].u_gate.enable, g_stage_gate[5].u_gate.enable, g_stage_gate[4].u_gate.enable,
         g_stage_gate[3].u_gate.enable}));
bind ktp_engine ktp_load_monitor #(.REGISTERS("s7")) u_load_s7 (.clk(clk), .load(g_stage_gate[7].u_gate.enable));
bind ktp_engine ktp_load_monitor #(
  .REGISTERS("branch_cond branch_flags branch_meta branch_outcome branch_target branch_track")
) u_load_branch (.clk(clk), .load(u_branch_gate.enable));
bind ktp_engine_constants ktp_load_monitor #(.REGISTERS("value"), .COPIES(6)) u_load_value (.clk(clk),
  .load({g_value[5].u_gate.enable, g_value[4].u_gate.enable, g_value[3].u_gate.enable, g_value[2].u_gate.enable,
         g_value[1].u_gate.enable, g_value[0].u_gate.enable}));
bind ktp_engine_operands ktp_load_monitor #(
  .REGISTERS("from_bank0 from_bank1 other_a other_b other_c")
) u_load_select (.clk(clk), .load(u_select_gate.enable));
bind ktp_engine_operands ktp_load_monitor #(
  .REGISTERS("a_positive a_sign b_sign either_nan high_above high_below low_above low_below")
) u_load_compare (.clk(clk), .load(u_compare_gate.enable));
bind ktp_engine_registers ktp_load_monitor #(
  .REGISTERS("g_thread[*].g_register[*].value"),
  .COPIES(32)
) u_load_value (.clk(clk),
  .load({g_thread[7].g_register[3].u_gate.enable, g_thread[7].g_register[2].u_gate.enable,
         g_thread[7].g_register[1].u_gate.enable, g_thread[7].g_register[0].u_gate.enable,
         g_thread[6].g_register[3].u_gate.enable, g_thread[6].g_register[2].u_gate.enable,
         g_thread[6].g_register[1].u_gate.enable, g_thread[6].g_register[0].u_gate.enable,
         g_thread[5].g_register[3].u_gate.enable, g_thread[5].g_register[2].u_gate.enable,
         g_thread[5].g_register[1].u_gate.enable, g_thread[5].g_register[0].u_gate.enable,
         g_thread[4].g_register[3].u_gate.enable, g_thread[4].g_register[2].u_gate.enable,
         g_thread[4].g_register[1].u_gate.enable, g_thread[4].g_register[0].u_gate.enable,
         g_thread[3].g_register[3].u_gate.enable, g_thread[3].g_register[2].u_gate.enable,
         g_thread[3].g_register[1].u_gate.enable, g_thread[3].g_register[0].u_gate.enable,
         g_thread[2].g_register[3].u_gate.enable, g_thread[2].g_register[2].u_gate.enable,
         g_thread[2].g_register[1].u_gate.enable, g_thread[2].g_register[0].u_gate.enable,
         g_thread[1].g_register[3].u_gate.enable, g_thread[1].g_register[2].u_gate.enable,
         g_thread[1].g_register[1].u_gate.enable, g_thread[1].g_register[0].u_gate.enable,
         g_thread[0].g_register[3].u_gate.enable, g_thread[0].g_register[2].u_gate.enable,
         g_thread[0].g_register[1].u_gate.enable, g_thread[0].g_register[0].u_gate.enable}));
bind ktp_engine_threads ktp_load_monitor #(
  .REGISTERS("thread_job thread_ready thread_pc thread_track thread_outcome thread_status thread_register thread_init thread_drop fetch_class"),
  .COPIES(8)
) u_load_thread (.clk(clk),
  .load({g_thread[7].u_gate.enable, g_thread[6].u_gate.enable, g_thread[5].u_gate.enable, g_thread[4].u_gate.enable,
         g_thread[3].u_gate.enable, g_thread[2].u_gate.enable, g_thread[1].u_gate.enable, g_thread[0].u_gate.enable}));
bind ktp_engine_threads ktp_load_monitor #(.REGISTERS("track_active")) u_load_active (.clk(clk),
  .load(u_active_gate.enable));
bind ktp_engine_threads ktp_load_monitor #(.REGISTERS("track_class")) u_load_class (.clk(clk),
  .load(u_class_gate.enable));

// MULTIPLY-ADD
bind ktp_fma ktp_load_monitor #(
  .REGISTERS("addend_1 addend_sign_1 exp_1 inf_1 inf_sign_1 nan_1 product_carry_1 product_sign_1 product_sum_1 sticky_1")
) u_load_stage_1 (.clk(clk), .load(u_stage_1_gate.enable));
bind ktp_fma ktp_load_monitor #(
  .REGISTERS("addend_sign_2 exp_2 inf_2 inf_sign_2 nan_2 product_sign_2 sticky_2 total_2")
) u_load_stage_2 (.clk(clk), .load(u_stage_2_gate.enable));
bind ktp_fma ktp_load_monitor #(
  .REGISTERS("exp_3 inf_3 inf_sign_3 leading_zeros_3 magnitude_3 nan_3 sign_3 sticky_3 zero_3")
) u_load_stage_3 (.clk(clk), .load(u_stage_3_gate.enable));
bind ktp_fma ktp_load_monitor #(
  .REGISTERS("exp_4 inf_4 inf_sign_4 mantissa_4 nan_4 round_4 sign_4 sticky_4 zero_4")
) u_load_stage_4 (.clk(clk), .load(u_stage_4_gate.enable));
bind ktp_fma ktp_load_monitor #(.REGISTERS("result")) u_load_result (.clk(clk), .load(u_result_gate.enable));

// APB
bind ktp_apb ktp_load_monitor #(.REGISTERS("apb_prdata")) u_load_prdata (.clk(pclk), .load(u_prdata_gate.enable));
bind ktp_apb ktp_load_monitor #(
  .REGISTERS("request_address request_write request_write_data")
) u_load_request (.clk(pclk), .load(u_request_gate.enable));
bind ktp_apb_bridge ktp_load_monitor #(.REGISTERS("read_data")) u_load_read_data (.clk(clk),
  .load(u_read_data_gate.enable));

// DISTRIBUTOR
bind ktp_dist ktp_load_monitor #(.REGISTERS("capture_word")) u_load_capture (.clk(clk), .load(u_capture_gate.enable));
bind ktp_dist ktp_load_monitor #(.REGISTERS("skid_word")) u_load_skid (.clk(clk), .load(u_skid_gate.enable));
bind ktp_dist ktp_load_monitor #(.REGISTERS("present"), .COPIES(2)) u_load_present (.clk(clk),
  .load({g_present[1].u_gate.enable, g_present[0].u_gate.enable}));
bind ktp_dist ktp_load_monitor #(.REGISTERS("pending_tag pending_dt")) u_load_pending (.clk(clk),
  .load(u_pending_gate.enable));
bind ktp_dist ktp_load_monitor #(
  .REGISTERS("fetch_engine fetch_parity fetch_thread fetch_track")
) u_load_fetch (.clk(clk), .load(u_fetch_gate.enable));
bind ktp_dist ktp_load_monitor #(.REGISTERS("reply_flags reply_has_data reply_status")) u_load_reply (.clk(clk),
  .load(u_reply_gate.enable));
bind ktp_dist ktp_load_monitor #(.REGISTERS("asc_innov_data")) u_load_innov_data (.clk(clk),
  .load(u_innov_data_gate.enable));
bind ktp_dist ktp_load_monitor #(.REGISTERS("innov_skid_data")) u_load_innov_skid (.clk(clk),
  .load(u_innov_skid_gate.enable));

// COLLECTOR
bind ktp_collect ktp_load_monitor #(.REGISTERS("slot"), .COPIES(4)) u_load_slot (.clk(clk),
  .load({g_slot[3].u_gate.enable, g_slot[2].u_gate.enable, g_slot[1].u_gate.enable, g_slot[0].u_gate.enable}));
bind ktp_collect ktp_load_monitor #(.REGISTERS("obj_data")) u_load_obj_data (.clk(clk), .load(u_obj_data_gate.enable));
bind ktp_collect ktp_load_monitor #(.REGISTERS("report_left_tag")) u_load_tag (.clk(clk), .load(u_tag_gate.enable));

// DIVIDER
bind ktp_divsqrt ktp_load_monitor #(
  .REGISTERS("sign exponent divisor_fraction divisor_triple op_sqrt special special_infinite special_nan thread")
) u_load_operand (.clk(clk), .load(u_operand_gate.enable));
bind ktp_divsqrt ktp_load_monitor #(.REGISTERS("remainder root radicand_tail")) u_load_recurrence (.clk(clk),
  .load(u_recurrence_gate.enable));
bind ktp_divsqrt ktp_load_monitor #(.REGISTERS("trip_count trip_max")) u_load_trip (.clk(clk),
  .load(u_trip_gate.enable));

// REGISTERS
bind ktp_regs ktp_load_monitor #(.REGISTERS("frame_count")) u_load_count (.clk(clk), .load(u_count_gate.enable));
bind ktp_regs ktp_load_monitor #(.REGISTERS("timer"), .COPIES(2)) u_load_timer (.clk(clk),
  .load({g_timer[1].u_timer_gate.enable, g_timer[0].u_timer_gate.enable}));
bind ktp_regs ktp_load_monitor #(.REGISTERS("frame_tag"), .COPIES(2)) u_load_tag (.clk(clk),
  .load({g_timer[1].u_tag_gate.enable, g_timer[0].u_tag_gate.enable}));
bind ktp_regs ktp_load_monitor #(.REGISTERS("report_time"), .COPIES(2)) u_load_report (.clk(clk),
  .load({g_timer[1].u_report_gate.enable, g_timer[0].u_report_gate.enable}));
bind ktp_regs ktp_load_monitor #(.REGISTERS("cycles_last cycles_worst")) u_load_record (.clk(clk),
  .load(u_record_gate.enable));
bind ktp_regs ktp_load_monitor #(.REGISTERS("error_count")) u_load_error (.clk(clk), .load(u_error_gate.enable));
