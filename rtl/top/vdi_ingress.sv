// One readout lane: skid register, marker and window rules, binning and the lookup register.
module vdi_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READOUT LANE
  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [47:0] lane_data,

  // SETTINGS
  input  logic        lane_enable,     // CONTROL.enable and the accumulator clear done
  input  logic [15:0] x_origin,
  input  logic [15:0] y_origin,
  input  logic [3:0]  bin_shift,

  // TRACKER
  input  logic [15:0] window_base,     // tracker copy of B
  input  logic [1:0]  epoch,
  input  logic        start_load,
  input  logic [15:0] start_pointer,   // S - 1
  output logic [15:0] marker_pointer,
  output logic        stamp,           // an event was accepted in the previous cycle
  output logic        unmarked,        // an accepted event lies past this lane's marker

  // EVENT COUNTS
  output logic        late,
  output logic        out_of_frame,
  output logic        marker_error,

  // LOOKUP TO THE FRONT END
  output logic        lk_valid,
  input  logic        lk_ready,
  output logic [8:0]  lk_pos,
  output logic [13:0] lk_pixel,
  output logic [1:0]  lk_epoch
);

  logic        head_valid;
  logic [47:0] head_data;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        take;

  // LANE SKID REGISTER
  // A word is judged in the cycle after it is taken, so a word that stalls and at most
  // one behind it are already inside when lane_ready falls.
  logic lane_fire;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;

  assign lane_fire = lane_valid & lane_ready;
  assign head_free = !head_valid | take;
  assign head_load = head_free & (skid_valid | lane_fire);
  assign skid_load = lane_fire & !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | lane_fire;
      end
      skid_valid <= skid_valid_next;
      lane_ready <= lane_enable & !skid_valid_next;
    end
  end

  vdi_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : lane_data;
  end

  vdi_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= lane_data;
  end

  // WORD FIELDS
  logic [15:0] tag;
  logic [15:0] y;
  logic [15:0] x;
  logic        is_marker;

  assign tag = head_data[47:32];
  assign y   = head_data[31:16];
  assign x   = head_data[15:0];
  assign is_marker = (&x) & (&y);

  // WINDOW AND MARKER RULES
  logic [15:0] base_offset;
  logic [15:0] pointer_advance;
  logic        advance_zero;
  logic        source_window;
  logic        newer;
  logic        late_event;
  logic        marker_bad;
  logic        stall;

  assign base_offset = tag - window_base;
  assign pointer_advance = tag - marker_pointer;
  assign advance_zero = pointer_advance == 16'd0;

  // 1 to 512 past the lane's pointer. A pointer may stand up to B + 32767, so such an
  // event can lie 32768 or more past B and is still newer than every drained position.
  assign source_window = ((pointer_advance[15:9] == 7'd0) & !advance_zero) | (pointer_advance == 16'h0200);

  assign newer = base_offset[15] ? source_window : (base_offset[14:9] != 6'd0);

  // The event is at or before M when (M - tag) mod 2^16 is below 32768, which is
  // the same as (tag - M) being zero or above 32768.
  assign late_event = (base_offset[15] & !source_window) | advance_zero | (pointer_advance[15] & (pointer_advance[14:0] != 15'd0));

  assign marker_bad = advance_zero | pointer_advance[15];
  assign stall = is_marker ? (!marker_bad & base_offset[15]) : newer;

  // BINNING
  // The frame test masks the bits that must be zero after the shift, which keeps the
  // shifter off the path to the verdict.
  logic [16:0] x_offset;
  logic [16:0] y_offset;
  logic [15:0] x_binned;
  logic [15:0] y_binned;
  logic [15:0] frame_mask;
  logic        in_frame;

  assign x_offset = {1'b0, x} - {1'b0, x_origin};
  assign y_offset = {1'b0, y} - {1'b0, y_origin};
  assign x_binned = x_offset[15:0] >> bin_shift;
  assign y_binned = y_offset[15:0] >> bin_shift;
  assign frame_mask = 16'hFF80 << bin_shift;
  assign in_frame = !x_offset[16] & !y_offset[16] & ((x_offset[15:0] & frame_mask) == 16'd0)
                  & ((y_offset[15:0] & frame_mask) == 16'd0);

  // VERDICT
  logic lk_free;
  logic accept;
  logic marker_set;

  assign lk_free = !lk_valid | lk_ready;
  assign take = head_valid & lk_free & !stall;
  assign accept = take & !is_marker & !late_event & in_frame;
  assign marker_set = take & is_marker & !marker_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_pointer <= 16'hFFFF;
      stamp          <= 1'b0;
      late           <= 1'b0;
      out_of_frame   <= 1'b0;
      marker_error   <= 1'b0;
    end else begin
      if (start_load) begin
        marker_pointer <= start_pointer;
      end else if (marker_set) begin
        marker_pointer <= tag;
      end
      stamp        <= accept;
      late         <= take & !is_marker & late_event;
      out_of_frame <= take & !is_marker & !late_event & !in_frame;
      marker_error <= take & is_marker & marker_bad;
    end
  end

  // NEWEST ACCEPTED EVENT
  // Idle must also see events that no marker has closed yet, or their counts would
  // drain into the next scan after a start write.
  logic [15:0] newest_tag;
  logic        newest_valid;
  logic [15:0] newest_ahead;
  logic [15:0] newest_past_marker;

  logic [15:0] newest_past_base;

  assign newest_ahead = tag - newest_tag;
  assign newest_past_marker = newest_tag - marker_pointer;
  assign newest_past_base = newest_tag - window_base;

  // The tag is dropped once its position has drained, so it never ages past half the
  // tag range, where the compares would wrap.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_tag   <= 16'd0;
    end else if (start_load) begin
      newest_valid <= 1'b0;
    end else if (accept & (!newest_valid | newest_past_base[15] | !newest_ahead[15])) begin
      newest_valid <= 1'b1;
      newest_tag   <= tag;
    end else if (newest_past_base[15]) begin
      newest_valid <= 1'b0;
    end
  end

  // Registered because idle is a slow status, and the compare would otherwise join the
  // tracker's pointer compares in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmarked <= 1'b0;
    end else begin
      unmarked <= newest_valid & !newest_past_marker[15] & (newest_past_marker != 16'd0);
    end
  end

  // LOOKUP REGISTER
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else if (lk_free) begin
      lk_valid <= accept;
    end
  end

  vdi_clock_gate u_lookup_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lk_pos   <= tag[8:0];
    lk_pixel <= {y_binned[6:0], x_binned[6:0]};
    lk_epoch <= epoch;
  end

endmodule
