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
  localparam logic [2:0]  DRAIN_CYCLES = 3'd6;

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
  logic [2:0] drain;
  logic       ring_clear;

  assign gram_half = release_half;
  assign busy = state != G_IDLE;
  assign solve_loading = counted ? loading_q : '0;

  // chunk scan
  logic        scan_layer;
  logic [4:0]  scan_chunk;
  logic        scan_done;
  logic        found;
  logic        found_layer;
  logic [3:0]  found_chunk;
  logic [11:0] found_start;
  logic [4:0]  scan_count;
  logic [4:0]  scan_limit;
  logic [11:0] scan_start;
  logic [191:0] scan_starts;

  assign scan_count = scan_layer ? count1_q : count0_q;
  assign scan_limit = scan_count > 5'd16 ? 5'd16 : scan_count;
  assign scan_starts = scan_layer ? half_start1 : half_start0;
  assign scan_start = scan_starts[12 * scan_chunk[3:0] +: 12];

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

  assign frame_end = frame_slot == FRAME_LAST || frame_slot == FRAME_WAIT;
  assign frame_advance = state == G_RUN && frame_end && est_grant && (found || scan_done);
  assign take_found = frame_advance && found;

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
              scan_done <= 1'b0;
              found <= 1'b0;
              frame_slot <= FRAME_WAIT;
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
            if (scan_chunk >= scan_limit) begin
              if (scan_count > 5'd16)
                event_chunk_range <= 1'b1;
              if (scan_layer)
                scan_done <= 1'b1;
              scan_layer <= 1'b1;
              scan_chunk <= '0;
            end else begin
              scan_chunk <= scan_chunk + 5'd1;
              if (scan_start > LAST_START) begin
                event_chunk_range <= 1'b1;
              end else begin
                found <= 1'b1;
                found_layer <= scan_layer;
                found_chunk <= scan_chunk[3:0];
                found_start <= scan_start;
                counted <= 1'b1;
              end
            end
          end

          if (!frame_end) begin
            frame_slot <= frame_slot + 5'd1;
          end else if (frame_advance) begin
            if (!frame_next && !found) begin
              drain <= '0;
              state <= G_DRAIN;
            end else begin
              frame_slot <= '0;
              frame_current <= frame_next;
              frame_next <= found;
              next_layer <= found_layer;
              next_chunk <= found_chunk;
              next_start <= found_start;
            end
          end else begin
            frame_slot <= FRAME_WAIT;
          end

          if (take_found)
            found <= 1'b0;
        end

        G_DRAIN: begin
          drain <= drain + 3'd1;
          if (drain == DRAIN_CYCLES) begin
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

  always_comb begin
    product_slot = 1'b0;
    hp_slot = 1'b0;
    tone_two = 1'b0;
    position = '0;
    if (frame_slot <= 5'd8) begin
      product_slot = 1'b1;
      position = 4'(frame_slot);
    end else if (frame_slot <= 5'd13) begin
      product_slot = 1'b1;
      tone_two = 1'b1;
      position = 4'(frame_slot - 5'd9);
    end else if (frame_slot <= 5'd17) begin
      hp_slot = 1'b1;
    end else begin
      product_slot = 1'b1;
      tone_two = 1'b1;
      position = 4'(frame_slot - 5'd13);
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

  logic        issue_accumulate;
  logic        issue_hp;
  logic [1:0]  issue_tone;
  logic        issue_conj;
  logic [15:0] issue_xr;
  logic [15:0] issue_xi;
  logic [15:0] issue_yr;
  logic [15:0] issue_yi;
  logic [23:0] sample_pick;

  assign sample_pick = tone_two ? sample[1] : sample[0];

  always_ff @(posedge clk) begin
    issue_accumulate <= running && frame_current && product_slot;
    issue_hp <= reading && hp_slot;
    issue_tone <= 2'(frame_slot - 5'd14);
    if (hp_slot) begin
      issue_conj <= 1'b0;
      issue_xr <= est_rd_data[15:0];
      issue_xi <= est_rd_data[31:16];
      issue_yr <= est_rd_data[47:32];
      issue_yi <= est_rd_data[63:48];
    end else begin
      issue_conj <= 1'b1;
      issue_xr <= hp[x_index][15:0];
      issue_xi <= hp[x_index][31:16];
      if (y_sample) begin
        issue_yr <= 16'($signed(sample_pick[11:0]));
        issue_yi <= 16'($signed(sample_pick[23:12]));
      end else begin
        issue_yr <= hp[y_index][15:0];
        issue_yi <= hp[y_index][31:16];
      end
    end
  end

  // complex product
  // two 16 x 16 Baugh-Wooley arrays per component, with a negation row and the correction constant
  // (x * y negates xi*yi in re, conj(x) * y negates xi*yr in im)
  localparam int FIELD = 34;
  localparam int ROWS = 34;
  localparam int CUT = 5;
  localparam logic [FIELD-1:0] CORRECTION = (FIELD'(1) << 17) - (FIELD'(1) << 32);

  function automatic int rows_after(int level);
    int rows = ROWS;
    for (int index = 0; index < level; index++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int tree_depth();
    int rows = ROWS;
    int levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();
  localparam int CUT_ROWS = rows_after(CUT);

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
    logic        negate;
    logic [FIELD-1:0] tree [LEVELS+1][ROWS];
    logic [FIELD-1:0] tree_cut_q [CUT_ROWS];

    if (part == 0) begin : g_re
      assign first_x = issue_xr;
      assign first_y = issue_yr;
      assign second_y = issue_yi;
      assign negate = !issue_conj;
    end else begin : g_im
      assign first_x = issue_xr;
      assign first_y = issue_yi;
      assign second_y = issue_yr;
      assign negate = issue_conj;
    end
    assign second_x = issue_xi ^ {16{negate}};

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
      assign tree[0][row] = FIELD'(first_bits) << row;
      assign tree[0][16 + row] = FIELD'(second_bits) << row;
    end
    assign tree[0][32] = negate ? FIELD'($signed(second_y)) : '0;
    assign tree[0][33] = CORRECTION;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN = rows_after(level);
      localparam int GROUPS = IN / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [FIELD-1:0] x, y, z;
        if (level == CUT) begin : g_cut
          assign x = tree_cut_q[3 * group];
          assign y = tree_cut_q[3 * group + 1];
          assign z = tree_cut_q[3 * group + 2];
        end else begin : g_direct
          assign x = tree[level][3 * group];
          assign y = tree[level][3 * group + 1];
          assign z = tree[level][3 * group + 2];
        end
        assign tree[level + 1][2 * group] = x ^ y ^ z;
        assign tree[level + 1][2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
        if (level == CUT) begin : g_cut
          assign tree[level + 1][2 * GROUPS + rest] = tree_cut_q[3 * GROUPS + rest];
        end else begin : g_direct
          assign tree[level + 1][2 * GROUPS + rest] = tree[level][3 * GROUPS + rest];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int row = 0; row < CUT_ROWS; row++)
        tree_cut_q[row] <= tree[CUT][row];
      component_sum[part] <= tree[LEVELS][0];
      component_carry[part] <= tree[LEVELS][1];
    end
  end

  logic             sum_accumulate;
  logic             sum_hp;
  logic [1:0]       sum_tone;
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

    value_accumulate <= sum_accumulate;
    value_hp <= sum_hp;
    value_tone <= sum_tone;
    for (int part = 0; part < 2; part++)
      value[part] <= 33'(component_sum[part] + component_carry[part]);
  end

  // accumulator ring
  // the nine sums rotate through one adder. Every chunk adds exactly two products to each sum,
  // so the ring is back in place after every chunk.
  logic [39:0] ring_re [9];
  logic [39:0] ring_im [9];

  always_ff @(posedge clk) begin
    if (ring_clear) begin
      for (int index = 0; index < 9; index++) begin
        ring_re[index] <= '0;
        ring_im[index] <= '0;
      end
    end else if (value_accumulate) begin
      ring_re[0] <= ring_re[8] + 40'(value[0]);
      ring_im[0] <= ring_im[8] + 40'(value[1]);
      for (int index = 1; index < 9; index++) begin
        ring_re[index] <= ring_re[index - 1];
        ring_im[index] <= ring_im[index - 1];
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
  logic               round_hp;
  logic [1:0]         round_tone;
  logic signed [33:0] round_value [2];

  always_ff @(posedge clk) begin
    round_hp <= value_hp;
    round_tone <= value_tone;
    for (int part = 0; part < 2; part++)
      round_value[part] <= 34'(value[part]) + (value[part][32] ? 34'sd8191 : 34'sd8192);
  end

  always_ff @(posedge clk) begin
    if (round_hp) begin
      for (int part = 0; part < 2; part++) begin
        if (round_value[part][33:29] != {5{round_value[part][33]}})
          hp[round_tone][16 * part +: 16] <= {round_value[part][33], {15{!round_value[part][33]}}};
        else
          hp[round_tone][16 * part +: 16] <= round_value[part][29:14];
      end
    end
  end

endmodule
