// Track engine: hardware threads that run the micro-program for 32 local tracks on one multiply-add.
module ktp_engine #(
  parameter int THREADS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // frame header
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [15:0] frm_tag,
  input  logic [31:0] frm_dt,

  // measurement fetch
  output logic        mreq_valid,
  input  logic        mreq_ready,
  output logic [3:0]  mreq_thread,
  output logic [4:0]  mreq_track,
  input  logic        mrsp_valid,
  output logic        mrsp_ready,
  input  logic [3:0]  mrsp_thread,
  input  logic [71:0] mrsp_data,

  // parameter read
  output logic        preq_valid,
  input  logic        preq_ready,
  output logic [3:0]  preq_thread,
  output logic [7:0]  preq_addr,
  input  logic        prsp_valid,
  output logic        prsp_ready,
  input  logic [3:0]  prsp_thread,
  input  logic [31:0] prsp_data,

  // divide and square root
  output logic        dreq_valid,
  input  logic        dreq_ready,
  output logic [3:0]  dreq_thread,
  output logic [64:0] dreq_data,
  input  logic        drsp_valid,
  output logic        drsp_ready,
  input  logic [3:0]  drsp_thread,
  input  logic [31:0] drsp_data,

  // innovation
  output logic        inov_valid,
  input  logic        inov_ready,
  output logic [45:0] inov_data,

  // report beats
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last,

  // status
  output logic        sts_busy,
  output logic        sts_done
);

  localparam logic [3:0] OP_FMA = 4'd0;
  localparam logic [3:0] OP_MFETCH = 4'd1;
  localparam logic [3:0] OP_PREAD = 4'd2;
  localparam logic [3:0] OP_DIV = 4'd3;
  localparam logic [3:0] OP_SQRT = 4'd4;
  localparam logic [3:0] OP_BRANCH = 4'd5;
  localparam logic [3:0] OP_REPORT = 4'd6;
  localparam logic [3:0] OP_INNOV = 4'd7;
  localparam logic [3:0] OP_END = 4'd8;

  localparam logic [3:0] SOURCE_BANK0 = 4'd2;
  localparam logic [3:0] SOURCE_BANK1 = 4'd3;

  localparam logic [2:0] DST_NONE = 3'd0;
  localparam logic [2:0] DST_W = 3'd1;
  localparam logic [2:0] DST_BANK0 = 3'd2;
  localparam logic [2:0] DST_BANK1 = 3'd3;
  localparam logic [2:0] DST_FC = 3'd4;

  localparam int TRACK_STRIDE = 14;
  localparam int SCRATCH_BASE = 448;
  localparam int SCRATCH_STRIDE = 5;

  typedef struct packed {
    logic [3:0] thread;
    logic [4:0] track;
    logic [3:0] op;
    logic [3:0] source_a;
    logic [3:0] source_b;
    logic [3:0] source_c;
    logic [3:0] fc;
    logic       negate_product;
    logic       negate_addend;
    logic [2:0] dst;
    logic [8:0] dst_address;   // bank address, or the register or constant index
    logic [4:0] cond;
    logic [7:0] target;
    logic [3:0] aux;
    logic [3:0] outcome;
    logic [1:0] meta;
  } operation_t;

  typedef struct packed {
    logic [3:0] thread;
    logic       retire;        // not a load, so the fixed turn makes the thread ready
    logic       last;          // END
    logic [2:0] dst;
    logic [8:0] dst_address;
  } result_t;

  // RESET AND TEST
  logic reset_n;
  logic memory_enable;
  logic test_enable;

  ktp_reset_seq u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .logic_rst_n   (reset_n),
    .memory_enable (memory_enable)
  );

  assign test_enable = scan_en || test_mode;
  assign scan_out = 4'd0;

  // INCOMING CHANNELS
  logic        frame_valid;
  logic        frame_take;
  logic [15:0] frame_tag_in;
  logic [31:0] frame_dt_in;
  logic        fetch_valid;
  logic        fetch_take;
  logic [3:0]  fetch_thread;
  logic [71:0] fetch_data;
  logic        parameter_valid;
  logic        parameter_take;
  logic [3:0]  parameter_thread;
  logic [31:0] parameter_data;
  logic        divider_valid;
  logic        divider_take;
  logic [3:0]  divider_thread;
  logic [31:0] divider_data;

  ktp_chan_recv #(
    .WIDTH (48)
  ) u_frm_recv (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (frm_valid),
    .in_data     ({frm_tag, frm_dt}),
    .in_ready    (frm_ready),
    .recv_valid  (frame_valid),
    .recv_data   ({frame_tag_in, frame_dt_in}),
    .recv_ready  (frame_take)
  );

  ktp_chan_recv #(
    .WIDTH (76)
  ) u_mrsp_recv (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (mrsp_valid),
    .in_data     ({mrsp_thread, mrsp_data}),
    .in_ready    (mrsp_ready),
    .recv_valid  (fetch_valid),
    .recv_data   ({fetch_thread, fetch_data}),
    .recv_ready  (fetch_take)
  );

  ktp_chan_recv #(
    .WIDTH (36)
  ) u_prsp_recv (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (prsp_valid),
    .in_data     ({prsp_thread, prsp_data}),
    .in_ready    (prsp_ready),
    .recv_valid  (parameter_valid),
    .recv_data   ({parameter_thread, parameter_data}),
    .recv_ready  (parameter_take)
  );

  ktp_chan_recv #(
    .WIDTH (36)
  ) u_drsp_recv (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .in_valid    (drsp_valid),
    .in_data     ({drsp_thread, drsp_data}),
    .in_ready    (drsp_ready),
    .recv_valid  (divider_valid),
    .recv_data   ({divider_thread, divider_data}),
    .recv_ready  (divider_take)
  );

  // FRAME CONTROL
  logic        busy;
  logic        done;
  logic        frame_start;
  logic [15:0] frame_tag;
  logic        frame_finished;

  assign frame_take = frame_valid && !busy;
  assign frame_start = frame_take;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= frame_finished;
      if (frame_start) begin
        busy <= 1'b1;
      end else if (frame_finished) begin
        busy <= 1'b0;
      end
    end
  end

  logic frame_clk;

  ktp_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_tag <= frame_tag_in;
  end

  assign sts_busy = busy;
  assign sts_done = done;

  // THREADS
  logic                         accept;
  logic                         accept_load;
  logic                         effect_valid;
  logic                         branch_taken;
  logic                         branch_valid;
  logic [4:0]                   branch_cond;
  logic [4:0]                   branch_track;
  logic [3:0]                   branch_outcome;
  logic [1:0]                   branch_meta;
  logic [7:0]                   branch_target;
  logic                         predicate;
  logic                         load_done;
  logic [3:0]                   load_thread;
  logic [3:0]                   load_write;
  logic [63:0]                  load_data;
  logic [THREADS-1:0]           thread_ready;
  logic [THREADS-1:0]           thread_job;
  logic [THREADS-1:0][7:0]      thread_pc;
  logic [THREADS-1:0][4:0]      thread_track;
  logic [THREADS-1:0][1:0]      thread_register;
  logic [THREADS-1:0][1:0]      thread_status;
  logic [THREADS-1:0]           thread_drop;
  logic [THREADS-1:0]           thread_init;
  logic [THREADS-1:0][2:0]      thread_outcome;
  logic [31:0]                  track_active;
  logic [31:0][3:0]             track_class;
  logic                         startup;
  logic                         tracks_taken;

  logic                         pick_valid;
  logic [3:0]                   pick_thread;
  logic [7:0]                   pick_pc;
  logic [4:0]                   pick_track;
  logic                         issue_valid;
  logic [3:0]                   issue_thread;
  logic [7:0]                   issue_pc;
  logic [4:0]                   issue_track;
  logic [8:0]                   issue_track_base;
  logic [8:0]                   issue_scratch_base;
  logic [63:1]                  issue_word;
  operation_t                   decoded;
  logic                         s0_valid;
  operation_t                   s0;
  logic                         s1_valid;
  operation_t                   s1;
  logic                         s2_valid;
  operation_t                   s2;
  logic [6:3]                   late_valid;
  result_t [6:3]                late;
  logic                         s7_valid;
  result_t                      s7;

  ktp_engine_threads #(
    .THREADS (THREADS)
  ) u_threads (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (test_enable),
    .frame_start       (frame_start),
    .accept_valid      (accept),
    .accept_thread     (issue_thread),
    .accept_next_pc    (issue_pc + 8'd1),
    .accept_load       (accept_load),
    .accept_register   (decoded.dst_address[1:0]),
    .effect_valid      (effect_valid),
    .effect_thread     (s0.thread),
    .effect_track      (s0.track),
    .effect_outcome    (s0.outcome),
    .effect_meta       (s0.meta),
    .branch_valid      (branch_taken),
    .branch_thread     (late[3].thread),
    .branch_track      (branch_track),
    .branch_outcome    (branch_outcome),
    .branch_meta       (branch_meta),
    .branch_target     (branch_target),
    .retire_valid      (late_valid[4] && late[4].retire),
    .retire_thread     (late[4].thread),
    .retire_end        (late[4].last),
    .load_done         (load_done),
    .load_thread       (load_thread),
    .load_fetch        (fetch_take),
    .load_fetch_fields (fetch_data[71:64]),
    .thread_ready      (thread_ready),
    .thread_job        (thread_job),
    .thread_pc         (thread_pc),
    .thread_track      (thread_track),
    .thread_register   (thread_register),
    .thread_status     (thread_status),
    .thread_drop       (thread_drop),
    .thread_init       (thread_init),
    .thread_outcome    (thread_outcome),
    .track_active      (track_active),
    .track_class       (track_class),
    .startup           (startup),
    .tracks_taken      (tracks_taken)
  );

  // SCHEDULER
  // A chosen thread stays marked ready until its operation is accepted two
  // stages later, so the threads in those stages are kept out of the choice.
  logic [THREADS-1:0] eligible;
  logic               grant_valid;
  logic [3:0]         grant_thread;

  always_comb begin
    eligible = thread_ready;
    if (pick_valid) begin
      eligible[pick_thread] = 1'b0;
    end
    if (issue_valid) begin
      eligible[issue_thread] = 1'b0;
    end
  end

  ktp_engine_scheduler #(
    .THREADS (THREADS)
  ) u_scheduler (
    .clk          (clk),
    .rst_n        (reset_n),
    .eligible     (eligible),
    .grant_valid  (grant_valid),
    .grant_thread (grant_thread)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= grant_valid;
    end
  end

  logic pick_clk;

  ktp_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_thread <= grant_thread;
    pick_pc <= thread_pc[grant_thread];
    pick_track <= thread_track[grant_thread];
  end

  // SEQUENCER
  logic [63:0] word;
  logic        read_bank0;
  logic        read_bank1;
  logic [8:0]  read_address0;
  logic [8:0]  read_address1;
  logic        mreq_room;
  logic        preq_room;
  logic        dreq_room;
  logic        inov_room;
  logic        rpt_room;
  logic        report_owned;
  logic [3:0]  report_owner;
  logic        blocked;

  ktp_ucode_rom u_rom (
    .addr (pick_pc),
    .data (word)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_valid;
    end
  end

  logic issue_clk;

  ktp_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_thread <= pick_thread;
    issue_pc <= pick_pc;
    issue_track <= pick_track;
    issue_track_base <= 9'(TRACK_STRIDE) * {4'd0, pick_track};
    issue_scratch_base <= 9'(SCRATCH_BASE) + 9'(SCRATCH_STRIDE) * {5'd0, pick_thread};
    issue_word <= word[63:1];
  end

  function automatic logic [8:0] bank_address(input logic [4:0] field, input logic [8:0] track_base,
                                              input logic [8:0] scratch);
    return (field[4] ? scratch : track_base) + {5'd0, field[3:0]};
  endfunction

  always_comb begin
    decoded.thread = issue_thread;
    decoded.track = issue_track;
    decoded.op = issue_word[63:60];
    decoded.source_a = issue_word[59:56];
    decoded.source_b = issue_word[55:52];
    decoded.source_c = issue_word[51:48];
    decoded.fc = issue_word[47:44];
    decoded.negate_product = issue_word[33];
    decoded.negate_addend = issue_word[32];
    decoded.dst = issue_word[63:60] == OP_FMA ? issue_word[31:29] : DST_NONE;
    if (issue_word[31:29] == DST_BANK0 || issue_word[31:29] == DST_BANK1) begin
      decoded.dst_address = bank_address(issue_word[28:24], issue_track_base, issue_scratch_base);
    end else begin
      decoded.dst_address = {4'd0, issue_word[28:24]};
    end
    decoded.cond = issue_word[23:19];
    decoded.target = issue_word[18:11];
    decoded.aux = issue_word[10:7];
    decoded.outcome = issue_word[6:3];
    decoded.meta = issue_word[2:1];
  end

  assign read_bank0 = decoded.source_a == SOURCE_BANK0 || decoded.source_b == SOURCE_BANK0
                      || decoded.source_c == SOURCE_BANK0;
  assign read_bank1 = decoded.source_a == SOURCE_BANK1 || decoded.source_b == SOURCE_BANK1
                      || decoded.source_c == SOURCE_BANK1;
  assign read_address0 = bank_address(issue_word[43:39], issue_track_base, issue_scratch_base);
  assign read_address1 = bank_address(issue_word[38:34], issue_track_base, issue_scratch_base);

  // An operation whose channel has no room is dropped here and the thread stays
  // ready, so it is chosen again on a later turn.
  always_comb begin
    case (decoded.op)
      OP_MFETCH: blocked = !mreq_room;
      OP_PREAD: blocked = !preq_room;
      OP_DIV: blocked = !dreq_room;
      OP_SQRT: blocked = !dreq_room;
      OP_INNOV: blocked = !inov_room;
      OP_REPORT: blocked = !rpt_room || (report_owned && report_owner != issue_thread);
      default: blocked = 1'b0;
    endcase
  end

  assign accept = issue_valid && !blocked;
  assign accept_load = decoded.op == OP_MFETCH || decoded.op == OP_PREAD || decoded.op == OP_DIV
                       || decoded.op == OP_SQRT;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      report_owned <= 1'b0;
    end else if (accept && decoded.op == OP_REPORT) begin
      report_owned <= decoded.aux[1:0] != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && decoded.op == OP_REPORT && decoded.aux[1:0] == 2'd0) begin
      report_owner <= issue_thread;
    end
  end

  // OPERATION PIPELINE
  // s0 loads at the edge at which the wrappers take the read address, and the
  // macros read one edge later. A result reaches a bank and the working registers
  // at the edge after s7, seven edges after the read. The thread is ready again
  // one edge after s4, so that its next read comes at the edge after that write.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      late_valid <= '0;
      s7_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      late_valid <= {late_valid[5:3], s2_valid};
      s7_valid <= late_valid[6];
    end
  end

  // Each stage's word is clocked only when the stage before it holds an operation.
  // Every reader of a stage is qualified by that stage's valid.
  logic [7:0] stage_load;
  logic [7:0] stage_clk;

  assign stage_load = {late_valid[6:3], s2_valid, s1_valid, s0_valid, accept};

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage_gate
    ktp_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    s0 <= decoded;
  end

  always_ff @(posedge stage_clk[1]) begin
    s1 <= s0;
  end

  always_ff @(posedge stage_clk[2]) begin
    s2 <= s1;
  end

  always_ff @(posedge stage_clk[3]) begin
    late[3].thread <= s2.thread;
    late[3].retire <= !(s2.op == OP_MFETCH || s2.op == OP_PREAD || s2.op == OP_DIV || s2.op == OP_SQRT);
    late[3].last <= s2.op == OP_END;
    late[3].dst <= s2.dst;
    late[3].dst_address <= s2.dst_address;
  end

  for (genvar stage = 4; stage < 7; stage++) begin : g_late
    always_ff @(posedge stage_clk[stage]) begin
      late[stage] <= late[stage - 1];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    s7 <= late[6];
  end

  // Side effects of every operation but a branch act one edge after issue, ahead
  // of the metadata read of the same operation.
  assign effect_valid = s0_valid && s0.op != OP_BRANCH;

  // BANKS
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] result;

  ktp_sram_2p512x32 u_bank0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .memory_enable (memory_enable),
    .read_enable   (accept && read_bank0),
    .read_address  (read_address0),
    .read_data     (bank0_data),
    .write_enable  (late_valid[6] && late[6].dst == DST_BANK0),
    .write_address (late[6].dst_address),
    .write_data    (result)
  );

  ktp_sram_2p512x32 u_bank1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .memory_enable (memory_enable),
    .read_enable   (accept && read_bank1),
    .read_address  (read_address1),
    .read_data     (bank1_data),
    .write_enable  (late_valid[6] && late[6].dst == DST_BANK1),
    .write_address (late[6].dst_address),
    .write_data    (result)
  );

  // OPERANDS
  logic [THREADS-1:0][3:0][31:0] register_value;
  logic [31:0]                   constant;
  logic [31:0]                   metadata;
  logic [31:0]                   operand_a;
  logic [31:0]                   operand_b;
  logic [31:0]                   operand_c;
  logic                          a_positive;
  logic                          a_not_above_b;

  ktp_engine_constants u_constants (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (test_enable),
    .frame_start  (frame_start),
    .frame_dt     (frame_dt_in),
    .write_enable (s7_valid && s7.dst == DST_FC),
    .write_index  (s7.dst_address[3:0]),
    .write_data   (result),
    .read_index   (s1.fc),
    .read_data    (constant)
  );

  assign metadata = {frame_tag, track_class[s1.track], 1'b0, thread_outcome[s1.thread], 3'd0, s1.track};

  ktp_engine_operands #(
    .THREADS (THREADS)
  ) u_operands (
    .clk            (clk),
    .test_enable    (test_enable),
    .select_valid   (s1_valid),
    .compare_valid  (s2_valid),
    .source_a       (s1.source_a),
    .source_b       (s1.source_b),
    .source_c       (s1.source_c),
    .thread         (s1.thread),
    .register_value (register_value),
    .constant       (constant),
    .metadata       (metadata),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .a_positive     (a_positive),
    .a_not_above_b  (a_not_above_b)
  );

  // MULTIPLY-ADD
  logic result_valid;

  ktp_fma u_fma (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (test_enable),
    .in_valid       (s2_valid && s2.op == OP_FMA),
    .a              (operand_a),
    .b              (operand_b),
    .c              (operand_c),
    .negate_product (s2.negate_product),
    .negate_addend  (s2.negate_addend),
    .out_valid      (result_valid),
    .result         (result)
  );

  // WORKING REGISTERS
  ktp_engine_registers #(
    .THREADS (THREADS)
  ) u_registers (
    .clk             (clk),
    .test_enable     (test_enable),
    .result_write    (s7_valid && s7.dst == DST_W),
    .result_thread   (s7.thread),
    .result_register (s7.dst_address[1:0]),
    .result_data     (result),
    .load_write      (load_write),
    .load_thread     (load_thread),
    .load_data   (load_data),
    .register_value  (register_value)
  );

  // BRANCHES
  // The predicates are formed one stage after the operands, and a taken branch
  // acts at the edge after that.
  logic [1:0]  branch_status;
  logic        branch_drop;
  logic        branch_init;
  logic        branch_present;
  logic [6:0]  branch_flags;
  logic [15:0] predicates;   // by code: TRUE, WAIT, NONE, PLAIN, INIT, DROP, ACTIVE, POS, LE

  assign branch_status = thread_status[s2.thread];
  assign branch_drop = thread_drop[s2.thread];
  assign branch_init = thread_init[s2.thread];
  assign branch_present = branch_status == 2'd2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= s2_valid && s2.op == OP_BRANCH;
    end
  end

  logic branch_clk;

  ktp_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (s2_valid && s2.op == OP_BRANCH),
    .test_enable (test_enable),
    .gated_clk   (branch_clk)
  );

  always_ff @(posedge branch_clk) begin
    branch_cond <= s2.cond;
    branch_track <= s2.track;
    branch_outcome <= s2.outcome;
    branch_meta <= s2.meta;
    branch_target <= s2.target;
    branch_flags <= {track_active[s2.track],
                     branch_present && branch_drop,
                     branch_present && branch_init && !branch_drop,
                     branch_present && !branch_init && !branch_drop,
                     branch_status == 2'd1,
                     branch_status == 2'd0,
                     1'b1};
  end

  assign predicates = {7'd0, a_not_above_b, a_positive, branch_flags};
  assign predicate = predicates[branch_cond[3:0]];
  assign branch_taken = branch_valid && (predicate != branch_cond[4]);

  // OUTGOING CHANNELS
  ktp_engine_outbox #(
    .WIDTH (9)
  ) u_mreq (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .reserve     (accept && decoded.op == OP_MFETCH),
    .load        (s2_valid && s2.op == OP_MFETCH),
    .load_data   ({s2.thread, s2.track}),
    .room        (mreq_room),
    .out_valid   (mreq_valid),
    .out_data    ({mreq_thread, mreq_track}),
    .out_ready   (mreq_ready)
  );

  ktp_engine_outbox #(
    .WIDTH (12)
  ) u_preq (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .reserve     (accept && decoded.op == OP_PREAD),
    .load        (s2_valid && s2.op == OP_PREAD),
    .load_data   ({s2.thread, track_class[s2.track], s2.aux}),
    .room        (preq_room),
    .out_valid   (preq_valid),
    .out_data    ({preq_thread, preq_addr}),
    .out_ready   (preq_ready)
  );

  ktp_engine_outbox #(
    .WIDTH (69)
  ) u_dreq (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .reserve     (accept && (decoded.op == OP_DIV || decoded.op == OP_SQRT)),
    .load        (s2_valid && (s2.op == OP_DIV || s2.op == OP_SQRT)),
    .load_data   ({s2.thread, s2.op == OP_SQRT, operand_b, operand_a}),
    .room        (dreq_room),
    .out_valid   (dreq_valid),
    .out_data    ({dreq_thread, dreq_data}),
    .out_ready   (dreq_ready)
  );

  ktp_engine_outbox #(
    .WIDTH (46)
  ) u_inov (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .reserve     (accept && decoded.op == OP_INNOV),
    .load        (s2_valid && s2.op == OP_INNOV),
    .load_data   ({frame_tag[7:0], s2.aux[0], s2.track, operand_a}),
    .room        (inov_room),
    .out_valid   (inov_valid),
    .out_data    (inov_data),
    .out_ready   (inov_ready)
  );

  ktp_engine_outbox #(
    .WIDTH (65)
  ) u_rpt (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .reserve     (accept && decoded.op == OP_REPORT),
    .load        (s2_valid && s2.op == OP_REPORT),
    .load_data   ({s2.aux[1:0] == 2'd3, operand_b, operand_a}),
    .room        (rpt_room),
    .out_valid   (rpt_valid),
    .out_data    ({rpt_last, rpt_data}),
    .out_ready   (rpt_ready)
  );

  // LOADS
  // One response is written per cycle. The divider goes first because its
  // round trip is the one the specification limits.
  always_comb begin
    divider_take = divider_valid;
    parameter_take = parameter_valid && !divider_valid;
    fetch_take = fetch_valid && !divider_valid && !parameter_valid;
    load_done = divider_take || parameter_take || fetch_take;
    load_write = 4'd0;
    if (divider_take) begin
      load_thread = divider_thread;
      load_data = {divider_data, divider_data};
      load_write[thread_register[divider_thread]] = 1'b1;
    end else if (parameter_take) begin
      load_thread = parameter_thread;
      load_data = {parameter_data, parameter_data};
      load_write[thread_register[parameter_thread]] = 1'b1;
    end else begin
      load_thread = fetch_thread;
      load_data = fetch_data[63:0];
      load_write = {2'b00, {2{fetch_take && fetch_data[71:70] == 2'd2}}};
    end
  end

  // FRAME END
  // The frame is finished once every track has ended and the last report beat
  // has been handed to the channel sender.
  assign frame_finished = busy && !startup && tracks_taken && thread_job == '0 && !pick_valid && !issue_valid
                          && !s0_valid
                          && !s1_valid && !s2_valid && late_valid == '0 && !s7_valid && mreq_room && preq_room
                          && dreq_room && inov_room && rpt_room;

  // PIPELINE CHECKS
  // A thread may issue again while its last result is being written, and never
  // while an earlier operation of it is further up the pipeline.
  logic [6:0] same_thread;

  assign same_thread = {late_valid[6] && late[6].thread == issue_thread,
                        late_valid[5] && late[5].thread == issue_thread,
                        late_valid[4] && late[4].thread == issue_thread,
                        late_valid[3] && late[3].thread == issue_thread,
                        s2_valid && s2.thread == issue_thread,
                        s1_valid && s1.thread == issue_thread,
                        s0_valid && s0.thread == issue_thread};

  always_ff @(posedge clk) begin
    if (reset_n) begin
      if (accept) begin
        assert (same_thread == 7'd0)
          else $error("ktp_engine: thread %0d issued with an operation in flight", issue_thread);
      end
      if (s7_valid && s7.dst != DST_NONE) begin
        assert (result_valid)
          else $error("ktp_engine: result written without a multiply-add result");
      end
    end
  end

endmodule
