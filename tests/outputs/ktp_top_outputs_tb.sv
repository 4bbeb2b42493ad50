module ktp_top_outputs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL        = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h014;
  localparam logic [11:0] ADDR_NOISE       = 12'h400;
  localparam logic [11:0] ADDR_UNLISTED    = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4B545001;

  localparam int CORE_RESET_CLK  = 16;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK  = 4;
  localparam int APB_RESET_CLK   = 8;

  localparam int  APB_WAIT_LIMIT = 400;        // pclk cycles
  localparam int  STALL_LIMIT    = 20000;      // clk cycles without a transfer or APB access
  localparam int  CYCLE_LIMIT    = 400000;
  localparam int  TRACKS         = 128;

  // RUN SETTINGS
  string test_name = "traffic";
  int    seed = 1;
  real   clk_period_ns = 8.695;
  real   pclk_period_ns = 20.0;
  real   sweep_step_ns = 1.3;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(3.9);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         asc_meas_valid = 1'b0;
  logic         asc_meas_ready;
  logic [127:0] asc_meas_data = '0;
  logic         asc_innov_valid;
  logic         asc_innov_ready = 1'b1;
  logic [47:0]  asc_innov_data;
  logic         obj_valid;
  logic         obj_ready = 1'b1;
  logic [255:0] obj_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [19:0]  scan_out;

  ktp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .asc_meas_valid  (asc_meas_valid),
    .asc_meas_ready  (asc_meas_ready),
    .asc_meas_data   (asc_meas_data),
    .asc_innov_valid (asc_innov_valid),
    .asc_innov_ready (asc_innov_ready),
    .asc_innov_data  (asc_innov_data),
    .obj_valid       (obj_valid),
    .obj_ready       (obj_ready),
    .obj_data        (obj_data),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out)
  );

  // ERRORS
  int    error_count = 0;
  string first_error = "";
  bit    bench_stopped = 1'b0;

  function automatic void record_error(string text);
    error_count = error_count + 1;
    if (first_error == "") begin
      first_error = text;
    end
    if (error_count <= 30) begin
      $display("[cycle %0d] ERROR %s", cycle, text);
    end
  endfunction

  task automatic stop_failed(string reason);
    if (!bench_stopped) begin
      bench_stopped = 1'b1;
      if (first_error != "") begin
        $display("first error: %s", first_error);
      end
      $display("BENCH FAIL: %s", reason);
      $finish;
    end
    forever begin
      #1000;
    end
  endtask

  // RANDOM NUMBERS
  // The main sequence, the associator source and the result sinks each draw
  // from their own generator, so that the order in which a simulator runs
  // processes of one time step does not change the traffic.
  logic [31:0] random_state;
  logic [31:0] source_state;
  logic [31:0] sink_state;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int source_pick(int low, int high);
    source_state = xorshift(source_state);
    return low + int'(source_state % (high - low + 1));
  endfunction

  function automatic int sink_pick(int low, int high);
    sink_state = xorshift(sink_state);
    return low + int'(sink_state % (high - low + 1));
  endfunction

  // FP32 of value * 2^-shift, for magnitudes below 2^23
  function automatic logic [31:0] fp32(int value, int shift);
    logic [31:0] magnitude;
    int msb;
    logic [31:0] significand;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    msb = 0;
    for (int b = 0; b < 23; b++) begin
      if (magnitude[b]) begin
        msb = b;
      end
    end
    significand = magnitude << (23 - msb);
    return {value < 0, 8'(127 + msb - shift), significand[22:0]};
  endfunction

  // OUTPUT RULES
  // Each data output may change only at an edge that loads a new word. The
  // rules are judged once the first reset has reached the outputs.
  bit          core_judged = 1'b0;
  bit          apb_judged = 1'b0;

  logic        innov_valid_last;
  logic        innov_ready_last;
  logic [47:0] innov_data_last;
  longint      innov_cycles = 0;
  longint      innov_loads = 0;
  longint      innov_transfers = 0;
  longint      innov_waits = 0;                // cycles with a beat waiting for ready
  longint      innov_idle = 0;                 // cycles with valid low after a first load

  logic         obj_valid_last;
  logic         obj_ready_last;
  logic [255:0] obj_data_last;
  longint       obj_cycles = 0;
  longint       obj_loads = 0;
  longint       obj_transfers = 0;
  longint       obj_waits = 0;
  longint       obj_idle = 0;

  longint      last_progress = 0;

  // The data registers can load a word at the fourth clk edge after rst_n
  // falls, where the logic reset clears valid, so that word is never presented,
  // as the output rules allow. Such a load is accepted there alone and counted
  // in the summary.
  localparam int LOGIC_RESET_EDGE = 4;
  int          core_reset_edges = 0;
  longint      innov_reset_loads = 0;
  longint      obj_reset_loads = 0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk) begin
    if (core_judged) begin
      innov_cycles <= innov_cycles + 1;
      if (asc_innov_data !== innov_data_last) begin
        if (asc_innov_valid === 1'b1 && (innov_valid_last !== 1'b1 || innov_ready_last === 1'b1)) begin
          innov_loads <= innov_loads + 1;
        end else if (core_reset_edges == LOGIC_RESET_EDGE && asc_innov_valid !== 1'b1 &&
                     (innov_valid_last !== 1'b1 || innov_ready_last === 1'b1)) begin
          innov_reset_loads <= innov_reset_loads + 1;
          $display("[cycle %0d] asc_innov_data loaded %h at the logic reset edge", cycle, asc_innov_data);
        end else begin
          record_error($sformatf("asc_innov_data changed from %h to %h with valid %b after valid %b, ready %b",
                                 innov_data_last, asc_innov_data, asc_innov_valid, innov_valid_last,
                                 innov_ready_last));
        end
      end
      if (asc_innov_valid === 1'b1 && asc_innov_ready === 1'b1) begin
        innov_transfers <= innov_transfers + 1;
        last_progress <= cycle;
      end
      if (asc_innov_valid === 1'b1 && asc_innov_ready !== 1'b1) begin
        innov_waits <= innov_waits + 1;
      end
      if (asc_innov_valid !== 1'b1 && innov_loads > 0) begin
        innov_idle <= innov_idle + 1;
      end

      obj_cycles <= obj_cycles + 1;
      if (obj_data !== obj_data_last) begin
        if (obj_valid === 1'b1 && (obj_valid_last !== 1'b1 || obj_ready_last === 1'b1)) begin
          obj_loads <= obj_loads + 1;
        end else if (core_reset_edges == LOGIC_RESET_EDGE && obj_valid !== 1'b1 &&
                     (obj_valid_last !== 1'b1 || obj_ready_last === 1'b1)) begin
          obj_reset_loads <= obj_reset_loads + 1;
          $display("[cycle %0d] obj_data loaded track %0d at the logic reset edge", cycle, obj_data[230:224]);
        end else begin
          record_error($sformatf("obj_data changed (track %0d to %0d) with valid %b after valid %b, ready %b",
                                 obj_data_last[230:224], obj_data[230:224], obj_valid, obj_valid_last,
                                 obj_ready_last));
        end
      end
      if (obj_valid === 1'b1 && obj_ready === 1'b1) begin
        obj_transfers <= obj_transfers + 1;
        last_progress <= cycle;
      end
      if (obj_valid === 1'b1 && obj_ready !== 1'b1) begin
        obj_waits <= obj_waits + 1;
      end
      if (obj_valid !== 1'b1 && obj_loads > 0) begin
        obj_idle <= obj_idle + 1;
      end
    end
    innov_valid_last <= asc_innov_valid;
    innov_ready_last <= asc_innov_ready;
    innov_data_last <= asc_innov_data;
    obj_valid_last <= obj_valid;
    obj_ready_last <= obj_ready;
    obj_data_last <= obj_data;
  end

  logic        pready_last;
  logic [31:0] prdata_last;
  longint      prdata_cycles = 0;
  longint      prdata_loads = 0;
  longint      prdata_error_ends = 0;          // completions with apb_pslverr high
  longint      prdata_reset_cycles = 0;
  int          presetn_falls = 0;
  int          presetn_falls_seen = 0;
  realtime     presetn_fall_time = -1.0;

  // A fall of presetn in the time step of a pclk edge races with the sampling
  // of that edge, so such an edge is left to the check 1 ns after the fall.
  always @(posedge pclk) begin
    if (apb_judged && presetn_fall_time != $realtime) begin
      prdata_cycles <= prdata_cycles + 1;
      if (!presetn || presetn_falls != presetn_falls_seen) begin
        prdata_reset_cycles <= prdata_reset_cycles + 1;
        if (apb_prdata !== 32'h0) begin
          record_error($sformatf("apb_prdata is %h after presetn fell", apb_prdata));
        end
      end else if (apb_prdata !== prdata_last) begin
        if (apb_pready === 1'b1 && apb_pslverr === 1'b0 && pready_last !== 1'b1) begin
          prdata_loads <= prdata_loads + 1;
        end else begin
          record_error($sformatf("apb_prdata changed from %h to %h with pready %b after %b, pslverr %b",
                                 prdata_last, apb_prdata, apb_pready, pready_last, apb_pslverr));
        end
      end
      if (presetn && apb_pready === 1'b1 && pready_last !== 1'b1 && apb_pslverr === 1'b1) begin
        prdata_error_ends <= prdata_error_ends + 1;
      end
    end
    presetn_falls_seen <= presetn_falls;
    pready_last <= apb_pready;
    prdata_last <= apb_prdata;
  end

  // The APB reset clears the read data at once, not at the next pclk edge.
  task automatic drop_presetn();
    presetn_falls = presetn_falls + 1;
    presetn_fall_time = $realtime;
    presetn = 1'b0;
  endtask

  always @(negedge presetn) begin
    if (apb_judged) begin
      #(1.0);
      if (apb_prdata !== 32'h0) begin
        record_error($sformatf("apb_prdata is %h 1 ns after presetn fell", apb_prdata));
      end
    end
  end

  // ASSOCIATOR SOURCE
  logic [127:0] stream [$];
  bit           source_on = 1'b0;
  int           source_gap = 0;
  localparam int GAP_PERCENT = 3;

  always @(posedge clk) begin
    if (asc_meas_valid && asc_meas_ready === 1'b1 && stream.size() > 0) begin
      void'(stream.pop_front());
      last_progress <= cycle;
    end
    if (!source_on) begin
      asc_meas_valid <= 1'b0;
    end else if (asc_meas_valid && asc_meas_ready !== 1'b1) begin
      asc_meas_valid <= 1'b1;
    end else if (source_gap > 0) begin
      source_gap <= source_gap - 1;
      asc_meas_valid <= 1'b0;
    end else if (stream.size() > 0) begin
      asc_meas_valid <= 1'b1;
      asc_meas_data <= stream[0];
      if (source_pick(0, 99) < GAP_PERCENT) begin
        source_gap <= (source_pick(0, 9) == 0) ? source_pick(100, 600) : source_pick(1, 12);
      end
    end else begin
      asc_meas_valid <= 1'b0;
    end
  end

  // RESULT SINKS
  // Each ready switches between always high, random, and long low stretches.
  int innov_mode = 0;
  int innov_mode_left = 0;
  int innov_hold_left = 0;
  int obj_mode = 0;
  int obj_mode_left = 0;
  int obj_hold_left = 0;
  bit sinks_free = 1'b0;
  bit sinks_blocked = 1'b0;

  always @(posedge clk) begin
    if (sinks_free || sinks_blocked) begin
      asc_innov_ready <= sinks_free;
      obj_ready <= sinks_free;
    end else begin
      if (innov_mode_left == 0) begin
        innov_mode = sink_pick(0, 2);
        innov_mode_left = sink_pick(100, 900);
      end else begin
        innov_mode_left = innov_mode_left - 1;
      end
      if (innov_hold_left > 0) begin
        innov_hold_left = innov_hold_left - 1;
        asc_innov_ready <= 1'b0;
      end else if (innov_mode == 2 && sink_pick(0, 4) == 0) begin
        innov_hold_left = sink_pick(20, 150);
        asc_innov_ready <= 1'b0;
      end else begin
        asc_innov_ready <= (innov_mode == 1) ? sink_pick(0, 1) == 1 : 1'b1;
      end

      if (obj_mode_left == 0) begin
        obj_mode = sink_pick(0, 2);
        obj_mode_left = sink_pick(100, 900);
      end else begin
        obj_mode_left = obj_mode_left - 1;
      end
      if (obj_hold_left > 0) begin
        obj_hold_left = obj_hold_left - 1;
        obj_ready <= 1'b0;
      end else if (obj_mode == 2 && sink_pick(0, 4) == 0) begin
        obj_hold_left = sink_pick(20, 150);
        obj_ready <= 1'b0;
      end else begin
        obj_ready <= (obj_mode == 1) ? sink_pick(0, 1) == 1 : 1'b1;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_LIMIT) begin
      stop_failed($sformatf("no transfer and no APB access for %0d clk cycles", STALL_LIMIT));
    end
    if (cycle > CYCLE_LIMIT) begin
      stop_failed($sformatf("run exceeded %0d clk cycles", CYCLE_LIMIT));
    end
  end

  // APB MASTER
  logic [31:0] apb_read_data;
  bit          apb_error;
  bit          apb_aborted;
  realtime     apb_start_time;
  realtime     apb_end_time;

  // What a master leaves on the bus once presetn has cut its access. A write is
  // kept as a write so that a stale request would write the decoy word.
  bit          decoy_armed = 1'b0;
  logic [11:0] decoy_address;
  logic [31:0] decoy_data;
  bit          decoy_write;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (decoy_armed) begin
      apb_paddr <= decoy_address;
      apb_pwdata <= decoy_data;
      apb_pwrite <= decoy_write;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now = 1'b0);
    int waits;
    apb_aborted = 1'b0;
    apb_error = 1'b0;
    apb_read_data = '0;
    waits = 0;
    if (!start_now) begin
      @(posedge pclk);
    end
    apb_start_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn || apb_pready === 1'b1) begin
          break;
        end
        waits = waits + 1;
        if (waits > APB_WAIT_LIMIT) begin
          stop_failed($sformatf("APB access at %h got no apb_pready in %0d pclk cycles", address, APB_WAIT_LIMIT));
        end
      end
    end
    apb_end_time = $realtime;
    if (!presetn) begin
      apb_aborted = 1'b1;
    end else begin
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    last_progress = cycle;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0);
    if (apb_aborted || apb_error) begin
      record_error($sformatf("APB read at %h ended with %s", address, apb_aborted ? "an abort" : "PSLVERR"));
    end
    data = apb_read_data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_aborted || apb_error) begin
      record_error($sformatf("APB write at %h ended with %s", address, apb_aborted ? "an abort" : "PSLVERR"));
    end
  endtask

  // NOISE TABLE
  logic [31:0] table_word [256];

  function automatic logic [11:0] noise_address(int index);
    return ADDR_NOISE + 12'(4 * index);
  endfunction

  // Words 7 to 15 of a class are not read by the engines, so the bench writes
  // them during frames without changing any track.
  function automatic int spare_word();
    return pick(0, 15) * 16 + pick(7, 15);
  endfunction

  function automatic logic [31:0] class_word(int class_number, int word);
    case (word)
      0: return fp32(1, 1);                      // q 0.5
      1: return fp32(1, 2);                      // r_x 0.25
      2: return fp32(1, 2);                      // r_y 0.25
      3: return (class_number == 3) ? fp32(1, 10) : fp32(64, 0);
      4: return fp32(4, 0);
      5: return fp32(1, 0);
      6: return 32'h0;
      default: return next_random();
    endcase
  endfunction

  task automatic load_table();
    for (int k = 0; k < 256; k++) begin
      table_word[k] = class_word(k / 16, k % 16);
      apb_write(noise_address(k), table_word[k]);
    end
  endtask

  task automatic check_table_word(int index, string what);
    logic [31:0] data;
    apb_read(noise_address(index), data);
    if (data !== table_word[index]) begin
      record_error($sformatf("%s: noise word %0d reads %h, expected %h", what, index, data, table_word[index]));
    end
  endtask

  task automatic check_whole_table(string what);
    for (int k = 0; k < 256; k++) begin
      check_table_word(k, what);
    end
  endtask

  // One access of the kinds that software makes during frames. With the core in
  // reset a core-side access may end with PSLVERR, and then only the data hold is judged.
  task automatic apb_random_access(input bit core_may_be_in_reset);
    int choice;
    int index;
    logic [31:0] value;
    choice = pick(0, 99);
    if (choice < 30) begin
      index = pick(0, 255);
      apb_transfer(1'b0, noise_address(index), 32'h0);
      if (!apb_aborted && !apb_error && apb_read_data !== table_word[index]) begin
        record_error($sformatf("noise word %0d reads %h, expected %h", index, apb_read_data, table_word[index]));
      end else if (apb_error && !core_may_be_in_reset) begin
        record_error($sformatf("noise word %0d read ended with PSLVERR", index));
      end
    end else if (choice < 45 && !core_may_be_in_reset) begin
      index = spare_word();
      value = next_random();
      apb_write(noise_address(index), value);
      table_word[index] = value;
    end else if (choice < 60) begin
      apb_transfer(1'b0, ADDR_ID, 32'h0);
      if (apb_error || apb_read_data !== ID_VALUE) begin
        record_error($sformatf("ID reads %h, pslverr %b", apb_read_data, apb_error));
      end
    end else if (choice < 70) begin
      apb_transfer(1'b0, chance(50) ? ADDR_STATUS : ADDR_FRAME_COUNT, 32'h0);
      if (apb_error && !core_may_be_in_reset) begin
        record_error("STATUS or FRAME_COUNT read ended with PSLVERR");
      end
    end else if (choice < 85) begin
      apb_transfer(chance(50), ADDR_UNLISTED + 12'(4 * pick(0, 15)), next_random());
      if (!apb_error) begin
        record_error("an unlisted address completed without PSLVERR");
      end
    end else begin
      repeat (pick(1, 20)) @(posedge pclk);
    end
  endtask

  // RESETS
  function automatic realtime core_reset_length();
    realtime by_clk;
    realtime by_pclk;
    by_clk = CORE_RESET_CLK * clk_period_ns;
    by_pclk = CORE_RESET_PCLK * pclk_period_ns;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  function automatic realtime apb_reset_length();
    realtime by_clk;
    realtime by_pclk;
    by_clk = APB_RESET_CLK * clk_period_ns;
    by_pclk = APB_RESET_PCLK * pclk_period_ns;
    return (by_clk > by_pclk) ? by_clk : by_pclk;
  endfunction

  // The logic reset takes effect at the fourth clk edge, so the core data rules
  // are judged from the sixth on. From a random start the read data is cleared
  // only by the slave's own reset release, so its rule is judged from the first
  // completion on, and the later presetn pulses test the clear.
  // The design's own assertions are held off until rst_n rises, because from a
  // random start they would judge state that the reset has not cleared yet.
  task automatic power_on_reset();
    $assertoff;
    fork
      begin
        repeat (6) @(posedge clk);
        core_judged = 1'b1;
      end
      begin
        #(core_reset_length());
        @(negedge clk);
        $asserton;
        rst_n = 1'b1;
      end
      begin
        #(apb_reset_length());
        @(negedge pclk);
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_ID, 32'h0, 1'b1);
        if (apb_error || apb_read_data !== ID_VALUE) begin
          record_error($sformatf("first access after power-on: ID reads %h, pslverr %b", apb_read_data, apb_error));
        end
        apb_judged = 1'b1;
      end
    join
    wait_core_running();
  endtask

  task automatic wait_core_running();
    for (int k = 0; k < 100; k++) begin
      apb_transfer(1'b0, ADDR_CORE_STATUS, 32'h0);
      if (apb_error) begin
        record_error("CORE_STATUS read ended with PSLVERR");
      end
      if (apb_read_data[0] == 1'b0) begin
        return;
      end
    end
    stop_failed("CORE_STATUS still shows the core in reset after 100 reads");
  endtask

  // TRAFFIC
  bit          track_active [TRACKS];
  logic [3:0]  track_class [TRACKS];
  logic [31:0] track_x [TRACKS];
  logic [31:0] track_y [TRACKS];
  int          frame_tag = 16'h0100;

  function automatic logic [127:0] header_word(int tag);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b01;
    word[111:96] = 16'(tag);
    word[31:0] = fp32(1, 4);                     // dt 1/16 s
    return word;
  endfunction

  function automatic logic [127:0] trailer_word(int tag);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b11;
    word[111:96] = 16'(tag);
    return word;
  endfunction

  function automatic logic [127:0] measurement_word(int track, bit init, bit drop, int offset);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b10;
    word[109] = drop;
    word[108] = init;
    word[107:104] = track_class[track];
    word[102:96] = 7'(track);
    word[63:32] = fp32(track * 8 + offset, 3);
    word[31:0] = fp32(-track * 4 - offset, 2);
    return word;
  endfunction

  // A frame sends measurements for part of the active tracks, so that some
  // coast, and initializes some inactive ones.
  task automatic queue_frame(int init_percent, int measure_percent, int drop_percent);
    int order [TRACKS];
    int swap;
    int other;
    frame_tag = frame_tag + 1;
    stream.push_back(header_word(frame_tag));
    for (int t = 0; t < TRACKS; t++) begin
      order[t] = t;
    end
    for (int t = TRACKS - 1; t > 0; t--) begin
      other = pick(0, t);
      swap = order[t];
      order[t] = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < TRACKS; k++) begin
      int t;
      t = order[k];
      if (!track_active[t]) begin
        if (chance(init_percent)) begin
          track_class[t] = 4'(pick(0, 3));
          stream.push_back(measurement_word(t, 1'b1, 1'b0, 0));
          track_active[t] = 1'b1;
        end
      end else if (chance(drop_percent)) begin
        stream.push_back(measurement_word(t, 1'b0, 1'b1, 0));
        track_active[t] = 1'b0;
      end else if (chance(measure_percent)) begin
        stream.push_back(measurement_word(t, 1'b0, 1'b0, pick(-3, 3)));
      end
    end
    stream.push_back(trailer_word(frame_tag));
  endtask

  task automatic forget_tracks();
    for (int t = 0; t < TRACKS; t++) begin
      track_active[t] = 1'b0;
    end
  endtask

  // Runs APB traffic until the stream is sent and every engine is idle, then
  // waits until both result ports have been quiet for 64 cycles.
  task automatic finish_frames();
    logic [31:0] status;
    int quiet;
    while (stream.size() > 0) begin
      apb_random_access(1'b0);
    end
    for (int k = 0; k < 2000; k++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0);
      status = apb_read_data;
      if (!apb_error && status[0] == 1'b1 && status[7:4] == 4'h0) begin
        break;
      end
      apb_random_access(1'b0);
    end
    if (!(status[0] == 1'b1 && status[7:4] == 4'h0)) begin
      stop_failed($sformatf("STATUS never showed idle, last %h", status));
    end
    sinks_free = 1'b1;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = (asc_innov_valid === 1'b1 || obj_valid === 1'b1) ? 0 : quiet + 1;
    end
    sinks_free = 1'b0;
  endtask

  // CORE RESET IN MID-TRAFFIC
  // rst_n falls while beats wait at both result ports, and APB accesses run
  // across the whole reset, so that error completions meet the read data rule.
  task automatic core_reset_in_traffic();
    longint target;
    target = innov_transfers + pick(20, 60);
    while (innov_transfers < target) begin
      apb_random_access(1'b0);
    end
    sinks_blocked = 1'b1;
    repeat (pick(2, 12)) @(negedge clk);
    fork
      begin
        $display("[cycle %0d] rst_n falls, innovation valid %b ready %b, report valid %b ready %b", cycle,
                 asc_innov_valid, asc_innov_ready, obj_valid, obj_ready);
        rst_n = 1'b0;
        source_on = 1'b0;
        stream.delete();
        #(core_reset_length());
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(core_reset_length() / 2.0);
        while (!rst_n) begin
          apb_random_access(1'b1);
        end
        apb_transfer(1'b0, noise_address(pick(0, 255)), 32'h0, 1'b1);
      end
    join
    sinks_blocked = 1'b0;
    forget_tracks();
    wait_core_running();
    source_on = 1'b1;
  endtask

  // APB RESET DURING A TABLE WRITE
  // presetn falls at offset ns after the setup edge of a write of word target,
  // and the bus then carries a decoy address and data. The first access after
  // the release writes a third word. The target must end old or new, and no
  // other word may change.
  int cut_new = 0;
  int cut_old = 0;

  task automatic cut_write(realtime offset, int kind);
    int target;
    int decoy;
    int later;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    logic [31:0] data;
    bit completed;

    target = spare_word();
    decoy = spare_word();
    later = spare_word();
    while (decoy == target) begin
      decoy = spare_word();
    end
    while (later == target || later == decoy) begin
      later = spare_word();
    end
    old_value = table_word[target];
    new_value = ~old_value ^ next_random();
    later_value = next_random();

    decoy_address = (kind == 2) ? ADDR_CTRL : noise_address(decoy);
    decoy_data = (kind == 2) ? 32'h3 : next_random();
    decoy_write = 1'b1;
    decoy_armed = 1'b1;
    completed = 1'b0;
    fork
      begin
        if (kind == 1) begin
          apb_transfer(1'b0, noise_address(target), 32'h0);
        end else begin
          apb_transfer(1'b1, noise_address(target), new_value);
        end
        completed = !apb_aborted;
        if (completed && apb_error) begin
          record_error($sformatf("access of word %0d ended with PSLVERR before presetn fell", target));
        end
      end
      begin
        @(posedge pclk);
        #(offset);
        drop_presetn();
        #(apb_reset_length());
        presetn = 1'b1;
      end
    join
    decoy_armed = 1'b0;

    apb_transfer(1'b1, noise_address(later), later_value, 1'b1);
    if (apb_error || apb_aborted) begin
      record_error($sformatf("first write after presetn (offset %0.1f ns) ended with PSLVERR", offset));
    end
    table_word[later] = later_value;

    apb_read(noise_address(target), data);
    if (kind == 1) begin
      if (data !== old_value) begin
        record_error($sformatf("read of word %0d cut by presetn at %0.1f ns changed it from %h to %h", target, offset,
                               old_value, data));
      end
    end else if (data === new_value) begin
      cut_new = cut_new + (completed ? 0 : 1);
    end else if (data === old_value && !completed) begin
      cut_old = cut_old + 1;
    end else begin
      record_error($sformatf("write of word %0d cut by presetn at %0.1f ns (%s): reads %h, old %h, new %h",
                             target, offset, completed ? "completed" : "aborted", data, old_value, new_value));
    end
    table_word[target] = data;

    if (kind == 2) begin
      apb_read(ADDR_CTRL, data);
      if (data[1:0] !== 2'b00) begin
        record_error($sformatf("CTRL reads %h after presetn cut a write (offset %0.1f ns)", data, offset));
        apb_write(ADDR_CTRL, 32'h0);
      end
    end else begin
      check_table_word(decoy, $sformatf("decoy word after presetn at %0.1f ns", offset));
    end
    check_table_word(later, "first write after presetn");
  endtask

  // Offsets run in small steps from the setup edge to past the end of an
  // undisturbed write, so that the fall meets every clk and pclk phase.
  task automatic sweep_cut_writes(input bit with_frames);
    realtime length;
    realtime offset;
    int trial;
    int done_before;
    int dropped_before;
    apb_write(noise_address(15), table_word[15]);
    length = apb_end_time - apb_start_time;
    trial = 0;
    offset = 0.0;
    done_before = cut_new;
    dropped_before = cut_old;
    while (offset < length + 2.0 * pclk_period_ns) begin
      if (with_frames && stream.size() < 40) begin
        queue_frame(10, 80, 2);
      end
      cut_write(offset, (trial % 5 == 3) ? 1 : ((trial % 5 == 4) ? 2 : 0));
      offset = offset + sweep_step_ns;
      trial = trial + 1;
    end
    $display("presetn in %0d trials across a %0.1f ns table write%s: %0d cut writes done, %0d dropped", trial, length,
             with_frames ? " during frames" : "", cut_new - done_before, cut_old - dropped_before);
  endtask

  // TESTS
  task automatic test_traffic();
    power_on_reset();
    load_table();
    for (int k = 0; k < 24; k++) begin
      check_table_word(pick(0, 255), "table read after the load");
    end

    source_on = 1'b1;
    queue_frame(30, 0, 0);
    queue_frame(20, 85, 0);
    queue_frame(10, 70, 3);
    queue_frame(10, 90, 3);
    core_reset_in_traffic();

    queue_frame(35, 0, 0);
    queue_frame(10, 80, 0);
    queue_frame(5, 60, 5);
    finish_frames();

    // An idle stretch with APB traffic alone
    repeat (pick(50, 150)) apb_random_access(1'b0);

    queue_frame(5, 90, 0);
    queue_frame(5, 50, 0);
    repeat (3) begin
      repeat (pick(20, 60)) apb_random_access(1'b0);
      cut_write(pick(0, 200) * 1.0, pick(0, 2));
    end
    finish_frames();
    check_whole_table("table after the run");
  endtask

  task automatic test_apb_reset();
    power_on_reset();
    load_table();
    void'($value$plusargs("step_ns=%f", sweep_step_ns));
    sweep_cut_writes(1'b0);
    source_on = 1'b1;
    queue_frame(30, 0, 0);
    sweep_cut_writes(1'b1);
    finish_frames();
    if (cut_new == 0 || cut_old == 0) begin
      record_error($sformatf("the sweep never met both outcomes: %0d writes done and %0d dropped", cut_new, cut_old));
    end
    check_whole_table("table after the sweep");
  endtask

  // The run needs every rule to have met both of its cases.
  task automatic check_reach();
    $display("asc_innov_data: %0d clk cycles, %0d loads, %0d transfers, %0d waiting, %0d idle, %0d loads at a reset edge",
             innov_cycles, innov_loads, innov_transfers, innov_waits, innov_idle, innov_reset_loads);
    $display("obj_data: %0d clk cycles, %0d loads, %0d transfers, %0d waiting, %0d idle, %0d loads at a reset edge",
             obj_cycles, obj_loads, obj_transfers, obj_waits, obj_idle, obj_reset_loads);
    $display("apb_prdata: %0d pclk cycles, %0d loads, %0d error completions, %0d in reset", prdata_cycles,
             prdata_loads, prdata_error_ends, prdata_reset_cycles);
    if (innov_loads == 0 || obj_loads == 0 || prdata_loads == 0 || prdata_reset_cycles == 0) begin
      record_error("a data output never loaded");
    end
    if (test_name == "traffic" && (innov_waits == 0 || obj_waits == 0 || prdata_error_ends == 0)) begin
      record_error("no beat waited for ready, or no access ended with PSLVERR");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193);
    source_state = xorshift(random_state ^ 32'h5BD1E995);
    sink_state = xorshift(random_state ^ 32'h27D4EB2F);
    void'(next_random());
    forget_tracks();

    case (test_name)
      "traffic":   test_traffic();
      "apb_reset": test_apb_reset();
      default:     stop_failed($sformatf("unknown test %s", test_name));
    endcase

    check_reach();
    if (error_count > 0) begin
      stop_failed($sformatf("%0d errors, first: %s", error_count, first_error));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
