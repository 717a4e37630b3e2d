module tc_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         stop,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         tag_valid,
  input  logic         tag_ready,
  output logic [28:0]  tag_line,
  output logic [1:0]   tag_sector_a,
  output logic [1:0]   tag_sector_b,
  output logic [11:0]  tag_select,

  output logic         access_event,
  output logic         error_event,
  output logic         empty,
  output logic         drained
);

  logic         main_valid;
  logic [127:0] main_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         accept;
  logic         send;
  logic         main_free;
  logic         skid_next;

  // local copy of the synchronised reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign accept = req_valid & req_ready;
  assign send = main_valid & tag_ready;
  assign main_free = !main_valid | send;
  assign skid_next = !main_free & (skid_valid | accept);

  // edge register and skid entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
    end
  end

  // the port closes with the synchroniser output, a cycle ahead of the local copy
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !stop & !skid_next;
    end
  end

  logic main_clk;
  logic skid_clk;

  // The gate enables come from flops. The port's valid arrives too late for them, and so does
  // the tag's ready, which the edge register waits on through its own hold. Data taken without a
  // valid is never marked valid, and req_ready is only high while the skid entry is empty.
  tc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (skid_valid | req_ready),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  tc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : req_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= req_data;
  end

  // line and sector decode
  logic [28:0]     line;
  logic [1:0]      sector_a;
  logic [1:0]      sector_b;
  logic [3:0]      in_line;
  logic [3:0][1:0] sector;
  logic [3:0]      named;
  logic [3:0]      other;
  logic            too_many;

  assign line = main_data[31:3];
  assign sector_a = main_data[2:1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      in_line[i] = main_data[32*i+3 +: 29] == line;
      sector[i] = main_data[32*i+1 +: 2];
    end
    for (int k = 0; k < 4; k++) begin
      named[k] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        named[k] = named[k] | (in_line[i] & (sector[i] == 2'(k)));
      end
      other[k] = named[k] & (sector_a != 2'(k));
    end
  end

  always_comb begin
    if (other[0]) begin
      sector_b = 2'd0;
    end else if (other[1]) begin
      sector_b = 2'd1;
    end else if (other[2]) begin
      sector_b = 2'd2;
    end else if (other[3]) begin
      sector_b = 2'd3;
    end else begin
      sector_b = sector_a ^ 2'd1;
    end
  end

  assign too_many = (other[0] & (other[1] | other[2] | other[3])) | (other[1] & (other[2] | other[3])) | (other[2] & other[3]);

  // per pixel select {zero, use_b, half}
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tag_select[3*i+2] = !in_line[i] | ((sector[i] != sector_a) & (sector[i] != sector_b));
      tag_select[3*i+1] = in_line[i] & (sector[i] == sector_b);
      tag_select[3*i] = main_data[32*i];
    end
  end

  assign tag_valid = main_valid;
  assign tag_line = line;
  assign tag_sector_a = sector_a;
  assign tag_sector_b = sector_b;

  assign access_event = accept;

  // the error decode is registered here, since the counters sit at the far edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= send & (!(&in_line) | too_many);
    end
  end

  // idle terms are registered here, beside the state they watch
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty <= 1'b1;
      drained <= 1'b1;
    end else begin
      empty <= !main_valid & !skid_valid;
      drained <= !main_valid & !skid_valid & !req_ready;
    end
  end

endmodule
