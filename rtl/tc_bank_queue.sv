module tc_bank_queue #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [DEPTH-1:0]             entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0]  entry_data
);

  // entries collapse toward entry 0, so the head is always a flop
  logic [DEPTH+1:0]             valid_padded;
  logic [DEPTH-1:0]             load_when_held;
  logic [DEPTH-1:0]             load_when_popped;
  logic [DEPTH-1:0]             valid_when_held;
  logic [DEPTH-1:0]             valid_when_popped;
  logic [DEPTH-1:0][WIDTH-1:0]  data_when_held;
  logic [DEPTH-1:0][WIDTH-1:0]  data_when_popped;

  assign valid_padded = {1'b0, entry_valid, 1'b1};

  // next state for both values of pop
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign load_when_held[i] = push & valid_padded[i] & ~valid_padded[i+1];
    assign load_when_popped[i] = push & valid_padded[i+1] & ~valid_padded[i+2];
    assign valid_when_held[i] = entry_valid[i] | load_when_held[i];
    assign valid_when_popped[i] = valid_padded[i+2] | load_when_popped[i];
    assign data_when_held[i] = load_when_held[i] ? push_data : entry_data[i];

    if (i < DEPTH - 1) begin : gen_shifting
      assign data_when_popped[i] = load_when_popped[i] ? push_data : entry_data[i+1];
    end else begin : gen_last
      assign data_when_popped[i] = push_data;
    end
  end

  // Pop arrives late in the cycle, so it only picks between two prepared states, one mux
  // in front of every flop. Data of an entry that turns invalid is left as it falls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= pop ? valid_when_popped : valid_when_held;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= pop ? data_when_popped : data_when_held;
  end

  // protocol checks, after three cycles of reset, since a simulation may start from any state
  bit [1:0] reset_run = 2'd0;
  bit       checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_run <= reset_run + {1'b0, reset_run != 2'd3};
      checking <= checking | (reset_run == 2'd2);
    end else if (checking) begin
      assert (!pop || entry_valid[0]);
      assert (!push || pop || !entry_valid[DEPTH-1]);
    end
  end

endmodule
