// Core end of the APB bridge: one access for each rising request, answered by an acknowledge level.
module ktp_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,

  // from the pclk domain
  input  logic        apb_rst_n,         // the APB slave's reset, asynchronous here
  input  logic        request,
  input  logic [8:0]  request_address,   // word address [10:2], held while request is high
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,         // stable while acknowledge is high

  // registers
  output logic        register_write,
  output logic [3:0]  register_index,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,

  // noise table
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  logic apb_running;
  logic request_sync;
  logic request_seen;
  logic start;
  logic table_target;

  // SYNCHRONIZERS
  // The APB reset flag comes out of a core reset as running, so that a request
  // raised soon after the core reset ends is never dropped. While presetn is low
  // no request can rise.
  ktp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_apb_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_running)
  );

  ktp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // ACCESS
  // A request edge seen while the APB slave is in reset is dropped. Once taken,
  // an access completes even if the request falls.
  assign start = request_sync && !request_seen && apb_running;
  assign table_target = request_address[8];

  assign register_write = start && !table_target && request_write;
  assign register_index = request_address[3:0];
  assign register_write_data = request_write_data;
  assign table_write = request_write;
  assign table_address = request_address[7:0];
  assign table_write_data = request_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (start && table_target) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      if ((start && !table_target) || (table_request && table_done)) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  logic read_data_clk;

  ktp_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      ((start && !table_target) || (table_request && table_done)),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (start && !table_target) begin
      read_data <= register_read_data;
    end else begin
      read_data <= table_read_data;
    end
  end

endmodule
