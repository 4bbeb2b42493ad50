// Unit test of the APB slave, the bridge into the core, the core registers and the noise table.
`timescale 1ns / 1ps

module ktp_apb_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #4.3475 clk = !clk;
  always #10.0 pclk = !pclk;

  // APB PORTS
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // CORE-SIDE STIMULUS
  logic       idle = 1'b1;
  logic       header_held = 1'b0;
  logic [3:0] sts_busy = 4'h0;
  logic [1:0] frame_start = '0;
  logic [1:0] frame_finished = '0;
  logic [1:0] frame_waiting = '0;
  logic [15:0] start_tag = '0;
  logic        report_left = 1'b0;
  logic [15:0] report_left_tag = '0;
  logic [2:0] error_pulse = '0;    // format, duplicate, trailer
  logic [7:0] trip_max = 8'd13;
  logic       hold;

  // EVENTS IN A REGISTER WRITE CYCLE
  localparam logic [3:0] INDEX_IRQ = 4'd4;
  localparam logic [3:0] INDEX_ERR_COUNT = 4'd8;

  logic [2:0] error_with_clear = '0;       // counters that count in the ERR_COUNT write
  logic [1:0] finish_with_clear = '0;      // halves that finish in the IRQ write
  logic [2:0] error_event;
  logic [1:0] finish_event;

  // DESIGN UNDER TEST
  logic        logic_rst_n;
  logic        memory_enable;
  logic        prst_n;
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
  logic        table_request;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;
  logic [3:0]       preq_valid;
  logic [3:0]       preq_ready;
  logic [3:0][3:0]  preq_thread;
  logic [3:0][7:0]  preq_addr;
  logic [3:0]       prsp_valid;
  logic [3:0]       prsp_ready;
  logic [3:0][3:0]  prsp_thread;
  logic [3:0][31:0] prsp_data;

  ktp_reset_seq u_reset_seq (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .logic_rst_n (logic_rst_n), .memory_enable (memory_enable)
  );

  ktp_reset_sync u_apb_reset_sync (
    .clk (pclk), .rst_n (presetn), .test_mode (1'b0), .sync_rst_n (prst_n)
  );

  ktp_apb u_apb (
    .pclk (pclk), .prst_n (prst_n), .core_rst_n (rst_n),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .apb_irq (apb_irq),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_write_data (request_write_data), .acknowledge (acknowledge), .read_data (bridge_read_data),
    .irq_level (irq_level)
  );

  ktp_apb_bridge u_bridge (
    .clk (clk), .rst_n (logic_rst_n), .apb_rst_n (prst_n),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_write_data (request_write_data), .acknowledge (acknowledge), .read_data (bridge_read_data),
    .register_write (register_write), .register_index (register_index),
    .register_write_data (register_write_data), .register_read_data (register_read_data),
    .table_request (table_request), .table_write (table_write), .table_address (table_address),
    .table_write_data (table_write_data), .table_done (table_done), .table_read_data (table_read_data)
  );

  assign error_event = error_pulse | (error_with_clear & {3{register_write && (register_index == INDEX_ERR_COUNT)}});
  assign finish_event = frame_finished | (finish_with_clear & {2{register_write && (register_index == INDEX_IRQ)}});

  ktp_regs u_regs (
    .clk (clk), .rst_n (logic_rst_n),
    .register_write (register_write), .register_index (register_index),
    .register_write_data (register_write_data), .register_read_data (register_read_data),
    .idle (idle), .header_held (header_held), .sts_busy (sts_busy),
    .frame_start (frame_start), .start_tag (start_tag), .frame_finished (finish_event),
    .frame_waiting (frame_waiting), .report_left (report_left), .report_left_tag (report_left_tag),
    .error_trailer (error_event[0]), .error_duplicate (error_event[1]), .error_format (error_event[2]),
    .trip_max (trip_max), .hold (hold), .irq_level (irq_level)
  );

  ktp_noise u_noise (
    .clk (clk), .rst_n (logic_rst_n), .memory_enable (memory_enable),
    .preq_valid (preq_valid), .preq_ready (preq_ready), .preq_thread (preq_thread), .preq_addr (preq_addr),
    .prsp_valid (prsp_valid), .prsp_ready (prsp_ready), .prsp_thread (prsp_thread), .prsp_data (prsp_data),
    .table_request (table_request), .table_write (table_write), .table_address (table_address),
    .table_write_data (table_write_data), .table_done (table_done), .table_read_data (table_read_data)
  );

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // TABLE IN GRANT ORDER
  // The model takes each granted APB write, and each granted engine read is
  // given the model's word of that cycle. The arbiter grants one access a cycle.
  logic [31:0] table_model [256];
  logic [31:0] granted_word [4];
  int          write_first = 0;          // APB write granted with a read of its word waiting
  int          read_before = 0;          // APB write granted with a read of its word in the pipeline

  always @(posedge clk) begin
    if (logic_rst_n && u_noise.grant_bridge && table_write) begin
      table_model[table_address] = table_write_data;
    end
    if (logic_rst_n && u_noise.grant_engine) begin
      granted_word[u_noise.engine_grant] = table_model[u_noise.read_request[u_noise.engine_grant][7:0]];
    end
    if (logic_rst_n && u_noise.grant_bridge && table_write) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (u_noise.read_valid[engine] && (u_noise.read_request[engine][7:0] == table_address)) begin
          write_first += int'(!u_noise.in_flight[engine]);
          read_before += int'(u_noise.in_flight[engine]);
        end
      end
    end
  end

  // ENGINE READERS
  // While enabled, each engine reads random words of the lower half of the
  // table, which the APB side leaves alone meanwhile, and checks data and thread.
  // While contending, every engine reads the one word that the APB side keeps
  // rewriting. Its writes number themselves in the low half of the word, and a
  // read must return the word of its grant and no write older than the last one
  // completed before the read was sent.
  localparam logic [7:0] CONTESTED = 8'd64;

  logic [31:0] shadow [256];
  bit          engines_reading = 1'b0;
  bit          contending = 1'b0;
  int          writes_completed = 0;
  int          engine_reads [4];
  int          contested_reads = 0;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic        read_valid = 1'b0;
    logic [11:0] read_word;
    logic        read_ready;
    logic        answer_got;
    logic [35:0] answer_word;

    ktp_chan_send #(.WIDTH(12)) u_read (
      .clk (clk), .rst_n (logic_rst_n),
      .send_valid (read_valid), .send_data (read_word), .send_ready (read_ready),
      .out_valid (preq_valid[engine]), .out_data ({preq_thread[engine], preq_addr[engine]}), .out_ready (preq_ready[engine])
    );

    ktp_chan_recv #(.WIDTH(36)) u_answer (
      .clk (clk), .rst_n (logic_rst_n),
      .in_valid (prsp_valid[engine]), .in_data ({prsp_thread[engine], prsp_data[engine]}), .in_ready (prsp_ready[engine]),
      .recv_valid (answer_got), .recv_data (answer_word), .recv_ready (1'b1)
    );

    initial begin
      logic [7:0] address;
      logic [3:0] thread;
      bit         contested;
      int         oldest;
      int         last_seen;
      engine_reads[engine] = 0;
      last_seen = 0;
      forever begin
        wait (engines_reading);
        @(posedge clk);
        contested = contending;
        address = contested ? CONTESTED : 8'($urandom_range(0, 127));
        thread = 4'($urandom);
        oldest = writes_completed;
        read_valid <= 1'b1;
        read_word <= {thread, address};
        @(posedge clk iff read_ready);
        read_valid <= 1'b0;
        @(posedge clk iff answer_got);
        engine_reads[engine]++;
        if (answer_word[35:32] != thread) begin
          fail($sformatf("engine %0d: answer for thread %0d, expected %0d", engine, answer_word[35:32], thread));
        end
        if (!contested && (answer_word[31:0] != shadow[address])) begin
          fail($sformatf("engine %0d: word %0d reads %h, expected %h", engine, address, answer_word[31:0], shadow[address]));
        end
        if (contested) begin
          contested_reads++;
          if (answer_word[31:0] != granted_word[engine]) begin
            fail($sformatf("engine %0d: contested word reads %h, expected %h in grant order", engine, answer_word[31:0], granted_word[engine]));
          end
          if ((answer_word[31:16] != 16'hC0DE) || (int'(answer_word[15:0]) < oldest) || (int'(answer_word[15:0]) < last_seen)) begin
            fail($sformatf("engine %0d: contested word reads %h after write %0d had completed and write %0d was seen", engine, answer_word[31:0], oldest, last_seen));
          end
          last_seen = int'(answer_word[15:0]);
        end
      end
    end
  end

  // APB MASTER
  // One transfer: setup phase, then access phase until pready, or until presetn
  // falls. The number of pclk cycles from the setup phase to completion is
  // returned.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int cycles);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 1;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("APB transfer to %h never completes", address));
        break;
      end
    end while (!apb_pready && presetn);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit          error;
    int          cycles;
    apb_transfer(1'b1, address, data, unused, error, cycles);
    if (error != expect_error) begin
      fail($sformatf("write to %h: pslverr %0d, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    int          cycles;
    apb_transfer(1'b0, address, 32'd0, data, error, cycles);
    if (error || (data !== expected)) begin
      fail($sformatf("read of %h: %h (pslverr %0d), expected %h", address, data, error, expected));
    end
  endtask

  task automatic pulse_error(input int counter, input int count);
    repeat (count) begin
      @(posedge clk);
      error_pulse[counter] <= 1'b1;
      @(posedge clk);
      error_pulse[counter] <= 1'b0;
    end
  endtask

  // FRAME TIMERS STOPPING TOGETHER
  // The earlier frame starts in one half and the later one 40 cycles after it
  // in the other. Each frame's report leaves the given number of cycles after
  // its own start. The distributor finishes the halves in separate cycles, and
  // the collector releases both in the same cycle.
  task automatic stop_together(input bit later_half, input int earlier_time, input int later_time,
                               inout int worst);
    logic [31:0] data;
    bit          error;
    int          cycles;
    int          stop_cycle;
    int          earlier_report;
    int          later_report;
    earlier_report = earlier_time;
    later_report = 40 + later_time;
    stop_cycle = ((earlier_report > later_report) ? earlier_report : later_report) + 20;
    for (int cycle = 0; cycle <= stop_cycle; cycle++) begin
      @(posedge clk);
      frame_start[!later_half] <= (cycle == 0);
      frame_start[later_half] <= (cycle == 40);
      start_tag <= (cycle == 0) ? 16'hA001 : 16'hB002;
      report_left <= (cycle == earlier_report) || (cycle == later_report);
      report_left_tag <= (cycle == earlier_report) ? 16'hA001 : 16'hB002;
      frame_finished[!later_half] <= (cycle == stop_cycle - 8);
      frame_finished[later_half] <= (cycle == stop_cycle - 4);
      frame_waiting <= (cycle > 0 && cycle < stop_cycle) ? 2'b11 : 2'b00;
    end
    if (earlier_time > worst) begin
      worst = earlier_time;
    end
    if (later_time > worst) begin
      worst = later_time;
    end
    repeat (5) @(posedge clk);
    apb_transfer(1'b0, 12'h018, 32'd0, data, error, cycles);
    if (error || (int'(data[15:0]) < later_time - 2) || (int'(data[15:0]) > later_time + 2)
        || (int'(data[31:16]) < worst - 2) || (int'(data[31:16]) > worst + 2)) begin
      fail($sformatf("FRAME_CYCLES reads %h after both halves stopped together (later frame in half %0d), expected last %0d and worst %0d",
                     data, later_half, later_time, worst));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    int          cycles;
    int          worst;

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (10) @(posedge pclk);

    // APB-side registers and address decoding
    apb_read_check(12'h000, 32'h4B545001);
    apb_read_check(12'h004, 32'h0);
    apb_read_check(12'h008, 32'h0);
    apb_read_check(12'h00C, 32'h1);
    apb_read_check(12'h01C, 32'd13);
    apb_write(12'h008, 32'h3, 1'b0);
    apb_read_check(12'h008, 32'h3);
    if (!hold) begin
      fail("CTRL.hold not set");
    end
    apb_write(12'h008, 32'h0, 1'b0);

    // noise table contents, then engine reads beside APB traffic
    for (int word = 0; word < 256; word++) begin
      shadow[word] = $urandom;
      apb_write(12'h400 + 12'(4 * word), shadow[word], 1'b0);
    end
    for (int word = 0; word < 256; word += 37) begin
      apb_read_check(12'h400 + 12'(4 * word), shadow[word]);
    end
    apb_write(12'h024, 32'hFFFFFFFF, 1'b1);
    apb_write(12'h800, 32'hFFFFFFFF, 1'b1);
    apb_write(12'h3FC, 32'hFFFFFFFF, 1'b1);
    apb_read_check(12'h400, shadow[0]);
    engines_reading = 1'b1;
    for (int step = 0; step < 60; step++) begin
      int word;
      word = $urandom_range(128, 255);
      if (step % 2 == 0) begin
        shadow[word] = $urandom;
        apb_write(12'h400 + 12'(4 * word), shadow[word], 1'b0);
      end else begin
        apb_read_check(12'h400 + 12'(4 * word), shadow[word]);
      end
    end
    engines_reading = 1'b0;
    repeat (40) @(posedge clk);
    for (int engine = 0; engine < 4; engine++) begin
      if (engine_reads[engine] < 20) begin
        fail($sformatf("engine %0d made only %0d reads", engine, engine_reads[engine]));
      end
    end

    // APB writes and engine reads of one word
    shadow[CONTESTED] = {16'hC0DE, 16'd0};
    apb_write(12'h400 + 12'(4 * CONTESTED), shadow[CONTESTED], 1'b0);
    contending = 1'b1;
    engines_reading = 1'b1;
    for (int write = 1; write <= 40; write++) begin
      shadow[CONTESTED] = {16'hC0DE, 16'(write)};
      apb_write(12'h400 + 12'(4 * CONTESTED), shadow[CONTESTED], 1'b0);
      writes_completed = write;
      if (write % 4 == 0) begin
        apb_read_check(12'h400 + 12'(4 * CONTESTED), shadow[CONTESTED]);
      end
    end
    engines_reading = 1'b0;
    repeat (40) @(posedge clk);
    contending = 1'b0;
    if ((write_first == 0) || (read_before == 0) || (contested_reads < 100)) begin
      fail($sformatf("contested word: %0d reads waiting and %0d in flight at a write, %0d reads", write_first, read_before, contested_reads));
    end
    $display("contested word: %0d engine reads, %0d waiting and %0d in flight at an APB write", contested_reads, write_first, read_before);

    // error counters, per-byte clear and saturation
    pulse_error(0, 3);
    pulse_error(1, 300);
    pulse_error(2, 7);
    apb_read_check(12'h020, 32'h0007FF03);
    apb_write(12'h020, 32'h0000FF00, 1'b0);
    apb_read_check(12'h020, 32'h00070003);
    apb_write(12'h020, 32'h00FF00FF, 1'b0);
    apb_read_check(12'h020, 32'h0);

    // clearing writes in the cycle of an error
    pulse_error(0, 5);
    pulse_error(1, 9);
    pulse_error(2, 2);
    error_with_clear = 3'b011;
    apb_write(12'h020, 32'h000000FF, 1'b0);
    error_with_clear = 3'b000;
    apb_read_check(12'h020, 32'h00020A01);
    error_with_clear = 3'b111;
    apb_write(12'h020, 32'h00FFFFFF, 1'b0);
    error_with_clear = 3'b000;
    apb_read_check(12'h020, 32'h00010101);
    apb_write(12'h020, 32'h00FFFFFF, 1'b0);
    apb_read_check(12'h020, 32'h0);

    // interrupt, frame count and frame cycles: the frame's last report leaves
    // about 90 cycles after the start, and one of another frame after that
    apb_write(12'h008, 32'h2, 1'b0);
    @(posedge clk);
    frame_start <= 2'b01;
    start_tag <= 16'h1234;
    @(posedge clk);
    frame_start <= 2'b00;
    start_tag <= 16'h0000;
    repeat (89) @(posedge clk);
    report_left <= 1'b1;
    report_left_tag <= 16'h1234;
    @(posedge clk);
    report_left_tag <= 16'h1235;
    repeat (8) @(posedge clk);
    report_left <= 1'b0;
    frame_waiting <= 2'b01;
    frame_finished <= 2'b01;
    @(posedge clk);
    frame_finished <= 2'b00;
    repeat (20) @(posedge clk);
    frame_waiting <= 2'b00;
    repeat (10) @(posedge pclk);
    if (!apb_irq) begin
      fail("apb_irq low after a finished frame");
    end
    apb_read_check(12'h010, 32'h1);
    apb_read_check(12'h014, 32'h1);
    apb_transfer(1'b0, 12'h018, 32'd0, data, error, cycles);
    if ((data[15:0] < 16'd88) || (data[15:0] > 16'd92) || (data[31:16] != data[15:0])) begin
      fail($sformatf("FRAME_CYCLES reads %h, expected about 90 cycles in both fields", data));
    end
    apb_write(12'h010, 32'h1, 1'b0);
    repeat (10) @(posedge pclk);
    if (apb_irq) begin
      fail("apb_irq high after IRQ was cleared");
    end

    // clearing write to IRQ in the cycle a frame finishes
    finish_with_clear = 2'b10;
    apb_write(12'h010, 32'h1, 1'b0);
    finish_with_clear = 2'b00;
    repeat (10) @(posedge pclk);
    if (!apb_irq) begin
      fail("apb_irq low after a frame finished in the cycle of the clearing write");
    end
    apb_read_check(12'h010, 32'h1);
    apb_read_check(12'h014, 32'h2);
    apb_write(12'h010, 32'h1, 1'b0);
    apb_read_check(12'h010, 32'h0);

    // core reset alone, at each offset into a waiting table read
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          apb_transfer(1'b0, 12'h400 + 12'(4 * 200), 32'd0, data, error, cycles);
          if (!error && (data != shadow[200])) begin
            fail($sformatf("core reset at offset %0d: read gave %h", offset, data));
          end
          if (cycles > 12) begin
            fail($sformatf("core reset at offset %0d: read took %0d cycles", offset, cycles));
          end
        end
        begin
          repeat (offset) @(posedge clk);
          rst_n <= 1'b0;
        end
      join
      repeat (3) @(posedge pclk);
      apb_read_check(12'h004, 32'h1);
      apb_read_check(12'h000, 32'h4B545001);
      apb_transfer(1'b1, 12'h400 + 12'(4 * 201), 32'hDEADBEEF, data, error, cycles);
      if (!error || (cycles > 4)) begin
        fail($sformatf("table write in core reset: pslverr %0d after %0d cycles", error, cycles));
      end
      apb_transfer(1'b0, 12'h008, 32'd0, data, error, cycles);
      if (!error || (cycles > 4)) begin
        fail($sformatf("CTRL read in core reset: pslverr %0d after %0d cycles", error, cycles));
      end
      repeat (16) @(posedge clk);
      @(posedge pclk);
      rst_n <= 1'b1;
      @(posedge pclk);
      apb_read_check(12'h400 + 12'(4 * 201), shadow[201]);
      apb_read_check(12'h004, 32'h0);
    end

    // presetn alone, at each offset into a table write
    for (int offset = 0; offset < 16; offset++) begin
      old_value = shadow[210];
      new_value = ~old_value;
      fork
        begin
          apb_transfer(1'b1, 12'h400 + 12'(4 * 210), new_value, data, error, cycles);
        end
        begin
          repeat (offset) @(posedge clk);
          presetn <= 1'b0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      join
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      repeat (4) @(posedge pclk);
      repeat (8) @(posedge clk);
      @(posedge pclk);
      presetn <= 1'b1;
      shadow[211] = $urandom;
      apb_write(12'h400 + 12'(4 * 211), shadow[211], 1'b0);
      apb_transfer(1'b0, 12'h400 + 12'(4 * 210), 32'd0, data, error, cycles);
      if (error || ((data != old_value) && (data != new_value))) begin
        fail($sformatf("presetn at offset %0d: word reads %h, expected %h or %h", offset, data, old_value, new_value));
      end
      shadow[210] = data;
      apb_read_check(12'h400 + 12'(4 * 211), shadow[211]);
    end

    // both resets together
    rst_n <= 1'b0;
    presetn <= 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    @(posedge pclk);
    apb_read_check(12'h000, 32'h4B545001);
    apb_read_check(12'h400 + 12'(4 * 77), shadow[77]);
    apb_read_check(12'h020, 32'h0);

    // both timers stopping in one cycle: the later frame gives the last time,
    // and the larger time goes into the worst if it exceeds it
    worst = 0;
    stop_together(1'b1, 300, 120, worst);
    stop_together(1'b0, 500, 200, worst);
    stop_together(1'b1, 150, 700, worst);
    stop_together(1'b0, 400, 100, worst);
    apb_read_check(12'h014, 32'd8);

    if (failures == 0) begin
      $display("ktp_apb_tb: 1 passed, 0 failed");
    end else begin
      $display("ktp_apb_tb: 0 passed, 1 failed");
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "watchdog");
  end

endmodule
