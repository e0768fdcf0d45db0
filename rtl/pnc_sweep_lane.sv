module pnc_sweep_lane #(
    parameter int LANES = 2,
    parameter int LANE  = 0
) (
    input  logic            clk,
    input  logic            core_reset,
    input  logic            test_enable,
    input  logic            advance,
    // capture registers of all banks, index {layer, slot, even/odd}
    input  logic [7:0][23:0] bank_rdata,
    // step tag at the capture registers
    input  logic [1:0]      tag_kind,
    input  logic            tag_slot,
    input  logic            tag_select,
    input  logic            tag_layer,
    input  logic            tag_valid,
    input  logic            tag_first,
    input  logic            tag_last,
    input  logic            tag_tap_slot,
    // taps from the solver
    input  logic            taps_valid,
    input  logic            taps_slot,
    input  logic [31:0]     tap_m1,
    input  logic [31:0]     tap_0,
    input  logic [31:0]     tap_p1,
    // result
    output logic            result_valid,
    output logic            result_first,
    output logic            result_last,
    output logic            result_saturated,
    output logic [23:0]     result_data
);

    localparam bit TWO_LANES = LANES == 2;
    localparam int LAYERS    = TWO_LANES ? 1 : 2;

    localparam logic [1:0] KIND_NONE   = 2'd0;
    localparam logic [1:0] KIND_START  = 2'd1;
    localparam logic [1:0] KIND_NORMAL = 2'd2;
    localparam logic [1:0] KIND_TAIL   = 2'd3;

    logic                               gated_clk;
    logic        [1:0]                  tap_clk;
    logic                               retain_clk;

    // taps of both slots: {j(1), j(0), j(-1)}
    logic        [2:0][31:0]            taps_slot0;
    logic        [2:0][31:0]            taps_slot1;
    logic        [2:0][31:0]            taps_window;

    // taps kept for a symbol's last outputs
    logic        [2:0][31:0]            taps_retained;
    logic                               retain;
    logic                               retained;
    logic                               sweeping;
    logic                               sweeping_slot;

    logic                               read_layer;
    logic        [2:0]                  sample_index;
    logic        [2:0]                  odd_index;

    // transport stage
    logic        [23:0]                 sample;
    logic        [23:0]                 sample_odd;
    logic        [1:0]                  transport_kind;
    logic                               transport_layer;
    logic                               transport_valid;
    logic                               transport_first;
    logic                               transport_last;
    logic                               transport_tap_slot;

    // window stage: y(k-1), y(k), y(k+1)
    logic        [LAYERS-1:0][1:0][23:0] history;
    logic        [LAYERS-1:0][23:0]     wrap;
    logic        [2:0][23:0]            window;
    logic                               history_layer;
    logic                               window_valid;
    logic                               window_first;
    logic                               window_last;

    // multiplier stage 1: tap times 4-bit slices of y, terms x {rr, ii, ri, ir} x slices
    logic        [2:0][3:0][2:0][19:0]  partial;
    logic                               partial_valid;
    logic                               partial_first;
    logic                               partial_last;

    // multiplier stage 2
    logic        [2:0][3:0][27:0]       product;
    logic                               product_valid;
    logic                               product_first;
    logic                               product_last;

    // complex sum
    logic        [2:0][28:0]            term_re;
    logic        [2:0][28:0]            term_im;
    logic                               term_valid;
    logic                               term_first;
    logic                               term_last;

    // sum of three
    logic signed [30:0]                 sum_re;
    logic signed [30:0]                 sum_im;
    logic                               sum_valid;
    logic                               sum_first;
    logic                               sum_last;

    // round and saturate
    logic signed [16:0]                 rounded_re;
    logic signed [16:0]                 rounded_im;
    logic        [11:0]                 out_re;
    logic        [11:0]                 out_im;
    logic                               saturated_re;
    logic                               saturated_im;

    pnc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance | core_reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // tap copies
    pnc_clock_gate u_tap_gate0 (
        .clk         (clk),
        .enable      ((taps_valid & ~taps_slot) | core_reset),
        .test_enable (test_enable),
        .gated_clk   (tap_clk[0])
    );

    pnc_clock_gate u_tap_gate1 (
        .clk         (clk),
        .enable      ((taps_valid & taps_slot) | core_reset),
        .test_enable (test_enable),
        .gated_clk   (tap_clk[1])
    );

    always_ff @(posedge tap_clk[0]) begin
        taps_slot0 <= {tap_p1, tap_0, tap_m1};
    end

    always_ff @(posedge tap_clk[1]) begin
        taps_slot1 <= {tap_p1, tap_0, tap_m1};
    end

    // Move a slot's taps aside when the solver replaces them before the last
    // output of the slot's symbol has taken them. The slot is released ahead
    // of that output, so a long freeze lets it fill and solve again.
    assign retain = taps_valid & sweeping & (taps_slot == sweeping_slot);

    pnc_clock_gate u_retain_gate (
        .clk         (clk),
        .enable      (retain | core_reset),
        .test_enable (test_enable),
        .gated_clk   (retain_clk)
    );

    always_ff @(posedge retain_clk) begin
        taps_retained <= sweeping_slot ? taps_slot1 : taps_slot0;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            retained <= 1'b0;
        end else begin
            retained <= retain | (retained & sweeping);
        end
    end

    // first to last output of a symbol
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            sweeping <= 1'b0;
        end else if (transport_first) begin
            sweeping <= 1'b1;
        end else if (transport_last) begin
            sweeping <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (transport_first) begin
            sweeping_slot <= transport_tap_slot;
        end
    end

    // transport from the capture registers
    assign read_layer   = TWO_LANES ? LANE[0] : tag_layer;
    assign sample_index = {read_layer, tag_slot, (tag_kind == KIND_START) ? 1'b0 : tag_select};
    assign odd_index    = {read_layer, tag_slot, 1'b1};

    always_ff @(posedge gated_clk) begin
        sample             <= bank_rdata[sample_index];
        sample_odd         <= bank_rdata[odd_index];
        transport_layer    <= tag_layer;
        transport_first    <= tag_first;
        transport_last     <= tag_last;
        transport_tap_slot <= tag_tap_slot;
    end

    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            transport_kind  <= KIND_NONE;
            transport_valid <= 1'b0;
        end else begin
            transport_kind  <= tag_kind;
            transport_valid <= tag_valid;
        end
    end

    // window
    assign history_layer = TWO_LANES ? 1'b0 : transport_layer;

    always_ff @(posedge gated_clk) begin
        window[0] <= history[history_layer][1];
        window[1] <= history[history_layer][0];
        if ((transport_kind == KIND_START) | (transport_kind == KIND_TAIL)) begin
            window[2] <= wrap[history_layer];
        end else begin
            window[2] <= sample;
        end

        // y(3167) and y(0) arrive together at the start of a symbol
        if (transport_kind == KIND_START) begin
            history[history_layer][1] <= sample_odd;
            history[history_layer][0] <= sample;
            wrap[history_layer]       <= sample;
        end else if (transport_kind == KIND_NORMAL) begin
            history[history_layer][1] <= history[history_layer][0];
            history[history_layer][0] <= sample;
        end

        // the step's slot tag picks the taps that go with its window
        if (retained & sweeping) begin
            taps_window <= taps_retained;
        end else begin
            taps_window <= transport_tap_slot ? taps_slot1 : taps_slot0;
        end

        window_first <= transport_first;
        window_last  <= transport_last;
    end

    // multiplier stage 1
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 3; i++) begin
            automatic logic signed [15:0] tap_re;
            automatic logic signed [15:0] tap_im;
            automatic logic [11:0]        y_re;
            automatic logic [11:0]        y_im;
            tap_re = taps_window[i][15:0];
            tap_im = taps_window[i][31:16];
            y_re   = window[i][11:0];
            y_im   = window[i][23:12];

            partial[i][0][0] <= 20'(tap_re * $signed({1'b0, y_re[3:0]}));
            partial[i][0][1] <= 20'(tap_re * $signed({1'b0, y_re[7:4]}));
            partial[i][0][2] <= 20'(tap_re * $signed(y_re[11:8]));
            partial[i][1][0] <= 20'(tap_im * $signed({1'b0, y_im[3:0]}));
            partial[i][1][1] <= 20'(tap_im * $signed({1'b0, y_im[7:4]}));
            partial[i][1][2] <= 20'(tap_im * $signed(y_im[11:8]));
            partial[i][2][0] <= 20'(tap_re * $signed({1'b0, y_im[3:0]}));
            partial[i][2][1] <= 20'(tap_re * $signed({1'b0, y_im[7:4]}));
            partial[i][2][2] <= 20'(tap_re * $signed(y_im[11:8]));
            partial[i][3][0] <= 20'(tap_im * $signed({1'b0, y_re[3:0]}));
            partial[i][3][1] <= 20'(tap_im * $signed({1'b0, y_re[7:4]}));
            partial[i][3][2] <= 20'(tap_im * $signed(y_re[11:8]));
        end
        partial_first <= window_first;
        partial_last  <= window_last;
    end

    // multiplier stage 2
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 3; i++) begin
            for (int p = 0; p < 4; p++) begin
                product[i][p] <= (28'($signed(partial[i][p][2])) <<< 8)
                               + (28'($signed(partial[i][p][1])) <<< 4)
                               + 28'($signed(partial[i][p][0]));
            end
        end
        product_first <= partial_first;
        product_last  <= partial_last;
    end

    // conj(tap) * y
    always_ff @(posedge gated_clk) begin
        for (int i = 0; i < 3; i++) begin
            term_re[i] <= 29'($signed(product[i][0])) + 29'($signed(product[i][1]));
            term_im[i] <= 29'($signed(product[i][2])) - 29'($signed(product[i][3]));
        end
        term_first <= product_first;
        term_last  <= product_last;
    end

    // exact sum of the three terms
    always_ff @(posedge gated_clk) begin
        sum_re    <= 31'($signed(term_re[0])) + 31'($signed(term_re[1])) + 31'($signed(term_re[2]));
        sum_im    <= 31'($signed(term_im[0])) + 31'($signed(term_im[1])) + 31'($signed(term_im[2]));
        sum_first <= term_first;
        sum_last  <= term_last;
    end

    // round half away from zero by 14 bits, then saturate to 12 bits
    assign rounded_re = 17'((sum_re + 31'sd8191 + $signed({30'd0, ~sum_re[30]})) >>> 14);
    assign rounded_im = 17'((sum_im + 31'sd8191 + $signed({30'd0, ~sum_im[30]})) >>> 14);

    always_ff @(posedge gated_clk) begin
        if (rounded_re > 17'sd2047) begin
            out_re       <= 12'h7ff;
            saturated_re <= 1'b1;
        end else if (rounded_re < -17'sd2048) begin
            out_re       <= 12'h800;
            saturated_re <= 1'b1;
        end else begin
            out_re       <= rounded_re[11:0];
            saturated_re <= 1'b0;
        end

        if (rounded_im > 17'sd2047) begin
            out_im       <= 12'h7ff;
            saturated_im <= 1'b1;
        end else if (rounded_im < -17'sd2048) begin
            out_im       <= 12'h800;
            saturated_im <= 1'b1;
        end else begin
            out_im       <= rounded_im[11:0];
            saturated_im <= 1'b0;
        end

        result_first <= sum_first;
        result_last  <= sum_last;
    end

    // valid bits
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            window_valid    <= 1'b0;
            partial_valid   <= 1'b0;
            product_valid   <= 1'b0;
            term_valid      <= 1'b0;
            sum_valid       <= 1'b0;
            result_valid    <= 1'b0;
        end else begin
            window_valid    <= transport_valid;
            partial_valid   <= window_valid;
            product_valid   <= partial_valid;
            term_valid      <= product_valid;
            sum_valid       <= term_valid;
            result_valid    <= sum_valid;
        end
    end

    assign result_saturated = saturated_re | saturated_im;
    assign result_data      = {out_im, out_re};

endmodule
