module pnc_sweep_ctrl #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        test_enable,
    input  logic        advance,
    // slot control
    input  logic        sweep_ready,
    input  logic        sweep_ready_slot,
    output logic        sweep_start,
    output logic        sweep_start_slot,
    output logic        sweep_release,
    output logic        sweep_release_slot,
    // bank reads
    output logic        even_en,
    output logic        odd_en,
    output logic [10:0] even_addr,
    output logic [10:0] odd_addr,
    output logic        read_slot,
    output logic [1:0]  layer_en,
    // step tag at the capture registers
    output logic [1:0]  tag_kind,
    output logic        tag_slot,
    output logic        tag_select,
    output logic        tag_layer,
    output logic        tag_valid,
    output logic        tag_first,
    output logic        tag_last,
    output logic        tag_tap_slot
);

    localparam bit          TWO_LANES  = LANES == 2;
    localparam logic [11:0] LAST_INDEX = 12'd3167;
    localparam logic [10:0] WRAP_ADDR  = 11'd1583;

    localparam logic [1:0] KIND_NONE   = 2'd0;
    localparam logic [1:0] KIND_START  = 2'd1;
    localparam logic [1:0] KIND_NORMAL = 2'd2;
    localparam logic [1:0] KIND_TAIL   = 2'd3;

    typedef struct packed {
        logic [1:0] kind;
        logic       slot;
        logic       select;
        logic       layer;
        logic       valid;
        logic       first;
        logic       last;
        logic       tap_slot;
        logic       last_read;
    } step_tag_t;

    logic        gated_clk;

    logic        active;
    logic        slot;
    logic [11:0] index;
    logic        layer;
    logic        tail_pending;
    logic        tail_slot;

    logic        active_n;
    logic        slot_n;
    logic [11:0] index_n;
    logic        layer_n;
    logic        tail_pending_n;
    logic        tail_slot_n;
    logic        start_now;

    logic        last_layer;
    logic        index_zero;
    logic        index_one;
    logic        index_end;

    step_tag_t   step;
    step_tag_t   tag_request;
    step_tag_t   tag_macro;
    step_tag_t   tag_capture;

    pnc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance | core_reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    assign last_layer = TWO_LANES | layer;
    assign index_zero = index == 12'd0;
    assign index_one  = index == 12'd1;
    assign index_end  = index == LAST_INDEX;

    // step sequence
    always_comb begin
        active_n       = active;
        slot_n         = slot;
        index_n        = index;
        layer_n        = layer;
        tail_pending_n = tail_pending;
        tail_slot_n    = tail_slot;
        start_now      = 1'b0;

        if (active) begin
            if (last_layer) begin
                layer_n = 1'b0;
                index_n = index + 12'd1;
            end else begin
                layer_n = 1'b1;
            end
            if (index_zero & last_layer) begin
                tail_pending_n = 1'b0;
            end
            if (index_end & last_layer) begin
                // out(3167) still owed; it rides on the next start step if a slot is ready
                tail_pending_n = 1'b1;
                tail_slot_n    = slot;
                index_n        = '0;
                if (sweep_ready) begin
                    start_now = 1'b1;
                    slot_n    = sweep_ready_slot;
                end else begin
                    active_n = 1'b0;
                end
            end
        end else if (tail_pending) begin
            if (last_layer) begin
                tail_pending_n = 1'b0;
                layer_n        = 1'b0;
                if (sweep_ready) begin
                    start_now = 1'b1;
                    active_n  = 1'b1;
                    slot_n    = sweep_ready_slot;
                    index_n   = '0;
                end
            end else begin
                layer_n = 1'b1;
            end
        end else if (sweep_ready) begin
            start_now = 1'b1;
            active_n  = 1'b1;
            slot_n    = sweep_ready_slot;
            index_n   = '0;
            layer_n   = 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            active       <= 1'b0;
            index        <= '0;
            layer        <= 1'b0;
            tail_pending <= 1'b0;
        end else begin
            active       <= active_n;
            index        <= index_n;
            layer        <= layer_n;
            tail_pending <= tail_pending_n;
        end
    end

    always_ff @(posedge gated_clk) begin
        slot      <= slot_n;
        tail_slot <= tail_slot_n;
    end

    assign sweep_start      = start_now & advance & ~core_reset;
    assign sweep_start_slot = slot_n;

    // bank reads of this step
    assign even_en   = active & (index_zero | ~index[0]);
    assign odd_en    = active & (index_zero | index[0]);
    assign even_addr = index[11:1];
    assign odd_addr  = index_zero ? WRAP_ADDR : index[11:1];
    assign read_slot = slot;
    assign layer_en  = TWO_LANES ? 2'b11 : {layer, ~layer};

    // step tag
    always_comb begin
        if (active) begin
            step.kind = index_zero ? KIND_START : KIND_NORMAL;
        end else begin
            step.kind = tail_pending ? KIND_TAIL : KIND_NONE;
        end
        step.slot      = slot;
        step.select    = index[0];
        step.layer     = layer;
        step.valid     = active ? (~index_zero | tail_pending) : tail_pending;
        step.first     = active & index_one & ~layer;
        step.last      = (~active | index_zero) & tail_pending & last_layer;
        step.tap_slot  = (active & ~index_zero) ? slot : tail_slot;
        step.last_read = active & index_end & last_layer;
    end

    // tag pipeline beside the request, macro and capture stages
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            tag_request <= '0;
            tag_macro   <= '0;
            tag_capture <= '0;
        end else begin
            tag_request <= step;
            tag_macro   <= tag_request;
            tag_capture <= tag_macro;
        end
    end

    // The slot is handed back on the edge that moves its last read from the
    // capture register into the lane; the capture register is no longer held
    // after that.
    assign sweep_release      = tag_capture.last_read & advance & ~core_reset;
    assign sweep_release_slot = tag_capture.slot;

    assign tag_kind     = tag_capture.kind;
    assign tag_slot     = tag_capture.slot;
    assign tag_select   = tag_capture.select;
    assign tag_layer    = tag_capture.layer;
    assign tag_valid    = tag_capture.valid;
    assign tag_first    = tag_capture.first;
    assign tag_last     = tag_capture.last;
    assign tag_tap_slot = tag_capture.tap_slot;

endmodule
