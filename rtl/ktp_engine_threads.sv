// Thread state, track assignment and the per-track class and active flags of one engine.
module ktp_engine_threads #(
  parameter int THREADS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // frame start
  input  logic                         frame_start,

  // operation accepted by the sequencer
  input  logic                         accept_valid,
  input  logic [3:0]                   accept_thread,
  input  logic [7:0]                   accept_next_pc,
  input  logic                         accept_load,
  input  logic [1:0]                   accept_register,

  // side effects of an issued operation or a taken branch
  input  logic                         effect_valid,
  input  logic [3:0]                   effect_thread,
  input  logic [4:0]                   effect_track,
  input  logic [3:0]                   effect_outcome,
  input  logic [1:0]                   effect_meta,
  input  logic                         branch_valid,
  input  logic [3:0]                   branch_thread,
  input  logic [4:0]                   branch_track,
  input  logic [3:0]                   branch_outcome,
  input  logic [1:0]                   branch_meta,
  input  logic [7:0]                   branch_target,

  // retirement of an operation that is not a load
  input  logic                         retire_valid,
  input  logic [3:0]                   retire_thread,
  input  logic                         retire_end,

  // load written into the working registers
  input  logic                         load_done,
  input  logic [3:0]                   load_thread,
  input  logic                         load_fetch,
  input  logic [7:0]                   load_fetch_fields,   // status, drop, init, class

  // state
  output logic [THREADS-1:0]           thread_ready,
  output logic [THREADS-1:0]           thread_job,
  output logic [THREADS-1:0][7:0]      thread_pc,
  output logic [THREADS-1:0][4:0]      thread_track,
  output logic [THREADS-1:0][1:0]      thread_register,
  output logic [THREADS-1:0][1:0]      thread_status,
  output logic [THREADS-1:0]           thread_drop,
  output logic [THREADS-1:0]           thread_init,
  output logic [THREADS-1:0][2:0]      thread_outcome,
  output logic [31:0]                  track_active,
  output logic [31:0][3:0]             track_class,
  output logic                         startup,
  output logic                         tracks_taken
);

  localparam logic [7:0] TRACK_ENTRY = 8'd16;
  localparam int LOCAL_TRACKS = 32;
  localparam logic [1:0] META_ACTIVATE = 2'd1;
  localparam logic [1:0] META_DEACTIVATE = 2'd2;

  logic [5:0]                  next_track;
  logic [THREADS-1:0][3:0]     fetch_class;
  logic                        startup_end;
  logic                        track_end;
  logic                        track_left;

  assign startup_end = retire_valid && retire_end && startup;
  assign track_end = retire_valid && retire_end && !startup;
  assign track_left = next_track < 6'(LOCAL_TRACKS);
  assign tracks_taken = !track_left;

  // NEXT TRACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 1'b0;
      next_track <= '0;
    end else begin
      if (frame_start) begin
        startup <= 1'b1;
        next_track <= '0;
      end else if (startup_end) begin
        startup <= 1'b0;
        next_track <= 6'(THREADS);
      end else if (track_end && track_left) begin
        next_track <= next_track + 6'd1;
      end
    end
  end

  // THREAD CONTROL
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic accept_hit;
    logic retire_hit;
    logic branch_hit;
    logic effect_hit;
    logic load_hit;
    logic take_first;
    logic take_next;

    assign accept_hit = accept_valid && accept_thread == 4'(thread);
    assign retire_hit = retire_valid && retire_thread == 4'(thread);
    assign branch_hit = branch_valid && branch_thread == 4'(thread);
    assign effect_hit = effect_valid && effect_thread == 4'(thread);
    assign load_hit = load_done && load_thread == 4'(thread);
    assign take_first = startup_end && thread < LOCAL_TRACKS;
    assign take_next = track_end && retire_thread == 4'(thread) && track_left;

    // The thread's registers are clocked on any event that names the thread.
    logic thread_clk;

    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((frame_start && thread == 0) || take_first || take_next || retire_hit || load_hit
                    || accept_hit || branch_hit || effect_hit),
      .test_enable (test_enable),
      .gated_clk   (thread_clk)
    );

    always_ff @(posedge thread_clk or negedge rst_n) begin
      if (!rst_n) begin
        thread_job[thread] <= 1'b0;
        thread_ready[thread] <= 1'b0;
        thread_pc[thread] <= '0;
        thread_track[thread] <= '0;
        thread_register[thread] <= '0;
        thread_outcome[thread] <= '0;
        thread_status[thread] <= '0;
        thread_drop[thread] <= 1'b0;
        thread_init[thread] <= 1'b0;
        fetch_class[thread] <= '0;
      end else begin
        if (frame_start && thread == 0) begin
          thread_job[thread] <= 1'b1;
          thread_ready[thread] <= 1'b1;
          thread_pc[thread] <= '0;
        end else if (take_first || take_next) begin
          thread_job[thread] <= 1'b1;
          thread_ready[thread] <= 1'b1;
          thread_pc[thread] <= TRACK_ENTRY;
          thread_track[thread] <= take_first ? 5'(thread) : next_track[4:0];
          thread_outcome[thread] <= '0;
          thread_status[thread] <= '0;
        end else if (retire_hit && retire_end) begin
          thread_job[thread] <= 1'b0;
        end else if (retire_hit || load_hit) begin
          thread_ready[thread] <= 1'b1;
        end else if (accept_hit) begin
          thread_ready[thread] <= 1'b0;
          thread_pc[thread] <= accept_next_pc;
        end

        if (accept_hit && accept_load) begin
          thread_register[thread] <= accept_register;
        end

        if (branch_hit) begin
          thread_pc[thread] <= branch_target;
        end

        if (effect_hit && effect_outcome[3]) begin
          thread_outcome[thread] <= effect_outcome[2:0];
        end else if (branch_hit && branch_outcome[3]) begin
          thread_outcome[thread] <= branch_outcome[2:0];
        end

        if (load_hit && load_fetch) begin
          thread_status[thread] <= load_fetch_fields[7:6];
          thread_drop[thread] <= load_fetch_fields[5];
          thread_init[thread] <= load_fetch_fields[4];
          fetch_class[thread] <= load_fetch_fields[3:0];
        end
      end
    end
  end

  // TRACK METADATA
  logic       effect_activate;
  logic       effect_deactivate;
  logic       branch_activate;
  logic       branch_deactivate;
  logic [3:0] activate_class;

  assign effect_activate = effect_valid && effect_meta == META_ACTIVATE;
  assign effect_deactivate = effect_valid && effect_meta == META_DEACTIVATE;
  assign branch_activate = branch_valid && branch_meta == META_ACTIVATE;
  assign branch_deactivate = branch_valid && branch_meta == META_DEACTIVATE;
  assign activate_class = ({4{effect_activate}} & fetch_class[effect_thread])
                          | ({4{branch_activate}} & fetch_class[branch_thread]);

  // Track flags change only on a side effect or a branch, and classes only on an
  // activation.
  logic active_clk;
  logic class_clk;

  ktp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (effect_valid || branch_valid),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  ktp_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (effect_activate || branch_activate),
    .test_enable (test_enable),
    .gated_clk   (class_clk)
  );

  for (genvar track = 0; track < LOCAL_TRACKS; track++) begin : g_track
    logic activate;
    logic deactivate;

    assign activate = (effect_activate && effect_track == 5'(track))
                      || (branch_activate && branch_track == 5'(track));
    assign deactivate = (effect_deactivate && effect_track == 5'(track))
                        || (branch_deactivate && branch_track == 5'(track));

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        track_active[track] <= 1'b0;
      end else begin
        track_active[track] <= activate || (track_active[track] && !deactivate);
      end
    end

    always_ff @(posedge class_clk or negedge rst_n) begin
      if (!rst_n) begin
        track_class[track] <= '0;
      end else if (activate) begin
        track_class[track] <= activate_class;
      end
    end
  end

  // EVENT CHECKS
  // Each thread has one operation in flight, so no two events reach one thread
  // or one track in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (effect_valid && branch_valid) begin
        assert (effect_thread != branch_thread && effect_track != branch_track)
          else $error("ktp_engine_threads: two side effects for thread %0d", branch_thread);
      end
      if (load_done) begin
        assert (thread_job[load_thread] && !thread_ready[load_thread])
          else $error("ktp_engine_threads: load for thread %0d, which waits for none", load_thread);
      end
      if (accept_valid) begin
        assert (thread_ready[accept_thread])
          else $error("ktp_engine_threads: thread %0d issued while not ready", accept_thread);
      end
    end
  end

endmodule
