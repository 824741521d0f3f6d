// Rev B testbench of the integrator: drain aging under a hot spot and the late-event status bit, driven only through its ports.
`timescale 1ns/1ps

module vdi_tb_revb;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h005;
  localparam logic [11:0] ADDR_LATE    = 12'h006;
  localparam logic [11:0] ADDR_REGION  = 12'h100;
  localparam logic [11:0] ADDR_MAP     = 12'h800;

  localparam int AGING_LIMIT   = 6;       // most cycles a hot spot can add to a drain
  localparam int REVA_LATENCY  = 23;      // Rev A, marker to first beat with no hot spot
  localparam int HOT_AHEAD      = 16;      // hot-spot words ahead of the closing marker
  localparam int HOT_GAP       = 6;       // cycles from the closing marker to the rest of the hot spot
  localparam int AGING_STEPS   = 26;      // hot-spot lengths after the marker, 0 to 25
  localparam int SLICES        = 4;
  localparam int CLEAR_FIRST   = -12;     // offsets of the drop from the write's capture, in clk cycles
  localparam int CLEAR_LAST    = 12;
  localparam int MAX_FAILS     = 20;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   lane_valid = '0;
  logic [3:0]   lane_ready;
  logic [191:0] lane_data = '0;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [127:0] res_tdata;
  logic         res_tlast;
  logic [15:0]  res_tuser;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [6:0]   scan_in = '0;
  logic [6:0]   scan_out;

  vdi_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_data (lane_data),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata (res_tdata),
    .res_tlast (res_tlast),
    .res_tuser (res_tuser),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SELECTION
  string test_name = "aging";
  real   clk_period = 0.943;
  real   reg_period = 10.0;
  int    fails = 0;

  task automatic fail(string message);
    fails++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL %0d failures, stopping", fails);
      $finish;
    end
  endtask

  // CLOCKS
  // The register clock starts 0.11 ns late. With the simulator's whole-picosecond clk edges its
  // rising edges then never meet one of clk, so that the synchronizers take a capture in the
  // same clk cycle in every trial.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(0.11);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  longint  cycle = 0;                     // clk rising edges so far
  realtime edge_time = 0.0;
  realtime edge_period = 0.943;

  // The number of the first clk rising edge after a time.
  function automatic longint edge_after(realtime moment);
    longint edges = longint'($floor((moment - edge_time) / edge_period)) + 1;
    return cycle + edges;
  endfunction

  // LANE DRIVER
  // Words are queued for the clk edge that should take them, and are offered from the edge
  // before. A lane that is not ready keeps its word, and the edge that takes it is recorded.
  logic [47:0] lane_word [4][$];
  longint      lane_due [4][$];
  longint      last_taken [4];
  logic [47:0] last_word [4];

  task automatic offer(int lane, longint due, logic [47:0] word);
    lane_word[lane].push_back(word);
    lane_due[lane].push_back(due);
  endtask

  function automatic bit lanes_empty();
    for (int i = 0; i < 4; i++) begin
      if (lane_word[i].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic logic [47:0] marker(logic [15:0] tag);
    return {tag, 16'hFFFF, 16'hFFFF};
  endfunction

  // With origin 0 and shift 0 a binned pixel is its raw coordinate.
  function automatic logic [47:0] event_at(logic [15:0] tag, logic [6:0] bx, logic [6:0] by);
    return {tag, 9'd0, by, 9'd0, bx};
  endfunction

  // EXPECTED COUNTS
  // Every event of this bench lands on a pixel of code 1, which counts into label 0.
  int unsigned expected_count [int];
  int unsigned late_taken = 0;
  logic [15:0] base = 16'd0;
  logic [15:0] pointer [4] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

  // A word is judged here as it is taken. A word that stalls its lane gets the same verdict
  // once B has come within reach, because its lane's pointer cannot change meanwhile.
  task automatic taken_word(int lane, logic [47:0] word);
    logic [15:0] tag = word[47:32];
    logic [15:0] past_base;
    logic [15:0] past_pointer;
    bit          source_window;
    if (word[31:0] == 32'hFFFFFFFF) begin
      pointer[lane] = tag;
      return;
    end
    past_base = tag - base;
    past_pointer = tag - pointer[lane];
    source_window = past_pointer >= 16'd1 && past_pointer <= 16'd512;
    if (past_pointer == 16'd0 || past_pointer > 16'd32768 || (past_base >= 16'd32768 && !source_window)) begin
      late_taken++;
      return;
    end
    if (!expected_count.exists(int'(tag))) expected_count[int'(tag)] = 0;
    expected_count[int'(tag)]++;
  endtask

  // RESULT MONITOR
  longint      first_beat_cycle [int];
  bit          second_beat = 0;
  logic [127:0] first_data;
  int          drained = 0;

  task automatic result_beat();
    logic [255:0] counts;
    int unsigned  expected;
    if (rst_n && res_tvalid && res_tready) begin
      if (!second_beat) begin
        if (res_tlast) fail($sformatf("position %0d: first beat has tlast", res_tuser));
        if (res_tuser != base) fail($sformatf("position %0d drained, expected %0d", res_tuser, base));
        first_beat_cycle[int'(res_tuser)] = cycle;
        first_data = res_tdata;
        second_beat = 1;
      end else begin
        if (!res_tlast) fail($sformatf("position %0d: second beat without tlast", res_tuser));
        counts = {res_tdata, first_data};
        expected = expected_count.exists(int'(res_tuser)) ? expected_count[int'(res_tuser)] : 0;
        if (counts[31:0] != expected) begin
          fail($sformatf("position %0d label 0: count %0d, expected %0d", res_tuser, counts[31:0], expected));
        end
        if (counts[255:32] != '0) fail($sformatf("position %0d: counts outside label 0", res_tuser));
        expected_count.delete(int'(res_tuser));
        base = res_tuser + 16'd1;
        second_beat = 0;
        drained++;
      end
    end
  endtask

  // One process counts the edges, takes and offers words and watches the results, so that
  // all of them see the same edge number.
  always @(posedge clk) begin
    if (cycle > 0) edge_period = $realtime - edge_time;
    edge_time = $realtime;
    cycle = cycle + 1;
    for (int i = 0; i < 4; i++) begin
      if (lane_valid[i] && lane_ready[i] && rst_n) begin
        last_taken[i] = cycle;
        last_word[i] = lane_data[48*i +: 48];
        taken_word(i, lane_data[48*i +: 48]);
        void'(lane_word[i].pop_front());
        void'(lane_due[i].pop_front());
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (lane_word[i].size() != 0 && lane_due[i][0] <= cycle + 1) begin
        lane_valid[i] <= 1'b1;
        lane_data[48*i +: 48] <= lane_word[i][0];
      end else begin
        lane_valid[i] <= 1'b0;
      end
    end
    result_beat();
  end

  // REGISTER PORT HOST
  // The host changes its outputs on the falling edge of reg_clk, so the block captures a
  // request on the next rising edge. A drop can be placed at a clk edge counted from there.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if (++waited > 500) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      if (++waited > 500) begin
        fail($sformatf("reg_ack of %03h stayed high", address));
        return;
      end
    end
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    @(negedge reg_clk);
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [11:0] address, output logic [31:0] data);
    @(negedge reg_clk);
    reg_access(0, address, 32'd0, data);
  endtask

  // A write whose request the block captures at the rising edge of reg_clk after next, with a
  // late word on lane 1 for the clk edge that lies offset cycles after that capture.
  task automatic reg_write_with_drop(logic [11:0] address, logic [31:0] data, int offset);
    logic [31:0] unused;
    longint capture_edge;
    @(negedge reg_clk);
    capture_edge = edge_after($realtime + 1.5 * reg_period);
    offer(1, capture_edge + offset, event_at(base - 16'd1, 7'd3, 7'd2));
    @(negedge reg_clk);
    reg_access(1, address, data, unused);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_lanes(int limit);
    int waited = 0;
    while (!lanes_empty() || lane_valid != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail("lanes did not take their words");
        return;
      end
    end
  endtask

  task automatic wait_drained(logic [15:0] position, int limit);
    int waited = 0;
    while ((position - base) < 16'd32768) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("position %0d was not drained (B %0d)", position, base));
        return;
      end
    end
  endtask

  // SETUP
  // Two map words hold code 1 in every nibble: the one of pixel (2, 2) in front-end bank 0
  // and the one of pixel (3, 2) in bank 1. REGION[1] gives label 0.
  task automatic setup();
    logic [31:0] status;
    int tries = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    do begin
      reg_read_word(ADDR_STATUS, status);
      if (++tries > 100) begin
        fail($sformatf("STATUS %08h never became idle", status));
        return;
      end
    end while (!status[0]);
    if (status[2]) fail($sformatf("STATUS %08h shows a late event after reset", status));
    for (int half = 0; half < 2; half++) begin
      reg_write_word(ADDR_MAP + 12'(2 * 4 + half), 32'h1111_1111);
      reg_write_word(ADDR_MAP + 12'(2 * 260 + half), 32'h1111_1111);
    end
    reg_write_word(ADDR_REGION + 12'd1, 32'h0000_0008);
    reg_write_word(ADDR_CONTROL, 32'd1);
  endtask

  // AGING
  // Position S (slice S[1:0]) is closed while lane 0 sends one event a cycle to position S + 4,
  // which lies in the same slice and the same bank at the next slot. The hot spot pauses for
  // a few cycles after the closing marker, because events that the block takes while the
  // position closes still count toward its fence and would hold the drain for another reason.
  // Its length after the pause grows by one every four trials, and the trials whose hot spot
  // ends before the drain is ready give the shortest latency. Each further cycle of hot spot
  // delays the drain by one, up to six, because the drain is decided in the first cycle without
  // an increment and in the seventh cycle at the latest. Rev A's drain never waits.
  //
  // Each slice has its own arbiter, so every hot-spot length is tried once in each of the four
  // slices and each slice is judged on its own trials. A trial closes S + 1 to S + 4 after S,
  // and the next trial starts at S + 5, in the next slice.
  //
  // The decision costs a quiet drain one cycle against Rev A, which relative delays cannot
  // show, so the quiet latency of every slice is held to REVA_LATENCY + 1. REVA_LATENCY is what
  // this run measures on Rev A's RTL (make revb-tb-reva), where every trial is quiet.
  task automatic run_aging();
    logic [15:0] start = base;
    int          slice;
    longint      marker_edge;
    longint      latency [SLICES][AGING_STEPS];
    int          delay [SLICES][AGING_STEPS];
    int          least [SLICES];
    int          most = 0;
    int          slowest = 0;
    int          quiet;
    int          overlap;
    int          expected;
    longint      due;

    for (int step = 0; step < AGING_STEPS; step++) begin
      for (int trial = 0; trial < SLICES; trial++) begin
        slice = int'(start[1:0]);
        due = cycle + 40;
        offer(1, due - 8, event_at(start, 7'd3, 7'd2));
        offer(2, due - 8, event_at(start, 7'd3, 7'd2));
        for (int k = HOT_AHEAD; k > 0; k--) offer(0, due - k, event_at(start + 16'd4, 7'd2, 7'd2));
        for (int i = 0; i < 4; i++) offer(i, due, marker(start));
        for (int k = 1; k <= step; k++) offer(0, due + HOT_GAP + k, event_at(start + 16'd4, 7'd2, 7'd2));
        wait_lanes(400);
        marker_edge = 0;
        for (int i = 0; i < 4; i++) begin
          if (last_word[i] != marker(start) && i != 0) fail($sformatf("lane %0d: last word is not the marker", i));
        end
        wait_drained(start, 400);
        for (int i = 1; i < 4; i++) marker_edge = (last_taken[i] > marker_edge) ? last_taken[i] : marker_edge;
        if (step > 0 && last_taken[0] != marker_edge + HOT_GAP + step) begin
          fail($sformatf("slice %0d trial %0d: lane 0 stalled during the hot spot", slice, step));
        end
        latency[slice][step] = first_beat_cycle[int'(start)] - marker_edge;
        for (int i = 0; i < 4; i++) offer(i, cycle + 4, marker(start + 16'd4));
        wait_lanes(400);
        wait_drained(start + 16'd4, 600);
        wait_clk(30);
        start = start + 16'd5;
      end
    end

    for (slice = 0; slice < SLICES; slice++) begin
      // Delays against the quickest trial of the slice. The last trial without a delay is the
      // last one whose hot spot missed the drain, and each later trial adds one cycle of hot
      // spot to its wait.
      least[slice] = int'(latency[slice][0]);
      for (int step = 0; step < AGING_STEPS; step++) begin
        least[slice] = (int'(latency[slice][step]) < least[slice]) ? int'(latency[slice][step]) : least[slice];
      end
      quiet = 0;
      for (int step = 0; step < AGING_STEPS; step++) begin
        delay[slice][step] = int'(latency[slice][step]) - least[slice];
        if (delay[slice][step] == 0) quiet = step;
      end
      for (int step = 0; step < AGING_STEPS; step++) begin
        $display("aging: slice %0d, hot spot of %0d events, %0d of them in the drain's wait, first beat %0d cycles after the marker, drain delayed %0d",
                 slice, step, (step > quiet) ? step - quiet : 0, latency[slice][step], delay[slice][step]);
      end

      // QUIET DRAIN
      if (least[slice] != REVA_LATENCY + 1) begin
        fail($sformatf("slice %0d: a drain without a hot spot left %0d cycles after the marker, expected %0d (Rev A %0d, and one cycle for the decision)",
                       slice, least[slice], REVA_LATENCY + 1, REVA_LATENCY));
      end

      // DELAY UNDER THE HOT SPOT
      // The delay rises by one per cycle of hot spot from 0 to the limit and then stays there.
      // Hot spots of seven, eight and nine cycles must be among the trials.
      for (int step = 0; step < quiet; step++) begin
        if (delay[slice][step] != 0) begin
          fail($sformatf("slice %0d trial %0d: delay %0d before the hot spot reached the drain", slice, step, delay[slice][step]));
        end
      end
      for (int step = quiet + 1; step < AGING_STEPS; step++) begin
        overlap = step - quiet;
        expected = (overlap < AGING_LIMIT) ? overlap : AGING_LIMIT;
        if (delay[slice][step] != expected) begin
          fail($sformatf("slice %0d trial %0d: %0d cycles of hot spot delayed the drain by %0d, expected %0d",
                         slice, step, overlap, delay[slice][step], expected));
        end
      end
      if (AGING_STEPS - 1 - quiet < 9) begin
        fail($sformatf("slice %0d: the hot spot covered at most %0d cycles of the drain's wait, fewer than nine",
                       slice, AGING_STEPS - 1 - quiet));
      end else if (latency[slice][quiet + 7] != latency[slice][quiet + 8] || latency[slice][quiet + 8] != latency[slice][quiet + 9]) begin
        fail($sformatf("slice %0d: hot spots of 7, 8 and 9 cycles gave first beats %0d, %0d and %0d cycles after the marker",
                       slice, latency[slice][quiet + 7], latency[slice][quiet + 8], latency[slice][quiet + 9]));
      end

      for (int step = 0; step < AGING_STEPS; step++) most = (delay[slice][step] > most) ? delay[slice][step] : most;
      slowest = (least[slice] > slowest) ? least[slice] : slowest;
    end

    // Worst slice of each figure
    $display("FIGURE drain_delay_max %0d", most);
    $display("FIGURE drain_latency_quiet %0d", slowest);
  endtask

  // LATE EVENT
  task automatic expect_late_event(bit value, string when);
    logic [31:0] status;
    reg_read_word(ADDR_STATUS, status);
    if (status[2] != value) fail($sformatf("STATUS %08h %s: late event %0d, expected %0d", status, when, status[2], value));
  endtask

  task automatic drop_late();
    offer(1, cycle + 2, event_at(base - 16'd1, 7'd3, 7'd2));
    wait_lanes(100);
    wait_clk(40);
  endtask

  task automatic run_late_event();
    logic [31:0] value;
    int          counted [CLEAR_LAST - CLEAR_FIRST + 1];
    int          kept [CLEAR_LAST - CLEAR_FIRST + 1];
    int          count_step;
    int          bit_step;

    // Set by a late event, held, kept by a write of 0 and cleared by a write of 1.
    expect_late_event(0, "before any drop");
    drop_late();
    expect_late_event(1, "after a late event");
    wait_clk(500);
    expect_late_event(1, "500 cycles after the late event");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFB);
    expect_late_event(1, "after a write with bit 2 clear");
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    expect_late_event(0, "after a write with bit 2 set");
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    expect_late_event(0, "after a second clearing write");
    reg_read_word(ADDR_LATE, value);
    if (value != late_taken) fail($sformatf("LATE %0d, expected %0d", value, late_taken));

    // A drop at each clk edge around a clearing write. LATE, which a write clears, gives the
    // edge of the write: a drop in that cycle is not counted, one after it is. The bit must
    // keep the drop of that same cycle.
    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
      reg_write_word(ADDR_LATE, 32'd0);
      wait_clk(30);
      reg_write_with_drop(ADDR_LATE, 32'd0, offset);
      wait_lanes(100);
      wait_clk(40);
      reg_read_word(ADDR_LATE, value);
      counted[offset - CLEAR_FIRST] = int'(value);

      drop_late();
      reg_write_with_drop(ADDR_STATUS, 32'h0000_0004, offset);
      wait_lanes(100);
      wait_clk(40);
      reg_read_word(ADDR_STATUS, value);
      kept[offset - CLEAR_FIRST] = int'(value[2]);
      $display("late event: drop %0d cycles after the write's capture, LATE %0d, STATUS bit 2 %0d",
               offset, counted[offset - CLEAR_FIRST], kept[offset - CLEAR_FIRST]);
    end

    count_step = -1;
    bit_step = -1;
    for (int i = 0; i <= CLEAR_LAST - CLEAR_FIRST; i++) begin
      if (counted[i] > 1 || (i > 0 && counted[i] < counted[i - 1])) fail($sformatf("LATE %0d at offset %0d", counted[i], i + CLEAR_FIRST));
      if (i > 0 && kept[i] < kept[i - 1]) fail($sformatf("late event cleared by a write before a drop at offset %0d", i + CLEAR_FIRST));
      if (counted[i] == 1 && count_step < 0) count_step = i;
      if (kept[i] == 1 && bit_step < 0) bit_step = i;
    end
    if (count_step <= 0 || counted[0] != 0) begin
      fail("the drops did not straddle the clearing write of LATE");
    end else if (bit_step < 0) begin
      fail("no drop around a clearing write left the late-event bit set");
    end else if (bit_step != count_step - 1) begin
      fail($sformatf("the bit keeps drops from %0d cycles after the write's capture, LATE counts them from %0d; the drop of the write's own cycle must set it",
                     bit_step + CLEAR_FIRST, count_step + CLEAR_FIRST));
    end

    // A core reset clears the bit.
    drop_late();
    expect_late_event(1, "before a core reset");
    @(posedge clk);
    rst_n = 1'b0;
    wait_clk(10);
    rst_n = 1'b1;
    begin
      logic [31:0] status;
      int tries = 0;
      do begin
        reg_read_word(ADDR_STATUS, status);
        tries++;
      end while (!status[0] && tries < 100);
      if (status[2]) fail($sformatf("STATUS %08h shows a late event after a core reset", status));
    end
  endtask

  // WATCHDOG AND DISPATCH
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish in 400 us");
    $finish;
  end

  initial begin
    #(1.0);
    $display("run %s clk %0.3f ns", test_name, clk_period);
    setup();
    case (test_name)
      "aging":      run_aging();
      "late_event": run_late_event();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    $display("%s: %0d positions drained, %0d late words taken", test_name, drained, late_taken);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fails);
    $finish;
  end

endmodule
