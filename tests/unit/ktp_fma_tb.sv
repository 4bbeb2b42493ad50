// Unit testbench of the multiply-add against vectors from the reference model.
module ktp_fma_tb;

  localparam int LATENCY = 5;
  localparam int BUBBLE_PERIOD = 997;  // an idle input cycle this often checks the valid timing

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        negate_product;
  logic        negate_addend;
  logic        out_valid;
  logic [31:0] result;

  ktp_fma u_fma (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .c(c),
    .negate_product(negate_product),
    .negate_addend(negate_addend),
    .out_valid(out_valid),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // VECTORS

  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic        vector_negate_product [$];
  logic        vector_negate_addend [$];
  logic [31:0] vector_expected [$];

  task automatic read_vectors(input string path);
    int file;
    int fields;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] word_c;
    int flag_product;
    int flag_addend;
    logic [31:0] word_expected;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL ktp_fma: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %d %d %h\n", word_a, word_b, word_c, flag_product, flag_addend, word_expected);
      if (fields == 6) begin
        vector_a.push_back(word_a);
        vector_b.push_back(word_b);
        vector_c.push_back(word_c);
        vector_negate_product.push_back(flag_product != 0);
        vector_negate_addend.push_back(flag_addend != 0);
        vector_expected.push_back(word_expected);
      end else if (fields > 0) begin
        $display("FAIL ktp_fma: malformed line after %0d vectors", vector_a.size());
        $fatal(1);
      end
    end
    $fclose(file);
  endtask

  // CHECKER

  logic [LATENCY - 1:0] valid_history;
  logic [31:0]          expected_queue [$];
  int                   checked;
  int                   errors;

  initial begin
    valid_history = '0;
    forever begin
      @(negedge clk);
      if (rst_n) begin
        if (out_valid !== valid_history[LATENCY - 1]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch: out_valid %b, expected %b at %0t", out_valid, valid_history[LATENCY - 1], $time);
          end
        end
        if (valid_history[LATENCY - 1]) begin
          if (result !== expected_queue[0]) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch: vector %0d result %08h expected %08h", checked, result, expected_queue[0]);
            end
          end
          void'(expected_queue.pop_front());
          checked++;
        end
      end
      @(posedge clk);
      valid_history = rst_n ? {valid_history[LATENCY - 2:0], in_valid} : '0;
    end
  end

  // STIMULUS

  string path;
  int    total;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fma/fma_vectors.txt";
    end
    read_vectors(path);
    total = vector_a.size();
    if (total == 0) begin
      $display("FAIL ktp_fma: no vectors in %s", path);
      $fatal(1);
    end

    checked = 0;
    errors = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    a = '0;
    b = '0;
    c = '0;
    negate_product = 1'b0;
    negate_addend = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int index = 0; index < total; index++) begin
      if (index % BUBBLE_PERIOD == BUBBLE_PERIOD - 1) begin
        @(posedge clk);
        #1 in_valid = 1'b0;
        a = 'x;
        b = 'x;
        c = 'x;
      end
      @(posedge clk);
      #1 in_valid = 1'b1;
      a = vector_a[index];
      b = vector_b[index];
      c = vector_c[index];
      negate_product = vector_negate_product[index];
      negate_addend = vector_negate_addend[index];
      expected_queue.push_back(vector_expected[index]);
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);

    if (errors == 0 && checked == total) begin
      $display("PASS ktp_fma: %0d vectors", checked);
      $finish;
    end else begin
      $display("FAIL ktp_fma: %0d errors, %0d of %0d vectors checked", errors, checked, total);
      $fatal(1);
    end
  end

endmodule
