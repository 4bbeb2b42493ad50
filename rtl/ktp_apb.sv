// APB3 slave on pclk with the APB-side registers and the pclk end of the core bridge.
module ktp_apb (
  input  logic        pclk,
  input  logic        prst_n,            // synchronized presetn
  input  logic        core_rst_n,        // raw core reset, asynchronous here
  input  logic        test_enable = 1'b0,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // bridge to the core
  output logic        request,
  output logic [8:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,       // asynchronous here
  input  logic [31:0] read_data,         // stable while acknowledge is high
  input  logic        irq_level          // asynchronous here
);

  localparam logic [31:0] ID_VALUE = 32'h4B545001;

  // SYNCHRONIZERS
  // The core-reset flag and the acknowledge have no reset of their own: after
  // presetn they must show the core's real state in the first cycle, so that an
  // access can start at once and a handshake left open is waited for.
  logic core_running;
  logic acknowledge_sync;
  logic irq_sync;

  ktp_sync u_core_reset_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  ktp_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  ktp_sync u_irq_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  // ADDRESS DECODE
  logic apb_side;
  logic core_register;
  logic table_word;
  logic [31:0] apb_side_data;

  assign apb_side = (apb_paddr[11:3] == 9'd0);
  assign core_register = (apb_paddr[11:6] == 6'd0) && (apb_paddr[5:2] >= 4'd2) && (apb_paddr[5:2] <= 4'd8);
  assign table_word = (apb_paddr[11:10] == 2'b01);
  assign apb_side_data = apb_paddr[2] ? {31'd0, !core_running} : ID_VALUE;

  // TRANSFER CONTROL
  // A transfer is decoded in its access phase and answered one cycle later at
  // the earliest. Core-side accesses wait until the previous handshake has
  // closed, and end with an error while the core is in reset.
  logic pending;
  logic decode;
  logic read_side;
  logic read_core;

  assign decode = apb_psel && apb_penable && !apb_pready && !pending;
  assign read_side = decode && apb_side;
  assign read_core = pending && core_running && acknowledge_sync;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_irq <= irq_sync;
      if (decode && apb_side) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
      end else if (decode && !core_register && !table_word) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (decode && !core_running) begin
        // No request is raised while the core shows in reset: a short one could
        // reach a core that has just come out of reset and write there.
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (decode && !acknowledge_sync) begin
        pending <= 1'b1;
        request <= 1'b1;
      end else if (pending && !core_running) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (pending && acknowledge_sync) begin
        pending <= 1'b0;
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b0;
      end
    end
  end

  // READ DATA
  logic prdata_clk;

  ktp_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (read_side || read_core),
    .test_enable (test_enable),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge prst_n) begin
    if (!prst_n) begin
      apb_prdata <= '0;
    end else if (read_side) begin
      apb_prdata <= apb_side_data;
    end else begin
      apb_prdata <= read_data;
    end
  end

  // Held for the core while the handshake is open, and kept through presetn so
  // that a write already taken by the core completes with its own data.
  logic request_clk;

  ktp_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (decode && (core_register || table_word) && core_running && !acknowledge_sync),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= apb_paddr[10:2];
    request_write <= apb_pwrite;
    request_write_data <= apb_pwdata;
  end

endmodule
