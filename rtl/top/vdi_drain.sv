// Drain controller: reads each closed position out of its slice onto the result stream.
module vdi_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // START FROM THE REGISTER BLOCK
  input  logic         start_load,
  input  logic [15:0]  start_tag,
  output logic         start_taken,

  // POINTER FROM THE TRACKER
  input  logic         pointer_generation,
  input  logic [15:0]  drain_pointer,

  // BASE BACK TO THE TRACKER
  output logic [15:0]  base,

  // STATUS
  output logic         active,        // a drain or a result beat is outstanding
  output logic         clearing,

  // SLICES
  output logic [3:0]   drn_req,
  output logic [6:0]   drn_slot,
  input  logic [3:0]   drn_ready,
  input  logic [3:0]   drn_valid,
  input  logic [3:0]   drn_last,
  input  logic [511:0] drn_data,      // slice k at bits 128k+127:128k

  // RESULT STREAM
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic         res_tlast,
  output logic [15:0]  res_tuser
);

  localparam int BEAT_WIDTH = 144;   // {tuser, tdata}
  localparam int DEPTH = 3;
  localparam int GATE_GROUPS = 4;     // clock gates per result-buffer entry
  localparam int GROUP_WIDTH = BEAT_WIDTH / GATE_GROUPS;

  // DRAIN POINTER COPY
  // Until the tracker echoes the generation of the latest start, its pointer
  // still belongs to the previous scan and is not used.
  logic [15:0] pointer_copy;
  logic        generation;

  assign start_taken = pointer_generation == generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_copy <= 16'hFFFF;
      generation   <= 1'b0;
    end else if (start_load) begin
      pointer_copy <= start_tag - 16'd1;
      generation   <= !generation;
    end else if (start_taken) begin
      pointer_copy <= drain_pointer;
    end
  end

  // SLICE SELECT
  // A one-hot copy of B[1:0] steers the drain beats, which keeps B itself lightly loaded.
  logic [3:0]   slice_select;
  logic         slice_valid;
  logic         slice_last;
  logic [127:0] slice_data;

  always_comb begin
    slice_valid = 1'b0;
    slice_last  = 1'b0;
    slice_data  = 128'd0;
    for (int k = 0; k < 4; k++) begin
      slice_valid = slice_valid | (slice_select[k] & drn_valid[k]);
      slice_last  = slice_last | (slice_select[k] & drn_last[k]);
      slice_data  = slice_data | ({128{slice_select[k]}} & drn_data[128*k +: 128]);
    end
  end

  // REQUEST
  logic        busy;
  logic [15:0] pointer_ahead;
  logic        room;
  logic [DEPTH-1:0] entry_valid;
  logic        request;
  logic        capture_valid;
  logic        capture_last;
  logic [127:0] capture_data;
  logic [15:0] capture_tag;

  assign pointer_ahead = pointer_copy - base;
  assign request = !busy & !start_load & !pointer_ahead[15] & drn_ready[base[1:0]] & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base         <= 16'd0;
      busy         <= 1'b0;
      slice_select <= 4'd0;
      drn_req      <= 4'd0;
      drn_slot     <= 7'd0;
    end else begin
      if (start_load) begin
        base <= start_tag;
      end else if (capture_valid & capture_last) begin
        base <= base + 16'd1;
      end
      if (request) begin
        busy <= 1'b1;
      end else if (capture_valid & capture_last) begin
        busy <= 1'b0;
      end
      for (int k = 0; k < 4; k++) begin
        if (request) begin
          slice_select[k] <= base[1:0] == 2'(k);
        end else if (capture_valid & capture_last) begin
          slice_select[k] <= 1'b0;
        end
        drn_req[k] <= request & (base[1:0] == 2'(k));
      end
      drn_slot <= base[8:2];
    end
  end

  // CLEAR TRACKING
  logic [3:0] cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared  <= 4'd0;
      clearing <= 1'b1;
    end else begin
      cleared  <= cleared | drn_ready;
      clearing <= !(&cleared);
    end
  end

  // BEAT CAPTURE
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      capture_valid <= slice_valid;
      capture_last  <= slice_last;
    end
  end

  vdi_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (slice_valid),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= slice_data;
    capture_tag  <= base;
  end

  // RESULT BUFFER
  // Three entries in a ring. A beat stays in the entry that it was written to
  // until it is sent, so res_tready moves only the read pointer and the valid
  // flags, never the data. A request is made only while at most one entry is
  // full, so both beats of a drain always find room.
  logic [BEAT_WIDTH-1:0]            capture_beat;
  logic                             push;
  logic                             pop;
  logic [DEPTH-1:0]                 write_select;
  logic [DEPTH-1:0]                 read_select;
  logic [DEPTH-1:0]                 entry_last;
  logic [DEPTH-1:0][BEAT_WIDTH-1:0] entry_beat;
  logic [BEAT_WIDTH-1:0]            head_beat;
  logic                             head_valid;

  assign capture_beat = {capture_tag, capture_data};
  assign push = capture_valid;
  assign pop = head_valid & res_tready;
  assign room = (entry_valid & (entry_valid - DEPTH'(1))) == '0;   // at most one entry full

  // res_tready comes last in each next state, through one gate and a select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      entry_valid  <= '0;
      entry_last   <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      entry_valid <= (entry_valid | ({DEPTH{push}} & write_select)) & ~({DEPTH{pop}} & read_select);
      head_valid  <= pop ? (!room | push) : (head_valid | push);
      for (int j = 0; j < DEPTH; j++) begin
        if (push & write_select[j]) begin
          entry_last[j] <= capture_last;
        end
      end
    end
  end

  // Each entry is gated in four groups of 36 registers, enabled from flops only.
  // The registers load at every gated edge and have no select of their own, so
  // an entry holds its beat only while scan_en is low.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    for (genvar g = 0; g < GATE_GROUPS; g++) begin : g_group
      logic                   word_clk;
      logic [GROUP_WIDTH-1:0] word;

      vdi_clock_gate u_gate (
        .clk      (clk),
        .enable   (push & write_select[j]),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= capture_beat[g*GROUP_WIDTH +: GROUP_WIDTH];
      end

      assign entry_beat[j][g*GROUP_WIDTH +: GROUP_WIDTH] = word;
    end
  end

  // READ SELECT
  always_comb begin
    head_beat = '0;
    for (int j = 0; j < DEPTH; j++) begin
      head_beat = head_beat | ({BEAT_WIDTH{read_select[j]}} & entry_beat[j]);
    end
  end

  // ROOM CHECK
  // No beat may find its entry full. The check waits for one-hot pointers,
  // because before the first core reset (or after a scan load) the flops hold
  // any pattern.
  always @(posedge clk) begin
    if (rst_n & !scan_en & (write_select != '0) & ((write_select & (write_select - DEPTH'(1))) == '0)) begin
      assert (!(push & |(entry_valid & write_select)));
    end
  end

  assign res_tvalid = head_valid;
  assign active = busy | (|entry_valid);
  assign res_tlast = |(read_select & entry_last);
  assign {res_tuser, res_tdata} = head_beat;

endmodule
