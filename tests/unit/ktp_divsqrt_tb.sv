// Unit testbench of the shared divide and square-root unit, driven through four engine channels.
module ktp_divsqrt_tb;

  localparam int ENGINES = 4;
  localparam int THREADS = 8;
  localparam int ENGINE_CROSSING = 3;    // engine input flop, buffer and working-register write
  localparam int TRIP_LIMIT = 20;
  localparam int SINGLE_REQUESTS = 64;
  localparam int STALL_CYCLES = 25;
  localparam int SATURATING_STALL = 300;
  localparam int RESET_CYCLES = 16;      // the interface specification's minimum for rst_n
  localparam int WATCHDOG_CYCLES = 4_000_000;

  logic             clk;
  logic             rst_n;
  logic [3:0]       dreq_valid;
  logic [3:0]       dreq_ready;
  logic [3:0][3:0]  dreq_thread;
  logic [3:0][64:0] dreq_data;
  logic [3:0]       drsp_valid;
  logic [3:0]       drsp_ready;
  logic [3:0][3:0]  drsp_thread;
  logic [3:0][31:0] drsp_data;
  logic [7:0]       trip_max;

  ktp_divsqrt u_divsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS

  logic        vector_sqrt [$];
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_expected [$];

  task automatic read_vectors(input string path);
    int file;
    int fields;
    int op;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL ktp_divsqrt: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %h %h\n", op, word_a, word_b, word_expected);
      if (fields == 4) begin
        vector_sqrt.push_back(op != 0);
        vector_a.push_back(word_a);
        vector_b.push_back(word_b);
        vector_expected.push_back(word_expected);
      end else if (fields > 0) begin
        $display("FAIL ktp_divsqrt: malformed line after %0d vectors", vector_a.size());
        $fatal(1);
      end
    end
    $fclose(file);
    if (vector_a.size() == 0) begin
      $display("FAIL ktp_divsqrt: no vectors in %s", path);
      $fatal(1);
    end
  endtask

  // ENGINE MODEL STATE

  int   edge_count;
  int   errors;
  int   checked;
  int   outstanding;
  int   next_vector;
  int   vector_limit;
  int   pending [ENGINES];
  int   issue_percent [ENGINES];
  int   stall_cycles [ENGINES];
  int   stall_percent;
  logic ready_copy [ENGINES];
  logic ready_seen [ENGINES];
  logic ready_seen_earlier [ENGINES];
  logic busy [ENGINES][THREADS];
  int   busy_vector [ENGINES][THREADS];
  int   request_edge [ENGINES][THREADS];
  int   first_request_edge [ENGINES];
  int   last_trip;
  int   response_order [$];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic int free_thread(input int engine);
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!busy[engine][thread]) begin
        return thread;
      end
    end
    return -1;
  endfunction

  // CHANNEL DRIVERS AND CHECKER
  // Responses are taken first so that a thread freed at an edge can be reused at
  // the same edge. Requests follow the channel rule: valid only when the registered
  // copy of ready held high at the edge that starts the cycle.
  always @(posedge clk) begin
    int this_edge;
    int thread;
    int vector;
    int trip;

    this_edge = edge_count;
    edge_count++;

    if (!rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (thread = 0; thread < THREADS; thread++) begin
          busy[engine][thread] = 1'b0;
        end
        ready_copy[engine] = 1'b0;
        ready_seen[engine] = 1'b0;
        ready_seen_earlier[engine] = 1'b0;
      end
      outstanding = 0;
      dreq_valid <= '0;
      drsp_ready <= '0;
    end else begin

      // RESPONSES
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (drsp_valid[engine]) begin
          if (!ready_seen_earlier[engine]) begin
            report_error($sformatf("engine %0d got a response that its ready did not allow", engine));
          end
          thread = int'(drsp_thread[engine]);
          if (thread >= THREADS) begin
            report_error($sformatf("engine %0d got a response for thread %0d, which it never used", engine, thread));
          end else if (!busy[engine][thread]) begin
            report_error($sformatf("engine %0d got a response for idle thread %0d", engine, thread));
          end else begin
            vector = busy_vector[engine][thread];
            if (drsp_data[engine] !== vector_expected[vector]) begin
              report_error($sformatf("%s a %08h b %08h: got %08h, expected %08h",
                                     vector_sqrt[vector] ? "sqrt" : "divide", vector_a[vector],
                                     vector_b[vector], drsp_data[engine], vector_expected[vector]));
            end
            trip = this_edge - 1 - request_edge[engine][thread] + ENGINE_CROSSING;
            last_trip = trip;
            busy[engine][thread] = 1'b0;
            outstanding--;
            checked++;
            response_order.push_back(engine);
          end
        end
        ready_seen_earlier[engine] = ready_seen[engine];
        ready_seen[engine] = drsp_ready[engine];
      end

      // REQUESTS
      for (int engine = 0; engine < ENGINES; engine++) begin
        thread = free_thread(engine);
        if (ready_copy[engine] && (pending[engine] > 0) && (thread >= 0) && (next_vector < vector_limit)
            && ($urandom_range(99) < issue_percent[engine])) begin
          vector = next_vector;
          next_vector++;
          pending[engine]--;
          outstanding++;
          busy[engine][thread] = 1'b1;
          busy_vector[engine][thread] = vector;
          request_edge[engine][thread] = this_edge;
          if (first_request_edge[engine] < 0) begin
            first_request_edge[engine] = this_edge;
          end
          dreq_valid[engine] <= 1'b1;
          dreq_thread[engine] <= 4'(thread);
          dreq_data[engine] <= {vector_sqrt[vector], vector_b[vector], vector_a[vector]};
        end else begin
          dreq_valid[engine] <= 1'b0;
        end
        ready_copy[engine] = dreq_ready[engine];
      end

      // RESPONSE READY
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (stall_cycles[engine] > 0) begin
          stall_cycles[engine]--;
          drsp_ready[engine] <= 1'b0;
        end else if ($urandom_range(999) < stall_percent) begin
          stall_cycles[engine] = $urandom_range(12, 1);
          drsp_ready[engine] <= 1'b0;
        end else begin
          drsp_ready[engine] <= 1'b1;
        end
      end
    end
  end

  // PHASE HELPERS
  // Controls change at the falling edge, away from the drivers.

  task automatic wait_idle();
    do begin
      @(negedge clk);
    end while ((outstanding != 0) || (pending[0] + pending[1] + pending[2] + pending[3] != 0));
    repeat (4) @(negedge clk);
  endtask

  task automatic send_single(input int engine, input int stall);
    @(negedge clk);
    issue_percent[engine] = 100;
    pending[engine] = 1;
    stall_cycles[engine] = stall;
    wait_idle();
  endtask

  task automatic check_trip_max(input int expected, input string phase);
    if (trip_max !== 8'(expected)) begin
      report_error($sformatf("%s: DIV_TRIP reads %0d, expected %0d", phase, trip_max, expected));
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pending[engine] = 0;
      stall_cycles[engine] = 0;
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SEQUENCE

  initial begin
    string path;
    int    single_trip_min;
    int    single_trip_max;
    int    expected_engine;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/div/divsqrt_vectors.txt";
    end
    read_vectors(path);

    errors = 0;
    checked = 0;
    edge_count = 0;
    next_vector = 0;
    vector_limit = vector_a.size();
    stall_percent = 0;
    dreq_valid = '0;
    dreq_thread = '0;
    dreq_data = '0;
    drsp_ready = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pending[engine] = 0;
      issue_percent[engine] = 100;
      stall_cycles[engine] = 0;
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check_trip_max(0, "after reset");

    // UNCONTENDED ROUND TRIP
    single_trip_min = 1000;
    single_trip_max = 0;
    for (int request = 0; request < SINGLE_REQUESTS; request++) begin
      send_single(request % ENGINES, 0);
      single_trip_min = (last_trip < single_trip_min) ? last_trip : single_trip_min;
      single_trip_max = (last_trip > single_trip_max) ? last_trip : single_trip_max;
    end
    if (single_trip_max > TRIP_LIMIT) begin
      report_error($sformatf("uncontended round trip of %0d cycles exceeds %0d", single_trip_max, TRIP_LIMIT));
    end
    check_trip_max(single_trip_max, "single requests");

    // ROUND ROBIN
    // Each engine is served alone first, so the order of a burst from all four is known.
    for (int first = 0; first < ENGINES; first++) begin
      send_single(first, 0);
      response_order.delete();
      @(negedge clk);
      for (int engine = 0; engine < ENGINES; engine++) begin
        first_request_edge[engine] = -1;
        pending[engine] = 2;
      end
      wait_idle();
      for (int engine = 1; engine < ENGINES; engine++) begin
        if (first_request_edge[engine] != first_request_edge[0]) begin
          report_error("burst requests did not start in one cycle");
        end
      end
      if (response_order.size() != 2 * ENGINES) begin
        report_error($sformatf("burst after engine %0d gave %0d responses", first, response_order.size()));
      end else begin
        for (int position = 0; position < 2 * ENGINES; position++) begin
          expected_engine = (first + 1 + position) % ENGINES;
          if (response_order[position] != expected_engine) begin
            report_error($sformatf("burst after engine %0d: response %0d went to engine %0d, expected %0d",
                                   first, position, response_order[position], expected_engine));
          end
        end
      end
    end
    check_trip_max(single_trip_max, "after bursts");

    // STALLED RESPONSE
    send_single(2, STALL_CYCLES);
    if (last_trip <= single_trip_max) begin
      report_error($sformatf("stalled response took %0d cycles", last_trip));
    end
    check_trip_max(last_trip, "stalled response");

    // RANDOM TRAFFIC
    @(negedge clk);
    stall_percent = 30;
    for (int engine = 0; engine < ENGINES; engine++) begin
      issue_percent[engine] = $urandom_range(100, 10);
      pending[engine] = vector_limit;
    end
    while (next_vector < vector_limit) begin
      repeat (2000) @(negedge clk);
      for (int engine = 0; engine < ENGINES; engine++) begin
        issue_percent[engine] = $urandom_range(100, 10);
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      pending[engine] = 0;
    end
    wait_idle();
    stall_percent = 0;
    if (trip_max < 8'(single_trip_max)) begin
      report_error($sformatf("DIV_TRIP fell to %0d", trip_max));
    end

    // RESET IN TRAFFIC
    next_vector = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      issue_percent[engine] = 100;
      pending[engine] = 1000;
    end
    repeat (150) @(negedge clk);
    apply_reset(RESET_CYCLES);
    check_trip_max(0, "reset in traffic");
    send_single(3, 0);
    check_trip_max(last_trip, "first request after reset");
    if (last_trip != single_trip_max) begin
      report_error($sformatf("round trip after reset took %0d cycles", last_trip));
    end

    // SATURATION
    send_single(1, SATURATING_STALL);
    check_trip_max(255, "saturation");

    if (errors == 0 && checked < vector_limit) begin
      report_error($sformatf("only %0d of %0d vectors checked", checked, vector_limit));
    end
    if (errors == 0) begin
      $display("PASS ktp_divsqrt: %0d operations, uncontended round trip %0d to %0d cycles",
               checked, single_trip_min, single_trip_max);
      $finish;
    end else begin
      $display("FAIL ktp_divsqrt: %0d errors in %0d operations", errors, checked);
      $fatal(1);
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL ktp_divsqrt: no end after %0d cycles, %0d operations checked", WATCHDOG_CYCLES, checked);
    $fatal(1);
  end

endmodule
