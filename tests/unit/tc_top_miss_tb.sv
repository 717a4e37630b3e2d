`timescale 1ns/1ps

module tc_top_miss_tb;

  localparam int CREDITS = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic        miss_valid = 1'b0;
  logic [28:0] miss_line = '0;
  logic [5:0]  miss_id = '0;
  logic [2:0]  miss_way = '0;
  logic        miss_credit;
  logic        l2_miss_valid;
  logic        l2_miss_ready = 1'b0;
  logic [63:0] l2_miss_data;
  logic        empty;

  tc_miss_path dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .miss_way      (miss_way),
    .miss_credit   (miss_credit),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (l2_miss_ready),
    .l2_miss_data  (l2_miss_data),
    .empty         (empty)
  );

  int failures = 0;
  int checks = 0;
  int credits = CREDITS;
  int sent = 0;
  int taken = 0;
  int ready_rate = 50;
  bit running = 1'b0;
  bit waiting = 1'b0;
  logic [63:0] waiting_data;
  logic [63:0] expected [$];
  logic [63:0] entry;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("FAIL: %0t %s", $time, what);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (miss_credit) begin
        credits++;
        checks++;
        if (credits > CREDITS) begin
          fail("miss credit beyond the queue depth");
        end
      end

      // requests are held until taken and leave in order
      if (l2_miss_valid) begin
        checks++;
        if (waiting && l2_miss_data !== waiting_data) begin
          fail("miss request changed while waiting");
        end
        waiting = !l2_miss_ready;
        waiting_data = l2_miss_data;
        if (l2_miss_ready) begin
          if (expected.size() == 0) begin
            fail("miss request with none sent");
          end else if (l2_miss_data !== expected.pop_front()) begin
            fail($sformatf("miss request %0d wrong: %h", taken, l2_miss_data));
          end
          taken++;
        end
      end else begin
        waiting = 1'b0;
      end
      l2_miss_ready <= ($urandom % 100) < ready_rate;

      // the tag sends one miss a cycle under its credits
      miss_valid <= 1'b0;
      if (running && credits > 0 && ($urandom % 4) != 0) begin
        entry = {26'd0, 3'($urandom), 6'($urandom), 29'($urandom)};
        expected.push_back(entry);
        miss_valid <= 1'b1;
        {miss_way, miss_id, miss_line} <= entry[37:0];
        credits--;
        sent++;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    checks++;
    if (l2_miss_valid !== 1'b0 || miss_credit !== 1'b0) begin
      fail("miss request or credit during reset");
    end
    rst_n <= 1'b1;
    running = 1'b1;
    repeat (3000) @(posedge clk);
    ready_rate = 100;
    repeat (1000) @(posedge clk);
    ready_rate = 5;
    repeat (1000) @(posedge clk);

    // core reset with requests waiting, the port closes at the first edge
    rst_n <= 1'b0;
    running = 1'b0;
    miss_valid <= 1'b0;
    @(posedge clk);
    repeat (4) begin
      @(posedge clk);
      checks++;
      if (l2_miss_valid !== 1'b0) begin
        fail("miss request during reset");
      end
    end
    sent = sent - expected.size();
    expected.delete();
    credits = CREDITS;
    waiting = 1'b0;
    rst_n <= 1'b1;
    running = 1'b1;
    ready_rate = 50;
    repeat (1000) @(posedge clk);

    running = 1'b0;
    ready_rate = 100;
    repeat (50) @(posedge clk);
    checks++;
    if (taken != sent || credits != CREDITS || !empty) begin
      fail($sformatf("%0d sent, %0d taken, %0d credits", sent, taken, credits));
    end
    $display("miss bench: %0d requests, %0d checks, %0d failures", taken, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
