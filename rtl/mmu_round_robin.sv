// ---------------------------------------------------------------------------
// mmu_round_robin.sv  Round-robin pick among requesters
// ---------------------------------------------------------------------------

module mmu_round_robin #(
  parameter int COUNT      = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [COUNT-1:0]      request,
  input  logic                  advance,
  output logic                  grant_valid,
  output logic [INDEX_BITS-1:0] grant_index
);

  logic [INDEX_BITS-1:0] last_index;
  logic                  above_valid;
  logic [INDEX_BITS-1:0] above_index;
  logic [INDEX_BITS-1:0] lowest_index;

  // Lowest request above the last grant, else the lowest overall
  always_comb begin
    above_valid  = 1'b0;
    above_index  = '0;
    lowest_index = '0;
    for (int k = COUNT - 1; k >= 0; k--) begin
      if (request[k]) begin
        lowest_index = INDEX_BITS'(k);
      end
      if (request[k] && INDEX_BITS'(k) > last_index) begin
        above_valid = 1'b1;
        above_index = INDEX_BITS'(k);
      end
    end
  end

  assign grant_valid = |request;
  assign grant_index = above_valid ? above_index : lowest_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= INDEX_BITS'(COUNT - 1);
    end
    else if (advance && grant_valid) begin
      last_index <= grant_index;
    end
  end

endmodule
