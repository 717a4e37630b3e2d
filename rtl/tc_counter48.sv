module tc_counter48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [47:0] count
);

  logic [23:0] low;
  logic [23:0] high;
  logic        low_full;

  // the high half steps on a registered all-ones flag of the low half, so
  // no carry runs through 48 bits in one cycle and the value stays exact
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 24'd1;
      high <= high + {23'd0, low_full};
      low_full <= low == 24'hFFFFFE;
    end
  end

  assign count = {high, low};

endmodule
