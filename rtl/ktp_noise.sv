// Noise-parameter table shared by the engines' parameter reads and the APB bridge.
module ktp_noise (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable = 1'b0,
  input  logic             memory_enable,

  // engines
  input  logic [3:0]       preq_valid,
  output logic [3:0]       preq_ready,
  input  logic [3:0][3:0]  preq_thread,
  input  logic [3:0][7:0]  preq_addr,
  output logic [3:0]       prsp_valid,
  input  logic [3:0]       prsp_ready,
  output logic [3:0][3:0]  prsp_thread,
  output logic [3:0][31:0] prsp_data,

  // APB bridge, request held until done
  input  logic             table_request,
  input  logic             table_write,
  input  logic [7:0]       table_address,
  input  logic [31:0]      table_write_data,
  output logic             table_done,
  output logic [31:0]      table_read_data
);

  // ENGINE CHANNELS
  logic [3:0]        read_valid;
  logic [3:0][11:0]  read_request;
  logic [3:0]        read_pop;
  logic [3:0]        answer_valid;
  logic [3:0]        answer_ready;

  for (genvar engine = 0; engine < 4; engine++) begin : g_read_recv
    ktp_chan_recv #(
      .WIDTH (12)
    ) u_recv (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (preq_valid[engine]),
      .in_data     ({preq_thread[engine], preq_addr[engine]}),
      .in_ready    (preq_ready[engine]),
      .recv_valid  (read_valid[engine]),
      .recv_data   (read_request[engine]),
      .recv_ready  (read_pop[engine])
    );
  end

  // ARBITER
  // The bridge and the engines take turns whenever both are waiting. An engine
  // with a read in flight is not granted again until that read is answered.
  logic [3:0] in_flight;
  logic       bridge_in_flight;
  logic       last_was_bridge;
  logic       engine_grant_valid;
  logic [1:0] engine_grant;
  logic       bridge_wants;
  logic       grant_bridge;
  logic       grant_engine;

  ktp_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (read_valid & ~in_flight & answer_ready),
    .advance     (grant_engine),
    .grant_valid (engine_grant_valid),
    .grant_index (engine_grant)
  );

  assign bridge_wants = table_request && !bridge_in_flight;
  assign grant_bridge = memory_enable && bridge_wants && (!engine_grant_valid || !last_was_bridge);
  assign grant_engine = memory_enable && engine_grant_valid && !grant_bridge;

  // READ PIPELINE
  // Three stages from the request to the capture flop of the wrapper.
  logic [2:0]      stage_valid;
  logic [2:0]      stage_bridge;
  logic [2:0][1:0] stage_engine;
  logic            answer_bridge;
  logic            answer_engine;
  logic [1:0]      answer_index;
  logic [31:0]     table_data;

  assign answer_bridge = stage_valid[2] && stage_bridge[2];
  assign answer_engine = stage_valid[2] && !stage_bridge[2];
  assign answer_index = stage_engine[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_bridge <= '0;
      stage_engine <= '0;
      in_flight <= '0;
      bridge_in_flight <= 1'b0;
      last_was_bridge <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], (grant_bridge && !table_write) || grant_engine};
      stage_bridge <= {stage_bridge[1:0], grant_bridge};
      stage_engine <= {stage_engine[1:0], engine_grant};
      if (grant_bridge || grant_engine) begin
        last_was_bridge <= grant_bridge;
      end
      if (grant_bridge && !table_write) begin
        bridge_in_flight <= 1'b1;
      end else if (answer_bridge) begin
        bridge_in_flight <= 1'b0;
      end
      for (int engine = 0; engine < 4; engine++) begin
        if (grant_engine && (engine_grant == 2'(engine))) begin
          in_flight[engine] <= 1'b1;
        end else if (answer_engine && (answer_index == 2'(engine))) begin
          in_flight[engine] <= 1'b0;
        end
      end
    end
  end

  ktp_sram_1p256x32 u_table (
    .clk           (clk),
    .test_enable   (test_enable),
    .memory_enable (memory_enable),
    .request       (grant_bridge || grant_engine),
    .write         (grant_bridge && table_write),
    .address       (grant_bridge ? table_address : read_request[engine_grant][7:0]),
    .write_data    (table_write_data),
    .read_data     (table_data)
  );

  // ANSWERS
  // An answer that finds the engine's channel not ready is dropped, and the
  // request, still at the head of its buffer, is read again.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      answer_valid[engine] = answer_engine && (answer_index == 2'(engine));
      read_pop[engine] = answer_valid[engine] && answer_ready[engine];
    end
  end

  for (genvar engine = 0; engine < 4; engine++) begin : g_answer_send
    ktp_chan_send #(
      .WIDTH (36)
    ) u_send (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .send_valid  (answer_valid[engine]),
      .send_data   ({read_request[answer_index][11:8], table_data}),
      .send_ready  (answer_ready[engine]),
      .out_valid   (prsp_valid[engine]),
      .out_data    ({prsp_thread[engine], prsp_data[engine]}),
      .out_ready   (prsp_ready[engine])
    );
  end

  assign table_done = (grant_bridge && table_write) || answer_bridge;
  assign table_read_data = table_data;

endmodule
