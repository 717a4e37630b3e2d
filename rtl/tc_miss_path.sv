module tc_miss_path
  import tc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        miss_valid,
  input  logic [28:0] miss_line,
  input  logic [5:0]  miss_id,
  input  logic [2:0]  miss_way,
  output logic        miss_credit,

  output logic        l2_miss_valid,
  input  logic        l2_miss_ready,
  output logic [63:0] l2_miss_data,

  output logic        empty
);

  localparam int BODY_DEPTH = MISS_QUEUE_DEPTH - 1;
  localparam int POINTER_BITS = BODY_DEPTH > 1 ? $clog2(BODY_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);

  // miss queue behind the port register
  logic [37:0]             body [0:BODY_DEPTH-1];
  logic [POINTER_BITS-1:0] body_read;
  logic [POINTER_BITS-1:0] body_write;
  logic [COUNT_BITS-1:0]   body_count;
  logic [37:0]             port_entry;
  logic [37:0]             new_entry;
  logic                    leave;
  logic                    port_take;
  logic                    body_load;
  logic                    body_push;

  // local copy of the synchronised reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign new_entry = {miss_way, miss_id, miss_line};
  assign leave = l2_miss_valid & l2_miss_ready;
  assign port_take = !l2_miss_valid | l2_miss_ready;
  assign body_load = port_take & (body_count != '0);
  assign body_push = miss_valid & !(port_take & (body_count == '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_credit <= 1'b0;
      body_read <= '0;
      body_write <= '0;
      body_count <= '0;
    end else begin
      miss_credit <= leave;
      if (body_load) begin
        body_read <= body_read == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : body_read + 1'b1;
      end
      if (body_push) begin
        body_write <= body_write == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : body_write + 1'b1;
      end
      body_count <= body_count + COUNT_BITS'(body_push) - COUNT_BITS'(body_load);
    end
  end

  // the port closes with the synchroniser output, a cycle ahead of the local copy
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      l2_miss_valid <= 1'b0;
    end else if (port_take) begin
      l2_miss_valid <= body_load | miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (body_push) begin
      body[body_write] <= new_entry;
    end
    if (body_load) begin
      port_entry <= body[body_read];
    end else if (port_take && miss_valid) begin
      port_entry <= new_entry;
    end
  end

  assign l2_miss_data = {26'd0, port_entry};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !l2_miss_valid & (body_count == '0);
    end
  end

endmodule
