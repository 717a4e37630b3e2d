module tc_req_xbar (
  input  logic       disp_valid,
  input  logic [1:0] disp_sector_a,
  input  logic [1:0] disp_sector_b,
  input  logic [3:0] bank_credit,
  output logic [3:0] rd_valid,
  output logic [3:0] disp_credit
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rd_valid[k] = disp_valid & ((disp_sector_a == 2'(k)) | (disp_sector_b == 2'(k)));
    end
  end

  assign disp_credit = bank_credit;

endmodule
