// Unit test of the core end of the APB bridge against a noise table that answers late.
`timescale 1ns / 1ps

module ktp_bridge_tb;

  localparam real CLK_PERIOD [2] = '{8.695, 7.692};   // 115 and 130 MHz grades
  localparam int  TABLE_DELAY [5] = '{0, 1, 4, 20, 60};
  localparam int  ACCESSES = 48;                      // per clock period and table delay
  localparam int  RESET_CYCLES = 20;
  localparam int  HANDSHAKE_LIMIT = 200;              // pclk cycles for either half of a handshake

  real  clk_period = CLK_PERIOD[0];
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(clk_period / 2.0) clk = !clk;
  always #10.0 pclk = !pclk;

  // DESIGN UNDER TEST
  logic        request = 1'b0;
  logic [8:0]  request_address = '0;
  logic        request_write = 1'b0;
  logic [31:0] request_write_data = '0;
  logic        acknowledge;
  logic [31:0] read_data;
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

  ktp_apb_bridge u_bridge (
    .clk (clk), .rst_n (rst_n), .apb_rst_n (apb_rst_n),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_write_data (request_write_data), .acknowledge (acknowledge), .read_data (read_data),
    .register_write (register_write), .register_index (register_index),
    .register_write_data (register_write_data), .register_read_data (register_read_data),
    .table_request (table_request), .table_write (table_write), .table_address (table_address),
    .table_write_data (table_write_data), .table_done (table_done), .table_read_data (table_read_data)
  );

  // The APB slave's own synchronizer, without a reset as in ktp_apb.
  logic acknowledge_sync;

  ktp_sync u_acknowledge_sync (
    .clk (pclk), .rst_n (1'b1), .async_in (acknowledge), .sync_out (acknowledge_sync)
  );

  // REGISTERS
  logic [31:0] register_word [16];

  assign register_read_data = register_word[register_index];

  always @(posedge clk) begin
    if (register_write) begin
      register_word[register_index] <= register_write_data;
    end
  end

  // NOISE TABLE
  // table_done comes after table_delay cycles of table_request. Outside the
  // cycle of table_done the read data is the complement of the word, so that a
  // read taken early shows.
  int          table_delay = 0;
  int          table_wait = 0;
  logic [31:0] table_word [256];

  assign table_done = table_request && (table_wait == table_delay);
  assign table_read_data = table_done ? table_word[table_address] : ~table_word[table_address];

  always @(posedge clk) begin
    if (!table_request || table_done) begin
      table_wait <= 0;
    end else begin
      table_wait <= table_wait + 1;
    end
    if (table_done && table_write) begin
      table_word[table_address] <= table_write_data;
    end
  end

  int errors = 0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t ps (clk %.3f ns, table delay %0d): %s", $time, clk_period, table_delay, message);
    end
  endtask

  // CORE-SIDE MONITOR
  // The requester sets the open access before it raises request. The counts
  // are read by the requester at the start and end of each access.
  bit          open_table = 1'b0;
  bit          open_write = 1'b0;
  logic [7:0]  open_address = '0;
  logic [31:0] open_data = '0;
  int          table_answers = 0;
  int          table_requests = 0;
  int          register_writes = 0;
  int          answers_at_start = 0;
  logic        acknowledge_before = 1'b0;
  logic        table_request_before = 1'b0;
  logic [31:0] read_data_before;

  always @(posedge clk) begin
    if (rst_n) begin
      if (acknowledge && !acknowledge_before && open_table && (table_answers == answers_at_start)) begin
        report_error($sformatf("table %s of word %0d acknowledged before table_done", open_write ? "write" : "read", open_address));
      end
      if (acknowledge && acknowledge_before && (read_data !== read_data_before)) begin
        report_error($sformatf("read_data changed from %h to %h while acknowledge was high", read_data_before, read_data));
      end
      if (table_request && !table_request_before) begin
        table_requests++;
      end
      if (table_request && table_done) begin
        table_answers++;
        if (!open_table || (table_address != open_address) || (table_write != open_write)
            || (open_write && (table_write_data != open_data))) begin
          report_error($sformatf("table access to word %0d (write %0d, data %h) for an open access to %s %0d",
                                 table_address, table_write, table_write_data, open_table ? "word" : "register", open_address));
        end
      end
      if (register_write) begin
        register_writes++;
        if (open_table || !open_write || (register_index != open_address[3:0]) || (register_write_data != open_data)) begin
          report_error($sformatf("register write to %0d with %h for an open access to %s %0d",
                                 register_index, register_write_data, open_table ? "word" : "register", open_address));
        end
      end
    end
    acknowledge_before <= acknowledge;
    table_request_before <= table_request;
    read_data_before <= read_data;
  end

  // PCLK-SIDE REQUESTER
  // One access as the APB slave makes it: request with the address and data,
  // read data taken in the pclk cycle that sees the acknowledge, then request
  // dropped and the acknowledge waited out.
  int accesses = 0;
  int table_reads = 0;
  int table_writes = 0;
  int register_reads = 0;
  int register_write_accesses = 0;
  int longest_handshake = 0;
  int wrong_reads = 0;

  task automatic access(input bit to_table, input bit write, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] taken;
    int          requests_at_start;
    int          writes_at_start;
    int          cycles;
    string       name;

    name = $sformatf("%s %s %0d", to_table ? "table" : "register", write ? "write to" : "read of", address);
    expected = to_table ? table_word[address] : register_word[address[3:0]];
    answers_at_start = table_answers;
    requests_at_start = table_requests;
    writes_at_start = register_writes;
    open_table = to_table;
    open_write = write;
    open_address = address;
    open_data = data;

    request <= 1'b1;
    request_address <= {to_table, address};
    request_write <= write;
    request_write_data <= data;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (!acknowledge_sync && (cycles < HANDSHAKE_LIMIT));
    taken = read_data;
    request <= 1'b0;
    if (!acknowledge_sync) begin
      report_error($sformatf("%s never acknowledged", name));
    end
    if (to_table && (table_answers == answers_at_start)) begin
      report_error($sformatf("%s acknowledged at pclk before table_done", name));
    end
    if (!write && (taken !== expected)) begin
      wrong_reads++;
      report_error($sformatf("%s returned %h, expected %h", name, taken, expected));
    end
    if (cycles > longest_handshake) begin
      longest_handshake = cycles;
    end

    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (acknowledge_sync && (cycles < HANDSHAKE_LIMIT));
    if (acknowledge_sync) begin
      report_error($sformatf("acknowledge of %s never falls", name));
    end
    if (table_requests != requests_at_start + int'(to_table)) begin
      report_error($sformatf("%s raised table_request %0d times", name, table_requests - requests_at_start));
    end
    if (table_answers != answers_at_start + int'(to_table)) begin
      report_error($sformatf("%s got table_done %0d times", name, table_answers - answers_at_start));
    end
    if (register_writes != writes_at_start + int'(!to_table && write)) begin
      report_error($sformatf("%s gave %0d register writes", name, register_writes - writes_at_start));
    end
    if (write && to_table && (table_word[address] != data)) begin
      report_error($sformatf("%s left %h, expected %h", name, table_word[address], data));
    end
    if (write && !to_table && (register_word[address[3:0]] != data)) begin
      report_error($sformatf("%s left %h, expected %h", name, register_word[address[3:0]], data));
    end

    accesses++;
    table_reads += int'(to_table && !write);
    table_writes += int'(to_table && write);
    register_reads += int'(!to_table && !write);
    register_write_accesses += int'(!to_table && write);
  endtask

  // SEQUENCE
  initial begin
    bit          to_table;
    bit          write;
    logic [7:0]  address;
    int          errors_before;
    int          wrong_reads_before;

    for (int word = 0; word < 256; word++) begin
      table_word[word] = $urandom;
    end
    for (int index = 0; index < 16; index++) begin
      register_word[index] = $urandom;
    end

    for (int period = 0; period < 2; period++) begin
      rst_n <= 1'b0;
      apb_rst_n <= 1'b0;
      clk_period = CLK_PERIOD[period];
      repeat (RESET_CYCLES) @(posedge clk);
      rst_n <= 1'b1;
      apb_rst_n <= 1'b1;
      repeat (4) @(posedge pclk);

      for (int delay = 0; delay < 5; delay++) begin
        table_delay = TABLE_DELAY[delay];
        longest_handshake = 0;
        errors_before = errors;
        wrong_reads_before = wrong_reads;

        // A write and read back of one word, then a register read, so that
        // every delay has a table read whose word differs from the data before.
        address = 8'($urandom);
        access(1'b1, 1'b1, address, $urandom);
        access(1'b1, 1'b0, address, 32'd0);
        access(1'b0, 1'b0, 8'($urandom_range(0, 15)), 32'd0);

        for (int step = 0; step < ACCESSES; step++) begin
          to_table = $urandom_range(0, 2) != 0;
          write = 1'($urandom_range(0, 1));
          address = to_table ? 8'($urandom) : 8'($urandom_range(0, 15));
          access(to_table, write, address, $urandom);
          repeat ($urandom_range(0, 3)) @(posedge pclk);
        end
        $display("clk %.3f ns, table delay %2d cycles: longest handshake %0d pclk cycles, %0d errors, %0d wrong read data",
                 clk_period, table_delay, longest_handshake, errors - errors_before, wrong_reads - wrong_reads_before);
      end
    end

    if (table_reads < 100 || table_writes < 100 || register_reads < 50 || register_write_accesses < 50) begin
      report_error($sformatf("too few accesses of a kind: %0d table reads, %0d table writes, %0d register reads, %0d register writes",
                             table_reads, table_writes, register_reads, register_write_accesses));
    end
    if (errors == 0) begin
      $display("PASS ktp_bridge: %0d accesses (%0d table reads, %0d table writes, %0d register reads, %0d register writes)",
               accesses, table_reads, table_writes, register_reads, register_write_accesses);
      $finish;
    end else begin
      $display("FAIL ktp_bridge: %0d errors in %0d accesses", errors, accesses);
      $fatal(1);
    end
  end

  initial begin
    #2_000_000;
    $display("FAIL ktp_bridge: no end after 2 ms, %0d accesses", accesses);
    $fatal(1);
  end

endmodule
