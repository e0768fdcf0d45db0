module pnc_gram (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         start,
    input  logic         start_slot,
    input  logic         start_half_valid,
    input  logic         start_half,
    output logic         gram_half,
    input  logic [23:0]  half_loading,
    input  logic [4:0]   half_count0,
    input  logic [4:0]   half_count1,
    input  logic [191:0] half_start0,
    input  logic [191:0] half_start1,
    output logic         bank_rd_en,
    output logic         bank_rd_layer,
    output logic [10:0]  bank_rd_addr_even,
    output logic [10:0]  bank_rd_addr_odd,
    input  logic [23:0]  bank_rd_even,
    input  logic [23:0]  bank_rd_odd,
    output logic         gram_est_request,
    input  logic         est_grant,
    output logic         gram_est_rd_en,
    output logic [7:0]   gram_est_rd_addr,
    input  logic [63:0]  est_rd_data,
    output logic         release_request,
    output logic         release_half,
    output logic         solve_start,
    output logic         solve_slot,
    output logic         solve_identity,
    output logic [23:0]  solve_loading,
    output logic [39:0]  g11, g22, g33,
    output logic [79:0]  g21, g31, g32,
    output logic [79:0]  b1, b2, b3,
    input  logic         solver_busy,
    output logic         busy,
    output logic         event_chunk_range,
    output logic         event_no_estimate
);

  localparam logic [11:0] LAST_START = 12'd3164;
  localparam logic [4:0]  FRAME_LAST = 5'd21;
  localparam logic [4:0]  FRAME_WAIT = 5'd22;
  localparam logic [4:0]  FLUSH_FIRST = 5'd5;
  localparam logic [4:0]  FLUSH_LAST = 5'd22;

  typedef enum logic [2:0] {
    G_IDLE,
    G_WAIT,
    G_RUN,
    G_DRAIN,
    G_HAND
  } state_t;

  state_t state;

  logic       half_valid_q;
  logic       counted;
  logic [23:0] loading_q;
  logic [4:0] count0_q;
  logic [4:0] count1_q;
  logic [4:0] drain;
  logic       ring_clear;
  logic       flush;
  logic       flush_next;

  assign gram_half = release_half;
  assign busy = state != G_IDLE;
  assign solve_loading = counted ? loading_q : '0;

  // chunk scan
  // the starts are checked against the limit while the slot waits, and the scan shifts the
  // results down, so it reads only its own flops
  logic        scan_layer;
  logic [4:0]  scan_chunk;
  logic [4:0]  scan_limit;
  logic [15:0] scan_ok;
  logic [15:0] layer_ok;
  logic        scan_done;
  logic        found;
  logic        found_layer;
  logic [3:0]  found_chunk;
  logic [4:0]  scan_count;
  logic [15:0] start_ok [2];

  function automatic logic [4:0] chunk_limit(logic [4:0] count);
    return count > 5'd16 ? 5'd16 : count;
  endfunction

  assign scan_count = scan_layer ? count1_q : count0_q;

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      start_ok[0][chunk] = half_start0[12 * chunk +: 12] <= LAST_START;
      start_ok[1][chunk] = half_start1[12 * chunk +: 12] <= LAST_START;
    end
  end

  // frame sequencer
  // a frame issues the 18 products of the current chunk and the four hp of the next one
  logic [4:0]  frame_slot;
  logic        frame_current;
  logic        frame_next;
  logic        next_layer;
  logic [3:0]  next_chunk;
  logic [11:0] next_start;
  logic        frame_end;
  logic        frame_advance;
  logic        take_found;

  logic [4:0]  frame_slot_next;

  assign frame_end = frame_slot == FRAME_LAST || frame_slot == FRAME_WAIT;
  assign frame_advance = state == G_RUN && frame_end && est_grant && (found || scan_done);
  assign take_found = frame_advance && found;

  always_comb begin
    frame_slot_next = frame_slot;
    if (state == G_WAIT && !solver_busy && half_valid_q)
      frame_slot_next = FRAME_WAIT;
    else if (state == G_RUN) begin
      if (!frame_end)
        frame_slot_next = frame_slot + 5'd1;
      else if (frame_advance) begin
        if (frame_next || found)
          frame_slot_next = '0;
      end else
        frame_slot_next = FRAME_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= G_IDLE;
      gram_est_request <= 1'b0;
      release_request <= 1'b0;
      solve_start <= 1'b0;
      event_chunk_range <= 1'b0;
      event_no_estimate <= 1'b0;
      found <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      release_request <= 1'b0;
      solve_start <= 1'b0;
      event_chunk_range <= 1'b0;
      event_no_estimate <= 1'b0;
      case (state)
        G_IDLE: begin
          if (start) begin
            solve_slot <= start_slot;
            half_valid_q <= start_half_valid;
            release_half <= start_half;
            state <= G_WAIT;
          end
        end

        // the solver reads the accumulators while it is busy
        G_WAIT: begin
          if (!solver_busy) begin
            counted <= 1'b0;
            if (half_valid_q) begin
              solve_identity <= 1'b0;
              loading_q <= half_loading;
              count0_q <= half_count0;
              count1_q <= half_count1;
              scan_layer <= 1'b0;
              scan_chunk <= '0;
              scan_limit <= chunk_limit(half_count0);
              scan_ok <= start_ok[0];
              layer_ok <= start_ok[1];
              scan_done <= 1'b0;
              found <= 1'b0;
              frame_current <= 1'b0;
              frame_next <= 1'b0;
              gram_est_request <= 1'b1;
              state <= G_RUN;
            end else begin
              solve_identity <= 1'b1;
              event_no_estimate <= 1'b1;
              state <= G_HAND;
            end
          end
        end

        G_RUN: begin
          if (!found && !scan_done) begin
            if (scan_chunk == scan_limit) begin
              if (scan_count > 5'd16)
                event_chunk_range <= 1'b1;
              if (scan_layer)
                scan_done <= 1'b1;
              scan_layer <= 1'b1;
              scan_chunk <= '0;
              scan_limit <= chunk_limit(count1_q);
              scan_ok <= layer_ok;
            end else begin
              scan_chunk <= scan_chunk + 5'd1;
              scan_ok <= scan_ok >> 1;
              if (!scan_ok[0]) begin
                event_chunk_range <= 1'b1;
              end else begin
                found <= 1'b1;
                found_layer <= scan_layer;
                found_chunk <= scan_chunk[3:0];
                counted <= 1'b1;
              end
            end
          end

          if (frame_end && frame_advance) begin
            if (!frame_next && !found) begin
              drain <= '0;
              state <= G_DRAIN;
            end else begin
              frame_current <= frame_next;
              frame_next <= found;
              next_layer <= found_layer;
              next_chunk <= found_chunk;
            end
          end

          if (take_found)
            found <= 1'b0;
        end

        G_DRAIN: begin
          drain <= drain + 5'd1;
          if (drain == FLUSH_LAST + 5'd1) begin
            gram_est_request <= 1'b0;
            release_request <= 1'b1;
            state <= G_HAND;
          end
        end

        G_HAND: begin
          if (!solver_busy) begin
            solve_start <= 1'b1;
            state <= G_IDLE;
          end
        end

        default: state <= G_IDLE;
      endcase
    end
  end

  // the ring turns twice more with a zero operand
  assign flush_next = state == G_DRAIN && drain >= FLUSH_FIRST - 5'd1 && drain < FLUSH_LAST;

  always_ff @(posedge clk) begin
    frame_slot <= frame_slot_next;
    flush <= flush_next;
  end

  // the start of the next chunk settles long before its bank read in slot 18
  logic [191:0] next_starts;

  assign next_starts = next_layer ? half_start1 : half_start0;

  always_ff @(posedge clk)
    next_start <= next_starts[12 * next_chunk +: 12];

  // memory reads
  logic running;
  logic reading;

  assign running = state == G_RUN && frame_slot != FRAME_WAIT;
  assign reading = running && frame_next;

  assign gram_est_rd_en = reading && frame_slot >= 5'd11 && frame_slot <= 5'd14;
  assign gram_est_rd_addr = {release_half, next_layer, next_chunk, 2'(frame_slot - 5'd11)};

  // one request covers the interior tones s+1 and s+2, in opposite banks
  assign bank_rd_en = reading && frame_slot == 5'd18;
  assign bank_rd_layer = next_layer;
  assign bank_rd_addr_even = 11'(next_start[11:1]) + 11'd1;
  assign bank_rd_addr_odd = 11'(next_start[11:1]) + 11'(next_start[0]);

  logic [23:0] sample [2];

  always_ff @(posedge clk) begin
    if (reading && frame_slot == FRAME_LAST) begin
      sample[0] <= next_start[0] ? bank_rd_even : bank_rd_odd;
      sample[1] <= next_start[0] ? bank_rd_odd : bank_rd_even;
    end
  end

  // operand select
  // slots 0-8 are tone 1, slots 9-13 and 18-21 tone 2, slots 14-17 the hp of the next chunk
  logic [31:0] hp [4];
  logic        product_slot;
  logic        hp_slot;
  logic        tone_two;
  logic [3:0]  position;
  logic [1:0]  x_index;
  logic [1:0]  y_index;
  logic        y_sample;
  logic [1:0]  centre;

  // decoded from the next slot, so the operand muxes start from flops
  always_comb begin
    product_slot = 1'b0;
    hp_slot = 1'b0;
    tone_two = 1'b0;
    position = '0;
    if (frame_slot_next <= 5'd8) begin
      product_slot = 1'b1;
      position = 4'(frame_slot_next);
    end else if (frame_slot_next <= 5'd13) begin
      product_slot = 1'b1;
      tone_two = 1'b1;
      position = 4'(frame_slot_next - 5'd9);
    end else if (frame_slot_next <= 5'd17) begin
      hp_slot = 1'b1;
    end else begin
      product_slot = 1'b1;
      tone_two = 1'b1;
      position = 4'(frame_slot_next - 5'd13);
    end
  end

  // regressor a = [hp(t+1), hp(t), hp(t-1)], products conj(a[i]) a[j] and conj(a[i]) y
  assign centre = tone_two ? 2'd2 : 2'd1;

  always_comb begin
    x_index = centre;
    y_index = centre;
    y_sample = 1'b0;
    case (position)
      4'd0: begin
        x_index = centre - 2'd1;
        y_index = centre - 2'd1;
      end
      4'd1: begin
        x_index = centre;
        y_index = centre;
      end
      4'd2: begin
        x_index = centre + 2'd1;
        y_index = centre + 2'd1;
      end
      4'd3: begin
        x_index = centre - 2'd1;
        y_index = centre;
      end
      4'd4: begin
        x_index = centre - 2'd1;
        y_index = centre + 2'd1;
      end
      4'd5: begin
        x_index = centre;
        y_index = centre + 2'd1;
      end
      4'd6: begin
        x_index = centre - 2'd1;
        y_sample = 1'b1;
      end
      4'd7: begin
        x_index = centre;
        y_sample = 1'b1;
      end
      default: begin
        x_index = centre + 2'd1;
        y_sample = 1'b1;
      end
    endcase
  end

  logic        select_product;
  logic        select_hp;
  logic        select_tone_two;
  logic [1:0]  select_x;
  logic [1:0]  select_y;
  logic        select_sample;

  always_ff @(posedge clk) begin
    select_product <= product_slot;
    select_hp <= hp_slot;
    select_tone_two <= tone_two;
    select_x <= x_index;
    select_y <= y_index;
    select_sample <= y_sample;
  end

  logic        issue_accumulate;
  logic        issue_hp;
  logic [1:0]  issue_tone;
  logic [15:0] issue_xr;
  logic [15:0] issue_xi_re;
  logic [15:0] issue_xi_im;
  logic [15:0] issue_yr;
  logic [15:0] issue_yi;
  logic [15:0] issue_row [2];
  logic [23:0] sample_pick;
  logic [15:0] pick_xi;
  logic [15:0] pick_yr;
  logic [15:0] pick_yi;

  assign sample_pick = select_tone_two ? sample[1] : sample[0];
  assign pick_xi = select_hp ? est_rd_data[31:16] : hp[select_x][31:16];

  always_comb begin
    if (select_hp) begin
      pick_yr = est_rd_data[47:32];
      pick_yi = est_rd_data[63:48];
    end else if (select_sample) begin
      pick_yr = 16'($signed(sample_pick[11:0]));
      pick_yi = 16'($signed(sample_pick[23:12]));
    end else begin
      pick_yr = hp[select_y][15:0];
      pick_yi = hp[select_y][31:16];
    end
  end

  // xi is stored negated where its partial product is subtracted, and the row that completes
  // the negation is formed here too
  always_ff @(posedge clk) begin
    issue_accumulate <= running && frame_current && select_product;
    issue_hp <= reading && select_hp;
    issue_tone <= 2'(frame_slot - 5'd14);
    issue_xi_re <= select_hp ? ~pick_xi : pick_xi;
    issue_xi_im <= select_hp ? pick_xi : ~pick_xi;
    issue_xr <= select_hp ? est_rd_data[15:0] : hp[select_x][15:0];
    issue_yr <= pick_yr;
    issue_yi <= pick_yi;
    issue_row[0] <= select_hp ? pick_yi : '0;
    issue_row[1] <= select_hp ? '0 : pick_yr;
  end

  // complex product
  // two 16 x 16 Baugh-Wooley arrays per component, with a negation row and the correction constant
  // (x * y negates xi*yi in re, conj(x) * y negates xi*yr in im)
  localparam int FIELD = 34;
  localparam int ROWS = 34;
  localparam logic [FIELD-1:0] CORRECTION = (FIELD'(1) << 17) - (FIELD'(1) << 32);

  logic [FIELD-1:0] component_sum [2];
  logic [FIELD-1:0] component_carry [2];
  logic             tree_accumulate;
  logic             tree_hp;
  logic [1:0]       tree_tone;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:0] first_x;
    logic [15:0] first_y;
    logic [15:0] second_x;
    logic [15:0] second_y;
    logic [15:0] row;
    logic [ROWS-1:0][FIELD-1:0] partial;
    logic [FIELD-1:0] reduced_sum;
    logic [FIELD-1:0] reduced_carry;

    if (part == 0) begin : g_re
      assign first_x = issue_xr;
      assign first_y = issue_yr;
      assign second_x = issue_xi_re;
      assign second_y = issue_yi;
    end else begin : g_im
      assign first_x = issue_xr;
      assign first_y = issue_yi;
      assign second_x = issue_xi_im;
      assign second_y = issue_yr;
    end

    for (genvar row = 0; row < 16; row++) begin : g_row
      logic [15:0] first_bits;
      logic [15:0] second_bits;
      for (genvar column = 0; column < 16; column++) begin : g_bit
        if ((column == 15) != (row == 15)) begin : g_inverted
          assign first_bits[column] = ~(first_x[column] & first_y[row]);
          assign second_bits[column] = ~(second_x[column] & second_y[row]);
        end else begin : g_plain
          assign first_bits[column] = first_x[column] & first_y[row];
          assign second_bits[column] = second_x[column] & second_y[row];
        end
      end
      assign partial[row] = FIELD'(first_bits) << row;
      assign partial[16 + row] = FIELD'(second_bits) << row;
    end
    assign row = issue_row[part];
    assign partial[32] = FIELD'($signed(row));
    assign partial[33] = CORRECTION;

    pnc_csa_tree #(
        .WIDTH (FIELD),
        .ROWS  (ROWS),
        .CUT   (5)
    ) u_tree (
        .clk   (clk),
        .rows  (partial),
        .sum   (reduced_sum),
        .carry (reduced_carry)
    );

    always_ff @(posedge clk) begin
      component_sum[part] <= reduced_sum;
      component_carry[part] <= reduced_carry;
    end
  end

  // carry-propagate add in two halves
  logic             sum_accumulate;
  logic             sum_hp;
  logic [1:0]       sum_tone;
  logic             low_accumulate;
  logic             low_hp;
  logic [1:0]       low_tone;
  logic [16:0]      high_sum [2];
  logic [16:0]      high_carry [2];
  logic [16:0]      low_value [2];
  logic             low_cout [2];
  logic             value_accumulate;
  logic             value_hp;
  logic [1:0]       value_tone;
  logic signed [32:0] value [2];

  always_ff @(posedge clk) begin
    tree_accumulate <= issue_accumulate;
    tree_hp <= issue_hp;
    tree_tone <= issue_tone;

    sum_accumulate <= tree_accumulate;
    sum_hp <= tree_hp;
    sum_tone <= tree_tone;

    low_accumulate <= sum_accumulate;
    low_hp <= sum_hp;
    low_tone <= sum_tone;
    for (int part = 0; part < 2; part++) begin
      {low_cout[part], low_value[part]} <= 18'(component_sum[part][16:0]) + 18'(component_carry[part][16:0]);
      high_sum[part] <= component_sum[part][33:17];
      high_carry[part] <= component_carry[part][33:17];
    end

    value_accumulate <= low_accumulate;
    value_hp <= low_hp;
    value_tone <= low_tone;
    for (int part = 0; part < 2; part++) begin
      if (flush_next)
        value[part] <= '0;
      else
        value[part] <= {16'(high_sum[part] + high_carry[part] + 17'(low_cout[part])), low_value[part]};
    end
  end

  // accumulator ring
  // the nine sums rotate through one adder. Every chunk adds exactly two products to each sum,
  // so the ring is back in place after every chunk.
  // The adder is cut at bits 13 and 26, and each entry keeps the carries into those bits until its
  // next turn. Two rotations with a zero operand after the last product clear them.
  logic [39:0] ring_re [9];
  logic [39:0] ring_im [9];
  logic [1:0]  carry_re [9];
  logic [1:0]  carry_im [9];
  logic        ring_step;
  logic [39:0] addend [2];
  logic [39:0] ring_sum [2];
  logic [1:0]  ring_carry [2];

  assign ring_step = value_accumulate || flush;
  assign addend[0] = 40'(value[0]);
  assign addend[1] = 40'(value[1]);

  for (genvar part = 0; part < 2; part++) begin : g_ring_add
    logic [39:0] last;
    logic [1:0]  last_carry;

    assign last = part == 0 ? ring_re[8] : ring_im[8];
    assign last_carry = part == 0 ? carry_re[8] : carry_im[8];
    assign {ring_carry[part][0], ring_sum[part][12:0]} = 14'(last[12:0]) + 14'(addend[part][12:0]);
    assign {ring_carry[part][1], ring_sum[part][25:13]} = 14'(last[25:13]) + 14'(addend[part][25:13]) +
                                                          14'(last_carry[0]);
    assign ring_sum[part][39:26] = last[39:26] + addend[part][39:26] + 14'(last_carry[1]);
  end

  always_ff @(posedge clk) begin
    if (ring_clear) begin
      for (int index = 0; index < 9; index++) begin
        ring_re[index] <= '0;
        ring_im[index] <= '0;
        carry_re[index] <= '0;
        carry_im[index] <= '0;
      end
    end else if (ring_step) begin
      ring_re[0] <= ring_sum[0];
      ring_im[0] <= ring_sum[1];
      carry_re[0] <= ring_carry[0];
      carry_im[0] <= ring_carry[1];
      for (int index = 1; index < 9; index++) begin
        ring_re[index] <= ring_re[index - 1];
        ring_im[index] <= ring_im[index - 1];
        carry_re[index] <= carry_re[index - 1];
        carry_im[index] <= carry_im[index - 1];
      end
    end
  end

  assign ring_clear = state == G_WAIT && !solver_busy && half_valid_q;

  assign g33 = ring_re[8];
  assign g22 = ring_re[7];
  assign g11 = ring_re[6];
  assign g32 = {ring_im[5], ring_re[5]};
  assign g31 = {ring_im[4], ring_re[4]};
  assign g21 = {ring_im[3], ring_re[3]};
  assign b3 = {ring_im[2], ring_re[2]};
  assign b2 = {ring_im[1], ring_re[1]};
  assign b1 = {ring_im[0], ring_re[0]};

  // hp rounding
  // half away from zero: round up on bit 13, except for a negative exact tie. The increment is
  // split in two, which the schedule allows because a new hp is first read in the next frame.
  logic        round_hp;
  logic [1:0]  round_tone;
  logic        round_up [2];
  logic [18:0] round_high [2];
  logic        carry_hp;
  logic [1:0]  carry_tone;
  logic [9:0]  carry_low [2];
  logic        carry_out [2];
  logic [8:0]  carry_high [2];
  logic [19:0] rounded [2];

  always_ff @(posedge clk) begin
    round_hp <= value_hp;
    round_tone <= value_tone;
    for (int part = 0; part < 2; part++) begin
      round_up[part] <= value[part][13] && !(value[part][32] && value[part][12:0] == '0);
      round_high[part] <= value[part][32:14];
    end

    carry_hp <= round_hp;
    carry_tone <= round_tone;
    for (int part = 0; part < 2; part++) begin
      {carry_out[part], carry_low[part]} <= 11'(round_high[part][9:0]) + 11'(round_up[part]);
      carry_high[part] <= round_high[part][18:10];
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++)
      rounded[part] = {10'($signed(carry_high[part])) + 10'(carry_out[part]), carry_low[part]};
  end

  always_ff @(posedge clk) begin
    if (carry_hp) begin
      for (int part = 0; part < 2; part++) begin
        if (rounded[part][19:15] != {5{rounded[part][19]}})
          hp[carry_tone][16 * part +: 16] <= {rounded[part][19], {15{!rounded[part][19]}}};
        else
          hp[carry_tone][16 * part +: 16] <= rounded[part][15:0];
      end
    end
  end

endmodule
