// Merge queue of one accumulator bank, kept in arrival order with the head at entry 0.
module vdi_slice_merge_queue #(
  parameter int DEPTH     = 32,
  parameter int INC_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // INPUTS FROM THE INPUT REGISTER
  input  logic [3:0]           in_valid,
  input  logic [3:0][6:0]      in_slot,
  input  logic [3:0][2:0]      in_low,
  input  logic [3:0][2:0]      in_high,
  output logic                 room,

  // HEAD
  input  logic                 issue,
  output logic                 head_valid,
  output logic [6:0]           head_slot,
  output logic [INC_WIDTH-1:0] head_low,
  output logic [INC_WIDTH-1:0] head_high,

  // FENCE
  input  logic [6:0]           drain_slot,
  output logic                 drain_slot_queued
);

  localparam int WIDTH = 7 + 2 * INC_WIDTH;   // slot, high and low increments

  // ENTRIES
  logic [DEPTH-1:0] entry_valid;
  logic [WIDTH-1:0] entry_data [DEPTH];      // {slot, high, low}
  logic [6:0]       entry_slot [DEPTH];

  // MATCH AGAINST OPEN ENTRIES
  // An entry closes once either increment reaches half range (32 at 6 bits).
  // An open entry gains at most 7 in a cycle, so its add never overflows.
  logic [DEPTH-1:0]      entry_open;
  logic [DEPTH-1:0]      entry_coalesces;
  logic [3:0][DEPTH-1:0] coalesce;          // input k adds into entry q
  logic [3:0]            fresh;             // inputs that need a new entry

  for (genvar q = 0; q < DEPTH; q++) begin : g_match
    logic takes_input;

    assign entry_slot[q] = entry_data[q][WIDTH-1 -: 7];
    assign entry_open[q] = entry_valid[q] & ~entry_data[q][2*INC_WIDTH-1] & ~entry_data[q][INC_WIDTH-1];

    // The head takes no input in a cycle in which it issues, because the input would leave with it unread.
    if (q == 0) begin : g_head
      assign takes_input = entry_open[q] & ~issue;
    end else begin : g_body
      assign takes_input = entry_open[q];
    end

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign coalesce[k][q] = takes_input & in_valid[k] & (entry_slot[q] == in_slot[k]);
    end

    assign entry_coalesces[q] = coalesce[0][q] | coalesce[1][q] | coalesce[2][q] | coalesce[3][q];
  end

  for (genvar k = 0; k < 4; k++) begin : g_fresh
    assign fresh[k] = in_valid[k] & ~(|coalesce[k]);
  end

  // COALESCE
  logic [WIDTH-1:0] updated [DEPTH+1];

  for (genvar q = 0; q < DEPTH; q++) begin : g_add
    logic [2:0] add_low;
    logic [2:0] add_high;

    assign add_low  = ({3{coalesce[0][q]}} & in_low[0])  | ({3{coalesce[1][q]}} & in_low[1])
                    | ({3{coalesce[2][q]}} & in_low[2])  | ({3{coalesce[3][q]}} & in_low[3]);
    assign add_high = ({3{coalesce[0][q]}} & in_high[0]) | ({3{coalesce[1][q]}} & in_high[1])
                    | ({3{coalesce[2][q]}} & in_high[2]) | ({3{coalesce[3][q]}} & in_high[3]);

    assign updated[q] = {entry_slot[q],
                         entry_data[q][2*INC_WIDTH-1 -: INC_WIDTH] + INC_WIDTH'(add_high),
                         entry_data[q][INC_WIDTH-1:0] + INC_WIDTH'(add_low)};
  end

  assign updated[DEPTH] = '0;

  // TAIL AFTER THE SHIFT
  // Valid entries are contiguous from 0, so the first free entry is one-hot.
  // Fresh inputs go to consecutive entries from there, in input order. Only
  // the insert select depends on the match, so it is kept short.
  logic [DEPTH-1:0]      valid_above;       // entry j+1 is valid
  logic [DEPTH-1:0]      shifted_valid;
  logic [DEPTH-1:0]      first_free;
  logic [DEPTH+2:0]      free_padded;
  logic [2:0]            pending;
  logic [3:0][2:0]       fresh_before;
  logic [DEPTH-1:0]      in_window;
  logic [DEPTH-1:0][3:0] insert;

  assign valid_above   = {1'b0, entry_valid[DEPTH-1:1]};
  assign shifted_valid = issue ? valid_above : entry_valid;
  assign first_free    = ~shifted_valid & {shifted_valid[DEPTH-2:0], 1'b1};
  assign free_padded   = {first_free, 3'b000};
  assign pending       = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);

  // Thermometer counts of the fresh inputs ahead of input k, taken straight
  // from the fresh bits so that no adder lands on this path.
  assign fresh_before[0] = 3'b000;
  assign fresh_before[1] = {2'b00, fresh[0]};
  assign fresh_before[2] = {1'b0, fresh[0] & fresh[1], fresh[0] | fresh[1]};
  assign fresh_before[3] = {fresh[0] & fresh[1] & fresh[2],
                            (fresh[0] & fresh[1]) | (fresh[0] & fresh[2]) | (fresh[1] & fresh[2]),
                            fresh[0] | fresh[1] | fresh[2]};

  for (genvar j = 0; j < DEPTH; j++) begin : g_tail
    // free_padded[j + 3 - r] is set when entry j lies r places past the first free entry
    assign in_window[j] = (free_padded[j + 3] & (pending > 3'd0))
                        | (free_padded[j + 2] & (pending > 3'd1))
                        | (free_padded[j + 1] & (pending > 3'd2))
                        | (free_padded[j]     & (pending > 3'd3));

    for (genvar k = 0; k < 4; k++) begin : g_input
      assign insert[j][k] = fresh[k] & (fresh_before[k][2] ? free_padded[j]
                                      : fresh_before[k][1] ? free_padded[j + 1]
                                      : fresh_before[k][0] ? free_padded[j + 2]
                                      : free_padded[j + 3]);
    end
  end

  // NEXT STATE
  logic [WIDTH-1:0] in_data   [4];
  logic [WIDTH-1:0] next_data [DEPTH];
  logic [DEPTH-1:0] load;

  for (genvar k = 0; k < 4; k++) begin : g_in_data
    assign in_data[k] = {in_slot[k], INC_WIDTH'(in_high[k]), INC_WIDTH'(in_low[k])};
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] new_data;
    logic [WIDTH-1:0] data;

    assign new_data = ({WIDTH{insert[j][0]}} & in_data[0]) | ({WIDTH{insert[j][1]}} & in_data[1])
                    | ({WIDTH{insert[j][2]}} & in_data[2]) | ({WIDTH{insert[j][3]}} & in_data[3]);

    assign next_data[j] = shifted_valid[j] ? (issue ? updated[j+1] : updated[j]) : new_data;

    // Entries in the insert window load even if an input coalesced instead.
    // Their data is then ignored, and the enable stays clear of the match.
    assign load[j] = in_window[j] | (issue ? valid_above[j] : entry_coalesces[j]);

    vdi_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[j]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= next_data[j];
    end

    assign entry_data[j] = data;
  end

  logic [DEPTH-1:0] inserted;

  for (genvar j = 0; j < DEPTH; j++) begin : g_inserted
    assign inserted[j] = |insert[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= shifted_valid | inserted;
    end
  end

  assign head_valid = entry_valid[0];
  assign head_slot  = entry_slot[0];
  assign head_high  = entry_data[0][2*INC_WIDTH-1 -: INC_WIDTH];
  assign head_low   = entry_data[0][INC_WIDTH-1:0];

  // ROOM FOR TWO MORE BUNDLES
  // The input register and the bundle that may be taken this cycle can each add
  // four entries before a newly admitted bundle inserts. The head issues in at
  // least two of those three cycles, because a drain read takes the port for one
  // cycle and the slice's next drain read comes at least seven cycles later, so
  // six are held back.
  assign room = ~entry_valid[DEPTH - 6 - int'(pending)];

  // FULL QUEUE CHECK
  logic [2:0] fresh_count;
  logic [5:0] free_after_shift;

  assign fresh_count = 3'(fresh[0]) + 3'(fresh[1]) + 3'(fresh[2]) + 3'(fresh[3]);

  always_comb begin
    free_after_shift = '0;
    for (int j = 0; j < DEPTH; j++) begin
      free_after_shift = free_after_shift + 6'(!shifted_valid[j]);
    end
  end

`ifndef SYNTHESIS
  // The check is simulation only. It waits for the first core reset, because a gate-level run
  // starts every flop at one, and a scan load can leave the valid flags in any pattern until
  // the next core reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen & rst_n & !scan_en) begin
      assert (6'(fresh_count) <= free_after_shift);
    end
  end
`endif

  // FENCE
  logic [DEPTH-1:0] entry_holds_drain;
  logic [3:0]       input_holds_drain;

  for (genvar q = 0; q < DEPTH; q++) begin : g_fence
    assign entry_holds_drain[q] = entry_valid[q] & (entry_slot[q] == drain_slot);
  end

  for (genvar k = 0; k < 4; k++) begin : g_fence_input
    assign input_holds_drain[k] = in_valid[k] & (in_slot[k] == drain_slot);
  end

  assign drain_slot_queued = (|entry_holds_drain) | (|input_holds_drain);

endmodule
