// Self-checking top-level testbench of the integrator, driven only through its ports.
`timescale 1ns/1ps

module vdi_tb;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_START      = 12'h001;
  localparam logic [11:0] ADDR_X_ORIGIN   = 12'h002;
  localparam logic [11:0] ADDR_Y_ORIGIN   = 12'h003;
  localparam logic [11:0] ADDR_BIN_SHIFT  = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h005;
  localparam logic [11:0] ADDR_LATE       = 12'h006;
  localparam logic [11:0] ADDR_FRAME      = 12'h007;
  localparam logic [11:0] ADDR_MARKER_ERR = 12'h008;
  localparam logic [11:0] ADDR_REGION     = 12'h100;
  localparam logic [11:0] ADDR_MAP        = 12'h800;

  localparam int CORE_RESET_CYCLES = 8;   // minimum rst_n length in clk cycles
  localparam int REG_RESET_CYCLES  = 4;   // minimum reg_rst_n length in reg_clk cycles
  localparam int CLEAR_CYCLES      = 128;
  localparam int RESET_GRACE       = 4;   // clk edges for the reset synchronizer to act
  localparam int REG_RESET_GRACE   = 3;   // reg_clk edges for the reset synchronizer to act
  localparam int MAX_FAILS         = 20;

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
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 0.943;
  real         reg_period = 10.0;
  real         reg_phase;
  int          fails = 0;
  bit          revb = 0;                  // Rev B: late-event bit and drain reads that yield to increments
  logic [31:0] rng_state;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [31:0] name_hash(string text);
    logic [31:0] hash = 32'h811c9dc5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ 32'(text[i])) * 32'h01000193;
    end
    return hash;
  endfunction

  task automatic fail(string message);
    fails++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (fails >= MAX_FAILS) begin
      $display("BENCH FAIL %0d failures, stopping", fails);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    revb = $test$plusargs("revb");
    rng_state = name_hash(test_name) ^ (seed * 32'h9e3779b9);
    if (rng_state == 0) rng_state = 32'h1;
    reg_phase = 0.1 + real'(random_below(980)) * 0.01;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(0.01);
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // BENCH COPY OF THE REGISTERS
  logic        control;
  logic [15:0] start_value;
  logic [15:0] x_origin;
  logic [15:0] y_origin;
  logic [3:0]  bin_shift;
  logic [7:0]  region [16];
  logic [63:0] map_word [1024];
  bit          map_low_known [1024];
  bit          map_high_known [1024];
  logic [31:0] staging;
  bit          staging_known = 0;

  // SCOREBOARD STATE
  logic [15:0]  base;                     // oldest position not yet drained
  logic [15:0]  pointer [4];              // marker pointer of each lane, in stream order
  logic [15:0]  reach [4];                // pointer that closes positions
  logic [15:0]  held_marker [4][$];       // valid markers that wait for B to advance
  logic [255:0] accumulated [int];        // expected counts by tag
  int unsigned  expect_late;
  int unsigned  expect_frame;
  int unsigned  expect_marker_err;
  bit           late_event = 0;           // STATUS.late_event, Rev B only
  bit           late_drop = 0;            // a word judged late since the last falling clk edge
  bit           late_clear = 0;           // a clearing write of STATUS since the last falling clk edge
  int unsigned  drained_positions = 0;
  int unsigned  lane_taken [4];
  int unsigned  events_taken = 0;
  int unsigned  markers_taken = 0;

  function automatic bit ahead(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference = a - b;
    return !difference[15];
  endfunction

  function automatic bit closed(logic [15:0] tag);
    for (int i = 0; i < 4; i++) begin
      if (!ahead(reach[i], tag)) return 0;
    end
    return 1;
  endfunction

  // A valid marker 32768 or more ahead of B takes effect only once B has advanced.
  task automatic release_markers();
    for (int i = 0; i < 4; i++) begin
      while (held_marker[i].size() != 0 && ahead(base + 16'd32767, held_marker[i][0])) begin
        reach[i] = held_marker[i].pop_front();
      end
    end
  endtask

  task automatic set_pointers(logic [15:0] value);
    for (int i = 0; i < 4; i++) begin
      pointer[i] = value;
      reach[i] = value;
      held_marker[i].delete();
    end
  endtask

  // Idle also needs that no accepted event waits for a marker. Every position with an accepted
  // event keeps its entry in accumulated until it drains, so an empty array says exactly that.
  function automatic bit expect_idle();
    for (int i = 0; i < 4; i++) begin
      if (pointer[i] != base - 16'd1) return 0;
    end
    return accumulated.size() == 0;
  endfunction

  function automatic logic [15:0] newest_held();
    logic [15:0] newest = base;
    foreach (accumulated[tag]) begin
      if (ahead(16'(tag), newest)) newest = 16'(tag);
    end
    return newest;
  endfunction

  function automatic logic [9:0] map_index(logic [6:0] bx, logic [6:0] by);
    return {by[0], bx[0], by[6:1], bx[6:5]};
  endfunction

  function automatic bit pixel_known(logic [6:0] bx, logic [6:0] by);
    logic [9:0] word = map_index(bx, by);
    return bx[4] ? map_high_known[word] : map_low_known[word];
  endfunction

  function automatic logic [3:0] map_code(logic [6:0] bx, logic [6:0] by);
    logic [63:0] word = map_word[map_index(bx, by)];
    return word[4*bx[4:1] +: 4];
  endfunction

  function automatic logic [7:0] label_mask(logic [3:0] code);
    logic [7:0] mask = '0;
    logic [7:0] entry = region[code];
    if (entry[3]) mask[entry[2:0]] = 1'b1;
    if (entry[7]) mask[entry[6:4]] = 1'b1;
    return mask;
  endfunction

  task automatic scoreboard_reset();
    base = 16'd0;
    set_pointers(16'hFFFF);
    accumulated.delete();
    expect_late = 0;
    expect_frame = 0;
    expect_marker_err = 0;
    late_event = 0;
    late_drop = 0;
    late_clear = 0;
    control = 1'b0;
    start_value = '0;
    x_origin = '0;
    y_origin = '0;
    bin_shift = '0;
    for (int c = 0; c < 16; c++) region[c] = '0;
  endtask

  function automatic int unsigned saturate_add(int unsigned value);
    return (value == 32'hFFFFFFFF) ? value : value + 1;
  endfunction

  // Judges a word in its lane's stream order, which is all that its outcome depends on.
  task automatic judge_word(int lane, logic [47:0] word);
    logic [15:0] tag = word[47:32];
    logic [15:0] y = word[31:16];
    logic [15:0] x = word[15:0];
    logic [15:0] advance;
    logic [16:0] dx;
    logic [16:0] dy;
    logic [16:0] bx;
    logic [16:0] by;
    logic [7:0]  mask;
    logic [255:0] counts;

    lane_taken[lane]++;
    if (x == 16'hFFFF && y == 16'hFFFF) begin
      markers_taken++;
      advance = tag - pointer[lane];
      if (advance == 0 || advance[15]) begin
        expect_marker_err = saturate_add(expect_marker_err);
      end else begin
        pointer[lane] = tag;
        held_marker[lane].push_back(tag);
        release_markers();
      end
      return;
    end

    events_taken++;
    if (ahead(pointer[lane], tag)) begin
      expect_late = saturate_add(expect_late);
      if (revb) late_drop = 1;
      return;
    end

    dx = {1'b0, x} - {1'b0, x_origin};
    dy = {1'b0, y} - {1'b0, y_origin};
    bx = dx >> bin_shift;
    by = dy >> bin_shift;
    if (dx[16] || dy[16] || bx > 127 || by > 127) begin
      expect_frame = saturate_add(expect_frame);
      return;
    end

    if (!pixel_known(bx[6:0], by[6:0])) begin
      fail($sformatf("bench error: lane %0d event at unloaded pixel (%0d, %0d)", lane, bx, by));
      return;
    end
    mask = label_mask(map_code(bx[6:0], by[6:0]));
    // An if, not ?:, because Verilator evaluates both arms and the read would create the entry.
    if (accumulated.exists(int'(tag))) counts = accumulated[int'(tag)];
    else counts = '0;
    for (int k = 0; k < 8; k++) begin
      if (mask[k]) counts[32*k +: 32] = counts[32*k +: 32] + 32'd1;
    end
    accumulated[int'(tag)] = counts;
  endtask

  // LATE EVENT BIT
  // Drops and clearing writes are gathered over one clk cycle, and a drop wins over a clear in
  // the same cycle. The bench writes STATUS only while the lanes are quiet, so it never meets
  // that case itself.
  always @(negedge clk) begin
    if (late_drop) late_event = 1;
    else if (late_clear) late_event = 0;
    late_drop = 0;
    late_clear = 0;
  end

  // LANE DRIVER
  logic [47:0] lane_queue [4][$];
  bit          lane_pause [4];
  int          lane_count = 4;            // a variable, so that Verilator does not unroll loops over lanes
  int          code_count = 16;           // the same for loops over region codes
  logic [3:0]  code_mask = 4'h7;          // codes that loaded map words use, all 16 in the map run
  logic [15:0] pushed_mark [4];           // next marker that random traffic sends
  bit          lane_flush = 0;
  bit          measuring = 0;
  bit          measure_done = 0;
  longint      measure_cycles = 0;
  longint      measure_words = 0;
  longint      measure_events = 0;

  int          core_fall_age = 0;         // clk edges since rst_n fell, while low
  int          core_rise_age = 100000;    // clk edges since rst_n rose
  bit          core_reset_checked = 0;

  always @(posedge clk) begin
    int taken_now;
    int events_now;
    bit any_empty;
    taken_now = 0;
    events_now = 0;
    any_empty = 0;

    for (int i = 0; i < 4; i++) begin
      if (lane_valid[i] && lane_ready[i]) begin
        if (!rst_n || core_rise_age == 0) begin
          if (core_fall_age > RESET_GRACE) begin
            fail($sformatf("lane %0d took a word while the core was in reset", i));
          end
        end else begin
          judge_word(i, lane_data[48*i +: 48]);
          taken_now++;
          if (lane_data[48*i +: 32] != 32'hFFFFFFFF) events_now++;
        end
        if (lane_queue[i].size() != 0) void'(lane_queue[i].pop_front());
      end
    end

    if (measuring && !measure_done) begin
      for (int i = 0; i < 4; i++) begin
        if (lane_queue[i].size() == 0) any_empty = 1;
      end
      if (any_empty) begin
        measure_done = 1;
      end else begin
        measure_cycles++;
        measure_words += taken_now;
        measure_events += events_now;
      end
    end

    if (lane_flush) begin
      for (int i = 0; i < 4; i++) lane_queue[i].delete();
      lane_flush = 0;
    end

    for (int i = 0; i < 4; i++) begin
      if (lane_queue[i].size() != 0 && (lane_valid[i] || !lane_pause[i])) begin
        lane_valid[i] <= 1'b1;
        lane_data[48*i +: 48] <= lane_queue[i][0];
      end else begin
        lane_valid[i] <= 1'b0;
      end
    end
  end

  function automatic logic [47:0] marker_word(logic [15:0] tag);
    return {tag, 16'hFFFF, 16'hFFFF};
  endfunction

  function automatic logic [47:0] event_raw(logic [15:0] tag, logic [15:0] x, logic [15:0] y);
    return {tag, y, x};
  endfunction

  // Raw coordinates of a binned pixel under the current origin and shift.
  function automatic logic [47:0] event_word(logic [15:0] tag, logic [6:0] bx, logic [6:0] by);
    logic [31:0] x = 32'(x_origin) + (32'(bx) << bin_shift);
    logic [31:0] y = 32'(y_origin) + (32'(by) << bin_shift);
    logic [31:0] spread = (32'd1 << bin_shift) - 32'd1;
    x += random32() & spread;
    y += random32() & spread;
    if (x > 32'hFFFF || y > 32'hFFFF || (x == 32'hFFFF && y == 32'hFFFF)) coordinate_errors++;
    return {tag, y[15:0], x[15:0]};
  endfunction

  int coordinate_errors = 0;              // pixels that the bench could not place under the origin

  task automatic push(int lane, logic [47:0] word);
    lane_queue[lane].push_back(word);
  endtask

  task automatic push_marker_all(logic [15:0] tag);
    for (int i = 0; i < 4; i++) push(i, marker_word(tag));
  endtask

  function automatic bit lanes_empty();
    for (int i = 0; i < 4; i++) begin
      if (lane_queue[i].size() != 0) return 0;
    end
    return 1;
  endfunction

  // RESULT MONITOR
  int          beat_index = 0;
  logic [127:0] first_beat;
  logic [15:0] beat_tag;
  bit          hold_pending = 0;
  logic [144:0] held_beat;
  bit          tready_random = 0;
  int          tready_percent = 50;
  bit          result_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_rise_age <= 0;
      core_fall_age <= core_fall_age + 1;
      core_reset_checked <= 0;
    end else begin
      core_fall_age <= 0;
      if (core_rise_age < 100000) core_rise_age <= core_rise_age + 1;
    end

    // Both outputs stay low from the synchronizer's delay until the clear is done.
    if ((!rst_n && core_fall_age > RESET_GRACE) || (rst_n && core_rise_age < CLEAR_CYCLES)) begin
      if ((lane_ready != 0 || res_tvalid) && !core_reset_checked) begin
        fail($sformatf("lane_ready %b res_tvalid %b during core reset or clear (%0d edges after release)",
                       lane_ready, res_tvalid, core_rise_age));
        core_reset_checked <= 1;
      end
    end

    if (!rst_n || core_rise_age == 0) begin
      beat_index = 0;
      hold_pending = 0;
    end else begin
      if (hold_pending) begin
        if (!res_tvalid) begin
          fail("res_tvalid fell before its beat moved");
        end else if ({res_tlast, res_tuser, res_tdata} != held_beat) begin
          fail("result beat changed before it moved");
        end
      end
      if (res_tvalid && res_tready) result_beat();
      hold_pending = res_tvalid && !res_tready;
      held_beat = {res_tlast, res_tuser, res_tdata};
    end

    res_tready <= tready_random ? (random_below(100) < tready_percent) : 1'b1;
  end

  task automatic result_beat();
    logic [255:0] expected;
    logic [255:0] seen;

    result_seen = 1;
    if (beat_index == 0) begin
      if (res_tlast) fail($sformatf("position %0d: first beat has tlast", res_tuser));
      if (res_tuser != base) begin
        fail($sformatf("position %0d drained, expected position %0d", res_tuser, base));
      end else if (!closed(res_tuser)) begin
        fail($sformatf("position %0d drained before every lane marked it (pointers %0d %0d %0d %0d)",
                       res_tuser, reach[0], reach[1], reach[2], reach[3]));
      end
      first_beat = res_tdata;
      beat_tag = res_tuser;
      beat_index = 1;
      return;
    end

    beat_index = 0;
    if (!res_tlast) fail($sformatf("position %0d: second beat without tlast", res_tuser));
    if (res_tuser != beat_tag) fail($sformatf("position %0d: second beat carries tag %0d", beat_tag, res_tuser));
    if (accumulated.exists(int'(beat_tag))) expected = accumulated[int'(beat_tag)];
    else expected = '0;
    seen = {res_tdata, first_beat};
    if (seen != expected) begin
      for (int k = 0; k < 8; k++) begin
        if (seen[32*k +: 32] != expected[32*k +: 32]) begin
          fail($sformatf("position %0d label %0d: count %0d, expected %0d",
                         beat_tag, k, seen[32*k +: 32], expected[32*k +: 32]));
        end
      end
    end
    accumulated.delete(int'(beat_tag));
    base = beat_tag + 16'd1;
    release_markers();
    drained_positions++;
  endtask

  // REGISTER PORT HOST
  bit          reg_abort = 0;             // the host drops its access on a register-port reset
  int          access_count = 0;
  int          access_cycles = 0;         // reg_clk cycles from reg_req to reg_ack
  int          reg_fall_age = 0;
  bit          reg_ack_last = 0;
  bit          reg_req_last = 0;
  bit          reg_ack_checked = 0;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_fall_age <= reg_fall_age + 1;
      if (reg_fall_age >= REG_RESET_GRACE && reg_ack && !reg_ack_checked) begin
        fail("reg_ack high during the register-port reset");
        reg_ack_checked <= 1;
      end
    end else begin
      reg_fall_age <= 0;
      reg_ack_checked <= 0;
      if (reg_ack && !reg_ack_last && !reg_req) fail("reg_ack rose without a request");
      if (!reg_ack && reg_ack_last && reg_req && reg_req_last) fail("reg_ack fell while reg_req was high");
    end
    reg_ack_last <= reg_ack;
    reg_req_last <= reg_req;
  end

  // One process performs every access, so that its handshake code exists once.
  bit          host_busy = 0;
  bit          host_write;
  logic [11:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_result;
  bit          host_done;
  bit          host_check = 0;            // compare the read data with the bench copy

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    host_write = write;
    host_address = address;
    host_data = data;
    host_busy = 1;
    wait (!host_busy);
    read_data = host_result;
    done = host_done;
  endtask

  initial begin
    logic [31:0] expected;
    bit known;
    forever begin
      wait (host_busy);
      host_transfer(host_write, host_address, host_data, host_result, host_done);
      if (host_check && host_done) begin
        expected_read(host_address, expected, known);
        if (known && host_result != expected) begin
          fail($sformatf("register %03h read %08h, expected %08h", host_address, host_result, expected));
        end
      end
      host_check = 0;
      host_busy = 0;
    end
  end

  task automatic host_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_rst_n || reg_abort) return;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    reg_req = 1'b1;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if (reg_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (++waited > 500) begin
        fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    access_count++;
    access_cycles += waited + 1;
    @(negedge reg_clk);
    if (reg_abort) begin
      reg_req = 1'b0;
      return;
    end
    if (!write && reg_ack && reg_rdata != read_data) fail($sformatf("reg_rdata of %03h changed while reg_ack was high", address));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      if (!write && reg_rdata != read_data) fail($sformatf("reg_rdata of %03h changed while reg_ack was high", address));
      @(negedge reg_clk);
      if (reg_abort) return;
      if (++waited > 500) begin
        fail($sformatf("reg_ack of %03h stayed high", address));
        return;
      end
    end
    done = 1;
  endtask

  // Updates the bench copy for a write that the block performs.
  task automatic apply_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CONTROL:    control = data[0];
      ADDR_START: begin
        if (expect_idle()) begin
          start_value = data[15:0];
          base = data[15:0];
          set_pointers(data[15:0] - 16'd1);
        end
      end
      ADDR_X_ORIGIN:   x_origin = data[15:0];
      ADDR_Y_ORIGIN:   y_origin = data[15:0];
      ADDR_BIN_SHIFT:  bin_shift = data[3:0];
      ADDR_STATUS:     if (revb && data[2]) late_clear = 1;
      ADDR_LATE:       expect_late = 0;
      ADDR_FRAME:      expect_frame = 0;
      ADDR_MARKER_ERR: expect_marker_err = 0;
      default: begin
        if (address >= ADDR_REGION && address < ADDR_REGION + 16) begin
          region[address[3:0]] = data[7:0];
        end else if (address >= ADDR_MAP) begin
          if (address[0]) begin
            map_word[address[10:1]] = {data, staging};
            map_low_known[address[10:1]] = staging_known;
            map_high_known[address[10:1]] = 1;
          end else begin
            staging = data;
            staging_known = 1;
          end
        end
      end
    endcase
  endtask

  task automatic reg_write_checked(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
    if (!done) fail($sformatf("write of %03h was not completed", address));
    apply_write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(0, address, '0, data, done);
    if (!done) fail($sformatf("read of %03h was not completed", address));
  endtask

  // Expected read data, with known low where the bench cannot tell.
  task automatic expected_read(logic [11:0] address, output logic [31:0] data, output bit known);
    known = 1;
    data = '0;
    case (address)
      ADDR_CONTROL:    data = {31'd0, control};
      ADDR_START:      data = {16'd0, start_value};
      ADDR_X_ORIGIN:   data = {16'd0, x_origin};
      ADDR_Y_ORIGIN:   data = {16'd0, y_origin};
      ADDR_BIN_SHIFT:  data = {28'd0, bin_shift};
      ADDR_STATUS:     data = {base, 13'd0, late_event, 1'b0, expect_idle()};
      ADDR_LATE:       data = expect_late;
      ADDR_FRAME:      data = expect_frame;
      ADDR_MARKER_ERR: data = expect_marker_err;
      default: begin
        if (address >= ADDR_REGION && address < ADDR_REGION + 16) begin
          data = {24'd0, region[address[3:0]]};
        end else if (address >= ADDR_MAP) begin
          known = address[0] ? map_high_known[address[10:1]] : map_low_known[address[10:1]];
          data = address[0] ? map_word[address[10:1]][63:32] : map_word[address[10:1]][31:0];
        end
      end
    endcase
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] seen;
    host_check = 1;
    reg_read(address, seen);
  endtask

  task automatic check_counters();
    reg_check(ADDR_LATE);
    reg_check(ADDR_FRAME);
    reg_check(ADDR_MARKER_ERR);
  endtask

  task automatic check_status();
    reg_check(ADDR_STATUS);
  endtask

  // WAITS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_lanes(int limit);
    int waited = 0;
    while (!lanes_empty() || lane_valid != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("lanes still hold %0d %0d %0d %0d words (B %0d, pointers %0d %0d %0d %0d)",
                       lane_queue[0].size(), lane_queue[1].size(), lane_queue[2].size(), lane_queue[3].size(),
                       base, pointer[0], pointer[1], pointer[2], pointer[3]));
        for (int i = 0; i < lane_count; i++) begin
          if (lane_queue[i].size() != 0) $display("lane %0d waits on word %012h", i, lane_queue[i][0]);
        end
        return;
      end
    end
  endtask

  // Waits until every closed position has drained.
  task automatic wait_drained(int limit);
    int waited = 0;
    wait_lanes(limit);
    while (closed(base) || beat_index != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("position %0d is closed but was not drained", base));
        return;
      end
    end
    wait_clk(64);
  endtask

  // Waits for B alone, for runs in which a stalled lane keeps wait_lanes from returning.
  task automatic wait_base(logic [15:0] target, int limit);
    int waited = 0;
    while (base != target || beat_index != 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("B is %0d after %0d cycles, expected %0d", base, limit, target));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      if (status[1] && status[0]) fail("STATUS shows idle and clearing together");
      if (++tries > limit) begin
        fail($sformatf("STATUS %08h never became idle", status));
        return;
      end
    end while (!status[0]);
  endtask

  // SETUP
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    lane_flush = 1;
    beat_index = 0;
    scoreboard_reset();
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    @(posedge reg_clk);
    #(reg_period * 0.2);
    reg_abort = 1;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period * 0.1);
    reg_rst_n = 1'b1;
    reg_abort = 0;
  endtask

  task automatic power_up(bit both_minimum);
    scoreboard_reset();
    for (int w = 0; w < 1024; w++) begin
      map_low_known[w] = 0;
      map_high_known[w] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    if (both_minimum) begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          #(clk_period * 0.4);
          rst_n = 1'b1;
        end
        begin
          repeat (REG_RESET_CYCLES) @(posedge reg_clk);
          #(reg_period * 0.3);
          reg_rst_n = 1'b1;
        end
      join
    end else begin
      repeat (3) @(posedge reg_clk);
      repeat (20) @(posedge clk);
      reg_rst_n = 1'b1;
      rst_n = 1'b1;
    end
  endtask

  // Map words that the bench loads, two in each bank.
  logic [9:0]  loaded_words [$];
  logic [13:0] pixel_pool [4][$];         // {by, bx} by front-end bank

  task automatic load_map(bit one_code, logic [3:0] code);
    logic [63:0] content;
    logic [9:0]  word;
    loaded_words.delete();
    for (int bank = 0; bank < lane_count; bank++) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 1; column++) begin
          word = {bank[1:0], (row == 0) ? 6'd0 : 6'd21, 2'd3};
          loaded_words.push_back(word);
          content = {random32(), random32()} & {16{code_mask}};
          if (one_code) content = {16{code}};
          reg_write_checked(ADDR_MAP + {1'b0, word, 1'b0}, content[31:0]);
          reg_write_checked(ADDR_MAP + {1'b0, word, 1'b1}, content[63:32]);
        end
      end
    end
    build_pixel_pool();
  endtask

  task automatic build_pixel_pool();
    logic [6:0] bx;
    logic [6:0] by;
    for (int bank = 0; bank < lane_count; bank++) pixel_pool[bank].delete();
    for (int i = 0; i < loaded_words.size(); i++) begin
      for (int nibble = 0; nibble < code_count; nibble++) begin
        bx = {loaded_words[i][1:0], nibble[3:0], loaded_words[i][8]};
        by = {loaded_words[i][7:2], loaded_words[i][9]};
        if (pixel_known(bx, by)) pixel_pool[{by[0], bx[0]}].push_back({by, bx});
      end
    end
  endtask

  function automatic logic [13:0] random_pixel(int bank);
    if (bank < 0) bank = random_below(4);
    return pixel_pool[bank][random_below(pixel_pool[bank].size())];
  endfunction

  function automatic logic [47:0] random_event(logic [15:0] tag, int bank);
    logic [13:0] pixel = random_pixel(bank);
    return event_word(tag, pixel[6:0], pixel[13:7]);
  endfunction

  task automatic random_regions(bit allow_equal);
    logic [7:0] entry;
    for (int c = 0; c <= int'(code_mask); c++) begin
      entry = random32();
      if (!allow_equal && entry[3] && entry[7] && entry[2:0] == entry[6:4]) entry[7] = 1'b0;
      reg_write_checked(ADDR_REGION + c, {24'd0, entry});
    end
  endtask

  task automatic enable_and_start(logic [15:0] start_tag);
    wait_idle(200);
    reg_write_checked(ADDR_START, {16'd0, start_tag});
    reg_write_checked(ADDR_CONTROL, 32'd1);
    check_status();
  endtask

  task automatic standard_setup(logic [15:0] start_tag);
    power_up(0);
    wait_idle(200);
    load_map(0, 0);
    random_regions(1);
    enable_and_start(start_tag);
  endtask

  // Closes a range of empty positions with one marker on every lane, so every count drained is zero.
  task automatic drain_empty(int positions);
    logic [15:0] last = base + 16'(positions - 1);
    push_marker_all(last);
    wait_drained(20 * positions + 2000);
  endtask

  // Random traffic within each lane's own window, closing positions as it goes.
  task automatic random_traffic(int words, int spread, int late_percent, int frame_percent,
                                int error_percent, int pause);
    logic [15:0] next_mark [4];
    logic [15:0] tag;
    logic [15:0] common;
    int choice;
    for (int i = 0; i < lane_count; i++) begin
      next_mark[i] = (lane_queue[i].size() == 0) ? pointer[i] + 16'd1 : pushed_mark[i];
    end
    for (int n = 0; n < words; n++) begin
      for (int i = 0; i < lane_count; i++) begin
        choice = random_below(100);
        if (choice < 8) begin
          push(i, marker_word(next_mark[i]));
          next_mark[i] += 16'(1 + random_below(2));
        end else if (choice < 8 + error_percent) begin
          push(i, marker_word(next_mark[i] - 16'd1 - 16'(random_below(3))));
        end else if (choice < 8 + error_percent + late_percent) begin
          push(i, random_event(next_mark[i] - 16'd1 - 16'(random_below(4)), -1));
        end else if (choice < 8 + error_percent + late_percent + frame_percent) begin
          push(i, event_raw(next_mark[i] + 16'(random_below(spread)), 16'hFFFF, 16'(random32())));
        end else begin
          tag = next_mark[i] + 16'(random_below(spread));
          push(i, random_event(tag, -1));
        end
      end
    end
    // Every lane ends on one marker past all of its events, as every lane's dwell ends in time.
    common = next_mark[0];
    for (int i = 1; i < 4; i++) if (ahead(next_mark[i], common)) common = next_mark[i];
    common += 16'(spread + 3);
    for (int i = 0; i < lane_count; i++) begin
      push(i, marker_word(common));
      pushed_mark[i] = common + 16'd1;
    end
    pause_percent = pause;
  endtask

  int          pause_percent = 0;

  always @(posedge clk) begin
    for (int i = 0; i < lane_count; i++) lane_pause[i] <= (pause_percent != 0) && (random_below(100) < pause_percent);
  end

  // MERGE QUEUE PROBE
  // The fill run needs to see the queue's entries, which no port shows. The probe reaches into
  // the RTL hierarchy, so it is built only on request (VDI_QUEUE_PROBE) and never into the
  // bench that runs on netlists.
  int deepest [4][4];                     // deepest valid entry of each slice's bank
  int deepest_met [4][4];                 // deepest valid entry while the input register holds an input
  int deepest_added [4][4];               // deepest entry that an input adds into
  int deepest_held [4][4];                // the same, in a cycle in which the head waits

  task automatic probe_clear();
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        deepest[s][b] = -1;
        deepest_met[s][b] = -1;
        deepest_added[s][b] = -1;
        deepest_held[s][b] = -1;
      end
    end
  endtask

`ifdef VDI_QUEUE_PROBE
  localparam bit QUEUE_PROBE = 1;

  logic [15:0] probe_valid [4][4];
  logic [15:0] probe_coalesces [4][4];
  logic [3:0]  probe_input [4][4];
  logic        probe_issue [4][4];

`define VDI_PROBE_BANK(s, b) \
  assign probe_valid[s][b]     = dut.u_slice``s.u_bank``b.u_queue.entry_valid; \
  assign probe_coalesces[s][b] = dut.u_slice``s.u_bank``b.u_queue.entry_coalesces; \
  assign probe_input[s][b]     = dut.u_slice``s.u_bank``b.u_queue.in_valid; \
  assign probe_issue[s][b]     = dut.u_slice``s.u_bank``b.u_queue.issue;

  `VDI_PROBE_BANK(0, 0)
  `VDI_PROBE_BANK(0, 1)
  `VDI_PROBE_BANK(0, 2)
  `VDI_PROBE_BANK(0, 3)
  `VDI_PROBE_BANK(1, 0)
  `VDI_PROBE_BANK(1, 1)
  `VDI_PROBE_BANK(1, 2)
  `VDI_PROBE_BANK(1, 3)
  `VDI_PROBE_BANK(2, 0)
  `VDI_PROBE_BANK(2, 1)
  `VDI_PROBE_BANK(2, 2)
  `VDI_PROBE_BANK(2, 3)
  `VDI_PROBE_BANK(3, 0)
  `VDI_PROBE_BANK(3, 1)
  `VDI_PROBE_BANK(3, 2)
  `VDI_PROBE_BANK(3, 3)

  always @(posedge clk) begin
    int top_entry;
    if (rst_n && core_rise_age > RESET_GRACE) begin
      for (int s = 0; s < 4; s++) begin
        for (int b = 0; b < 4; b++) begin
          top_entry = -1;
          for (int q = 0; q < 16; q++) begin
            if (probe_valid[s][b][q]) top_entry = q;
            if (probe_coalesces[s][b][q] && q > deepest_added[s][b]) deepest_added[s][b] = q;
            if (probe_coalesces[s][b][q] && !probe_issue[s][b] && q > deepest_held[s][b]) deepest_held[s][b] = q;
          end
          if (top_entry > deepest[s][b]) deepest[s][b] = top_entry;
          if (probe_input[s][b] != 0 && top_entry > deepest_met[s][b]) deepest_met[s][b] = top_entry;
        end
      end
    end
  end
`else
  localparam bit QUEUE_PROBE = 0;
`endif

  // RUNS
  task automatic run_workload();
    localparam int POSITIONS = 72;
    logic [13:0] bright;
    logic [47:0] word;
    int cycles;
    int newest;
    int oldest;
    int rank;
    int closing;
    int open_count;
    logic [15:0] start_tag = 16'd1000;
    logic [13:0] pixel;
    int bright_bank;

    power_up(0);
    wait_idle(200);
    load_map(0, 0);
    bright = pixel_pool[0][3];
    bright_bank = 0;
    for (int c = 0; c < code_count; c++) begin
      reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(2 + c % 6), 1'b1, 3'(1 + c % 7)});
    end
    reg_write_checked(ADDR_REGION + map_code(bright[6:0], bright[13:7]), 32'h08);
    enable_and_start(start_tag);

    cycles = 64 * (POSITIONS - 1) + 272;
    for (int c = 0; c < cycles; c++) begin
      closing = c - 271;
      newest = (c / 64 < POSITIONS - 1) ? c / 64 : POSITIONS - 1;
      oldest = (c < 256) ? 0 : (c - 256) / 64 + 1;
      open_count = newest - oldest + 1;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (closing >= 0 && closing % 64 == 0 && closing / 64 < POSITIONS) begin
          push(lane, marker_word(start_tag + 16'(closing / 64)));
        end else if (open_count > 0) begin
          rank = (lane - c) & 3;
          if (rank == 0) begin
            word = event_word(start_tag + 16'(oldest), bright[6:0], bright[13:7]);
          end else begin
            pixel = random_pixel((bright_bank + rank) % 4);
            word = event_word(start_tag + 16'(oldest + ((rank < open_count) ? rank : open_count - 1)),
                              pixel[6:0], pixel[13:7]);
          end
          push(lane, word);
        end
      end
    end

    wait (result_seen);
    measuring = 1;
    wait_drained(40000);
    if (drained_positions != POSITIONS) fail($sformatf("%0d positions drained, expected %0d", drained_positions, POSITIONS));
    check_counters();
    check_status();
    if (measure_cycles < 1000) fail($sformatf("steady window of %0d cycles is too short", measure_cycles));
    $display("FIGURE lane_words_per_cycle %0.4f", real'(measure_words) / real'(measure_cycles));
    $display("FIGURE events_per_cycle %0.4f", real'(measure_events) / real'(measure_cycles));
    $display("workload: %0d cycles measured, %0d lane words, %0d events", measure_cycles, measure_words, measure_events);
  endtask

  task automatic run_hotspot();
    logic [13:0] hot;
    logic [13:0] pair;
    logic [15:0] hot_tag;
    int gap;
    standard_setup(16'd40);
    hot = pixel_pool[0][0];
    pair = pixel_pool[1][0];
    tready_random = 1;
    tready_percent = 60;

    // Round r puts the hot count in slice r and in both labels of accumulator bank r.
    for (int round = 0; round < 4; round++) begin
      reg_write_checked(ADDR_REGION + map_code(pair[6:0], pair[13:7]), {24'd0, 4'd0, 1'b1, 3'(2 * round)});
      reg_write_checked(ADDR_REGION + map_code(hot[6:0], hot[13:7]), {24'd0, 1'b1, 3'(2 * round + 1), 1'b1, 3'(2 * round)});
      hot_tag = base + 16'd8;
      hot_tag = hot_tag + 16'((round - int'(hot_tag[1:0])) & 3);
      // Lane 0 closes the positions before the hot one at once and then hits one count every cycle.
      push(0, marker_word(hot_tag - 16'd1));
      for (int n = 0; n < 700; n++) push(0, event_word(hot_tag, hot[6:0], hot[13:7]));
      // The other lanes close one position at a time, with hot events at gaps of zero to three words.
      for (int lane = 1; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 8; p++) begin
          push(lane, marker_word(hot_tag - 16'd8 + 16'(p)));
          for (int n = 0; n < 60; n++) begin
            gap = random_below(4);
            for (int g = 0; g < gap; g++) push(lane, event_raw(hot_tag, 16'hFFFF, 16'd0));
            push(lane, event_word(hot_tag, (n % 2) ? pair[6:0] : hot[6:0], (n % 2) ? pair[13:7] : hot[13:7]));
          end
        end
      end
      push_marker_all(hot_tag);
      wait_drained(30000);
      check_counters();
      check_status();
    end
    tready_random = 0;
    large_count();
    check_counters();
  endtask

  // A count past 2^16, so that the carries above bit 16 are exercised. Each lane sends one
  // position a pixel of its own front-end bank, all with labels 2 and 3, so an increment of 4
  // reaches accumulator bank 1 in every cycle and each add takes the word just written.
  task automatic large_count();
    logic [13:0] pixel [4];
    logic [15:0] tag;
    for (int lane = 0; lane < lane_count; lane++) begin
      pixel[lane] = pixel_pool[lane][0];
      reg_write_checked(ADDR_REGION + map_code(pixel[lane][6:0], pixel[lane][13:7]), 32'hBA);
    end
    tag = base + 16'd4;
    tag = tag + 16'((1 - int'(tag[1:0])) & 3);
    push_marker_all(tag - 16'd1);
    for (int n = 0; n < 16400; n++) begin
      for (int lane = 0; lane < lane_count; lane++) push(lane, event_word(tag, pixel[lane][6:0], pixel[lane][13:7]));
    end
    push_marker_all(tag);
    wait_drained(40000);
    if (drained_positions == 0 || accumulated.size() != 0) fail("bench error: the large count did not drain");
  endtask

  task automatic run_window();
    logic [15:0] start_tag = 16'd65300;
    logic [15:0] quiet_mark;
    logic [15:0] far;
    logic [15:0] stall_tag;
    logic [13:0] pixel;
    int taken;
    power_up(0);
    wait_idle(200);
    reg_write_checked(ADDR_X_ORIGIN, 32'd1000);
    reg_write_checked(ADDR_Y_ORIGIN, 32'd2000);
    reg_write_checked(ADDR_BIN_SHIFT, 32'd3);
    load_map(0, 0);
    random_regions(1);
    enable_and_start(start_tag);

    // Quiet lane 3 skips far ahead, and the tags wrap
    quiet_mark = start_tag + 16'd600;
    push(3, marker_word(quiet_mark));
    for (int p = 0; p < 300; p++) begin
      for (int lane = 0; lane < lane_count - 1; lane++) begin
        repeat (random_below(3)) push(lane, random_event(start_tag + 16'(p) + 16'(random_below(3)), -1));
        push(lane, marker_word(start_tag + 16'(p)));
      end
    end

    // Edges of the frame: origin 1000 and 2000, shift 3
    pixel = pixel_pool[0][0];
    for (int lane = 0; lane < lane_count - 1; lane++) begin
      push(lane, event_raw(start_tag + 16'd300, 16'd999, 16'd2000));
      push(lane, event_raw(start_tag + 16'd300, 16'd1000, 16'd1999));
      push(lane, event_raw(start_tag + 16'd300, 16'd1000 + 16'd1024, 16'd2000));
      push(lane, event_raw(start_tag + 16'd300, 16'd1000, 16'd2000 + 16'd1024));
      push(lane, event_raw(start_tag + 16'd300, 16'hFFFF, 16'd2000));
      push(lane, event_raw(start_tag + 16'd300, 16'd1000, 16'hFFFF));
      push(lane, event_raw(start_tag + 16'd300, 16'd0, 16'd0));
      push(lane, event_raw(start_tag + 16'd300, 16'd2023, 16'd2007));
      push(lane, event_word(start_tag + 16'd300, pixel[6:0], pixel[13:7]));
    end
    wait_drained(20000);
    if (base != start_tag + 16'd300) fail($sformatf("B is %0d after the quiet lane's skip, expected %0d", base, start_tag + 16'd300));
    check_counters();

    // Older than B, and behind the lane's own marker
    for (int lane = 0; lane < lane_count - 1; lane++) begin
      push(lane, random_event(base - 16'd20, -1));
      push(lane, random_event(base - 16'd1, -1));
    end
    push(1, marker_word(base + 16'd5));
    push(1, random_event(base + 16'd3, -1));
    push(1, random_event(base + 16'd5, -1));
    push(1, random_event(base + 16'd6, -1));
    wait_lanes(2000);
    wait_clk(100);
    check_counters();

    // Rev B: the late-event bit is kept by a write with bit 2 clear and cleared by one with it set
    if (revb) begin
      check_status();
      reg_write_checked(ADDR_STATUS, 32'hFFFFFFFB);
      check_status();
      reg_write_checked(ADDR_STATUS, 32'h00000004);
      check_status();
    end

    // Marker errors: repeat, backwards and half a range ahead
    push(1, marker_word(base + 16'd5));
    push(1, marker_word(base + 16'd2));
    push(1, marker_word(base + 16'd5 + 16'd32768));
    wait_lanes(2000);
    wait_clk(50);
    check_counters();

    // Newer than the window: lane 0 stalls on B + 512 until B advances
    push(0, marker_word(base + 16'd2));
    stall_tag = base + 16'd512;
    push(0, random_event(stall_tag, -1));
    for (int n = 0; n < lane_count; n++) push(0, random_event(base + 16'd6, -1));
    wait_clk(50);
    taken = lane_taken[0];
    wait_clk(300);
    if (lane_taken[0] != taken) fail("lane 0 kept taking words behind an event beyond the window");
    if (lane_queue[0].size() < 3) fail($sformatf("lane 0 took %0d words behind an event beyond the window, at most 1 allowed", 4 - lane_queue[0].size()));
    check_counters();
    push(2, marker_word(base + 16'd2));
    push(1, marker_word(base + 16'd6));
    push(2, marker_word(base + 16'd6));
    push(0, marker_word(base + 16'd6));
    wait_lanes(3000);
    wait_drained(3000);

    // A marker 32768 ahead of B stalls the quiet lane until B reaches its pointer
    far = quiet_mark + 16'd32767;
    for (int n = 0; n < lane_count; n++) push(3, marker_word(far + 16'(n)));
    wait_clk(100);
    taken = lane_taken[3];
    wait_clk(200);
    if (lane_taken[3] != taken) fail("lane 3 kept taking words behind a marker 32768 ahead of B");
    if (lane_queue[3].size() < 2) fail($sformatf("lane 3 took %0d markers behind a marker 32768 ahead of B, at most 1 allowed", 3 - lane_queue[3].size()));
    for (logic [15:0] p = base; p != quiet_mark + 16'd4; p++) begin
      for (int lane = 0; lane < lane_count - 1; lane++) begin
        if (random_below(4) == 0) push(lane, random_event(p, -1));
        push(lane, marker_word(p));
      end
    end
    wait_lanes(20000);
    wait_drained(20000);
    if (base != quiet_mark + 16'd4) fail($sformatf("B is %0d, expected %0d", base, quiet_mark + 16'd4));
    if (pointer[3] != far + 16'd3) fail("bench error: lane 3 pointer");
    check_counters();
    check_status();
    reg_write_checked(ADDR_LATE, 32'd1);
    reg_write_checked(ADDR_MARKER_ERR, 32'd0);
    check_counters();
  endtask

  task automatic run_scans();
    logic [31:0] status;
    standard_setup(16'd0);

    // Scan 1 ends at 999
    for (int p = 0; p < 1000; p++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        repeat (random_below(3)) push(lane, random_event(16'(p), -1));
        push(lane, marker_word(16'(p)));
      end
    end
    wait_drained(20000);
    check_counters();
    check_status();

    // An event accepted at B while every pointer is B - 1 holds idle low, and START is ignored
    push(0, random_event(base, -1));
    wait_lanes(200);
    wait_clk(20);
    check_status();
    reg_write_checked(ADDR_START, 32'd500);
    reg_check(ADDR_START);
    push_marker_all(base);
    wait_drained(2000);
    check_status();

    // A result beat that waits for the sink holds idle low. B may count the position as drained
    // once it has left its slice, so either value is taken.
    tready_random = 1;
    tready_percent = 0;
    push_marker_all(base);
    wait_lanes(200);
    wait_clk(100);
    if (!res_tvalid) fail("no result beat waits while res_tready is held low");
    reg_read(ADDR_STATUS, status);
    if (status[0]) fail($sformatf("STATUS %08h shows idle while a result beat waits", status));
    if (status[31:16] != base && status[31:16] != base + 16'd1) fail($sformatf("STATUS %08h while position %0d waits to leave", status, base));
    tready_random = 0;
    wait_drained(2000);
    check_status();

    // A start write while not idle is ignored
    push(2, marker_word(base));
    wait_lanes(200);
    wait_clk(20);
    reg_write_checked(ADDR_START, 32'd77);
    reg_check(ADDR_START);
    check_status();
    for (int lane = 0; lane < lane_count; lane++) if (lane != 2) push(lane, marker_word(base));
    wait_drained(2000);

    // Scan 2 starts at 0, and the old drain pointer must not drain position 0
    enable_and_start(16'd0);
    wait_clk(400);
    if (drained_positions != 1003) fail($sformatf("%0d positions drained after the start write", drained_positions));
    for (int p = 0; p < 100; p++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        repeat (1 + random_below(3)) push(lane, random_event(16'(p), -1));
        push(lane, marker_word(16'(p)));
      end
    end
    wait_drained(20000);
    check_counters();

    // Scan 3 ends at 16383 and scan 4 starts at 0
    enable_and_start(16'd16300);
    for (int p = 16300; p < 16384; p++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        push(lane, random_event(16'(p), -1));
        push(lane, marker_word(16'(p)));
      end
    end
    wait_drained(20000);
    enable_and_start(16'd0);
    for (int p = 0; p < 50; p++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        push(lane, random_event(16'(p), -1));
        push(lane, marker_word(16'(p)));
      end
    end
    wait_drained(20000);
    check_counters();
    check_status();
  endtask

  task automatic run_fence();
    logic [15:0] filled;
    logic [15:0] oldest;
    logic [13:0] pixel;
    logic [31:0] status;
    power_up(0);
    wait_idle(200);
    load_map(0, 0);
    // Every code counts into labels 0 and 1 alone, so each slice entry needs bank 0 only.
    for (int c = 0; c < code_count; c++) reg_write_checked(ADDR_REGION + c, (c % 3 == 0) ? 32'h98 : (c % 3 == 1) ? 32'h08 : 32'h09);
    enable_and_start(16'd4000);
    tready_random = 1;
    tready_percent = 70;

    // Four different slots of one slice in every cycle fill its bank 0 merge queue.
    for (int round = 0; round < 4; round++) begin
      oldest = base;
      for (int n = 0; n < 300; n++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          push(lane, random_event(oldest + 16'(4 * ((4 * n + lane + round) % 120)), lane));
        end
      end
      for (int lane = 0; lane < lane_count; lane++) push(lane, marker_word(oldest + 16'd3));
      // Bank collisions: every lane looks up one front-end bank.
      for (int n = 0; n < 100; n++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          push(lane, random_event(oldest + 16'd4 + 16'(4 * random_below(100)), round % 4));
        end
      end
      for (int lane = 0; lane < lane_count; lane++) push(lane, marker_word(oldest + 16'd7));
      wait_drained(30000);
      check_counters();
    end

    // An event accepted in the cycle that closes the position before it, after a quiet spell in
    // which every earlier event has retired. The late words only set the spacing, and the sweep
    // of their number moves the event across the close.
    pixel = pixel_pool[1][2];
    for (int spacing = 0; spacing < 6; spacing++) begin
      oldest = base;
      for (int lane = 0; lane < lane_count; lane++) begin
        for (int n = 0; n < 24; n++) push(lane, event_word(oldest - 16'd1, pixel[6:0], pixel[13:7]));
        push(lane, marker_word(oldest));
        for (int n = 0; n < spacing; n++) push(lane, event_word(oldest, pixel[6:0], pixel[13:7]));
        push(lane, event_word(oldest + 16'd1, pixel[6:0], pixel[13:7]));
        push(lane, marker_word(oldest + 16'd1));
      end
      wait_drained(3000);
    end
    check_counters();

    // One pixel from every lane at once, and the position closes right behind it
    pixel = pixel_pool[2][1];
    oldest = base;
    for (int n = 0; n < 200; n++) begin
      for (int lane = 0; lane < lane_count; lane++) push(lane, event_word(oldest, pixel[6:0], pixel[13:7]));
    end
    push_marker_all(oldest);
    wait_drained(30000);
    check_counters();

    // Events of positions past the last marker are held in the accumulators. Idle stays low
    // and START is ignored until every lane marks them and they drain.
    if (accumulated.size() == 0) fail("bench error: no accepted event lies past the last marker");
    for (int n = 0; n < 3; n++) begin
      wait_clk(200);
      reg_read(ADDR_STATUS, status);
      if (status[0]) fail($sformatf("STATUS %08h shows idle with %0d positions holding accepted events", status, accumulated.size()));
    end
    check_status();
    reg_write_checked(ADDR_START, 32'd0);
    reg_check(ADDR_START);
    push_marker_all(newest_held());
    wait_drained(30000);
    wait_idle(50);
    check_status();

    // Every bank of every slice in turn. Twelve slots of one slice fill the bank's merge queue,
    // the same slots come back so that inputs coalesce at every depth, and the positions close
    // right behind their events. Twelve more slots follow while the first twelve drain, so that
    // drain reads take the read port from a full queue.
    for (int bank = 0; bank < lane_count; bank++) begin
      for (int c = 0; c <= int'(code_mask); c++) begin
        reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(2 * bank + 1), 1'b1, 3'(2 * bank)});
      end
      for (int slice = 0; slice < lane_count; slice++) begin
        oldest = base + 16'((slice - int'(base[1:0])) & 3);
        for (int half = 0; half < 2; half++) begin
          for (int n = 0; n < ((half == 0) ? 36 : 150); n++) begin
            for (int lane = 0; lane < lane_count; lane++) begin
              push(lane, random_event(oldest + 16'(48 * half + 4 * ((n + 3 * lane) % 12)), lane));
            end
          end
          push_marker_all(oldest + 16'(48 * half + 44));
        end
        wait_drained(10000);
      end
    end
    check_counters();
    check_status();

    // Deep merge queues in every bank of every slice. Slots ending in 000 and in 111 give the
    // low three bits of the fence compare both values. The gaps of 16 and 17 cycles put the
    // drain's read in the third and in the fourth cycle of the second wave, the two cycles in
    // which it lets entry 10 take an input. They follow the pipeline's latency, so a change of
    // latency can move the second wave off entry 10 without any run failing.
    tready_random = 0;
    for (int bank = 0; bank < lane_count; bank++) begin
      for (int c = 0; c <= int'(code_mask); c++) begin
        reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(2 * bank + 1), 1'b1, 3'(2 * bank)});
      end
      deep_drains(3'd0, 16);
      deep_drains(3'd7, 17);
    end
    check_counters();
    check_status();

    // Short bursts against an empty queue and against drain reads, in every bank
    for (int bank = 0; bank < lane_count; bank++) begin
      for (int c = 0; c <= int'(code_mask); c++) begin
        reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(2 * bank + 1), 1'b1, 3'(2 * bank)});
      end
      bundle_pairs(bank);
      for (int gap = 7; gap < 11; gap++) begin
        drain_bursts(bank, gap, 0);
        drain_bursts(bank, gap, 1);
      end
    end
    check_counters();
    check_status();

    // Merge queues filled to their last entry, over a shorter sweep than the fill run's
    fill_banks(6, 10, filled);
    check_counters();
    check_status();
  endtask

  // Four bundles of four new slots reach an empty merge queue in consecutive cycles, so the last
  // bundle goes to entries 9 to 12. Its lane 3 word is the only event of the position at B, and
  // every lane marks that position next, so the drain first checks its fence while the increment
  // waits at entry 3. The four slices take turns on one slot, and their other positions drain
  // together at the end.
  task automatic deep_drains(logic [2:0] slot_low, int gap);
    logic [15:0] first = base + 16'((4 - int'(base[1:0])) & 3);
    logic [15:0] position;
    logic [15:0] tag;
    first += 16'(4 * ((int'(slot_low) - int'(first[4:2])) & 7));
    if (first != base) begin
      push_marker_all(first - 16'd1);
      wait_drained(3000);
    end

    for (int slice = 0; slice < lane_count; slice++) begin
      position = first + 16'(slice);
      for (int n = 0; n < 4; n++) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          tag = (n == 3 && lane == 3) ? position : position + 16'(4 * (1 + 4 * n + lane));
          push(lane, random_event(tag, lane));
        end
      end
      push_marker_all(position);

      // A second wave meets the queue as it runs empty, and the drain's read holds the queue for
      // one cycle while new slots arrive. The lane 0 word of its fourth cycle repeats the last
      // slot of the third, which then waits at entry 10. One more word of that slot follows while
      // its entry is still queued. Beside them, two lane 1 words repeat the third cycle's lane 2
      // slot at entry 9, and the drained count of that slot shows a repeat that opens a second
      // entry instead of coalescing.
      wait_clk(gap);
      for (int n = 0; n < 3; n++) begin
        for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(position + 16'(4 * (1 + 4 * n + lane)), lane));
      end
      push(0, random_event(position + 16'd48, 0));
      push(1, random_event(position + 16'd44, 1));
      push(0, random_event(position + 16'd48, 0));
      push(1, random_event(position + 16'd44, 1));
      wait_drained(3000);
    end
    push_marker_all(first + 16'd63);
    wait_drained(3000);
  endtask

  // A drain read meets a burst of four bundles to one slice. The first two bring new slots a0 to
  // a3 and b0 to b3 to an empty merge queue, and the next two repeat some of them among new slots
  // c and d. With the read in the third bundle's cycle, the third adds to b2 and a2 at entries 5
  // and 1, and the fourth to a2 and c1 at entries 1 and 7. With the read in the fourth bundle's
  // cycle, the third adds to b3 and a2 at entries 6 and 1, and the fourth to b3, c2 and a2 at
  // entries 5, 7 and 0. Where the read lands follows the pipeline's latency, so the gap is swept
  // over four cycles, and a change of latency can move every read off the burst without any run
  // failing.
  task automatic drain_bursts(int slice, int gap, bit late_read);
    logic [15:0] first = base + 16'((slice - int'(base[1:0])) & 3);
    int          order [4][4];
    if (first != base) begin
      push_marker_all(first - 16'd1);
      wait_drained(3000);
    end

    // a0 to a3 are 0 to 3, b0 to b3 are 4 to 7, and so on
    order[0] = '{0, 1, 2, 3};
    order[1] = '{4, 5, 6, 7};
    if (late_read) begin
      order[2] = '{8, 7, 10, 2};
      order[3] = '{7, 10, 2, 15};
    end else begin
      order[2] = '{6, 9, 10, 2};
      order[3] = '{2, 13, 9, 15};
    end

    for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(first, lane));
    push_marker_all(first);
    wait_clk(gap);
    for (int n = 0; n < 4; n++) begin
      for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(first + 16'(4 * (1 + order[n][lane])), lane));
    end
    push_marker_all(first + 16'd67);
    wait_drained(3000);
  endtask

  // A bundle of one to four new slots and then one of four more, in consecutive cycles, meet an
  // empty merge queue whose head issues as the second arrives, so the second bundle starts at each
  // entry from 0 to 3. Lanes without a word of the slice look up a position of the next slice to
  // keep the lanes in step.
  task automatic bundle_pairs(int slice);
    logic [15:0] first = base + 16'((slice - int'(base[1:0])) & 3);
    for (int lead = 1; lead <= 4; lead++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        push(lane, random_event(first + 16'((lane < lead) ? 4 * (1 + lane) : 1), lane));
        push(lane, random_event(first + 16'(4 * (5 + lane)), lane));
      end
      push_marker_all(first + 16'd35);
      wait_drained(3000);
      first += 16'd36;
    end
  endtask

  // Bundles of new slots in consecutive cycles meet an empty merge queue while the slice drains
  // the position at B, whose read holds the bank's port for one cycle. With three slots in the
  // first bundle, the fifth bundle is admitted onto ten valid entries, and a drain read in the
  // burst then takes the queue to entry 15. Four slots in the first bundle would overflow a
  // queue that held back one entry fewer. In pattern 2 the fifth and sixth bundles repeat the
  // fourth bundle's slots in rotated lane order, so inputs add into entries 9 to 12, and a
  // repeat that opened a second entry would be counted twice. The gap from the markers to the
  // burst moves the read across the burst and follows the pipeline's latency. Lanes without a
  // word of the slice look up a position of the next slice. The burst's positions stay open, so
  // each burst costs four drains.
  task automatic fill_burst(int slice, int pattern, int gap);
    logic [15:0] first = base + 16'((slice - int'(base[1:0])) & 3);
    logic [15:0] tag;
    int          lead = (pattern == 1) ? 4 : 3;
    int          bundles = (pattern == 2) ? 6 : 5;
    int          repeat_from = 4;
    int          slot;
    if (first != base) begin
      push_marker_all(first - 16'd1);
      wait_drained(3000);
    end

    for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(first, lane));
    push_marker_all(first);

    // Rev B's drain read waits while any bank of the slice has an increment waiting, and is
    // granted at the latest seven cycles after the drain is ready. Lane 0 sends one new slot a
    // cycle from the marker on, so the bank's head issues in every cycle and the read is granted
    // in that seventh cycle, inside the burst. The stream lasts eight cycles longer than the gap,
    // which moves the read over the burst's last bundles within the same sweep.
    // The read then meets bundle 12 - gap, counted from 0. In pattern 2 a gap of 8 puts it on the
    // first repeat, which adds into entries 8 to 11. With a gap of 9 the repeats start one bundle
    // early, with bundle 2's slots, so that the read's cycle adds into entries 5 to 8.
    if (revb) begin
      if (gap == 9) repeat_from = 3;
      for (int n = 0; n < gap + 8; n++) begin
        for (int lane = 0; lane < lane_count; lane++) push(lane, random_event((lane == 0) ? first + 16'd68 : first + 16'd1, lane));
      end
    end else begin
      wait_clk(gap);
    end

    for (int n = 0; n < bundles; n++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        slot = (pattern != 2 || n < repeat_from) ? 4 * n + lane : 4 * (repeat_from - 1) + (lane + gap + n) % 4;
        tag = (n == 0 && lane >= lead) ? first + 16'd1 : first + 16'(4 * (1 + slot));
        push(lane, random_event(tag, lane));
      end
    end
    wait_drained(3000);
  endtask

  // Every bank of every slice, over a sweep of gaps. Returns the banks whose entry 15 was
  // seen valid, one bit each, when the queue probe is built in.
  task automatic fill_banks(int first_gap, int last_gap, output logic [15:0] filled);
    filled = '0;
    for (int bank = 0; bank < lane_count; bank++) begin
      for (int c = 0; c <= int'(code_mask); c++) begin
        reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(2 * bank + 1), 1'b1, 3'(2 * bank)});
      end
      for (int slice = 0; slice < lane_count; slice++) begin
        probe_clear();
        for (int pattern = 0; pattern < 3; pattern++) begin
          for (int gap = first_gap; gap <= last_gap; gap++) fill_burst(slice, pattern, gap);
        end
        if (deepest[slice][bank] == 15) filled[4 * slice + bank] = 1'b1;
        if (QUEUE_PROBE) begin
          $display("fill slice %0d bank %0d: deepest entry %0d, %0d with an input waiting, inputs added into entry %0d, %0d while the head waited",
                   slice, bank, deepest[slice][bank], deepest_met[slice][bank], deepest_added[slice][bank], deepest_held[slice][bank]);
        end
      end
    end
    push_marker_all(base + 16'd84);
    wait_drained(5000);
  endtask

  task automatic run_map();
    logic [31:0] data;
    logic [9:0]  word;
    logic [11:0] address;
    logic [6:0]  bx;
    logic [6:0]  by;
    logic [11:0] unlisted [6] = '{12'h009, 12'h00F, 12'h0FF, 12'h110, 12'h4AB, 12'h7FF};
    bit done;

    power_up(0);
    wait_idle(200);

    // Reset values, then every register written and read back
    for (int a = 0; a < 9; a++) reg_check(12'(a));
    for (int c = 0; c < code_count; c++) reg_check(ADDR_REGION + c);
    reg_write_checked(ADDR_CONTROL, 32'hFFFFFFFE);
    reg_check(ADDR_CONTROL);
    reg_write_checked(ADDR_X_ORIGIN, 32'hFFFF0123);
    reg_write_checked(ADDR_Y_ORIGIN, 32'hA5A5FEDC);
    reg_write_checked(ADDR_BIN_SHIFT, 32'hFFFFFFF7);
    reg_write_checked(ADDR_START, 32'hFFFF1234);
    reg_check(ADDR_X_ORIGIN);
    reg_check(ADDR_Y_ORIGIN);
    reg_check(ADDR_BIN_SHIFT);
    reg_check(ADDR_START);
    check_status();
    reg_write_checked(ADDR_STATUS, 32'hFFFFFFFF);
    check_status();
    for (int c = 0; c < code_count; c++) reg_write_checked(ADDR_REGION + c, random32() | 32'hFFFFFF00);
    for (int c = 0; c < code_count; c++) reg_check(ADDR_REGION + c);
    for (int i = 0; i < 6; i++) begin
      address = unlisted[i];
      reg_access(1, address, 32'hFFFFFFFF, data, done);
      reg_read(address, data);
      if (data != 0) fail($sformatf("unlisted address %03h read %08h", address, data));
    end
    for (int a = 0; a < 9; a++) reg_check(12'(a));
    reg_write_checked(ADDR_X_ORIGIN, 32'd0);
    reg_write_checked(ADDR_Y_ORIGIN, 32'd0);
    reg_write_checked(ADDR_BIN_SHIFT, 32'd1);

    // Map loaded in halves
    code_mask = 4'hF;
    load_map(0, 0);
    for (int i = 0; i < loaded_words.size(); i++) begin
      reg_check(ADDR_MAP + {1'b0, loaded_words[i], 1'b0});
      reg_check(ADDR_MAP + {1'b0, loaded_words[i], 1'b1});
    end
    // A low half alone changes neither a read nor a lookup, and the next high-half write of any word takes it.
    word = loaded_words[5];
    reg_access(1, ADDR_MAP + {1'b0, word, 1'b0}, 32'h89ABCDEF, data, done);
    staging = 32'h89ABCDEF;
    reg_check(ADDR_MAP + {1'b0, word, 1'b0});
    reg_check(ADDR_MAP + {1'b0, word, 1'b1});
    word = loaded_words[6];
    reg_write_checked(ADDR_MAP + {1'b0, word, 1'b1}, 32'h76543210);
    reg_check(ADDR_MAP + {1'b0, word, 1'b0});
    reg_check(ADDR_MAP + {1'b0, word, 1'b1});
    build_pixel_pool();

    // Every code gives a different pair of labels, one code gives two equal labels, and one none
    for (int c = 0; c < code_count; c++) begin
      reg_write_checked(ADDR_REGION + c, {24'd0, 1'b1, 3'(c + 1), 1'b1, 3'(c)});
    end
    reg_write_checked(ADDR_REGION + 5, 32'hBB);
    reg_write_checked(ADDR_REGION + 6, 32'h00);
    reg_write_checked(ADDR_REGION + 7, 32'h0D);
    reg_write_checked(ADDR_REGION + 9, 32'hC4);

    // Lanes take nothing while disabled
    wait_idle(200);
    reg_write_checked(ADDR_START, 32'd300);
    for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(16'd300, -1));
    wait_clk(300);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_queue[lane].size() != 1) fail($sformatf("lane %0d took a word while CONTROL.enable was 0", lane));
    end
    reg_write_checked(ADDR_CONTROL, 32'd1);

    // Lookups on every nibble of every loaded word
    for (int i = 0; i < loaded_words.size(); i++) begin
      for (int nibble = 0; nibble < code_count; nibble++) begin
        bx = {loaded_words[i][1:0], nibble[3:0], loaded_words[i][8]};
        by = {loaded_words[i][7:2], loaded_words[i][9]};
        push((i + nibble) % 4, event_word(16'd300 + 16'(i / 2), bx, by));
      end
    end
    push_marker_all(16'd310);
    wait_drained(10000);
    check_counters();

    // Code 5 has two equal labels. One word of every bank holds only code 5, and the four lanes
    // offer one position in the same cycles, so the combiner can see eight equal pairs at a time.
    for (int bank = 0; bank < lane_count; bank++) begin
      word = loaded_words[2 * bank];
      reg_write_checked(ADDR_MAP + {1'b0, word, 1'b0}, 32'h55555555);
      reg_write_checked(ADDR_MAP + {1'b0, word, 1'b1}, 32'h55555555);
    end
    for (int n = 0; n < 64; n++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        word = loaded_words[2 * lane];
        bx = {word[1:0], 4'(n), word[8]};
        by = {word[7:2], word[9]};
        push(lane, event_word(16'd311, bx, by));
      end
    end
    push_marker_all(16'd311);
    wait_drained(10000);

    // Map reads and same-content writes against lookups of the same bank
    for (int round = 0; round < lane_count; round++) begin
      for (int n = 0; n < 200; n++) begin
        for (int lane = 0; lane < lane_count; lane++) push(lane, random_event(base + 16'(n / 20), round));
      end
      push_marker_all(base + 16'd11);
      for (int i = 0; i < 6; i++) begin
        word = loaded_words[2 * round + (i % 2)];
        if (i % 3 == 2) begin
          reg_write_checked(ADDR_MAP + {1'b0, word, 1'b0}, map_word[word][31:0]);
          reg_write_checked(ADDR_MAP + {1'b0, word, 1'b1}, map_word[word][63:32]);
        end else begin
          reg_check(ADDR_MAP + {1'b0, word, i[0]});
        end
      end
      wait_drained(10000);
    end
    check_counters();
    check_status();
  endtask

  // A map read under way when a core reset comes must complete with the stored word.
  task automatic core_reset_during_read(int delay_ns);
    logic [9:0]  word = loaded_words[random_below(loaded_words.size())];
    logic [31:0] data;
    bit done;
    fork
      begin
        reg_access(0, ADDR_MAP + {1'b0, word, 1'b1}, '0, data, done);
        if (!done) fail("map read under a core reset was not completed");
        else if (data != map_word[word][63:32]) fail($sformatf("map read under a core reset gave %08h, expected %08h", data, map_word[word][63:32]));
      end
      begin
        #(real'(delay_ns));
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    int unsigned drained;
    standard_setup(16'd0);

    // Power-up contents of every slot read as zero
    drain_empty(512);
    check_counters();

    for (int round = 0; round < 2; round++) begin
      random_traffic(300, 40, 3, 3, 2, 10);
      wait_clk(150 + random_below(300));
      core_reset_pulse(CORE_RESET_CYCLES + round);

      // Lane words and a register access from the first cycle after the reset. The read reaches
      // the core about two reg_clk cycles later, inside the 128-cycle clear, so it must see clearing.
      push_marker_all(16'd0);
      reg_read(ADDR_STATUS, status);
      if (status != 32'h2) fail($sformatf("STATUS is %08h just after a core reset, expected 00000002 (clearing)", status));
      reg_write_checked(ADDR_CONTROL, 32'd1);
      wait_drained(3000);
      if (base != 16'd1) fail($sformatf("B is %0d after marker 0 following a core reset", base));
      wait_idle(200);
      for (int a = 0; a < 9; a++) reg_check(12'(a));
      for (int c = 0; c < 2; c++) reg_check(ADDR_REGION + 12'(random_below(16)));
      for (int i = 0; i < 2; i++) reg_check(ADDR_MAP + {1'b0, loaded_words[random_below(8)], 1'(i)});

      core_reset_during_read(random_below(60));
      wait_idle(200);
      random_regions(1);
      enable_and_start(16'(random32()));
      drain_empty(512);
      random_traffic(200, 30, 2, 2, 2, 0);
      wait_drained(20000);
      check_counters();
      check_status();
    end

    // Core resets while positions drain one after another, five cycles apart from step to step,
    // so that every slice is met in the middle of a drain.
    for (int step = 0; step < 8; step++) begin
      wait_idle(200);
      reg_write_checked(ADDR_CONTROL, 32'd1);
      drained = drained_positions;
      push_marker_all(base + 16'd300);
      wait_clk(200 + 5 * step);
      if (drained_positions - drained < 10) fail($sformatf("bench error: only %0d positions drained before the reset", drained_positions - drained));
      core_reset_pulse(CORE_RESET_CYCLES);
    end
    wait_idle(200);
    check_status();
    reg_write_checked(ADDR_CONTROL, 32'd1);
    drain_empty(64);
    check_status();
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit done;
    standard_setup(16'd200);
    tready_random = 1;

    for (int round = 0; round < 6; round++) begin
      random_traffic(400, 30, 3, 3, 2, 5);
      wait_clk(100);
      // A write of an unused map word under way when the register-port reset comes
      reg_read(ADDR_MAP + 12'h7FF, old_value);
      value = random32();
      fork
        begin
          reg_access(1, ADDR_MAP + 12'h7FF, value, data, done);
        end
        begin
          repeat (round + 1) @(posedge reg_clk);
          #(reg_period * 0.1 * round);
          reg_reset_pulse(REG_RESET_CYCLES);
        end
      join
      // First access after the reset ends
      reg_read(ADDR_MAP + 12'h7FF, data);
      if (data != old_value && data != value) fail($sformatf("map word 1023 reads %08h after a write across a register-port reset, expected %08h or %08h", data, old_value, value));
      // A request that is high only while the register-port reset lasts is never performed
      fork
        reg_reset_pulse(REG_RESET_CYCLES + 1);
        begin
          @(negedge reg_clk);
          @(negedge reg_clk);
          reg_write = 1'b1;
          reg_addr = ADDR_X_ORIGIN;
          reg_wdata = 32'h1234;
          reg_req = 1'b1;
          @(negedge reg_clk);
          @(negedge reg_clk);
          reg_req = 1'b0;
        end
      join
      reg_check(ADDR_X_ORIGIN);
      wait_drained(20000);
      check_counters();
      check_status();
    end

    // Rev B: a register-port reset in a quiet spell leaves the late-event bit set
    if (revb) begin
      push(0, random_event(base - 16'd1, -1));
      wait_lanes(200);
      wait_clk(50);
      check_status();
      reg_reset_pulse(REG_RESET_CYCLES);
      check_status();
    end
  endtask

  task automatic run_both_resets();
    logic [31:0] data;
    bit done;
    power_up(1);
    wait_idle(200);
    load_map(0, 0);
    random_regions(1);
    enable_and_start(16'(random32()));
    drain_empty(512);

    for (int round = 0; round < 2; round++) begin
      tready_random = round[0];
      random_traffic(200, 40, 3, 3, 2, 10);
      wait_clk(100 + random_below(300));
      fork
        reg_access(0, ADDR_MAP + {1'b0, loaded_words[0], 1'b0}, '0, data, done);
        begin
          #(real'(random_below(60)));
          fork
            core_reset_pulse(CORE_RESET_CYCLES);
            reg_reset_pulse(REG_RESET_CYCLES);
          join
        end
      join
      reg_read(ADDR_STATUS, data);
      wait_idle(200);
      for (int a = 0; a < 9; a++) reg_check(12'(a));
      reg_check(ADDR_MAP + {1'b0, loaded_words[0], 1'b0});
      random_regions(1);
      enable_and_start(16'(random32()));
      drain_empty(512);
      random_traffic(200, 30, 2, 2, 2, 0);
      wait_drained(20000);
      check_counters();
      check_status();
    end
  endtask

  // One access per step, with the reset starting a quarter of a reg_clk cycle later each time.
  // An access takes about 11 reg_clk cycles from reg_req to the fall of reg_ack, so 44 steps
  // cover every cycle of it.
  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] read_back;
    logic [9:0]  word;
    bit done;
    int kind;
    standard_setup(16'd0);
    for (int step = 0; step < 44; step++) begin
      kind = step % 4;
      word = loaded_words[step % 8];
      value = random32();
      if (kind == 3) reg_write_checked(ADDR_Y_ORIGIN, value | 32'h1);

      // Core reset alone: the access completes exactly once
      fork
        begin
          case (kind)
            0: begin
              reg_access(0, ADDR_MAP + {1'b0, word, 1'b0}, '0, data, done);
              if (done && data != map_word[word][31:0]) fail($sformatf("step %0d: map read across a core reset gave %08h, expected %08h", step, data, map_word[word][31:0]));
            end
            1: reg_access(1, ADDR_MAP + {1'b0, word, 1'b1}, value, data, done);
            2: reg_access(1, ADDR_X_ORIGIN, value, data, done);
            default: begin
              // Read before the reset with the data it read, or after it with the reset value
              reg_access(0, ADDR_Y_ORIGIN, '0, data, done);
              if (done && data != 0 && data != {16'd0, value[15:0] | 16'h1}) begin
                fail($sformatf("step %0d: Y_ORIGIN read across a core reset gave %08h", step, data));
              end
            end
          endcase
          if (!done) fail($sformatf("step %0d: access across a core reset was not completed", step));
        end
        begin
          @(negedge reg_clk);
          #(reg_period * 0.25 * step);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      if (kind == 1) apply_write(ADDR_MAP + {1'b0, word, 1'b1}, value);
      if (kind == 2) begin
        reg_read(ADDR_X_ORIGIN, read_back);
        if (read_back != 0 && read_back != {16'd0, value[15:0]}) fail($sformatf("step %0d: X_ORIGIN is %08h after a write across a core reset", step, read_back));
        x_origin = read_back[15:0];
      end
      reg_check(ADDR_MAP + {1'b0, word, 1'(kind == 1)});

      // Register-port reset alone: the access is performed once or never
      fork
        begin
          case (kind)
            0: reg_access(0, ADDR_MAP + {1'b0, word, 1'b0}, '0, data, done);
            default: reg_access(1, ADDR_REGION + 4'(step), value, data, done);
          endcase
        end
        begin
          @(negedge reg_clk);
          #(reg_period * 0.25 * step);
          reg_reset_pulse(REG_RESET_CYCLES);
        end
      join
      if (kind != 0) begin
        reg_read(ADDR_REGION + 4'(step), read_back);
        if (read_back != {24'd0, region[4'(step)]} && read_back != {24'd0, value[7:0]}) begin
          fail($sformatf("step %0d: REGION[%0d] is %08h after a write across a register-port reset", step, step % 16, read_back));
        end
        region[4'(step)] = read_back[7:0];
      end
    end
    wait_idle(200);
    reg_write_checked(ADDR_X_ORIGIN, 32'd0);
    reg_write_checked(ADDR_CONTROL, 32'd1);
    random_regions(1);
    for (int round = 0; round < 2; round++) begin
      random_traffic(200, 20, 2, 2, 2, 0);
      wait_drained(20000);
    end
    check_counters();
    check_status();
  endtask

  // Lane 2 marks 32700 past B, so events up to 512 past its pointer lie 32768 or more past B.
  // They are newer than every drained position and must stall the lane, not count as late.
  // Lane 0 is then quiet for more than half the tag range after its last event, and takes one
  // more. Idle must follow that event alone, whatever lies half a range behind it.
  task automatic run_quiet_lane();
    logic [15:0] far_mark = 16'h7FBC;
    logic [15:0] far_tags [3] = '{16'h8016, 16'h80E8, 16'h7FC6};
    logic [15:0] quiet_tag = 16'd300;
    logic [15:0] step_mark = 16'd32000;
    logic [15:0] closing = 16'h80F0;
    logic [15:0] last_tag;
    logic [13:0] pixel;
    logic [255:0] counts;
    logic [31:0] status;
    int first_taken;
    int taken;
    standard_setup(16'd0);
    pixel = pixel_pool[2][0];
    reg_write_checked(ADDR_REGION + map_code(pixel[6:0], pixel[13:7]), 32'hE9);

    // Marker far ahead on lane 2
    push(2, marker_word(far_mark));
    wait_lanes(200);
    wait_clk(4);

    // Events past the marker, with B at 0
    first_taken = lane_taken[2];
    for (int n = 0; n < 3; n++) push(2, event_word(far_tags[n], pixel[6:0], pixel[13:7]));
    wait_clk(50);
    taken = lane_taken[2];
    wait_clk(250);
    if (lane_taken[2] != taken) fail("lane 2 kept taking words behind an event 90 past its marker");
    if (lane_queue[2].size() < 1) fail($sformatf("lane 2 took %0d words behind an event 90 past its marker, at most 1 allowed", 2 - lane_queue[2].size()));
    check_counters();
    check_status();

    // Last event of lane 0
    // The pointers later stop 32708 past it and the next event comes 32808 past it, so only
    // that event lies more than half the tag range away.
    push(0, random_event(quiet_tag, -1));
    for (int lane = 0; lane < lane_count; lane++) if (lane != 2) push(lane, marker_word(quiet_tag));
    wait_base(quiet_tag + 16'd1, 20000);
    if (lane_taken[2] != taken) fail($sformatf("lane 2 took a word with B at %0d, %0d short of its event %0d", base, far_tags[0] - base, far_tags[0]));

    // Other lanes step to 32000
    for (int lane = 0; lane < lane_count; lane++) if (lane != 2) push(lane, marker_word(step_mark));
    wait_base(step_mark + 16'd1, 400000);
    wait_clk(300);
    if (lane_taken[2] != taken) fail($sformatf("lane 2 took a word with B at %0d, %0d short of its event %0d", base, far_tags[0] - base, far_tags[0]));
    check_counters();
    check_status();

    // Other lanes reach lane 2's marker
    for (int lane = 0; lane < lane_count; lane++) if (lane != 2) push(lane, marker_word(far_mark));
    wait_drained(20000);
    if (base != far_mark + 16'd1) fail($sformatf("B is %0d, expected %0d", base, far_mark + 16'd1));
    if (lane_taken[2] - first_taken != 3) fail($sformatf("lane 2 has taken %0d of its 3 events with B at %0d", lane_taken[2] - first_taken, base));
    for (int n = 0; n < 3; n++) begin
      counts = '0;
      if (accumulated.exists(int'(far_tags[n]))) counts = accumulated[int'(far_tags[n])];
      if (counts == '0) fail($sformatf("bench error: no count expected for position %0d", far_tags[n]));
    end
    check_counters();

    // Every lane closes past the events
    push_marker_all(closing);
    wait_drained(20000);
    if (base != closing + 16'd1) fail($sformatf("B is %0d after marker %0d, expected %0d", base, closing, closing + 16'd1));
    if (accumulated.size() != 0) fail($sformatf("bench error: %0d positions with counts did not drain", accumulated.size()));
    check_counters();
    check_status();

    // Lane 0 takes one more event
    last_tag = closing + 16'd100;
    push(0, random_event(last_tag, -1));
    wait_lanes(200);
    wait_clk(20);
    reg_read(ADDR_STATUS, status);
    if (status[0]) fail($sformatf("STATUS %08h shows idle while lane 0 holds an event for %0d", status, last_tag));

    push_marker_all(last_tag);
    wait_drained(5000);
    reg_read(ADDR_STATUS, status);
    if (!status[0]) fail($sformatf("STATUS %08h is not idle after position %0d drained", status, last_tag));
    check_status();
    check_counters();
  endtask

  task automatic run_fill();
    logic [15:0] filled;
    if (!QUEUE_PROBE) begin
      fail("the fill run reads the merge queues and needs VDI_QUEUE_PROBE");
      return;
    end
    standard_setup(16'd0);
    fill_banks(3, 13, filled);
    for (int slice = 0; slice < lane_count; slice++) begin
      for (int bank = 0; bank < lane_count; bank++) begin
        if (!filled[4 * slice + bank]) fail($sformatf("entry 15 of slice %0d bank %0d was never valid", slice, bank));
      end
    end
    check_counters();
    check_status();
  endtask

  task automatic run_random();
    int scans = 2;
    power_up(0);
    wait_idle(200);
    reg_write_checked(ADDR_X_ORIGIN, 32'(random_below(200)));
    reg_write_checked(ADDR_Y_ORIGIN, 32'(random_below(200)));
    reg_write_checked(ADDR_BIN_SHIFT, 32'(random_below(4)));
    load_map(0, 0);
    random_regions(1);
    for (int scan = 0; scan < scans; scan++) begin
      enable_and_start(16'(random32()));
      tready_random = random_below(2);
      tready_percent = 30 + random_below(70);
      for (int burst = 0; burst < 2; burst++) begin
        random_traffic(200 + random_below(200), 1 + random_below(500), random_below(6), random_below(6),
                       random_below(4), random_below(40));
        wait_clk(random_below(800));
        if (random_below(2) == 1) reg_check(ADDR_MAP + {1'b0, loaded_words[random_below(8)], 1'(random_below(2))});
      end
      wait_drained(40000);
      check_counters();
      check_status();
      if (random_below(2) == 1) reg_write_checked(ADDR_LATE + 12'(random_below(3)), 32'd0);

      // Rev B: cleared, so that the next scan's check sees its own late words alone
      if (revb) begin
        reg_write_checked(ADDR_STATUS, 32'h00000004);
        check_status();
      end
    end
  endtask

  // WATCHDOG AND DISPATCH
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #(1.0);
    $display("run %s seed %0d clk %0.3f ns reg_clk phase %0.2f ns", test_name, seed, clk_period, reg_phase);
    case (test_name)
      "workload":    run_workload();
      "hotspot":     run_hotspot();
      "window":      run_window();
      "scans":       run_scans();
      "fence":       run_fence();
      "map":         run_map();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "both_resets": run_both_resets();
      "reset_sweep": run_reset_sweep();
      "random":      run_random();
      "quiet_lane":  run_quiet_lane();
      "fill":        run_fill();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    $display("%s: %0d positions drained, %0d events and %0d markers taken, %0d register accesses of %0.1f reg_clk cycles to reg_ack",
             test_name, drained_positions, events_taken, markers_taken, access_count,
             real'(access_cycles) / real'((access_count == 0) ? 1 : access_count));
    if (coordinate_errors != 0) fail($sformatf("bench error: %0d pixels had no raw coordinates", coordinate_errors));
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fails);
    $finish;
  end

endmodule
