// Testbench of the top's APB address map: every word address, each byte offset, and writes that must have no effect.
module ktp_apb_map_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h4B545001;
  localparam int          WAIT_LIMIT = 200;   // pclk cycles before an access counts as hung

  // CLOCKS
  real clk_period_ns  = 8.695;
  real pclk_period_ns = 20.0;
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(7.31);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         asc_meas_ready;
  logic         asc_innov_valid;
  logic [47:0]  asc_innov_data;
  logic         obj_valid;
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
    .asc_meas_valid  (1'b0),
    .asc_meas_ready  (asc_meas_ready),
    .asc_meas_data   (128'd0),
    .asc_innov_valid (asc_innov_valid),
    .asc_innov_ready (1'b1),
    .asc_innov_data  (asc_innov_data),
    .obj_valid       (obj_valid),
    .obj_ready       (1'b1),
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

  function automatic void record_error(string text);
    error_count++;
    if (first_error == "") begin
      first_error = text;
    end
    if (error_count <= 20) begin
      $display("ERROR %s", text);
    end
  endfunction

  initial begin
    #(5ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // APB MASTER
  logic [31:0] read_data;
  logic        read_error;

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > WAIT_LIMIT) begin
        $display("BENCH FAIL: no apb_pready for %h", address);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ADDRESS MAP
  // Expected read value of a listed word address with no frame run, or -1 for an
  // unlisted one. Table words come from the shadow.
  logic [31:0] shadow [256];

  function automatic longint expected_word(int word);
    if (word >= 256 && word < 512) begin
      return longint'(shadow[word - 256]);
    end
    case (word)
      0:       return longint'(ID_VALUE);
      1:       return 0;                   // CORE_STATUS, core running
      2:       return 0;                   // CTRL
      3:       return 1;                   // STATUS, idle
      4, 5, 6: return 0;                   // IRQ, FRAME_COUNT, FRAME_CYCLES
      7, 8:    return 0;                   // DIV_TRIP, ERR_COUNT
      default: return -1;
    endcase
  endfunction

  // Each word address is read with its own byte offset, since apb_paddr[1:0] is ignored.
  task automatic check_map(string pass_name);
    longint expected;
    for (int word = 0; word < 1024; word++) begin
      expected = expected_word(word);
      transfer(1'b0, 12'(4 * word + (word % 4)), 32'h0);
      if (expected < 0) begin
        if (read_error !== 1'b1) begin
          record_error($sformatf("%s: unlisted address %h answered without an error", pass_name, 4 * word));
        end
      end else if (read_error !== 1'b0) begin
        record_error($sformatf("%s: address %h answered with an error", pass_name, 4 * word));
      end else if (read_data !== 32'(expected)) begin
        record_error($sformatf("%s: address %h read %h, expected %h", pass_name, 4 * word, read_data, 32'(expected)));
      end
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("test map, clk period %0.3f ns", clk_period_ns);

    repeat (24) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    do begin
      transfer(1'b0, 12'h004, 32'h0);
    end while (read_data[0] !== 1'b0 || read_error !== 1'b0);

    // TABLE CONTENTS
    for (int index = 0; index < 256; index++) begin
      shadow[index] = 32'h9E3779B9 * (index + 1) ^ 32'(index << 24);
      transfer(1'b1, 12'h400 + 12'(4 * index), shadow[index]);
      if (read_error !== 1'b0) begin
        record_error($sformatf("table write %0d answered with an error", index));
      end
    end
    check_map("first pass");

    // UNLISTED AND READ-ONLY WRITES
    // All ones would set CTRL and clear nothing that is set, so an alias shows in
    // the second pass.
    for (int word = 0; word < 1024; word++) begin
      if (expected_word(word) < 0 || word == 0 || word == 1 || word == 3 || (word >= 5 && word <= 7)) begin
        transfer(1'b1, 12'(4 * word), 32'hFFFFFFFF);
        if ((expected_word(word) < 0) !== (read_error === 1'b1)) begin
          record_error($sformatf("write to %h: error response %b", 4 * word, read_error));
        end
      end
    end
    check_map("after unlisted writes");

    // CONTROL BITS
    transfer(1'b1, 12'h008, 32'hFFFFFFFF);
    transfer(1'b0, 12'h008, 32'h0);
    if (read_data !== 32'h3) begin
      record_error($sformatf("CTRL read %h after writing all ones, expected 00000003", read_data));
    end
    transfer(1'b1, 12'h008, 32'h0);
    transfer(1'b0, 12'h008, 32'h0);
    if (read_data !== 32'h0) begin
      record_error($sformatf("CTRL read %h after writing zero", read_data));
    end

    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
