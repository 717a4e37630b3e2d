`timescale 1ns/1ps

module tc_top_edge_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stop = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         tag_valid;
  logic         tag_ready = 1'b0;
  logic [28:0]  tag_line;
  logic [1:0]   tag_sector_a;
  logic [1:0]   tag_sector_b;
  logic [11:0]  tag_select;
  logic         access_event;
  logic         error_event;
  logic         empty;
  logic         drained;

  tc_edge dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .stop         (stop),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag_line     (tag_line),
    .tag_sector_a (tag_sector_a),
    .tag_sector_b (tag_sector_b),
    .tag_select   (tag_select),
    .access_event (access_event),
    .error_event  (error_event),
    .empty        (empty),
    .drained      (drained)
  );

  always #5 clk = ~clk;

  // reference decode, written from the address rule pixel by pixel;
  // packed as {error, select, sector_b, sector_a, line}
  function automatic logic [45:0] reference(input logic [127:0] quad);
    logic [28:0] line;
    logic [1:0] sector_a;
    logic [1:0] sector_b;
    logic [2:0] pixel_select [4];
    logic error;
    logic [31:0] chunk;
    int named_count;
    logic [3:0] named;
    logic in_line;
    logic [1:0] sector;
    line = quad[31:3];
    sector_a = quad[2:1];
    error = 1'b0;
    named = '0;
    for (int i = 0; i < 4; i++) begin
      chunk = quad >> (32 * i);
      if (chunk[31:3] != line) begin
        error = 1'b1;
      end else begin
        named = named | (4'b0001 << chunk[2:1]);
      end
    end
    named_count = 0;
    for (int k = 0; k < 4; k++) begin
      named_count += named[k];
    end
    if (named_count > 2) begin
      error = 1'b1;
    end
    sector_b = sector_a ^ 2'd1;
    for (int k = 3; k >= 0; k--) begin
      if (named[k] && k != sector_a) begin
        sector_b = 2'(k);
      end
    end
    for (int i = 0; i < 4; i++) begin
      chunk = quad >> (32 * i);
      in_line = chunk[31:3] == line;
      sector = chunk[2:1];
      pixel_select[i] = {!in_line || (sector != sector_a && sector != sector_b), in_line && sector == sector_b, chunk[0]};
    end
    return {error, pixel_select[3], pixel_select[2], pixel_select[1], pixel_select[0], sector_b, sector_a, line};
  endfunction

  // stimulus: quads from a few lines, some breaking the rule
  function automatic logic [127:0] make_quad(input int kind);
    logic [28:0] line;
    logic [127:0] quad;
    logic [1:0] first;
    logic [1:0] second;
    logic [31:0] chunk;
    line = 29'($urandom);
    first = 2'($urandom);
    second = 2'($urandom);
    quad = '0;
    for (int i = 0; i < 4; i++) begin
      case (kind)
        0: chunk = {line, first, 1'($urandom)};
        1: chunk = {line, ($urandom % 2) ? second : first, 1'($urandom)};
        2: chunk = {line, 2'($urandom), 1'($urandom)};
        default: chunk = {(i == 3 && ($urandom % 2)) ? line ^ 29'(1 << ($urandom % 29)) : line, ($urandom % 2) ? second : first, 1'($urandom)};
      endcase
      quad = quad | (128'(chunk) << (32 * i));
    end
    return quad;
  endfunction

  logic [45:0] expected [$];
  int sent_count = 0;
  int received_count = 0;
  int error_count = 0;
  int error_expected = 0;
  int access_count = 0;
  int failures = 0;
  int stop_accepts = 0;
  bit stopping = 1'b0;
  int stopped_cycles = 0;

  // port driver with random valid
  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_ready) begin
        expected.push_back(reference(req_data));
        sent_count++;
        if (stopped_cycles > 1) begin
          stop_accepts++;
        end
      end
      if (!req_valid || req_ready) begin
        if (sent_count < 4000 && ($urandom % 4 != 0)) begin
          req_valid <= 1'b1;
          req_data <= make_quad($urandom % 4);
        end else begin
          req_valid <= 1'b0;
        end
      end
      tag_ready <= ($urandom % 3) != 0;
    end
  end

  // checker on the tag side, with the error event a cycle after its quad is sent
  logic [45:0] head;
  logic        error_due = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (error_event !== error_due) begin
        failures++;
        $display("FAIL: quad %0d error event %b expected %b", received_count, error_event, error_due);
      end
      error_due = 1'b0;
      if (access_event) begin
        access_count++;
      end
      if (error_event) begin
        error_count++;
      end
      if (tag_valid && tag_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL: quad at the tag with none accepted");
          failures++;
        end else begin
          head = expected.pop_front();
          received_count++;
          if (head[45]) begin
            error_expected++;
          end
          if ({tag_select, tag_sector_b, tag_sector_a, tag_line} !== head[44:0]) begin
            failures++;
            if (failures < 10) begin
              $display("FAIL: quad %0d got %h expected %h", received_count, {tag_select, tag_sector_b, tag_sector_a, tag_line}, head[44:0]);
            end
          end
          error_due = head[45];
        end
      end
    end
  end

  // stop closes the port one cycle later and the edge drains
  always @(posedge clk) begin
    stopped_cycles <= stop ? stopped_cycles + 1 : 0;
  end

  initial begin
    repeat (4) @(posedge clk);
    if (req_ready !== 1'b0 || tag_valid !== 1'b0) begin
      $display("FAIL: ready or valid during reset");
      failures++;
    end
    rst_n <= 1'b1;
    repeat (3000) @(posedge clk);
    stop <= 1'b1;
    repeat (40) @(posedge clk);
    if (!drained || !empty || req_ready) begin
      $display("FAIL: edge not drained under stop");
      failures++;
    end
    stop <= 1'b0;
    wait (sent_count >= 4000);
    req_valid <= 1'b0;
    repeat (50) @(posedge clk);
    if (expected.size() != 0 || received_count != sent_count) begin
      $display("FAIL: %0d quads left, %0d sent, %0d received", expected.size(), sent_count, received_count);
      failures++;
    end
    if (access_count != sent_count || error_count != error_expected) begin
      $display("FAIL: access %0d of %0d, errors %0d of %0d", access_count, sent_count, error_count, error_expected);
      failures++;
    end
    if (stop_accepts != 0) begin
      $display("FAIL: %0d quads accepted after stop", stop_accepts);
      failures++;
    end
    $display("edge bench: %0d quads, %0d error quads, %0d failures", received_count, error_expected, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
