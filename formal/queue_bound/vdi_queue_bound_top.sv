// Slice under the merge-queue bound check, with free bundles and drain requests.
module vdi_queue_bound_top (
  input  logic         clk,
  input  logic         reset_request,
  input  logic         inc_valid,
  input  logic [127:0] inc_entry,
  input  logic [11:0]  inc_events,
  input  logic         drain_request,
  input  logic [6:0]   drn_slot
);

  // RESET
  // The core reset is asserted in the first cycle and may be asserted again in any later one.
  logic started = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = reset_request & started;

  // SLICE
  logic         inc_ready;
  logic [11:0]  ret_events;
  logic         drn_ready;
  logic         drn_valid;
  logic         drn_last;
  logic [127:0] drn_data;
  logic         scan_out;

  vdi_slice u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (1'b0),
    .scan_out  (scan_out),
    .inc_valid (inc_valid),
    .inc_ready (inc_ready),
    .inc_entry (inc_entry),
    .inc_events(inc_events),
    .ret_events(ret_events),
    .drn_req   (drain_request & drn_ready),
    .drn_slot  (drn_slot),
    .drn_ready (drn_ready),
    .drn_valid (drn_valid),
    .drn_last  (drn_last),
    .drn_data  (drn_data)
  );

endmodule

// The bank under check comes from QUEUE_BANK (every bank when it is -1).
bind vdi_slice_bank vdi_queue_bound #(
  .DEPTH  (MERGE_DEPTH),
  .LIMIT  (`QUEUE_LIMIT),
  .CHECKED(`QUEUE_BANK < 0 || BANK == `QUEUE_BANK)
) u_bound (
  .clk        (clk),
  .rst_n      (rst_n),
  .in_valid   (in_valid),
  .issue      (increment_grant),
  .entry_valid(u_queue.entry_valid)
);
