module pnc_solver (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         solve_start,
    input  logic         solve_slot,
    input  logic         solve_identity,
    input  logic [23:0]  solve_loading,
    input  logic [39:0]  g11, g22, g33,
    input  logic [79:0]  g21, g31, g32,
    input  logic [79:0]  b1, b2, b3,
    output logic         busy,
    output logic         taps_valid,
    output logic         taps_slot,
    output logic [31:0]  tap_m1,
    output logic [31:0]  tap_0,
    output logic [31:0]  tap_p1,
    output logic         event_singular
);

  // register file entries
  // l32 takes the place of a21, whose last use is the n32 step
  localparam logic [3:0] E_A21 = 4'd0;
  localparam logic [3:0] E_L32 = 4'd0;
  localparam logic [3:0] E_A31 = 4'd1;
  localparam logic [3:0] E_A32 = 4'd2;
  localparam logic [3:0] E_L21 = 4'd3;
  localparam logic [3:0] E_L31 = 4'd4;
  localparam logic [3:0] E_B1  = 4'd5;
  localparam logic [3:0] E_B2  = 4'd6;
  localparam logic [3:0] E_B3  = 4'd7;
  localparam logic [3:0] E_D1  = 4'd8;
  localparam logic [3:0] E_D2  = 4'd9;
  localparam logic [3:0] E_D3  = 4'd10;

  // operation kinds
  localparam logic [2:0] K_MUL   = 3'd0;
  localparam logic [2:0] K_MULC  = 3'd1;
  localparam logic [2:0] K_MULCR = 3'd2;
  localparam logic [2:0] K_MULR  = 3'd3;
  localparam logic [2:0] K_RECIP = 3'd4;
  localparam logic [2:0] K_TAPS  = 3'd5;

  localparam logic signed [31:0] PIVOT_LIMIT = 32'sd4096;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DIAG,
    S_SCALE,
    S_NORM,
    S_STEP,
    S_LOAD_X,
    S_LOAD_Y,
    S_LOAD_B,
    S_ISSUE,
    S_WAIT,
    S_DIVIDE,
    S_QUOTIENT,
    S_TAPS,
    S_DONE
  } state_t;

  state_t state;

  // program
  logic [4:0] step;
  logic [2:0] program_kind;
  logic [3:0] program_x;
  logic [3:0] program_y;
  logic [3:0] program_dest;
  logic       program_sub;
  logic [2:0] op_kind;
  logic [3:0] op_x;
  logic [3:0] op_y;
  logic [3:0] op_dest;
  logic       op_sub;

  always_comb begin
    program_kind = K_MULR;
    program_x = E_A21;
    program_y = E_D1;
    program_dest = E_L21;
    program_sub = 1'b0;
    case (step)
      5'd0: begin
        program_kind = K_RECIP;
        program_dest = E_D1;
      end
      5'd1: begin
        program_kind = K_MULR;
        program_x = E_A21;
        program_y = E_D1;
        program_dest = E_L21;
      end
      5'd2: begin
        program_kind = K_MULR;
        program_x = E_A31;
        program_y = E_D1;
        program_dest = E_L31;
      end
      5'd3: begin
        program_kind = K_MULCR;
        program_x = E_L21;
        program_y = E_A21;
        program_dest = E_D2;
        program_sub = 1'b1;
      end
      5'd4: begin
        program_kind = K_RECIP;
        program_dest = E_D2;
      end
      5'd5: begin
        program_kind = K_MULC;
        program_x = E_A21;
        program_y = E_L31;
        program_dest = E_A32;
        program_sub = 1'b1;
      end
      5'd6: begin
        program_kind = K_MULR;
        program_x = E_A32;
        program_y = E_D2;
        program_dest = E_L32;
      end
      5'd7: begin
        program_kind = K_MULCR;
        program_x = E_L31;
        program_y = E_A31;
        program_dest = E_D3;
        program_sub = 1'b1;
      end
      5'd8: begin
        program_kind = K_MULCR;
        program_x = E_L32;
        program_y = E_A32;
        program_dest = E_D3;
        program_sub = 1'b1;
      end
      5'd9: begin
        program_kind = K_RECIP;
        program_dest = E_D3;
      end
      5'd10: begin
        program_kind = K_MUL;
        program_x = E_L21;
        program_y = E_B1;
        program_dest = E_B2;
        program_sub = 1'b1;
      end
      5'd11: begin
        program_kind = K_MUL;
        program_x = E_L31;
        program_y = E_B1;
        program_dest = E_B3;
        program_sub = 1'b1;
      end
      5'd12: begin
        program_kind = K_MUL;
        program_x = E_L32;
        program_y = E_B2;
        program_dest = E_B3;
        program_sub = 1'b1;
      end
      5'd13: begin
        program_kind = K_MULR;
        program_x = E_B1;
        program_y = E_D1;
        program_dest = E_B1;
      end
      5'd14: begin
        program_kind = K_MULR;
        program_x = E_B2;
        program_y = E_D2;
        program_dest = E_B2;
      end
      5'd15: begin
        program_kind = K_MULR;
        program_x = E_B3;
        program_y = E_D3;
        program_dest = E_B3;
      end
      5'd16: begin
        program_kind = K_MULC;
        program_x = E_L32;
        program_y = E_B3;
        program_dest = E_B2;
        program_sub = 1'b1;
      end
      5'd17: begin
        program_kind = K_MULC;
        program_x = E_L21;
        program_y = E_B2;
        program_dest = E_B1;
        program_sub = 1'b1;
      end
      5'd18: begin
        program_kind = K_MULC;
        program_x = E_L31;
        program_y = E_B3;
        program_dest = E_B1;
        program_sub = 1'b1;
      end
      default: begin
        program_kind = K_TAPS;
      end
    endcase
  end

  // register file
  logic [63:0] entry [8];
  logic [31:0] pivot [3];
  logic [63:0] read_word;
  logic [3:0]  read_sel;

  always_comb begin
    if (read_sel >= E_D1)
      read_word = {32'd0, pivot[2'(read_sel - E_D1)]};
    else
      read_word = entry[read_sel[2:0]];
  end

  logic        write_en;
  logic [3:0]  write_sel;
  logic        write_im;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (write_en) begin
      if (write_sel >= E_D1)
        pivot[2'(write_sel - E_D1)] <= write_data;
      else if (write_im)
        entry[write_sel[2:0]][63:32] <= write_data;
      else
        entry[write_sel[2:0]][31:0] <= write_data;
    end
  end

  logic [63:0] operand_x;
  logic [63:0] operand_y;
  logic [63:0] operand_b;

  // sequencer
  logic        identity_q;
  logic        singular_q;
  logic [23:0] loading_q;
  logic [4:0]  count;
  logic [2:0]  pass;
  logic [2:0]  pass_last;

  // normalization control
  logic        norm_feed;
  logic [3:0]  norm_word;
  logic        diag_feed;
  logic [40:0] diag_or;
  logic [5:0]  lead;
  logic        scale_down;
  logic [5:0]  right_shift;
  logic [40:0] half_lsb;

  // pipeline results
  logic        result_valid;
  logic        result_im;
  logic [31:0] result_data;
  logic        norm_valid;
  logic [3:0]  norm_dest;
  logic        norm_im;
  logic [31:0] norm_data;

  // divider
  logic [32:0] remainder;
  logic [30:0] quotient;
  logic [33:0] trial;

  // tap rounding
  logic [2:0]  tap_index;

  always_comb begin
    case (op_kind)
      K_MUL, K_MULC: pass_last = 3'd7;
      default: pass_last = 3'd3;
    endcase
  end

  always_comb begin
    read_sel = op_dest;
    case (state)
      S_LOAD_X: read_sel = op_x;
      S_LOAD_Y: read_sel = op_y;
      S_TAPS: read_sel = E_B1 + 4'(tap_index[2:1]);
      default: read_sel = op_dest;
    endcase
  end

  assign trial = {remainder, quotient[30]} - {1'b0, operand_b[31:0], 1'b0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= S_IDLE;
      busy <= 1'b0;
      taps_valid <= 1'b0;
      event_singular <= 1'b0;
      norm_feed <= 1'b0;
      diag_feed <= 1'b0;
    end else begin
      taps_valid <= 1'b0;
      event_singular <= 1'b0;
      case (state)
        S_IDLE: begin
          if (solve_start) begin
            busy <= 1'b1;
            taps_slot <= solve_slot;
            identity_q <= solve_identity;
            loading_q <= solve_loading;
            singular_q <= 1'b0;
            count <= '0;
            if (solve_identity) begin
              state <= S_DONE;
            end else begin
              diag_feed <= 1'b1;
              norm_word <= '0;
              state <= S_DIAG;
            end
          end
        end

        // largest diagonal
        S_DIAG: begin
          if (diag_feed && norm_word == 4'd2)
            diag_feed <= 1'b0;
          norm_word <= norm_word + 4'd1;
          count <= count + 5'd1;
          if (count == 5'd4)
            state <= S_SCALE;
        end

        S_SCALE: begin
          if (diag_or == '0) begin
            singular_q <= 1'b1;
            state <= S_DONE;
          end else begin
            norm_feed <= 1'b1;
            norm_word <= '0;
            count <= '0;
            state <= S_NORM;
          end
        end

        S_NORM: begin
          norm_word <= norm_word + 4'd1;
          if (norm_word == 4'd14)
            norm_feed <= 1'b0;
          count <= count + 5'd1;
          if (count == 5'd20) begin
            step <= '0;
            state <= S_STEP;
          end
        end

        S_STEP: begin
          pass <= '0;
          op_kind <= program_kind;
          op_x <= program_x;
          op_y <= program_y;
          op_dest <= program_dest;
          op_sub <= program_sub;
          if (program_kind == K_TAPS) begin
            tap_index <= '0;
            state <= S_TAPS;
          end else if (program_kind == K_RECIP) begin
            state <= S_LOAD_B;
          end else begin
            state <= S_LOAD_X;
          end
        end

        S_LOAD_X: begin
          operand_x <= read_word;
          state <= S_LOAD_Y;
        end

        S_LOAD_Y: begin
          operand_y <= read_word;
          state <= S_LOAD_B;
        end

        S_LOAD_B: begin
          operand_b <= read_word;
          if (op_kind == K_RECIP) begin
            remainder <= 33'd4096;
            quotient <= read_word[30:0];
            count <= '0;
            state <= S_DIVIDE;
          end else begin
            state <= S_ISSUE;
          end
        end

        S_ISSUE: begin
          pass <= pass + 3'd1;
          if (pass == pass_last)
            state <= S_WAIT;
        end

        S_WAIT: begin
          if (result_valid && (result_im || op_kind == K_MULCR)) begin
            step <= step + 5'd1;
            state <= S_STEP;
          end
        end

        // one quotient bit a cycle
        S_DIVIDE: begin
          if (count == 5'd0 && $signed(operand_b[31:0]) < PIVOT_LIMIT) begin
            singular_q <= 1'b1;
            state <= S_DONE;
          end else begin
            if (trial[33]) begin
              remainder <= {remainder[31:0], quotient[30]};
              quotient <= {quotient[29:0], 1'b0};
            end else begin
              remainder <= trial[32:0];
              quotient <= {quotient[29:0], 1'b1};
            end
            count <= count + 5'd1;
            if (count == 5'd30)
              state <= S_QUOTIENT;
          end
        end

        S_QUOTIENT: begin
          step <= step + 5'd1;
          state <= S_STEP;
        end

        S_TAPS: begin
          tap_index <= tap_index + 3'd1;
          if (tap_index == 3'd7)
            state <= S_DONE;
        end

        S_DONE: begin
          busy <= 1'b0;
          taps_valid <= 1'b1;
          event_singular <= singular_q;
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

    end
  end

  // normalization
  // words 0-2 are the diagonals, then the three off-diagonals and the right-hand side
  logic [39:0] norm_source;
  logic        norm_source_diag;

  always_comb begin
    norm_source_diag = norm_word < 4'd3;
    case (norm_word)
      4'd0: norm_source = g11;
      4'd1: norm_source = g22;
      4'd2: norm_source = g33;
      4'd3: norm_source = g21[39:0];
      4'd4: norm_source = g21[79:40];
      4'd5: norm_source = g31[39:0];
      4'd6: norm_source = g31[79:40];
      4'd7: norm_source = g32[39:0];
      4'd8: norm_source = g32[79:40];
      4'd9: norm_source = b1[39:0];
      4'd10: norm_source = b1[79:40];
      4'd11: norm_source = b2[39:0];
      4'd12: norm_source = b2[79:40];
      4'd13: norm_source = b3[39:0];
      default: norm_source = b3[79:40];
    endcase
  end

  logic [3:0]  norm_word_to_dest [15];
  assign norm_word_to_dest = '{E_D1, E_D2, E_D3, E_A21, E_A21, E_A31, E_A31, E_A32, E_A32,
                               E_B1, E_B1, E_B2, E_B2, E_B3, E_B3};

  // the diagonals pass again once the scale is known, so the first pass only feeds the maximum
  logic               norm_feed_stage;
  logic               n0_valid;
  logic               n0_diag;
  logic [3:0]         n0_word;
  logic signed [39:0] n0_value;
  logic               n1_valid;
  logic               n1_diag;
  logic [3:0]         n1_word;
  logic signed [40:0] n1_value;
  logic               n2_valid;
  logic [3:0]         n2_word;
  logic signed [41:0] n2_value;
  logic               n3_valid;
  logic [3:0]         n3_word;
  logic signed [63:0] n3_value;

  assign norm_feed_stage = state == S_NORM;

  always_ff @(posedge clk) begin
    n0_valid <= norm_feed | diag_feed;
    n0_diag <= norm_source_diag;
    n0_word <= norm_word;
    n0_value <= norm_source;

    n1_valid <= n0_valid;
    n1_diag <= n0_diag;
    n1_word <= n0_word;
    n1_value <= n0_diag ? 41'(n0_value) + 41'({loading_q, 4'd0}) : 41'(n0_value);

    n2_valid <= n1_valid & norm_feed_stage;
    n2_word <= n1_word;
    if (scale_down)
      n2_value <= 42'(n1_value) + (n1_value[40] ? 42'(half_lsb) - 42'd1 : 42'(half_lsb));
    else
      n2_value <= 42'(n1_value);

    n3_valid <= n2_valid;
    n3_word <= n2_word;
    n3_value <= $signed({n2_value, 22'd0}) >>> right_shift;
  end

  always_ff @(posedge clk) begin
    if (state == S_IDLE)
      diag_or <= '0;
    else if (state == S_DIAG && n1_valid && n1_diag)
      diag_or <= diag_or | n1_value;
  end

  always_comb begin
    lead = '0;
    for (int bit_index = 0; bit_index < 41; bit_index++)
      if (diag_or[bit_index])
        lead = 6'(bit_index);
  end

  always_ff @(posedge clk) begin
    if (state == S_SCALE) begin
      scale_down <= lead > 6'd22;
      right_shift <= lead;
      half_lsb <= lead > 6'd22 ? 41'd1 << (lead - 6'd23) : '0;
    end
  end

  always_ff @(posedge clk) begin
    norm_valid <= n3_valid;
    norm_dest <= norm_word_to_dest[n3_word];
    norm_im <= n3_word >= 4'd3 && n3_word[0] == 1'b0;
    if (n3_value[63:31] != {33{n3_value[63]}})
      norm_data <= {n3_value[63], {31{!n3_value[63]}}};
    else
      norm_data <= n3_value[31:0];
  end

  // multiplier issue
  // pass bit 0 selects the low or high half of the multiplier operand, bits 2:1 the product
  logic        product_im;
  logic        product_x_im;
  logic        product_y_im;
  logic        product_negate;
  logic        product_first;
  logic        product_last;

  always_comb begin
    product_im = 1'b0;
    product_x_im = pass[1];
    product_y_im = pass[1];
    product_negate = 1'b0;
    product_first = pass[1:0] == 2'd0;
    product_last = pass[1:0] == 2'd3;
    case (op_kind)
      K_MUL, K_MULC: begin
        product_im = pass[2];
        product_x_im = pass[1];
        product_y_im = pass[1] ^ pass[2];
        if (op_kind == K_MUL)
          product_negate = pass[2:1] == 2'b01;
        else
          product_negate = pass[2:1] == 2'b11;
      end
      K_MULCR: begin
        product_im = 1'b0;
      end
      default: begin
        product_im = pass[1];
        product_x_im = pass[1];
        product_y_im = 1'b0;
        product_first = pass[0] == 1'b0;
        product_last = pass[0] == 1'b1;
      end
    endcase
  end

  logic        issue_valid;
  logic        issue_high;
  logic        issue_first;
  logic        issue_last;
  logic        issue_im;
  logic        issue_negate;
  logic [31:0] issue_a;
  logic [16:0] issue_b;

  logic [31:0] pick_x;
  logic [31:0] pick_y;

  assign pick_x = product_x_im ? operand_x[63:32] : operand_x[31:0];
  assign pick_y = product_y_im ? operand_y[63:32] : operand_y[31:0];

  always_ff @(posedge clk) begin
    issue_valid <= state == S_ISSUE;
    issue_high <= pass[0];
    issue_first <= product_first;
    issue_last <= product_last;
    issue_im <= product_im;
    issue_negate <= product_negate;
    issue_a <= pick_x ^ {32{product_negate}};
    issue_b <= pass[0] ? {pick_y[31], pick_y[31:16]} : {1'b0, pick_y[15:0]};
  end

  // multiplier array
  // 32 x 17 signed Baugh-Wooley rows, a negation row and the correction constant, in a 66-bit field
  localparam int FIELD = 66;
  localparam int ROWS = 19;
  localparam logic [FIELD-1:0] CORRECTION = (FIELD'(1) << 31) + (FIELD'(1) << 16) - (FIELD'(1) << 48);

  logic [ROWS-1:0][FIELD-1:0] partial;
  logic [FIELD-1:0] reduced_sum;
  logic [FIELD-1:0] reduced_carry;

  for (genvar row = 0; row < 17; row++) begin : g_row
    logic [31:0] bits;
    for (genvar column = 0; column < 32; column++) begin : g_bit
      if ((column == 31) != (row == 16)) begin : g_inverted
        assign bits[column] = ~(issue_a[column] & issue_b[row]);
      end else begin : g_plain
        assign bits[column] = issue_a[column] & issue_b[row];
      end
    end
    assign partial[row] = FIELD'(bits) << row;
  end
  assign partial[17] = issue_negate ? FIELD'($signed(issue_b)) : '0;
  assign partial[18] = CORRECTION;

  pnc_csa_tree #(
      .WIDTH (FIELD),
      .ROWS  (ROWS),
      .CUT   (3)
  ) u_tree (
      .clk   (clk),
      .rows  (partial),
      .sum   (reduced_sum),
      .carry (reduced_carry)
  );

  logic        tree_valid;
  logic        tree_high;
  logic        tree_first;
  logic        tree_last;
  logic        tree_im;
  logic [FIELD-1:0] product_sum;
  logic [FIELD-1:0] product_carry;
  logic        product_valid;
  logic        product_high;
  logic        product_first_q;
  logic        product_last_q;
  logic        product_im_q;

  always_ff @(posedge clk) begin
    tree_valid <= issue_valid;
    tree_high <= issue_high;
    tree_first <= issue_first;
    tree_last <= issue_last;
    tree_im <= issue_im;

    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
    product_valid <= tree_valid;
    product_high <= tree_high;
    product_first_q <= tree_first;
    product_last_q <= tree_last;
    product_im_q <= tree_im;
  end

  // carry-save accumulator
  logic [FIELD-1:0] acc_sum;
  logic [FIELD-1:0] acc_carry;
  logic [FIELD-1:0] add_sum;
  logic [FIELD-1:0] add_carry;
  logic [FIELD-1:0] round_half;
  logic [FIELD-1:0] first_in;
  logic [FIELD-1:0] level_sum;
  logic [FIELD-1:0] level_carry;
  logic             acc_done;
  logic             acc_im;
  logic             round_18;

  assign round_18 = op_kind == K_MULR;
  assign round_half = round_18 ? FIELD'(1) << 17 : FIELD'(1) << 23;
  assign add_sum = product_high ? product_sum << 16 : product_sum;
  assign add_carry = product_high ? product_carry << 16 : product_carry;
  assign first_in = product_first_q ? round_half : acc_sum;
  assign level_sum = first_in ^ add_sum ^ add_carry;
  assign level_carry = ((first_in & add_sum) | (first_in & add_carry) | (add_sum & add_carry)) << 1;

  always_ff @(posedge clk) begin
    acc_done <= product_valid & product_last_q;
    acc_im <= product_im_q;
    if (product_valid) begin
      if (product_first_q) begin
        acc_sum <= level_sum;
        acc_carry <= level_carry;
      end else begin
        acc_sum <= level_sum ^ level_carry ^ acc_carry;
        acc_carry <= ((level_sum & level_carry) | (level_sum & acc_carry) | (level_carry & acc_carry)) << 1;
      end
    end
  end

  // resolve, round and saturate
  localparam int HALF = FIELD / 2;

  logic             low_valid;
  logic             low_im;
  logic [HALF:0]    low_sum;
  logic [HALF-1:0]  high_sum_in;
  logic [HALF-1:0]  high_carry_in;
  logic             full_valid;
  logic             full_im;
  logic signed [FIELD-1:0] full_value;
  logic             shift_valid;
  logic             shift_im;
  logic signed [47:0] shift_value;
  logic             shift_tie;
  logic             step_valid;
  logic             step_im;
  logic signed [47:0] step_value;
  logic             sat_valid;
  logic             sat_im;
  logic signed [31:0] sat_value;
  logic [31:0]      base;

  always_ff @(posedge clk) begin
    low_valid <= acc_done;
    low_im <= acc_im;
    low_sum <= {1'b0, acc_sum[HALF-1:0]} + {1'b0, acc_carry[HALF-1:0]};
    high_sum_in <= acc_sum[FIELD-1:HALF];
    high_carry_in <= acc_carry[FIELD-1:HALF];

    full_valid <= low_valid;
    full_im <= low_im;
    full_value <= {high_sum_in + high_carry_in + HALF'(low_sum[HALF]), low_sum[HALF-1:0]};

    // the rounding half is already in, so a negative exact tie lands one too high
    shift_valid <= full_valid;
    shift_im <= full_im;
    if (round_18) begin
      shift_value <= 48'(full_value >>> 18);
      shift_tie <= full_value[17:0] == '0 && (full_value[FIELD-1] || full_value == '0);
    end else begin
      shift_value <= 48'(full_value >>> 24);
      shift_tie <= full_value[23:0] == '0 && (full_value[FIELD-1] || full_value == '0);
    end

    step_valid <= shift_valid;
    step_im <= shift_im;
    step_value <= shift_value - 48'(shift_tie);

    sat_valid <= step_valid;
    sat_im <= step_im;
    base <= step_im ? operand_b[63:32] : operand_b[31:0];
    if (step_value[47:31] != {17{step_value[47]}})
      sat_value <= {step_value[47], {31{!step_value[47]}}};
    else
      sat_value <= step_value[31:0];
  end

  logic signed [32:0] difference;

  assign difference = $signed({base[31], base}) - $signed({sat_value[31], sat_value});

  always_ff @(posedge clk) begin
    result_valid <= sat_valid;
    result_im <= sat_im;
    if (!op_sub)
      result_data <= sat_value;
    else if (difference[32] != difference[31])
      result_data <= {difference[32], {31{!difference[32]}}};
    else
      result_data <= difference[31:0];
  end

  // write port
  always_comb begin
    write_en = 1'b0;
    write_sel = op_dest;
    write_im = 1'b0;
    write_data = result_data;
    if (norm_valid) begin
      write_en = 1'b1;
      write_sel = norm_dest;
      write_im = norm_im;
      write_data = norm_data;
    end else if (state == S_QUOTIENT) begin
      write_en = 1'b1;
      write_sel = op_dest;
      write_data = {1'b0, quotient};
    end else if (result_valid && state == S_WAIT) begin
      write_en = 1'b1;
      write_sel = op_dest;
      write_im = result_im;
      write_data = result_data;
    end
  end

  // taps
  logic        pick_valid;
  logic [2:0]  pick_index;
  logic [31:0] pick_component;
  logic        round_valid;
  logic [2:0]  round_index;
  logic signed [32:0] round_value;
  logic [15:0] tap_word [6];
  logic [31:0] tap_component;

  assign tap_component = tap_index[0] ? read_word[63:32] : read_word[31:0];

  always_ff @(posedge clk) begin
    pick_valid <= state == S_TAPS && tap_index < 3'd6;
    pick_index <= tap_index;
    pick_component <= tap_component;

    round_valid <= pick_valid;
    round_index <= pick_index;
    round_value <= $signed({pick_component[31], pick_component}) + (pick_component[31] ? 33'sd127 : 33'sd128);

    if (round_valid) begin
      if (round_value[32:23] != {10{round_value[32]}})
        tap_word[round_index] <= {round_value[32], {15{!round_value[32]}}};
      else
        tap_word[round_index] <= round_value[23:8];
    end
  end

  always_comb begin
    if (identity_q || singular_q) begin
      tap_m1 = 32'd0;
      tap_0 = {16'd0, 16'd16384};
      tap_p1 = 32'd0;
    end else begin
      tap_m1 = {tap_word[1], tap_word[0]};
      tap_0 = {tap_word[3], tap_word[2]};
      tap_p1 = {tap_word[5], tap_word[4]};
    end
  end

endmodule
