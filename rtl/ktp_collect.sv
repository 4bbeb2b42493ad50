// Object-list collector: whole reports from the engines in round-robin order onto obj_*.
module ktp_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,

  // engines
  input  logic [3:0]       rpt_valid,
  output logic [3:0]       rpt_ready,
  input  logic [3:0][63:0] rpt_data,
  input  logic [3:0]       rpt_last,

  // object list
  output logic             obj_valid,
  input  logic             obj_ready,
  output logic [255:0]     obj_data,

  // frame ends
  input  logic [3:0]       done_event,
  input  logic [3:0]       done_parity,
  output logic [1:0]       frame_waiting,    // a finished frame still has reports inside the collector
  output logic             report_left,      // a report left on obj_* one cycle earlier
  output logic [15:0]      report_left_tag
);

  // ENGINE CHANNELS
  logic [3:0]       beat_valid;
  logic [3:0][64:0] beat_word;
  logic [3:0]       beat_pop;

  for (genvar engine = 0; engine < 4; engine++) begin : g_report_recv
    ktp_chan_recv #(
      .WIDTH (65)
    ) u_recv (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (rpt_valid[engine]),
      .in_data     ({rpt_last[engine], rpt_data[engine]}),
      .in_ready    (rpt_ready[engine]),
      .recv_valid  (beat_valid[engine]),
      .recv_data   (beat_word[engine]),
      .recv_ready  (beat_pop[engine])
    );
  end

  // REPORT GRANT
  // An engine keeps the grant from its first beat to the beat marked last.
  logic        locked;
  logic [1:0]  owner;
  logic        grant_valid;
  logic [1:0]  grant_index;
  logic        lock_start;
  logic        take_beat;
  logic [64:0] owner_beat;

  ktp_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (beat_valid),
    .advance     (lock_start),
    .grant_valid (grant_valid),
    .grant_index (grant_index)
  );

  assign lock_start = !locked && grant_valid;
  assign owner_beat = beat_word[owner];

  // ASSEMBLY
  // The assembly register is also the skid entry in front of the output
  // register, so obj_ready reaches only the output valid and gate enable.
  logic [3:0][63:0] slot;
  logic [1:0]       slot_index;
  logic             assembled;
  logic [1:0]       assembled_engine;
  logic             obj_load;
  logic [1:0]       obj_engine;

  assign take_beat = locked && !assembled && beat_valid[owner];
  assign obj_load = assembled && (!obj_valid || obj_ready);

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      beat_pop[engine] = take_beat && (owner == 2'(engine));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= '0;
      slot_index <= '0;
      assembled <= 1'b0;
      assembled_engine <= '0;
    end else begin
      if (lock_start) begin
        locked <= 1'b1;
        owner <= grant_index;
      end
      if (take_beat) begin
        slot_index <= owner_beat[64] ? 2'd0 : slot_index + 2'd1;
      end
      if (take_beat && owner_beat[64]) begin
        locked <= 1'b0;
        assembled <= 1'b1;
        assembled_engine <= owner;
      end else if (obj_load) begin
        assembled <= 1'b0;
      end
    end
  end

  // The engine number goes into track id [6:5], report bits [230:229].
  for (genvar index = 0; index < 4; index++) begin : g_slot
    logic slot_clk;

    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_beat && (slot_index == 2'(index))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    if (index == 3) begin : g_engine_field
      always_ff @(posedge slot_clk) begin
        slot[index] <= {owner_beat[63:39], owner, owner_beat[36:0]};
      end
    end else begin : g_plain
      always_ff @(posedge slot_clk) begin
        slot[index] <= owner_beat[63:0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obj_valid <= 1'b0;
      obj_engine <= '0;
    end else if (obj_load) begin
      obj_valid <= 1'b1;
      obj_engine <= assembled_engine;
    end else if (obj_ready) begin
      obj_valid <= 1'b0;
    end
  end

  logic obj_data_clk;

  ktp_clock_gate u_obj_data_gate (
    .clk         (clk),
    .enable      (obj_load),
    .test_enable (test_enable),
    .gated_clk   (obj_data_clk)
  );

  always_ff @(posedge obj_data_clk) begin
    obj_data <= {slot[3], slot[2], slot[1], slot[0]};
  end

  // FRAME END TRACKING
  // Reports are counted per engine as their last beat enters and as they leave
  // on obj_*. At an engine's done the count in marks its frame's last report,
  // and the frame is waiting until the count out reaches it.
  logic [3:0][2:0]      reports_in;
  logic [3:0][2:0]      reports_out;
  logic                 obj_taken;
  logic [1:0]           obj_taken_engine;
  logic [3:0][1:0]      end_wait;
  logic [3:0][1:0][2:0] end_index;

  logic tag_clk;

  ktp_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (obj_valid && obj_ready),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    report_left_tag <= obj_data[255:240];
  end

  assign report_left = obj_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_in <= '0;
      reports_out <= '0;
      obj_taken <= 1'b0;
      obj_taken_engine <= '0;
      end_wait <= '0;
      end_index <= '0;
    end else begin
      obj_taken <= obj_valid && obj_ready;
      obj_taken_engine <= obj_engine;
      for (int engine = 0; engine < 4; engine++) begin
        if (rpt_valid[engine] && rpt_last[engine]) begin
          reports_in[engine] <= reports_in[engine] + 3'd1;
        end
        if (obj_taken && (obj_taken_engine == 2'(engine))) begin
          reports_out[engine] <= reports_out[engine] + 3'd1;
        end
        for (int half = 0; half < 2; half++) begin
          if (done_event[engine] && (done_parity[engine] == half[0])) begin
            end_wait[engine][half] <= (reports_in[engine] != reports_out[engine]);
            end_index[engine][half] <= reports_in[engine];
          end else if (reports_out[engine] == end_index[engine][half]) begin
            end_wait[engine][half] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      frame_waiting[half] = 1'b0;
      for (int engine = 0; engine < 4; engine++) begin
        frame_waiting[half] = frame_waiting[half] || end_wait[engine][half];
      end
    end
  end

endmodule
