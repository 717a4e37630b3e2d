module tc_bank_arbiter #(
  parameter int REQUESTERS = 3
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  // one-hot pointer to the requester with the highest priority
  logic [REQUESTERS-1:0] pointer;

  // search backwards from the pointer so that the nearest request is kept
  always_comb begin
    grant = '0;
    for (int start = 0; start < REQUESTERS; start++) begin
      if (pointer[start]) begin
        for (int step = REQUESTERS - 1; step >= 0; step--) begin
          if (request[(start + step) % REQUESTERS]) begin
            grant = '0;
            grant[(start + step) % REQUESTERS] = 1'b1;
          end
        end
      end
    end
  end

  // the pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pointer <= REQUESTERS'(1);
    end else if (|grant) begin
      pointer <= {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

endmodule
