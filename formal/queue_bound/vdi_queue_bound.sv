// Depth bound of one bank's merge queue, bound into every bank of the slice.
module vdi_queue_bound #(
  parameter int DEPTH   = 16,
  parameter int LIMIT   = 13,
  parameter bit CHECKED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       in_valid,
  input  logic             issue,
  input  logic [DEPTH-1:0] entry_valid
);

  // The flops start free, so nothing is checked before the first core reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  if (CHECKED) begin : g_check
    always_comb begin
      if (reset_seen) begin
        assert (!((|in_valid) & entry_valid[LIMIT]));
        assert (!((|in_valid) & ~issue & entry_valid[LIMIT - 1]));
        assert ((entry_valid & (entry_valid + DEPTH'(1))) == '0);
      end
    end
  end

endmodule
