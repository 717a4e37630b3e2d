module tc_bank_read_queue #(
  parameter int DEPTH = 6
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    rd_valid,
  input  logic [8:0]              rd_row,
  input  logic                    grant,
  output logic                    head_valid,
  output logic [8:0]              head_row,
  output logic                    credit,
  output logic [DEPTH-1:0]        entry_valid,
  output logic [DEPTH-1:0][8:0]   entry_row
);

  logic       input_valid;
  logic [8:0] input_row;
  logic       input_move;
  logic [DEPTH-2:0]      queue_valid;
  logic [DEPTH-2:0][8:0] queue_row;

  // input register
  // The input register is one of the credited entries, so it holds its read while the queue is full.
  assign input_move = input_valid & ~queue_valid[DEPTH-2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rd_valid | (input_valid & ~input_move);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      input_row <= rd_row;
    end
  end

  // queue
  tc_bank_queue #(
    .WIDTH(9),
    .DEPTH(DEPTH - 1)
  ) u_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (input_move),
    .push_data  (input_row),
    .pop        (grant),
    .entry_valid(queue_valid),
    .entry_data (queue_row)
  );

  assign head_valid = queue_valid[0];
  assign head_row = queue_row[0];
  assign entry_valid = {queue_valid, input_valid};
  assign entry_row = {queue_row, input_row};

  // read credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= grant;
    end
  end

  // credit overrun, checked after three cycles of reset, since a simulation may start from any state
  bit [1:0] reset_run = 2'd0;
  bit       checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_run <= reset_run + {1'b0, reset_run != 2'd3};
      checking <= checking | (reset_run == 2'd2);
    end else if (checking) begin
      assert (!rd_valid || !input_valid || input_move);
    end
  end

endmodule
