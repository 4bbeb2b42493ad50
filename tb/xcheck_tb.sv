// Four-state bench of ktp_top for unknown control outputs after reset and for scan shift through every chain.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 32;
  localparam int PATTERN_BITS = 96;        // checked bits per chain once it is full
  localparam int IDLE_CYCLES = 240;        // clk cycles watched after both resets end
  localparam int APB_WAIT_LIMIT = 64;      // pclk cycles before an access counts as hung
  localparam int REPORT_LIMIT = 10;        // unknown values printed per output

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_PCLK = 4;
  localparam int APB_RESET_PCLK = 4;
  localparam int APB_RESET_CLK = 8;

  // RUN SETTINGS
  string mode = "reset";
  real clk_period_ns = 8.695;
  real pclk_period_ns = 20.0;
  real shift_period_ns = 50.0;

  // CLOCKS
  // pclk starts out of phase with clk, so that the two domains never share an edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1;
    #(clk_period_ns / 4.0 + 0.37);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int failures = 0;

  // UNKNOWN OUTPUT WATCH
  // Core outputs are sampled in every clk cycle and APB outputs in every pclk cycle
  // once both resets have ended, on the falling edge so that cell models that
  // switch in the active region cannot race the sampling.
  logic watching = 1'b0;
  int unknown_count [string];

  function automatic void note_unknown(string name, logic [255:0] value, bit unknown);
    if (!unknown) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    failures++;
    if (unknown_count[name] <= REPORT_LIMIT) begin
      $display("unknown %s at %0.3f ns: %b", name, $realtime, value[31:0]);
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      note_unknown("asc_meas_ready", asc_meas_ready, $isunknown(asc_meas_ready));
      note_unknown("asc_innov_valid", asc_innov_valid, $isunknown(asc_innov_valid));
      note_unknown("obj_valid", obj_valid, $isunknown(obj_valid));
      note_unknown("scan_out", scan_out, $isunknown(scan_out));
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      note_unknown("apb_pready", apb_pready, $isunknown(apb_pready));
      note_unknown("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
      note_unknown("apb_irq", apb_irq, $isunknown(apb_irq));
    end
  end

  // RESETS
  // Each reset is held for exactly its minimum length, counted in edges of both
  // clocks while it is low, and released on a falling edge of the clock that
  // releases it.
  task automatic hold_reset(bit apb_reset, int clk_cycles, int pclk_cycles);
    int clk_edges = 0;
    int pclk_edges = 0;
    fork
      begin : count_clk
        while (clk_edges < clk_cycles) begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin : count_pclk
        while (pclk_edges < pclk_cycles) begin
          @(posedge pclk);
          pclk_edges++;
        end
      end
    join
    if (apb_reset) begin
      @(negedge pclk);
      presetn = 1'b1;
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, input bit known_data);
    int waited = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1) begin
      $display("read of 0x%03h: no apb_pready within %0d pclk cycles", address, APB_WAIT_LIMIT);
      failures++;
    end else if (known_data && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
      $display("read of 0x%03h: unknown apb_prdata %h", address, apb_prdata);
      failures++;
    end else begin
      $display("read of 0x%03h: %h, pslverr %b, after %0d wait cycles", address, apb_prdata, apb_pslverr, waited - 1);
    end
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic run_reset_check();
    fork
      hold_reset(1'b0, CORE_RESET_CLK, CORE_RESET_PCLK);
      hold_reset(1'b1, APB_RESET_CLK, APB_RESET_PCLK);
    join
    $display("resets released at %0.3f ns", $realtime);
    watching = 1'b1;

    // Register reads while the associator and object list stay idle. The noise
    // table is read too, but its words are undefined after power-up.
    fork
      begin
        repeat (IDLE_CYCLES) @(posedge clk);
      end
      begin
        apb_read(12'h000, 1'b1);
        apb_read(12'h004, 1'b1);
        apb_read(12'h008, 1'b1);
        apb_read(12'h00C, 1'b1);
        apb_read(12'h010, 1'b1);
        apb_read(12'h014, 1'b1);
        apb_read(12'h020, 1'b1);
        apb_read(12'h3F0, 1'b1);
        apb_read(12'h404, 1'b0);
      end
    join
    watching = 1'b0;

    foreach (unknown_count[name]) begin
      $display("%s unknown in %0d sampled cycles", name, unknown_count[name]);
    end
  endtask

  // SCAN SHIFT
  // Each chain gets its own pseudo-random stream on scan_in, one bit a shift on
  // its own clock. Bit t, driven before shift edge t, must be at scan_out after
  // exactly as many edges as the chain has flops, inverted when the chain
  // inverts. Both sides change and are sampled on the falling edge.
  int chain_count = 0;
  int chain_length [MAX_CHAINS];
  bit chain_invert [MAX_CHAINS];
  bit chain_on_pclk [MAX_CHAINS];
  bit sent [MAX_CHAINS][$];
  logic seen [MAX_CHAINS][$];
  int longest = 0;

  function automatic bit next_bit(ref logic [31:0] state);
    bit out = state[0];
    state = state >> 1;
    if (out) begin
      state = state ^ 32'hA300_0001;
    end
    return out;
  endfunction

  task automatic shift_domain(bit on_pclk, int edges);
    logic [31:0] state [MAX_CHAINS];
    for (int chain = 0; chain < chain_count; chain++) begin
      state[chain] = 32'h1D87_2B41 ^ (chain * 32'h9E37_79B9);
    end
    for (int edge_index = 0; edge_index <= edges; edge_index++) begin
      if (on_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < chain_count; chain++) begin
        if (chain_on_pclk[chain] == on_pclk) begin
          bit value = next_bit(state[chain]);
          seen[chain].push_back(scan_out[chain]);
          sent[chain].push_back(value);
          scan_in[chain] = value;
        end
      end
    end
  endtask

  function automatic int matching_delay(int chain);
    for (int delay = 0; delay + PATTERN_BITS < seen[chain].size(); delay++) begin
      bit same = 1'b1;
      for (int index = 0; index < PATTERN_BITS && same; index++) begin
        same = (seen[chain][delay + index] === (sent[chain][index] ^ chain_invert[chain]));
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic run_shift_check();
    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > MAX_CHAINS) begin
      $display("shift: +chains=N (1 to %0d) missing", MAX_CHAINS);
      failures++;
      return;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $display("shift: +length%0d missing", chain);
        failures++;
        return;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      chain_invert[chain] = value[0];
      value = 0;
      void'($value$plusargs($sformatf("pclk%0d=%%d", chain), value));
      chain_on_pclk[chain] = value[0];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // Shift mode takes the resets straight from the ports, so both stay high.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      shift_domain(1'b0, longest + PATTERN_BITS + 8);
      shift_domain(1'b1, longest + PATTERN_BITS + 8);
    join

    for (int chain = 0; chain < chain_count; chain++) begin
      int errors = 0;
      int unknown = 0;
      for (int index = 0; index < PATTERN_BITS; index++) begin
        logic observed = seen[chain][chain_length[chain] + index];
        if ($isunknown(observed)) begin
          unknown++;
        end else if (observed !== (sent[chain][index] ^ chain_invert[chain])) begin
          errors++;
        end
      end
      if (errors || unknown) begin
        int delay = matching_delay(chain);
        $display("chain %0d: %0d flops, %0d of %0d bits wrong and %0d unknown at scan_out, %s", chain,
                 chain_length[chain], errors, PATTERN_BITS, unknown,
                 delay < 0 ? "the pattern never arrives" : $sformatf("the pattern arrives after %0d shifts", delay));
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits intact after %0d shifts", chain, chain_length[chain],
                 PATTERN_BITS, chain_length[chain]);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("mode=%s", mode));
    if (mode == "shift") begin
      clk_period_ns = shift_period_ns;
      pclk_period_ns = shift_period_ns;
    end
    if (mode == "reset") begin
      run_reset_check();
    end else if (mode == "shift") begin
      run_shift_check();
    end else begin
      $display("unknown +mode=%s", mode);
      failures++;
    end
    if (failures) begin
      $display("XCHECK FAIL: %0d findings in mode %s", failures, mode);
      $fatal(1, "xcheck_tb failed");
    end
    $display("XCHECK PASS: mode %s", mode);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20ms);
    $display("XCHECK FAIL: watchdog");
    $fatal(1, "xcheck_tb hung");
  end

endmodule
