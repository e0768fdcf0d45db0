module pnc_status_cdc (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        hclk,
    input  logic        fabric_reset,
    input  logic [6:0]  status_events,
    input  logic [31:0] symbol_count,
    input  logic [12:0] symbol_saturated,
    output logic [6:0]  status_set,
    output logic [31:0] status_symbol_count,
    output logic [12:0] status_saturated
);

    logic        request_q;
    logic        acknowledge_sync;
    logic [5:0]  core_guard_q;
    logic        core_guard_done;
    logic        capture;
    logic [6:0]  sticky_q;
    logic [6:0]  snapshot_bits_q;
    logic [31:0] snapshot_count_q;
    logic [12:0] snapshot_saturated_q;
    logic        request_sync;
    logic [3:0]  fabric_guard_q;
    logic        fabric_guard_done;
    logic        acknowledge_q;
    logic        take;
    logic        taken_q;
    logic [6:0]  taken_bits_q;

    // core side handshake
    pnc_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge_q),
        .q   (acknowledge_sync)
    );

    // A core reset can cut a request that the fabric has not sampled yet,
    // and the fabric may still take it after the reset. No snapshot is
    // loaded for 63 clk cycles, long enough while the hclk period is at most
    // 15 clk periods.
    always_ff @(posedge clk) begin
        if (core_reset)
            core_guard_q <= '0;
        else if (!core_guard_done)
            core_guard_q <= core_guard_q + 6'd1;
    end

    assign core_guard_done = &core_guard_q;

    // a new snapshot as soon as the previous one is acknowledged
    assign capture = !core_reset && core_guard_done && !request_q && !acknowledge_sync;

    always_ff @(posedge clk) begin
        if (core_reset)
            request_q <= 1'b0;
        else if (capture)
            request_q <= 1'b1;
        else if (acknowledge_sync)
            request_q <= 1'b0;
    end

    // events since the last snapshot, those of the capture cycle go to the next
    always_ff @(posedge clk) begin
        if (core_reset)
            sticky_q <= '0;
        else if (capture)
            sticky_q <= status_events;
        else
            sticky_q <= sticky_q | status_events;
    end

    // snapshot, no reset
    always_ff @(posedge clk) begin
        if (capture) begin
            snapshot_bits_q <= sticky_q;
            snapshot_count_q <= symbol_count;
            snapshot_saturated_q <= symbol_saturated;
        end
    end

    // fabric side
    pnc_sync #(.WIDTH(1)) u_request_sync (
        .clk (hclk),
        .d   (request_q),
        .q   (request_sync)
    );

    // After a fabric reset the synchronizer can still show a request that
    // the core withdrew on the acknowledge the reset cleared. The fabric
    // neither takes nor acknowledges for 15 hclk cycles, so that request has
    // gone while the clk period is at most four hclk periods, and one still
    // high is a snapshot not taken yet. That snapshot can be one taken just
    // before the reset, and is then reported again.
    always_ff @(posedge hclk) begin
        if (fabric_reset)
            fabric_guard_q <= '0;
        else if (!fabric_guard_done)
            fabric_guard_q <= fabric_guard_q + 4'd1;
    end

    assign fabric_guard_done = &fabric_guard_q;

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            acknowledge_q <= 1'b0;
        else if (fabric_guard_done)
            acknowledge_q <= request_sync;
    end

    assign take = !fabric_reset && fabric_guard_done && request_sync && !acknowledge_q;

    // the crossing registers load only on take, the pulse is formed behind them
    always_ff @(posedge hclk) begin
        if (take)
            taken_bits_q <= snapshot_bits_q;
    end

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            taken_q <= 1'b0;
        else
            taken_q <= take;
    end

    assign status_set = taken_q ? taken_bits_q : '0;

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            status_symbol_count <= '0;
            status_saturated <= '0;
        end else if (take) begin
            status_symbol_count <= snapshot_count_q;
            status_saturated <= snapshot_saturated_q;
        end
    end

endmodule
