// Measurement distributor: frame rules, the measurement buffer, fetch answers and the innovation return.
module ktp_dist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,
  input  logic             memory_enable,

  // associator
  input  logic             asc_meas_valid,
  output logic             asc_meas_ready,
  input  logic [127:0]     asc_meas_data,
  output logic             asc_innov_valid,
  input  logic             asc_innov_ready,
  output logic [47:0]      asc_innov_data,

  // engines
  output logic [3:0]       frm_valid,
  input  logic [3:0]       frm_ready,
  output logic [3:0][15:0] frm_tag,
  output logic [3:0][31:0] frm_dt,
  input  logic [3:0]       mreq_valid,
  output logic [3:0]       mreq_ready,
  input  logic [3:0][3:0]  mreq_thread,
  input  logic [3:0][4:0]  mreq_track,
  output logic [3:0]       mrsp_valid,
  input  logic [3:0]       mrsp_ready,
  output logic [3:0][3:0]  mrsp_thread,
  output logic [3:0][71:0] mrsp_data,
  input  logic [3:0]       inov_valid,
  output logic [3:0]       inov_ready,
  input  logic [3:0][45:0] inov_data,
  input  logic [3:0]       sts_done,

  // control and events
  input  logic             hold,
  output logic             idle,
  output logic             header_held,
  output logic [3:0]       done_event,       // an engine finished its frame
  output logic [3:0]       engine_parity,    // buffer half of each engine's frame
  output logic [1:0]       frame_start,      // first hand-over of the frame in that half
  output logic [15:0]      start_tag,        // frame tag, valid with frame_start
  output logic [1:0]       frame_finished,   // all four engines finished the frame in that half
  output logic             error_trailer,
  output logic             error_duplicate,
  output logic             error_format
);

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_MEASUREMENT = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  localparam logic [1:0] STATUS_NOT_YET = 2'd0;
  localparam logic [1:0] STATUS_NONE = 2'd1;
  localparam logic [1:0] STATUS_PRESENT = 2'd2;

  // ASSOCIATOR INPUT BUFFER
  // Two entries: the capture flop at the port and a skid entry behind it.
  logic         meas_ready_q;
  logic         capture_valid;
  logic [127:0] capture_word;
  logic         skid_valid;
  logic [127:0] skid_word;
  logic         capture_valid_next;
  logic         skid_valid_next;
  logic         head_valid;
  logic [127:0] head_word;
  logic         head_pop;

  always_comb begin
    capture_valid_next = capture_valid;
    skid_valid_next = skid_valid;
    if (meas_ready_q) begin
      capture_valid_next = asc_meas_valid;
      skid_valid_next = (skid_valid || capture_valid) && !head_pop;
    end else if (head_pop && skid_valid) begin
      skid_valid_next = 1'b0;
    end else if (head_pop) begin
      capture_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_ready_q <= 1'b0;
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      meas_ready_q <= !(capture_valid_next && skid_valid_next);
      capture_valid <= capture_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The capture flop is clocked only for a beat on the port, and the skid entry
  // only when it takes a valid capture word. A word is read only with its valid
  // flag, so an entry that keeps an older word in between is never looked at.
  // The capture gate's enable is the only load of asc_meas_valid besides the
  // valid and ready flops.
  logic capture_clk;
  logic skid_clk;

  ktp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (meas_ready_q && asc_meas_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= asc_meas_data;
  end

  ktp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (meas_ready_q && !skid_valid && capture_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= capture_word;
  end

  assign asc_meas_ready = meas_ready_q;
  assign head_valid = skid_valid || capture_valid;
  assign head_word = skid_valid ? skid_word : capture_word;

  // FRAME STATE
  logic              frame_open;
  logic              open_parity;
  logic              next_parity;
  logic [1:0]        closed;
  logic [1:0][127:0] present;
  logic              pending_valid;
  logic              pending_parity;
  logic [15:0]       pending_tag;
  logic [31:0]       pending_dt;
  logic [3:0]        handed;
  logic [3:0]        engine_active;
  logic [1:0]        half_busy;
  logic [1:0]        half_busy_q;
  logic [3:0]        frm_send_valid;
  logic [3:0]        frm_send_ready;
  logic [3:0]        frm_taken;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_busy[half] = pending_valid && (pending_parity == half[0]);
      for (int engine = 0; engine < 4; engine++) begin
        if (engine_active[engine] && (engine_parity[engine] == half[0])) begin
          half_busy[half] = 1'b1;
        end
      end
    end
  end

  // WORD DECODING
  logic [1:0] head_kind;
  logic [6:0] head_track;
  logic       present_hit;
  logic       write_phase;
  logic       port_free;
  logic       write_request;
  logic       set_present;
  logic       close_frame;
  logic       accept_header;
  logic       count_trailer;
  logic       count_duplicate;
  logic       count_format;

  assign head_kind = head_word[127:126];
  assign head_track = head_word[102:96];
  assign present_hit = present[open_parity][head_track];

  always_comb begin
    head_pop = 1'b0;
    write_request = 1'b0;
    set_present = 1'b0;
    close_frame = 1'b0;
    accept_header = 1'b0;
    count_trailer = 1'b0;
    count_duplicate = 1'b0;
    count_format = 1'b0;
    if (head_valid) begin
      case (head_kind)
        KIND_HEADER: begin
          if (frame_open) begin
            close_frame = 1'b1;
            count_trailer = 1'b1;
          end else if (!pending_valid) begin
            accept_header = 1'b1;
            head_pop = 1'b1;
          end
        end
        KIND_MEASUREMENT: begin
          if (!frame_open) begin
            count_format = 1'b1;
            head_pop = 1'b1;
          end else if (!write_phase && present_hit) begin
            count_duplicate = 1'b1;
            head_pop = 1'b1;
          end else if (port_free) begin
            write_request = 1'b1;
            set_present = write_phase;
            head_pop = write_phase;
          end
        end
        KIND_TRAILER: begin
          if (frame_open) begin
            close_frame = 1'b1;
          end else begin
            count_format = 1'b1;
          end
          head_pop = 1'b1;
        end
        default: begin
          count_format = 1'b1;
          head_pop = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_trailer <= 1'b0;
      error_duplicate <= 1'b0;
      error_format <= 1'b0;
    end else begin
      error_trailer <= count_trailer;
      error_duplicate <= count_duplicate;
      error_format <= count_format;
    end
  end

  // FRAMES AND PRESENT BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      open_parity <= 1'b0;
      next_parity <= 1'b0;
      closed <= '0;
      write_phase <= 1'b0;
    end else begin
      if (write_request) begin
        write_phase <= !write_phase;
      end
      if (close_frame) begin
        frame_open <= 1'b0;
        closed[open_parity] <= 1'b1;
      end
      if (accept_header) begin
        frame_open <= 1'b1;
        open_parity <= next_parity;
        next_parity <= !next_parity;
        closed[next_parity] <= 1'b0;
      end
    end
  end

  // Each half's present bits are clocked when a measurement is stored in that
  // half or a header clears it.
  for (genvar half = 0; half < 2; half++) begin : g_present
    logic present_clk;

    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((set_present && (open_parity == 1'(half))) || (accept_header && (next_parity == 1'(half)))),
      .test_enable (test_enable),
      .gated_clk   (present_clk)
    );

    always_ff @(posedge present_clk or negedge rst_n) begin
      if (!rst_n) begin
        present[half] <= '0;
      end else if (accept_header && (next_parity == 1'(half))) begin
        present[half] <= '0;
      end else if (set_present && (open_parity == 1'(half))) begin
        present[half][head_track] <= 1'b1;
      end
    end
  end

  // A header waits only for the pending slot. The slot empties once the previous
  // header has reached all four engines, and each of them took it only after
  // finishing the frame that used the other half, so that half is free by then.
  always_ff @(posedge clk) begin
    if (rst_n && accept_header) begin
      assert (!half_busy[next_parity])
        else $error("ktp_dist: header taken into a buffer half still in use");
    end
  end

  // PENDING HEADER AND HAND-OVER
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      frm_send_valid[engine] = pending_valid && !handed[engine] && !engine_active[engine] && !hold;
    end
  end

  assign frm_taken = frm_send_valid & frm_send_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_parity <= 1'b0;
      handed <= '0;
    end else if (accept_header) begin
      pending_valid <= 1'b1;
      pending_parity <= next_parity;
      handed <= '0;
    end else begin
      handed <= handed | frm_taken;
      if ((handed | frm_taken) == 4'hF) begin
        pending_valid <= 1'b0;
      end
    end
  end

  logic pending_clk;

  ktp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept_header),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= head_word[111:96];
    pending_dt <= head_word[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_event <= '0;
      engine_active <= '0;
      engine_parity <= '0;
      half_busy_q <= '0;
      frame_start <= '0;
      frame_finished <= '0;
    end else begin
      done_event <= sts_done;
      engine_active <= (engine_active & ~done_event) | frm_taken;
      for (int engine = 0; engine < 4; engine++) begin
        if (frm_taken[engine]) begin
          engine_parity[engine] <= pending_parity;
        end
      end
      half_busy_q <= half_busy;
      frame_finished <= half_busy_q & ~half_busy;
      frame_start[0] <= (handed == 4'h0) && (frm_taken != 4'h0) && !pending_parity;
      frame_start[1] <= (handed == 4'h0) && (frm_taken != 4'h0) && pending_parity;
    end
  end

  assign start_tag = pending_tag;
  assign idle = !pending_valid && (engine_active == 4'h0);
  assign header_held = pending_valid && hold;

  for (genvar engine = 0; engine < 4; engine++) begin : g_frame_send
    ktp_chan_send #(
      .WIDTH (48)
    ) u_send (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .send_valid  (frm_send_valid[engine]),
      .send_data   ({pending_tag, pending_dt}),
      .send_ready  (frm_send_ready[engine]),
      .out_valid   (frm_valid[engine]),
      .out_data    ({frm_tag[engine], frm_dt[engine]}),
      .out_ready   (frm_ready[engine])
    );
  end

  // MEASUREMENT FETCH
  // One fetch at a time. A present measurement is read as two words in
  // consecutive cycles, flags first. A reply that finds the engine's channel not
  // ready is dropped and the request, still at the head of its buffer, is
  // answered again later.
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_LOOKUP,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_FLAGS,
    FETCH_REPLY
  } fetch_state_t;

  fetch_state_t     fetch_state;
  logic [3:0]       fetch_request_valid;
  logic [3:0][8:0]  fetch_request;
  logic [3:0]       fetch_request_pop;
  logic [3:0]       reply_send_valid;
  logic [3:0]       reply_send_ready;
  logic             fetch_grant_valid;
  logic [1:0]       fetch_grant;
  logic             fetch_start;
  logic [1:0]       fetch_engine;
  logic [3:0]       fetch_thread;
  logic [4:0]       fetch_track;
  logic             fetch_parity;
  logic             fetch_hit;
  logic             fetch_read;
  logic [1:0]       reply_status;
  logic             reply_has_data;
  logic [5:0]       reply_flags;
  logic [63:0]      buffer_read_data;
  logic [71:0]      reply_data;

  for (genvar engine = 0; engine < 4; engine++) begin : g_fetch_recv
    ktp_chan_recv #(
      .WIDTH (9)
    ) u_recv (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (mreq_valid[engine]),
      .in_data     ({mreq_thread[engine], mreq_track[engine]}),
      .in_ready    (mreq_ready[engine]),
      .recv_valid  (fetch_request_valid[engine]),
      .recv_data   (fetch_request[engine]),
      .recv_ready  (fetch_request_pop[engine])
    );
  end

  ktp_round_robin u_fetch_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fetch_request_valid & reply_send_ready),
    .advance     (fetch_start),
    .grant_valid (fetch_grant_valid),
    .grant_index (fetch_grant)
  );

  assign fetch_start = (fetch_state == FETCH_IDLE) && fetch_grant_valid;
  assign fetch_hit = present[fetch_parity][{fetch_engine, fetch_track}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_grant_valid) begin
            fetch_state <= FETCH_LOOKUP;
          end
        end
        FETCH_LOOKUP: begin
          fetch_state <= fetch_hit ? FETCH_READ : FETCH_REPLY;
        end
        FETCH_READ: begin
          fetch_state <= FETCH_WAIT;
        end
        FETCH_WAIT: begin
          fetch_state <= FETCH_FLAGS;
        end
        FETCH_FLAGS: begin
          fetch_state <= FETCH_REPLY;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  logic fetch_clk;
  logic reply_clk;

  ktp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_start),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_engine <= fetch_grant;
    fetch_thread <= fetch_request[fetch_grant][8:5];
    fetch_track <= fetch_request[fetch_grant][4:0];
    fetch_parity <= engine_parity[fetch_grant];
  end

  ktp_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      ((fetch_state == FETCH_LOOKUP) || (fetch_state == FETCH_FLAGS)),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (fetch_state == FETCH_LOOKUP) begin
      reply_status <= closed[fetch_parity] ? STATUS_NONE : STATUS_NOT_YET;
      reply_has_data <= 1'b0;
    end
    if (fetch_state == FETCH_FLAGS) begin
      reply_status <= STATUS_PRESENT;
      reply_has_data <= 1'b1;
      reply_flags <= buffer_read_data[5:0];
    end
  end

  assign reply_data = reply_has_data ? {reply_status, reply_flags, buffer_read_data} : {reply_status, 70'd0};

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      reply_send_valid[engine] = (fetch_state == FETCH_REPLY) && (fetch_engine == 2'(engine));
      fetch_request_pop[engine] = reply_send_valid[engine] && reply_send_ready[engine];
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_reply_send
    ktp_chan_send #(
      .WIDTH (76)
    ) u_send (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .send_valid  (reply_send_valid[engine]),
      .send_data   ({fetch_thread, reply_data}),
      .send_ready  (reply_send_ready[engine]),
      .out_valid   (mrsp_valid[engine]),
      .out_data    ({mrsp_thread[engine], mrsp_data[engine]}),
      .out_ready   (mrsp_ready[engine])
    );
  end

  // MEASUREMENT BUFFER
  // The fetch holds the port in its lookup and read cycles whether or not the
  // measurement is present, which keeps the lookup off the write path.
  logic [8:0]  buffer_address;
  logic [63:0] buffer_write_data;

  assign fetch_read = ((fetch_state == FETCH_LOOKUP) && fetch_hit) || (fetch_state == FETCH_READ);
  assign port_free = memory_enable && (fetch_state != FETCH_LOOKUP) && (fetch_state != FETCH_READ);
  assign buffer_address = fetch_read ? {fetch_parity, fetch_engine, fetch_track, (fetch_state == FETCH_LOOKUP)} : {open_parity, head_track, write_phase};
  assign buffer_write_data = write_phase ? {58'd0, head_word[109:104]} : head_word[63:0];

  ktp_sram_1p512x64 u_buffer (
    .clk           (clk),
    .test_enable   (test_enable),
    .memory_enable (memory_enable),
    .request       (fetch_read || write_request),
    .write         (write_request),
    .address       (buffer_address),
    .write_data    (buffer_write_data),
    .read_data     (buffer_read_data)
  );

  // INNOVATION RETURN
  logic [3:0]        innov_valid;
  logic [3:0][45:0]  innov_word;
  logic [3:0]        innov_pop;
  logic              innov_grant_valid;
  logic [1:0]        innov_grant;
  logic              innov_push;
  logic [47:0]       innov_push_data;
  logic              innov_skid_valid;
  logic [47:0]       innov_skid_data;
  logic              innov_load;

  for (genvar engine = 0; engine < 4; engine++) begin : g_innov_recv
    ktp_chan_recv #(
      .WIDTH (46)
    ) u_recv (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (inov_valid[engine]),
      .in_data     (inov_data[engine]),
      .in_ready    (inov_ready[engine]),
      .recv_valid  (innov_valid[engine]),
      .recv_data   (innov_word[engine]),
      .recv_ready  (innov_pop[engine])
    );
  end

  ktp_round_robin u_innov_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (innov_valid),
    .advance     (innov_push),
    .grant_valid (innov_grant_valid),
    .grant_index (innov_grant)
  );

  assign innov_push = innov_grant_valid && !innov_skid_valid;
  assign innov_push_data = {innov_word[innov_grant][45:37], innov_grant, innov_word[innov_grant][36:0]};

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      innov_pop[engine] = innov_push && (innov_grant == 2'(engine));
    end
  end

  // Output skid buffer: asc_innov_ready reaches only the output valid and the
  // output register's gate.
  assign innov_load = !asc_innov_valid || asc_innov_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asc_innov_valid <= 1'b0;
      innov_skid_valid <= 1'b0;
    end else if (innov_load) begin
      asc_innov_valid <= innov_skid_valid || innov_push;
      innov_skid_valid <= 1'b0;
    end else if (innov_push) begin
      innov_skid_valid <= 1'b1;
    end
  end

  // The output register is clocked only when it takes a word, and the skid entry
  // only for a push while it is empty. Both words are read only while their
  // valid is high, so the value kept in other cycles is never looked at.
  logic innov_data_clk;
  logic innov_skid_clk;

  ktp_clock_gate u_innov_data_gate (
    .clk         (clk),
    .enable      (innov_load && (innov_skid_valid || innov_push)),
    .test_enable (test_enable),
    .gated_clk   (innov_data_clk)
  );

  always_ff @(posedge innov_data_clk) begin
    asc_innov_data <= innov_skid_valid ? innov_skid_data : innov_push_data;
  end

  ktp_clock_gate u_innov_skid_gate (
    .clk         (clk),
    .enable      (!innov_skid_valid && innov_push),
    .test_enable (test_enable),
    .gated_clk   (innov_skid_clk)
  );

  always_ff @(posedge innov_skid_clk) begin
    innov_skid_data <= innov_push_data;
  end

endmodule
