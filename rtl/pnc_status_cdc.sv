module pnc_status_cdc (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        hclk,
    input  logic        fabric_reset,
    input  logic [6:0]  status_events,
    input  logic [31:0] symbol_count,
    output logic [6:0]  status_set,
    output logic [31:0] status_symbol_count
);

    logic        request_q;
    logic        acknowledge_sync;
    logic        capture;
    logic [6:0]  sticky_q;
    logic [6:0]  snapshot_bits_q;
    logic [31:0] snapshot_count_q;
    logic        request_sync;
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

    // a new snapshot as soon as the previous one is acknowledged
    assign capture = request_q == acknowledge_sync;

    always_ff @(posedge clk) begin
        if (capture)
            request_q <= ~request_q;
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

    // A core reset clears the snapshot even while it is in flight, so the fabric
    // never reports the power-up contents. If the fabric takes it in the same
    // cycle, bits can only fall to zero, and only events of the core being reset
    // are lost. The count of that one snapshot can be mixed.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            snapshot_bits_q <= '0;
            snapshot_count_q <= '0;
        end else if (capture) begin
            snapshot_bits_q <= sticky_q;
            snapshot_count_q <= symbol_count;
        end
    end

    // fabric side
    pnc_sync #(.WIDTH(1)) u_request_sync (
        .clk (hclk),
        .d   (request_q),
        .q   (request_sync)
    );

    // the acknowledge holds during a fabric reset, so the snapshot in flight is taken after it
    always_ff @(posedge hclk) begin
        if (!fabric_reset)
            acknowledge_q <= request_sync;
    end

    assign take = !fabric_reset && (request_sync != acknowledge_q);

    // the crossing registers load only on take, the pulse is formed behind them
    always_ff @(posedge hclk) begin
        if (take)
            taken_bits_q <= snapshot_bits_q;
    end

    always_ff @(posedge hclk) begin
        taken_q <= take;
    end

    assign status_set = taken_q ? taken_bits_q : '0;

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            status_symbol_count <= '0;
        else if (take)
            status_symbol_count <= snapshot_count_q;
    end

endmodule
